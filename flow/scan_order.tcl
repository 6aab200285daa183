# Scan chains ordered on the clock tree, after the tree is built and before hold repair

# The stitch at global placement orders flops by place alone, so chain neighbours
# often sit on different leaf nets, gated branches and latencies, and shift-mode
# hold at the fast corner was bought with delay cells (12,113 of them on scan inputs
# in run release-1.2c). Here every chain is stitched again in the order in which a
# walk of the built tree meets the flops: leaf by leaf, each leaf's flops by place,
# and the branches below a node one after another, nearest first. Chain neighbours
# then share their leaf net, or else as much of the tree above it as the walk allows.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
source [file join [file dirname [info script]] scan_procs.tcl]

proc inst_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Tree walk
# Appends {inst leaf_net gate domain} to ::scan_order. ::scan_cursor is the place of
# the last flop taken, which decides the order of the flops on a net and of the
# branches below it.
proc walk_clock_net {net gate domain} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend branches [list $inst $output $gate]
      }
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend branches [list $inst $output [$inst getName]]
      }
    }
  }

  while {[llength $flops] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      set d [distance [inst_center $flop] $::scan_cursor]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend ::scan_order [list $flop [$net getName] $gate $domain]
    set ::scan_cursor [inst_center $flop]
  }

  while {[llength $branches] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach branch $branches {
      set d [distance [inst_center [lindex $branch 0]] $::scan_cursor]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    lassign [lindex $branches $best] driver output branch_gate
    set branches [lreplace $branches $best $best]
    walk_clock_net $output $branch_gate $domain
  }
}

# Scan wire of the chains as stitched, flop to flop
proc scan_predecessor {flop} {
  set net [[$flop findITerm SI] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set inst [driver_inst $net]
    if {$inst eq ""} {
      return ""
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm D]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set total [llength $flops]
set wire_before 0.0
foreach flop $flops {
  set previous [scan_predecessor $flop]
  if {$previous ne ""} {
    set wire_before [expr {$wire_before + [distance [inst_center $flop] [inst_center $previous]]}]
  }
}

# Walk both trees, cfg_clk first as the smaller
set ::scan_order {}
foreach domain {cfg_clk clk} {
  set port [$block findBTerm $domain]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 940 "Clock port $domain not found"
  }
  set box [$port getBBox]
  set ::scan_cursor [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  walk_clock_net [$port getNet] "" $domain
}
if {[llength $::scan_order] != $total} {
  utl::error FLW 941 "The clock tree walk reached [llength $::scan_order] of $total scan flops"
}

# Synchronizers
# A first stage is followed by its own second stage, so that it feeds one flop only.
set sequence $::scan_order
set synchronizers 0
foreach entry $::scan_order {
  set inst [lindex $entry 0]
  if {![first_stage $inst]} {
    continue
  }
  incr synchronizers
  set second [second_stage $inst]
  if {$second eq ""} {
    continue
  }
  set index [lsearch -exact -index 0 $sequence $second]
  set moved [lindex $sequence $index]
  set sequence [lreplace $sequence $index $index]
  set index [lsearch -exact -index 0 $sequence $inst]
  set sequence [linsert $sequence [expr {$index + 1}] $moved]
}

# Equal shares
# A share that would end on a first stage gives it to the next chain.
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {(($chain + 1) * $total) / $chain_count - 1}]
  if {$chain < $chain_count - 1 && [first_stage [lindex $sequence $end 0]]} {
    incr end -1
  }
  lappend chains [lrange $sequence $start $end]
  set start [expr {$end + 1}]
}

# Old stitch off
# Every SI pin is freed, and the lockup latches and any buffer that fed only SI pins
# are removed. The port buffers and chain end drivers stay.
set freed {}
foreach flop $flops {
  set iterm [$flop findITerm SI]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $iterm disconnect
    lappend freed $net
  }
}
set removed 0
set destroyed [dict create]
while {[llength $freed] > 0} {
  set net [lindex $freed 0]
  set freed [lrange $freed 1 end]
  if {[dict exists $destroyed $net]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_inst $net]
  if {$driver eq ""} {
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    continue
  }
  set name [$driver getName]
  set master [[$driver getMaster] getName]
  if {[string match scan_in_buffer_* $name]} {
    continue
  }
  if {[string match scan_lockup_* $name] || [regexp {^(BUF|INV|HB)} $master]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend freed [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    incr removed
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    utl::error FLW 942 "Lockup latch [$inst getName] still drives a load after the old stitch was removed"
  }
}

# Stitch
# As at global placement: SDFHx1 has only QN, so a chain of odd length ends in an
# inverter and one of even length in a buffer, and a lockup latch on the leaving
# domain's clock joins two clock domains.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set inverter_master [$db findMaster INVx1_ASAP7_75t_L]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance domain"
set lengths {}
set latches 0
set wire_after 0.0
set ::scan_same_leaf {}
set link_classes [dict create "same leaf" 0 "same gated tree" 0 "free tree, other leaf" 0 "other tree" 0 "other clock" 0]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set list [lindex $chains $chain]
  set port_buffer [$block findInst "scan_in_buffer_$chain"]
  set end_cell [$block findInst "scan_out_driver_$chain"]
  if {$port_buffer eq "NULL" || $end_cell eq "NULL"} {
    utl::error FLW 943 "Port buffer or end driver of chain $chain not found"
  }
  set source [[$port_buffer findITerm Y] getNet]
  set previous ""
  set index 0
  foreach entry $list {
    lassign $entry inst leaf gate domain
    if {$previous ne ""} {
      lassign $previous previous_inst previous_leaf previous_gate previous_domain
      if {$previous_domain ne $domain} {
        lassign [inst_center $previous_inst] x y
        set latch [new_cell $latch_master "scan_lockup_${chain}_$index" $x $y]
        [$latch findITerm D] connect $source
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set source [odb::dbNet_create $block "scan_lockup_${chain}_${index}_q"]
        [$latch findITerm Q] connect $source
        incr latches
        dict incr link_classes "other clock"
      } elseif {$previous_leaf eq $leaf} {
        dict incr link_classes "same leaf"
        lappend ::scan_same_leaf [$inst getName]
      } elseif {$previous_gate ne $gate} {
        dict incr link_classes "other tree"
      } elseif {$gate eq ""} {
        dict incr link_classes "free tree, other leaf"
      } else {
        dict incr link_classes "same gated tree"
      }
      set wire_after [expr {$wire_after + [distance [inst_center $inst] [inst_center $previous_inst]]}]
    }
    [$inst findITerm SI] connect $source
    puts $report "$chain $index [$inst getName] $domain"
    set source [output_net $inst QN]
    set previous $entry
    incr index
  }
  lappend lengths $index

  [$end_cell findITerm A] disconnect
  set end_master [expr {$index % 2 ? $inverter_master : $buffer_master}]
  if {[[$end_cell getMaster] getName] ne [$end_master getName]} {
    $end_cell swapMaster $end_master
  }
  [$end_cell findITerm A] connect $source
  lassign [inst_center [lindex $previous 0]] x y
  $end_cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $end_cell setPlacementStatus PLACED
}
close $report

puts "Scan order: [llength $lengths] chains of $lengths flops, $latches lockup latches, $removed cells of the old stitch removed, $synchronizers synchronizer first stages kept off chain ends"
puts "Scan order: links by shared clock path: [join [lmap {name count} $link_classes {format "%s %d" $name $count}] {, }]"
puts [format "Scan order: flop to flop distance %.1f mm before, %.1f mm after" [expr {$wire_before / 1000.0}] [expr {$wire_after / 1000.0}]]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} {
  utl::error FLW 944 "Chain lengths $shortest to $longest differ by more than 5%"
}
global_connect
