// SRAM BIST collar

module rc_bist_collar #(
  parameter int WIDTH = 128,
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,

  // functional side
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wdata,

  // BIST broadcast
  input  logic                 bist_mode,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_wdata,
  input  logic                 bist_expect,
  input  logic                 bist_clear,
  output logic                 bist_fail,

  // macro pins
  output logic                 ram_ce,
  output logic                 ram_we,
  output logic [ADDR_BITS-1:0] ram_addr,
  output logic [WIDTH-1:0]     ram_wdata,
  input  logic [WIDTH-1:0]     ram_rdata
);

  logic in_range;
  logic check_q;
  logic expect_q;
  logic mismatch;

  // shallow arrays skip the upper part of the march
  if (ADDR_BITS < 8) begin : g_shallow
    assign in_range = ~|bist_addr[7:ADDR_BITS];
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // select the macro's source
  assign ram_ce = bist_mode ? (bist_ce & in_range) : ce;
  assign ram_we = bist_mode ? bist_we : we;
  assign ram_addr = bist_mode ? bist_addr[ADDR_BITS-1:0] : addr;
  assign ram_wdata = bist_mode ? {WIDTH{bist_wdata}} : wdata;

  // remember which reads to compare
  always_ff @(posedge clk) begin
    check_q <= bist_mode & bist_ce & ~bist_we & in_range & ~bist_clear;
    expect_q <= bist_expect;
  end

  assign mismatch = ram_rdata != {WIDTH{expect_q}};

  // sticky fail bit
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_q & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
