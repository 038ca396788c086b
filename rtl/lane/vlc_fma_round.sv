// Normalization, round to nearest even, flush and overflow of the FMA sum
module vlc_fma_round
  import vlc_pkg::*;
(
  input  logic [73:0] magnitude_coarse,
  input  logic [6:0]  leading_zeros,
  input  logic        sticky_in,
  input  logic        sign,
  input  logic [9:0]  exp_base,
  output logic [31:0] result,
  output logic [3:0]  flags
);

  logic [73:0] normalized;
  logic [23:0] mantissa;
  logic        guard;
  logic [48:0] below_guard;
  logic        sticky;

  // EX3 already shifted by the upper count bits, so only bits 3:0 remain
  assign normalized = magnitude_coarse << leading_zeros[3:0];
  assign mantissa = normalized[73:50];
  assign guard = normalized[49];

  // Sticky straight from the input, so it runs beside the shifter
  always_comb begin
    for (int k = 0; k < 49; k++) begin
      below_guard[k] = magnitude_coarse[k] && ({3'b000, leading_zeros[3:0]} <= 7'(48 - k));
    end
  end

  assign sticky = sticky_in || (below_guard != '0);

  // Mantissa increment
  // The increment is a prefix adder too, because the synthesis flow otherwise
  // chains it into half-adder cells.
  logic        round_up;
  logic        inexact;
  logic [24:0] mantissa_same;
  logic [24:0] mantissa_next;
  logic [22:0] fraction;
  logic        mantissa_carry;

  assign round_up = guard && (sticky || mantissa[0]);
  assign inexact = guard || sticky;

  vlc_alu_add #(
    .WIDTH (25)
  ) u_increment (
    .x            ({1'b0, mantissa}),
    .y            (25'd0),
    .sum          (mantissa_same),
    .sum_plus_one (mantissa_next)
  );

  // A carry out leaves a zero fraction, which is what the incremented exponent needs
  assign fraction = round_up ? mantissa_next[22:0] : mantissa[22:0];
  assign mantissa_carry = round_up && mantissa_next[24];

  // Exponent and its successor, both from exp_base + ~lzc plus 1 or 2
  logic [9:0] exponent_sum;
  logic [9:0] exponent_majority;
  logic [9:0] exponent_carry;
  logic [9:0] exponent;
  logic [9:0] exponent_plus_one;
  logic [9:0] exponent_final;

  assign exponent_sum = exp_base ^ ~{3'b000, leading_zeros} ^ 10'd1;
  assign exponent_majority = (exp_base & ~{3'b000, leading_zeros})
                           | (exp_base & 10'd1)
                           | (~{3'b000, leading_zeros} & 10'd1);
  assign exponent_carry = {exponent_majority[8:0], 1'b0};

  vlc_alu_add #(
    .WIDTH (10)
  ) u_exponent (
    .x            (exponent_sum),
    .y            (exponent_carry),
    .sum          (exponent),
    .sum_plus_one (exponent_plus_one)
  );

  assign exponent_final = mantissa_carry ? exponent_plus_one : exponent;

  // Range checks on both candidates, picked by the mantissa carry
  logic too_small;
  logic too_large;

  assign too_small = mantissa_carry
                   ? (exponent_plus_one[9] || exponent_plus_one == 10'd0)
                   : (exponent[9] || exponent == 10'd0);
  assign too_large = mantissa_carry
                   ? (!exponent_plus_one[9] && exponent_plus_one[8:0] >= 9'd255)
                   : (!exponent[9] && exponent[8:0] >= 9'd255);

  logic exact_zero;

  assign exact_zero = leading_zeros == 7'd74 && !sticky_in;

  always_comb begin
    result = {sign, exponent_final[7:0], fraction};
    flags = '0;
    flags[X_NX] = inexact;
    if (exact_zero) begin
      result = '0;
      flags = '0;
    end else if (too_small) begin
      result = {sign, 31'b0};
      flags[X_UF] = 1'b1;
      flags[X_NX] = 1'b1;
    end else if (too_large) begin
      result = {sign, 8'hFF, 23'b0};
      flags[X_OF] = 1'b1;
      flags[X_NX] = 1'b1;
    end
  end

endmodule
