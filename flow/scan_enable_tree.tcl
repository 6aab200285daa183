# Scan enable tree, ahead of clock_tree_synthesis

# Placement repair buffers the 18,700-pin scan_en net for slew and fanout alone, which
# on run layout-1.4 chained the enable through 25 buffers before hold repair and over 40
# after, well over the 3 ns that shift leaves it. We take those buffers out and build a
# balanced tree instead: the pins are split by median cuts into groups of at most 48,
# each group gets a leaf buffer at its centre, and each two to four nodes get a buffer
# above them, up to the port buffer. Hold repair later pads the tree to the clock latency.
# This file is sourced inside a procedure, so what the procedures below share is global.
set ::scan_enable_leaf_size 48
set ::scan_enable_leaf_cell BUFx4_ASAP7_75t_L
set ::scan_enable_node_cell BUFx12_ASAP7_75t_L

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffer and tree
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 960 "Port scan_en not found"
}
set port_net [$scan_enable_port getNet]
set port_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
set port_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  utl::error FLW 961 "scan_en drives [llength $port_loads] loads, expected its port buffer alone"
}
set root_net [[$port_buffer findITerm Y] getNet]

set tree_buffers {}
set tree_nets {}
set enable_sinks {}
set nets [list $root_net]
while {[llength $nets] > 0} {
  set next_nets {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend tree_buffers $inst
        set output_net [[$inst findITerm Y] getNet]
        if {$output_net ne "NULL"} {
          lappend tree_nets $output_net
          lappend next_nets $output_net
        }
      } else {
        lappend enable_sinks $iterm
      }
    }
  }
  set nets $next_nets
}
puts "Scan enable tree: [llength $tree_buffers] placement buffers, [llength $enable_sinks] pins"

# Sink positions
proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sink_points {}
foreach iterm $enable_sinks {
  lappend sink_points [list {*}[iterm_location $iterm] $iterm]
}

# Old tree out
foreach iterm $enable_sinks {
  $iterm disconnect
}
foreach inst $tree_buffers {
  odb::dbInst_destroy $inst
}
foreach net $tree_nets {
  odb::dbNet_destroy $net
}

# Legal spots
# A node lands at the centre of what it drives, which can fall on a macro. It is moved
# to the nearest edge of the macro's halo, so detailed placement only has to snap it
# to a row.
set ::scan_enable_core [$block getCoreArea]
set ::scan_enable_macros {}
set halo [expr {2 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::scan_enable_macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc legal_spot {x y} {
  set core $::scan_enable_core
  set x [expr {max([$core xMin] + 1000, min([$core xMax] - 1000, $x))}]
  set y [expr {max([$core yMin] + 1000, min([$core yMax] - 1000, $y))}]
  foreach box $::scan_enable_macros {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    set moves [lsort -integer -index 0 $moves]
    foreach move $moves {
      lassign $move distance new_x new_y
      if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
        return [list $new_x $new_y]
      }
    }
  }
  return [list $x $y]
}

# Median cuts
proc split_points {points parts} {
  if {$parts <= 1 || [llength $points] < 2} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set half_parts [expr {$parts / 2}]
  return [concat [split_points $low $half_parts] [split_points $high $half_parts]]
}

set ::scan_enable_buffers 0
proc add_buffer {cell_name points} {
  set block [ord::get_db_block]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
  set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
  lassign [legal_spot $x $y] x y
  set index $::scan_enable_buffers
  incr ::scan_enable_buffers
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell_name] "scan_enable_buffer_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "scan_enable_net_$index"]
  [$inst findITerm Y] connect $net
  foreach point $points {
    [lindex $point 2] connect $net
  }
  return [list $x $y [$inst findITerm A]]
}

proc build_node {points} {
  if {[llength $points] <= $::scan_enable_leaf_size} {
    return [add_buffer $::scan_enable_leaf_cell $points]
  }
  set parts [expr {[llength $points] <= 2 * $::scan_enable_leaf_size ? 2 : 4}]
  set children {}
  foreach group [split_points $points $parts] {
    lappend children [build_node $group]
  }
  return [add_buffer $::scan_enable_node_cell $children]
}

# New tree
set top [build_node $sink_points]
[lindex $top 2] connect $root_net
puts "Scan enable tree: $::scan_enable_buffers buffers built for [llength $enable_sinks] pins"
