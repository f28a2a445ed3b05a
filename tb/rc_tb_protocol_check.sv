// Port protocol checks

module rc_tb_protocol_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // request input
  input  logic         req_valid,
  input  logic         req_ready,

  // data output
  input  logic         out_valid,
  input  logic         out_ready,
  input  logic [511:0] out_data,
  input  logic [1:0]   out_lane,
  input  logic [15:0]  out_tag,
  input  logic [15:0]  out_block,
  input  logic [3:0]   out_sector,
  input  logic [5:0]   out_length,
  input  logic [1:0]   out_last,
  input  logic [1:0]   out_err,

  // AXI read master
  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [12:0]  axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic [12:0]  axi_rid,

  // register port
  input  logic         reg_req,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata
);

  // the reset rules hold once the first reset has fallen
  bit          armed = 1'b0;
  bit          core_reset_seen = 1'b0;
  bit          reg_reset_seen = 1'b0;
  longint      cycle = 0;
  longint      reset_fall_cycle = 0;
  longint      release_cycle = 0;
  bit          initializing = 1'b0;
  bit          initialized = 1'b0;
  longint      init_cycles = 0;
  longint      stale_beats = 0;
  longint      stale_allowed = 0;

  // state of the previous edge
  bit          out_stalled = 1'b0;
  logic [559:0] out_held = '0;
  bit          ar_stalled = 1'b0;
  logic [65:0] ar_held = '0;
  bit          outstanding [logic [12:0]];
  logic        ack_before = 1'b0;
  logic        req_before = 1'b0;
  logic [31:0] rdata_before = '0;
  longint      reg_cycle = 0;
  longint      core_fall_reg_cycle = -100;

  function automatic void fail(string text);
    $display("BENCH FAIL %s (cycle %0d, %.1f ns)", text, cycle, $realtime);
    $finish;
  endfunction

  function automatic logic [559:0] out_bundle();
    return {out_data, out_lane, out_tag, out_block, out_sector, out_length, out_last, out_err};
  endfunction

  // outputs fall as soon as a reset falls
  always @(negedge rst_n) begin
    armed = 1'b1;
    core_reset_seen = 1'b1;
    core_fall_reg_cycle = reg_cycle;
    #0.05;
    if (!rst_n && (req_ready || out_valid || axi_arvalid || axi_rready)) begin
      fail($sformatf("rst_n low but req_ready %b out_valid %b axi_arvalid %b axi_rready %b",
                     req_ready, out_valid, axi_arvalid, axi_rready));
    end
  end

  always @(negedge reg_rst_n) begin
    reg_reset_seen = 1'b1;
    #0.05;
    if (!reg_rst_n && reg_ack) begin
      fail("reg_rst_n low but reg_ack high");
    end
  end

  // core side, sampled on every rising edge
  always @(posedge clk) begin
    cycle++;
    if (armed && (axi_arlen != 8'd0 || axi_arsize != 3'b101 || axi_arburst != 2'b01)) begin
      fail($sformatf("arlen %0d arsize %0d arburst %0d, which never change", axi_arlen, axi_arsize, axi_arburst));
    end
    if (armed && !rst_n) begin
      if (req_valid && req_ready) begin
        fail("request transferred while rst_n is low");
      end
      if (out_valid && out_ready) begin
        fail("output beat transferred while rst_n is low");
      end
      if (axi_arvalid && axi_arready) begin
        fail("AXI read address transferred while rst_n is low");
      end
      if (axi_rvalid && axi_rready) begin
        fail("AXI read data transferred while rst_n is low");
      end
      if (req_ready || out_valid || axi_arvalid || axi_rready) begin
        fail($sformatf("rst_n low but req_ready %b out_valid %b axi_arvalid %b axi_rready %b",
                       req_ready, out_valid, axi_arvalid, axi_rready));
      end
      out_stalled = 1'b0;
      ar_stalled = 1'b0;
      outstanding.delete();
      initializing = 1'b1;
      initialized = 1'b0;
      release_cycle = cycle;
    end else if (armed) begin
      check_init();
      check_output();
      check_address();
      check_data();
    end
  end

  // the tag walk covers 64 sets, so requests and R beats wait at least that long
  task automatic check_init();
    if (initializing && axi_rready && cycle - release_cycle < 64) begin
      fail($sformatf("axi_rready rose %0d cycles after rst_n was released, during initialization", cycle - release_cycle));
    end
    if (initializing && req_ready) begin
      init_cycles = cycle - release_cycle;
      if (init_cycles < 64) begin
        fail($sformatf("req_ready rose %0d cycles after rst_n was released, before the tag walk can end", init_cycles));
      end
      initializing = 1'b0;
      initialized = 1'b1;
    end
    if (initialized && !axi_rready) begin
      fail("axi_rready low after initialization");
    end
    if (!initialized && out_valid) begin
      fail("out_valid high during initialization");
    end
  endtask

  // lanes and the held beat
  task automatic check_output();
    if (out_stalled) begin
      if (!out_valid) begin
        fail("out_valid fell before the beat was accepted");
      end
      if (out_bundle() != out_held) begin
        fail("output beat changed while out_valid was high and out_ready low");
      end
    end
    if (out_valid) begin
      if (out_lane != 2'b01 && out_lane != 2'b11) begin
        fail($sformatf("out_lane is %b while out_valid is high", out_lane));
      end
      if (!out_lane[1] && (out_data[511:256] != '0 || out_tag[15:8] != '0 || out_block[15:8] != '0 ||
                           out_sector[3:2] != '0 || out_length[5:3] != '0 || out_last[1] || out_err[1])) begin
        fail("a field of invalid lane 1 is not zero");
      end
    end
    out_stalled = out_valid && !out_ready;
    out_held = out_bundle();
  endtask

  // read address channel
  task automatic check_address();
    logic [65:0] bundle;
    bundle = {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst};
    if (ar_stalled) begin
      if (!axi_arvalid) begin
        fail("axi_arvalid fell before axi_arready");
      end
      if (bundle != ar_held) begin
        fail("read address fields changed while axi_arvalid waited for axi_arready");
      end
    end
    if (axi_arvalid) begin
      if (axi_araddr[4:0] != 5'd0) begin
        fail($sformatf("read address 0x%010h is not 32-byte aligned", axi_araddr));
      end
      if (axi_arready) begin
        if (outstanding.exists(axi_arid)) begin
          fail($sformatf("ID 0x%04h reused while outstanding", axi_arid));
        end
        outstanding[axi_arid] = 1'b1;
      end
    end
    ar_stalled = axi_arvalid && !axi_arready;
    ar_held = bundle;
  endtask

  // beats for reads that are not outstanding are legal after a reset
  task automatic check_data();
    if (axi_rvalid && axi_rready) begin
      if (outstanding.exists(axi_rid)) begin
        outstanding.delete(axi_rid);
      end else begin
        stale_beats++;
        if (stale_beats > stale_allowed) begin
          fail($sformatf("R beat with ID 0x%04h, which is not outstanding", axi_rid));
        end
      end
    end
  endtask

  // register side, four-phase handshake
  always @(posedge reg_clk) begin
    reg_cycle++;
    if (reg_reset_seen && !reg_rst_n) begin
      if (reg_ack) begin
        fail("reg_ack high while reg_rst_n is low");
      end
    end else if (reg_reset_seen) begin
      if (reg_ack && !ack_before && !reg_req) begin
        fail("reg_ack rose without reg_req");
      end
      if (!reg_ack && ack_before && reg_req) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (reg_ack && ack_before && req_before && reg_rdata != rdata_before) begin
        fail("reg_rdata changed while reg_ack was high");
      end
      if (reg_ack && !ack_before && core_reset_seen && !rst_n && reg_cycle - core_fall_reg_cycle > 4) begin
        fail("reg_ack rose while rst_n was low");
      end
    end
    ack_before = reg_ack;
    req_before = reg_req;
    rdata_before = reg_rdata;
  end

  function automatic int unsigned outstanding_count();
    return outstanding.size();
  endfunction

endmodule
