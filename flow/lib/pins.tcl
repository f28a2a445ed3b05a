# Edge pin placement

# Return the bits of a port, or of a bus, in index order
proc port_bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend found [list $index $name]
    }
  }
  if {![llength $found]} {
    utl::error FLW 910 "Pins: no port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Place pins in order along the bottom or top edge, evenly between two x
# coordinates in microns, on the layer's tracks
proc place_pin_row {names edge layer from to} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lassign [[$block findTrackGrid $tech_layer] getGridPatternX 0] origin lines step
  set pitch [ord::dbu_to_microns $step]
  set offset [ord::dbu_to_microns $origin]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set length [expr {max(4 * $width, [$tech_layer getArea] / $width + $width)}]
  set die [$block getDieArea]
  set y [expr {$edge eq "bottom" ? [ord::dbu_to_microns [$die yMin]] : [ord::dbu_to_microns [$die yMax]]}]

  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  if {$step < 2 * $pitch} {
    utl::error FLW 911 "Pins: $count pins do not fit between $from and $to um on $layer"
  }
  set index 0
  foreach name $names {
    set x [expr {$from + ($index + 0.5) * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $width $length] -force_to_die_boundary
    incr index
  }
}

# Place pins in order along the left or right edge, evenly between two y
# coordinates in microns, on the layer's tracks
proc place_pin_column {names edge layer from to} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lassign [[$block findTrackGrid $tech_layer] getGridPatternY 0] origin lines step
  set pitch [ord::dbu_to_microns $step]
  set offset [ord::dbu_to_microns $origin]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set length [expr {max(4 * $width, [$tech_layer getArea] / $width + $width)}]
  set die [$block getDieArea]
  set x [expr {$edge eq "left" ? [ord::dbu_to_microns [$die xMin]] : [ord::dbu_to_microns [$die xMax]]}]

  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  if {$step < 2 * $pitch} {
    utl::error FLW 912 "Pins: $count pins do not fit between $from and $to um on $layer"
  }
  set index 0
  foreach name $names {
    set y [expr {$from + ($index + 0.5) * $step}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $length $width] -force_to_die_boundary
    incr index
  }
}
