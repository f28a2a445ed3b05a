// Spine register stage of a far bank's responses

module rc_top_rsp_stage
  import rc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [1:0]               in_valid,
  input  logic [1:0]               in_err,
  input  logic [2*SECTOR_BITS-1:0] in_data,
  input  logic                     room,
  output logic [1:0]               out_valid,
  output logic [1:0]               out_err,
  output logic [2*SECTOR_BITS-1:0] out_data
);

  logic data_clk;

  // Keep the beat until the gather's buffer has room for it. The bank's
  // credits count this register as the sixth place of its beats, so a new
  // beat never arrives while one is kept here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else if (in_valid[0]) begin
      out_valid <= in_valid;
    end else if (room) begin
      out_valid <= '0;
    end
  end

  // load the payload only with a transfer
  rc_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid[0]),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    {out_err, out_data} <= {in_err, in_data};
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) in_valid[0] |-> !out_valid[0] || room)
    else $error("response beat arrived while the spine stage kept one");
`endif

endmodule
