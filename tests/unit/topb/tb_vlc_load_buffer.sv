// Smoke test of the load reorder buffer with a credit-keeping load-store unit and four lanes
module tb_vlc_load_buffer;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;

  logic         ld_valid;
  logic         ld_ready;
  logic [6:0]   ld_tag;
  logic [127:0] ld_data;
  logic         ld_credit;
  logic [3:0]   load_valid;
  logic [3:0]   load_ready;
  logic [127:0] load_data;
  logic         load_overrun;
  logic         empty;

  int errors = 0;
  int cycle = 0;

  always #556 clk = ~clk;

  vlc_load_buffer u_dut (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .ld_valid     (ld_valid),
    .ld_ready     (ld_ready),
    .ld_tag       (ld_tag),
    .ld_data      (ld_data),
    .ld_credit    (ld_credit),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_data    (load_data),
    .load_overrun (load_overrun),
    .empty        (empty)
  );

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic logic [127:0] group_data(input int number, input int epoch);
    return {32'(number), 32'(epoch), 32'(number * 7 + 3), 32'hC0DE_0000 | 32'(number)};
  endfunction

  // Load-store unit: sends groups in random order inside its credit window
  localparam int MAX_GROUPS = 4096;

  bit   lsu_enable = 1'b0;
  bit   lsu_in_order = 1'b0;
  int   lsu_gap_percent = 20;
  int   lsu_limit = 0;
  int   epoch = 0;
  int   returned = 0;
  int   lowest_unsent = 0;
  int   sent_count = 0;
  int   current = 0;
  bit   sent [MAX_GROUPS];

  function automatic int pick_group();
    int window_end;
    int candidate;
    window_end = 128 + returned;
    if (window_end > lsu_limit) window_end = lsu_limit;
    if (lowest_unsent >= window_end) return -1;
    if (lsu_in_order) return lowest_unsent;
    for (int tries = 0; tries < 8; tries++) begin
      candidate = lowest_unsent + int'($urandom % (window_end - lowest_unsent));
      if (!sent[candidate]) return candidate;
    end
    return lowest_unsent;
  endfunction

  always @(posedge clk) begin
    int next;
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      ld_valid <= 1'b0;
    end else begin
      if (ld_credit) begin
        returned = returned + 1;
      end
      if (ld_valid && ld_ready) begin
        sent[current] = 1'b1;
        sent_count++;
        while (lowest_unsent < MAX_GROUPS && sent[lowest_unsent]) lowest_unsent++;
      end
      if (lsu_enable && (!ld_valid || ld_ready)) begin
        next = ($urandom % 100 < lsu_gap_percent) ? -1 : pick_group();
        if (next >= 0 && !(ld_valid && !ld_ready)) begin
          current = next;
          sent[next] = 1'b1;
          ld_valid <= 1'b1;
          ld_tag <= 7'(next % 128);
          ld_data <= group_data(next, epoch);
        end else begin
          ld_valid <= 1'b0;
        end
      end
    end
  end

  // Lanes: registered ready, take a group when valid and ready meet
  int ready_percent = 100;
  int expected [4];
  int taken_count = 0;
  int credit_count = 0;
  int bus_cycles = 0;

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!core_rst_n) begin
        load_ready[k] <= 1'b0;
      end else begin
        load_ready[k] <= ($urandom % 100) < ready_percent;
      end
      if (core_rst_n && load_valid[k] && load_ready[k]) begin
        if (load_data !== group_data(expected[k], epoch)) begin
          fail($sformatf("lane %0d got 0x%032x, expected group %0d", k, load_data, expected[k]));
        end
        expected[k] = (expected[k] % 8 == 7) ? expected[k] + 25 : expected[k] + 1;
        taken_count++;
      end
    end
    if (core_rst_n && ld_credit) credit_count++;
    if (core_rst_n && |load_valid) bus_cycles++;
    if (core_rst_n && ((load_valid & (load_valid - 4'd1)) != 0)) fail("two lanes offered at once");
  end

  // No credit, load or ready in reset
  always @(posedge clk) begin
    if (!core_rst_n && $past(core_rst_n) == 1'b0 && (ld_credit || |load_valid || ld_ready)) begin
      fail("port active in reset");
    end
  end

  task automatic start_epoch(input int groups);
    epoch++;
    returned = 0;
    lowest_unsent = 0;
    sent_count = 0;
    lsu_limit = groups;
    taken_count = 0;
    credit_count = 0;
    for (int i = 0; i < MAX_GROUPS; i++) sent[i] = 1'b0;
    for (int k = 0; k < 4; k++) expected[k] = 8 * k;
  endtask

  task automatic wait_drained(input int groups, input string what);
    int limit = 0;
    while (taken_count < groups && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    repeat (4) @(posedge clk);
    if (taken_count != groups) fail($sformatf("%s: %0d of %0d groups reached the lanes", what, taken_count, groups));
    if (credit_count != groups) fail($sformatf("%s: %0d credits for %0d groups", what, credit_count, groups));
    if (!empty) fail($sformatf("%s: not empty after draining", what));
  endtask

  task automatic reset_cycles(input int cycles);
    @(negedge clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    lsu_enable = 1'b0;
    start_epoch(0);
    core_rst_n = 1'b1;
  endtask

  int start_cycle;
  int latency;

  initial begin
    ld_valid = 1'b0;
    ld_tag = '0;
    ld_data = '0;
    start_epoch(0);
    repeat (5) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Latency of one group into an idle buffer
    start_epoch(1);
    ld_valid = 1'b1;
    ld_tag = 7'd0;
    ld_data = group_data(0, epoch);
    @(negedge clk);
    ld_valid = 1'b0;
    sent[0] = 1'b1;
    current = 0;
    latency = 0;
    while (load_valid == 4'd0) begin
      @(negedge clk);
      latency++;
    end
    $display("ld_ transfer in cycle n, load_valid in cycle n+%0d", latency + 1);
    wait_drained(1, "single group");

    // Out-of-order tags, random lane readiness, credits
    reset_cycles(3);
    start_epoch(3000);
    ready_percent = 60;
    lsu_gap_percent = 20;
    lsu_enable = 1'b1;
    wait_drained(3000, "random order");
    lsu_enable = 1'b0;
    $display("random order: %0d groups, %0d credits, overrun %0b", taken_count, credit_count, load_overrun);
    if (load_overrun) fail("overrun under the credit rule");

    // Sustained rate with ready lanes and an in-order source
    reset_cycles(3);
    start_epoch(2048);
    ready_percent = 100;
    lsu_gap_percent = 0;
    lsu_in_order = 1'b1;
    lsu_enable = 1'b1;
    start_cycle = cycle;
    wait_drained(2048, "sustained");
    $display("sustained: 2048 groups in %0d cycles", cycle - start_cycle - 4);
    if (cycle - start_cycle - 4 > 2048 + 16) fail("load bus below one group a cycle");
    lsu_enable = 1'b0;
    lsu_in_order = 1'b0;

    // Overrun: a second group to an occupied tag is dropped and the entry keeps its data
    reset_cycles(3);
    start_epoch(1);
    ready_percent = 0;
    repeat (3) @(negedge clk);
    ld_valid = 1'b1;
    ld_tag = 7'd0;
    ld_data = group_data(0, epoch);
    @(negedge clk);
    ld_data = 128'hDEAD;
    @(negedge clk);
    ld_valid = 1'b0;
    repeat (4) @(negedge clk);
    if (!load_overrun) fail("overrun not flagged");
    ready_percent = 100;
    wait_drained(1, "overrun");
    if (!load_overrun) fail("overrun not sticky");

    // Core reset in mid-traffic clears the valid bits and the overrun flag
    for (int trial = 0; trial < 20; trial++) begin
      reset_cycles(2);
      start_epoch(600);
      ready_percent = 50;
      lsu_gap_percent = 10;
      lsu_enable = 1'b1;
      repeat (20 + $urandom % 400) @(negedge clk);
      core_rst_n = 1'b0;
      lsu_enable = 1'b0;
      repeat (1 + $urandom % 9) @(negedge clk);
      start_epoch(300);
      core_rst_n = 1'b1;
      @(negedge clk);
      if (!empty || load_overrun) fail("state left over after core reset");
      lsu_enable = 1'b1;
      wait_drained(300, "after core reset");
      lsu_enable = 1'b0;
      if (load_overrun) fail("overrun after core reset");
    end

    if (errors == 0) begin
      $display("PASS tb_vlc_load_buffer");
    end else begin
      $display("FAIL tb_vlc_load_buffer: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("FAIL tb_vlc_load_buffer: timeout");
    $finish;
  end

endmodule
