// Metadata cache lookup

module rc_front_meta
  import rc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // group from the splitter
  input  logic                     group_valid,
  output logic                     group_take,
  input  logic [REF_BITS-1:0]      group_ref,
  input  logic [RTAG_BITS-1:0]     group_footprint_tag,
  input  logic [11:0]              group_x,
  input  logic [11:0]              group_y,
  input  logic [3:0]               group_present,
  input  logic [31:0]              group_block,
  input  logic                     group_last,

  // clearing walk
  input  logic                     walk_busy,
  input  logic [META_SET_BITS-1:0] walk_set,
  input  logic [1:0]               walk_ce,
  input  logic                     walk_we,

  // metadata arrays
  output logic [1:0]               tag_ce,
  output logic [1:0]               tag_we,
  output logic [META_SET_BITS-1:0] tag_addr,
  output logic [27:0]              tag_wdata,
  input  logic [18:0]              tag_rdata0,
  input  logic [18:0]              tag_rdata1,
  output logic [1:0]               data_ce,
  output logic [1:0]               data_we,
  output logic [META_SET_BITS-1:0] data_addr,
  output logic [255:0]             data_wdata,
  input  logic [255:0]             data_rdata0,
  input  logic [255:0]             data_rdata1,

  // metadata line read
  output logic                     meta_read_valid,
  input  logic                     meta_read_take,
  output logic [META_SET_BITS-1:0] meta_read_set,
  output logic                     meta_read_way,
  output logic [REF_BITS-1:0]      meta_read_ref,
  output logic [9:0]               meta_read_x,
  output logic [9:0]               meta_read_y,

  // metadata fill beats
  input  logic                     mfill_valid,
  input  logic [META_SET_BITS-1:0] mfill_set,
  input  logic                     mfill_way,
  input  logic                     mfill_err,
  input  logic [AXI_DATA_BITS-1:0] mfill_data,

  // resolved group to dispatch
  output logic                     issue_valid,
  input  logic                     issue_take,
  output logic [REF_BITS-1:0]      issue_ref,
  output logic [RTAG_BITS-1:0]     issue_footprint_tag,
  output logic [11:0]              issue_x,
  output logic [11:0]              issue_y,
  output logic [3:0]               issue_present,
  output logic [31:0]              issue_block,
  output logic                     issue_last,
  output logic [3:0]               issue_need,
  output logic [3:0]               issue_bad,
  output logic [11:0]              issue_count,

  output logic                     pending
);

  // pick a group's four entries
  function automatic logic [15:0] group_codes(input logic [255:0] line, input logic [1:0] y_low, input logic [1:0] x_low);
    logic [15:0] codes;
    for (int b = 0; b < 4; b++) begin
      codes[4*b +: 4] = line[4*{y_low, b[1], x_low, b[0]} +: 4];
    end
    return codes;
  endfunction

  // check for codes 1 to 4
  function automatic logic [3:0] good_codes(input logic [15:0] codes);
    logic [3:0] good;
    for (int b = 0; b < 4; b++) begin
      good[b] = (codes[4*b +: 4] != 4'd0) & (codes[4*b +: 4] <= 4'd4);
    end
    return good;
  endfunction

  // count sectors per block
  function automatic logic [11:0] group_counts(input logic [15:0] codes, input logic [3:0] good, input logic [3:0] present);
    logic [11:0] counts;
    for (int b = 0; b < 4; b++) begin
      if (!present[b]) begin
        counts[3*b +: 3] = 3'd0;
      end else if (good[b]) begin
        counts[3*b +: 3] = codes[4*b +: 3];
      end else begin
        counts[3*b +: 3] = 3'd1;
      end
    end
    return counts;
  endfunction

  logic                     s1_valid;
  logic                     s1_fresh;
  logic                     s1_hold;
  logic                     s1_moves;
  logic                     s1_clk;
  logic [REF_BITS-1:0]      s1_ref;
  logic [RTAG_BITS-1:0]     s1_footprint_tag;
  logic [11:0]              s1_x;
  logic [11:0]              s1_y;
  logic [3:0]               s1_present;
  logic [31:0]              s1_block;
  logic                     s1_last;

  logic [META_TAG_BITS-1:0] s1_tag;
  logic [1:0]               s1_hit;
  logic                     s1_way;
  logic [15:0]              way0_codes;
  logic [15:0]              way1_codes;
  logic [3:0]               way0_good;
  logic [3:0]               way1_good;
  logic [11:0]              way0_count;
  logic [11:0]              way1_count;
  logic [3:0]               s1_good;
  logic [11:0]              s1_count;

  logic                     s2_valid;
  logic                     s2_accept;
  logic                     s2_resolved;
  logic                     s2_asked;
  logic                     s2_keep;
  logic                     s2_way;
  logic [1:0]               s2_ways_valid;
  logic                     s2_clk;
  logic                     s2_result_clk;
  logic [REF_BITS-1:0]      s2_ref;
  logic [RTAG_BITS-1:0]     s2_footprint_tag;
  logic [11:0]              s2_x;
  logic [11:0]              s2_y;
  logic [3:0]               s2_present;
  logic [31:0]              s2_block;
  logic                     s2_last;
  logic [3:0]               s2_need;
  logic [3:0]               s2_bad;
  logic [11:0]              s2_count;
  logic [META_SET_BITS-1:0] s2_set;
  logic [META_TAG_BITS-1:0] s2_tag;

  logic                     fill_valid;
  logic [META_SET_BITS-1:0] fill_set;
  logic                     fill_way;
  logic                     fill_err;
  logic                     fill_clk;
  logic [255:0]             fill_line;
  logic                     fill_match;
  logic                     install;
  logic [15:0]              fill_codes;
  logic [3:0]               fill_good;
  logic                     result_load;

  logic [63:0]              recent_way;
  logic                     victim;
  logic                     walk_active;
  logic                     array_busy;
  logic                     array_read;
  logic [META_SET_BITS-1:0] read_set;

  // Stage 1 keeps its group until stage 2 takes it and reads the arrays again in every
  // cycle it waits, because an SRAM output is valid only in the cycle after its read.
  assign s2_accept = ~s2_valid | issue_take;
  assign s1_moves = s1_valid & s1_fresh & s2_accept;
  assign s1_hold = s1_valid & ~s1_moves;

  assign walk_active = walk_busy & ~reset;
  assign array_busy = walk_active | install;
  assign group_take = group_valid & ~s1_hold & ~array_busy;
  assign array_read = (s1_hold | group_valid) & ~array_busy;
  assign read_set = s1_hold ? {s1_y[4:2], s1_x[4:2]} : {group_y[4:2], group_x[4:2]};

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_fresh <= 1'b0;
    end else begin
      s1_valid <= group_take | s1_hold;
      s1_fresh <= array_read;
    end
  end

  rc_clock_gate u_s1_gate (
    .clk(clk),
    .enable(group_take),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_ref <= group_ref;
    s1_footprint_tag <= group_footprint_tag;
    s1_x <= group_x;
    s1_y <= group_y;
    s1_present <= group_present;
    s1_block <= group_block;
    s1_last <= group_last;
  end

  // Decode both ways while the tags compare, so that only the way select follows the compare.
  assign way0_codes = group_codes(data_rdata0, s1_y[1:0], s1_x[1:0]);
  assign way1_codes = group_codes(data_rdata1, s1_y[1:0], s1_x[1:0]);
  assign way0_good = good_codes(way0_codes);
  assign way1_good = good_codes(way1_codes);
  assign way0_count = group_counts(way0_codes, way0_good, s1_present);
  assign way1_count = group_counts(way1_codes, way1_good, s1_present);

  assign s1_tag = {s1_ref, s1_y[11:5], s1_x[11:5]};
  assign s1_hit[0] = tag_rdata0[18] & (tag_rdata0[17:0] == s1_tag);
  assign s1_hit[1] = tag_rdata1[18] & (tag_rdata1[17:0] == s1_tag);
  assign s1_way = ~s1_hit[0];
  assign s1_good = s1_way ? way1_good : way0_good;
  assign s1_count = s1_way ? way1_count : way0_count;

  // register the metadata beat
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= mfill_valid;
    end
  end

  rc_clock_gate u_fill_gate (
    .clk(clk),
    .enable(mfill_valid),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_set <= mfill_set;
    fill_way <= mfill_way;
    fill_err <= mfill_err;
    fill_line <= mfill_data;
  end

  // take only the awaited line
  assign fill_match = fill_valid & s2_valid & s2_asked & (fill_set == s2_set) & (fill_way == s2_way);
  assign install = fill_match & ~fill_err;
  assign fill_codes = group_codes(fill_line, s2_y[1:0], s2_x[1:0]);
  assign fill_good = fill_err ? 4'd0 : good_codes(fill_codes);

  // track the stage 2 state
  assign s2_set = {s2_y[4:2], s2_x[4:2]};
  assign s2_tag = {s2_ref, s2_y[11:5], s2_x[11:5]};
  assign result_load = s1_moves | fill_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_resolved <= 1'b0;
      s2_asked <= 1'b0;
    end else if (s1_moves) begin
      s2_valid <= 1'b1;
      s2_resolved <= |s1_hit;
      s2_asked <= 1'b0;
    end else begin
      s2_valid <= s2_valid & ~issue_take;
      s2_resolved <= s2_resolved | fill_match;
      s2_asked <= (s2_asked | meta_read_take) & ~fill_match;
    end
  end

  rc_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_moves),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_ref <= s1_ref;
    s2_footprint_tag <= s1_footprint_tag;
    s2_x <= s1_x;
    s2_y <= s1_y;
    s2_present <= s1_present;
    s2_block <= s1_block;
    s2_last <= s1_last;
    s2_ways_valid <= {tag_rdata1[18], tag_rdata0[18]};
  end

  rc_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .test_enable(scan_en),
    .gated_clk(s2_result_clk)
  );

  always_ff @(posedge s2_result_clk) begin
    if (s1_moves) begin
      s2_need <= s1_present & s1_good;
      s2_bad <= s1_present & ~s1_good;
      s2_count <= s1_count;
      s2_keep <= 1'b1;
    end else begin
      s2_need <= s2_present & fill_good;
      s2_bad <= s2_present & ~fill_good;
      s2_count <= group_counts(fill_codes, fill_good, s2_present);
      s2_keep <= ~fill_err;
    end
  end

  // keep the hit way or victim
  always_ff @(posedge clk) begin
    if (s1_moves) begin
      s2_way <= s1_way;
    end else if (meta_read_take) begin
      s2_way <= victim;
    end
  end

  // prefer an invalid way, else the older
  assign victim = ~s2_ways_valid[0] ? 1'b0 : (~s2_ways_valid[1] ? 1'b1 : ~recent_way[s2_set]);

  always_ff @(posedge clk) begin
    if (reset) begin
      recent_way <= '0;
    end else if (issue_take & s2_keep) begin
      recent_way[s2_set] <= s2_way;
    end
  end

  assign meta_read_valid = s2_valid & ~s2_resolved & ~s2_asked;
  assign meta_read_set = s2_set;
  assign meta_read_way = victim;
  assign meta_read_ref = s2_ref;
  assign meta_read_x = s2_x[11:2];
  assign meta_read_y = s2_y[11:2];

  assign issue_valid = s2_valid & s2_resolved;
  assign issue_ref = s2_ref;
  assign issue_footprint_tag = s2_footprint_tag;
  assign issue_x = s2_x;
  assign issue_y = s2_y;
  assign issue_present = s2_present;
  assign issue_block = s2_block;
  assign issue_last = s2_last;
  assign issue_need = s2_need;
  assign issue_bad = s2_bad;
  assign issue_count = s2_count;

  // drive the array ports
  assign tag_addr = walk_active ? walk_set : (install ? s2_set : read_set);
  assign data_addr = install ? s2_set : read_set;
  assign tag_wdata = walk_active ? 28'd0 : {9'd0, 1'b1, s2_tag};
  assign data_wdata = fill_line;

  always_comb begin
    if (walk_active) begin
      tag_ce = walk_ce;
      tag_we = {2{walk_we}};
      data_ce = 2'b00;
      data_we = 2'b00;
    end else if (install) begin
      tag_ce = {s2_way, ~s2_way};
      tag_we = 2'b11;
      data_ce = {s2_way, ~s2_way};
      data_we = 2'b11;
    end else begin
      tag_ce = {2{array_read}};
      tag_we = 2'b00;
      data_ce = {2{array_read}};
      data_we = 2'b00;
    end
  end

  assign pending = s1_valid | s2_valid;

endmodule
