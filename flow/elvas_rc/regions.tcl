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
# Timing-driven placement and repair put buffers of long nets at their
# loads' centroid, which may lie in the notch, farther from any row than the
# legalizer searches. Each such cell goes to the point just outside the
# notch, on its upper or its left edge, that is nearest to the pins it
# connects to, and the nets that it lengthened are then repaired again.
# The hook is sourced inside a procedure, so the shared names are global.
set ::notch_die [$block getDieArea]
proc neighbour_distance {inst x y} {
  set total 0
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
      lassign [$other_inst getLocation] other_x other_y
      set total [expr {$total + abs($other_x - $x) + abs($other_y - $y)}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set total [expr {$total + abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    }
  }
  return $total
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
    set best ""
    set best_distance ""
    foreach candidate [list [list [expr {$corner_x - $width - $step}] $y] [list $x [expr {$corner_y + $step}]]] {
      set distance [neighbour_distance $inst {*}$candidate]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    $inst setLocation {*}$best
    incr moved
  }
  puts "Regions: $moved cells moved out of the notch"
  return $moved
}

# Move the port buffers to their ports
# Timing-driven placement has left an output buffer on the far side of the
# die from its port (output607 of axi_araddr[6], 400 um away, -662 ps), and
# repair then buffered the long net to it instead of moving it. Each port
# buffer goes just inside the core next to its pin.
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
        lappend ::moved_port_buffers $inst
        incr moved
      }
    }
  }
  puts "Regions: $moved port buffers moved next to their ports"
  return $moved
}

# Return the repair buffers in a single-load chain from a port buffer
# The chain runs back from an output port's buffer and forward from an input
# port's buffer, as far as a cell that is no buffer or a net with other loads.
proc repair_chain {inst} {
  set chain {}
  set output [expr {[string match output* [$inst getName]]}]
  for {set depth 0} {$depth < 50} {incr depth} {
    if {$output} {
      set net [[$inst findITerm A] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
        break
      }
      set inst [$driver getInst]
    } else {
      set net [[$inst findITerm Y] getNet]
      set loads [lsearch -all -inline -not [$net getITerms] [$inst findITerm Y]]
      if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        break
      }
      set inst [[lindex $loads 0] getInst]
    }
    if {![regexp {^(wire|place|rebuffer|split)[0-9]+$} [$inst getName]]} {
      break
    }
    lappend chain [$inst getName]
  }
  return $chain
}

set ::moved_port_buffers {}
set port_buffers [move_port_buffers]
set stale {}
foreach inst $::moved_port_buffers {
  lappend stale {*}[repair_chain $inst]
}
if {[llength $stale]} {
  puts "Regions: [llength $stale] repair buffers removed from the moved port buffers' nets"
  remove_buffers {*}$stale
}
if {[move_out_of_notch] + $port_buffers} {
  estimate_parasitics -placement
  repair_design
  move_out_of_notch
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
  move_out_of_notch
}
