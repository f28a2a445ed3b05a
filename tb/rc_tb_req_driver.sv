// Footprint request driver

module rc_tb_req_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [63:0] req_data
);

  logic [63:0] queue [$];
  int unsigned gap_percent = 0;
  longint      accepted = 0;
  longint      voided = 0;
  bit          taken = 1'b0;

  initial begin
    req_valid = 1'b0;
    req_data = '0;
  end

  // note each transfer
  always @(posedge clk) begin
    if (rst_n && req_valid && req_ready) begin
      taken = 1'b1;
      accepted++;
    end
  end

  // present the next request, held until it is taken
  // A request not transferred when rst_n falls is void, so it is dropped and
  // nothing is presented while rst_n is low.
  always @(negedge clk) begin
    if (taken) begin
      void'(queue.pop_front());
      req_valid = 1'b0;
      req_data = '0;
      taken = 1'b0;
    end
    if (!rst_n) begin
      if (req_valid) begin
        void'(queue.pop_front());
        voided++;
      end
      req_valid = 1'b0;
      req_data = '0;
    end else if (!req_valid && queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
      req_valid = 1'b1;
      req_data = queue[0];
    end
  end

  function automatic void push(logic [63:0] data);
    queue.push_back(data);
  endfunction

  // requests not yet transferred, the presented one included
  function automatic int unsigned waiting();
    return queue.size();
  endfunction

  // keep only the presented request
  function automatic void flush();
    while (queue.size() > (req_valid ? 1 : 0)) begin
      void'(queue.pop_back());
    end
  endfunction

endmodule
