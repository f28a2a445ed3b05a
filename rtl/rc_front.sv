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

  logic                      reset_sync_n;
  logic                      reset;

  logic                      bist_mode_q;
  logic                      bist_ce_q;
  logic                      bist_we_q;
  logic [7:0]                bist_addr_q;
  logic                      bist_wdata_q;
  logic                      bist_expect_q;
  logic                      bist_clear_q;

  logic                      busy_next;
  logic [META_SET_BITS-1:0]  walk_set;
  logic [1:0]                walk_ce;
  logic                      walk_we;

  logic                      group_valid;
  logic                      group_take;
  logic [REF_BITS-1:0]       group_ref;
  logic [RTAG_BITS-1:0]      group_footprint_tag;
  logic [11:0]               group_x;
  logic [11:0]               group_y;
  logic [3:0]                group_present;
  logic [31:0]               group_block;
  logic                      group_last;

  logic [1:0]                tag_ce;
  logic [1:0]                tag_we;
  logic [META_SET_BITS-1:0]  tag_addr;
  logic [27:0]               tag_wdata;
  logic [27:0]               tag_rdata0;
  logic [27:0]               tag_rdata1;
  logic [1:0]                data_ce;
  logic [1:0]                data_we;
  logic [META_SET_BITS-1:0]  data_addr;
  logic [255:0]              data_wdata;
  logic [255:0]              data_rdata0;
  logic [255:0]              data_rdata1;

  logic                      meta_read_valid;
  logic                      meta_read_take;
  logic [META_SET_BITS-1:0]  meta_read_set;
  logic                      meta_read_way;
  logic [REF_BITS-1:0]       meta_read_ref;
  logic [9:0]                meta_read_x;
  logic [9:0]                meta_read_y;

  logic                      issue_valid;
  logic                      issue_take;
  logic [REF_BITS-1:0]       issue_ref;
  logic [RTAG_BITS-1:0]      issue_footprint_tag;
  logic [11:0]               issue_x;
  logic [11:0]               issue_y;
  logic [3:0]                issue_present;
  logic [31:0]               issue_block;
  logic                      issue_last;
  logic [3:0]                issue_need;
  logic [3:0]                issue_bad;
  logic [11:0]               issue_count;

  logic [BANKS-1:0]          head_valid;
  logic [BANKS-1:0]          head_take;
  logic [BANKS*SET_BITS-1:0] head_set;
  logic [BANKS*2-1:0]        head_way;
  logic [BANKS*TAG_BITS-1:0] head_tag;
  logic [BANKS*3-1:0]        head_count;

  logic [REF_BITS-1:0]       lookup_ref;
  logic                      lookup_meta;
  logic [AXI_ADDR_BITS-1:0]  lookup_base;
  logic [4:0]                lookup_shift;

  logic                      split_pending;
  logic                      meta_pending;
  logic                      dispatch_pending;
  logic                      read_pending;
  logic                      idle_next;

  // register the partition reset again
  always_ff @(posedge clk) begin
    reset_sync_n <= rst_n;
  end

  assign reset = ~reset_sync_n;

  // register the BIST broadcast once
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_mode_q <= 1'b0;
      bist_ce_q <= 1'b0;
    end else begin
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

  // The collars' fail bits have no reset of their own, so a partition reset clears them.
  always_ff @(posedge clk) begin
    bist_clear_q <= bist_clear | reset;
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_wdata_q <= bist_wdata;
    bist_expect_q <= bist_expect;
  end

  // split footprints into groups
  rc_front_split u_split (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .busy_next(busy_next),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data[45:0]),
    .group_valid(group_valid),
    .group_take(group_take),
    .group_ref(group_ref),
    .group_footprint_tag(group_footprint_tag),
    .group_x(group_x),
    .group_y(group_y),
    .group_present(group_present),
    .group_block(group_block),
    .group_last(group_last),
    .pending(split_pending)
  );

  // clear tags after reset and on command
  rc_front_walk u_walk (
    .clk(clk),
    .reset(reset),
    .cfg_inval(cfg_inval),
    .cfg_inval_all(cfg_inval_all),
    .cfg_inval_ref(cfg_inval_ref),
    .busy(cfg_busy),
    .busy_next(busy_next),
    .walk_set(walk_set),
    .walk_ce(walk_ce),
    .walk_we(walk_we),
    .tag_rdata0(tag_rdata0[18:14]),
    .tag_rdata1(tag_rdata1[18:14])
  );

  // look up metadata
  rc_front_meta u_meta (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .group_valid(group_valid),
    .group_take(group_take),
    .group_ref(group_ref),
    .group_footprint_tag(group_footprint_tag),
    .group_x(group_x),
    .group_y(group_y),
    .group_present(group_present),
    .group_block(group_block),
    .group_last(group_last),
    .walk_busy(cfg_busy),
    .walk_set(walk_set),
    .walk_ce(walk_ce),
    .walk_we(walk_we),
    .tag_ce(tag_ce),
    .tag_we(tag_we),
    .tag_addr(tag_addr),
    .tag_wdata(tag_wdata),
    .tag_rdata0(tag_rdata0[18:0]),
    .tag_rdata1(tag_rdata1[18:0]),
    .data_ce(data_ce),
    .data_we(data_we),
    .data_addr(data_addr),
    .data_wdata(data_wdata),
    .data_rdata0(data_rdata0),
    .data_rdata1(data_rdata1),
    .meta_read_valid(meta_read_valid),
    .meta_read_take(meta_read_take),
    .meta_read_set(meta_read_set),
    .meta_read_way(meta_read_way),
    .meta_read_ref(meta_read_ref),
    .meta_read_x(meta_read_x),
    .meta_read_y(meta_read_y),
    .mfill_valid(mfill_valid),
    .mfill_set(mfill_set),
    .mfill_way(mfill_way),
    .mfill_err(mfill_err),
    .mfill_data(mfill_data),
    .issue_valid(issue_valid),
    .issue_take(issue_take),
    .issue_ref(issue_ref),
    .issue_footprint_tag(issue_footprint_tag),
    .issue_x(issue_x),
    .issue_y(issue_y),
    .issue_present(issue_present),
    .issue_block(issue_block),
    .issue_last(issue_last),
    .issue_need(issue_need),
    .issue_bad(issue_bad),
    .issue_count(issue_count),
    .pending(meta_pending)
  );

  // instantiate the metadata arrays
  rc_sram_64x28 u_mtag0 (
    .clk(clk),
    .ce(tag_ce[0]),
    .we(tag_we[0]),
    .addr(tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata0),
    .bist_mode(bist_mode_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_expect(bist_expect_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[0])
  );

  rc_sram_64x28 u_mtag1 (
    .clk(clk),
    .ce(tag_ce[1]),
    .we(tag_we[1]),
    .addr(tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata1),
    .bist_mode(bist_mode_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_expect(bist_expect_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[1])
  );

  rc_sram_64x256 u_mdata0 (
    .clk(clk),
    .ce(data_ce[0]),
    .we(data_we[0]),
    .addr(data_addr),
    .wdata(data_wdata),
    .rdata(data_rdata0),
    .bist_mode(bist_mode_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_expect(bist_expect_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[2])
  );

  rc_sram_64x256 u_mdata1 (
    .clk(clk),
    .ce(data_ce[1]),
    .we(data_we[1]),
    .addr(data_addr),
    .wdata(data_wdata),
    .rdata(data_rdata1),
    .bist_mode(bist_mode_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_expect(bist_expect_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[3])
  );

  // dispatch lookups and descriptors
  rc_front_dispatch u_dispatch (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_take(issue_take),
    .issue_ref(issue_ref),
    .issue_footprint_tag(issue_footprint_tag),
    .issue_x(issue_x),
    .issue_y(issue_y),
    .issue_present(issue_present),
    .issue_block(issue_block),
    .issue_last(issue_last),
    .issue_need(issue_need),
    .issue_bad(issue_bad),
    .issue_count(issue_count),
    .lk_valid(lk_valid),
    .lk_set(lk_set),
    .lk_tag(lk_tag),
    .lk_count(lk_count),
    .lk_credit(lk_credit),
    .grp_valid(grp_valid),
    .grp_tag(grp_tag),
    .grp_last(grp_last),
    .grp_present(grp_present),
    .grp_bad(grp_bad),
    .grp_count(grp_count),
    .grp_block(grp_block),
    .grp_credit(grp_credit),
    .pending(dispatch_pending)
  );

  // queue fill requests per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    rc_front_fill_queue u_queue (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .fr_valid(fr_valid[b]),
      .fr_set(fr_set[SET_BITS*b +: SET_BITS]),
      .fr_way(fr_way[2*b +: 2]),
      .fr_tag(fr_tag[TAG_BITS*b +: TAG_BITS]),
      .fr_count(fr_count[3*b +: 3]),
      .fr_credit(fr_credit[b]),
      .head_valid(head_valid[b]),
      .head_take(head_take[b]),
      .head_set(head_set[SET_BITS*b +: SET_BITS]),
      .head_way(head_way[2*b +: 2]),
      .head_tag(head_tag[TAG_BITS*b +: TAG_BITS]),
      .head_count(head_count[3*b +: 3])
    );
  end

  // generate read addresses
  rc_front_read u_read (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_take(head_take),
    .head_set(head_set),
    .head_way(head_way),
    .head_tag(head_tag),
    .head_count(head_count),
    .meta_read_valid(meta_read_valid),
    .meta_read_take(meta_read_take),
    .meta_read_set(meta_read_set),
    .meta_read_way(meta_read_way),
    .meta_read_ref(meta_read_ref),
    .meta_read_x(meta_read_x),
    .meta_read_y(meta_read_y),
    .lookup_ref(lookup_ref),
    .lookup_meta(lookup_meta),
    .lookup_base(lookup_base),
    .lookup_shift(lookup_shift),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .pending(read_pending)
  );

  // fix single 32-byte beats
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'b101;
  assign axi_arburst = 2'b01;

  // hold the frame table
  rc_front_frames u_frames (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .lookup_ref(lookup_ref),
    .lookup_meta(lookup_meta),
    .lookup_base(lookup_base),
    .lookup_shift(lookup_shift)
  );

  // report idle
  assign idle_next = ~(split_pending | meta_pending | dispatch_pending | read_pending | (|head_valid) | (|fr_valid) | (req_valid & req_ready));

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_idle <= 1'b0;
    end else begin
      cfg_idle <= idle_next;
    end
  end

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

endmodule
