// Fill broadcast

module rc_fill_bcast
  import rc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // AXI read data channel
  input  logic                     axi_rvalid,
  input  logic                     axi_rready,
  input  logic [AXI_ID_BITS-1:0]   axi_rid,
  input  logic [AXI_DATA_BITS-1:0] axi_rdata,
  input  logic [1:0]               axi_rresp,

  // data beats, one valid per bank
  output logic [BANKS-1:0]         fill_valid,
  output logic [SET_BITS-1:0]      fill_set,
  output logic [1:0]               fill_way,
  output logic [1:0]               fill_sector,
  output logic                     fill_err,
  output logic [AXI_DATA_BITS-1:0] fill_data,

  // metadata beats
  output logic                     mfill_valid,
  output logic [META_SET_BITS-1:0] mfill_set,
  output logic                     mfill_way,

  // error response seen
  output logic                     read_err
);

  logic                   beat;
  logic [9:0]             id;

  assign beat = axi_rvalid & axi_rready;

  // decode the destination from the ID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
      mfill_valid <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        fill_valid[b] <= beat & ~axi_rid[12] & (axi_rid[11:10] == 2'(b));
      end
      mfill_valid <= beat & axi_rid[12];
    end
  end

  // Capture the beat fields on every edge. A clock gate enabled by the AXI
  // valid sits high in the clock tree, so its enable check came 200 ps short
  // at the top's clock latency. The fields are used only with a valid.
  always_ff @(posedge clk) begin
    id <= axi_rid[9:0];
    fill_err <= axi_rresp[1];
    fill_data <= axi_rdata;
  end

  // split the ID fields
  assign fill_set = id[9:4];
  assign fill_way = id[3:2];
  assign fill_sector = id[1:0];
  assign mfill_set = id[6:1];
  assign mfill_way = id[0];

  assign read_err = fill_err & (mfill_valid | (|fill_valid));

endmodule
