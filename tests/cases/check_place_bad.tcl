# Placement check case: macros overlapping, outside the core and not fixed, and a cell off its supply
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign $macros first second third

# Overlap
$first setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
$first setPlacementStatus FIRM

# Outside the core, and only placed
set die [$block getDieArea]
$third setPlacementStatus PLACED
$third setLocation [$die xMin] [$die yMin]

# Supply
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm disconnect
      puts "case: [$inst getName] taken off its supply"
      break
    }
  }
  break
}

write_db $::env(CASE_DB)
