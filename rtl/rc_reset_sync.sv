// Reset synchronizer

module rc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_in,
  output logic rst_sync_n,
  output logic scan_out
);

  logic arst_n;
  logic stage;
  logic stage_d;

  // hold reset off in test so the chain shifts
  assign arst_n = rst_n | test_mode;

  // scan mux ahead of D, since the kit's scan flop has no reset pin
  assign stage_d = scan_en ? scan_in : 1'b1;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      stage <= stage_d;
      rst_sync_n <= stage;
    end
  end

  assign scan_out = rst_sync_n;

endmodule
