# Timing repair after the clock tree

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Buffer the tree's long wires
# The gated trees' branches up the sector channels reached 0.40 ns of slew at
# SS on wires of over 100 um.
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement

# Split the slow clock nets
if {[info exists ::env(CLOCK_SPLIT_SLEW_PS)] && $::env(CLOCK_SPLIT_SLEW_PS) ne ""} {
  source $::env(PROJECT_DIR)/flow/lib/clock_split.tcl
}

# Find the registers' mean clock arrival
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Find the free-running nets of the register tree
# A net counts when it is driven by a clock buffer and no clock gate lies
# between it and the clock port, since an SRAM must never lose its clock.
proc gated_net {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[gated_net $net]} {
    continue
  }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  lappend tree_nets [list $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $arrival]
}

# Group the SRAM clock pins that lie within 15 um of each other
set groups {}
foreach entry $::sram_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_x group_y members
    if {abs($group_x - $x) + abs($group_y - $y) < 15.0} {
      lappend members [list $inst $x $y]
      set count [llength $members]
      set group_x [expr {($group_x * ($count - 1) + $x) / $count}]
      set group_y [expr {($group_y * ($count - 1) + $y) / $count}]
      lset groups $index [list $group_x $group_y $members]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $x $y [list [list $inst $x $y]]]
  }
}

# Hang each group on the register tree through a buffer of its own
# The feeding net is chosen so that the buffer's output arrives nearest the
# registers' mean, with the wire to the buffer estimated on M5. The buffer is
# made in the database, since insert_buffer stops here with EST-0104.
set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]
set hung {}
set index 0
foreach group $groups {
  lassign $group group_x group_y members
  set best ""
  set best_error 1e9
  foreach candidate $tree_nets {
    lassign $candidate net x y arrival
    set length [expr {abs($x - $group_x) + abs($y - $group_y)}]
    set estimate [expr {$arrival + 20.0 + 0.05 * $length + 0.00166 * $length * $length}]
    set error [expr {abs($estimate - $mean_arrival)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] clkbuf_sram_$index]
  $buffer setLocation [ord::microns_to_dbu $group_x] [ord::microns_to_dbu $group_y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach member $members {
    [[lindex $member 0] findITerm clk] connect $net
  }
  lappend hung [list $buffer $members $best $group_x $group_y]
  incr index
}
detailed_placement

# Read the constraints again, now against the built tree
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Move each buffer to the net that cancels its measured error
# The delay from the feeding net to the SRAM pins is measured and taken as
# fixed, so only nets no farther away than the current one are candidates.
# Three rounds settle every group within a few picoseconds or on the best
# net at hand.
proc net_arrival {tree_nets net} {
  foreach candidate $tree_nets {
    if {[lindex $candidate 0] eq $net} {
      return [lrange $candidate 1 3]
    }
  }
}
for {set round 1} {$round <= 3} {incr round} {
  set moved 0
  for {set index 0} {$index < [llength $hung]} {incr index} {
    lassign [lindex $hung $index] buffer members source group_x group_y
    set arrival 0.0
    foreach member $members {
      set arrival [expr {$arrival + [get_property [get_pins [[lindex $member 0] getName]/clk] arrival_max_rise]}]
    }
    set arrival [expr {$arrival / [llength $members]}]
    lassign [net_arrival $tree_nets $source] source_x source_y source_arrival
    set delay [expr {$arrival - $source_arrival}]
    set reach [expr {abs($source_x - $group_x) + abs($source_y - $group_y) + 10.0}]
    set best $source
    set best_error [expr {abs($arrival - $mean_arrival)}]
    foreach candidate $tree_nets {
      lassign $candidate net x y candidate_arrival
      if {abs($x - $group_x) + abs($y - $group_y) > $reach} {
        continue
      }
      set error [expr {abs($candidate_arrival + $delay - $mean_arrival)}]
      if {$error < $best_error - 3.0} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne $source} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
      lset hung $index 2 $best
      incr moved
    }
    puts [format "Clock post: round %d, %d SRAM clock pins at (%.1f, %.1f) %.1f ps off the mean on %s, moved to %s" \
      $round [llength $members] $group_x $group_y [expr {$arrival - $mean_arrival}] [$source getName] [$best getName]]
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}
estimate_parasitics -placement
foreach entry $::sram_clock_pins {
  puts [format "Clock post: %s clock at %.1f ps, registers' mean %.1f ps" [lindex $entry 0] \
    [get_property [get_pins [lindex $entry 0]/clk] arrival_max_rise] $mean_arrival]
}

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement
global_connect
