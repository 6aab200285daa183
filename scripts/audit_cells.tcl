# Cell list and Vt audit of a database or a gate netlist, set up by AUDIT_* variables

set slvt_limit 32

proc audit_error {message} {
  puts "audit_cells: error: $message"
  exit 2
}

proc read_cell_list {path} {
  if {![file readable $path]} {
    audit_error "cannot read $path"
  }
  set stream [open $path]
  set cells [dict create]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regexp {^(\S+)\s*(.*)$} $line -> name rest
    dict set cells $name $rest
  }
  close $stream
  return $cells
}

foreach name {AUDIT_INPUT AUDIT_APPROVED AUDIT_REMOVED AUDIT_MACROS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    audit_error "$name is not set"
  }
}
set input $::env(AUDIT_INPUT)
set macro_names $::env(AUDIT_MACROS)
set report_file [expr {[info exists ::env(AUDIT_REPORT)] ? $::env(AUDIT_REPORT) : ""}]

# Approved and removed cells
set approved [read_cell_list $::env(AUDIT_APPROVED)]
if {[dict size $approved] < 100} {
  audit_error "$::env(AUDIT_APPROVED) holds only [dict size $approved] cells"
}
set removed [read_cell_list $::env(AUDIT_REMOVED)]
if {[dict size $removed] == 0} {
  audit_error "$::env(AUDIT_REMOVED) holds no cells"
}

# The list script names the AOI/OAI rule by each cell's input count, so those
# reasons are folded into one rule from the smallest count up.
set by_rule [dict create]
set fewest_inputs ""
foreach name [dict keys $removed] {
  if {[dict exists $approved $name]} {
    audit_error "$name is both approved and removed"
  }
  set reasons [dict get $removed $name]
  if {$reasons eq ""} {
    audit_error "$name has no reason in $::env(AUDIT_REMOVED)"
  }
  foreach reason [split $reasons ";"] {
    set reason [string trim $reason]
    if {[regexp {^(.*) with ([0-9]+) inputs$} $reason -> rule inputs]} {
      set reason "$rule with many inputs"
      if {$fewest_inputs eq "" || $inputs < $fewest_inputs} {
        set fewest_inputs $inputs
      }
    }
    dict incr by_rule $reason
  }
}

# Design
if {![file readable $input]} {
  audit_error "cannot read $input"
}
switch -- [file extension $input] {
  .odb {
    read_db $input
  }
  .v {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL SRAM} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_names {
      read_lef $platform/lef/$macro.lef
    }
    read_verilog $input
    set top [expr {[info exists ::env(AUDIT_TOP)] ? $::env(AUDIT_TOP) : "rpe_top"}]
    link_design $top
  }
  default {
    audit_error "unknown input type $input"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  audit_error "no block in $input"
}

# Instances by class and Vt
# Clock tree cells are found by their clock nets in a database and by the names
# the clock tree tools give them in a netlist, which has no net types. Hold cells
# are known only by name. Inverters outside the clock tree count as logic.
set vts {LVT RVT SLVT SRAM}
set classes {flops latches "clock gates" "clock tree buffers and inverters" "hold delay cells" \
  "repair and other buffers" "logic, inverters included" ties}
set physical_classes {macros "taps and row ends" "fill and decap"}
set by_class [dict create]
foreach class [concat $classes $physical_classes] {
  dict set by_class $class total 0
  foreach vt $vts {
    dict set by_class $class $vt 0
  }
}
set by_vt [dict create LVT 0 RVT 0 SLVT 0 SRAM 0]
set by_unit [dict create]
set counted 0
set physical 0
set macros 0
set off_list 0
set unapproved [dict create]

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set vt ""
  if {[regexp {_ASAP7_75t_(SL|SRAM|L|R)$} $master_name -> suffix]} {
    set vt [dict get {L LVT R RVT SL SLVT SRAM SRAM} $suffix]
  }

  # Fill, decap and tap cells are left out of the list and of the Vt count
  if {$type in {CORE_SPACER CORE_WELLTAP} && $vt ne "" \
      && [regexp {^(DECAP|FILLER|TAPCELL)} $master_name -> kind]} {
    set class [expr {$kind eq "TAPCELL" ? "taps and row ends" : "fill and decap"}]
    dict set by_class $class total [expr {[dict get $by_class $class total] + 1}]
    incr physical
    continue
  }
  incr counted

  if {[$master isBlock]} {
    dict set by_class macros total [expr {[dict get $by_class macros total] + 1}]
    incr macros
    if {$master_name ni $macro_names} {
      dict lappend unapproved $master_name $name
      incr off_list
    }
    continue
  }

  if {![dict exists $approved $master_name] || $vt eq ""} {
    dict lappend unapproved $master_name $name
    incr off_list
  }
  if {$vt ne ""} {
    dict incr by_vt $vt
  }

  if {$type in {CORE_TIEHIGH CORE_TIELOW} || [regexp {^TIE} $master_name]} {
    set class ties
  } elseif {[regexp {^(ASYNC_DFF|DFF|SDF)} $master_name]} {
    set class flops
  } elseif {[regexp {^(DHL|DLL)} $master_name]} {
    set class latches
  } elseif {[regexp {^ICG} $master_name]} {
    set class "clock gates"
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
    set clock [regexp {^(clkbuf|clkload|delaybuf)|/delaybuf_} $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      set class "clock tree buffers and inverters"
    } elseif {[regexp {^INV} $master_name]} {
      set class "logic, inverters included"
    } elseif {[regexp {(^|[^\\]/)hold[_0-9][A-Za-z0-9_]*$} $name]} {
      set class "hold delay cells"
    } else {
      set class "repair and other buffers"
    }
  } else {
    set class "logic, inverters included"
  }
  dict set by_class $class total [expr {[dict get $by_class $class total] + 1}]
  if {$vt ne ""} {
    dict set by_class $class $vt [expr {[dict get $by_class $class $vt] + 1}]
  }

  # Cells of synthesis by unit
  if {$class in {flops latches "clock gates" "logic, inverters included" ties} \
      && [regexp {^(u_[A-Za-z0-9_]+)/} $name -> unit]} {
    dict incr by_unit $unit
  }
}
if {$counted == 0} {
  audit_error "no instances in $input"
}

# Report
set lines {}
lappend lines "Cell audit of $input"
lappend lines [format "%-32s %8d" "instances audited" $counted]
lappend lines [format "%-32s %8d" "fill, decap and tap cells" $physical]
lappend lines [format "%-32s %8d" "macros" $macros]
dict for {vt count} $by_vt {
  lappend lines [format "%-32s %8d %6.2f%%" $vt $count [expr {100.0 * $count / $counted}]]
}
set slvt [dict get $by_vt SLVT]
lappend lines [format "%-32s %8d of %d, %.2f%%, limit %d%%" "SLVT share" \
  $slvt $counted [expr {100.0 * $slvt / $counted}] $slvt_limit]
lappend lines [format "%-32s %8d" "instances off the approved list" $off_list]

lappend lines [format "%-34s %8s %8s %8s %8s %8s" "Instances by class" LVT RVT SLVT SRAM total]
foreach class $classes {
  set row [list "  $class"]
  foreach vt $vts {
    lappend row [dict get $by_class $class $vt]
  }
  lappend row [dict get $by_class $class total]
  lappend lines [format "%-34s %8d %8d %8d %8d %8d" {*}$row]
}
foreach class $physical_classes {
  lappend lines [format "%-34s %8s %8s %8s %8s %8d" "  $class" - - - - [dict get $by_class $class total]]
}

lappend lines "Approved list $::env(AUDIT_APPROVED)"
lappend lines [format "  %-44s %6d" "cells in the kit" [expr {[dict size $approved] + [dict size $removed]}]]
foreach rule [dict keys $by_rule] {
  set label [string map [list "many inputs" "$fewest_inputs or more inputs"] $rule]
  lappend lines [format "  %-44s %6d" "removed for $label" [dict get $by_rule $rule]]
}
lappend lines [format "  %-44s %6d" "removed" [dict size $removed]]
lappend lines [format "  %-44s %6d" "approved" [dict size $approved]]

lappend lines "Cells of synthesis by unit"
foreach {unit count} [lsort -stride 2 -integer -index 1 -decreasing $by_unit] {
  lappend lines [format "  %-32s %8d" $unit $count]
}

# Verdict
# The limit is compared in whole numbers, so a share of exactly 32% passes.
set failed 0
if {100 * $slvt > $slvt_limit * $counted} {
  lappend lines [format "FAIL: SLVT is %.2f%% of instances, above %d%%" [expr {100.0 * $slvt / $counted}] $slvt_limit]
  set failed 1
}
dict for {name instances} $unapproved {
  if {[llength $instances] == 1} {
    lappend lines "FAIL: $name is not approved (1 instance, [lindex $instances 0])"
  } else {
    lappend lines "FAIL: $name is not approved ([llength $instances] instances, e.g. [lindex $instances 0])"
  }
  set failed 1
}
lappend lines [expr {$failed ? "AUDIT FAIL" : "AUDIT PASS"}]

set text [join $lines \n]
puts $text
if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  set stream [open $report_file w]
  puts $stream $text
  close $stream
}
exit $failed
