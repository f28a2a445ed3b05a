# Top repair after global routing

# Repair slew and capacitance on the routed estimate
# The scan enable tree and long port nets were over the slew limit after
# routing, since placement had judged them on straight wires.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair setup on the global routes
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -skip_gate_cloning -repair_tns 100 -max_passes 10000
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair hold on the global routes' parasitics, read back from SPEF
# Live global-route parasitics route every hold buffer's nets again and scan
# the whole grid, and that pass had not ended its first round after 15
# minutes. Read back, they stay fixed, and only the new nets are estimated
# from placement. The ECO on the routed database takes what is left.
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
estimate_parasitics -placement
read_spef -corner slow $::env(RESULTS_DIR)/5_1_grt_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_1_grt_fast.spef
global_route -start_incremental
repair_timing -hold -hold_margin 10 -skip_gate_cloning -allow_setup_violations
detailed_placement
global_route -end_incremental
check_placement
global_connect

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
