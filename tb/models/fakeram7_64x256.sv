// Behavioral 64x256 SRAM

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [0:63];
  bit           stuck = 1'b0;
  string        path = "";
  string        faults = "";

  // match whole hierarchy levels of a path: this instance or one above it
  function automatic bit names(string where, string levels);
    int last;
    if (levels.len() == 0) begin
      return 1'b0;
    end
    for (int start = 0; start + levels.len() <= where.len(); start++) begin
      last = start + levels.len() - 1;
      if (where.substr(start, last) == levels && (start == 0 || where[start - 1] == ".") &&
          (last == where.len() - 1 || where[last + 1] == ".")) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // drop netlist escapes and write a generate loop's g_name[i].u_name as u_namei
  function automatic string plain(string name);
    string result;
    int open;
    int close;
    result = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") begin
        result = {result, name.substr(i, i)};
      end
    end
    for (int i = 0; i + 2 < result.len(); i++) begin
      if (result.substr(i, i + 1) == "g_" && (i == 0 || result[i - 1] == ".")) begin
        open = i;
        while (open < result.len() && result[open] != "[" && result[open] != ".") begin
          open++;
        end
        close = open;
        while (close < result.len() && result[close] != "]") begin
          close++;
        end
        if (open < result.len() && result[open] == "[" && close + 1 < result.len() && result[close + 1] == "." &&
            result.substr(close + 2, close + 2 + open - i - 1).len() == open - i &&
            result.substr(close + 2, close + 2 + open - i - 1) == {"u_", result.substr(i + 2, open - 1)}) begin
          result = {result.substr(0, i - 1), "u_", result.substr(i + 2, open - 1), result.substr(open + 1, close - 1),
                    result.substr(close + 2 + open - i, result.len() - 1)};
        end
      end
    end
    return result;
  endfunction

  // start from all ones, which makes a stale tag word look valid
  initial begin
    foreach (mem[i]) begin
      mem[i] = '1;
    end
  end

  // stick read bit 0 at one when +fault=PATH[,PATH] names this instance or one above it
  initial begin
    path = plain($sformatf("%m"));
    if ($value$plusargs("fault=%s", faults)) begin
      int start;
      start = 0;
      for (int i = 0; i <= faults.len(); i++) begin
        if (i == faults.len() || faults[i] == ",") begin
          if (i > start && names(path, faults.substr(start, i - 1))) begin
            stuck = 1'b1;
          end
          start = i + 1;
        end
      end
    end
    if (stuck) begin
      $display("fault: read bit 0 of %s stuck at one", path);
    end
    if ($test$plusargs("fault_paths")) begin
      $display("fault path %s from %m", path);
    end
  end

  // a write replaces the word and leaves rd_out as it was, as does a cycle without ce_in
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in] | 256'(stuck);
      end
    end
  end

endmodule
