// Footprint capture and group splitter

module rc_front_split
  import rc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  busy_next,

  // footprint requests
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [45:0]           req_data,

  // current group, in two-block units
  output logic                  group_valid,
  input  logic                  group_take,
  output logic [REF_BITS-1:0]   group_ref,
  output logic [RTAG_BITS-1:0]  group_footprint_tag,
  output logic [11:0]           group_x,
  output logic [11:0]           group_y,
  output logic [3:0]            group_present,
  output logic [31:0]           group_block,
  output logic                  group_last,

  output logic                  pending
);

  localparam int REQ_BITS = 46;

  logic                 take_request;
  logic                 footprint_done;
  logic                 split_free;
  logic                 load;
  logic [REQ_BITS-1:0]  load_data;

  logic                 hold_valid;
  logic                 hold_valid_next;
  logic                 hold_load;
  logic                 hold_clk;
  logic [REQ_BITS-1:0]  hold_data;

  logic                 split_valid;
  logic                 fixed_clk;
  logic                 walk_clk;
  logic [REF_BITS-1:0]  split_ref;
  logic [RTAG_BITS-1:0] split_footprint_tag;
  logic [3:0]           split_w1;
  logic [3:0]           split_h1;
  logic                 split_x_odd;
  logic                 split_y_odd;
  logic [11:0]          split_x_start;
  logic [11:0]          split_x;
  logic [11:0]          split_y;
  logic [3:0]           split_col;
  logic [3:0]           split_row;
  logic [7:0]           split_row_base;

  logic [4:0]           width;
  logic [4:0]           col_span;
  logic [4:0]           row_span;
  logic                 first_col;
  logic                 first_row;
  logic                 last_col;
  logic                 last_row;
  logic                 left_in;
  logic                 right_in;
  logic                 top_in;
  logic                 bottom_in;
  logic [7:0]           top_skip;
  logic [7:0]           block0;
  logic [7:0]           block1;
  logic [7:0]           block2;
  logic [7:0]           block3;

  // accept into the splitter or hold
  assign take_request = req_valid & req_ready;
  assign footprint_done = group_take & group_last;
  assign split_free = ~split_valid | footprint_done;
  assign load = split_free & (hold_valid | take_request);
  assign load_data = hold_valid ? hold_data : req_data;
  assign hold_load = take_request & ~split_free;
  assign hold_valid_next = hold_valid ? ~split_free : hold_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      req_ready <= ~hold_valid_next & ~busy_next;
    end
  end

  rc_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= req_data;
  end

  // keep the footprint fields
  rc_clock_gate u_fixed_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(fixed_clk)
  );

  always_ff @(posedge fixed_clk) begin
    split_ref <= load_data[3:0];
    split_x_odd <= load_data[4];
    split_x_start <= load_data[16:5];
    split_y_odd <= load_data[17];
    split_w1 <= load_data[33:30];
    split_h1 <= load_data[37:34];
    split_footprint_tag <= load_data[45:38];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= load | (split_valid & ~footprint_done);
    end
  end

  // locate the group in the footprint
  assign width = {1'b0, split_w1} + 5'd1;
  assign col_span = {1'b0, split_w1} + {4'd0, split_x_odd};
  assign row_span = {1'b0, split_h1} + {4'd0, split_y_odd};
  assign first_col = split_col == 4'd0;
  assign first_row = split_row == 4'd0;
  assign last_col = split_col == col_span[4:1];
  assign last_row = split_row == row_span[4:1];

  // mask blocks outside the footprint
  assign left_in = ~(first_col & split_x_odd);
  assign right_in = ~(last_col & ~col_span[0]);
  assign top_in = ~(first_row & split_y_odd);
  assign bottom_in = ~(last_row & ~row_span[0]);

  assign group_valid = split_valid;
  assign group_ref = split_ref;
  assign group_footprint_tag = split_footprint_tag;
  assign group_x = split_x;
  assign group_y = split_y;
  assign group_last = last_col & last_row;
  assign group_present = {bottom_in & right_in, bottom_in & left_in, top_in & right_in, top_in & left_in};

  // number blocks in raster order
  assign top_skip = split_y_odd ? {3'd0, width} : 8'd0;
  assign block0 = split_row_base - top_skip + {3'd0, split_col, 1'b0} - {7'd0, split_x_odd};
  assign block1 = block0 + 8'd1;
  assign block2 = block0 + {3'd0, width};
  assign block3 = block2 + 8'd1;

  assign group_block[7:0] = group_present[0] ? block0 : 8'd0;
  assign group_block[15:8] = group_present[1] ? block1 : 8'd0;
  assign group_block[23:16] = group_present[2] ? block2 : 8'd0;
  assign group_block[31:24] = group_present[3] ? block3 : 8'd0;

  // step to the next group
  rc_clock_gate u_walk_gate (
    .clk(clk),
    .enable(load | group_take),
    .test_enable(scan_en),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (load) begin
      split_x <= load_data[16:5];
      split_y <= load_data[29:18];
      split_col <= 4'd0;
      split_row <= 4'd0;
      split_row_base <= 8'd0;
    end else if (last_col) begin
      split_x <= split_x_start;
      split_y <= split_y + 12'd1;
      split_col <= 4'd0;
      split_row <= split_row + 4'd1;
      split_row_base <= split_row_base + {2'd0, width, 1'b0};
    end else begin
      split_x <= split_x + 12'd1;
      split_col <= split_col + 4'd1;
    end
  end

  assign pending = split_valid | hold_valid;

endmodule
