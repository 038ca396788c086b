// Integer add, subtract, logic and compare of one slot
module vlc_alu_int
  import vlc_pkg::*;
(
  input  logic [5:0]  code,
  input  logic        sat,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result,
  output logic        overflow
);

  logic        subtract;
  logic [31:0] addend;
  logic [32:0] sum;
  logic [32:0] sum_plus_one;
  logic [32:0] total;
  logic        signed_overflow;
  logic        less_signed;
  logic        less_unsigned;
  logic [31:0] clamped;

  // One adder serves ADD, SUB and the compares. Only those codes use it,
  // so two code bits are enough to pick subtraction.
  assign subtract = code[4] || !code[0];
  assign addend = subtract ? ~operand_b : operand_b;

  vlc_alu_add #(
    .WIDTH (33)
  ) u_add (
    .x            ({1'b0, operand_a}),
    .y            ({1'b0, addend}),
    .sum          (sum),
    .sum_plus_one (sum_plus_one)
  );

  assign total = subtract ? sum_plus_one : sum;
  assign signed_overflow = (operand_a[31] == addend[31]) && (total[31] != operand_a[31]);
  assign less_signed = total[31] ^ signed_overflow;
  assign less_unsigned = !total[32];
  assign clamped = operand_a[31] ? 32'h8000_0000 : 32'h7FFF_FFFF;

  always_comb begin
    result = '0;
    overflow = 1'b0;
    case (code)
      OP_ADD, OP_SUB: begin
        result = (sat && signed_overflow) ? clamped : total[31:0];
        overflow = signed_overflow;
      end
      OP_AND: result = operand_a & operand_b;
      OP_OR: result = operand_a | operand_b;
      OP_XOR: result = operand_a ^ operand_b;
      OP_CMPEQ: result = {31'b0, operand_a == operand_b};
      OP_CMPLT: result = {31'b0, less_signed};
      OP_CMPLTU: result = {31'b0, less_unsigned};
      default: ;
    endcase
  end

endmodule
