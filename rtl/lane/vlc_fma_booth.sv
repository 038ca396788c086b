// Radix-4 Booth recoding of the 24-bit multiplier
module vlc_fma_booth (
  input  logic [23:0] multiplier,
  output logic [12:0] negative,
  output logic [12:0] one,
  output logic [12:0] two
);

  logic [26:0] padded;

  assign padded = {2'b00, multiplier, 1'b0};

  // Digit i looks at multiplier bits 2i+1, 2i and 2i-1
  always_comb begin
    for (int i = 0; i < 13; i++) begin
      negative[i] = padded[2*i+2];
      one[i] = padded[2*i+1] ^ padded[2*i];
      two[i] = (padded[2*i+2] && !padded[2*i+1] && !padded[2*i])
            || (!padded[2*i+2] && padded[2*i+1] && padded[2*i]);
    end
  end

endmodule
