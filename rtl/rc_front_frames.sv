// Frame table

module rc_front_frames
  import rc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // register bus
  input  logic                     cfg_valid,
  input  logic                     cfg_we,
  input  logic [5:0]               cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic [31:0]              cfg_rdata,

  // address generation
  input  logic [REF_BITS-1:0]      lookup_ref,
  input  logic                     lookup_meta,
  output logic [AXI_ADDR_BITS-1:0] lookup_base,
  output logic [4:0]               lookup_shift
);

  localparam int SLOTS = 16;

  logic             access_valid;
  logic             access_we;
  logic [5:0]       access_addr;
  logic [31:0]      access_wdata;
  logic             access_clk;
  logic [31:0]      store_wdata;
  logic [31:0]      write_word;
  logic [31:0]      read_word;
  logic             rdata_clk;

  logic [24:0]      data_low [SLOTS];
  logic [7:0]       data_high [SLOTS];
  logic [4:0]       data_shift [SLOTS];
  logic [26:0]      meta_low [SLOTS];
  logic [7:0]       meta_high [SLOTS];
  logic [4:0]       meta_shift [SLOTS];
  logic [3:0][31:0] slot_words [SLOTS];

  // register the bus
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
    end
  end

  rc_clock_gate u_access_gate (
    .clk(clk),
    .enable(cfg_valid),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we <= cfg_we;
    access_addr <= cfg_addr;
    access_wdata <= cfg_wdata;
  end

  // clear every word in reset
  assign store_wdata = reset ? 32'd0 : access_wdata;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [3:0]  word_write;
    logic [3:0]  word_clk;
    logic [24:0] slot_data_low;
    logic [7:0]  slot_data_high;
    logic [4:0]  slot_data_shift;
    logic [26:0] slot_meta_low;
    logic [7:0]  slot_meta_high;
    logic [4:0]  slot_meta_shift;

    for (genvar field = 0; field < 4; field++) begin : g_field
      assign word_write[field] = reset | (access_valid & access_we & (access_addr == 6'(slot * 4 + field)));

      rc_clock_gate u_word_gate (
        .clk(clk),
        .enable(word_write[field]),
        .test_enable(scan_en),
        .gated_clk(word_clk[field])
      );
    end

    always_ff @(posedge word_clk[0]) begin
      slot_data_low <= store_wdata[31:7];
    end

    always_ff @(posedge word_clk[1]) begin
      slot_data_high <= store_wdata[7:0];
      slot_data_shift <= store_wdata[20:16];
    end

    always_ff @(posedge word_clk[2]) begin
      slot_meta_low <= store_wdata[31:5];
    end

    always_ff @(posedge word_clk[3]) begin
      slot_meta_high <= store_wdata[7:0];
      slot_meta_shift <= store_wdata[20:16];
    end

    assign data_low[slot] = slot_data_low;
    assign data_high[slot] = slot_data_high;
    assign data_shift[slot] = slot_data_shift;
    assign meta_low[slot] = slot_meta_low;
    assign meta_high[slot] = slot_meta_high;
    assign meta_shift[slot] = slot_meta_shift;

    assign slot_words[slot][0] = {slot_data_low, 7'd0};
    assign slot_words[slot][1] = {11'd0, slot_data_shift, 8'd0, slot_data_high};
    assign slot_words[slot][2] = {slot_meta_low, 5'd0};
    assign slot_words[slot][3] = {11'd0, slot_meta_shift, 8'd0, slot_meta_high};
  end

  // read back the named word
  // A write reads back the word as stored, so rdata is valid two cycles after either access.
  always_comb begin
    case (access_addr[1:0])
      2'd0: write_word = {access_wdata[31:7], 7'd0};
      2'd2: write_word = {access_wdata[31:5], 5'd0};
      default: write_word = {11'd0, access_wdata[20:16], 8'd0, access_wdata[7:0]};
    endcase
  end

  assign read_word = access_we ? write_word : slot_words[access_addr[5:2]][access_addr[1:0]];

  rc_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(reset | access_valid),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cfg_rdata <= reset ? 32'd0 : read_word;
  end

  // select slot fields for addresses
  assign lookup_base = lookup_meta ? {meta_high[lookup_ref], meta_low[lookup_ref], 5'd0} : {data_high[lookup_ref], data_low[lookup_ref], 7'd0};
  assign lookup_shift = lookup_meta ? meta_shift[lookup_ref] : data_shift[lookup_ref];

endmodule
