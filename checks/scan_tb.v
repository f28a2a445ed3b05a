// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  parameter CHAINS = 28;
  parameter CYCLES = 400;

  reg              clk = 1'b0;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] pattern [0:CYCLES-1];
  reg [1023:0]     pattern_file;
  reg [1023:0]     out_file;
  integer          log;
  integer          cycle;

  // Shift at 100 MHz with both resets held low, which test_mode must hold
  // off. Every other input floats, so no chain may depend on one.
  always #5 clk = ~clk;

`ifdef SCAN_TOP
  elvas_rc dut (
    .clk(clk),
    .reg_clk(clk),
    .rst_n(1'b0),
    .reg_rst_n(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  `SCAN_DUT dut (
    .clk(clk),
    .rst_n(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("out=%s", out_file)) begin
      $display("scan: +pattern= and +out= are needed");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    log = $fopen(out_file, "w");
    scan_in = pattern[0];
    $display("scan: shifting %0d cycles through %0d chains", CYCLES, CHAINS);

    // record after each rising edge, then drive the next bit
    for (cycle = 1; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      $fdisplay(log, "%b", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 100 == 0) begin
        $display("scan: %0d cycles at %0t", cycle, $time);
      end
    end
    @(negedge clk);
    $fdisplay(log, "%b", scan_out);
    $fclose(log);
    $display("scan: done");
    $finish;
  end

endmodule
