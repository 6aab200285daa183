# Flavor swaps of the timing ECO, applied to the routed database in a bare session

# flow/eco.tcl decides the swaps with the timer and parasitics loaded. There, a swap
# marks its nets for the global router, which crashes unless an incremental session
# is open, and that session then takes the wires off the marked nets (158 nets were
# left open on run route-row). So flow/eco.tcl writes no database. This session,
# which loads no timer and no router state, reads the swaps and applies them, and
# fails if any net of a swapped cell lost its wire.
foreach name {ECO_APPLY_DB ECO_APPLY_SWAPS ECO_APPLY_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_apply: $name is not set"
    exit 1
  }
}
read_db $::env(ECO_APPLY_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set wired {}
set swaps 0
set file [open $::env(ECO_APPLY_SWAPS)]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts stderr "eco_apply: no instance $name"
    exit 1
  }
  if {[[$inst getMaster] getName] ne $from} {
    puts stderr "eco_apply: $name is [[$inst getMaster] getName], not $from"
    exit 1
  }
  set master [$db findMaster $to]
  if {$master eq "NULL"} {
    puts stderr "eco_apply: no master $to"
    exit 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend wired $net
    }
  }
  $inst swapMaster $master
  incr swaps
}
close $file

foreach net $wired {
  if {[$net getWire] eq "NULL"} {
    puts stderr "eco_apply: net [$net getName] lost its wire"
    exit 1
  }
}
write_db $::env(ECO_APPLY_OUT)
puts "eco_apply: $swaps swaps applied, [llength $wired] nets keep their wires"
