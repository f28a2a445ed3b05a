// Elvas-RC top level

module elvas_rc
  import rc_pkg::*;
(
  // clocks and resets
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,

  // request input
  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [63:0]              req_data,

  // data output
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [511:0]             out_data,
  output logic [1:0]               out_lane,
  output logic [15:0]              out_tag,
  output logic [15:0]              out_block,
  output logic [3:0]               out_sector,
  output logic [5:0]               out_length,
  output logic [1:0]               out_last,
  output logic [1:0]               out_err,

  // AXI4 read master
  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  output logic [AXI_ADDR_BITS-1:0] axi_araddr,
  output logic [AXI_ID_BITS-1:0]   axi_arid,
  output logic [7:0]               axi_arlen,
  output logic [2:0]               axi_arsize,
  output logic [1:0]               axi_arburst,
  input  logic                     axi_rvalid,
  output logic                     axi_rready,
  input  logic [AXI_ID_BITS-1:0]   axi_rid,
  input  logic [AXI_DATA_BITS-1:0] axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,

  // register port
  input  logic                     reg_req,
  output logic                     reg_ack,
  input  logic                     reg_we,
  input  logic [15:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic [31:0]              reg_rdata,

  // test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  // BIST status
  output logic                     bist_done,
  output logic                     bist_fail
);

  localparam int LK_BITS = SET_BITS + TAG_BITS + 3;
  localparam int FR_BITS = SET_BITS + 2 + TAG_BITS + 3;
  localparam int FILL_BITS = SET_BITS + 2 + 2 + 1 + SECTOR_BITS;
  localparam int BIST_BITS = 14;
  localparam int FRONT_SCAN_BASE = BANKS * BANK_SCAN_CHAINS;
  localparam int TOP_SCAN_BASE = FRONT_SCAN_BASE + FRONT_SCAN_CHAINS;

  // resets
  logic                             core_rst_n;
  logic                             top_rst_n;
  logic                             reg_side_rst_n;
  logic [BANKS:0]                   part_rst_n;

  // requests
  logic                             front_req_valid;
  logic                             front_req_ready;
  logic                             req_open;
  logic                             req_accepted;

  // lookups and fill requests on the front end's side
  logic [BANKS-1:0]                 front_lk_valid;
  logic [BANKS*SET_BITS-1:0]        front_lk_set;
  logic [BANKS*TAG_BITS-1:0]        front_lk_tag;
  logic [BANKS*3-1:0]               front_lk_count;
  logic [BANKS-1:0]                 front_lk_credit;
  logic [BANKS-1:0]                 front_fr_valid;
  logic [BANKS*SET_BITS-1:0]        front_fr_set;
  logic [BANKS*2-1:0]               front_fr_way;
  logic [BANKS*TAG_BITS-1:0]        front_fr_tag;
  logic [BANKS*3-1:0]               front_fr_count;
  logic [BANKS-1:0]                 front_fr_credit;

  // the same on the banks' side
  logic [BANKS-1:0]                 bank_lk_valid;
  logic [BANKS*SET_BITS-1:0]        bank_lk_set;
  logic [BANKS*TAG_BITS-1:0]        bank_lk_tag;
  logic [BANKS*3-1:0]               bank_lk_count;
  logic [BANKS-1:0]                 bank_lk_credit;
  logic [BANKS-1:0]                 bank_fr_valid;
  logic [BANKS*SET_BITS-1:0]        bank_fr_set;
  logic [BANKS*2-1:0]               bank_fr_way;
  logic [BANKS*TAG_BITS-1:0]        bank_fr_tag;
  logic [BANKS*3-1:0]               bank_fr_count;
  logic [BANKS-1:0]                 bank_fr_credit;

  // responses at the banks and at the gather
  logic [BANKS*2-1:0]               bank_rsp_valid;
  logic [BANKS*2-1:0]               bank_rsp_err;
  logic [BANKS*2*SECTOR_BITS-1:0]   bank_rsp_data;
  logic [BANKS-1:0]                 bank_rsp_credit;
  logic [BANKS*2-1:0]               gather_rsp_valid;
  logic [BANKS*2-1:0]               gather_rsp_err;
  logic [BANKS*2*SECTOR_BITS-1:0]   gather_rsp_data;
  logic [BANKS-1:0]                 gather_rsp_credit;
  logic [BANKS-1:0]                 gather_rsp_room;

  // group descriptors
  logic                             grp_valid;
  logic [RTAG_BITS-1:0]             grp_tag;
  logic                             grp_last;
  logic [3:0]                       grp_present;
  logic [3:0]                       grp_bad;
  logic [11:0]                      grp_count;
  logic [31:0]                      grp_block;
  logic                             grp_credit;

  // output
  logic                             gather_out_valid;
  logic                             gather_out_ready;
  logic [1:0]                       footprints_done;
  logic                             meta_err;

  // fill beats from the broadcast and at each bank
  logic [BANKS-1:0]                 bcast_fill_valid;
  logic [FILL_BITS-1:0]             bcast_fill;
  logic [SET_BITS-1:0]              bcast_fill_set;
  logic [1:0]                       bcast_fill_way;
  logic [1:0]                       bcast_fill_sector;
  logic                             bcast_fill_err;
  logic [AXI_DATA_BITS-1:0]         bcast_fill_data;
  logic                             mfill_valid;
  logic [META_SET_BITS-1:0]         mfill_set;
  logic                             mfill_way;
  logic                             read_open;
  logic                             read_open_next;
  logic                             read_err;
  logic [BANKS-1:0]                 bank_fill_valid;
  logic [FILL_BITS-1:0]             bank_fill [BANKS];
  logic [FILL_BITS-1:0]             left_fill;
  logic [FILL_BITS-1:0]             right_fill;

  // AXI read address channel
  logic                             front_arvalid;
  logic                             front_arready;

  // register port and registers
  logic                             port_ack;
  logic                             access_req;
  logic                             access_we;
  logic [13:0]                      access_addr;
  logic [31:0]                      access_wdata;
  logic                             access_ack;
  logic [31:0]                      access_rdata;
  logic                             cfg_valid;
  logic                             cfg_we;
  logic [5:0]                       cfg_addr;
  logic [31:0]                      cfg_wdata;
  logic [31:0]                      cfg_rdata;
  logic                             cfg_inval;
  logic                             cfg_inval_all;
  logic [REF_BITS-1:0]              cfg_inval_ref;
  logic [BANKS:0]                   cfg_busy;
  logic [BANKS:0]                   cfg_idle;

  // BIST
  logic                             bist_request;
  logic                             bist_start;
  logic                             bist_finished;
  logic                             bist_running;
  logic [BIST_BITS-1:0]             bist_bcast;
  logic [BIST_BITS-1:0]             bist_copy [BANKS+1];
  logic [SRAM_COUNT-1:0]            bist_fail_in;
  logic [SRAM_COUNT-1:0]            bist_result;
  logic [BANK_SRAMS-1:0]            bank_bist_fail [BANKS];
  logic [FRONT_SRAMS-1:0]           front_bist_fail;

  // synchronize the resets
  rc_top_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_BASE +: 2]),
    .scan_out(scan_out[TOP_SCAN_BASE +: 2]),
    .core_rst_n(core_rst_n),
    .top_rst_n(top_rst_n),
    .reg_side_rst_n(reg_side_rst_n),
    .part_rst_n(part_rst_n)
  );

  // tie off the chains that the flow stitches
  assign scan_out[SCAN_CHAINS-1:TOP_SCAN_BASE+2] = '0;

  // Force every valid and ready at the ports low from the moment a reset
  // falls, because the partitions see their registered reset two edges late.
  assign req_ready = front_req_ready & req_open & core_rst_n;
  assign front_req_valid = req_valid & req_open & core_rst_n;
  assign req_accepted = req_valid & req_ready;
  assign out_valid = gather_out_valid & core_rst_n;
  assign gather_out_ready = out_ready & core_rst_n;
  assign axi_arvalid = front_arvalid & core_rst_n;
  assign front_arready = axi_arready & core_rst_n;
  assign axi_rready = read_open & core_rst_n;
  assign reg_ack = port_ack & reg_side_rst_n;

  // Drive the fixed burst fields from tie cells at the top
  // The front end's timing view has no arc for its constant outputs, which
  // left these ports unconstrained at the top.
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'b101;
  assign axi_arburst = 2'b01;

  // front end
  rc_front u_front (
    .clk(clk),
    .rst_n(part_rst_n[BANKS]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[FRONT_SCAN_BASE +: FRONT_SCAN_CHAINS]),
    .scan_out(scan_out[FRONT_SCAN_BASE +: FRONT_SCAN_CHAINS]),
    .req_valid(front_req_valid),
    .req_ready(front_req_ready),
    .req_data(req_data),
    .lk_valid(front_lk_valid),
    .lk_set(front_lk_set),
    .lk_tag(front_lk_tag),
    .lk_count(front_lk_count),
    .lk_credit(front_lk_credit),
    .grp_valid(grp_valid),
    .grp_tag(grp_tag),
    .grp_last(grp_last),
    .grp_present(grp_present),
    .grp_bad(grp_bad),
    .grp_count(grp_count),
    .grp_block(grp_block),
    .grp_credit(grp_credit),
    .fr_valid(front_fr_valid),
    .fr_set(front_fr_set),
    .fr_way(front_fr_way),
    .fr_tag(front_fr_tag),
    .fr_count(front_fr_count),
    .fr_credit(front_fr_credit),
    .mfill_valid(mfill_valid),
    .mfill_set(mfill_set),
    .mfill_way(mfill_way),
    .mfill_err(bcast_fill_err),
    .mfill_data(bcast_fill_data),
    .axi_arvalid(front_arvalid),
    .axi_arready(front_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .cfg_valid(cfg_valid),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_inval(cfg_inval),
    .cfg_inval_all(cfg_inval_all),
    .cfg_inval_ref(cfg_inval_ref),
    .cfg_busy(cfg_busy[BANKS]),
    .cfg_idle(cfg_idle[BANKS]),
    .bist_mode(bist_copy[BANKS][13]),
    .bist_ce(bist_copy[BANKS][12]),
    .bist_we(bist_copy[BANKS][11]),
    .bist_addr(bist_copy[BANKS][10:3]),
    .bist_wdata(bist_copy[BANKS][2]),
    .bist_expect(bist_copy[BANKS][1]),
    .bist_clear(bist_copy[BANKS][0]),
    .bist_fail(front_bist_fail)
  );

  // bank 0
  rc_bank u_bank0 (
    .clk(clk),
    .rst_n(part_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .lk_valid(bank_lk_valid[0]),
    .lk_set(bank_lk_set[0*SET_BITS +: SET_BITS]),
    .lk_tag(bank_lk_tag[0*TAG_BITS +: TAG_BITS]),
    .lk_count(bank_lk_count[0*3 +: 3]),
    .lk_credit(bank_lk_credit[0]),
    .rsp_valid(bank_rsp_valid[0*2 +: 2]),
    .rsp_err(bank_rsp_err[0*2 +: 2]),
    .rsp_data(bank_rsp_data[0*2*SECTOR_BITS +: 2*SECTOR_BITS]),
    .rsp_credit(bank_rsp_credit[0]),
    .fr_valid(bank_fr_valid[0]),
    .fr_set(bank_fr_set[0*SET_BITS +: SET_BITS]),
    .fr_way(bank_fr_way[0*2 +: 2]),
    .fr_tag(bank_fr_tag[0*TAG_BITS +: TAG_BITS]),
    .fr_count(bank_fr_count[0*3 +: 3]),
    .fr_credit(bank_fr_credit[0]),
    .fill_valid(bank_fill_valid[0]),
    .fill_set(bank_fill[0][FILL_BITS-1 -: SET_BITS]),
    .fill_way(bank_fill[0][FILL_BITS-SET_BITS-1 -: 2]),
    .fill_sector(bank_fill[0][SECTOR_BITS+2 -: 2]),
    .fill_err(bank_fill[0][SECTOR_BITS]),
    .fill_data(bank_fill[0][SECTOR_BITS-1:0]),
    .cfg_inval(cfg_inval),
    .cfg_inval_all(cfg_inval_all),
    .cfg_inval_ref(cfg_inval_ref),
    .cfg_busy(cfg_busy[0]),
    .cfg_idle(cfg_idle[0]),
    .bist_mode(bist_copy[0][13]),
    .bist_ce(bist_copy[0][12]),
    .bist_we(bist_copy[0][11]),
    .bist_addr(bist_copy[0][10:3]),
    .bist_wdata(bist_copy[0][2]),
    .bist_expect(bist_copy[0][1]),
    .bist_clear(bist_copy[0][0]),
    .bist_fail(bank_bist_fail[0])
  );

  // bank 1
  rc_bank u_bank1 (
    .clk(clk),
    .rst_n(part_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .lk_valid(bank_lk_valid[1]),
    .lk_set(bank_lk_set[1*SET_BITS +: SET_BITS]),
    .lk_tag(bank_lk_tag[1*TAG_BITS +: TAG_BITS]),
    .lk_count(bank_lk_count[1*3 +: 3]),
    .lk_credit(bank_lk_credit[1]),
    .rsp_valid(bank_rsp_valid[1*2 +: 2]),
    .rsp_err(bank_rsp_err[1*2 +: 2]),
    .rsp_data(bank_rsp_data[1*2*SECTOR_BITS +: 2*SECTOR_BITS]),
    .rsp_credit(bank_rsp_credit[1]),
    .fr_valid(bank_fr_valid[1]),
    .fr_set(bank_fr_set[1*SET_BITS +: SET_BITS]),
    .fr_way(bank_fr_way[1*2 +: 2]),
    .fr_tag(bank_fr_tag[1*TAG_BITS +: TAG_BITS]),
    .fr_count(bank_fr_count[1*3 +: 3]),
    .fr_credit(bank_fr_credit[1]),
    .fill_valid(bank_fill_valid[1]),
    .fill_set(bank_fill[1][FILL_BITS-1 -: SET_BITS]),
    .fill_way(bank_fill[1][FILL_BITS-SET_BITS-1 -: 2]),
    .fill_sector(bank_fill[1][SECTOR_BITS+2 -: 2]),
    .fill_err(bank_fill[1][SECTOR_BITS]),
    .fill_data(bank_fill[1][SECTOR_BITS-1:0]),
    .cfg_inval(cfg_inval),
    .cfg_inval_all(cfg_inval_all),
    .cfg_inval_ref(cfg_inval_ref),
    .cfg_busy(cfg_busy[1]),
    .cfg_idle(cfg_idle[1]),
    .bist_mode(bist_copy[1][13]),
    .bist_ce(bist_copy[1][12]),
    .bist_we(bist_copy[1][11]),
    .bist_addr(bist_copy[1][10:3]),
    .bist_wdata(bist_copy[1][2]),
    .bist_expect(bist_copy[1][1]),
    .bist_clear(bist_copy[1][0]),
    .bist_fail(bank_bist_fail[1])
  );

  // bank 2
  rc_bank u_bank2 (
    .clk(clk),
    .rst_n(part_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .lk_valid(bank_lk_valid[2]),
    .lk_set(bank_lk_set[2*SET_BITS +: SET_BITS]),
    .lk_tag(bank_lk_tag[2*TAG_BITS +: TAG_BITS]),
    .lk_count(bank_lk_count[2*3 +: 3]),
    .lk_credit(bank_lk_credit[2]),
    .rsp_valid(bank_rsp_valid[2*2 +: 2]),
    .rsp_err(bank_rsp_err[2*2 +: 2]),
    .rsp_data(bank_rsp_data[2*2*SECTOR_BITS +: 2*SECTOR_BITS]),
    .rsp_credit(bank_rsp_credit[2]),
    .fr_valid(bank_fr_valid[2]),
    .fr_set(bank_fr_set[2*SET_BITS +: SET_BITS]),
    .fr_way(bank_fr_way[2*2 +: 2]),
    .fr_tag(bank_fr_tag[2*TAG_BITS +: TAG_BITS]),
    .fr_count(bank_fr_count[2*3 +: 3]),
    .fr_credit(bank_fr_credit[2]),
    .fill_valid(bank_fill_valid[2]),
    .fill_set(bank_fill[2][FILL_BITS-1 -: SET_BITS]),
    .fill_way(bank_fill[2][FILL_BITS-SET_BITS-1 -: 2]),
    .fill_sector(bank_fill[2][SECTOR_BITS+2 -: 2]),
    .fill_err(bank_fill[2][SECTOR_BITS]),
    .fill_data(bank_fill[2][SECTOR_BITS-1:0]),
    .cfg_inval(cfg_inval),
    .cfg_inval_all(cfg_inval_all),
    .cfg_inval_ref(cfg_inval_ref),
    .cfg_busy(cfg_busy[2]),
    .cfg_idle(cfg_idle[2]),
    .bist_mode(bist_copy[2][13]),
    .bist_ce(bist_copy[2][12]),
    .bist_we(bist_copy[2][11]),
    .bist_addr(bist_copy[2][10:3]),
    .bist_wdata(bist_copy[2][2]),
    .bist_expect(bist_copy[2][1]),
    .bist_clear(bist_copy[2][0]),
    .bist_fail(bank_bist_fail[2])
  );

  // bank 3
  rc_bank u_bank3 (
    .clk(clk),
    .rst_n(part_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .lk_valid(bank_lk_valid[3]),
    .lk_set(bank_lk_set[3*SET_BITS +: SET_BITS]),
    .lk_tag(bank_lk_tag[3*TAG_BITS +: TAG_BITS]),
    .lk_count(bank_lk_count[3*3 +: 3]),
    .lk_credit(bank_lk_credit[3]),
    .rsp_valid(bank_rsp_valid[3*2 +: 2]),
    .rsp_err(bank_rsp_err[3*2 +: 2]),
    .rsp_data(bank_rsp_data[3*2*SECTOR_BITS +: 2*SECTOR_BITS]),
    .rsp_credit(bank_rsp_credit[3]),
    .fr_valid(bank_fr_valid[3]),
    .fr_set(bank_fr_set[3*SET_BITS +: SET_BITS]),
    .fr_way(bank_fr_way[3*2 +: 2]),
    .fr_tag(bank_fr_tag[3*TAG_BITS +: TAG_BITS]),
    .fr_count(bank_fr_count[3*3 +: 3]),
    .fr_credit(bank_fr_credit[3]),
    .fill_valid(bank_fill_valid[3]),
    .fill_set(bank_fill[3][FILL_BITS-1 -: SET_BITS]),
    .fill_way(bank_fill[3][FILL_BITS-SET_BITS-1 -: 2]),
    .fill_sector(bank_fill[3][SECTOR_BITS+2 -: 2]),
    .fill_err(bank_fill[3][SECTOR_BITS]),
    .fill_data(bank_fill[3][SECTOR_BITS-1:0]),
    .cfg_inval(cfg_inval),
    .cfg_inval_all(cfg_inval_all),
    .cfg_inval_ref(cfg_inval_ref),
    .cfg_busy(cfg_busy[3]),
    .cfg_idle(cfg_idle[3]),
    .bist_mode(bist_copy[3][13]),
    .bist_ce(bist_copy[3][12]),
    .bist_we(bist_copy[3][11]),
    .bist_addr(bist_copy[3][10:3]),
    .bist_wdata(bist_copy[3][2]),
    .bist_expect(bist_copy[3][1]),
    .bist_clear(bist_copy[3][0]),
    .bist_fail(bank_bist_fail[3])
  );

  // Bank 0 sits next to the front end and the hub. Banks 1 to 3 are more
  // than a bank's width away, so every bus to them gets a spine stage.
  for (genvar b = 0; b < BANKS; b++) begin : g_link
    if (b == 0) begin : g_near
      assign bank_lk_valid[b] = front_lk_valid[b];
      assign bank_lk_set[b*SET_BITS +: SET_BITS] = front_lk_set[b*SET_BITS +: SET_BITS];
      assign bank_lk_tag[b*TAG_BITS +: TAG_BITS] = front_lk_tag[b*TAG_BITS +: TAG_BITS];
      assign bank_lk_count[b*3 +: 3] = front_lk_count[b*3 +: 3];
      assign front_lk_credit[b] = bank_lk_credit[b];
      assign front_fr_valid[b] = bank_fr_valid[b];
      assign front_fr_set[b*SET_BITS +: SET_BITS] = bank_fr_set[b*SET_BITS +: SET_BITS];
      assign front_fr_way[b*2 +: 2] = bank_fr_way[b*2 +: 2];
      assign front_fr_tag[b*TAG_BITS +: TAG_BITS] = bank_fr_tag[b*TAG_BITS +: TAG_BITS];
      assign front_fr_count[b*3 +: 3] = bank_fr_count[b*3 +: 3];
      assign bank_fr_credit[b] = front_fr_credit[b];
      assign gather_rsp_valid[b*2 +: 2] = bank_rsp_valid[b*2 +: 2];
      assign gather_rsp_err[b*2 +: 2] = bank_rsp_err[b*2 +: 2];
      assign gather_rsp_data[b*2*SECTOR_BITS +: 2*SECTOR_BITS] = bank_rsp_data[b*2*SECTOR_BITS +: 2*SECTOR_BITS];
      assign bank_rsp_credit[b] = gather_rsp_credit[b];
    end else begin : g_far
      rc_top_stage #(
        .VALID_BITS(1),
        .DATA_BITS(LK_BITS)
      ) u_lk_stage (
        .clk(clk),
        .rst_n(top_rst_n),
        .scan_en(scan_en),
        .in_valid(front_lk_valid[b]),
        .in_data({front_lk_set[b*SET_BITS +: SET_BITS], front_lk_tag[b*TAG_BITS +: TAG_BITS], front_lk_count[b*3 +: 3]}),
        .out_valid(bank_lk_valid[b]),
        .out_data({bank_lk_set[b*SET_BITS +: SET_BITS], bank_lk_tag[b*TAG_BITS +: TAG_BITS], bank_lk_count[b*3 +: 3]})
      );

      rc_top_stage #(
        .VALID_BITS(1),
        .DATA_BITS(FR_BITS)
      ) u_fr_stage (
        .clk(clk),
        .rst_n(top_rst_n),
        .scan_en(scan_en),
        .in_valid(bank_fr_valid[b]),
        .in_data({bank_fr_set[b*SET_BITS +: SET_BITS], bank_fr_way[b*2 +: 2], bank_fr_tag[b*TAG_BITS +: TAG_BITS], bank_fr_count[b*3 +: 3]}),
        .out_valid(front_fr_valid[b]),
        .out_data({front_fr_set[b*SET_BITS +: SET_BITS], front_fr_way[b*2 +: 2], front_fr_tag[b*TAG_BITS +: TAG_BITS], front_fr_count[b*3 +: 3]})
      );

      rc_top_rsp_stage u_rsp_stage (
        .clk(clk),
        .rst_n(top_rst_n),
        .scan_en(scan_en),
        .in_valid(bank_rsp_valid[b*2 +: 2]),
        .in_err(bank_rsp_err[b*2 +: 2]),
        .in_data(bank_rsp_data[b*2*SECTOR_BITS +: 2*SECTOR_BITS]),
        .room(gather_rsp_room[b]),
        .out_valid(gather_rsp_valid[b*2 +: 2]),
        .out_err(gather_rsp_err[b*2 +: 2]),
        .out_data(gather_rsp_data[b*2*SECTOR_BITS +: 2*SECTOR_BITS])
      );

      rc_top_reg #(
        .WIDTH(2)
      ) u_credit_stage (
        .clk(clk),
        .rst_n(top_rst_n),
        .d({bank_lk_credit[b], front_fr_credit[b]}),
        .q({front_lk_credit[b], bank_fr_credit[b]})
      );

      // The response credit goes straight back, registered at the gather
      // and in the bank, to keep the far banks' credit loop short.
      assign bank_rsp_credit[b] = gather_rsp_credit[b];
    end
  end

  // gather
  rc_gather u_gather (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .rsp_valid(gather_rsp_valid),
    .rsp_err(gather_rsp_err),
    .rsp_data(gather_rsp_data),
    .rsp_credit(gather_rsp_credit),
    .rsp_room(gather_rsp_room),
    .grp_valid(grp_valid),
    .grp_tag(grp_tag),
    .grp_last(grp_last),
    .grp_present(grp_present),
    .grp_bad(grp_bad),
    .grp_count(grp_count),
    .grp_block(grp_block),
    .grp_credit(grp_credit),
    .out_valid(gather_out_valid),
    .out_ready(gather_out_ready),
    .out_data(out_data),
    .out_lane(out_lane),
    .out_tag(out_tag),
    .out_block(out_block),
    .out_sector(out_sector),
    .out_length(out_length),
    .out_last(out_last),
    .out_err(out_err),
    .footprints_done(footprints_done),
    .meta_err(meta_err)
  );

  // fill broadcast
  rc_fill_bcast u_fill_bcast (
    .clk(clk),
    .rst_n(top_rst_n),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .fill_valid(bcast_fill_valid),
    .fill_set(bcast_fill_set),
    .fill_way(bcast_fill_way),
    .fill_sector(bcast_fill_sector),
    .fill_err(bcast_fill_err),
    .fill_data(bcast_fill_data),
    .mfill_valid(mfill_valid),
    .mfill_set(mfill_set),
    .mfill_way(mfill_way),
    .read_err(read_err)
  );

  assign bcast_fill = {bcast_fill_set, bcast_fill_way, bcast_fill_sector, bcast_fill_err, bcast_fill_data};

  // send fill beats to bank 0 directly, to banks 1 and 2 through one shared
  // stage and to bank 3 through its own
  assign bank_fill_valid[0] = bcast_fill_valid[0];
  assign bank_fill[0] = bcast_fill;

  rc_top_stage #(
    .VALID_BITS(2),
    .DATA_BITS(FILL_BITS)
  ) u_left_fill_stage (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .in_valid(bcast_fill_valid[2:1]),
    .in_data(bcast_fill),
    .out_valid(bank_fill_valid[2:1]),
    .out_data(left_fill)
  );

  assign bank_fill[1] = left_fill;
  assign bank_fill[2] = left_fill;

  rc_top_stage #(
    .VALID_BITS(1),
    .DATA_BITS(FILL_BITS)
  ) u_right_fill_stage (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .in_valid(bcast_fill_valid[3]),
    .in_data(bcast_fill),
    .out_valid(bank_fill_valid[3]),
    .out_data(right_fill)
  );

  assign bank_fill[3] = right_fill;

  // register port on reg_clk
  rc_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .rst_n(reg_side_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_ack(port_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .access_req(access_req),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_rdata(access_rdata)
  );

  // registers and commands on clk
  rc_reg_core u_reg_core (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .access_req(access_req),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_rdata(access_rdata),
    .cfg_valid(cfg_valid),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_inval(cfg_inval),
    .cfg_inval_all(cfg_inval_all),
    .cfg_inval_ref(cfg_inval_ref),
    .cfg_busy(cfg_busy),
    .cfg_idle(cfg_idle),
    .req_open(req_open),
    .read_open_next(read_open_next),
    .req_accepted(req_accepted),
    .footprints_done(footprints_done),
    .read_err(read_err),
    .meta_err(meta_err),
    .bist_request(bist_request),
    .bist_start(bist_start),
    .bist_finished(bist_finished),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_result(bist_result),
    .bist_failed(bist_fail)
  );

  // BIST controller
  rc_bist_ctrl u_bist_ctrl (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .request(bist_request),
    .start(bist_start),
    .running(bist_running),
    .finished(bist_finished),
    .done(bist_done),
    .bist_mode(bist_bcast[13]),
    .bist_ce(bist_bcast[12]),
    .bist_we(bist_bcast[11]),
    .bist_addr(bist_bcast[10:3]),
    .bist_wdata(bist_bcast[2]),
    .bist_expect(bist_bcast[1]),
    .bist_clear(bist_bcast[0]),
    .fail_in(bist_fail_in),
    .fail(bist_result)
  );

  // The read ready leaves from this register, outside the register block's
  // region, so that placement can take it next to the AXI pins.
  rc_top_reg #(
    .WIDTH(1)
  ) u_read_open (
    .clk(clk),
    .rst_n(top_rst_n),
    .d(read_open_next),
    .q(read_open)
  );

  // copy the broadcast next to each partition, the same delay for all
  for (genvar p = 0; p <= BANKS; p++) begin : g_bist
    rc_top_reg #(
      .WIDTH(BIST_BITS)
    ) u_copy (
      .clk(clk),
      .rst_n(top_rst_n),
      .d(bist_bcast),
      .q(bist_copy[p])
    );
  end

  // collect the fail bits in instance order
  assign bist_fail_in = {
    front_bist_fail,
    bank_bist_fail[3],
    bank_bist_fail[2],
    bank_bist_fail[1],
    bank_bist_fail[0]
  };

endmodule
