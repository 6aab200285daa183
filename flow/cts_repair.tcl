# Clock tree completion and timing repair

set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro clock pins
# flow/cts.tcl took them off before the tree. Each macro now gets a buffer of its
# own beside the leaf buffer of its clock's ungated tree nearest to its clock pin,
# fed from the same net, so that it is clocked with the registers around it. A
# fakeram clock pin is 25 fF, as much as 50 flop clock pins, and would slow a leaf it joined.
if {![info exists ::macro_clock_pins]} {
  utl::error FLW 931 "No macro clock pins were recorded before the tree (flow/cts.tcl)"
}

set leaves {}
foreach entry $::macro_clock_pins {
  set clock_net [lindex $entry 1]
  if {[dict exists $leaves $clock_net]} {
    continue
  }
  # Buffers below the root, down to the first clock gate
  set found {}
  set pending [list [$block findNet $clock_net]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set drives_registers 1
      }
    }
    set driver [$net getFirstOutput]
    if {$drives_registers && $driver ne "NULL"} {
      lappend found [$driver getInst]
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 932 "No leaf buffer drives registers on $clock_net"
  }
  dict set leaves $clock_net $found
}

set count 0
foreach entry $::macro_clock_pins {
  lassign $entry macro_name clock_net
  set pin [[$block findInst $macro_name] findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf [dict get $leaves $clock_net] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s on %s beside %s, %.1f um from its pin" \
    $macro_name [$buffer getName] [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
  incr count
}
global_connect
estimate_parasitics -placement

# Clock net slew
# The builder can leave a clock pin at the end of a long wire, such as a register
# placed far from the rest of its gated branch, or a leaf buffer far from its branch
# point where a macro sits on the H-tree. Loads over the target at the slow corner
# are grouped by place and moved behind a new tree buffer. Behind a port or a clock
# gate, which are too weak to drive the wire, the buffer goes beside the driver.
# Behind a tree buffer it goes where the wire delay (Elmore) to its own input equals
# the delay from it to the group, which is near the group when the group is heavy.
# Each round is timed afresh, so a wire that is still too slow is split again.
set slew_target 50.0
set group_span 20.0
set tree_buffer BUFx12_ASAP7_75t_L
set buffer_input [get_property [lindex [get_lib_pins */$tree_buffer/A] 0] capacitance]
set wire_capacitance [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e9}]
set dbu [$block getDbUnitsPerMicron]

proc clock_nets {} {
  set found {}
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [sta::sta_to_db_port [$source port]]
      lappend pending [list [get_nets [[$port getNet] getName]] [$port getBBox] port]
    }
  }
  while {[llength $pending] > 0} {
    set entry [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $entry
    foreach pin [get_pins -of_objects [lindex $entry 0] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(BUF|HB|INV|CKINV)} $master]
          && !([string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK")} {
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[[sta::sta_to_db_pin $output] getNet] ne "NULL"} {
        lappend pending [list [get_nets -of_objects $output] [[sta::sta_to_db_inst $cell] getBBox] $master]
      }
    }
  }
  return $found
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

set slew_buffers 0
for {set round 1} {$round <= 4} {incr round} {
  # Slews on a net that was just split read zero until timing is updated in full.
  worst_slack -max

  # Loads over the target, farthest first, each with the loads within group_span of it
  set splits {}
  foreach entry [clock_nets] {
    lassign $entry net driver_box driver_master
    lassign [box_center $driver_box] driver_x driver_y
    set over {}
    set loads 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      incr loads
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $slew_target} {
        lassign [box_center [[sta::sta_to_db_pin $pin] getBBox]] x y
        lappend over [list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      }
    }
    set over [lsort -real -decreasing -index 3 $over]
    while {[llength $over] > 0} {
      lassign [lindex $over 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach load $over {
        lassign $load pin x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_span * $dbu} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set over $rest
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set group_x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
      set group_y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
      set span [expr {(abs($group_x - $driver_x) + abs($group_y - $driver_y)) / $dbu}]
      set share 0.0
      if {$driver_master eq $tree_buffer && $span > 0.0} {
        # Group load: pins and a wire round the group's box
        set group_load [expr {$wire_capacitance * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        foreach member $group {
          set group_load [expr {$group_load + [get_property [[lindex $member 0] liberty_port] capacitance]}]
        }
        set after [expr {$span * ($wire_capacitance * $span / 2.0 + $buffer_input)
          / ($wire_capacitance * $span + $buffer_input + $group_load)}]
        set share [expr {1.0 - $after / $span}]
      }
      set x [expr {$driver_x + $share * ($group_x - $driver_x)}]
      set y [expr {$driver_y + $share * ($group_y - $driver_y)}]

      # Out of a macro by its nearest edge
      foreach box $macro_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set exits [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $dbu}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $dbu}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $dbu}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $dbu}]]]
          lassign [lindex [lsort -real -index 0 $exits] 0] -> x y
        }
      }
      lappend splits [list $net [lmap load $group {lindex $load 0}] $loads $x $y $span $share $driver_master]
    }
  }
  if {[llength $splits] == 0} {
    break
  }

  foreach split $splits {
    lassign $split net pins loads x y span share driver_master
    set buffer [insert_buffer -net $net -load_pins $pins -buffer_cell $tree_buffer \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name clkbuf_slew_$slew_buffers -net_name clknet_slew_$slew_buffers]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    puts [format "Clock tree: round %d, %s for %d of %d loads of %s, %.1f um from %s, placed at %.2f" \
      $round [get_full_name $buffer] [llength $pins] $loads [get_full_name $net] $span $driver_master $share]
    incr slew_buffers
  }
  estimate_parasitics -placement
}
puts "Clock tree: $slew_buffers buffers for clock slew in [expr {$round - 1}] rounds"

# cfg_clk insertion
# cfg_clk reaches about a hundred registers, so its own tree is far shorter than the
# clk tree. Every path between the two clocks is timed, so buffers are added at the
# cfg_clk root until its mean register latency is within half a buffer of the clk
# tree's, at the slow corner.
proc mean_register_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

set dbu [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set chain_location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) - 3.0}]]
set delay_cell BUFx4_ASAP7_75t_L
set target [mean_register_latency clk]
set before [mean_register_latency cfg_clk]
set latency $before
set added 0
set step 0.0
while {$added < 40} {
  set shortfall [expr {$target - $latency}]
  if {$shortfall <= 0.0 || ($added > 0 && $shortfall < $step / 2.0)} {
    break
  }
  set batch [expr {$added == 0 ? 1 : max(1, round($shortfall / $step))}]
  for {set i 0} {$i < $batch} {incr i} {
    insert_buffer -net [get_nets [[[$block findBTerm cfg_clk] getNet] getName]] -buffer_cell $delay_cell \
      -buffer_name clkbuf_cfg_delay_$added -net_name clknet_cfg_delay_$added -location $chain_location
    incr added
  }
  estimate_parasitics -placement
  set latency [mean_register_latency cfg_clk]
  set step [expr {($latency - $before) / $added}]
}
puts [format "Clock tree: cfg_clk mean latency %.1f ps, %.1f ps after %d x %s, clk %.1f ps" \
  $before $latency $added $delay_cell $target]

# Port budgets count from the mean clock arrival, which exists only now.
read_sdc $::env(RPE_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

# Hold left over
# repair_timing can stop with a few hold misses (RSZ-0064), so a second pass
# takes only hold.
if {[worst_slack -min] < 0.0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
source [file join [file dirname [info script]] keep_lvt.tcl]
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns

source [file join [file dirname [file dirname [info script]]] scripts clock_report.tcl]
