# Hold delay cells of a run by the step that put them in and by the endpoint they serve
# openroad -exit -no_init scripts/hold_cells.tcl, with HOLD_CELLS_RESULTS set to the
# flow's results folder

proc hold_error {message} {
  puts "hold_cells: error: $message"
  exit 2
}

if {![info exists ::env(HOLD_CELLS_RESULTS)]} {
  hold_error "HOLD_CELLS_RESULTS is not set"
}
set results $::env(HOLD_CELLS_RESULTS)

# Stage databases in flow order, with the step that writes each
set stages {
  1_synth.odb synthesis
  2_floorplan.odb "floorplan repair"
  3_place.odb "placement repair"
  4_cts.odb "tree step"
  5_1_grt.odb "global-route repair"
  5_route.odb "detailed routing"
  6_final.odb ECO
}

# Hold cells are known by name, as in scripts/audit_cells.tcl. A slash after a
# backslash is part of a flat name, so the builder's clkbuf_leaf_0_u_cap_packer\/
# u_staging\/hold_clk and its kin (51 clock buffers) are not taken for hold cells.
proc is_hold {inst} {
  expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]
    && [regexp {(^|[^\\]/)hold[_0-9][A-Za-z0-9_]*$} [$inst getName]]}
}

set first_step [dict create]
set step_counts [dict create]
set final_db ""
foreach {file step} $stages {
  set path [file join $results $file]
  if {![file readable $path]} {
    hold_error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    hold_error "read_db $path: $message"
  }
  set block [[$db getChip] getBlock]
  set count 0
  foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
      incr count
      if {![dict exists $first_step [$inst getName]]} {
        dict set first_step [$inst getName] $step
      }
    }
  }
  dict set step_counts $step $count
  if {$file eq "6_final.odb"} {
    set final_db $db
  } else {
    odb::dbDatabase_destroy $db
  }
}
set block [[$final_db getChip] getBlock]

# Endpoint class of each hold cell in the final database
# The walk goes forward through buffers and hold cells to the first other pin, and
# backward through them to the first driver. A macro input comes first, then a path
# that starts at an input port or ends at an output port, then a scan input.
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc endpoint_class {inst} {
  set class other
  set endpoint ""
  set data_load 0
  set pending [list [[$inst findITerm Y] getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set class port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin "[$load getName]/[[$iterm getMTerm] getName]"
      if {[[$load getMaster] isBlock]} {
        return [list macro $pin 1]
      }
      if {[is_buffer $load]} {
        lappend pending [[$load findITerm Y] getNet]
        continue
      }
      if {$endpoint eq ""} {
        set endpoint $pin
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {$class eq "other"} {
          set class scan
        }
      } else {
        set data_load 1
      }
    }
  }
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $endpoint $data_load]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $class $endpoint $data_load]
}

set table [dict create]
set endpoints [dict create]
set total 0
set scan_and_data 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $first_step $name]} {
    hold_error "hold cell $name of the final database is in no stage database"
  }
  lassign [endpoint_class $inst] class endpoint data_load
  if {$class eq "scan" && $data_load} {
    incr scan_and_data
  }
  set step [dict get $first_step $name]
  dict incr table "$step,$class"
  dict set endpoints $step $endpoint 1
  incr total
}

puts "hold_cells: $results"
puts [format "%-22s %8s %8s %8s %8s %8s %8s %9s" step "in stage" macro port scan other added endpoints]
foreach {file step} $stages {
  set row {}
  set added 0
  foreach class {macro port scan other} {
    set value [expr {[dict exists $table "$step,$class"] ? [dict get $table "$step,$class"] : 0}]
    lappend row $value
    incr added $value
  }
  set served [expr {[dict exists $endpoints $step] ? [dict size [dict get $endpoints $step]] : 0}]
  puts [format "%-22s %8d %8d %8d %8d %8d %8d %9d" $step [dict get $step_counts $step] {*}$row $added $served]
}
puts "hold_cells: $total hold delay cells in 6_final.odb"
puts "hold_cells: $scan_and_data of the scan cells also reach a data input"
