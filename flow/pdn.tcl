# Power grid: M1/M2 rails, M5 to the macro pins, M6 and M7 denser over the 256x128 array, M8 and M9 wide

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tie cells
# repair_tie_fanout puts each tie on its load pin. On the unused write data bits of
# the two high queue macros that is half over the macro and off the rows, where the
# tie's rails reach no strap and check_power_grid fails on both nets. The ties are
# handed back to the placer, which places them with the other cells.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# Array outline from the 256x128 macros
set array_left 1e9
set array_right -1e9
set array_top -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    set array_left [expr {min($array_left, [$box xMin] / double($dbu))}]
    set array_right [expr {max($array_right, [$box xMax] / double($dbu))}]
    set array_top [expr {max($array_top, [$box yMax] / double($dbu))}]
  }
}
if {$array_right < 0} {
  utl::error FLW 920 "No fakeram_256x128 placed"
}
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# One strap set over a span of the core, measured from the core edge
proc straps {layer width spacing pitch from to start} {
  set count [expr {int(floor(($to - $from) / $pitch))}]
  if {$count < 1} {
    return
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$from - $start + $pitch / 2.0 - $width - $spacing / 2.0}] -number_of_straps $count
}

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# Rails and macro straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 and M7: pitch 5.4 over the array, 10.8 elsewhere
straps M6 0.288 0.096 5.4 $core_bottom $array_top $core_bottom
straps M6 0.288 0.096 10.8 $array_top $core_top $core_bottom
straps M7 0.544 0.096 10.8 $core_left $array_left $core_left
straps M7 0.544 0.096 5.4 $array_left $array_right $core_left
straps M7 0.544 0.096 10.8 $array_right $core_right $core_left

# M8 and M9: 1.6 um every 10.8 um. M8 was 0.8 um above the macro row, and the queue
# macros under the index block then dropped 3.29% on VDD (run route-row).
straps M8 1.6 0.4 10.8 $core_bottom $core_top $core_bottom
straps M9 0.8 0.4 10.8 $core_left $array_left $core_left
straps M9 1.6 0.4 10.8 $array_left $array_right $core_left
straps M9 0.8 0.4 10.8 $array_right $core_right $core_left

# Vias
# M6 to M7 and M8 to M9 take a wider cut pitch than pdngen's arrays, which
# break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
  -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
