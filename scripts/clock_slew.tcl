# Clock-pin slew of a database at the typical corner, set up by CLOCK_SLEW_* variables

proc slew_error {message} {
  puts "clock_slew: error: $message"
  exit 2
}

foreach name {CLOCK_SLEW_DB FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    slew_error "$name is not set"
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set sdc_file [expr {[info exists ::env(CLOCK_SLEW_SDC)] ? $::env(CLOCK_SLEW_SDC) : "$root/constraints/rpe_top_func.sdc"}]
set spef_file [expr {[info exists ::env(CLOCK_SLEW_SPEF)] ? $::env(CLOCK_SLEW_SPEF) : ""}]
set nets_file [expr {[info exists ::env(CLOCK_SLEW_NETS)] ? $::env(CLOCK_SLEW_NETS) : ""}]
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60.0}]
set shown [expr {[info exists ::env(CLOCK_SLEW_SHOW)] ? $::env(CLOCK_SLEW_SHOW) : 20}]
if {![string is double -strict $limit] || $limit <= 0} {
  slew_error "CLOCK_SLEW_LIMIT '$limit' is not a time in ps"
}
set judged [expr {[info exists ::env(CLOCK_SLEW_CLASSES)] ? $::env(CLOCK_SLEW_CLASSES) : "register gate macro tree"}]
if {[llength $judged] == 0 || [llength [lsearch -all -inline -not -regexp $judged {^(register|gate|macro|tree)$}]] > 0} {
  slew_error "CLOCK_SLEW_CLASSES '$judged' is not a list of register, gate, macro and tree"
}
if {![string is integer -strict $shown] || $shown < 0} {
  slew_error "CLOCK_SLEW_SHOW '$shown' is not a count of pins"
}
foreach file [list $::env(CLOCK_SLEW_DB) $sdc_file $spef_file] {
  if {$file ne "" && ![file readable $file]} {
    slew_error "cannot read $file"
  }
}

# Typical corner views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      slew_error "[llength $found] typical libraries for $group $vt in $lib_dir"
    }
    lappend libraries {*}$found
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    slew_error "read_liberty $library: $message"
  }
}
if {[catch {read_db $::env(CLOCK_SLEW_DB)} message]} {
  slew_error "read_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  slew_error "no block in $::env(CLOCK_SLEW_DB)"
}
set dbu [$block getDbUnitsPerMicron]

# Constraints and parasitics
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  slew_error "read_sdc $sdc_file: $message"
}
if {[llength [all_clocks]] == 0} {
  slew_error "$sdc_file defines no clock"
}
set_propagated_clock [all_clocks]
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  slew_error "time unit is [sta::unit_scale time] s, not 1 ps"
}
if {$spef_file ne ""} {
  # Names in the SPEF use its own hierarchy divider.
  set divider /
  set handle [open $spef_file]
  while {[gets $handle line] >= 0 && ![string match "\*NAME_MAP*" $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $handle
  sta::set_path_divider $divider
  if {[catch {read_spef $spef_file} message]} {
    slew_error "read_spef $spef_file: $message"
  }
  sta::set_path_divider /
  set parasitics "SPEF [file tail $spef_file]"
} else {
  # Clock wires as the tree step sizes them (flow/cts.tcl), or CLOCK_SLEW_WIRE_RC
  # (resistance in kohm/um and capacitance in fF/um)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {[info exists ::env(CLOCK_SLEW_WIRE_RC)] && $::env(CLOCK_SLEW_WIRE_RC) ne ""} {
    lassign $::env(CLOCK_SLEW_WIRE_RC) resistance capacitance signal_resistance signal_capacitance
    if {$signal_resistance eq ""} {
      set signal_resistance $resistance
      set signal_capacitance $capacitance
    }
    foreach value [list $resistance $capacitance $signal_resistance $signal_capacitance] {
      if {![string is double -strict $value]} {
        slew_error "CLOCK_SLEW_WIRE_RC '$::env(CLOCK_SLEW_WIRE_RC)' is not a resistance and a capacitance"
      }
    }
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    set_wire_rc -signal -resistance $signal_resistance -capacitance $signal_capacitance
  } else {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "clock_slew: [file tail $::env(CLOCK_SLEW_DB)], typical corner, $parasitics, limit $limit ps"

# Clock network
# Buffers and inverters pass the clock on, as does the CLK pin of a clock gate.
# Every other pin a clock net reaches is a sink.
set classes {}
set drivers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      set pending [get_nets [[[sta::sta_to_db_port [$source port]] getNet] getName]]
    } else {
      set pending [get_nets -of_objects $source]
    }
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set output ""
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          set class tree
          set output [get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK"} {
          set class gate
          set output [get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[get_property $cell is_memory]} {
          set class macro
        } else {
          set class register
        }
        if {[dict exists $classes $pin]} {
          continue
        }
        dict set classes $pin $class
        if {$output ne ""} {
          dict set classes $output tree
          # CTS dummy loads drive nothing
          if {[[sta::sta_to_db_pin $output] getNet] ne "NULL"} {
            lappend pending [get_nets -of_objects $output]
            lappend drivers [get_full_name $output]
          }
        }
      }
    }
  }
}

# Register clock pins the walk did not reach are judged too.
foreach pin [all_registers -clock_pins] {
  if {![dict exists $classes $pin]} {
    set cell [get_cells -of_objects $pin]
    dict set classes $pin [expr {[get_property $cell is_memory] ? "macro" : "register"}]
  }
}

# Every clock net must be in the SPEF, since a net left out is timed without its wire.
if {$spef_file ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    dict set unannotated [string trim $line] 1
  }
  set missing [lmap driver $drivers {expr {[dict exists $unannotated $driver] ? $driver : [continue]}}]
  if {[llength $missing] > 0} {
    slew_error "[llength $missing] clock nets are not in $spef_file, such as the net of [lindex $missing 0]"
  }
}

# Slew at each pin
# Timing is updated in full first, and a pin left with no slew was not timed.
proc pin_center {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

worst_slack -max
set counts [dict create register 0 gate 0 macro 0 tree 0]
set rows {}
set unread {}
dict for {pin class} $classes {
  dict incr counts $class
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= 0.0} {
    lappend unread [get_full_name $pin]
  }
  lappend rows [list $slew $pin $class]
}
if {[dict get $counts register] == 0 || [dict get $counts tree] == 0} {
  slew_error "no register clock pins or no clock tree cells found"
}
if {[llength $unread] > 0} {
  slew_error "[llength $unread] clock pins have no slew, such as [lindex $unread 0]"
}
set rows [lsort -real -decreasing -index 0 $rows]

# Worst sink of each clock net, with the sinks' box and the driver's place, in um
if {$nets_file ne ""} {
  set sinks {}
  set net_objects {}
  foreach row $rows {
    lassign $row slew pin
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -of_objects $pin]
      dict lappend sinks [get_full_name $net] $row
      dict set net_objects [get_full_name $net] $net
    }
  }
  set handle [open $nets_file w]
  puts $handle [join {net driver master sinks worst_ps worst_pin x_min y_min x_max y_max driver_x driver_y} "\t"]
  dict for {net members} $sinks {
    set driver [get_pins -quiet -of_objects [dict get $net_objects $net] -filter "direction == output"]
    if {[llength $driver] == 1} {
      set driver_name [get_full_name $driver]
      set master [get_property [get_cells -of_objects $driver] ref_name]
      lassign [pin_center $driver] driver_x driver_y
    } else {
      set driver_name port
      set master port
      set box [[lindex [[lindex [[$block findNet $net] getBTerms] 0] getBPins] 0] getBBox]
      lassign [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]] driver_x driver_y
    }
    set xs {}
    set ys {}
    foreach member $members {
      lassign [pin_center [lindex $member 1]] x y
      lappend xs $x
      lappend ys $y
    }
    lassign [lindex [lsort -real -decreasing -index 0 $members] 0] worst pin
    puts $handle [join [list $net $driver_name $master [llength $members] [format %.2f $worst] [get_full_name $pin] \
      {*}[lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::max {*}$ys] $driver_x $driver_y] {format %.2f [expr {$value / $dbu}]}]] "\t"]
  }
  close $handle
}

# Worst pins, with the driver of the net and the distance to it
puts [format "  %8s  %-8s  %8s  %-60s  %s" "slew ps" class "dist um" pin driver]
set over 0
set worst_row {}
foreach row $rows {
  lassign $row slew pin class
  if {$class ni $judged} {
    continue
  }
  if {$worst_row eq ""} {
    set worst_row $row
  }
  if {$slew > $limit} {
    incr over
  }
}
if {$worst_row eq ""} {
  slew_error "no pin of the classes $judged"
}
foreach row [lrange $rows 0 [expr {max($shown, $over) - 1}]] {
  lassign $row slew pin class
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set driver_name port
  set distance ""
  if {[llength $driver] == 1} {
    set driver_name [get_full_name $driver]
    lassign [pin_center $pin] x y
    lassign [pin_center $driver] driver_x driver_y
    set distance [format "%.1f" [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
  }
  puts [format "  %8.1f  %-8s  %8s  %-60s  %s%s" $slew $class $distance [get_full_name $pin] $driver_name \
    [expr {$class ni $judged ? "" : $slew > $limit ? "  OVER" : ""}]]
}

lassign $worst_row worst worst_pin
set status [expr {$over > 0 ? "FAIL" : "PASS"}]
puts [format "clock_slew: %s, %d pins (%d register, %d gate, %d macro, %d tree), judged %s, worst %.1f ps at %s, %d over %.1f ps" \
  $status [llength $rows] [dict get $counts register] [dict get $counts gate] [dict get $counts macro] \
  [dict get $counts tree] [join $judged ", "] $worst [get_full_name $worst_pin] $over $limit]
exit [expr {$over > 0 ? 1 : 0}]
