# Timing and cell report at the slow corner

set platform $::env(PLATFORM_DIR)
set report_file $::env(REPORT)

# Read the slow-corner libraries of every threshold, then the design
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*]] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach name [dict keys $macros] {
  read_liberty $platform/lib/NLDM/$name.lib
}

# Estimate wires from the placement, then read the real constraints
# After the clock tree, the port budgets count from the tree's mean arrival,
# so the wires must be known before the SDC picks its reference register.
# Clock wires are estimated on M5, as the tree builder and repair saw them.
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_TREE)]} {
  set ::clock_tree_built 1
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement
read_sdc $::env(SDC)

# Count cells by kind and threshold
set counts [dict create all 0 flops 0 gates 0 slvt 0 lvt 0 rvt 0 taps 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  dict incr counts all
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isSequential] && ![string match ICG* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts gates
  }
  switch -glob $name {
    *_SL {dict incr counts slvt}
    *_L {dict incr counts lvt}
    *_R {dict incr counts rvt}
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  }
}

# Find the worst paths with their logic depth
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
proc path_summary {path_end} {
  set points [[$path_end path] pins]
  if {[get_full_name [lindex $points end]] in $::clock_sources} {
    set points [lrange $points 0 end-1]
  }
  while {[llength $points] > 2 && [string match ICG* [get_property [[lindex $points end] instance] ref_name]]} {
    set points [lrange $points 0 end-1]
  }
  set cells {}
  foreach pin $points {
    set inst [get_full_name [$pin instance]]
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  set start [get_full_name [lindex $points end]]
  set end [get_full_name [lindex $points 0]]
  return [format "%8.1f  %3d  %s -> %s" [sta::time_sta_ui [$path_end slack]] [expr {[llength $cells] - 2}] $start $end]
}

set out [open $report_file w]
puts $out "Report for $::env(LEVEL) at the slow corner: [file tail $::env(ODB)], constraints $::env(SDC)"
puts $out ""
puts $out [format "Cells                %d (flops %d, clock gates %d), taps %d" \
  [dict get $counts all] [dict get $counts flops] [dict get $counts gates] [dict get $counts taps]]
puts $out [format "Threshold shares     LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
  [expr {100.0 * [dict get $counts lvt] / [dict get $counts all]}] \
  [expr {100.0 * [dict get $counts rvt] / [dict get $counts all]}] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts all]}]]
puts $out [format "Cell area            %.1f um2 with taps" $area]
puts $out [format "Core                 %.1f um2, SRAMs %.1f um2" $core_area $macro_area]
puts $out [format "Utilization          %.1f%% of the core less the SRAMs" [expr {100.0 * $area / ($core_area - $macro_area)}]]
puts $out [format "Setup WNS            %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "Setup TNS            %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "Hold WNS             %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out ""
puts $out "Worst endpoints (slack ps, logic depth, path)"
foreach path_end [find_timing_paths -path_delay max -group_path_count 25 -endpoint_path_count 1 -sort_by_slack] {
  puts $out [path_summary $path_end]
}

# Tag read to data SRAM address, and every path into or out of an SRAM pin
set tag_macros [get_cells -filter "ref_name == fakeram7_64x28" *]
set sram_macros [get_cells -filter "ref_name =~ fakeram*" *]
puts $out ""
puts $out "Worst path from each SRAM kind and into SRAM inputs (slack ps, logic depth, path)"
foreach path_end [find_timing_paths -path_delay max -from $sram_macros -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
  puts $out [path_summary $path_end]
}
foreach path_end [find_timing_paths -path_delay max -to [get_pins -of_objects $sram_macros -filter "direction == input"] -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
  puts $out [path_summary $path_end]
}
close $out

# Full reports of the worst path and of the worst tag-to-address path
set detail [file rootname $report_file]_paths.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $detail
report_checks -path_delay max -from $tag_macros -fields {fanout cap slew} -digits 1 >> $detail
puts [exec cat $report_file]
