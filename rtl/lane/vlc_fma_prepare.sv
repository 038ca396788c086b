// FP32 operand unpacking, special cases and addend placement for FMA and FMAS
module vlc_fma_prepare (
  input  logic        swap,
  input  logic [31:0] src1,
  input  logic [31:0] src2,
  input  logic [31:0] scalar,
  output logic [23:0] multiplicand,
  output logic [23:0] multiplier,
  output logic [23:0] addend,
  output logic [6:0]  shift,
  output logic [9:0]  exp_base,
  output logic        product_sign,
  output logic        subtract,
  output logic        special,
  output logic [31:0] special_value,
  output logic        invalid
);

  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;

  assign a = src1;
  assign b = swap ? scalar : src2;
  assign c = swap ? src2 : scalar;

  // Operand classes
  logic zero_a;
  logic zero_b;
  logic zero_c;
  logic inf_a;
  logic inf_b;
  logic inf_c;
  logic nan_a;
  logic nan_b;
  logic nan_c;
  logic signalling;

  assign zero_a = a[30:23] == 8'h00;
  assign zero_b = b[30:23] == 8'h00;
  assign zero_c = c[30:23] == 8'h00;
  assign inf_a = a[30:23] == 8'hFF && a[22:0] == '0;
  assign inf_b = b[30:23] == 8'hFF && b[22:0] == '0;
  assign inf_c = c[30:23] == 8'hFF && c[22:0] == '0;
  assign nan_a = a[30:23] == 8'hFF && a[22:0] != '0;
  assign nan_b = b[30:23] == 8'hFF && b[22:0] != '0;
  assign nan_c = c[30:23] == 8'hFF && c[22:0] != '0;
  assign signalling = (nan_a && !a[22]) || (nan_b && !b[22]) || (nan_c && !c[22]);

  // Subnormal inputs read as zero, so a zero exponent clears the hidden bit and the fraction
  assign multiplicand = zero_a ? 24'b0 : {1'b1, a[22:0]};
  assign multiplier = zero_b ? 24'b0 : {1'b1, b[22:0]};
  assign addend = zero_c ? 24'b0 : {1'b1, c[22:0]};

  assign product_sign = a[31] ^ b[31];
  assign subtract = product_sign ^ c[31];

  // Special results
  logic infinity_times_zero;
  logic product_infinite;
  logic infinity_minus_infinity;
  logic nan_result;
  logic infinite_result;
  logic zero_result;

  assign infinity_times_zero = (inf_a && zero_b) || (zero_a && inf_b);
  assign product_infinite = (inf_a && !zero_b && !nan_b) || (inf_b && !zero_a && !nan_a);
  assign infinity_minus_infinity = product_infinite && inf_c && subtract;
  assign nan_result = nan_a || nan_b || nan_c || infinity_times_zero || infinity_minus_infinity;
  assign infinite_result = !nan_result && (product_infinite || inf_c);
  assign zero_result = !nan_result && !infinite_result && (zero_a || zero_b) && zero_c;

  // Infinity times zero raises NV even when the addend is a quiet NaN
  assign invalid = signalling || infinity_times_zero || infinity_minus_infinity;
  assign special = nan_result || infinite_result || zero_result;

  always_comb begin
    if (nan_result) begin
      special_value = 32'h7FC0_0000;
    end else if (infinite_result) begin
      special_value = {product_infinite ? product_sign : c[31], 8'hFF, 23'b0};
    end else begin
      special_value = {product_sign && c[31], 31'b0};
    end
  end

  // Addend placement
  // The product P sits at window bits 47:0 and the addend at bits 73:50 when shift is 0.
  // An addend more than two bits above the product is held at the top and the product
  // only contributes its sticky weight, which rounds the same as at its true position.
  logic [9:0]  exp_a;
  logic [9:0]  exp_b;
  logic [9:0]  exp_c;
  logic [9:0]  product_exp;
  logic [10:0] shift_raw;
  logic        addend_on_top;

  assign exp_a = {2'b00, a[30:23]};
  assign exp_b = {2'b00, b[30:23]};
  assign exp_c = {2'b00, c[30:23]};

  // Exponent sums go through carry-save steps and prefix adders, since a plain
  // adder here maps onto a ripple of full-adder cells.
  localparam logic [9:0] PRODUCT_OFFSET = 10'(-100);
  localparam logic [10:0] SHIFT_OFFSET = 11'(-99);

  logic [9:0]  product_sum;
  logic [9:0]  product_carry;
  logic [9:0]  product_majority;
  logic [9:0]  product_exp_plus_one;

  assign product_sum = exp_a ^ exp_b ^ PRODUCT_OFFSET;
  assign product_majority = (exp_a & exp_b) | (exp_a & PRODUCT_OFFSET) | (exp_b & PRODUCT_OFFSET);
  assign product_carry = {product_majority[8:0], 1'b0};

  vlc_alu_add #(
    .WIDTH (10)
  ) u_product_exp (
    .x            (product_sum),
    .y            (product_carry),
    .sum          (product_exp),
    .sum_plus_one (product_exp_plus_one)
  );

  // ea + eb + ~ec is ea + eb - ec - 1, so the constant is -99
  logic [10:0] difference_sum;
  logic [10:0] difference_majority;
  logic [10:0] difference_carry;
  logic [10:0] shift_sum;
  logic [10:0] shift_majority;
  logic [10:0] shift_carry;
  logic [10:0] shift_raw_plus_one;

  assign difference_sum = {1'b0, exp_a} ^ {1'b0, exp_b} ^ ~{1'b0, exp_c};
  assign difference_majority = ({1'b0, exp_a} & {1'b0, exp_b})
                             | ({1'b0, exp_a} & ~{1'b0, exp_c})
                             | ({1'b0, exp_b} & ~{1'b0, exp_c});
  assign difference_carry = {difference_majority[9:0], 1'b0};
  assign shift_sum = difference_sum ^ difference_carry ^ SHIFT_OFFSET;
  assign shift_majority = (difference_sum & difference_carry)
                        | (difference_sum & SHIFT_OFFSET)
                        | (difference_carry & SHIFT_OFFSET);
  assign shift_carry = {shift_majority[9:0], 1'b0};

  vlc_alu_add #(
    .WIDTH (11)
  ) u_shift (
    .x            (shift_sum),
    .y            (shift_carry),
    .sum          (shift_raw),
    .sum_plus_one (shift_raw_plus_one)
  );

  assign addend_on_top = zero_a || zero_b || (!zero_c && shift_raw[10]);

  always_comb begin
    if (addend_on_top || shift_raw[10]) begin
      shift = 7'd0;
    end else if (shift_raw[9:0] > 10'd74) begin
      shift = 7'd74;
    end else begin
      shift = shift_raw[6:0];
    end
  end

  // Biased exponent of a leading one at window bit 73
  assign exp_base = addend_on_top ? exp_c : product_exp;

endmodule
