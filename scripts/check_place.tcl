# Placed database checks: constraints, macros and supply pins
# CHECK_DB names the database and CHECK_SDC the constraints of one mode.

set failures 0
proc check_fail {message} {
  global failures
  puts "CHECK FAIL: $message"
  incr failures
}

foreach name {CHECK_DB CHECK_SDC FLOW_HOME} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_place: error: $name is unset or names nothing"
    exit 2
  }
}
puts "check_place: $::env(CHECK_DB) with $::env(CHECK_SDC)"

# Design and slow corner views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*]]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Constraints, with every query required to match
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::any_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::any_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  check_fail "constraints: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command {}
  rename ::any_$command ::$command
}

# Timing setup
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
# OpenSTA passes no clock through a clock gate whose SE is held at 1, so in shift
# mode every register behind a gate reads as unclocked. CHECK_ENDPOINTS=0 leaves
# endpoints to sign-off's early run there.
if {![info exists ::env(CHECK_ENDPOINTS)] || $::env(CHECK_ENDPOINTS)} {
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -no_output_delay -loops -generated_clocks]
  if {!$clean} {
    check_fail "check_setup reports unconstrained or unclocked points (listed above)"
  }
} else {
  puts "check_place: endpoints are not judged in this mode"
}

# Placement legality
# Only a detailed placement is legal, so CHECK_LEGALITY=0 skips this on a global one.
if {![info exists ::env(CHECK_LEGALITY)] || $::env(CHECK_LEGALITY)} {
  if {[catch {check_placement -verbose} message]} {
    check_fail "check_placement: $message"
  }
} else {
  puts "check_place: placement legality is not judged on this database"
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    check_fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    check_fail "macro $name lies outside the core"
  }
}
set expected [expr {[info exists ::env(CHECK_MACROS)] ? $::env(CHECK_MACROS) : 20}]
if {[llength $macros] != $expected} {
  check_fail "[llength $macros] macros placed, $expected expected"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      check_fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_supplies] <= 10} {
        check_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  check_fail "[expr {$open_supplies - 10}] more supply pins are not connected"
}

# Grid reach
# M8 and M9 have no resistance in the platform, and the grid check needs one. Cells
# reach the rails only once they stand in rows, so this needs a legal placement too.
if {![info exists ::env(CHECK_LEGALITY)] || $::env(CHECK_LEGALITY)} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      check_fail "power grid $net: $message"
    }
  }
} else {
  puts "check_place: grid reach is not judged on this database"
}

if {$failures} {
  puts "check_place: FAIL ($failures)"
  exit 1
}
puts "check_place: PASS"
exit 0
