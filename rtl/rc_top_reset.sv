// Reset synchronizers and partition resets

module rc_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,
  output logic       core_rst_n,
  output logic       top_rst_n,
  output logic       reg_side_rst_n,
  output logic [4:0] part_rst_n
);

  // synchronize the core reset
  rc_reset_sync u_core_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .rst_sync_n(core_rst_n),
    .scan_out(scan_out[0])
  );

  // synchronize the register port reset
  rc_reset_sync u_reg_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .rst_sync_n(reg_side_rst_n),
    .scan_out(scan_out[1])
  );

  // Register the reset once more for the top's own logic, so that the
  // synchronizer output drives only the port gates and these registers.
  always_ff @(posedge clk) begin
    top_rst_n <= core_rst_n;
  end

  // register one synchronous reset per partition
  always_ff @(posedge clk) begin
    part_rst_n <= {5{core_rst_n}};
  end

endmodule
