# Placed top as shapes for the picture

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(SHAPES) w]
proc box_um {box} {
  return [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [ord::dbu_to_microns $v]}]
}

# Outline, notch and regions
puts $out "die [box_um [$block getDieArea]]"
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M9"} {
    puts $out "blockage [box_um $box]"
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out "region [box_um $box] [$region getName]"
  }
}

# Partitions, cells and pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "partition [box_um [$inst getBBox]] [$inst getName]:[$inst getOrient]"
  } elseif {![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    puts $out "cell [box_um [$inst getBBox]]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $out "pin [box_um [$bpin getBBox]]"
  }
}

# Top straps on M9
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        puts $out "strap [box_um $box] [$net getName]"
      }
    }
  }
}
close $out
puts "Image: shapes written to $::env(SHAPES)"
