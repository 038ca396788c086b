// Smoke test of one lane against a small in-order model
`timescale 1ns / 1ps

module tb_vlc_lane;
  import vlc_pkg::*;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic          rst_n;
  logic          op_valid;
  logic          op_ready;
  logic [5:0]    op_code;
  logic [4:0]    op_vd;
  logic [4:0]    op_vs1;
  logic [4:0]    op_vs2;
  logic          op_sel;
  logic          op_sat;
  logic [2:0]    op_mreg;
  logic [3:0]    op_tag;
  logic [31:0]   op_scalar;
  logic          mask_valid;
  logic          mask_ready;
  logic [3:0]    mask_bits;
  logic          load_valid;
  logic          load_ready;
  logic [127:0]  load_data;
  logic          store_valid;
  logic          store_ready;
  logic [127:0]  store_data;
  logic [3:0]    store_enable;
  logic          flag_valid;
  logic [2:0]    flag_mreg;
  logic [2:0]    flag_group;
  logic [3:0]    flag_bits;
  logic          done_valid;
  logic [3:0]    done_tag;
  logic [3:0]    done_status;
  logic [5:0]    done_count;
  logic [31:0]   done_data;
  logic [3:0]    scan_out;

  vlc_lane u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op_code      (op_code),
    .op_vd        (op_vd),
    .op_vs1       (op_vs1),
    .op_vs2       (op_vs2),
    .op_sel       (op_sel),
    .op_sat       (op_sat),
    .op_mreg      (op_mreg),
    .op_tag       (op_tag),
    .op_scalar    (op_scalar),
    .mask_valid   (mask_valid),
    .mask_ready   (mask_ready),
    .mask_bits    (mask_bits),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_data    (load_data),
    .store_valid  (store_valid),
    .store_ready  (store_ready),
    .store_data   (store_data),
    .store_enable (store_enable),
    .flag_valid   (flag_valid),
    .flag_mreg    (flag_mreg),
    .flag_group   (flag_group),
    .flag_bits    (flag_bits),
    .done_valid   (done_valid),
    .done_tag     (done_tag),
    .done_status  (done_status),
    .done_count   (done_count),
    .done_data    (done_data),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  typedef struct {
    logic [5:0]  code;
    logic [4:0]  vd;
    logic [4:0]  vs1;
    logic [4:0]  vs2;
    logic        sel;
    logic        sat;
    logic [2:0]  mreg;
    logic [31:0] scalar;
    logic [31:0] mask;
    int          id;
    bit          given;
    logic [7:0][127:0] data;
  } op_t;

  typedef struct {
    logic [127:0] data;
    logic [3:0]   enable;
    int           id;
  } beat_t;

  typedef struct {
    logic [2:0] mreg;
    logic [2:0] group;
    logic [3:0] bits;
  } flag_t;

  typedef struct {
    int         id;
    logic [3:0] tag;
    logic [5:0] count;
    logic [3:0] status;
  } done_t;

  // Reference state and expectations
  logic [31:0] model [32][32];
  op_t         op_queue [$];
  logic [3:0]  nibble_queue [$];
  logic [127:0] load_queue [$];
  beat_t       store_expect [$];
  flag_t       flag_expect [$];
  done_t       done_expect [$];
  int          transfer_cycle [int];
  int          next_id = 0;
  int          cycle = 0;
  int          errors = 0;
  int          store_ready_percent = 100;
  int          load_valid_percent = 100;

  // FP32 for normal numbers and zeros, enough for the values used here
  function automatic real to_real(input logic [31:0] bits);
    real magnitude;
    int exponent;
    if (bits[30:23] == 8'd0) return 0.0;
    magnitude = 1.0 + real'(bits[22:0]) / 8388608.0;
    exponent = int'(bits[30:23]) - 127;
    while (exponent > 0) begin magnitude = magnitude * 2.0; exponent--; end
    while (exponent < 0) begin magnitude = magnitude / 2.0; exponent++; end
    return bits[31] ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] to_bits(input real number);
    real magnitude;
    int exponent;
    logic sign;
    sign = number < 0.0;
    magnitude = sign ? -number : number;
    if (magnitude == 0.0) return {sign, 31'd0};
    exponent = 0;
    while (magnitude >= 2.0) begin magnitude = magnitude / 2.0; exponent++; end
    while (magnitude < 1.0) begin magnitude = magnitude * 2.0; exponent--; end
    return {sign, 8'(exponent + 127), 23'(longint'((magnitude - 1.0) * 8388608.0))};
  endfunction

  function automatic logic [31:0] float_of(input int value);
    return to_bits(real'(value));
  endfunction

  op_t plan [$];

  function automatic void put(input logic [5:0] code, input int vd, input int vs1, input int vs2,
                              input logic sel, input logic [31:0] scalar, input logic [31:0] mask,
                              input logic sat = 1'b0, input int mreg = 0);
    plan.push_back('{code: code, vd: 5'(vd), vs1: 5'(vs1), vs2: 5'(vs2), sel: sel, sat: sat, mreg: 3'(mreg),
                     scalar: scalar, mask: mask, id: next_id, given: 1'b0, data: '0});
    next_id++;
  endfunction

  // Apply an op to the model and queue it with everything that it sends and expects
  task automatic add(input op_t op);
    logic [5:0]  code;
    int          vd;
    int          vs1;
    int          vs2;
    logic        sel;
    logic [31:0] scalar;
    logic [31:0] mask;
    logic        sat;
    int          mreg;
    done_t done;
    logic [31:0] result [32];
    logic [31:0] b;
    logic [32:0] wide;
    logic [3:0]  status;
    int          count;

    code = op.code;
    vd = int'(op.vd);
    vs1 = int'(op.vs1);
    vs2 = int'(op.vs2);
    sel = op.sel;
    scalar = op.scalar;
    mask = op.mask;
    sat = op.sat;
    mreg = int'(op.mreg);
    status = 4'd0;
    count = $countones(mask);

    for (int g = 0; g < 8; g++) begin
      nibble_queue.push_back(mask[4 * g +: 4]);
    end

    for (int i = 0; i < 32; i++) begin
      result[i] = model[vd][i];
    end

    if (code == OP_LOAD) begin
      for (int g = 0; g < 8; g++) begin
        logic [127:0] group_data;
        for (int e = 0; e < 4; e++) begin
          group_data[32 * e +: 32] = op.given ? op.data[g][32 * e +: 32] : $urandom();
          if (mask[4 * g + e]) begin
            result[4 * g + e] = group_data[32 * e +: 32];
          end
        end
        load_queue.push_back(group_data);
      end
    end else if (code == OP_STORE) begin
      for (int g = 0; g < 8; g++) begin
        beat_t beat;
        for (int e = 0; e < 4; e++) begin
          beat.data[32 * e +: 32] = model[vs1][4 * g + e];
        end
        beat.enable = mask[4 * g +: 4];
        beat.id = op.id;
        store_expect.push_back(beat);
      end
    end else begin
      for (int g = 0; g < 8; g++) begin
        flag_t flag;
        flag = '{mreg: 3'(mreg), group: 3'(g), bits: 4'd0};
        for (int e = 0; e < 4; e++) begin
          int i;
          logic [31:0] a;
          logic [31:0] value;
          i = 4 * g + e;
          a = model[vs1][i];
          b = sel ? scalar : model[vs2][i];
          value = 32'd0;
          case (code)
            OP_ADD, OP_SUB: begin
              wide = code == OP_ADD ? {a[31], a} + {b[31], b} : {a[31], a} - {b[31], b};
              value = wide[31:0];
              if (wide[32] != wide[31] && mask[i]) begin
                status[X_OF] = 1'b1;
              end
              if (wide[32] != wide[31] && sat) begin
                value = a[31] ? 32'h8000_0000 : 32'h7FFF_FFFF;
              end
            end
            OP_AND: value = a & b;
            OP_OR: value = a | b;
            OP_XOR: value = a ^ b;
            OP_FMA: value = to_bits(to_real(a) * to_real(model[vs2][i]) + to_real(scalar));
            OP_FMAS: value = to_bits(to_real(a) * to_real(scalar) + to_real(model[vs2][i]));
            OP_CMPEQ: value = {31'd0, a == b};
            OP_CMPLT: value = {31'd0, $signed(a) < $signed(b)};
            OP_CMPLTU: value = {31'd0, a < b};
            default: $fatal(1, "bad code %h", code);
          endcase
          if (mask[i]) begin
            if (is_compare(code)) begin
              flag.bits[e] = value[0];
            end else begin
              result[i] = value;
            end
          end
        end
        if (is_compare(code)) begin
          flag_expect.push_back(flag);
        end
      end
    end

    if (code != OP_STORE && !is_compare(code)) begin
      for (int i = 0; i < 32; i++) begin
        model[vd][i] = result[i];
      end
    end

    done = '{id: op.id, tag: 4'(op.id), count: 6'(count), status: status};
    done_expect.push_back(done);
    op_queue.push_back(op);
  endtask

  always @(negedge clk) begin
    while (plan.size() != 0) begin
      add(plan.pop_front());
    end
  end

  // Sender and receiver models of the top. In the middle of each cycle the inputs for that cycle are
  // driven first, then the transfers of the cycle are counted against the lane's outputs.
  bit load_offered = 1'b0;

  always @(negedge clk) begin
    cycle++;
    op_valid = rst_n && op_queue.size() != 0;
    if (op_valid) begin
      op_code = op_queue[0].code;
      op_vd = op_queue[0].vd;
      op_vs1 = op_queue[0].vs1;
      op_vs2 = op_queue[0].vs2;
      op_sel = op_queue[0].sel;
      op_sat = op_queue[0].sat;
      op_mreg = op_queue[0].mreg;
      op_tag = 4'(op_queue[0].id);
      op_scalar = op_queue[0].scalar;
    end
    mask_valid = rst_n && nibble_queue.size() != 0;
    mask_bits = mask_valid ? nibble_queue[0] : 4'd0;
    // A group on offer stays on offer until it is taken
    if (!load_offered) begin
      load_valid = rst_n && load_queue.size() != 0 && $urandom_range(99) < load_valid_percent;
    end
    load_data = load_queue.size() != 0 ? load_queue[0] : '0;
    store_ready = rst_n && $urandom_range(99) < store_ready_percent;

    if (rst_n) begin
      if (op_valid && op_ready) begin
        transfer_cycle[op_queue[0].id] = cycle;
        void'(op_queue.pop_front());
      end
      if (mask_valid && mask_ready) begin
        void'(nibble_queue.pop_front());
      end
      load_offered = load_valid && !load_ready;
      if (load_valid && load_ready) begin
        void'(load_queue.pop_front());
      end
      if (store_valid && store_ready) begin
        if (store_expect.size() == 0) begin
          $error("cycle %0d: unexpected store group", cycle);
          errors++;
        end else begin
          beat_t beat;
          beat = store_expect.pop_front();
          if (store_enable != beat.enable) begin
            $error("cycle %0d: store enable %b, expected %b (op %0d)", cycle, store_enable, beat.enable, beat.id);
            errors++;
          end
          for (int e = 0; e < 4; e++) begin
            if (beat.enable[e] && store_data[32 * e +: 32] != beat.data[32 * e +: 32]) begin
              $error("cycle %0d: store element %0d is %h, expected %h (op %0d)", cycle, e,
                     store_data[32 * e +: 32], beat.data[32 * e +: 32], beat.id);
              errors++;
            end
          end
        end
      end
      if (flag_valid) begin
        if (flag_expect.size() == 0) begin
          $error("cycle %0d: unexpected flag beat", cycle);
          errors++;
        end else begin
          flag_t flag;
          flag = flag_expect.pop_front();
          if (flag_mreg != flag.mreg || flag_group != flag.group || flag_bits != flag.bits) begin
            $error("cycle %0d: flag m%0d group %0d bits %b, expected m%0d group %0d bits %b", cycle,
                   flag_mreg, flag_group, flag_bits, flag.mreg, flag.group, flag.bits);
            errors++;
          end
        end
      end
      if (done_valid) begin
        int found;
        found = -1;
        for (int k = 0; k < done_expect.size(); k++) begin
          if (done_expect[k].tag == done_tag) begin
            found = k;
            break;
          end
        end
        if (found < 0) begin
          $error("cycle %0d: unexpected done tag %0d", cycle, done_tag);
          errors++;
        end else begin
          if (done_count != done_expect[found].count || done_status != done_expect[found].status || done_data != 0) begin
            $error("cycle %0d: done of op %0d count %0d status %b, expected %0d %b", cycle, done_expect[found].id,
                   done_count, done_status, done_expect[found].count, done_expect[found].status);
            errors++;
          end
          done_expect.delete(found);
        end
      end
    end

  end

  // Internal probes, left out where the bench runs on a netlist of the lane (PORTS_ONLY)
`ifndef PORTS_ONLY
  // Per-cycle trace with +trace
  bit trace;
  initial trace = $test$plusargs("trace");

  always @(negedge clk) begin
    if (trace && rst_n) begin
      $display("%0d op %b%b taken %b go %b is %b g%0d p%b | mask q%0d | load rdy %b val %b q%0d head %b owed %0d dc %0d pop %b | busy %0d",
               cycle, op_valid, op_ready, u_lane.port_taken, u_lane.go, u_lane.is_valid, u_lane.cur_group, u_lane.cur_part,
               u_lane.mask_queued, load_ready, load_valid, u_lane.load_queued, u_lane.load_head_ready, u_lane.u_load.owed,
               u_lane.u_load.data_count, u_lane.load_pop, u_lane.busy);
    end
  end

  // Chained issue: lag from the producer's last write of a group to the consumer's read of it
  int last_clear [32][8];
  int lag_count [int];
  bit watch_lag = 1'b0;

  always @(negedge clk) begin
    if (rst_n && watch_lag && u_lane.check_go && u_lane.cur.reads1) begin
      int lag;
      lag = cycle - last_clear[u_lane.cur_vs1][u_lane.cur_group];
      if (lag < 16) begin
        lag_count[lag]++;
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (u_lane.clear_valid[b]) begin
        last_clear[{u_lane.write_row[b][6:3], 1'(b)}][u_lane.write_row[b][2:0]] = cycle;
      end
    end
  end
`else
  int lag_count [int];
  bit watch_lag = 1'b0;
`endif

  task automatic wait_idle();
    int start;
    start = cycle;
    while (plan.size() != 0 || op_queue.size() != 0 || done_expect.size() != 0 || store_expect.size() != 0 ||
           flag_expect.size() != 0 || load_queue.size() != 0) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        $error("timeout: %0d ops, %0d done, %0d stores, %0d flags, %0d loads left", op_queue.size(),
               done_expect.size(), store_expect.size(), flag_expect.size(), load_queue.size());
        errors++;
        $finish;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  // Spacing of op transfers from first_id on
  task automatic check_spacing(input string name, input int first_id, input int last_id, input int expected);
    int worst;
    int best;
    worst = 0;
    best = 1000;
    for (int id = first_id + 1; id <= last_id; id++) begin
      int gap;
      gap = transfer_cycle[id] - transfer_cycle[id - 1];
      worst = gap > worst ? gap : worst;
      best = gap < best ? gap : best;
    end
    $display("%-28s %3d ops, cycles between transfers %0d to %0d (expected %0d)", name, last_id - first_id + 1,
             best, worst, expected);
    if (worst != expected || best != expected) begin
      $error("%s: spacing not %0d", name, expected);
      errors++;
    end
  endtask

  function automatic logic [31:0] sparse_mask();
    logic [3:0] nibbles [10] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0101, 4'b1001, 4'b0110, 4'b1010, 4'b1100};
    logic [31:0] mask;
    for (int g = 0; g < 8; g++) begin
      mask[4 * g +: 4] = SLOTS >= 2 ? nibbles[$urandom_range(9)] : nibbles[$urandom_range(3)];
    end
    return mask;
  endfunction

  function automatic logic [5:0] int_code();
    logic [5:0] codes [5] = '{OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR};
    return codes[$urandom_range(4)];
  endfunction

  int first;
  int dense_cycles;

  initial begin
    rst_n = 1'b0;
    op_valid = 1'b0;
    mask_valid = 1'b0;
    load_valid = 1'b0;
    store_ready = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Fill every register, then independent sparse ops back to back
    for (int r = 0; r < 32; r++) begin
      put(OP_LOAD, r, 0, 0, 1'b0, 0, 32'hFFFF_FFFF);
    end
    wait_idle();

    first = next_id;
    for (int k = 0; k < 16; k++) begin
      put(int_code(), 16 + k % 8, 2 * (k % 4), 1 + 2 * (k % 4), 1'b0, 0, sparse_mask());
    end
    wait_idle();
    check_spacing("sparse, independent", first, next_id - 1, 8);

    // Dense ops back to back
    first = next_id;
    for (int k = 0; k < 8; k++) begin
      put(int_code(), 16 + k % 8, 2 * (k % 4), 1 + 2 * (k % 4), 1'b0, 0, 32'hFFFF_FFFF);
    end
    wait_idle();
    dense_cycles = 8 * ((4 + SLOTS - 1) / SLOTS);
    check_spacing("dense, independent", first, next_id - 1, dense_cycles);

    // Chain of sparse ops, each reading the previous result
    first = next_id;
    watch_lag = 1'b1;
    put(OP_ADD, 16, 0, 1, 1'b0, 0, sparse_mask());
    for (int k = 1; k < 12; k++) begin
      put(int_code(), 16 + 2 * (k % 8), 16 + 2 * ((k - 1) % 8), 3, 1'b0, 0, sparse_mask());
    end
    wait_idle();
    watch_lag = 1'b0;
    check_spacing("sparse, chained", first, next_id - 1, 10);
    foreach (lag_count[lag]) begin
      $display("  chained group reads %0d cycle(s) after the producer's write: %0d", lag, lag_count[lag]);
      if (lag != 1) begin
        $error("chained read lag %0d", lag);
        errors++;
      end
    end

    // The same chain through the odd bank's registers, with the second source in the even bank
    first = next_id;
    put(OP_ADD, 17, 1, 0, 1'b0, 0, sparse_mask());
    for (int k = 1; k < 12; k++) begin
      put(int_code(), 17 + 2 * (k % 8), 17 + 2 * ((k - 1) % 8), 2, 1'b0, 0, sparse_mask());
    end
    wait_idle();
    check_spacing("sparse, chained, odd bank", first, next_id - 1, 10);

    // Empty groups, then a consumer
    put(OP_ADD, 20, 0, 1, 1'b0, 0, 32'h0000_00F3);
    put(OP_ADD, 21, 20, 3, 1'b0, 0, 32'hFFFF_FFFF);
    put(OP_SUB, 20, 20, 5, 1'b0, 0, 32'h0100_1000);
    put(OP_ADD, 22, 20, 21, 1'b0, 0, 32'h1000_0001);
    put(OP_STORE, 0, 20, 0, 1'b0, 0, 32'hFFFF_FFFF);
    put(OP_STORE, 0, 21, 0, 1'b0, 0, 32'hFFFF_FFFF);
    put(OP_STORE, 0, 22, 0, 1'b0, 0, 32'hFFFF_FFFF);
    wait_idle();
    $display("%-28s done", "empty groups");

    // Two writers of one register under complementary masks, then a reader
    put(OP_ADD, 22, 0, 1, 1'b0, 0, 32'h1111_1111);
    put(OP_XOR, 22, 2, 3, 1'b0, 0, 32'hEEEE_EEEE);
    put(OP_ADD, 23, 22, 5, 1'b0, 0, 32'hFFFF_FFFF);
    put(OP_OR, 24, 4, 5, 1'b0, 0, 32'h5A5A_5A5A);
    put(OP_AND, 24, 6, 7, 1'b0, 0, 32'hA5A5_A5A5);
    put(OP_SUB, 25, 24, 24, 1'b1, 32'h1234_5678, 32'h0F0F_F0F0);
    put(OP_ADD, 26, 0, 1, 1'b0, 0, 32'hFFFF_FFFF);
    put(OP_LOAD, 26, 0, 0, 1'b0, 0, 32'h3C3C_3C3C);
    put(OP_ADD, 27, 26, 1, 1'b0, 0, 32'hFFFF_FFFF);
    put(OP_LOAD, 28, 0, 0, 1'b0, 0, 32'hFFFF_FFFF);
    put(OP_SUB, 28, 28, 1, 1'b0, 0, 32'h0FF0_0FF0);
    for (int r = 22; r <= 28; r++) begin
      put(OP_STORE, 0, r, 0, 1'b0, 0, 32'hFFFF_FFFF);
    end
    wait_idle();
    $display("%-28s done", "two writers");

    // Compares, scalar operands and saturation
    put(OP_CMPLT, 3, 0, 1, 1'b0, 0, 32'hFFFF_FFFF, 1'b0, 3);
    put(OP_CMPLTU, 5, 2, 0, 1'b1, 32'h8000_0000, 32'hF0F0_1234, 1'b0, 5);
    put(OP_CMPEQ, 1, 4, 4, 1'b0, 0, 32'h0000_FFFF, 1'b0, 1);
    put(OP_CMPEQ, 2, 6, 0, 1'b1, 32'h0, 32'h0, 1'b0, 2);
    put(OP_ADD, 29, 0, 0, 1'b1, 32'h7FFF_FFFF, 32'hFFFF_FFFF, 1'b1);
    put(OP_SUB, 30, 1, 0, 1'b1, 32'h8000_0000, 32'hFFFF_FFFF, 1'b0);
    put(OP_STORE, 0, 29, 0, 1'b0, 0, 32'hFFFF_FFFF);
    put(OP_STORE, 0, 30, 0, 1'b0, 0, 32'hF00F_0FF0);
    wait_idle();
    $display("%-28s done", "compares and saturation");

    // FP32 on small integers, which are exact
    put(OP_LOAD, 8, 0, 0, 1'b0, 0, 32'hFFFF_FFFF);
    put(OP_LOAD, 9, 0, 0, 1'b0, 0, 32'hFFFF_FFFF);
    plan[plan.size() - 2].given = 1'b1;
    plan[plan.size() - 1].given = 1'b1;
    for (int g = 0; g < 8; g++) begin
      for (int e = 0; e < 4; e++) begin
        plan[plan.size() - 2].data[g][32 * e +: 32] = float_of(4 * g + e - 7);
        plan[plan.size() - 1].data[g][32 * e +: 32] = float_of(3 - e);
      end
    end
    put(OP_FMA, 10, 8, 9, 1'b0, float_of(5), 32'hFFFF_FFFF);
    put(OP_FMAS, 11, 8, 9, 1'b0, float_of(-2), 32'h7777_7777);
    put(OP_FMA, 12, 10, 8, 1'b0, float_of(1), 32'hFFFF_FFFF);
    put(OP_STORE, 0, 10, 0, 1'b0, 0, 32'hFFFF_FFFF);
    put(OP_STORE, 0, 11, 0, 1'b0, 0, 32'hFFFF_FFFF);
    put(OP_STORE, 0, 12, 0, 1'b0, 0, 32'hFFFF_FFFF);
    wait_idle();
    $display("%-28s done", "FP32");

    // Two sources in one bank
    first = next_id;
    for (int k = 0; k < 6; k++) begin
      put(int_code(), 17 + 2 * k, 2 * k, 2 * k + 2, 1'b0, 0, sparse_mask());
    end
    wait_idle();
    check_spacing("sparse, bank conflict", first, next_id - 1, 16);
    put(OP_ADD, 13, 13, 15, 1'b0, 0, 32'hFFFF_FFFF);
    put(OP_ADD, 15, 13, 15, 1'b0, 0, 32'hFFFF_FFFF);
    put(OP_STORE, 0, 13, 0, 1'b0, 0, 32'hFFFF_FFFF);
    put(OP_STORE, 0, 15, 0, 1'b0, 0, 32'hFFFF_FFFF);
    wait_idle();

    // Random mix with a slow store queue and gaps on the load bus
    store_ready_percent = 60;
    load_valid_percent = 70;
    for (int k = 0; k < 300; k++) begin
      int kind;
      logic [31:0] mask;
      kind = $urandom_range(9);
      case ($urandom_range(3))
        0: mask = 32'hFFFF_FFFF;
        1: mask = sparse_mask();
        2: mask = $urandom() & $urandom();
        default: mask = $urandom();
      endcase
      if (kind == 0) begin
        put(OP_LOAD, $urandom_range(31), 0, 0, 1'b0, 0, mask);
      end else if (kind == 1) begin
        put(OP_STORE, 0, $urandom_range(31), 0, 1'b0, 0, mask);
      end else if (kind == 2) begin
        logic [5:0] codes [3] = '{OP_CMPEQ, OP_CMPLT, OP_CMPLTU};
        put(codes[$urandom_range(2)], $urandom_range(7), $urandom_range(31), $urandom_range(31),
            1'($urandom_range(1)), $urandom(), mask, 1'b0, $urandom_range(7));
      end else begin
        put(int_code(), $urandom_range(31), $urandom_range(31), $urandom_range(31), 1'($urandom_range(1)),
            $urandom(), mask, 1'($urandom_range(1)));
      end
    end
    for (int r = 0; r < 32; r++) begin
      put(OP_STORE, 0, r, 0, 1'b0, 0, 32'hFFFF_FFFF);
    end
    wait_idle();
    $display("%-28s done", "random mix");

    if (errors == 0) begin
      $display("PASS: %0d ops in %0d cycles, SLOTS=%0d", next_id, cycle, SLOTS);
      $display("BENCH PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
