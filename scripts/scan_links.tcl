# Scan links of rpe_top by what the clocks of their two flops share, set up by SCAN_LINKS_* variables
# openroad -exit -no_init scripts/scan_links.tcl, with SCAN_LINKS_DB naming a tree-step
# database, SCAN_LINKS_CHAINS its scan_chains.txt and SCAN_LINKS_FINAL the final database

proc links_error {message} {
  puts "scan_links: error: $message"
  exit 2
}

foreach name {SCAN_LINKS_DB SCAN_LINKS_CHAINS SCAN_LINKS_FINAL FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    links_error "$name is not set"
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set sdc_file [expr {[info exists ::env(SCAN_LINKS_SDC)] ? $::env(SCAN_LINKS_SDC) : "$root/constraints/rpe_top_func.sdc"}]
foreach file [list $::env(SCAN_LINKS_DB) $::env(SCAN_LINKS_CHAINS) $::env(SCAN_LINKS_FINAL) $sdc_file] {
  if {![file readable $file]} {
    links_error "cannot read $file"
  }
}

# Slow and fast corners, as the flow reads them
set platform $::env(FLOW_HOME)/platforms/asap7
set stamps {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach {group stamp} $stamps {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_$stamp
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    lappend libraries $platform/lib/NLDM/$macro.lib
  }
  foreach library $libraries {
    if {![file readable $library]} {
      links_error "cannot read $library"
    }
    if {[catch {read_liberty -corner $corner $library} message]} {
      links_error "read_liberty $library: $message"
    }
  }
}

if {[catch {read_db $::env(SCAN_LINKS_DB)} message]} {
  links_error "read_db $::env(SCAN_LINKS_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  links_error "no block in $::env(SCAN_LINKS_DB)"
}

# Timing as the tree step sees it before repair
# The flow leaves scan_en free (RPE_SCAN_EN_FREE), so the shift paths into SI are
# timed. With scan_en held at 0 the SDC would disable them.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::env(RPE_SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Chains
set stream [open $::env(SCAN_LINKS_CHAINS)]
set chains [dict create]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  # The instance name keeps its backslashes, so the line is split as text, not as a list.
  if {![regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> chain position name domain]} {
    links_error "$::env(SCAN_LINKS_CHAINS):$number: cannot read '$line'"
  }
  set expected [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
  if {$position != $expected} {
    links_error "$::env(SCAN_LINKS_CHAINS):$number: position $position of chain $chain, expected $expected"
  }
  if {[$block findInst $name] eq "NULL"} {
    links_error "$::env(SCAN_LINKS_CHAINS):$number: no instance $name in $::env(SCAN_LINKS_DB)"
  }
  dict lappend chains $chain [list $name $domain]
}
close $stream
if {[dict size $chains] == 0} {
  links_error "no chains in $::env(SCAN_LINKS_CHAINS)"
}

# Clock tree position of a flop
# The leaf is the net on its CLK pin. Above it, buffers and inverters lead to the
# first clock gate, if any, and on to the port.
proc tree_position {block name} {
  set leaf [[[$block findInst $name] findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    links_error "$name has no clock net"
  }
  set gate ""
  set net $leaf
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [$leaf getName] $gate [[lindex $bterms 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} {
      break
    }
  }
  links_error "the clock of $name leads to no port"
}

proc link_class {block from to} {
  lassign [tree_position $block $from] from_leaf from_gate from_port
  lassign [tree_position $block $to] to_leaf to_gate to_port
  if {$from_port ne $to_port} {
    return "other clock"
  }
  if {$from_leaf eq $to_leaf} {
    return "same leaf"
  }
  if {$from_gate ne "" && $from_gate eq $to_gate} {
    return "same gated tree"
  }
  if {$from_gate eq "" && $to_gate eq ""} {
    return "free tree, other leaf"
  }
  return "other tree"
}

# Cells on a link
# Back from the SI pin of the next flop through buffers, inverters and a lockup
# latch to the QN pin of the flop before. Hold cells are known by name, as in
# scripts/hold_cells.tcl.
proc link_cells {block label from to} {
  set net [[[$block findInst $to] findITerm SI] getNet]
  set hold 0
  set latch 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] eq $from && [[$driver getMTerm] getName] eq "QN"} {
      return [list $hold $latch]
    }
    if {[regexp {^(BUF|HB)} $master] && [regexp {(^|[^\\]/)hold[_0-9][A-Za-z0-9_]*$} [$inst getName]]} {
      incr hold
    }
    if {[regexp {^(DLL|DHL)} $master]} {
      incr latch
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  links_error "SI of $to in $label does not lead back to QN of $from"
}

# Final database, for the hold cells on each link
set final_db [odb::dbDatabase_create]
if {[catch {odb::read_db $final_db $::env(SCAN_LINKS_FINAL)} message]} {
  links_error "read_db $::env(SCAN_LINKS_FINAL): $message"
}
set final_block [[$final_db getChip] getBlock]

# Links
# The tree database must be the one before repair, so a hold cell on a link there
# stops the script rather than skew the slack.
set links {}
dict for {chain members} $chains {
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    lassign [lindex $members $index] from from_domain
    lassign [lindex $members [expr {$index + 1}]] to to_domain
    set class [link_class $block $from $to]
    if {($class eq "other clock") != ($from_domain ne $to_domain)} {
      links_error "chain $chain, $from to $to: the chain file's domains $from_domain and $to_domain disagree with the tree"
    }
    lassign [link_cells $block $::env(SCAN_LINKS_DB) $from $to] tree_hold latches
    if {$tree_hold != 0} {
      links_error "chain $chain, $to: $tree_hold hold cells on the link in $::env(SCAN_LINKS_DB), which is before repair"
    }
    if {$latches != ($class eq "other clock")} {
      links_error "chain $chain, $from to $to: $latches lockup latches on a link of class $class"
    }
    lassign [link_cells $final_block $::env(SCAN_LINKS_FINAL) $from $to] hold
    lappend links [list $chain $from $to $class $hold [link_class $final_block $from $to]]
  }
}

# Hold slack at SI, fast corner
# The timer names pins without the backslashes of the database, so links are
# matched to paths by the timer's own name.
set pins {}
set pin_names {}
foreach link $links {
  set pin [get_pins -quiet "[lindex $link 2]/SI"]
  if {[llength $pin] != 1} {
    links_error "no timing pin [lindex $link 2]/SI"
  }
  lappend pins $pin
  lappend pin_names [get_full_name $pin]
}
set slack [dict create]
foreach path [find_timing_paths -path_delay min -to $pins -scenes fast \
    -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1] {
  dict set slack [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

# Table by class
set classes {"same leaf" "same gated tree" "other tree" "free tree, other leaf" "other clock"}
set rows [dict create]
set by_chain [dict create]
set untimed {}
set moved 0
foreach link $links name $pin_names {
  lassign $link chain from to class hold final_class
  dict incr rows "$class,links"
  dict incr rows "$class,hold" $hold
  if {$hold > 0} {
    dict incr rows "$class,with hold"
  }
  dict incr by_chain "$chain,$class"
  if {$final_class ne $class} {
    incr moved
  }
  if {![dict exists $slack $name]} {
    lappend untimed $name
    continue
  }
  dict lappend rows "$class,slack" [dict get $slack $name]
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}
}

proc value {rows key} {
  expr {[dict exists $rows $key] ? [dict get $rows $key] : 0}
}

puts "scan_links: $::env(SCAN_LINKS_DB), hold cells from $::env(SCAN_LINKS_FINAL)"
puts [format "  %-22s %6s  %9s %9s %9s  %10s %10s" class links "min (ps)" "median" negative "hold cells" "links with"]
set total 0
foreach class $classes {
  set count [value $rows "$class,links"]
  incr total $count
  set values [expr {[dict exists $rows "$class,slack"] ? [dict get $rows "$class,slack"] : {}}]
  if {[llength $values] > 0} {
    set low [format %.1f [tcl::mathfunc::min {*}$values]]
    set middle [format %.1f [median $values]]
    set negative 0
    foreach value $values {
      if {$value < 0.0} {
        incr negative
      }
    }
  } else {
    lassign {- - -} low middle negative
  }
  puts [format "  %-22s %6d  %9s %9s %9s  %10d %10d" $class $count $low $middle $negative \
    [value $rows "$class,hold"] [value $rows "$class,with hold"]]
}
puts [format "  %-22s %6d" total $total]

puts ""
puts [format "  %-6s %10s %16s %11s %22s %12s" chain "same leaf" "same gated tree" "other tree" "free tree, other leaf" "other clock"]
foreach chain [lsort -integer [dict keys $chains]] {
  set counts [lmap class $classes {value $by_chain "$chain,$class"}]
  puts [format "  %-6s %10d %16d %11d %22d %12d" $chain {*}$counts]
}

puts ""
puts "scan_links: [llength $links] links in [dict size $chains] chains, $moved of them in another class in $::env(SCAN_LINKS_FINAL)"
if {[llength $untimed] > 0} {
  puts "scan_links: [llength $untimed] SI pins have no hold check at the fast corner, for example [lindex $untimed 0]"
}
