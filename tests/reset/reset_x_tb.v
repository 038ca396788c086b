// Four-state reset check: every control output is known once both resets have acted
`timescale 1ns/1ps
module reset_x_tb;

  reg clk = 0;
  reg pclk = 0;
  reg rst_n = 0;
  reg presetn = 0;
  reg [95:0] seq_op = 96'bx;
  reg [127:0] ld_data = 128'bx;
  reg [6:0] ld_tag = 7'bx;
  reg [11:0] apb_paddr = 12'bx;
  reg [31:0] apb_pwdata = 32'bx;
  reg [19:0] scan_in = 20'bx;

  wire seq_ready;
  wire cmp_valid;
  wire [31:0] cmp_data;
  wire ld_ready;
  wire ld_credit;
  wire st_valid;
  wire [127:0] st_data;
  wire [3:0] st_enable;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [19:0] scan_out;

  always #0.5555 clk = !clk;
  always #5.0 pclk = !pclk;

  // Handshake inputs are held idle, data inputs unknown
  vlc_cluster dut (
    .clk (clk), .rst_n (rst_n), .pclk (pclk), .presetn (presetn),
    .seq_valid (1'b0), .seq_ready (seq_ready), .seq_op (seq_op),
    .cmp_valid (cmp_valid), .cmp_data (cmp_data),
    .ld_valid (1'b0), .ld_ready (ld_ready), .ld_tag (ld_tag), .ld_data (ld_data), .ld_credit (ld_credit),
    .st_valid (st_valid), .st_ready (1'b0), .st_data (st_data), .st_enable (st_enable),
    .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata), .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (scan_in), .scan_out (scan_out)
  );

  wire [6:0] control = {seq_ready, cmp_valid, ld_ready, ld_credit, st_valid, apb_pready, apb_pslverr};
  integer errors = 0;
  integer cycle;

  initial begin
    // Both resets for their minimum length, then released apart
    #80 presetn = 1;
    #3.3 rst_n = 1;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(posedge clk);
      #0.1;
      if (^control === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5) $display("unknown control output in cycle %0d after reset: %b", cycle, control);
      end
    end
    if (errors == 0 && seq_ready !== 1'b1) begin
      $display("seq_ready never rose after reset");
      errors = 1;
    end
    if (errors == 0) $display("RESET X PASS");
    else $display("RESET X FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
