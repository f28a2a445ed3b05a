// Sector gather

module rc_gather
  import rc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // responses, bank b in slice b
  input  logic [BANKS*2-1:0]             rsp_valid,
  input  logic [BANKS*2-1:0]             rsp_err,
  input  logic [BANKS*2*SECTOR_BITS-1:0] rsp_data,
  output logic [BANKS-1:0]               rsp_credit,
  output logic [BANKS-1:0]               rsp_room,

  // group descriptors
  input  logic                           grp_valid,
  input  logic [RTAG_BITS-1:0]           grp_tag,
  input  logic                           grp_last,
  input  logic [3:0]                     grp_present,
  input  logic [3:0]                     grp_bad,
  input  logic [11:0]                    grp_count,
  input  logic [31:0]                    grp_block,
  output logic                           grp_credit,

  // packed beats
  output logic                           out_valid,
  input  logic                           out_ready,
  output logic [2*SECTOR_BITS-1:0]       out_data,
  output logic [1:0]                     out_lane,
  output logic [2*RTAG_BITS-1:0]         out_tag,
  output logic [15:0]                    out_block,
  output logic [3:0]                     out_sector,
  output logic [5:0]                     out_length,
  output logic [1:0]                     out_last,
  output logic [1:0]                     out_err,

  // status
  output logic [1:0]                     footprints_done,
  output logic                           meta_err
);

  localparam int ITEM_BITS = 26;
  localparam int QUEUE_DEPTH = 4;
  localparam int SLOTS = RSP_CREDITS;
  localparam int FAR_SLOTS = RSP_CREDITS - 1;
  localparam int ENTRIES = 2 * SLOTS;
  localparam int ENTRY_BITS = ENTRIES * SECTOR_BITS;
  localparam int SIDE_BITS = 1 + RTAG_BITS + 8 + 2 + 3 + 1;
  localparam int BEAT_BITS = 2 * (SECTOR_BITS + SIDE_BITS);

  // one sector to send, as the walk describes it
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

  // Bank 0 buffers six beats. A far bank buffers five, and its spine stage
  // keeps a sixth while they are full.
  function automatic int slots_of(input int bank);
    return (bank == 0) ? SLOTS : FAR_SLOTS;
  endfunction

  // Read positions are one-hot over a bank's entries (entry 2s+l is lane l
  // of slot s), so stepping to the next sector is two gate levels.
  function automatic logic [ENTRIES-1:0] advance(input logic [ENTRIES-1:0] at, input logic [SLOTS-1:0] pairs, input int slots);
    logic [ENTRIES-1:0] next;
    next = '0;
    for (int s = 0; s < slots; s++) begin
      next[2*s+1] = at[2*s] & pairs[s];
      next[2*s] = at[2*((s+slots-1)%slots)+1] | (at[2*((s+slots-1)%slots)] & ~pairs[(s+slots-1)%slots]);
    end
    return next;
  endfunction

  // the sector at this position is the last of its beat
  function automatic logic closes_beat(input logic [ENTRIES-1:0] at, input logic [SLOTS-1:0] pairs);
    logic closes;
    closes = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      closes = closes | at[2*s+1] | (at[2*s] & ~pairs[s]);
    end
    return closes;
  endfunction

  // walk
  logic [1:0]              item_count;
  logic [2*ITEM_BITS-1:0]  walk_items;
  logic                    item_take;

  // response buffers
  logic [ENTRY_BITS-1:0]   entry_data [BANKS];
  logic [ENTRIES-1:0]      entry_err [BANKS];
  logic [SLOTS-1:0]        pair [BANKS];
  logic [SLOTS-1:0]        pair_next [BANKS];
  logic [1:0]              arrivals [BANKS];
  logic [1:0]              admit [BANKS];
  logic [2:0]              beats [BANKS];

  // packing state
  logic [ITEM_BITS-1:0]    queue [QUEUE_DEPTH];
  item_t                   lead;
  item_t                   follow;
  logic [2:0]              queued;
  logic [QUEUE_DEPTH-1:0]  queue_valid;
  logic [QUEUE_DEPTH+1:0]  queue_reach;
  logic [ENTRIES-1:0]      head [BANKS];
  logic [3:0]              held [BANKS];
  logic [4:1]              holds [BANKS];
  logic [2:0]              owed [BANKS];
  logic                    ready0;
  logic                    ready1;
  logic [ENTRIES-1:0]      sel0 [BANKS];
  logic [ENTRIES-1:0]      sel1 [BANKS];

  // next packing state after sending no sector, one or two this cycle
  logic [ITEM_BITS-1:0]    queue_n [3][QUEUE_DEPTH];
  logic [2:0]              queued_n [3];
  logic                    take_n [3];
  logic [ENTRIES-1:0]      head_n [3][BANKS];
  logic [3:0]              held_n [3][BANKS];
  logic [4:1]              holds_n [3][BANKS];
  logic [2:0]              owed_n [3][BANKS];
  logic [2:0]              beats_n [3][BANKS];
  logic [BANKS-1:0]        room_n [3];
  logic [BANKS-1:0]        credit_n [3];
  logic [BANKS-1:0]        has_one_n [3];
  logic [BANKS-1:0]        has_two_n [3];
  logic                    ready0_n [3];
  logic                    ready1_n [3];
  logic [ENTRIES-1:0]      sel0_n [3][BANKS];
  logic [ENTRIES-1:0]      sel1_n [3][BANKS];

  // this cycle
  logic                    send0;
  logic                    send1;
  logic                    room;
  logic                    fire;
  logic                    load;
  logic                    park;
  logic                    skid_valid;
  logic                    skid_lane1;
  logic [BANKS-1:0]        pick0;
  logic [BANKS-1:0]        pick1;
  logic [1:0]              used;
  logic [1:0]              choice;
  logic [SECTOR_BITS-1:0]  lane0_data;
  logic [SECTOR_BITS-1:0]  lane1_data;
  logic                    lane0_err;
  logic                    lane1_err;
  logic [BEAT_BITS-1:0]    beat;
  logic [BEAT_BITS-1:0]    skid_beat;
  logic [BEAT_BITS/2-1:0]  out_lane0;
  logic [BEAT_BITS/2-1:0]  out_lane1;
  logic                    skid_clk;
  logic                    lane0_clk;
  logic                    lane1_clk;

  // walk the groups
  rc_top_walk u_walk (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .grp_valid(grp_valid),
    .grp_tag(grp_tag),
    .grp_last(grp_last),
    .grp_present(grp_present),
    .grp_bad(grp_bad),
    .grp_count(grp_count),
    .grp_block(grp_block),
    .grp_credit(grp_credit),
    .meta_err(meta_err),
    .item_count(item_count),
    .items(walk_items),
    .item_take(item_take)
  );

  // buffer each bank's responses, a far bank's while its buffer has room
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int BANK_SLOTS = slots_of(b);

    logic [2*BANK_SLOTS*SECTOR_BITS-1:0] bank_data;
    logic [2*BANK_SLOTS-1:0]             bank_err;
    logic [BANK_SLOTS-1:0]               bank_pair;
    logic [BANK_SLOTS-1:0]               bank_pair_next;

    assign admit[b] = rsp_valid[2*b +: 2] & {2{rsp_room[b]}};

    rc_top_rsp_buffer #(
      .SLOTS(BANK_SLOTS)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .rsp_valid(admit[b]),
      .rsp_err(rsp_err[2*b +: 2]),
      .rsp_data(rsp_data[2*SECTOR_BITS*b +: 2*SECTOR_BITS]),
      .entry_data(bank_data),
      .entry_err(bank_err),
      .pair(bank_pair),
      .pair_next(bank_pair_next),
      .arrivals(arrivals[b])
    );

    assign entry_data[b] = ENTRY_BITS'(bank_data);
    assign entry_err[b] = ENTRIES'(bank_err);
    assign pair[b] = SLOTS'(bank_pair);
    assign pair_next[b] = SLOTS'(bank_pair_next);
  end

  // send what the registered decisions allow
  assign send0 = ready0;
  assign send1 = ready0 & ready1;
  assign fire = room & send0;
  assign used = 2'(send0) + 2'(send1);
  assign queue_reach = {2'b00, queue_valid};
  assign lead = queue[0];
  assign follow = queue[1];

  for (genvar b = 0; b < BANKS; b++) begin : g_pick
    assign pick0[b] = ~lead.zero & (lead.bank == 2'(b));
    assign pick1[b] = ~follow.zero & (follow.bank == 2'(b));
  end

  // Work out next cycle's decisions for each outcome of this cycle (no
  // sector sent, one, two), so that the ready bits and the skid register's
  // room only pick one of them at the end. A sector is ready when its bank
  // holds it: one sector for the oldest, two for a chained second.
  always_comb begin
    for (int v = 0; v < 3; v++) begin
      logic [1:0] gone;
      logic [2:0] kept;
      logic [1:0] added;
      logic       one_n;
      logic       two_n;
      item_t      next_lead;
      item_t      next_follow;
      gone = 2'(v);
      kept = queued - 3'(gone);
      take_n[v] = (item_count == 2'd0) | ((item_count == 2'd1) & ~queue_reach[3'd3 + 3'(gone)]) | ((item_count == 2'd2) & ~queue_reach[3'd2 + 3'(gone)]);
      added = take_n[v] ? item_count : 2'd0;
      queued_n[v] = kept + 3'(added);
      one_n = queue_reach[3'(gone)] | (added != 2'd0);
      two_n = queue_reach[3'd1 + 3'(gone)] | (queue_reach[3'(gone)] & (added != 2'd0)) | (added == 2'd2);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        logic [1:0] from;
        logic       second_item;
        from = 2'(i) + gone;
        second_item = 1'(i) ^ kept[0];
        if (queue_reach[3'(i) + 3'(gone)]) begin
          queue_n[v][i] = queue[from];
        end else if (second_item) begin
          queue_n[v][i] = walk_items[2*ITEM_BITS-1:ITEM_BITS];
        end else begin
          queue_n[v][i] = walk_items[ITEM_BITS-1:0];
        end
      end
      next_lead = queue_n[v][0];
      next_follow = queue_n[v][1];
      for (int b = 0; b < BANKS; b++) begin
        logic [1:0] taken;
        logic       left_one;
        logic       left_two;
        logic       first_ends;
        logic       second_ends;
        logic [1:0] ends;
        logic [2:0] total;
        logic [ENTRIES-1:0] first;
        logic [ENTRIES-1:0] second;
        logic [ENTRIES-1:0] after;
        taken = (v == 0) ? 2'd0 : ((v == 1) ? 2'(pick0[b]) : 2'(pick0[b]) + 2'(pick1[b]));
        first = advance(head[b], pair[b], slots_of(b));
        second = advance(first, pair[b], slots_of(b));
        head_n[v][b] = (taken == 2'd0) ? head[b] : ((taken == 2'd1) ? first : second);
        held_n[v][b] = held[b] + 4'(arrivals[b]) - 4'(taken);
        for (int k = 1; k <= 4; k++) begin
          holds_n[v][b][k] = held_n[v][b] >= 4'(k);
        end
        first_ends = (taken != 2'd0) & closes_beat(head[b], pair[b]);
        second_ends = (taken == 2'd2) & closes_beat(first, pair[b]);
        ends = 2'(first_ends) + 2'(second_ends);
        total = owed[b] + 3'(ends);
        credit_n[v][b] = total != 3'd0;
        owed_n[v][b] = total - 3'(total != 3'd0);
        beats_n[v][b] = beats[b] + 3'(admit[b][0]) - 3'(ends);
        room_n[v][b] = (b == 0) | (beats_n[v][b] < 3'(FAR_SLOTS));
        left_one = (taken == 2'd0) ? holds[b][1] : ((taken == 2'd1) ? holds[b][2] : holds[b][3]);
        left_two = (taken == 2'd0) ? holds[b][2] : ((taken == 2'd1) ? holds[b][3] : holds[b][4]);
        has_one_n[v][b] = (arrivals[b] != 2'd0) | left_one;
        has_two_n[v][b] = (arrivals[b] == 2'd2) | ((arrivals[b] == 2'd1) & left_one) | left_two;
        after = advance(head_n[v][b], pair_next[b], slots_of(b));
        sel0_n[v][b] = one_n & ~next_lead.zero & (next_lead.bank == 2'(b)) ? head_n[v][b] : '0;
        sel1_n[v][b] = two_n & ~next_follow.zero & (next_follow.bank == 2'(b)) ? (next_follow.chain ? after : head_n[v][b]) : '0;
      end
      ready0_n[v] = one_n & (next_lead.zero | has_one_n[v][next_lead.bank]);
      ready1_n[v] = two_n & (next_follow.zero | (next_follow.chain ? has_two_n[v][next_follow.bank] : has_one_n[v][next_follow.bank]));
    end
  end

  assign choice = room ? used : 2'd0;
  assign item_take = take_n[choice];

  // keep the chosen outcome
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      queue_valid <= '0;
      ready0 <= 1'b0;
      ready1 <= 1'b0;
      rsp_credit <= '0;
      rsp_room <= '1;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
      for (int b = 0; b < BANKS; b++) begin
        head[b] <= ENTRIES'(1);
        held[b] <= '0;
        holds[b] <= '0;
        owed[b] <= '0;
        beats[b] <= '0;
        sel0[b] <= '0;
        sel1[b] <= '0;
      end
    end else begin
      queued <= queued_n[choice];
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_valid[i] <= queued_n[choice] > 3'(i);
      end
      ready0 <= ready0_n[choice];
      ready1 <= ready1_n[choice];
      rsp_credit <= credit_n[choice];
      rsp_room <= room_n[choice];
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= queue_n[choice][i];
      end
      for (int b = 0; b < BANKS; b++) begin
        head[b] <= head_n[choice][b];
        held[b] <= held_n[choice][b];
        holds[b] <= holds_n[choice][b];
        owed[b] <= owed_n[choice][b];
        beats[b] <= beats_n[choice][b];
        sel0[b] <= sel0_n[choice][b];
        sel1[b] <= sel1_n[choice][b];
      end
    end
  end

  // pick each lane's sector, one-hot over every bank's entries
  always_comb begin
    lane0_data = '0;
    lane1_data = '0;
    lane0_err = lead.zero;
    lane1_err = follow.zero;
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        lane0_data = lane0_data | ({SECTOR_BITS{sel0[b][e]}} & entry_data[b][SECTOR_BITS*e +: SECTOR_BITS]);
        lane1_data = lane1_data | ({SECTOR_BITS{sel1[b][e]}} & entry_data[b][SECTOR_BITS*e +: SECTOR_BITS]);
      end
      lane0_err = lane0_err | (|(sel0[b] & entry_err[b]));
      lane1_err = lane1_err | (|(sel1[b] & entry_err[b]));
    end
  end

  // build the beat, lane 1 cleared when it is not sent
  assign beat[BEAT_BITS/2-1:0] = {lane0_err, lead.tag, lead.block, lead.sector, lead.length, lead.last, lane0_data};
  assign beat[BEAT_BITS-1:BEAT_BITS/2] = send1 ? {lane1_err, follow.tag, follow.block, follow.sector, follow.length, follow.last, lane1_data} : '0;

  // The packing sends a beat whenever the skid register is empty, so it
  // never waits for out_ready. A beat that meets a stalled output waits in
  // the skid register and moves on when the output is accepted. The room
  // flag is the inverse of skid_valid in its own flip-flop, to keep the
  // packing's decisions off the output mux's select net.
  assign load = ~out_valid | out_ready;
  assign park = fire & ~load;

  rc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(park),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= beat;
  end

  // load the output register from the skid register first
  rc_clock_gate u_lane0_gate (
    .clk(clk),
    .enable((load & (skid_valid | fire)) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(lane0_clk)
  );

  rc_clock_gate u_lane1_gate (
    .clk(clk),
    .enable((load & (skid_valid | fire)) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(lane1_clk)
  );

  // The sideband resets so that no control output is unknown after reset.
  // The data does not, since out_valid qualifies it.
  always_ff @(posedge lane0_clk) begin
    out_lane0[SECTOR_BITS-1:0] <= skid_valid ? skid_beat[SECTOR_BITS-1:0] : beat[SECTOR_BITS-1:0];
    if (!rst_n) begin
      out_lane0[BEAT_BITS/2-1:SECTOR_BITS] <= '0;
    end else begin
      out_lane0[BEAT_BITS/2-1:SECTOR_BITS] <= skid_valid ? skid_beat[BEAT_BITS/2-1:SECTOR_BITS] : beat[BEAT_BITS/2-1:SECTOR_BITS];
    end
  end

  always_ff @(posedge lane1_clk) begin
    out_lane1[SECTOR_BITS-1:0] <= skid_valid ? skid_beat[BEAT_BITS/2+SECTOR_BITS-1:BEAT_BITS/2] : beat[BEAT_BITS/2+SECTOR_BITS-1:BEAT_BITS/2];
    if (!rst_n) begin
      out_lane1[BEAT_BITS/2-1:SECTOR_BITS] <= '0;
    end else begin
      out_lane1[BEAT_BITS/2-1:SECTOR_BITS] <= skid_valid ? skid_beat[BEAT_BITS-1:BEAT_BITS/2+SECTOR_BITS] : beat[BEAT_BITS-1:BEAT_BITS/2+SECTOR_BITS];
    end
  end

  assign out_data = {out_lane1[SECTOR_BITS-1:0], out_lane0[SECTOR_BITS-1:0]};
  assign {out_err[1], out_tag[2*RTAG_BITS-1:RTAG_BITS], out_block[15:8], out_sector[3:2], out_length[5:3], out_last[1]} = out_lane1[BEAT_BITS/2-1:SECTOR_BITS];
  assign {out_err[0], out_tag[RTAG_BITS-1:0], out_block[7:0], out_sector[1:0], out_length[2:0], out_last[0]} = out_lane0[BEAT_BITS/2-1:SECTOR_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_lane <= '0;
      skid_valid <= 1'b0;
      room <= 1'b1;
      skid_lane1 <= 1'b0;
      footprints_done <= '0;
    end else begin
      if (load) begin
        out_valid <= skid_valid | fire;
        out_lane <= skid_valid ? {skid_lane1, 1'b1} : {send1 & fire, fire};
        skid_valid <= 1'b0;
        room <= 1'b1;
      end else if (fire) begin
        skid_valid <= 1'b1;
        room <= 1'b0;
        skid_lane1 <= send1;
      end
      footprints_done <= (out_valid & out_ready) ? 2'(out_last[0]) + 2'(out_last[1]) : 2'd0;
    end
  end

endmodule
