# Delay the clock of early capture registers on setup-missing paths
# (ECO_USEFUL_SKEW = 1)
# The bank's last setup misses were input paths from lk_set into
# u_fill_table, whose registers took their clock 98 ps before the
# registers' mean arrival, where the port budgets count from (bank-eco-9:
# -7.8 ps at u_fill_table.pending_ways[3], capture clock at 329.9 ps early
# arrival against the budget's reference at 427.6 ps at SS). repair_timing left them at
# -0.1 ps on the ECO's own timing. Each clock net whose missing registers
# arrive early gets one clock buffer in front of those registers, when the
# paths that start at them keep their setup and the hold checks at their
# functional inputs keep their hold after the buffer's delay. The scan
# input is left to the hold repair that follows, since a shift path has the
# setup for a delay cell: the bank's u_fill_table registers read 15.5 to
# 23.8 ps of hold at SI, their tightest input.
set skew_margin 10.0
# Only registers whose clock arrives before the mean are delayed, so that
# the delay moves them toward it (the ECO reads late arrivals, and the
# bank's u_fill_table registers read 376 to 384 ps against a mean of
# 396.2 ps here, where sign-off's setup check took their early arrival)
set skew_early 0.0
set skew_hold_margin 8.0
set skew_buffer [lindex $::env(CTS_BUF_LIST) 0]

# The registers' mean clock arrival at the slow corner, as sign-off's
# port budgets take it
set skew_mean [mean_clock_arrival clk slow]

# Path ends are read first: a query that updates the search frees them
set skew_ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                -slack_max $skew_margin] {
  lappend skew_ends [get_full_name [[$path path] pin]]
}

# One clock buffer's delay with a short wire at SS, as the bank's delay
# buffers read in its tree (15.6 to 17.1 ps on delaybuf_16 to 26)
set skew_delay 17.0
set skew_groups [dict create]
set skew_seen [dict create]
foreach name $skew_ends {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [$pin is_top_level_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  if {[dict exists $skew_seen $cell_name]} {
    continue
  }
  dict set skew_seen $cell_name 1
  if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
    continue
  }
  set clock_pin [get_pins -quiet $cell_name/CLK]
  if {$clock_pin eq ""} {
    continue
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival eq "" || $arrival > $skew_mean - $skew_early} {
    continue
  }
  # Setup of the paths that start at the register, and hold at its inputs
  set launch_slack 1e9
  set hold_slack 1e9
  set hold_pin ""
  foreach other [get_pins -of_objects $cell] {
    set direction [get_property $other direction]
    if {$direction eq "output"} {
      set slack [get_property $other slack_max]
      if {$slack ne "" && $slack < $launch_slack} {
        set launch_slack $slack
      }
    } elseif {$direction eq "input" && [get_property $other lib_pin_name] ni {CLK SI SE}} {
      set slack [get_property $other slack_min]
      if {$slack ne "" && $slack < $hold_slack} {
        set hold_slack $slack
        set hold_pin [get_property $other lib_pin_name]
      }
    }
  }
  if {$launch_slack < $skew_delay + $skew_margin || $hold_slack < $skew_delay + $skew_hold_margin} {
    puts [format "ECO: skew for %s left: clock at %.1f ps, mean %.1f ps, launch slack %.1f ps, hold slack %.1f ps at %s" \
      $cell_name $arrival $skew_mean $launch_slack $hold_slack $hold_pin]
    continue
  }
  set net_name [get_full_name [get_nets -of_objects $clock_pin]]
  dict lappend skew_groups $net_name [list $clock_pin $arrival $launch_slack $hold_slack]
}

set skew_count 0
dict for {net_name entries} $skew_groups {
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    set pin [lindex $entry 0]
    lappend pins $pin
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  # insert_buffer makes the names unique by a number of its own
  insert_buffer -buffer_cell $skew_buffer -load_pins $pins \
    -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
    -buffer_name eco_skew_ -net_name eco_skew_net_
  incr skew_count
  puts [format "ECO: %d registers on %s, the first at %.1f ps against the mean %.1f ps, given a clock buffer" \
    $count $net_name [lindex [lindex $entries 0] 1] $skew_mean]
}
puts "ECO: $skew_count clock buffers for useful skew"
