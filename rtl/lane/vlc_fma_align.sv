// Addend alignment into the 75-bit sum window, with its sticky bit
module vlc_fma_align (
  input  logic [23:0] addend,
  input  logic [6:0]  shift,
  input  logic        subtract,
  output logic [74:0] row,
  output logic        sticky
);

  logic [73:0] placed;
  logic [73:0] aligned;
  logic [23:0] lost;

  assign placed = {addend, 50'b0};
  assign aligned = placed >> shift;

  // The row is one's complement for a subtraction; the missing +1 is the adder's carry in
  assign row = {1'b0, aligned} ^ {75{subtract}};

  // Bit j of the addend falls below window bit 0 once shift reaches j + 51
  always_comb begin
    for (int j = 0; j < 24; j++) begin
      lost[j] = addend[j] && (shift >= 7'(j + 51));
    end
  end

  assign sticky = |lost;

endmodule
