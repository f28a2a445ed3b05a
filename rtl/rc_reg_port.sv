// Register port, reg_clk side

module rc_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // four-phase port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // held access towards the core
  output logic        access_req,
  output logic        access_we,
  output logic [13:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    WAIT_ACK,
    ACKED
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   start;
  logic   finish;
  logic   hold_clk;
  logic   rdata_clk;

  // synchronize the core's acknowledge
  rc_sync u_ack_sync (
    .clk(reg_clk),
    .d(access_ack),
    .q(ack_sync)
  );

  assign start = (state == IDLE) & reg_req;
  assign finish = (state == WAIT_ACK) & ack_sync;

  // Wait for the core to drop its acknowledge after every access and after
  // reset, because a reset here can leave the core side mid-access.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      access_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (reg_req) begin
            state <= WAIT_ACK;
            access_req <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            state <= ACKED;
            reg_ack <= 1'b1;
          end
        end
        default: begin
          if (!reg_req) begin
            state <= SETTLE;
            access_req <= 1'b0;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // hold the access while the core handles it
  rc_clock_gate u_hold_gate (
    .clk(reg_clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    access_we <= reg_we;
    access_addr <= reg_addr[15:2];
    access_wdata <= reg_wdata;
  end

  // take the read data once the core has acknowledged
  rc_clock_gate u_rdata_gate (
    .clk(reg_clk),
    .enable(finish),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= access_rdata;
  end

endmodule
