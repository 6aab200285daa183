# Hold repair by delay cells on the endpoints themselves

# repair_timing's hold pass was seen not to end on the staging macros' write data
# (over 1,000 iterations at -2.8 ps, -max_iterations and dont_touch nets did not
# stop it), so hold is repaired here in a bounded way. Each round puts one HB2xp67
# on the pin of every endpoint that is short of the margin, where the endpoint's
# setup slack can take the cell's delay. The caller legalizes and routes.
proc fix_hold {rounds margin setup_reserve} {
  set added 0
  set left {}
  for {set round 0} {$round < $rounds} {incr round} {
    set short {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
      lappend short [get_property $path endpoint]
    }
    # Setup slack is read for every short endpoint before the first cell goes in,
    # since each insertion makes the timer update again.
    set targets {}
    foreach pin $short {
      set name [get_full_name $pin]
      if {[dict exists $left $name]} {
        continue
      }
      if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL" || [get_property $pin slack_max] < $setup_reserve} {
        dict set left $name 1
        continue
      }
      lappend targets $name
    }
    set index 0
    foreach name $targets {
      # insert_buffer was seen to crash with -location, so the legalizer places the cell.
      if {[catch {insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins [get_pins $name] \
          -buffer_name hold_${::hold_fix_tag}_${round}_$index -net_name hold_net_${::hold_fix_tag}_${round}_$index} message]} {
        puts "Hold fix: no delay cell at $name: $message"
        dict set left $name 1
        continue
      }
      incr index
      incr added
    }
    puts "Hold fix: round $round, $index delay cells, worst hold [format %.1f [worst_slack -min]] ps"
    if {$index == 0} {
      break
    }
  }
  puts "Hold fix: $added delay cells, [dict size $left] endpoints left short (setup slack under $setup_reserve ps, or a port)"
  foreach name [lrange [dict keys $left] 0 19] {
    puts "  left: $name"
  }
}
