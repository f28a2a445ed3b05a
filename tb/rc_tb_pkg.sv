// Elvas-RC testbench shared definitions

package rc_tb_pkg;

  // frame table entry of one reference slot
  typedef struct packed {
    logic [39:0] data_base;
    logic [4:0]  data_shift;
    logic [39:0] meta_base;
    logic [4:0]  meta_shift;
  } frame_t;

  // footprint request fields
  typedef struct packed {
    logic [3:0]  ref_slot;
    logic [12:0] bx;
    logic [12:0] by;
    logic [3:0]  w1;
    logic [3:0]  h1;
    logic [7:0]  tag;
  } request_t;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_BIST_FAIL_LO = 16'h0010;
  localparam logic [15:0] REG_BIST_FAIL_HI = 16'h0014;
  localparam logic [15:0] REG_FRAME = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h5243_0001;

  // CONTROL bits
  localparam logic [31:0] CTRL_BIST_START = 32'h0000_0001;
  localparam logic [31:0] CTRL_INVAL_ALL = 32'h0000_0002;
  localparam logic [31:0] CTRL_INVAL_REF = 32'h0000_0004;
  localparam logic [31:0] CTRL_CLEAR_ERR = 32'h0000_0100;

  // STATUS bits
  localparam int ST_IDLE = 0;
  localparam int ST_BUSY = 1;
  localparam int ST_BIST_RUN = 2;
  localparam int ST_BIST_DONE = 3;
  localparam int ST_BIST_FAIL = 4;
  localparam int ST_AXI_ERR = 5;
  localparam int ST_META_ERR = 6;

  // stored bits of the four words of a slot
  localparam logic [31:0] FRAME_MASK [4] = '{32'hFFFF_FF80, 32'h001F_00FF, 32'hFFFF_FFE0, 32'h001F_00FF};

  // an error beat carries the sector's contents with this pattern flipped
  localparam logic [255:0] ERROR_FLIP = {8{32'h5A3C_96E1}};

  // memory contents, chosen per run
  logic [63:0] content_seed = 64'h0;
  int unsigned code_weight [5] = '{25, 25, 25, 25, 0};

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // one data sector is a hash of its byte address
  function automatic logic [255:0] sector_data(logic [39:0] address);
    logic [255:0] data;
    for (int i = 0; i < 4; i++) begin
      data[64*i +: 64] = mix64({content_seed[23:0], address} ^ (64'(i) << 62));
    end
    return data;
  endfunction

  // a metadata entry is a hash of its line address and entry index
  function automatic logic [3:0] meta_code(logic [39:0] line_address, int entry);
    logic [63:0] hash;
    int unsigned pick;
    int unsigned total;
    logic [3:0] bad;
    hash = mix64({content_seed[23:0], line_address} ^ (64'(entry) << 48) ^ 64'h0123_4567_0000_0000);
    total = code_weight[0] + code_weight[1] + code_weight[2] + code_weight[3] + code_weight[4];
    pick = 32'(hash[31:0] % 64'(total));
    for (int c = 0; c < 4; c++) begin
      if (pick < code_weight[c]) begin
        return 4'(c + 1);
      end
      pick -= code_weight[c];
    end
    bad = 4'(hash[47:40] % 12);
    return (bad == 4'd0) ? 4'd0 : bad + 4'd4;
  endfunction

  function automatic logic [255:0] meta_line(logic [39:0] line_address);
    logic [255:0] line;
    for (int e = 0; e < 64; e++) begin
      line[4*e +: 4] = meta_code(line_address, e);
    end
    return line;
  endfunction

  // addresses as the frame table gives them
  function automatic logic [39:0] data_address(frame_t frame, logic [12:0] x, logic [12:0] y, logic [1:0] sector);
    return {frame.data_base[39:7], 7'd0} + (40'(y) << frame.data_shift) + (40'(x) << 7) + (40'(sector) << 5);
  endfunction

  function automatic logic [39:0] meta_address(frame_t frame, logic [12:0] x, logic [12:0] y);
    return {frame.meta_base[39:5], 5'd0} + (40'(y[12:3]) << frame.meta_shift) + (40'(x[12:3]) << 5);
  endfunction

  function automatic int meta_entry(logic [12:0] x, logic [12:0] y);
    return int'({y[2:0], x[2:0]});
  endfunction

  function automatic logic [63:0] pack_request(request_t request);
    return {18'd0, request.tag, request.h1, request.w1, request.by, request.bx, request.ref_slot};
  endfunction

  function automatic request_t unpack_request(logic [63:0] data);
    request_t request;
    request.ref_slot = data[3:0];
    request.bx = data[16:4];
    request.by = data[29:17];
    request.w1 = data[33:30];
    request.h1 = data[37:34];
    request.tag = data[45:38];
    return request;
  endfunction

endpackage
