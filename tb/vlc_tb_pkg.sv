// Helpers for the cluster testbench: random source, op encoding, data and mask patterns
package vlc_tb_pkg;

  import vlc_pkg::*;

  // APB register map
  parameter logic [11:0] A_ID = 12'h000;
  parameter logic [11:0] A_CTRL = 12'h004;
  parameter logic [11:0] A_STATUS = 12'h008;
  parameter logic [11:0] A_SYNC = 12'h00C;
  parameter logic [11:0] A_PERF_OPS = 12'h010;
  parameter logic [11:0] A_PERF_ELEMS = 12'h014;
  parameter logic [11:0] A_PERF_BUSY = 12'h018;
  parameter logic [31:0] ID_VALUE = 32'h564C4301;

  // Load data styles
  typedef enum int {
    DATA_MIXED,
    DATA_FLOAT,
    DATA_INT
  } data_style_t;

  // xorshift64*, so that a seed gives the same stream in every simulator
  class tb_random;
    local longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 64'h1;
    endfunction

    function logic [31:0] word();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return word() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(32'(high - low + 1)));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] wide();
      return {word(), word(), word(), word()};
    endfunction
  endclass

  function automatic logic [95:0] build_op(logic [5:0] code, logic [4:0] vd, logic [4:0] vs1, logic [4:0] vs2,
                                           logic sel, logic masked, logic [2:0] mreg, logic [31:0] scalar,
                                           logic [7:0] id);
    logic [95:0] op;

    op = '0;
    op[F_CODE_LO +: 6] = code;
    op[F_VD_LO +: 5] = vd;
    op[F_VS1_LO +: 5] = vs1;
    op[F_VS2_LO +: 5] = vs2;
    op[F_SEL] = sel;
    op[F_MASKED] = masked;
    op[F_MREG_LO +: 3] = mreg;
    op[F_SCALAR_LO +: 32] = scalar;
    op[F_ID_LO +: 8] = id;
    return op;
  endfunction

  function automatic logic [5:0] op_code(logic [95:0] op);
    return op[F_CODE_LO +: 6];
  endfunction

  function automatic string code_name(logic [5:0] code);
    case (code)
      OP_ADD: return "ADD";
      OP_SUB: return "SUB";
      OP_AND: return "AND";
      OP_OR: return "OR";
      OP_XOR: return "XOR";
      OP_FMA: return "FMA";
      OP_FMAS: return "FMAS";
      OP_CMPEQ: return "CMPEQ";
      OP_CMPLT: return "CMPLT";
      OP_CMPLTU: return "CMPLTU";
      OP_LOAD: return "LOAD";
      OP_STORE: return "STORE";
      OP_MSETW: return "MSETW";
      OP_MAND: return "MAND";
      OP_MOR: return "MOR";
      OP_MXOR: return "MXOR";
      OP_MANDN: return "MANDN";
      default: return $sformatf("code%02h", code);
    endcase
  endfunction

  function automatic bit sat_sensitive(logic [5:0] code);
    return code == OP_ADD || code == OP_SUB;
  endfunction

  // FP32 near one, both signs
  function automatic logic [31:0] float_near_one(tb_random rng);
    logic [31:0] bits;

    bits = rng.word();
    return {bits[31], 8'(rng.range(122, 131)), bits[22:0]};
  endfunction

  // Any normal exponent, and often a short fraction so that products can be exact
  function automatic logic [31:0] float_any(tb_random rng);
    logic [31:0] bits;

    bits = rng.word();
    if (rng.chance(40))
      bits[22:0] = {bits[22:19], 19'h0};
    return {bits[31], 8'(rng.range(1, 254)), bits[22:0]};
  endfunction

  function automatic logic [31:0] special_value(tb_random rng);
    logic [31:0] bits;

    bits = rng.word();
    case (rng.below(16))
      0: return 32'h00000000;
      1: return 32'h80000000;
      2: return 32'h7F800000;
      3: return 32'hFF800000;
      4: return 32'h7FC00000;
      5: return 32'h7FA00001;
      6: return {bits[31], 8'h00, bits[22:0]};
      7: return 32'h7F7FFFFF;
      8: return 32'h00800000;
      9: return 32'h7FFFFFFF;
      10: return 32'h3F800000;
      11: return 32'hBF800000;
      12: return {bits[31], 8'(rng.range(250, 254)), bits[22:0]};
      13: return {bits[31], 8'(rng.range(1, 4)), bits[22:0]};
      14: return 32'hFFFFFFFF;
      default: return 32'h00000001;
    endcase
  endfunction

  function automatic logic [31:0] element_value(tb_random rng, data_style_t style);
    case (style)
      DATA_FLOAT: return float_near_one(rng);
      DATA_INT: begin
        case (rng.below(4))
          0: return 32'(rng.range(-8, 8));
          1: return 32'h7FFFFFF0 + 32'(rng.below(32));
          2: return 32'h80000000 + 32'(rng.below(32));
          default: return rng.word();
        endcase
      end
      default: begin
        case (rng.below(10))
          0, 1, 2: return float_near_one(rng);
          3: return float_any(rng);
          4, 5: return 32'(rng.range(-8, 8));
          6: return special_value(rng);
          default: return rng.word();
        endcase
      end
    endcase
  endfunction

  function automatic logic [127:0] group_value(tb_random rng, data_style_t style);
    logic [127:0] data;

    for (int p = 0; p < ELEMENTS; p++)
      data[32*p +: 32] = element_value(rng, style);
    return data;
  endfunction

  // Mask words, one bit an element, a nibble a group
  function automatic logic [3:0] sparse_nibble(tb_random rng);
    logic [3:0] nibble;

    nibble = 4'(1) << rng.below(4);
    if (rng.chance(50))
      nibble |= 4'(1) << rng.below(4);
    return nibble;
  endfunction

  function automatic logic [3:0] dense_nibble(tb_random rng);
    return rng.chance(50) ? 4'hF : ~(4'(1) << rng.below(4));
  endfunction

  function automatic logic [31:0] sparse_word(tb_random rng);
    logic [31:0] value;

    for (int g = 0; g < GROUPS; g++)
      value[4*g +: 4] = sparse_nibble(rng);
    return value;
  endfunction

  function automatic logic [31:0] dense_word(tb_random rng);
    logic [31:0] value;

    for (int g = 0; g < GROUPS; g++)
      value[4*g +: 4] = dense_nibble(rng);
    return value;
  endfunction

  // Roughly a third of the groups empty, the rest sparse
  function automatic logic [31:0] gappy_word(tb_random rng);
    logic [31:0] value;

    for (int g = 0; g < GROUPS; g++)
      value[4*g +: 4] = rng.chance(35) ? 4'h0 : sparse_nibble(rng);
    return value;
  endfunction

  function automatic logic [31:0] mixed_word(tb_random rng);
    case (rng.below(7))
      0: return 32'h0;
      1: return 32'hFFFFFFFF;
      2: return sparse_word(rng);
      3: return dense_word(rng);
      4: return gappy_word(rng);
      5: return 32'h0000000F << (4 * rng.below(8));
      default: return rng.word();
    endcase
  endfunction

endpackage
