// Trenton-VLC shared sizes and operation encoding
package vlc_pkg;

  // Sizing
  parameter int SLOTS = 2;
  parameter int LANES = 4;
  parameter int GROUPS = 8;
  parameter int ELEMENTS = 4;
  parameter int VREGS = 32;
  parameter int MREGS = 8;
  parameter int TAG_BITS = 4;
  parameter int QUEUE_DEPTH = 8;
  parameter int LANE_CHAINS = 4;
  parameter int TOP_CHAINS = 4;
  parameter int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;

  // Sequencer op fields (seq_op)
  parameter int F_CODE_LO = 0;
  parameter int F_VD_LO = 6;
  parameter int F_VS1_LO = 11;
  parameter int F_VS2_LO = 16;
  parameter int F_SEL = 21;
  parameter int F_MASKED = 22;
  parameter int F_MREG_LO = 23;
  parameter int F_SCALAR_LO = 32;
  parameter int F_ID_LO = 64;

  // Lane operations
  parameter logic [5:0] OP_ADD = 6'h01;
  parameter logic [5:0] OP_SUB = 6'h02;
  parameter logic [5:0] OP_AND = 6'h03;
  parameter logic [5:0] OP_OR = 6'h04;
  parameter logic [5:0] OP_XOR = 6'h05;
  parameter logic [5:0] OP_FMA = 6'h08;
  parameter logic [5:0] OP_FMAS = 6'h09;
  parameter logic [5:0] OP_CMPEQ = 6'h10;
  parameter logic [5:0] OP_CMPLT = 6'h11;
  parameter logic [5:0] OP_CMPLTU = 6'h12;
  parameter logic [5:0] OP_LOAD = 6'h18;
  parameter logic [5:0] OP_STORE = 6'h19;

  // Mask operations, executed by the top
  parameter logic [5:0] OP_MSETW = 6'h20;
  parameter logic [5:0] OP_MAND = 6'h21;
  parameter logic [5:0] OP_MOR = 6'h22;
  parameter logic [5:0] OP_MXOR = 6'h23;
  parameter logic [5:0] OP_MANDN = 6'h24;

  // Completion word fields (cmp_data)
  parameter int C_COUNT_LO = 0;
  parameter int C_FLAGS_LO = 8;
  parameter int C_MORE = 12;
  parameter int C_ILLEGAL = 13;
  parameter int C_CODE_LO = 16;
  parameter int C_ID_LO = 24;

  // Exception flags (done_status, cmp_data[11:8])
  parameter int X_NX = 0;
  parameter int X_UF = 1;
  parameter int X_OF = 2;
  parameter int X_NV = 3;

  function automatic logic is_lane_op(input logic [5:0] code);
    case (code)
      OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR: return 1'b1;
      OP_FMA, OP_FMAS: return 1'b1;
      OP_CMPEQ, OP_CMPLT, OP_CMPLTU: return 1'b1;
      OP_LOAD, OP_STORE: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic is_mask_op(input logic [5:0] code);
    case (code)
      OP_MSETW, OP_MAND, OP_MOR, OP_MXOR, OP_MANDN: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic is_compare(input logic [5:0] code);
    return code == OP_CMPEQ || code == OP_CMPLT || code == OP_CMPLTU;
  endfunction

endpackage
