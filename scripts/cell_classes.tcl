# Instance classes and areas of a database, set up by CELL_CLASSES_* variables
# openroad -exit -no_init scripts/cell_classes.tcl, with CELL_CLASSES_DB naming the
# database and CELL_CLASSES_TSV the table to write

proc class_error {message} {
  puts "cell_classes: error: $message"
  exit 2
}

foreach name {CELL_CLASSES_DB CELL_CLASSES_TSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    class_error "$name is not set"
  }
}
set input $::env(CELL_CLASSES_DB)
set output $::env(CELL_CLASSES_TSV)
if {![file readable $input]} {
  class_error "cannot read $input"
}
if {[catch {read_db $input} message]} {
  class_error "read_db $input: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  class_error "no block in $input"
}
set dbu [$block getDbUnitsPerMicron]

# Cell kinds by master name
# Hold cells are known by name, as in scripts/hold_cells.tcl.
proc is_buffer {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

proc is_hold {inst} {
  expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]
    && [regexp {(^|[^\\]/)hold[_0-9][A-Za-z0-9_]*$} [$inst getName]]}
}

proc clock_pin {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {$pin eq "clk"}]
  }
  expr {$pin eq "CLK" && [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Clock roots
# Each clock pin of a register, latch, gate or macro is traced back through
# buffers, inverters and gates to the net it starts from, mostly a port.
set roots [dict create]
set traced [dict create]
foreach net [$block getNets] {
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [clock_pin $iterm]} {
      set clocked 1
      break
    }
  }
  if {!$clocked} {
    continue
  }
  while {![dict exists $traced [$net getName]]} {
    dict set traced [$net getName] 1
    set driver [$net getFirstOutput]
    if {[llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
      dict set roots [$net getName] $net
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_buffer $master]} {
      set next [[$inst findITerm A] getNet]
    } elseif {[string match ICG* [$master getName]]} {
      set next [[$inst findITerm CLK] getNet]
    } else {
      dict set roots [$net getName] $net
      break
    }
    if {$next eq "NULL"} {
      dict set roots [$net getName] $net
      break
    }
    set net $next
  }
}
if {[dict size $roots] == 0} {
  class_error "no clock pin of $input is connected"
}

# Clock nets
# Forward from the roots through buffers, inverters and the gated side of clock
# gates. A tree cell with nothing on its output is a dummy load.
set clock_nets [dict create]
set pending [dict values $roots]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_buffer $master]
        || ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
}

proc sink_count {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Classes
# Connectivity decides the tree cells, so the leaf buffers of the u_staging
# hold_clk tree, whose names end in /hold_clk, are clock buffers here although
# the hold-cell name rule matches them. Inverters and buffers that synthesis
# named (_123_) are logic, as in scripts/audit_cells.tcl.
set classes {"clock buffer" "dummy load" "clock gate" flop latch "hold cell" "repair buffer" \
  macro physical logic}
set counts [dict create]
foreach class $classes {
  dict set counts $class 0
}
set physical_kinds [dict create tap 0 fill 0 decap 0 tie 0]
set unclassed {}
set hold_named_clock 0
set rows {}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set class ""

  if {[$master isBlock]} {
    set class macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} $cell -> kind]} {
    set class physical
    set kind [dict get {TAPCELL tap FILLER fill DECAP decap TIEHI tie TIELO tie} $kind]
    dict incr physical_kinds $kind
  } elseif {[string match ICG* $cell]} {
    set class "clock gate"
  } elseif {[regexp {^(DFF|SDF)} $cell]} {
    set class flop
  } elseif {[regexp {^(DHL|DLL)} $cell]} {
    set class latch
  } elseif {[is_buffer $master]} {
    set pin [$inst findITerm A]
    set on_clock [expr {$pin ne "NULL" && [$pin getNet] ne "NULL"
      && [dict exists $clock_nets [[$pin getNet] getName]]}]
    if {$on_clock} {
      set class [expr {[sink_count [output_net $inst]] == 0 ? "dummy load" : "clock buffer"}]
      if {[is_hold $inst]} {
        incr hold_named_clock
      }
    } elseif {[regexp {^(clkbuf|clkload|delaybuf)} [regsub {^.*/} $name {}]]} {
      lappend unclassed "$name ($cell): clock tree name, but its input is on no clock net"
    } elseif {[is_hold $inst]} {
      set class "hold cell"
    } elseif {[regexp {(^|/)_[0-9]+_$} $name]} {
      set class logic
    } else {
      set class "repair buffer"
    }
  } elseif {$type eq "CORE" && [output_net $inst] ne "NULL" && [llength [input_nets $inst]] > 0} {
    set class logic
  } else {
    lappend unclassed "$name ($cell, $type): no class fits"
  }

  if {$class ne ""} {
    dict incr counts $class
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    lappend rows [format "%s\t%s\t%s\t%.6f" $name $cell $class $area]
  }
}

if {[llength $unclassed] > 0} {
  foreach line [lrange $unclassed 0 19] {
    puts "cell_classes: cannot class $line"
  }
  class_error "instances without a class in $input: [llength $unclassed]"
}

set stream [open $output w]
puts $stream "instance\tcell\tclass\tarea_um2"
puts $stream [join $rows "\n"]
close $stream

puts "cell_classes: $input"
puts [format "  %-14s %8s" class instances]
foreach class $classes {
  puts [format "  %-14s %8d" $class [dict get $counts $class]]
}
puts [format "  %-14s %8d" total [llength $rows]]
puts [format "cell_classes: physical holds %d taps, %d fill, %d decap and %d tie cells" \
  {*}[dict values $physical_kinds]]
puts "cell_classes: $hold_named_clock clock buffers match the hold-cell name rule"
puts "cell_classes: [dict size $roots] clock roots, [dict size $clock_nets] clock nets"
puts "cell_classes: wrote $output"
