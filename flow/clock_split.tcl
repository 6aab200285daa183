# Clock load splitting, used by the tree step (flow/cts_repair.tcl) and again at
# global routing (flow/grt_repair.tcl)

# The builder can leave a clock pin at the end of a long wire, such as a register
# placed far from the rest of its gated branch, or a leaf buffer far from its branch
# point where a macro sits on the H-tree. Loads over the target at the slow corner
# are grouped by place and moved behind a new tree buffer. Behind a port or a clock
# gate, which are too weak to drive the wire, the buffer goes beside the driver.
# Behind a tree buffer it goes where the wire delay (Elmore) to its own input equals
# the delay from it to the group, which is near the group when the group is heavy.
# Each round is timed afresh after the update command, so a wire that is still too
# slow is split again.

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

proc split_clock_loads {target tag update} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set group_span 20.0
  set tree_buffer BUFx12_ASAP7_75t_L
  set buffer_input [get_property [lindex [get_lib_pins */$tree_buffer/A] 0] capacitance]
  set wire_capacitance [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e9}]

  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }

  set count 0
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
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $target} {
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
        -buffer_name clkbuf_${tag}_$count -net_name clknet_${tag}_$count]
      [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
      puts [format "Clock tree: round %d, %s for %d of %d loads of %s, %.1f um from %s, placed at %.2f" \
        $round [get_full_name $buffer] [llength $pins] $loads [get_full_name $net] $span $driver_master $share]
      incr count
    }
    {*}$update
  }
  puts "Clock tree: $count buffers for clock slew under $target ps in [expr {$round - 1}] rounds"
  return $count
}
