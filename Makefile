# ds_fec build

FLOW_HOME ?= /opt/orfs/flow
# Threads outside the stages (checks, skew, views, pictures)
THREADS ?= 4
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
.PHONY: synth floorplan macros pdn scan place_global place_detail place cts grt route fill eco final gds views views_check pin_map stall_broadcast skew signoff early check bench unit cases schedule ci picture clean \
  checks check_scan check_reset check_vt check_utilization check_thru check_broadcast check_mac check_skew

# Input stamps. Each stage depends on the stamp of its own inputs, which is
# rewritten only when their content changes, so a checkout laid anew over a
# kept build folder reruns nothing, and a changed script reruns its stage and
# the stages after it.
STAMPS := $(BUILD)/stamps
INPUTS_synth := design.json flow/config.mk flow/synth.tcl $(RTL_FILES) flow/constraints/ds_fec_func.sdc
SETTINGS_synth = $(DONT_USE)
INPUTS_floorplan := flow/scripts/setup.tcl flow/scripts/floorplan.tcl
INPUTS_macros := flow/scripts/macros.tcl
INPUTS_pdn := flow/scripts/pdn.tcl
INPUTS_scan := flow/scripts/scan.tcl
INPUTS_place_global := flow/scripts/place_global.tcl flow/scripts/scan_chain.tcl
INPUTS_place_detail := flow/scripts/place_detail.tcl flow/scripts/scan_enable.tcl flow/scripts/cluster.tcl
INPUTS_tree := flow/scripts/cts.tcl flow/scripts/scan_chain.tcl flow/scripts/cluster.tcl flow/scripts/clock_network.tcl
INPUTS_cts := flow/scripts/cts_repair.tcl flow/scripts/clock_network.tcl
INPUTS_grt := flow/scripts/global_route.tcl flow/scripts/clock_network.tcl flow/scripts/cluster.tcl flow/scripts/hold_trim.tcl
INPUTS_route := flow/scripts/detail_route.tcl
SETTINGS_route = ROUTE_END_ITER=$(ROUTE_END_ITER)
INPUTS_fill := flow/scripts/fill.tcl
INPUTS_eco_extract := flow/scripts/eco_extract.tcl
INPUTS_eco := flow/scripts/eco.tcl flow/scripts/eco_apply.tcl flow/scripts/hold_vt.tcl flow/scripts/skew_vt.tcl flow/scripts/clock_network.tcl flow/scripts/eco_check.tcl
SETTINGS_eco = ECO_SPEF_DIR=$(ECO_SPEF_DIR)
INPUTS_final := flow/scripts/final.tcl
SETTINGS_final = FINAL_INPUT=$(FINAL_INPUT)

.PHONY: FORCE
FORCE:
$(STAMPS)/%: FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(INPUTS_$*) && echo '$(SETTINGS_$*) THREADS=$(THREADS_$*)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of stage $* changed"; fi

# Threads per stage
# Each stage runs at its own count whatever THREADS says, and its stamp holds
# the count, so that another count reruns it: a rebuild of cf12227 on 10
# threads repaired other cells at global route than N12 did on 8. The stages
# that CI runs wrote the same logs and synthesis database on 4 threads as on
# 8, and the later ones keep the counts of runs N12 and N13. The detailed
# route holds about 41 GB on any count and each thread adds 0.3 to 0.36 GB at
# its peak (N12: 44.2 GB on 10), and CI peaks at 6.1 GB, so on the machine's
# 48.3 GB no count leaves room beside CI: CI must not run beside a detailed
# route. It keeps N12's 10 threads (1 h 43 min), since one thread, which
# would save about 3 GB, would take about 15 hours (runs/threads_slew.rst).
THREADS_synth := 4
THREADS_floorplan := 4
THREADS_macros := 4
THREADS_pdn := 4
THREADS_scan := 4
THREADS_place_global := 4
THREADS_place_detail := 8
THREADS_tree := 8
THREADS_cts := 8
THREADS_grt := 8
THREADS_route := 10
THREADS_fill := 10
THREADS_eco_extract := 10
THREADS_eco := 8
THREADS_final := 8

$(BUILD)/1_synth.v: private override THREADS = $(THREADS_synth)
$(BUILD)/2_floorplan.odb: private override THREADS = $(THREADS_floorplan)
$(BUILD)/2_macros.odb: private override THREADS = $(THREADS_macros)
$(BUILD)/2_pdn.odb: private override THREADS = $(THREADS_pdn)
$(BUILD)/3_scan.odb: private override THREADS = $(THREADS_scan)
$(BUILD)/3_place_global.odb: private override THREADS = $(THREADS_place_global)
$(BUILD)/3_place_detail.odb: private override THREADS = $(THREADS_place_detail)
$(BUILD)/4_1_tree.odb: private override THREADS = $(THREADS_tree)
$(BUILD)/4_cts.odb: private override THREADS = $(THREADS_cts)
$(BUILD)/5_1_grt.odb: private override THREADS = $(THREADS_grt)
$(BUILD)/5_2_route.odb: private override THREADS = $(THREADS_route)
$(BUILD)/6_1_fill.odb: private override THREADS = $(THREADS_fill)
$(BUILD)/6_2_eco_input.spef: private override THREADS = $(THREADS_eco_extract)
$(BUILD)/6_2_eco.odb: private override THREADS = $(THREADS_eco)
$(BUILD)/6_final.odb: private override THREADS = $(THREADS_final)

# Synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(STAMPS)/synth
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

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(STAMPS)/floorplan
	$(STAGE) STAGE_INPUT=1_synth.odb $(OPENROAD) flow/scripts/floorplan.tcl -log $(BUILD)/2_floorplan.log

$(BUILD)/2_macros.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/macros
	$(STAGE) STAGE_INPUT=2_floorplan.odb $(OPENROAD) flow/scripts/macros.tcl -log $(BUILD)/2_macros.log

$(BUILD)/2_pdn.odb: $(BUILD)/2_macros.odb $(STAMPS)/pdn
	$(STAGE) STAGE_INPUT=2_macros.odb $(OPENROAD) flow/scripts/pdn.tcl -log $(BUILD)/2_pdn.log

$(BUILD)/3_scan.odb: $(BUILD)/2_pdn.odb $(STAMPS)/scan
	$(STAGE) STAGE_INPUT=2_pdn.odb $(OPENROAD) flow/scripts/scan.tcl -log $(BUILD)/3_scan.log

$(BUILD)/3_place_global.odb: $(BUILD)/3_scan.odb $(STAMPS)/place_global
	$(STAGE) STAGE_INPUT=3_scan.odb $(OPENROAD) flow/scripts/place_global.tcl -log $(BUILD)/3_place_global.log

$(BUILD)/3_place_detail.odb: $(BUILD)/3_place_global.odb $(STAMPS)/place_detail
	$(STAGE) STAGE_INPUT=3_place_global.odb $(OPENROAD) flow/scripts/place_detail.tcl -log $(BUILD)/3_place_detail.log

cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
fill: $(BUILD)/6_1_fill.odb
eco: $(BUILD)/6_2_eco.odb
final: $(BUILD)/6_final.odb

$(BUILD)/4_1_tree.odb: $(BUILD)/3_place_detail.odb $(STAMPS)/tree
	$(STAGE) STAGE_INPUT=3_place_detail.odb $(OPENROAD) flow/scripts/cts.tcl -log $(BUILD)/4_1_tree.log

$(BUILD)/4_cts.odb: $(BUILD)/4_1_tree.odb $(STAMPS)/cts
	$(STAGE) STAGE_INPUT=4_1_tree.odb $(OPENROAD) flow/scripts/cts_repair.tcl -log $(BUILD)/4_cts.log

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(STAMPS)/grt
	$(STAGE) STAGE_INPUT=4_cts.odb $(OPENROAD) flow/scripts/global_route.tcl -log $(BUILD)/5_1_grt.log

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(STAMPS)/route
	$(STAGE) STAGE_INPUT=5_1_grt.odb ROUTE_END_ITER=$(ROUTE_END_ITER) $(OPENROAD) flow/scripts/detail_route.tcl -log $(BUILD)/5_2_route.log

$(BUILD)/6_1_fill.odb: $(BUILD)/5_2_route.odb $(STAMPS)/fill
	$(STAGE) STAGE_INPUT=5_2_route.odb $(OPENROAD) flow/scripts/fill.tcl -log $(BUILD)/6_1_fill.log

# ECO on the filled layout; ECO_SPEF_DIR may name a sign-off run's parasitics folder
# The ECO's own extraction is a file of its own, so that a changed ECO script
# reads the same parasitics again
$(BUILD)/6_2_eco_input.spef: $(BUILD)/6_1_fill.odb $(STAMPS)/eco_extract
	$(STAGE) STAGE_INPUT=6_1_fill.odb $(OPENROAD) flow/scripts/eco_extract.tcl -log $(BUILD)/6_2_eco_extract.log

# The swapped layout is then checked on the same parasitics, one mode and
# corner a session as in sign-off. On any violation left the database is
# moved to 6_2_eco_failed.odb, so that no later make takes it as up to date.
$(BUILD)/6_2_eco.odb: $(BUILD)/6_1_fill.odb $(if $(ECO_SPEF_DIR),,$(BUILD)/6_2_eco_input.spef) $(STAMPS)/eco
	$(STAGE) STAGE_INPUT=6_1_fill.odb ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(OPENROAD) flow/scripts/eco.tcl -log $(BUILD)/6_2_eco.log
	$(STAGE) STAGE_INPUT=6_1_fill.odb $(OPENROAD) flow/scripts/eco_apply.tcl -log $(BUILD)/6_2_eco_apply.log
	status=0; for mode in func shift; do for corner in SS TT FF; do \
	  $(STAGE) STAGE_INPUT=6_2_eco.odb ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_CHECK_MODE=$$mode ECO_CHECK_CORNER=$$corner \
	    $(OPENROAD) flow/scripts/eco_check.tcl -log $(BUILD)/6_2_eco_check_$${mode}_$$corner.log || status=1; \
	done; done; \
	if [ $$status -ne 0 ]; then mv -f $@ $(BUILD)/6_2_eco_failed.odb; echo "ECO check failed, database moved to $(BUILD)/6_2_eco_failed.odb"; exit 1; fi

# FINAL_INPUT=6_1_fill.odb leaves the ECO out
FINAL_INPUT ?= 6_2_eco.odb
$(BUILD)/6_final.odb: $(BUILD)/$(FINAL_INPUT) $(STAMPS)/final
	$(STAGE) STAGE_INPUT=$(FINAL_INPUT) $(OPENROAD) flow/scripts/final.tcl -log $(BUILD)/6_final.log

# GDS, merged with the cell libraries by the platform's KLayout script. The
# fakerams ship no GDS, so they stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x256 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ds_fec -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/6_gds.log 2>&1; \
	  status=$$?; cat $(BUILD)/6_gds.log; exit $$status

# Hand-off views, one corner or mode a session, since a session with several
# corners loaded gives the fast view the slow clock-to-output. They are built
# from the final database as it stands, without remaking the stages before it.
# The kit has one set of extraction rules, so each corner's SPEF is the final
# stage's.
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
views: flow/scripts/views.tcl flow/scripts/views_sdc.tcl
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.spef; do \
	  test -f $(BUILD)/$$file || { echo "views: $(BUILD)/$$file not found"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -o $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(STAGE) STAGE_INPUT=6_final.odb VIEW_CORNER=$$corner $(OPENROAD) flow/scripts/views.tcl -log $(BUILD)/views_$$corner.log || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  $(STAGE) STAGE_INPUT=6_final.odb VIEW_MODE=$$mode $(OPENROAD) flow/scripts/views_sdc.tcl -log $(BUILD)/views_$$mode.log || exit 1; \
	done
	cp $(BUILD)/6_final.gds $(VIEWS)/ds_fec.gds
	cp $(BUILD)/6_final.v $(VIEWS)/ds_fec.v
	for corner in $(VIEW_CORNERS); do \
	  cp $(BUILD)/6_final.spef $(VIEWS)/ds_fec_$$(echo $$corner | tr A-Z a-z).spef || exit 1; \
	done
	@echo "Views in $(VIEWS)"

# Views against their sources, after make views
views_check:
	@failed=""; \
	python3 flow/checks/lef_pins.py $(VIEWS)/ds_fec.lef $(BUILD)/6_final.def || failed="$$failed lef"; \
	python3 flow/checks/netlist_ports.py $(VIEWS)/ds_fec.v || failed="$$failed ports"; \
	$(CHECK_ENV) python3 flow/checks/liberty_arcs.py --views $(VIEWS) --db $(BUILD)/6_final.odb \
	  --spef $(BUILD)/6_final.spef --work $(CHECKS_OUT)/liberty || failed="$$failed liberty"; \
	if [ -n "$$failed" ]; then echo "VIEWS CHECK FAIL:$$failed"; exit 1; fi; \
	echo "VIEWS CHECK PASS"

# Generated pages, from the final DEF and from check_broadcast's report
PAGE_RUN ?=
PAGE_COMMIT ?= $(shell git rev-parse --short HEAD)
pin_map:
	@test -n "$(PAGE_RUN)" || { echo "pin_map: name the run, PAGE_RUN=..."; exit 1; }
	python3 tools/make_pin_map.py $(BUILD)/6_final.def --run "$(PAGE_RUN)"

stall_broadcast:
	@test -n "$(PAGE_RUN)" || { echo "stall_broadcast: name the run, PAGE_RUN=..."; exit 1; }
	python3 tools/make_stall_broadcast.py $(CHECKS_OUT)/broadcast.rpt $(CHECKS_OUT)/broadcast.out \
	  --run "$(PAGE_RUN)" --commit $(PAGE_COMMIT)

# core_clk skew at both corners, after the tree or after routing
SKEW_INPUT ?= 4_1_tree.odb
SKEW_SPEF ?=
SKEW_LIMIT ?= 80
skew: $(BUILD)/$(SKEW_INPUT) flow/scripts/clock_skew.tcl
	status=0; for corner in SS FF; do \
	  $(STAGE) STAGE_INPUT=$(SKEW_INPUT) SKEW_CORNER=$$corner SKEW_SPEF=$(SKEW_SPEF) SKEW_LIMIT=$(SKEW_LIMIT) \
	    $(OPENROAD) flow/scripts/clock_skew.tcl -log $(BUILD)/skew_$$corner.log || status=1; \
	done; exit $$status

# Full sign-off from synthesis, with the project's own checks beside it
# The run writes its figures to runs/signoff.csv (--record), which is
# committed with the run that made it. The checks only read the final
# results, so they run at the same time and print their log at the end.
signoff: $(BUILD)/6_final.gds
	mkdir -p $(CHECKS_OUT)
	$(MAKE) --no-print-directory checks > $(CHECKS_OUT)/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/ds_fec.toml --record --out build/signoff/full; status=$$?; \
	wait $$checks; checks_status=$$?; \
	cat $(CHECKS_OUT)/checks.log; \
	test $$status -eq 0 && test $$checks_status -eq 0

# Floorplan and scan check on the globally placed design
CHECK_INPUT ?= 3_place_global.odb
check: $(BUILD)/$(CHECK_INPUT) flow/check_floorplan.tcl
	$(STAGE) STAGE_INPUT=$(CHECK_INPUT) $(OPENROAD) flow/check_floorplan.tcl -log $(BUILD)/check_floorplan.log

# Sign-off checks
bench:
	signoff run signoff/ds_fec.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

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
CHECK_LIST := scan reset vt utilization thru broadcast mac skew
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

check_mac: $(CHECKS_NETLIST)
	python3 flow/checks/mac_port.py $(CHECKS_NETLIST) --work $(CHECKS_OUT)/mac

# The start of placement is the scan stage's database beside the checked one
check_utilization:
	$(CHECK_ENV) CHECK_DB=$(CHECKS_DB) CHECK_START_DB=$(dir $(CHECKS_DB))3_scan.odb \
	  openroad -exit -no_init -threads 1 flow/checks/utilization.tcl

# Skew of the checked layout with the SPEF written beside it, at both corners
CHECKS_SPEF ?= $(CHECKS_DB:.odb=.spef)
check_skew:
	mkdir -p $(CHECKS_OUT)
	status=0; for corner in SS FF; do \
	  $(CHECK_ENV) FLOW_BUILD=$(dir $(CHECKS_DB)) THREADS=$(THREADS) STAGE_INPUT=$(notdir $(CHECKS_DB)) \
	    SKEW_CORNER=$$corner SKEW_SPEF=$(CHECKS_SPEF) SKEW_LIMIT=$(SKEW_LIMIT) \
	    $(OPENROAD) flow/scripts/clock_skew.tcl -log $(CHECKS_OUT)/skew_$$corner.log || status=1; \
	done; exit $$status

check_broadcast:
	mkdir -p $(CHECKS_OUT)
	$(CHECK_ENV) CHECK_DB=$(CHECKS_DB) CHECK_REPORT=$(CHECKS_OUT)/broadcast.rpt \
	  openroad -exit -no_init -threads 1 flow/checks/broadcast_timing.tcl > $(CHECKS_OUT)/broadcast.out 2>&1; \
	  status=$$?; cat $(CHECKS_OUT)/broadcast.out; exit $$status

clean:
	rm -rf $(BUILD)

# Layout picture of the routed design: signal wires on M5 to M7 from the final
# GDS, over the memories placed as in the final DEF (PAGE_RUN names the run)
ROUTED_PICTURE ?= doc/ds_fec_routed.png
MEMORY_LEFS := $(foreach macro,fakeram7_256x256 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
picture_routed: $(BUILD)/6_final.gds flow/scripts/picture_routed.py
	@test -n "$(PAGE_RUN)" || { echo "picture_routed: name the run, PAGE_RUN=..."; exit 1; }
	klayout -zz -rd gds_file=$(BUILD)/6_final.gds -rd def_file=$(BUILD)/6_final.def -rd lef_files="$(MEMORY_LEFS)" \
	  -rd title="ds_fec routed, run $(PAGE_RUN): signal wires on M5 to M7 over the memories, supply straps grey" \
	  -rd png_file=$(ROUTED_PICTURE) -r flow/scripts/picture_routed.py

# Layout picture of the placed design
# Draw the database found in the build folder, and build it only when it is
# missing. A database copied from another run has no stamps, and listing it
# as a prerequisite would rerun the flow over it.
PICTURE_INPUT ?= 3_place_detail.odb
PICTURE ?= doc/ds_fec_layout.png
PICTURE_TITLE ?= ds_fec, $(PICTURE_INPUT)
PICTURE_DATABASE := $(BUILD)/$(PICTURE_INPUT)
picture: flow/scripts/picture_boxes.tcl flow/scripts/picture.py $(if $(wildcard $(PICTURE_DATABASE)),,$(PICTURE_DATABASE))
	FLOW_BUILD=$(BUILD) PICTURE_INPUT=$(PICTURE_INPUT) $(OPENROAD) flow/scripts/picture_boxes.tcl
	klayout -zz -rd boxes_file=$(BUILD)/picture.boxes -rd png_file=$(PICTURE) -rd title="$(PICTURE_TITLE)" -r flow/scripts/picture.py
