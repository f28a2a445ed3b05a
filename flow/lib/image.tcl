# Layout picture of a placed partition

read_db $::env(ODB)
set block [ord::get_db_block]
set boxes $::env(BOXES)
set out [open $boxes w]

# Write the outline, then every instance and pin by kind
proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name] || [$master isFiller]} {
    continue
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $out [box_line pin [$bpin getBBox]]
  }
}
close $out

# Render the boxes in KLayout
exec klayout -zz -rd boxes=$boxes -rd image=$::env(IMAGE) -rd dbu=[$block getDbUnitsPerMicron] \
  -r [file dirname [info script]]/image.py
puts "Image: $::env(IMAGE)"
