# Count a routed level's placed cells by kind (make LEVEL-cells)
# Prints one line: standard cells besides fill, decap and taps, and those
# apart, with the SRAMs and partitions. The README's size row is read from
# these lines.

read_db $::env(ODB)
set counts [dict create logic 0 fill 0 tap 0 macro 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts fill
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts tap
  } else {
    dict incr counts logic
  }
}
if {[dict get $counts logic] == 0} {
  error "count_cells: no standard cells in $::env(ODB)"
}
puts "cells $::env(ODB): [dict get $counts logic] placed standard cells besides fill and taps,\
  [dict get $counts fill] fill and decap, [dict get $counts tap] taps, [dict get $counts macro] SRAMs and partitions"
