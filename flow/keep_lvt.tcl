# Sequential cells back to LVT after a repair step
# repair_timing's Vt swap was seen to move clock gates to SLVT in spite of the
# dont-use list (10 of 99 ICGs after the floorplan repair), and the Vt plan keeps
# every flop, latch and clock gate LVT. Each non-LVT one is swapped to its LVT twin,
# which has the same footprint, so no legalization is needed.
set lvt_block [ord::get_db_block]
set lvt_swapped 0
foreach inst [$lvt_block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(ICG|SDF|DFF|DHL|DLL)\S*_ASAP7_75t_(R|SL)$} $name]} {
    continue
  }
  regsub {_ASAP7_75t_(R|SL)$} $name {_ASAP7_75t_L} lvt_name
  set lvt_master [[ord::get_db] findMaster $lvt_name]
  if {$lvt_master eq "NULL" || $lvt_master eq ""} {
    puts "Keep LVT: no LVT twin for $name ([$inst getName])"
    exit 1
  }
  $inst swapMaster $lvt_master
  incr lvt_swapped
}
puts "Keep LVT: $lvt_swapped sequential cells swapped back to LVT"
