# Hand-off views of one level

set views_script [file join [file dirname [info script]] views.tcl]

# Write a partition's abstract as the top reads it
if {![info exists ::env(CORNER)] && ![info exists ::env(NOTCH)]} {
  source $views_script
}

# Write the top's abstract with the notch left open
# With -bloat_occupied_layers every layer is blocked over the bounding box of
# its shapes, which for the L is the whole box. The notch is cut out of each
# obstruction again, since the kit's technology LEF has no OVERLAP layer that
# could describe the L.
if {![info exists ::env(CORNER)]} {
  set level $::env(LEVEL)
  set view_dir $::env(VIEW_DIR)
  file mkdir $view_dir
  read_db $::env(ODB)
  set block [ord::get_db_block]

  # Take the notch as the floorplan sets it, the box's lower right quarter
  set die [$block getDieArea]
  set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set notch [list $notch_x [$die yMin] [$die xMax] $notch_y]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $notch_x && [$box yMin] < $notch_y} {
      error "Handoff: [$inst getName] lies in the notch of $level"
    }
  }
  set notch_um [lmap value $notch {ord::dbu_to_microns $value}]
  puts [format "Handoff: notch of %s from (%.3f, %.3f) to (%.3f, %.3f) um" $level {*}$notch_um]

  set bloated $view_dir/${level}_bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated

  # Cut the notch out of every obstruction rectangle
  lassign $notch_um left bottom right top
  set stream [open $bloated r]
  set lines [split [read $stream] "\n"]
  close $stream
  set output {}
  set in_obstruction 0
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    if {!$in_obstruction || ![regexp {^\s*(RECT|POLYGON)\M} $line]} {
      lappend output $line
      continue
    }
    if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      error "Handoff: unparsed obstruction in $bloated: $line"
    }
    if {$x1 <= $left || $x0 >= $right || $y1 <= $bottom || $y0 >= $top} {
      lappend output $line
      continue
    }
    set pieces [list \
      [list $x0 [expr {max($y0, $top)}] $x1 $y1] \
      [list $x0 $y0 $x1 [expr {min($y1, $bottom)}]] \
      [list $x0 [expr {max($y0, $bottom)}] [expr {min($x1, $left)}] [expr {min($y1, $top)}]] \
      [list [expr {max($x0, $right)}] [expr {max($y0, $bottom)}] $x1 [expr {min($y1, $top)}]]]
    foreach piece $pieces {
      lassign $piece a b c d
      if {$c > $a && $d > $b} {
        lappend output [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $a $b $c $d]
      }
    }
    incr cut
  }
  set stream [open $view_dir/$level.lef w]
  puts -nonewline $stream [join $output "\n"]
  close $stream
  file delete $bloated
  puts "Handoff: $view_dir/$level.lef from $::env(ODB), notch cut from $cut obstructions"
  exit
}

# Read the partitions' views of the same corner first
# At the top, a partition without a Liberty cell cuts every path through it,
# and the top's model would lose the request and AXI arcs.
if {[info exists ::env(PARTITION_LIBS)]} {
  foreach lib $::env(PARTITION_LIBS) {
    if {![file exists $lib]} {
      error "Handoff: partition view $lib is missing"
    }
    read_liberty $lib
    puts "Handoff: read $lib"
  }
}

# Write the timing view as the partitions' views are written
source $views_script

if {![file exists $view_dir/${level}_$corner.lib]} {
  error "Handoff: no timing model written for $level at $corner"
}
