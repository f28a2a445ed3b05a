# Port registers onto earlier clock leaves

source $::env(PROJECT_DIR)/flow/lib/eco_clock_nets.tcl

# Move each port register more than 40 ps off the port registers' mean
# arrival to the ungated leaf within 40 um that brings it nearest the mean
# Sign-off's limit is 50 ps. At 35 ps the bank's first ECO moved 108
# registers of a level whose port skew already passed, and sign-off then
# read its setup at -109.8 ps, against -54.8 ps before the ECO.
# Leaves up to 80 um away broke the clock-pin slew limit at TT (66.3 ps on
# four of the front end's registers).
# A register far out on a leaf, such as the front end's AXI request
# registers by the top edge, arrived 71 ps after the mean at SS.
set block [ord::get_db_block]
set arrivals [dict create]
set roots [dict create]
dict for {inst clock} [port_register_cells] {
  set arrival [get_property $clock arrival_max_rise]
  if {$arrival ne ""} {
    dict set arrivals $inst $arrival
  }
}
# Sign-off holds each port register within the limit of its clock's mean
# arrival over all of that clock's registers at each corner, the figure
# that mean_clock_arrival (from the SDC's helper) gives; the slow corner's
# is taken here. A mean over the port registers alone put the bank's at
# 426.1 ps against sign-off's 397 ps, and the top's at 668.1 ps against
# 622.2 ps, so the step moved registers away from sign-off's mean.
dict for {inst arrival} $arrivals {
  dict set roots $inst [clock_root [[$inst findITerm CLK] getNet]]
}
set means [dict create]
foreach root [lsort -unique [dict values $roots]] {
  if {$root ne "" && [llength [get_clocks -quiet $root]]} {
    dict set means $root [mean_clock_arrival $root slow]
    puts [format "ECO: clock %s, registers' mean arrival %.1f ps at the slow corner" $root [dict get $means $root]]
  }
}
# Only leaves that drive flops alone take a register, so that no branch
# above them changes. An SRAM's clock net is left alone: its new load, which
# the ECO's parasitics do not see, made three SRAM inputs miss hold at FF.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [behind_gate $net]} {
    continue
  }
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {![llength $sinks] || [llength [lmap sink $sinks {
    expr {[[$sink getMaster] isSequential] && ![[$sink getMaster] isBlock] ? [continue] : $sink}
  }]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
  lappend leaves [list $net $x $y $arrival [clock_root $net]]
}
set reach [ord::microns_to_dbu 40]
set ::eco_port_clock_moves {}
set taken [dict create]
set far_registers [dict create]
dict for {inst arrival} $arrivals {
  if {![dict exists $means [dict get $roots $inst]]} {
    continue
  }
  set mean [dict get $means [dict get $roots $inst]]
  if {abs($arrival - $mean) < 40.0} {
    continue
  }
  set name [$inst getName]
  set clock_pin [$inst findITerm CLK]
  if {[behind_gate [$clock_pin getNet]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set root [clock_root [$clock_pin getNet]]
  set best ""
  set best_error [expr {abs($arrival - $mean)}]
  foreach reach [list $reach] {
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y leaf_arrival leaf_root
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$root eq "" || $leaf_root ne $root || $distance > $reach
          || ([dict exists $taken $net] && [dict get $taken $net] >= 4)} {
        continue
      }
      set estimate [expr {$leaf_arrival + 3.0 + 0.1 * [ord::dbu_to_microns $distance]}]
      set error [expr {abs($estimate - $mean)}]
      if {$error < $best_error - 10.0} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne ""} {
      break
    }
  }
  set reach [ord::microns_to_dbu 40]
  if {$best eq ""} {
    puts [format "ECO: port register %s at %.1f ps, mean %.1f ps, no leaf nearby" $name $arrival $mean]
    if {abs($arrival - $mean) > 45.0} {
      dict lappend far_registers [[$clock_pin getNet] getName] [list $inst $arrival]
    }
    continue
  }
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $best
  dict incr taken $best
  lappend ::eco_port_clock_moves $name [$old_net getName] [$best getName]
  puts [format "ECO: port register %s at %.1f ps moved from %s to %s (about %.1f ps off the mean %.1f ps)" \
    $name $arrival [$old_net getName] [$best getName] $best_error $mean]
}
puts "ECO: [expr {[llength $::eco_port_clock_moves] / 3}] port registers moved to other leaves"

# Give the registers still more than 45 ps off the mean, with no leaf
# within 40 um, a clock buffer of their own beside them, fed from the leaf
# within 100 um that brings them nearest the mean. The registers' pins then
# see the buffer's short wire, not the long one that broke the clock-pin
# slew limit when they were joined to a leaf 80 um away.
# On the front end, u_read.axi_arvalid and u_read.skid_valid by the top
# edge stayed 71 ps after the mean at SS (port skew against 50 ps).
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set far_reach [ord::microns_to_dbu 100]
set branches 0
dict for {old_name group} $far_registers {
  set sum_x 0
  set sum_y 0
  set sum_arrival 0.0
  foreach entry $group {
    lassign $entry inst arrival
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    set sum_arrival [expr {$sum_arrival + $arrival}]
  }
  set count [llength $group]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set arrival [expr {$sum_arrival / $count}]
  set root [clock_root [$block findNet $old_name]]
  if {![dict exists $means $root]} {
    continue
  }
  set mean [dict get $means $root]
  set best ""
  set best_error [expr {abs($arrival - $mean)}]
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y leaf_arrival leaf_root
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$root eq "" || $leaf_root ne $root || $distance > $far_reach || [$net getName] eq $old_name} {
      continue
    }
    # The leaf's driver, the wire at 0.1 ps a micron and the new buffer
    set estimate [expr {$leaf_arrival + 0.1 * [ord::dbu_to_microns $distance] + 20.0}]
    set error [expr {abs($estimate - $mean)}]
    if {$error < $best_error - 10.0} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    puts [format "ECO: %d port registers on %s at %.1f ps, no leaf within 100 um serves" $count $old_name $arrival]
    continue
  }
  incr branches
  set index [eco_free_index eco_port_clkbuf_ eco_port_clknet_]
  set buffer [odb::dbInst_create $block $buffer_master eco_port_clkbuf_$index]
  if {$buffer eq "NULL"} {
    utl::error FLW 941 "ECO: cannot create clock buffer eco_port_clkbuf_$index"
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block eco_port_clknet_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $branch
  foreach entry $group {
    set clock_pin [[lindex $entry 0] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $branch
  }
  lappend ::eco_port_clock_moves [$buffer getName] $old_name [$best getName] \
    [$buffer getName] [$best getName] [$branch getName]
  puts [format "ECO: %d port registers on %s at %.1f ps given buffer %s on %s (about %.1f ps off the mean %.1f ps)" \
    $count $old_name $arrival [$buffer getName] [$best getName] $best_error $mean]
}
puts "ECO: $branches clock buffers added for port registers"
