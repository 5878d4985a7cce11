# Tau slice hand-off views

VIEWS := $(CURDIR)/build/views
VIEWS_WORK := $(VIEWS)/work
# A kept database can stand in for the flow's, with its DEF and GDS beside it
VIEWS_DATABASE ?= $(BUILD)/final.odb
VIEWS_DEF ?= $(VIEWS_DATABASE:.odb=.def)
VIEWS_GDS ?= $(VIEWS_DATABASE:.odb=.gds)
VIEWS_THREADS ?= 4
VIEWS_OPENROAD = /usr/bin/time -f 'Elapsed %E, peak memory %M KB' openroad -exit -no_init -threads $(VIEWS_THREADS)
# Keep the Liberty warnings of every session in its log alone
VIEWS_QUIET = grep -v '^\[WARNING STA-1111\]'
VIEWS_CORNERS := SS FF
VIEWS_MODES := func shift
# Models of the functional mode only, because OpenSTA passes no clock through a clock gate whose test enable is held
# high, so a shift model holds the arcs of the few ungated flops alone.
VIEWS_MODEL_MODES := func
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Ports whose model arcs are compared with flat timing, a few of each interface
VIEWS_SAMPLE_INPUTS_func := trk_start trk_word0[0] map_valid map_word[240] rst_n reg_req reg_wdata[0] reg_rst_n
VIEWS_SAMPLE_OUTPUTS_func := cand_valid cand_word[0] reg_ack reg_rdata[0]

VIEWS_MODELS := $(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS)/tau_slice_$(mode)_$(corner).lib))
VIEWS_FILES := $(VIEWS)/tau_slice.gds $(VIEWS)/tau_slice.v $(VIEWS)/tau_slice.lvs.v $(VIEWS)/tau_slice.lef \
  $(VIEWS_MODELS) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/tau_slice_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS)/tau_slice_$(mode).sdc)

.PHONY: views clean-views

views: $(VIEWS_FILES)
	@ls -l $(VIEWS_FILES)

# GDS as the flow streams it
$(VIEWS)/tau_slice.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Netlists for simulation and for layout versus schematic
$(VIEWS)/tau_slice.v $(VIEWS)/tau_slice.lvs.v &: $(VIEWS_DATABASE) flow/views_netlist.tcl
	@mkdir -p $(VIEWS_WORK)
	VIEWS=$(VIEWS) VIEWS_DATABASE=$(VIEWS_DATABASE) $(VIEWS_OPENROAD) flow/views_netlist.tcl 2>&1 \
	  | tee $(VIEWS_WORK)/netlist.log

# Abstract, every layer covered, then M7 opened on the reserved tracks
$(VIEWS_WORK)/tau_slice.cover.lef: $(VIEWS_DATABASE) flow/views_abstract.tcl
	@mkdir -p $(VIEWS_WORK)
	VIEWS_WORK=$(VIEWS_WORK) VIEWS_DATABASE=$(VIEWS_DATABASE) $(VIEWS_OPENROAD) flow/views_abstract.tcl 2>&1 \
	  | tee $(VIEWS_WORK)/abstract.log

$(VIEWS_WORK)/tau_slice.lef: $(VIEWS_WORK)/tau_slice.cover.lef scripts/abstract_tracks.py
	openroad -python -exit scripts/abstract_tracks.py $(VIEWS_DATABASE) $< $@ 2>&1 | tee -a $(VIEWS_WORK)/abstract.log

# The abstract goes to the views only once it passes its check, and once the covered abstract, with M7 obstructed
# whole, fails it on the reserved tracks and on nothing else.
$(VIEWS)/tau_slice.lef: $(VIEWS_WORK)/tau_slice.lef $(VIEWS_WORK)/tau_slice.cover.lef $(VIEWS_GDS) \
  scripts/check_abstract.py
	python3 scripts/check_abstract.py $< $(VIEWS_DEF) $(TECH_LEF) --gds $(VIEWS_GDS) 2>&1 \
	  | tee $(VIEWS_WORK)/check_abstract.log
	status=0; \
	python3 scripts/check_abstract.py $(VIEWS_WORK)/tau_slice.cover.lef $(VIEWS_DEF) $(TECH_LEF) \
	  > $(VIEWS_WORK)/check_abstract_cover.log 2>&1 || status=$$?; \
	cat $(VIEWS_WORK)/check_abstract_cover.log; \
	test $$status -eq 1 -a "$$(grep -c '^FAIL' $(VIEWS_WORK)/check_abstract_cover.log)" -eq 1 \
	  && grep -q '^FAIL  reserved M7 tracks open' $(VIEWS_WORK)/check_abstract_cover.log \
	  && echo "The covered abstract failed on the reserved tracks alone, as it must"
	cp $< $@

# Parasitics, one extraction for both corners
$(VIEWS_WORK)/tau_slice.spef: $(VIEWS_DATABASE) flow/views_parasitics.tcl flow/setup.tcl flow/setup_slvt.tcl
	@mkdir -p $(VIEWS_WORK)
	VIEWS_WORK=$(VIEWS_WORK) VIEWS_DATABASE=$(VIEWS_DATABASE) $(VIEWS_OPENROAD) flow/views_parasitics.tcl 2>&1 \
	  | tee $(VIEWS_WORK)/parasitics.log | $(VIEWS_QUIET)

$(VIEWS)/tau_slice_%.spef: $(VIEWS_WORK)/tau_slice.spef
	cp $< $@

# Constraints of each mode, references resolved
$(VIEWS)/tau_slice_%.sdc: $(VIEWS_WORK)/tau_slice.spef constraints/tau_slice_%.sdc flow/views_constraints.tcl \
  flow/setup.tcl flow/setup_slvt.tcl
	VIEWS_WORK=$(VIEWS_WORK) VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_SPEF=$< VIEWS_MODE=$* \
	  $(VIEWS_OPENROAD) flow/views_constraints.tcl 2>&1 | tee $(VIEWS_WORK)/constraints_$*.log | $(VIEWS_QUIET)
	cp $(VIEWS_WORK)/tau_slice_$*.sdc $@

# Constraints of each mode for the models, without the input drivers
$(VIEWS_WORK)/tau_slice_%.model.sdc: constraints/tau_slice_%.sdc
	@mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@.new
	! grep -n 'set_driving_cell' $@.new
	mv $@.new $@

# Timing models, one session for each corner, each compared with flat timing before it goes to the views
define timing_model
$(VIEWS_WORK)/tau_slice_$(1)_$(2).lib $(VIEWS_WORK)/flat_$(1)_$(2).tsv &: $(VIEWS_DATABASE) \
  $(VIEWS_WORK)/tau_slice.spef $(VIEWS_WORK)/tau_slice_$(1).model.sdc flow/views_timing.tcl
	VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_CORNER=$(2) VIEWS_MODE=$(1) VIEWS_SPEF=$(VIEWS_WORK)/tau_slice.spef \
	  VIEWS_SDC=$(VIEWS_WORK)/tau_slice_$(1).model.sdc VIEWS_LIBERTY=$(VIEWS_WORK)/tau_slice_$(1)_$(2).lib \
	  VIEWS_FLAT=$(VIEWS_WORK)/flat_$(1)_$(2).tsv VIEWS_SAMPLE_INPUTS='$(VIEWS_SAMPLE_INPUTS_$(1))' \
	  VIEWS_SAMPLE_OUTPUTS='$(VIEWS_SAMPLE_OUTPUTS_$(1))' \
	  $(VIEWS_OPENROAD) flow/views_timing.tcl 2>&1 | tee $(VIEWS_WORK)/timing_$(1)_$(2).log | $(VIEWS_QUIET)

$(VIEWS)/tau_slice_$(1)_$(2).lib: $(VIEWS_WORK)/tau_slice_$(1)_$(2).lib $(VIEWS_WORK)/flat_$(1)_$(2).tsv \
  scripts/compare_timing_model.py
	python3 scripts/compare_timing_model.py $$< $(VIEWS_WORK)/flat_$(1)_$(2).tsv 2>&1 \
	  | tee $(VIEWS_WORK)/compare_$(1)_$(2).log
	cp $$< $$@
endef
$(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

clean-views:
	rm -rf $(VIEWS)
