// Mask registers, pending bits and the per-lane mask streams
// Each lane gets eight nibbles per lane op on mask_, read from its own slice of the
// mask register, or 1111 for an unmasked op. A compare sets the pending bit of each
// destination group as its own nibble leaves, and the lane's flag_ beat writes the group
// and clears the bit, going straight into a stream that waits on it. Mask ops and
// illegal codes are carried out here, one lane slice at a time.
module vlc_mask_unit
  import vlc_pkg::*;
(
  input  logic                            clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,

  // Stream source
  input  logic [LANES-1:0]                stream_valid,
  input  logic [LANES-1:0]                stream_lane_op,
  input  logic [LANES-1:0]                stream_compare,
  input  logic [LANES-1:0]                stream_masked,
  input  logic [LANES-1:0][2:0]           stream_mreg,
  input  logic [LANES-1:0][2:0]           stream_md,
  output logic [LANES-1:0]                stream_advance,

  // Top-executed ops
  input  logic [LANES-1:0]                exec_valid,
  input  logic [LANES-1:0][5:0]           exec_code,
  input  logic [LANES-1:0][2:0]           exec_md,
  input  logic [LANES-1:0][2:0]           exec_ma,
  input  logic [LANES-1:0][2:0]           exec_mb,
  input  logic [LANES-1:0][31:0]          exec_scalar,
  input  logic [LANES-1:0][TAG_BITS-1:0]  exec_number,
  output logic [LANES-1:0]                exec_advance,
  output logic [LANES-1:0]                top_done_valid,
  output logic [LANES-1:0][TAG_BITS-1:0]  top_done_number,

  // Lane mask ports
  output logic [LANES-1:0]                mask_valid,
  input  logic [LANES-1:0]                mask_ready,
  output logic [LANES-1:0][3:0]           mask_bits,

  // Lane flag ports
  input  logic [LANES-1:0]                flag_valid,
  input  logic [LANES-1:0][2:0]           flag_mreg,
  input  logic [LANES-1:0][2:0]           flag_group,
  input  logic [LANES-1:0][3:0]           flag_bits
);

  logic [31:0] mask_slice [LANES][MREGS];

  // Flag beats, registered on arrival
  logic [LANES-1:0] flag_valid_q;
  logic [LANES-1:0][2:0] flag_mreg_q;
  logic [LANES-1:0][2:0] flag_group_q;
  logic [LANES-1:0][3:0] flag_bits_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flag_valid_q <= '0;
    end else begin
      flag_valid_q <= flag_valid;
    end
  end

  always_ff @(posedge clk) begin
    flag_mreg_q <= flag_mreg;
    flag_group_q <= flag_group;
    flag_bits_q <= flag_bits;
  end

  // Stream output registers and what they carry
  logic [LANES-1:0] out_compare;
  logic [LANES-1:0][2:0] out_md;
  logic [LANES-1:0][2:0] out_group;
  logic [LANES-1:0] compare_leaving;

  // Mask op results and slice writes, one slice per lane
  logic [LANES-1:0] exec_write;
  logic [LANES-1:0][31:0] exec_result;
  logic [LANES-1:0][31:0] write_data;
  logic [LANES-1:0][31:0] write_bits;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [31:0] stream_slice;
    logic [GROUPS*MREGS-1:0] pending;
    logic [MREGS-1:0] pending_any;
    logic [2:0] group;
    logic [3:0] stored_nibble;
    logic [3:0] nibble;
    logic nibble_pending;
    logic forward_hit;
    logic nibble_ready;
    logic destination_busy;
    logic start_blocked;
    logic produce;

    // Pending bits, one a register group
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        pending <= '0;
      end else begin
        if (compare_leaving[k]) begin
          pending[{out_md[k], out_group[k]}] <= 1'b1;
        end
        if (flag_valid_q[k]) begin
          pending[{flag_mreg_q[k], flag_group_q[k]}] <= 1'b0;
        end
      end
    end

    always_comb begin
      for (int r = 0; r < MREGS; r++) begin
        pending_any[r] = |pending[GROUPS * r +: GROUPS];
      end
    end

    // Every flag beat answers a nibble that left, and a bit is never set twice
    always_ff @(posedge clk) begin
      if (core_rst_n) begin
        assert (!flag_valid_q[k] || pending[{flag_mreg_q[k], flag_group_q[k]}]);
        assert (!compare_leaving[k] || !pending[{out_md[k], out_group[k]}]);
      end
    end

    // Nibble for the current group
    assign stream_slice = mask_slice[k][stream_mreg[k]];
    assign stored_nibble = stream_slice[{group, 2'b00} +: 4];
    assign nibble_pending = pending[{stream_mreg[k], group}];
    assign forward_hit = flag_valid_q[k] && flag_mreg_q[k] == stream_mreg[k] && flag_group_q[k] == group;
    assign nibble_ready = !stream_masked[k] || !nibble_pending || forward_hit;

    always_comb begin
      if (!stream_masked[k]) begin
        nibble = 4'b1111;
      end else if (nibble_pending) begin
        nibble = flag_bits_q[k];
      end else begin
        nibble = stored_nibble;
      end
    end

    // A compare starts only when its destination has no group outstanding in
    // this lane. The output register counts too, because a compare nibble
    // waiting there has not set its pending bit yet.
    assign destination_busy = pending_any[stream_md[k]]
                              || (mask_valid[k] && out_compare[k] && out_md[k] == stream_md[k]);
    assign start_blocked = stream_compare[k] && group == '0 && destination_busy;

    assign produce = stream_valid[k] && stream_lane_op[k] && !start_blocked && nibble_ready
                     && (!mask_valid[k] || mask_ready[k]);
    assign stream_advance[k] = produce && group == 3'(GROUPS - 1);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        mask_valid[k] <= 1'b0;
        group <= '0;
      end else begin
        if (produce) begin
          mask_valid[k] <= 1'b1;
          group <= group + 1'b1;
        end else if (mask_ready[k]) begin
          mask_valid[k] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (produce) begin
        mask_bits[k] <= nibble;
        out_compare[k] <= stream_compare[k];
        out_md[k] <= stream_md[k];
        out_group[k] <= group;
      end
    end

    assign compare_leaving[k] = mask_valid[k] && mask_ready[k] && out_compare[k];

    // Mask ops and illegal codes
    // They also wait while a compare nibble sits in the output register, for
    // the same reason as a compare start, and while a flag beat is being
    // written, because both share the lane's slice write path.
    logic exec_mask_op;
    logic exec_blocked;
    logic [31:0] operand_a;
    logic [31:0] operand_b;

    assign exec_mask_op = is_mask_op(exec_code[k]);
    assign operand_a = mask_slice[k][exec_ma[k]];
    assign operand_b = mask_slice[k][exec_mb[k]];

    always_comb begin
      exec_blocked = (mask_valid[k] && out_compare[k]) || flag_valid_q[k];
      if (exec_mask_op) begin
        if (pending_any[exec_md[k]]) begin
          exec_blocked = 1'b1;
        end
        if (exec_code[k] != OP_MSETW && (pending_any[exec_ma[k]] || pending_any[exec_mb[k]])) begin
          exec_blocked = 1'b1;
        end
      end
    end

    assign exec_advance[k] = exec_valid[k] && !exec_blocked;

    // MSETW lands only in the lane that owns word vs1[1:0]
    assign exec_write[k] = exec_advance[k] && exec_mask_op
                           && (exec_code[k] != OP_MSETW || exec_ma[k][1:0] == 2'(k));

    always_comb begin
      case (exec_code[k])
        OP_MAND: exec_result[k] = operand_a & operand_b;
        OP_MOR: exec_result[k] = operand_a | operand_b;
        OP_MXOR: exec_result[k] = operand_a ^ operand_b;
        OP_MANDN: exec_result[k] = operand_a & ~operand_b;
        default: exec_result[k] = exec_scalar[k];
      endcase
    end

    // Write data and bit mask, shared by the lane's eight slices. Reset and a
    // mask op write the whole slice and a flag beat one nibble, so the reset
    // costs no gate in the slices themselves.
    logic [31:0] lane_write_data;
    logic [31:0] lane_write_bits;

    always_comb begin
      if (!core_rst_n) begin
        lane_write_data = '0;
        lane_write_bits = '1;
      end else if (exec_write[k]) begin
        lane_write_data = exec_result[k];
        lane_write_bits = '1;
      end else begin
        lane_write_data = {GROUPS{flag_bits_q[k]}};
        for (int g = 0; g < GROUPS; g++) begin
          lane_write_bits[4 * g +: 4] = {4{flag_group_q[k] == 3'(g)}};
        end
      end
    end

    assign write_data[k] = lane_write_data;
    assign write_bits[k] = lane_write_bits;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        top_done_valid[k] <= 1'b0;
      end else begin
        top_done_valid[k] <= exec_advance[k];
      end
    end

    always_ff @(posedge clk) begin
      top_done_number[k] <= exec_number[k];
    end
  end

  // Mask register slices, one clock gate each
  // The gate opens a slice only for its own reset, mask op or flag beat, so
  // the merge below needs no register decode of its own.
  for (genvar r = 0; r < MREGS; r++) begin : g_register
    for (genvar k = 0; k < LANES; k++) begin : g_slice
      logic slice_clk;
      logic write_exec;
      logic write_flag;
      logic [31:0] slice;

      assign write_exec = exec_write[k] && exec_md[k] == 3'(r);
      assign write_flag = flag_valid_q[k] && flag_mreg_q[k] == 3'(r);

      vlc_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_exec || write_flag || !core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        slice <= (slice & ~write_bits[k]) | (write_data[k] & write_bits[k]);
      end

      assign mask_slice[k][r] = slice;

    end
  end

endmodule
