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

# Repair setup, then hold with a small margin
# The hold pass is bounded, since on the first routed top it ran 1,540
# rounds at -15 ps. What is left goes to the timing ECO on the routed
# database.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -skip_gate_cloning -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin 10 -skip_gate_cloning -allow_setup_violations -max_buffer_percent 15 -max_passes 200
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
global_connect

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
