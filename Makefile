# ds_fec build

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
BUILD := build/flow
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/ds_fec/base
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)" \
  RTL_FILES="$(RTL_FILES)"

OPENROAD = openroad -exit -no_init -threads $(THREADS)
.PHONY: synth floorplan macros pdn scan place_global place_detail place early check bench unit cases schedule ci picture clean \
  checks check_scan check_reset check_vt check_utilization check_thru check_broadcast

# Synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: design.json flow/config.mk flow/synth.tcl $(RTL_FILES) flow/constraints/ds_fec_func.sdc
	mkdir -p $(BUILD)
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/1_synth.odb

# Own stages
STAGE = cd $(CURDIR) && PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(BUILD) THREADS=$(THREADS)

floorplan: $(BUILD)/2_pdn.odb
macros: $(BUILD)/2_macros.odb
pdn: $(BUILD)/2_pdn.odb
scan: $(BUILD)/3_scan.odb
place_global: $(BUILD)/3_place_global.odb
place_detail: $(BUILD)/3_place_detail.odb
place: $(BUILD)/3_place_detail.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/scripts/setup.tcl flow/scripts/floorplan.tcl
	$(STAGE) STAGE_INPUT=1_synth.odb $(OPENROAD) flow/scripts/floorplan.tcl -log $(BUILD)/2_floorplan.log

$(BUILD)/2_macros.odb: $(BUILD)/2_floorplan.odb flow/scripts/macros.tcl
	$(STAGE) STAGE_INPUT=2_floorplan.odb $(OPENROAD) flow/scripts/macros.tcl -log $(BUILD)/2_macros.log

$(BUILD)/2_pdn.odb: $(BUILD)/2_macros.odb flow/scripts/pdn.tcl
	$(STAGE) STAGE_INPUT=2_macros.odb $(OPENROAD) flow/scripts/pdn.tcl -log $(BUILD)/2_pdn.log

$(BUILD)/3_scan.odb: $(BUILD)/2_pdn.odb flow/scripts/scan.tcl
	$(STAGE) STAGE_INPUT=2_pdn.odb $(OPENROAD) flow/scripts/scan.tcl -log $(BUILD)/3_scan.log

$(BUILD)/3_place_global.odb: $(BUILD)/3_scan.odb flow/scripts/place_global.tcl
	$(STAGE) STAGE_INPUT=3_scan.odb $(OPENROAD) flow/scripts/place_global.tcl -log $(BUILD)/3_place_global.log

$(BUILD)/3_place_detail.odb: $(BUILD)/3_place_global.odb flow/scripts/place_detail.tcl
	$(STAGE) STAGE_INPUT=3_place_global.odb $(OPENROAD) flow/scripts/place_detail.tcl -log $(BUILD)/3_place_detail.log

# Floorplan and scan check on the globally placed design
CHECK_INPUT ?= 3_place_global.odb
check: $(BUILD)/$(CHECK_INPUT) flow/check_floorplan.tcl
	$(STAGE) STAGE_INPUT=$(CHECK_INPUT) $(OPENROAD) flow/check_floorplan.tcl -log $(BUILD)/check_floorplan.log

# Sign-off checks
bench:
	signoff run signoff/ds_fec.toml --only lock,design,bench,mutants --out build/signoff/bench

# Model self-test and unit benches
unit:
	python3 tests/model/test_model.py
	/usr/bin/python3 tests/model/test_downstream_code.py
	tests/unit/run_core.sh
	tests/unit/parity_load/run.sh
	python3 tests/unit/input/run_input_test.py
	python3 tests/unit/bch/run_bch_unit.py
	tests/unit/regs/run.sh

# Generated files
cases:
	python3 tools/make_cases.py

schedule:
	python3 tools/make_schedule.py

early: $(BUILD)/3_place_global.odb
	signoff run signoff/ds_fec.toml --early $(BUILD)/3_place_global.odb --out build/signoff/early

ci: bench unit place_global early check

# Project checks beside signoff, on the final results unless told otherwise
CHECKS_STAGE ?= 6_final
CHECKS_DB ?= $(BUILD)/$(CHECKS_STAGE).odb
CHECKS_OUT ?= build/checks
CHECKS_NETLIST ?= $(CHECKS_OUT)/$(CHECKS_STAGE).v
CHECK_LIST := scan reset vt utilization thru broadcast
CHECK_ENV = cd $(CURDIR) && PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME)

# Write the netlist of a stage database
$(CHECKS_OUT)/%.v: $(BUILD)/%.odb flow/checks/write_netlist.tcl
	$(CHECK_ENV) CHECK_DB=$< CHECK_NETLIST=$@ openroad -exit -no_init -threads 1 flow/checks/write_netlist.tcl

checks:
	@failed=""; \
	for name in $(CHECK_LIST); do \
	  $(MAKE) --no-print-directory check_$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

check_scan: $(CHECKS_NETLIST)
	python3 flow/checks/scan_shift.py $(CHECKS_NETLIST) --work $(CHECKS_OUT)/scan

check_reset: $(CHECKS_NETLIST)
	python3 flow/checks/reset_known.py $(CHECKS_NETLIST) --work $(CHECKS_OUT)/reset

check_vt: $(CHECKS_NETLIST)
	python3 flow/checks/vt_share.py $(CHECKS_NETLIST)

check_thru: $(CHECKS_NETLIST)
	python3 flow/checks/thru_latency.py $(CHECKS_NETLIST) --work $(CHECKS_OUT)/thru

check_utilization:
	$(CHECK_ENV) CHECK_DB=$(CHECKS_DB) openroad -exit -no_init -threads 1 flow/checks/utilization.tcl

check_broadcast:
	$(CHECK_ENV) CHECK_DB=$(CHECKS_DB) CHECK_REPORT=$(CHECKS_OUT)/broadcast.rpt \
	  openroad -exit -no_init -threads 1 flow/checks/broadcast_timing.tcl

clean:
	rm -rf $(BUILD)

# Layout picture of the placed design
PICTURE_INPUT ?= 3_place_detail.odb
PICTURE ?= doc/ds_fec_layout.png
picture: $(BUILD)/$(PICTURE_INPUT) flow/scripts/picture_boxes.tcl flow/scripts/picture.py
	FLOW_BUILD=$(BUILD) PICTURE_INPUT=$(PICTURE_INPUT) openroad -exit -no_init flow/scripts/picture_boxes.tcl
	klayout -zz -rd boxes_file=$(BUILD)/picture.boxes -rd png_file=$(PICTURE) -r flow/scripts/picture.py
