// Leading-zero count of the 74-bit magnitude, 74 when it is zero
module vlc_fma_lzc (
  input  logic [73:0] value,
  output logic [6:0]  count
);

  // A one is placed just below the value so that zero counts as 74
  logic [127:0] padded;

  assign padded = {value, 1'b1, 53'b0};

  // Node n of level k covers 2^k bits, most significant first
  logic [127:0] found [8];
  logic [6:0]   zeros [8][128];

  always_comb begin
    for (int n = 0; n < 128; n++) begin
      found[0][n] = padded[127-n];
      zeros[0][n] = '0;
    end
    for (int k = 1; k < 8; k++) begin
      found[k] = '0;
      for (int n = 0; n < 128; n++) begin
        zeros[k][n] = '0;
      end
      for (int n = 0; n < (128 >> k); n++) begin
        found[k][n] = found[k-1][2*n] | found[k-1][2*n+1];
        zeros[k][n] = found[k-1][2*n] ? zeros[k-1][2*n] : zeros[k-1][2*n+1];
        zeros[k][n][k-1] = !found[k-1][2*n];
      end
    end
  end

  assign count = zeros[7][0];

endmodule
