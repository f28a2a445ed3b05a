# Bank constraints, BIST mode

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
set sram_cells [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets
# Every port is registered on both sides of the boundary. Of the cycle, 650 ps
# belong to the top's wiring and the register beyond it, leaving 320 ps inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 650

# Lookups from the front end
# A lookup's set goes straight to the tag SRAMs' address and to the fill
# table's match in its first cycle, since the SRAM's input register is the
# receiving register. It keeps 470 ps inside, and 500 ps outside.
set lookup_budget 500
set lookup_in [get_ports -filter "direction == input" lk_*]
set_input_delay {*}$outside -max $lookup_budget $lookup_in
set_input_delay {*}$outside -min 0 $lookup_in
set_output_delay {*}$outside -max $budget [get_ports lk_credit]
set_output_delay {*}$outside -min 0 [get_ports lk_credit]

# Responses to the gather
set response_out [get_ports -filter "direction == output" rsp_*]
set_output_delay {*}$outside -max $budget $response_out
set_output_delay {*}$outside -min 0 $response_out
set_input_delay {*}$outside -max $budget [get_ports rsp_credit]
set_input_delay {*}$outside -min 0 [get_ports rsp_credit]

# Fill requests to the front end
set request_out [get_ports -filter "direction == output" fr_*]
set_output_delay {*}$outside -max $budget $request_out
set_output_delay {*}$outside -min 0 $request_out
set_input_delay {*}$outside -max $budget [get_ports fr_credit]
set_input_delay {*}$outside -min 0 [get_ports fr_credit]

# Fill beats from the broadcast
set fill_in [get_ports fill_*]
set_input_delay {*}$outside -max $budget $fill_in
set_input_delay {*}$outside -min 0 $fill_in

# Register bus and reset
set control_in [get_ports {rst_n cfg_inval cfg_inval_all cfg_inval_ref*}]
set_input_delay {*}$outside -max $budget $control_in
set_input_delay {*}$outside -min 0 $control_in
set control_out [get_ports {cfg_busy cfg_idle}]
set_output_delay {*}$outside -max $budget $control_out
set_output_delay {*}$outside -min 0 $control_out

# BIST broadcast
set bist_in [get_ports -filter "direction == input" bist_*]
set_input_delay {*}$outside -max $budget $bist_in
set_input_delay {*}$outside -min 0 $bist_in
set_output_delay {*}$outside -max $budget [get_ports bist_fail*]
set_output_delay {*}$outside -min 0 [get_ports bist_fail*]

# Scan ports
set scan_in_ports [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $budget $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
