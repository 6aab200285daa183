# Floorplan, power grid and scan hooks of rpe_top, included by config.mk

FLOORPLAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Outline
# floorplan.tcl sets the fixed die and core of RTL freeze. The flow still wants one
# way of sizing the core before it runs, so these give the same target.
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 0.714
export CORE_MARGIN = 2.16

# Floorplan and macros
export FOOTPRINT_TCL = $(FLOORPLAN_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOORPLAN_ROOT)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export PDN_TCL = $(FLOORPLAN_ROOT)/flow/pdn.tcl

# Scan chains
export POST_GLOBAL_PLACE_TCL = $(FLOORPLAN_ROOT)/flow/scan_stitch.tcl
