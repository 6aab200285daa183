# Integration figures of the routed block, one corner a session

set corner $::env(INTEGRATION_CORNER)
set libraries [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]
set start [clock seconds]

# Libraries and database
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $::env(INTEGRATION_DB)
set block [ord::get_db_block]
if {[[ord::get_db] hasHierarchy]} {
  error "integration: $::env(INTEGRATION_DB) keeps its hierarchy, which sign-off's parasitics do not name"
}

# The tree builder escapes the slashes in the names it makes under kept modules,
# and sign-off's SPEF names them with plain slashes. The names are made plain in
# this session's copy only.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# Constraints
# Sign-off writes its SDC in ns and fF, and times with on-chip variation and the
# recovery, removal and clock gating checks on, none of which write_sdc records.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(INTEGRATION_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Parasitics
# Sign-off's SPEF separates hierarchy with '|', which the reader must be told.
set spef $::env(INTEGRATION_SPEF)
set divider /
set handle [open $spef]
while {[gets $handle line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $handle
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# A net that the SPEF does not name is left without parasitics, with a warning only.
# Drivers of nets without a load have none either, so only nets that connect two or
# more pins are counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]} {
  error "integration: cannot read report_parasitic_annotation"
}
set bare {}
foreach line [split $annotation \n] {
  dict set bare [string map {\\ {}} [string trim $line]] 1
}
set unannotated 0
foreach net [$block getNets] {
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2 || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin $pins {
    if {[dict exists $bare [string map {\\ {}} [$pin getName]]]} {
      incr unannotated
      break
    }
  }
}

set out [open $::env(INTEGRATION_RECORDS) w]
proc record {args} {
  puts $::out [join $args \t]
}
proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

record corner $corner
record database $::env(INTEGRATION_DB)
record sdc $::env(INTEGRATION_SDC)
record spef $spef
record unannotated $drivers $unannotated

# Worst slack of the whole corner
record wns setup [ps [sta::worst_slack_cmd max]]
record wns hold [ps [sta::worst_slack_cmd min]]

# Worst path
# Records the slack and both ends, or 'none' when no path is constrained.
proc worst_path {label side args} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    record {*}$label none
    return
  }
  set path [lindex $paths 0]
  record {*}$label [ps [$path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

# Between the clocks
# Paths start at registers only, because a port's budget moves with the clock it is
# given on.
set checks [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]
foreach {from to} {clk cfg_clk cfg_clk clk} {
  set launching [all_registers -clock $from -clock_pins]
  foreach {check side} $checks {
    worst_path [list crossing $from $to $check] $side -from $launching -to [get_clocks $to]
  }
}

# Ports by interface
# Setup is read at the slow corner and hold at the fast one.
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set side [expr {$corner eq "SS" ? "max" : "min"}]
foreach interface {cap pb m_axi nvme s_axil} {
  set inputs [get_ports -quiet -filter "direction == input" ${interface}_*]
  set outputs [get_ports -quiet -filter "direction == output" ${interface}_*]
  record ports $interface [llength $inputs] [llength $outputs]
  if {[llength $inputs] > 0} {
    worst_path [list port $interface input $check] $side -from $inputs
  }
  if {[llength $outputs] > 0} {
    worst_path [list port $interface output $check] $side -to $outputs
  }
}

# Pins and lockup latches
# Both come from the database alone, so the slow session writes them.
if {$corner eq "SS"} {
  set die [$block getDieArea]
  record die [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  set terms 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr terms
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        record pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  record terms $terms
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DLL* $master] || [string match DHL* $master]} {
      record latch [$inst getName] $master
    }
  }
}

record end
close $out
puts "integration: $corner records written in [expr {[clock seconds] - $start}] s"
