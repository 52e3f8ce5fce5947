# ds_fec synthesis setup for ORFS

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = ds_fec
export DESIGN_NICKNAME = ds_fec
export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang

# Sources, in design.json order unless the Makefile gives RTL_FILES
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file)))
export SDC_FILE = $(FLOW_DIR)/constraints/ds_fec_func.sdc

# Memories
MEMORIES = fakeram7_256x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MEMORIES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Synthesis at the slow corner, mapped for speed
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.8
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R

