// March C- controller

module rc_bist_ctrl
  import rc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // run control
  input  logic                  request,
  input  logic                  start,
  output logic                  running,
  output logic                  finished,
  output logic                  done,

  // broadcast to the collars
  output logic                  bist_mode,
  output logic                  bist_ce,
  output logic                  bist_we,
  output logic [7:0]            bist_addr,
  output logic                  bist_wdata,
  output logic                  bist_expect,
  output logic                  bist_clear,

  // fail bits by instance number
  input  logic [SRAM_COUNT-1:0] fail_in,
  output logic [SRAM_COUNT-1:0] fail
);

  // The last read reaches the fail capture about seven cycles after it
  // leaves here (broadcast copy, partition register, read, compare,
  // partition output, capture), so the tail leaves five cycles of margin.
  localparam int TAIL_CYCLES = 12;
  localparam int LAST_ELEMENT = 5;

  typedef enum logic [1:0] {
    IDLE,
    SELECT,
    MARCH,
    TAIL
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [7:0] step;
  logic       second;
  logic [3:0] tail;
  logic       paired;
  logic       descending;
  logic       address_end;
  logic       element_end;
  logic       capture;
  logic       fail_clk;

  // elements 1 to 4 read then write each address
  assign paired = (element != 3'd0) & (element != 3'(LAST_ELEMENT));
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign address_end = paired ? second : 1'b1;
  assign element_end = address_end & (step == 8'hFF);

  // step through the six elements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      step <= '0;
      second <= 1'b0;
      tail <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SELECT;
          end
          element <= '0;
          step <= '0;
          second <= 1'b0;
          tail <= '0;
        end
        SELECT: begin
          state <= MARCH;
        end
        MARCH: begin
          if (paired) begin
            second <= ~second;
          end
          if (address_end) begin
            step <= step + 8'd1;
          end
          if (element_end) begin
            element <= element + 3'd1;
            if (element == 3'(LAST_ELEMENT)) begin
              state <= TAIL;
            end
          end
        end
        default: begin
          tail <= tail + 4'd1;
          if (tail == 4'(TAIL_CYCLES - 1)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // register the broadcast
  // The collar select is set a cycle before the first operation and cleared
  // a cycle after the last, so that no SRAM samples an enable in the cycle
  // after the select changes and the select has two cycles to reach the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_wdata <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear <= 1'b1;
    end else begin
      bist_mode <= (state == SELECT) | (state == MARCH) | ((state == TAIL) & (tail == '0));
      bist_ce <= state == MARCH;
      bist_we <= (element == 3'd0) | (paired & second);
      bist_addr <= descending ? ~step : step;
      bist_wdata <= (element == 3'd1) | (element == 3'd3);
      bist_expect <= (element == 3'd2) | (element == 3'd4);
      bist_clear <= state == IDLE;
    end
  end

  // report the run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
      done <= 1'b0;
    end else begin
      finished <= (state == TAIL) & (tail == 4'(TAIL_CYCLES - 1));
      if (request) begin
        done <= 1'b0;
      end else if (finished) begin
        done <= 1'b1;
      end
    end
  end

  assign running = state != IDLE;

  // capture the fail bits while a run is in progress
  assign capture = state != IDLE;

  rc_clock_gate u_gate (
    .clk(clk),
    .enable(capture | request | !rst_n),
    .test_enable(scan_en),
    .gated_clk(fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (!rst_n | request) begin
      fail <= '0;
    end else begin
      fail <= fail_in;
    end
  end

endmodule
