// Metadata tag clearing walk

module rc_front_walk
  import rc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     cfg_inval,
  input  logic                     cfg_inval_all,
  input  logic [REF_BITS-1:0]      cfg_inval_ref,
  output logic                     busy,
  output logic                     busy_next,

  // tag array port while busy
  output logic [META_SET_BITS-1:0] walk_set,
  output logic [1:0]               walk_ce,
  output logic                     walk_we,
  input  logic [18:14]             tag_rdata0,
  input  logic [18:14]             tag_rdata1
);

  logic                clear_all;
  logic                check_phase;
  logic [REF_BITS-1:0] clear_ref;
  logic                last_set;
  logic                step;
  logic                finish;
  logic [1:0]          match;

  // clear all sets, or check one slot
  assign last_set = &walk_set;
  assign step = clear_all | check_phase;
  assign finish = busy & step & last_set;
  assign busy_next = reset | (busy ? ~finish : cfg_inval);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b1;
      clear_all <= 1'b1;
      check_phase <= 1'b0;
      walk_set <= '0;
    end else if (!busy) begin
      busy <= cfg_inval;
      clear_all <= cfg_inval_all;
      check_phase <= 1'b0;
      walk_set <= '0;
    end else begin
      busy <= ~finish;
      check_phase <= ~clear_all & ~check_phase;
      if (step) begin
        walk_set <= walk_set + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      clear_ref <= cfg_inval_ref;
    end
  end

  // match the slot field of each tag
  assign match[0] = tag_rdata0[18] & (tag_rdata0[17:14] == clear_ref);
  assign match[1] = tag_rdata1[18] & (tag_rdata1[17:14] == clear_ref);

  assign walk_ce = (clear_all | ~check_phase) ? 2'b11 : match;
  assign walk_we = clear_all | check_phase;

endmodule
