// Four-state reset testbench

`timescale 1ns/1ps

module reset_tb;

  localparam integer CHAINS = 176;

  // clocks, the register clock 0.28% slow so that it walks across clk
  reg clk = 1'b0;
  reg reg_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.35;
    forever begin
      #2.507;
      reg_clk = ~reg_clk;
    end
  end

  // hold the inputs idle and known
  reg          rst_n = 1'b1;
  reg          reg_rst_n = 1'b1;
  reg          req_valid = 1'b0;
  reg  [63:0]  req_data = 64'd0;
  reg          out_ready = 1'b1;
  reg          axi_arready = 1'b1;
  reg          axi_rvalid = 1'b0;
  reg  [12:0]  axi_rid = 13'd0;
  reg  [255:0] axi_rdata = 256'd0;
  reg  [1:0]   axi_rresp = 2'd0;
  reg          axi_rlast = 1'b1;
  reg          reg_req = 1'b0;
  reg          reg_we = 1'b0;
  reg  [15:0]  reg_addr = 16'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  wire         req_ready;
  wire         out_valid;
  wire [511:0] out_data;
  wire [1:0]   out_lane;
  wire [15:0]  out_tag;
  wire [15:0]  out_block;
  wire [3:0]   out_sector;
  wire [5:0]   out_length;
  wire [1:0]   out_last;
  wire [1:0]   out_err;
  wire         axi_arvalid;
  wire [39:0]  axi_araddr;
  wire [12:0]  axi_arid;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire         axi_rready;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [CHAINS-1:0] scan_out;
  wire         bist_done;
  wire         bist_fail;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({CHAINS{1'b0}}),
    .scan_out(scan_out),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // control outputs
  wire [21:0] control = {req_ready, out_valid, axi_arvalid, axi_rready, reg_ack, bist_done, bist_fail,
                         axi_arlen, axi_arsize, axi_arburst};

  integer failures = 0;
  integer samples = 0;
  integer core_cycle = 0;
  integer release_cycle = 0;
  reg     known_from_now = 1'b0;
  reg     core_in_reset = 1'b0;
  reg     reg_in_reset = 1'b0;
  reg [8*24-1:0] phase = "power-on";

  task report(input [8*40-1:0] what);
    begin
      failures = failures + 1;
      if (failures <= 20) begin
        $display("reset: FAIL %0s at %.3f ns (%0s): req_ready %b out_valid %b axi_arvalid %b axi_rready %b reg_ack %b bist_done %b bist_fail %b arlen %b arsize %b arburst %b",
                 what, $realtime, phase, req_ready, out_valid, axi_arvalid, axi_rready, reg_ack, bist_done, bist_fail,
                 axi_arlen, axi_arsize, axi_arburst);
      end
    end
  endtask

  // check 50 ps after every edge of either clock
  always @(clk or reg_clk) begin
    #0.05;
    samples = samples + 1;
    if (known_from_now && ^control === 1'bx) begin
      report("unknown control output");
    end
    if (core_in_reset && {req_ready, out_valid, axi_arvalid, axi_rready} !== 4'b0000) begin
      report("handshake output not low in rst_n");
    end
    if (reg_in_reset && reg_ack !== 1'b0) begin
      report("reg_ack not low in reset");
    end
  end

  always @(posedge clk) begin
    core_cycle = core_cycle + 1;
  end

  // assert a reset between edges, hold it for its clock cycles, release between edges
  task core_reset(input integer cycles);
    begin
      @(posedge clk);
      #0.3;
      rst_n = 1'b0;
      core_in_reset = 1'b1;
      repeat (cycles) @(posedge clk);
      #0.4;
      rst_n = 1'b1;
      core_in_reset = 1'b0;
      release_cycle = core_cycle;
    end
  endtask

  task register_reset(input integer cycles);
    begin
      @(posedge reg_clk);
      #1.2;
      reg_rst_n = 1'b0;
      reg_in_reset = 1'b1;
      repeat (cycles) @(posedge reg_clk);
      #1.9;
      reg_rst_n = 1'b1;
      reg_in_reset = 1'b0;
    end
  endtask

  // one four-phase register access
  task register_access(input we, input [15:0] address, input [31:0] data);
    integer waited;
    begin
      @(negedge reg_clk);
      reg_we = we;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 200) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b1) begin
        report("no acknowledge");
      end
      @(negedge reg_clk);
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < 200) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
      $display("reset: register %0s of 0x%04h done at %.1f ns, read 0x%08h", we ? "write" : "read", address,
               $realtime, reg_rdata);
    end
  endtask

  task wait_ready(input [8*24-1:0] what);
    integer waited;
    begin
      waited = 0;
      while (req_ready !== 1'b1 && waited < 2000) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (req_ready !== 1'b1) begin
        report("req_ready did not rise");
      end
      $display("reset: %0s: req_ready high %0d cycles after rst_n rose", what, core_cycle - release_cycle);
    end
  endtask

  initial begin
    // both resets from time zero, every flop and SRAM word unknown
    $display("reset: power-on, both resets low for four cycles of their clocks");
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_in_reset = 1'b1;
    reg_in_reset = 1'b1;
    fork
      begin
        repeat (4) @(posedge clk);
        #0.4;
        rst_n = 1'b1;
        core_in_reset = 1'b0;
        release_cycle = core_cycle;
      end
      begin
        repeat (4) @(posedge reg_clk);
        #1.9;
        reg_rst_n = 1'b1;
        reg_in_reset = 1'b0;
      end
    join
    known_from_now = 1'b1;
    wait_ready("power-on");
    repeat (100) @(posedge clk);

    // register port alone, first idle, then during an access
    phase = "reg_rst_n alone";
    $display("reset: reg_rst_n alone");
    register_reset(4);
    register_access(1'b0, 16'h0000, 32'd0);
    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = 16'h0008;
    reg_req = 1'b1;
    repeat (2) @(posedge reg_clk);
    fork
      register_reset(4);
      begin
        @(negedge reg_rst_n);
        reg_req = 1'b0;
      end
    join
    repeat (40) @(posedge reg_clk);
    register_access(1'b0, 16'h0008, 32'd0);

    // core alone, idle and then in the middle of a BIST run
    phase = "rst_n alone";
    $display("reset: rst_n alone");
    core_reset(4);
    wait_ready("rst_n alone");
    phase = "rst_n in BIST";
    register_access(1'b1, 16'h0004, 32'h1);
    repeat (400) @(posedge clk);
    $display("reset: rst_n in a BIST run, bist_done %b", bist_done);
    core_reset(4);
    wait_ready("rst_n in BIST");
    register_access(1'b0, 16'h0008, 32'd0);

    // both together, out of step
    phase = "both resets";
    $display("reset: both resets");
    fork
      core_reset(4);
      register_reset(4);
    join
    wait_ready("both resets");
    register_access(1'b0, 16'h0000, 32'd0);
    repeat (200) @(posedge clk);

    $display("reset: %0d samples over %0d core cycles, %0d failures", samples, core_cycle, failures);
    if (failures == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #200000;
    $display("reset: watchdog at %.1f ns", $realtime);
    $display("RESET FAIL");
    $finish;
  end

endmodule
