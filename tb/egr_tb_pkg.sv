package egr_tb_pkg;

  localparam int LOOKUP_LAST_BIT = 41;

  // register map
  localparam logic [31:0] REG_ID = 32'h000;
  localparam logic [31:0] REG_STATUS = 32'h004;
  localparam logic [31:0] REG_ERR_STATUS = 32'h040;
  localparam logic [31:0] REG_LOOKUP_COUNT = 32'h044;
  localparam logic [31:0] REG_FETCH_COUNT = 32'h048;
  localparam logic [31:0] REG_SHARE_COUNT = 32'h04C;
  localparam logic [31:0] REG_BAG_COUNT = 32'h050;
  localparam logic [31:0] REG_ERR_LOOKUP_COUNT = 32'h054;
  localparam logic [31:0] REG_ERR_TAG_COUNT = 32'h058;
  localparam logic [31:0] REG_DESC_BASE = 32'h100;
  localparam logic [31:0] ID_VALUE = 32'h4547_5231;

  // error status bits
  localparam int ERR_RESERVED = 0;
  localparam int ERR_TABLE = 1;
  localparam int ERR_RANGE = 2;
  localparam int ERR_TAG = 3;
  localparam int ERR_FRAMING = 4;

  typedef struct packed {
    logic valid;
    logic [4:0] hash_shift;
    logic [4:0] log2_rows;
    logic [35:0] base;
  } descriptor_t;

  function automatic logic [63:0] lookup_word(input int table_id, input logic [31:0] index, input int bag,
                                              input bit last, input logic [21:0] reserved = '0);
    logic [63:0] word;
    word = '0;
    word[31:0] = index;
    word[36:32] = table_id[4:0];
    word[40:37] = bag[3:0];
    word[41] = last;
    word[63:42] = reserved;
    return word;
  endfunction

  function automatic logic [5:0] shard_of(input logic [31:0] index, input logic [4:0] hash_shift);
    logic [31:0] x;
    x = index >> hash_shift;
    return x[5:0] ^ x[11:6] ^ x[17:12] ^ x[23:18] ^ x[29:24] ^ {4'b0, x[31:30]};
  endfunction

  function automatic logic [47:0] request_address(input descriptor_t desc, input logic [31:0] index);
    logic [41:0] row;
    row = {6'b0, desc.base} + {10'b0, index};
    return {shard_of(index, desc.hash_shift), row};
  endfunction

  // 0 for a good lookup, else the error bit it raises
  function automatic int lookup_error(input logic [63:0] word, input descriptor_t desc);
    logic [32:0] rows;
    if (word[63:42] != '0) return ERR_RESERVED + 1;
    if (!desc.valid) return ERR_TABLE + 1;
    rows = 33'd1 << desc.log2_rows;
    if ({1'b0, word[31:0]} >= rows) return ERR_RANGE + 1;
    return 0;
  endfunction

  // arithmetic of the reduction, bit exact

  function automatic logic [31:0] bf16_to_fp32(input logic [15:0] value);
    if (value[14:7] == 8'd0) return {value[15], 31'd0};
    return {value, 16'h0000};
  endfunction

  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    logic sign_a;
    logic sign_b;
    logic [7:0] exp_a;
    logic [7:0] exp_b;
    logic [22:0] frac_a;
    logic [22:0] frac_b;
    logic [31:0] swap;
    logic [279:0] larger;
    logic [279:0] smaller;
    logic [279:0] sum;
    logic [279:0] rest;
    logic [279:0] half;
    logic [24:0] kept;
    int shift;
    int msb;
    int exponent;

    exp_a = a[30:23];
    exp_b = b[30:23];
    frac_a = a[22:0];
    frac_b = b[22:0];

    // specials
    if ((exp_a == 8'hFF && frac_a != 0) || (exp_b == 8'hFF && frac_b != 0)) return 32'h7FC0_0000;
    if (exp_a == 8'hFF && exp_b == 8'hFF) return (a[31] == b[31]) ? a : 32'h7FC0_0000;
    if (exp_a == 8'hFF) return a;
    if (exp_b == 8'hFF) return b;

    // subnormal inputs read as signed zero
    if (exp_a == 0 && exp_b == 0) return (a[31] && b[31]) ? 32'h8000_0000 : 32'h0000_0000;
    if (exp_a == 0) return b;
    if (exp_b == 0) return a;

    // larger magnitude first
    if (a[30:0] < b[30:0]) begin
      swap = a;
      a = b;
      b = swap;
    end
    sign_a = a[31];
    sign_b = b[31];
    exp_a = a[30:23];
    exp_b = b[30:23];

    // exact sum in units of the smaller operand's last place
    larger = {256'b0, 1'b1, a[22:0]};
    larger = larger << (exp_a - exp_b);
    smaller = {256'b0, 1'b1, b[22:0]};
    sum = (sign_a == sign_b) ? larger + smaller : larger - smaller;
    if (sum == 0) return 32'h0000_0000;

    msb = 0;
    for (int i = 279; i >= 0; i--) begin
      if (sum[i]) begin
        msb = i;
        break;
      end
    end
    exponent = int'(exp_b) + msb - 23;

    // round to 24 bits, nearest even
    if (msb > 23) begin
      shift = msb - 23;
      kept = 25'(sum >> shift);
      rest = sum & ((280'd1 << shift) - 280'd1);
      half = 280'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0])) kept = kept + 25'd1;
      if (kept[24]) begin
        kept = kept >> 1;
        exponent = exponent + 1;
      end
    end else begin
      kept = 25'(sum << (23 - msb));
    end

    if (exponent >= 255) return {sign_a, 8'hFF, 23'd0};
    if (exponent <= 0) return {sign_a, 31'd0};
    return {sign_a, exponent[7:0], kept[22:0]};
  endfunction

  function automatic logic [15:0] fp32_to_bf16(input logic [31:0] value);
    logic [31:0] rounded;
    if (value[30:23] == 8'hFF && value[22:0] != 0) return 16'h7FC0;
    rounded = value + 32'h0000_7FFF + {31'd0, value[16]};
    return rounded[31:16];
  endfunction

  // splitmix64 step, used for data and stimulus
  function automatic logic [63:0] mix64(input logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

endpackage
