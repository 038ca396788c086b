// Smoke test of the cluster top with behavioural lanes
module top_unit_tb;
  import vlc_pkg::*;
  import top_unit_pkg::*;

  localparam int CLK_HALF = 556;
  localparam int PCLK_HALF = 5000;
  localparam int TIMEOUT_CYCLES = 400000;

  // Clocks and pins
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #CLK_HALF clk = !clk;
  always #PCLK_HALF pclk = !pclk;

  logic seq_valid = 1'b0;
  logic seq_ready;
  logic [95:0] seq_op = '0;
  logic cmp_valid;
  logic [31:0] cmp_data;
  logic ld_valid = 1'b0;
  logic ld_ready;
  logic [6:0] ld_tag = '0;
  logic [127:0] ld_data = '0;
  logic ld_credit;
  logic st_valid;
  logic st_ready = 1'b0;
  logic [127:0] st_data;
  logic [3:0] st_enable;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_in = 20'hA5C3F;
  logic [SCAN_CHAINS-1:0] scan_out;

  vlc_cluster u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .seq_valid   (seq_valid),
    .seq_ready   (seq_ready),
    .seq_op      (seq_op),
    .cmp_valid   (cmp_valid),
    .cmp_data    (cmp_data),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_tag      (ld_tag),
    .ld_data     (ld_data),
    .ld_credit   (ld_credit),
    .st_valid    (st_valid),
    .st_ready    (st_ready),
    .st_data     (st_data),
    .st_enable   (st_enable),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Reference state, updated in acceptance order
  logic [127:0] mask_model [MREGS];
  logic [31:0] expect_cmp [$];
  logic [131:0] expect_store [$];
  int load_groups [$];
  bit sat_model;
  int loads_accepted;
  int stores_accepted;
  int accepted;
  int completed;
  int max_in_flight;
  int cycles;
  int checks_passed;
  int checks_failed;

  function automatic logic [95:0] pack_op(logic [5:0] code, logic [4:0] vd, logic [4:0] vs1, logic [4:0] vs2,
                                          logic sel, logic masked, logic [2:0] mreg, logic [31:0] x);
    logic [95:0] op;
    op = '0;
    op[F_CODE_LO +: 6] = code;
    op[F_VD_LO +: 5] = vd;
    op[F_VS1_LO +: 5] = vs1;
    op[F_VS2_LO +: 5] = vs2;
    op[F_SEL] = sel;
    op[F_MASKED] = masked;
    op[F_MREG_LO +: 3] = mreg;
    op[F_SCALAR_LO +: 32] = x;
    op[F_ID_LO +: 8] = 8'($urandom);
    return op;
  endfunction

  function automatic bit arithmetic(logic [5:0] code);
    return code inside {OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR, OP_FMA, OP_FMAS};
  endfunction

  // Reference step for one accepted op
  function automatic void reference(logic [95:0] op, int number);
    logic [5:0] code;
    logic [2:0] md;
    logic [2:0] ma;
    logic [2:0] mb;
    logic [31:0] x;
    logic [31:0] lane_mask [LANES];
    logic [31:0] word;
    int count;
    bit illegal;

    code = op[F_CODE_LO +: 6];
    md = op[F_VD_LO +: 3];
    ma = op[F_VS1_LO +: 3];
    mb = op[F_VS2_LO +: 3];
    x = op[F_SCALAR_LO +: 32];
    count = 0;
    illegal = !is_lane_op(code) && !is_mask_op(code);

    if (is_lane_op(code)) begin
      for (int k = 0; k < LANES; k++) begin
        lane_mask[k] = op[F_MASKED] ? mask_model[op[F_MREG_LO +: 3]][32 * k +: 32] : '1;
        lane_expect[k].push_back('{tag: 4'(number), code: code, mreg: md, sat: sat_model, scalar: x,
                                   mask: lane_mask[k]});
        for (int g = 0; g < GROUPS; g++) begin
          count += popcount4(lane_mask[k][4 * g +: 4]);
        end
      end
      if (is_compare(code)) begin
        for (int k = 0; k < LANES; k++) begin
          mask_model[md][32 * k +: 32] = lane_mask[k] & x;
        end
      end
      if (code == OP_STORE) begin
        for (int k = 0; k < LANES; k++) begin
          for (int g = 0; g < GROUPS; g++) begin
            expect_store.push_back({lane_mask[k][4 * g +: 4], store_word(stores_accepted, 8 * k + g, 3),
                                    store_word(stores_accepted, 8 * k + g, 2), store_word(stores_accepted, 8 * k + g, 1),
                                    store_word(stores_accepted, 8 * k + g, 0)});
          end
        end
        stores_accepted++;
      end
      if (code == OP_LOAD) begin
        for (int q = 0; q < 32; q++) begin
          load_groups.push_back(32 * loads_accepted + q);
        end
        loads_accepted++;
      end
    end else begin
      case (code)
        OP_MSETW: mask_model[md][32 * ma[1:0] +: 32] = x;
        OP_MAND: mask_model[md] = mask_model[ma] & mask_model[mb];
        OP_MOR: mask_model[md] = mask_model[ma] | mask_model[mb];
        OP_MXOR: mask_model[md] = mask_model[ma] ^ mask_model[mb];
        OP_MANDN: mask_model[md] = mask_model[ma] & ~mask_model[mb];
        default: ;
      endcase
    end

    word = '0;
    word[C_COUNT_LO +: 8] = 8'(count);
    word[C_FLAGS_LO +: 4] = arithmetic(code) && count != 0 ? op[F_VS2_LO +: 4] : 4'd0;
    word[C_ILLEGAL] = illegal;
    word[C_CODE_LO +: 6] = code;
    word[C_ID_LO +: 8] = op[F_ID_LO +: 8];
    expect_cmp.push_back(word);
  endfunction

  // Acceptance and completion monitors
  always @(posedge clk) begin
    if (seq_valid && seq_ready) begin
      reference(seq_op, accepted % 16);
      accepted++;
    end
    if (cmp_valid) begin
      if (expect_cmp.size() == 0) begin
        fail($sformatf("completion word %h with none expected", cmp_data));
      end else begin
        logic [31:0] word;
        word = expect_cmp.pop_front();
        if (cmp_data !== word) begin
          fail($sformatf("completion %0d is %h, expected %h", completed, cmp_data, word));
        end
      end
      completed++;
    end
    if (accepted - completed > max_in_flight) begin
      max_in_flight = accepted - completed;
    end
    cycles++;
  end

  // Lane drift, measured as ops taken by the fastest and slowest lanes
  int lane_taken [LANES];
  int max_drift;

  always @(posedge clk) begin
    int low;
    int high;
    for (int k = 0; k < LANES; k++) begin
      if (u_dut.op_valid[k] && u_dut.op_ready[k]) begin
        lane_taken[k]++;
      end
    end
    low = lane_taken[0];
    high = lane_taken[0];
    for (int k = 1; k < LANES; k++) begin
      low = lane_taken[k] < low ? lane_taken[k] : low;
      high = lane_taken[k] > high ? lane_taken[k] : high;
    end
    if (high - low > max_drift) begin
      max_drift = high - low;
    end
  end

  // Nibbles that went out while their mask group was still pending
  int forwarded;

  always @(posedge clk) begin
    if (u_dut.u_mask.g_lane[0].produce && u_dut.stream_masked[0] && u_dut.u_mask.g_lane[0].nibble_pending) forwarded++;
    if (u_dut.u_mask.g_lane[1].produce && u_dut.stream_masked[1] && u_dut.u_mask.g_lane[1].nibble_pending) forwarded++;
    if (u_dut.u_mask.g_lane[2].produce && u_dut.stream_masked[2] && u_dut.u_mask.g_lane[2].nibble_pending) forwarded++;
    if (u_dut.u_mask.g_lane[3].produce && u_dut.stream_masked[3] && u_dut.u_mask.g_lane[3].nibble_pending) forwarded++;
  end

  // Compare starts held back by an earlier compare to the same mask register
  int compare_waits;

  always @(posedge clk) begin
    if (u_dut.stream_valid[0] && u_dut.stream_compare[0] && u_dut.u_mask.g_lane[0].start_blocked) compare_waits++;
    if (u_dut.stream_valid[1] && u_dut.stream_compare[1] && u_dut.u_mask.g_lane[1].start_blocked) compare_waits++;
    if (u_dut.stream_valid[2] && u_dut.stream_compare[2] && u_dut.u_mask.g_lane[2].start_blocked) compare_waits++;
    if (u_dut.stream_valid[3] && u_dut.stream_compare[3] && u_dut.u_mask.g_lane[3].start_blocked) compare_waits++;
  end

  // Store sink
  always @(posedge clk) begin
    if (st_valid && st_ready) begin
      if (expect_store.size() == 0) begin
        fail("store group with none expected");
      end else begin
        logic [131:0] group;
        group = expect_store.pop_front();
        if ({st_enable, st_data} !== group) begin
          fail($sformatf("store group enable %b data %h, expected %b %h", st_enable, st_data[31:0], group[131:128],
                         group[31:0]));
        end
      end
    end
  end

  always @(negedge clk) begin
    st_ready <= $urandom_range(99) < 70;
  end

  // Load-store unit side of the load port
  int credits_returned;
  bit ld_taken;
  int late_load = -1;
  bit late_release;

  always @(posedge clk) begin
    if (ld_credit) begin
      credits_returned++;
    end
    if (ld_valid && ld_ready) begin
      ld_taken = 1'b1;
    end
  end

  function automatic bit held_back(int group);
    return !late_release && group / 32 == late_load && group % 32 >= 24;
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      if (ld_valid && ld_taken) begin
        ld_valid = 1'b0;
      end
      if (!ld_valid && load_groups.size() > 0 && $urandom_range(99) < 70) begin
        int choice;
        choice = -1;
        for (int i = 0; i < load_groups.size() && i < 8; i++) begin
          if (load_groups[i] < 128 + credits_returned && !held_back(load_groups[i])
              && (choice < 0 || $urandom_range(1) == 1)) begin
            choice = i;
          end
        end
        if (choice >= 0) begin
          int group;
          group = load_groups[choice];
          load_groups.delete(choice);
          ld_valid = 1'b1;
          ld_taken = 1'b0;
          ld_tag = 7'(group % 128);
          for (int e = 0; e < 4; e++) begin
            ld_data[32 * e +: 32] = load_word(group / 32, group % 32, e);
          end
        end
      end
    end
  end

  // APB access, driven on the falling edge of pclk
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("APB write to %h ended with an error", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error) begin
      fail($sformatf("APB read of %h ended with an error", address));
    end
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    logic [31:0] sync;
    apb_write(12'h004, value);
    sync = 32'd2;
    while (sync[1]) begin
      apb_read(12'h00C, sync);
    end
    sat_model = value[0];
  endtask

  // Sequencer side
  task automatic send(input logic [95:0] op, input int gap);
    int accepted_before;
    repeat (gap) @(negedge clk);
    accepted_before = accepted;
    seq_op = op;
    seq_valid = 1'b1;
    do begin
      @(negedge clk);
    end while (accepted == accepted_before);
    seq_valid = 1'b0;
  endtask

  task automatic send_op(input logic [5:0] code, input logic [4:0] vd, input logic [4:0] vs1,
                         input logic [4:0] vs2, input logic masked, input logic [2:0] mreg, input logic [31:0] x);
    send(pack_op(code, vd, vs1, vs2, 1'b0, masked, mreg, x), 0);
  endtask

  task automatic drain(input string phase);
    int start;
    start = cycles;
    while ((completed != accepted || load_groups.size() > 0) && cycles - start < 50000) begin
      @(negedge clk);
    end
    check(completed == accepted, $sformatf("%s: every op completed (%0d of %0d)", phase, completed, accepted));
  endtask

  task automatic check(input bit condition, input string name);
    if (condition) begin
      checks_passed++;
      $display("PASS %s", name);
    end else begin
      checks_failed++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic logic [5:0] random_code();
    int pick;
    pick = $urandom_range(99);
    if (pick < 30) return 6'($urandom_range(5, 1));
    if (pick < 40) return $urandom_range(1) == 1 ? OP_FMA : OP_FMAS;
    if (pick < 55) return 6'($urandom_range(18, 16));
    if (pick < 62) return OP_LOAD;
    if (pick < 69) return OP_STORE;
    if (pick < 94) return 6'($urandom_range(36, 32));
    return $urandom_range(1) == 1 ? 6'h0C : 6'($urandom_range(63, 37));
  endfunction

  // Watchdog
  always @(posedge clk) begin
    if (cycles > TIMEOUT_CYCLES) begin
      $display("FAIL timeout after %0d cycles, %0d of %0d ops completed", cycles, completed, accepted);
      $fatal(1, "timeout");
    end
  end

  initial begin
    logic [31:0] value;
    int late_start;

    for (int r = 0; r < MREGS; r++) begin
      mask_model[r] = '0;
    end

    // Reset, then count_en
    #200000;
    presetn = 1'b1;
    rst_n = 1'b1;
    apb_read(12'h000, value);
    check(value == 32'h564C4301, "ID register reads back");
    write_ctrl(32'd2);
    check(scan_out == {4'd0, scan_in[15:0]}, "lane scan chains pass through and top chains read 0");

    // Independent ops, lanes drifting
    for (int i = 0; i < 40; i++) begin
      send_op(6'($urandom_range(5, 1)), 5'($urandom), 5'($urandom), 5'($urandom), 1'b0, 3'd0, $urandom);
    end
    drain("independent ops");
    check(max_drift >= 4, $sformatf("lanes drifted apart by %0d ops", max_drift));

    // Mask ops and illegal codes
    for (int w = 0; w < 4; w++) begin
      send_op(OP_MSETW, 5'd1, 5'(w), 5'd0, 1'b0, 3'd0, $urandom);
      send_op(OP_MSETW, 5'd2, 5'(w), 5'd0, 1'b0, 3'd0, $urandom);
    end
    send_op(OP_MAND, 5'd3, 5'd1, 5'd2, 1'b0, 3'd0, '0);
    send_op(OP_MOR, 5'd4, 5'd1, 5'd2, 1'b0, 3'd0, '0);
    send_op(OP_MXOR, 5'd5, 5'd1, 5'd2, 1'b0, 3'd0, '0);
    send_op(OP_MANDN, 5'd6, 5'd1, 5'd2, 1'b0, 3'd0, '0);
    send_op(6'h3F, 5'd1, 5'd1, 5'd1, 1'b0, 3'd0, '0);
    send_op(6'h0C, 5'd1, 5'd1, 5'd1, 1'b0, 3'd0, '0);
    send_op(OP_ADD, 5'd8, 5'd9, 5'd10, 1'b1, 3'd3, '0);
    send_op(OP_FMA, 5'd8, 5'd9, 5'd11, 1'b1, 3'd6, '0);
    drain("mask ops");

    // Compare, then masked ops that take its flags as they arrive
    send_op(OP_CMPEQ, 5'd1, 5'd2, 5'd3, 1'b0, 3'd0, 32'h5AF0_0FA5);
    send_op(OP_ADD, 5'd4, 5'd5, 5'd6, 1'b1, 3'd1, '0);
    send_op(OP_CMPLT, 5'd1, 5'd2, 5'd3, 1'b1, 3'd1, 32'h3C3C_F0F0);
    send_op(OP_CMPLTU, 5'd1, 5'd2, 5'd3, 1'b1, 3'd2, 32'hFFFF_0F0F);
    send_op(OP_ADD, 5'd4, 5'd5, 5'd7, 1'b1, 3'd1, '0);
    send_op(OP_MAND, 5'd7, 5'd1, 5'd4, 1'b0, 3'd0, '0);
    send_op(OP_SUB, 5'd4, 5'd5, 5'd7, 1'b1, 3'd7, '0);
    send_op(OP_CMPEQ, 5'd0, 5'd2, 5'd3, 1'b1, 3'd7, 32'hA5A5_5A5A);
    send_op(OP_FMAS, 5'd4, 5'd5, 5'd9, 1'b1, 3'd0, '0);
    send_op(OP_CMPEQ, 5'd0, 5'd2, 5'd3, 1'b1, 3'd0, 32'hFFFF_FFFF);
    send_op(OP_XOR, 5'd4, 5'd5, 5'd9, 1'b1, 3'd0, '0);
    send_op(OP_CMPLT, 5'd2, 5'd6, 5'd7, 1'b0, 3'd0, 32'h0FF0_C33C);
    send_op(OP_MSETW, 5'd2, 5'd2, 5'd0, 1'b0, 3'd0, 32'h1234_8421);
    send_op(OP_MSETW, 5'd2, 5'd1, 5'd0, 1'b0, 3'd0, 32'hFEDC_7BDE);
    send_op(OP_OR, 5'd4, 5'd5, 5'd9, 1'b1, 3'd2, 32'h1);
    send_op(OP_CMPEQ, 5'd3, 5'd6, 5'd7, 1'b0, 3'd0, 32'hF00F_A55A);
    send_op(OP_MOR, 5'd3, 5'd3, 5'd2, 1'b0, 3'd0, '0);
    send_op(OP_AND, 5'd4, 5'd5, 5'd9, 1'b1, 3'd3, '0);
    drain("compares and forwarding");
    check(forwarded > 0, $sformatf("%0d mask nibbles were forwarded from flag beats", forwarded));
    check(compare_waits > 0, $sformatf("compares to one mask register waited %0d lane cycles", compare_waits));

    // Loads and stores
    send_op(OP_LOAD, 5'd1, 5'd0, 5'd0, 1'b0, 3'd0, '0);
    send_op(OP_STORE, 5'd0, 5'd1, 5'd0, 1'b1, 3'd3, '0);
    send_op(OP_LOAD, 5'd2, 5'd0, 5'd0, 1'b1, 3'd5, '0);
    send_op(OP_STORE, 5'd0, 5'd2, 5'd0, 1'b0, 3'd0, '0);
    drain("loads and stores");

    // A load whose lane 3 data comes late, with later ops finishing first
    late_load = loads_accepted;
    late_release = 1'b0;
    late_start = cycles;
    fork
      begin
        while (cycles - late_start < 1500) begin
          @(negedge clk);
        end
        late_release = 1'b1;
      end
    join_none
    send_op(OP_LOAD, 5'd3, 5'd0, 5'd0, 1'b0, 3'd0, '0);
    for (int i = 0; i < 30; i++) begin
      send_op(OP_ADD, 5'd4, 5'd5, 5'd6, 1'b0, 3'd0, $urandom);
    end
    drain("late load");
    check(early_dones > 0, $sformatf("%0d lane dones came back ahead of an older load", early_dones));
    check(max_in_flight == 16, $sformatf("at most %0d ops were in flight", max_in_flight));

    // Random mix, with CTRL.sat set halfway
    for (int i = 0; i < 400; i++) begin
      logic [5:0] code;
      if (i == 200) begin
        write_ctrl(32'd3);
      end
      code = random_code();
      send(pack_op(code, 5'($urandom), 5'($urandom), 5'($urandom), 1'($urandom), $urandom_range(99) < 60,
                   3'($urandom), $urandom), $urandom_range(99) < 80 ? 0 : $urandom_range(6));
    end
    drain("random mix");

    // Status and counters after the run
    begin
      int settle;
      settle = cycles;
      while (cycles - settle < 50) begin
        @(negedge clk);
      end
    end
    apb_read(12'h008, value);
    check(value[0] == 1'b1, "STATUS.idle set once the cluster has drained");
    apb_read(12'h010, value);
    check(value == 32'(completed), $sformatf("PERF_OPS %0d matches %0d completion words", value, completed));
    check(expect_cmp.size() == 0 && expect_store.size() == 0, "no completion word or store group left over");
    begin
      bit lanes_empty;
      lanes_empty = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        lanes_empty &= lane_expect[k].size() == 0;
      end
      check(lanes_empty, "every lane took every op it was sent");
    end
    check(errors == 0, $sformatf("%0d data errors seen by the lanes and port monitors", errors));

    $display("%0d ops, %0d cycles, %0d nibbles forwarded, drift %0d", accepted, cycles, forwarded, max_drift);
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0) begin
      $fatal(1, "smoke test failed");
    end
    $finish;
  end

endmodule
