# Slew buffers of flow/eco_slew.tcl, placed and routed on the routed database

foreach name {ECO_SLEW_DB ECO_SLEW_PLAN ECO_SLEW_OUT FASTROUTE_TCL FILL_CELLS REPORTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_slew_route: $name is not set"
    exit 1
  }
}
read_db $::env(ECO_SLEW_DB)
source $::env(FASTROUTE_TCL)
set db [ord::get_db]
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

# Buffers
set existing [$block getInsts]
set new_insts {}
set changed_nets {}
set handle [open $::env(ECO_SLEW_PLAN)]
set index 0
foreach entry [split [read $handle] "\n"] {
  if {$entry eq ""} {
    continue
  }
  lassign $entry net_name cell x y loads
  set net [$block findNet $net_name]
  set master [$db findMaster $cell]
  if {$net eq "NULL"} {
    puts stderr "eco_slew_route: no net $net_name"
    exit 1
  }
  if {$master eq "NULL"} {
    puts stderr "eco_slew_route: no master $cell"
    exit 1
  }
  while {[$block findInst eco_slew_$index] ne "NULL" || [$block findNet eco_slew_net_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master eco_slew_$index]
  set new_net [odb::dbNet_create $block eco_slew_net_$index]
  $new_net setSigType SIGNAL
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  $buffer setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $buffer setPlacementStatus PLACED

  foreach load $loads {
    lassign $load inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      puts stderr "eco_slew_route: no instance $inst_name"
      exit 1
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      puts stderr "eco_slew_route: $inst_name/$pin_name is not on $net_name"
      exit 1
    }
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  lappend new_insts $buffer
  lappend changed_nets $net $new_net
  puts "eco_slew_route: [$buffer getName] ($cell) takes [llength $loads] loads of $net_name"
}
close $handle

# Only the buffers move: every other cell is locked while they are legalized.
set locked {}
foreach inst $existing {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
  set location [$inst getLocation]
  puts "eco_slew_route: [$inst getName] at ([ord::dbu_to_microns [lindex $location 0]], [ord::dbu_to_microns [lindex $location 1]]) um"
}
global_connect

# The changed nets are routed again from scratch.
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The detailed router's first pass over a routed block reroutes every net. On the
# database of run release-1.4 it held 18 GB at a tenth of the die and 24 GB a
# minute later (run eco-slew), so every other signal net is held. Its wire and
# guides are taken off, and its shapes stand in special wires, which the router
# keeps and routes around. Afterwards the special wires go and each net takes its
# own wire back.
set held {}
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set iterator [odb::new_dbWirePathItr]
set shapes 0

# A held wire on M1 to M3 over a buffer's cell would block its pins (a short on
# M2 at eco_slew_0 on run eco-slew), so such a net is routed again instead.
set low_layers {}
foreach name {M1 M2 M3} {
  lappend low_layers [[ord::get_db_tech] findLayer $name]
}
set halo 200
set buffer_boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend buffer_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc over_buffer {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    if {[lsearch -exact $::low_layers [$via getBottomLayer]] < 0} {
      return 0
    }
  } elseif {[lsearch -exact $::low_layers [$shape getTechLayer]] < 0} {
    return 0
  }
  set x1 [$shape xMin]
  set y1 [$shape yMin]
  set x2 [$shape xMax]
  set y2 [$shape yMax]
  foreach box $::buffer_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed_nets $net] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  set blocking 0
  $iterator begin $wire
  while {!$blocking && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[over_buffer $shape]} {
        set blocking 1
        break
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  if {$blocking} {
    odb::dbSWire_destroy $special_wire
    odb::dbWire_destroy $wire
    lappend changed_nets $net
    lappend rerouted [$net getName]
    continue
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  lappend held $net $wire
}
puts "eco_slew_route: [llength $rerouted] nets over the buffers routed again: $rerouted"
puts "eco_slew_route: [expr {[llength $held] / 2}] nets held, $shapes shapes"

# The access points that the database keeps from the first routing are cleared.
# With them, the router stopped on signal 11 in dbITerm::setAccessPoint after
# routing (run eco-slew). It computes them anew.
set access_indices {}
foreach inst [$block getInsts] {
  dict set access_indices [$inst getPinAccessIdx] 1
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    foreach index [dict keys $access_indices] {
      if {$index >= 0} {
        $master clearPinAccess $index
      }
    }
  }
}

set drc_report [file join $::env(REPORTS_DIR) 6_eco_slew_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

foreach {net wire} $held {
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
  $wire attach $net
}

filler_placement $::env(FILL_CELLS)
global_connect

# Every changed net is wired, and the router left no violation.
foreach net $changed_nets {
  if {[$net getWire] eq "NULL"} {
    puts stderr "eco_slew_route: net [$net getName] has no wire"
    exit 1
  }
}
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  puts stderr "eco_slew_route: the router left violations (see $drc_report)"
  exit 1
}
write_db $::env(ECO_SLEW_OUT)
puts "eco_slew_route: [llength $new_insts] buffers placed and routed"
