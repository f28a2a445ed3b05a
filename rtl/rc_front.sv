// Front-end partition

module rc_front
  import rc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // scan
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [FRONT_SCAN_CHAINS-1:0] scan_in,
  output logic [FRONT_SCAN_CHAINS-1:0] scan_out,

  // footprint requests
  input  logic                         req_valid,
  output logic                         req_ready,
  input  logic [63:0]                  req_data,

  // lookups to the banks, bank b in slice b
  output logic [BANKS-1:0]             lk_valid,
  output logic [BANKS*SET_BITS-1:0]    lk_set,
  output logic [BANKS*TAG_BITS-1:0]    lk_tag,
  output logic [BANKS*3-1:0]           lk_count,
  input  logic [BANKS-1:0]             lk_credit,

  // group descriptors to the gather
  output logic                         grp_valid,
  output logic [RTAG_BITS-1:0]         grp_tag,
  output logic                         grp_last,
  output logic [3:0]                   grp_present,
  output logic [3:0]                   grp_bad,
  output logic [11:0]                  grp_count,
  output logic [31:0]                  grp_block,
  input  logic                         grp_credit,

  // fill requests from the banks
  input  logic [BANKS-1:0]             fr_valid,
  input  logic [BANKS*SET_BITS-1:0]    fr_set,
  input  logic [BANKS*2-1:0]           fr_way,
  input  logic [BANKS*TAG_BITS-1:0]    fr_tag,
  input  logic [BANKS*3-1:0]           fr_count,
  output logic [BANKS-1:0]             fr_credit,

  // metadata fill beats from the broadcast
  input  logic                         mfill_valid,
  input  logic [META_SET_BITS-1:0]     mfill_set,
  input  logic                         mfill_way,
  input  logic                         mfill_err,
  input  logic [AXI_DATA_BITS-1:0]     mfill_data,

  // AXI read address channel
  output logic                         axi_arvalid,
  input  logic                         axi_arready,
  output logic [AXI_ADDR_BITS-1:0]     axi_araddr,
  output logic [AXI_ID_BITS-1:0]       axi_arid,
  output logic [7:0]                   axi_arlen,
  output logic [2:0]                   axi_arsize,
  output logic [1:0]                   axi_arburst,

  // register bus
  input  logic                         cfg_valid,
  input  logic                         cfg_we,
  input  logic [5:0]                   cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic [31:0]                  cfg_rdata,
  input  logic                         cfg_inval,
  input  logic                         cfg_inval_all,
  input  logic [REF_BITS-1:0]          cfg_inval_ref,
  output logic                         cfg_busy,
  output logic                         cfg_idle,

  // BIST broadcast
  input  logic                         bist_mode,
  input  logic                         bist_ce,
  input  logic                         bist_we,
  input  logic [7:0]                   bist_addr,
  input  logic                         bist_wdata,
  input  logic                         bist_expect,
  input  logic                         bist_clear,
  output logic [FRONT_SRAMS-1:0]       bist_fail
);

endmodule
