# Slew ECO on the routed database: buffers for the nets over the slew limit

# Flavor swaps cannot mend a net whose slew comes from its wire.
# On run release-1.4 sign-off found four pins over 320 ps at SS, behind an
# OAI211xp5 (SLVT already) with 23 um of wire, and fourteen at FF, at the far end of
# a 55-load net whose driver was a BUFx8. This session finds such nets on extracted
# parasitics at both corners and plans one buffer for each. flow/eco_slew_route.tcl
# then places the buffers and routes the block again in a session with no timer.
# The timing ECO (flow/eco.tcl) follows and repairs the hold slack that the sharper
# slews take.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

set_propagated_clock [all_clocks]
eco_extract 6_eco_slew_before
set ::clock_tree_built 1
read_sdc $::env(RPE_SDC_FILE)
puts [format "ECO slew: routed setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

# The flow's extraction sets no via resistance, and sign-off's does, so nets are
# picked 20 ps inside the Liberty limit of 320 ps.
set target 300.0
set_max_transition $target [current_design]

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc net_capacitance {net_name} {
  set report [file join $::env(RESULTS_DIR) 6_eco_slew_net.txt]
  report_net -digits 3 $net_name > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp {Total capacitance: *[0-9.]+-([0-9.]+)} $text -> cap] &&
      ![regexp {Total capacitance: *([0-9.]+)} $text -> cap]} {
    utl::error FLW 955 "No capacitance in the report of net $net_name"
  }
  return $cap
}

# Nets over the target
set nets {}
foreach corner $::env(CORNERS) {
  set pins [eco_slew_violators_at $corner 6_eco_slew_$corner.txt]
  puts "ECO slew: [llength $pins] pins over $target ps at the $corner corner"
  foreach name $pins {
    # An output port's slew comes from the load that the SDC puts on it, and
    # sign-off counts instance pins only.
    if {[get_ports -quiet $name] ne ""} {
      puts "ECO slew: port $name left as it is"
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 950 "Pin $name over the slew target is not found"
    }
    set net [get_nets -of_objects $pin]
    dict lappend nets [get_full_name $net] $name
  }
}

# One buffer for each net. Where the driver's own output is over the target, the
# driver is too weak for the whole net, and the buffer stands beside the driver and
# takes every load. Otherwise the far loads are over: the buffer stands at their
# center and takes every load at least as far from the driver as the nearest of
# them. The buffer is sized by the load it takes.
set plan {}
dict for {net_name over} $nets {
  set net [get_nets $net_name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    utl::error FLW 951 "Net $net_name over the slew target has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL"} {
    utl::error FLW 952 "Net $net_name over the slew target is a [$db_net getSigType] net"
  }
  lassign [pin_xy $driver] driver_x driver_y
  set loads [get_pins -of_objects $net -filter "direction == input"]

  if {[get_full_name $driver] in $over} {
    set moved $loads
    set x $driver_x
    set y $driver_y
  } else {
    set nearest ""
    foreach name $over {
      lassign [pin_xy [get_pins $name]] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set moved {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [pin_xy $load] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) >= $nearest} {
        lappend moved $load
        incr sum_x $x
        incr sum_y $y
      }
    }
    set x [expr {$sum_x / [llength $moved]}]
    set y [expr {$sum_y / [llength $moved]}]
  }

  # A buffer that takes every load drives the whole wire. One that takes the far
  # loads drives a short new net, so their count sizes it.
  if {[llength $moved] == [llength $loads]} {
    set cap [net_capacitance $net_name]
    set cell [expr {$cap < 12.0 ? "BUFx4_ASAP7_75t_L" : $cap < 25.0 ? "BUFx6f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
  } else {
    set count [llength $moved]
    set cell [expr {$count <= 8 ? "BUFx4_ASAP7_75t_L" : $count <= 24 ? "BUFx6f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
  }
  # The plan names nets and pins as the database does, since its escapes differ.
  set moved_names {}
  foreach load $moved {
    set iterm [sta::sta_to_db_pin $load]
    lappend moved_names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  puts [format "ECO slew: %s, driver %s (%.1f ps), %d of %d loads to a %s at (%.2f, %.2f) um" \
    $net_name [get_full_name $driver] [get_property $driver slew_max] [llength $moved] [llength $loads] \
    $cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  lappend plan [list [$db_net getName] $cell $x $y $moved_names]
}

set plan_file [file join $::env(RESULTS_DIR) 6_eco_slew_plan.txt]
set handle [open $plan_file w]
foreach entry $plan {
  puts $handle $entry
}
close $handle
if {[llength $plan] == 0} {
  puts "ECO slew: nothing to repair"
  exit 0
}
if {[info exists ::env(RPE_ECO)] && $::env(RPE_ECO) == 0} {
  puts "ECO slew: report only (ECO = 0), the routed database is not edited"
  exit 0
}

# The buffers are placed and routed by flow/eco_slew_route.tcl in a session of its
# own, which the Makefile starts once this one has ended (finish-steps): its
# detailed routing takes the memory of the route stage, and this session's timer
# would stay beside it.
puts "ECO slew: plan of [llength $plan] buffers written to $plan_file"
