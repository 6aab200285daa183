# Hand-off views of the routed block, one corner or one mode a session
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set design $::env(DESIGN_NAME)
set out $::env(VIEWS_DIR)
set start [clock seconds]
file mkdir $out

# Libraries and database
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
log_cmd read_db $::env(VIEWS_DB)

# Every view is for functional use or for shift as signed off, so the SDC ties scan_en.
# The flow exports RPE_SCAN_EN_FREE, which would leave it free.
unset -nocomplain ::env(RPE_SCAN_EN_FREE)
set ::clock_tree_built 1

if {$mode ne ""} {
  # Flat SDC of one mode
  # The port budgets count from the register nearest the mean clock arrival, so the
  # sign-off SDC is read over the slow corner's extracted parasitics. In func this
  # picks the register that sign-off picks at SS.
  log_cmd read_spef $out/${design}_$corner.spef
  log_cmd read_sdc $::env(VIEWS_SDC)
  log_cmd write_sdc -no_timestamp $out/${design}_$mode.sdc

  # Chip-level clocks
  if {$mode eq "func"} {
    set period [get_property [get_clocks clk] period]
    set clocks [open $out/${design}_clocks.sdc w]
    puts $clocks "# $design clocks that the chip provides (ps)"
    puts $clocks "# The chip clock controller drives clk and its divide-by-two cfg_clk, with their"
    puts $clocks "# rising edges together. Both are written here on the $design ports. At the chip"
    puts $clocks "# level, the -source of cfg_clk is the controller output that drives clk."
    puts $clocks "create_clock -name clk -period [format %g $period] \[get_ports clk\]"
    puts $clocks "create_generated_clock -name cfg_clk -source \[get_ports clk\] -divide_by 2 \[get_ports cfg_clk\]"
    close $clocks
  }

  puts "views: $mode written in [expr {[clock seconds] - $start}] s"
  exit
}

# Constraints
log_cmd read_sdc $::env(VIEWS_SDC)

# Parasitics
# The kit's extraction rules hold a single model, so both corners get the same
# parasitics.
set spef $out/${design}_$corner.spef
switch $::env(VIEWS_PARASITICS) {
  extract {
    # Extraction passes over an unrouted net without a word and leaves it without
    # parasitics, so we refuse a database with any unrouted signal net.
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
      }
    }
    if {[llength $unrouted] > 0} {
      utl::error FLW 950 "[llength $unrouted] signal nets have no routing\
        ([join [lrange $unrouted 0 4] {, }]), so there is nothing to extract"
    }
    define_process_corner -ext_model_index 0 X
    log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
    log_cmd write_spef $spef
    log_cmd read_spef $spef
  }
  placement {
    utl::warn FLW 951 "Parasitics are estimated from placement, so these views are not for hand-off"
    source $::env(PLATFORM_DIR)/setRC.tcl
    log_cmd estimate_parasitics -placement -spef_file $spef
  }
  default {
    utl::error FLW 952 "VIEWS_PARASITICS is '$::env(VIEWS_PARASITICS)', not extract or placement"
  }
}

# Timing model
# The model leaves out the SDC's timing derates, so its port arcs at the slow corner
# come out 30 to 45 ps shorter than sign-off's internal figures (see views-check).
set lib $out/${design}_$corner.lib
log_cmd write_timing_model -library_name ${design}_$corner $lib

# write_timing_model gives VDD and VSS as plain inputs, which the chip would have to
# drive. They are made supply pins at the model's own voltage.
set file [open $lib]
set text [read $file]
close $file
set edits [regsub {\n( *nom_voltage *: *([0-9.]+);\n)} $text \
  "\n\\1  voltage_map (VDD, \\2);\n  voltage_map (VSS, 0.0);\n" text]
foreach {name type} {VDD primary_power VSS primary_ground} {
  incr edits [regsub "pin\\(\"$name\"\\) \\{\[^\{\}\]*\\}" $text \
    "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }" text]
}
if {$edits != 3} {
  utl::error FLW 953 "$lib has no nominal voltage or no single VDD and VSS pin to make supply pins"
}
set file [open $lib w]
puts -nonewline $file $text
close $file

# Netlists
# The plain netlist leaves out fill, tap and other physical-only cells, as the flow's
# 6_final.v does. The one with supply pins keeps every cell, for LVS.
if {$::env(VIEWS_COMMON)} {
  write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
  log_cmd write_verilog -include_pwr_gnd $out/${design}_pg.v

  # Abstract
  # The grid only makes M9 into supply pins, so the M8 straps are added to VDD and VSS
  # here, in this session's copy of the database.
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    $pin setPlacementStatus FIRM
  }
  set lef $out/$design.lef
  log_cmd write_abstract_lef -bloat_occupied_layers $lef

  # write_abstract_lef covers every occupied layer, the M8 and M9 straps too. The
  # chip routes over the block on M8 and M9, so those obstructions are dropped and the
  # straps stay as pins.
  set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set obstruction 0
  set skip 0
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set obstruction 1
    } elseif {$obstruction && $words eq "END"} {
      set obstruction 0
      set skip 0
    } elseif {$obstruction && [regexp {^LAYER (\S+) ;$} $words -> name]} {
      set skip [expr {[[[ord::get_db_tech] findLayer $name] getRoutingLevel] > $top_level}]
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
}

puts "views: $corner written in [expr {[clock seconds] - $start}] s"
