# A partition's abstract whose obstructions cover its whole outline

# write_abstract_lef -bloat_occupied_layers covers each occupied layer with
# the bounding box of its shapes, so a timing ECO that adds a cell or a wire
# near an edge changes the abstract: the bank's ECO took the box from
# 114.707 to 114.719 um, and the top's sign-off then found its LEF 12
# obstructions different from the one its layout was made with. Every
# obstruction is widened here to the die, the same for every variant.
proc write_die_abstract {path} {
  write_abstract_lef -bloat_occupied_layers $path
  set die [[ord::get_db_block] getDieArea]
  set box [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set stream [open $path r]
  set lines [split [read $stream] "\n"]
  close $stream
  set output {}
  set in_obstruction 0
  set widened 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^(\s*)(RECT|POLYGON)\M} $line -> indent kind]} {
      if {$kind ne "RECT"} {
        error "Abstract: an obstruction polygon in $path: $line"
      }
      lappend output "${indent}RECT  $box ;"
      incr widened
      continue
    }
    lappend output $line
  }
  if {!$widened} {
    error "Abstract: no obstruction in $path"
  }
  set stream [open $path w]
  puts -nonewline $stream [join $output "\n"]
  close $stream
  puts "Abstract: $widened obstructions widened to the die ($box) in $path"
}
