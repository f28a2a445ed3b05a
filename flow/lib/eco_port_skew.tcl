# Port registers into the port skew limit, gated or not
# (ECO_PORT_SKEW = 1)
# Sign-off holds every register on a port path within 50 ps of its clock's
# mean arrival at every corner. The bank's routed database of the ninth
# rebuild read 69.0 ps at SS (runs/rebuild-9.rst): at the late end one
# register of the wait queue's gated response register,
# u_wait_queue.rsp_data[44], placed 95 um from the rest of its leaf and
# reached through two wire buffers that the repair after the tree put on
# its clock net (460.4 ps against the mean 391.4 ps); at the early end 58
# registers of the request and fill inputs on the leaves by the lower right
# corner (332.6 to 341.4 ps). The step of flow/lib/eco_port_clocks.tcl
# leaves gated registers alone and moves ungated ones onto other leaves,
# which there are all early too.
#
# A late register moves to the leaf behind the same clock gate (or none)
# that brings it nearest the mean, within ECO_PORT_SKEW_REACH_UM; the early
# registers of each clock net take one clock buffer of their own in front
# of them, where the paths that start at them keep their setup after its
# delay (hold at their inputs is left to the hold repair that follows).

source $::env(PROJECT_DIR)/flow/lib/eco_clock_nets.tcl

set ps_late [expr {[info exists ::env(ECO_PORT_SKEW_LATE_PS)] ? $::env(ECO_PORT_SKEW_LATE_PS) : 35.0}]
set ps_early [expr {[info exists ::env(ECO_PORT_SKEW_EARLY_PS)] ? $::env(ECO_PORT_SKEW_EARLY_PS) : 40.0}]
set ps_reach [ord::microns_to_dbu [expr {[info exists ::env(ECO_PORT_SKEW_REACH_UM)] ? $::env(ECO_PORT_SKEW_REACH_UM) : 60}]]
# One clock buffer's delay with a short wire at SS (15.6 to 17.1 ps on the
# bank's delaybuf_16 to 26), and the setup that a delayed register's own
# paths must keep beyond it
set ps_delay 17.0
set ps_margin 10.0
set ps_buffer [lindex $::env(CTS_BUF_LIST) 0]

# The clock gate that a clock net hangs from, or "" for none
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set block [ord::get_db_block]
# Each register's arrival as sign-off's SDC helper measures it, midway
# between the early and the late latency at the slow corner, and their
# mean. The late arrival alone (arrival_max_rise) read the bank's early
# registers 24 ps and u_wait_queue.rsp_data[44] 34 ps after sign-off's
# figures, with the mean at sign-off's.
lassign [::clock_arrival::measure clk] ps_clock ps_pins ps_means
set ps_corner [expr {[dict size $ps_means] == 1 ? [lindex [dict keys $ps_means] 0] : "slow"}]
if {![dict exists $ps_means $ps_corner]} {
  utl::error FLW 951 "ECO: no mean clock arrival of clk at corner $ps_corner"
}
set ps_mean [sta::time_sta_ui [dict get $ps_means $ps_corner]]
set ps_times [dict create]
dict for {pin corners} $ps_pins {
  if {[dict exists $corners $ps_corner]} {
    dict set ps_times [get_full_name $pin] [sta::time_sta_ui [dict get $corners $ps_corner]]
  }
}
puts [format "ECO: port skew step, clk mean arrival %.1f ps at the slow corner, registers later than +%.1f ps\
  or earlier than -%.1f ps taken" $ps_mean $ps_late $ps_early]

# Port registers on clk and their clock arrivals, with scan_en and
# test_mode held low as in sign-off's modes: the flow's constraints leave
# them free, and with test_mode free the SRAM bypass makes the wait
# queue's entry registers port registers too. Counted so, a first run of
# this step on the ninth rebuild's bank moved 305 of those entry registers
# to other leaves, and sign-off then read 219 clock pins over the slew
# limit at TT (187.2 ps against 60) and hold -27.4 ps at FF in their scan
# chains; with the two held low it counts sign-off's 1,107.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set ps_ports [port_register_cells]
unset_case_analysis [get_ports {scan_en test_mode}]
set ps_arrivals [dict create]
dict for {inst clock} $ps_ports {
  set name [get_full_name $clock]
  if {[dict exists $ps_times $name] && [clock_root [[$inst findITerm CLK] getNet]] eq "clk"} {
    dict set ps_arrivals $inst [dict get $ps_times $name]
  }
}
puts "ECO: [dict size $ps_arrivals] port registers on clk"

# Leaves: clock nets that a buffer drives and that feed registers alone
set ps_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {![llength $sinks] || [llength [lmap sink $sinks {
    expr {[[$sink getMaster] isSequential] && ![[$sink getMaster] isBlock] ? [continue] : $sink}
  }]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
  if {$arrival ne ""} {
    lappend ps_leaves [list $net $x $y $arrival [clock_gate_of $net]]
  }
}

# Late registers onto a leaf behind the same gate
set ps_moved 0
set ps_taken [dict create]
dict for {inst arrival} $ps_arrivals {
  if {$arrival <= $ps_mean + $ps_late} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  set gate [clock_gate_of $old_net]
  lassign [$inst getLocation] x y
  set best ""
  set best_error [expr {abs($arrival - $ps_mean)}]
  foreach leaf $ps_leaves {
    lassign $leaf net leaf_x leaf_y leaf_arrival leaf_gate
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_gate ne $gate || $net eq $old_net || $distance > $ps_reach
        || ([dict exists $ps_taken $net] && [dict get $ps_taken $net] >= 4)} {
      continue
    }
    set estimate [expr {$leaf_arrival + 3.0 + 0.1 * [ord::dbu_to_microns $distance]}]
    set error [expr {abs($estimate - $ps_mean)}]
    if {$error < $best_error - 10.0} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    puts [format "ECO: port register %s at %.1f ps, mean %.1f ps, no leaf behind %s nearby" \
      [$inst getName] $arrival $ps_mean [expr {$gate eq "" ? "no gate" : $gate}]]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  dict incr ps_taken $best
  incr ps_moved
  # Both nets are routed again (flow/lib/eco.tcl)
  lappend ::eco_port_clock_moves [$inst getName] [$old_net getName] [$best getName]
  puts [format "ECO: port register %s at %.1f ps moved from %s to %s (about %.1f ps off the mean %.1f ps)" \
    [$inst getName] $arrival [$old_net getName] [$best getName] $best_error $ps_mean]
}

# Early registers of each clock net behind a clock buffer of their own
set ps_groups [dict create]
dict for {inst arrival} $ps_arrivals {
  if {$arrival >= $ps_mean - $ps_early} {
    continue
  }
  set name [$inst getName]
  set launch_slack 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $launch_slack} {
      set launch_slack $slack
    }
  }
  if {$launch_slack < $ps_delay + $ps_margin} {
    puts [format "ECO: port register %s at %.1f ps left early: launch slack %.1f ps" $name $arrival $launch_slack]
    continue
  }
  dict lappend ps_groups [[[$inst findITerm CLK] getNet] getName] [list $inst $arrival]
}
set ps_buffers 0
dict for {net_name entries} $ps_groups {
  set pins {}
  set sum_x 0
  set sum_y 0
  set first 1e9
  foreach entry $entries {
    lassign $entry inst arrival
    set pin [get_pins [$inst getName]/CLK]
    lappend pins $pin
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    set first [expr {min($first, $arrival)}]
  }
  set count [llength $pins]
  insert_buffer -buffer_cell $ps_buffer -load_pins $pins \
    -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
    -buffer_name eco_port_skew_ -net_name eco_port_skew_net_
  incr ps_buffers
  puts [format "ECO: %d early port registers on %s, the first at %.1f ps against the mean %.1f ps, given a clock buffer" \
    $count $net_name $first $ps_mean]
}
puts "ECO: port skew step moved $ps_moved late registers and gave $ps_buffers groups of early registers a clock buffer"
