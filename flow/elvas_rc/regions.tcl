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

if {[move_out_of_notch]} {
  estimate_parasitics -placement
  repair_design
  move_out_of_notch
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
  move_out_of_notch
}
