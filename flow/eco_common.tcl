# Extraction of the routed database and the slew report for the ECO sessions
# (flow/eco.tcl, flow/eco_slew.tcl)

# Routed parasitics
# extract_parasitics drops the detailed router's patches from the database it runs on.
# Run route-row extracted the database that the final report then wrote, and lost
# every patch (minimum-area and corner-spacing markers, M2 wires missing from the GDS).
# So the database is written to a copy, a session of its own extracts the copy
# (flow/eco_extract.tcl), and this session reads only the SPEF. The kit has one set
# of extraction rules, so every corner reads the same SPEF.
set ::eco_dir [file dirname [file normalize [info script]]]
proc eco_extract {name} {
  set copy [file join $::env(RESULTS_DIR) $name.odb]
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  set log [file join $::env(LOG_DIR) $name.log]
  file delete -force $spef
  write_db $copy
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set ::env(ECO_EXTRACT_DB) $copy
  set ::env(ECO_EXTRACT_SPEF) $spef
  if {[catch {exec $openroad -exit -no_init -threads $::env(NUM_CORES) \
      [file join $::eco_dir eco_extract.tcl] >& $log} message]} {
    utl::error FLW 940 "Extraction of $copy failed (see $log): $message"
  }
  file delete -force $copy
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}


# Pins over the slew limit at one corner, as report_check_types lists them; the
# report is kept in the results folder under the name given
proc eco_slew_violators_at {corner report_name} {
  set report [file join $::env(RESULTS_DIR) $report_name]
  report_check_types -max_slew -violators -corner $corner > $report
  set handle [open $report]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $handle
  return $pins
}
