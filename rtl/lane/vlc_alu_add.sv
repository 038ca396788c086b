// Kogge-Stone compound adder giving x + y and x + y + 1
module vlc_alu_add #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  localparam int LEVELS = $clog2(WIDTH);

  // The prefix levels are kept because the generic ABC pass inside synth folds them
  // into a ripple, which full-adder extraction then freezes into slow adder cells.
  (* keep *) logic [WIDTH-1:0] generate_bits [LEVELS+1];
  (* keep *) logic [WIDTH-1:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = x ^ y;

  // Prefix levels
  always_comb begin
    generate_bits[0] = x & y;
    propagate_bits[0] = half_sum;
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << level)) begin
          generate_bits[level+1][i] = generate_bits[level][i]
                                    | (propagate_bits[level][i] & generate_bits[level][i-(1<<level)]);
          propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-(1<<level)];
        end else begin
          generate_bits[level+1][i] = generate_bits[level][i];
          propagate_bits[level+1][i] = propagate_bits[level][i];
        end
      end
    end
  end

  // Carry into bit i is the group term of bits i-1 down to 0
  logic [WIDTH-1:0] carry;
  logic [WIDTH-1:0] carry_plus_one;

  assign carry = {generate_bits[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_plus_one = {generate_bits[LEVELS][WIDTH-2:0] | propagate_bits[LEVELS][WIDTH-2:0], 1'b1};
  assign sum = half_sum ^ carry;
  assign sum_plus_one = half_sum ^ carry_plus_one;

endmodule
