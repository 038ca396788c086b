// Behavioural lane for the cluster smoke test; the Makefile renames it to vlc_lane
module lane_model
  import vlc_pkg::*;
  import top_unit_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [5:0]   op_code,
  input  logic [4:0]   op_vd,
  input  logic [4:0]   op_vs1,
  input  logic [4:0]   op_vs2,
  input  logic         op_sel,
  input  logic         op_sat,
  input  logic [2:0]   op_mreg,
  input  logic [3:0]   op_tag,
  input  logic [31:0]  op_scalar,
  input  logic         mask_valid,
  output logic         mask_ready,
  input  logic [3:0]   mask_bits,
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [127:0] load_data,
  output logic         store_valid,
  input  logic         store_ready,
  output logic [127:0] store_data,
  output logic [3:0]   store_enable,
  output logic         flag_valid,
  output logic [2:0]   flag_mreg,
  output logic [2:0]   flag_group,
  output logic [3:0]   flag_bits,
  output logic         done_valid,
  output logic [3:0]   done_tag,
  output logic [3:0]   done_status,
  output logic [5:0]   done_count,
  output logic [31:0]  done_data,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  typedef struct packed {
    logic [5:0]  code;
    logic [2:0]  mreg;
    logic [3:0]  tag;
    logic        sat;
    logic [31:0] scalar;
    logic [3:0]  status;
  } op_t;

  typedef struct packed {
    logic [3:0] tag;
    logic [3:0] status;
    logic [5:0] count;
  } done_t;

  // A compare's flag beat leaves after the lane's pipeline delay
  localparam int FLAG_DELAY = 8;

  typedef struct packed {
    int due;
    logic [2:0] mreg;
    logic [2:0] group;
    logic [3:0] bits;
    logic last;
    logic early;
    done_t done;
  } flag_t;

  typedef struct {
    logic [3:0] tag;
    int number;
    int count;
    int groups;
    bit issued;
  } load_t;

  // Lane index from the instance name (u_lane0 .. u_lane3)
  function automatic int lane_from_path(string path);
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane") begin
        return int'(path.getc(i + 6)) - int'("0");
      end
    end
    return -1;
  endfunction

  int lane;
  int op_rate;
  int mask_rate;
  int delay_max;

  // Each lane gets its own pace so that the lanes drift apart
  initial begin
    lane = lane_from_path($sformatf("%m"));
    case (lane)
      0: begin op_rate = 95; mask_rate = 95; delay_max = 0; end
      1: begin op_rate = 60; mask_rate = 70; delay_max = 1; end
      2: begin op_rate = 35; mask_rate = 50; delay_max = 3; end
      default: begin op_rate = 80; mask_rate = 80; delay_max = 1; end
    endcase
  end

  op_t ops [$];
  logic [3:0] nibbles [$];
  done_t dones [$];
  load_t loads [$];
  flag_t flags [$];
  int now;

  bit busy;
  op_t current;
  lane_expect_t expected;
  int group;
  int delay;
  int count;
  int load_number;
  int store_number;
  bit store_last;

  assign scan_out = scan_in;
  assign done_data = '0;

  function automatic bit arithmetic(logic [5:0] code);
    return code inside {OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR, OP_FMA, OP_FMAS};
  endfunction

  function automatic bit older_load_open();
    foreach (loads[i]) begin
      if (loads[i].groups < 8 || !loads[i].issued) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic finish(done_t done);
    if (older_load_open()) begin
      early_dones++;
    end
    dones.push_back(done);
  endtask

  task automatic retire_loads();
    while (loads.size() > 0 && loads[0].issued && loads[0].groups == 8) begin
      dones.push_back('{tag: loads[0].tag, status: 4'd0, count: 6'(loads[0].count)});
      loads_done[lane]++;
      void'(loads.pop_front());
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      op_ready <= 1'b0;
      mask_ready <= 1'b0;
      load_ready <= 1'b0;
      store_valid <= 1'b0;
      flag_valid <= 1'b0;
      done_valid <= 1'b0;
      ops.delete();
      nibbles.delete();
      dones.delete();
      loads.delete();
      flags.delete();
      now = 0;
      busy = 1'b0;
      load_number = 0;
      store_number = 0;
      store_last = 1'b0;
    end else begin
      bit store_busy;
      int outstanding;
      int newest;

      now++;

      // Ports
      if (op_valid && op_ready) begin
        ops.push_back('{code: op_code, mreg: op_mreg, tag: op_tag, sat: op_sat, scalar: op_scalar, status: op_vs2[3:0]});
      end
      if (mask_valid && mask_ready) begin
        nibbles.push_back(mask_bits);
      end

      if (load_valid && load_ready) begin
        int index;
        index = -1;
        foreach (loads[i]) begin
          if (index < 0 && loads[i].groups < 8) begin
            index = i;
          end
        end
        if (index < 0) begin
          fail($sformatf("lane %0d: load group with no issued load", lane));
        end else begin
          for (int e = 0; e < 4; e++) begin
            if (load_data[32 * e +: 32] !== load_word(loads[index].number, 8 * lane + loads[index].groups, e)) begin
              fail($sformatf("lane %0d: load %0d group %0d element %0d is %h", lane, loads[index].number,
                             loads[index].groups, e, load_data[32 * e +: 32]));
            end
          end
          loads[index].groups++;
        end
      end

      store_busy = store_valid && !store_ready;
      if (store_valid && store_ready) begin
        store_valid <= 1'b0;
        if (store_last) begin
          store_last = 1'b0;
          finish('{tag: current.tag, status: 4'd0, count: 6'(count)});
          busy = 1'b0;
        end
      end

      // Executor, one group at a time
      if (!busy && ops.size() > 0) begin
        current = ops.pop_front();
        busy = 1'b1;
        group = 0;
        count = 0;
        delay = $urandom_range(delay_max);
        if (lane_expect[lane].size() == 0) begin
          fail($sformatf("lane %0d: unexpected op tag %0d code %h", lane, current.tag, current.code));
          expected = '0;
        end else begin
          expected = lane_expect[lane].pop_front();
          if (current.tag !== expected.tag || current.code !== expected.code || current.mreg !== expected.mreg
              || current.sat !== expected.sat || current.scalar !== expected.scalar) begin
            fail($sformatf("lane %0d: op tag %0d code %h, expected tag %0d code %h", lane, current.tag,
                           current.code, expected.tag, expected.code));
          end
        end
        if (current.code == OP_LOAD) begin
          loads.push_back('{tag: current.tag, number: load_number, count: 0, groups: 0, issued: 1'b0});
          load_number++;
        end
      end else if (busy && group < 8) begin
        if (delay > 0) begin
          delay--;
        end else if (!store_busy && nibbles.size() > 0) begin
          logic [3:0] nibble;
          nibble = nibbles.pop_front();
          nibbles_seen[lane]++;
          if (nibble !== expected.mask[4 * group +: 4]) begin
            fail($sformatf("lane %0d: tag %0d group %0d nibble %b, expected %b", lane, current.tag, group,
                           nibble, expected.mask[4 * group +: 4]));
          end
          count += popcount4(nibble);
          if (is_compare(current.code)) begin
            flags.push_back('{due: now + FLAG_DELAY, mreg: current.mreg, group: 3'(group),
                              bits: nibble & current.scalar[4 * group +: 4], last: group == 7,
                              early: older_load_open(), done: '{tag: current.tag, status: 4'd0, count: 6'(count)}});
          end
          if (current.code == OP_STORE) begin
            store_valid <= 1'b1;
            store_enable <= nibble;
            for (int e = 0; e < 4; e++) begin
              store_data[32 * e +: 32] <= store_word(store_number, 8 * lane + group, e);
            end
          end
          if (current.code == OP_LOAD) begin
            newest = loads.size() - 1;
            loads[newest].count += popcount4(nibble);
          end
          group++;
          delay = $urandom_range(delay_max);
          if (group == 8) begin
            if (current.code == OP_LOAD) begin
              newest = loads.size() - 1;
              loads[newest].issued = 1'b1;
              busy = 1'b0;
            end else if (current.code == OP_STORE) begin
              store_last = 1'b1;
              store_number++;
            end else if (is_compare(current.code)) begin
              busy = 1'b0;
            end else begin
              finish('{tag: current.tag, status: arithmetic(current.code) && count != 0 ? current.status : 4'd0,
                       count: 6'(count)});
              busy = 1'b0;
            end
          end
        end
      end

      retire_loads();

      // Flag beats, in group order, the done beat after the last one
      if (flags.size() > 0 && flags[0].due <= now) begin
        flag_t flag;
        flag = flags.pop_front();
        flag_valid <= 1'b1;
        flag_mreg <= flag.mreg;
        flag_group <= flag.group;
        flag_bits <= flag.bits;
        if (flag.last) begin
          early_dones += int'(flag.early);
          dones.push_back(flag.done);
        end
      end else begin
        flag_valid <= 1'b0;
      end

      // Done beats, one a cycle
      if (dones.size() > 0) begin
        done_t done;
        done = dones.pop_front();
        done_valid <= 1'b1;
        done_tag <= done.tag;
        done_status <= done.status;
        done_count <= done.count;
      end else begin
        done_valid <= 1'b0;
      end

      // Readies
      outstanding = 0;
      foreach (loads[i]) begin
        outstanding += 8 - loads[i].groups;
      end
      op_ready <= ops.size() < 2 && $urandom_range(99) < op_rate;
      mask_ready <= nibbles.size() < 2 && $urandom_range(99) < mask_rate;
      load_ready <= outstanding > 0 && $urandom_range(99) < 80;
    end
  end

endmodule
