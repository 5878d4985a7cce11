# Tau slice synthesis settings

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

export PLATFORM    = asap7
export DESIGN_NAME = tau_slice

# Sources and constraints
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/tau_slice_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Mapping at the slow corner, RVT flops and LVT logic allowed
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT

# Own script, with clock gate inference ahead of flop mapping
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl

# Plain gates for adders, and no generic ABC pass before mapping
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
