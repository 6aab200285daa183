# Clock skew from each macro input's launching register to the macro, with its hold cells
# make run RUN_SCRIPT=scripts/macro_hold_skew.tcl SKEW_DB=4_cts.odb SKEW_SDC=4_cts.sdc
# in the flow's environment, on placement parasitics with the clock wires of flow/cts.tcl;
# SKEW_PINS=1 adds a line for each input with its skew and hold cells

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(SKEW_DB) $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc is_pass_through {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# A slash after a backslash is part of a flat name (scripts/hold_cells.tcl)
proc is_hold {inst} {
  expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]
    && [regexp {(^|[^\\]/)hold[_0-9][A-Za-z0-9_]*$} [$inst getName]]}
}

# Both ends are read early and without derates, so the skew compares trees alone.
proc early_arrival {inst_name pin_name} {
  set pin [get_pins -quiet "$inst_name/$pin_name"]
  if {$pin eq ""} {
    error "no pin $inst_name/$pin_name"
  }
  return [get_property $pin arrival_min_rise]
}

set block [ord::get_db_block]
set total_pins 0
set total_hold 0
set skews {}
puts [format "%-40s %6s %6s %9s %9s %9s %6s" macro inputs launches "clk (ps)" "skew avg" "skew max" hold]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_arrival [early_arrival [$inst getName] clk]
  set pins 0
  set launches 0
  set hold 0
  set macro_skews {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr pins
    set pin_hold 0
    # Hold cells on the way back to the first other driver
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      if {![is_pass_through $source]} {
        break
      }
      if {[is_hold $source]} {
        incr pin_hold
      }
      set net [[$source findITerm A] getNet]
    }
    # Launching register of the shortest path, at the fast corner
    incr hold $pin_hold
    set sta_pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    set paths [find_timing_paths -to $sta_pin -path_delay min -group_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set start [get_property [lindex $paths 0] startpoint]
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq ""} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {$clock_pin eq ""} {
      continue
    }
    incr launches
    set skew [expr {$macro_arrival - [get_property $clock_pin arrival_min_rise]}]
    lappend macro_skews $skew
    lappend skews $skew
    if {[info exists ::env(SKEW_PINS)]} {
      puts [format "pin %s %s %.1f %d" [$inst getName] [[$iterm getMTerm] getName] $skew $pin_hold]
    }
  }
  incr total_pins $pins
  incr total_hold $hold
  if {[llength $macro_skews] == 0} {
    set mean 0.0
    set high 0.0
  } else {
    set mean [expr {[tcl::mathop::+ {*}$macro_skews] / double([llength $macro_skews])}]
    set high [tcl::mathfunc::max {*}$macro_skews]
  }
  puts [format "%-40s %6d %6d %9.1f %9.1f %9.1f %6d" [$inst getName] $pins $launches $macro_arrival $mean $high $hold]
}

set sorted [lsort -real $skews]
set count [llength $sorted]
if {$count == 0} {
  puts "macro_hold_skew: error: no macro input has a launching register"
  exit 2
}
puts [format "macro_hold_skew: %d macro inputs, %d with a launching register, %d hold cells, skew at FF mean %.1f ps, median %.1f ps, 90th percentile %.1f ps, max %.1f ps" \
  $total_pins $count $total_hold [expr {[tcl::mathop::+ {*}$sorted] / double($count)}] \
  [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {$count * 9 / 10}]] [lindex $sorted end]]
