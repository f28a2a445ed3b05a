// AXI read slave with reordering

module rc_axi_slave
  import rc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // read address
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [12:0]  arid,

  // read data
  output logic         rvalid,
  input  logic         rready,
  output logic [12:0]  rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    logic [12:0] id;
    logic [39:0] address;
    longint      due;
    bit          released;
  } read_t;

  // settings
  int unsigned arready_percent = 100;
  int unsigned latency_min = 20;
  int unsigned latency_max = 60;
  int unsigned gap_percent = 0;
  bit          newest_first = 1'b0;
  bit          hold = 1'b0;
  bit          hold_meta = 1'b0;
  int unsigned data_error_permille = 0;
  int unsigned meta_error_permille = 0;

  // a beat sent ahead of the answers, with no read behind it
  typedef struct {
    logic [12:0]  id;
    logic [255:0] data;
    logic [1:0]   resp;
  } beat_t;

  read_t       pending [$];
  beat_t       extra [$];
  bit          forced [logic [40:0]];
  bit          delivered [logic [40:0]];
  longint      cycle = 0;
  bit          presenting = 1'b0;
  bit          next_decerr = 1'b0;
  logic        rvalid_q = 1'b0;

  initial begin
    arready = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = 2'b00;
    rlast = 1'b1;
  end

  // drop the beat at once when the interface resets
  assign rvalid = rvalid_q & rst_n;

  // take addresses and retire beats
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      pending.delete();
      presenting = 1'b0;
      rvalid_q = 1'b0;
    end else begin
      if (arvalid && arready) begin
        automatic read_t read;
        read.id = arid;
        read.address = araddr;
        read.due = cycle + longint'(latency_min) + longint'($urandom_range(latency_max - latency_min));
        read.released = 1'b0;
        pending.push_back(read);
      end
      if (rvalid_q && rready) begin
        presenting = 1'b0;
        rvalid_q = 1'b0;
      end
    end
  end

  // choose the next beat and the address ready
  always @(negedge clk) begin
    arready = ($urandom_range(99) < arready_percent);
    if (rst_n && !presenting) begin
      if (extra.size() > 0) begin
        automatic beat_t beat;
        beat = extra.pop_front();
        rid = beat.id;
        rdata = beat.data;
        rresp = beat.resp;
        present();
      end else if ($urandom_range(99) >= gap_percent) begin
        automatic int eligible [$];
        for (int i = 0; i < pending.size(); i++) begin
          if ((pending[i].id[12] ? hold_meta : hold) ? pending[i].released : (pending[i].due <= cycle)) begin
            eligible.push_back(i);
          end
        end
        if (eligible.size() > 0) begin
          automatic int pick;
          pick = newest_first ? eligible[eligible.size() - 1] : eligible[$urandom_range(eligible.size() - 1)];
          answer(pending[pick]);
          pending.delete(pick);
        end
      end
    end
  end

  task automatic present();
    presenting = 1'b1;
    rvalid_q = 1'b1;
    rlast = 1'b1;
  endtask

  // build the beat of one read
  task automatic answer(read_t read);
    logic [40:0] key;
    bit error;
    bit meta;
    meta = read.id[12];
    key = {meta, read.address};
    error = 1'b0;
    if (forced.exists(key)) begin
      error = 1'b1;
      forced.delete(key);
    end else if (!delivered.exists(key)) begin
      error = (mix64({23'd0, key} ^ 64'h00E7_7E55_0000_0000) % 1000) < (meta ? meta_error_permille : data_error_permille);
    end
    delivered[key] = 1'b1;
    rid = read.id;
    rdata = meta ? meta_line(read.address) : sector_data(read.address);
    rresp = 2'b00;
    if (error) begin
      rdata = rdata ^ ERROR_FLIP;
      rresp = next_decerr ? 2'b11 : 2'b10;
      next_decerr = !next_decerr;
    end
    present();
  endtask

  // directed control
  function automatic void force_error(bit meta, logic [39:0] address);
    forced[{meta, address}] = 1'b1;
  endfunction

  function automatic void release_read(bit meta, logic [39:0] address);
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i].id[12] == meta && pending[i].address == address) begin
        pending[i].released = 1'b1;
      end
    end
  endfunction

  function automatic void release_all();
    for (int i = 0; i < pending.size(); i++) begin
      pending[i].released = 1'b1;
    end
  endfunction

  function automatic bit is_pending(bit meta, logic [39:0] address);
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i].id[12] == meta && pending[i].address == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int unsigned held_data_reads();
    int unsigned count;
    count = 0;
    for (int i = 0; i < pending.size(); i++) begin
      if (!pending[i].id[12]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int unsigned pending_count();
    return pending.size();
  endfunction

  function automatic logic [12:0] any_pending_id();
    return (pending.size() > 0) ? pending[0].id : 13'h0;
  endfunction

  function automatic void inject_stale(logic [12:0] id);
    inject_beat(id, sector_data(40'(id) << 5) ^ ERROR_FLIP, 2'b00);
  endfunction

  function automatic void inject_beat(logic [12:0] id, logic [255:0] data, logic [1:0] resp);
    beat_t beat;
    beat.id = id;
    beat.data = data;
    beat.resp = resp;
    extra.push_back(beat);
  endfunction

  // ID of the pending read of an address, or all ones when there is none
  function automatic logic [12:0] pending_id(bit meta, logic [39:0] address);
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i].id[12] == meta && pending[i].address == address) begin
        return pending[i].id;
      end
    end
    return '1;
  endfunction

  // no beat on the bus and none queued
  function automatic bit quiet();
    return !presenting && extra.size() == 0;
  endfunction

endmodule
