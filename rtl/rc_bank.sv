// Cache bank partition

module rc_bank
  import rc_pkg::*;
#(
  parameter int WAIT_DEPTH = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // scan
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  // lookups from the front end
  input  logic                        lk_valid,
  input  logic [SET_BITS-1:0]         lk_set,
  input  logic [TAG_BITS-1:0]         lk_tag,
  input  logic [2:0]                  lk_count,
  output logic                        lk_credit,

  // responses to the gather
  output logic [1:0]                  rsp_valid,
  output logic [1:0]                  rsp_err,
  output logic [2*SECTOR_BITS-1:0]    rsp_data,
  input  logic                        rsp_credit,

  // fill requests to the front end
  output logic                        fr_valid,
  output logic [SET_BITS-1:0]         fr_set,
  output logic [1:0]                  fr_way,
  output logic [TAG_BITS-1:0]         fr_tag,
  output logic [2:0]                  fr_count,
  input  logic                        fr_credit,

  // fill beats from the broadcast
  input  logic                        fill_valid,
  input  logic [SET_BITS-1:0]         fill_set,
  input  logic [1:0]                  fill_way,
  input  logic [1:0]                  fill_sector,
  input  logic                        fill_err,
  input  logic [SECTOR_BITS-1:0]      fill_data,

  // control
  input  logic                        cfg_inval,
  input  logic                        cfg_inval_all,
  input  logic [REF_BITS-1:0]         cfg_inval_ref,
  output logic                        cfg_busy,
  output logic                        cfg_idle,

  // BIST broadcast
  input  logic                        bist_mode,
  input  logic                        bist_ce,
  input  logic                        bist_we,
  input  logic [7:0]                  bist_addr,
  input  logic                        bist_wdata,
  input  logic                        bist_expect,
  input  logic                        bist_clear,
  output logic [BANK_SRAMS-1:0]       bist_fail
);

endmodule
