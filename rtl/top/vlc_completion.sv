// Completion words in acceptance order
// A table indexed by operation number collects one done beat per lane, from the
// lanes' done_ ports or from the mask unit. When every lane has reported the oldest
// number, its word goes out on cmp_ with the lanes' counts added and flags ORed,
// and the number is freed in the next cycle.
module vlc_completion
  import vlc_pkg::*;
(
  input  logic                            clk,
  input  logic                            core_rst_n,

  // Acceptance
  input  logic                            accept,
  input  logic [TAG_BITS-1:0]             accept_number,
  input  logic [5:0]                      accept_code,
  input  logic [7:0]                      accept_id,

  // Lane done ports
  input  logic [LANES-1:0]                done_valid,
  input  logic [LANES-1:0][TAG_BITS-1:0]  done_tag,
  input  logic [LANES-1:0][3:0]           done_status,
  input  logic [LANES-1:0][5:0]           done_count,

  // Dones of top-executed ops
  input  logic [LANES-1:0]                top_done_valid,
  input  logic [LANES-1:0][TAG_BITS-1:0]  top_done_number,

  // Completion port
  output logic                            cmp_valid,
  output logic [31:0]                     cmp_data,

  output logic                            count_op,
  output logic [7:0]                      count_elements,
  output logic                            number_free
);

  localparam int NUMBERS = 1 << TAG_BITS;

  // Done beats, registered on arrival
  logic [LANES-1:0] done_valid_q;
  logic [LANES-1:0][TAG_BITS-1:0] done_tag_q;
  logic [LANES-1:0][3:0] done_status_q;
  logic [LANES-1:0][5:0] done_count_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      done_valid_q <= '0;
    end else begin
      done_valid_q <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_tag_q <= done_tag;
    done_status_q <= done_status;
    done_count_q <= done_count;
  end

  // Table, one row per operation number
  logic [TAG_BITS-1:0] head;
  logic head_done;
  logic [LANES-1:0] row_done [NUMBERS];
  logic [6*LANES-1:0] row_count [NUMBERS];
  logic [4*LANES-1:0] row_status [NUMBERS];
  logic [5:0] row_code [NUMBERS];
  logic [7:0] row_id [NUMBERS];

  for (genvar n = 0; n < NUMBERS; n++) begin : g_row
    logic [5:0] code;
    logic [7:0] id;

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      logic lane_beat;
      logic top_beat;
      logic done;
      logic [5:0] count;
      logic [3:0] status;

      assign lane_beat = done_valid_q[k] && done_tag_q[k] == TAG_BITS'(n);
      assign top_beat = top_done_valid[k] && top_done_number[k] == TAG_BITS'(n);

      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          done <= 1'b0;
        end else if (lane_beat || top_beat) begin
          done <= 1'b1;
        end else if (head_done && head == TAG_BITS'(n)) begin
          done <= 1'b0;
        end
      end

      // Top-executed ops report no elements and no flags
      always_ff @(posedge clk) begin
        if (lane_beat) begin
          count <= done_count_q[k];
          status <= done_status_q[k];
        end else if (top_beat) begin
          count <= '0;
          status <= '0;
        end
      end

      assign row_done[n][k] = done;
      assign row_count[n][6 * k +: 6] = count;
      assign row_status[n][4 * k +: 4] = status;

      // A lane reports each number once
      always_ff @(posedge clk) begin
        if (core_rst_n) begin
          assert (!(lane_beat || top_beat) || !done);
          assert (!(lane_beat && top_beat));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (accept && accept_number == TAG_BITS'(n)) begin
        code <= accept_code;
        id <= accept_id;
      end
    end

    assign row_code[n] = code;
    assign row_id[n] = id;
  end

  assign head_done = &row_done[head];

  // Word for the oldest number
  logic [7:0] count_sum;
  logic [3:0] flags;
  logic illegal;
  logic [31:0] word;

  logic [6*LANES-1:0] head_count;
  logic [4*LANES-1:0] head_status;
  logic [5:0] head_code;

  assign head_count = row_count[head];
  assign head_status = row_status[head];
  assign head_code = row_code[head];

  always_comb begin
    count_sum = '0;
    flags = '0;
    for (int k = 0; k < LANES; k++) begin
      count_sum = count_sum + 8'(head_count[6 * k +: 6]);
      flags = flags | head_status[4 * k +: 4];
    end
  end

  assign illegal = !is_lane_op(head_code) && !is_mask_op(head_code);

  always_comb begin
    word = '0;
    word[C_COUNT_LO +: 8] = count_sum;
    word[C_FLAGS_LO +: 4] = flags;
    word[C_MORE] = 1'b0;
    word[C_ILLEGAL] = illegal;
    word[C_CODE_LO +: 6] = head_code;
    word[C_ID_LO +: 8] = row_id[head];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmp_valid <= 1'b0;
      head <= '0;
    end else begin
      cmp_valid <= head_done;
      if (head_done) begin
        head <= head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_done) begin
      cmp_data <= word;
    end
  end

  // The counters and the sequencer see the word as it leaves
  assign count_op = cmp_valid;
  assign count_elements = cmp_data[C_COUNT_LO +: 8];
  assign number_free = cmp_valid;

endmodule
