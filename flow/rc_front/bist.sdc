# Front-end constraints, BIST mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Collar select
# The collars switch on the register that captures bist_mode. The controller
# sets it a cycle before the march's first operation and clears it a cycle
# after the last, and no SRAM enable is high in the cycle after it changes
# (an assertion beside the register checks this in every RTL run), so the
# path through the selects to the SRAM pins has two cycles.
set collar_register [get_cells {bist_mode_q*}]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input"]
set_multicycle_path -setup 2 -from $collar_register -to $sram_pins
# Keep the hold check at the launch edge of the two-cycle path
set_multicycle_path -hold 1 -from $collar_register -to $sram_pins

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAMs have only a typical view
set sram_cells [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets
# Every port is registered on both sides of the boundary. Of the cycle, 650 ps
# belong to the top's wiring and the register beyond it, leaving 320 ps inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 650

# Footprint requests
set request_in [get_ports {req_valid req_data*}]
set_input_delay {*}$outside -max $budget $request_in
set_input_delay {*}$outside -min 0 $request_in
set request_out [get_ports req_ready]
set_output_delay {*}$outside -max $budget $request_out
set_output_delay {*}$outside -min 0 $request_out

# Lookups to the banks
set lookup_in [get_ports lk_credit*]
set_input_delay {*}$outside -max $budget $lookup_in
set_input_delay {*}$outside -min 0 $lookup_in
set lookup_out [get_ports -filter "direction == output" lk_*]
set_output_delay {*}$outside -max $budget $lookup_out
set_output_delay {*}$outside -min 0 $lookup_out

# Group descriptors to the gather
set group_in [get_ports grp_credit]
set_input_delay {*}$outside -max $budget $group_in
set_input_delay {*}$outside -min 0 $group_in
set group_out [get_ports -filter "direction == output" grp_*]
set_output_delay {*}$outside -max $budget $group_out
set_output_delay {*}$outside -min 0 $group_out

# Fill requests from the banks
set fill_request_in [get_ports -filter "direction == input" fr_*]
set_input_delay {*}$outside -max $budget $fill_request_in
set_input_delay {*}$outside -min 0 $fill_request_in
set fill_request_out [get_ports fr_credit*]
set_output_delay {*}$outside -max $budget $fill_request_out
set_output_delay {*}$outside -min 0 $fill_request_out

# Metadata fill beats from the broadcast
set metadata_in [get_ports mfill_*]
set_input_delay {*}$outside -max $budget $metadata_in
set_input_delay {*}$outside -min 0 $metadata_in

# AXI read address channel
set axi_in [get_ports axi_arready]
set_input_delay {*}$outside -max $budget $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set axi_out [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$outside -max $budget $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# Register bus and reset
set control_in [get_ports {rst_n cfg_valid cfg_we cfg_addr* cfg_wdata* cfg_inval cfg_inval_all cfg_inval_ref*}]
set_input_delay {*}$outside -max $budget $control_in
set_input_delay {*}$outside -min 0 $control_in
set control_out [get_ports {cfg_rdata* cfg_busy cfg_idle}]
set_output_delay {*}$outside -max $budget $control_out
set_output_delay {*}$outside -min 0 $control_out

# BIST broadcast
set bist_in [get_ports -filter "direction == input" bist_*]
set_input_delay {*}$outside -max $budget $bist_in
set_input_delay {*}$outside -min 0 $bist_in
set bist_out [get_ports bist_fail*]
set_output_delay {*}$outside -max $budget $bist_out
set_output_delay {*}$outside -min 0 $bist_out

# Scan ports
set scan_in_ports [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $budget $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set scan_out_ports [get_ports scan_out*]
set_output_delay {*}$outside -max $budget $scan_out_ports
set_output_delay {*}$outside -min 0 $scan_out_ports
