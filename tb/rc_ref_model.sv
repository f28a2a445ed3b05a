// Elvas-RC reference model and scoreboard

module rc_ref_model
  import rc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // request input
  input  logic         req_valid,
  input  logic         req_ready,
  input  logic [63:0]  req_data,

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
  input  logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic [12:0]  axi_rid,
  input  logic [1:0]   axi_rresp
);

  // one block of an accepted footprint
  typedef struct {
    longint      footprint;
    logic [7:0]  tag;
    logic [7:0]  index;
    logic [3:0]  ref_slot;
    logic [12:0] x;
    logic [12:0] y;
    int          count;
    bit          bad;
    bit          first;
    bit          last;
    logic [39:0] data_address;
    logic [39:0] meta_address;
    longint      accepted;
    bit          measured;
  } block_t;

  // where a data read must land
  typedef struct {
    int          users;
    logic [1:0]  bank;
    logic [5:0]  set;
    logic [1:0]  sector;
  } expect_t;

  frame_t      frames [16];
  block_t      blocks [$];
  int          sector_next = 0;
  int          form = 0;
  longint      cycle = 0;

  // expected reads of the blocks in flight
  expect_t     expect_data [logic [39:0]];
  int          expect_meta [logic [39:0]];

  // read history
  logic [40:0] id_key [logic [12:0]];
  bit          outstanding [logic [40:0]];
  int          read_count [logic [40:0]];
  longint      error_cycle [logic [40:0]];
  longint      reads = 0;
  longint      data_reads = 0;

  // directed expectations
  bit          strict_error [logic [39:0]];
  logic [39:0] strict_meta_address = '0;
  longint      strict_meta_before = -1;

  // settings
  longint      data_error_window = 400;
  longint      meta_error_window = 64;
  bit          measure_on = 1'b0;

  // results
  longint      footprints_accepted = 0;
  longint      footprints_done = 0;
  longint      sectors_done = 0;
  longint      beats_done = 0;
  longint      error_blocks = 0;
  longint      error_sectors = 0;
  longint      measured_sectors = 0;
  longint      measured_pairs = 0;
  longint      measured_first = -1;
  longint      measured_last = -1;
  real         measured_first_ns = 0.0;
  real         measured_last_ns = 0.0;
  longint      last_latency = -1;
  longint      last_beat_cycle = 0;

  initial begin
    clear_frames();
  end

  function automatic void fail(string text);
    $display("BENCH FAIL %s (cycle %0d, %.1f ns)", text, cycle, $realtime);
    $finish;
  endfunction

  function automatic void clear_frames();
    for (int r = 0; r < 16; r++) begin
      frames[r] = '0;
    end
  endfunction

  // mirror of a frame table write, as the register map stores it
  function automatic void frame_write(int slot, int word, logic [31:0] value);
    case (word)
      0: frames[slot].data_base[31:7] = value[31:7];
      1: begin
        frames[slot].data_base[39:32] = value[7:0];
        frames[slot].data_shift = value[20:16];
      end
      2: frames[slot].meta_base[31:5] = value[31:5];
      default: begin
        frames[slot].meta_base[39:32] = value[7:0];
        frames[slot].meta_shift = value[20:16];
      end
    endcase
  endfunction

  function automatic logic [31:0] frame_word(int slot, int word);
    case (word)
      0: return {frames[slot].data_base[31:7], 7'd0};
      1: return {11'd0, frames[slot].data_shift, 8'd0, frames[slot].data_base[39:32]};
      2: return {frames[slot].meta_base[31:5], 5'd0};
      default: return {11'd0, frames[slot].meta_shift, 8'd0, frames[slot].meta_base[39:32]};
    endcase
  endfunction

  // metadata code of a block under the current frame table
  function automatic logic [3:0] code_of(int slot, logic [12:0] x, logic [12:0] y);
    return meta_code(meta_address(frames[slot], x, y), meta_entry(x, y));
  endfunction

  function automatic logic [39:0] sector_address(int slot, logic [12:0] x, logic [12:0] y, int sector);
    return data_address(frames[slot], x, y, 2'(sector));
  endfunction

  function automatic logic [39:0] line_address(int slot, logic [12:0] x, logic [12:0] y);
    return meta_address(frames[slot], x, y);
  endfunction

  // reads made so far of one block's sectors
  function automatic int block_reads(int slot, logic [12:0] x, logic [12:0] y);
    int total;
    logic [40:0] key;
    total = 0;
    for (int s = 0; s < 4; s++) begin
      key = {1'b0, sector_address(slot, x, y, s)};
      if (read_count.exists(key)) begin
        total += read_count[key];
      end
    end
    return total;
  endfunction

  function automatic int line_reads(int slot, logic [12:0] x, logic [12:0] y);
    logic [40:0] key;
    key = {1'b1, line_address(slot, x, y)};
    return read_count.exists(key) ? read_count[key] : 0;
  endfunction

  function automatic bit idle();
    return blocks.size() == 0 && outstanding.size() == 0;
  endfunction

  function automatic int unsigned blocks_waiting();
    return blocks.size();
  endfunction

  function automatic int unsigned reads_outstanding();
    return outstanding.size();
  endfunction

  // the block at the head of the stream, for failure messages
  function automatic string head();
    string kind;
    if (blocks.size() == 0) begin
      return "none";
    end
    kind = "";
    if (blocks[0].bad) begin
      kind = ", bad code";
    end
    return $sformatf("footprint %0d tag 0x%02h block %0d (x %0d y %0d slot %0d, %0d sectors%s), sector %0d next",
                     blocks[0].footprint, blocks[0].tag, blocks[0].index, blocks[0].x, blocks[0].y, blocks[0].ref_slot,
                     blocks[0].count, kind, sector_next);
  endfunction

  function automatic void expect_error(logic [39:0] address);
    strict_error[address] = 1'b1;
  endfunction

  function automatic void clear_expectations();
    strict_error.delete();
    strict_meta_before = -1;
  endfunction

  // blocks of this line accepted so far must come back as error blocks
  function automatic void expect_meta_error(logic [39:0] address);
    strict_meta_address = address;
    strict_meta_before = cycle;
  endfunction

  // everything follows the edge
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      drop_all();
    end else begin
      if (axi_rvalid && axi_rready) begin
        take_beat();
      end
      if (axi_arvalid && axi_arready) begin
        take_read();
      end
      if (out_valid && out_ready) begin
        take_output();
      end
      if (req_valid && req_ready) begin
        take_request(unpack_request(req_data));
      end
    end
  end

  // a core reset drops everything in flight and clears the frame table
  function automatic void drop_all();
    blocks.delete();
    sector_next = 0;
    form = 0;
    expect_data.delete();
    expect_meta.delete();
    id_key.delete();
    outstanding.delete();
    clear_frames();
  endfunction

  // expand a footprint into its blocks in footprint order
  function automatic void take_request(request_t request);
    int columns;
    int rows;
    int added;
    block_t block;
    frame_t frame;
    logic [3:0] code;
    columns = (int'(request.bx[0]) + int'(request.w1)) / 2 + 1;
    rows = (int'(request.by[0]) + int'(request.h1)) / 2 + 1;
    frame = frames[request.ref_slot];
    footprints_accepted++;
    added = 0;
    for (int gy = 0; gy < rows; gy++) begin
      for (int gx = 0; gx < columns; gx++) begin
        for (int b = 0; b < 4; b++) begin
          logic [12:0] x;
          logic [12:0] y;
          logic [12:0] dx;
          logic [12:0] dy;
          x = {request.bx[12:1] + 12'(gx), 1'b0} | 13'(b & 1);
          y = {request.by[12:1] + 12'(gy), 1'b0} | 13'(b >> 1);
          dx = x - request.bx;
          dy = y - request.by;
          if (dx <= 13'(request.w1) && dy <= 13'(request.h1)) begin
            block.footprint = footprints_accepted;
            block.tag = request.tag;
            block.index = 8'(int'(dy) * (int'(request.w1) + 1) + int'(dx));
            block.ref_slot = request.ref_slot;
            block.x = x;
            block.y = y;
            block.meta_address = meta_address(frame, x, y);
            block.data_address = data_address(frame, x, y, 2'd0);
            code = meta_code(block.meta_address, meta_entry(x, y));
            block.bad = (code < 4'd1 || code > 4'd4);
            block.count = block.bad ? 1 : int'(code);
            block.first = (added == 0);
            block.last = 1'b0;
            block.accepted = cycle;
            block.measured = measure_on;
            blocks.push_back(block);
            add_expectations(block);
            added++;
          end
        end
      end
    end
    blocks[blocks.size() - 1].last = 1'b1;
  endfunction

  function automatic void add_expectations(block_t block);
    logic [39:0] address;
    if (expect_meta.exists(block.meta_address)) begin
      expect_meta[block.meta_address]++;
    end else begin
      expect_meta[block.meta_address] = 1;
    end
    if (!block.bad) begin
      for (int s = 0; s < block.count; s++) begin
        address = block.data_address + 40'(s * 32);
        if (expect_data.exists(address)) begin
          expect_data[address].users++;
        end else begin
          expect_data[address].users = 1;
          expect_data[address].bank = {block.y[0], block.x[0]};
          expect_data[address].set = {block.y[3:1], block.x[3:1]};
          expect_data[address].sector = 2'(s);
        end
      end
    end
  endfunction

  function automatic void drop_expectations(block_t block);
    logic [39:0] address;
    if (expect_meta.exists(block.meta_address)) begin
      expect_meta[block.meta_address]--;
      if (expect_meta[block.meta_address] == 0) begin
        expect_meta.delete(block.meta_address);
      end
    end
    if (!block.bad) begin
      for (int s = 0; s < block.count; s++) begin
        address = block.data_address + 40'(s * 32);
        if (expect_data.exists(address)) begin
          expect_data[address].users--;
          if (expect_data[address].users == 0) begin
            expect_data.delete(address);
          end
        end
      end
    end
  endfunction

  // a read must name a sector or line that some block in flight needs
  function automatic void take_read();
    logic [40:0] key;
    key = {axi_arid[12], axi_araddr};
    reads++;
    if (!axi_arid[12]) begin
      data_reads++;
    end
    if (axi_arid[12]) begin
      if (axi_arid[11:7] != 5'd0) begin
        fail($sformatf("metadata read ID 0x%04h has bits 11:7 set", axi_arid));
      end
      if (!expect_meta.exists(axi_araddr)) begin
        fail($sformatf("metadata read of 0x%010h, which no block in flight uses", axi_araddr));
      end
    end else begin
      if (!expect_data.exists(axi_araddr)) begin
        fail($sformatf("data read of 0x%010h (ID 0x%04h), which no block in flight needs", axi_araddr, axi_arid));
      end
      if (axi_arid[11:10] != expect_data[axi_araddr].bank || axi_arid[9:4] != expect_data[axi_araddr].set ||
          axi_arid[1:0] != expect_data[axi_araddr].sector) begin
        fail($sformatf("data read of 0x%010h has ID 0x%04h, expected bank %0d set %0d sector %0d",
                       axi_araddr, axi_arid, expect_data[axi_araddr].bank, expect_data[axi_araddr].set,
                       expect_data[axi_araddr].sector));
      end
    end
    if (outstanding.exists(key)) begin
      fail($sformatf("second read of 0x%010h (metadata %0b) while the first is outstanding", axi_araddr, axi_arid[12]));
    end
    outstanding[key] = 1'b1;
    id_key[axi_arid] = key;
    if (read_count.exists(key)) begin
      read_count[key]++;
    end else begin
      read_count[key] = 1;
    end
  endfunction

  function automatic void take_beat();
    logic [40:0] key;
    if (!id_key.exists(axi_rid)) begin
      return;
    end
    key = id_key[axi_rid];
    id_key.delete(axi_rid);
    outstanding.delete(key);
    if (axi_rresp[1]) begin
      error_cycle[key] = cycle;
    end
  endfunction

  // an error answer may reach requests accepted until its line has settled
  function automatic bit data_error_allowed(block_t block, logic [39:0] address);
    logic [40:0] key;
    key = {1'b0, address};
    return error_cycle.exists(key) && block.accepted <= error_cycle[key] + data_error_window;
  endfunction

  function automatic bit meta_error_allowed(block_t block);
    logic [40:0] key;
    key = {1'b1, block.meta_address};
    return error_cycle.exists(key) && block.accepted <= error_cycle[key] + meta_error_window;
  endfunction

  function automatic bit meta_error_required(block_t block);
    return strict_meta_before >= 0 && block.meta_address == strict_meta_address && block.accepted <= strict_meta_before;
  endfunction

  // check every lane of an accepted beat against the stream
  function automatic void take_output();
    beats_done++;
    last_beat_cycle = cycle;
    if (out_lane[1] && blocks.size() > 0 && blocks[0].measured) begin
      measured_pairs++;
    end
    check_lane(0);
    if (out_lane[1]) begin
      check_lane(1);
    end
  endfunction

  function automatic void check_lane(int lane);
    block_t block;
    logic [255:0] data;
    logic [255:0] expected;
    logic [7:0] tag;
    logic [7:0] index;
    logic [1:0] sector;
    logic [2:0] length;
    bit last;
    bit error;
    int count;
    logic [39:0] address;
    data = out_data[256*lane +: 256];
    tag = out_tag[8*lane +: 8];
    index = out_block[8*lane +: 8];
    sector = out_sector[2*lane +: 2];
    length = out_length[3*lane +: 3];
    last = out_last[lane];
    error = out_err[lane];
    if (blocks.size() == 0) begin
      fail($sformatf("lane %0d carries a sector (tag 0x%02h block %0d sector %0d) with nothing expected",
                     lane, tag, index, sector));
    end
    block = blocks[0];

    // decide between a good block and an error block on its first sector
    if (sector_next == 0) begin
      if (block.bad) begin
        form = 2;
      end else if (meta_error_required(block)) begin
        form = 2;
      end else if (meta_error_allowed(block) && error && length == 3'd1 && data == '0) begin
        form = 2;
      end else begin
        form = 1;
      end
    end
    count = (form == 2) ? 1 : block.count;

    // compare the sideband
    if (tag != block.tag || index != block.index || sector != 2'(sector_next) || length != 3'(count) ||
        last != (block.last && sector_next == count - 1)) begin
      fail($sformatf("lane %0d: tag 0x%02h block %0d sector %0d length %0d last %0b, expected tag 0x%02h block %0d (x %0d y %0d slot %0d) sector %0d length %0d last %0b",
                     lane, tag, index, sector, length, last, block.tag, block.index, block.x, block.y, block.ref_slot,
                     sector_next, count, block.last && sector_next == count - 1));
    end

    // compare the data and the error flag
    if (form == 2) begin
      if (!error || data != '0) begin
        fail($sformatf("lane %0d: error block (x %0d y %0d) has err %0b and data %h", lane, block.x, block.y, error,
                       data[63:0]));
      end
      if (sector_next == 0) begin
        error_blocks++;
      end
    end else begin
      address = block.data_address + 40'(sector_next * 32);
      expected = sector_data(address);
      if (error) begin
        if (!data_error_allowed(block, address)) begin
          fail($sformatf("lane %0d: sector %0d of block (x %0d y %0d slot %0d, 0x%010h) flagged as error without an error answer to it",
                         lane, sector_next, block.x, block.y, block.ref_slot, address));
        end
        expected = expected ^ ERROR_FLIP;
        error_sectors++;
      end else if (strict_error.exists(address)) begin
        fail($sformatf("lane %0d: sector at 0x%010h must carry the error of its fill", lane, address));
      end
      if (data != expected) begin
        fail($sformatf("lane %0d: data of sector %0d of block (x %0d y %0d slot %0d, 0x%010h, err %0b) differs, got %h expected %h",
                       lane, sector_next, block.x, block.y, block.ref_slot, address, error, data[63:0], expected[63:0]));
      end
    end

    // measure
    if (block.first && sector_next == 0) begin
      last_latency = cycle - block.accepted;
    end
    if (block.measured) begin
      measured_sectors++;
      if (measured_first < 0) begin
        measured_first = cycle;
        measured_first_ns = $realtime;
      end
      measured_last = cycle;
      measured_last_ns = $realtime;
    end
    sectors_done++;

    // step to the next sector
    sector_next++;
    if (sector_next == count) begin
      if (block.last) begin
        footprints_done++;
      end
      drop_expectations(block);
      void'(blocks.pop_front());
      sector_next = 0;
      form = 0;
    end
  endfunction

  function automatic void measure_reset();
    measured_sectors = 0;
    measured_pairs = 0;
    measured_first = -1;
    measured_last = -1;
  endfunction

endmodule
