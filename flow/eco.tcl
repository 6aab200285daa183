# Timing ECO on the routed database, ahead of the final report

source [file join [file dirname [info script]] layer_rc.tcl]

set eco_block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Routed parasitics
# extract_parasitics drops the detailed router's patches from the database it runs on,
# and the final report writes this database after the hook. Run route-row extracted
# here and lost every patch (minimum-area and corner-spacing markers, M2 wires missing
# from the GDS). So the database is written to a copy, a session of its own extracts
# the copy (flow/eco_extract.tcl), and this session reads only the SPEF. The kit has
# one set of extraction rules, so every corner reads the same SPEF.
set ::eco_dir [file dirname [file normalize [info script]]]
proc eco_extract {name} {
  set copy [file join $::env(RESULTS_DIR) $name.odb]
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  set log [file join $::env(LOG_DIR) $name.log]
  file delete -force $spef
  write_db $copy
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set ::env(ECO_EXTRACT_DB) $copy
  set ::env(ECO_EXTRACT_SPEF) $spef
  if {[catch {exec $openroad -exit -no_init -threads $::env(NUM_CORES) \
      [file join $::eco_dir eco_extract.tcl] >& $log} message]} {
    utl::error FLW 940 "Extraction of $copy failed (see $log): $message"
  }
  file delete -force $copy
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

eco_extract 6_eco_before
set eco_setup [worst_slack -max]
set eco_hold [worst_slack -min]
puts [format "ECO: routed setup WNS %.1f ps, hold WNS %.1f ps" $eco_setup $eco_hold]
report_tns
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

if {$eco_setup >= 0.0 && $eco_hold >= 0.0} {
  puts "ECO: nothing to repair"
  return
}
if {[info exists ::env(RPE_ECO)] && $::env(RPE_ECO) == 0} {
  puts "ECO: report only (ECO = 0), the routed database is not edited"
  return
}

# Cells before the edit
set eco_places {}
foreach inst [$eco_block getInsts] {
  dict set eco_places [$inst getName] [$inst getLocation]
}

# Edits
# Fill cells give their room back first. Hold is repaired to a small margin only,
# since the extracted parasitics are final.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 5 -verbose
if {[worst_slack -max] < 0.0} {
  repair_timing -setup -setup_margin 0 -verbose
}

# Hold
source [file join [file dirname [info script]] hold_fix.tcl]
set ::hold_fix_tag eco
fix_hold 4 3.0 60.0
source [file join [file dirname [info script]] keep_lvt.tcl]
detailed_placement
check_placement -verbose

# Wires of new and moved cells
# Every net on a pin of a new or moved cell loses its wire, so that incremental
# global routing and the detailed router route it again.
set eco_nets {}
set eco_cells 0
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {[dict exists $eco_places $name] && [dict get $eco_places $name] eq [$inst getLocation]} {
    continue
  }
  incr eco_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set eco_nets [$net getName] $net
    }
  }
}
dict for {name net} $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $eco_nets] nets of $eco_cells new or moved cells routed again"
global_route -end_incremental

set eco_route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend eco_route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$eco_route_args

filler_placement $::env(FILL_CELLS)
global_connect

eco_extract 6_eco_after
puts [format "ECO: after the edit setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
report_tns
