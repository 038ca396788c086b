// Operation-level reference model of the Trenton-VLC cluster
package vlc_model_pkg;

  // Reserved op bits and unused index bits are left unread on purpose.
  /* verilator lint_off UNUSEDSIGNAL */

  class vlc_model;

    // Encoding
    localparam int ELEMENTS = 128;
    localparam int GROUPS = 32;
    localparam int VREGS = 32;
    localparam int MREGS = 8;

    localparam logic [5:0] ADD = 6'h01;
    localparam logic [5:0] SUB = 6'h02;
    localparam logic [5:0] AND = 6'h03;
    localparam logic [5:0] OR = 6'h04;
    localparam logic [5:0] XOR = 6'h05;
    localparam logic [5:0] FMA = 6'h08;
    localparam logic [5:0] FMAS = 6'h09;
    localparam logic [5:0] CMPEQ = 6'h10;
    localparam logic [5:0] CMPLT = 6'h11;
    localparam logic [5:0] CMPLTU = 6'h12;
    localparam logic [5:0] LOAD = 6'h18;
    localparam logic [5:0] STORE = 6'h19;
    localparam logic [5:0] MSETW = 6'h20;
    localparam logic [5:0] MAND = 6'h21;
    localparam logic [5:0] MOR = 6'h22;
    localparam logic [5:0] MXOR = 6'h23;
    localparam logic [5:0] MANDN = 6'h24;

    localparam int NX = 0;
    localparam int UF = 1;
    localparam int OF = 2;
    localparam int NV = 3;

    localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;

    // Architectural state
    // Every value carries its own known bits because a two-state simulator
    // has no X. Vector registers are tracked per element, masks per bit.
    logic [31:0] vector_data [VREGS][ELEMENTS];
    bit vector_known [VREGS][ELEMENTS];
    logic [127:0] mask_data [MREGS];
    logic [127:0] mask_known [MREGS];

    bit ctrl_sat;
    bit ctrl_count_en;

    int unsigned next_load;
    int unsigned next_store;
    logic [127:0] load_data [longint unsigned];
    logic [127:0] load_known [longint unsigned];

    logic [127:0] store_data_queue [$];
    logic [3:0] store_enable_queue [$];
    logic [127:0] store_known_queue [$];
    logic [3:0] store_enable_known_queue [$];

    int unsigned perf_ops_count;
    int unsigned perf_elems_count;
    bit perf_elems_valid;

    logic [31:0] last_word_known;

    // Construction and resets
    // reset_core clears everything that the core reset clears: masks, vector
    // registers (unknown), load and store numbering, pending load data, the
    // store beats not yet popped and the performance counters. CTRL is kept.
    // reset_apb returns CTRL to its defaults.
    function new();
      reset_core();
      reset_apb();
    endfunction

    function void reset_core();
      for (int r = 0; r < VREGS; r++) begin
        for (int e = 0; e < ELEMENTS; e++) begin
          vector_data[r][e] = '0;
          vector_known[r][e] = 1'b0;
        end
      end

      for (int m = 0; m < MREGS; m++) begin
        mask_data[m] = '0;
        mask_known[m] = '1;
      end

      next_load = 0;
      next_store = 0;
      load_data.delete();
      load_known.delete();
      store_data_queue.delete();
      store_enable_queue.delete();
      store_known_queue.delete();
      store_enable_known_queue.delete();

      perf_ops_count = 0;
      perf_elems_count = 0;
      perf_elems_valid = 1'b1;
      last_word_known = '1;
    endfunction

    function void reset_apb();
      ctrl_sat = 1'b0;
      ctrl_count_en = 1'b0;
    endfunction

    function void set_ctrl(bit sat, bit count_en);
      ctrl_sat = sat;
      ctrl_count_en = count_en;
    endfunction

    // Load data
    // Data for group q of load j, as the bench will return it on ld_. It must
    // be given before the LOAD that consumes it is executed. A group never
    // given leaves its active elements unknown. Bits that are X or Z in a
    // four-state simulator make their element unknown.
    function void load_group(int unsigned load_index, int unsigned group, logic [127:0] data);
      longint unsigned key;
      logic [127:0] known;

      if (group >= GROUPS) begin
        $error("vlc_model: load group %0d out of range", group);
        return;
      end

      for (int p = 0; p < 4; p++)
        known[32*p +: 32] = $isunknown(data[32*p +: 32]) ? 32'h0 : 32'hFFFFFFFF;

      key = longint'(load_index) * GROUPS + longint'(group);
      load_data[key] = data;
      load_known[key] = known;
    endfunction

    function int unsigned loads_executed();
      return next_load;
    endfunction

    function int unsigned stores_executed();
      return next_store;
    endfunction

    // Execution
    // execute takes one operation as accepted on seq_, with the CTRL.sat
    // value in force at acceptance, updates the state and returns the
    // completion word. completion_known gives the known bits of the last
    // word: the count is unknown when an active bit of the mask is unknown,
    // and a flag when an element that may set it has unknown operands.
    // execute_with_ctrl uses the sat value of the last set_ctrl.
    function logic [31:0] execute(logic [95:0] op, bit sat);
      logic [5:0] code;
      logic [4:0] vd;
      logic [4:0] vs1;
      logic [4:0] vs2;
      logic sel;
      logic masked;
      logic [2:0] mreg;
      logic [31:0] scalar;
      logic [7:0] id;
      logic [127:0] active;
      logic [127:0] active_known;
      logic [3:0] flags;
      logic [3:0] flags_known;
      logic [7:0] count;
      bit count_known;
      bit illegal;
      logic [31:0] word;

      code = op[5:0];
      vd = op[10:6];
      vs1 = op[15:11];
      vs2 = op[20:16];
      sel = op[21];
      masked = op[22];
      mreg = op[25:23];
      scalar = op[63:32];
      id = op[71:64];

      // Active elements
      if (masked) begin
        active = mask_data[mreg];
        active_known = mask_known[mreg];
      end else begin
        active = '1;
        active_known = '1;
      end

      flags = '0;
      flags_known = '1;
      illegal = 1'b0;

      case (code)
        ADD, SUB, AND, OR, XOR, FMA, FMAS: begin
          run_arithmetic(code, vd, vs1, vs2, sel, scalar, sat, active, active_known, flags, flags_known);
        end

        CMPEQ, CMPLT, CMPLTU: begin
          run_compare(code, vd[2:0], vs1, vs2, sel, scalar, active, active_known);
        end

        LOAD: begin
          run_load(vd, active, active_known);
        end

        STORE: begin
          run_store(vs1, active, active_known);
        end

        MSETW, MAND, MOR, MXOR, MANDN: begin
          run_mask_op(code, vd[2:0], vs1, vs2, scalar);
        end

        default: begin
          illegal = 1'b1;
        end
      endcase

      // Count
      count = '0;
      count_known = 1'b1;
      if (is_lane_code(code)) begin
        if (active_known != '1)
          count_known = 1'b0;
        count = 8'($countones(active & active_known));
      end

      // Completion word
      word = '0;
      word[7:0] = count;
      word[11:8] = flags;
      word[12] = 1'b0;
      word[13] = illegal;
      word[21:16] = code;
      word[31:24] = id;

      last_word_known = '1;
      last_word_known[7:0] = {8{count_known}};
      last_word_known[11:8] = flags_known;

      // Performance counters
      if (ctrl_count_en) begin
        perf_ops_count++;
        perf_elems_count += 32'(count);
        if (!count_known)
          perf_elems_valid = 1'b0;
      end

      for (int i = 0; i < 32; i++) begin
        if (!last_word_known[i])
          word[i] = 1'bx;
      end
      return word;
    endfunction

    function logic [31:0] execute_with_ctrl(logic [95:0] op);
      return execute(op, ctrl_sat);
    endfunction

    function logic [31:0] completion_known();
      return last_word_known;
    endfunction

    // Store beats
    // STORE queues 32 beats in group order. The data of an element whose
    // enable is clear is not defined, so its known bits are 0.
    // pop_store_beat_full also gives the known bits of the enables, which
    // are unknown only under a mask with unknown bits.
    function int unsigned store_beats_expected();
      return store_data_queue.size();
    endfunction

    function void pop_store_beat(output logic [127:0] data, output logic [3:0] enable, output logic [127:0] known);
      logic [3:0] enable_known;

      pop_store_beat_full(data, enable, known, enable_known);
    endfunction

    function void pop_store_beat_full(output logic [127:0] data, output logic [3:0] enable,
                                      output logic [127:0] known, output logic [3:0] enable_known);
      if (store_data_queue.size() == 0) begin
        $error("vlc_model: store beat popped with none expected");
        data = 'x;
        enable = 'x;
        known = '0;
        enable_known = '0;
        return;
      end

      data = store_data_queue.pop_front();
      enable = store_enable_queue.pop_front();
      known = store_known_queue.pop_front();
      enable_known = store_enable_known_queue.pop_front();
    endfunction

    // State queries
    // Unknown values read back as X in a four-state simulator but as 0 in a
    // two-state one, so checks must use element_known and mreg_known.
    function logic [31:0] vreg(int unsigned r, int unsigned element);
      if (r >= VREGS || element >= ELEMENTS) begin
        $error("vlc_model: vreg(%0d, %0d) out of range", r, element);
        return 'x;
      end
      return vector_known[r][element] ? vector_data[r][element] : 32'hx;
    endfunction

    function bit element_known(int unsigned r, int unsigned element);
      if (r >= VREGS || element >= ELEMENTS)
        return 1'b0;
      return vector_known[r][element];
    endfunction

    function logic [127:0] mreg(int unsigned m);
      logic [127:0] value;

      if (m >= MREGS) begin
        $error("vlc_model: mreg(%0d) out of range", m);
        return 'x;
      end
      value = mask_data[m];
      for (int i = 0; i < 128; i++) begin
        if (!mask_known[m][i])
          value[i] = 1'bx;
      end
      return value;
    endfunction

    function logic [127:0] mreg_known(int unsigned m);
      if (m >= MREGS)
        return '0;
      return mask_known[m];
    endfunction

    // Performance counters
    // Completion words are counted at execute with the count_en of the last
    // set_ctrl. The cluster counts them when they are sent, so the two agree
    // only if count_en changes while no operation is in flight.
    function int unsigned perf_ops();
      return perf_ops_count;
    endfunction

    function int unsigned perf_elems();
      return perf_elems_count;
    endfunction

    function bit perf_elems_known();
      return perf_elems_valid;
    endfunction

    // Operation builder
    static function logic [95:0] make_op(logic [5:0] code, logic [4:0] vd, logic [4:0] vs1, logic [4:0] vs2,
                                         logic sel, logic masked, logic [2:0] mask, logic [31:0] scalar,
                                         logic [7:0] id);
      logic [95:0] op;

      op = '0;
      op[5:0] = code;
      op[10:6] = vd;
      op[15:11] = vs1;
      op[20:16] = vs2;
      op[21] = sel;
      op[22] = masked;
      op[25:23] = mask;
      op[63:32] = scalar;
      op[71:64] = id;
      return op;
    endfunction

    static function bit is_lane_code(logic [5:0] code);
      case (code)
        ADD, SUB, AND, OR, XOR, FMA, FMAS, CMPEQ, CMPLT, CMPLTU, LOAD, STORE: return 1'b1;
        default: return 1'b0;
      endcase
    endfunction

    // Integer add and subtract
    static function logic [31:0] int_add_sub(logic [31:0] a, logic [31:0] b, bit subtract, bit sat, output bit overflow);
      logic [31:0] operand;
      logic [31:0] sum;

      operand = subtract ? ~b : b;
      sum = a + operand + 32'(subtract);
      overflow = (a[31] == operand[31]) && (sum[31] != a[31]);

      if (overflow && sat)
        return a[31] ? 32'h80000000 : 32'h7FFFFFFF;
      return sum;
    endfunction

    // FP32 fused multiply-add
    // One rounding of the exact a * b + c. Both terms are placed in a 576-bit
    // integer scaled by 2^-298, the weight of the lowest product bit, which
    // holds every alignment without loss. Flags are NX, UF, OF, NV in bits 0 to 3.
    static function logic [31:0] fp32_fma(logic [31:0] a, logic [31:0] b, logic [31:0] c, output logic [3:0] flags);
      bit a_nan;
      bit b_nan;
      bit c_nan;
      bit a_inf;
      bit b_inf;
      bit c_inf;
      bit a_zero;
      bit b_zero;
      bit c_zero;
      bit product_sign;
      bit product_inf;
      bit product_zero;
      bit invalid_product;
      int product_exponent;
      int c_exponent;
      logic [47:0] product;
      logic [575:0] product_term;
      logic [575:0] c_term;
      logic [575:0] magnitude;
      bit sign;

      flags = '0;

      // Classify, subnormals read as zero
      a_nan = a[30:23] == 8'hFF && a[22:0] != 0;
      b_nan = b[30:23] == 8'hFF && b[22:0] != 0;
      c_nan = c[30:23] == 8'hFF && c[22:0] != 0;
      a_inf = a[30:23] == 8'hFF && a[22:0] == 0;
      b_inf = b[30:23] == 8'hFF && b[22:0] == 0;
      c_inf = c[30:23] == 8'hFF && c[22:0] == 0;
      a_zero = a[30:23] == 8'h00;
      b_zero = b[30:23] == 8'h00;
      c_zero = c[30:23] == 8'h00;

      product_sign = a[31] ^ b[31];
      invalid_product = (a_inf && b_zero) || (a_zero && b_inf);

      // Invalid and NaN
      // Infinity times zero raises NV even when c is a quiet NaN.
      if ((a_nan && !a[22]) || (b_nan && !b[22]) || (c_nan && !c[22]))
        flags[NV] = 1'b1;
      if (invalid_product)
        flags[NV] = 1'b1;

      if (a_nan || b_nan || c_nan || invalid_product)
        return CANONICAL_NAN;

      // Infinities
      product_inf = a_inf || b_inf;
      if (product_inf && c_inf && product_sign != c[31]) begin
        flags[NV] = 1'b1;
        return CANONICAL_NAN;
      end
      if (product_inf)
        return {product_sign, 8'hFF, 23'h0};
      if (c_inf)
        return c;

      // Zeros
      product_zero = a_zero || b_zero;
      if (product_zero && c_zero)
        return {product_sign & c[31], 31'h0};

      // Exact sum of finite terms
      product = {1'b1, a[22:0]} * {1'b1, b[22:0]};
      product_exponent = int'(a[30:23]) + int'(b[30:23]) - 300;
      c_exponent = int'(c[30:23]) - 150;

      product_term = '0;
      if (!product_zero)
        product_term = 576'(product) << (product_exponent + 298);
      c_term = '0;
      if (!c_zero)
        c_term = 576'({1'b1, c[22:0]}) << (c_exponent + 298);

      if (product_sign == c[31] || product_zero || c_zero) begin
        magnitude = product_term + c_term;
        sign = product_zero ? c[31] : product_sign;
      end else if (product_term >= c_term) begin
        magnitude = product_term - c_term;
        sign = product_sign;
      end else begin
        magnitude = c_term - product_term;
        sign = c[31];
      end

      if (magnitude == 0)
        return 32'h0;

      return round_scaled(sign, magnitude, flags);
    endfunction

    // Round a magnitude scaled by 2^-298 to FP32, ties to even, with the
    // exponent unbounded for the tiny and overflow tests.
    static function logic [31:0] round_scaled(bit sign, logic [575:0] magnitude, inout logic [3:0] flags);
      int top;
      int shift;
      int exponent;
      logic [575:0] kept;
      logic [575:0] remainder;
      logic [575:0] half;
      bit inexact;

      top = 0;
      for (int i = 575; i >= 0; i--) begin
        if (magnitude[i]) begin
          top = i;
          break;
        end
      end

      inexact = 1'b0;
      if (top > 23) begin
        shift = top - 23;
        kept = magnitude >> shift;
        remainder = magnitude & ((576'(1) << shift) - 1);
        half = 576'(1) << (shift - 1);
        inexact = remainder != 0;
        if (remainder > half || (remainder == half && kept[0]))
          kept = kept + 1;
      end else begin
        kept = magnitude << (23 - top);
      end

      exponent = top - 298;
      if (kept[24]) begin
        kept = kept >> 1;
        exponent++;
      end

      if (exponent < -126) begin
        flags[UF] = 1'b1;
        flags[NX] = 1'b1;
        return {sign, 31'h0};
      end

      if (exponent > 127) begin
        flags[OF] = 1'b1;
        flags[NX] = 1'b1;
        return {sign, 8'hFF, 23'h0};
      end

      flags[NX] = inexact;
      return {sign, 8'(exponent + 127), kept[22:0]};
    endfunction

    // Vector arithmetic
    // An element whose mask bit is unknown keeps a known value only if the
    // old and new values are both known and equal.
    protected function void run_arithmetic(logic [5:0] code, logic [4:0] vd, logic [4:0] vs1, logic [4:0] vs2,
                                           logic sel, logic [31:0] scalar, bit sat,
                                           logic [127:0] active, logic [127:0] active_known,
                                           inout logic [3:0] flags, inout logic [3:0] flags_known);
      logic [31:0] result [ELEMENTS];
      bit result_known [ELEMENTS];
      logic [3:0] possible;
      logic [3:0] maybe;
      logic [3:0] certain;

      case (code)
        ADD, SUB: possible = 4'b0100;
        FMA, FMAS: possible = 4'b1111;
        default: possible = 4'b0000;
      endcase
      maybe = '0;
      certain = '0;

      for (int e = 0; e < ELEMENTS; e++) begin
        logic [31:0] first;
        logic [31:0] second;
        logic [3:0] element_flags;
        bit inputs_known;
        bit overflow;

        first = vector_data[vs1][e];
        second = sel ? scalar : vector_data[vs2][e];
        inputs_known = vector_known[vs1][e] && (sel || vector_known[vs2][e]);
        element_flags = '0;

        case (code)
          ADD: begin
            result[e] = int_add_sub(first, second, 1'b0, sat, overflow);
            element_flags[OF] = overflow;
          end

          SUB: begin
            result[e] = int_add_sub(first, second, 1'b1, sat, overflow);
            element_flags[OF] = overflow;
          end

          AND: result[e] = first & second;
          OR: result[e] = first | second;
          XOR: result[e] = first ^ second;

          FMA: begin
            inputs_known = vector_known[vs1][e] && vector_known[vs2][e];
            result[e] = fp32_fma(vector_data[vs1][e], vector_data[vs2][e], scalar, element_flags);
          end

          default: begin
            inputs_known = vector_known[vs1][e] && vector_known[vs2][e];
            result[e] = fp32_fma(vector_data[vs1][e], scalar, vector_data[vs2][e], element_flags);
          end
        endcase
        result_known[e] = inputs_known;

        // Flag contribution
        if (!(active_known[e] && !active[e])) begin
          if (!inputs_known) begin
            maybe |= possible;
          end else if (active_known[e]) begin
            certain |= element_flags;
          end else begin
            maybe |= element_flags;
          end
        end
      end

      flags = certain;
      flags_known = certain | ~maybe;

      // Write back
      for (int e = 0; e < ELEMENTS; e++) begin
        if (!active_known[e]) begin
          vector_known[vd][e] = vector_known[vd][e] && result_known[e] && vector_data[vd][e] == result[e];
        end else if (active[e]) begin
          vector_data[vd][e] = result[e];
          vector_known[vd][e] = result_known[e];
        end
      end
    endfunction

    // Compares
    // An inactive element writes 0. The mask source is read for every
    // element before md is written, which matters when md is the mask.
    protected function void run_compare(logic [5:0] code, logic [2:0] md, logic [4:0] vs1, logic [4:0] vs2,
                                        logic sel, logic [31:0] scalar,
                                        logic [127:0] active, logic [127:0] active_known);
      logic [127:0] bits;
      logic [127:0] bits_known;

      for (int e = 0; e < ELEMENTS; e++) begin
        logic [31:0] first;
        logic [31:0] second;
        bit inputs_known;
        bit outcome;

        first = vector_data[vs1][e];
        second = sel ? scalar : vector_data[vs2][e];
        inputs_known = vector_known[vs1][e] && (sel || vector_known[vs2][e]);

        case (code)
          CMPEQ: outcome = first == second;
          CMPLT: outcome = $signed(first) < $signed(second);
          default: outcome = first < second;
        endcase

        if (active_known[e] && !active[e]) begin
          bits[e] = 1'b0;
          bits_known[e] = 1'b1;
        end else if (!inputs_known) begin
          bits[e] = 1'b0;
          bits_known[e] = 1'b0;
        end else begin
          bits[e] = outcome;
          bits_known[e] = active_known[e] || !outcome;
        end
      end

      mask_data[md] = bits & bits_known;
      mask_known[md] = bits_known;
    endfunction

    // Loads
    protected function void run_load(logic [4:0] vd, logic [127:0] active, logic [127:0] active_known);
      bit missing;

      missing = 1'b0;
      for (int q = 0; q < GROUPS; q++) begin
        longint unsigned key;
        logic [127:0] data;
        logic [127:0] known;

        key = longint'(next_load) * GROUPS + longint'(q);
        if (load_data.exists(key)) begin
          data = load_data[key];
          known = load_known[key];
          load_data.delete(key);
          load_known.delete(key);
        end else begin
          data = '0;
          known = '0;
          missing = 1'b1;
        end

        for (int p = 0; p < 4; p++) begin
          int e;
          logic [31:0] value;
          bit value_known;

          e = 4 * q + p;
          value = data[32*p +: 32];
          value_known = known[32*p];
          if (!active_known[e]) begin
            vector_known[vd][e] = vector_known[vd][e] && value_known && vector_data[vd][e] == value;
          end else if (active[e]) begin
            vector_data[vd][e] = value;
            vector_known[vd][e] = value_known;
          end
        end
      end

      if (missing)
        $warning("vlc_model: load %0d executed before all its groups were given", next_load);
      next_load++;
    endfunction

    // Stores
    protected function void run_store(logic [4:0] vs1, logic [127:0] active, logic [127:0] active_known);
      for (int q = 0; q < GROUPS; q++) begin
        logic [127:0] data;
        logic [127:0] known;
        logic [3:0] enable;
        logic [3:0] enable_known;

        for (int p = 0; p < 4; p++) begin
          int e;
          bit defined;

          e = 4 * q + p;
          enable[p] = active[e];
          enable_known[p] = active_known[e];
          defined = active_known[e] && active[e] && vector_known[vs1][e];
          data[32*p +: 32] = defined ? vector_data[vs1][e] : 32'hx;
          known[32*p +: 32] = defined ? 32'hFFFFFFFF : 32'h0;
          if (!enable_known[p])
            enable[p] = 1'bx;
        end

        store_data_queue.push_back(data);
        store_enable_queue.push_back(enable);
        store_known_queue.push_back(known);
        store_enable_known_queue.push_back(enable_known);
      end

      next_store++;
    endfunction

    // Mask operations
    // Known bits follow the usual four-state rules, so a known 0 into an AND
    // or a known 1 into an OR gives a known result.
    protected function void run_mask_op(logic [5:0] code, logic [2:0] md, logic [4:0] vs1, logic [4:0] vs2,
                                        logic [31:0] scalar);
      logic [127:0] a;
      logic [127:0] a_known;
      logic [127:0] b;
      logic [127:0] b_known;
      logic [127:0] value;
      logic [127:0] known;
      logic [1:0] word;

      a = mask_data[vs1[2:0]];
      a_known = mask_known[vs1[2:0]];
      b = mask_data[vs2[2:0]];
      b_known = mask_known[vs2[2:0]];

      case (code)
        MSETW: begin
          word = vs1[1:0];
          value = mask_data[md];
          known = mask_known[md];
          value[32*word +: 32] = scalar;
          known[32*word +: 32] = '1;
        end

        MAND: begin
          value = a & b;
          known = (a_known & b_known) | (a_known & ~a) | (b_known & ~b);
        end

        MOR: begin
          value = a | b;
          known = (a_known & b_known) | (a_known & a) | (b_known & b);
        end

        MXOR: begin
          value = a ^ b;
          known = a_known & b_known;
        end

        default: begin
          value = a & ~b;
          known = (a_known & b_known) | (a_known & ~a) | (b_known & b);
        end
      endcase

      mask_data[md] = value & known;
      mask_known[md] = known;
    endfunction

  endclass

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
