// Gather group walk

module rc_top_walk
  import rc_pkg::*;
#(
  localparam int ITEM_BITS = 26
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // group descriptors
  input  logic                   grp_valid,
  input  logic [RTAG_BITS-1:0]   grp_tag,
  input  logic                   grp_last,
  input  logic [3:0]             grp_present,
  input  logic [3:0]             grp_bad,
  input  logic [11:0]            grp_count,
  input  logic [31:0]            grp_block,
  output logic                   grp_credit,
  output logic                   meta_err,

  // the next one or two sectors in footprint order, item 0 first
  output logic [1:0]             item_count,
  output logic [2*ITEM_BITS-1:0] items,
  input  logic                   item_take
);

  localparam int GROUP_DEPTH = GRP_CREDITS;
  localparam int GROUP_PTR = $clog2(GROUP_DEPTH);
  localparam int BLOCK_DEPTH = 8;
  localparam int BLOCK_PTR = $clog2(BLOCK_DEPTH);

  typedef struct packed {
    logic [RTAG_BITS-1:0] tag;
    logic                 last;
    logic [3:0]           present;
    logic [3:0]           bad;
    logic [11:0]          count;
    logic [31:0]          block;
    logic [5:0]           offset;
    logic [2:0]           blocks;
    logic [3:0]           closing;
  } group_t;

  // one present block of a group, in footprint order
  typedef struct packed {
    logic [1:0]           bank;
    logic                 zero;
    logic [1:0]           top;
    logic [2:0]           length;
    logic [7:0]           index;
    logic [RTAG_BITS-1:0] tag;
    logic                 final_block;
  } block_t;

  // one sector to send
  typedef struct packed {
    logic [1:0]           bank;
    logic                 zero;
    logic                 chain;
    logic [RTAG_BITS-1:0] tag;
    logic [7:0]           block;
    logic [1:0]           sector;
    logic [2:0]           length;
    logic                 last;
  } item_t;

  // group FIFO and the head group register behind it
  group_t               group_fifo [GROUP_DEPTH];
  group_t               group_in;
  group_t               head;
  logic                 head_valid;
  logic                 head_load;
  logic                 bypass;
  logic                 fifo_push;
  logic                 fifo_pop;
  logic                 head_clk;
  logic [GROUP_PTR-1:0] group_write;
  logic [GROUP_PTR-1:0] group_read;
  logic [GROUP_PTR:0]   group_count;

  // splitter
  logic                 split;
  logic [1:0]           offset [4];
  logic [2:0]           blocks_in;
  block_t               split_block [4];

  // block FIFO
  block_t               block_fifo [BLOCK_DEPTH];
  logic [BLOCK_PTR-1:0] block_write;
  logic [BLOCK_PTR-1:0] block_read;
  logic [BLOCK_PTR:0]   block_count;
  logic [1:0]           block_pops;
  logic [BLOCK_PTR:0]   count_split;

  // walk
  logic [1:0]           sector;
  logic                 previous_live;
  logic [1:0]           previous_bank;
  block_t               a_block;
  block_t               b_block;
  logic                 a_end;
  logic [1:0]           b_sector;
  logic                 b_end;
  logic                 a_ok;
  logic                 b_ok;
  item_t                a_item;
  item_t                b_item;
  logic                 refill;
  logic                 item_clk;

  // store the descriptors
  assign group_in.tag = grp_tag;
  assign group_in.last = grp_last;
  assign group_in.present = grp_present;
  assign group_in.bad = grp_bad;
  assign group_in.count = grp_count;
  assign group_in.block = grp_block;

  // place each present block in the block FIFO ahead of time
  assign group_in.offset[1:0] = 2'(grp_present[0]);
  assign group_in.offset[3:2] = 2'(grp_present[0]) + 2'(grp_present[1]);
  assign group_in.offset[5:4] = 2'(grp_present[0]) + 2'(grp_present[1]) + 2'(grp_present[2]);
  assign group_in.blocks = 3'(grp_present[0]) + 3'(grp_present[1]) + 3'(grp_present[2]) + 3'(grp_present[3]);
  assign group_in.closing[3] = grp_present[3];
  assign group_in.closing[2] = grp_present[2] & ~grp_present[3];
  assign group_in.closing[1] = grp_present[1] & ~(|grp_present[3:2]);
  assign group_in.closing[0] = grp_present[0] & ~(|grp_present[3:1]);

  for (genvar e = 0; e < GROUP_DEPTH; e++) begin : g_group
    logic   group_clk;
    group_t entry;

    rc_clock_gate u_gate (
      .clk(clk),
      .enable(fifo_push & (group_write == GROUP_PTR'(e))),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      entry <= group_in;
    end

    assign group_fifo[e] = entry;
  end

  // Keep the oldest group in its own register so that the split reads no
  // FIFO mux. A group arriving at an empty FIFO goes straight into it.
  assign head_load = ~head_valid | split;
  assign bypass = head_load & (group_count == '0);
  assign fifo_push = grp_valid & ~bypass;
  assign fifo_pop = head_load & ~bypass;

  rc_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load & ((group_count != '0) | grp_valid)),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= bypass ? group_in : group_fifo[group_read];
  end

  // split the head group into its present blocks when four entries are free
  assign split = head_valid & (block_count <= (BLOCK_PTR+1)'(BLOCK_DEPTH - 4));
  assign offset[0] = 2'd0;
  assign offset[1] = head.offset[1:0];
  assign offset[2] = head.offset[3:2];
  assign offset[3] = head.offset[5:4];
  assign blocks_in = head.blocks;

  // Error blocks carry a count of 1 in the descriptor, so one zero sector
  // goes out for each of them with no special case here.
  for (genvar b = 0; b < 4; b++) begin : g_split
    block_t part;

    assign part.bank = 2'(b);
    assign part.zero = head.bad[b];
    assign part.top = 2'(head.count[3*b +: 3] - 3'd1);
    assign part.length = head.count[3*b +: 3];
    assign part.index = head.block[8*b +: 8];
    assign part.tag = head.tag;
    assign part.final_block = head.last & head.closing[b];
    assign split_block[b] = part;
  end

  // Entry e takes the block whose place in the group is e - block_write,
  // and is written when that place is below the group's block count.
  for (genvar e = 0; e < BLOCK_DEPTH; e++) begin : g_block
    logic [BLOCK_PTR-1:0] place;
    logic [3:0]           hit;
    logic                 block_clk;
    block_t               entry;
    block_t               entry_in;

    assign place = BLOCK_PTR'(e) - block_write;

    for (genvar b = 0; b < 4; b++) begin : g_hit
      assign hit[b] = head.present[b] & (place == BLOCK_PTR'(offset[b]));
    end

    always_comb begin
      entry_in = '0;
      for (int b = 0; b < 4; b++) begin
        entry_in = entry_in | ({$bits(block_t){hit[b]}} & split_block[b]);
      end
    end

    rc_clock_gate u_gate (
      .clk(clk),
      .enable(split & (4'(place) < 4'(blocks_in))),
      .test_enable(scan_en),
      .gated_clk(block_clk)
    );

    always_ff @(posedge block_clk) begin
      entry <= entry_in;
    end

    assign block_fifo[e] = entry;
  end

  // walk the blocks: sector A, then sector B right after it
  assign a_block = block_fifo[block_read];
  assign a_ok = block_count != '0;
  assign a_end = sector == a_block.top;
  assign b_block = a_end ? block_fifo[block_read + 1'b1] : a_block;
  assign b_sector = a_end ? 2'd0 : sector + 2'd1;
  assign b_end = b_sector == b_block.top;
  assign b_ok = a_ok & (~a_end | (block_count > (BLOCK_PTR+1)'(1)));
  assign block_pops = 2'(a_ok & a_end) + 2'(b_ok & b_end);

  // A chain sector comes from the same bank as the sector before it, so it
  // is the bank's second oldest when the two share a beat.
  assign a_item.bank = a_block.bank;
  assign a_item.zero = a_block.zero;
  assign a_item.chain = previous_live & (previous_bank == a_block.bank) & ~a_block.zero;
  assign a_item.tag = a_block.tag;
  assign a_item.block = a_block.index;
  assign a_item.sector = sector;
  assign a_item.length = a_block.length;
  assign a_item.last = a_block.final_block & a_end;

  assign b_item.bank = b_block.bank;
  assign b_item.zero = b_block.zero;
  assign b_item.chain = ~a_block.zero & (a_block.bank == b_block.bank) & ~b_block.zero;
  assign b_item.tag = b_block.tag;
  assign b_item.block = b_block.index;
  assign b_item.sector = b_sector;
  assign b_item.length = b_block.length;
  assign b_item.last = b_block.final_block & b_end;

  // refill the item register when it is empty or being taken
  assign refill = (item_count == 2'd0) | item_take;
  assign count_split = block_count + (split ? (BLOCK_PTR+1)'(blocks_in) : '0);

  rc_clock_gate u_item_gate (
    .clk(clk),
    .enable(refill),
    .test_enable(scan_en),
    .gated_clk(item_clk)
  );

  always_ff @(posedge item_clk) begin
    items <= {b_item, a_item};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_count <= '0;
      sector <= '0;
      previous_live <= 1'b0;
      previous_bank <= '0;
    end else if (refill) begin
      item_count <= 2'(a_ok) + 2'(b_ok);
      if (b_ok) begin
        sector <= b_end ? 2'd0 : b_sector + 2'd1;
        previous_live <= ~b_block.zero;
        previous_bank <= b_block.bank;
      end else if (a_ok) begin
        sector <= a_end ? 2'd0 : sector + 2'd1;
        previous_live <= ~a_block.zero;
        previous_bank <= a_block.bank;
      end
    end
  end

  // move the pointers and return group credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_write <= '0;
      group_read <= '0;
      group_count <= '0;
      head_valid <= 1'b0;
      block_write <= '0;
      block_read <= '0;
      block_count <= '0;
      grp_credit <= 1'b0;
      meta_err <= 1'b0;
    end else begin
      group_write <= group_write + GROUP_PTR'(fifo_push);
      group_read <= group_read + GROUP_PTR'(fifo_pop);
      group_count <= group_count + (GROUP_PTR+1)'(fifo_push) - (GROUP_PTR+1)'(fifo_pop);
      if (head_load) begin
        head_valid <= ~bypass | grp_valid;
      end
      block_write <= block_write + (split ? BLOCK_PTR'(blocks_in) : '0);
      if (refill) begin
        block_read <= block_read + BLOCK_PTR'(block_pops);
        block_count <= count_split - (BLOCK_PTR+1)'(block_pops);
      end else begin
        block_count <= count_split;
      end
      grp_credit <= split;
      meta_err <= grp_valid & (|(grp_bad & grp_present));
    end
  end

endmodule
