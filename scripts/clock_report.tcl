# Clock insertion delay, skew and slew of rpe_top

# Design
# Sourced by flow/cts_repair.tcl, or run on a database in the flow's environment with
# make run RUN_SCRIPT=scripts/clock_report.tcl CLOCK_DB=4_cts.odb CLOCK_SDC=4_cts.sdc
# (CLOCK_SPEF=file.spef on a routed database)
# On a routed database CLOCK_SPEF names the extracted parasitics, one file for
# every corner, since the kit has one set of extraction rules.
if {[ord::get_db_block] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  set ::clock_tree_built 1
  load_design $::env(CLOCK_DB) $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(CLOCK_SPEF)
    }
  } else {
    # Clock wires as the tree step estimates them (flow/cts.tcl)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

# Clock tree walk
# Buffers and inverters pass the clock on, a clock gate passes it on to a gated
# branch, and anything else is a sink.
proc walk_clock_tree {port} {
  set sinks {}
  set tree_pins {}
  set pending [list [list [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]] 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    # CTS dummy loads drive nothing
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend tree_pins $pin
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend tree_pins $output
        lappend pending [list [get_nets -of_objects $output] $gated]
      } elseif {[string match ICG* $master]} {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
          set output [get_pins -of_objects $cell -filter "direction == output"]
          lappend tree_pins $output
          lappend pending [list [get_nets -of_objects $output] 1]
        }
      } else {
        lappend sinks [list $pin $gated [get_property $cell is_memory]]
      }
    }
  }
  return [list $sinks $tree_pins]
}

proc statistics {values} {
  if {[llength $values] == 0} {
    return [list 0 0.0 0.0 0.0 0.0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

proc report_group {label late early} {
  lassign [statistics $late] count late_min late_mean late_max late_spread
  lassign [statistics $early] count early_min early_mean early_max early_spread
  puts [format "  %-22s %6d  %7.1f %7.1f %7.1f %6.1f   %7.1f %7.1f %7.1f %6.1f" $label $count \
    $late_min $late_mean $late_max $late_spread $early_min $early_mean $early_max $early_spread]
}

# Port registers
# Registers that an input port reaches, or that reach an output port. scan_en,
# scan_mode and the resets reach almost every register and are left out.
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en scan_mode rst_n cfg_rst_n}} {
    lappend port_inputs $port
  }
}
set port_registers {}
foreach path [find_timing_paths -from $port_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}

# Latency by clock
# Late figures are the slow corner's latest arrivals and early ones the fast corner's earliest.
puts ""
puts [format "  %-22s %6s  %31s   %31s" "" "" "late, slow corner (ps)" "early, fast corner (ps)"]
puts [format "  %-22s %6s  %7s %7s %7s %6s   %7s %7s %7s %6s" group pins min mean max spread min mean max spread]
set tree_pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  lassign [walk_clock_tree $port] sinks pins
  dict set tree_pins $name $pins
  set groups {}
  foreach sink $sinks {
    lassign $sink pin gated memory
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set register [get_full_name [get_cells -of_objects $pin]]
    if {$memory} {
      set keys {macros}
    } else {
      set keys [list registers [expr {$gated ? "gated registers" : "free registers"}]]
      if {[dict exists $port_registers $register]} {
        lappend keys "port registers"
      }
    }
    foreach key $keys {
      dict lappend groups "$key late" $late
      dict lappend groups "$key early" $early
    }
  }
  puts "$name (from port $port)"
  foreach key {registers "free registers" "gated registers" "port registers" macros} {
    if {[dict exists $groups "$key late"]} {
      report_group $key [dict get $groups "$key late"] [dict get $groups "$key early"]
    }
  }
  if {[dict exists $groups "port registers late"]} {
    foreach side {late early} {
      set mean [lindex [statistics [dict get $groups "registers $side"]] 2]
      set offsets {}
      foreach value [dict get $groups "port registers $side"] {
        lappend offsets [expr {$value - $mean}]
      }
      puts [format "  port registers, %s: %+.1f to %+.1f ps from the mean of all registers" $side \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }
}
puts ""
report_clock_skew -setup
report_clock_skew -hold

# Clock slew
# Only a clock-path limit in the SDC is reported here. write_sdc gives the limits
# as they were read.
set copy_channel [file tempfile sdc_copy clock_report.sdc]
close $copy_channel
write_sdc -no_timestamp $sdc_copy
set slew_limits {}
set handle [open $sdc_copy]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_max_transition\s.*-clock_path} $line]} {
    if {![regexp {\s([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]*)} $line -> limit names]} {
      error "clock_report: cannot read '$line'"
    }
    foreach name $names {
      if {![dict exists $slew_limits $name] || $limit < [dict get $slew_limits $name]} {
        dict set slew_limits $name $limit
      }
    }
  }
}
close $handle
file delete $sdc_copy

puts ""
if {[dict size $slew_limits] == 0} {
  puts "Clock slew: the SDC sets no clock-path slew limit"
}
dict for {name limit} $slew_limits {
  if {![dict exists $tree_pins $name]} {
    error "clock_report: slew limit on $name, which is not a clock of the design"
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  set pins [dict get $tree_pins $name]
  foreach pin $pins {
    set slew [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    set slew [expr {max($slew, $fall)}]
    if {$slew > $limit} {
      puts [format "  %-70s %6.1f ps, over %.1f" [get_full_name $pin] $slew $limit]
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "Clock slew of %s: %d tree pins, %d over the SDC's %.1f ps, worst %.1f ps at %s" \
    $name [llength $pins] $over $limit $worst $worst_pin]
}
