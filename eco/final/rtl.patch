diff -ruN a/rtl/common/vlc_pkg.sv b/rtl/common/vlc_pkg.sv
--- a/rtl/common/vlc_pkg.sv	2026-12-24 18:17:30.259574442 +0000
+++ b/rtl/common/vlc_pkg.sv	2026-12-24 18:19:58.865202068 +0000
@@ -10,6 +10,9 @@
   parameter int MREGS = 8;
   parameter int TAG_BITS = 4;
   parameter int QUEUE_DEPTH = 8;
+  // Reductions: partial sums a slot, one for each adder stage, and lane sums held at the top
+  parameter int PARTIALS = 4;
+  parameter int LANE_SUMS = 1;
   parameter int LANE_CHAINS = 4;
   parameter int TOP_CHAINS = 4;
   parameter int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;
@@ -33,6 +36,8 @@
   parameter logic [5:0] OP_XOR = 6'h05;
   parameter logic [5:0] OP_FMA = 6'h08;
   parameter logic [5:0] OP_FMAS = 6'h09;
+  parameter logic [5:0] OP_SUM = 6'h0C;
+  parameter logic [5:0] OP_FSUM = 6'h0D;
   parameter logic [5:0] OP_CMPEQ = 6'h10;
   parameter logic [5:0] OP_CMPLT = 6'h11;
   parameter logic [5:0] OP_CMPLTU = 6'h12;
@@ -64,6 +69,7 @@
     case (code)
       OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR: return 1'b1;
       OP_FMA, OP_FMAS: return 1'b1;
+      OP_SUM, OP_FSUM: return 1'b1;
       OP_CMPEQ, OP_CMPLT, OP_CMPLTU: return 1'b1;
       OP_LOAD, OP_STORE: return 1'b1;
       default: return 1'b0;
@@ -77,6 +83,10 @@
     endcase
   endfunction
 
+  function automatic logic is_reduction(input logic [5:0] code);
+    return code == OP_SUM || code == OP_FSUM;
+  endfunction
+
   function automatic logic is_compare(input logic [5:0] code);
     return code == OP_CMPEQ || code == OP_CMPLT || code == OP_CMPLTU;
   endfunction
diff -ruN a/rtl/lane/vlc_lane.sv b/rtl/lane/vlc_lane.sv
--- a/rtl/lane/vlc_lane.sv	2026-12-24 18:17:30.260426527 +0000
+++ b/rtl/lane/vlc_lane.sv	2026-12-24 18:17:30.275382001 +0000
@@ -3,7 +3,8 @@
 // op_ready is raised only after the offered op's first group has been checked two cycles ahead.
 // A scanner feeds the active elements of each group to the slots, and the crossbar writes results
 // back by element index with ALU priority on each bank's write port. Loads and stores pass through
-// their own small buffers beside this pipeline.
+// their own small buffers beside this pipeline. A reduction writes nothing: its elements accumulate
+// in the slots, which then fold their partial sums, and its done beat carries the lane sum.
 module vlc_lane
   import vlc_pkg::*;
 (
@@ -52,6 +53,7 @@
     logic scans;
     logic load;
     logic store;
+    logic reduce;
   } decode_t;
 
   // Group on its way from the read stage to the scanner or the store buffer
@@ -74,6 +76,7 @@
     logic                  group_end;
     logic                  last;
     logic                  compare;
+    logic                  reduce;
     logic [4:0]            vd;
     logic [2:0]            group;
     logic [3:0]            bits;
@@ -85,6 +88,7 @@
 
   typedef struct packed {
     logic [5:0]  code;
+    logic        reduce;
     logic        sel;
     logic        sat;
     logic [31:0] scalar;
@@ -94,11 +98,12 @@
     decode_t d;
     d.load = code == OP_LOAD;
     d.store = code == OP_STORE;
+    d.reduce = is_reduction(code);
     d.scans = !d.load && !d.store;
     d.reads1 = !d.load;
-    d.reads2 = code == OP_FMA || code == OP_FMAS || (d.scans && !sel);
+    d.reads2 = code == OP_FMA || code == OP_FMAS || (d.scans && !sel && !d.reduce);
     d.conflict = d.reads1 && d.reads2 && vs1_odd == vs2_odd;
-    d.writes = d.load || (d.scans && !is_compare(code));
+    d.writes = d.load || (d.scans && !is_compare(code) && !d.reduce);
     return d;
   endfunction
 
@@ -221,6 +226,7 @@
   logic                         xb_clearing;
   logic [4:0]                   xb_vd;
   logic [2:0]                   xb_group;
+  logic                         reduction_busy;
 
   // Issue stage registers
   logic        is_valid;
@@ -331,7 +337,8 @@
                  && (!cur.writes || head_bits == 4'd0 || !cur_vd_pending)
                  && (!cur.scans || busy <= (cur.conflict ? 3'd3 : 3'd2))
                  && (!cur.store || store_used <= 2'd2)
-                 && (!cur.load || load_queued <= 5'd15);
+                 && (!cur.load || load_queued <= 5'd15)
+                 && (!cur.reduce || cur_group != 3'd0 || !reduction_busy);
 
   assign go = cur_active && (cur_part || check_ok);
   assign check_go = go && !cur_part;
@@ -442,7 +449,13 @@
   assign offered_vd_free = !offered_vd_pending || clearing(port_vd, 3'd0, clear_valid, write_rows)
                         || (xb_clearing && xb_vd == port_vd && xb_group == 3'd0);
 
+  // A reduction is offered only when no other reduction is in the lane, from issue to its fold
+  logic offered_reduce_ok;
+
+  assign offered_reduce_ok = !offered.reduce || (!reduction_busy && !(is_valid && issuing.reduce));
+
   assign offered_ok = ahead_valid[offset]
+                   && offered_reduce_ok
                    && (!offered.reads1 || offered_src1_free)
                    && (!offered.reads2 || offered_src2_free)
                    && (!offered.writes || ahead_bits[4 * offset +: 4] == 4'd0 || offered_vd_free)
@@ -633,6 +646,7 @@
     om_token.group_end <= group_end;
     om_token.last <= sc_group.last;
     om_token.compare <= is_compare(sc_group.code);
+    om_token.reduce <= is_reduction(sc_group.code);
     om_token.vd <= sc_group.vd;
     om_token.group <= sc_group.group;
     om_token.bits <= sc_group.bits;
@@ -641,6 +655,7 @@
     om_token.mreg <= sc_group.mreg;
     om_token.element <= pick;
     om_control.code <= sc_group.code;
+    om_control.reduce <= is_reduction(sc_group.code);
     om_control.sel <= sc_group.sel;
     om_control.sat <= sc_group.sat;
     om_control.scalar <= sc_group.scalar;
@@ -651,27 +666,87 @@
     end
   end
 
-  // Slots
+  // Reduction in the lane, from its first issue to the end of its fold
+  logic reduction_floating;
+  logic reduction_sat;
+  logic fold_start;
+  logic fold_done;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      reduction_busy <= 1'b0;
+    end else if (check_go && cur.reduce) begin
+      reduction_busy <= 1'b1;
+    end else if (fold_done) begin
+      reduction_busy <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (check_go && cur.reduce && cur_group == 3'd0) begin
+      reduction_floating <= cur_code == OP_FSUM;
+      reduction_sat <= cur_sat;
+    end
+  end
+
+  // Slots. With two slots, slot 0 adds slot 1's sum last.
   logic [SLOTS-1:0]       slot_valid;
   logic [31:0]            slot_result [SLOTS];
   logic [3:0]             slot_flags [SLOTS];
+  logic [SLOTS-1:0]       slot_sum_ready;
+  logic [31:0]            slot_sum_value [SLOTS];
+  // Slot 0 ends the lane fold, so only its end is read
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [SLOTS-1:0]       slot_fold_done;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic [3:0]             slot_fold_flags [SLOTS];
+  logic [3:0]             fold_flags;
+
+  if (SLOTS > 2) begin : g_fold_check
+    $error("the lane fold is defined for one or two slots");
+  end
 
   for (genvar s = 0; s < SLOTS; s++) begin : g_slot
-    vlc_slot u_slot (
-      .clk       (clk),
-      .valid_in  (operand_valid[s]),
-      .code      (operand_control.code),
-      .sel       (operand_control.sel),
-      .sat       (operand_control.sat),
-      .src1      (operand_src1[s]),
-      .src2      (operand_src2[s]),
-      .scalar    (operand_control.scalar),
-      .valid_out (slot_valid[s]),
-      .result    (slot_result[s]),
-      .flags     (slot_flags[s])
+    localparam int OTHER = s + 1 < SLOTS ? s + 1 : s;
+
+    vlc_slot_sum #(
+      .CROSS (s == 0 && SLOTS == 2)
+    ) u_slot (
+      .clk            (clk),
+      .reset_n        (reset_n),
+      .operand_valid  (operand_valid[s]),
+      .operand_reduce (operand_control.reduce),
+      .code           (operand_control.code),
+      .sel            (operand_control.sel),
+      .sat            (operand_control.sat),
+      .src1           (operand_src1[s]),
+      .src2           (operand_src2[s]),
+      .scalar         (operand_control.scalar),
+      .floating       (reduction_floating),
+      .reduce_sat     (reduction_sat),
+      .fold_start     (fold_start),
+      .fold_clear     (fold_done),
+      .other_ready    (slot_sum_ready[OTHER]),
+      .other_sum      (slot_sum_value[OTHER]),
+      .valid_out      (slot_valid[s]),
+      .result         (slot_result[s]),
+      .flags          (slot_flags[s]),
+      .sum_ready      (slot_sum_ready[s]),
+      .sum_value      (slot_sum_value[s]),
+      .fold_done      (slot_fold_done[s]),
+      .fold_flags     (slot_fold_flags[s])
     );
   end
 
+  assign fold_done = slot_fold_done[0];
+
+  always_comb begin
+    fold_flags = '0;
+    for (int s = 0; s < SLOTS; s++) begin
+      fold_flags = fold_flags | slot_fold_flags[s];
+    end
+  end
+
   // Expansion crossbar
   logic         xb_valid;
   token_t       xb;
@@ -706,8 +781,8 @@
     end
   end
 
-  assign alu_write = xb_valid && !xb.compare && hit != 4'd0;
-  assign xb_clearing = xb_valid && !xb.compare && xb.group_end && xb.bits != 4'd0;
+  assign alu_write = xb_valid && !xb.compare && !xb.reduce && hit != 4'd0;
+  assign xb_clearing = xb_valid && !xb.compare && !xb.reduce && xb.group_end && xb.bits != 4'd0;
   assign xb_vd = xb.vd;
   assign xb_group = xb.group;
 
@@ -788,23 +863,40 @@
     flag_bits <= flag_gather | xb_flags;
   end
 
+  // A reduction's last group starts the fold, and its done beat waits for the lane sum
+  logic       reduction_end;
+  logic [3:0] reduction_tag;
+  logic [3:0] reduction_status;
+  logic [5:0] reduction_count;
+
+  assign reduction_end = xb_valid && xb.group_end && xb.last && xb.reduce;
+  assign fold_start = reduction_end;
+
+  always_ff @(posedge clk) begin
+    if (reduction_end) begin
+      reduction_tag <= xb.tag;
+      reduction_status <= status_gather | xb_status;
+      reduction_count <= xb.count;
+    end
+  end
+
   // Done beats: one holding register for each source, then the output register
-  logic       alu_done;
-  logic [2:0] hold_valid;
-  logic [2:0] hold_pick;
-  logic [2:0][3:0] hold_tag;
-  logic [2:0][3:0] hold_status;
-  logic [2:0][5:0] hold_count;
-  logic [2:0] event_valid;
-  logic [2:0][3:0] event_tag;
-  logic [2:0][3:0] event_status;
-  logic [2:0][5:0] event_count;
-
-  assign alu_done = xb_valid && xb.group_end && xb.last;
-  assign event_valid = {store_done, load_done, alu_done};
-  assign event_tag = {store_done_tag, load_done_tag, xb.tag};
-  assign event_status = {4'd0, 4'd0, status_gather | xb_status};
-  assign event_count = {store_done_count, load_done_count, xb.count};
+  logic            alu_done;
+  logic [3:0]      hold_valid;
+  logic [3:0]      hold_pick;
+  logic [3:0][3:0] hold_tag;
+  logic [3:0][3:0] hold_status;
+  logic [3:0][5:0] hold_count;
+  logic [3:0]      event_valid;
+  logic [3:0][3:0] event_tag;
+  logic [3:0][3:0] event_status;
+  logic [3:0][5:0] event_count;
+
+  assign alu_done = xb_valid && xb.group_end && xb.last && !xb.reduce;
+  assign event_valid = {fold_done, store_done, load_done, alu_done};
+  assign event_tag = {reduction_tag, store_done_tag, load_done_tag, xb.tag};
+  assign event_status = {reduction_status | fold_flags, 4'd0, 4'd0, status_gather | xb_status};
+  assign event_count = {reduction_count, store_done_count, load_done_count, xb.count};
 
   always_comb begin
     hold_pick = '0;
@@ -814,6 +906,8 @@
       hold_pick[1] = 1'b1;
     end else if (hold_valid[2]) begin
       hold_pick[2] = 1'b1;
+    end else if (hold_valid[3]) begin
+      hold_pick[3] = 1'b1;
     end
   end
 
@@ -823,9 +917,9 @@
       done_valid <= 1'b0;
     end else begin
       hold_valid <= event_valid | (hold_valid & ~hold_pick);
-      done_valid <= hold_valid != 3'd0;
+      done_valid <= hold_valid != 4'd0;
     end
-    for (int i = 0; i < 3; i++) begin
+    for (int i = 0; i < 4; i++) begin
       if (event_valid[i]) begin
         hold_tag[i] <= event_tag[i];
         hold_status[i] <= event_status[i];
@@ -837,10 +931,11 @@
         done_count <= hold_count[i];
       end
     end
+    if (hold_valid != 4'd0) begin
+      done_data <= hold_pick[3] ? slot_sum_value[0] : 32'd0;
+    end
   end
 
-  assign done_data = 32'd0;
-
   // Scan chains are stitched by the flow
   assign scan_out = 4'd0;
 
@@ -964,7 +1059,9 @@
   a_pending_clear_even: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !clear_idle_even);
   a_pending_clear_odd: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !clear_idle_odd);
   a_pending_set_cleared: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !set_while_clearing);
-  a_done_overrun: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) (event_valid & hold_valid & ~hold_pick) == 3'd0);
+  // The lane sum waits in slot 0's first partial, which the next reduction's first element overwrites
+  a_lane_sum_kept: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(hold_valid[3] && operand_valid[0] && operand_control.reduce));
+  a_done_overrun: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) (event_valid & hold_valid & ~hold_pick) == 4'd0);
   a_write_not_pending: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !write_not_pending);
 `endif
 
diff -ruN a/rtl/lane/vlc_slot_sum.sv b/rtl/lane/vlc_slot_sum.sv
--- a/rtl/lane/vlc_slot_sum.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/lane/vlc_slot_sum.sv	2026-12-24 18:17:30.275727147 +0000
@@ -0,0 +1,327 @@
+// Issue slot with the partial sums of a reduction. The n-th element that the slot takes in a
+// reduction adds into partial n mod PARTIALS, which is exactly the adder's depth, so a dense stream
+// accumulates at one element a cycle and the order never depends on stalls. Once the lane has retired
+// the reduction's last group, the slot folds its partials through the same adder whenever the lane
+// leaves it idle: (P0 + P1) + (P2 + P3), and with CROSS set that sum plus the other slot's.
+module vlc_slot_sum
+  import vlc_pkg::*;
+#(
+  parameter bit CROSS = 1'b0
+) (
+  input  logic        clk,
+  input  logic        reset_n,
+
+  // Operands from the lane
+  input  logic        operand_valid,
+  input  logic        operand_reduce,
+  input  logic [5:0]  code,
+  input  logic        sel,
+  input  logic        sat,
+  input  logic [31:0] src1,
+  input  logic [31:0] src2,
+  input  logic [31:0] scalar,
+
+  // Reduction in flight in the lane
+  input  logic        floating,
+  input  logic        reduce_sat,
+  input  logic        fold_start,
+  input  logic        fold_clear,
+
+  // Sum of the other slot, for the cross step
+  input  logic        other_ready,
+  input  logic [31:0] other_sum,
+
+  // Element results
+  output logic        valid_out,
+  output logic [31:0] result,
+  output logic [3:0]  flags,
+
+  // Fold results
+  output logic        sum_ready,
+  output logic [31:0] sum_value,
+  output logic        fold_done,
+  output logic [3:0]  fold_flags
+);
+
+  localparam int TURN_BITS = $clog2(PARTIALS);
+  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
+  localparam logic [2:0] LAST_STEP = CROSS ? 3'd3 : 3'd2;
+
+  logic [31:0] start_value;
+  logic [5:0]  sum_code;
+  logic        use_operand;
+  logic [31:0] slot_result;
+  logic [3:0]  slot_flags;
+
+  assign start_value = {floating, 31'b0};
+  assign sum_code = floating ? OP_FMAS : OP_ADD;
+  assign use_operand = operand_valid && !operand_reduce;
+
+  // Elements in the adder
+  logic                 element_enter;
+  logic                 element_retire;
+  logic [PARTIALS-1:0]  element_flight;
+
+  assign element_enter = operand_valid && operand_reduce;
+  assign element_retire = element_flight[PARTIALS-1];
+
+  // Entry and retire counts of the reduction
+  logic [TURN_BITS-1:0] enter_turn;
+  logic [TURN_BITS-1:0] retire_turn;
+  logic                 lap;
+  logic [PARTIALS-2:0]  recent;
+  logic [TURN_BITS-1:0] enter_turn_next;
+  logic                 lap_next;
+  logic [PARTIALS-1:0]  recent_next;
+
+  assign enter_turn_next = fold_clear ? '0 : enter_turn + TURN_BITS'(element_enter);
+  assign lap_next = !fold_clear && (lap || (element_enter && enter_turn == TURN_BITS'(PARTIALS - 1)));
+  assign recent_next = fold_clear ? '0 : {recent, element_enter};
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      element_flight <= '0;
+      enter_turn <= '0;
+      retire_turn <= '0;
+      lap <= 1'b0;
+      recent <= '0;
+    end else begin
+      element_flight <= {element_flight[PARTIALS-2:0], element_enter};
+      enter_turn <= enter_turn_next;
+      lap <= lap_next;
+      recent <= recent_next[PARTIALS-2:0];
+      if (fold_clear) begin
+        retire_turn <= '0;
+      end else if (element_retire) begin
+        retire_turn <= retire_turn + 1'b1;
+      end
+    end
+  end
+
+  // Fold steps
+  logic                 fold_active;
+  logic [2:0]           step;
+  logic                 loaded;
+  logic                 fold_enter;
+  logic [PARTIALS-1:0]  fold_flight;
+  logic [PARTIALS-1:0][1:0] fold_flight_step;
+  logic                 fold_retire;
+  logic [1:0]           retire_step;
+  logic [2:0]           step_done;
+  logic                 step_ready;
+  logic [3:0]           fold_flags_held;
+
+  assign fold_enter = loaded && !operand_valid;
+  assign fold_retire = fold_flight[PARTIALS-1];
+  assign retire_step = fold_flight_step[PARTIALS-1];
+  assign fold_done = fold_retire && {1'b0, retire_step} == LAST_STEP;
+
+  always_comb begin
+    case (step)
+      3'd0, 3'd1: step_ready = 1'b1;
+      3'd2: step_ready = step_done[0] && step_done[1];
+      3'd3: step_ready = CROSS && step_done[2] && other_ready;
+      default: step_ready = 1'b0;
+    endcase
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      fold_active <= 1'b0;
+      step <= '0;
+      loaded <= 1'b0;
+      fold_flight <= '0;
+      step_done <= '0;
+      fold_flags_held <= '0;
+    end else begin
+      fold_flight <= {fold_flight[PARTIALS-2:0], fold_enter};
+      if (fold_start) begin
+        fold_active <= 1'b1;
+        step <= '0;
+      end else if (fold_enter) begin
+        step <= step + 3'd1;
+      end
+      if (fold_done) begin
+        fold_active <= 1'b0;
+      end
+      if (fold_enter) begin
+        loaded <= 1'b0;
+      end else if (fold_active && !loaded && step <= LAST_STEP && step_ready) begin
+        loaded <= 1'b1;
+      end
+      if (fold_clear) begin
+        step_done <= '0;
+        fold_flags_held <= '0;
+      end else if (fold_retire) begin
+        step_done[retire_step] <= 1'b1;
+        fold_flags_held <= fold_flags_held | slot_flags;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    fold_flight_step <= {fold_flight_step[PARTIALS-2:0], step[1:0]};
+  end
+
+  assign sum_ready = step_done[2];
+  assign fold_flags = fold_flags_held | (fold_retire ? slot_flags : 4'd0);
+
+  // Partial sums have no reset: every reduction reads its unused partials as the starting value.
+  // Steps 0, 2 and 3 leave their sums in partial 0, step 1 in partial 1.
+  logic [31:0]         partial [PARTIALS];
+  logic [PARTIALS-1:0] filled;
+  logic [PARTIALS-1:0] partial_write;
+
+  always_comb begin
+    partial_write = '0;
+    if (element_retire) begin
+      partial_write[retire_turn] = 1'b1;
+    end
+    if (fold_retire) begin
+      partial_write[{1'b0, retire_step == 2'd1}] = 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int p = 0; p < PARTIALS; p++) begin
+      if (partial_write[p]) begin
+        partial[p] <= slot_result;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      filled <= '0;
+    end else if (fold_clear) begin
+      filled <= '0;
+    end else if (element_retire) begin
+      filled[retire_turn] <= 1'b1;
+    end
+  end
+
+  assign sum_value = partial[0];
+
+  // Source selects for the next entry, registered a cycle ahead. A reduction element on its first
+  // lap adds the starting value, a later one its partial, or the result leaving the slot when that
+  // result is the partial's newest term. A fold step reads the partials it names.
+  logic                first_zero;
+  logic                first_low;
+  logic                first_high;
+  logic                second_zero;
+  logic                second_result;
+  logic [PARTIALS-1:0] second_partial;
+  logic                second_other;
+
+  always_ff @(posedge clk) begin
+    if (fold_active) begin
+      if (!loaded) begin
+        first_zero <= 1'b0;
+        first_low <= 1'b0;
+        first_high <= 1'b0;
+        second_zero <= 1'b0;
+        second_result <= 1'b0;
+        second_partial <= '0;
+        second_other <= 1'b0;
+        case (step[1:0])
+          2'd0: begin
+            first_low <= filled[0];
+            first_zero <= !filled[0];
+            second_partial[1] <= filled[1];
+            second_zero <= !filled[1];
+          end
+          2'd1: begin
+            first_high <= filled[2];
+            first_zero <= !filled[2];
+            second_partial[3] <= filled[3];
+            second_zero <= !filled[3];
+          end
+          2'd2: begin
+            first_low <= 1'b1;
+            second_partial[1] <= 1'b1;
+          end
+          default: begin
+            first_low <= 1'b1;
+            second_other <= 1'b1;
+          end
+        endcase
+      end
+    end else begin
+      second_zero <= !lap_next;
+      second_result <= lap_next && recent_next == '1;
+      second_other <= 1'b0;
+      for (int p = 0; p < PARTIALS; p++) begin
+        second_partial[p] <= lap_next && recent_next != '1 && enter_turn_next == TURN_BITS'(p);
+      end
+    end
+  end
+
+  logic [31:0] fold_first;
+  logic [31:0] second;
+
+  always_comb begin
+    fold_first = (first_zero ? start_value : 32'd0)
+               | (first_low ? partial[0] : 32'd0)
+               | (first_high ? partial[2] : 32'd0);
+    second = (second_zero ? start_value : 32'd0)
+           | (second_result ? slot_result : 32'd0)
+           | (second_other ? other_sum : 32'd0);
+    for (int p = 0; p < PARTIALS; p++) begin
+      second = second | (second_partial[p] ? partial[p] : 32'd0);
+    end
+  end
+
+  // Slot inputs: the lane's operands, or a reduction or fold step with FMAS by 1.0 or ADD
+  logic        slot_valid_in;
+  logic        slot_valid_out;
+  logic [5:0]  slot_code;
+  logic        slot_sel;
+  logic        slot_sat;
+  logic [31:0] slot_src1;
+  logic [31:0] slot_src2;
+  logic [31:0] slot_scalar;
+
+  assign slot_valid_in = operand_valid || fold_enter;
+  assign slot_code = use_operand ? code : sum_code;
+  assign slot_sel = use_operand && sel;
+  assign slot_sat = use_operand ? sat : reduce_sat;
+  assign slot_scalar = use_operand ? scalar : FP_ONE;
+  assign slot_src1 = operand_valid ? src1 : fold_first;
+  assign slot_src2 = use_operand ? src2 : second;
+
+  vlc_slot u_slot (
+    .clk       (clk),
+    .valid_in  (slot_valid_in),
+    .code      (slot_code),
+    .sel       (slot_sel),
+    .sat       (slot_sat),
+    .src1      (slot_src1),
+    .src2      (slot_src2),
+    .scalar    (slot_scalar),
+    .valid_out (slot_valid_out),
+    .result    (slot_result),
+    .flags     (slot_flags)
+  );
+
+  assign valid_out = slot_valid_out && !fold_retire;
+  assign result = slot_result;
+  assign flags = slot_flags;
+
+`ifndef SYNTHESIS
+  // Checks start once a reset has been seen
+  logic checks_on;
+  initial checks_on = 1'b0;
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      checks_on <= 1'b1;
+    end
+  end
+
+  a_fold_no_elements: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(fold_active && element_enter));
+  a_fold_start_drained: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(fold_start && element_flight[PARTIALS-2:0] != '0));
+  a_fold_start_idle: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(fold_start && (fold_active || fold_flight != '0)));
+  a_clear_idle: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(fold_clear && (element_flight != '0 || fold_active && !fold_done)));
+  a_retire_valid: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !((element_retire || fold_retire) && !slot_valid_out));
+`endif
+
+endmodule
diff -ruN a/rtl/top/vlc_cluster.sv b/rtl/top/vlc_cluster.sv
--- a/rtl/top/vlc_cluster.sv	2026-12-24 18:17:30.260950067 +0000
+++ b/rtl/top/vlc_cluster.sv	2026-12-24 18:17:30.275987364 +0000
@@ -95,11 +95,7 @@
   logic [LANES-1:0][3:0] done_status;
   logic [LANES-1:0][5:0] done_count;
 
-  // The lanes drive done_data with zero in this revision, and the final
-  // revision's reduction sum is the only reader.
-  /* verilator lint_off UNUSEDSIGNAL */
   logic [LANES-1:0][31:0] done_data;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   // Control and status
   logic ctrl_sat;
@@ -148,6 +144,7 @@
   logic accept;
   logic [TAG_BITS-1:0] accept_number;
   logic number_free;
+  logic reduction_done;
 
   logic [LANES-1:0] stream_valid;
   logic [LANES-1:0] stream_lane_op;
@@ -180,6 +177,7 @@
     .accept         (accept),
     .accept_number  (accept_number),
     .number_free    (number_free),
+    .reduction_done (reduction_done),
     .queue_empty    (queue_empty),
     .busy           (busy),
     .op_valid       (op_valid),
@@ -247,17 +245,20 @@
     .accept_number   (accept_number),
     .accept_code     (seq_op[F_CODE_LO +: 6]),
     .accept_id       (seq_op[F_ID_LO +: 8]),
+    .accept_sat      (ctrl_sat),
     .done_valid      (done_valid),
     .done_tag        (done_tag),
     .done_status     (done_status),
     .done_count      (done_count),
+    .done_data       (done_data),
     .top_done_valid  (top_done_valid),
     .top_done_number (top_done_number),
     .cmp_valid       (cmp_valid),
     .cmp_data        (cmp_data),
     .count_op        (count_op),
     .count_elements  (count_elements),
-    .number_free     (number_free)
+    .number_free     (number_free),
+    .reduction_done  (reduction_done)
   );
 
   // Load reorder buffer and store queue
diff -ruN a/rtl/top/vlc_completion.sv b/rtl/top/vlc_completion.sv
--- a/rtl/top/vlc_completion.sv	2026-12-24 18:17:30.260996414 +0000
+++ b/rtl/top/vlc_completion.sv	2026-12-24 18:18:33.819005571 +0000
@@ -2,7 +2,9 @@
 // A table indexed by operation number collects one done beat per lane, from the
 // lanes' done_ ports or from the mask unit. When every lane has reported the oldest
 // number, its word goes out on cmp_ with the lanes' counts added and flags ORed,
-// and the number is freed in the next cycle.
+// and the number is freed in the next cycle. A reduction at the head first folds the
+// lane sums, which wait in one entry a lane, through one adder in lane order, and
+// then sends its word and the sum in consecutive cycles.
 module vlc_completion
   import vlc_pkg::*;
 (
@@ -14,12 +16,14 @@
   input  logic [TAG_BITS-1:0]             accept_number,
   input  logic [5:0]                      accept_code,
   input  logic [7:0]                      accept_id,
+  input  logic                            accept_sat,
 
   // Lane done ports
   input  logic [LANES-1:0]                done_valid,
   input  logic [LANES-1:0][TAG_BITS-1:0]  done_tag,
   input  logic [LANES-1:0][3:0]           done_status,
   input  logic [LANES-1:0][5:0]           done_count,
+  input  logic [LANES-1:0][31:0]          done_data,
 
   // Dones of top-executed ops
   input  logic [LANES-1:0]                top_done_valid,
@@ -31,7 +35,8 @@
 
   output logic                            count_op,
   output logic [7:0]                      count_elements,
-  output logic                            number_free
+  output logic                            number_free,
+  output logic                            reduction_done
 );
 
   localparam int NUMBERS = 1 << TAG_BITS;
@@ -41,6 +46,7 @@
   logic [LANES-1:0][TAG_BITS-1:0] done_tag_q;
   logic [LANES-1:0][3:0] done_status_q;
   logic [LANES-1:0][5:0] done_count_q;
+  logic [LANES-1:0][31:0] done_data_q;
 
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
@@ -54,11 +60,15 @@
     done_tag_q <= done_tag;
     done_status_q <= done_status;
     done_count_q <= done_count;
+    done_data_q <= done_data;
   end
 
   // Table, one row per operation number
   logic [TAG_BITS-1:0] head;
   logic head_done;
+  logic head_retire;
+  logic [NUMBERS-1:0] row_reduce;
+  logic [NUMBERS-1:0] row_sat;
   logic [LANES-1:0] row_done [NUMBERS];
   logic [6*LANES-1:0] row_count [NUMBERS];
   logic [4*LANES-1:0] row_status [NUMBERS];
@@ -84,7 +94,7 @@
           done <= 1'b0;
         end else if (lane_beat || top_beat) begin
           done <= 1'b1;
-        end else if (head_done && head == TAG_BITS'(n)) begin
+        end else if (head_retire && head == TAG_BITS'(n)) begin
           done <= 1'b0;
         end
       end
@@ -117,6 +127,8 @@
       if (accept && accept_number == TAG_BITS'(n)) begin
         code <= accept_code;
         id <= accept_id;
+        row_reduce[n] <= is_reduction(accept_code);
+        row_sat[n] <= accept_sat;
       end
     end
 
@@ -161,27 +173,133 @@
     word[C_ID_LO +: 8] = row_id[head];
   end
 
+  // Lane sums, one entry a lane: the sequencer offers a lane no second reduction until
+  // the first has sent its completion words
+  logic [LANES-1:0][31:0] head_sum;
+  logic                   fold_finish;
+
+  for (genvar k = 0; k < LANES; k++) begin : g_sum
+    always_ff @(posedge clk) begin
+      if (done_valid_q[k] && row_reduce[done_tag_q[k]]) begin
+        head_sum[k] <= done_data_q[k];
+      end
+    end
+  end
+
+  // Cluster fold of the head reduction: ((L0 + L1) + L2) + L3
+  logic        head_reduce;
+  logic        normal_word;
+  logic        fold_begin;
+  logic        fold_busy;
+  logic        fold_issue;
+  logic [1:0]  fold_step;
+  logic        second_pending;
+  logic [31:0] reduction_word;
+  logic        fold_floating;
+  logic        fold_sat;
+  logic [3:0]  fold_flags;
+  logic        add_valid;
+  logic [31:0] add_a;
+  logic [31:0] add_b;
+  logic [1:0]  add_lane;
+  logic        sum_valid;
+  logic [31:0] sum;
+  logic [3:0]  sum_flags;
+
+  assign head_reduce = row_reduce[head];
+  assign normal_word = head_done && !head_reduce && !fold_busy && !second_pending;
+  assign fold_begin = head_done && head_reduce && !fold_busy && !second_pending;
+  assign head_retire = normal_word || fold_begin;
+  assign fold_finish = sum_valid && fold_step == 2'd3;
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      fold_busy <= 1'b0;
+      fold_issue <= 1'b0;
+      fold_step <= '0;
+      second_pending <= 1'b0;
+    end else begin
+      fold_issue <= fold_begin;
+      if (fold_begin) begin
+        fold_busy <= 1'b1;
+        fold_step <= 2'd1;
+      end else if (fold_finish) begin
+        fold_busy <= 1'b0;
+      end else if (sum_valid) begin
+        fold_step <= fold_step + 2'd1;
+      end
+      second_pending <= fold_finish;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (fold_begin) begin
+      reduction_word <= word;
+      reduction_word[C_MORE] <= 1'b1;
+      fold_floating <= head_code == OP_FSUM;
+      fold_sat <= row_sat[head];
+    end else if (sum_valid) begin
+      reduction_word[C_FLAGS_LO +: 4] <= reduction_word[C_FLAGS_LO +: 4] | sum_flags;
+    end
+  end
+
+  assign fold_flags = reduction_word[C_FLAGS_LO +: 4] | sum_flags;
+  assign add_valid = fold_issue || (sum_valid && !fold_finish);
+  assign add_a = fold_issue ? head_sum[0] : sum;
+  assign add_lane = fold_issue ? 2'd1 : fold_step + 2'd1;
+  assign add_b = head_sum[add_lane];
+
+  vlc_sum_add u_add (
+    .clk       (clk),
+    .reset_n   (core_rst_n),
+    .valid_in  (add_valid),
+    .floating  (fold_floating),
+    .sat       (fold_sat),
+    .a         (add_a),
+    .b         (add_b),
+    .valid_out (sum_valid),
+    .sum       (sum),
+    .flags     (sum_flags)
+  );
+
+  // Words out: the reduction's two words are never split
+  logic cmp_second;
+
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       cmp_valid <= 1'b0;
+      cmp_second <= 1'b0;
       head <= '0;
     end else begin
-      cmp_valid <= head_done;
-      if (head_done) begin
+      cmp_valid <= normal_word || fold_finish || second_pending;
+      cmp_second <= second_pending;
+      if (head_retire) begin
         head <= head + 1'b1;
       end
     end
   end
 
   always_ff @(posedge clk) begin
-    if (head_done) begin
+    if (normal_word) begin
       cmp_data <= word;
+    end else if (fold_finish) begin
+      cmp_data <= {reduction_word[31:C_FLAGS_LO + 4], fold_flags, reduction_word[C_FLAGS_LO-1:0]};
+    end else if (second_pending) begin
+      cmp_data <= reduction_word[C_COUNT_LO +: 8] == 8'd0 ? 32'd0 : sum;
     end
   end
 
-  // The counters and the sequencer see the word as it leaves
-  assign count_op = cmp_valid;
+  // The counters see each operation once, at its first word, and the number is freed at its last
+  assign count_op = cmp_valid && !cmp_second;
   assign count_elements = cmp_data[C_COUNT_LO +: 8];
-  assign number_free = cmp_valid;
+  assign number_free = cmp_valid && (cmp_second || !cmp_data[C_MORE]);
+  assign reduction_done = cmp_valid && cmp_second;
+
+  always_ff @(posedge clk) begin
+    if (core_rst_n) begin
+      assert (!(normal_word && fold_finish));
+      assert (!(sum_valid && !fold_busy));
+    end
+  end
 
 endmodule
diff -ruN a/rtl/top/vlc_sequencer.sv b/rtl/top/vlc_sequencer.sv
--- a/rtl/top/vlc_sequencer.sv	2026-12-24 18:17:30.261276709 +0000
+++ b/rtl/top/vlc_sequencer.sv	2026-12-24 18:17:30.276492860 +0000
@@ -4,6 +4,8 @@
 // lanes can drift apart by up to the queue depth. An entry retires once every lane
 // has dispatched it and streamed its mask. Mask ops and illegal codes never go to
 // a lane: the mask unit carries them out when both of that lane's pointers stand on them.
+// A lane is offered a reduction only while fewer than LANE_SUMS of its earlier reductions
+// wait for their completion words, because the completion keeps that many lane sums.
 module vlc_sequencer
   import vlc_pkg::*;
 (
@@ -23,6 +25,7 @@
   output logic                            accept,
   output logic [TAG_BITS-1:0]             accept_number,
   input  logic                            number_free,
+  input  logic                            reduction_done,
   output logic                            queue_empty,
   output logic                            busy,
 
@@ -178,12 +181,25 @@
     logic [POINTER_BITS-2:0] stream_index;
     logic dispatch_present;
     logic dispatch_lane_op;
+    logic dispatch_reduce;
+    logic [1:0] reductions_open;
     logic op_load;
 
     assign dispatch_index = dispatch_pointer[k][POINTER_BITS-2:0];
     assign dispatch_present = dispatch_pointer[k] != write_pointer;
     assign dispatch_lane_op = is_lane_op(queue[dispatch_index].code);
-    assign op_load = dispatch_present && dispatch_lane_op && (!op_valid[k] || op_ready[k]);
+    assign dispatch_reduce = is_reduction(queue[dispatch_index].code);
+    assign op_load = dispatch_present && dispatch_lane_op && (!op_valid[k] || op_ready[k])
+                  && (!dispatch_reduce || reductions_open < 2'(LANE_SUMS));
+
+    // Reductions given to this lane and not yet completed
+    always_ff @(posedge clk) begin
+      if (!core_rst_n) begin
+        reductions_open <= '0;
+      end else begin
+        reductions_open <= reductions_open + 2'(op_load && dispatch_reduce) - 2'(reduction_done);
+      end
+    end
 
     always_ff @(posedge clk) begin
       if (!core_rst_n) begin
@@ -243,6 +259,7 @@
       if (core_rst_n) begin
         assert (!exec_advance[k] || exec_valid[k]);
         assert (!stream_advance[k] || (stream_valid[k] && stream_lane_op[k]));
+        assert (!reduction_done || reductions_open != '0);
       end
     end
   end
diff -ruN a/rtl/top/vlc_sum_add.sv b/rtl/top/vlc_sum_add.sv
--- a/rtl/top/vlc_sum_add.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/top/vlc_sum_add.sv	2026-12-24 18:17:30.276635006 +0000
@@ -0,0 +1,244 @@
+// Two-operand FP32 and integer adder of the cluster fold, four cycles from operands to sum.
+// The FP32 sum rounds and flags as the slots' FMA does for a * 1.0 + b, so subnormal operands
+// read as zeros, a sum below the normal range flushes with UF and NX, and every NaN is the quiet
+// NaN. The integer sum is the slots' ADD with its saturation.
+module vlc_sum_add
+  import vlc_pkg::*;
+(
+  input  logic        clk,
+  input  logic        reset_n,
+  input  logic        valid_in,
+  input  logic        floating,
+  input  logic        sat,
+  input  logic [31:0] a,
+  input  logic [31:0] b,
+  output logic        valid_out,
+  output logic [31:0] sum,
+  output logic [3:0]  flags
+);
+
+  // Integer add
+  logic [31:0] int_total;
+  logic        int_overflow;
+  logic [31:0] int_result;
+
+  assign int_total = a + b;
+  assign int_overflow = a[31] == b[31] && int_total[31] != a[31];
+  assign int_result = sat && int_overflow ? (a[31] ? 32'h8000_0000 : 32'h7FFF_FFFF) : int_total;
+
+  // Operand classes
+  logic zero_a;
+  logic zero_b;
+  logic inf_a;
+  logic inf_b;
+  logic nan_a;
+  logic nan_b;
+  logic opposite_infinities;
+  logic nan_result;
+  logic special;
+  logic [31:0] special_value;
+  logic invalid;
+
+  assign zero_a = a[30:23] == 8'h00;
+  assign zero_b = b[30:23] == 8'h00;
+  assign inf_a = a[30:23] == 8'hFF && a[22:0] == '0;
+  assign inf_b = b[30:23] == 8'hFF && b[22:0] == '0;
+  assign nan_a = a[30:23] == 8'hFF && a[22:0] != '0;
+  assign nan_b = b[30:23] == 8'hFF && b[22:0] != '0;
+  assign opposite_infinities = inf_a && inf_b && a[31] != b[31];
+  assign nan_result = nan_a || nan_b || opposite_infinities;
+  assign invalid = (nan_a && !a[22]) || (nan_b && !b[22]) || opposite_infinities;
+  assign special = nan_result || inf_a || inf_b || (zero_a && zero_b);
+
+  always_comb begin
+    if (nan_result) begin
+      special_value = 32'h7FC0_0000;
+    end else if (inf_a || inf_b) begin
+      special_value = {inf_a ? a[31] : b[31], 8'hFF, 23'b0};
+    end else begin
+      special_value = {a[31] && b[31], 31'b0};
+    end
+  end
+
+  // Larger magnitude first. A subnormal loses its hidden bit and so adds nothing.
+  logic        a_larger;
+  logic [31:0] larger;
+  logic [30:0] smaller;
+  logic [7:0]  exponent_gap;
+  logic [4:0]  shift;
+
+  assign a_larger = a[30:0] >= b[30:0];
+  assign larger = a_larger ? a : b;
+  assign smaller = a_larger ? b[30:0] : a[30:0];
+  assign exponent_gap = larger[30:23] - smaller[30:23];
+  assign shift = exponent_gap > 8'd31 ? 5'd31 : exponent_gap[4:0];
+
+  // Stage 1 registers
+  logic        s1_valid;
+  logic        s1_special;
+  logic [31:0] s1_bypass_value;
+  logic [3:0]  s1_bypass_flags;
+  logic        s1_sign;
+  logic        s1_subtract;
+  logic [7:0]  s1_exponent;
+  logic [23:0] s1_large_mantissa;
+  logic [23:0] s1_small_mantissa;
+  logic [4:0]  s1_shift;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      s1_valid <= 1'b0;
+    end else begin
+      s1_valid <= valid_in;
+    end
+    s1_special <= !floating || special;
+    s1_bypass_value <= floating ? special_value : int_result;
+    s1_bypass_flags <= floating ? {invalid, 3'b000} : {1'b0, int_overflow, 2'b00};
+    s1_sign <= larger[31];
+    s1_subtract <= a[31] != b[31];
+    s1_exponent <= larger[30:23];
+    s1_large_mantissa <= {1'b1, larger[22:0]};
+    s1_small_mantissa <= smaller[30:23] == 8'h00 ? 24'b0 : {1'b1, smaller[22:0]};
+    s1_shift <= shift;
+  end
+
+  // Stage 2: align with guard, round and sticky bits, then add or subtract
+  logic [25:0] small_wide;
+  logic [25:0] aligned;
+  logic [25:0] lost;
+  logic        sticky;
+  logic [27:0] total;
+
+  assign small_wide = {s1_small_mantissa, 2'b00};
+  assign aligned = small_wide >> s1_shift;
+
+  always_comb begin
+    for (int k = 0; k < 26; k++) begin
+      lost[k] = small_wide[k] && k < int'(s1_shift);
+    end
+  end
+
+  assign sticky = lost != '0;
+  assign total = s1_subtract
+               ? {1'b0, s1_large_mantissa, 3'b000} - {1'b0, aligned, sticky}
+               : {1'b0, s1_large_mantissa, 3'b000} + {1'b0, aligned, sticky};
+
+  // Stage 2 registers
+  logic        s2_valid;
+  logic        s2_special;
+  logic [31:0] s2_bypass_value;
+  logic [3:0]  s2_bypass_flags;
+  logic        s2_sign;
+  logic [7:0]  s2_exponent;
+  logic [27:0] s2_total;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      s2_valid <= 1'b0;
+    end else begin
+      s2_valid <= s1_valid;
+    end
+    s2_special <= s1_special;
+    s2_bypass_value <= s1_bypass_value;
+    s2_bypass_flags <= s1_bypass_flags;
+    s2_sign <= s1_sign;
+    s2_exponent <= s1_exponent;
+    s2_total <= total;
+  end
+
+  // Stage 3: normalize so that the leading one stands just above the kept bits
+  logic [4:0]  leading_zeros;
+  logic [25:0] normalized;
+  logic [9:0]  exponent;
+
+  always_comb begin
+    leading_zeros = 5'd27;
+    for (int k = 0; k < 27; k++) begin
+      if (s2_total[k]) begin
+        leading_zeros = 5'(26 - k);
+      end
+    end
+  end
+
+  always_comb begin
+    if (s2_total[27]) begin
+      normalized = {s2_total[26:2], s2_total[1] || s2_total[0]};
+      exponent = {2'b00, s2_exponent} + 10'd1;
+    end else begin
+      normalized = 26'(s2_total[26:0] << leading_zeros);
+      exponent = {2'b00, s2_exponent} - {5'b0, leading_zeros};
+    end
+  end
+
+  // Stage 3 registers
+  logic        s3_valid;
+  logic        s3_special;
+  logic [31:0] s3_bypass_value;
+  logic [3:0]  s3_bypass_flags;
+  logic        s3_sign;
+  logic        s3_zero;
+  logic [22:0] s3_fraction;
+  logic        s3_guard;
+  logic        s3_sticky;
+  logic [9:0]  s3_exponent;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      s3_valid <= 1'b0;
+    end else begin
+      s3_valid <= s2_valid;
+    end
+    s3_special <= s2_special;
+    s3_bypass_value <= s2_bypass_value;
+    s3_bypass_flags <= s2_bypass_flags;
+    s3_sign <= s2_sign;
+    s3_zero <= s2_total == '0;
+    s3_fraction <= normalized[25:3];
+    s3_guard <= normalized[2];
+    s3_sticky <= normalized[1] || normalized[0];
+    s3_exponent <= exponent;
+  end
+
+  // Stage 4: round to nearest even, flush and overflow
+  logic        round_up;
+  logic [23:0] rounded;
+  logic [9:0]  exponent_final;
+  logic [31:0] fp_result;
+  logic [3:0]  fp_flags;
+
+  assign round_up = s3_guard && (s3_sticky || s3_fraction[0]);
+  assign rounded = {1'b0, s3_fraction} + 24'(round_up);
+  assign exponent_final = s3_exponent + 10'(rounded[23]);
+
+  always_comb begin
+    fp_result = {s3_sign, exponent_final[7:0], rounded[22:0]};
+    fp_flags = '0;
+    fp_flags[X_NX] = s3_guard || s3_sticky;
+    if (s3_zero) begin
+      fp_result = '0;
+      fp_flags = '0;
+    end else if (exponent_final[9] || exponent_final == 10'd0) begin
+      fp_result = {s3_sign, 31'b0};
+      fp_flags[X_UF] = 1'b1;
+      fp_flags[X_NX] = 1'b1;
+    end else if (exponent_final >= 10'd255) begin
+      fp_result = {s3_sign, 8'hFF, 23'b0};
+      fp_flags[X_OF] = 1'b1;
+      fp_flags[X_NX] = 1'b1;
+    end
+  end
+
+  // The sum is held until the next one, for the completion's second word
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      valid_out <= 1'b0;
+    end else begin
+      valid_out <= s3_valid;
+    end
+    if (s3_valid) begin
+      sum <= s3_special ? s3_bypass_value : fp_result;
+      flags <= s3_special ? s3_bypass_flags : fp_flags;
+    end
+  end
+
+endmodule
