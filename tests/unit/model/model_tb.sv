// Self-test of the cluster reference model
module model_tb;
  import vlc_model_pkg::*;

  localparam int MAX_VECTORS = 8192;
  localparam logic [31:0] MAGIC = 32'h464D4156;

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

  vlc_model model;
  logic [131:0] vectors [MAX_VECTORS];
  int unsigned errors;
  int unsigned checks;
  logic [7:0] next_id;

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $display("FAIL: %s", message);
    end
  endtask

  function automatic logic [95:0] op(logic [5:0] code, int vd, int vs1, int vs2, bit sel = 0,
                                     bit masked = 0, int mask = 0, logic [31:0] scalar = 0);
    next_id++;
    return vlc_model::make_op(code, 5'(vd), 5'(vs1), 5'(vs2), sel, masked, 3'(mask), scalar, next_id);
  endfunction

  function automatic logic [31:0] word(logic [5:0] code, int count, logic [3:0] flags = 0, bit illegal = 0);
    return {next_id, 2'b00, code, 2'b00, illegal, 1'b0, flags, 8'(count)};
  endfunction

  // Loads a whole register from a per-element function of the index
  task automatic load_register(int vd, int pattern, bit masked = 0, int mask = 0);
    int unsigned index;
    logic [31:0] result;

    index = model.loads_executed();
    for (int q = 0; q < 32; q++) begin
      logic [127:0] data;
      for (int p = 0; p < 4; p++)
        data[32*p +: 32] = element_pattern(pattern, 4 * q + p);
      model.load_group(index, q, data);
    end
    result = model.execute(op(LOAD, vd, 0, 0, 0, masked, mask), 0);
    check(result[21:16] == LOAD, "load completion code");
  endtask

  function automatic logic [31:0] element_pattern(int pattern, int element);
    case (pattern)
      0: return 32'(element);
      1: return 32'h1000_0000 * 32'(element % 16) + 32'(element);
      2: return 32'hA5A5_0000 | 32'(element * 3);
      3: return element % 2 == 1 ? 32'h7FFF_FFE0 + 32'(element % 32) : 32'h8000_0000 + 32'(element % 32);
      default: return 32'hDEAD_0000 + 32'(pattern * 256 + element);
    endcase
  endfunction

  function automatic int popcount(logic [127:0] bits);
    return $countones(bits);
  endfunction

  // FP32 vectors
  task automatic test_fma_vectors(string path);
    int unsigned count;
    logic [3:0] flags;
    logic [31:0] result;
    int unsigned mismatches;

    vectors[0] = '0;
    $readmemh(path, vectors);
    if (vectors[0][131:100] !== MAGIC)
      $fatal(1, "FMA vectors: %s missing or not a vector file", path);
    count = int'(vectors[0][35:4]);
    if (count == 0 || count >= MAX_VECTORS)
      $fatal(1, "FMA vectors: bad count %0d", count);

    mismatches = 0;
    for (int n = 1; n <= count; n++) begin
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      logic [31:0] expected;
      logic [3:0] expected_flags;

      {a, b, c, expected, expected_flags} = vectors[n];
      result = vlc_model::fp32_fma(a, b, c, flags);
      checks++;
      if (result !== expected || flags !== expected_flags) begin
        errors++;
        mismatches++;
        if (mismatches <= 20)
          $display("FAIL: fma %h * %h + %h = %h flags %b, expected %h flags %b",
                   a, b, c, result, flags, expected, expected_flags);
      end
    end
    $display("FMA vectors: %0d checked, %0d mismatches", count, mismatches);

    // Whole operations, 128 vectors at a time, checked against the file on
    // the element whose scalar operand matches
    for (int base = 1; base + 128 <= count + 1; base += 128) begin
      logic [31:0] a_values [128];
      logic [31:0] b_values [128];
      logic [31:0] c_values [128];
      logic [31:0] expected_values [128];
      logic [3:0] flags_or;
      logic [3:0] element_flags;

      for (int e = 0; e < 128; e++)
        {a_values[e], b_values[e], c_values[e], expected_values[e]} = vectors[base + e][131:4];

      load_values(10, a_values);
      load_values(11, b_values);
      load_values(12, c_values);

      // FMA: v13 = v10 * v11 + c[0]
      flags_or = '0;
      for (int e = 0; e < 128; e++) begin
        void'(vlc_model::fp32_fma(a_values[e], b_values[e], c_values[0], element_flags));
        flags_or |= element_flags;
      end
      result = model.execute(op(FMA, 13, 10, 11, 0, 0, 0, c_values[0]), 0);
      check(result === word(FMA, 128, flags_or), $sformatf("FMA block %0d completion %h", base, result));
      check(model.vreg(13, 0) === expected_values[0], "FMA block element 0");

      // FMAS: v14 = v10 * b[0] + v12
      flags_or = '0;
      for (int e = 0; e < 128; e++) begin
        void'(vlc_model::fp32_fma(a_values[e], b_values[0], c_values[e], element_flags));
        flags_or |= element_flags;
      end
      result = model.execute(op(FMAS, 14, 10, 12, 0, 0, 0, b_values[0]), 0);
      check(result === word(FMAS, 128, flags_or), $sformatf("FMAS block %0d completion %h", base, result));
      check(model.vreg(14, 0) === expected_values[0], "FMAS block element 0");
    end
  endtask

  task automatic load_values(int vd, logic [31:0] values [128]);
    int unsigned index;

    index = model.loads_executed();
    for (int q = 0; q < 32; q++)
      model.load_group(index, q, {values[4*q+3], values[4*q+2], values[4*q+1], values[4*q]});
    void'(model.execute(op(LOAD, vd, 0, 0), 0));
  endtask

  // FP32 directed cases
  task automatic test_fma_directed();
    logic [3:0] flags;

    check(vlc_model::fp32_fma(32'h3F800000, 32'h40000000, 32'h3F800000, flags) === 32'h40400000 && flags == 0, "1 * 2 + 1");
    check(vlc_model::fp32_fma(32'h00400000, 32'h7F800000, 32'h00000000, flags) === 32'h7FC00000 && flags == 4'b1000, "subnormal times infinity");
    check(vlc_model::fp32_fma(32'h00000000, 32'h7F800000, 32'h7FC00000, flags) === 32'h7FC00000 && flags == 4'b1000, "0 * inf + qNaN");
    check(vlc_model::fp32_fma(32'h7FC00000, 32'h3F800000, 32'h3F800000, flags) === 32'h7FC00000 && flags == 0, "quiet NaN");
    check(vlc_model::fp32_fma(32'h3F800000, 32'h3F800000, 32'h7F800001, flags) === 32'h7FC00000 && flags == 4'b1000, "signalling NaN");
    check(vlc_model::fp32_fma(32'h7F800000, 32'h3F800000, 32'hFF800000, flags) === 32'h7FC00000 && flags == 4'b1000, "inf - inf");
    check(vlc_model::fp32_fma(32'h80000000, 32'h3F800000, 32'h80000000, flags) === 32'h80000000 && flags == 0, "-0 + -0");
    check(vlc_model::fp32_fma(32'h80000000, 32'h3F800000, 32'h00000000, flags) === 32'h00000000 && flags == 0, "-0 + +0");
    check(vlc_model::fp32_fma(32'h3F800000, 32'h3F800000, 32'hBF800000, flags) === 32'h00000000 && flags == 0, "1 - 1");
    check(vlc_model::fp32_fma(32'h00800000, 32'h3F000000, 32'h00000000, flags) === 32'h00000000 && flags == 4'b0011, "2^-127 flushed");
    check(vlc_model::fp32_fma(32'h7F7FFFFF, 32'h3F800000, 32'h73000000, flags) === 32'h7F800000 && flags == 4'b0101, "max + half unit overflows");
    check(vlc_model::fp32_fma(32'h7F7FFFFF, 32'h3F800000, 32'h72800000, flags) === 32'h7F7FFFFF && flags == 4'b0001, "max + quarter unit");
    check(vlc_model::fp32_fma(32'h3F800000, 32'h3F800000, 32'h33800000, flags) === 32'h3F800000 && flags == 4'b0001, "tie to even down");
    check(vlc_model::fp32_fma(32'h3F800001, 32'h3F800000, 32'h33800000, flags) === 32'h3F800002 && flags == 4'b0001, "tie to even up");
  endtask

  // Loads, stores and element mapping
  task automatic test_load_store();
    logic [31:0] result;
    logic [127:0] data;
    logic [127:0] known;
    logic [3:0] enable;
    logic [3:0] enable_known;
    bit all_unknown;

    all_unknown = 1'b1;
    for (int r = 0; r < 32; r++)
      for (int e = 0; e < 128; e++)
        all_unknown &= !model.element_known(r, e);
    check(all_unknown, "registers unknown after reset");
    for (int m = 0; m < 8; m++)
      check(model.mreg(m) === '0 && model.mreg_known(m) == '1, "masks zero after reset");

    // Unmasked load and element layout
    model.load_group(0, 5, {32'h33, 32'h22, 32'h11, 32'h00});
    for (int q = 0; q < 32; q++)
      if (q != 5)
        model.load_group(0, q, '0);
    result = model.execute(op(LOAD, 1, 0, 0), 0);
    check(result === word(LOAD, 128), $sformatf("load completion %h", result));
    check(model.vreg(1, 20) === 32'h00 && model.vreg(1, 21) === 32'h11 && model.vreg(1, 23) === 32'h33, "load group 5 layout");
    check(model.loads_executed() == 1, "load numbering");

    // Masked load into an unknown register leaves inactive elements unknown
    void'(model.execute(op(MSETW, 0, 1, 0, 0, 0, 0, 32'h0000_00F0), 0));
    load_register(2, 0, 1, 0);
    check(model.element_known(2, 36) && model.vreg(2, 36) === 32'd36, "masked load writes active element");
    check(!model.element_known(2, 35) && !model.element_known(2, 40) && !model.element_known(2, 0), "masked load leaves inactive unknown");

    // Store of that register: 32 beats, enables all set, data known only where loaded
    result = model.execute(op(STORE, 0, 2, 0), 0);
    check(result === word(STORE, 128), "store completion");
    check(model.store_beats_expected() == 32, "store beat count");
    for (int q = 0; q < 32; q++) begin
      model.pop_store_beat(data, enable, known);
      check(enable == 4'hF, "unmasked store enables");
      if (q == 9) begin
        check(known == '1 && data === {32'd39, 32'd38, 32'd37, 32'd36}, "store group 9 data");
      end else begin
        check(known == '0, $sformatf("store group %0d unknown", q));
      end
    end
    check(model.store_beats_expected() == 0, "store beats drained");

    // Masked store: enables follow the mask, inactive data undefined
    load_register(3, 2);
    void'(model.execute(op(MSETW, 1, 0, 0, 0, 0, 0, 32'h8000_0005), 0));
    result = model.execute(op(STORE, 0, 3, 0, 0, 1, 1), 0);
    check(result === word(STORE, 3), $sformatf("masked store completion %h", result));
    model.pop_store_beat_full(data, enable, known, enable_known);
    check(enable == 4'b0101 && enable_known == '1, "masked store group 0 enable");
    check(known == {32'h0, 32'hFFFFFFFF, 32'h0, 32'hFFFFFFFF}, "masked store group 0 known");
    check(data[31:0] === element_pattern(2, 0) && data[95:64] === element_pattern(2, 2), "masked store group 0 data");
    for (int q = 1; q < 32; q++) begin
      model.pop_store_beat(data, enable, known);
      if (q == 7)
        check(enable == 4'b1000 && known[127:96] == '1 && data[127:96] === element_pattern(2, 31), "masked store group 7");
      else
        check(enable == 4'b0000 && known == '0, $sformatf("empty store group %0d", q));
    end
    check(model.stores_executed() == 2, "store numbering");
  endtask

  // Integer operations
  task automatic test_integer();
    logic [31:0] result;
    logic [127:0] everything;

    load_register(4, 3);
    load_register(5, 1);

    // Wrap and saturate around the signed limits
    result = model.execute(op(ADD, 6, 4, 0, 1, 0, 0, 32'h20), 0);
    check(result === word(ADD, 128, 4'b0100), $sformatf("add wrap completion %h", result));
    check(model.vreg(6, 1) === 32'h8000_0001, "add wraps");
    check(model.vreg(6, 0) === 32'h8000_0020, "add without overflow");

    result = model.execute(op(ADD, 7, 4, 0, 1, 0, 0, 32'h20), 1);
    check(result === word(ADD, 128, 4'b0100), "add saturate completion");
    check(model.vreg(7, 1) === 32'h7FFF_FFFF && model.vreg(7, 0) === 32'h8000_0020, "add saturates");

    result = model.execute(op(SUB, 8, 4, 0, 1, 0, 0, 32'h20), 1);
    check(result === word(SUB, 128, 4'b0100), "sub saturate completion");
    check(model.vreg(8, 0) === 32'h8000_0000 && model.vreg(8, 1) === 32'h7FFF_FFC1, "sub saturates");

    result = model.execute(op(SUB, 8, 5, 0, 1, 0, 0, 32'h4), 0);
    check(result === word(SUB, 128, 4'b0000), "sub without overflow");
    result = model.execute(op(SUB, 8, 0, 0, 1, 0, 0, 32'h1), 0);
    check(result[10] === 1'b0, "sub unknown source");
    check(model.completion_known() == 32'hFFFF_FBFF, "OF unknown from unknown source");

    // Saturation comes from the argument, not from CTRL
    model.set_ctrl(1, 0);
    void'(model.execute(op(ADD, 9, 4, 0, 1, 0, 0, 32'h20), 0));
    check(model.vreg(9, 1) === 32'h8000_0001, "execute uses its own sat");
    void'(model.execute_with_ctrl(op(ADD, 9, 4, 0, 1, 0, 0, 32'h20)));
    check(model.vreg(9, 1) === 32'h7FFF_FFFF, "execute_with_ctrl uses CTRL.sat");
    model.set_ctrl(0, 0);

    // Logic ops, vector and scalar second operand
    void'(model.execute(op(AND, 15, 5, 4, 0), 0));
    void'(model.execute(op(OR, 16, 5, 0, 1, 0, 0, 32'h0F0F_0000), 0));
    void'(model.execute(op(XOR, 17, 5, 4, 0), 0));
    everything = '1;
    for (int e = 0; e < 128; e++) begin
      everything[e] = model.vreg(15, e) === (element_pattern(1, e) & element_pattern(3, e))
                   && model.vreg(16, e) === (element_pattern(1, e) | 32'h0F0F_0000)
                   && model.vreg(17, e) === (element_pattern(1, e) ^ element_pattern(3, e));
    end
    check(everything == '1, "logic ops");

    // Masked add keeps inactive elements
    void'(model.execute(op(MSETW, 2, 2, 0, 0, 0, 0, 32'h0000_FF01), 0));
    result = model.execute(op(ADD, 15, 5, 0, 1, 1, 2, 32'h1), 0);
    check(result === word(ADD, 9), $sformatf("masked add completion %h", result));
    check(model.vreg(15, 64) === element_pattern(1, 64) + 1 && model.vreg(15, 72) === element_pattern(1, 72) + 1, "masked add active");
    check(model.vreg(15, 65) === (element_pattern(1, 65) & element_pattern(3, 65)), "masked add inactive");
  endtask

  // Random integer operations against 64-bit arithmetic
  task automatic test_integer_random();
    logic [31:0] first [128];
    logic [31:0] second [128];
    logic [31:0] scalar;
    logic [31:0] result;
    bit sat;
    bit sel;
    bit subtract;
    bit overflow;

    for (int round = 0; round < 40; round++) begin
      for (int e = 0; e < 128; e++) begin
        first[e] = $urandom();
        second[e] = e % 4 == 0 ? first[e] ^ 32'h8000_0000 : $urandom();
      end
      load_values(27, first);
      load_values(28, second);
      scalar = $urandom();
      sat = round[0];
      sel = round[1];
      subtract = round[2];

      result = model.execute(op(subtract ? SUB : ADD, 29, 27, 28, sel, 0, 0, scalar), sat);
      overflow = 1'b0;
      for (int e = 0; e < 128; e++) begin
        longint wide;
        logic [31:0] expected;
        logic [31:0] other;

        other = sel ? scalar : second[e];
        wide = subtract ? longint'($signed(first[e])) - longint'($signed(other))
                        : longint'($signed(first[e])) + longint'($signed(other));
        overflow |= wide > 64'sh7FFF_FFFF || wide < -64'sh8000_0000;
        if (sat && wide > 64'sh7FFF_FFFF)
          expected = 32'h7FFF_FFFF;
        else if (sat && wide < -64'sh8000_0000)
          expected = 32'h8000_0000;
        else
          expected = wide[31:0];
        check(model.vreg(29, e) === expected, $sformatf("random %s element %0d", subtract ? "sub" : "add", e));
      end
      check(result === word(subtract ? SUB : ADD, 128, {1'b0, overflow, 2'b00}), "random add or sub completion");

      result = model.execute(op(round[3] ? CMPLT : CMPLTU, 7, 27, 28, sel, 0, 0, scalar), 0);
      for (int e = 0; e < 128; e++) begin
        logic [31:0] other;
        bit expected;

        other = sel ? scalar : second[e];
        expected = round[3] ? (longint'($signed(first[e])) < longint'($signed(other)))
                            : ({32'h0, first[e]} < {32'h0, other});
        check(model.mreg(7)[e] === expected, $sformatf("random compare element %0d", e));
      end
    end
  endtask

  // Compares and mask operations
  task automatic test_compare_mask();
    logic [31:0] result;
    logic [127:0] expected_lt;
    logic [127:0] expected_ltu;

    load_register(18, 3);
    load_register(19, 1);

    // Signed and unsigned against a scalar
    for (int e = 0; e < 128; e++) begin
      expected_lt[e] = $signed(element_pattern(3, e)) < $signed(32'h0000_0100);
      expected_ltu[e] = element_pattern(3, e) < 32'h0000_0100;
    end
    result = model.execute(op(CMPLT, 3, 18, 0, 1, 0, 0, 32'h100), 0);
    check(result === word(CMPLT, 128), "cmplt completion");
    check(model.mreg(3) === expected_lt, "cmplt signed");
    void'(model.execute(op(CMPLTU, 4, 18, 0, 1, 0, 0, 32'h100), 0));
    check(model.mreg(4) === expected_ltu, "cmpltu unsigned");
    check(model.mreg(4) === '0 && model.mreg(3) == {64{2'b01}}, "compare patterns");

    // Masked compare writes 0 where inactive, even into its own mask
    void'(model.execute(op(CMPEQ, 5, 19, 19), 0));
    check(model.mreg(5) === '1, "cmpeq all equal");
    void'(model.execute(op(MSETW, 5, 3, 0, 0, 0, 0, 32'hFFFF_0000), 0));
    result = model.execute(op(CMPEQ, 5, 19, 19, 0, 1, 5), 0);
    check(result === word(CMPEQ, 112), $sformatf("masked cmpeq completion %h", result));
    check(model.mreg(5) === {32'hFFFF_0000, 96'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF}, "masked cmpeq into its own mask");

    // Mask logic; the masked bit is ignored
    void'(model.execute(op(MSETW, 6, 0, 0, 0, 0, 0, 32'h0000_FFFF), 0));
    result = model.execute(op(MAND, 7, 6, 5, 0, 1, 0), 0);
    check(result === word(MAND, 0), "mand completion");
    check(model.mreg(7) === 128'h0000_FFFF, "mand");
    void'(model.execute(op(MOR, 7, 6, 3), 0));
    check(model.mreg(7) === ({64{2'b01}} | 128'h0000_FFFF), "mor");
    void'(model.execute(op(MXOR, 7, 6, 5), 0));
    check(model.mreg(7) === {32'hFFFF_0000, 96'hFFFF_FFFF_FFFF_FFFF_FFFF_0000}, "mxor");
    void'(model.execute(op(MANDN, 7, 5, 6), 0));
    check(model.mreg(7) === {32'hFFFF_0000, 96'hFFFF_FFFF_FFFF_FFFF_FFFF_0000}, "mandn");
  endtask

  // Unknown values and masks
  task automatic test_unknown();
    logic [31:0] result;
    logic [127:0] data;
    logic [127:0] known;
    logic [3:0] enable;
    logic [3:0] enable_known;

    // v20 has only elements 0 to 3 known, so a compare leaves the rest unknown
    void'(model.execute(op(MSETW, 1, 0, 0, 0, 0, 0, 32'h0000_000F), 0));
    void'(model.execute(op(MSETW, 1, 1, 0, 0, 0, 0, 32'h0), 0));
    void'(model.execute(op(MSETW, 1, 2, 0, 0, 0, 0, 32'h0), 0));
    void'(model.execute(op(MSETW, 1, 3, 0, 0, 0, 0, 32'h0), 0));
    load_register(20, 0, 1, 1);
    void'(model.execute(op(CMPLTU, 2, 20, 0, 1, 0, 0, 32'd2), 0));
    check(model.mreg_known(2) == 128'hF && (model.mreg(2) & 128'hF) === 128'b0011, "compare of unknown elements");

    // A compare under a mask with known zeros gives known zeros
    void'(model.execute(op(CMPLTU, 3, 20, 0, 1, 1, 1, 32'd2), 0));
    check(model.mreg_known(3) == '1 && model.mreg(3) === 128'b0011, "masked compare of unknown elements");

    // Unknown mask bits make the count and the store enables unknown
    result = model.execute(op(ADD, 21, 19, 0, 1, 1, 2, 32'h1), 0);
    check(model.completion_known() == 32'hFFFF_FF00, "count unknown under unknown mask");
    check(result[31:8] === word(ADD, 0)[31:8], "known completion fields");
    check(model.element_known(21, 0) && model.vreg(21, 0) === element_pattern(1, 0) + 1, "known active element");
    check(!model.element_known(21, 4), "element under unknown mask bit");
    check(!model.element_known(21, 2), "inactive element keeps its unknown value");

    void'(model.execute(op(STORE, 0, 19, 0, 0, 1, 2), 0));
    model.pop_store_beat_full(data, enable, known, enable_known);
    check(enable_known == 4'hF && enable == 4'b0011, "store enables known");
    model.pop_store_beat_full(data, enable, known, enable_known);
    check(enable_known == 4'h0 && known == '0, "store enables unknown");
    for (int q = 2; q < 32; q++)
      model.pop_store_beat_full(data, enable, known, enable_known);

    // AND with a known zero and OR with a known one give known bits
    void'(model.execute(op(MAND, 4, 2, 1), 0));
    check(model.mreg_known(4) == '1, "mand with zero mask");
    void'(model.execute(op(MSETW, 6, 0, 0, 0, 0, 0, 32'hFFFF_FFFF), 0));
    void'(model.execute(op(MSETW, 6, 1, 0, 0, 0, 0, 32'hFFFF_FFFF), 0));
    void'(model.execute(op(MSETW, 6, 2, 0, 0, 0, 0, 32'hFFFF_FFFF), 0));
    void'(model.execute(op(MSETW, 6, 3, 0, 0, 0, 0, 32'hFFFF_FFFF), 0));
    void'(model.execute(op(MOR, 4, 2, 6), 0));
    check(model.mreg_known(4) == '1 && model.mreg(4) === '1, "mor with ones mask");
    void'(model.execute(op(MXOR, 4, 2, 6), 0));
    check(model.mreg_known(4) == 128'hF, "mxor with unknown bits");

    // FP flags from unknown operands are unknown, unless the mask excludes them
    void'(model.execute(op(FMA, 22, 20, 20, 0, 0, 0, 32'h3F80_0000), 0));
    check(model.completion_known() == 32'hFFFF_F0FF, "FP flags unknown");
    void'(model.execute(op(FMA, 22, 20, 20, 0, 1, 1, 32'h7F80_0001), 0));
    check(model.completion_known() == '1, "FP flags known under known mask");
  endtask

  // FP operations through execute
  task automatic test_fp_ops();
    logic [31:0] values [128];
    logic [31:0] result;

    for (int e = 0; e < 128; e++)
      values[e] = e < 4 ? 32'h7F80_0001 : 32'h3F80_0000 + 32'(e << 16);
    load_values(23, values);
    void'(model.execute(op(MSETW, 0, 0, 0, 0, 0, 0, 32'hFFFF_FFF0), 0));
    void'(model.execute(op(MSETW, 0, 1, 0, 0, 0, 0, 32'hFFFF_FFFF), 0));
    void'(model.execute(op(MSETW, 0, 2, 0, 0, 0, 0, 32'hFFFF_FFFF), 0));
    void'(model.execute(op(MSETW, 0, 3, 0, 0, 0, 0, 32'hFFFF_FFFF), 0));

    // Masked FMA skips the signalling NaNs, sel has no effect, and the tie
    // against the scalar rounds down
    result = model.execute(op(FMA, 24, 23, 23, 1, 1, 0, 32'h3380_0000), 0);
    check(result === word(FMA, 124, 4'b0001), $sformatf("masked FMA completion %h", result));
    check(!model.element_known(24, 0), "masked FMA inactive element");
    check(model.vreg(24, 4) === 32'h3F88_2000, "masked FMA element 4");

    result = model.execute(op(FMAS, 25, 23, 23, 0, 0, 0, 32'h3F80_0000), 0);
    check(result === word(FMAS, 128, 4'b1000), $sformatf("FMAS completion %h", result));
    check(model.vreg(25, 0) === 32'h7FC0_0000 && model.vreg(25, 4) === 32'h4004_0000, "FMAS values");
  endtask

  // Illegal codes and counters
  task automatic test_illegal_and_counters();
    logic [31:0] result;
    logic [31:0] previous;
    logic [5:0] codes [5] = '{6'h00, 6'h0C, 6'h0D, 6'h25, 6'h3F};

    previous = model.vreg(25, 4);
    model.set_ctrl(0, 1);
    foreach (codes[n]) begin
      result = model.execute(op(codes[n], 25, 23, 23, 0, 1, 0, 32'h0), 0);
      check(result === word(codes[n], 0, 0, 1), $sformatf("illegal code %h completion %h", codes[n], result));
    end
    check(model.vreg(25, 4) === previous, "illegal changes nothing");
    check(model.perf_ops() == 5 && model.perf_elems() == 0, "illegal ops counted with count 0");

    void'(model.execute(op(ADD, 26, 23, 23), 0));
    void'(model.execute(op(STORE, 0, 23, 0, 0, 1, 0), 0));
    check(model.perf_ops() == 7 && model.perf_elems() == 252 && model.perf_elems_known(), "counters while enabled");
    model.set_ctrl(0, 0);
    void'(model.execute(op(ADD, 26, 23, 23), 0));
    check(model.perf_ops() == 7, "counters hold while disabled");

    // Core reset clears counters, numbering, masks and stores, keeps CTRL
    model.set_ctrl(1, 1);
    model.reset_core();
    check(model.perf_ops() == 0 && model.perf_elems() == 0, "core reset clears counters");
    check(model.loads_executed() == 0 && model.stores_executed() == 0, "core reset numbering");
    check(model.store_beats_expected() == 0, "core reset drops stores");
    check(model.mreg(0) === '0 && !model.element_known(23, 4), "core reset state");
    check(model.ctrl_sat && model.ctrl_count_en, "core reset keeps CTRL");
    model.reset_apb();
    check(!model.ctrl_sat && !model.ctrl_count_en, "APB reset clears CTRL");
  endtask

  initial begin
    string path;

    errors = 0;
    checks = 0;
    next_id = 0;
    model = new();

    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/fma_vectors.hex";

    test_fma_directed();
    test_load_store();
    test_integer();
    test_integer_random();
    test_compare_mask();
    test_unknown();
    test_fp_ops();
    test_illegal_and_counters();

    model.reset_core();
    test_fma_vectors(path);

    if (errors != 0)
      $fatal(1, "model self-test: %0d of %0d checks failed", errors, checks);
    $display("model self-test: PASS, %0d checks", checks);
    $finish;
  end

endmodule
