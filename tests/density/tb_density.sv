// Density time of one lane: op spacing and done spacing against the group cycle rule
`timescale 1ns / 1ps

module tb_density;
  import vlc_pkg::*;

  localparam int OPS = 16;
  localparam int TIME_LIMIT = 200000;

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
    logic [2:0]  mreg;
    logic [31:0] scalar;
    logic [31:0] mask;
    int          id;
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

  // Reference model and expectations
  logic [31:0]  model [32][32];
  op_t          op_queue [$];
  logic [3:0]   nibble_queue [$];
  logic [127:0] load_queue [$];
  beat_t        store_expect [$];
  flag_t        flag_expect [$];
  done_t        done_expect [$];
  int           transfer_cycle [int];
  int           done_cycle [int];
  int           next_id = 0;
  int           cycle = 0;

  // Findings of the case under way
  string        case_name = "reset";
  int           case_errors = 0;
  int           failed_cases = 0;

  function automatic void fail(input string text);
    case_errors++;
    if (case_errors <= 6) begin
      $display("DENSITY FAIL %s: %s", case_name, text);
    end
  endfunction

  // Group cycle rule
  function automatic int group_cycles(input logic [3:0] bits);
    int active;
    active = $countones(bits);
    return active == 0 ? 1 : (active + SLOTS - 1) / SLOTS;
  endfunction

  function automatic int op_cycles(input logic [31:0] mask);
    int total;
    total = 0;
    for (int g = 0; g < GROUPS; g++) begin
      total += group_cycles(mask[4 * g +: 4]);
    end
    return total;
  endfunction

  // The consumer issues group g the cycle after the producer's last write of it, and the sparse
  // chain's ten cycles an op put that write nine cycles after a one-cycle group issues. A group of
  // c cycles writes its last pair c - 1 cycles later, so equal masks space the ops by 9 + c for
  // their slowest group, or by the op's own density time when that is longer.
  function automatic int chain_cycles(input logic [31:0] mask);
    int spacing;
    spacing = op_cycles(mask);
    for (int g = 0; g < GROUPS; g++) begin
      if (9 + group_cycles(mask[4 * g +: 4]) > spacing) begin
        spacing = 9 + group_cycles(mask[4 * g +: 4]);
      end
    end
    return spacing;
  endfunction

  // FP32 of normal numbers and zeros, exact for the small values used here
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

  // Data of the next load
  logic [31:0] fill [32];

  // Queue an op with everything it sends and expects, and apply it to the model
  task automatic put(input logic [5:0] code, input int vd, input int vs1, input int vs2,
                     input logic [31:0] scalar, input logic [31:0] mask, input int mreg = 0);
    op_t         op;
    done_t       done;
    logic [31:0] result [32];
    logic [3:0]  status;

    op = '{code: code, vd: 5'(vd), vs1: 5'(vs1), vs2: 5'(vs2), mreg: 3'(mreg), scalar: scalar,
           mask: mask, id: next_id};
    next_id++;
    status = 4'd0;
    result = model[vd];

    for (int g = 0; g < GROUPS; g++) begin
      nibble_queue.push_back(mask[4 * g +: 4]);
    end

    if (code == OP_LOAD) begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [127:0] group_data;
        for (int e = 0; e < 4; e++) begin
          group_data[32 * e +: 32] = fill[4 * g + e];
          if (mask[4 * g + e]) begin
            result[4 * g + e] = fill[4 * g + e];
          end
        end
        load_queue.push_back(group_data);
      end
      model[vd] = result;
    end else if (code == OP_STORE) begin
      for (int g = 0; g < GROUPS; g++) begin
        beat_t beat;
        for (int e = 0; e < 4; e++) begin
          beat.data[32 * e +: 32] = model[vs1][4 * g + e];
        end
        beat.enable = mask[4 * g +: 4];
        beat.id = op.id;
        store_expect.push_back(beat);
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        flag_t flag;
        flag = '{mreg: 3'(mreg), group: 3'(g), bits: 4'd0};
        for (int e = 0; e < 4; e++) begin
          int          i;
          logic [31:0] a;
          logic [31:0] b;
          logic [32:0] wide;
          logic [31:0] value;
          i = 4 * g + e;
          a = model[vs1][i];
          b = model[vs2][i];
          case (code)
            OP_ADD: begin
              wide = {a[31], a} + {b[31], b};
              value = wide[31:0];
              if (wide[32] != wide[31] && mask[i]) begin
                status[X_OF] = 1'b1;
              end
            end
            OP_FMA: value = to_bits(to_real(a) * to_real(b) + to_real(scalar));
            OP_CMPEQ: value = {31'd0, a == b};
            default: $fatal(1, "no model for op code %h", code);
          endcase
          if (mask[i]) begin
            flag.bits[e] = value[0];
            result[i] = value;
          end
        end
        if (is_compare(code)) begin
          flag_expect.push_back(flag);
        end
      end
      if (!is_compare(code)) begin
        model[vd] = result;
      end
    end

    done = '{id: op.id, tag: 4'(op.id), count: 6'($countones(mask)), status: status};
    done_expect.push_back(done);
    op_queue.push_back(op);
  endtask

  // Top's side of the ports: inputs are driven in the middle of each cycle, then the cycle's
  // transfers are counted against the lane's outputs
  bit load_offered = 1'b0;

  always @(negedge clk) begin
    cycle++;
    op_valid = rst_n && op_queue.size() != 0;
    if (op_valid) begin
      op_code = op_queue[0].code;
      op_vd = op_queue[0].vd;
      op_vs1 = op_queue[0].vs1;
      op_vs2 = op_queue[0].vs2;
      op_sel = 1'b0;
      op_sat = 1'b0;
      op_mreg = op_queue[0].mreg;
      op_tag = 4'(op_queue[0].id);
      op_scalar = op_queue[0].scalar;
    end
    mask_valid = rst_n && nibble_queue.size() != 0;
    mask_bits = mask_valid ? nibble_queue[0] : 4'd0;
    if (!load_offered) begin
      load_valid = rst_n && load_queue.size() != 0;
    end
    load_data = load_queue.size() != 0 ? load_queue[0] : '0;
    store_ready = rst_n;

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
          fail($sformatf("cycle %0d: store group with none expected", cycle));
        end else begin
          beat_t beat;
          beat = store_expect.pop_front();
          if (store_enable != beat.enable) begin
            fail($sformatf("cycle %0d: store enable %b, expected %b", cycle, store_enable, beat.enable));
          end
          for (int e = 0; e < 4; e++) begin
            if (beat.enable[e] && store_data[32 * e +: 32] != beat.data[32 * e +: 32]) begin
              fail($sformatf("cycle %0d: stored element %0d of op %0d is %h, model %h", cycle, e, beat.id,
                             store_data[32 * e +: 32], beat.data[32 * e +: 32]));
            end
          end
        end
      end

      if (flag_valid) begin
        if (flag_expect.size() == 0) begin
          fail($sformatf("cycle %0d: flag beat with none expected", cycle));
        end else begin
          flag_t flag;
          flag = flag_expect.pop_front();
          if (flag_mreg != flag.mreg || flag_group != flag.group || flag_bits != flag.bits) begin
            fail($sformatf("cycle %0d: flags m%0d group %0d %b, model m%0d group %0d %b", cycle, flag_mreg,
                           flag_group, flag_bits, flag.mreg, flag.group, flag.bits));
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
          fail($sformatf("cycle %0d: done beat with unknown tag %0d", cycle, done_tag));
        end else begin
          if (done_count != done_expect[found].count || done_status != done_expect[found].status) begin
            fail($sformatf("cycle %0d: done of op %0d count %0d status %b, model %0d %b", cycle,
                           done_expect[found].id, done_count, done_status, done_expect[found].count,
                           done_expect[found].status));
          end
          done_cycle[done_expect[found].id] = cycle;
          done_expect.delete(found);
        end
      end
    end
  end

  // Watchdog
  always @(negedge clk) begin
    if (cycle > TIME_LIMIT) begin
      $display("DENSITY FAIL %s: timeout at cycle %0d, %0d ops and %0d done beats outstanding", case_name, cycle,
               op_queue.size(), done_expect.size());
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic wait_idle();
    while (op_queue.size() != 0 || done_expect.size() != 0 || store_expect.size() != 0 ||
           flag_expect.size() != 0 || load_queue.size() != 0) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  // Gaps between consecutive events of ops first to last
  function automatic void gap_range(input int at [int], input int first, input int last, output int low,
                                    output int high);
    low = 1 << 30;
    high = 0;
    for (int id = first + 1; id <= last; id++) begin
      int gap;
      gap = at.exists(id) && at.exists(id - 1) ? at[id] - at[id - 1] : -1;
      if (gap < low) low = gap;
      if (gap > high) high = gap;
    end
  endfunction

  function automatic int first_off(input int at [int], input int first, input int last, input int expected);
    for (int id = first + 1; id <= last; id++) begin
      if (!at.exists(id) || !at.exists(id - 1) || at[id] - at[id - 1] != expected) begin
        return id;
      end
    end
    return -1;
  endfunction

  function automatic string code_name(input logic [5:0] code);
    case (code)
      OP_ADD: return "ADD";
      OP_FMA: return "FMA";
      OP_CMPEQ: return "CMPEQ";
      default: return $sformatf("op %h", code);
    endcase
  endfunction

  // One case: OPS ops back to back under one mask, then every destination stored against the model
  task automatic run_case(input logic [5:0] code, input logic [31:0] mask, input bit chained);
    int first;
    int last;
    int expected;
    int transfer_low;
    int transfer_high;
    int done_low;
    int done_high;
    int off;
    string hex;

    hex = $sformatf("%08h", mask);
    case_name = $sformatf("%s 0x%s", code_name(code), hex.toupper());
    if (chained) begin
      case_name = {case_name, " chained"};
    end
    case_errors = 0;
    expected = chained ? chain_cycles(mask) : op_cycles(mask);

    first = next_id;
    for (int k = 0; k < OPS; k++) begin
      if (chained) begin
        put(code, 16 + 2 * (k % 8), k == 0 ? 0 : 16 + 2 * ((k - 1) % 8), 3, 32'h3F00_0000, mask);
      end else begin
        // Compares write m1 to m7, never the m0 whose nibbles mask them
        put(code, 16 + k % 8, 2 * (k % 4), 2 * (k % 4) + 1, 32'h3F00_0000, mask, 1 + k % 7);
      end
    end
    last = next_id - 1;
    wait_idle();

    gap_range(transfer_cycle, first, last, transfer_low, transfer_high);
    gap_range(done_cycle, first, last, done_low, done_high);
    $display("%s: expected %0d, transfer gaps %0d to %0d, done gaps %0d to %0d", case_name, expected,
             transfer_low, transfer_high, done_low, done_high);

    off = first_off(transfer_cycle, first, last, expected);
    if (off >= 0) begin
      fail($sformatf("transfer gaps %0d to %0d cycles, expected %0d, first wrong between ops %0d and %0d",
                     transfer_low, transfer_high, expected, off - first - 1, off - first));
    end
    off = first_off(done_cycle, first, last, expected);
    if (off >= 0) begin
      fail($sformatf("done gaps %0d to %0d cycles, expected %0d, first wrong between ops %0d and %0d",
                     done_low, done_high, expected, off - first - 1, off - first));
    end

    for (int r = 16; r < 32; r++) begin
      put(OP_STORE, 0, r, 0, 0, 32'hFFFF_FFFF);
    end
    wait_idle();

    if (case_errors != 0) begin
      failed_cases++;
    end
  endtask

  // Expected cycles of a run of ADDs without bank conflicts. A group issues when the previous group's
  // cycles are over and every pending group it reads, or writes with an active element, has had its
  // last write, which lands 8 + c cycles after a group of c cycles issues. The transfer comes a cycle
  // before group 0 and the done beat a fixed time after group 7's last write, so only gaps count.
  function automatic void plan_adds(input op_t ops [$], output int transfer [$], output int done [$]);
    int written [32][GROUPS];
    int free;

    for (int r = 0; r < 32; r++) begin
      for (int g = 0; g < GROUPS; g++) begin
        written[r][g] = -1000;
      end
    end
    transfer = {};
    done = {};
    free = 0;

    foreach (ops[k]) begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [3:0] bits;
        int         at;
        bits = ops[k].mask[4 * g +: 4];
        at = free;
        if (written[ops[k].vs1][g] + 1 > at) at = written[ops[k].vs1][g] + 1;
        if (written[ops[k].vs2][g] + 1 > at) at = written[ops[k].vs2][g] + 1;
        if (bits != 4'd0 && written[ops[k].vd][g] + 1 > at) at = written[ops[k].vd][g] + 1;
        if (g == 0) transfer.push_back(at - 1);
        if (g == GROUPS - 1) done.push_back(at + 8 + group_cycles(bits));
        if (bits != 4'd0) written[ops[k].vd][g] = at + 8 + group_cycles(bits);
        free = at + group_cycles(bits);
      end
    end
  endfunction

  function automatic string gap_list(input int at [$]);
    string text;
    text = "";
    for (int k = 1; k < at.size(); k++) begin
      text = {text, k == 1 ? "" : " ", $sformatf("%0d", at[k] - at[k - 1])};
    end
    return text;
  endfunction

  typedef enum {WAIT_VS1, WAIT_VS2, WAIT_VD} wait_t;

  // Last group waiting on the op before: P writes group 7 two cycles after group 6, and Q's group 7
  // waits on it through one operand. R and S are independent, so R must start right after Q's group
  // 7, which the op_ready look-ahead can only see while that group waits.
  task automatic run_wait_case(input wait_t operand);
    localparam int ROUNDS = 4;
    localparam logic [31:0] DENSE_LAST = 32'hF111_1111;
    localparam logic [31:0] SPARSE = 32'h1111_1111;
    op_t   ops [$];
    int    first;
    int    plan_transfer [$];
    int    plan_done [$];
    int    seen_transfer [$];
    int    seen_done [$];
    string names [4] = '{"P", "Q", "R", "S"};

    case (operand)
      WAIT_VS1: case_name = "ADD 0xF1111111 wait vs1";
      WAIT_VS2: case_name = "ADD 0xF1111111 wait vs2";
      default:  case_name = "ADD 0xF1111111 wait vd";
    endcase
    case_errors = 0;

    // Rounds of P, Q, R and S on fresh destinations
    for (int k = 0; k < ROUNDS; k++) begin
      int base;
      base = 16 + 4 * k;
      ops.push_back('{code: OP_ADD, vd: 5'(base), vs1: 5'd0, vs2: 5'd1, mreg: 3'd0, scalar: 32'd0,
                      mask: DENSE_LAST, id: 0});
      case (operand)
        WAIT_VS1: ops.push_back('{code: OP_ADD, vd: 5'(base + 1), vs1: 5'(base), vs2: 5'd3, mreg: 3'd0,
                                  scalar: 32'd0, mask: SPARSE, id: 0});
        WAIT_VS2: ops.push_back('{code: OP_ADD, vd: 5'(base + 1), vs1: 5'd3, vs2: 5'(base), mreg: 3'd0,
                                  scalar: 32'd0, mask: SPARSE, id: 0});
        default:  ops.push_back('{code: OP_ADD, vd: 5'(base), vs1: 5'd2, vs2: 5'd3, mreg: 3'd0,
                                  scalar: 32'd0, mask: SPARSE, id: 0});
      endcase
      ops.push_back('{code: OP_ADD, vd: 5'(base + 2), vs1: 5'd4, vs2: 5'd5, mreg: 3'd0, scalar: 32'd0,
                      mask: SPARSE, id: 0});
      ops.push_back('{code: OP_ADD, vd: 5'(base + 3), vs1: 5'd6, vs2: 5'd7, mreg: 3'd0, scalar: 32'd0,
                      mask: SPARSE, id: 0});
    end

    first = next_id;
    foreach (ops[k]) begin
      put(ops[k].code, ops[k].vd, ops[k].vs1, ops[k].vs2, ops[k].scalar, ops[k].mask);
    end
    wait_idle();

    // Measured against planned spacing
    plan_adds(ops, plan_transfer, plan_done);
    foreach (ops[k]) begin
      seen_transfer.push_back(transfer_cycle.exists(first + k) ? transfer_cycle[first + k] : -1);
      seen_done.push_back(done_cycle.exists(first + k) ? done_cycle[first + k] : -1);
    end
    $display("%s: expected transfer gaps %s, done gaps %s", case_name, gap_list(plan_transfer),
             gap_list(plan_done));
    $display("%s: measured transfer gaps %s, done gaps %s", case_name, gap_list(seen_transfer),
             gap_list(seen_done));

    for (int k = 1; k < ops.size(); k++) begin
      string pair;
      pair = $sformatf("%s to %s of round %0d", names[(k - 1) % 4], names[k % 4], (k - 1) / 4);
      if (seen_transfer[k - 1] < 0 || seen_transfer[k] < 0) begin
        fail($sformatf("transfer %s not seen", pair));
      end else if (seen_transfer[k] - seen_transfer[k - 1] != plan_transfer[k] - plan_transfer[k - 1]) begin
        fail($sformatf("transfer gap %s: %0d cycles, expected %0d", pair,
                       seen_transfer[k] - seen_transfer[k - 1], plan_transfer[k] - plan_transfer[k - 1]));
      end
      if (seen_done[k - 1] < 0 || seen_done[k] < 0) begin
        fail($sformatf("done beat %s not seen", pair));
      end else if (seen_done[k] - seen_done[k - 1] != plan_done[k] - plan_done[k - 1]) begin
        fail($sformatf("done gap %s: %0d cycles, expected %0d", pair, seen_done[k] - seen_done[k - 1],
                       plan_done[k] - plan_done[k - 1]));
      end
    end

    for (int r = 16; r < 32; r++) begin
      put(OP_STORE, 0, r, 0, 0, 32'hFFFF_FFFF);
    end
    wait_idle();

    if (case_errors != 0) begin
      failed_cases++;
    end
  endtask

  logic [31:0] masks [] = '{32'h1F11_1111, 32'h0711_1111, 32'h3F11_1111, 32'h1F01_1111, 32'h1FF1_1111,
                            32'h3F3F_3F3F, 32'h1111_11F1, 32'hFF11_1111, 32'h1111_1111, 32'hFFFF_FFFF,
                            32'h0000_0000};
  logic [5:0]  codes [] = '{OP_ADD, OP_FMA, OP_CMPEQ};

  initial begin
    rst_n = 1'b0;
    op_valid = 1'b0;
    mask_valid = 1'b0;
    load_valid = 1'b0;
    store_ready = 1'b0;
    for (int r = 0; r < 32; r++) begin
      model[r] = '{default: 32'd0};
    end
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Register load
    // Small integers keep FMA exact; each odd register repeats about half of the even one below it
    // so that CMPEQ finds both outcomes.
    case_name = "register load";
    for (int r = 0; r < 32; r++) begin
      for (int i = 0; i < 32; i++) begin
        fill[i] = r % 2 == 1 && $urandom_range(1) == 1 ? model[r - 1][i] : to_bits(real'($urandom_range(12)) - 6.0);
      end
      put(OP_LOAD, r, 0, 0, 0, 32'hFFFF_FFFF);
    end
    wait_idle();
    if (case_errors != 0) begin
      failed_cases++;
    end

    // Independent ops
    foreach (codes[c]) begin
      foreach (masks[m]) begin
        run_case(codes[c], masks[m], 1'b0);
      end
    end

    // Chains
    run_case(OP_ADD, 32'h3F3F_3F3F, 1'b1);
    run_case(OP_ADD, 32'h1111_1111, 1'b1);

    // Group 7 waiting on the op before
    run_wait_case(WAIT_VS1);
    run_wait_case(WAIT_VS2);
    run_wait_case(WAIT_VD);

    if (failed_cases == 0) begin
      $display("DENSITY PASS: %0d ops in %0d cycles, SLOTS=%0d", next_id, cycle, SLOTS);
      $display("BENCH PASS");
    end else begin
      $display("DENSITY FAIL %0d case(s)", failed_cases);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
