// Elvas-RC top level

module elvas_rc
  import rc_pkg::*;
(
  // clocks and resets
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,

  // request input
  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [63:0]              req_data,

  // data output
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [511:0]             out_data,
  output logic [1:0]               out_lane,
  output logic [15:0]              out_tag,
  output logic [15:0]              out_block,
  output logic [3:0]               out_sector,
  output logic [5:0]               out_length,
  output logic [1:0]               out_last,
  output logic [1:0]               out_err,

  // AXI4 read master
  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  output logic [AXI_ADDR_BITS-1:0] axi_araddr,
  output logic [AXI_ID_BITS-1:0]   axi_arid,
  output logic [7:0]               axi_arlen,
  output logic [2:0]               axi_arsize,
  output logic [1:0]               axi_arburst,
  input  logic                     axi_rvalid,
  output logic                     axi_rready,
  input  logic [AXI_ID_BITS-1:0]   axi_rid,
  input  logic [AXI_DATA_BITS-1:0] axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,

  // register port
  input  logic                     reg_req,
  output logic                     reg_ack,
  input  logic                     reg_we,
  input  logic [15:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic [31:0]              reg_rdata,

  // test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  // BIST status
  output logic                     bist_done,
  output logic                     bist_fail
);

endmodule
