# Cell audit case: one logic cell of the final database swapped to its removed xp33 twin
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]

# Removed cells
set removed [dict create]
set stream [open $::env(CASE_REMOVED)]
while {[gets $stream line] >= 0} {
  if {[regexp {^([A-Za-z0-9_]+)\s} $line -> name]} {
    dict set removed $name 1
  }
}
close $stream
if {[dict size $removed] == 0} {
  utl::error FLW 995 "No removed cells in $::env(CASE_REMOVED)"
}

# First gate by name with a removed twin of the same size
# Inverters are passed over, because the first of them by name is a clock tree load.
set instances {}
foreach inst [$block getInsts] {
  lappend instances [list [$inst getName] $inst]
}
set chosen ""
foreach pair [lsort -index 0 $instances] {
  lassign $pair name inst
  set master [$inst getMaster]
  if {[regexp {^(INV|BUF|HB|CKINV)} [$master getName]]} continue
  if {![regexp {^(.*)x(p?[0-9]+(p[0-9]+)?f?)(_ASAP7_75t_\w+)$} [$master getName] -> base - - suffix]} continue
  set twin_name ${base}xp33$suffix
  if {$twin_name eq [$master getName] || ![dict exists $removed $twin_name]} continue
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} continue
  set chosen $inst
  break
}
if {$chosen eq ""} {
  utl::error FLW 996 "No instance has a removed xp33 twin of its size"
}

# Swap
set old_name [[$chosen getMaster] getName]
if {![$chosen swapMaster $twin] || [[$chosen getMaster] getName] ne $twin_name} {
  utl::error FLW 997 "[$chosen getName] could not be swapped to $twin_name"
}
write_db $::env(CASE_DB)

set stream [open $::env(CASE_SWAP) w]
puts $stream "[$chosen getName] $twin_name"
close $stream
puts "case: [$chosen getName] swapped from $old_name to $twin_name"
