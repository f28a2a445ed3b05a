// Bank fill table

module rc_bank_fill_table
  import rc_pkg::*;
#(
  parameter int ROWS = 16,
  parameter int ROW_BITS = $clog2(ROWS)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // lookup whose tags are read at the coming edge
  input  logic [SET_BITS-1:0]    read_set,
  input  logic [TAG_BITS-1:0]    read_tag,

  // lookup in the tag stage
  input  logic                   lookup_valid,
  input  logic [SET_BITS-1:0]    lookup_set,
  input  logic [TAG_BITS-1:0]    lookup_tag,
  output logic [WAYS-1:0]        pending_ways,
  output logic                   join_hit,
  output logic [ROW_BITS-1:0]    join_row,
  output logic [1:0]             join_way,
  output logic [2:0]             join_count,
  output logic [SECTORS-1:0]     join_arrived,
  output logic [SECTORS-1:0]     join_error,

  // allocation by a miss at its commit edge
  input  logic                   alloc,
  input  logic [1:0]             alloc_way,
  input  logic [2:0]             alloc_count,
  output logic [ROW_BITS-1:0]    free_row,

  // beat in the match stage
  input  logic                   beat_valid,
  input  logic [SET_BITS-1:0]    beat_set,
  input  logic [1:0]             beat_way,
  input  logic [1:0]             beat_sector,
  input  logic                   beat_error,
  output logic                   beat_match,
  output logic [ROW_BITS-1:0]    beat_row,

  // tag rewrite of a completed line, one edge after its last match
  output logic                   rewrite_valid,
  output logic [SET_BITS-1:0]    rewrite_set,
  output logic [1:0]             rewrite_way,
  output logic [27:0]            rewrite_word,

  output logic                   any_busy
);

  logic [ROWS-1:0]               busy;
  logic [SET_BITS-1:0]           row_set [ROWS];
  logic [1:0]                    row_way [ROWS];
  logic [TAG_BITS-1:0]           row_tag [ROWS];
  logic [2:0]                    row_count [ROWS];
  logic [SECTORS-1:0]            row_arrived [ROWS];
  logic [SECTORS-1:0]            row_error [ROWS];

  logic [ROWS-1:0]               kept_set;
  logic [ROWS-1:0]               tag_hit_next;
  logic [WAYS-1:0]               pending_next;
  logic [ROWS-1:0]               tag_hit;
  logic [ROWS-1:0]               beat_hit;
  logic [ROWS-1:0]               alloc_row;
  logic [SECTORS-1:0]            beat_bit;
  logic [SECTORS-1:0]            needed;
  logic [SECTORS-1:0]            arrived_next;
  logic [SECTORS-1:0]            error_next;
  logic [SECTORS-1:0]            beat_arrived;
  logic [SECTORS-1:0]            beat_errors;
  logic [2:0]                    beat_count;
  logic [TAG_BITS-1:0]           beat_tag;
  logic [ROW_BITS-1:0]           lowest_free;
  logic                          complete;
  logic [1:0]                    complete_way;
  logic [27:0]                   complete_word;
  logic [ROWS-1:0]               closing;
  logic [ROWS-1:0]               free_first;
  logic [ROWS-1:0]               way_rows [WAYS];

  // compare the next lookup with the rows that stay busy after this edge
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      kept_set[i] = busy[i] & ~closing[i] & (row_set[i] == read_set);
      tag_hit_next[i] = kept_set[i] & (row_tag[i] == read_tag);
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < ROWS; i++) begin
        way_rows[w][i] = kept_set[i] & (row_way[i] == 2'(w));
      end
      pending_next[w] = |way_rows[w];
    end
  end

  always_ff @(posedge clk) begin
    tag_hit <= tag_hit_next;
    pending_ways <= pending_next;
  end

  // read the joined row's fields
  always_comb begin
    join_row = '0;
    join_way = '0;
    join_count = '0;
    join_arrived = '0;
    join_error = '0;
    for (int i = 0; i < ROWS; i++) begin
      join_row = join_row | ({ROW_BITS{tag_hit[i]}} & ROW_BITS'(i));
      join_way = join_way | ({2{tag_hit[i]}} & row_way[i]);
      join_count = join_count | ({3{tag_hit[i]}} & row_count[i]);
      join_arrived = join_arrived | ({SECTORS{tag_hit[i]}} & row_arrived[i]);
      join_error = join_error | ({SECTORS{tag_hit[i]}} & row_error[i]);
    end
  end

  assign join_hit = |tag_hit;

  // pick the lowest free row
  always_comb begin
    lowest_free = '0;
    for (int i = 0; i < ROWS; i++) begin
      free_first[i] = ~busy[i];
      for (int j = 0; j < i; j++) begin
        free_first[i] = free_first[i] & busy[j];
      end
      lowest_free = lowest_free | ({ROW_BITS{free_first[i]}} & ROW_BITS'(i));
    end
  end

  assign free_row = lowest_free;

  // match the beat with its row
  // A beat for a sector that has already arrived matches no row and is
  // dropped, so a second answer for that sector cannot overwrite the line.
  assign beat_bit = SECTORS'(1) << beat_sector;

  always_comb begin
    beat_row = '0;
    beat_count = '0;
    beat_tag = '0;
    beat_arrived = '0;
    beat_errors = '0;
    complete_way = '0;
    for (int i = 0; i < ROWS; i++) begin
      beat_hit[i] = beat_valid & busy[i] & (row_set[i] == beat_set) & (row_way[i] == beat_way)
                    & ({1'b0, beat_sector} < row_count[i]) & ~row_arrived[i][beat_sector];
      beat_row = beat_row | ({ROW_BITS{beat_hit[i]}} & ROW_BITS'(i));
      beat_count = beat_count | ({3{beat_hit[i]}} & row_count[i]);
      beat_tag = beat_tag | ({TAG_BITS{beat_hit[i]}} & row_tag[i]);
      beat_arrived = beat_arrived | ({SECTORS{beat_hit[i]}} & row_arrived[i]);
      beat_errors = beat_errors | ({SECTORS{beat_hit[i]}} & row_error[i]);
      complete_way = complete_way | ({2{beat_hit[i]}} & row_way[i]);
    end
  end

  assign beat_match = |beat_hit;

  // find out whether the beat completes its line
  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      needed[s] = 3'(s) < beat_count;
    end
  end

  assign arrived_next = beat_arrived | beat_bit;
  assign error_next = beat_errors | (beat_error ? beat_bit : '0);
  assign complete = beat_match & ((arrived_next & needed) == needed);

  // install the line invalid when any sector had an error
  assign complete_word = {2'b00, beat_count, ~|error_next, beat_tag};

  // register the rewrite so that no SRAM pin waits on the match
  always_ff @(posedge clk) begin
    if (reset) begin
      rewrite_valid <= 1'b0;
      closing <= '0;
    end else begin
      rewrite_valid <= complete;
      closing <= complete ? beat_hit : '0;
    end
  end

  always_ff @(posedge clk) begin
    rewrite_set <= beat_set;
    rewrite_way <= complete_way;
    rewrite_word <= complete_word;
  end

  // free a row at the edge its rewrite lands
  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      if (reset) begin
        busy[i] <= 1'b0;
      end else if (alloc_row[i]) begin
        busy[i] <= 1'b1;
      end else if (closing[i]) begin
        busy[i] <= 1'b0;
      end
    end
  end

  // clear the masks when the row is freed, so a new row starts empty
  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      if (reset || closing[i]) begin
        row_arrived[i] <= '0;
        row_error[i] <= '0;
      end else if (beat_hit[i]) begin
        row_arrived[i] <= arrived_next;
        row_error[i] <= error_next;
      end
    end
  end

  // write the line fields of the lowest free row whenever a lookup is in the tag stage
  // and let only a miss mark it busy, which keeps the commit off the clock gate enables
  for (genvar i = 0; i < ROWS; i++) begin : g_row
    logic row_clk;

    assign alloc_row[i] = alloc & free_first[i];

    rc_clock_gate u_gate (
      .clk(clk),
      .enable(lookup_valid & free_first[i]),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    logic [SET_BITS-1:0] set_q;
    logic [1:0]          way_q;
    logic [TAG_BITS-1:0] tag_q;
    logic [2:0]          count_q;

    always_ff @(posedge row_clk) begin
      set_q <= lookup_set;
      way_q <= alloc_way;
      tag_q <= lookup_tag;
      count_q <= alloc_count;
    end

    assign row_set[i] = set_q;
    assign row_way[i] = way_q;
    assign row_tag[i] = tag_q;
    assign row_count[i] = count_q;
  end

  assign any_busy = |busy;

endmodule
