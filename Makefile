# Missouri-RPE rpe_top: RTL to GDS on ASAP7 with OpenROAD-flow-scripts

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := finish
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
STREAMS ?= 6
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff

# A short TMPDIR of our own: yosys's abc hangs with a long one, and its temporary
# folders in a shared /tmp were seen to vanish mid-run.
export TMPDIR := /tmp/rpe_flow
$(shell mkdir -p $(TMPDIR))

BUILD := build
FLOW_DIR ?= flow
WORK := $(CURDIR)/$(BUILD)/$(FLOW_DIR)
RESULTS := $(WORK)/results/asap7/rpe_top/base
REPORTS := $(WORK)/reports/asap7/rpe_top/base
STAMPS := $(WORK)/stamps
CELLLIST := $(BUILD)/celllist
CI := $(BUILD)/ci

CONFIG := flow/config.mk
FUNC_SDC := constraints/rpe_top_func.sdc
SHIFT_SDC := constraints/rpe_top_shift.sdc
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_128x64
RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Approved cells
# DFFHQx4 has no scan twin, so flops map to DFFHQN and the scan swap makes them SDFH.
# Flops, latches and clock gates stay LVT, as the Vt plan gives, so repair may not
# resize them to RVT either.
LVT_ONLY = *DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R ICG*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R
DONT_USE = $(shell grep -v '^\#' $(CELLLIST)/dont_use.txt) DFFHQx4_ASAP7_75t_* $(LVT_ONLY)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(CONFIG) WORK_HOME=$(WORK) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) STREAMS=$(STREAMS) DONT_USE_CELLS="$(DONT_USE)"

# Settings that change results, hashed into every stage
TOOLS = $(shell yosys -V 2>/dev/null | head -1; $(OPENROAD) -version 2>/dev/null | head -1)
SETTINGS = FLOW_HOME=$(FLOW_HOME) STREAMS=$(STREAMS) DONT_USE=$(DONT_USE) TOOLS=$(TOOLS)
STAGE = STAGE_SETTINGS="$(SETTINGS)" scripts/run_stage.sh

.PHONY: rtl-lint celllist synth floorplan gplace place cts grt route finish views signoff \
  audit audit-selftest check-place place-selftest reset-sim reset-sim-selftest scan-sim scan-sim-selftest \
  lockstep-sim lockstep-sim-selftest clock-report floorplan-final floorplan-final-selftest sources ci clean

rtl-lint:
	scripts/lint.sh

# Cell list
LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*.lib*))

celllist:
	STAGE_SETTINGS="$(FLOW_HOME)" scripts/run_stage.sh celllist $(STAMPS)/celllist \
	  $(CELLLIST)/approved.txt scripts/cell_list.py $(LIBERTY) -- \
	  $(PYTHON) scripts/cell_list.py --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(CELLLIST)

# Flow stages
synth: celllist
	$(STAGE) synth $(STAMPS)/synth $(RESULTS)/1_synth.odb \
	  $(STAMPS)/celllist $(CELLLIST)/dont_use.txt design.json $(RTL) $(FUNC_SDC) $(CONFIG) -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -E "Chip area|cells$$" $(REPORTS)/synth_stat.txt | tail -2

floorplan: synth
	$(STAGE) floorplan $(STAMPS)/floorplan $(RESULTS)/2_floorplan.odb \
	  $(STAMPS)/synth $(CONFIG) flow/floorplan.mk flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/keep_lvt.tcl -- \
	  $(ORFS) do-floorplan

place: floorplan
	$(STAGE) place $(STAMPS)/place $(RESULTS)/3_place.odb \
	  $(STAMPS)/floorplan $(CONFIG) flow/scan_stitch.tcl -- \
	  $(ORFS) do-place

cts: place
	$(STAGE) cts $(STAMPS)/cts $(RESULTS)/4_cts.odb \
	  $(STAMPS)/place $(CONFIG) $(FUNC_SDC) flow/cts.tcl flow/cts_repair.tcl flow/keep_lvt.tcl scripts/clock_report.tcl -- \
	  $(ORFS) do-cts
	CLOCK_SLEW_DB=$(RESULTS)/4_cts.odb FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/clock_slew.tcl > $(REPORTS)/clock_slew.log 2>&1 || \
	  { awk '/OVER$$/ && shown++ < 20' $(REPORTS)/clock_slew.log; tail -1 $(REPORTS)/clock_slew.log; exit 1; }
	@grep "^clock_slew: PASS" $(REPORTS)/clock_slew.log

grt: cts
	$(STAGE) grt $(STAMPS)/grt $(RESULTS)/5_1_grt.odb \
	  $(STAMPS)/cts $(CONFIG) flow/grt_repair.tcl flow/hold_fix.tcl flow/keep_lvt.tcl -- \
	  $(ORFS) do-5_1_grt

route: grt
	$(STAGE) route $(STAMPS)/route $(RESULTS)/5_route.odb \
	  $(STAMPS)/grt $(CONFIG) -- \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO = 0 runs flow/eco.tcl for its report only, with no edit of the routed database.
ECO ?= 1

finish: route
	STAGE_SETTINGS="$(SETTINGS) ECO=$(ECO)" scripts/run_stage.sh finish $(STAMPS)/finish $(RESULTS)/6_final.gds \
	  $(STAMPS)/route $(STAMPS)/celllist $(CONFIG) flow/layer_rc.tcl flow/eco.tcl flow/eco_extract.tcl flow/eco_apply.tcl -- \
	  $(MAKE) --no-print-directory finish-steps

# The ECO runs in a session of its own between the fill step and the final report
# (see flow/eco.tcl). The final report's hook only gives M8 and M9 their resistance
# (flow/layer_rc.tcl), so the report writes the database before it extracts. The
# session's last line is checked, since the flow's run target reports the status of
# its log copy, not of OpenROAD.
.PHONY: finish-steps
finish-steps:
	$(ORFS) do-6_1_fill do-6_1_fill.sdc
	rm -f $(RESULTS)/6_eco_edit.odb
	RPE_ECO=$(ECO) RPE_APPROVED=$(CURDIR)/$(CELLLIST)/approved.txt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco
	grep -Eq "^ECO: (nothing to repair|report only|wrote )" $(WORK)/logs/asap7/rpe_top/base/6_eco.log || \
	  { echo "finish: the ECO session did not end (see 6_eco.log)" >&2; exit 1; }
	if [ -f $(RESULTS)/6_eco_edit.odb ]; then mv $(RESULTS)/6_eco_edit.odb $(RESULTS)/6_1_fill.odb; fi
	$(ORFS) do-6_final.sdc do-6_report do-gds PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/layer_rc.tcl

# Hand-off views
# Each corner is written in a session of its own. With both corners loaded, the fast
# model was seen to take the slow clock-to-output (322 ps), which hides hold at the top.
VIEWS := $(WORK)/views
VIEW_FILES := rpe_top.gds rpe_top.lef rpe_top.v rpe_top_pg.v rpe_top.sdc \
  rpe_top_slow.lib rpe_top_slow.spef rpe_top_fast.lib rpe_top_fast.spef

# extract for hand-off, placement only to try the recipe on an unrouted database
VIEWS_PARASITICS ?= extract

views: finish
	STAGE_SETTINGS="$(SETTINGS) VIEWS_PARASITICS=$(VIEWS_PARASITICS)" scripts/run_stage.sh views \
	  $(STAMPS)/views $(VIEWS)/rpe_top.gds \
	  $(STAMPS)/finish $(CONFIG) $(FUNC_SDC) flow/views.tcl -- \
	  $(MAKE) --no-print-directory views-corners
	$(MAKE) --no-print-directory views-check

# write_timing_model counts the driving cell of the clk port into every arc of the
# model, so the models are written from a copy of the functional SDC without
# set_driving_cell. OpenSTA has no command to take a driving cell off again.
VIEWS_SDC := $(WORK)/objects/asap7/rpe_top/base/rpe_top_views.sdc
VIEWS_RUN = VIEWS_DB=$(RESULTS)/6_final.odb VIEWS_SDC=$(VIEWS_SDC) VIEWS_DIR=$(VIEWS) \
  VIEWS_PARASITICS=$(VIEWS_PARASITICS) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl

.PHONY: views-corners views-check
views-corners:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(dir $(VIEWS_SDC))
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEWS_SDC)
	VIEWS_CORNER=slow VIEWS_COMMON=1 $(VIEWS_RUN) RUN_LOG_NAME_STEM=views_slow
	VIEWS_CORNER=fast VIEWS_COMMON=0 $(VIEWS_RUN) RUN_LOG_NAME_STEM=views_fast
	cp $(RESULTS)/6_final.gds $(VIEWS)/rpe_top.gds

# Each model must name its corner's library, be at the nominal voltage of that
# corner's cell libraries (SS 0.63 V, FF 0.77 V) and have the clk pin.
VIEWS_VOLTAGES := slow:0.63 fast:0.77

views-check:
	for view in $(VIEW_FILES); do \
	  [ -s $(VIEWS)/$$view ] || { echo "views: $(VIEWS)/$$view is missing or empty" >&2; exit 1; }; \
	done
	for entry in $(VIEWS_VOLTAGES); do \
	  corner=$${entry%:*}; voltage=$${entry#*:}; lib=$(VIEWS)/rpe_top_$$corner.lib; \
	  grep -q "^library (rpe_top_$$corner)" $$lib || \
	    { echo "views: $$lib does not name library rpe_top_$$corner" >&2; exit 1; }; \
	  grep -Eq "^ *nom_voltage *: *$$voltage;" $$lib || \
	    { echo "views: $$lib is not at $$voltage V" >&2; exit 1; }; \
	  grep -q 'pin("clk")' $$lib || { echo "views: $$lib has no clk pin" >&2; exit 1; }; \
	  grep -q '^\*D_NET' $(VIEWS)/rpe_top_$$corner.spef || \
	    { echo "views: rpe_top_$$corner.spef has no nets" >&2; exit 1; }; \
	done
	if grep -q set_driving_cell $(VIEWS)/rpe_top.sdc; then \
	  echo "views: rpe_top.sdc has a driving cell, which the models must not include" >&2; exit 1; \
	fi
	@echo "views: PASS"

# Cell audit
AUDIT = AUDIT_APPROVED=$(CELLLIST)/approved.txt AUDIT_MACROS="$(MACROS)" \
  $(OPENROAD) -exit -no_init -threads 1 scripts/audit_cells.tcl

audit: finish
	AUDIT_INPUT=$(RESULTS)/6_final.odb AUDIT_REPORT=$(REPORTS)/cell_audit.txt $(AUDIT)

# The good case must pass and the bad one must fail on every class of removed cell.
audit-selftest: celllist
	mkdir -p $(CI)/audit
	AUDIT_INPUT=tests/cases/audit_good_cells.v AUDIT_TOP=audit_good_cells \
	  AUDIT_REPORT=$(CI)/audit/good.txt $(AUDIT) > $(CI)/audit/good.log
	status=0; AUDIT_INPUT=tests/cases/audit_bad_cells.v AUDIT_TOP=audit_bad_cells \
	  AUDIT_REPORT=$(CI)/audit/bad.txt $(AUDIT) > $(CI)/audit/bad.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "audit-selftest: bad case gave status $$status, not 1"; exit 1; fi
	for expected in "SLVT is" NAND2xp33_ASAP7_75t_R AOI322xp5_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL \
	    DHLx1_ASAP7_75t_SL ICGx1_ASAP7_75t_SL; do \
	  grep -q "FAIL: $$expected" $(CI)/audit/bad.txt || \
	    { echo "audit-selftest: no failure for $$expected"; exit 1; }; \
	done
	@echo "audit-selftest: PASS"

# Placement checks, once a mode
# Endpoints are judged in func only (see scripts/check_place.tcl).
CHECK_LEGALITY ?= 1
CHECK_PLACE = CHECK_LEGALITY=$(CHECK_LEGALITY) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_place.tcl
PLACED ?= $(RESULTS)/3_place.odb
GPLACED := $(RESULTS)/3_3_place_gp.odb

check-place: $(if $(filter $(GPLACED),$(PLACED)),gplace,place)
	mkdir -p $(CI)/check_place
	CHECK_DB=$(PLACED) CHECK_SDC=$(FUNC_SDC) CHECK_ENDPOINTS=1 \
	  $(CHECK_PLACE) > $(CI)/check_place/func.log 2>&1 || \
	  { grep -E "CHECK FAIL|Warning:|check_place" $(CI)/check_place/func.log; exit 1; }
	CHECK_DB=$(PLACED) CHECK_SDC=$(SHIFT_SDC) CHECK_ENDPOINTS=0 \
	  $(CHECK_PLACE) > $(CI)/check_place/shift.log 2>&1 || \
	  { grep -E "CHECK FAIL|Warning:|check_place" $(CI)/check_place/shift.log; exit 1; }
	@grep -h "^check_place: PASS" $(CI)/check_place/func.log $(CI)/check_place/shift.log

# A damaged copy of the placed database with a broken SDC must fail on each fault.
place-selftest: $(if $(filter $(GPLACED),$(PLACED)),gplace,place)
	mkdir -p $(CI)/check_place
	CASE_SOURCE_DB=$(PLACED) CASE_DB=$(CI)/check_place/bad.odb \
	  $(OPENROAD) -exit -no_init tests/cases/check_place_bad.tcl > $(CI)/check_place/case.log 2>&1
	status=0; CHECK_DB=$(CI)/check_place/bad.odb CHECK_SDC=tests/cases/check_place_bad.sdc \
	  CHECK_ENDPOINTS=1 $(CHECK_PLACE) > $(CI)/check_place/bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "place-selftest: bad case gave status $$status, not 1"; exit 1; fi
	for expected in "get_ports no_such_port matches nothing" "check_setup reports" \
	    "not fixed" "outside the core" "overlap" "is not on a POWER net"; do \
	  grep -q "CHECK FAIL: .*$$expected" $(CI)/check_place/bad.log || \
	    { echo "place-selftest: no failure for '$$expected'"; exit 1; }; \
	done
	@echo "place-selftest: PASS"

# Scan shift simulation of the final netlist, chain by chain
scan-sim: finish
	$(PYTHON) scripts/scan_shift.py $(RESULTS)/6_final.odb $(RESULTS)/scan_chains.txt \
	  --work $(BUILD)/scan_sim/final --threads 3

# Chain 2 with two flops traded and chain 5 cut must fail, and only those two.
scan-sim-selftest: finish
	mkdir -p $(BUILD)/scan_sim/bad
	CASE_SOURCE_DB=$(RESULTS)/6_final.odb CASE_CHAINS=$(RESULTS)/scan_chains.txt CASE_NETLIST=$(BUILD)/scan_sim/bad/netlist.v \
	  $(OPENROAD) -exit -no_init -threads 1 tests/cases/scan_bad_edit.tcl > $(BUILD)/scan_sim/bad/case.log 2>&1
	status=0; $(PYTHON) scripts/scan_shift.py $(BUILD)/scan_sim/bad/netlist.v $(RESULTS)/scan_chains.txt \
	  --work $(BUILD)/scan_sim/bad --threads 3 > $(BUILD)/scan_sim/bad/scan_shift.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "scan-sim-selftest: bad case gave status $$status, not 1"; exit 1; fi
	grep -q "^chain 2 .*  2 flops out of place  FAIL$$" $(BUILD)/scan_sim/bad/scan_shift.log || \
	  { echo "scan-sim-selftest: no order failure on chain 2"; exit 1; }
	grep -q "^chain 5 .*  length [0-9]* (chain file [0-9]*)  .*FAIL$$" $(BUILD)/scan_sim/bad/scan_shift.log || \
	  { echo "scan-sim-selftest: no length failure on chain 5"; exit 1; }
	test "$$(grep -c '^chain [0-9]* .*  pass$$' $(BUILD)/scan_sim/bad/scan_shift.log)" -eq 6 || \
	  { echo "scan-sim-selftest: other chains do not pass"; exit 1; }
	@echo "scan-sim-selftest: PASS"

# Four-state reset simulation of the final netlist
reset-sim: finish
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) tb/reset_4state/run.py $(RESULTS)/6_final.v --work $(BUILD)/reset_sim/final

# A netlist whose AXI4-Lite write response flop holds its unknown start value must fail.
reset-sim-selftest: finish
	mkdir -p $(BUILD)/reset_sim/selftest
	$(PYTHON) tests/cases/reset_4state_held_bvalid.py $(RESULTS)/6_final.v $(BUILD)/reset_sim/selftest/held_bvalid.v
	status=0; FLOW_HOME=$(FLOW_HOME) $(PYTHON) tb/reset_4state/run.py $(BUILD)/reset_sim/selftest/held_bvalid.v \
	  --work $(BUILD)/reset_sim/selftest/run > $(BUILD)/reset_sim/selftest/run.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "reset-sim-selftest: bad case gave status $$status, not 1"; exit 1; fi
	grep -q "^reset_4state_tb: unknown s_axil_bvalid" $(BUILD)/reset_sim/selftest/run.log || \
	  { echo "reset-sim-selftest: s_axil_bvalid not reported unknown"; exit 1; }
	@echo "reset-sim-selftest: PASS"

# Continuous integration
# CI takes the flow through global placement, where the chains are stitched. The
# function checks run beside the flow. Placement legality needs detailed placement,
# so CI leaves it out (CHECK_LEGALITY=0) and make signoff checks it on 3_place.odb.

gplace: floorplan
	$(STAGE) gplace $(STAMPS)/gplace $(GPLACED) \
	  $(STAMPS)/floorplan $(CONFIG) flow/scan_stitch.tcl -- \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

ci: audit-selftest
	mkdir -p $(CI)
	status=0; \
	$(SIGNOFF) run signoff/rpe_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/signoff \
	  > $(CI)/signoff.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory gplace || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(CI)/signoff.log; \
	exit $$status
	$(MAKE) --no-print-directory check-place place-selftest PLACED=$(GPLACED) CHECK_LEGALITY=0
	AUDIT_INPUT=$(GPLACED) AUDIT_REPORT=$(CI)/cell_audit_place.txt $(AUDIT)
	$(SIGNOFF) run signoff/rpe_top.toml --early $(GPLACED) --out $(CI)/early
	$(PYTHON) scripts/check_floorplan.py $(GPLACED) --config $(CONFIG) --global-placement
	status=0; $(PYTHON) scripts/check_floorplan.py $(GPLACED) --settings tests/cases/floorplan_bad_settings.txt --global-placement \
	  > $(CI)/floorplan_bad_settings.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "floorplan check: bad settings gave status $$status, not 1"; exit 1; fi
	for expected in "signals route up to M7" "macro keep-out MACRO_ROWS_HALO_X"; do \
	  grep -q "FAIL  settings: $$expected" $(CI)/floorplan_bad_settings.log || \
	    { echo "floorplan check: no failure for '$$expected'"; exit 1; }; \
	done
	status=0; $(PYTHON) scripts/check_floorplan.py $(GPLACED) --config $(CONFIG) --edit tests/cases/floorplan_bad_edit.py \
	  --global-placement > $(CI)/floorplan_bad_edit.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "floorplan check: bad edit gave status $$status, not 1"; exit 1; fi
	for expected in "orientation R180" "1 misplaced" "chain 3 branches"; do \
	  grep -q "FAIL  .*$$expected" $(CI)/floorplan_bad_edit.log || \
	    { echo "floorplan check: no failure for '$$expected'"; exit 1; }; \
	done

# Sign-off from a clean build
# Bump feed points for IR drop, committed as signoff/rpe_top_sources.toml
sources: place
	$(PYTHON) scripts/check_floorplan.py $(PLACED) --config $(CONFIG) --sources signoff/rpe_top_sources.toml

# Sign-off from a clean build
# The sign-off command reads the final database, GDS and netlists, not the hand-off
# views, so it runs in the background while the views are written and the project's
# own checks run. Each own check is kept going past a failure, so that every one
# runs. make signoff fails if any of them failed or the command did not end in
# SIGNOFF PASS or OPEN.
OWN := $(WORK)/own
OWN_CHECKS := check-place audit audit-selftest reset-sim reset-sim-selftest scan-sim scan-sim-selftest \
  lockstep-sim lockstep-sim-selftest clock-report floorplan-final floorplan-final-selftest
SIGNOFF_JOBS ?= $(NUM_CORES)
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

signoff: finish
	mkdir -p $(OWN)
	status=0; \
	$(SIGNOFF) run signoff/rpe_top.toml -j $(SIGNOFF_JOBS) -D flow=$(FLOW_DIR) $(SIGNOFF_ARGS) > $(OWN)/signoff.log 2>&1 & signoff_pid=$$!; \
	if $(MAKE) --no-print-directory views > $(OWN)/views.log 2>&1; then \
	  echo "views: PASS"; \
	else \
	  echo "views: FAIL (see $(OWN)/views.log)"; status=1; \
	fi; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(OWN)/$$check.log 2>&1; then \
	    echo "own check $$check: PASS"; \
	  else \
	    echo "own check $$check: FAIL (see $(OWN)/$$check.log)"; status=1; \
	  fi; \
	done; \
	wait $$signoff_pid || status=1; \
	cat $(OWN)/signoff.log; \
	exit $$status

# The RTL and the final netlist under one seeded random stimulus, every output
# compared at every clk edge. The sign-off command's rtl check leaves about 150
# registers of this design unpaired (signoff/pending), so this stands in for it.
#
# Four seeds side by side, each with 20,000 compared cycles after the reset, as
# sign-off's rtl check asks of the random runs that decide its undecided points.
LOCKSTEP_SEEDS := 1 2 3 4
LOCKSTEP_CYCLES := 20040

lockstep-sim: finish
	mkdir -p $(BUILD)/lockstep
	pids=""; for seed in $(LOCKSTEP_SEEDS); do \
	  FLOW_HOME=$(FLOW_HOME) $(PYTHON) tb/lockstep/run.py $(RESULTS)/6_final.v --work $(BUILD)/lockstep/seed$$seed \
	    --seed $$seed --cycles $(LOCKSTEP_CYCLES) > $(BUILD)/lockstep/seed$$seed.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(LOCKSTEP_SEEDS); do echo "seed $$seed: $$(tail -1 $(BUILD)/lockstep/seed$$seed.log)"; done; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  tail -1 $(BUILD)/lockstep/seed$$seed.log | grep -q "^lockstep: PASS, 20000 cycles" || status=1; \
	done; \
	exit $$status

# A netlist with one RD_DEADLINE bit tied low must differ on the AXI4-Lite read data.
lockstep-sim-selftest: finish
	mkdir -p $(BUILD)/lockstep/selftest
	$(PYTHON) tests/cases/lockstep_bad_edit.py $(RESULTS)/6_final.v $(BUILD)/lockstep/selftest/bad.v
	status=0; FLOW_HOME=$(FLOW_HOME) $(PYTHON) tb/lockstep/run.py $(BUILD)/lockstep/selftest/bad.v \
	  --work $(BUILD)/lockstep/selftest/run --cycles 4000 > $(BUILD)/lockstep/selftest/run.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "lockstep-sim-selftest: bad case gave status $$status, not 1"; exit 1; fi
	grep -q "^lockstep: FAIL, first difference .*, s_axil_rdata RTL" $(BUILD)/lockstep/selftest/run.log || \
	  { echo "lockstep-sim-selftest: no read-back difference"; exit 1; }

# Clock insertion delay, skew and slew on the routed layout with extracted parasitics
clock-report: views
	mkdir -p $(OWN)
	CLOCK_DB=6_final.odb CLOCK_SDC=6_final.sdc CLOCK_SPEF=$(VIEWS)/rpe_top_slow.spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report > $(OWN)/clock_report.txt 2>&1
	sed -n '/late, slow corner/,$$p' $(OWN)/clock_report.txt

# Outline, macros, keep-outs, pins, layers and chains of the placed database, which
# carries the starting utilization, and the bump feed points for IR drop
floorplan-final: finish
	$(PYTHON) scripts/check_floorplan.py $(PLACED) --config $(CONFIG)

# The same damage as in CI, now with the keep-out item judged on the legal placement
floorplan-final-selftest: finish
	mkdir -p $(OWN)
	status=0; $(PYTHON) scripts/check_floorplan.py $(PLACED) --config $(CONFIG) --edit tests/cases/floorplan_bad_edit.py \
	  > $(OWN)/floorplan_bad_edit.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "floorplan-final-selftest: bad edit gave status $$status, not 1"; exit 1; fi
	for expected in "orientation R180" "cells centred inside a macro keep-out" "1 misplaced" "chain 3 branches"; do \
	  grep -q "FAIL  .*$$expected" $(OWN)/floorplan_bad_edit.log || \
	    { echo "floorplan-final-selftest: no failure for '$$expected'"; exit 1; }; \
	done
	@echo "floorplan-final-selftest: PASS"

# Protocol models
MODEL_MK := model/murphi/model.mk
ifneq ($(wildcard $(MODEL_MK)),)
include $(MODEL_MK)
else
.PHONY: model
model:
	@echo "model: $(MODEL_MK) is missing" >&2
	@exit 1
endif

clean:
	rm -rf $(WORK) $(CELLLIST) $(CI)

# SRAM wrappers over the project's macro models: two writes to one address, then
# a read of the second
SRAM_TEST ?= $(BUILD)/sram_test
SRAM_TEST_SOURCES := tb/sram/sram_wrapper_tb.sv rtl/sram_256x128.sv rtl/sram_256x64.sv rtl/sram_128x64.sv
SRAM_TEST_BUILD = verilator --binary --timing --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module sram_wrapper_tb -o sram_wrapper_tb
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog

.PHONY: sram-test sram-test-selftest bench-streams12
sram-test:
	mkdir -p $(SRAM_TEST)
	$(SRAM_TEST_BUILD) --Mdir $(SRAM_TEST)/own $(SRAM_TEST_SOURCES) model/macros/*.v > $(SRAM_TEST)/own_build.log 2>&1
	$(SRAM_TEST)/own/sram_wrapper_tb

# The kit's 256-word models merge a write into the old word, so the test must fail
# on both of them. The 128x64 keeps the project's model and must still pass.
sram-test-selftest:
	mkdir -p $(SRAM_TEST)
	$(SRAM_TEST_BUILD) --Mdir $(SRAM_TEST)/kit $(SRAM_TEST_SOURCES) $(KIT_VERILOG)/fakeram_256x128.v \
	  $(KIT_VERILOG)/fakeram_256x64.v model/macros/fakeram7_128x64.v > $(SRAM_TEST)/kit_build.log 2>&1
	status=0; $(SRAM_TEST)/kit/sram_wrapper_tb > $(SRAM_TEST)/kit.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "sram-test-selftest: the kit's models passed"; exit 1; fi
	for wrapper in sram_256x128 sram_256x64; do \
	  grep -q "^sram_wrapper_tb: FAIL $$wrapper address" $(SRAM_TEST)/kit.log || \
	    { echo "sram-test-selftest: no failure for $$wrapper"; exit 1; }; \
	done
	if grep -q "FAIL sram_128x64" $(SRAM_TEST)/kit.log; then \
	  echo "sram-test-selftest: sram_128x64 failed on the project's model"; exit 1; fi
	@grep "^sram_wrapper_tb: FAIL" $(SRAM_TEST)/kit.log
	@echo "sram-test-selftest: PASS"

# The bench at STREAMS = 12, with the workload at P = 12 and the fewer run at
# P = 11, 10 and 9. Sign-off builds the bench at the default only.
BENCH_STREAMS12 ?= $(BUILD)/bench_streams12
BENCH_JOBS ?= 2

bench-streams12:
	$(PYTHON) tb/streams/run.py --streams 12 --work $(BENCH_STREAMS12) --jobs $(BENCH_JOBS) workload fewer
