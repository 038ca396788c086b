// Two-flop synchronizer for a level signal
module vlc_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  // No reset: the input is a level that settles within two cycles
  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
