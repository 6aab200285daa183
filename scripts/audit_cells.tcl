# Cell list and Vt audit of a database or a gate netlist, set up by AUDIT_* variables

set slvt_limit 0.32

proc audit_error {message} {
  puts "audit_cells: error: $message"
  exit 2
}

foreach name {AUDIT_INPUT AUDIT_APPROVED AUDIT_MACROS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    audit_error "$name is not set"
  }
}
set input $::env(AUDIT_INPUT)
set macro_names $::env(AUDIT_MACROS)
set report_file [expr {[info exists ::env(AUDIT_REPORT)] ? $::env(AUDIT_REPORT) : ""}]

# Approved list
if {![file readable $::env(AUDIT_APPROVED)]} {
  audit_error "cannot read $::env(AUDIT_APPROVED)"
}
set stream [open $::env(AUDIT_APPROVED)]
set approved [dict create]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  dict set approved $line 1
}
close $stream
if {[dict size $approved] < 100} {
  audit_error "$::env(AUDIT_APPROVED) holds only [dict size $approved] cells"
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
set counted 0
set physical 0
set macros 0
set by_vt [dict create LVT 0 RVT 0 SLVT 0 SRAM 0]
set unapproved [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]

  # Fill, decap and tap cells are not counted for Vt
  if {$type in {CORE_SPACER CORE_WELLTAP} && [regexp {^(DECAP|FILLER|TAPCELL)\w*_ASAP7_75t_(L|R|SL|SRAM)$} $name]} {
    incr physical
    continue
  }
  incr counted

  if {[$master isBlock]} {
    incr macros
    if {$name ni $macro_names} {
      dict lappend unapproved $name [$inst getName]
    }
    continue
  }

  if {![dict exists $approved $name]} {
    dict lappend unapproved $name [$inst getName]
  }
  if {[regexp {_ASAP7_75t_(SL|SRAM|L|R)$} $name -> suffix]} {
    dict incr by_vt [dict get {L LVT R RVT SL SLVT SRAM SRAM} $suffix]
  } else {
    dict lappend unapproved $name [$inst getName]
  }
}
if {$counted == 0} {
  audit_error "no instances in $input"
}

# Instances by class and by unit
# The flow names what it adds (clkbuf, clkload, hold, place, wire, input, output and
# the like), so cells under a u_ prefix are those of synthesis, counted by unit.
set by_class [dict create]
set by_unit [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set class macros
  } elseif {[regexp {^(TAPCELL)} $master_name]} {
    set class "taps and row ends"
  } elseif {[regexp {^(FILLER|DECAP)} $master_name]} {
    set class "fill and decap"
  } elseif {[regexp {^(clkbuf|clkload|clknet)} $name]} {
    set class "clock tree"
  } elseif {[regexp {^hold} $name]} {
    set class "hold cells"
  } elseif {[regexp {^TIE} $master_name]} {
    set class ties
  } elseif {[regexp {^(SDF|DFF)} $master_name]} {
    set class flops
  } elseif {[regexp {^(DHL|DLL)} $master_name]} {
    set class latches
  } elseif {[regexp {^ICG} $master_name]} {
    set class "clock gates"
  } elseif {![regexp {^u_} $name]} {
    set class "port and repair buffers"
  } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
    set class "buffers and inverters from synthesis"
  } else {
    set class "other logic"
  }
  dict incr by_class $class
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
    dict incr by_unit $unit
  }
}

# Verdict
set lines {}
set failed 0
lappend lines "Cell audit of $input"
lappend lines [format "%-28s %8d" "instances audited" $counted]
lappend lines [format "%-28s %8d" "fill, decap and tap cells" $physical]
lappend lines [format "%-28s %8d" "macros" $macros]
dict for {vt count} $by_vt {
  lappend lines [format "%-28s %8d %6.2f%%" $vt $count [expr {100.0 * $count / $counted}]]
}
lappend lines "Instances by class"
foreach class {flops latches "clock gates" "other logic" "buffers and inverters from synthesis" \
    "port and repair buffers" "hold cells" "clock tree" ties macros "taps and row ends" "fill and decap"} {
  lappend lines [format "  %-38s %8d" $class [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : 0}]]
}
lappend lines "Cells of synthesis by unit"
foreach {unit count} [lsort -stride 2 -integer -index 1 -decreasing $by_unit] {
  lappend lines [format "  %-38s %8d" $unit $count]
}
set slvt_share [expr {double([dict get $by_vt SLVT]) / $counted}]
if {$slvt_share > $slvt_limit} {
  lappend lines [format "FAIL: SLVT is %.2f%% of instances, above %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
  set failed 1
}
dict for {name instances} $unapproved {
  lappend lines [format "FAIL: %s is not approved (%d instances, e.g. %s)" $name [llength $instances] [lindex $instances 0]]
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
