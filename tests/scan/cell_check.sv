// Scan flop models against the expected QN = !(SE ? SI : D), for every drive and flavour
`timescale 1ns / 1ps

module cell_check;

  logic clk = 1'b0;
  logic d;
  logic se;
  logic si;
  wire [7:0] qn;

  SDFHx1_ASAP7_75t_L  x1_l  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[0]));
  SDFHx2_ASAP7_75t_L  x2_l  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[1]));
  SDFHx3_ASAP7_75t_L  x3_l  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[2]));
  SDFHx4_ASAP7_75t_L  x4_l  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[3]));
  SDFHx1_ASAP7_75t_SL x1_sl (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[4]));
  SDFHx2_ASAP7_75t_SL x2_sl (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[5]));
  SDFHx3_ASAP7_75t_SL x3_sl (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[6]));
  SDFHx4_ASAP7_75t_SL x4_sl (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[7]));

  int errors = 0;
  logic expected;

  task automatic apply(input logic next_d, input logic next_se, input logic next_si);
    d = next_d;
    se = next_se;
    si = next_si;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
  endtask

  initial begin
    // QN holds its value between edges
    apply(1'b0, 1'b1, 1'b1);
    si = 1'b0;
    d = 1'b1;
    #1;
    if (qn !== 8'h00) begin
      $display("error: QN follows the inputs between edges (%b)", qn);
      errors++;
    end

    for (int code = 0; code < 8; code++) begin
      apply(code[0], code[1], code[2]);
      expected = !(code[1] ? code[2] : code[0]);
      if (qn !== {8{expected}}) begin
        $display("error: D=%0d SE=%0d SI=%0d gives QN %b, expected %0d", code[0], code[1], code[2], qn, expected);
        errors++;
      end
    end

    // In shift an unknown D must not reach QN
    apply(1'bx, 1'b1, 1'b0);
    if (qn !== 8'hff) begin
      $display("error: D=x SE=1 SI=0 gives QN %b", qn);
      errors++;
    end
    apply(1'bx, 1'b1, 1'b1);
    if (qn !== 8'h00) begin
      $display("error: D=x SE=1 SI=1 gives QN %b", qn);
      errors++;
    end

    if (errors == 0) begin
      $display("SCAN CELL PASS: SDFH models invert and select SI when SE is high");
    end else begin
      $display("SCAN CELL FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
