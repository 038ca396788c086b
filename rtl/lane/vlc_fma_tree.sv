// Booth partial products and carry-save tree of the product plus the aligned addend
module vlc_fma_tree (
  input  logic [23:0] multiplicand,
  input  logic [12:0] negative,
  input  logic [12:0] one,
  input  logic [12:0] two,
  input  logic [74:0] addend_row,
  output logic [74:0] sum_row,
  output logic [74:0] carry_row
);

  localparam int W = 75;

  function automatic logic [W-1:0] csa_sum(input logic [W-1:0] x, input logic [W-1:0] y, input logic [W-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [W-1:0] csa_carry(input logic [W-1:0] x, input logic [W-1:0] y, input logic [W-1:0] z);
    logic [W-1:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[W-2:0], 1'b0};
  endfunction

  // Sign correction of rows 0 to 11
  // Each negative row is written as -2^25 + q + 1. The -2^25 terms become an inverted
  // sign bit per row plus one constant, so the whole tree is exact modulo 2^75.
  function automatic logic [W-1:0] sign_constant();
    logic [W-1:0] constant_sum;
    constant_sum = '0;
    for (int i = 0; i < 12; i++) begin
      constant_sum = constant_sum - (W'(1) << (25 + 2 * i));
    end
    return constant_sum;
  endfunction

  localparam logic [W-1:0] SIGN_CONSTANT = sign_constant();

  // Partial products
  logic [W-1:0] rows [15];

  always_comb begin
    logic [24:0] magnitude;
    logic [W-1:0] signs;
    signs = '0;
    for (int i = 0; i < 13; i++) begin
      magnitude = one[i] ? {1'b0, multiplicand} : (two[i] ? {multiplicand, 1'b0} : 25'b0);
      rows[i] = W'(magnitude ^ {25{negative[i]}}) << (2 * i);
    end
    for (int i = 0; i < 12; i++) begin
      signs[2*i] = negative[i];
      signs[25+2*i] = !negative[i];
    end
    rows[13] = signs;
    rows[14] = SIGN_CONSTANT;
  end

  // Level 1: 15 rows to 10
  logic [W-1:0] level1 [10];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      level1[2*k] = csa_sum(rows[3*k], rows[3*k+1], rows[3*k+2]);
      level1[2*k+1] = csa_carry(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
  end

  // Level 2: 10 rows to 7
  logic [W-1:0] level2 [7];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      level2[2*k] = csa_sum(level1[3*k], level1[3*k+1], level1[3*k+2]);
      level2[2*k+1] = csa_carry(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
    level2[6] = level1[9];
  end

  // Level 3: 7 rows to 5
  logic [W-1:0] level3 [5];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      level3[2*k] = csa_sum(level2[3*k], level2[3*k+1], level2[3*k+2]);
      level3[2*k+1] = csa_carry(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end
    level3[4] = level2[6];
  end

  // Level 4: addend joins here because its shifter is slower than the first three levels
  logic [W-1:0] level4 [4];

  always_comb begin
    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = csa_sum(level3[3], level3[4], addend_row);
    level4[3] = csa_carry(level3[3], level3[4], addend_row);
  end

  // Levels 5 and 6
  logic [W-1:0] level5 [3];

  always_comb begin
    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  assign sum_row = csa_sum(level5[0], level5[1], level5[2]);
  assign carry_row = csa_carry(level5[0], level5[1], level5[2]);

endmodule
