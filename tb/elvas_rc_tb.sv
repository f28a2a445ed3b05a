// Elvas-RC top-level testbench

module elvas_rc_tb;
  import rc_pkg::*;
  import rc_tb_pkg::*;

  // clocks
  real  clk_period = 1.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // run the register clock 0.28% slow so that its phase walks across the core clock
  initial begin
    #0.35;
    forever begin
      #2.507;
      reg_clk = ~reg_clk;
    end
  end

  // resets
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // request input
  logic         req_valid;
  logic         req_ready;
  logic [63:0]  req_data;

  // data output
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [511:0] out_data;
  logic [1:0]   out_lane;
  logic [15:0]  out_tag;
  logic [15:0]  out_block;
  logic [3:0]   out_sector;
  logic [5:0]   out_length;
  logic [1:0]   out_last;
  logic [1:0]   out_err;

  // AXI read master
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [12:0]  axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [12:0]  axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // register port
  logic         reg_req;
  logic         reg_ack;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;

  // test and BIST
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   bist_done;
  logic                   bist_fail;

  elvas_rc dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_lane(out_lane),
    .out_tag(out_tag),
    .out_block(out_block),
    .out_sector(out_sector),
    .out_length(out_length),
    .out_last(out_last),
    .out_err(out_err),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  rc_tb_req_driver u_driver (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data)
  );

  rc_axi_slave u_axi (
    .clk(clk),
    .rst_n(rst_n),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .arid(axi_arid),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rid(axi_rid),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast)
  );

  rc_tb_reg_master u_reg (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  rc_ref_model u_model (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_lane(out_lane),
    .out_tag(out_tag),
    .out_block(out_block),
    .out_sector(out_sector),
    .out_length(out_length),
    .out_last(out_last),
    .out_err(out_err),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp)
  );

  rc_tb_protocol_check u_check (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_lane(out_lane),
    .out_tag(out_tag),
    .out_block(out_block),
    .out_sector(out_sector),
    .out_length(out_length),
    .out_last(out_last),
    .out_err(out_err),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // run state
  string       test_name = "workload";
  int unsigned seed = 1;
  longint      cycle = 0;
  longint      cycle_limit = 400000;
  longint      stall_limit = 20000;
  longint      stalled_cycles = 0;
  longint      beats_seen = 0;
  int unsigned next_tag = 0;

  // output back-pressure
  int unsigned ready_percent = 100;
  int unsigned burst_permille = 0;
  int unsigned burst_max = 40;
  int unsigned burst_left = 0;

  function automatic void fail(string text);
    $display("BENCH FAIL %s (cycle %0d, %.1f ns)", text, cycle, $realtime);
    $finish;
  endfunction

  // drive out_ready between edges
  always @(negedge clk) begin
    if (burst_left > 0) begin
      out_ready = 1'b0;
      burst_left--;
    end else if (burst_permille > 0 && $urandom_range(999) < burst_permille) begin
      out_ready = 1'b0;
      burst_left = $urandom_range(burst_max);
    end else begin
      out_ready = ($urandom_range(99) < ready_percent);
    end
  end

  // stop a run that hangs
  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
    end
    if (u_model.blocks_waiting() > 0 && u_model.beats_done == beats_seen) begin
      stalled_cycles++;
      if (stalled_cycles > stall_limit) begin
        fail($sformatf("watchdog: no output beat for %0d cycles with %0d blocks waiting, %0d reads outstanding, head %s",
                       stall_limit, u_model.blocks_waiting(), u_model.reads_outstanding(), u_model.head()));
      end
    end else begin
      stalled_cycles = 0;
    end
    beats_seen = u_model.beats_done;
  end

  // bist_done and bist_fail hold between runs, cleared by rst_n
  bit   bist_known = 1'b0;
  logic bist_done_expected = 1'b0;
  logic bist_fail_expected = 1'b0;

  always @(negedge rst_n) begin
    bist_known = 1'b0;
  end

  always @(posedge rst_n) begin
    bist_known = 1'b1;
    bist_done_expected = 1'b0;
    bist_fail_expected = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n && bist_known && (bist_done !== bist_done_expected || bist_fail !== bist_fail_expected)) begin
      fail($sformatf("bist_done %b bist_fail %b changed outside a BIST run, expected %b %b", bist_done, bist_fail,
                     bist_done_expected, bist_fail_expected));
    end
  end

  // register access

  task automatic reg_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit done;
    u_reg.access(1'b1, address, value, unused, done);
    if (!done) begin
      fail($sformatf("register write to 0x%04h was cut short", address));
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    bit done;
    u_reg.access(1'b0, address, 32'h0, value, done);
    if (!done) begin
      fail($sformatf("register read of 0x%04h was cut short", address));
    end
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic expect_status(logic [31:0] care, logic [31:0] expected, string what);
    logic [31:0] status;
    read_status(status);
    if ((status & care) !== (expected & care)) begin
      fail($sformatf("%s: STATUS is 0x%02h, expected 0x%02h in bits 0x%02h", what, status, expected, care));
    end
  endtask

  // poll STATUS until BUSY clears
  task automatic wait_not_busy(string what);
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      read_status(status);
      if (!status[ST_BUSY]) begin
        return;
      end
    end
    fail($sformatf("%s: BUSY stayed set", what));
  endtask

  task automatic command(logic [31:0] value, string what);
    reg_write(REG_CONTROL, value);
    wait_not_busy(what);
  endtask

  // frame table

  function automatic frame_t pick_frame(int slot);
    frame_t frame;
    frame.data_base = (40'(slot) << 36) | (40'd1 << 35) | (40'($urandom_range(255)) << 25);
    frame.data_shift = 5'(20 + $urandom_range(1));
    frame.meta_base = (40'(slot) << 32) | (40'd1 << 31) | (40'($urandom_range(24'hFF_FFFF)) << 5);
    frame.meta_shift = 5'(15 + $urandom_range(5));

    // wrap the data of slot 15 and the metadata of slot 14 past 2^40
    if (slot == 15) begin
      frame.data_base = 40'hFF_8000_0000;
    end
    if (slot == 14) begin
      frame.meta_base = 40'hFF_F000_0000;
    end
    return frame;
  endfunction

  // write one slot with junk in the bits that have no storage
  task automatic write_frame(int slot, frame_t frame);
    logic [31:0] words [4];
    words[0] = {frame.data_base[31:7], 7'($urandom)};
    words[1] = {11'($urandom), frame.data_shift, 8'($urandom), frame.data_base[39:32]};
    words[2] = {frame.meta_base[31:5], 5'($urandom)};
    words[3] = {11'($urandom), frame.meta_shift, 8'($urandom), frame.meta_base[39:32]};
    for (int w = 0; w < 4; w++) begin
      reg_write(REG_FRAME + 16'(16 * slot + 4 * w), words[w]);
      u_model.frame_write(slot, w, words[w]);
    end
  endtask

  task automatic program_frames();
    $display("progress: programming the frame table");
    for (int r = 0; r < 16; r++) begin
      write_frame(r, pick_frame(r));
    end
  endtask

  task automatic check_frames(string what);
    for (int r = 0; r < 16; r++) begin
      for (int w = 0; w < 4; w++) begin
        reg_expect(REG_FRAME + 16'(16 * r + 4 * w), u_model.frame_word(r, w), what);
      end
    end
  endtask

  // requests

  function automatic int rand_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  task automatic send(int slot, int bx, int by, int width, int height);
    request_t request;
    request.ref_slot = 4'(slot);
    request.bx = 13'(bx);
    request.by = 13'(by);
    request.w1 = 4'(width - 1);
    request.h1 = 4'(height - 1);
    request.tag = 8'(next_tag);
    next_tag++;

    // fill the reserved bits, which the design ignores
    u_driver.push(pack_request(request) | {18'($urandom), 46'd0});
  endtask

  // a footprint of random size inside a window of blocks
  task automatic send_random(int slot, int x0, int y0, int span_x, int span_y, int largest);
    int width;
    int height;
    width = rand_range(1, (largest < span_x) ? largest : span_x);
    height = rand_range(1, (largest < span_y) ? largest : span_y);
    send(slot, (x0 + rand_range(0, span_x - width)) % 8192, (y0 + rand_range(0, span_y - height)) % 8192, width, height);
  endtask

  // a footprint of whole groups inside a window of blocks
  task automatic send_groups(int slot, int x0, int y0, int span, int largest);
    int width;
    int height;
    width = 2 * rand_range(1, largest / 2);
    height = 2 * rand_range(1, largest / 2);
    send(slot, x0 + 2 * rand_range(0, (span - width) / 2), y0 + 2 * rand_range(0, (span - height) / 2), width, height);
  endtask

  // cover a square of blocks with 8x8 footprints
  task automatic warm(int slot, int x0, int y0, int size);
    for (int y = 0; y < size; y += 8) begin
      for (int x = 0; x < size; x += 8) begin
        send(slot, x0 + x, y0 + y, 8, 8);
      end
    end
  endtask

  task automatic wait_drain(string what, int limit = 300000);
    int waited;
    waited = 0;
    while (u_driver.waiting() > 0 || !u_model.idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: drain timed out with %0d requests, %0d blocks and %0d reads waiting", what,
                       u_driver.waiting(), u_model.blocks_waiting(), u_model.reads_outstanding()));
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // wait until the slave holds a given read
  task automatic wait_read(bit meta, logic [39:0] address, string what);
    for (int i = 0; i < 2000; i++) begin
      if (u_axi.is_pending(meta, address)) begin
        return;
      end
      @(posedge clk);
    end
    fail($sformatf("%s: no read of 0x%010h (metadata %0b) was made", what, address, meta));
  endtask

  // wait for the data reads of a block
  task automatic open_block(int slot, int x, int y, string what);
    int count;
    count = good_count(slot, x, y);
    for (int s = 0; s < count; s++) begin
      wait_read(1'b0, u_model.sector_address(slot, 13'(x), 13'(y), s), what);
    end
  endtask

  // first column from x0 on whose block has the wanted code, and the wanted parity unless it is -1
  function automatic int find_block(int slot, int x0, int y, int code, int parity = -1);
    for (int x = x0; x < x0 + 4000; x++) begin
      if (u_model.code_of(slot, 13'(x % 8192), 13'(y)) == 4'(code) && (parity < 0 || x % 2 == parity)) begin
        return x % 8192;
      end
    end
    return -1;
  endfunction

  task automatic expect_reads(int slot, int x, int y, int expected, string what);
    int reads;
    reads = u_model.block_reads(slot, 13'(x), 13'(y));
    if (reads != expected) begin
      fail($sformatf("%s: block (x %0d y %0d slot %0d) was read %0d times, expected %0d", what, x, y, slot, reads, expected));
    end
  endtask

  function automatic int good_count(int slot, int x, int y);
    logic [3:0] code;
    code = u_model.code_of(slot, 13'(x), 13'(y));
    return (code >= 1 && code <= 4) ? int'(code) : 0;
  endfunction

  // resets

  task automatic power_on();
    $display("progress: power-on reset");
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(24);
    #(0.3 * clk_period);
    reg_rst_n = 1'b1;
    wait_cycles(3);
    #(0.41 * clk_period);
    rst_n = 1'b1;
    wait_init("power-on");
  endtask

  task automatic wait_init(string what);
    for (int i = 0; i < 4000; i++) begin
      @(posedge clk);
      if (req_ready) begin
        $display("progress: %s initialization ended after %0d cycles", what, i + 1);
        return;
      end
    end
    fail($sformatf("%s: req_ready did not rise after reset", what));
  endtask

  // assert rst_n between edges, hold it and release it between edges
  task automatic core_reset(int hold);
    @(posedge clk);
    #(0.1 * clk_period + 0.01 * $urandom_range(70) * clk_period);
    rst_n = 1'b0;
    repeat (hold) @(posedge clk);
    #(0.2 * clk_period + 0.01 * $urandom_range(60) * clk_period);
    rst_n = 1'b1;
  endtask

  // BIST

  // BIST instance numbers of a name in the fault plusarg, a partition or one SRAM
  function automatic logic [63:0] instance_bits(string name);
    string rest;
    int base;
    int digit;
    rest = "";
    base = -1;
    for (int i = 0; i + 6 < name.len() && base < 0; i++) begin
      if (name.substr(i, i + 5) == "u_bank") begin
        base = 12 * (name[i + 6] - "0");
        rest = name.substr(i + 7, name.len() - 1);
      end else if (name.substr(i, i + 6) == "u_front") begin
        base = 48;
        rest = name.substr(i + 7, name.len() - 1);
      end
    end
    if (rest.len() >= 6 && rest.substr(rest.len() - 6, rest.len() - 1) == ".u_ram") begin
      rest = rest.substr(0, rest.len() - 7);
    end
    digit = (rest.len() > 0) ? rest[rest.len() - 1] - "0" : 0;
    if (base < 0) begin
      return '0;
    end else if (rest.len() == 0) begin
      return (base == 48) ? (64'hF << 48) : (64'hFFF << base);
    end else if (rest == $sformatf(".u_tag%0d", digit) || rest == $sformatf(".u_mtag%0d", digit)) begin
      return 64'd1 << (base + digit);
    end else if (rest == $sformatf(".u_data%0d", digit)) begin
      return 64'd1 << (base + 4 + digit);
    end else if (rest == $sformatf(".u_mdata%0d", digit)) begin
      return 64'd1 << (base + 2 + digit);
    end
    return '0;
  endfunction

  // BIST instance numbers named by +fault=[KIND:]PATH[,...], all of them or only the intermittent (once) ones
  function automatic logic [63:0] fault_bits(bit once_only);
    string list;
    string entry;
    string kind;
    logic [63:0] bits;
    logic [63:0] every;
    logic [63:0] named;
    int start;
    bits = '0;
    every = '0;
    if ($value$plusargs("fault=%s", list)) begin
      start = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          entry = list.substr(start, i - 1);
          kind = "sa1";
          for (int c = entry.len() - 1; c >= 0; c--) begin
            if (entry[c] == ":") begin
              kind = entry.substr(0, c - 1);
              entry = entry.substr(c + 1, entry.len() - 1);
              break;
            end
          end
          named = instance_bits(entry);
          if (named == '0) begin
            fail($sformatf("fault name %s names no SRAM instance", entry));
          end
          if ((every & named) != '0) begin
            fail($sformatf("fault name %s names an instance twice", entry));
          end
          every = every | named;
          if (!once_only || kind == "once") begin
            bits = bits | named;
          end
          start = i + 1;
        end
      end
    end
    return bits;
  endfunction

  // start BIST and time it from the core taking the command (req_ready falling) to bist_done
  task automatic run_bist(logic [63:0] expected, bit idle, bit figure, logic [31:0] control = CTRL_BIST_START);
    longint start_cycle;
    longint fall_cycle;
    longint ack_cycle;
    longint done_cycle;
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    bit written;
    bit done_low;
    $display("progress: BIST started, idle %0b", idle);
    bist_known = 1'b0;
    written = 1'b0;
    fork
      begin
        reg_write(REG_CONTROL, control);
        written = 1'b1;
      end
    join_none

    // watch the command reach the core and the march end
    @(posedge reg_req);
    start_cycle = cycle;
    fall_cycle = -1;
    ack_cycle = -1;
    done_cycle = -1;
    done_low = !bist_done;
    fork
      begin
        while (done_cycle < 0) begin
          @(posedge clk);
          if (reg_ack && ack_cycle < 0) begin
            ack_cycle = cycle;
          end
          if (!req_ready && fall_cycle < 0) begin
            fall_cycle = cycle;
          end
          if (written && req_ready) begin
            fail("req_ready high between BIST_START and bist_done");
          end
          if (!bist_done) begin
            done_low = 1'b1;
          end else if (done_low) begin
            done_cycle = cycle;
          end
          if (cycle - start_cycle > 40000) begin
            fail("bist_done did not rise");
          end
        end
      end
      begin
        while (!written) begin
          @(posedge clk);
        end
        read_status(status);
        if (done_cycle < 0 && (!status[ST_BUSY] || (idle && (!status[ST_BIST_RUN] || status[ST_BIST_DONE])))) begin
          fail($sformatf("STATUS 0x%02h during BIST", status));
        end
      end
    join
    $display("progress: BIST done %0d cycles after req_ready fell, %0d after the acknowledge",
             done_cycle - fall_cycle, done_cycle - ack_cycle);
    if (figure) begin
      if (done_cycle - fall_cycle > 20000) begin
        fail($sformatf("BIST took %0d cycles, above 20,000", done_cycle - fall_cycle));
      end
      $display("FIGURE bist_cycles %0d", done_cycle - fall_cycle);
    end

    // results
    wait_not_busy("after BIST");
    read_status(status);
    if (status[ST_BIST_RUN] || !status[ST_BIST_DONE] || status[ST_BIST_FAIL] != (expected != '0)) begin
      fail($sformatf("STATUS 0x%02h after BIST, expected BIST_DONE and BIST_FAIL %0b", status, expected != '0));
    end
    reg_read(REG_BIST_FAIL_LO, low);
    reg_read(REG_BIST_FAIL_HI, high);
    if (low !== expected[31:0] || high !== {12'd0, expected[51:32]}) begin
      fail($sformatf("BIST_FAIL_HI/LO read 0x%05h_%08h, expected 0x%05h_%08h", high, low, expected[51:32], expected[31:0]));
    end
    if (bist_done !== 1'b1 || bist_fail !== (expected != '0)) begin
      fail($sformatf("bist_done %b bist_fail %b after BIST", bist_done, bist_fail));
    end
    bist_done_expected = 1'b1;
    bist_fail_expected = (expected != '0);
    bist_known = 1'b1;
  endtask

  // runs

  // sustained hits, also the power activity
  task automatic test_workload();
    longint reads_before;
    longint cycles;
    program_frames();
    u_axi.latency_min = 30;
    u_axi.latency_max = 90;
    u_axi.arready_percent = 90;

    $display("progress: warming a 16x16 block window");
    warm(3, 832, 288, 16);
    wait_drain("warm-up");
    wait_cycles(50);

    $display("progress: sustained hit stream");
    reads_before = u_model.reads;
    u_model.measure_reset();
    u_model.measure_on = 1'b1;
    for (int i = 0; i < 300; i++) begin
      send_groups(3, 832, 288, 16, 8);
    end
    while (u_driver.waiting() > 0) begin
      @(posedge clk);
    end
    u_model.measure_on = 1'b0;
    wait_drain("hit stream");
    if (u_model.reads != reads_before) begin
      fail($sformatf("the hit stream made %0d AXI reads", u_model.reads - reads_before));
    end
    cycles = u_model.measured_last - u_model.measured_first + 1;
    $display("progress: %0d sectors in %0d cycles", u_model.measured_sectors, cycles);
    $display("FIGURE hit_sectors_per_kcycle %0d", (u_model.measured_sectors * 1000) / cycles);
    if (u_model.measured_sectors * 1000 < 1980 * cycles) begin
      fail("the hit stream carried fewer than 1,980 sectors per 1,000 cycles");
    end
    $display("FIGURE hit_stream_start_ns %0d", longint'(u_model.measured_first_ns));
    $display("FIGURE hit_stream_end_ns %0d", longint'(u_model.measured_last_ns));
  endtask

  // hit latency that the plan's budget gives: bank 0 first, or a bank behind a spine stage
  function automatic longint latency_budget(int x, int y);
    return (x % 2 == 0 && y % 2 == 0) ? 9 : 11;
  endfunction

  task automatic check_latency(int x, int y, string what, inout longint worst);
    longint budget;
    budget = latency_budget(x, y);
    $display("progress: hit latency %0d cycles for %s in bank %0d", u_model.last_latency, what, 2 * (y % 2) + x % 2);
    if (u_model.last_latency > budget) begin
      fail($sformatf("hit latency %0d cycles for %s starting in bank %0d, above the %0d of the latency budget",
                     u_model.last_latency, what, 2 * (y % 2) + x % 2, budget));
    end
    if (u_model.last_latency > worst) begin
      worst = u_model.last_latency;
    end
  endtask

  // first beat of a hit in an idle cache
  task automatic test_latency();
    longint worst;
    int lone_x [$];
    int lone_y [$];
    request_t request;
    program_frames();
    warm(5, 2048, 1024, 16);
    wait_drain("warm-up");
    worst = 0;
    for (int i = 0; i < 12; i++) begin
      longint reads_before;
      wait_cycles(30);
      expect_status(32'h3, 32'h1, "idle before the hit");
      reads_before = u_model.reads;
      send_random(5, 2048, 1024, 16, 16, 16);
      request = unpack_request(u_driver.queue[u_driver.queue.size() - 1]);
      wait_drain("hit");
      if (u_model.reads != reads_before) begin
        fail("a request of the warmed window missed");
      end
      check_latency(int'(request.bx), int'(request.by), "a footprint", worst);
    end

    // lone one-sector blocks, whose sector goes out in lane 0 alone; 17 per bank walk
    // the head of its wait queue over every entry
    for (int bank = 0; bank < 4; bank++) begin
      lone_x.delete();
      lone_y.delete();
      for (int y = 1024 + bank / 2; y < 1040; y += 2) begin
        for (int x = 2048 + bank % 2; x < 2064; x += 2) begin
          if (good_count(5, x, y) == 1) begin
            lone_x.push_back(x);
            lone_y.push_back(y);
          end
        end
      end
      if (lone_x.size() == 0) begin
        fail($sformatf("no one-sector block in bank %0d of the window", bank));
      end
      for (int k = 0; k < 17; k++) begin
        wait_cycles(30);
        send(5, lone_x[k % lone_x.size()], lone_y[k % lone_y.size()], 1, 1);
        wait_drain("lone one-sector hit");
        check_latency(lone_x[k % lone_x.size()], lone_y[k % lone_y.size()], "a lone one-sector block", worst);
      end
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 12) begin
      fail($sformatf("hit latency %0d cycles, above 12", worst));
    end
  endtask

  // start measuring a stream with nothing in flight
  task automatic stream_begin(string name, output longint reads_before);
    wait_drain($sformatf("before stream %s", name));
    wait_cycles(20);
    reads_before = u_model.reads;
    u_model.measure_reset();
    u_model.measure_on = 1'b1;
  endtask

  // one stream of 300 hits on the window of four-sector blocks at (x0, y0), sent back to back
  task automatic hit_stream(string name, int slot, int x0, int y0, int kind, inout string misses);
    longint reads_before;
    stream_begin(name, reads_before);

    // queue the requests: one bank, random banks, or 3x3 footprints at odd x and y
    for (int i = 0; i < 300; i++) begin
      case (kind)
        0, 1, 2, 3: send(slot, x0 + 2 * rand_range(0, 7) + kind % 2, y0 + 2 * rand_range(0, 7) + kind / 2, 1, 1);
        4: send(slot, x0 + rand_range(0, 15), y0 + rand_range(0, 15), 1, 1);
        default: send(slot, x0 + 1 + 2 * rand_range(0, 6), y0 + 1 + 2 * rand_range(0, 6), 3, 3);
      endcase
    end
    stream_end(name, reads_before, misses);
  endtask

  // wait out the queued stream, then check that it hit and carried two sectors in 99% of its cycles
  task automatic stream_end(string name, longint reads_before, inout string misses);
    longint cycles;
    while (u_driver.waiting() > 0) begin
      @(posedge clk);
    end
    u_model.measure_on = 1'b0;
    wait_drain($sformatf("stream %s", name));

    // every block must have hit, or the share means nothing
    if (u_model.reads != reads_before) begin
      fail($sformatf("stream %s made %0d AXI reads, so its window was not cached", name, u_model.reads - reads_before));
    end
    if (u_model.measured_first < 0) begin
      fail($sformatf("stream %s returned no sector", name));
    end

    // share of the cycles from the first to the last beat that carried two sectors
    cycles = u_model.measured_last - u_model.measured_first + 1;
    check_share(name, u_model.measured_sectors, u_model.measured_pairs, cycles, misses);
  endtask

  // print the share of two-sector cycles and note a stream below 99%
  task automatic check_share(string name, longint sectors, longint pairs, longint cycles, inout string misses);
    real share;
    share = 100.0 * real'(pairs) / real'(cycles);
    $display("progress: stream %s %0d sectors in %0d cycles, %.1f%% two-lane", name, sectors, cycles, share);
    if (pairs * 100 < 99 * cycles) begin
      misses = $sformatf("%s %s (%.1f%%)", misses, name, share);
    end
  endtask

  // A one-sector bank-2 block ahead of a three-sector bank-3 block shifts bank 3 by one lane, so
  // in alternate rounds the output beats take the second sector of one bank-3 response beat and
  // the first of the next, and those response beats leave over two cycles.
  task automatic straddle_stream(string name, int slot, inout string misses);
    int unsigned weights [5];
    int x0;
    int y0;
    int pair_x [$];
    int pair_y [$];
    int far_x [$];
    int far_y [$];
    string pairs;
    string blocks;
    longint reads_before;
    int k;
    int first;
    int second;

    // give the slot's blocks codes 1, 3 and 4 only
    weights = code_weight;
    code_weight = '{1, 0, 1, 1, 0};

    // find a window with 2x1 pairs of codes 1 and 3 and with bank-3 blocks of code 4
    // The search steps by eight tiles from tile (164, 100), so the window's metadata lines take
    // sets that the two windows cached before leave free.
    y0 = 800;
    for (x0 = 1312; x0 < 1312 + 64 * 32; x0 += 64) begin
      pair_x.delete();
      pair_y.delete();
      far_x.delete();
      far_y.delete();
      for (int y = y0 + 1; y < y0 + 16; y += 2) begin
        for (int x = x0; x < x0 + 16; x += 2) begin
          if (u_model.code_of(slot, 13'(x), 13'(y)) == 4'd1 && u_model.code_of(slot, 13'(x + 1), 13'(y)) == 4'd3) begin
            pair_x.push_back(x);
            pair_y.push_back(y);
          end
          if (u_model.code_of(slot, 13'(x + 1), 13'(y)) == 4'd4) begin
            far_x.push_back(x + 1);
            far_y.push_back(y);
          end
        end
      end
      if (pair_x.size() >= 2 && far_x.size() >= 4) begin
        break;
      end
    end
    if (pair_x.size() < 2 || far_x.size() < 4) begin
      fail($sformatf("stream %s: no window of slot %0d holds two pairs of codes 1 and 3 and four bank-3 blocks of code 4",
                     name, slot));
    end

    // report the blocks found
    pairs = "";
    foreach (pair_x[i]) begin
      pairs = $sformatf("%s (%0d %0d)", pairs, pair_x[i], pair_y[i]);
    end
    blocks = "";
    foreach (far_x[i]) begin
      blocks = $sformatf("%s (%0d %0d)", blocks, far_x[i], far_y[i]);
    end
    $display("progress: 2x1 pairs of codes 1 and 3 at%s", pairs);
    $display("progress: bank-3 blocks of code 4 at%s", blocks);

    // cache the window
    $display("progress: warming a 16x16 block window at x %0d y %0d slot %0d of one-, three- and four-sector blocks",
             x0, y0, slot);
    warm(slot, x0, y0, 16);
    wait_drain("warm-up of the straddle window");

    stream_begin(name, reads_before);

    // queue 100 rounds of a pair and two different four-sector bank-3 blocks
    for (int i = 0; i < 100; i++) begin
      k = rand_range(0, pair_x.size() - 1);
      first = rand_range(0, far_x.size() - 1);
      second = (first + rand_range(1, far_x.size() - 1)) % far_x.size();
      send(slot, pair_x[k], pair_y[k], 2, 1);
      send(slot, far_x[first], far_y[first], 1, 1);
      send(slot, far_x[second], far_y[second], 1, 1);
    end
    stream_end(name, reads_before, misses);
    code_weight = weights;
  endtask

  // Four-sector hits of one bank wait in its wait queue while out_ready is low, and their drain
  // after out_ready rises is measured. Eight lone one-sector hits go first and use up the
  // response credits with one sector per beat, so that no four-sector block leaves before
  // out_ready rises. One more lone hit makes each round 41 sectors, so over 16 rounds the
  // measured beats start at every entry and every entry is paired as a beat's second sector.
  task automatic queued_stream(string name, int slot, int x0, int y0, int bank, inout string misses);
    int four_x [$];
    int four_y [$];
    int one_x [$];
    int one_y [$];
    longint reads_before;
    longint sectors;
    longint pairs;
    longint cycles;
    int k;

    // list the bank's four-sector and one-sector blocks
    for (int y = y0 + bank / 2; y < y0 + 16; y += 2) begin
      for (int x = x0 + bank % 2; x < x0 + 16; x += 2) begin
        if (good_count(slot, x, y) == 4) begin
          four_x.push_back(x);
          four_y.push_back(y);
        end else if (good_count(slot, x, y) == 1) begin
          one_x.push_back(x);
          one_y.push_back(y);
        end
      end
    end
    if (four_x.size() == 0 || one_x.size() == 0) begin
      fail($sformatf("stream %s: bank %0d of the window lacks a one-sector or a four-sector block", name, bank));
    end

    wait_drain($sformatf("before stream %s", name));
    reads_before = u_model.reads;
    sectors = 0;
    pairs = 0;
    cycles = 0;
    for (int round = 0; round < 16; round++) begin

      // move the head by one entry
      k = round % one_x.size();
      send(slot, one_x[k], one_y[k], 1, 1);
      wait_drain($sformatf("lone block before stream %s", name));
      wait_cycles(10);

      // hold out_ready low and use up the response credits, outside the measurement
      ready_percent = 0;
      for (int i = 0; i < 8; i++) begin
        k = rand_range(0, one_x.size() - 1);
        send(slot, one_x[k], one_y[k], 1, 1);
      end
      while (u_driver.waiting() > 0) begin
        @(posedge clk);
      end

      // queue eight four-sector hits
      u_model.measure_reset();
      u_model.measure_on = 1'b1;
      for (int i = 0; i < 8; i++) begin
        k = rand_range(0, four_x.size() - 1);
        send(slot, four_x[k], four_y[k], 1, 1);
      end
      wait_cycles(60);

      // drain with out_ready high
      ready_percent = 100;
      while (u_driver.waiting() > 0) begin
        @(posedge clk);
      end
      u_model.measure_on = 1'b0;
      wait_drain($sformatf("stream %s", name));
      sectors += u_model.measured_sectors;
      pairs += u_model.measured_pairs;
      cycles += u_model.measured_last - u_model.measured_first + 1;
    end

    // every block must have hit, or the share means nothing
    if (u_model.reads != reads_before) begin
      fail($sformatf("stream %s made %0d AXI reads, so its window was not cached", name, u_model.reads - reads_before));
    end
    check_share(name, sectors, pairs, cycles, misses);
  endtask

  // a window of one- and four-sector blocks, drained from each bank's wait queue in turn
  task automatic queued_streams(int slot, inout string misses);
    int unsigned weights [5];

    // Tiles 386 and 387 in x and 194 and 195 in y take metadata sets 2 and 3, which the
    // three windows cached before leave free.
    weights = code_weight;
    code_weight = '{1, 0, 0, 1, 0};
    $display("progress: warming a 16x16 block window at x 3088 y 1552 slot %0d of one- and four-sector blocks", slot);
    warm(slot, 3088, 1552, 16);
    wait_drain("warm-up of the queued window");
    for (int bank = 0; bank < 4; bank++) begin
      $display("progress: bank %0d wait queue filled behind a low out_ready, 16 rounds", bank);
      queued_stream($sformatf("bank%0d_queued", bank), slot, 3088, 1552, bank, misses);
    end
    code_weight = weights;
  endtask

  // sustained hits on four-sector blocks from each bank alone, from random banks and in 3x3
  // footprints, then pairs of one- and three-sector blocks that straddle bank 3's beats
  task automatic test_hit_streams();
    string names [6] = '{"bank0", "bank1", "bank2", "bank3", "random_banks", "odd_3x3"};
    string misses;
    int unsigned weights [5];

    // give every block of the window's slot metadata code 4, then cache the window
    weights = code_weight;
    code_weight = '{0, 0, 0, 1, 0};
    $display("progress: warming a 16x16 block window of four-sector blocks");
    warm(4, 1280, 768, 16);
    wait_drain("warm-up of four-sector blocks");

    misses = "";
    foreach (names[k]) begin
      hit_stream(names[k], 4, 1280, 768, k, misses);
    end
    code_weight = weights;
    straddle_stream("straddled_far_bank", 6, misses);
    queued_streams(7, misses);
    if (misses != "") begin
      fail($sformatf("streams with two sectors in fewer than 99%% of their cycles:%s", misses));
    end
  endtask

  // one sector of a missing line arrives, then a second lookup joins the fill (design review R1)
  task automatic scenario_early_sector(input int slot, input int y, ref int column, input int code, input int first,
                                       input bit error, input int parity = -1);
    int x;
    int filler;
    logic [39:0] address [4];
    x = find_block(slot, column, y, code, parity);
    column = x + 1;
    $display("progress: sector %0d of a %0d-sector line first, error %0b, then a join (x %0d y %0d)", first, code,
             error, x, y);
    u_axi.hold = 1'b1;
    send(slot, x, y, 1, 1);
    open_block(slot, x, y, "early sector");
    for (int s = 0; s < code; s++) begin
      address[s] = u_model.sector_address(slot, 13'(x), 13'(y), s);
    end
    if (error) begin
      u_axi.force_error(1'b0, address[first]);
      u_model.expect_error(address[first]);
    end
    u_axi.release_read(1'b0, address[first]);
    wait_cycles(12);
    send(slot, x, y, 1, 1);
    wait_cycles(40);
    expect_reads(slot, x, y, code, "join of a pending line");
    for (int s = code - 1; s >= 0; s--) begin
      if (s != first) begin
        u_axi.release_read(1'b0, address[s]);
        wait_cycles(3);
      end
    end
    u_axi.hold = 1'b0;
    wait_drain("early sector");
    u_model.clear_expectations();
    expect_reads(slot, x, y, code, "join of a pending line");
    if (error) begin
      return;
    end

    // hit on the completed line
    send(slot, x, y, 1, 1);
    wait_drain("hit after the join");
    expect_reads(slot, x, y, code, "hit after the join");

    // evict it with one-sector lines of its set, so a stale entry would take their data
    filler = 0;
    for (int k = 1; k < 64 && filler < 6; k++) begin
      if (good_count(slot, (x + 16 * k) % 8192, y) == 1) begin
        send(slot, (x + 16 * k) % 8192, y, 1, 1);
        filler++;
      end
    end
    send(slot, x, y, 1, 1);
    wait_drain("eviction after the join");
  endtask

  // an error line is not kept, so a lookup after its beat reads it again
  task automatic scenario_error_not_kept(input int slot, input int y, ref int column);
    int x;
    logic [39:0] address;
    longint window;
    x = find_block(slot, column, y, 1);
    column = x + 1;
    $display("progress: SLVERR on a one-sector line, then a lookup after it (x %0d y %0d)", x, y);
    address = u_model.sector_address(slot, 13'(x), 13'(y), 0);
    u_axi.hold = 1'b1;
    send(slot, x, y, 1, 1);
    open_block(slot, x, y, "error line");
    u_axi.force_error(1'b0, address);
    u_model.expect_error(address);
    u_axi.release_read(1'b0, address);
    while (u_axi.is_pending(1'b0, address)) begin
      @(posedge clk);
    end
    wait_cycles(20);
    u_model.clear_expectations();
    u_axi.hold = 1'b0;
    window = u_model.data_error_window;
    u_model.data_error_window = 8;
    send(slot, x, y, 1, 1);
    wait_drain("lookup after an error line");
    u_model.data_error_window = window;
    expect_reads(slot, x, y, 2, "lookup after an error line");
  endtask

  // a second line of a set must not take the way of a pending one
  task automatic scenario_pending_way(input int slot, input int y, ref int column, input int parity = -1);
    int x;
    int other;
    x = find_block(slot, column, y, 1, parity);
    other = x + 16;
    while (good_count(slot, other, y) != 1) begin
      other += 16;
    end
    column = x + 1;
    $display("progress: two one-sector lines of one set, the second while the first is pending (x %0d and %0d y %0d)",
             x, other, y);
    u_axi.hold = 1'b1;
    send(slot, x, y, 1, 1);
    open_block(slot, x, y, "first line of a set");
    send(slot, other, y, 1, 1);
    open_block(slot, other, y, "second line of a set");
    u_axi.release_read(1'b0, u_model.sector_address(slot, 13'(other), 13'(y), 0));
    wait_cycles(10);
    u_axi.hold = 1'b0;
    u_axi.release_all();
    wait_drain("two lines of one set");
  endtask

  // Put a line of up to four sectors in a chosen fill table row and in way 3 of a set whose
  // other ways are valid, by holding one-sector misses in the rows below it. The other ways
  // must hit while it is pending, and two lookups join it. A lost error flag shows as
  // flipped data.
  task automatic scenario_join_row(input int slot, input int y0, input int parity, input int row, ref int column);
    int x [$];
    int y [$];
    int mate [$];
    int count;
    int long_x;
    int long_y;
    int first;
    int late;
    longint reads_before;
    logic [39:0] address [4];
    count = (16 - row < 4) ? 16 - row : 4;
    $display("progress: a %0d-sector line and its join in fill table row %0d", count, row);

    // the long line, four more lines of its set, and one-sector lines of other sets from four
    // rows of a tile, so that few metadata lines are read
    if (column % 2 != parity) begin
      column++;
    end
    long_x = -1;
    while (long_x < 0) begin
      for (int dy = 0; dy < 8 && long_x < 0; dy += 2) begin
        if (good_count(slot, column, y0 + dy) == count) begin
          long_x = column;
          long_y = y0 + dy;
        end
      end
      column += 2;
    end
    for (int k = 1; mate.size() < 4; k++) begin
      if (good_count(slot, (long_x + 16 * k) % 8192, long_y) == 1) begin
        mate.push_back((long_x + 16 * k) % 8192);
      end
    end
    while (x.size() < row) begin
      for (int dy = 0; dy < 8; dy += 2) begin
        if (x.size() < row && good_count(slot, column, y0 + dy) == 1 &&
            (column % 16 != long_x % 16 || (y0 + dy) % 16 != long_y % 16)) begin
          x.push_back(column);
          y.push_back(y0 + dy);
        end
      end
      column += 2;
    end
    for (int s = 0; s < count; s++) begin
      address[s] = u_model.sector_address(slot, 13'(long_x), 13'(long_y), s);
    end
    command(CTRL_INVAL_ALL, "INVAL_ALL before a chosen row");
    for (int k = 0; k < 3; k++) begin
      send(slot, mate[k], long_y, 1, 1);
      wait_drain("lines of the set of a chosen row");
    end

    // hold the rows below, then the long line
    u_axi.hold = 1'b1;
    foreach (x[i]) begin
      send(slot, x[i], y[i], 1, 1);
    end
    send(slot, long_x, long_y, 1, 1);
    open_block(slot, long_x, long_y, "line in a chosen row");
    foreach (x[i]) begin
      u_axi.release_read(1'b0, u_model.sector_address(slot, 13'(x[i]), 13'(y[i]), 0));
    end
    for (int i = 0; u_model.blocks_waiting() > 1; i++) begin
      @(posedge clk);
      if (i > 4000) begin
        fail("one-sector lines below a chosen row did not come back");
      end
    end

    // the other ways of the set hit, and a new line does not take the pending way
    reads_before = u_model.data_reads;
    for (int k = 0; k < 3; k++) begin
      send(slot, mate[k], long_y, 1, 1);
    end
    wait_cycles(40);
    if (u_model.data_reads != reads_before) begin
      fail($sformatf("row %0d: a line of the set of a pending line missed", row));
    end
    send(slot, mate[3], long_y, 1, 1);
    open_block(slot, mate[3], long_y, "fifth line of the set of a chosen row");

    // two joins
    late = row % count;
    first = (late + 1) % count;
    u_axi.release_read(1'b0, address[first]);
    wait_cycles(20);
    send(slot, long_x, long_y, 1, 1);
    wait_cycles(30);
    for (int s = 0; s < count; s++) begin
      if (s != late && s != first) begin
        u_axi.force_error(1'b0, address[s]);
        u_axi.release_read(1'b0, address[s]);
      end
    end
    wait_cycles(20);
    send(slot, long_x, long_y, 1, 1);
    wait_cycles(30);

    // the errored sectors may be read again, the others never
    if (u_model.block_reads(slot, 13'(long_x), 13'(long_y)) > 2 * count - 2) begin
      fail($sformatf("join of a line in row %0d: %0d reads of a %0d-sector block", row,
                     u_model.block_reads(slot, 13'(long_x), 13'(long_y)), count));
    end
    u_axi.release_read(1'b0, address[late]);
    u_axi.hold = 1'b0;
    u_axi.release_all();
    wait_drain("join of a line in a chosen row");
  endtask

  // release the last beat of a line a given number of cycles after a second lookup was accepted
  task automatic scenario_late_join(input int slot, input int y, ref int column, input int code, input int delay);
    int x;
    longint accepted;
    logic [39:0] address [4];
    x = find_block(slot, column, y, code);
    column = x + 2;
    u_axi.hold = 1'b1;
    send(slot, x, y, 1, 1);
    open_block(slot, x, y, "late join");
    for (int s = 0; s < code; s++) begin
      address[s] = u_model.sector_address(slot, 13'(x), 13'(y), s);
    end
    for (int s = 0; s < code - 1; s++) begin
      u_axi.release_read(1'b0, address[s]);
    end
    wait_cycles(8);
    accepted = u_driver.accepted;
    send(slot, x, y, 1, 1);
    while (u_driver.accepted == accepted) begin
      @(posedge clk);
    end
    wait_cycles(delay);
    u_axi.release_read(1'b0, address[code - 1]);
    u_axi.hold = 1'b0;
    wait_drain("late join");
    expect_reads(slot, x, y, code, "late join");
  endtask

  // lone block i of one bank: four lines in each set, so that rows taken in order share their
  // set with three others, and new tags in each round
  function automatic int churn_x(int bank, int round, int i);
    return 4096 + 64 * round + 16 * (i % 4) + 2 * ((i / 4) % 8) + bank % 2;
  endfunction

  function automatic int churn_y(int bank);
    return 4096 + bank / 2;
  endfunction

  // a lone block of one bank in one of four sets, with one of eight tags, so lines hit, join,
  // evict and wait for pending ways
  task automatic send_crowd(int bank);
    int set;
    set = rand_range(0, 3);
    send(13, 4096 + 16 * rand_range(0, 7) + 2 * (set % 2) + bank % 2, 4096 + 2 * (set / 2) + bank / 2, 1, 1);
  endtask

  // lookups that meet in a bank
  task automatic test_miss();
    int column;
    int x;
    program_frames();
    code_weight = '{10, 20, 30, 40, 0};
    u_axi.latency_min = 20;
    u_axi.latency_max = 200;
    u_axi.arready_percent = 70;

    // orderings that the bank models guard against
    column = 0;
    scenario_early_sector(1, 2049, column, 2, 0, 1'b0);
    scenario_early_sector(1, 2048, column, 4, 2, 1'b0);
    scenario_early_sector(1, 2050, column, 2, 0, 1'b1);
    scenario_error_not_kept(1, 2053, column);
    scenario_pending_way(1, 2057, column);

    // a join of a four-sector line and two pending lines of one set, in every bank
    for (int bank = 0; bank < 4; bank++) begin
      scenario_early_sector(1, 2060 + bank / 2, column, 4, bank, 1'b0, bank % 2);
      scenario_pending_way(1, 2062 + bank / 2, column, bank % 2);
    end

    // the last beat of a pending line at every distance from a second lookup
    $display("progress: late joins");
    for (int delay = 0; delay < 16; delay++) begin
      scenario_late_join(1, 2051, column, 1, delay);
      scenario_late_join(1, 2052, column, 4, delay);
    end

    // the same absent block twice and three times back to back
    $display("progress: back-to-back lookups of absent blocks");
    x = find_block(1, column, 2055, 3);
    column = x + 1;
    send(1, x, 2055, 1, 1);
    send(1, x, 2055, 1, 1);
    wait_drain("two lookups of one absent block");
    expect_reads(1, x, 2055, 3, "two lookups of one absent block");
    x = find_block(1, column, 2054, 2);
    column = x + 1;
    send(1, x, 2054, 1, 1);
    send(1, x, 2054, 1, 1);
    send(1, x, 2054, 1, 1);
    wait_drain("three lookups of one absent block");
    expect_reads(1, x, 2054, 2, "three lookups of one absent block");

    // two groups of one absent metadata line back to back, where the second waits and hits
    send(2, 3000, 3000, 1, 1);
    send(2, 3001, 3000, 1, 1);
    wait_drain("two lookups of one absent metadata line");
    if (u_model.line_reads(2, 13'd3000, 13'd3000) != 1) begin
      fail($sformatf("two groups of one absent metadata line read it %0d times",
                     u_model.line_reads(2, 13'd3000, 13'd3000)));
    end

    // two absent blocks of one set back to back
    x = column + 64;
    column = x + 1;
    send(1, x, 2056, 1, 1);
    send(1, x + 16, 2056, 1, 1);
    send(1, x, 2056, 1, 1);
    wait_drain("two absent blocks of one set");
    expect_reads(1, x, 2056, good_count(1, x, 2056), "two absent blocks of one set");
    expect_reads(1, x + 16, 2056, good_count(1, x + 16, 2056), "two absent blocks of one set");

    // overlapping footprints on absent blocks
    $display("progress: overlapping footprints");
    send(2, 512, 640, 4, 4);
    send(2, 514, 641, 4, 4);
    send(2, 513, 639, 3, 5);
    wait_drain("overlapping footprints");
    for (int y = 639; y < 645; y++) begin
      for (int xx = 512; xx < 518; xx++) begin
        if ((xx <= 515 && y >= 640 && y <= 643) || (xx >= 514 && y >= 641) || (xx >= 513 && xx <= 515 && y <= 643)) begin
          expect_reads(2, xx, y, good_count(2, xx, y), "overlapping footprints");
        end else begin
          expect_reads(2, xx, y, 0, "blocks next to overlapping footprints");
        end
      end
    end

    // five lines of one set, so the fifth waits for a way
    $display("progress: five misses on one set");
    x = 1280;
    while (good_count(2, x, 1536) == 0 || good_count(2, x + 16, 1536) == 0 || good_count(2, x + 32, 1536) == 0 ||
           good_count(2, x + 48, 1536) == 0 || good_count(2, x + 64, 1536) == 0) begin
      x += 2;
    end
    u_axi.hold = 1'b1;
    for (int k = 0; k < 5; k++) begin
      send(2, x + 16 * k, 1536, 1, 1);
    end

    // each block waits for its own metadata line first, so wait for the reads themselves
    for (int k = 0; k < 4; k++) begin
      open_block(2, x + 16 * k, 1536, "four pending ways");
    end
    for (int i = 0; u_model.line_reads(2, 13'(x + 64), 13'd1536) == 0 ||
                    u_axi.is_pending(1'b1, u_model.line_address(2, 13'(x + 64), 13'd1536)); i++) begin
      @(posedge clk);
      if (i > 4000) begin
        fail("the metadata line of the fifth block was not answered");
      end
    end
    wait_cycles(200);
    for (int k = 0; k < 4; k++) begin
      expect_reads(2, x + 16 * k, 1536, good_count(2, x + 16 * k, 1536), "four pending ways");
    end
    expect_reads(2, x + 64, 1536, 0, "fifth line while four ways are pending");
    u_axi.hold = 1'b0;
    wait_drain("five misses on one set");

    // one-sector lines with slow answers, so every fill table row is taken
    $display("progress: fill tables full");
    code_weight = '{1, 0, 0, 0, 0};
    u_axi.latency_min = 300;
    u_axi.latency_max = 500;
    for (int i = 0; i < 6; i++) begin
      send(9, 1024 + 8 * i, 3072, 8, 8);
    end
    wait_drain("fill tables full");

    // lone one-sector blocks of one bank take every fill table row and queue entry twice,
    // then lookups of longer lines crowd a few sets while rows free in random order
    $display("progress: fill table churn in each bank");
    u_axi.latency_min = 40;
    u_axi.latency_max = 400;
    for (int bank = 0; bank < 4; bank++) begin
      for (int round = 0; round < 2; round++) begin
        u_axi.hold = 1'b1;
        for (int i = 0; i < 20; i++) begin
          send(12, churn_x(bank, round, i), churn_y(bank), 1, 1);
        end
        for (int i = 0; i < 5000 && u_axi.held_data_reads() < 16; i++) begin
          @(posedge clk);
        end
        $display("progress: bank %0d holds %0d fill reads", bank, u_axi.held_data_reads());
        wait_cycles(50);

        // answer the rows in the order they were taken, then in the reverse order, so every
        // row sees a beat of another line of its set while it waits
        for (int k = 0; k < 16; k++) begin
          int i;
          i = (round == 0) ? k : 15 - k;
          u_axi.release_read(1'b0, u_model.sector_address(12, 13'(churn_x(bank, round, i)), 13'(churn_y(bank)), 0));
          wait_cycles(4);
        end
        u_axi.hold = 1'b0;
        u_axi.release_all();
        wait_drain("fill table full");
      end

      // lines of one to four sectors, some answered with errors, in a slot of their own
      code_weight = '{25, 25, 25, 25, 0};
      u_axi.data_error_permille = 20;
      u_model.data_error_window = 400 + 64;
      for (int i = 0; i < 200; i++) begin
        send_crowd(bank);
      end
      wait_drain("fill table churn");
      u_axi.data_error_permille = 0;
      u_model.data_error_window = 400;

      // a longer line and its join in every fill table row
      u_axi.latency_min = 5;
      u_axi.latency_max = 30;
      for (int row = 0; row < 15; row++) begin
        scenario_join_row(13, 4200 + bank / 2, bank % 2, row, column);
      end
      u_axi.latency_min = 40;
      u_axi.latency_max = 400;
      code_weight = '{1, 0, 0, 0, 0};
    end
    code_weight = '{10, 20, 30, 40, 0};
    u_axi.latency_min = 20;
    u_axi.latency_max = 200;

    // random overlapping traffic, reordered, some of it across the wrap at 8191
    $display("progress: random overlapping traffic");
    for (int i = 0; i < 160; i++) begin
      u_axi.newest_first = (i / 20) % 2;
      if (i % 8 == 7) begin
        send_random(15, 8176, 8180, 32, 24, 16);
      end else begin
        send_random(i % 4, 96, 160, 40, 40, 12);
      end
    end
    wait_drain("random traffic");
  endtask

  // one block in tile column 24 + 8 * line of each of the 64 metadata sets, after which
  // every such metadata line must have been read the given number of times
  task automatic meta_touch(int slot, int line, int expected, string what);
    for (int set = 0; set < 64; set++) begin
      send(slot, 1536 + 64 * line + 8 * (set % 8), 1600 + 8 * (set / 8), 1, 1);
    end
    wait_drain(what);
    for (int set = 0; set < 64; set++) begin
      if (u_model.line_reads(slot, 13'(1536 + 64 * line + 8 * (set % 8)), 13'(1600 + 8 * (set / 8))) != expected) begin
        fail($sformatf("%s: metadata line of set %0d read %0d times, expected %0d", what, set,
                       u_model.line_reads(slot, 13'(1536 + 64 * line + 8 * (set % 8)), 13'(1600 + 8 * (set / 8))),
                       expected));
      end
    end
  endtask

  // metadata misses and metadata error answers
  task automatic test_meta();
    logic [39:0] line;
    program_frames();
    u_axi.latency_min = 20;
    u_axi.latency_max = 150;

    // four tiles of every metadata set: a miss replaces the way not used last, and a hit
    // or a fill makes its way the last used
    $display("progress: metadata replacement in every set");
    u_axi.latency_min = 5;
    u_axi.latency_max = 20;
    meta_touch(6, 0, 1, "first lines");
    meta_touch(6, 1, 1, "second lines");
    meta_touch(6, 2, 1, "third lines, which replace the first");
    meta_touch(6, 1, 1, "hits on the second lines");
    meta_touch(6, 3, 1, "fourth lines, which replace the third");
    meta_touch(6, 1, 1, "second lines after two replacements");
    meta_touch(6, 2, 2, "third lines after their replacement");
    u_axi.latency_min = 20;
    u_axi.latency_max = 150;

    // an error answer to the line that a group waits for
    $display("progress: metadata error answer");
    u_axi.hold_meta = 1'b1;
    line = u_model.line_address(4, 13'd1024, 13'd512);
    send(4, 1024, 512, 2, 2);
    wait_read(1'b1, line, "metadata miss");
    u_model.expect_meta_error(line);
    expect_status(32'h1, 32'h0, "IDLE with a read outstanding");
    send(4, 1028, 514, 2, 2);
    send(4, 1040, 512, 2, 2);
    wait_cycles(20);
    u_axi.force_error(1'b1, line);
    u_axi.release_read(1'b1, line);
    wait_cycles(30);
    u_axi.hold_meta = 1'b0;
    wait_drain("metadata error");
    u_model.clear_expectations();
    expect_status(32'h20, 32'h20, "AXI_ERR after a metadata error");
    if (u_model.error_blocks < 4) begin
      fail("the group that waited for the metadata line did not come back as error blocks");
    end

    // the line was not kept, so it is read again
    wait_cycles(100);
    send(4, 1024, 512, 2, 2);
    wait_drain("metadata refetch");
    if (u_model.line_reads(4, 13'd1024, 13'd512) < 2) begin
      fail("the metadata line with an error answer was not read again");
    end

    // metadata misses across many tiles, some answered with errors
    $display("progress: metadata misses across tiles");
    u_axi.meta_error_permille = 60;
    for (int i = 0; i < 120; i++) begin
      u_axi.newest_first = (i / 16) % 2;
      if (i % 10 == 9) begin
        send_random(14, 0, 4096, 256, 64, 16);
      end else begin
        send_random(i % 3, 256, 256, 256, 256, 16);
      end
    end
    wait_drain("metadata misses");
    $display("progress: %0d error blocks", u_model.error_blocks);
    command(CTRL_CLEAR_ERR, "CLEAR_ERR");
    expect_status(32'h60, 32'h00, "after CLEAR_ERR");
  endtask

  // mixed traffic under four patterns of back-pressure, with commands during traffic
  task automatic test_backpressure();
    program_frames();
    code_weight = '{22, 22, 23, 23, 10};
    u_axi.latency_min = 5;
    u_axi.latency_max = 250;
    u_axi.arready_percent = 75;
    u_axi.data_error_permille = 10;
    u_axi.meta_error_permille = 10;
    u_model.data_error_window = 250 + 64;
    warm(0, 64, 64, 16);
    wait_drain("warm-up");
    for (int phase = 0; phase < 4; phase++) begin
      case (phase)
        0: ready_percent = 30;
        1: ready_percent = 85;
        2: ready_percent = 5;
        default: begin
          ready_percent = 90;
          burst_permille = 20;
          burst_max = 120;
        end
      endcase
      $display("progress: out_ready %0d%%, bursts %0d per 1000 cycles", ready_percent, burst_permille);
      for (int i = 0; i < 40; i++) begin
        u_axi.newest_first = $urandom_range(1);
        case (i % 5)
          0: send_random(1, 0, 0, 48, 48, 16);
          1: send_random(15, 8180, 8184, 24, 16, 16);
          default: send_random(0, 64, 64, 16, 16, 16);
        endcase
      end
      wait_cycles(300);
      case (phase)
        0: command(CTRL_INVAL_REF | (32'd1 << 4), "INVAL_REF during traffic");
        1: command(CTRL_INVAL_ALL | CTRL_CLEAR_ERR, "INVAL_ALL during traffic");
        2: reg_write(REG_CONTROL, CTRL_CLEAR_ERR);
        default: command(CTRL_INVAL_REF | (32'd15 << 4), "INVAL_REF of the wrapping slot during traffic");
      endcase
      wait_drain("back-pressure");
    end
    ready_percent = 100;
    burst_permille = 0;
  endtask

  // BIST in an idle cache, where only intermittent faults may fail, then traffic
  task automatic test_bist();
    logic [31:0] status;
    logic [63:0] first;
    int reads_before;
    first = fault_bits(1'b0);
    if (first != fault_bits(1'b1)) begin
      fail("test=bist takes only intermittent (once) faults, since traffic follows");
    end
    program_frames();
    u_axi.latency_min = 20;
    u_axi.latency_max = 80;
    warm(6, 320, 320, 16);
    wait_drain("warm-up");

    // the intermittent faults fail this run only
    $display("progress: expecting BIST fails 0x%013h", first);
    run_bist(first, 1'b1, 1'b1);

    // BIST cleared every line, so the window is read again
    $display("progress: traffic after BIST");
    reads_before = u_model.reads;
    warm(6, 320, 320, 16);
    wait_drain("after BIST");
    if (u_model.reads == reads_before) begin
      fail("the window cached before BIST was not read again");
    end

    // BIST with traffic in flight; BIST_START wins over INVAL_ALL
    $display("progress: BIST with traffic in flight");
    for (int i = 0; i < 30; i++) begin
      send_random(7, 0, 0, 64, 64, 16);
    end
    wait_cycles(200);
    run_bist('0, 1'b0, 1'b0, CTRL_BIST_START | CTRL_INVAL_ALL | CTRL_CLEAR_ERR);
    for (int i = 0; i < 10; i++) begin
      send_random(7, 0, 0, 64, 64, 16);
    end
    wait_drain("after BIST with traffic");

    // a command written while BUSY is ignored
    $display("progress: BIST_START while BUSY");
    u_axi.hold = 1'b1;
    send(8, 200, 200, 4, 4);
    wait_cycles(100);
    reg_write(REG_CONTROL, CTRL_INVAL_ALL);
    read_status(status);
    if (!status[ST_BUSY]) begin
      fail("BUSY clear while INVAL_ALL waits for a read");
    end
    reg_write(REG_CONTROL, CTRL_BIST_START);
    read_status(status);
    if (status[ST_BIST_RUN] || !status[ST_BIST_DONE]) begin
      fail($sformatf("STATUS 0x%02h: BIST_START written while BUSY was not ignored", status));
    end
    u_axi.hold = 1'b0;
    u_axi.release_all();
    wait_drain("INVAL_ALL with a read held");
    wait_not_busy("INVAL_ALL");
    if (!bist_done) begin
      fail("bist_done fell after an ignored BIST_START");
    end
  endtask

  // BIST with faults twice, then a core reset clears the results
  task automatic test_bist_fault();
    logic [63:0] expected;
    expected = fault_bits(1'b0);
    if (expected == '0) begin
      fail("test=bist_fault needs +fault=[KIND:]PATH[,...]");
    end
    $display("progress: expecting BIST fails 0x%013h", expected);
    run_bist(expected, 1'b1, 1'b0);

    // a second run sets the fail bits again, all but the intermittent ones
    expected = expected & ~fault_bits(1'b1);
    $display("progress: second run, expecting BIST fails 0x%013h", expected);
    run_bist(expected, 1'b1, 1'b0);

    $display("progress: core reset clears the BIST results");
    core_reset(12);
    wait_init("core reset");
    if (bist_done || bist_fail) begin
      fail("bist_done or bist_fail still high after rst_n");
    end
    expect_status(32'h1C, 32'h00, "BIST results after rst_n");
    reg_expect(REG_BIST_FAIL_LO, 32'h0, "BIST_FAIL_LO after rst_n");
    reg_expect(REG_BIST_FAIL_HI, 32'h0, "BIST_FAIL_HI after rst_n");
  endtask

  // rst_n alone in mid-traffic, with a register access pending
  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] data;
    bit written;
    logic [12:0] stale_id;
    longint voided;
    bit presented;
    int x;
    program_frames();
    u_axi.latency_min = 40;
    u_axi.latency_max = 200;

    // set AXI_ERR so the reset has something to clear
    x = find_block(0, 700, 700, 2);
    u_axi.force_error(1'b0, u_model.sector_address(0, 13'(x), 13'd700, 1));
    send(0, x, 700, 1, 1);
    wait_drain("error before reset");
    expect_status(32'h20, 32'h20, "AXI_ERR before reset");

    // traffic with reads outstanding and beats waiting
    $display("progress: rst_n alone in mid-traffic");
    ready_percent = 40;
    for (int i = 0; i < 60; i++) begin
      send_random(i % 4, 0, 0, 64, 64, 16);
    end
    wait_cycles(300);
    for (int i = 0; u_axi.pending_count() == 0 || u_model.blocks_waiting() == 0; i++) begin
      @(posedge clk);
      if (i > 5000) begin
        fail("no read outstanding when the core reset was to fall");
      end
    end
    stale_id = u_axi.any_pending_id();

    // queue a request that the cleared frame table serves with aligned addresses (one row, y = 0)
    u_driver.flush();
    send(1, 40, 0, 5, 1);
    while (u_driver.waiting() > 1) begin
      @(posedge clk);
    end

    // hold the read address channel so that a read waits on it as the reset falls
    u_axi.arready_percent = 0;
    for (int i = 0; !axi_arvalid; i++) begin
      @(posedge clk);
      if (i > 5000) begin
        fail("no read address waiting when the core reset was to fall");
      end
    end

    // start a register write and reset the core before it reaches the core
    written = 1'b0;
    value = 32'hC0DE_0000 | 32'($urandom_range(16'hFFFF));
    fork
      begin
        u_reg.access(1'b1, REG_FRAME + 16'(16 * 7), value, data, written);
      end
      begin
        @(posedge reg_req);
        #0.6;
        rst_n = 1'b0;
      end
    join_any
    wait (!rst_n);
    presented = req_valid;
    voided = u_driver.voided;
    $display("progress: rst_n fell with %0d requests queued, %s presented", u_driver.waiting(), presented ? "one" : "none");

    // queue a request while rst_n is low, to be presented once it is released
    send(1, 40, 0, 5, 1);
    u_axi.inject_stale(stale_id);
    u_check.stale_allowed++;
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      if (reg_ack) begin
        fail("reg_ack rose for an access pending while rst_n is low");
      end
    end
    #(0.37 * clk_period);
    rst_n = 1'b1;
    ready_percent = 100;
    u_axi.arready_percent = 100;
    wait_init("core reset");

    // the withdrawn request, the queued one, the pending access and the cleared registers
    if (presented && u_driver.voided == voided) begin
      fail("the request presented when rst_n fell was not withdrawn");
    end
    wait_drain("request queued during the reset");
    while (u_reg.busy) begin
      @(posedge clk);
    end
    if (!written) begin
      fail("the register write pending through rst_n was not done");
    end
    u_model.frame_write(7, 0, value);
    if (u_check.stale_beats == 0) begin
      fail("the stale R beat was not taken");
    end
    for (int r = 0; r < 16; r++) begin
      for (int w = 0; w < 4; w++) begin
        reg_expect(REG_FRAME + 16'(16 * r + 4 * w), u_model.frame_word(r, w), "frame table after rst_n");
      end
    end
    expect_status(32'h7E, 32'h00, "STATUS after rst_n");

    // rst_n in the middle of a BIST run
    program_frames();
    $display("progress: rst_n during BIST");
    bist_known = 1'b0;
    reg_write(REG_CONTROL, CTRL_BIST_START);
    wait_cycles(800);
    core_reset(10);
    expect_status(32'h2, 32'h2, "BUSY during initialization");
    wait_init("reset during BIST");
    if (bist_done || bist_fail) begin
      fail("bist_done or bist_fail high after rst_n cut a BIST run");
    end
    expect_status(32'h7E, 32'h00, "STATUS after rst_n during BIST");

    // the cache works again
    program_frames();
    warm(2, 96, 96, 16);
    scenario_late_beat();
  endtask

  // a frame for a slot in which block (x, y) has the wanted metadata code
  function automatic frame_t frame_with_code(int slot, int x, int y, int code);
    frame_t frame;
    for (int i = 0; i < 1000; i++) begin
      frame = pick_frame(slot);
      if (meta_code(meta_address(frame, 13'(x), 13'(y)), meta_entry(13'(x), 13'(y))) == 4'(code)) begin
        return frame;
      end
    end
    fail($sformatf("no frame of slot %0d gives block (x %0d y %0d) code %0d", slot, x, y, code));
    return frame;
  endfunction

  // release one held data read and wait until its beat has been taken
  task automatic answer_read(logic [39:0] address, string what);
    u_axi.release_read(1'b0, address);
    for (int i = 0; u_axi.is_pending(1'b0, address) || !u_axi.quiet(); i++) begin
      @(posedge clk);
      if (i > 2000) begin
        fail($sformatf("%s: the read of 0x%010h was not answered", what, address));
      end
    end
  endtask

  // A read made before rst_n is answered after it, with the ID of a read made since, between
  // that read's own beat and the other beats of its line. The design must drop it.
  task automatic scenario_late_beat();
    int x;
    int y;
    int hold;
    int order [3] = '{3, 2, 0};
    frame_t old_frame;
    frame_t new_frame;
    logic [39:0] address [4];
    logic [12:0] id [4];
    logic [12:0] old_id;
    logic [255:0] late_data;
    logic [255:0] good_data;
    int column;
    x = 7334;
    y = 8008;
    wait_drain("before the late beat");
    command(CTRL_INVAL_ALL, "INVAL_ALL before the late beat");

    // hold the four data reads of a block
    $display("progress: late R beat after rst_n (x %0d y %0d slot 0)", x, y);
    old_frame = frame_with_code(0, x, y, 4);
    write_frame(0, old_frame);
    u_axi.hold = 1'b1;
    send(0, x, y, 1, 1);
    open_block(0, x, y, "reads held through rst_n");
    old_id = u_axi.pending_id(1'b0, u_model.sector_address(0, 13'(x), 13'(y), 1));
    late_data = sector_data(u_model.sector_address(0, 13'(x), 13'(y), 1));

    // reset the core with the reads outstanding
    hold = rand_range(4, 20);
    $display("progress: rst_n low for %0d cycles with %0d data reads outstanding", hold, u_axi.held_data_reads());
    core_reset(hold);
    wait_init("core reset with reads outstanding");

    // program slot 0 again, with other data at the block, and miss on it
    new_frame = frame_with_code(0, x, y, 4);
    while (new_frame.data_base == old_frame.data_base) begin
      new_frame = frame_with_code(0, x, y, 4);
    end
    write_frame(0, new_frame);
    send(0, x, y, 1, 1);
    open_block(0, x, y, "reads after rst_n");
    for (int s = 0; s < 4; s++) begin
      address[s] = u_model.sector_address(0, 13'(x), 13'(y), s);
      id[s] = u_axi.pending_id(1'b0, address[s]);
    end
    $display("progress: data reads with IDs 0x%03h to 0x%03h, sector 1 had ID 0x%03h before the reset", id[0], id[3],
             old_id);

    // answer sector 1, then send the late beat with its ID, then the other sectors
    answer_read(address[1], "sector 1");
    u_check.stale_allowed++;
    u_axi.inject_beat(id[1], late_data, 2'b01);
    for (int i = 0; !u_axi.quiet(); i++) begin
      @(posedge clk);
      if (i > 2000) begin
        fail("the late R beat was not taken");
      end
    end
    foreach (order[k]) begin
      answer_read(address[order[k]], $sformatf("sector %0d", order[k]));
    end
    u_axi.hold = 1'b0;
    wait_drain("fill with a late beat");
    expect_reads(0, x, y, 4, "fill with a late beat");

    // hits on the line carry the sector of the first beat
    good_data = sector_data(address[1]);
    $display("progress: hits after the late beat, whose sector 1 must be %h, not %h", good_data[63:0], late_data[63:0]);
    for (int k = 0; k < 3; k++) begin
      send(0, x, y, 1, 1);
      wait_drain("hit after a late beat");
    end
    expect_reads(0, x, y, 4, "hits after a late beat");

    // The same second beat for a line in every fill table row of every bank. Row 15 is left
    // out, since a line of two sectors there would need 17 wait queue entries.
    $display("progress: second beats for lines in fill table rows 0 to 14 of every bank");
    u_axi.latency_min = 5;
    u_axi.latency_max = 30;
    column = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 15; row++) begin
        second_beat_in_row(0, bank, row, column);
      end
    end
  endtask

  // set of block (x, y) in its bank
  function automatic int bank_set(int x, int y);
    return ((y % 16) / 2) * 8 + (x % 16) / 2;
  endfunction

  // Put a line in a chosen fill table row by holding one-sector misses of other sets in the
  // rows below it, then follow its sector 1 beat with a second beat of that ID and other data
  // before the line's other beats. A hit on the line must return the first beat's data.
  task automatic second_beat_in_row(int slot, int bank, int row, ref int column);
    int x [$];
    int y [$];
    bit used [int];
    int count;
    int line_x;
    int line_y;
    int y0;
    logic [39:0] address [4];
    logic [12:0] id;
    count = (16 - row < 4) ? 16 - row : 4;
    y0 = 6000 + bank / 2;
    if (column % 2 != bank % 2) begin
      column++;
    end

    // find the line, then one-sector lines of other sets from four rows of a tile
    line_x = -1;
    while (line_x < 0) begin
      for (int dy = 0; dy < 8 && line_x < 0; dy += 2) begin
        if (good_count(slot, column, y0 + dy) == count) begin
          line_x = column;
          line_y = y0 + dy;
        end
      end
      column += 2;
    end
    used[bank_set(line_x, line_y)] = 1'b1;
    while (x.size() < row) begin
      for (int dy = 0; dy < 8; dy += 2) begin
        if (x.size() < row && good_count(slot, column, y0 + dy) == 1 && !used.exists(bank_set(column, y0 + dy))) begin
          x.push_back(column);
          y.push_back(y0 + dy);
          used[bank_set(column, y0 + dy)] = 1'b1;
        end
      end
      column += 2;
    end
    $display("progress: bank %0d fill table row %0d: a %0d-sector line at x %0d y %0d slot %0d", bank, row, count,
             line_x, line_y, slot);

    // hold the rows below, then the line
    u_axi.hold = 1'b1;
    foreach (x[i]) begin
      send(slot, x[i], y[i], 1, 1);
    end
    send(slot, line_x, line_y, 1, 1);
    open_block(slot, line_x, line_y, "line in a chosen row");
    foreach (x[i]) begin
      open_block(slot, x[i], y[i], "one-sector line below a chosen row");
      u_axi.release_read(1'b0, u_model.sector_address(slot, 13'(x[i]), 13'(y[i]), 0));
    end
    for (int i = 0; u_model.blocks_waiting() > 1; i++) begin
      @(posedge clk);
      if (i > 4000) begin
        fail("one-sector lines below a chosen row did not come back");
      end
    end

    // answer sector 1, send the second beat with its ID, then answer the other sectors
    for (int s = 0; s < count; s++) begin
      address[s] = u_model.sector_address(slot, 13'(line_x), 13'(line_y), s);
    end
    id = u_axi.pending_id(1'b0, address[1]);
    answer_read(address[1], "sector 1 in a chosen row");
    u_check.stale_allowed++;
    u_axi.inject_beat(id, ~sector_data(address[1]), 2'b01);
    for (int i = 0; !u_axi.quiet(); i++) begin
      @(posedge clk);
      if (i > 2000) begin
        fail("the second beat was not taken");
      end
    end
    for (int s = count - 1; s >= 0; s--) begin
      if (s != 1) begin
        answer_read(address[s], $sformatf("sector %0d in a chosen row", s));
      end
    end
    u_axi.hold = 1'b0;
    wait_drain("line in a chosen row with a second beat");

    // a hit on the line must return the data of the first beat
    send(slot, line_x, line_y, 1, 1);
    wait_drain("hit after a second beat");
    expect_reads(slot, line_x, line_y, count, $sformatf("bank %0d row %0d line with a second beat", bank, row));
  endtask

  // reg_rst_n alone in three phases of a register access, with traffic running
  task automatic test_reset_reg();
    program_frames();
    u_axi.latency_min = 40;
    u_axi.latency_max = 200;
    $display("progress: reg_rst_n alone during register accesses");
    ready_percent = 70;
    for (int phase = 0; phase < 9; phase++) begin
      for (int i = 0; i < 8; i++) begin
        send_random(i % 4, 0, 0, 64, 64, 16);
      end
      register_reset(phase);
    end
    ready_percent = 100;
    wait_drain("traffic under register resets");
  endtask

  // one register reset at a chosen point of a write to slot 14
  task automatic register_reset(int phase);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    logic [15:0] address;
    bit done;
    int word;
    word = phase % 4;
    address = REG_FRAME + 16'(16 * 14 + 4 * word);
    reg_read(address, previous);
    value = $urandom;
    fork
      begin
        u_reg.access(1'b1, address, value, data, done);
      end
      begin
        case (phase % 3)
          0: begin
            @(posedge reg_req);
            repeat ($urandom_range(2)) @(posedge reg_clk);
          end
          1: @(posedge reg_ack);
          default: begin
            @(negedge reg_req);
          end
        endcase
        #(0.1 + 0.01 * $urandom_range(200));
        reg_rst_n = 1'b0;
      end
    join
    repeat (4 + $urandom_range(2)) @(posedge reg_clk);
    #(0.05 * $urandom_range(90));
    reg_rst_n = 1'b1;

    // an access right away gets a full answer
    reg_expect(REG_ID, ID_VALUE, "first access after reg_rst_n");
    reg_read(address, data);
    if (data !== (previous & FRAME_MASK[word]) && data !== (value & FRAME_MASK[word])) begin
      fail($sformatf("slot 14 word %0d reads 0x%08h after a write cut by reg_rst_n, expected 0x%08h or 0x%08h",
                     word, data, previous & FRAME_MASK[word], value & FRAME_MASK[word]));
    end
    u_model.frame_write(14, word, data);
    if (data === (value & FRAME_MASK[word])) begin
      $display("progress: reg_rst_n in phase %0d, the cut write was done", phase % 3);
    end else begin
      $display("progress: reg_rst_n in phase %0d, the cut write was not done", phase % 3);
    end
  endtask

  // register map, invalidation and CLEAR_ERR
  task automatic test_registers();
    logic [31:0] value;
    logic [15:0] unlisted [7] = '{16'h000C, 16'h0018, 16'h0020, 16'h00FC, 16'h0200, 16'h8000, 16'hFFFC};
    int reads_before;
    frame_t fresh;
    int x;

    $display("progress: register map");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_ID | 16'h3, ID_VALUE, "ID with address bits 1:0 set");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL");
    expect_status(32'h7F, 32'h01, "STATUS after reset");
    reg_expect(REG_BIST_FAIL_LO, 32'h0, "BIST_FAIL_LO");
    reg_expect(REG_BIST_FAIL_HI, 32'h0, "BIST_FAIL_HI");
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 32'h0, "unlisted address");
    end
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_status(32'h7F, 32'h01, "STATUS after a write");
    check_frames("frame table after reset");

    // every word of the frame table, then a word written through an unaligned address
    program_frames();
    check_frames("frame table read-back");
    value = 32'h1234_5600 | 32'($urandom_range(255));
    reg_write(REG_FRAME + 16'(16 * 9) | 16'h1, value);
    u_model.frame_write(9, 0, value);
    check_frames("frame table after an unaligned write");
    program_frames();

    // two slots share a window whose metadata lines avoid set 0, so a clearing walk must
    // read every set it clears
    $display("progress: INVAL_REF");
    warm(1, 648, 648, 16);
    warm(2, 648, 648, 16);
    wait_drain("warm-up");
    fresh = pick_frame(1);
    fresh.data_base[34:25] = fresh.data_base[34:25] ^ 10'h2AA;
    fresh.meta_base[28:5] = fresh.meta_base[28:5] ^ 24'hA5A5A5;
    write_frame(1, fresh);
    command(CTRL_INVAL_REF | (32'd1 << 4), "INVAL_REF");
    reads_before = u_model.reads;
    warm(2, 648, 648, 16);
    wait_drain("slot 2 after INVAL_REF of slot 1");
    if (u_model.reads != reads_before) begin
      fail($sformatf("INVAL_REF of slot 1 cleared data or metadata lines of slot 2 (%0d reads)",
                     u_model.reads - reads_before));
    end
    warm(1, 648, 648, 16);
    wait_drain("slot 1 after INVAL_REF");
    if (u_model.line_reads(1, 13'd648, 13'd648) == 0) begin
      fail("slot 1 kept its metadata after INVAL_REF");
    end
    command(CTRL_INVAL_ALL, "INVAL_ALL");

    // four slots share a window of block coordinates, so every way of every set is valid
    warm(1, 640, 640, 16);
    warm(2, 640, 640, 16);
    warm(10, 640, 640, 16);
    warm(11, 640, 640, 16);
    wait_drain("warm-up");

    // a new frame in slot 1, whose clearing must leave the other three ways as they were
    fresh = pick_frame(1);
    fresh.data_base[34:25] = fresh.data_base[34:25] ^ 10'h155;
    fresh.meta_base[28:5] = fresh.meta_base[28:5] ^ 24'h5A5A5A;
    write_frame(1, fresh);
    command(CTRL_INVAL_REF | (32'd1 << 4), "INVAL_REF");
    reads_before = u_model.data_reads;
    warm(2, 640, 640, 16);
    warm(10, 640, 640, 16);
    warm(11, 640, 640, 16);
    wait_drain("slots 2, 10 and 11 after INVAL_REF of slot 1");
    if (u_model.data_reads != reads_before) begin
      fail($sformatf("INVAL_REF of slot 1 cleared or changed lines of slots 2, 10 and 11 (%0d data reads)",
                     u_model.data_reads - reads_before));
    end
    warm(1, 640, 640, 16);
    wait_drain("slot 1 after INVAL_REF");
    if (u_model.data_reads == reads_before) begin
      fail("slot 1 hit after INVAL_REF");
    end

    // clear the third way too, so every way has been kept by some clearing
    command(CTRL_INVAL_REF | (32'd10 << 4), "INVAL_REF of slot 10");
    reads_before = u_model.data_reads;
    warm(1, 640, 640, 16);
    warm(2, 640, 640, 16);
    warm(11, 640, 640, 16);
    wait_drain("slots 1, 2 and 11 after INVAL_REF of slot 10");
    if (u_model.data_reads != reads_before) begin
      fail($sformatf("INVAL_REF of slot 10 cleared or changed lines of slots 1, 2 and 11 (%0d data reads)",
                     u_model.data_reads - reads_before));
    end

    // INVAL_ALL, alone and over INVAL_REF
    $display("progress: INVAL_ALL");
    command(CTRL_INVAL_ALL, "INVAL_ALL");
    reads_before = u_model.reads;
    warm(2, 640, 640, 8);
    wait_drain("slot 2 after INVAL_ALL");
    if (u_model.reads == reads_before) begin
      fail("slot 2 hit after INVAL_ALL");
    end
    command(CTRL_INVAL_ALL | CTRL_INVAL_REF | (32'd1 << 4), "INVAL_ALL with INVAL_REF");
    reads_before = u_model.reads;
    warm(2, 640, 640, 8);
    wait_drain("slot 2 after INVAL_ALL with INVAL_REF of slot 1");
    if (u_model.reads == reads_before) begin
      fail("INVAL_REF won over INVAL_ALL");
    end

    // a command waits for the requests in flight
    $display("progress: command during traffic");
    u_axi.hold = 1'b1;
    send(3, 100, 100, 6, 6);
    wait_cycles(50);
    expect_status(32'h1, 32'h0, "IDLE with reads outstanding");
    reg_write(REG_CONTROL, CTRL_INVAL_ALL);
    for (int i = 0; i < 8; i++) begin
      send(3, 100 + 2 * i, 120, 2, 2);
    end
    wait_cycles(100);
    if (req_ready) begin
      fail("req_ready high while INVAL_ALL waits");
    end
    u_axi.hold = 1'b0;
    u_axi.release_all();
    wait_drain("command during traffic");
    wait_not_busy("INVAL_ALL during traffic");

    // errors set STATUS bits until CLEAR_ERR
    $display("progress: CLEAR_ERR");
    x = find_block(3, 300, 300, 3);
    u_axi.force_error(1'b0, u_model.sector_address(3, 13'(x), 13'd300, 0));
    send(3, x, 300, 1, 1);
    wait_drain("data error");
    expect_status(32'h60, 32'h20, "AXI_ERR after a data error");
    command(CTRL_INVAL_ALL, "INVAL_ALL previous new metadata");
    code_weight = '{20, 20, 20, 20, 40};
    warm(3, 400, 400, 8);
    wait_drain("bad codes");
    expect_status(32'h60, 32'h60, "META_ERR after bad codes");
    command(CTRL_CLEAR_ERR, "CLEAR_ERR");
    expect_status(32'h60, 32'h00, "after CLEAR_ERR");
    send(3, 400, 400, 8, 8);
    wait_drain("bad codes again");
    expect_status(32'h60, 32'h40, "META_ERR from cached bad codes");
    command(CTRL_CLEAR_ERR | CTRL_INVAL_ALL, "CLEAR_ERR with INVAL_ALL");
    expect_status(32'h60, 32'h00, "after CLEAR_ERR with INVAL_ALL");
  endtask

  // bad codes, data errors and the refetch of an error line
  task automatic test_errors();
    int x;
    logic [39:0] address;
    program_frames();
    code_weight = '{20, 20, 20, 20, 20};
    u_axi.latency_min = 20;
    u_axi.latency_max = 120;
    u_model.data_error_window = 120 + 64;

    // an error sector goes to both requests that wait for it
    $display("progress: data error with two requests waiting");
    x = find_block(5, 2000, 3000, 4);
    address = u_model.sector_address(5, 13'(x), 13'd3000, 1);
    u_axi.hold = 1'b1;
    send(5, x, 3000, 1, 1);
    open_block(5, x, 3000, "data error");
    u_axi.force_error(1'b0, address);
    send(5, x, 3000, 1, 1);
    wait_cycles(40);
    u_model.expect_error(address);
    u_axi.release_all();
    u_axi.hold = 1'b0;
    wait_drain("data error");
    u_model.clear_expectations();
    expect_reads(5, x, 3000, 4, "data error with two requests");
    if (u_model.error_sectors < 2) begin
      fail("the error sector did not reach both requests");
    end

    // the line was not kept
    wait_cycles(300);
    send(5, x, 3000, 1, 1);
    wait_drain("refetch");
    expect_reads(5, x, 3000, 8, "refetch of an error line");
    expect_status(32'h20, 32'h20, "AXI_ERR after a data error");

    // random traffic with bad codes and error answers of both kinds
    $display("progress: random traffic with errors");
    u_axi.data_error_permille = 30;
    u_axi.meta_error_permille = 20;
    for (int i = 0; i < 120; i++) begin
      u_axi.newest_first = (i / 10) % 2;
      send_random(i % 5, 128, 128, 80, 80, 12);
    end
    wait_drain("random errors");
    $display("progress: %0d error blocks, %0d error sectors", u_model.error_blocks, u_model.error_sectors);
    expect_status(32'h60, 32'h60, "AXI_ERR and META_ERR after random errors");
    command(CTRL_CLEAR_ERR, "CLEAR_ERR");
    expect_status(32'h60, 32'h00, "after CLEAR_ERR");
  endtask

  // a stream that misses on every block
  task automatic test_miss_rate();
    longint cycles;
    program_frames();
    u_axi.latency_min = 60;
    u_axi.latency_max = 140;
    u_model.measure_reset();
    u_model.measure_on = 1'b1;
    $display("progress: miss stream");
    for (int i = 0; i < 40; i++) begin
      send(i % 4, 8 * (i % 32), 1024 + 8 * (i / 32), 8, 8);
    end
    while (u_driver.waiting() > 0) begin
      @(posedge clk);
    end
    u_model.measure_on = 1'b0;
    wait_drain("miss stream");
    cycles = u_model.measured_last - u_model.measured_first + 1;
    $display("progress: %0d sectors in %0d cycles", u_model.measured_sectors, cycles);
    $display("FIGURE miss_sectors_per_kcycle %0d", (u_model.measured_sectors * 1000) / cycles);
  endtask

  // run selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    content_seed = mix64(64'(seed));
    void'($urandom(seed));
    $display("progress: test %s, seed %0d, clk period %.3f ns", test_name, seed, clk_period);
    power_on();

    case (test_name)
      "workload": test_workload();
      "latency": begin
        test_latency();
        test_hit_streams();
      end
      "miss": test_miss();
      "meta": test_meta();
      "backpressure": test_backpressure();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "registers": test_registers();
      "errors": test_errors();
      "miss_rate": test_miss_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing more may come out
    wait_drain("end of run");
    wait_cycles(200);
    if (!u_model.idle() || u_check.outstanding_count() != 0) begin
      fail("blocks or reads left at the end of the run");
    end
    expect_status(32'h3, 32'h1, "STATUS at the end of the run");
    $display("progress: %0d footprints, %0d sectors, %0d beats, %0d AXI reads", u_model.footprints_done,
             u_model.sectors_done, u_model.beats_done, u_model.reads);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
