// Self-checking vector testbench for vlc_slot
module slot_tb;

  localparam int LATENCY = 4;

  logic        clk;
  logic        valid_in;
  logic [5:0]  code;
  logic        sel;
  logic        sat;
  logic [31:0] src1;
  logic [31:0] src2;
  logic [31:0] scalar;
  logic        valid_out;
  logic [31:0] result;
  logic [3:0]  flags;

  vlc_slot dut (
    .clk       (clk),
    .valid_in  (valid_in),
    .code      (code),
    .sel       (sel),
    .sat       (sat),
    .src1      (src1),
    .src2      (src2),
    .scalar    (scalar),
    .valid_out (valid_out),
    .result    (result),
    .flags     (flags)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // Expected outputs of the last LATENCY cycles, oldest first
  logic        expect_valid [LATENCY];
  logic [31:0] expect_result [LATENCY];
  logic [3:0]  expect_flags [LATENCY];
  int          expect_line [LATENCY];

  string path;
  string text;
  int    file;
  int    line;
  int    fields;
  int    checked;
  int    errors;
  int    idle;
  int    warmup;
  logic [31:0] vector_code;
  logic [31:0] vector_sel;
  logic [31:0] vector_sat;
  logic [31:0] vector_src1;
  logic [31:0] vector_src2;
  logic [31:0] vector_scalar;
  logic [31:0] vector_result;
  logic [31:0] vector_flags;
  logic        more;

  // A vector line is eight hex fields of fixed width, so x and z digits never sneak in
  function automatic bit well_formed(string candidate);
    string body;
    body = candidate.substr(0, 43);
    if (candidate.len() < 44 || candidate.len() > 45) begin
      return 1'b0;
    end
    for (int i = 0; i < 44; i++) begin
      if (!(body[i] inside {[8'h30:8'h39], [8'h61:8'h66], 8'h20})) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Check what left the pipeline, then shift the expectations
  task automatic check_output();
    if (warmup < LATENCY) begin
      warmup++;
    end else if (valid_out !== expect_valid[0]) begin
      errors++;
      $display("ERROR valid_out=%b, expected %b (line %0d)", valid_out, expect_valid[0], expect_line[0]);
    end else if (expect_valid[0]) begin
      checked++;
      if (result !== expect_result[0] || flags !== expect_flags[0]) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR line %0d: result %08h flags %h, expected %08h flags %h",
                   expect_line[0], result, flags, expect_result[0], expect_flags[0]);
        end
      end
    end
    for (int i = 0; i < LATENCY - 1; i++) begin
      expect_valid[i] = expect_valid[i+1];
      expect_result[i] = expect_result[i+1];
      expect_flags[i] = expect_flags[i+1];
      expect_line[i] = expect_line[i+1];
    end
  endtask

  // Idle cycles carry random operands, which must not disturb anything
  task automatic drive_idle();
    valid_in = 1'b0;
    code = 6'($urandom);
    sel = 1'($urandom);
    sat = 1'($urandom);
    src1 = $urandom;
    src2 = $urandom;
    scalar = $urandom;
    expect_valid[LATENCY-1] = 1'b0;
    expect_line[LATENCY-1] = 0;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=<file> given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($urandom(7));

    line = 0;
    checked = 0;
    errors = 0;
    warmup = 0;
    more = 1'b1;
    for (int i = 0; i < LATENCY; i++) begin
      expect_valid[i] = 1'b0;
    end

    while (more || warmup < LATENCY || expect_valid.or() != 1'b0) begin
      @(negedge clk);
      check_output();
      idle = more ? int'($urandom_range(0, 15) == 0) : 1;
      if (idle == 0) begin
        if ($fgets(text, file) == 0) begin
          more = 1'b0;
          drive_idle();
        end else begin
          fields = $sscanf(text, "%h %h %h %h %h %h %h %h", vector_code, vector_sel, vector_sat,
                           vector_src1, vector_src2, vector_scalar, vector_result, vector_flags);
          if (fields != 8 || !well_formed(text) || $isunknown({vector_code, vector_sel, vector_sat, vector_src1, vector_src2,
                                         vector_scalar, vector_result, vector_flags})) begin
            $fatal(1, "%s line %0d does not parse: %s", path, line + 1, text);
          end
          line++;
          valid_in = 1'b1;
          code = vector_code[5:0];
          sel = vector_sel[0];
          sat = vector_sat[0];
          src1 = vector_src1;
          src2 = vector_src2;
          scalar = vector_scalar;
          expect_valid[LATENCY-1] = 1'b1;
          expect_result[LATENCY-1] = vector_result;
          expect_flags[LATENCY-1] = vector_flags[3:0];
          expect_line[LATENCY-1] = line;
        end
      end else begin
        drive_idle();
      end
    end
    $fclose(file);

    if (line == 0) begin
      $fatal(1, "%s holds no vectors", path);
    end
    if (checked != line) begin
      $fatal(1, "checked %0d results of %0d vectors", checked, line);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d of %0d vectors wrong", errors, checked);
    end
    $display("PASS: %0d vectors", checked);
    $finish;
  end

endmodule
