# Clock tree settings, ahead of clock_tree_synthesis

# Clock wires
# The platform estimates clock wires at 51 ohm/um, but clock nets are routed on M4 to
# M7, which have 12 to 20 ohm/um. The tree is sized and timed with M5 instead.
set_wire_rc -clock -layer M5

# Tree cells
# LVT, as for the flops. A single BUFx12 class keeps the stage delays alike over the
# tree. The dummy loads that balance leaf nets pass no clock on and may be of any flavor.
set_cts_config \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L

# Dummy loads
# The builder's dummy loads only even out leaf loads: 1,403 cells and 0.45 mW on run
# release-1.2c. Without them the register latencies at the tree step spread over
# 147.6 ps against 148.8 ps, and the tree drew 1.3 mW less on placement estimates
# (trial tree-g).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load]

# Macro clock pins
# The builder gives macros a tree of their own, which can clock them well ahead of the
# registers they talk to. Their pins are taken off the clock here and hung on the
# register tree in flow/cts_repair.tcl. Hook scripts run inside a procedure, so the
# list is global.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 930 "Macro [$inst getName] has no connected clk pin"
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off their clock nets"

# Clock gate clones
# A register placed far from the rest of its gated branch is reached through splitter
# buffers in series behind the builder's leaves. On the placed database of run
# release-1.2c, the seven stop_target registers of each capture stream lie about
# 150 um from the median of the other 163 registers of their context gate, and the
# tree step of trial tree-g clocked them up to 88 ps after their gate's mean through
# three splitter buffers; they set the gated registers' latency spread (147.6 ps) in
# the table of tree trials. Each group of registers more than 80 um from the median
# of its gate's registers gets a copy of the gate beside it, on the same clock,
# enable and test-enable nets, so the builder reaches it from the free tree as it
# reaches any gate. The copy computes the same gated clock, so each register keeps
# its clock and enable.
proc clone_far_gates {distance group_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clones 0
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set sinks {}
    foreach it [$gclk getITerms] {
      if {[$it isInputSignal]} {
        lassign [$it getAvgXY] ok x y
        lappend sinks [list $it $x $y]
      }
    }
    if {[llength $sinks] < 8} {
      continue
    }
    set xs [lsort -integer [lmap s $sinks {lindex $s 1}]]
    set ys [lsort -integer [lmap s $sinks {lindex $s 2}]]
    set mid [expr {[llength $sinks] / 2}]
    set mx [lindex $xs $mid]
    set my [lindex $ys $mid]
    set far {}
    foreach s $sinks {
      lassign $s it x y
      set d [expr {abs($x - $mx) + abs($y - $my)}]
      if {$d > $distance * $dbu} {
        lappend far [list $it $x $y $d]
      }
    }
    # Groups of far sinks, farthest first, each with the far sinks within group_span
    set far [lsort -integer -decreasing -index 3 $far]
    set index 0
    while {[llength $far] > 0} {
      lassign [lindex $far 0] seed sx sy
      set group {}
      set rest {}
      foreach f $far {
        lassign $f it x y
        if {abs($x - $sx) + abs($y - $sy) <= $group_span * $dbu} {
          lappend group $f
        } else {
          lappend rest $f
        }
      }
      set far $rest
      set name "[$inst getName]_far$index"
      incr index
      set clone [odb::dbInst_create $block $master $name]
      foreach term {CLK ENA SE} {
        set net [[$inst findITerm $term] getNet]
        if {$net ne "NULL"} {
          [$clone findITerm $term] connect $net
        }
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      [$clone findITerm GCLK] connect $net
      set cx 0
      set cy 0
      foreach f $group {
        lassign $f it x y
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
        $it disconnect
        $it connect $net
        incr moved
      }
      set n [llength $group]
      $clone setLocation [expr {$cx / $n}] [expr {$cy / $n}]
      $clone setPlacementStatus PLACED
      $clone setSourceType TIMING
      incr clones
      puts [format "Clock gate clone %s: %d registers at (%.1f, %.1f) um" $name $n \
        [expr {double($cx) / $n / $dbu}] [expr {double($cy) / $n / $dbu}]]
    }
  }
  puts "Clock gate clones: $clones, with $moved registers"
}
clone_far_gates 80 30

# Scan enable tree
source [file join [file dirname [info script]] scan_enable_tree.tcl]
