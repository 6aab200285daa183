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
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60.0}]
set shown [expr {[info exists ::env(CLOCK_SLEW_SHOW)] ? $::env(CLOCK_SLEW_SHOW) : 20}]
if {![string is double -strict $limit] || $limit <= 0} {
  slew_error "CLOCK_SLEW_LIMIT '$limit' is not a time in ps"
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
  # Clock wires as the tree step sizes them (flow/cts.tcl)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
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

# Worst pins, with the driver of the net and the distance to it
puts [format "  %8s  %-8s  %8s  %-60s  %s" "slew ps" class "dist um" pin driver]
set over 0
foreach row $rows {
  lassign $row slew pin class
  if {$slew > $limit} {
    incr over
  }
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
    [expr {$slew > $limit ? "  OVER" : ""}]]
}

lassign [lindex $rows 0] worst worst_pin
set status [expr {$over > 0 ? "FAIL" : "PASS"}]
puts [format "clock_slew: %s, %d pins (%d register, %d gate, %d macro, %d tree), worst %.1f ps at %s, %d over %.1f ps" \
  $status [llength $rows] [dict get $counts register] [dict get $counts gate] [dict get $counts macro] \
  [dict get $counts tree] $worst [get_full_name $worst_pin] $over $limit]
exit [expr {$over > 0 ? 1 : 0}]
