// Operation queue, operation numbers and lane dispatch
// Operations from seq_ are written into an eight-entry queue in order, and each
// lane walks the queue with its own dispatch pointer and mask stream pointer, so
// lanes can drift apart by up to the queue depth. An entry retires once every lane
// has dispatched it and streamed its mask. Mask ops and illegal codes never go to
// a lane: the mask unit carries them out when both of that lane's pointers stand on them.
module vlc_sequencer
  import vlc_pkg::*;
(
  input  logic                            clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,

  // Sequencer port
  input  logic                            seq_valid,
  output logic                            seq_ready,
  input  logic [95:0]                     seq_op,

  input  logic                            ctrl_sat,
  input  logic                            image_valid,

  // Operation numbers
  output logic                            accept,
  output logic [TAG_BITS-1:0]             accept_number,
  input  logic                            number_free,
  output logic                            queue_empty,
  output logic                            busy,

  // Lane op ports
  output logic [LANES-1:0]                op_valid,
  input  logic [LANES-1:0]                op_ready,
  output logic [LANES-1:0][5:0]           op_code,
  output logic [LANES-1:0][4:0]           op_vd,
  output logic [LANES-1:0][4:0]           op_vs1,
  output logic [LANES-1:0][4:0]           op_vs2,
  output logic [LANES-1:0]                op_sel,
  output logic [LANES-1:0]                op_sat,
  output logic [LANES-1:0][2:0]           op_mreg,
  output logic [LANES-1:0][TAG_BITS-1:0]  op_tag,
  output logic [LANES-1:0][31:0]          op_scalar,

  // Mask stream source
  output logic [LANES-1:0]                stream_valid,
  output logic [LANES-1:0]                stream_lane_op,
  output logic [LANES-1:0]                stream_compare,
  output logic [LANES-1:0]                stream_masked,
  output logic [LANES-1:0][2:0]           stream_mreg,
  output logic [LANES-1:0][2:0]           stream_md,
  input  logic [LANES-1:0]                stream_advance,

  // Operations carried out by the top
  output logic [LANES-1:0]                exec_valid,
  output logic [LANES-1:0][5:0]           exec_code,
  output logic [LANES-1:0][2:0]           exec_md,
  output logic [LANES-1:0][2:0]           exec_ma,
  output logic [LANES-1:0][2:0]           exec_mb,
  output logic [LANES-1:0][31:0]          exec_scalar,
  output logic [LANES-1:0][TAG_BITS-1:0]  exec_number,
  input  logic [LANES-1:0]                exec_advance
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH) + 1;
  localparam int NUMBERS = 1 << TAG_BITS;

  typedef struct packed {
    logic [5:0]          code;
    logic [4:0]          vd;
    logic [4:0]          vs1;
    logic [4:0]          vs2;
    logic                sel;
    logic                masked;
    logic [2:0]          mreg;
    logic [31:0]         scalar;
    logic                sat;
    logic [TAG_BITS-1:0] number;
  } entry_t;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] head_pointer;
  logic [LANES-1:0][POINTER_BITS-1:0] dispatch_pointer;
  logic [LANES-1:0][POINTER_BITS-1:0] stream_pointer;
  logic [TAG_BITS:0] in_flight;
  logic [TAG_BITS-1:0] next_number;
  entry_t [QUEUE_DEPTH-1:0] queue;
  entry_t incoming;
  logic retire;

  // Acceptance
  assign accept = seq_valid && seq_ready;
  assign accept_number = next_number;

  assign incoming.code = seq_op[F_CODE_LO +: 6];
  assign incoming.vd = seq_op[F_VD_LO +: 5];
  assign incoming.vs1 = seq_op[F_VS1_LO +: 5];
  assign incoming.vs2 = seq_op[F_VS2_LO +: 5];
  assign incoming.sel = seq_op[F_SEL];
  assign incoming.masked = seq_op[F_MASKED];
  assign incoming.mreg = seq_op[F_MREG_LO +: 3];
  assign incoming.scalar = seq_op[F_SCALAR_LO +: 32];
  assign incoming.sat = ctrl_sat;
  assign incoming.number = next_number;

  // Queue entries
  // Each entry sits behind its own clock gate, so the op bits go from the pins
  // straight to the flops with no hold mux.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_write;
    entry_t entry;

    assign entry_write = accept && write_pointer[POINTER_BITS-2:0] == i;

    vlc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign queue[i] = entry;
  end

  // Retirement
  always_comb begin
    retire = head_pointer != write_pointer;
    for (int k = 0; k < LANES; k++) begin
      if (dispatch_pointer[k] == head_pointer || stream_pointer[k] == head_pointer) begin
        retire = 1'b0;
      end
    end
  end

  // Registered ready
  // Both outcomes of this cycle's transfer are worked out from registers, so
  // seq_valid passes through one mux on its way to seq_ready.
  logic [POINTER_BITS-1:0] occupancy;
  logic [POINTER_BITS-1:0] occupancy_after;
  logic [TAG_BITS:0] in_flight_after;
  logic room_if_taken;
  logic room_if_idle;

  assign occupancy = write_pointer - head_pointer;
  assign occupancy_after = occupancy - POINTER_BITS'(retire);
  assign in_flight_after = in_flight - (TAG_BITS + 1)'(number_free);
  assign room_if_taken = occupancy_after < POINTER_BITS'(QUEUE_DEPTH - 1) && in_flight_after < (TAG_BITS + 1)'(NUMBERS - 1);
  assign room_if_idle = occupancy_after < POINTER_BITS'(QUEUE_DEPTH) && in_flight_after < (TAG_BITS + 1)'(NUMBERS);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      seq_ready <= 1'b0;
      write_pointer <= '0;
      head_pointer <= '0;
      next_number <= '0;
      in_flight <= '0;
    end else begin
      seq_ready <= image_valid && (accept ? room_if_taken : room_if_idle);
      if (accept) begin
        write_pointer <= write_pointer + 1'b1;
        next_number <= next_number + 1'b1;
      end
      if (retire) begin
        head_pointer <= head_pointer + 1'b1;
      end
      in_flight <= in_flight + (TAG_BITS + 1)'(accept) - (TAG_BITS + 1)'(number_free);
    end
  end

  assign queue_empty = write_pointer == head_pointer;
  assign busy = in_flight != '0;

  // Per-lane dispatch and stream pointers
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [POINTER_BITS-2:0] dispatch_index;
    logic [POINTER_BITS-2:0] stream_index;
    logic dispatch_present;
    logic dispatch_lane_op;
    logic op_load;

    assign dispatch_index = dispatch_pointer[k][POINTER_BITS-2:0];
    assign dispatch_present = dispatch_pointer[k] != write_pointer;
    assign dispatch_lane_op = is_lane_op(queue[dispatch_index].code);
    assign op_load = dispatch_present && dispatch_lane_op && (!op_valid[k] || op_ready[k]);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        op_valid[k] <= 1'b0;
        dispatch_pointer[k] <= '0;
        stream_pointer[k] <= '0;
      end else begin
        if (op_load) begin
          op_valid[k] <= 1'b1;
        end else if (op_ready[k]) begin
          op_valid[k] <= 1'b0;
        end
        if (op_load || exec_advance[k]) begin
          dispatch_pointer[k] <= dispatch_pointer[k] + 1'b1;
        end
        if (stream_advance[k] || exec_advance[k]) begin
          stream_pointer[k] <= stream_pointer[k] + 1'b1;
        end
      end
    end

    // Lane op register
    always_ff @(posedge clk) begin
      if (op_load) begin
        op_code[k] <= queue[dispatch_index].code;
        op_vd[k] <= queue[dispatch_index].vd;
        op_vs1[k] <= queue[dispatch_index].vs1;
        op_vs2[k] <= queue[dispatch_index].vs2;
        op_sel[k] <= queue[dispatch_index].sel;
        op_sat[k] <= queue[dispatch_index].sat;
        op_mreg[k] <= queue[dispatch_index].vd[2:0];
        op_tag[k] <= queue[dispatch_index].number;
        op_scalar[k] <= queue[dispatch_index].scalar;
      end
    end

    // Top-executed op at the dispatch pointer
    assign exec_valid[k] = dispatch_present && !dispatch_lane_op && dispatch_pointer[k] == stream_pointer[k];
    assign exec_code[k] = queue[dispatch_index].code;
    assign exec_md[k] = queue[dispatch_index].vd[2:0];
    assign exec_ma[k] = queue[dispatch_index].vs1[2:0];
    assign exec_mb[k] = queue[dispatch_index].vs2[2:0];
    assign exec_scalar[k] = queue[dispatch_index].scalar;
    assign exec_number[k] = queue[dispatch_index].number;

    // Op at the stream pointer
    assign stream_index = stream_pointer[k][POINTER_BITS-2:0];
    assign stream_valid[k] = stream_pointer[k] != write_pointer;
    assign stream_lane_op[k] = is_lane_op(queue[stream_index].code);
    assign stream_compare[k] = is_compare(queue[stream_index].code);
    assign stream_masked[k] = queue[stream_index].masked;
    assign stream_mreg[k] = queue[stream_index].mreg;
    assign stream_md[k] = queue[stream_index].vd[2:0];

    // Pointer handshakes
    always_ff @(posedge clk) begin
      if (core_rst_n) begin
        assert (!exec_advance[k] || exec_valid[k]);
        assert (!stream_advance[k] || (stream_valid[k] && stream_lane_op[k]));
      end
    end
  end

  // Number accounting
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (in_flight <= (TAG_BITS + 1)'(NUMBERS));
      assert (!number_free || in_flight != '0);
      assert (occupancy <= POINTER_BITS'(QUEUE_DEPTH));
    end
  end

endmodule
