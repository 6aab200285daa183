# Scan shift case: chain 2 with positions 100 and 101 traded, chain 5 cut at position 1000
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]

# Chain order as the stitch wrote it
# Names keep their escapes, as findInst wants them.
set chains {}
set handle [open $::env(CASE_CHAINS)]
while {[gets $handle line] >= 0} {
  if {[regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)} $line -> chain position name domain]} {
    dict set chains $chain $position [list $name $domain]
  }
}
close $handle

proc scan_input {chain position} {
  if {![dict exists $::chains $chain $position]} {
    utl::error FLW 990 "Chain $chain has no position $position"
  }
  set inst [$::block findInst [lindex [dict get $::chains $chain $position] 0]]
  if {$inst eq "NULL"} {
    utl::error FLW 991 "No instance at chain $chain position $position"
  }
  return [$inst findITerm SI]
}

# Trade places
# The three scan inputs are turned round, so that 101 follows 99, 100 follows 101 and
# 102 follows 100. Buffers on the scan path stay where they are and the length holds.
set domains {}
foreach position {99 100 101 102} {
  lappend domains [lindex [dict get $chains 2 $position] 1]
}
if {[llength [lsort -unique $domains]] != 1} {
  utl::error FLW 992 "Chain 2 changes clock domain near position 100"
}
set first [scan_input 2 100]
set second [scan_input 2 101]
set next [scan_input 2 102]
set first_net [$first getNet]
set second_net [$second getNet]
set next_net [$next getNet]
foreach pin [list $first $second $next] {
  $pin disconnect
}
$second connect $first_net
$first connect $next_net
$next connect $second_net

# Cut
set cut [scan_input 5 1000]
$cut disconnect
$cut connect [[$block findBTerm "scan_in\[5\]"] getNet]

write_verilog $::env(CASE_NETLIST)
puts "case: chain 2 positions 100 and 101 traded, chain 5 fed from scan_in\[5\] at position 1000"
