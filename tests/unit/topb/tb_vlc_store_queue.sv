// Smoke test of the store queue with four lanes at different rates and a stalling load-store unit
module tb_vlc_store_queue;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;

  logic [3:0]   store_valid;
  logic [3:0]   store_ready;
  logic [511:0] store_data;
  logic [15:0]  store_enable;
  logic         st_valid;
  logic         st_ready;
  logic [127:0] st_data;
  logic [3:0]   st_enable;
  logic         empty;

  int errors = 0;
  int cycle = 0;

  always #556 clk = ~clk;

  vlc_store_queue u_dut (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .store_valid  (store_valid),
    .store_ready  (store_ready),
    .store_data   (store_data),
    .store_enable (store_enable),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st_data      (st_data),
    .st_enable    (st_enable),
    .empty        (empty)
  );

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic logic [127:0] group_data(input int lane, input int number, input int epoch);
    return {32'(epoch), 32'(lane), 32'(number), 32'hBEEF_0000 ^ 32'(number * 5 + lane)};
  endfunction

  function automatic logic [3:0] group_enable(input int lane, input int number);
    return 4'((number * 3 + lane * 5 + number / 7) % 16);
  endfunction

  // Lanes: store_valid from a register, moved on by store_ready in the same cycle
  int epoch = 0;
  int stores = 0;
  int rate [4];
  int produced [4];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int k = 0; k < 4; k++) begin
      if (!core_rst_n) begin
        store_valid[k] <= 1'b0;
      end else if (!store_valid[k] || store_ready[k]) begin
        if (produced[k] < 8 * stores && ($urandom % 100) < rate[k]) begin
          store_valid[k] <= 1'b1;
          store_data[128*k +: 128] <= group_data(k, produced[k], epoch);
          store_enable[4*k +: 4] <= group_enable(k, produced[k]);
          produced[k] = produced[k] + 1;
        end else begin
          store_valid[k] <= 1'b0;
        end
      end
    end
  end

  // Load-store unit: random st_ready, checks order, data and enables
  int ready_percent = 100;
  int received = 0;
  int max_lead = 0;
  logic [127:0] held_data;
  logic [3:0]   held_enable;
  logic         stalled = 1'b0;

  always @(posedge clk) begin
    int store_number;
    int group;
    int lane;
    if (!core_rst_n) begin
      st_ready <= 1'b0;
      stalled = 1'b0;
    end else begin
      if (stalled && (!st_valid || st_data !== held_data || st_enable !== held_enable)) begin
        fail("st_ group changed while stalled");
      end
      if (st_valid && st_ready) begin
        store_number = received / 32;
        group = received % 32;
        lane = group / 8;
        if (st_data !== group_data(lane, 8 * store_number + group % 8, epoch) ||
            st_enable !== group_enable(lane, 8 * store_number + group % 8)) begin
          fail($sformatf("store %0d group %0d wrong: 0x%032x enable %04b", store_number, group, st_data, st_enable));
        end
        received++;
      end
      stalled = st_valid && !st_ready;
      held_data = st_data;
      held_enable = st_enable;
      st_ready <= ($urandom % 100) < ready_percent;
    end
    // A lane may lead the drain by at most two stores
    for (int k = 0; k < 4; k++) begin
      if (core_rst_n && produced[k] / 8 - received / 32 > max_lead) max_lead = produced[k] / 8 - received / 32;
    end
  end

  task automatic start_epoch(input int count);
    epoch++;
    stores = count;
    received = 0;
    max_lead = 0;
    for (int k = 0; k < 4; k++) produced[k] = 0;
  endtask

  task automatic reset_cycles(input int cycles);
    @(negedge clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    start_epoch(0);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_drained(input string what);
    int limit = 0;
    while (received < 32 * stores && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    repeat (4) @(posedge clk);
    if (received != 32 * stores) fail($sformatf("%s: %0d of %0d groups sent", what, received, 32 * stores));
    if (!empty) fail($sformatf("%s: not empty after draining", what));
  endtask

  int start_cycle;
  int latency;

  initial begin
    store_valid = '0;
    store_data = '0;
    store_enable = '0;
    for (int k = 0; k < 4; k++) rate[k] = 0;
    start_epoch(0);
    repeat (5) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Latency of the first group of a store into an idle queue
    start_epoch(1);
    rate[0] = 100;
    latency = -1;
    while (!(store_valid[0] && store_ready[0])) @(negedge clk);
    rate[0] = 0;
    while (!st_valid) begin
      @(negedge clk);
      latency++;
    end
    $display("store_ transfer in cycle n, st_valid in cycle n+%0d", latency + 1);
    for (int k = 0; k < 4; k++) rate[k] = 100;
    wait_drained("single store");

    // Lanes running ahead at different rates, with st_ready backpressure
    reset_cycles(2);
    start_epoch(40);
    rate[0] = 100;
    rate[1] = 70;
    rate[2] = 35;
    rate[3] = 10;
    ready_percent = 50;
    wait_drained("lanes ahead");
    $display("lanes ahead: %0d groups, largest lead %0d stores", received, max_lead);
    if (max_lead > 2) fail("a lane ran more than two stores ahead");
    if (max_lead < 2) fail("no lane ran ahead into the second frame");

    // Slow receiver, fast lanes
    reset_cycles(2);
    start_epoch(20);
    for (int k = 0; k < 4; k++) rate[k] = 100;
    ready_percent = 15;
    wait_drained("slow receiver");

    // Sustained rate
    reset_cycles(2);
    start_epoch(64);
    ready_percent = 100;
    while (received < 256) @(posedge clk);
    start_cycle = cycle;
    while (received < 1792) @(posedge clk);
    $display("sustained: 1536 groups in %0d cycles after the first 256", cycle - start_cycle);
    if (cycle - start_cycle > 1536 + 8) fail("store port below one group a cycle");
    wait_drained("sustained");

    // One lane alone streams a group a cycle into the queue
    reset_cycles(2);
    start_epoch(2);
    for (int k = 0; k < 4; k++) rate[k] = k == 0 ? 100 : 0;
    start_cycle = cycle;
    while (produced[0] < 16) @(posedge clk);
    $display("lane 0 alone: 16 groups produced in %0d cycles", cycle - start_cycle);
    if (cycle - start_cycle > 20) fail("a lone lane does not stream a group a cycle");
    for (int k = 0; k < 4; k++) rate[k] = 100;
    wait_drained("lane alone");

    // Core reset in mid-traffic
    for (int trial = 0; trial < 20; trial++) begin
      reset_cycles(2);
      start_epoch(10);
      for (int k = 0; k < 4; k++) rate[k] = 20 + int'($urandom % 80);
      ready_percent = 30 + int'($urandom % 70);
      repeat (10 + $urandom % 300) @(negedge clk);
      core_rst_n = 1'b0;
      repeat (1 + $urandom % 9) @(negedge clk);
      start_epoch(6);
      core_rst_n = 1'b1;
      @(negedge clk);
      if (!empty) fail("state left over after core reset");
      wait_drained("after core reset");
    end

    if (errors == 0) begin
      $display("PASS tb_vlc_store_queue");
    end else begin
      $display("FAIL tb_vlc_store_queue: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("FAIL tb_vlc_store_queue: timeout");
    $finish;
  end

endmodule
