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
  lockstep-sim lockstep-sim-selftest clock-report floorplan-final floorplan-final-selftest sources ci clean \
  scan-en-timing scan-en-timing-selftest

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
	  $(STAMPS)/floorplan $(CONFIG) flow/scan_stitch.tcl flow/scan_procs.tcl -- \
	  $(ORFS) do-place

cts: place
	$(STAGE) cts $(STAMPS)/cts $(RESULTS)/4_cts.odb \
	  $(STAMPS)/place $(CONFIG) $(FUNC_SDC) flow/cts.tcl flow/scan_enable_tree.tcl flow/cts_repair.tcl flow/clock_split.tcl flow/keep_lvt.tcl \
	  flow/scan_order.tcl flow/scan_procs.tcl \
	  scripts/clock_report.tcl -- \
	  $(ORFS) do-cts
	CLOCK_SLEW_DB=$(RESULTS)/4_cts.odb FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/clock_slew.tcl > $(REPORTS)/clock_slew.log 2>&1 || \
	  { awk '/OVER$$/ && shown++ < 20' $(REPORTS)/clock_slew.log; tail -1 $(REPORTS)/clock_slew.log; exit 1; }
	@grep "^clock_slew: PASS" $(REPORTS)/clock_slew.log

# Clock-slew bar ahead of detailed routing
# Sign-off judges the clock pins of registers at 60 ps at TT. Routed leaf nets read up
# to 1.17 times their slew on global routing parasitics (run release-1.1,
# runs/clock-slew.rst), so the sinks are held to 51 ps there. Tree pins are listed but
# not judged, because their global routing figures ran from 0.38 to 1.78 times the
# routed ones.
GRT_CLOCK_SLEW_LIMIT := 51

grt: cts
	$(STAGE) grt $(STAMPS)/grt $(RESULTS)/5_1_grt.odb \
	  $(STAMPS)/cts $(CONFIG) flow/grt_repair.tcl flow/clock_split.tcl flow/hold_fix.tcl flow/keep_lvt.tcl -- \
	  $(ORFS) do-5_1_grt
	CLOCK_SLEW_DB=$(RESULTS)/5_1_grt.odb CLOCK_SLEW_SPEF=$(RESULTS)/5_1_grt_slow.spef \
	  CLOCK_SLEW_LIMIT=$(GRT_CLOCK_SLEW_LIMIT) CLOCK_SLEW_CLASSES="register gate macro" FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/clock_slew.tcl > $(REPORTS)/clock_slew_grt.log 2>&1 || \
	  { awk '/OVER$$/ && shown++ < 20' $(REPORTS)/clock_slew_grt.log; tail -1 $(REPORTS)/clock_slew_grt.log; exit 1; }
	@grep "^clock_slew: PASS" $(REPORTS)/clock_slew_grt.log

route: grt
	$(STAGE) route $(STAMPS)/route $(RESULTS)/5_route.odb \
	  $(STAMPS)/grt $(CONFIG) -- \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO = 0 runs the ECO sessions for their reports only, with no edit of the routed database.
ECO ?= 1

finish: route
	STAGE_SETTINGS="$(SETTINGS) ECO=$(ECO)" scripts/run_stage.sh finish $(STAMPS)/finish $(RESULTS)/6_final.gds \
	  $(STAMPS)/route $(STAMPS)/celllist $(CONFIG) flow/layer_rc.tcl flow/eco.tcl flow/eco_common.tcl flow/eco_extract.tcl flow/eco_apply.tcl \
	  flow/eco_slew.tcl flow/eco_slew_route.tcl -- \
	  $(MAKE) --no-print-directory finish-steps

# The slew ECO, a planning session with the timer (flow/eco_slew.tcl) and a routing
# session without it (flow/eco_slew_route.tcl), and then the timing ECO
# (flow/eco.tcl) run in sessions of their own between the fill step and the final
# report. The routing session starts only once the planning session has ended,
# since its detailed routing of the whole block takes the memory of the route
# stage (43.6 GB on run release-1.4d). The timing ECO
# comes second because the buffers sharpen slews and take hold slack (run
# eco-slew: hold -1.2 ps after them). The final report's hook only gives M8 and M9
# their resistance (flow/layer_rc.tcl), so the report writes the database before it
# extracts. Each session's last line is checked, since the flow's run target reports
# the status of its log copy, not of OpenROAD.
.PHONY: finish-steps
ECO_LOGS := $(WORK)/logs/asap7/rpe_top/base
finish-steps:
	$(ORFS) do-6_1_fill do-6_1_fill.sdc
	rm -f $(RESULTS)/6_eco_slew.odb $(RESULTS)/6_eco_slew_plan.txt
	RPE_ECO=$(ECO) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=6_eco_slew
	grep -Eq "^ECO slew: (nothing to repair|report only|plan of [0-9]+ buffers written)" $(ECO_LOGS)/6_eco_slew.log || \
	  { echo "finish: the slew ECO session did not end (see 6_eco_slew.log)" >&2; exit 1; }
	if grep -q "^ECO slew: plan of" $(ECO_LOGS)/6_eco_slew.log; then \
	  ECO_SLEW_DB=$(RESULTS)/6_1_fill.odb ECO_SLEW_PLAN=$(RESULTS)/6_eco_slew_plan.txt ECO_SLEW_OUT=$(RESULTS)/6_eco_slew.odb \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew_route.tcl RUN_LOG_NAME_STEM=6_eco_slew_route; \
	  grep -Eq "^eco_slew_route: [0-9]+ buffers placed and routed" $(ECO_LOGS)/6_eco_slew_route.log || \
	    { echo "finish: the slew buffers were not placed and routed (see 6_eco_slew_route.log)" >&2; exit 1; }; \
	fi
	if [ -f $(RESULTS)/6_eco_slew.odb ]; then mv $(RESULTS)/6_eco_slew.odb $(RESULTS)/6_1_fill.odb; fi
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

# extract for hand-off, placement only to try the recipe on an unrouted database
VIEWS_PARASITICS ?= extract

views: finish
	STAGE_SETTINGS="$(SETTINGS) VIEWS_PARASITICS=$(VIEWS_PARASITICS)" scripts/run_stage.sh views \
	  $(STAMPS)/views $(VIEWS)/rpe_top.gds \
	  $(STAMPS)/finish $(CONFIG) $(FUNC_SDC) $(SHIFT_SDC) flow/views.tcl scripts/check_views.py -- \
	  $(MAKE) --no-print-directory views-corners
	$(MAKE) --no-print-directory views-check

# write_timing_model counts the driving cell of the clk port into every arc of the
# model, so the models are written from a copy of the functional SDC without
# set_driving_cell. OpenSTA has no command to take a driving cell off again, so the
# flat SDC of each mode is written in a session of its own from the sign-off SDC.
VIEWS_SDC := $(WORK)/objects/asap7/rpe_top/base/rpe_top_views.sdc
VIEWS_LOGS := $(WORK)/logs/asap7/rpe_top/base
VIEWS_RUN = VIEWS_DB=$(RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl

# The flow's run target reports the status of its log copy, not of OpenROAD, so the
# last line of each session is checked.
define views_session
VIEWS_CORNER=$(1) VIEWS_COMMON=$(2) VIEWS_MODE=$(3) VIEWS_SDC=$(4) $(VIEWS_RUN) RUN_LOG_NAME_STEM=views_$(5)
grep -q "^views: $(5) written" $(VIEWS_LOGS)/views_$(5).log || \
  { echo "views: the $(5) session did not end (see $(VIEWS_LOGS)/views_$(5).log)" >&2; exit 1; }
endef

# GDS layers take their names from the map of the flow's merge step and, for the
# layers of the cell library, from the kit's layer properties.
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
KLAYOUT_TECH := $(WORK)/objects/asap7/rpe_top/base/klayout.lyt
KLAYOUT_LAYERS := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

.PHONY: views-corners views-check views-check-selftest
views-corners:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(dir $(VIEWS_SDC))
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEWS_SDC)
	$(call views_session,slow,1,,$(VIEWS_SDC),slow)
	$(call views_session,fast,0,,$(VIEWS_SDC),fast)
	$(call views_session,slow,0,func,$(CURDIR)/$(FUNC_SDC),func)
	$(call views_session,slow,0,shift,$(CURDIR)/$(SHIFT_SDC),shift)
	cp $(RESULTS)/6_final.odb $(VIEWS)/rpe_top.odb
	$(VIEWS_PYTHON) scripts/check_views.py layers $(RESULTS)/6_final.gds $(KLAYOUT_TECH) $(KLAYOUT_LAYERS) \
	  > $(VIEWS)/rpe_top_layers.txt
	cp $(RESULTS)/6_final.gds $(VIEWS)/rpe_top.gds

# The models are compared with sign-off's port timing of the same run. make signoff
# writes the views while sign-off runs, so the check waits for that timing.
VIEWS_SIGNOFF ?= $(BUILD)/signoff/rpe_top
VIEWS_SIGNOFF_WAIT ?= 1800
VIEWS_CHECK := $(WORK)/views_check
VIEWS_KIT := TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES MAX_ROUTING_LAYER
VIEWS_CHECK_JOBS ?= 2
CHECK_VIEWS = $(VIEWS_PYTHON) scripts/check_views.py check --kit $(VIEWS_CHECK)/kit.txt \
  --database $(RESULTS)/6_final.odb --jobs $(VIEWS_CHECK_JOBS)

views-check:
	mkdir -p $(VIEWS_CHECK)
	$(ORFS) $(addprefix print-,$(VIEWS_KIT)) > $(VIEWS_CHECK)/kit.txt
	$(CHECK_VIEWS) --signoff $(VIEWS_SIGNOFF) --wait $(VIEWS_SIGNOFF_WAIT) --work $(VIEWS_CHECK)/run $(VIEWS) \
	  | tee $(VIEWS_CHECK)/check.log

# A copy of the views with a truncated slow model, an empty fast SPEF, an abstract
# without M8 supply pins and the supply netlist as the plain one, beside sign-off
# timing without its fast corner, must fail on each.
views-check-selftest:
	rm -rf $(VIEWS_CHECK)/bad
	mkdir -p $(VIEWS_CHECK)/bad
	$(ORFS) $(addprefix print-,$(VIEWS_KIT)) > $(VIEWS_CHECK)/kit.txt
	$(PYTHON) tests/cases/views_bad_edit.py $(VIEWS) $(VIEWS_SIGNOFF) $(VIEWS_CHECK)/bad
	status=0; $(CHECK_VIEWS) --signoff $(VIEWS_CHECK)/bad/signoff --work $(VIEWS_CHECK)/bad/run \
	  $(VIEWS_CHECK)/bad/views > $(VIEWS_CHECK)/bad/check.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "views-check-selftest: bad case gave status $$status, not 1"; exit 1; fi
	for expected in "rpe_top_slow.lib: does not load" "rpe_top_fast.spef: is missing or empty" \
	    "rpe_top.lef: VDD has no M8 pin shapes" "rpe_top.v: has supply pins" "sign-off: cannot compare .*FF"; do \
	  grep -q "^views: FAIL: $$expected" $(VIEWS_CHECK)/bad/check.log || \
	    { echo "views-check-selftest: no failure for '$$expected'"; exit 1; }; \
	done
	@echo "views-check-selftest: PASS"

# Cell audit
AUDIT = AUDIT_APPROVED=$(CELLLIST)/approved.txt AUDIT_REMOVED=$(CELLLIST)/removed.txt AUDIT_MACROS="$(MACROS)" \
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

# The final database must pass, and a copy with one logic cell swapped to its
# removed xp33 twin must fail on that instance alone. The copy is deleted after a pass.
AUDIT_DB_SELFTEST = $(WORK)/audit_selftest

.PHONY: audit-db-selftest audit-excerpt
audit-db-selftest: finish
	mkdir -p $(AUDIT_DB_SELFTEST)
	CASE_SOURCE_DB=$(RESULTS)/6_final.odb CASE_REMOVED=$(CELLLIST)/removed.txt \
	  CASE_DB=$(AUDIT_DB_SELFTEST)/bad.odb CASE_SWAP=$(AUDIT_DB_SELFTEST)/swap.txt \
	  $(OPENROAD) -exit -no_init -threads 1 tests/cases/audit_bad_db.tcl > $(AUDIT_DB_SELFTEST)/case.log 2>&1
	AUDIT_INPUT=$(RESULTS)/6_final.odb AUDIT_REPORT=$(AUDIT_DB_SELFTEST)/good.txt $(AUDIT) > $(AUDIT_DB_SELFTEST)/good.log || \
	  { echo "audit-db-selftest: the final database fails the audit"; exit 1; }
	status=0; AUDIT_INPUT=$(AUDIT_DB_SELFTEST)/bad.odb AUDIT_REPORT=$(AUDIT_DB_SELFTEST)/bad.txt $(AUDIT) \
	  > $(AUDIT_DB_SELFTEST)/bad.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "audit-db-selftest: bad copy gave status $$status, not 1"; exit 1; fi
	read -r instance cell < $(AUDIT_DB_SELFTEST)/swap.txt; \
	grep -qxF "FAIL: $$cell is not approved (1 instance, $$instance)" $(AUDIT_DB_SELFTEST)/bad.txt || \
	  { echo "audit-db-selftest: no failure for $$instance ($$cell)"; exit 1; }
	grep -qE "^instances off the approved list +1$$" $(AUDIT_DB_SELFTEST)/bad.txt || \
	  { echo "audit-db-selftest: more than the swapped instance is off the list"; exit 1; }
	rm -f $(AUDIT_DB_SELFTEST)/bad.odb
	@echo "audit-db-selftest: PASS"

# Excerpt of the audit for the run record, runs/cell-audit-<run>.rst
AUDIT_RUN ?= $(FLOW_DIR)
audit-excerpt: audit
	$(PYTHON) scripts/audit_excerpt.py $(REPORTS)/cell_audit.txt --run $(AUDIT_RUN) --out runs/cell-audit-$(AUDIT_RUN).rst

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
	  $(STAMPS)/floorplan $(CONFIG) flow/scan_stitch.tcl flow/scan_procs.tcl -- \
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
OWN_CHECKS := check-place audit audit-selftest audit-db-selftest views-check-selftest reset-sim reset-sim-selftest scan-sim scan-sim-selftest \
  lockstep-sim lockstep-sim-selftest clock-report floorplan-final floorplan-final-selftest scan-en-timing scan-en-timing-selftest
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
# compared at every clk edge, beside sign-off's rtl check.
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

# Every SE pin of the scan flops and clock gates timed from scan_en in shift, setup and hold
# The flow's loader reads an SDC from the results folder, so the SDC is copied there.
SCAN_EN = $(ORFS) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/scripts/scan_en_timing.tcl SCAN_EN_DB=6_final.odb

scan-en-timing: finish
	mkdir -p $(OWN)
	cp $(SHIFT_SDC) $(RESULTS)/scan_en_shift.sdc
	SCAN_EN_SDC=scan_en_shift.sdc $(SCAN_EN) RUN_LOG_NAME_STEM=scan_en_timing > $(OWN)/scan_en_timing.txt 2>&1 || \
	  { grep -E "^(FAIL|scan)" $(OWN)/scan_en_timing.txt; exit 1; }
	grep -E "^scan" $(OWN)/scan_en_timing.txt

# Shift constraints that hold scan_en at 1 must leave every SE pin untimed
scan-en-timing-selftest: finish
	mkdir -p $(OWN)
	cat $(SHIFT_SDC) tests/cases/scan_en_case_bad.sdc > $(RESULTS)/scan_en_case_bad.sdc
	status=0; SCAN_EN_SDC=scan_en_case_bad.sdc $(SCAN_EN) RUN_LOG_NAME_STEM=scan_en_timing_bad \
	  > $(OWN)/scan_en_timing_bad.txt 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "scan-en-timing-selftest: bad case passed"; exit 1; fi
	grep -q "^FAIL scan_en setup: .* SE pins untimed" $(OWN)/scan_en_timing_bad.txt || \
	  { echo "scan-en-timing-selftest: no untimed SE pins reported"; exit 1; }
	grep -q "^FAIL scan_en hold: .* SE pins untimed" $(OWN)/scan_en_timing_bad.txt || \
	  { echo "scan-en-timing-selftest: no untimed hold checks reported"; exit 1; }

# Clock insertion delay, skew and slew on the routed layout with extracted parasitics
clock-report: views
	mkdir -p $(OWN)
	CLOCK_DB=6_final.odb CLOCK_SDC=6_final.sdc CLOCK_SPEF=$(VIEWS)/rpe_top_slow.spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report > $(OWN)/clock_report.txt 2>&1
	sed -n '/late, slow corner/,$$p' $(OWN)/clock_report.txt

# Figures of the integration notes from one run: pins, slack between the clocks and at
# the ports, mean clock arrival, power and scan
INTEGRATION_SIGNOFF ?= $(VIEWS_SIGNOFF)
INTEGRATION_WORK = $(OWN)/integration
INTEGRATION_THREADS ?= 2
INTEGRATION_CASES := tests/cases/integration_power

# Each corner is timed in a session of its own, since generated latencies mix with
# several corners loaded. Each session reads sign-off's flat SDC of its corner, whose
# port budgets count from the register that sign-off picked at that corner. The
# flow's 6_final.sdc gave the same WNS at SS on run closure but port slacks 1.2 ps
# away from sign-off's.
integration_session = INTEGRATION_CORNER=$(1) INTEGRATION_DB=$(abspath $(RESULTS))/6_final.odb \
  INTEGRATION_SDC=$(abspath $(INTEGRATION_SIGNOFF))/timing/func/$(1)/effective.sdc \
  INTEGRATION_SPEF=$(abspath $(INTEGRATION_SIGNOFF))/parasitics/$(1).spef \
  INTEGRATION_RECORDS=$(abspath $(INTEGRATION_WORK))/$(1).tsv \
  $(ORFS) NUM_CORES=$(INTEGRATION_THREADS) run RUN_SCRIPT=$(CURDIR)/scripts/integration_figures.tcl \
  RUN_LOG_NAME_STEM=integration_$(1) > $(INTEGRATION_WORK)/$(1).log 2>&1

.PHONY: integration-figures integration-figures-selftest
integration-figures:
	rm -rf $(INTEGRATION_WORK)
	mkdir -p $(INTEGRATION_WORK)
	status=0; \
	$(call integration_session,SS) & slow=$$!; \
	$(call integration_session,FF) & fast=$$!; \
	wait $$slow || status=1; \
	wait $$fast || status=1; \
	for corner in SS FF; do \
	  grep -q "^integration: $$corner records written" $(INTEGRATION_WORK)/$$corner.log || \
	    { echo "integration figures: FAIL: the $$corner session did not end (see $(INTEGRATION_WORK)/$$corner.log)"; status=1; }; \
	done; \
	$(PYTHON) scripts/integration_power.py report --slow $(INTEGRATION_WORK)/SS.tsv --fast $(INTEGRATION_WORK)/FF.tsv \
	  --signoff $(INTEGRATION_SIGNOFF) --chains $(RESULTS)/scan_chains.txt --limits signoff/rpe_top.limits.toml \
	  --out $(OWN)/integration_figures.txt || status=1; \
	exit $$status

# A power folder must pass, and the same folder with the leakage column taken out of
# instances.tsv must fail.
integration-figures-selftest:
	mkdir -p $(INTEGRATION_WORK)
	$(PYTHON) scripts/integration_power.py power --power $(INTEGRATION_CASES) --limits signoff/rpe_top.limits.toml \
	  > $(INTEGRATION_WORK)/selftest_good.txt
	grep -Eq "^  Total +4 +7\.31$$" $(INTEGRATION_WORK)/selftest_good.txt || \
	  { echo "integration-figures-selftest: the good case does not total 7.31 mW"; exit 1; }
	status=0; $(PYTHON) scripts/integration_power.py power --power $(INTEGRATION_CASES) --limits signoff/rpe_top.limits.toml \
	  --instances $(INTEGRATION_CASES)/instances_no_leakage.tsv > $(INTEGRATION_WORK)/selftest_bad.txt 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "integration-figures-selftest: bad case gave status $$status, not 1"; exit 1; fi
	grep -q "^FAIL: Power at TT: .*instances_no_leakage.tsv has the columns .*, without leakage_w$$" \
	  $(INTEGRATION_WORK)/selftest_bad.txt || \
	  { echo "integration-figures-selftest: no failure for the missing leakage column"; exit 1; }
	@echo "integration-figures-selftest: PASS"

# Outline, macros, keep-outs, pins, layers and chains of the placed database, which
# carries the starting utilization, and again of the tree step's database, whose
# chains are those of the final netlist (flow/scan_order.tcl)
floorplan-final: finish
	$(PYTHON) scripts/check_floorplan.py $(PLACED) --config $(CONFIG)
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/4_cts.odb --config $(CONFIG)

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
