# Hold delay of chosen input ports, rebuilt at the paths that need it
#
# Sourced by flow/lib/eco.tcl where ECO_INPUT_HOLD names input ports (Tcl
# glob patterns), in two phases. Ahead of the slew repair, every buffer that
# hold repair put in the ports' fan-out cone (hold*, eco_hold_*,
# eco_input_hold_*) goes, where all its endpoints lie in that cone, so that
# the slew repair buffers the cone's long wires on its own terms. Ahead of
# setup repair, each register pin whose hold at FF is then short of ECO_INPUT_HOLD_MARGIN (10 ps) takes a chain of BUFx2 (SLVT)
# at the pin of its worst hold path nearest the register where setup keeps
# ECO_INPUT_SETUP_MARGIN (15 ps) after the chain. The SLVT BUFx2 gives a
# picosecond at FF for 1.8 at SS in the kit's Liberty, against 2.1 for the
# RVT one that hold repair takes.
#
# Why: the top's fill broadcast takes the AXI read channel straight into its
# registers, whose clock arrives about 50 ps before the ports' reference at
# SS and about 70 ps after it at FF, so a path needs up to about 85 ps at FF
# and has about 340 ps at SS. Hold repair put its buffers at the ports,
# 135 um from the registers, and shared them between endpoints: the first
# ECO round of the top laid out for 9a338bd (run elvas_rc r10-eco-1s) had
# 796 such buffers on the cone of 272 register pins, one BUFx2 drove the
# 135 um wire to the ARID decode in 61.6 ps with a 209 ps edge, and sign-off
# read setup -132.5 ps at SS into u_fill_bcast.fill_valid[1] and hold
# -7.4 ps at FF into u_fill_bcast.fill_data[240]. Rebuilt so on that
# database with its sign-off extraction (no route), 613 buffers at 135 pins
# left the cone at hold +10.2 ps and setup +27.9 ps.

set eco_ih_patterns $::env(ECO_INPUT_HOLD)
set eco_ih_hold_margin [expr {[info exists ::env(ECO_INPUT_HOLD_MARGIN)] ? $::env(ECO_INPUT_HOLD_MARGIN) : 10.0}]
set eco_ih_setup_margin [expr {[info exists ::env(ECO_INPUT_SETUP_MARGIN)] ? $::env(ECO_INPUT_SETUP_MARGIN) : 15.0}]
set eco_ih_cell [expr {[info exists ::env(ECO_INPUT_HOLD_CELL)] ? $::env(ECO_INPUT_HOLD_CELL) : "BUFx2_ASAP7_75t_SL"}]
# A BUFx2 takes about 12 ps at FF and 28 at SS on a short net (flow/lib/eco.tcl)
set eco_ih_step_ff 10.0
set eco_ih_step_ss 22.0

set eco_ih_ports [get_ports -quiet $eco_ih_patterns -filter "direction == input"]
if {![llength $eco_ih_ports]} {
  error "ECO: ECO_INPUT_HOLD ($eco_ih_patterns) names no input port"
}

# The cone's endpoints, registers' pins only
set eco_ih_ends [dict create]
foreach pin [get_fanout -from $eco_ih_ports -endpoints_only -flat] {
  if {[$pin is_top_level_port]} {
    continue
  }
  dict set eco_ih_ends [get_full_name $pin] 1
}
if {![dict size $eco_ih_ends]} {
  error "ECO: the ports of ECO_INPUT_HOLD reach no register"
}

# Remove one buffer in the database: its loads go to its input net, and
# the buffer and its output net go
proc eco_ih_remove_buffer {inst} {
  set in_net ""
  set out_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    }
  }
  if {$in_net eq "" || $in_net eq "NULL" || $out_net eq "" || $out_net eq "NULL"} {
    error "ECO: input hold: [$inst getName] has no input or output net"
  }
  if {[llength [$out_net getBTerms]]} {
    error "ECO: input hold: [$inst getName] drives a port"
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $in_net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Read every endpoint's slacks first: an edit frees the path ends
proc eco_ih_slacks {names} {
  set found {}
  foreach name $names {
    set pin [get_pins $name]
    lappend found $name [get_property $pin slack_min] [get_property $pin slack_max]
  }
  return $found
}

# Phase one: remove the cone's hold buffers
proc eco_ih_remove_phase {} {
  global eco_ih_ports eco_ih_ends eco_ih_remove block
  # Hold buffers of the cone whose endpoints all lie in it
  set eco_ih_remove {}
  set eco_ih_shared 0
  foreach cell [get_fanout -from $eco_ih_ports -flat -only_cells] {
    set name [get_full_name $cell]
    if {![regexp {^(hold[0-9]+|eco_hold_[0-9]+|eco_input_hold_[0-9]+)$} $name]} {
      continue
    }
    set own 1
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
      if {![dict exists $eco_ih_ends [get_full_name $pin]]} {
        set own 0
        break
      }
    }
    if {$own} {
      lappend eco_ih_remove $name
    } else {
      incr eco_ih_shared
    }
  }
  puts "ECO: input hold: [llength $eco_ih_ports] ports, [dict size $eco_ih_ends] register pins,\
    [llength $eco_ih_remove] hold buffers to remove, $eco_ih_shared kept as shared with other paths"

  # Remove them in the database: each buffer's loads go to its input net, and
  # the buffer and its output net go. (remove_buffers stopped inside the
  # ECO's incremental global route with GRT-0703 on this cone.)
  foreach name $eco_ih_remove {
    eco_ih_remove_buffer [$block findInst $name]
  }
  set left 0
  foreach name $eco_ih_remove {
    if {[$block findInst $name] ne "NULL"} {
      incr left
    }
  }
  if {$left} {
    error "ECO: input hold: $left of [llength $eco_ih_remove] hold buffers were not removed"
  }
  eco_load_new_nets
}

# Phase two: the chains
proc eco_ih_chain_phase {} {
  global eco_ih_ends eco_ih_remove eco_ih_cell eco_ih_hold_margin eco_ih_setup_margin eco_ih_step_ff eco_ih_step_ss
  # Each endpoint short of the hold margin takes its buffers at the pin of its
  # worst hold path nearest the endpoint where setup keeps room for them: at
  # the register's own pin for a bare data bit, and for a decoded valid at
  # the gate input of the fast branch (an ID bit into the last AND), since the
  # register's pin there carries the slow branch too (the ARID decode, read
  # 28.9 ps of setup at fill_valid[1] with three buffers at its pin). As many
  # buffers go in as the shortfall at FF asks, where setup keeps its margin
  # after them; the passes repeat on the new nets' wires.
  set eco_ih_inserted 0
  set eco_ih_passes [expr {[info exists ::env(ECO_INPUT_HOLD_PASSES)] ? $::env(ECO_INPUT_HOLD_PASSES) : 6}]
  for {set pass 1} {$pass <= $eco_ih_passes} {incr pass} {
    set short {}
    foreach {name hold setup} [eco_ih_slacks [dict keys $eco_ih_ends]] {
      if {$hold eq "" || $setup eq ""} {
        error "ECO: input hold: no slack read at $name"
      }
      # properties read in the SDC's unit, ps
      if {$hold < $eco_ih_hold_margin} {
        lappend short $name $hold
      }
    }
    if {![llength $short]} {
      break
    }
    # The pins of each worst hold path, endpoint first, then their setup
    set plan [dict create]
    set blocked {}
    foreach {name hold} $short {
      set pins {}
      foreach path [find_timing_paths -path_delay min -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1] {
        foreach pin [[$path path] pins] {
          if {![$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
            set pins [linsert $pins 0 [get_full_name $pin]]
          }
        }
      }
      set need [expr {int(ceil(($eco_ih_hold_margin - $hold) / $eco_ih_step_ff))}]
      set chosen ""
      foreach pin_name $pins {
        set room [get_property [get_pins $pin_name] slack_max]
        if {$room eq ""} {
          continue
        }
        set count [expr {min($need, int(floor(($room - $eco_ih_setup_margin) / $eco_ih_step_ss)))}]
        if {$count > 0} {
          set chosen $pin_name
          break
        }
      }
      if {$chosen eq ""} {
        lappend blocked [format "%s hold %.1f" $name $hold]
        continue
      }
      if {![dict exists $plan $chosen] || [dict get $plan $chosen] < $count} {
        dict set plan $chosen $count
      }
    }
    set added 0
    dict for {name count} $plan {
      set pin [get_pins $name]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {!$found} {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      }
      for {set i 0} {$i < $count} {incr i} {
        set index [eco_free_index eco_input_hold_ eco_input_hold_net_]
        insert_buffer -buffer_cell $eco_ih_cell -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name eco_input_hold_$index -net_name eco_input_hold_net_$index
        incr added
      }
    }
    incr eco_ih_inserted $added
    eco_load_new_nets
    puts "ECO: input hold pass $pass: [expr {[llength $short] / 2}] register pins short of hold,\
      $added buffers at [dict size $plan] pins, [llength $blocked] with no room on their path"
    foreach line $blocked {
      puts "ECO: input hold: no setup room on the hold path of $line"
    }
    if {!$added} {
      break
    }
  }
  # What is left in the cone
  set eco_ih_worst_hold ""
  set eco_ih_worst_setup ""
  foreach {name hold setup} [eco_ih_slacks [dict keys $eco_ih_ends]] {
    if {$eco_ih_worst_hold eq "" || $hold < $eco_ih_worst_hold} {
      set eco_ih_worst_hold $hold
    }
    if {$eco_ih_worst_setup eq "" || $setup < $eco_ih_worst_setup} {
      set eco_ih_worst_setup $setup
    }
  }
  puts [format "ECO: input hold: %d buffers removed, %d put at the pins; the cone's worst hold %.1f ps, setup %.1f ps" \
    [llength $eco_ih_remove] $eco_ih_inserted $eco_ih_worst_hold $eco_ih_worst_setup]
}
