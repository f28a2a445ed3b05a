// Spine register stage

module rc_top_stage #(
  parameter int VALID_BITS = 1,
  parameter int DATA_BITS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [VALID_BITS-1:0] in_valid,
  input  logic [DATA_BITS-1:0]  in_data,
  output logic [VALID_BITS-1:0] out_valid,
  output logic [DATA_BITS-1:0]  out_data
);

  logic data_clk;

  // register the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // load the payload only with a transfer
  rc_clock_gate u_gate (
    .clk(clk),
    .enable(|in_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
