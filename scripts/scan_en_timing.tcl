# Scan enable timing in shift: every SE pin has a setup and a hold check from scan_en

# Run on a database in the flow's environment with
# make run RUN_SCRIPT=scripts/scan_en_timing.tcl SCAN_EN_DB=6_final.odb SCAN_EN_SDC=NAME.sdc (both in the results folder)
# A case-analysis constant on scan_en starts no path, so such an SDC fails here.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(SCAN_EN_DB) $::env(SCAN_EN_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SCAN_EN_SPEF)] && $::env(SCAN_EN_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SCAN_EN_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# Scan enable pins of scan flops and clock gates
set enable_pins {}
set flop_count 0
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr flop_count
  } elseif {[string match ICG* $master]} {
    incr gate_count
  } else {
    continue
  }
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "FAIL scan_en timing: [$inst getName] has no connected SE pin"
    exit 1
  }
  lappend enable_pins "[$inst getName]/SE"
}
puts "scan enable pins: $flop_count scan flops, $gate_count clock gates"
if {$flop_count == 0 || $gate_count == 0} {
  puts "FAIL scan_en timing: no scan flops or no clock gates in the design"
  exit 1
}

# Paths from the port, one to each endpoint
set status 0
foreach {delay check} {max setup min hold} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1000000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  set timed [dict create]
  set worst ""
  foreach path_end $ends {
    set iterm [sta::sta_to_db_pin [$path_end pin]]
    if {$iterm ne "NULL"} {
      dict set timed "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set untimed {}
  foreach pin $enable_pins {
    if {![dict exists $timed $pin]} {
      lappend untimed $pin
    }
  }
  if {$worst eq ""} {
    puts "scan_en $check: 0 endpoints timed"
  } else {
    puts [format "scan_en %s: %d endpoints timed, worst slack %.1f ps" $check [dict size $timed] [sta::time_sta_ui $worst]]
  }
  if {[llength $untimed] > 0} {
    puts "FAIL scan_en $check: [llength $untimed] of [llength $enable_pins] SE pins untimed, first [lindex $untimed 0]"
    set status 1
  }
}

if {$status == 0} {
  puts "scan_en timing: PASS"
}
exit $status
