# Elvas-RC top constraints, BIST mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Test controls off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAMs have only a typical view
set sram_cells [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Partition views
# write_timing_model gives each output of a partition one clock-to-output
# arc, the late one, in every corner's view, so the early derate above
# leaves hold from the partitions' outputs optimistic. The bank alone at FF
# reads rsp_data[73] at 283.4 ps early and 295.9 ps late, and its fast view
# carries 295.9 ps; flat timing then read hold -8.1 ps at FF into
# u_gather.g_bank[0].u_buffer.g_slot[1].slot_q[73], where the top with the
# views read +2.9 ps (fifth rebuild, top r5-eco-2). The views' arcs take
# 0.90 early (0.95 times the 0.958 of that path, rounded down); late stays
# 1.05. Flat timing has no such cells, and keeps the derates above.
set partition_cells [get_lib_cells -quiet {*/rc_bank */rc_front}]
if {[llength $partition_cells]} {
  set_timing_derate -early -cell_delay 0.90 $partition_cells
}

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Request input
set request_in [get_ports {req_valid req_data*}]
set_input_delay {*}$core -max 400 $request_in
set_input_delay {*}$core -min 0 $request_in
set_output_delay {*}$core -max 400 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# Data output
set data_out [get_ports -filter "direction == output" out_*]
set_output_delay {*}$core -max 450 $data_out
set_output_delay {*}$core -min 0 $data_out
set_input_delay {*}$core -max 450 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# AXI read master
set axi_in [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$core -max 550 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set axi_out [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$core -max 550 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# Test and BIST status, at 20% of the core period
# Chains 125 and 126 hold only reg_clk flops, so their scan ports take 20% of
# the register port's period against reg_clk, as in the shift mode.
set ::register_chains {scan_in[125] scan_in[126] scan_out[125] scan_out[126]}
proc core_ports {direction patterns} {
  lmap port [get_ports -filter "direction == $direction" $patterns] {
    if {[get_full_name $port] in $::register_chains} {
      continue
    }
    set port
  }
}
set test_in [core_ports input {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max 200 $test_in
set_input_delay {*}$core -min 0 $test_in
set test_out [core_ports output {scan_out* bist_done bist_fail}]
set_output_delay {*}$core -max 200 $test_out
set_output_delay {*}$core -min 0 $test_out
set register_test_in [get_ports {scan_in[125] scan_in[126]}]
set_input_delay {*}$register -max 1000 $register_test_in
set_input_delay {*}$register -min 0 $register_test_in
set register_test_out [get_ports {scan_out[125] scan_out[126]}]
set_output_delay {*}$register -max 1000 $register_test_out
set_output_delay {*}$register -min 0 $register_test_out

# Register port
set port_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register -max 2500 $port_in
set_input_delay {*}$register -min 0 $port_in
set port_out [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -max 2500 $port_out
set_output_delay {*}$register -min 0 $port_out

# Register port crossings
# The held access crosses into clk qualified by its synchronized request, and
# the acknowledge and read data come back the same way. Each crossing is
# bounded to one core period so that the held words settle before the far side
# samples them, and has no hold check since the clocks are asynchronous.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 1000
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous resets
# Both resets assert asynchronously into their synchronizers and force the
# port handshakes low at once. Each path is bounded to one core period and has
# no hold or removal check, since assertion has no clock.
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency -from $resets 1000
set_false_path -hold -from $resets
