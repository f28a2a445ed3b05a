// Gather response buffer

module rc_top_rsp_buffer
  import rc_pkg::*;
#(
  parameter int SLOTS = RSP_CREDITS
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // beats from the bank
  input  logic [1:0]                           rsp_valid,
  input  logic [1:0]                           rsp_err,
  input  logic [2*SECTOR_BITS-1:0]             rsp_data,

  // stored sectors, entry 2s+l is lane l of slot s
  output logic [2*SLOTS*SECTOR_BITS-1:0]       entry_data,
  output logic [2*SLOTS-1:0]                   entry_err,

  // slots holding two sectors, now and after this edge
  output logic [SLOTS-1:0]                     pair,
  output logic [SLOTS-1:0]                     pair_next,
  output logic [1:0]                           arrivals
);

  // One slot per beat, written in order as beats arrive. The gather lets
  // no more than SLOTS beats in, so a slot is free when reused.
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [SLOT_BITS-1:0] write_slot;

  assign arrivals = rsp_valid[0] ? (rsp_valid[1] ? 2'd2 : 2'd1) : 2'd0;

  // store each beat whole in the next slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                     slot_clk;
    logic [2*SECTOR_BITS+1:0] slot_q;

    rc_clock_gate u_gate (
      .clk(clk),
      .enable(rsp_valid[0] & (write_slot == SLOT_BITS'(s))),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= {rsp_err, rsp_data};
    end

    assign entry_data[2*SECTOR_BITS*s +: 2*SECTOR_BITS] = slot_q[2*SECTOR_BITS-1:0];
    assign entry_err[2*s +: 2] = slot_q[2*SECTOR_BITS +: 2];
  end

  // note which slots hold two sectors
  always_comb begin
    pair_next = pair;
    if (rsp_valid[0]) begin
      pair_next[write_slot] = rsp_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      pair <= '0;
    end else begin
      pair <= pair_next;
      if (rsp_valid[0]) begin
        write_slot <= (write_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : write_slot + 1'b1;
      end
    end
  end

endmodule
