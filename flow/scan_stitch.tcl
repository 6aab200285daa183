# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band 5.4
source [file join [file dirname [info script]] scan_procs.tcl]

# Clock domain of a flop: the port its clock pin traces back to
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Scan flops with place and domain
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
      utl::error FLW 930 "No clock port behind [$inst getName]"
    }
    lappend flops [list $inst $x $y $domain]
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 931 "Only $total scan flops"
}

# Strips
# Each chain takes an equal share of the flops in x order. Within its strip it
# runs down the west half and up the east half, in bands of 5.4 um crossed in
# alternate directions, so both ends lie near the north edge.
set by_x [lsort -real -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {($chain * $total) / $chain_count}]
  set last [expr {(($chain + 1) * $total) / $chain_count - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  set order {}
  foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {down up} {
    set keyed {}
    foreach flop $part {
      set row [expr {int(floor([lindex $flop 2] / $band))}]
      if {$direction eq "down"} {
        set row [expr {-$row}]
      }
      set x [lindex $flop 1]
      if {$row % 2} {
        set x [expr {-$x}]
      }
      lappend keyed [list $row $x $flop]
    }
    # Band first, then x within the band. lsort is stable, so the x sort runs
    # first and the band sort last. With the two the other way round (to run
    # eco-row), each chain ran in x order alone, zigzagging the full core height:
    # its scan wires added up to 628 mm, median 29 um a stage, and 1,781 of the
    # 2,095 slow pins at SS were on flop outputs with such a wire.
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }

  # One clock domain after another, the smaller first
  set domains {}
  foreach flop $order {
    dict lappend domains [lindex $flop 3] $flop
  }
  set sizes {}
  dict for {domain members} $domains {
    lappend sizes [list [llength $members] $domain]
  }
  set grouped {}
  foreach size [lsort -integer -index 0 $sizes] {
    set grouped [concat $grouped [dict get $domains [lindex $size 1]]]
  }
  lappend chains $grouped
}

# Synchronizers
# A first stage is followed by its own second stage, so that it feeds one
# flop only, and it never ends a chain.
set position {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach flop [lindex $chains $chain] {
    dict set position [[lindex $flop 0] getName] $chain
  }
}
set synchronizers 0
foreach flop $flops {
  set inst [lindex $flop 0]
  if {![first_stage $inst]} {
    continue
  }
  incr synchronizers
  set chain [dict get $position [$inst getName]]
  set second [second_stage $inst]
  if {$second ne ""} {
    set second_chain [dict get $position [$second getName]]
    set list [lindex $chains $second_chain]
    set index [lsearch -exact -index 0 $list $second]
    set entry [lindex $list $index]
    lset chains $second_chain [lreplace $list $index $index]
    set list [lindex $chains $chain]
    set index [lsearch -exact -index 0 $list $inst]
    lset chains $chain [linsert $list [expr {$index + 1}] $entry]
    dict set position [$second getName] $chain
  } else {
    set list [lindex $chains $chain]
    set index [lsearch -exact -index 0 $list $inst]
    if {$index == [llength $list] - 1} {
      lset chains $chain [linsert [lreplace $list $index $index] end-1 [lindex $list $index]]
    }
  }
}

# Stitch
# SDFHx1 has only QN, so every stage inverts. A chain of odd length ends in an
# inverter and one of even length in a buffer, which makes each scan_out[i]
# the bit taken in at scan_in[i] as many cycles before as the chain is long.
# A lockup latch on the leaving domain's clock joins two clock domains.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set inverter_master [$db findMaster INVx1_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance domain"
set lengths {}
set latches 0
set wire 0.0
set longest_stage 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set list [lindex $chains $chain]
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    utl::error FLW 932 "Scan ports of chain $chain not found"
  }

  # Port buffer
  # The flow buffers the ports before global placement, when scan_in still drove
  # nothing, so each chain gets its buffer here, below its pin.
  set source [$input_port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in_$chain"]
    $input_port connect $source
  }
  set pin_box [$input_port getBBox]
  set port_buffer [new_cell $port_buffer_master "scan_in_buffer_$chain" \
    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {[$pin_box yMin] / double($dbu) - 3.0}]]
  [$port_buffer findITerm A] connect $source
  set source [odb::dbNet_create $block "scan_in_buffer_${chain}_y"]
  [$port_buffer findITerm Y] connect $source
  set previous ""
  set index 0
  foreach flop $list {
    lassign $flop inst x y domain
    if {$previous ne "" && [lindex $previous 3] ne $domain} {
      lassign $previous previous_inst previous_x previous_y
      set latch [new_cell $latch_master "scan_lockup_${chain}_$index" $previous_x $previous_y]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set source [odb::dbNet_create $block "scan_lockup_${chain}_${index}_q"]
      [$latch findITerm Q] connect $source
      incr latches
    }
    [$inst findITerm SI] connect $source
    if {$previous ne ""} {
      set stage [expr {abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
      set wire [expr {$wire + $stage}]
      set longest_stage [expr {max($longest_stage, $stage)}]
    }
    puts $report "$chain $index [$inst getName] $domain"
    set source [output_net $inst QN]
    set previous $flop
    incr index
  }
  lappend lengths $index

  # The tie cell, and the port buffer if there is one, give way to the chain
  set port_net [$output_port getNet]
  set old_driver [driver_inst $port_net]
  while {$old_driver ne ""} {
    if {![regexp {^(TIE|BUF)} [[$old_driver getMaster] getName]]} {
      utl::error FLW 934 "scan_out\[$chain\] is driven by [$old_driver getName], not by a tie cell"
    }
    set upstream ""
    set input [$old_driver findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set loads 0
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 1} {
        set upstream [driver_inst [$input getNet]]
      }
    }
    odb::dbInst_destroy $old_driver
    set old_driver $upstream
  }
  lassign $previous last_inst last_x last_y
  set end_master [expr {$index % 2 ? $inverter_master : $buffer_master}]
  set end_cell [new_cell $end_master "scan_out_driver_$chain" $last_x $last_y]
  [$end_cell findITerm A] connect $source
  [$end_cell findITerm Y] connect $port_net
}
close $report

puts "Scan stitch: [llength $lengths] chains of $lengths flops, $latches lockup latches, $synchronizers synchronizer first stages kept off chain ends"
puts [format "Scan stitch: flop to flop distance %.1f mm in all, %.1f um at most (at global placement)" [expr {$wire / 1000.0}] $longest_stage]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} {
  utl::error FLW 933 "Chain lengths $shortest to $longest differ by more than 5%"
}

# Supplies
# Timing-driven global placement adds buffers without supply connections, and the
# stitch adds lockup latches and port drivers. The placed database of this step is
# checked on its own in CI, so they are connected here.
global_connect
