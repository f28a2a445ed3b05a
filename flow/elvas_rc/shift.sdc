# Elvas-RC top constraints, scan shift mode

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Test controls on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Port budgets
# Every port is held to 20% of the shift period, against its own clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
set budget 2000

# Core ports
# Chains 125 and 126 shift on reg_clk, so their scan ports are budgeted
# against reg_clk with the register port.
set ::register_chains {scan_in[125] scan_in[126] scan_out[125] scan_out[126]}
proc core_ports {direction patterns} {
  lmap port [get_ports -filter "direction == $direction" $patterns] {
    if {[get_full_name $port] in $::register_chains} {
      continue
    }
    set port
  }
}
set core_in [core_ports input {req_* out_* axi_* scan_en test_mode scan_in*}]
set_input_delay {*}$core -max $budget $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [core_ports output {req_* out_* axi_* scan_out* bist_*}]
set_output_delay {*}$core -max $budget $core_out
set_output_delay {*}$core -min 0 $core_out

# Register port and its chains
set port_in [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[125] scan_in[126]}]
set_input_delay {*}$register -max $budget $port_in
set_input_delay {*}$register -min 0 $port_in
set port_out [get_ports {reg_ack reg_rdata* scan_out[125] scan_out[126]}]
set_output_delay {*}$register -max $budget $port_out
set_output_delay {*}$register -min 0 $port_out

# Register port crossings
# The crossings keep their functional bound and have no hold check, since the
# two shift clocks stay asynchronous.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 1000
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
