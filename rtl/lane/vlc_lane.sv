// Hardened lane: elements 32k to 32k+31 of the 32 vector registers, in an even and an odd bank.
// Ops issue in order one group at a time, held back by a pending bit for each register group, and
// op_ready is raised only after the offered op's first group has been checked two cycles ahead.
// A scanner feeds the active elements of each group to the slots, and the crossbar writes results
// back by element index with ALU priority on each bank's write port. Loads and stores pass through
// their own small buffers beside this pipeline.
module vlc_lane
  import vlc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          op_valid,
  output logic          op_ready,
  input  logic [5:0]    op_code,
  input  logic [4:0]    op_vd,
  input  logic [4:0]    op_vs1,
  input  logic [4:0]    op_vs2,
  input  logic          op_sel,
  input  logic          op_sat,
  input  logic [2:0]    op_mreg,
  input  logic [3:0]    op_tag,
  input  logic [31:0]   op_scalar,
  input  logic          mask_valid,
  output logic          mask_ready,
  input  logic [3:0]    mask_bits,
  input  logic          load_valid,
  output logic          load_ready,
  input  logic [127:0]  load_data,
  output logic          store_valid,
  input  logic          store_ready,
  output logic [127:0]  store_data,
  output logic [3:0]    store_enable,
  output logic          flag_valid,
  output logic [2:0]    flag_mreg,
  output logic [2:0]    flag_group,
  output logic [3:0]    flag_bits,
  output logic          done_valid,
  output logic [3:0]    done_tag,
  output logic [3:0]    done_status,
  output logic [5:0]    done_count,
  output logic [31:0]   done_data,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  typedef struct packed {
    logic reads1;
    logic reads2;
    logic conflict;
    logic writes;
    logic scans;
    logic load;
    logic store;
  } decode_t;

  // Group on its way from the read stage to the scanner or the store buffer
  typedef struct packed {
    logic [5:0]  code;
    logic        sel;
    logic        sat;
    logic [31:0] scalar;
    logic [4:0]  vd;
    logic [2:0]  group;
    logic [3:0]  bits;
    logic        last;
    logic [3:0]  tag;
    logic [5:0]  count;
    logic [2:0]  mreg;
  } group_t;

  // Scanner output on its way to the crossbar
  typedef struct packed {
    logic                  group_end;
    logic                  last;
    logic                  compare;
    logic [4:0]            vd;
    logic [2:0]            group;
    logic [3:0]            bits;
    logic [3:0]            tag;
    logic [5:0]            count;
    logic [2:0]            mreg;
    logic [4*SLOTS-1:0]    element;
  } token_t;

  typedef struct packed {
    logic [5:0]  code;
    logic        sel;
    logic        sat;
    logic [31:0] scalar;
  } control_t;

  function automatic decode_t decode(input logic [5:0] code, input logic sel, input logic vs1_odd, input logic vs2_odd);
    decode_t d;
    d.load = code == OP_LOAD;
    d.store = code == OP_STORE;
    d.scans = !d.load && !d.store;
    d.reads1 = !d.load;
    d.reads2 = code == OP_FMA || code == OP_FMAS || (d.scans && !sel);
    d.conflict = d.reads1 && d.reads2 && vs1_odd == vs2_odd;
    d.writes = d.load || (d.scans && !is_compare(code));
    return d;
  endfunction

  function automatic logic [2:0] active_count(input logic [3:0] bits);
    return {2'b0, bits[0]} + {2'b0, bits[1]} + {2'b0, bits[2]} + {2'b0, bits[3]};
  endfunction

  // Scanner cycles of a group; an empty group still takes one
  function automatic logic [2:0] scan_cycles(input logic [3:0] bits);
    int active;
    active = int'(active_count(bits));
    if (active <= SLOTS) begin
      return 3'd1;
    end else if (active <= 2 * SLOTS) begin
      return 3'd2;
    end else if (active <= 3 * SLOTS) begin
      return 3'd3;
    end
    return 3'd4;
  endfunction

  function automatic logic [2:0] count_down(input logic [2:0] value);
    return value == 3'd0 ? 3'd0 : value - 3'd1;
  endfunction

  // A write register holds the last write of this group now
  function automatic logic clearing(input logic [4:0] vreg, input logic [2:0] group,
                                    input logic [1:0] clear_valid, input logic [13:0] clear_row);
    return clear_valid[vreg[0]] && (vreg[0] ? clear_row[13:7] : clear_row[6:0]) == {vreg[4:1], group};
  endfunction

  // Reset copy
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Port registers
  logic        port_valid;
  logic        port_taken;
  logic [5:0]  port_code;
  logic [4:0]  port_vd;
  logic [4:0]  port_vs1;
  logic [4:0]  port_vs2;
  logic        port_sel;
  logic        port_sat;
  logic [2:0]  port_mreg;
  logic [3:0]  port_tag;
  logic [31:0] port_scalar;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_valid <= op_valid;
      port_taken <= op_valid && op_ready;
    end
    port_code <= op_code;
    port_vd <= op_vd;
    port_vs1 <= op_vs1;
    port_vs2 <= op_vs2;
    port_sel <= op_sel;
    port_sat <= op_sat;
    port_mreg <= op_mreg;
    port_tag <= op_tag;
    port_scalar <= op_scalar;
  end

  // Mask nibbles
  logic            mask_pop;
  logic [3:0]      mask_queued;
  logic [2:0]      ahead_valid;
  logic [11:0]     ahead_bits;

  vlc_lane_mask u_mask (
    .clk         (clk),
    .reset_n     (reset_n),
    .mask_valid  (mask_valid),
    .mask_ready  (mask_ready),
    .mask_bits   (mask_bits),
    .pop         (mask_pop),
    .queued      (mask_queued),
    .ahead_valid (ahead_valid),
    .ahead_bits  (ahead_bits)
  );

  // Load and store buffers
  logic         load_push;
  logic [4:0]   load_queued;
  logic         load_head_ready;
  logic [4:0]   load_head_vreg;
  logic [2:0]   load_head_group;
  logic [3:0]   load_head_bits;
  logic [127:0] load_head_data;
  logic         load_pop;
  logic         load_done;
  logic [3:0]   load_done_tag;
  logic [5:0]   load_done_count;

  logic         store_reserve;
  logic [1:0]   store_used;
  logic         store_append;
  logic         store_done;
  logic [3:0]   store_done_tag;
  logic [5:0]   store_done_count;

  // Scoreboard, busy count and write registers, declared here for the issue checks
  logic [GROUPS-1:0]            pending [VREGS];
  logic [2:0]                   busy;
  logic [1:0]                   clear_valid;
  logic [6:0]                   write_row [2];
  logic [13:0]                  write_rows;
  logic [1:0]                   write_enable_lo;
  logic [1:0]                   write_enable_hi;
  logic [1:0]                   write_clear;
  logic [127:0]                 write_data [2];
  logic [3:0]                   write_mask [2];
  logic                         xb_clearing;
  logic [4:0]                   xb_vd;
  logic [2:0]                   xb_group;

  // Issue stage registers
  logic        is_valid;
  logic [5:0]  is_code;
  logic [4:0]  is_vd;
  logic [4:0]  is_vs1;
  logic [4:0]  is_vs2;
  logic        is_sel;
  logic        is_sat;
  logic [2:0]  is_mreg;
  logic [3:0]  is_tag;
  logic [31:0] is_scalar;
  logic [2:0]  is_group;
  logic        is_part;
  logic [3:0]  is_bits;
  logic [5:0]  is_count;

  // Current op: the op just taken issues its group 0 straight from the port registers
  logic        cur_active;
  logic [5:0]  cur_code;
  logic [4:0]  cur_vd;
  logic [4:0]  cur_vs1;
  logic [4:0]  cur_vs2;
  logic        cur_sel;
  logic        cur_sat;
  logic [2:0]  cur_mreg;
  logic [3:0]  cur_tag;
  logic [31:0] cur_scalar;
  logic [2:0]  cur_group;
  logic        cur_part;
  logic [5:0]  cur_count;
  decode_t     cur;

  always_comb begin
    if (port_taken) begin
      cur_code = port_code;
      cur_vd = port_vd;
      cur_vs1 = port_vs1;
      cur_vs2 = port_vs2;
      cur_sel = port_sel;
      cur_sat = port_sat;
      cur_mreg = port_mreg;
      cur_tag = port_tag;
      cur_scalar = port_scalar;
      cur_group = 3'd0;
      cur_part = 1'b0;
      cur_count = 6'd0;
    end else begin
      cur_code = is_code;
      cur_vd = is_vd;
      cur_vs1 = is_vs1;
      cur_vs2 = is_vs2;
      cur_sel = is_sel;
      cur_sat = is_sat;
      cur_mreg = is_mreg;
      cur_tag = is_tag;
      cur_scalar = is_scalar;
      cur_group = is_group;
      cur_part = is_part;
      cur_count = is_count;
    end
  end

  assign cur_active = port_taken || is_valid;

  // Decode and scoreboard lookups are done for both sources of the current op and then selected,
  // to keep the port mux out of the lookup path
  decode_t offered;
  decode_t issuing;
  logic    offered_src1_pending;
  logic    offered_src2_pending;
  logic    offered_vd_pending;
  logic    cur_src1_pending;
  logic    cur_src2_pending;
  logic    cur_vd_pending;

  assign offered = decode(port_code, port_sel, port_vs1[0], port_vs2[0]);
  assign issuing = decode(is_code, is_sel, is_vs1[0], is_vs2[0]);
  assign cur = port_taken ? offered : issuing;

  assign offered_src1_pending = pending[port_vs1][0];
  assign offered_src2_pending = pending[port_vs2][0];
  assign offered_vd_pending = pending[port_vd][0];
  assign cur_src1_pending = port_taken ? offered_src1_pending : pending[is_vs1][is_group];
  assign cur_src2_pending = port_taken ? offered_src2_pending : pending[is_vs2][is_group];
  assign cur_vd_pending = port_taken ? offered_vd_pending : pending[is_vd][is_group];

  // Issue checks for the current step. The second read of a bank conflict has none.
  logic       head_valid;
  logic [3:0] head_bits;
  logic [3:0] step_bits;
  logic       check_ok;
  logic       go;
  logic       check_go;
  logic       final_step;
  logic       last_step;
  logic [5:0] count_total;
  logic [2:0] busy_after;
  logic       pending_set;

  assign head_valid = mask_queued != 4'd0;
  assign head_bits = ahead_bits[3:0];
  assign step_bits = cur_part ? is_bits : head_bits;

  assign check_ok = head_valid
                 && (!cur.reads1 || !cur_src1_pending)
                 && (!cur.reads2 || !cur_src2_pending)
                 && (!cur.writes || head_bits == 4'd0 || !cur_vd_pending)
                 && (!cur.scans || busy <= (cur.conflict ? 3'd3 : 3'd2))
                 && (!cur.store || store_used <= 2'd2)
                 && (!cur.load || load_queued <= 5'd15);

  assign go = cur_active && (cur_part || check_ok);
  assign check_go = go && !cur_part;
  assign final_step = !cur.conflict || cur_part;
  assign last_step = final_step && cur_group == 3'd7;
  assign count_total = cur_part ? cur_count : cur_count + {3'b0, active_count(head_bits)};
  assign pending_set = check_go && cur.writes && head_bits != 4'd0;

  assign mask_pop = check_go;
  assign load_push = check_go && cur.load;
  assign store_reserve = check_go && cur.store;

  // A group lands in the scanner two cycles after its final read and must start at once
  assign busy_after = go && cur.scans && final_step ? scan_cycles(step_bits) + 3'd1 : count_down(busy);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
      is_valid <= 1'b0;
    end else begin
      busy <= busy_after;
      is_valid <= go ? !last_step : cur_active;
    end
  end

  always_ff @(posedge clk) begin
    if (port_taken) begin
      is_code <= port_code;
      is_vd <= port_vd;
      is_vs1 <= port_vs1;
      is_vs2 <= port_vs2;
      is_sel <= port_sel;
      is_sat <= port_sat;
      is_mreg <= port_mreg;
      is_tag <= port_tag;
      is_scalar <= port_scalar;
    end
    is_group <= go && final_step ? cur_group + 3'd1 : cur_group;
    is_part <= go ? cur.conflict && !cur_part : cur_part;
    is_count <= go ? count_total : cur_count;
    if (check_go) begin
      is_bits <= head_bits;
    end
  end

  // Look-ahead for op_ready. The issue stage must be free two cycles from now, which holds when the
  // current op ends now or its only remaining step is certain to go in the next cycle: the step after
  // group 6 going now, the second part of group 7, or group 7 waiting now and certain to pass its
  // checks in the next cycle.
  logic       next_ok;
  logic       next_conflict_part;
  logic       next_single;
  logic       wait_ok;
  logic       next_waiting;
  logic       next_step;
  logic [3:0] next_bits;
  logic       issue_free;
  logic [2:0] busy_ahead;
  logic [2:0] busy_limit;
  logic       scanner_ok;
  logic [3:0] unpopped;
  logic [1:0] offset;
  logic [1:0] store_steps;
  logic [1:0] load_steps;
  logic       offered_ok;

  assign next_ok = ahead_valid[1]
                && (!cur.reads1 || !pending[cur_vs1][7] || clearing(cur_vs1, 3'd7, clear_valid, write_rows))
                && (!cur.reads2 || !pending[cur_vs2][7] || clearing(cur_vs2, 3'd7, clear_valid, write_rows))
                && (!cur.writes || ahead_bits[7:4] == 4'd0 || !pending[cur_vd][7] || clearing(cur_vd, 3'd7, clear_valid, write_rows))
                && (!cur.scans || scan_cycles(head_bits) == 3'd1)
                && (!cur.store || store_used <= 2'd1)
                && (!cur.load || load_queued <= 5'd14);

  // Group 7 of a single-read op that waits now passes in the next cycle: no step goes now, so the
  // busy count only counts down, the store and load buffers only drain, and a pending bit stays
  // set only if its last write is not in a write register now
  assign wait_ok = head_valid
                && (!cur.reads1 || !cur_src1_pending || clearing(cur_vs1, 3'd7, clear_valid, write_rows))
                && (!cur.reads2 || !cur_src2_pending || clearing(cur_vs2, 3'd7, clear_valid, write_rows))
                && (!cur.writes || head_bits == 4'd0 || !cur_vd_pending || clearing(cur_vd, 3'd7, clear_valid, write_rows))
                && (!cur.scans || count_down(busy) <= 3'd2)
                && (!cur.store || store_used <= 2'd2)
                && (!cur.load || load_queued <= 5'd15);

  assign next_conflict_part = go && cur.conflict && !cur_part && cur_group == 3'd7;
  assign next_single = go && !cur.conflict && cur_group == 3'd6 && next_ok;
  assign next_waiting = is_valid && !port_taken && !go && !cur.conflict && cur_group == 3'd7 && wait_ok;
  assign next_step = next_conflict_part || next_single || next_waiting;
  assign next_bits = next_single ? ahead_bits[7:4] : head_bits;
  assign issue_free = !port_taken && (!is_valid || (go && last_step) || next_step);
  assign busy_ahead = next_step && cur.scans ? scan_cycles(next_bits) + 3'd1 : count_down(busy_after);

  // The same as busy_ahead <= busy_limit, with every case worked out beside the go signal
  assign busy_limit = offered.conflict ? 3'd3 : 3'd2;
  always_comb begin
    if (next_conflict_part && cur.scans) begin
      scanner_ok = scan_cycles(head_bits) + 3'd1 <= busy_limit;
    end else if (next_single && cur.scans) begin
      scanner_ok = scan_cycles(ahead_bits[7:4]) + 3'd1 <= busy_limit;
    end else if (next_waiting && cur.scans) begin
      scanner_ok = scan_cycles(head_bits) + 3'd1 <= busy_limit;
    end else if (go && cur.scans && final_step) begin
      scanner_ok = scan_cycles(step_bits) <= busy_limit;
    end else begin
      scanner_ok = count_down(count_down(busy)) <= busy_limit;
    end
  end

  // Nibbles of the current op still in the buffer; at most two when the issue stage frees in time
  assign unpopped = !is_valid ? 4'd0 : is_part ? 4'd7 - {1'b0, is_group} : 4'd8 - {1'b0, is_group};
  assign offset = unpopped > 4'd2 ? 2'd2 : unpopped[1:0];

  assign store_steps = cur.store ? {1'b0, go} + {1'b0, next_step} : 2'd0;
  assign load_steps = cur.load ? {1'b0, go} + {1'b0, next_step} : 2'd0;

  // A source or destination is free if its last write is in the crossbar or a write register now
  logic offered_src1_free;
  logic offered_src2_free;
  logic offered_vd_free;

  assign offered_src1_free = !offered_src1_pending || clearing(port_vs1, 3'd0, clear_valid, write_rows)
                          || (xb_clearing && xb_vd == port_vs1 && xb_group == 3'd0);
  assign offered_src2_free = !offered_src2_pending || clearing(port_vs2, 3'd0, clear_valid, write_rows)
                          || (xb_clearing && xb_vd == port_vs2 && xb_group == 3'd0);
  assign offered_vd_free = !offered_vd_pending || clearing(port_vd, 3'd0, clear_valid, write_rows)
                        || (xb_clearing && xb_vd == port_vd && xb_group == 3'd0);

  assign offered_ok = ahead_valid[offset]
                   && (!offered.reads1 || offered_src1_free)
                   && (!offered.reads2 || offered_src2_free)
                   && (!offered.writes || ahead_bits[4 * offset +: 4] == 4'd0 || offered_vd_free)
                   && (!offered.scans || scanner_ok)
                   && (!offered.store || {1'b0, store_used} + {1'b0, store_steps} <= 3'd2)
                   && (!offered.load || load_queued + {3'b0, load_steps} <= 5'd15);

  // op_ready is high for one cycle at most, because the transfer in that cycle is certain
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= port_valid && !port_taken && !op_ready && issue_free && offered_ok;
    end
  end

  // Bank reads
  logic       read_first;
  logic       read_second;
  logic [6:0] row_first;
  logic [6:0] row_second;
  logic [1:0] read_enable;
  logic [6:0] read_address [2];

  assign read_first = go && cur.reads1 && !cur_part;
  assign read_second = go && cur.reads2 && (!cur.conflict || cur_part);
  assign row_first = {cur_vs1[4:1], cur_group};
  assign row_second = {cur_vs2[4:1], cur_group};

  for (genvar b = 0; b < 2; b++) begin : g_read
    assign read_enable[b] = (read_first && cur_vs1[0] == 1'(b)) || (read_second && cur_vs2[0] == 1'(b));
    assign read_address[b] = read_first && cur_vs1[0] == 1'(b) ? row_first : row_second;
  end

  // Read stage registers
  logic   rd_valid;
  logic   rd_hold;
  logic   rd_store;
  logic   rd_part2;
  logic   rd_src1_bank;
  logic   rd_src2_bank;
  group_t rd_group;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= go && !cur.load;
    end
    rd_hold <= !final_step;
    rd_store <= cur.store;
    rd_part2 <= cur_part;
    rd_src1_bank <= cur_vs1[0];
    rd_src2_bank <= cur_vs2[0];
    rd_group.code <= cur_code;
    rd_group.sel <= cur_sel;
    rd_group.sat <= cur_sat;
    rd_group.scalar <= cur_scalar;
    rd_group.vd <= cur_vd;
    rd_group.group <= cur_group;
    rd_group.bits <= step_bits;
    rd_group.last <= cur_group == 3'd7;
    rd_group.tag <= cur_tag;
    rd_group.count <= count_total;
    rd_group.mreg <= cur_mreg;
  end

  // Register file banks
  logic [63:0] read_data_lo [2];
  logic [63:0] read_data_hi [2];
  logic [63:0] write_mask_lo [2];
  logic [63:0] write_mask_hi [2];

  for (genvar b = 0; b < 2; b++) begin : g_mask
    assign write_mask_lo[b] = {{32{write_mask[b][1]}}, {32{write_mask[b][0]}}};
    assign write_mask_hi[b] = {{32{write_mask[b][3]}}, {32{write_mask[b][2]}}};
  end

  assign write_rows = {write_row[1], write_row[0]};

  vlc_rf128x64 u_rf_even_lo (
    .clk                (clk),
    .test_enable        (scan_en),
    .read_clock_enable  (read_enable[0]),
    .read_enable        (read_enable[0]),
    .read_address       (read_address[0]),
    .read_data          (read_data_lo[0]),
    .write_clock_enable (write_enable_lo[0]),
    .write_enable       (write_enable_lo[0]),
    .write_address      (write_row[0]),
    .write_data         (write_data[0][63:0]),
    .write_mask         (write_mask_lo[0])
  );

  vlc_rf128x64 u_rf_even_hi (
    .clk                (clk),
    .test_enable        (scan_en),
    .read_clock_enable  (read_enable[0]),
    .read_enable        (read_enable[0]),
    .read_address       (read_address[0]),
    .read_data          (read_data_hi[0]),
    .write_clock_enable (write_enable_hi[0]),
    .write_enable       (write_enable_hi[0]),
    .write_address      (write_row[0]),
    .write_data         (write_data[0][127:64]),
    .write_mask         (write_mask_hi[0])
  );

  vlc_rf128x64 u_rf_odd_lo (
    .clk                (clk),
    .test_enable        (scan_en),
    .read_clock_enable  (read_enable[1]),
    .read_enable        (read_enable[1]),
    .read_address       (read_address[1]),
    .read_data          (read_data_lo[1]),
    .write_clock_enable (write_enable_lo[1]),
    .write_enable       (write_enable_lo[1]),
    .write_address      (write_row[1]),
    .write_data         (write_data[1][63:0]),
    .write_mask         (write_mask_lo[1])
  );

  vlc_rf128x64 u_rf_odd_hi (
    .clk                (clk),
    .test_enable        (scan_en),
    .read_clock_enable  (read_enable[1]),
    .read_enable        (read_enable[1]),
    .read_address       (read_address[1]),
    .read_data          (read_data_hi[1]),
    .write_clock_enable (write_enable_hi[1]),
    .write_enable       (write_enable_hi[1]),
    .write_address      (write_row[1]),
    .write_data         (write_data[1][127:64]),
    .write_mask         (write_mask_hi[1])
  );

  // Read data capture: the first read of a bank conflict waits in the hold register
  logic [127:0] src1_data;
  logic [127:0] src2_data;
  logic [127:0] hold_data;
  logic         land_valid;

  assign src1_data = rd_src1_bank ? {read_data_hi[1], read_data_lo[1]} : {read_data_hi[0], read_data_lo[0]};
  assign src2_data = rd_src2_bank ? {read_data_hi[1], read_data_lo[1]} : {read_data_hi[0], read_data_lo[0]};
  assign land_valid = rd_valid && !rd_hold && !rd_store;
  assign store_append = rd_valid && rd_store;

  always_ff @(posedge clk) begin
    if (rd_valid && rd_hold) begin
      hold_data <= src1_data;
    end
  end

  // Scanner and compaction
  logic                   scanning;
  logic                   group_end;
  logic [SLOTS-1:0][3:0]  pick;
  logic [SLOTS-1:0]       operand_valid;
  logic [SLOTS-1:0][31:0] operand_src1;
  logic [SLOTS-1:0][31:0] operand_src2;
  group_t                 sc_group;

  vlc_lane_scanner u_scanner (
    .clk           (clk),
    .reset_n       (reset_n),
    .land_valid    (land_valid),
    .land_bits     (rd_group.bits),
    .land_src1     (rd_part2 ? hold_data : src1_data),
    .land_src2     (src2_data),
    .scanning      (scanning),
    .group_end     (group_end),
    .pick          (pick),
    .operand_valid (operand_valid),
    .operand_src1  (operand_src1),
    .operand_src2  (operand_src2)
  );

  always_ff @(posedge clk) begin
    if (land_valid) begin
      sc_group <= rd_group;
    end
  end

  // Token and control pipeline beside the compaction and the slots
  logic     om_valid;
  token_t   om_token;
  logic [4:0] ex_valid;
  token_t   ex_token [5];
  control_t om_control;
  control_t operand_control;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      om_valid <= 1'b0;
      ex_valid <= '0;
    end else begin
      om_valid <= scanning;
      ex_valid <= {ex_valid[3:0], om_valid};
    end
    om_token.group_end <= group_end;
    om_token.last <= sc_group.last;
    om_token.compare <= is_compare(sc_group.code);
    om_token.vd <= sc_group.vd;
    om_token.group <= sc_group.group;
    om_token.bits <= sc_group.bits;
    om_token.tag <= sc_group.tag;
    om_token.count <= sc_group.count;
    om_token.mreg <= sc_group.mreg;
    om_token.element <= pick;
    om_control.code <= sc_group.code;
    om_control.sel <= sc_group.sel;
    om_control.sat <= sc_group.sat;
    om_control.scalar <= sc_group.scalar;
    operand_control <= om_control;
    ex_token[0] <= om_token;
    for (int i = 1; i < 5; i++) begin
      ex_token[i] <= ex_token[i - 1];
    end
  end

  // Slots
  logic [SLOTS-1:0]       slot_valid;
  logic [31:0]            slot_result [SLOTS];
  logic [3:0]             slot_flags [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    vlc_slot u_slot (
      .clk       (clk),
      .valid_in  (operand_valid[s]),
      .code      (operand_control.code),
      .sel       (operand_control.sel),
      .sat       (operand_control.sat),
      .src1      (operand_src1[s]),
      .src2      (operand_src2[s]),
      .scalar    (operand_control.scalar),
      .valid_out (slot_valid[s]),
      .result    (slot_result[s]),
      .flags     (slot_flags[s])
    );
  end

  // Expansion crossbar
  logic         xb_valid;
  token_t       xb;
  logic [3:0]   hit;
  logic [127:0] xb_data;
  logic [3:0]   xb_flags;
  logic [3:0]   xb_status;
  logic         alu_write;

  logic [4*SLOTS-1:0] xb_element;

  assign xb_valid = ex_valid[4];
  assign xb = ex_token[4];
  assign xb_element = xb.element;

  always_comb begin
    hit = '0;
    xb_data = '0;
    xb_flags = '0;
    xb_status = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int e = 0; e < 4; e++) begin
        if (slot_valid[s] && xb_element[4 * s + e]) begin
          hit[e] = 1'b1;
          xb_data[32 * e +: 32] = xb_data[32 * e +: 32] | slot_result[s];
          xb_flags[e] = xb_flags[e] | slot_result[s][0];
        end
      end
      if (slot_valid[s]) begin
        xb_status = xb_status | slot_flags[s];
      end
    end
  end

  assign alu_write = xb_valid && !xb.compare && hit != 4'd0;
  assign xb_clearing = xb_valid && !xb.compare && xb.group_end && xb.bits != 4'd0;
  assign xb_vd = xb.vd;
  assign xb_group = xb.group;

  // Write port of each bank: the ALU write first, a load group when the bank is free
  logic [1:0] take_alu;
  logic [1:0] take_load;

  assign load_pop = load_head_ready && (load_head_bits == 4'd0 || !(alu_write && xb.vd[0] == load_head_vreg[0]));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      take_alu[b] = alu_write && xb.vd[0] == 1'(b);
      take_load[b] = load_pop && load_head_bits != 4'd0 && load_head_vreg[0] == 1'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable_lo <= '0;
      write_enable_hi <= '0;
      write_clear <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        write_enable_lo[b] <= take_alu[b] ? hit[0] || hit[1] : take_load[b] && (load_head_bits[0] || load_head_bits[1]);
        write_enable_hi[b] <= take_alu[b] ? hit[2] || hit[3] : take_load[b] && (load_head_bits[2] || load_head_bits[3]);
        write_clear[b] <= take_alu[b] ? xb.group_end : take_load[b];
      end
    end
  end

  // Write row, mask and data of each bank load only in a cycle that writes the bank, on a gated
  // clock, and hold while the macro is not written (release 1.1)
  logic [1:0] write_clk;

  for (genvar b = 0; b < 2; b++) begin : g_write
    vlc_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_alu[b] || take_load[b]),
      .test_enable (scan_en),
      .gated_clk   (write_clk[b])
    );

    logic [6:0]   row;
    logic [3:0]   mask;
    logic [127:0] data;

    always_ff @(posedge write_clk[b]) begin
      row <= take_alu[b] ? {xb.vd[4:1], xb.group} : {load_head_vreg[4:1], load_head_group};
      mask <= take_alu[b] ? hit : load_head_bits;
      data <= take_alu[b] ? xb_data : load_head_data;
    end

    assign write_row[b] = row;
    assign write_mask[b] = mask;
    assign write_data[b] = data;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      clear_valid[b] = (write_enable_lo[b] || write_enable_hi[b]) && write_clear[b];
    end
  end

  // Scoreboard
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int r = 0; r < VREGS; r++) begin
        pending[r] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (clear_valid[b]) begin
          pending[{write_row[b][6:3], 1'(b)}][write_row[b][2:0]] <= 1'b0;
        end
      end
      if (pending_set) begin
        pending[cur_vd][cur_group] <= 1'b1;
      end
    end
  end

  // Compare flags, one beat a group
  logic [3:0] flag_gather;
  logic [3:0] status_gather;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flag_valid <= 1'b0;
      flag_gather <= '0;
      status_gather <= '0;
    end else begin
      flag_valid <= xb_valid && xb.compare && xb.group_end;
      if (xb_valid) begin
        flag_gather <= xb.group_end ? 4'd0 : flag_gather | xb_flags;
        status_gather <= xb.group_end && xb.last ? 4'd0 : status_gather | xb_status;
      end
    end
    flag_mreg <= xb.mreg;
    flag_group <= xb.group;
    flag_bits <= flag_gather | xb_flags;
  end

  // Done beats: one holding register for each source, then the output register
  logic       alu_done;
  logic [2:0] hold_valid;
  logic [2:0] hold_pick;
  logic [2:0][3:0] hold_tag;
  logic [2:0][3:0] hold_status;
  logic [2:0][5:0] hold_count;
  logic [2:0] event_valid;
  logic [2:0][3:0] event_tag;
  logic [2:0][3:0] event_status;
  logic [2:0][5:0] event_count;

  assign alu_done = xb_valid && xb.group_end && xb.last;
  assign event_valid = {store_done, load_done, alu_done};
  assign event_tag = {store_done_tag, load_done_tag, xb.tag};
  assign event_status = {4'd0, 4'd0, status_gather | xb_status};
  assign event_count = {store_done_count, load_done_count, xb.count};

  always_comb begin
    hold_pick = '0;
    if (hold_valid[0]) begin
      hold_pick[0] = 1'b1;
    end else if (hold_valid[1]) begin
      hold_pick[1] = 1'b1;
    end else if (hold_valid[2]) begin
      hold_pick[2] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= '0;
      done_valid <= 1'b0;
    end else begin
      hold_valid <= event_valid | (hold_valid & ~hold_pick);
      done_valid <= hold_valid != 3'd0;
    end
    for (int i = 0; i < 3; i++) begin
      if (event_valid[i]) begin
        hold_tag[i] <= event_tag[i];
        hold_status[i] <= event_status[i];
        hold_count[i] <= event_count[i];
      end
      if (hold_pick[i]) begin
        done_tag <= hold_tag[i];
        done_status <= hold_status[i];
        done_count <= hold_count[i];
      end
    end
  end

  assign done_data = 32'd0;

  // Scan chains are stitched by the flow
  assign scan_out = 4'd0;

  vlc_lane_load u_load (
    .clk        (clk),
    .reset_n    (reset_n),
    .load_valid (load_valid),
    .load_ready (load_ready),
    .load_data  (load_data),
    .push       (load_push),
    .push_vreg  (cur_vd),
    .push_group (cur_group),
    .push_bits  (head_bits),
    .push_tag   (cur_tag),
    .queued     (load_queued),
    .head_ready (load_head_ready),
    .head_vreg  (load_head_vreg),
    .head_group (load_head_group),
    .head_bits  (load_head_bits),
    .head_data  (load_head_data),
    .pop        (load_pop),
    .done_event (load_done),
    .done_tag   (load_done_tag),
    .done_count (load_done_count)
  );

  vlc_lane_store u_store (
    .clk           (clk),
    .reset_n       (reset_n),
    .reserve       (store_reserve),
    .used          (store_used),
    .append        (store_append),
    .append_data   (src1_data),
    .append_enable (rd_group.bits),
    .append_last   (rd_group.last),
    .append_tag    (rd_group.tag),
    .append_count  (rd_group.count),
    .store_valid   (store_valid),
    .store_ready   (store_ready),
    .store_data    (store_data),
    .store_enable  (store_enable),
    .done_event    (store_done),
    .done_tag      (store_done_tag),
    .done_count    (store_done_count)
  );

  // Bound from the op port to the first group's last write, two ops in flight at most
  logic [1:0]      track_armed;
  logic [1:0][4:0] track_left;
  logic [1:0][4:0] track_vd;
  logic [1:0]      track_hit;
  logic            track_start;
  logic [4:0]      track_limit;

  assign track_start = port_taken && cur.scans && cur.writes && head_bits != 4'd0;
  assign track_limit = 5'd7 + {2'b0, scan_cycles(head_bits)} + {4'b0, cur.conflict};

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      track_hit[t] = clearing(track_vd[t], 3'd0, clear_valid, write_rows);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      track_armed <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (track_armed[t]) begin
          track_armed[t] <= !track_hit[t];
          track_left[t] <= track_left[t] - 5'd1;
        end
      end
      if (track_start) begin
        track_armed[track_armed[0]] <= 1'b1;
        track_left[track_armed[0]] <= track_limit;
        track_vd[track_armed[0]] <= cur_vd;
      end
    end
  end

`ifndef SYNTHESIS
  // Checks start once a reset has been seen: gate-level and random-start
  // simulations begin with every register at random, the reset's own among them.
  logic checks_on;
  initial checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  // Checks
  a_op_ready_issue: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(port_taken && !go));
  a_scanner_lookahead: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) scanner_ok == (busy_ahead <= busy_limit));
  a_op_lane_code: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(port_taken && !is_lane_op(port_code)));
  a_first_write_bound0: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(track_armed[0] && track_left[0] == 5'd0 && !track_hit[0]));
  a_first_write_bound1: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(track_armed[1] && track_left[1] == 5'd0 && !track_hit[1]));
  a_bound_trackers: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(track_start && track_armed == 2'b11));
  logic read_written_even;
  logic read_written_odd;
  logic set_pending_twice;
  logic clear_idle_even;
  logic clear_idle_odd;
  logic set_while_clearing;
  logic write_not_pending;

  assign read_written_even = read_enable[0] && (write_enable_lo[0] || write_enable_hi[0]) && read_address[0] == write_row[0];
  assign read_written_odd = read_enable[1] && (write_enable_lo[1] || write_enable_hi[1]) && read_address[1] == write_row[1];
  assign set_pending_twice = pending_set && pending[cur_vd][cur_group];
  assign clear_idle_even = clear_valid[0] && !pending[{write_row[0][6:3], 1'b0}][write_row[0][2:0]];
  assign clear_idle_odd = clear_valid[1] && !pending[{write_row[1][6:3], 1'b1}][write_row[1][2:0]];
  assign set_while_clearing = pending_set && clear_valid[cur_vd[0]] && write_row[cur_vd[0]] == {cur_vd[4:1], cur_group};
  assign write_not_pending = alu_write && !pending[xb.vd][xb.group];

  a_read_even_written: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !read_written_even);
  a_read_odd_written: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !read_written_odd);
  a_two_writers_even: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(take_alu[0] && take_load[0]));
  a_two_writers_odd: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(take_alu[1] && take_load[1]));
  a_pending_set_twice: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !set_pending_twice);
  a_pending_clear_even: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !clear_idle_even);
  a_pending_clear_odd: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !clear_idle_odd);
  a_pending_set_cleared: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !set_while_clearing);
  a_done_overrun: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) (event_valid & hold_valid & ~hold_pick) == 3'd0);
  a_write_not_pending: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !write_not_pending);
`endif

endmodule
