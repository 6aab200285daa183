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
# Routed leaf nets of the capture streams' gated clocks read up to 1.52 times their
# slew on these estimates (run release-1.1, runs/clock-slew.rst), so loads are split
# down to 40 ps at the slow corner, which leaves 60 ps after that factor.
source [file join [file dirname [info script]] clock_split.tcl]
split_clock_loads 40.0 slew {estimate_parasitics -placement}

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

# Scan chains in tree order, ahead of hold repair
source [file join [file dirname [info script]] scan_order.tcl]

# Port budgets count from the mean clock arrival, which exists only now.
read_sdc $::env(RPE_SDC_FILE)
estimate_parasitics -placement

# Scan links on one leaf net
# The two flops of such a link share all of the tree but the last microns of one
# leaf net, and the link is a short wire, so its hold slack on placement estimates
# stands close to the routed one. It is repaired to the global-route step's margin
# of 10 ps rather than this step's 15 ps. With 15 ps, 4,288 of 16,714 such links
# (slack 11.6 to 15 ps, never below) took a delay cell each on trial tree-a.
set same_leaf_flops {}
foreach name $::scan_same_leaf {
  lappend same_leaf_flops [get_cells $name]
}
if {[llength [lsearch -all -exact $same_leaf_flops ""]] > 0} {
  utl::error FLW 945 "Not every flop of a one-leaf scan link was found by name"
}
set_disable_timing -from CLK -to SI $same_leaf_flops

repair_timing_helper

# Hold left over
# repair_timing can stop with a few hold misses (RSZ-0064), so a second pass
# takes only hold.
if {[worst_slack -min] < 0.0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

unset_disable_timing -from CLK -to SI $same_leaf_flops
repair_timing -hold -hold_margin 10
source [file join [file dirname [info script]] keep_lvt.tcl]
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns

source [file join [file dirname [file dirname [info script]]] scripts clock_report.tcl]
