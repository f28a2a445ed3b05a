// Lookup and group descriptor dispatch

module rc_front_dispatch
  import rc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // resolved group
  input  logic                      issue_valid,
  output logic                      issue_take,
  input  logic [REF_BITS-1:0]       issue_ref,
  input  logic [RTAG_BITS-1:0]      issue_footprint_tag,
  input  logic [11:0]               issue_x,
  input  logic [11:0]               issue_y,
  input  logic [3:0]                issue_present,
  input  logic [31:0]               issue_block,
  input  logic                      issue_last,
  input  logic [3:0]                issue_need,
  input  logic [3:0]                issue_bad,
  input  logic [11:0]               issue_count,

  // lookups to the banks
  output logic [BANKS-1:0]          lk_valid,
  output logic [BANKS*SET_BITS-1:0] lk_set,
  output logic [BANKS*TAG_BITS-1:0] lk_tag,
  output logic [BANKS*3-1:0]        lk_count,
  input  logic [BANKS-1:0]          lk_credit,

  // group descriptors to the gather
  output logic                      grp_valid,
  output logic [RTAG_BITS-1:0]      grp_tag,
  output logic                      grp_last,
  output logic [3:0]                grp_present,
  output logic [3:0]                grp_bad,
  output logic [11:0]               grp_count,
  output logic [31:0]               grp_block,
  input  logic                      grp_credit,

  output logic                      pending
);

  localparam int LK_COUNT_BITS = $clog2(LK_CREDITS + 1);
  localparam int GRP_COUNT_BITS = $clog2(GRP_CREDITS + 1);

  logic [BANKS-1:0]          lk_returned;
  logic                      grp_returned;
  logic [LK_COUNT_BITS-1:0]  lk_left [BANKS];
  logic [GRP_COUNT_BITS-1:0] grp_left;
  logic [BANKS-1:0]          lk_room;
  logic [BANKS-1:0]          lk_spend;
  logic                      out_clk;
  logic [SET_BITS-1:0]       bank_set;
  logic [TAG_BITS-1:0]       bank_tag;

  // register the credit pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      lk_returned <= '0;
      grp_returned <= 1'b0;
    end else begin
      lk_returned <= lk_credit;
      grp_returned <= grp_credit;
    end
  end

  // send with every needed credit
  for (genvar b = 0; b < BANKS; b++) begin : g_room
    assign lk_room[b] = lk_left[b] != '0;
  end

  assign issue_take = issue_valid & (grp_left != '0) & (&(~issue_need | lk_room));
  assign lk_spend = issue_need & {BANKS{issue_take}};

  // count credits
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    always_ff @(posedge clk) begin
      if (reset) begin
        lk_left[b] <= LK_COUNT_BITS'(LK_CREDITS);
      end else if (lk_returned[b] != lk_spend[b]) begin
        lk_left[b] <= lk_returned[b] ? lk_left[b] + 1'b1 : lk_left[b] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grp_left <= GRP_COUNT_BITS'(GRP_CREDITS);
    end else if (grp_returned != issue_take) begin
      grp_left <= grp_returned ? grp_left + 1'b1 : grp_left - 1'b1;
    end
  end

  // All four banks get the same set and tag, since a group lies in one line of each bank.
  assign bank_set = {issue_y[2:0], issue_x[2:0]};
  assign bank_tag = {issue_ref, issue_y[11:3], issue_x[11:3]};

  always_ff @(posedge clk) begin
    if (reset) begin
      lk_valid <= '0;
      grp_valid <= 1'b0;
    end else begin
      lk_valid <= lk_spend;
      grp_valid <= issue_take;
    end
  end

  rc_clock_gate u_out_gate (
    .clk(clk),
    .enable(issue_take),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    lk_set <= {BANKS{bank_set}};
    lk_tag <= {BANKS{bank_tag}};
    lk_count <= issue_count;
    grp_tag <= issue_footprint_tag;
    grp_last <= issue_last;
    grp_present <= issue_present;
    grp_bad <= issue_bad;
    grp_count <= issue_count;
    grp_block <= issue_block;
  end

  assign pending = grp_valid;

endmodule
