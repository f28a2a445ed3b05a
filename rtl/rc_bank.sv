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

  localparam int ROW_BITS = $clog2(WAIT_DEPTH);
  localparam int COUNT_BITS = $clog2(WAIT_DEPTH + 1);
  localparam int LK_BITS = $clog2(LK_CREDITS);
  localparam int LK_COUNT_BITS = $clog2(LK_CREDITS + 1);
  localparam int FR_CREDIT_BITS = $clog2(FR_CREDITS + 1);
  localparam int LAST_SET = (1 << SET_BITS) - 1;

  logic                      reset_n_q;
  logic                      reset;

  // fill register
  logic                      fill_valid_q;
  logic [SET_BITS-1:0]       fill_set_q;
  logic [1:0]                fill_way_q;
  logic [1:0]                fill_sector_q;
  logic                      fill_err_q;
  logic [SECTOR_BITS-1:0]    fill_data_q;
  logic                      fill_clk;

  // fill write stage
  logic                      write_valid;
  logic [ROW_BITS-1:0]       write_row;
  logic [SET_BITS-1:0]       write_set;
  logic [1:0]                write_way;
  logic [1:0]                write_sector;
  logic                      write_err;
  logic [SECTOR_BITS-1:0]    write_data;
  logic                      write_clk;

  // credits and BIST broadcast
  logic                      rsp_credit_q;
  logic                      fr_credit_q;
  logic                      bist_mode_q;
  logic                      bist_ce_q;
  logic                      bist_we_q;
  logic [7:0]                bist_addr_q;
  logic                      bist_wdata_q;
  logic                      bist_expect_q;
  logic                      bist_clear_q;

  // walk
  logic                      walk_active;
  logic                      walk_all;
  logic                      walk_second;
  logic [REF_BITS-1:0]       walk_ref;
  logic [SET_BITS-1:0]       walk_set;
  logic                      walk_write;
  logic [27:0]               walk_word [WAYS];

  // lookup FIFO
  logic [SET_BITS-1:0]       fifo_set [LK_CREDITS];
  logic [TAG_BITS-1:0]       fifo_tag [LK_CREDITS];
  logic [2:0]                fifo_count [LK_CREDITS];
  logic [LK_BITS-1:0]        fifo_head;
  logic [LK_BITS-1:0]        fifo_read;
  logic [LK_BITS-1:0]        fifo_tail;
  logic [LK_COUNT_BITS-1:0]  fifo_held;
  logic [LK_COUNT_BITS-1:0]  fifo_unread;
  logic [LK_COUNT_BITS-1:0]  held_kept;
  logic [LK_COUNT_BITS-1:0]  held_popped;
  logic                      read_allowed;
  logic                      read_fifo;
  logic                      read_port;
  logic                      lookup_read;
  logic [SET_BITS-1:0]       read_set;
  logic [TAG_BITS-1:0]       read_tag;
  logic [2:0]                read_count;

  // tag stage
  logic                      stage_valid;
  logic                      replay_q;
  logic                      stage_live;
  logic                      miss_ahead;
  logic                      same_set_ahead;
  logic                      set_changed;
  logic [SET_BITS-1:0]       stage_set;
  logic [TAG_BITS-1:0]       stage_tag;
  logic [2:0]                stage_count;
  logic [27:0]               tag_rdata [WAYS];
  logic [WAYS-1:0]           word_valid;
  logic [WAYS-1:0]           hit_ways;
  logic                      hit;
  logic                      miss;
  logic [1:0]                read_way;
  logic                      room;
  logic                      miss_ready;
  logic                      can_commit;
  logic                      commit;
  logic                      fail;
  logic                      miss_commit;
  logic [WAYS-1:0]           candidates;
  logic [WAYS-1:0]           empty_ways;
  logic [1:0]                victim;
  logic [1:0]                rotor;
  logic [SECTORS-1:0]        join_needed;
  logic [SECTORS-1:0]        alloc_read;
  logic [SECTORS-1:0]        alloc_error;
  logic [ROW_BITS-1:0]       alloc_row;

  // fill table
  logic [WAYS-1:0]           pending_ways;
  logic                      join_hit;
  logic [ROW_BITS-1:0]       join_row;
  logic [1:0]                join_way;
  logic [2:0]                join_count;
  logic [SECTORS-1:0]        join_arrived;
  logic [SECTORS-1:0]        join_error;
  logic [ROW_BITS-1:0]       free_row;
  logic                      beat_match;
  logic [ROW_BITS-1:0]       beat_row;
  logic                      rewrite_valid;
  logic [SET_BITS-1:0]       rewrite_set;
  logic [1:0]                rewrite_way;
  logic [27:0]               rewrite_word;
  logic                      rows_busy;

  // SRAM pins
  logic [WAYS-1:0]           tag_ce;
  logic [WAYS-1:0]           tag_we;
  logic [SET_BITS-1:0]       tag_addr;
  logic [27:0]               tag_wdata [WAYS];
  logic [SECTORS-1:0]        write_pair;
  logic [SECTORS-1:0]        data_ce;
  logic [7:0]                data_addr;
  logic [SECTORS*SECTOR_BITS-1:0] line_data;

  // wait queue and fill requests
  logic [COUNT_BITS-1:0]     free_count;
  logic                      queue_empty;
  logic [FR_CREDIT_BITS-1:0] fr_credits;
  logic [FR_CREDIT_BITS-1:0] fr_credits_kept;
  logic [FR_CREDIT_BITS-1:0] fr_credits_spent;

  // register the partition reset
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = ~reset_n_q;

  // register the fill beat
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_set_q <= fill_set;
    fill_way_q <= fill_way;
    fill_sector_q <= fill_sector;
    fill_err_q <= fill_err;
  end

  rc_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_valid),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data_q <= fill_data;
  end

  // register credits and the BIST broadcast
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_credit_q <= 1'b0;
      fr_credit_q <= 1'b0;
      bist_mode_q <= 1'b0;
      bist_ce_q <= 1'b0;
    end else begin
      rsp_credit_q <= rsp_credit;
      fr_credit_q <= fr_credit;
      bist_mode_q <= bist_mode;
      bist_ce_q <= bist_ce;
    end
  end

  // check the collar select's two-cycle path
  // The BIST mode SDC gives the select two cycles to the SRAM pins, which is
  // safe only while no source enables an SRAM in the cycle after the select
  // changes. A change made by reset is left out, because the walk after a
  // reset writes every tag word again, and so is every cycle before the
  // first reset, whose register contents are arbitrary. The check starts
  // once the reset has been high on three edges in a row: from arbitrary
  // register contents the reset chain can pulse for an edge before the
  // real reset arrives (the top's gate-level run from one such start
  // stopped here at its third edge).
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  bit [1:0] reset_run = 2'b00;

  always @(posedge clk) begin
    reset_run <= {reset_run[0], reset};
    if (reset && (&reset_run)) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) reset_seen && !$past(reset) && $changed(bist_mode_q)
                   |-> !bist_ce_q && !(|tag_ce) && !(|data_ce))
    else $error("SRAM enabled in the cycle after the collar select changed");
`endif

  always_ff @(posedge clk) begin
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_wdata_q <= bist_wdata;
    bist_expect_q <= bist_expect;
    bist_clear_q <= bist_clear;
  end

  // walk the sets after reset and on an invalidation
  assign walk_write = walk_active & (walk_all | walk_second);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b1;
      walk_all <= 1'b1;
      walk_second <= 1'b0;
      walk_set <= '0;
    end else if (walk_active) begin
      if (walk_write) begin
        walk_second <= 1'b0;
        walk_set <= walk_set + 1'b1;
        if (walk_set == SET_BITS'(LAST_SET)) begin
          walk_active <= 1'b0;
        end
      end else begin
        walk_second <= 1'b1;
      end
    end else if (cfg_inval) begin
      walk_active <= 1'b1;
      walk_all <= cfg_inval_all;
      walk_second <= 1'b0;
      walk_set <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!walk_active && cfg_inval) begin
      walk_ref <= cfg_inval_ref;
    end
  end

  // zero the words of the slot being invalidated
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      walk_word[w] = tag_rdata[w];
      if (walk_all || (tag_rdata[w][TAG_BITS-1 -: REF_BITS] == walk_ref)) begin
        walk_word[w] = '0;
      end
    end
  end

  // write arriving lookups into the FIFO
  always_ff @(posedge clk) begin
    if (lk_valid) begin
      fifo_set[fifo_tail] <= lk_set;
      fifo_tag[fifo_tail] <= lk_tag;
      fifo_count[fifo_tail] <= lk_count;
    end
  end

  // read the tags for the next lookup, straight from the port when none waits
  assign read_allowed = ~walk_active & ~fill_valid_q & ~rewrite_valid;
  assign read_fifo = read_allowed & (fifo_unread != '0);
  assign read_port = read_allowed & (fifo_unread == '0) & lk_valid;
  assign lookup_read = read_fifo | read_port;

  always_comb begin
    if (fifo_unread != '0) begin
      read_set = fifo_set[fifo_read];
      read_tag = fifo_tag[fifo_read];
      read_count = fifo_count[fifo_read];
    end else begin
      read_set = lk_set;
      read_tag = lk_tag;
      read_count = lk_count;
    end
  end

  // move the FIFO pointers, back to the head on a replay
  assign held_kept = fifo_held + LK_COUNT_BITS'(lk_valid);
  assign held_popped = held_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_head <= '0;
      fifo_read <= '0;
      fifo_tail <= '0;
      fifo_held <= '0;
      fifo_unread <= '0;
    end else begin
      if (lk_valid) begin
        fifo_tail <= fifo_tail + 1'b1;
      end
      if (commit) begin
        fifo_head <= fifo_head + 1'b1;
      end
      fifo_held <= commit ? held_popped : held_kept;
      if (fail) begin
        fifo_read <= fifo_head;
        fifo_unread <= held_kept;
      end else begin
        if (lookup_read) begin
          fifo_read <= fifo_read + 1'b1;
        end
        fifo_unread <= fifo_unread + LK_COUNT_BITS'(lk_valid) - LK_COUNT_BITS'(lookup_read);
      end
    end
  end

  // load the tag stage
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      replay_q <= 1'b0;
    end else begin
      stage_valid <= lookup_read;
      replay_q <= fail;
    end
  end

  always_ff @(posedge clk) begin
    stage_set <= read_set;
    stage_tag <= read_tag;
    stage_count <= read_count;
  end

  // discard the lookup read behind one that failed
  assign stage_live = stage_valid & ~replay_q;

  // note a miss in the set of the lookup being read, since its row is not in the compare
  always_ff @(posedge clk) begin
    if (reset) begin
      miss_ahead <= 1'b0;
    end else begin
      miss_ahead <= miss_commit;
    end
  end

  always_ff @(posedge clk) begin
    same_set_ahead <= read_set == stage_set;
  end

  assign set_changed = miss_ahead & same_set_ahead;

  // drive the tag SRAMs: walk, then a completed line, then a lookup
  always_comb begin
    if (walk_active) begin
      tag_addr = walk_set;
    end else if (rewrite_valid) begin
      tag_addr = rewrite_set;
    end else begin
      tag_addr = read_set;
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_ce[w] = walk_active | lookup_read | (rewrite_valid & (rewrite_way == 2'(w)));
      tag_we[w] = walk_write | (rewrite_valid & (rewrite_way == 2'(w)));
      tag_wdata[w] = walk_active ? walk_word[w] : rewrite_word;
    end
  end

  rc_sram_64x28 u_tag0 (
    .clk(clk),
    .ce(tag_ce[0]),
    .we(tag_we[0]),
    .addr(tag_addr),
    .wdata(tag_wdata[0]),
    .rdata(tag_rdata[0]),
    .bist_mode(bist_mode_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_expect(bist_expect_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[0])
  );

  rc_sram_64x28 u_tag1 (
    .clk(clk),
    .ce(tag_ce[1]),
    .we(tag_we[1]),
    .addr(tag_addr),
    .wdata(tag_wdata[1]),
    .rdata(tag_rdata[1]),
    .bist_mode(bist_mode_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_expect(bist_expect_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[1])
  );

  rc_sram_64x28 u_tag2 (
    .clk(clk),
    .ce(tag_ce[2]),
    .we(tag_we[2]),
    .addr(tag_addr),
    .wdata(tag_wdata[2]),
    .rdata(tag_rdata[2]),
    .bist_mode(bist_mode_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_expect(bist_expect_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[2])
  );

  rc_sram_64x28 u_tag3 (
    .clk(clk),
    .ce(tag_ce[3]),
    .we(tag_we[3]),
    .addr(tag_addr),
    .wdata(tag_wdata[3]),
    .rdata(tag_rdata[3]),
    .bist_mode(bist_mode_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_expect(bist_expect_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[3])
  );

  // compare the four ways, a pending way never hits
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      word_valid[w] = tag_rdata[w][TAG_BITS];
      hit_ways[w] = word_valid[w] & (tag_rdata[w][TAG_BITS-1:0] == stage_tag) & ~pending_ways[w];
    end
  end

  assign hit = |hit_ways;
  assign miss = ~hit & ~join_hit;

  // select the way to read, a joined row gives its own
  assign read_way = {hit_ways[2] | hit_ways[3], hit_ways[1] | hit_ways[3]} | join_way;

  // decide whether the lookup commits, with the tag compare as late as possible
  assign room = COUNT_BITS'(stage_count) <= free_count;
  assign miss_ready = (fr_credits != '0) & ~&pending_ways;
  assign can_commit = room & ~set_changed & (hit | join_hit | miss_ready);
  assign commit = stage_live & can_commit;
  assign fail = stage_live & ~can_commit;
  assign miss_commit = commit & miss;

  // choose the victim: an invalid way, else the first from the rotor
  assign candidates = ~pending_ways;
  assign empty_ways = candidates & ~word_valid;

  always_comb begin
    victim = rotor;
    if (empty_ways != '0) begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (empty_ways[w]) begin
          victim = 2'(w);
        end
      end
    end else begin
      for (int k = WAYS - 1; k >= 0; k--) begin
        if (candidates[2'(rotor + 2'(k))]) begin
          victim = rotor + 2'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rotor <= '0;
    end else if (miss_commit) begin
      rotor <= rotor + 1'b1;
    end
  end

  // take arrived sectors, and those beyond the row's count, from the read
  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      join_needed[s] = 3'(s) < join_count;
    end
  end

  always_comb begin
    if (hit) begin
      alloc_read = '1;
    end else if (join_hit) begin
      alloc_read = join_arrived | ~join_needed;
    end else begin
      alloc_read = '0;
    end
  end

  assign alloc_error = join_error;
  assign alloc_row = join_hit ? join_row : free_row;

  rc_bank_fill_table #(
    .ROWS(WAIT_DEPTH),
    .ROW_BITS(ROW_BITS)
  ) u_fill_table (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_set(read_set),
    .read_tag(read_tag),
    .lookup_valid(stage_live),
    .lookup_set(stage_set),
    .lookup_tag(stage_tag),
    .pending_ways(pending_ways),
    .join_hit(join_hit),
    .join_row(join_row),
    .join_way(join_way),
    .join_count(join_count),
    .join_arrived(join_arrived),
    .join_error(join_error),
    .alloc(miss_commit),
    .alloc_way(victim),
    .alloc_count(stage_count),
    .free_row(free_row),
    .beat_valid(fill_valid_q),
    .beat_set(fill_set_q),
    .beat_way(fill_way_q),
    .beat_sector(fill_sector_q),
    .beat_error(fill_err_q),
    .beat_match(beat_match),
    .beat_row(beat_row),
    .rewrite_valid(rewrite_valid),
    .rewrite_set(rewrite_set),
    .rewrite_way(rewrite_way),
    .rewrite_word(rewrite_word),
    .any_busy(rows_busy)
  );

  // register the matched beat for its data write
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= fill_valid_q & beat_match;
    end
  end

  always_ff @(posedge clk) begin
    write_row <= beat_row;
    write_set <= fill_set_q;
    write_way <= fill_way_q;
    write_sector <= fill_sector_q;
    write_err <= fill_err_q;
  end

  rc_clock_gate u_write_gate (
    .clk(clk),
    .enable(fill_valid_q),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= fill_data_q;
  end

  // drive the data SRAMs: a fill writes one pair, a lookup reads all
  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      write_pair[s] = write_valid & (write_sector == 2'(s));
      data_ce[s] = write_pair[s] | stage_live;
    end
  end

  assign data_addr = write_valid ? {write_set, write_way} : {stage_set, read_way};

  // place sector s in pair u_data{2s} (bits 127:0) and u_data{2s+1} (bits 255:128)
  rc_sram_256x128 u_data0 (
    .clk(clk),
    .ce(data_ce[0]),
    .we(write_pair[0]),
    .addr(data_addr),
    .wdata(write_data[127:0]),
    .rdata(line_data[127:0]),
    .bist_mode(bist_mode_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_expect(bist_expect_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[4])
  );

  rc_sram_256x128 u_data1 (
    .clk(clk),
    .ce(data_ce[0]),
    .we(write_pair[0]),
    .addr(data_addr),
    .wdata(write_data[255:128]),
    .rdata(line_data[255:128]),
    .bist_mode(bist_mode_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_expect(bist_expect_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[5])
  );

  rc_sram_256x128 u_data2 (
    .clk(clk),
    .ce(data_ce[1]),
    .we(write_pair[1]),
    .addr(data_addr),
    .wdata(write_data[127:0]),
    .rdata(line_data[383:256]),
    .bist_mode(bist_mode_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_expect(bist_expect_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[6])
  );

  rc_sram_256x128 u_data3 (
    .clk(clk),
    .ce(data_ce[1]),
    .we(write_pair[1]),
    .addr(data_addr),
    .wdata(write_data[255:128]),
    .rdata(line_data[511:384]),
    .bist_mode(bist_mode_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_expect(bist_expect_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[7])
  );

  rc_sram_256x128 u_data4 (
    .clk(clk),
    .ce(data_ce[2]),
    .we(write_pair[2]),
    .addr(data_addr),
    .wdata(write_data[127:0]),
    .rdata(line_data[639:512]),
    .bist_mode(bist_mode_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_expect(bist_expect_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[8])
  );

  rc_sram_256x128 u_data5 (
    .clk(clk),
    .ce(data_ce[2]),
    .we(write_pair[2]),
    .addr(data_addr),
    .wdata(write_data[255:128]),
    .rdata(line_data[767:640]),
    .bist_mode(bist_mode_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_expect(bist_expect_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[9])
  );

  rc_sram_256x128 u_data6 (
    .clk(clk),
    .ce(data_ce[3]),
    .we(write_pair[3]),
    .addr(data_addr),
    .wdata(write_data[127:0]),
    .rdata(line_data[895:768]),
    .bist_mode(bist_mode_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_expect(bist_expect_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[10])
  );

  rc_sram_256x128 u_data7 (
    .clk(clk),
    .ce(data_ce[3]),
    .we(write_pair[3]),
    .addr(data_addr),
    .wdata(write_data[255:128]),
    .rdata(line_data[1023:896]),
    .bist_mode(bist_mode_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_expect(bist_expect_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[11])
  );

  rc_bank_wait_queue #(
    .DEPTH(WAIT_DEPTH),
    .ROW_BITS(ROW_BITS)
  ) u_wait_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .prepare(stage_live & room),
    .alloc(commit),
    .alloc_count(stage_count),
    .alloc_read(alloc_read),
    .alloc_error(alloc_error),
    .alloc_row(alloc_row),
    .free_count(free_count),
    .empty(queue_empty),
    .line_data(line_data),
    .write_valid(write_valid),
    .write_row(write_row),
    .write_sector(write_sector),
    .write_error(write_err),
    .write_data(write_data),
    .credit_in(rsp_credit_q),
    .rsp_valid(rsp_valid),
    .rsp_err(rsp_err),
    .rsp_data(rsp_data)
  );

  // send one fill request per miss
  assign fr_credits_kept = fr_credits + FR_CREDIT_BITS'(fr_credit_q);
  assign fr_credits_spent = fr_credits_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      fr_valid <= 1'b0;
      fr_credits <= FR_CREDIT_BITS'(FR_CREDITS);
    end else begin
      fr_valid <= miss_commit;
      fr_credits <= miss_commit ? fr_credits_spent : fr_credits_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_commit) begin
      fr_set <= stage_set;
      fr_way <= victim;
      fr_tag <= stage_tag;
      fr_count <= stage_count;
    end
  end

  // return a lookup credit per commit and report status
  always_ff @(posedge clk) begin
    if (reset) begin
      lk_credit <= 1'b0;
      cfg_idle <= 1'b1;
    end else begin
      lk_credit <= commit;
      cfg_idle <= (fifo_held == '0) & queue_empty & ~rows_busy;
    end
  end

  assign cfg_busy = walk_active;

  // chains are stitched by the flow
  assign scan_out = '0;

  logic unused_test;

  assign unused_test = ^{test_mode, scan_in};

endmodule
