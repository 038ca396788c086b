// One issue slot of the lane, with FP32 fused multiply-add and the integer ALU at four cycles.
// EX1 unpacks the operands, Booth-recodes the multiplier and settles FP special cases. EX2
// reduces the partial products and the aligned addend to carry-save form and runs the integer
// ALU, whose results join the special cases on a bypass to the output. EX3 adds the carry-save
// pair, counts leading zeros and starts the normalize shift, and EX4 finishes it, rounds once and packs.
module vlc_slot
  import vlc_pkg::*;
(
  input  logic        clk,
  input  logic        valid_in,
  input  logic [5:0]  code,
  input  logic        sel,
  input  logic        sat,
  input  logic [31:0] src1,
  input  logic [31:0] src2,
  input  logic [31:0] scalar,
  output logic        valid_out,
  output logic [31:0] result,
  output logic [3:0]  flags
);

  // EX1: FP operands and special cases
  // Integer operands only pass through EX1, with src1 in the bypass register.
  // Their ALU sits in EX2, which has the slack for a 32-bit add.
  logic        fused;
  logic [23:0] multiplicand;
  logic [23:0] multiplier;
  logic [23:0] addend;
  logic [6:0]  shift;
  logic [9:0]  exp_base;
  logic        product_sign;
  logic        subtract;
  logic        special;
  logic [31:0] special_value;
  logic        invalid;

  assign fused = code == OP_FMA || code == OP_FMAS;

  vlc_fma_prepare u_prepare (
    .swap          (code == OP_FMAS),
    .src1          (src1),
    .src2          (src2),
    .scalar        (scalar),
    .multiplicand  (multiplicand),
    .multiplier    (multiplier),
    .addend        (addend),
    .shift         (shift),
    .exp_base      (exp_base),
    .product_sign  (product_sign),
    .subtract      (subtract),
    .special       (special),
    .special_value (special_value),
    .invalid       (invalid)
  );

  logic [12:0] booth_negative;
  logic [12:0] booth_one;
  logic [12:0] booth_two;

  vlc_fma_booth u_booth (
    .multiplier (multiplier),
    .negative   (booth_negative),
    .one        (booth_one),
    .two        (booth_two)
  );

  // EX1 registers
  logic        ex1_valid;
  logic [23:0] ex1_multiplicand;
  logic [12:0] ex1_booth_negative;
  logic [12:0] ex1_booth_one;
  logic [12:0] ex1_booth_two;
  logic [23:0] ex1_addend;
  logic [6:0]  ex1_shift;
  logic [9:0]  ex1_exp_base;
  logic        ex1_product_sign;
  logic        ex1_subtract;
  logic        ex1_fused;
  logic        ex1_invalid;
  logic [5:0]  ex1_code;
  logic        ex1_sat;
  logic [31:0] ex1_operand_b;
  logic        ex1_bypass;
  logic [31:0] ex1_bypass_value;

  always_ff @(posedge clk) begin
    ex1_valid <= valid_in;
    ex1_multiplicand <= multiplicand;
    ex1_booth_negative <= booth_negative;
    ex1_booth_one <= booth_one;
    ex1_booth_two <= booth_two;
    ex1_addend <= addend;
    ex1_shift <= shift;
    ex1_exp_base <= exp_base;
    ex1_product_sign <= product_sign;
    ex1_subtract <= subtract;
    ex1_fused <= fused;
    ex1_invalid <= invalid;
    ex1_code <= code;
    ex1_sat <= sat;
    ex1_operand_b <= sel ? scalar : src2;
    ex1_bypass <= !fused || special;
    ex1_bypass_value <= fused ? special_value : src1;
  end

  // EX2: addend alignment and carry-save tree
  logic [74:0] addend_row;
  logic        addend_sticky;
  logic [74:0] sum_row;
  logic [74:0] carry_row;

  vlc_fma_align u_align (
    .addend   (ex1_addend),
    .shift    (ex1_shift),
    .subtract (ex1_subtract),
    .row      (addend_row),
    .sticky   (addend_sticky)
  );

  vlc_fma_tree u_tree (
    .multiplicand (ex1_multiplicand),
    .negative     (ex1_booth_negative),
    .one          (ex1_booth_one),
    .two          (ex1_booth_two),
    .addend_row   (addend_row),
    .sum_row      (sum_row),
    .carry_row    (carry_row)
  );

  // EX2: integer ALU
  logic [31:0] int_result;
  logic        int_overflow;
  logic [3:0]  bypass_flags;

  vlc_alu_int u_alu (
    .code      (ex1_code),
    .sat       (ex1_sat),
    .operand_a (ex1_bypass_value),
    .operand_b (ex1_operand_b),
    .result    (int_result),
    .overflow  (int_overflow)
  );

  always_comb begin
    bypass_flags = '0;
    if (ex1_fused) begin
      bypass_flags[X_NV] = ex1_invalid;
    end else begin
      bypass_flags[X_OF] = int_overflow;
    end
  end

  // EX2 registers
  logic        ex2_valid;
  logic [74:0] ex2_sum_row;
  logic [74:0] ex2_carry_row;
  logic        ex2_sticky;
  logic [9:0]  ex2_exp_base;
  logic        ex2_product_sign;
  logic        ex2_subtract;
  logic        ex2_bypass;
  logic [31:0] ex2_bypass_value;
  logic [3:0]  ex2_bypass_flags;

  always_ff @(posedge clk) begin
    ex2_valid <= ex1_valid;
    ex2_sum_row <= sum_row;
    ex2_carry_row <= carry_row;
    ex2_sticky <= addend_sticky;
    ex2_exp_base <= ex1_exp_base;
    ex2_product_sign <= ex1_product_sign;
    ex2_subtract <= ex1_subtract;
    ex2_bypass <= ex1_bypass;
    ex2_bypass_value <= ex1_fused ? ex1_bypass_value : int_result;
    ex2_bypass_flags <= bypass_flags;
  end

  // EX3: wide add, leading zeros and coarse normalize
  // A subtraction adds the inverted addend and takes carry in 1 unless addend bits
  // fell below the window. A negative sum is the inverted carry-in-0 sum in both cases.
  logic [74:0] total;
  logic [74:0] total_plus_one;
  logic        carry_in;
  logic [74:0] signed_total;
  logic        negative;
  logic [73:0] magnitude;
  logic [6:0]  leading_zeros;

  vlc_alu_add #(
    .WIDTH (75)
  ) u_add (
    .x            (ex2_sum_row),
    .y            (ex2_carry_row),
    .sum          (total),
    .sum_plus_one (total_plus_one)
  );

  assign carry_in = ex2_subtract && !ex2_sticky;
  assign signed_total = carry_in ? total_plus_one : total;
  assign negative = signed_total[74];
  assign magnitude = negative ? ~total[73:0] : signed_total[73:0];

  vlc_fma_lzc u_lzc (
    .value (magnitude),
    .count (leading_zeros)
  );

  // The upper count bits settle early in the count tree, so the coarse part of
  // the normalize shift is done here to relieve EX4.
  logic [73:0] magnitude_coarse;

  assign magnitude_coarse = magnitude << {leading_zeros[6:4], 4'b0000};

  // EX3 registers
  logic        ex3_valid;
  logic [73:0] ex3_magnitude_coarse;
  logic [6:0]  ex3_leading_zeros;
  logic        ex3_sticky;
  logic        ex3_sign;
  logic [9:0]  ex3_exp_base;
  logic        ex3_bypass;
  logic [31:0] ex3_bypass_value;
  logic [3:0]  ex3_bypass_flags;

  always_ff @(posedge clk) begin
    ex3_valid <= ex2_valid;
    ex3_magnitude_coarse <= magnitude_coarse;
    ex3_leading_zeros <= leading_zeros;
    ex3_sticky <= ex2_sticky;
    ex3_sign <= ex2_product_sign ^ negative;
    ex3_exp_base <= ex2_exp_base;
    ex3_bypass <= ex2_bypass;
    ex3_bypass_value <= ex2_bypass_value;
    ex3_bypass_flags <= ex2_bypass_flags;
  end

  // EX4: normalize, round and pack
  logic [31:0] fp_result;
  logic [3:0]  fp_flags;

  vlc_fma_round u_round (
    .magnitude_coarse (ex3_magnitude_coarse),
    .leading_zeros    (ex3_leading_zeros),
    .sticky_in        (ex3_sticky),
    .sign             (ex3_sign),
    .exp_base         (ex3_exp_base),
    .result           (fp_result),
    .flags            (fp_flags)
  );

  // EX4 registers
  always_ff @(posedge clk) begin
    valid_out <= ex3_valid;
    result <= ex3_bypass ? ex3_bypass_value : fp_result;
    flags <= ex3_bypass ? ex3_bypass_flags : fp_flags;
  end

endmodule
