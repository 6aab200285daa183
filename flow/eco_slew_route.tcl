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

# Every other signal net is routed again too, from the guides of the route stage, by
# the same detailed routing as that stage. A routing of the changed nets alone, with
# the other nets held as special wires, ended with 0 violations in the router's
# count on run release-1.4d, but the router checks no end-of-line or corner rule
# against special wires, nor saw the held nets' patches: sign-off's routing check
# found 201 corner-spacing, 33 end-of-line keep-out and 6 end-of-line spacing
# violations, a metal spacing and a short (net14225 into a patch of
# u_edf_sched/due[29] on M4) beside the changed nets, and its drc check 74 M2 and
# M3 corner-to-corner misses. Routed whole, the block takes the memory and time of
# the route stage (43.6 GB and 73 minutes with 12 threads on that run), so this
# session runs alone after the planning session has ended (Makefile, finish-steps).
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0 && [$net getITermCount] + [$net getBTermCount] > 1} {
    puts stderr "eco_slew_route: net [$net getName] has no guides"
    incr unrouted
  }
}
if {$unrouted > 0} {
  puts stderr "eco_slew_route: $unrouted nets without guides"
  exit 1
}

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

# As in the route stage (ORFS detail_route.tcl with DETAILED_ROUTE_END_ITERATION 64)
set drc_report [file join $::env(REPORTS_DIR) 6_eco_slew_drc.rpt]
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

# Every signal net with two pins or more is wired, and the router left no violation.
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    puts stderr "eco_slew_route: net [$net getName] has no wire"
    incr open_nets
  }
}
if {$open_nets > 0} {
  puts stderr "eco_slew_route: $open_nets nets without wire"
  exit 1
}
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  puts stderr "eco_slew_route: the router left violations (see $drc_report)"
  exit 1
}
write_db $::env(ECO_SLEW_OUT)
puts "eco_slew_route: [llength $new_insts] buffers placed and routed"
