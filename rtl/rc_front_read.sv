// AXI read address generation

module rc_front_read
  import rc_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // fill requests, bank b in slice b
  input  logic [BANKS-1:0]            head_valid,
  output logic [BANKS-1:0]            head_take,
  input  logic [BANKS*SET_BITS-1:0]   head_set,
  input  logic [BANKS*2-1:0]          head_way,
  input  logic [BANKS*TAG_BITS-1:0]   head_tag,
  input  logic [BANKS*3-1:0]          head_count,

  // metadata line read
  input  logic                        meta_read_valid,
  output logic                        meta_read_take,
  input  logic [META_SET_BITS-1:0]    meta_read_set,
  input  logic                        meta_read_way,
  input  logic [REF_BITS-1:0]         meta_read_ref,
  input  logic [9:0]                  meta_read_x,
  input  logic [9:0]                  meta_read_y,

  // frame table
  output logic [REF_BITS-1:0]         lookup_ref,
  output logic                        lookup_meta,
  input  logic [AXI_ADDR_BITS-1:0]    lookup_base,
  input  logic [4:0]                  lookup_shift,

  // AXI read address channel
  output logic                        axi_arvalid,
  input  logic                        axi_arready,
  output logic [AXI_ADDR_BITS-1:0]    axi_araddr,
  output logic [AXI_ID_BITS-1:0]      axi_arid,

  output logic                        pending
);

  localparam int BEAT_BITS = AXI_ADDR_BITS + AXI_ID_BITS;

  logic                     p0_valid;
  logic                     p0_ready;
  logic                     p0_load;
  logic                     p0_clk;
  logic                     p0_meta;
  logic [REF_BITS-1:0]      p0_ref;
  logic [AXI_ID_BITS-1:0]   p0_id;
  logic [2:0]               p0_count;
  logic [12:0]              p0_row;
  logic [12:0]              p0_col;

  logic                     p1_valid;
  logic                     p1_ready;
  logic                     p1_clk;
  logic                     p1_meta;
  logic [AXI_ID_BITS-1:0]   p1_id;
  logic [2:0]               p1_count;
  logic [AXI_ADDR_BITS-1:0] p1_base;
  logic [4:0]               p1_shift;
  logic [12:0]              p1_row;
  logic [19:0]              p1_col;

  logic                     p2_valid;
  logic                     p2_ready;
  logic                     p2_clk;
  logic                     p2_meta;
  logic [AXI_ID_BITS-1:0]   p2_id;
  logic [2:0]               p2_count;
  logic [AXI_ADDR_BITS-1:0] p2_row;
  logic [AXI_ADDR_BITS-1:0] p2_column;

  logic                     p3_valid;
  logic                     p3_ready;
  logic                     p3_clk;
  logic                     p3_meta;
  logic [AXI_ID_BITS-1:0]   p3_id;
  logic [2:0]               p3_count;
  logic [AXI_ADDR_BITS-1:0] p3_addr;
  logic [1:0]               p3_sector;
  logic                     p3_last;

  logic                     emit;
  logic [BEAT_BITS-1:0]     beat;
  logic                     out_free;
  logic                     out_load;
  logic                     out_clk;
  logic                     skid_valid;
  logic                     skid_load;
  logic                     skid_clk;
  logic [BEAT_BITS-1:0]     skid;

  logic [1:0]               last_bank;
  logic [1:0]               bank;
  logic                     bank_found;
  logic [SET_BITS-1:0]      bank_set;
  logic [1:0]               bank_way;
  logic [TAG_BITS-1:0]      bank_tag;
  logic [2:0]               bank_count;

  // chain stage readiness
  assign emit = p3_valid & ~skid_valid;
  assign p3_ready = ~p3_valid | (emit & p3_last);
  assign p2_ready = ~p2_valid | p3_ready;
  assign p1_ready = ~p1_valid | p2_ready;
  assign p0_ready = ~p0_valid | p1_ready;

  // pick metadata, then banks in turn
  always_comb begin
    bank = last_bank;
    bank_found = 1'b0;
    for (int i = 1; i <= BANKS; i++) begin
      if (!bank_found && head_valid[2'(last_bank + 2'(i))]) begin
        bank = 2'(last_bank + 2'(i));
        bank_found = 1'b1;
      end
    end
  end

  assign meta_read_take = meta_read_valid & p0_ready;
  assign head_take = (~meta_read_valid & bank_found & p0_ready) ? (4'b0001 << bank) : 4'b0000;
  assign p0_load = meta_read_take | (|head_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_bank <= 2'd3;
    end else if (|head_take) begin
      last_bank <= bank;
    end
  end

  assign bank_set = head_set[SET_BITS*bank +: SET_BITS];
  assign bank_way = head_way[2*bank +: 2];
  assign bank_tag = head_tag[TAG_BITS*bank +: TAG_BITS];
  assign bank_count = head_count[3*bank +: 3];

  // rebuild block coordinates
  rc_clock_gate u_p0_gate (
    .clk(clk),
    .enable(p0_load),
    .test_enable(scan_en),
    .gated_clk(p0_clk)
  );

  always_ff @(posedge p0_clk) begin
    if (meta_read_valid) begin
      p0_meta <= 1'b1;
      p0_ref <= meta_read_ref;
      p0_id <= {1'b1, 5'd0, meta_read_set, meta_read_way};
      p0_count <= 3'd1;
      p0_row <= {3'd0, meta_read_y};
      p0_col <= {3'd0, meta_read_x};
    end else begin
      p0_meta <= 1'b0;
      p0_ref <= bank_tag[21:18];
      p0_id <= {1'b0, bank, bank_set, bank_way, 2'd0};
      p0_count <= bank_count;
      p0_row <= {bank_tag[17:9], bank_set[5:3], bank[1]};
      p0_col <= {bank_tag[8:0], bank_set[2:0], bank[0]};
    end
  end

  // look up the slot
  assign lookup_ref = p0_ref;
  assign lookup_meta = p0_meta;

  rc_clock_gate u_p1_gate (
    .clk(clk),
    .enable(p0_valid & p1_ready),
    .test_enable(scan_en),
    .gated_clk(p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_meta <= p0_meta;
    p1_id <= p0_id;
    p1_count <= p0_count;
    p1_base <= lookup_base;
    p1_shift <= lookup_shift;
    p1_row <= p0_row;
    p1_col <= p0_meta ? {5'd0, p0_col[9:0], 5'd0} : {p0_col, 7'd0};
  end

  // shift the row, add the column
  rc_clock_gate u_p2_gate (
    .clk(clk),
    .enable(p1_valid & p2_ready),
    .test_enable(scan_en),
    .gated_clk(p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_meta <= p1_meta;
    p2_id <= p1_id;
    p2_count <= p1_count;
    p2_row <= AXI_ADDR_BITS'(p1_row) << p1_shift;
    p2_column <= p1_base + AXI_ADDR_BITS'(p1_col);
  end

  // sum, then one beat per sector
  rc_clock_gate u_p3_gate (
    .clk(clk),
    .enable(p2_valid & p3_ready),
    .test_enable(scan_en),
    .gated_clk(p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_meta <= p2_meta;
    p3_id <= p2_id;
    p3_count <= p2_count;
    p3_addr <= p2_row + p2_column;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p0_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p3_sector <= 2'd0;
    end else begin
      if (p0_ready) begin
        p0_valid <= p0_load;
      end
      if (p1_ready) begin
        p1_valid <= p0_valid;
      end
      if (p2_ready) begin
        p2_valid <= p1_valid;
      end
      if (p3_ready) begin
        p3_valid <= p2_valid;
        p3_sector <= 2'd0;
      end else if (emit) begin
        p3_sector <= p3_sector + 2'd1;
      end
    end
  end

  assign p3_last = ({1'b0, p3_sector} + 3'd1) == p3_count;
  assign beat[AXI_ADDR_BITS +: AXI_ID_BITS] = p3_meta ? p3_id : {p3_id[AXI_ID_BITS-1:2], p3_sector};
  assign beat[AXI_ADDR_BITS-1:0] = p3_addr + {33'd0, p3_sector, 5'd0};

  // The skid entry keeps arready off every path but the output register's own.
  assign out_free = ~axi_arvalid | axi_arready;
  assign out_load = out_free & (skid_valid | emit);
  assign skid_load = emit & ~out_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_arvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        axi_arvalid <= skid_valid | emit;
      end
      skid_valid <= skid_valid ? ~out_free : skid_load;
    end
  end

  rc_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    {axi_arid, axi_araddr} <= skid_valid ? skid : beat;
  end

  rc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= beat;
  end

  assign pending = p0_valid | p1_valid | p2_valid | p3_valid | skid_valid | axi_arvalid;

endmodule
