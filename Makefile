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
WORK := $(CURDIR)/$(BUILD)/flow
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

.PHONY: rtl-lint celllist synth floorplan place cts route finish views signoff \
  audit audit-selftest check-place place-selftest ci clean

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

route: cts
	$(STAGE) route $(STAMPS)/route $(RESULTS)/5_route.odb \
	  $(STAMPS)/cts $(CONFIG) -- \
	  $(ORFS) do-route

finish: route
	$(STAGE) finish $(STAMPS)/finish $(RESULTS)/6_final.gds \
	  $(STAMPS)/route $(CONFIG) flow/layer_rc.tcl -- \
	  $(ORFS) do-finish do-gds

# Hand-off views, one session a corner so that each view keeps its own corner's timing
VIEWS := $(BUILD)/flow/views
views: finish
	$(STAGE) views $(STAMPS)/views $(VIEWS)/fast/rpe_top.lib \
	  $(STAMPS)/finish $(CONFIG) -- \
	  $(MAKE) --no-print-directory views-corners

.PHONY: views-corners
views-corners:
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
	  $(ORFS) CORNERS=$$corner do-generate_abstract; \
	  mkdir -p $(VIEWS)/$$corner; \
	  cp $(RESULTS)/rpe_top.lef $(RESULTS)/rpe_top_$$corner.lib $(VIEWS)/$$corner/; \
	  mv $(VIEWS)/$$corner/rpe_top_$$corner.lib $(VIEWS)/$$corner/rpe_top.lib; \
	done
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(VIEWS)/
	cp $(RESULTS)/6_final.spef $(VIEWS)/ 2>/dev/null || \
	  { echo "views: no SPEF in $(RESULTS)" >&2; exit 1; }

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
CHECK_PLACE = $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_place.tcl
PLACED := $(RESULTS)/3_place.odb

check-place: place
	mkdir -p $(CI)/check_place
	CHECK_DB=$(PLACED) CHECK_SDC=$(FUNC_SDC) CHECK_ENDPOINTS=1 \
	  $(CHECK_PLACE) > $(CI)/check_place/func.log 2>&1 || \
	  { grep -E "CHECK FAIL|Warning:|check_place" $(CI)/check_place/func.log; exit 1; }
	CHECK_DB=$(PLACED) CHECK_SDC=$(SHIFT_SDC) CHECK_ENDPOINTS=0 \
	  $(CHECK_PLACE) > $(CI)/check_place/shift.log 2>&1 || \
	  { grep -E "CHECK FAIL|Warning:|check_place" $(CI)/check_place/shift.log; exit 1; }
	@grep -h "^check_place: PASS" $(CI)/check_place/func.log $(CI)/check_place/shift.log

# A damaged copy of the placed database with a broken SDC must fail on each fault.
place-selftest: place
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

# Continuous integration
ci: audit-selftest
	mkdir -p $(CI)
	$(SIGNOFF) run signoff/rpe_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/signoff
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-place place-selftest
	AUDIT_INPUT=$(RESULTS)/3_place.odb AUDIT_REPORT=$(CI)/cell_audit_place.txt $(AUDIT)
	$(SIGNOFF) run signoff/rpe_top.toml --early $(RESULTS)/3_place.odb --out $(CI)/early
	$(PYTHON) scripts/check_floorplan.py $(PLACED) --config $(CONFIG)
	status=0; $(PYTHON) scripts/check_floorplan.py $(PLACED) --settings tests/cases/floorplan_bad_settings.txt \
	  > $(CI)/floorplan_bad_settings.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "floorplan check: bad settings gave status $$status, not 1"; exit 1; fi
	for expected in "signals route up to M7" "macro keep-out MACRO_ROWS_HALO_X"; do \
	  grep -q "FAIL  settings: $$expected" $(CI)/floorplan_bad_settings.log || \
	    { echo "floorplan check: no failure for '$$expected'"; exit 1; }; \
	done
	status=0; $(PYTHON) scripts/check_floorplan.py $(PLACED) --config $(CONFIG) --edit tests/cases/floorplan_bad_edit.py \
	  > $(CI)/floorplan_bad_edit.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "floorplan check: bad edit gave status $$status, not 1"; exit 1; fi
	for expected in "orientation R180" "cells centred inside a macro keep-out" "1 misplaced" "chain 3 branches"; do \
	  grep -q "FAIL  .*$$expected" $(CI)/floorplan_bad_edit.log || \
	    { echo "floorplan check: no failure for '$$expected'"; exit 1; }; \
	done

# Sign-off from a clean build
signoff: finish audit
	$(SIGNOFF) run signoff/rpe_top.toml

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
