# rpe_top on ASAP7, OpenROAD-flow-scripts design configuration

RPE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Design
export DESIGN_NAME = rpe_top
export DESIGN_NICKNAME = rpe_top
export PLATFORM = asap7

STREAMS ?= 6
RPE_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_128x64
RPE_RTL := $(shell cd $(RPE_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(RPE_ROOT)/,$(RPE_RTL))
export VERILOG_TOP_PARAMS = STREAMS $(STREAMS)

# Constraints
# The flow reads the functional SDC with scan_en left free (see the SDC), and the
# tree step reads it again by RPE_SDC_FILE, since SDC_FILE is unset by then.
export SDC_FILE = $(RPE_ROOT)/constraints/rpe_top_func.sdc
export RPE_SDC_FILE = $(SDC_FILE)
export RPE_SCAN_EN_FREE = 1

# Libraries and corners
# LVT comes first, so flops, tie cells and the clock tree are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach macro,$(RPE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(RPE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# Synthesis
# The stock adder map (FAx1, HAxp5) is too slow for 1250 ps at the slow corner, so
# adders are left to ABC. DONT_USE_CELLS comes from the top-level Makefile's command
# line, because the platform sets its own.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_MEMORY_MAX_BITS = 16384

# Floorplan, power grid and scan
# flow/floorplan.mk names the floorplan, grid and scan hooks. The floorplan script
# sets the outline, places the macros FIRM (the macro placer then skips them) and
# places every pin, so the pin placer has nothing left to do.
include $(RPE_ROOT)/flow/floorplan.mk
export REMOVE_ABC_BUFFERS = 0

# Placement
# Ports get plain LVT buffers. Left to itself, buffer_ports picks a delay cell
# (HB3xp67), which the approved list keeps for hold repair.
export POST_DETAIL_PLACE_TCL = $(RPE_ROOT)/flow/supply_connect.tcl
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree and repair
# Timing repair runs after the tree in flow/cts_repair.tcl, once the SDC has been read
# again with the tree built, so that port budgets count from the real clock arrival.
export PRE_CTS_TCL = $(RPE_ROOT)/flow/cts.tcl
export POST_CTS_TCL = $(RPE_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# Slew and capacitance are repaired 20% inside Liberty's limits, because routed wires
# came out longer than the estimates (run route-row: 2,095 pins over at the slow corner).
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(RPE_ROOT)/flow/grt_repair.tcl

# Timing ECO and final report
# The timing ECO (flow/eco.tcl) runs as a session of its own before the final
# report (Makefile, finish-steps). The final report's hook only gives M8 and M9
# their resistance.
export PRE_FINAL_REPORT_TCL = $(RPE_ROOT)/flow/layer_rc.tcl
