# Timing ECO on the routed database, in a session of its own ahead of the final report

# The ECO reads the routed and filled database, measures it on extracted parasitics
# and repairs setup and hold by threshold-voltage swaps only. A flavor twin has the
# same footprint and pins, so no wire changes and no routing follows. Routing an
# ECO here was tried on run route-row: the router's first pass over the routed block
# grew past 40 GB at a fifth of the die, with the timer loaded or without it, which
# the machine cannot hold. Delay cells for hold are therefore added before detailed
# routing (flow/grt_repair.tcl), and the few nets whose wire keeps them over the slew
# limit get buffers in the session before this one, which routes only the changed
# nets (flow/eco_slew.tcl).
# With nothing to repair, or with ECO = 0, no edited database is written and the
# final report takes the routed database as it is (Makefile, finish-steps).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] layer_rc.tcl]

set eco_block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The session script of each flow stage sets the dont-use list, and this one must
# too: without it the resizer moved four scan flops to SLVT (run eco-row), which the
# approved list and the Vt plan forbid.
set_dont_use $::env(DONT_USE_CELLS)
set eco_edit [file join $::env(RESULTS_DIR) 6_eco_edit.odb]
file delete -force $eco_edit

# Routed parasitics (flow/eco_common.tcl)
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
eco_extract 6_eco_before

# The port budgets count from the mean clock arrival of the built tree, so the
# functional SDC is read again with the tree built, as in flow/cts_repair.tcl, and
# with the routed parasitics in place. With the SDC that the flow wrote at the tree
# step, the session read +5.5 ps of setup where sign-off read -7.6 ps, on paths from
# m_axi_wready; read before the parasitics, it read the port paths of u_w_slice
# 54 ps short, where sign-off passes them (run eco-row).
set ::clock_tree_built 1
read_sdc $::env(RPE_SDC_FILE)
set eco_setup [worst_slack -max]
set eco_hold [worst_slack -min]
puts [format "ECO: routed setup WNS %.1f ps, hold WNS %.1f ps" $eco_setup $eco_hold]
report_tns
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

# Pins over the slew limit at the slow corner (flow/eco_common.tcl)
proc eco_slew_violators {} {
  return [eco_slew_violators_at slow 6_eco_slew.txt]
}
set eco_slew [llength [eco_slew_violators]]
puts "ECO: $eco_slew pins over the slew limit at the slow corner"

if {$eco_setup >= 0.0 && $eco_hold >= 0.0 && $eco_slew == 0} {
  puts "ECO: nothing to repair"
  exit 0
}
if {[info exists ::env(RPE_ECO)] && $::env(RPE_ECO) == 0} {
  puts "ECO: report only (ECO = 0), the routed database is not edited"
  exit 0
}

# Cells before the edit
set eco_masters {}
foreach inst [$eco_block getInsts] {
  dict set eco_masters [$inst getName] [[$inst getMaster] getName]
}
set eco_count [llength [$eco_block getInsts]]

# Flavor twins
# A cell may move one flavor faster (setup) or slower (hold) only to a twin on the
# approved list and off the dont-use list. Flops, latches and clock gates stay LVT.
set ::eco_approved {}
set approved_file [open $::env(RPE_APPROVED)]
foreach line [split [read $approved_file] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    dict set ::eco_approved $line 1
  }
}
close $approved_file

proc eco_twin {master_name direction} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base flavor]} {
    return ""
  }
  if {[regexp {^(ICG|SDF|DFF|DHL|DLL|TIE)} $base]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $flavor] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set twin "${base}_ASAP7_75t_[lindex $order $index]"
  if {![dict exists $::eco_approved $twin]} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  return $twin
}

# A cell swap marks its nets dirty for the global router, which crashes unless an
# incremental session is open (seen on run route-row). That session then takes the
# wires off the marked nets, so this session's database is never written: the swaps
# are listed and applied in a bare session (flow/eco_apply.tcl).
global_route -start_incremental

# Past the register that starts a short path, the walk reaches its clock tree. A
# slower clock buffer there must keep the slew at its sinks within sign-off's 60 ps
# at TT. The session has no typical corner, so the slow corner, whose slews are
# larger, is held to that bar. On run release-1.1 no swap was turned back by it.
proc eco_clock_slew_ok {driver} {
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    return 1
  }
  set clock_net [string match "clknet*" [get_full_name $net]]
  if {[catch {set clock_net [expr {$clock_net || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"}]}]} {
    puts "ECO: no signal type for [get_full_name $net], judged by its name"
  }
  if {!$clock_net} {
    return 1
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin slew_max] > 60.0} {
      return 0
    }
  }
  return 1
}

# Hold: each short endpoint's data path is walked back from the endpoint, and each
# combinational cell on it whose output keeps the setup reserve moves one flavor
# slower, until the endpoint meets the margin. The input followed at each cell is
# the one with the least hold slack.
proc eco_hold_swaps {margin setup_reserve depth} {
  set swaps 0
  set left 0
  set db [ord::get_db]
  # Paths go stale at the first swap, so the endpoints are named first.
  set names {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  foreach name $names {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      # An output port: its path is left to the port budget.
      incr left
      continue
    }
    set pin $endpoint
    for {set level 0} {$level < $depth && [get_property $endpoint slack_min] < $margin} {incr level} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        break
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set inst [get_cells -of_objects $driver]
      set db_inst [sta::sta_to_db_inst $inst]

      set twin [eco_twin [[$db_inst getMaster] getName] slower]
      if {$twin ne "" && [get_property $driver slack_max] > $setup_reserve} {
        $db_inst swapMaster [$db findMaster $twin]
        incr swaps
        if {[get_property $driver slack_max] < 0.0 || ![eco_clock_slew_ok $driver]} {
          $db_inst swapMaster [$db findMaster [eco_twin $twin faster]]
          incr swaps -1
        }
      }
      set next ""
      foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        set slack [get_property $input slack_min]
        if {$slack ne "" && $slack ne "INF" && ($next eq "" || $slack < $best)} {
          set next $input
          set best $slack
        }
      }
      if {$next eq ""} {
        break
      }
      set pin $next
    }
    if {[get_property $endpoint slack_min] < $margin} {
      incr left
    }
  }
  puts "ECO: $swaps cells one flavor slower for hold, $left endpoints still short of $margin ps"
  return $swaps
}

# A walk follows only the shortest branch into a mux, so the walk runs again while
# hold is short and the last pass swapped a cell. On run release-1.1a the first pass
# fixed the branch of one stream's word ahead of u_ra_engine/lba_base_held[29] and
# left that of another stream's word at -4.8 ps.
for {set pass 0} {$pass < 4 && [worst_slack -min] < 0.0} {incr pass} {
  if {[eco_hold_swaps 2.0 30.0 8] == 0} {
    break
  }
}

# Hold, last step: a register that is still short gets its clock a little earlier.
# The buffer that drives its clock pin moves one flavor faster, and the swap is kept
# only where the worst hold slack of the design rises and setup into the buffer's
# registers stays met. On run
# release-1.2 the walk left u_cap_packer/g_stream[2].expected[47] at -0.1 ps, with
# every cell of its data path RVT already and its clock late behind the clock-slew
# buffers of the tree step.
proc eco_capture_clock_swaps {} {
  set swaps 0
  set db [ord::get_db]
  set names {}
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  foreach name $names {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq "" || [get_property $endpoint slack_min] >= 0.0} {
      continue
    }
    set clock_pin [[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    set twin [eco_twin $master faster]
    if {$twin eq ""} {
      continue
    }
    set hold_before [worst_slack -min]
    $buffer swapMaster [$db findMaster $twin]
    # An earlier clock takes setup slack from the paths into the buffer's registers.
    set setup_met 1
    foreach sink [[$driver getNet] getITerms] {
      set inst [$sink getInst]
      if {![$sink isInputSignal] || ![[$inst getMaster] isSequential]} {
        continue
      }
      foreach data {D SI} {
        set pin [get_pins -quiet "[$inst getName]/$data"]
        if {$pin eq ""} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < 0.0} {
          set setup_met 0
        }
      }
    }
    if {[worst_slack -min] > $hold_before && $setup_met} {
      puts "ECO: [$buffer getName] $master to $twin for [get_full_name $endpoint]"
      incr swaps
    } else {
      $buffer swapMaster [$db findMaster $master]
    }
  }
  puts "ECO: $swaps clock buffers one flavor faster for hold, hold WNS [format %.1f [worst_slack -min]] ps"
  return $swaps
}

if {[worst_slack -min] < 0.0} {
  eco_capture_clock_swaps
}

# Setup, first step: delay cells on the paths that miss setup move one flavor faster,
# twice at most, where every path through the cell keeps the hold margin. A delay
# cell that an earlier step put on a port path can be far longer than the routed
# database needs: on run final, the HB4xp67 (RVT) on m_axi_wready ahead of the
# u_w_slice load enable took 162 ps at the slow corner where the paths through it
# had 72.5 ps of hold slack at the fast corner, and setup missed by 31.7 ps. Each
# failing path is walked back from its endpoint along the input with the least setup
# slack. This reads paths from Tcl, so it runs ahead of repair_timing (below).
proc eco_delay_cell_swaps {hold_margin depth} {
  set swaps 0
  set db [ord::get_db]
  set names {}
  foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 5000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  foreach name $names {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      continue
    }
    set pin $endpoint
    for {set level 0} {$level < $depth && [get_property $endpoint slack_max] < 0.0} {incr level} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        break
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set inst [get_cells -of_objects $driver]
      set db_inst [sta::sta_to_db_inst $inst]
      for {set step 0} {$step < 2 && [string match HB* [[$db_inst getMaster] getName]]} {incr step} {
        set before [[$db_inst getMaster] getName]
        set twin [eco_twin $before faster]
        if {$twin eq ""} {
          break
        }
        $db_inst swapMaster [$db findMaster $twin]
        if {[get_property $driver slack_min] < $hold_margin} {
          $db_inst swapMaster [$db findMaster $before]
          break
        }
        incr swaps
      }
      set next ""
      foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        set slack [get_property $input slack_max]
        if {$slack ne "" && $slack ne "INF" && ($next eq "" || $slack < $best)} {
          set next $input
          set best $slack
        }
      }
      if {$next eq ""} {
        break
      }
      set pin $next
    }
  }
  puts [format "ECO: %d delay cell flavor steps faster for setup, setup WNS %.1f ps, hold WNS %.1f ps" \
    $swaps [worst_slack -max] [worst_slack -min]]
}
if {[worst_slack -max] < 0.0} {
  eco_delay_cell_swaps 2.0 12
}

# Setup, second step: repair_timing with flavor swaps as its only move. It runs after the hold
# swaps, because timing paths read from Tcl after its swaps crashed the timer (seen
# on run route-row).
# Delay cells are held: the resizer takes HB4xp67 for a flavor of BUFx4 (seen on
# run route-row), which is another cell.
foreach inst [$eco_block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
# The margin covers the difference to sign-off's timing of the port paths: at a margin
# of 0 the session read +2.5 ps where sign-off read -1.9 ps, from pb_tready (run eco-row).
if {[worst_slack -max] < 5.0} {
  repair_timing -setup -setup_margin 5 -sequence "vt_swap" -skip_last_gasp -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -verbose
}


# Slew: the driver of each net over the limit moves one flavor faster, twice at
# most, and moves back where its output would then miss the hold margin. The few
# nets left over the limit after routing are weak RVT gates with a 40 um wire
# (run clean-band), which a flop's hold paths rarely pass through.
proc eco_slew_swaps {margin} {
  set db [ord::get_db]
  set swaps 0
  for {set round 0} {$round < 2} {incr round} {
    set drivers {}
    foreach name [eco_slew_violators] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] == 1} {
        dict set drivers [get_full_name $driver] 1
      }
    }
    set moved 0
    foreach name [dict keys $drivers] {
      set driver [get_pins $name]
      set db_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[$db_inst isDoNotTouch]} {
        continue
      }
      set before [[$db_inst getMaster] getName]
      set twin [eco_twin $before faster]
      if {$twin eq ""} {
        continue
      }
      $db_inst swapMaster [$db findMaster $twin]
      if {[get_property $driver slack_min] < $margin} {
        $db_inst swapMaster [$db findMaster $before]
        continue
      }
      incr moved
    }
    incr swaps $moved
    if {$moved == 0} {
      break
    }
  }
  set left [llength [eco_slew_violators]]
  puts "ECO: $swaps drivers one flavor faster for slew, $left pins still over the limit"
}
if {[llength [eco_slew_violators]] > 0} {
  eco_slew_swaps 2.0
}

# Nothing but flavors may have changed
set changed 0
set swap_list {}
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {![dict exists $eco_masters $name]} {
    utl::error FLW 941 "The ECO added $name, which would need routing"
  }
  set before [dict get $eco_masters $name]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    regsub {_ASAP7_75t_(SL|L|R)$} $before {} before_base
    regsub {_ASAP7_75t_(SL|L|R)$} $after {} after_base
    if {$before_base ne $after_base} {
      utl::error FLW 942 "The ECO resized $name from $before to $after, which would need routing"
    }
    if {![dict exists $::eco_approved $after]} {
      utl::error FLW 946 "The ECO moved $name to $after, which is not on the approved list"
    }
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $after]} {
        utl::error FLW 947 "The ECO moved $name to $after, which is on the dont-use list"
      }
    }
    lappend swap_list [list $name $before $after]
    incr changed
  }
}
if {[llength [$eco_block getInsts]] != $eco_count} {
  utl::error FLW 943 "The ECO removed cells, which would need routing"
}
puts [format "ECO: %d cells changed flavor; setup WNS %.1f ps, hold WNS %.1f ps" \
  $changed [worst_slack -max] [worst_slack -min]]
report_tns
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
if {$changed == 0} {
  puts "ECO: nothing to repair"
  exit 0
}
set swap_file [file join $::env(RESULTS_DIR) 6_eco_swaps.txt]
set handle [open $swap_file w]
foreach swap $swap_list {
  puts $handle $swap
}
close $handle
set ::env(ECO_APPLY_DB) [file join $::env(RESULTS_DIR) 6_1_fill.odb]
set ::env(ECO_APPLY_SWAPS) $swap_file
set ::env(ECO_APPLY_OUT) $eco_edit
set log [file join $::env(LOG_DIR) 6_eco_apply.log]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
if {[catch {exec $openroad -exit -no_init -threads 1 [file join $::eco_dir eco_apply.tcl] >& $log} message]} {
  utl::error FLW 944 "Applying the swaps failed (see $log): $message"
}
if {![file exists $eco_edit]} {
  utl::error FLW 945 "Applying the swaps wrote no database (see $log)"
}
puts "ECO: wrote $eco_edit"
