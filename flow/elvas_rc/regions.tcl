# Region release before legalization

# The hub and test regions steer global placement. The legalizer keeps
# every cell that is not a member out of a region, and the buffers that
# port buffering and repair add join no group, so it cannot place those
# where the global placer put them. By now every member sits in its
# region, so the regions are dropped and each cell is legalized in place.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  set members 0
  foreach group [$region getGroups] {
    incr members [llength [$group getInsts]]
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "Regions: released $name with $members cells"
}

# Move cells out of the notch
# Each cell left in the notch goes to the centroid of the pins it connects
# to, or, where that lies in the notch too, to the nearer edge of the notch
# from there. The hook is sourced inside a procedure, so the names that the
# procedures share are global.
set ::notch_die [$block getDieArea]
proc pin_centroid {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
      incr count
    }
  }
  if {$count == 0} {
    return [$inst getLocation]
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc move_out_of_notch {} {
  set block [ord::get_db_block]
  set corner_x [expr {([$::notch_die xMin] + [$::notch_die xMax]) / 2}]
  set corner_y [expr {([$::notch_die yMin] + [$::notch_die yMax]) / 2}]
  set step [ord::microns_to_dbu 0.54]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$x + $width <= $corner_x || $y >= $corner_y} {
      continue
    }
    lassign [pin_centroid $inst] x y
    if {$x + $width > $corner_x && $y < $corner_y} {
      if {$x + $width - $corner_x < $corner_y - $y} {
        set x [expr {$corner_x - $width - $step}]
      } else {
        set y [expr {$corner_y + $step}]
      }
    }
    $inst setLocation $x $y
    incr moved
  }
  puts "Regions: $moved cells moved out of the notch"
  return $moved
}

# Move the port buffers to their ports
# Timing-driven placement has left an output buffer on the far side of the
# die from its port (output607 of axi_araddr[6], 400 um away, -662 ps).
# Each port buffer goes just inside the core next to its pin.
proc move_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inset [ord::microns_to_dbu 0.54]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] == 0 && [$box xMax] == 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(input|output)[0-9]+$} [$inst getName]] || [$inst isFixed]} {
        continue
      }
      set master [$inst getMaster]
      set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
      set x [expr {max([$core xMin] + $inset, min($x, [$core xMax] - [$master getWidth] - $inset))}]
      set y [expr {max([$core yMin] + $inset, min($y, [$core yMax] - [$master getHeight] - $inset))}]
      lassign [$inst getLocation] old_x old_y
      if {abs($old_x - $x) + abs($old_y - $y) > [ord::microns_to_dbu 20]} {
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  puts "Regions: $moved port buffers moved next to their ports"
  return $moved
}

move_port_buffers

# Move the fill broadcast out of the strip above u_front
# Left there next to the AXI pins, its registers got their clock over one
# span across the partition, 136 ps late at FF against 4 ps at SS. Each
# goes straight down into the spine under u_front, and the read data
# crosses the partition on the upper layers instead. A placement region
# for them made global placement diverge (GPL-0307).
proc move_into_spine {patterns} {
  set block [ord::get_db_block]
  set front [[$block findInst u_front] getBBox]
  set target [expr {[$front yMin] - [ord::microns_to_dbu 4.0]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y > [$front yMin]} {
      $inst setLocation $x $target
      incr moved
    }
  }
  puts "Regions: $moved fill broadcast cells moved into the spine under u_front"
}
move_into_spine $::env(SPINE_CELLS)

# Remove detoured repair buffer chains and buffer again
# Global placement's own buffers hug the notch where their nets cross it
# (one of u_bank1's responses went down to the die's bottom edge and back,
# 800 ps). A chain of single-load repair buffers is removed when its path is
# more than 1.5 times, and 40 um, longer than the straight distance from its
# driver to its loads, and repair then buffers those nets again from the
# cells' places. Removing every repair buffer instead left repair_design
# with the unbuffered high-fanout nets, on which it had not finished after
# 15 minutes.
proc repair_buffer {inst} {
  return [regexp {^(wire|place|rebuffer|split)[0-9]+$} [$inst getName]]
}

proc single_load {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads [$iterm getInst]
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set stale {}
set chains 0
foreach inst [$block getInsts] {
  if {![repair_buffer $inst]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || [repair_buffer [$driver getInst]]} {
    continue
  }
  set chain [list $inst]
  set points [list [[$driver getInst] getLocation] [$inst getLocation]]
  while {[set next [single_load [lindex $chain end]]] ne "" && [repair_buffer $next]} {
    lappend chain $next
    lappend points [$next getLocation]
  }
  set last [lindex $chain end]
  set ends [lmap iterm [[[$last findITerm Y] getNet] getITerms] {
    expr {[$iterm getInst] eq $last ? [continue] : [[$iterm getInst] getLocation]}
  }]
  if {![llength $ends]} {
    continue
  }
  set end_x [expr {[tcl::mathop::+ {*}[lmap point $ends {lindex $point 0}]] / [llength $ends]}]
  set end_y [expr {[tcl::mathop::+ {*}[lmap point $ends {lindex $point 1}]] / [llength $ends]}]
  lappend points [list $end_x $end_y]
  set path 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set path [expr {$path + [distance [lindex $points [expr {$index - 1}]] [lindex $points $index]]}]
  }
  set direct [distance [lindex $points 0] [lindex $points end]]
  if {$path > 1.5 * $direct + [ord::microns_to_dbu 40]} {
    lappend stale {*}[lmap buffer $chain {$buffer getName}]
    incr chains
  }
}
if {[llength $stale]} {
  puts "Regions: $chains detoured chains of [llength $stale] repair buffers removed"
  remove_buffers {*}$stale
}
move_out_of_notch
estimate_parasitics -placement
repair_design
move_out_of_notch
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp -skip_gate_cloning
move_out_of_notch

# Tie the new cells' supply pins
global_connect
