// Fill request queue of one bank

module rc_front_fill_queue
  import rc_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // fill requests from the bank
  input  logic                fr_valid,
  input  logic [SET_BITS-1:0] fr_set,
  input  logic [1:0]          fr_way,
  input  logic [TAG_BITS-1:0] fr_tag,
  input  logic [2:0]          fr_count,
  output logic                fr_credit,

  // oldest request
  output logic                head_valid,
  input  logic                head_take,
  output logic [SET_BITS-1:0] head_set,
  output logic [1:0]          head_way,
  output logic [TAG_BITS-1:0] head_tag,
  output logic [2:0]          head_count
);

  localparam int DEPTH = FR_CREDITS;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS = SET_BITS + 2 + TAG_BITS + 3;

  logic [INDEX_BITS:0]   write_ptr;
  logic [INDEX_BITS:0]   read_ptr;
  logic [ENTRY_BITS-1:0] entries [DEPTH];
  logic [ENTRY_BITS-1:0] head;

  // store requests from the port
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    rc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(fr_valid & (write_ptr[INDEX_BITS-1:0] == INDEX_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {fr_set, fr_way, fr_tag, fr_count};
    end

    assign entries[i] = entry;
  end

  // return a credit per request taken
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fr_credit <= 1'b0;
    end else begin
      if (fr_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (head_take) begin
        read_ptr <= read_ptr + 1'b1;
      end
      fr_credit <= head_take;
    end
  end

  assign head_valid = write_ptr != read_ptr;
  assign head = entries[read_ptr[INDEX_BITS-1:0]];
  assign {head_set, head_way, head_tag, head_count} = head;

endmodule
