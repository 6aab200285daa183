# Scan flop swap on the floorplan database

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 910 "Port scan_en not found"
}
set scan_enable [$scan_enable_port getNet]

# Plain flops
# DFFHQx4 has Q and no scan twin, so a netlist that still holds one stops here.
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQx* $master_name]} {
    utl::error FLW 911 "[$inst getName] is a $master_name, which has no scan twin: add DFFHQx4* to DONT_USE_CELLS"
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive]} {
    lappend plain [list $inst $drive]
  }
}

# Swap
# The scan twin has two more pins, so swapMaster refuses it. The flop is
# rebuilt under its own name on the same nets, and SI stays open until the
# chains are stitched after global placement.
set swapped 0
foreach entry $plain {
  lassign $entry inst drive
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "SDFHx${drive}_ASAP7_75t_L is not loaded"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Flops left out
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend kept "[$inst getName] ([$master getName])"
  }
}
puts "Scan swap: $swapped flops now SDFH LVT, [llength $kept] sequential cells left without scan"
foreach line $kept {
  puts "  $line"
}

source [file join [file dirname [info script]] keep_lvt.tcl]
