// Bank wait queue and response register

module rc_bank_wait_queue
  import rc_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int ROW_BITS = $clog2(DEPTH),
  parameter int INDEX_BITS = $clog2(DEPTH),
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // entries of a lookup at its commit edge, prepared when it has room
  input  logic                     prepare,
  input  logic                     alloc,
  input  logic [2:0]               alloc_count,
  input  logic [SECTORS-1:0]       alloc_read,
  input  logic [SECTORS-1:0]       alloc_error,
  input  logic [ROW_BITS-1:0]      alloc_row,
  output logic [COUNT_BITS-1:0]    free_count,
  output logic                     empty,

  // line read at the commit edge, sector s in slice s
  input  logic [SECTORS*SECTOR_BITS-1:0] line_data,

  // beat at its data write, forwarded at the next edge
  input  logic                     write_valid,
  input  logic [ROW_BITS-1:0]      write_row,
  input  logic [1:0]               write_sector,
  input  logic                     write_error,
  input  logic [SECTOR_BITS-1:0]   write_data,

  // responses
  input  logic                     credit_in,
  output logic [1:0]               rsp_valid,
  output logic [1:0]               rsp_err,
  output logic [2*SECTOR_BITS-1:0] rsp_data
);

  localparam int HALF = DEPTH / 2;
  localparam int CREDIT_BITS = $clog2(RSP_CREDITS + 1);

  logic [DEPTH-1:0]             valid;
  logic [DEPTH-1:0]             ready;
  logic [DEPTH-1:0]             reading;
  logic [ROW_BITS-1:0]          entry_row [DEPTH];
  logic [1:0]                   entry_sector [DEPTH];
  logic [DEPTH-1:0]             entry_error;
  logic [SECTOR_BITS-1:0]       entry_data [DEPTH];

  logic [INDEX_BITS-1:0]        head;
  logic [DEPTH-1:0]             head_onehot;
  logic [DEPTH-1:0]             next_onehot;
  logic [DEPTH-1:0]             head_after;
  logic [DEPTH-1:0]             pair_select;
  logic [INDEX_BITS-1:0]        tail;
  logic                         beat_valid;
  logic [SECTORS-1:0]           beat_lanes;
  logic [ROW_BITS-1:0]          beat_row;
  logic [1:0]                   beat_sector;
  logic                         beat_error;
  logic [SECTOR_BITS-1:0]       beat_data;
  logic                         beat_clk;
  logic [SECTORS-1:0]           line_select [SECTORS];
  logic [CREDIT_BITS-1:0]       credits;

  logic [INDEX_BITS-1:0]        slot [SECTORS];
  logic [DEPTH-1:0]             take;
  logic [1:0]                   take_sector [DEPTH];
  logic [DEPTH-1:0]             forward;
  logic [DEPTH-1:0]             load;
  logic [SECTOR_BITS-1:0]       lane_data [SECTORS];
  logic [DEPTH-1:0]             popped;

  logic                         head_odd;
  logic [HALF-1:0]              even_select;
  logic [HALF-1:0]              odd_select;
  logic [SECTOR_BITS-1:0]       even_data;
  logic [SECTOR_BITS-1:0]       odd_data;
  logic                         head_ready;
  logic                         head_reading;
  logic                         next_ready;
  logic                         next_reading;
  logic                         head_error;
  logic                         next_error;
  logic                         bypass;
  logic                         send_first;
  logic                         send_second;
  logic [1:0]                   pop_count;
  logic [DEPTH-1:0]             in_lookup;
  logic [INDEX_BITS-1:0]        tail_after;
  logic [COUNT_BITS-1:0]        free_after;
  logic [COUNT_BITS-1:0]        free_kept;
  logic [COUNT_BITS-1:0]        free_taken;
  logic [SECTOR_BITS-1:0]       first_data;
  logic [SECTOR_BITS-1:0]       second_data;
  logic                         rsp_clk;

  // place the sectors of a new lookup at the tail
  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      if (32'(tail) + s >= DEPTH) begin
        slot[s] = INDEX_BITS'(32'(tail) + s - DEPTH);
      end else begin
        slot[s] = INDEX_BITS'(32'(tail) + s);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      in_lookup[i] = 1'b0;
      take_sector[i] = '0;
      for (int s = 0; s < SECTORS; s++) begin
        if ((3'(s) < alloc_count) && (slot[s] == INDEX_BITS'(i))) begin
          in_lookup[i] = 1'b1;
          take_sector[i] = 2'(s);
        end
      end
      take[i] = alloc & in_lookup[i];
    end
  end

  always_comb begin
    if (32'(tail) + 32'(alloc_count) >= DEPTH) begin
      tail_after = INDEX_BITS'(32'(tail) + 32'(alloc_count) - DEPTH);
    end else begin
      tail_after = INDEX_BITS'(32'(tail) + 32'(alloc_count));
    end
  end

  // hold the beat for one cycle, since its forward never meets a line read
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_lanes <= '0;
    end else begin
      beat_valid <= write_valid;
      beat_lanes <= {SECTORS{write_valid}};
    end
  end

  always_ff @(posedge clk) begin
    beat_row <= write_row;
    beat_sector <= write_sector;
    beat_error <= write_error;
  end

  rc_clock_gate u_beat_gate (
    .clk(clk),
    .enable(write_valid),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= write_data;
  end

  // decode the line rotation so that entry i takes lane i mod 4
  always_ff @(posedge clk) begin
    for (int k = 0; k < SECTORS; k++) begin
      for (int j = 0; j < SECTORS; j++) begin
        line_select[k][j] <= alloc & (2'(k) - tail[1:0] == 2'(j));
      end
    end
  end

  // share one source per lane
  always_comb begin
    for (int k = 0; k < SECTORS; k++) begin
      lane_data[k] = {SECTOR_BITS{beat_lanes[k]}} & beat_data;
      for (int j = 0; j < SECTORS; j++) begin
        lane_data[k] = lane_data[k] | ({SECTOR_BITS{line_select[k][j]}} & line_data[SECTOR_BITS*j +: SECTOR_BITS]);
      end
    end
  end

  // match waiting entries with the beat
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      forward[i] = beat_valid & valid[i] & ~ready[i] & ~reading[i]
                   & (entry_row[i] == beat_row) & (entry_sector[i] == beat_sector);
      load[i] = reading[i] | forward[i];
    end
  end

  // keep the entry state, with the commit on as few flip-flops as possible
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reset) begin
        valid[i] <= 1'b0;
      end else if (take[i]) begin
        valid[i] <= 1'b1;
      end else if (popped[i]) begin
        valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reset || popped[i]) begin
        ready[i] <= 1'b0;
      end else if (load[i]) begin
        ready[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reset) begin
        reading[i] <= 1'b0;
      end else begin
        reading[i] <= take[i] & alloc_read[take_sector[i]];
      end
    end
  end

  // fill the fields of the tail entries before the commit is known, since they are free
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (prepare & in_lookup[i]) begin
        entry_row[i] <= alloc_row;
        entry_sector[i] <= take_sector[i];
        entry_error[i] <= alloc_error[take_sector[i]];
      end else if (forward[i]) begin
        entry_error[i] <= beat_error;
      end
    end
  end

  // load entry data behind a clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    rc_clock_gate u_gate (
      .clk(clk),
      .enable(load[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [SECTOR_BITS-1:0] data_q;

    always_ff @(posedge entry_clk) begin
      data_q <= lane_data[i % SECTORS];
    end

    assign entry_data[i] = data_q;
  end

  // select the head and the entry after it through even and odd halves
  assign next_onehot = {head_onehot[DEPTH-2:0], head_onehot[DEPTH-1]};
  assign head_odd = head[0];

  // Select the head and the next entry from a register of their own
  // The select fans out to every data bit of the queue, and an OR behind the
  // head pointer cost the response register its setup margin at SS.
  always_comb begin
    for (int j = 0; j < HALF; j++) begin
      even_select[j] = pair_select[2*j];
      odd_select[j] = pair_select[2*j+1];
    end
  end

  always_comb begin
    even_data = '0;
    odd_data = '0;
    for (int j = 0; j < HALF; j++) begin
      even_data = even_data | ({SECTOR_BITS{even_select[j]}} & entry_data[2*j]);
      odd_data = odd_data | ({SECTOR_BITS{odd_select[j]}} & entry_data[2*j+1]);
    end
  end

  always_comb begin
    head_ready = 1'b0;
    head_reading = 1'b0;
    head_error = 1'b0;
    next_ready = 1'b0;
    next_reading = 1'b0;
    next_error = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head_ready = head_ready | (head_onehot[i] & valid[i] & ready[i]);
      head_reading = head_reading | (head_onehot[i] & valid[i] & reading[i]);
      head_error = head_error | (head_onehot[i] & entry_error[i]);
      next_ready = next_ready | (next_onehot[i] & valid[i] & ready[i]);
      next_reading = next_reading | (next_onehot[i] & valid[i] & reading[i]);
      next_error = next_error | (next_onehot[i] & entry_error[i]);
    end
  end

  // choose the beat, straight from the line read when the head is being read
  assign bypass = head_reading;
  // A credit that arrives this cycle can be spent at once, which keeps the
  // credit loop to four cycles for bank 0 and five for the others.
  assign send_first = ((credits != '0) | credit_in) & (head_ready | head_reading);
  assign send_second = send_first & (bypass ? next_reading : next_ready);
  assign pop_count = {1'b0, send_first} + {1'b0, send_second};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      popped[i] = (send_first & head_onehot[i]) | (send_second & next_onehot[i]);
    end
  end

  always_comb begin
    if (bypass) begin
      first_data = line_data[0 +: SECTOR_BITS];
      second_data = line_data[SECTOR_BITS +: SECTOR_BITS];
    end else if (head_odd) begin
      first_data = odd_data;
      second_data = even_data;
    end else begin
      first_data = even_data;
      second_data = odd_data;
    end
  end

  // advance the ring pointers
  always_comb begin
    case (pop_count)
      2'd2: head_after = {head_onehot[DEPTH-3:0], head_onehot[DEPTH-1:DEPTH-2]};
      2'd1: head_after = next_onehot;
      default: head_after = head_onehot;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      head_onehot <= DEPTH'(1);
      pair_select <= DEPTH'(3);
      tail <= '0;
      free_count <= COUNT_BITS'(DEPTH);
    end else begin
      if (32'(head) + 32'(pop_count) >= DEPTH) begin
        head <= INDEX_BITS'(32'(head) + 32'(pop_count) - DEPTH);
      end else begin
        head <= INDEX_BITS'(32'(head) + 32'(pop_count));
      end
      head_onehot <= head_after;
      pair_select <= head_after | {head_after[DEPTH-2:0], head_after[DEPTH-1]};
      if (alloc) begin
        tail <= tail_after;
      end
      free_count <= alloc ? free_taken : free_kept;
    end
  end

  // count free entries, with the pops and the commit selecting last
  assign free_after = free_count - COUNT_BITS'(alloc_count);

  always_comb begin
    case (pop_count)
      2'd2: begin
        free_kept = free_count + COUNT_BITS'(2);
        free_taken = free_after + COUNT_BITS'(2);
      end
      2'd1: begin
        free_kept = free_count + COUNT_BITS'(1);
        free_taken = free_after + COUNT_BITS'(1);
      end
      default: begin
        free_kept = free_count;
        free_taken = free_after;
      end
    endcase
  end

  assign empty = free_count == COUNT_BITS'(DEPTH);

  // count response credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(RSP_CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(send_first) + CREDIT_BITS'(credit_in);
    end
  end

  // load the response register
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= {send_second, send_first};
    end
  end

  always_ff @(posedge clk) begin
    if (send_first) begin
      rsp_err <= {send_second & next_error, head_error};
    end
  end

  rc_clock_gate u_rsp_gate (
    .clk(clk),
    .enable(send_first),
    .test_enable(scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= {second_data, first_data};
  end

endmodule
