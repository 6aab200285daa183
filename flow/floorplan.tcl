# rpe_top floorplan: outline from the synthesized area, macros by data flow, pins by interface

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Synthesized area
# Flops are counted at the size of their scan twins, because the scan swap
# follows this step. The sum only reports the utilization of the fixed outline.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_} [$master getName] -> drive]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# Fixed at RTL freeze from 11,435.5 um2 of cells and 21,107.3 um2 of macros at
# 56% and 1.4:1: 752 rows of 0.270 um and 5,296 sites of 0.054 um, inside a
# 2.16 um margin. A later RTL change moves the utilization, never the outline.
set margin 2.16
set die_width 290.304
set die_height 207.360
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macro groups
proc find_macros_by {master_name pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 901 "Expected $count $master_name under $pattern, found [llength $found]"
  }
  return $found
}

proc sort_by_name {insts} {
  set names {}
  foreach inst $insts {
    lappend names [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $names] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

set read_ahead [sort_by_name [find_macros_by fakeram_256x128 u_ra_buffer* 8]]
set staging [sort_by_name [find_macros_by fakeram_256x128 u_cap_packer* 4]]
set index [sort_by_name [find_macros_by fakeram_256x64 u_idx_search* 4]]
set queues [sort_by_name [find_macros_by fakeram7_128x64 u_edf_sched* 4]]

# Bank mux partners
# Each read-ahead macro faces the macro of the other group that holds the same
# slice of the pair word, so the bank mux between them sits in the channel at
# their height. Partners share the net on wd_in[0] or a load of rd_out[0].
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc net_loads {net} {
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
  }
  return $loads
}

proc partners {a b} {
  set write_net [pin_net $a {wd_in[0]}]
  if {$write_net ne "NULL" && $write_net eq [pin_net $b {wd_in[0]}]} {
    return 1
  }
  foreach load [net_loads [pin_net $a {rd_out[0]}]] {
    if {$load in [net_loads [pin_net $b {rd_out[0]}]]} {
      return 1
    }
  }
  return 0
}

set read_ahead_pairs {}
set unpaired $read_ahead
while {[llength $unpaired] > 0} {
  set first [lindex $unpaired 0]
  set unpaired [lrange $unpaired 1 end]
  set mate ""
  foreach candidate $unpaired {
    if {[partners $first $candidate]} {
      set mate $candidate
      break
    }
  }
  if {$mate eq ""} {
    break
  }
  lappend read_ahead_pairs [list $first $mate]
  set unpaired [lsearch -all -inline -not -exact $unpaired $mate]
}
if {[llength $read_ahead_pairs] != 4} {
  # No connectivity to go by: the names give group-major order
  puts "Floorplan: read-ahead partners taken from name order"
  set read_ahead_pairs {}
  foreach k {0 1 2 3} {
    lappend read_ahead_pairs [list [lindex $read_ahead $k] [lindex $read_ahead [expr {$k + 4}]]]
  }
}

# Macro row
# The twelve 256x128 macros stand in one row along the south edge of the core, in
# six mirrored pairs, each pair facing its own channel, backs abutted. Over a macro
# only M6 runs east to west, so a second row of macros above the first would leave
# the wide read data, write data and control that cross the block too few tracks.
# From west to east: the four read-ahead pairs, next to the playback output, then
# the two staging pairs, next to the DRAM write port.
set macro_width 16.72
set index_channel 8.1
set core_x [expr {$margin}]
set core_y [expr {$margin}]
set core_top [expr {$margin + $core_height}]
set core_right [expr {$margin + $core_width}]
set track_y 0.048

proc column_x {left} {
  return [expr {ceil($left / 0.054 - 1e-6) * 0.054}]
}

# Each column edge is rounded up to a whole site, which can cost a site a column.
set channel [expr {floor(($core_width - 12 * ($macro_width + 0.054)) / 6.0 / 0.054) * 0.054}]
set x [column_x $core_x]
set columns {}
for {set pair 0} {$pair < 6} {incr pair} {
  set left_column $x
  set right_column [column_x [expr {$left_column + $macro_width + $channel}]]
  lappend columns $left_column $right_column
  set x [column_x [expr {$right_column + $macro_width}]]
}
if {$x > $core_right + 1e-6} {
  utl::error FLW 904 [format "Macro row ends at %.3f um, beyond the core edge at %.3f um" $x $core_right]
}
puts [format "Floorplan: macro row of six pairs, channels %.3f um" $channel]

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set lower_y [expr {ceil($core_y / $track_y - 1e-6) * $track_y}]
set array_top [expr {$lower_y + 84.0}]

# Read-ahead pairs, columns 0 to 7
foreach pair $read_ahead_pairs k {0 1 2 3} {
  place_at [lindex $pair 0] [lindex $columns [expr {2 * $k}]] $lower_y MY
  place_at [lindex $pair 1] [lindex $columns [expr {2 * $k + 1}]] $lower_y R0
}

# Capture staging pairs, columns 8 to 11
# Banks 0 and 2 hold the two halves of beat 0 of a pair word, so they face each
# other, and banks 1 and 3 likewise.
foreach inst $staging k {0 1 2 3} {
  set column [expr {8 + 2 * ($k % 2) + $k / 2}]
  place_at $inst [lindex $columns $column] $lower_y [expr {$k < 2 ? "MY" : "R0"}]
}

# Index pairs on the north edge, queue pairs below them
# The block stands 40 um in from the east edge, so that the DRAM port's pins keep
# the whole east edge above the macro row and the NVMe and AXI4-Lite pins have the
# north edge beside it.
set north_margin 40.0
# The queue macros stand two keep-outs below the index macros. Abutted, the index
# read data pins on the lower edge broke M4 spacing to the queue macros' obstructions
# (run route-row, four router violations).
set index_y [expr {floor(($core_top - 42.0) / $track_y + 1e-6) * $track_y}]
set queue_y [expr {$index_y - 21.6 - 2.0 * $::env(MACRO_ROWS_HALO_Y)}]
set block_width [expr {4 * $macro_width + 2 * $index_channel}]
set block_x [column_x [expr {$core_right - $north_margin - $block_width}]]
set pair_x [list $block_x \
  [column_x [expr {$block_x + $macro_width + $index_channel}]] \
  [column_x [expr {$block_x + 2 * $macro_width + $index_channel}]] \
  [column_x [expr {$block_x + 3 * $macro_width + 2 * $index_channel}]]]
set block_end [expr {[lindex $pair_x 3] + $macro_width}]
foreach inst $index k {0 1 2 3} {
  place_at $inst [lindex $pair_x $k] $index_y [expr {$k % 2 ? "R0" : "MY"}]
}
foreach inst $queues k {0 1 2 3} {
  place_at $inst [lindex $pair_x $k] $queue_y [expr {$k % 2 ? "R0" : "MY"}]
}

# Keep-outs
# The tap step cuts rows around every macro, but global placement does not see
# row gaps, so the same ring is also a placement blockage.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [concat $read_ahead $staging $index $queues] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}

foreach inst [concat $read_ahead $staging $index $queues] {
  set box [$inst getBBox]
  puts [format "Macro %-60s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# Pins
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

suppress_message PPL 70

proc spread_pins {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set die_width [um [$die xMax]]
  set die_height [um [$die yMax]]
  set count [llength $names]
  if {$count == 0} {
    utl::error FLW 902 "No ports to place on the $edge edge between $from and $to"
  }
  set step [expr {($to - $from) / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    set name [lindex $names $i]
    set position [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_width $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $position $die_height] -pin_size {0.024 0.192} -force_to_die_boundary }
    }
  }
}

# West edge: playback below capture, above the macro row
set edge_low [expr {$array_top + 2.0}]
set edge_high [expr {$die_height - $margin - 2.0}]
set west_split [expr {($edge_low + $edge_high) / 2.0}]
spread_pins [ports_matching {pb_*}] west $edge_low $west_split
spread_pins [ports_matching {cap_*}] west $west_split $edge_high

# East edge: read data low, write data in the middle, addresses and responses on top
set east_step [expr {($edge_high - $edge_low) / 3.0}]
spread_pins [ports_matching {m_axi_r*}] east $edge_low [expr {$edge_low + $east_step}]
spread_pins [ports_matching {m_axi_w*}] east [expr {$edge_low + $east_step}] [expr {$edge_low + 2 * $east_step}]
spread_pins [ports_matching {m_axi_ar* m_axi_aw* m_axi_b*}] east [expr {$edge_low + 2 * $east_step}] $edge_high

# North edge: configuration and NVMe east of the index block
set north_start [expr {$block_end + 2.0}]
set north_end [expr {$die_width - $margin - 2.0}]
set north_split [expr {$north_start + 0.35 * ($north_end - $north_start)}]
spread_pins [ports_matching {s_axil_*}] north $north_start $north_split
spread_pins [ports_matching {nvme_*}] north $north_split $north_end

# North edge: clocks and resets at the middle, scan pairs spread west of the index block
set centre [expr {$die_width / 2.0}]
spread_pins {clk cfg_clk rst_n cfg_rst_n scan_mode scan_en} north [expr {$centre - 3.0}] [expr {$centre + 3.0}]
set scan_step [expr {($block_x - $margin - 4.0) / 8.0}]
for {set chain 0} {$chain < 8} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] offset {0.25 0.75} {
    set position [expr {$margin + 2.0 + ($chain + $offset) * $scan_step}]
    if {abs($position - $centre) < 4.0} {
      set position [expr {$centre + 4.0}]
    }
    place_pin -pin_name $name -layer M5 -location [list $position $die_height] -pin_size {0.024 0.192} -force_to_die_boundary
  }
}

# Every port must have been placed by the groups above
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 903 "Ports without a side: $unplaced"
}
