// Registers and commands

module rc_reg_core
  import rc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // held access from the register port
  input  logic                  access_req,
  input  logic                  access_we,
  input  logic [13:0]           access_addr,
  input  logic [31:0]           access_wdata,
  output logic                  access_ack,
  output logic [31:0]           access_rdata,

  // frame table in the front end
  output logic                  cfg_valid,
  output logic                  cfg_we,
  output logic [5:0]            cfg_addr,
  output logic [31:0]           cfg_wdata,
  input  logic [31:0]           cfg_rdata,

  // partition control, banks 0 to 3 then the front end
  output logic                  cfg_inval,
  output logic                  cfg_inval_all,
  output logic [REF_BITS-1:0]   cfg_inval_ref,
  input  logic [BANKS:0]        cfg_busy,
  input  logic [BANKS:0]        cfg_idle,

  // traffic
  output logic                  req_open,
  output logic                  read_open_next,
  input  logic                  req_accepted,
  input  logic [1:0]            footprints_done,
  input  logic                  read_err,
  input  logic                  meta_err,

  // BIST
  output logic                  bist_request,
  output logic                  bist_start,
  input  logic                  bist_finished,
  input  logic                  bist_running,
  input  logic                  bist_done,
  input  logic [SRAM_COUNT-1:0] bist_result,
  output logic                  bist_failed
);

  localparam logic [31:0] ID_VALUE = 32'h5243_0001;

  // word addresses (byte address bits 15:2)
  localparam logic [13:0] ID_WORD = 14'h0000;
  localparam logic [13:0] CONTROL_WORD = 14'h0001;
  localparam logic [13:0] STATUS_WORD = 14'h0002;
  localparam logic [13:0] FAIL_LO_WORD = 14'h0004;
  localparam logic [13:0] FAIL_HI_WORD = 14'h0005;
  localparam logic [7:0]  TABLE_PAGE = 8'h01;

  // A partition's busy and idle flags reach the registers here two or more
  // edges after the event, and a partition starts its walk up to four edges
  // after the top leaves reset or pulses cfg_inval. Twelve cycles cover both.
  localparam int SETTLE_CYCLES = 12;

  // cfg_rdata is valid from the second cycle after cfg_valid
  localparam int TABLE_WAIT = 2;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_TABLE,
    ACCESS_DONE
  } access_t;

  typedef enum logic [2:0] {
    INIT,
    READY,
    DRAIN,
    BIST,
    INVAL,
    INVAL_WAIT
  } command_t;

  access_t       access_state;
  command_t      state;
  command_t      state_next;
  logic          req_sync;
  logic          awake;
  logic          table_hit;
  logic          begin_access;
  logic          table_capture;
  logic          rdata_load;
  logic [1:0]    table_wait;
  logic          control_write;
  logic          clear_errors;
  logic          new_command;
  logic [31:0]   local_rdata;
  logic [31:0]   status;
  logic [BANKS:0] busy_seen;
  logic [BANKS:0] idle_seen;
  logic          any_busy;
  logic          all_idle;
  logic          quiet;
  logic [3:0]    settle;
  logic          settled;
  logic          counting;
  logic [7:0]    outstanding;
  logic          nothing_outstanding;
  logic          cmd_bist;
  logic          axi_err;
  logic          meta_err_seen;
  logic          table_clk;
  logic          rdata_clk;

  // synchronize the port's request
  rc_sync u_req_sync (
    .clk(clk),
    .d(access_req),
    .q(req_sync)
  );

  // decode the access
  assign table_hit = access_addr[13:6] == TABLE_PAGE;
  assign begin_access = (access_state == ACCESS_IDLE) & req_sync & awake;
  assign table_capture = (access_state == ACCESS_TABLE) & (table_wait == 2'(TABLE_WAIT));
  assign rdata_load = (begin_access & ~table_hit) | table_capture;
  assign control_write = begin_access & access_we & (access_addr == CONTROL_WORD);
  assign clear_errors = control_write & access_wdata[8];
  assign new_command = control_write & (|access_wdata[2:0]) & (state == READY);
  assign bist_request = new_command & access_wdata[0];

  // run the access handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_ack <= 1'b0;
      cfg_valid <= 1'b0;
      table_wait <= '0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          table_wait <= '0;
          if (begin_access) begin
            if (table_hit) begin
              access_state <= ACCESS_TABLE;
              cfg_valid <= 1'b1;
            end else begin
              access_state <= ACCESS_DONE;
              access_ack <= 1'b1;
            end
          end
        end
        ACCESS_TABLE: begin
          cfg_valid <= 1'b0;
          table_wait <= table_wait + 2'd1;
          if (table_capture) begin
            access_state <= ACCESS_DONE;
            access_ack <= 1'b1;
          end
        end
        default: begin
          if (!req_sync) begin
            access_state <= ACCESS_IDLE;
            access_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // pass frame table accesses to the front end
  rc_clock_gate u_table_gate (
    .clk(clk),
    .enable(begin_access & table_hit),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    cfg_we <= access_we;
    cfg_addr <= access_addr[5:0];
    cfg_wdata <= access_wdata;
  end

  // read the local registers
  assign status = {
    25'd0,
    meta_err_seen,
    axi_err,
    bist_failed,
    bist_done,
    bist_running,
    state != READY,
    nothing_outstanding & all_idle
  };

  always_comb begin
    case (access_addr)
      ID_WORD: local_rdata = ID_VALUE;
      STATUS_WORD: local_rdata = status;
      FAIL_LO_WORD: local_rdata = bist_result[31:0];
      FAIL_HI_WORD: local_rdata = {{(64 - SRAM_COUNT){1'b0}}, bist_result[SRAM_COUNT-1:32]};
      default: local_rdata = '0;
    endcase
  end

  // hold the read data for the port
  rc_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(rdata_load),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (table_capture) begin
      access_rdata <= cfg_rdata;
    end else begin
      access_rdata <= local_rdata;
    end
  end

  // register the partitions' flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_seen <= '1;
      idle_seen <= '0;
    end else begin
      busy_seen <= cfg_busy;
      idle_seen <= cfg_idle;
    end
  end

  assign any_busy = |busy_seen;
  assign all_idle = &idle_seen;

  // count footprints between acceptance and their last sector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 8'(req_accepted) - 8'(footprints_done);
    end
  end

  assign nothing_outstanding = outstanding == 8'd0;
  assign quiet = nothing_outstanding & all_idle & ~any_busy;

  // step the command sequence
  always_comb begin
    state_next = state;
    case (state)
      INIT: begin
        if (settled & ~any_busy) begin
          state_next = READY;
        end
      end
      READY: begin
        if (new_command) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (settled & cmd_bist) begin
          state_next = BIST;
        end else if (settled) begin
          state_next = INVAL;
        end
      end
      BIST: begin
        if (bist_finished) begin
          state_next = INVAL;
        end
      end
      INVAL: begin
        state_next = INVAL_WAIT;
      end
      default: begin
        if (settled & ~any_busy) begin
          state_next = READY;
        end
      end
    endcase
  end

  // open the AXI read channel once out of INIT
  assign read_open_next = state_next != INIT;

  // The drain counts only cycles in which everything is quiet, so a flag
  // still in flight restarts it. The other waits count from their start.
  assign counting = (state == DRAIN) ? quiet : 1'b1;
  assign settled = settle == 4'(SETTLE_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      settle <= '0;
      awake <= 1'b0;
      req_open <= 1'b0;
      cfg_inval <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      state <= state_next;
      if ((state_next != state) | ~counting) begin
        settle <= '0;
      end else if (!settled) begin
        settle <= settle + 4'd1;
      end
      if ((state == INIT) & settled) begin
        awake <= 1'b1;
      end
      req_open <= state_next == READY;
      cfg_inval <= state_next == INVAL;
      bist_start <= (state == DRAIN) & (state_next == BIST);
    end
  end

  // latch the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_bist <= 1'b0;
      cfg_inval_all <= 1'b0;
      cfg_inval_ref <= '0;
    end else if (new_command) begin
      cmd_bist <= access_wdata[0];
      cfg_inval_all <= access_wdata[0] | access_wdata[1];
      cfg_inval_ref <= access_wdata[7:4];
    end
  end

  // keep the sticky flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_err <= 1'b0;
      meta_err_seen <= 1'b0;
      bist_failed <= 1'b0;
    end else begin
      axi_err <= read_err | (axi_err & ~clear_errors);
      meta_err_seen <= meta_err | (meta_err_seen & ~clear_errors);
      bist_failed <= |bist_result;
    end
  end

endmodule
