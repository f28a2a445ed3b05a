# Top clock branches to the partitions

# The hook is sourced inside a procedure, so the names that the procedures
# below share are global.
set block [ord::get_db_block]
set ::buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set ::buffer_count 0
set clock_net [[$block findBTerm clk] getNet]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer the register tree's long wires
# A wire's delay hardly changes between corners while a buffer's does, so a
# leaf behind a long wire that is on time at SS is late at FF. The fill
# broadcast's leaf in the strip above u_front hung on 120 um and arrived
# 174 ps after the registers it samples from at FF, and its hold buffers
# then broke setup at SS.
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement

# Read each partition's port registers' insertion delay at SS, from its views
set insertion [dict create]
foreach entry $::partition_clock_pins {
  set name [lindex $entry 0]
  set master [[[$block findInst $name] getMaster] getName]
  set path $::env(VIEW_DIR)/${master}_insertion.txt
  if {![file exists $path]} {
    utl::error FLW 940 "Clock post: no insertion delay of $master at $path"
  }
  set stream [open $path r]
  dict set insertion $name [string trim [read $stream]]
  close $stream
}

# Return the mean clock arrival of the top's registers on clk
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Place a clock buffer at a point and drive a new net from it
proc clock_buffer {kind x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::buffer_master clkbuf_${kind}_$::buffer_count]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_${kind}_$::buffer_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  incr ::buffer_count
  return $net
}

# Find the spine's middle, between u_bank1 and the upper row
set lower_top [ord::dbu_to_microns [[[$block findInst u_bank1] getBBox] yMax]]
set upper_bottom [ord::dbu_to_microns [[[$block findInst u_bank0] getBBox] yMin]]
set spine_y [expr {($lower_top + $upper_bottom) / 2}]
set root_box [[$block findBTerm clk] getBBox]
set root_x [ord::dbu_to_microns [expr {([$root_box xMin] + [$root_box xMax]) / 2}]]
set root_y [ord::dbu_to_microns [expr {([$root_box yMin] + [$root_box yMax]) / 2}]]

# Run a buffered branch from the clock port to each partition
# The branch goes up to the spine's middle, along it, and then to the pin,
# with a buffer every 60 um at most.
set branch_end [dict create]
foreach entry $::partition_clock_pins {
  set name [lindex $entry 0]
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_x [ord::dbu_to_microns $pin_x]
  set pin_y [ord::dbu_to_microns $pin_y]
  set corners [list $root_x $root_y $root_x $spine_y $pin_x $spine_y $pin_x $pin_y]
  set length [expr {abs($spine_y - $root_y) + abs($pin_x - $root_x) + abs($pin_y - $spine_y)}]
  set stages [expr {max(1, int(ceil($length / 60.0)))}]
  set net $clock_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set distance [expr {2.0 + $stage * $length / $stages}]
    foreach {x0 y0 x1 y1} [list {*}[lrange $corners 0 3] {*}[lrange $corners 2 5] {*}[lrange $corners 4 7]] {
      set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance <= $leg || ($x1 == $pin_x && $y1 == $pin_y)} {
        set share [expr {$leg > 0 ? min(1.0, $distance / $leg) : 0.0}]
        set x [expr {$x0 + ($x1 - $x0) * $share}]
        set y [expr {$y0 + ($y1 - $y0) * $share}]
        break
      }
      set distance [expr {$distance - $leg}]
    }
    set net [clock_buffer branch $x $y $net]
  }
  $pin connect $net
  dict set branch_end $name [list $pin_x $pin_y]
  puts [format "Clock post: %s branch of %.0f um in %d buffers" $name $length $stages]
}

# Add a chain of delay buffers in front of a set of loads, at a point, and
# return the buffers from the loads' side
proc delay_loads {iterms count x y} {
  set net [[lindex $iterms 0] getNet]
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    set net [clock_buffer delay $x $y $net]
    set buffers [linsert $buffers 0 [[$net getFirstOutput] getInst]]
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffers
}

# Take the delay buffers nearest a pin out of its chain
proc undelay_pin {iterm buffers count} {
  set removed [lrange $buffers 0 [expr {$count - 1}]]
  set source [[[lindex $removed end] findITerm A] getNet]
  $iterm disconnect
  $iterm connect $source
  foreach buffer $removed {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return [lrange $buffers $count end]
}

# Return the top's register leaves on clk, each with its clock pins and
# their mean arrival
proc register_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match rc_* $master]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [list [sta::sta_to_db_pin $pin] $arrival]
  }
  return $leaves
}

# Take delay out of late gated branches
# The tree builder balances each clock gate as a sink, with delay buffers in
# front of its clock pin, before the long wires inside its branch are
# buffered above. The gather's slot registers and the far response stage
# then came 50 to 80 ps after the other registers (probe of the second
# rebuild's placed top), and flat timing read hold at -60.7 ps at FF from
# the banks' response registers into those slots. A chain of the tree
# builder's delay buffers whose registers arrive later than the target of
# the trim below (nine tenths of them, since the spread inside a gated
# branch stays and the trim then delays its early leaves) loses as many of
# its buffers, from its end, as that lateness takes.
set gate_tolerance 10.0
set gate_quantile 0.9

# Return the registers' clock pins behind a net, through buffers and clock
# gates
proc registers_behind {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set out ""
      if {[regexp {^(DFF|SDF)} $master]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {^BUF} $master]} {
        set out [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set out [[$inst findITerm GCLK] getNet]
      }
      if {$out ne "" && $out ne "NULL"} {
        lappend nets $out
      }
    }
  }
  return $found
}

estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [string match rc_* $master]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set gate_target [lindex $arrivals [expr {int(0.75 * ([llength $arrivals] - 1))}]]
set chain_ends {}
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} {
    continue
  }
  set end 1
  foreach iterm [$out getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match delaybuf_* [[$iterm getInst] getName]]} {
      set end 0
    }
  }
  if {$end} {
    lappend chain_ends $inst
  }
}
set gate_removed 0
set gate_count 0
foreach last $chain_ends {
  set end_net [[$last findITerm Y] getNet]
  set behind {}
  foreach name [registers_behind $end_net] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival ne ""} {
      lappend behind $arrival
    }
  }
  set count [llength $behind]
  if {!$count} {
    continue
  }
  set behind [lsort -real $behind]
  set late [expr {[lindex $behind [expr {int($gate_quantile * ($count - 1))}]] - $gate_target}]
  if {$late <= $gate_tolerance} {
    continue
  }
  # The chain, from its end, while each buffer feeds only the next
  set buffers [list $last]
  while 1 {
    set net [[[lindex $buffers end] findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {[llength [$net getITerms]] != 2 || $driver eq "NULL" || $driver eq ""
        || ![string match delaybuf_* [[$driver getInst] getName]]} {
      break
    }
    lappend buffers [$driver getInst]
  }
  set chain_start [get_property [get_pins [[lindex $buffers end] getName]/A] arrival_max_rise]
  set chain_end [get_property [get_pins [$last getName]/Y] arrival_max_rise]
  set each [expr {max(1.0, ($chain_end - $chain_start) / [llength $buffers])}]
  set remove [expr {min([llength $buffers], int(round($late / $each)))}]
  if {$remove < 1} {
    continue
  }
  # Move the chain's loads ahead of the buffers taken out
  set last_name [$last getName]
  set source [[[lindex $buffers [expr {$remove - 1}]] findITerm A] getNet]
  foreach iterm [$end_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  foreach buffer [lrange $buffers 0 [expr {$remove - 1}]] {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  incr gate_removed $remove
  incr gate_count
  puts [format "Clock post: %s, %d registers %.1f ps after the target, %d of %d delay buffers taken out" \
    $last_name $count $late $remove [llength $buffers]]
}
puts [format "Clock post: %d delay buffers taken out of %d chains (target %.1f ps)" \
  $gate_removed $gate_count $gate_target]

# Trim the register tree's early leaves
# The tree builder balances the gated branches only coarsely, and leaves
# near the root (the far response stages, the gather's skid registers)
# came 130 ps ahead of the latest. Each leaf that arrives early gets delay
# buffers in front of its registers, up to a target taken from the
# registers' own spread, so that hold and port skew need no repair there.
set trim_quantile 0.75
set trim_tolerance 10.0
set trim_step 15.0
set trimmed 0
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set leaves [register_leaves]
  set arrivals {}
  dict for {net pins} $leaves {
    foreach entry $pins {
      lappend arrivals [lindex $entry 1]
    }
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {int($trim_quantile * ([llength $arrivals] - 1))}]]
  puts [format "Clock post: trim round %d, %d leaves, registers from %.1f to %.1f ps, target %.1f ps" \
    $round [dict size $leaves] [lindex $arrivals 0] [lindex $arrivals end] $target]
  set added 0
  dict for {net pins} $leaves {
    set sum 0.0
    set iterms {}
    foreach entry $pins {
      set sum [expr {$sum + [lindex $entry 1]}]
      lappend iterms [lindex $entry 0]
    }
    set mean [expr {$sum / [llength $pins]}]
    if {$mean >= $target - $trim_tolerance} {
      continue
    }
    set count [expr {max(1, int(round(($target - $mean) / $trim_step)))}]
    set driver [[[lindex $iterms 0] getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    delay_loads $iterms $count [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
    incr added $count
  }
  puts "Clock post: trim round $round, $added delay buffers"
  incr trimmed $added
  if {$added == 0} {
    break
  }
}
puts "Clock post: $trimmed delay buffers in the register tree's leaves"

# Balance the branches against the register tree
# A partition is on time when its pin leads the registers' mean by its own
# insertion delay. The latest partition sets the delay that goes in at the
# register tree's root, and each earlier one gets delay buffers next to its
# pin, nine tenths of the estimate at first so that the root need not move
# again. A partition that ends up late loses buffers of its own. The delay
# of one buffer is measured at each round.
set tolerance 8.0
set step 17.0
set last_mean ""
set last_count 0
set pin_delays [dict create]
for {set round 1} {$round <= 10} {incr round} {
  estimate_parasitics -placement
  set mean [register_mean]
  if {$last_count > 0 && $mean > $last_mean} {
    set step [expr {($mean - $last_mean) / $last_count}]
  }
  set late 0.0
  set errors [dict create]
  foreach entry $::partition_clock_pins {
    set name [lindex $entry 0]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set error [expr {$arrival - ($mean - [dict get $insertion $name] * 1000.0)}]
    dict set errors $name $error
    if {![dict exists $pin_delays $name] || ![llength [dict get $pin_delays $name]]} {
      set late [expr {max($late, $error)}]
    }
    puts [format "Clock post: round %d, %s clock at %.1f ps, %.1f ps off its target (registers' mean %.1f ps)" \
      $round $name $arrival $error $mean]
  }
  set last_mean $mean
  set last_count 0
  if {$late > $tolerance} {
    set roots {}
    foreach iterm [$clock_net getITerms] {
      if {![string match clkbuf_branch_* [[$iterm getInst] getName]]} {
        lappend roots $iterm
      }
    }
    set last_count [expr {max(1, int(round($late / $step)))}]
    puts [format "Clock post: %d delay buffers at the register tree's root, %.1f ps each" $last_count $step]
    delay_loads $roots $last_count $root_x $root_y
    continue
  }
  set changed 0
  dict for {name error} $errors {
    set pin [[$block findInst $name] findITerm clk]
    set own [expr {[dict exists $pin_delays $name] ? [dict get $pin_delays $name] : {}}]
    if {$error < -$tolerance} {
      set count [expr {max(1, int(round(([llength $own] ? 1.0 : 0.9) * -$error / $step)))}]
      lassign [dict get $branch_end $name] x y
      puts [format "Clock post: %d delay buffers at %s" $count $name]
      dict set pin_delays $name [concat [delay_loads [list $pin] $count $x $y] $own]
      set changed 1
    } elseif {$error > $tolerance && [llength $own]} {
      set count [expr {min([llength $own], max(1, int(round($error / $step))))}]
      puts [format "Clock post: %d delay buffers taken from %s" $count $name]
      dict set pin_delays $name [undelay_pin $pin $own $count]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

# Read the constraints again, now against the built tree
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
detailed_placement
estimate_parasitics -placement
foreach entry $::partition_clock_pins {
  set name [lindex $entry 0]
  puts [format "Clock post: %s clock at %.1f ps, target %.1f ps" $name \
    [get_property [get_pins $name/clk] arrival_max_rise] [expr {[register_mean] - [dict get $insertion $name] * 1000.0}]]
}

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement
global_connect
