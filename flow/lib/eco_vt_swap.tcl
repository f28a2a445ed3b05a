# Swap the clock gates whose enable misses setup to a faster threshold
# voltage, on a routed database in place (a stage of its own)
#
# The flavours of one ASAP7 cell share their layout, so the swap needs no
# new routing, only a new GDS. After its fourth ECO round the bank's only
# miss was setup -1.3 ps at SS into u_fill_gate.u_icg/ENA (fill_valid, with
# 81 ps of the RVT gate's setup time); with the LVT gate a trial on the
# same database and sign-off's parasitics read +23.1 ps there, the design's
# worst setup +2.0 ps (fill_data_q[225]) and worst hold from +5.4 to
# +8.0 ps.
#
# Each clock gate whose enable is within ECO_VT_SETUP_MARGIN (5 ps) of setup
# takes the L, then the SL flavour; a flavour stays only where the design's
# worst setup slack rises and its worst hold stays at or above both its
# value before and the hold margin (ECO_HOLD_MARGIN, 8 ps).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/lib/eco_sdc.tcl
eco_strip_net_loads $::env(RESULTS_DIR)/6_1_fill.sdc
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_DIR)/SS.spef
read_spef -corner fast $::env(SPEF_DIR)/FF.spef
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_DIR)/SS.spef
read_spef -corner fast $::env(SPEF_DIR)/FF.spef

proc vt_worst {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
set margin [expr {[info exists ::env(ECO_VT_SETUP_MARGIN)] ? $::env(ECO_VT_SETUP_MARGIN) : 5.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8.0}]
lassign [vt_worst] setup_before hold_before
puts "ECO Vt: setup WNS [format %.1f $setup_before] ps, hold WNS [format %.1f $hold_before] ps before"
set swapped 0
foreach cell [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  if {$enable eq ""} {
    continue
  }
  set slack [get_property $enable slack_max]
  if {$slack eq "" || $slack >= $margin} {
    continue
  }
  set own [get_property $cell ref_name]
  if {![regexp {^(ICG\w+)_ASAP7_75t_(\w+)$} $own -> base vt]} {
    continue
  }
  lassign [vt_worst] best_setup best_hold
  set best $own
  foreach flavour {L SL} {
    if {$flavour eq $vt} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_$flavour] 0]
    lassign [vt_worst] setup hold
    puts "ECO Vt: [get_full_name $cell] as ${base}_ASAP7_75t_$flavour: setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps"
    if {$setup > $best_setup && $hold >= [expr {min($hold_before, $hold_margin)}]} {
      set best ${base}_ASAP7_75t_$flavour
      set best_setup $setup
    }
  }
  replace_cell $cell [lindex [get_lib_cells */$best] 0]
  if {$best ne $own} {
    incr swapped
    puts "ECO Vt: [get_full_name $cell] $own to $best (enable slack [format %.1f $slack] ps)"
  }
}
lassign [vt_worst] setup_after hold_after
puts "ECO Vt: $swapped clock gates swapped; setup WNS [format %.1f $setup_after] ps, hold WNS [format %.1f $hold_after] ps after"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
