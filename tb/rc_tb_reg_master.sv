// Register port master

module rc_tb_reg_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  int unsigned timeout_cycles = 2000;
  bit          busy = 1'b0;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // the requester sits in the register domain, so its request drops with the reset
  always @(negedge reg_rst_n) begin
    reg_req = 1'b0;
  end

  // one four-phase access; done is clear when a reset cut it short before the acknowledge
  task automatic access(input bit we, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    int unsigned waited;
    done = 1'b0;
    rdata = '0;
    busy = 1'b1;

    // start on a falling edge out of reset
    @(negedge reg_clk);
    while (!reg_rst_n) begin
      @(negedge reg_clk);
    end
    reg_we = we;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;

    // wait for the acknowledge
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        busy = 1'b0;
        return;
      end
      if (reg_ack) begin
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        $display("BENCH FAIL register access to 0x%04h got no acknowledge in %0d cycles", address, waited);
        $finish;
      end
    end
    rdata = reg_rdata;
    done = 1'b1;

    // drop the request and wait for the acknowledge to fall
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n || !reg_ack) begin
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        $display("BENCH FAIL register acknowledge for 0x%04h stayed high %0d cycles after the request fell", address, waited);
        $finish;
      end
    end
    busy = 1'b0;
  endtask

endmodule
