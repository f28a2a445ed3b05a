# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]

# Read sign-off's extracted parasitics, one file a corner
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_DIR)/SS.spef
read_spef -corner fast $::env(SPEF_DIR)/FF.spef
puts "ECO: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps before"

# Note every cell's master and place, to find the nets that change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew and capacitance, then setup and hold
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# Upsize the clock buffers whose registers see a slow edge
# Sign-off holds register clock pins to 60 ps at the typical corner, which
# is about 66 ps at the slow one. The frame table's gated leaves are long.
set upsized {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < 58.0} {
    continue
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set cell [get_cells -of_objects $driver]
  if {[string match BUF* [get_property $cell ref_name]] && [lsearch -exact $upsized [get_full_name $cell]] < 0} {
    lappend upsized [get_full_name $cell]
  }
}
foreach name $upsized {
  replace_cell [get_cells $name] [lindex [get_lib_cells */BUFx24_ASAP7_75t_L] 0]
}
puts "ECO: [llength $upsized] clock buffers upsized"

# Upsize the buffers that drive a slow edge into any input
# repair_design judges nets by their estimated wires, which miss the
# detours of the routed ones, so the extracted slews pick the drivers here.
set upsized {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < 290.0} {
    continue
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  if {[string match BUF* [get_property $cell ref_name]] && [lsearch -exact $upsized [get_full_name $cell]] < 0} {
    lappend upsized [get_full_name $cell]
  }
}
foreach name $upsized {
  replace_cell [get_cells $name] [lindex [get_lib_cells */BUFx24_ASAP7_75t_L] 0]
}
puts "ECO: [llength $upsized] signal buffers upsized"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin 5 -allow_setup_violations

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Drop the wires of every net whose pins changed or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength [$block getInsts]] cells, [dict size $changed] nets to route again"
global_route -end_incremental

# Route the changed nets, then fill and connect the supplies
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
