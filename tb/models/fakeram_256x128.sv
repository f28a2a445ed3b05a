// Behavioral 256x128 SRAM

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int DEPTH = 256;
  localparam int TOP_BIT = 7;

  logic [127:0] mem [0:DEPTH-1];
  string        path = "";
  string        faults = "";
  string        kind = "";
  bit           spent = 1'b0;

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
  // The gate-level simulation of a partition renames its flattened SRAM
  // instance \u_data0.u_ram to u_u_data0.u_ram, so a doubled u_ is dropped.
  function automatic string plain(string name);
    string result;
    int open;
    int close;
    result = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") begin
        if (!(name.substr(i, i + 3) == "u_u_" && (i == 0 || name[i - 1] == "."))) begin
          result = {result, name.substr(i, i)};
        end else begin
          i++;
        end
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

  function automatic bit known(string name);
    return name == "sa1" || name == "sa0" || name == "tf" || name == "once" || name == "af" || name == "rise_up" ||
           name == "fall_up" || name == "rise_down" || name == "fall_down";
  endfunction

  // start from all ones, which makes a stale tag word look valid
  initial begin
    foreach (mem[i]) begin
      mem[i] = '1;
    end
  end

  // the fault that +fault=[KIND:]PATH[,...] gives this instance, stuck-at-one when no kind is given
  function automatic string pick_kind(string where, string list);
    string entry;
    string entry_kind;
    string result;
    int start;
    int colon;
    result = "";
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        entry = (i > start) ? list.substr(start, i - 1) : "";
        entry_kind = "sa1";
        colon = -1;
        for (int c = 0; c < entry.len(); c++) begin
          if (entry[c] == ":") begin
            colon = c;
          end
        end
        if (colon >= 0) begin
          entry_kind = entry.substr(0, colon - 1);
          entry = entry.substr(colon + 1, entry.len() - 1);
        end
        if (names(where, entry)) begin
          if (!known(entry_kind)) begin
            $error("fault: unknown kind %s for %s", entry_kind, where);
          end
          if (result.len() > 0) begin
            $error("fault: %s is named twice", where);
          end
          result = entry_kind;
        end
        start = i + 1;
      end
    end
    return result;
  endfunction

  initial begin
    path = plain($sformatf("%m"));
    if ($value$plusargs("fault=%s", faults)) begin
      kind = pick_kind(path, faults);
    end
    if (kind.len() > 0) begin
      $display("fault: %s on %s", kind, path);
    end
    if ($test$plusargs("fault_paths")) begin
      $display("fault path %s from %m", path);
    end
  end

  // store a word with the write faults of this instance
  task automatic store(logic [7:0] address, logic [127:0] data);
    logic [127:0] word;
    logic [7:0] low;
    word = data;
    low = address & ~(8'(1) << TOP_BIT);

    // lose a rising write of bit 0 (once: the first solid zero-to-one write only)
    if (kind == "tf" && !mem[address][0] && data[0]) begin
      word[0] = 1'b0;
    end
    if (kind == "once" && !spent && mem[address] == '0 && data == '1) begin
      word[0] = 1'b0;
      spent = 1'b1;
    end
    mem[address] <= word;

    // a write with the top address bit set also lands on the word below it
    if (kind == "af" && address[TOP_BIT]) begin
      mem[low] <= word;
    end

    // a change of bit 0 in word 1 copies into word 2 (up) or word 0 (down)
    if (address == 8'd1 && mem[address][0] != data[0]) begin
      if ((kind == "rise_up" && data[0]) || (kind == "fall_up" && !data[0])) begin
        mem[2][0] <= data[0];
      end
      if ((kind == "rise_down" && data[0]) || (kind == "fall_down" && !data[0])) begin
        mem[0][0] <= data[0];
      end
    end
  endtask

  // read a word with the stuck bits of this instance
  function automatic logic [127:0] fetch(logic [7:0] address);
    logic [127:0] word;
    word = mem[address];
    if (kind == "sa1") begin
      word[0] = 1'b1;
    end
    if (kind == "sa0") begin
      word[0] = 1'b0;
    end
    return word;
  endfunction

  // a write replaces the word and leaves rd_out as it was, as does a cycle without ce_in
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        store(addr_in, wd_in);
      end else begin
        rd_out <= fetch(addr_in);
      end
    end
  end

endmodule
