# Tau slice build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES ?= 8
# ECO on the routed database: 2 buffers, sizes and swaps threshold voltages, routes the changed nets again globally and
# the block again in detail over the global routes, 1 swaps threshold voltages only, 0 passes the database through
ECO_REPAIR ?= 2
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= $(shell command -v python3)
BUILD := $(CURDIR)/build/flow
SYNTH_DIR := $(BUILD)/synth
STAMPS := $(BUILD)/stamps

export NUM_CORES BUILD ECO_REPAIR
export PROJECT_DIR := $(CURDIR)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Platform's dont-use list with DFFHQx4 added and the clock gates freed, on the command line because the platform
# overwrites DONT_USE_CELLS
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  RESULTS_DIR=$(SYNTH_DIR) LOG_DIR=$(SYNTH_DIR)/logs REPORTS_DIR=$(SYNTH_DIR)/reports \
  OBJECTS_DIR=$(SYNTH_DIR)/objects NUM_CORES=$(NUM_CORES) PYTHON_EXE=$(PYTHON_EXE) \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)"
OPENROAD = /usr/bin/time -f 'Elapsed %E, peak memory %M KB' openroad -exit -no_init -threads $(NUM_CORES)
RTL = $(wildcard design.json) $(shell test -f design.json && $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = constraints/tau_slice_func.sdc constraints/tau_slice_shift.sdc
SETUP = flow/setup.tcl flow/scan_ports.tcl $(SDC)

.PHONY: synth synth-count floorplan place place-reports groute cts cts-reports route route-reports final gds \
  signoff signoff-early clock-report power-sources ci ci-model ci-function ci-flow check-floorplan clean-flow FORCE

# Content stamps
# Each stage depends on a stamp holding the sha256 of its own inputs, rewritten only when that hash changes, so that
# new dates alone (a fresh clone, a checkout) redo nothing. Outputs of earlier stages are followed by date as usual.
define stamp
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $(STAMPS)
	@(sha256sum $(2); echo "$(3)") > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of $(1) changed"; fi
endef

$(eval $(call stamp,synth,$(RTL) flow/config.mk flow/synth.tcl constraints/tau_slice_func.sdc,$(SYNTH_DONT_USE)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/pins.tcl $(SETUP)))
$(eval $(call stamp,taps,flow/taps.tcl $(SETUP)))
$(eval $(call stamp,pdn,flow/pdn.tcl $(SETUP)))
$(eval $(call stamp,scan,flow/scan.tcl $(SETUP)))
$(eval $(call stamp,global_place,flow/global_place.tcl flow/scan_stitch.tcl flow/pins.tcl flow/routing.tcl $(SETUP)))
$(eval $(call stamp,detail_place,flow/detail_place.tcl flow/scan_enable.tcl $(SETUP)))
$(eval $(call stamp,cts,flow/cts.tcl flow/scan_stitch.tcl $(SETUP)))
$(eval $(call stamp,cts_repair,flow/cts_repair.tcl $(SETUP)))
$(eval $(call stamp,cts_legalize,flow/cts_legalize.tcl $(SETUP)))
$(eval $(call stamp,global_route,flow/global_route.tcl flow/routing.tcl flow/scan_enable.tcl scripts/congestion_map.py $(SETUP)))
$(eval $(call stamp,detail_route,flow/detail_route.tcl flow/routing.tcl $(SETUP)))
$(eval $(call stamp,eco,flow/eco.tcl flow/eco_clock.tcl flow/routing.tcl flow/scan_enable.tcl $(SETUP),ECO_REPAIR=$(ECO_REPAIR)))
$(eval $(call stamp,eco_swap,flow/eco_swap.tcl flow/setup_slvt.tcl $(SETUP)))
$(eval $(call stamp,eco_patch,flow/eco_patch.tcl flow/routing.tcl flow/scan_enable.tcl $(SETUP)))
$(eval $(call stamp,eco_recover,flow/eco_recover.tcl flow/setup_slvt.tcl $(SETUP)))
$(eval $(call stamp,fill,flow/fill.tcl flow/setup_slvt.tcl $(SETUP)))
$(eval $(call stamp,final,flow/final.tcl flow/setup_slvt.tcl $(SETUP)))
$(eval $(call stamp,gds,flow/stream.py))
$(eval $(call stamp,report,flow/report.tcl flow/setup_slvt.tcl $(SETUP)))

# Synthesis
synth: $(BUILD)/1_synth.v

$(SYNTH_DIR)/1_synth.odb: $(STAMPS)/synth.sha256
	rm -rf $(SYNTH_DIR)
	$(ORFS) synth

$(BUILD)/1_synth.v: $(SYNTH_DIR)/1_synth.odb
	cp $(SYNTH_DIR)/1_2_yosys.v $@

# Cell counts by unit from a hierarchical run, not used for layout
synth-count: $(STAMPS)/synth.sha256
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk SYNTH_HIERARCHICAL=1 \
	  RESULTS_DIR=$(BUILD)/count LOG_DIR=$(BUILD)/count/logs REPORTS_DIR=$(BUILD)/count/reports \
	  OBJECTS_DIR=$(BUILD)/count/objects PYTHON_EXE=$(PYTHON_EXE) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  $(BUILD)/count/1_2_yosys.v

# Floorplan, taps, power grid and scan flops
floorplan: $(BUILD)/2_4_scan.odb

$(BUILD)/2_1_floorplan.odb: $(SYNTH_DIR)/1_synth.odb $(STAMPS)/floorplan.sha256
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_1_floorplan.log

$(BUILD)/2_2_taps.odb: $(BUILD)/2_1_floorplan.odb $(STAMPS)/taps.sha256
	$(OPENROAD) flow/taps.tcl 2>&1 | tee $(BUILD)/2_2_taps.log

$(BUILD)/2_3_pdn.odb: $(BUILD)/2_2_taps.odb $(STAMPS)/pdn.sha256
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/2_3_pdn.log

$(BUILD)/2_4_scan.odb: $(BUILD)/2_3_pdn.odb $(STAMPS)/scan.sha256
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/2_4_scan.log

# Placement
place: $(BUILD)/3_2_detail_place.odb

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_4_scan.odb $(STAMPS)/global_place.sha256
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/3_1_global_place.log

$(BUILD)/3_2_detail_place.odb: $(BUILD)/3_1_global_place.odb $(STAMPS)/detail_place.sha256
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/3_2_detail_place.log

# Clock tree, with setup and hold repair at both corners
cts: $(BUILD)/4_1_cts.odb cts-reports

$(BUILD)/4_1_tree.odb: $(BUILD)/3_2_detail_place.odb $(STAMPS)/cts.sha256
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/4_1_tree.log

$(BUILD)/4_1_repair.odb: $(BUILD)/4_1_tree.odb $(STAMPS)/cts_repair.sha256
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(BUILD)/4_1_repair.log

# Legalization in a session of its own, which gives one database for one repaired database
$(BUILD)/4_1_cts.odb: $(BUILD)/4_1_repair.odb $(STAMPS)/cts_legalize.sha256
	$(OPENROAD) flow/cts_legalize.tcl 2>&1 | tee $(BUILD)/4_1_cts.log

# Routing
groute: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_2_detail_route.odb

$(BUILD)/5_1_global_route.odb: $(BUILD)/4_1_cts.odb $(STAMPS)/global_route.sha256
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/5_1_global_route.log
	openroad -python -exit scripts/congestion_map.py $@ $(BUILD)/5_1_congestion.png

$(BUILD)/5_2_detail_route.odb: $(BUILD)/5_1_global_route.odb $(STAMPS)/detail_route.sha256
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/5_2_detail_route.log

# Fill and the final database
final: $(BUILD)/final.odb route-reports

# Repair of what the extracted parasitics still show, on the routed database
$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_detail_route.odb $(STAMPS)/eco.sha256
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/5_3_eco.log

# Threshold voltage swaps for the last few endpoints, timed on the ECO's extraction after its route; no wire moves
$(BUILD)/5_4_eco_swap.odb: $(BUILD)/5_3_eco.odb $(STAMPS)/eco_swap.sha256
	$(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(BUILD)/5_4_eco_swap.log

# Shortcuts and repair of the endpoints that the swaps leave within a few picoseconds, each routing again only the
# nets it touches, then threshold voltage swaps again, timed on the repair's extraction after its route
# A step that exits with status 3 has written the nets of pins without an access point, and runs again with their wires
# destroyed too, three attempts in all (flow/eco_patch.tcl)
define eco_patch_step
	rm -f $(BUILD)/$(2)_access.txt
	for attempt in 1 2 3; do \
	  ECO_PATCH_STEP=$(1) $(OPENROAD) flow/eco_patch.tcl 2>&1 | tee $(BUILD)/$(2).log; status=$$?; \
	  test $$status -eq 3 || exit $$status; \
	  mv $(BUILD)/$(2).log $(BUILD)/$(2).attempt$$attempt.log; \
	done; exit 1
endef

$(BUILD)/5_5_eco_shortcut.odb: $(BUILD)/5_4_eco_swap.odb $(STAMPS)/eco_patch.sha256
	$(call eco_patch_step,shortcut,5_5_eco_shortcut)

$(BUILD)/5_6_eco_patch.odb: $(BUILD)/5_5_eco_shortcut.odb $(STAMPS)/eco_patch.sha256
	$(call eco_patch_step,repair,5_6_eco_patch)

$(BUILD)/5_7_eco_swap.odb: $(BUILD)/5_6_eco_patch.odb $(STAMPS)/eco_swap.sha256
	ECO_SWAP_PASS=2 $(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(BUILD)/5_7_eco_swap.log

# Leakage recovery: LVT logic cells with slack to spare back to RVT, timed on the same extraction; no wire moves
$(BUILD)/5_8_eco_recover.odb: $(BUILD)/5_7_eco_swap.odb $(STAMPS)/eco_recover.sha256
	$(OPENROAD) flow/eco_recover.tcl 2>&1 | tee $(BUILD)/5_8_eco_recover.log

$(BUILD)/6_1_fill.odb: $(BUILD)/5_8_eco_recover.odb $(STAMPS)/fill.sha256
	$(OPENROAD) flow/fill.tcl 2>&1 | tee $(BUILD)/6_1_fill.log

$(BUILD)/final.odb: $(BUILD)/6_1_fill.odb $(STAMPS)/final.sha256
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/6_final.log

# GDS, cells kept as instances
gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.odb $(STAMPS)/gds.sha256
	klayout -zz -rd def_file=$(BUILD)/final.def -rd gds_file=$@ -r flow/stream.py 2>&1 | tee $(BUILD)/6_gds.log

# Timing after a stage, one session for each mode
place-reports: $(BUILD)/3_2_detail_place.func.rpt $(BUILD)/3_2_detail_place.shift.rpt
cts-reports: $(BUILD)/4_1_cts.func.rpt $(BUILD)/4_1_cts.shift.rpt
route-reports: $(BUILD)/final.func.rpt $(BUILD)/final.shift.rpt

$(BUILD)/%.func.rpt $(BUILD)/%.shift.rpt: $(BUILD)/%.odb $(STAMPS)/report.sha256
	STAGE=$* MODE=func $(OPENROAD) flow/report.tcl > $(BUILD)/$*.func.rpt 2>&1 & \
	STAGE=$* MODE=shift $(OPENROAD) flow/report.tcl > $(BUILD)/$*.shift.rpt 2>&1; \
	shift_status=$$?; wait $$!; func_status=$$?; \
	tail -n 30 $(BUILD)/$*.func.rpt $(BUILD)/$*.shift.rpt; test $$func_status -eq 0 -a $$shift_status -eq 0

# Sign-off: the command, then the project's own scripts, each run whatever the others gave
signoff: $(BUILD)/1_synth.v $(BUILD)/final.odb $(BUILD)/final.gds
	status=0; \
	signoff run signoff/tau_slice.toml -j $(NUM_CORES) --record || status=1; \
	python3 scripts/fourstate.py || status=1; \
	python3 scripts/scan_shift.py --database $(BUILD)/final.odb --run-dir build/signoff/scan_shift || status=1; \
	python3 scripts/netlist_shares.py --odb $(BUILD)/final.odb --out build/signoff/shares || status=1; \
	python3 scripts/power.py --odb $(BUILD)/final.odb --out build/signoff/workload_power || status=1; \
	python3 scripts/clock_report.py $(BUILD)/final.odb build/signoff/clock_report || status=1; \
	exit $$status

signoff-early: $(BUILD)/3_1_global_place.odb
	signoff run signoff/tau_slice.toml --early $(BUILD)/3_1_global_place.odb --out build/signoff/early

# Utilization, and clock insertion delay and skew over all registers and at the port registers
clock-report: $(BUILD)/final.odb
	python3 scripts/clock_report.py $(BUILD)/final.odb build/signoff/clock_report

# Feed points of the IR drop check, the bumps' pads over the M9 straps, written into the sign-off configuration
power-sources: $(BUILD)/3_2_detail_place.odb
	openroad -python -exit scripts/power_sources.py $(BUILD)/3_2_detail_place.odb

# Continuous integration, the README's test command
# The function checks and the flow share the machine, so that CI takes the longer of the two, not their sum. The
# model checks come first, because they rewrite the cases that the bench reads.
ci:
	$(MAKE) ci-model
	$(MAKE) -j 2 ci-function ci-flow
	$(MAKE) signoff-early

# Model checks, and the committed cases equal to the generator's output
ci-model:
	python3 -m pytest -q model/test_model.py
	python3 model/generate_cases.py
	git diff --exit-code --stat -- tests/cases

# Bench, coverage and mutants on the RTL, then the four-state reset run
# The goals are left to make signoff, because the die area among them is measured on the layout alone.
ci-function:
	signoff run signoff/tau_slice.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci
	python3 scripts/fourstate.py

# Flow through global placement
ci-flow: $(BUILD)/3_1_global_place.odb check-floorplan

check-floorplan: $(BUILD)/3_1_global_place.odb
	$(PYTHON_EXE) scripts/check_floorplan.py --global-placement $(BUILD)/3_1_global_place.def

clean-flow:
	rm -rf $(BUILD)
include power.mk
include views.mk
