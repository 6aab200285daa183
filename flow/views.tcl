# Hand-off views of the routed block at one corner
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set corner $::env(VIEWS_CORNER)
set design $::env(DESIGN_NAME)
set out $::env(VIEWS_DIR)
set start [clock seconds]
file mkdir $out

# Libraries and database
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
log_cmd read_db $::env(VIEWS_DB)

# Constraints
# The models are for functional use, so scan_en is tied off as in sign-off. The flow
# exports RPE_SCAN_EN_FREE, which would leave it free.
unset -nocomplain ::env(RPE_SCAN_EN_FREE)
set ::clock_tree_built 1
log_cmd read_sdc $::env(VIEWS_SDC)

# Parasitics
set spef $out/${design}_$corner.spef
switch $::env(VIEWS_PARASITICS) {
  extract {
    # Extraction passes over an unrouted net without a word and leaves it without
    # parasitics, so we refuse a database with any unrouted signal net.
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
      }
    }
    if {[llength $unrouted] > 0} {
      utl::error FLW 950 "[llength $unrouted] signal nets have no routing\
        ([join [lrange $unrouted 0 4] {, }]), so there is nothing to extract"
    }
    define_process_corner -ext_model_index 0 X
    log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
    log_cmd write_spef $spef
    log_cmd read_spef $spef
  }
  placement {
    utl::warn FLW 951 "Parasitics are estimated from placement, so these views are not for hand-off"
    source $::env(PLATFORM_DIR)/setRC.tcl
    log_cmd estimate_parasitics -placement -spef_file $spef
  }
  default {
    utl::error FLW 952 "VIEWS_PARASITICS is '$::env(VIEWS_PARASITICS)', not extract or placement"
  }
}

# Timing model
log_cmd write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# Corner-free views
# The plain netlist leaves out fill, tap and other physical-only cells, as the flow's
# 6_final.v does. The one with supply pins keeps every cell, for LVS.
if {$::env(VIEWS_COMMON)} {
  log_cmd write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
  log_cmd write_verilog -include_pwr_gnd $out/${design}_pg.v
  log_cmd write_sdc -no_timestamp $out/$design.sdc
}

puts "views: $corner written in [expr {[clock seconds] - $start}] s"
