# Tau slice build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= $(shell command -v python3)
BUILD := $(CURDIR)/build/flow
SYNTH_DIR := $(BUILD)/synth

export NUM_CORES BUILD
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

.PHONY: synth synth-count floorplan place place-reports groute groute-reports ci-flow check-floorplan clean-flow

# Synthesis
synth: $(SYNTH_DIR)/1_synth.odb $(BUILD)/1_synth.v

$(SYNTH_DIR)/1_synth.odb: $(RTL) $(SDC) flow/config.mk flow/synth.tcl
	$(ORFS) synth

$(BUILD)/1_synth.v: $(SYNTH_DIR)/1_synth.odb
	cp $(SYNTH_DIR)/1_2_yosys.v $@

# Cell counts by unit from a hierarchical run, not used for layout
synth-count: $(RTL) flow/config.mk flow/synth.tcl
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk SYNTH_HIERARCHICAL=1 \
	  RESULTS_DIR=$(BUILD)/count LOG_DIR=$(BUILD)/count/logs REPORTS_DIR=$(BUILD)/count/reports \
	  OBJECTS_DIR=$(BUILD)/count/objects PYTHON_EXE=$(PYTHON_EXE) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  $(BUILD)/count/1_2_yosys.v

# Floorplan, taps, power grid and scan flops
floorplan: $(BUILD)/2_4_scan.odb

$(BUILD)/2_1_floorplan.odb: $(SYNTH_DIR)/1_synth.odb flow/floorplan.tcl flow/pins.tcl flow/setup.tcl
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_1_floorplan.log

$(BUILD)/2_2_taps.odb: $(BUILD)/2_1_floorplan.odb flow/taps.tcl flow/setup.tcl
	$(OPENROAD) flow/taps.tcl 2>&1 | tee $(BUILD)/2_2_taps.log

$(BUILD)/2_3_pdn.odb: $(BUILD)/2_2_taps.odb flow/pdn.tcl flow/setup.tcl
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/2_3_pdn.log

$(BUILD)/2_4_scan.odb: $(BUILD)/2_3_pdn.odb flow/scan.tcl flow/setup.tcl
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/2_4_scan.log

# Placement
place: $(BUILD)/3_2_detail_place.odb

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_4_scan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/pins.tcl flow/routing.tcl flow/setup.tcl $(SDC)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/3_1_global_place.log

$(BUILD)/3_2_detail_place.odb: $(BUILD)/3_1_global_place.odb flow/detail_place.tcl flow/setup.tcl $(SDC)
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/3_2_detail_place.log

# Timing after placement, one session for each mode
place-reports: $(BUILD)/3_2_detail_place.func.rpt $(BUILD)/3_2_detail_place.shift.rpt

$(BUILD)/3_2_detail_place.%.rpt: $(BUILD)/3_2_detail_place.odb flow/report.tcl $(SDC)
	STAGE=3_2_detail_place MODE=$* $(OPENROAD) flow/report.tcl 2>&1 | tee $@

# Trial global route
groute: $(BUILD)/5_1_global_route.odb

$(BUILD)/5_1_global_route.odb: $(BUILD)/3_2_detail_place.odb flow/global_route.tcl flow/routing.tcl scripts/congestion_map.py
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/5_1_global_route.log
	openroad -python -exit scripts/congestion_map.py $@ $(BUILD)/5_1_congestion.png

groute-reports: $(BUILD)/5_1_global_route.func.rpt $(BUILD)/5_1_global_route.shift.rpt

$(BUILD)/5_1_global_route.%.rpt: $(BUILD)/5_1_global_route.odb flow/report.tcl $(SDC)
	STAGE=5_1_global_route MODE=$* $(OPENROAD) flow/report.tcl 2>&1 | tee $@

# Continuous integration, through global placement
ci-flow: $(BUILD)/3_1_global_place.odb check-floorplan

check-floorplan: $(BUILD)/3_1_global_place.odb
	$(PYTHON_EXE) scripts/check_floorplan.py --global-placement $(BUILD)/3_1_global_place.def

clean-flow:
	rm -rf $(BUILD)
