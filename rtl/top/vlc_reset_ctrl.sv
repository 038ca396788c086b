// Reset synchronizers for clk and pclk, and the lanes' registered reset copies
module vlc_reset_ctrl (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       scan_mode,
  output logic       core_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       apb_rst_n
);

  vlc_reset_sync u_core_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_rst_n)
  );

  vlc_reset_sync u_apb_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .scan_mode   (scan_mode),
    .reset_out_n (apb_rst_n)
  );

  // One flop per lane, placed near its lane, so each lane pin is driven from a register
  always_ff @(posedge clk) begin
    lane_rst_n <= {4{core_rst_n}};
  end

endmodule
