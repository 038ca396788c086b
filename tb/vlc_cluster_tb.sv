// Self-checking testbench of vlc_cluster against the operation-level model
module vlc_cluster_tb;

  import vlc_pkg::*;
  import vlc_tb_pkg::*;
  import vlc_model_pkg::*;

  // Cluster ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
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
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  vlc_cluster dut (.*);

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.111;
  int unsigned period_ps = 1111;
  int unsigned pclk_stretch_ps = 0;

  vlc_model model;
  tb_random rng;
  tb_random bus_rng;

  int unsigned errors = 0;
  bit finished = 1'b0;
  longint unsigned cycle = 0;
  int unsigned core_reset_edges = 0;
  int unsigned apb_reset_edges = 0;
  int unsigned core_release_edges = 0;
  int unsigned apb_release_edges = 0;
  real clk_edge_ns = 0.0;
  real pclk_edge_ns = 0.0;

  // Core clock
  initial begin : core_clock
    int unsigned high_ps;

    if ($value$plusargs("period_ns=%f", period_ns))
      period_ps = 32'($rtoi(period_ns * 1000.0 + 0.5));
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  // APB clock, with a seed-dependent phase and a stretch that the reset runs use to move it
  initial begin : apb_clock
    int unsigned phase_seed = 1;

    void'($value$plusargs("seed=%d", phase_seed));
    #((1000 + (phase_seed * 3779) % 8000) * 1ps);
    forever begin
      #5ns pclk = 1'b1;
      #5ns pclk = 1'b0;
      if (pclk_stretch_ps != 0) begin
        #(pclk_stretch_ps * 1ps);
        pclk_stretch_ps = 0;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    core_release_edges <= !rst_n ? 0 : core_release_edges < 8 ? core_release_edges + 1 : 8;
    clk_edge_ns = now_ns();
  end

  always @(posedge pclk) begin
    apb_reset_edges <= presetn ? 0 : apb_reset_edges + 1;
    apb_release_edges <= !presetn ? 0 : apb_release_edges < 8 ? apb_release_edges + 1 : 8;
    pclk_edge_ns = now_ns();
  end

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // Verdict
  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    $display("run %s seed %0d: %0d errors at %0.1f ns", test_name, seed, errors, now_ns());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns, cycle %0d: %s", now_ns(), cycle, message);
    if (errors >= 40)
      finish_bench();
  endfunction

  // Core-side agent: sequencer, completion, load-store unit

  typedef struct {
    int unsigned number;
    logic [6:0] tag;
    logic [127:0] data;
    longint unsigned release_cycle;
    bit violating;
  } load_group_t;

  // Operation stream
  logic [95:0] op_fifo [$];
  int unsigned seq_gap_percent = 0;
  bit idle_junk = 1'b0;
  bit offer_active = 1'b0;
  logic [95:0] offer_op = '0;
  logic [7:0] next_id = '0;
  bit core_sat = 1'b0;
  bit core_count_en = 1'b0;

  // Expected completions
  logic [31:0] expect_word [$];
  logic [31:0] expect_known [$];
  logic [95:0] expect_op [$];
  int unsigned accepted = 0;
  int unsigned completed = 0;
  int unsigned peak_in_flight = 0;
  longint unsigned total_completions = 0;
  longint unsigned total_elements = 0;
  longint unsigned starved_cycles = 0;
  int unsigned checked_words = 0;
  int unsigned checked_groups = 0;
  longint unsigned checked_elements = 0;

  // Load-store unit
  load_group_t load_pool [$];
  load_group_t ld_offer;
  bit ld_offer_active = 1'b0;
  bit ld_junk = 1'b0;
  int unsigned load_index = 0;
  int unsigned groups_sent = 0;
  int unsigned credits_returned = 0;
  int unsigned credits_usable = 0;
  int unsigned peak_credits_used = 0;
  int unsigned violating_sent = 0;
  bit ld_in_order = 1'b1;
  int unsigned ld_delay_max = 0;
  int unsigned ld_rate_percent = 100;
  int unsigned load_extra_delay [int unsigned];
  int unsigned head_extra_delay [int unsigned];
  bit presented [int unsigned];
  data_style_t load_style = DATA_MIXED;

  int unsigned st_ready_percent = 100;
  bit st_block = 1'b0;
  bit st_hold_check = 1'b0;
  logic [127:0] st_prev_data = '0;
  logic [3:0] st_prev_enable = '0;
  int unsigned store_beats = 0;

  // Reset state and accounting
  bit core_flushed = 1'b0;
  bit core_up = 1'b0;
  int unsigned core_resets = 0;
  longint unsigned last_progress = 0;
  bit count_busy = 1'b0;
  int unsigned busy_cycles = 0;
  int unsigned busy_intervals = 0;
  bit was_busy = 1'b0;

  function automatic void flush_core();
    core_flushed = 1'b1;
    core_resets++;
    model.reset_core();
    expect_word.delete();
    expect_known.delete();
    expect_op.delete();
    op_fifo.delete();
    offer_active = 1'b0;
    load_pool.delete();
    presented.delete();
    load_extra_delay.delete();
    head_extra_delay.delete();
    ld_offer_active = 1'b0;
    load_index = 0;
    groups_sent = 0;
    credits_returned = 0;
    credits_usable = 0;
    st_hold_check = 1'b0;
    store_beats = 0;
    accepted = 0;
    completed = 0;
    core_up = 1'b0;
    seq_valid = 1'b0;
    ld_valid = 1'b0;
  endfunction

  function automatic void check_completion();
    logic [31:0] word;
    logic [31:0] known;
    logic [95:0] op;

    if (expect_word.size() == 0) begin
      fail($sformatf("completion word %08h with no operation outstanding", cmp_data));
      return;
    end
    word = expect_word.pop_front();
    known = expect_known.pop_front();
    op = expect_op.pop_front();
    if (((cmp_data ^ word) & known) != 0)
      fail($sformatf("completion of %s id %0d: got %08h, expected %08h (known bits %08h)",
                     code_name(op_code(op)), op[F_ID_LO +: 8], cmp_data, word, known));
    checked_words++;
    completed++;
    total_completions++;
    total_elements += longint'(cmp_data[7:0]);
    last_progress = cycle;
  endfunction

  function automatic void check_store_beat();
    logic [127:0] data;
    logic [3:0] enable;
    logic [127:0] known;
    logic [3:0] enable_known;

    if (model.store_beats_expected() == 0) begin
      fail($sformatf("store group %h (enable %b) with no store outstanding", st_data, st_enable));
      return;
    end
    model.pop_store_beat_full(data, enable, known, enable_known);
    if (((st_enable ^ enable) & enable_known) != 0)
      fail($sformatf("store %0d group %0d: st_enable %b, expected %b", store_beats / 32, store_beats % 32,
                     st_enable, enable));
    checked_groups++;
    for (int p = 0; p < ELEMENTS; p++) begin
      if (known[32*p])
        checked_elements++;
      if (((st_data[32*p +: 32] ^ data[32*p +: 32]) & known[32*p +: 32]) != 0)
        fail($sformatf("store %0d element %0d: got %08h, expected %08h", store_beats / 32,
                       4 * (store_beats % 32) + p, st_data[32*p +: 32], data[32*p +: 32]));
    end
    store_beats++;
    last_progress = cycle;
  endfunction

  function automatic void accept(logic [95:0] op);
    logic [31:0] word;

    if (op_code(op) == OP_LOAD) begin
      int unsigned delay;

      delay = load_extra_delay.exists(load_index) ? load_extra_delay[load_index] : 0;
      for (int q = 0; q < 32; q++) begin
        int unsigned number;
        load_group_t group;

        number = 32 * load_index + q;
        if (presented.exists(number))
          continue;
        group.number = number;
        group.tag = 7'(number);
        group.data = group_value(bus_rng, load_style);
        group.release_cycle = cycle + delay + bus_rng.below(ld_delay_max + 1);
        if (q == 0 && head_extra_delay.exists(load_index))
          group.release_cycle += head_extra_delay[load_index];
        group.violating = 1'b0;
        model.load_group(load_index, q, group.data);
        load_pool.push_back(group);
      end
      load_index++;
    end

    word = model.execute(op, core_sat);
    expect_word.push_back(word);
    expect_known.push_back(model.completion_known());
    expect_op.push_back(op);
    accepted++;
    last_progress = cycle;
    if (accepted - completed > peak_in_flight)
      peak_in_flight = accepted - completed;

    // Sixteen operation numbers, and one more while a number is reused in the cycle its word leaves
    if (accepted - completed > 17)
      fail($sformatf("%0d operations in flight, more than the sixteen operation numbers allow",
                     accepted - completed));
  endfunction

  function automatic int pick_load_group();
    int eligible [$];
    int unsigned limit;

    if (load_pool.size() == 0)
      return -1;
    if (!bus_rng.chance(ld_rate_percent))
      return -1;
    limit = 128 + credits_usable;
    for (int i = 0; i < load_pool.size(); i++) begin
      if (load_pool[i].violating)
        return i;
    end
    for (int i = 0; i < load_pool.size(); i++) begin
      if (load_pool[i].number < limit && load_pool[i].release_cycle <= cycle)
        eligible.push_back(i);
      if (ld_in_order)
        break;
    end
    if (eligible.size() == 0)
      return -1;
    return eligible[bus_rng.below(eligible.size())];
  endfunction

  function automatic void store_step();
    bit take;

    if (st_hold_check) begin
      if (!st_valid)
        fail("st_valid dropped before the store group was taken");
      else if (st_data != st_prev_data || st_enable != st_prev_enable)
        fail("store group changed while it waited for st_ready");
    end
    st_ready = !st_block && bus_rng.chance(st_ready_percent);
    take = st_valid && st_ready;
    if (take)
      check_store_beat();
    st_hold_check = st_valid && !take;
    st_prev_data = st_data;
    st_prev_enable = st_enable;
  endfunction

  function automatic void seq_step();
    if (!offer_active && op_fifo.size() > 0) begin
      if (seq_gap_percent == 0 || !bus_rng.chance(seq_gap_percent)) begin
        offer_op = op_fifo.pop_front();
        offer_active = 1'b1;
      end
    end
    if (!offer_active && op_fifo.size() == 0)
      starved_cycles++;

    seq_valid = offer_active;
    if (offer_active)
      seq_op = offer_op;
    else if (idle_junk)
      seq_op = {bus_rng.word(), bus_rng.word(), bus_rng.word()};

    if (offer_active && seq_ready) begin
      accept(offer_op);
      offer_active = 1'b0;
    end
  endfunction

  function automatic void load_step();
    if (!ld_offer_active) begin
      int index;

      index = pick_load_group();
      if (index >= 0) begin
        ld_offer = load_pool[index];
        load_pool.delete(index);
        ld_offer_active = 1'b1;
      end
    end

    ld_valid = ld_offer_active;
    if (ld_offer_active) begin
      ld_tag = ld_offer.tag;
      ld_data = ld_offer.data;
    end else if (idle_junk) begin
      ld_tag = 7'(bus_rng.word());
      ld_data = bus_rng.wide();
    end

    if (ld_offer_active && ld_ready) begin
      if (ld_offer.violating) begin
        violating_sent++;
      end else begin
        groups_sent++;
        if (groups_sent - credits_returned > peak_credits_used)
          peak_credits_used = groups_sent - credits_returned;
      end
      ld_offer_active = 1'b0;
      last_progress = cycle;
    end
  endfunction

  function automatic bit work_pending();
    return offer_active || op_fifo.size() > 0 || expect_word.size() > 0 || model.store_beats_expected() > 0 ||
           load_pool.size() > 0 || ld_offer_active;
  endfunction

  function automatic void core_step();
    bit in_flight;

    // Core reset
    if (!rst_n) begin
      if (!core_flushed)
        flush_core();
      if (core_reset_edges >= 2) begin
        if (seq_ready)
          fail("seq_ready high during the core reset");
        if (ld_ready)
          fail("ld_ready high during the core reset");
        if (cmp_valid)
          fail("cmp_valid high during the core reset");
        if (st_valid)
          fail("st_valid high during the core reset");
        if (ld_credit)
          fail("ld_credit high during the core reset");

        // Offer the first operation already, and a stray load group that must not be taken
        if (!offer_active && op_fifo.size() > 0) begin
          offer_op = op_fifo.pop_front();
          offer_active = 1'b1;
        end
        seq_valid = offer_active;
        if (offer_active)
          seq_op = offer_op;
        ld_valid = 1'b1;
        ld_tag = 7'(bus_rng.word());
        ld_data = bus_rng.wide();
        ld_junk = 1'b1;
      end else begin
        seq_valid = 1'b0;
        ld_valid = 1'b0;
      end
      st_ready = !st_block && bus_rng.chance(50);
      last_progress = cycle;
      return;
    end
    core_flushed = 1'b0;
    if (ld_junk) begin
      ld_valid = 1'b0;
      ld_junk = 1'b0;
    end

    // Completions and credits
    if (cmp_valid)
      check_completion();
    if (ld_credit) begin
      credits_returned++;
      last_progress = cycle;
      if (credits_returned > groups_sent)
        fail($sformatf("ld_credit number %0d with only %0d groups sent", credits_returned, groups_sent));
    end

    // Readiness, which the reset synchronizer holds off for two edges after the release
    if (!scan_mode && core_release_edges <= 2 && (seq_ready || ld_ready))
      fail($sformatf("seq_ready %0d, ld_ready %0d after only %0d clk edges out of reset", seq_ready, ld_ready,
                     core_release_edges));
    if (seq_ready)
      core_up = 1'b1;
    if (core_up && !ld_ready)
      fail("ld_ready low while the core is out of reset");

    // Busy accounting for PERF_BUSY
    in_flight = accepted != completed;
    if (count_busy && in_flight) begin
      busy_cycles++;
      if (!was_busy)
        busy_intervals++;
    end
    was_busy = in_flight;

    store_step();
    seq_step();
    load_step();
    credits_usable = credits_returned;

    // Progress watchdog
    if (!work_pending() || st_block)
      last_progress = cycle;
    if (cycle - last_progress > 5000) begin
      fail($sformatf("no progress for 5000 cycles: %0d completions outstanding, %0d store groups, %0d load groups unsent, offer %0d, seq_ready %0d",
                     expect_word.size(), model.store_beats_expected(), load_pool.size(), offer_active, seq_ready));
      finish_bench();
    end
  endfunction

  initial begin : core_agent
    forever begin
      @(negedge clk);
      if (model != null)
        core_step();
    end
  end

  // APB master

  logic [31:0] apb_rdata = '0;
  bit apb_error = 1'b0;
  bit apb_aborted = 1'b0;
  int unsigned apb_cycles = 0;
  event apb_access_phase;
  event apb_pready_seen;

  always @(negedge pclk) begin
    if (!presetn && apb_reset_edges >= 2 && apb_pready)
      fail("apb_pready high during the APB reset");
    if (presetn && !scan_mode && apb_release_edges <= 2 && apb_pready)
      fail($sformatf("apb_pready high after only %0d pclk edges out of reset", apb_release_edges));
  end

  function automatic bit apb_side(logic [11:0] address);
    return address == A_ID || address == A_CTRL || address == A_SYNC;
  endfunction

  // Set by a caller that is at a pclk negedge already, or that follows with another transfer at once
  bit apb_start_now = 1'b0;
  bit apb_keep_bus = 1'b0;

  // For two pclk edges after presetn rises the slave is still held by its reset synchronizer, so an
  // access that starts then may take more than one access cycle
  real apb_release_ns = -1.0e9;
  real apb_setup_ns = 0.0;

  always @(posedge presetn)
    apb_release_ns = now_ns();

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    bit start_now;
    bit keep_bus;

    start_now = apb_start_now;
    keep_bus = apb_keep_bus;
    apb_start_now = 1'b0;
    apb_keep_bus = 1'b0;
    apb_rdata = '0;
    apb_error = 1'b0;
    apb_aborted = 1'b0;
    apb_cycles = 0;

    // Setup
    if (!start_now)
      @(negedge pclk);
    if (!presetn) begin
      apb_aborted = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_setup_ns = now_ns();
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : rng.word();

    // Access
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_cycles = 1;
    -> apb_access_phase;
    forever begin
      if (!presetn) begin
        apb_aborted = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      if (apb_pready) begin
        apb_rdata = apb_prdata;
        apb_error = apb_pslverr;
        -> apb_pready_seen;
        break;
      end
      if (apb_cycles >= 64) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
      @(negedge pclk);
      apb_cycles++;
    end

    // The transfer completes at the next edge; release the bus after it unless another follows
    if (!keep_bus) begin
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  function automatic void check_apb_response(logic [11:0] address, bit write);
    string what;

    if (write)
      what = $sformatf("APB write %03h", address);
    else
      what = $sformatf("APB read %03h", address);
    if (apb_aborted)
      fail($sformatf("%s aborted by a reset", what));
    else if (apb_error)
      fail($sformatf("%s ended with PSLVERR", what));
    else if (apb_side(address) && apb_setup_ns > apb_release_ns + 30.0 && apb_cycles != 1)
      fail($sformatf("%s took %0d access cycles, expected 1", what, apb_cycles));
    else if (apb_cycles > 8)
      fail($sformatf("%s took %0d access cycles, more than 8", what, apb_cycles));
  endfunction

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'h0);
    check_apb_response(address, 1'b0);
    data = apb_rdata;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_transfer(1'b1, address, data);
    check_apb_response(address, 1'b1);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;

    apb_read(address, data);
    if (((data ^ expected) & mask) != 0)
      fail($sformatf("%s: read %08h, expected %08h under mask %08h", what, data, expected, mask));
  endtask

  // Both an error and a normal end are allowed; an error must return zero
  task automatic apb_read_either(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_transfer(1'b0, address, 32'h0);
    data = apb_rdata;
    error = apb_error;
    if (apb_aborted)
      fail($sformatf("APB read %03h aborted", address));
    else if (apb_cycles > 8)
      fail($sformatf("APB read %03h took %0d access cycles, more than 8", address, apb_cycles));
    else if (apb_error && apb_rdata != 0)
      fail($sformatf("APB read %03h ended with PSLVERR and data %08h, expected 0", address, apb_rdata));
  endtask

  // Drives a write to CTRL while presetn is low, which must not be taken, and returns at the first
  // pclk negedge after the release with the next transfer set to start there
  task automatic stray_until_apb_release();
    while (presetn)
      @(negedge pclk);
    forever begin
      apb_psel = 1'b1;
      apb_penable = 1'b1;
      apb_pwrite = 1'b1;
      apb_paddr = A_CTRL;
      apb_pwdata = 32'h3;
      @(negedge pclk);
      if (presetn)
        break;
    end
    apb_start_now = 1'b1;
  endtask

  task automatic wait_image();
    logic [31:0] data;

    for (int i = 0; i < 40; i++) begin
      apb_read(A_SYNC, data);
      if (data[1:0] == 2'b00)
        return;
    end
    fail($sformatf("SYNC still %08h after 40 reads", data));
  endtask

  // Test helpers

  task automatic wait_cycles(input int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit idle_now();
    return rst_n && !work_pending() && credits_returned == groups_sent;
  endfunction

  task automatic wait_idle(input int unsigned limit = 20000);
    int unsigned waited;

    waited = 0;
    while (!idle_now()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d ops queued, %0d completions, %0d store groups, %0d load groups, credits %0d of %0d",
                       limit, op_fifo.size(), expect_word.size(), model.store_beats_expected(), load_pool.size(),
                       credits_returned, groups_sent));
        finish_bench();
      end
    end
  endtask

  task automatic wait_fifo_empty();
    while (op_fifo.size() > 0 || offer_active)
      @(posedge clk);
  endtask

  function automatic void push_op(logic [5:0] code, int unsigned vd, int unsigned vs1, int unsigned vs2, bit sel,
                                  bit masked, int unsigned mreg, logic [31:0] scalar);
    op_fifo.push_back(build_op(code, 5'(vd), 5'(vs1), 5'(vs2), sel, masked, 3'(mreg), scalar, next_id));
    next_id++;
  endfunction

  function automatic void set_mask(int unsigned m, logic [127:0] value);
    for (int w = 0; w < LANES; w++)
      push_op(OP_MSETW, m, w, 0, 1'b0, 1'b0, 0, value[32*w +: 32]);
  endfunction

  function automatic logic [127:0] mask_of(logic [31:0] word0, logic [31:0] word1, logic [31:0] word2,
                                           logic [31:0] word3);
    return {word3, word2, word1, word0};
  endfunction

  function automatic void load_registers(int unsigned first, int unsigned count);
    for (int r = 0; r < count; r++)
      push_op(OP_LOAD, first + r, 0, 0, 1'b0, 1'b0, 0, 32'h0);
  endfunction

  task automatic write_ctrl(input bit sat, input bit count_en);
    wait_idle();
    apb_write(A_CTRL, {30'h0, count_en, sat});
    wait_image();
    core_sat = sat;
    core_count_en = count_en;
    model.set_ctrl(sat, count_en);
  endtask

  // Random operations on registers below reg_count, with a small hot set for hazards
  int unsigned hot [6];

  function automatic void choose_hot(int unsigned reg_count);
    for (int i = 0; i < 6; i++)
      hot[i] = rng.below(reg_count);
  endfunction

  function automatic int unsigned pick_register(int unsigned reg_count);
    return rng.chance(75) ? hot[rng.below(6)] : rng.below(reg_count);
  endfunction

  function automatic logic [31:0] integer_scalar();
    case (rng.below(6))
      0, 1: return 32'(rng.range(-8, 8));
      2: return 32'h40000000 + 32'(rng.below(16));
      3: return 32'h7FFFFFF0 + 32'(rng.below(16));
      default: return rng.word();
    endcase
  endfunction

  function automatic logic [95:0] random_op(bit avoid_sat, int unsigned reg_count);
    logic [5:0] code;
    logic [95:0] op;
    logic [31:0] scalar;
    int unsigned roll;

    roll = rng.below(100);
    if (roll < 8)
      code = OP_ADD;
    else if (roll < 14)
      code = OP_SUB;
    else if (roll < 17)
      code = OP_AND;
    else if (roll < 20)
      code = OP_OR;
    else if (roll < 23)
      code = OP_XOR;
    else if (roll < 33)
      code = OP_FMA;
    else if (roll < 40)
      code = OP_FMAS;
    else if (roll < 45)
      code = OP_CMPEQ;
    else if (roll < 50)
      code = OP_CMPLT;
    else if (roll < 55)
      code = OP_CMPLTU;
    else if (roll < 66)
      code = OP_LOAD;
    else if (roll < 76)
      code = OP_STORE;
    else if (roll < 84)
      code = OP_MSETW;
    else if (roll < 86)
      code = OP_MAND;
    else if (roll < 88)
      code = OP_MOR;
    else if (roll < 90)
      code = OP_MXOR;
    else if (roll < 92)
      code = OP_MANDN;
    else if (roll < 95)
      code = 6'(rng.chance(50) ? (rng.chance(50) ? 6'h0C : 6'h0D) : 6'h25 + 6'(rng.below(27)));
    else
      code = OP_ADD;
    if (avoid_sat && sat_sensitive(code))
      code = OP_XOR;

    case (code)
      OP_FMA, OP_FMAS: begin
        case (rng.below(10))
          0: scalar = special_value(rng);
          1, 2: scalar = float_any(rng);
          default: scalar = float_near_one(rng);
        endcase
      end
      OP_MSETW: scalar = mixed_word(rng);
      OP_CMPEQ: scalar = rng.chance(50) ? 32'(rng.range(-8, 8)) : rng.word();
      default: scalar = integer_scalar();
    endcase

    op = build_op(code, 5'(pick_register(reg_count)), 5'(pick_register(reg_count)), 5'(pick_register(reg_count)),
                  rng.chance(35), rng.chance(50), 3'(rng.below(8)), scalar, next_id);
    next_id++;

    // Bits that the operation does not read
    op[31:26] = 6'(rng.word());
    op[95:72] = 24'(rng.word());
    if (is_mask_op(code) || is_compare(code))
      op[10:9] = 2'(rng.word());
    if (is_mask_op(code)) begin
      op[F_VS1_LO + 3 +: 2] = 2'(rng.word());
      op[F_VS2_LO + 3 +: 2] = 2'(rng.word());
    end
    if (code == OP_MSETW)
      op[F_VS1_LO + 2] = rng.chance(50);
    return op;
  endfunction

  function automatic void push_random_ops(int unsigned count, bit avoid_sat, int unsigned reg_count);
    for (int i = 0; i < count; i++) begin
      if (i % 40 == 0)
        choose_hot(reg_count);
      op_fifo.push_back(random_op(avoid_sat, reg_count));
    end
  endfunction

  // Overflowing ADD and SUB under the control image in force, read back by stores, then further
  // loads. Each store follows the op that writes its source, so the store queue fills no faster
  // than the lanes write and its reader waits at the newest entry.
  int unsigned probe_extra_loads = 0;
  bit probe_lane3_behind = 1'b0;

  function automatic void push_sat_probe(int unsigned base);
    push_op(OP_LOAD, base, 0, 0, 1'b0, 1'b0, 0, 32'h0);
    push_op(OP_ADD, base + 1, base, 0, 1'b1, 1'b0, 0, 32'h40000000);
    push_op(OP_STORE, 0, base + 1, 0, 1'b0, 1'b0, 0, 32'h0);
    push_op(OP_SUB, base + 2, base, 0, 1'b1, 1'b0, 0, 32'h40000000);

    // We hold lane 3 about 64 cycles back before the second store, which fills the other half of
    // the store queue. The reader then gets to lane 3's share of that half before lane 3 writes it,
    // so an entry that the core reset left valid would leave on st_ early.
    if (probe_lane3_behind) begin
      set_mask(6, mask_of(32'h0, 32'h0, 32'h0, 32'hFFFFFFFF));
      for (int i = 0; i < 8; i++)
        push_op(OP_FMA, 16 + i, base, base + 1, 1'b0, 1'b1, 6, 32'h3F800000);
    end
    push_op(OP_STORE, 0, base + 2, 0, 1'b0, 1'b0, 0, 32'h0);
    for (int r = 0; r < probe_extra_loads; r++)
      push_op(OP_LOAD, base + 3 + r, 0, 0, 1'b0, 1'b0, 0, 32'h0);
    for (int r = 0; r < probe_extra_loads; r++)
      push_op(OP_STORE, 0, base + 3 + r, 0, 1'b0, 1'b0, 0, 32'h0);
  endfunction

  task automatic final_checks(input bit overrun_expected = 1'b0);
    wait_idle();
    for (int r = 0; r < VREGS; r++)
      push_op(OP_STORE, 0, r, 0, 1'b0, 1'b0, 0, 32'h0);
    for (int m = 0; m < MREGS; m++)
      push_op(OP_STORE, 0, 0, 0, 1'b0, 1'b1, m, 32'h0);
    wait_idle();
    apb_expect(A_STATUS, {30'h0, overrun_expected, 1'b1}, 32'h3, "STATUS at the end");
    apb_expect(A_SYNC, 32'h0, 32'h3, "SYNC at the end");
    apb_expect(A_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
  endtask

  // Completions over a window of steady cycles
  task automatic measure_window(input string name, input int unsigned warm, input int unsigned window,
                                output longint unsigned ops, output longint unsigned elements);
    longint unsigned base;
    longint unsigned starved;
    real start_ns;

    base = total_completions;
    while (total_completions < base + warm)
      @(posedge clk);
    base = total_completions;
    elements = total_elements;
    starved = starved_cycles;
    start_ns = now_ns();
    wait_cycles(window);
    ops = total_completions - base;
    elements = total_elements - elements;
    if (starved_cycles != starved)
      fail($sformatf("%s: the operation supply ran dry inside the window", name));
    $display("%s window: %0d cycles, %0.1f to %0.1f ns, %0d completions, %0d active elements",
             name, window, start_ns, now_ns(), ops, elements);
    $display("FIGURE %s_window_start_ns %0.1f", name, start_ns);
    $display("FIGURE %s_window_end_ns %0.1f", name, now_ns());
  endtask

  // Resets

  real core_reset_start_ns = 0.0;
  real core_reset_end_ns = 0.0;

  // A release never lands within 20 ps of a clock edge, so that the two-edge checks above count
  // the same edges as the synchronizer
  task automatic release_core_reset();
    if (now_ns() - clk_edge_ns < 0.02 || clk_edge_ns + real'(period_ps) / 1000.0 - now_ns() < 0.02)
      #40ps;
    rst_n = 1'b1;
  endtask

  task automatic release_apb_reset();
    if (now_ns() - pclk_edge_ns < 0.02 || pclk_edge_ns + 10.0 - now_ns() < 0.02)
      #40ps;
    presetn = 1'b1;
  endtask

  task automatic wait_core_flushed();
    while (!core_flushed)
      @(posedge clk);
  endtask

  // With this set, rst_n falls while clk is low. A clock gate whose enable lacks the reset then
  // passes no edge, whereas in the high phase its latch still holds the old enable and lets one through.
  bit core_reset_in_low_phase = 1'b0;

  // Asserts rst_n at a random point of the clock and queues the probe once the agent has flushed
  task automatic pulse_core_reset(input real length_ns, input int unsigned probe_base);
    if (core_reset_in_low_phase) begin
      @(negedge clk);
      #((50 + rng.below(period_ps / 2 - 100)) * 1ps);
    end else begin
      #(rng.below(period_ps) * 1ps);
    end
    rst_n = 1'b0;
    core_reset_start_ns = now_ns();
    core_reset_end_ns = core_reset_start_ns + length_ns;
    wait_core_flushed();
    push_sat_probe(probe_base);
    if (st_block) begin
      wait_cycles(2);
      st_block = 1'b0;
    end
    #((core_reset_end_ns - now_ns()) * 1ns);
    release_core_reset();
  endtask

  // Both resets fall shortly after time 0, so that the synchronizers see an edge whatever state they start in
  task automatic initial_reset();
    #200ps;
    rst_n = 1'b0;
    presetn = 1'b0;
    #100ns;
    #(rng.below(10000) * 1ps);
    release_apb_reset();
    #(rng.below(10000) * 1ps);
    release_core_reset();
    for (int i = 0; i < 2000 && !core_up; i++)
      @(posedge clk);
    if (!core_up)
      fail("seq_ready never rose after the first reset");
    wait_image();
    model.set_ctrl(1'b0, 1'b0);
  endtask

  // Runs

  task automatic test_workload();
    longint unsigned ops;
    longint unsigned elements;
    int unsigned window;
    logic [127:0] value;

    load_style = DATA_FLOAT;
    ld_in_order = 1'b1;
    write_ctrl(1'b0, 1'b1);
    load_registers(0, VREGS);
    wait_idle();

    // Dense: all-active FMAs, vs1 in bank 0 and vs2 in bank 1
    window = 2400;
    for (int i = 0; i < 200; i++)
      push_op(OP_FMA, 16 + i % 16, 2 * (i % 8), 2 * ((i + 3) % 8) + 1, 1'b0, 1'b0, 0, float_near_one(rng));
    measure_window("dense", 16, window, ops, elements);
    $display("dense rate: active elements completed in the window over its cycles");
    $display("FIGURE dense_elements_per_cycle %0.3f", real'(elements) / real'(window));

    // Density time: a dense group takes two cycles in each of the four lanes
    if (real'(elements) / real'(window) < 8.0 - 256.0 / real'(window))
      fail($sformatf("dense rate %0.3f elements a cycle, below the 8 that density time gives",
                     real'(elements) / real'(window)));
    wait_idle();

    // Sparse: one or two active elements in every group
    for (int m = 1; m <= 4; m++) begin
      for (int w = 0; w < LANES; w++)
        value[32*w +: 32] = sparse_word(rng);
      set_mask(m, value);
    end
    wait_idle();
    for (int i = 0; i < 420; i++) begin
      logic [5:0] code;

      case (i % 6)
        0, 3: code = OP_FMA;
        1: code = OP_FMAS;
        2: code = OP_ADD;
        4: code = OP_XOR;
        default: code = OP_SUB;
      endcase
      push_op(code, 16 + i % 16, 2 * (i % 8), 2 * ((i + 5) % 8) + 1, 1'b0, 1'b1, 1 + i % 4,
              code == OP_FMA || code == OP_FMAS ? float_near_one(rng) : rng.word());
    end
    measure_window("sparse", 32, window, ops, elements);
    $display("sparse rate: groups (32 an operation) completed in the window over its cycles");
    $display("FIGURE sparse_groups_per_cycle %0.3f", real'(32 * ops) / real'(window));
    if (real'(32 * ops) / real'(window) < 4.0 - 64.0 / real'(window))
      fail($sformatf("sparse rate %0.3f groups a cycle, below the 4 that density time gives",
                     real'(32 * ops) / real'(window)));
    wait_idle();

    final_checks();
  endtask

  // Sets every element of vd to value
  function automatic void push_broadcast(int unsigned vd, logic [31:0] value);
    push_op(OP_XOR, vd, vd, vd, 1'b0, 1'b0, 0, 32'h0);
    push_op(OP_OR, vd, vd, 0, 1'b1, 1'b0, 0, value);
  endfunction

  // Keeps the sign and fraction of each element of vs1 and sets its exponent
  function automatic void push_with_exponent(int unsigned vd, int unsigned vs1, logic [7:0] exponent);
    push_op(OP_AND, vd, vs1, 0, 1'b1, 1'b0, 0, 32'h807FFFFF);
    push_op(OP_OR, vd, vd, 0, 1'b1, 1'b0, 0, {1'b0, exponent, 23'h0});
  endfunction

  // FP32 cases that random data seldom reaches: products at the edge of the normal range,
  // and the rounding error of a product, which cancels all but a few bits
  task automatic fp_corners();
    logic [31:0] pairs [$];

    pairs = '{32'h1FFFFFFF, 32'h20000001, 32'h1FFFFFFF, 32'h20000000, 32'h20000000, 32'h20000000,
              32'h9FFFFFFF, 32'h20000001, 32'h1F800000, 32'h1FFFFFFF, 32'h5F800000, 32'h5F800000,
              32'h5F7FFFFF, 32'h5F800000, 32'h7F7FFFFF, 32'h3F800001, 32'h00400000, 32'h7F800000,
              32'h1F800000, 32'h1FC00000, 32'h08000000, 32'h08000000, 32'h88400000, 32'h08000000,
              32'h1FFFFFFF, 32'h1F800001};
    for (int k = 0; k < pairs.size(); k += 2) begin
      push_broadcast(28, pairs[k]);
      push_broadcast(29, pairs[k + 1]);
      push_op(OP_FMA, 30, 28, 29, 1'b0, 1'b0, 0, k % 4 == 0 ? 32'h00000000 : 32'h80000000);
      push_op(OP_FMAS, 31, 28, 29, 1'b0, 1'b0, 0, 32'h3F800000);
      push_op(OP_STORE, 0, 30, 0, 1'b0, 1'b0, 0, 32'h0);
      push_op(OP_STORE, 0, 31, 0, 1'b0, 1'b0, 0, 32'h0);
    end

    // Random fractions around the smallest normal and the largest finite value
    for (int k = 0; k < 4; k++) begin
      logic [31:0] bits;

      bits = rng.word();
      push_with_exponent(28, 1 + k, k < 2 ? 8'd63 : 8'd190);
      push_with_exponent(29, 5 + k, k < 2 ? 8'(63 + k) : 8'(190 + k));
      push_op(OP_FMA, 30, 28, 29, 1'b0, 1'b0, 0, k == 0 ? 32'h0 : {1'b0, 8'(k == 1 ? 1 : 250), bits[22:0]});
      push_op(OP_STORE, 0, 30, 0, 1'b0, 1'b0, 0, 32'h0);
    end

    // Addends with a small exponent, next to products of the same size
    push_with_exponent(28, 1, 8'd16);
    push_with_exponent(29, 2, 8'd16);
    push_op(OP_FMAS, 30, 28, 29, 1'b0, 1'b0, 0, 32'h3F800000);
    push_op(OP_STORE, 0, 30, 0, 1'b0, 1'b0, 0, 32'h0);
    push_with_exponent(28, 3, 8'd71);
    push_with_exponent(29, 4, 8'd72);
    push_op(OP_FMA, 30, 28, 29, 1'b0, 1'b0, 0, 32'h08000000 | (rng.word() & 32'h807FFFFF));
    push_op(OP_STORE, 0, 30, 0, 1'b0, 1'b0, 0, 32'h0);

    // Rounding error of a product: a * x - round(a * x)
    push_broadcast(27, 32'h0);
    for (int k = 0; k < 4; k++) begin
      logic [31:0] scalar;

      scalar = k == 0 ? 32'h3F800001 : float_near_one(rng);
      push_op(OP_FMAS, 26, 1 + k, 27, 1'b0, 1'b0, 0, scalar);
      push_op(OP_XOR, 25, 26, 0, 1'b1, 1'b0, 0, 32'h80000000);
      push_op(OP_FMAS, 24, 1 + k, 25, 1'b0, 1'b0, 0, scalar);
      push_op(OP_STORE, 0, 24, 0, 1'b0, 1'b0, 0, 32'h0);
    end
    wait_idle();
  endtask

  task automatic test_random();
    logic [127:0] value;
    logic [31:0] data;
    int unsigned last_perf;

    load_style = DATA_MIXED;
    ld_in_order = 1'b0;
    ld_delay_max = 40;
    ld_rate_percent = 80;
    st_ready_percent = 70;
    seq_gap_percent = 15;
    idle_junk = 1'b1;
    write_ctrl(rng.chance(50), 1'b1);
    load_registers(0, VREGS);
    fp_corners();
    for (int m = 0; m < MREGS; m++) begin
      for (int w = 0; w < LANES; w++)
        value[32*w +: 32] = mixed_word(rng);
      set_mask(m, value);
    end
    last_perf = 0;

    for (int round = 0; round < 6; round++) begin
      push_random_ops(220, 1'b0, VREGS);
      if (round == 3) begin
        st_block = 1'b1;
        wait_cycles(rng.range(100, 400));
        st_block = 1'b0;
      end

      // Register reads while operations run
      while (op_fifo.size() > 20) begin
        case (rng.below(5))
          0: apb_expect(A_ID, ID_VALUE, 32'hFFFFFFFF, "ID in traffic");
          1: apb_expect(A_CTRL, {30'h0, core_count_en, core_sat}, 32'h3, "CTRL in traffic");
          2: apb_expect(A_SYNC, 32'h0, 32'h3, "SYNC in traffic");
          3: apb_expect(A_STATUS, 32'h0, 32'h2, "STATUS.load_overrun in traffic");
          default: begin
            apb_read(A_PERF_OPS, data);
            if (data < last_perf || data > model.perf_ops())
              fail($sformatf("PERF_OPS %0d outside %0d to %0d", data, last_perf, model.perf_ops()));
            last_perf = data;
          end
        endcase
      end

      if (round == 1 || round == 4) begin
        write_ctrl(!core_sat, rng.chance(50));
        last_perf = 0;
        if (core_count_en)
          last_perf = model.perf_ops();
      end
      ld_delay_max = rng.range(0, 60);
      st_ready_percent = rng.range(30, 100);
      pclk_stretch_ps = rng.below(10000);
    end
    wait_idle();
    if (core_count_en) begin
      apb_expect(A_PERF_OPS, model.perf_ops(), 32'hFFFFFFFF, "PERF_OPS after random traffic");
      if (model.perf_elems_known())
        apb_expect(A_PERF_ELEMS, model.perf_elems(), 32'hFFFFFFFF, "PERF_ELEMS after random traffic");
    end
    final_checks();
  endtask

  task automatic test_loads();
    logic [127:0] value;
    int unsigned first_load;
    int unsigned base;
    int unsigned overrun_tag;
    load_group_t group;
    longint unsigned drain_start;
    int unsigned drain_base;
    real drain_rate;

    load_style = DATA_FLOAT;
    ld_in_order = 1'b1;
    write_ctrl(1'b0, 1'b0);
    load_registers(0, VREGS);
    wait_idle();

    // All 128 credits in use: the buffer drains in tag order, so holding back the first group
    // of four loads keeps the other 127 in it
    ld_in_order = 1'b0;
    ld_delay_max = 0;
    peak_credits_used = 0;
    head_extra_delay[load_index] = 300;
    for (int r = 10; r < 15; r++)
      push_op(OP_LOAD, r, 0, 0, 1'b0, 1'b0, 0, 32'h0);
    for (int r = 10; r < 15; r++)
      push_op(OP_STORE, 0, r, 0, 1'b0, 1'b0, 0, 32'h0);
    for (int i = 0; i < 2000 && peak_credits_used < 128; i++)
      @(posedge clk);
    if (peak_credits_used != 128)
      fail($sformatf("load buffer occupancy peaked at %0d groups, the run needs 128", peak_credits_used));

    // The full buffer drains one group a cycle
    drain_start = cycle;
    drain_base = credits_returned;
    while (credits_returned < drain_base + 128 && cycle < drain_start + 1000)
      @(posedge clk);
    drain_rate = 128.0 / real'(cycle - drain_start);
    $display("load drain: 128 credits returned in %0d cycles", cycle - drain_start);
    $display("FIGURE load_drain_groups_per_cycle %0.3f", drain_rate);
    if (cycle - drain_start > 128 + 16)
      fail($sformatf("128 buffered load groups took %0d cycles to drain, more than one a cycle and 16 of latency",
                     cycle - drain_start));
    wait_idle();

    // Out of order with random delays, masked loads among them
    ld_delay_max = 80;
    for (int w = 0; w < LANES; w++)
      value[32*w +: 32] = gappy_word(rng);
    set_mask(3, value);
    for (int i = 0; i < 24; i++) begin
      push_op(OP_LOAD, 8 + i % 8, 0, 0, 1'b0, i % 3 == 0, 3, 32'h0);
      push_op(OP_ADD, 16 + i % 8, 8 + i % 8, 0, 1'b1, 1'b0, 0, 32'h1);
    end
    wait_idle();

    // Load behind an ALU write to the same register, under complementary masks
    ld_delay_max = 10;
    for (int w = 0; w < LANES; w++)
      value[32*w +: 32] = sparse_word(rng);
    set_mask(1, value);
    set_mask(7, '1);
    push_op(OP_MANDN, 2, 7, 1, 1'b0, 1'b0, 0, 32'h0);
    push_op(OP_FMA, 4, 5, 6, 1'b0, 1'b1, 1, float_near_one(rng));
    push_op(OP_LOAD, 4, 0, 0, 1'b0, 1'b1, 2, 32'h0);
    push_op(OP_ADD, 6, 4, 0, 1'b1, 1'b0, 0, 32'h3);
    push_op(OP_ADD, 7, 4, 3, 1'b0, 1'b1, 2, 32'h0);
    push_op(OP_LOAD, 4, 0, 0, 1'b0, 1'b1, 1, 32'h0);
    push_op(OP_STORE, 0, 4, 0, 1'b0, 1'b0, 0, 32'h0);
    push_op(OP_STORE, 0, 6, 0, 1'b0, 1'b0, 0, 32'h0);
    push_op(OP_STORE, 0, 7, 0, 1'b0, 1'b0, 0, 32'h0);
    wait_idle();

    // A late load ahead of independent operations: completion stays in op order
    load_extra_delay[load_index] = 300;
    base = completed;
    push_op(OP_LOAD, 9, 0, 0, 1'b0, 1'b1, 1, 32'h0);
    for (int i = 0; i < 12; i++)
      push_op(i % 2 ? OP_XOR : OP_FMA, 16 + i % 8, 17 + i % 7, 24 + i % 7, 1'b0, 1'b0, 0, float_near_one(rng));
    wait_cycles(250);
    if (completed != base)
      fail($sformatf("%0d completions arrived while the first operation, a load, still waited for its data",
                     completed - base));
    wait_idle();

    // Overrun: a group sent to a tag that still holds data is dropped
    first_load = load_index;
    for (int q = 0; q < 32; q++) begin
      group.number = 32 * first_load + q;
      group.tag = 7'(group.number);
      group.data = group_value(bus_rng, DATA_FLOAT);
      group.release_cycle = cycle;
      group.violating = 1'b0;
      model.load_group(first_load, q, group.data);
      presented[group.number] = 1'b1;
      load_pool.push_back(group);
    end
    while (load_pool.size() > 0 || ld_offer_active)
      @(posedge clk);
    wait_cycles(20);
    apb_expect(A_STATUS, 32'h0, 32'h2, "STATUS.load_overrun before the overrun");
    overrun_tag = (32 * first_load + 5) % 128;
    group.number = 0;
    group.tag = 7'(overrun_tag);
    group.data = {4{32'hDEADBEEF}};
    group.violating = 1'b1;
    load_pool.push_back(group);
    while (load_pool.size() > 0 || ld_offer_active)
      @(posedge clk);
    if (violating_sent != 1)
      fail("the group to an occupied tag was not taken on ld_");
    wait_cycles(10);
    apb_expect(A_STATUS, 32'h2, 32'h2, "STATUS.load_overrun after a group to an occupied tag");
    push_op(OP_LOAD, 11, 0, 0, 1'b0, 1'b0, 0, 32'h0);
    push_op(OP_STORE, 0, 11, 0, 1'b0, 1'b0, 0, 32'h0);
    wait_idle();
    apb_expect(A_STATUS, 32'h2, 32'h2, "STATUS.load_overrun stays set");
    final_checks(1'b1);

    // The core reset clears it, and loads start again from number 0
    fork
      pulse_core_reset(80.0, 1);
    join
    wait_idle();
    wait_image();
    apb_expect(A_STATUS, 32'h1, 32'h3, "STATUS after the core reset");
  endtask

  task automatic test_stores();
    logic [127:0] value;
    int unsigned base;

    load_style = DATA_MIXED;
    ld_in_order = 1'b0;
    ld_delay_max = 10;
    write_ctrl(1'b0, 1'b0);
    load_registers(0, VREGS);
    for (int m = 1; m < MREGS; m++) begin
      for (int w = 0; w < LANES; w++)
        value[32*w +: 32] = mixed_word(rng);
      set_mask(m, value);
    end
    wait_idle();

    // Backpressure on st_ready
    for (int percent = 20; percent <= 80; percent += 30) begin
      st_ready_percent = percent;
      for (int i = 0; i < 12; i++) begin
        push_op(OP_STORE, 0, rng.below(VREGS), 0, 1'b0, rng.chance(60), rng.below(MREGS), 32'h0);
        if (rng.chance(50))
          push_op(OP_XOR, rng.below(VREGS), rng.below(VREGS), 0, 1'b1, rng.chance(50), rng.below(MREGS), rng.word());
      end
      wait_idle();
    end

    // Full store queue while lanes 1 to 3 run ahead of a dense lane 0
    st_ready_percent = 100;
    set_mask(1, mask_of(32'hFFFFFFFF, 32'h0, 32'h0, 32'h0));
    wait_idle();
    st_block = 1'b1;
    base = completed;
    for (int i = 0; i < 8; i++)
      push_op(OP_FMA, 16 + i, 2 * (i % 4), 2 * (i % 4) + 1, 1'b0, 1'b1, 1, float_near_one(rng));
    for (int i = 0; i < 6; i++)
      push_op(OP_STORE, 0, 3 + i, 0, 1'b0, 1'b0, 0, 32'h0);
    for (int i = 0; i < 4; i++)
      push_op(OP_ADD, 26 + i, 9, 0, 1'b1, 1'b0, 0, 32'h5);
    wait_cycles(700);
    if (completed - base != 10)
      fail($sformatf("%0d completions with st_ready held low, expected 10 (eight FMAs and two stores that fill the queue)",
                     completed - base));
    if (!st_valid)
      fail("st_valid low with a full store queue");
    st_block = 1'b0;
    st_ready_percent = 50;
    wait_idle();

    // Back-to-back stores, alternating dense and sparse, taken at once
    st_ready_percent = 100;
    for (int i = 0; i < 16; i++)
      push_op(OP_STORE, 0, i, 0, 1'b0, i % 2 == 1, 2 + i % 5, 32'h0);
    wait_idle();

    final_checks();
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] saved [3];
    logic [11:0] address;
    logic [11:0] unmapped [$];
    int unsigned base;

    // Register values after reset
    apb_expect(A_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    apb_expect(A_CTRL, 32'h0, 32'h3, "CTRL after reset");
    apb_expect(A_STATUS, 32'h1, 32'h3, "STATUS after reset");
    apb_expect(A_SYNC, 32'h0, 32'h3, "SYNC after reset");
    apb_expect(A_PERF_OPS, 32'h0, 32'hFFFFFFFF, "PERF_OPS after reset");
    apb_expect(A_PERF_ELEMS, 32'h0, 32'hFFFFFFFF, "PERF_ELEMS after reset");
    apb_expect(A_PERF_BUSY, 32'h0, 32'hFFFFFFFF, "PERF_BUSY after reset");

    // CTRL, and SYNC.image_busy right after each write
    for (int value = 3; value >= 0; value--) begin
      apb_keep_bus = 1'b1;
      apb_write(A_CTRL, 32'(value) | 32'hFFFFFFFC);
      apb_read(A_SYNC, data);
      if (!data[1])
        fail($sformatf("SYNC.image_busy clear in the read right after a CTRL write (SYNC %08h)", data));
      wait_image();
      apb_expect(A_CTRL, 32'(value), 32'h3, "CTRL read back");
    end

    // Unmapped addresses
    unmapped = '{12'h01C, 12'h020, 12'h024, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC};
    for (int i = 0; i < 8; i++)
      unmapped.push_back(12'h01C + 12'(4 * rng.below(1017)));
    foreach (unmapped[i]) begin
      address = unmapped[i];
      apb_transfer(1'b0, address, 32'h0);
      if (apb_aborted || !apb_error || apb_rdata != 0 || apb_cycles > 8)
        fail($sformatf("read of unmapped %03h: PSLVERR %0d, data %08h, %0d cycles", address, apb_error, apb_rdata,
                       apb_cycles));
      apb_transfer(1'b1, address, 32'h3);
      if (apb_aborted || !apb_error || apb_cycles > 8)
        fail($sformatf("write to unmapped %03h: PSLVERR %0d, %0d cycles", address, apb_error, apb_cycles));
    end
    apb_expect(A_CTRL, 32'h0, 32'h3, "CTRL after writes to unmapped addresses");
    apb_expect(A_SYNC, 32'h0, 32'h3, "SYNC after writes to unmapped addresses");

    // Saturation: wrap with sat clear, clamp with it set, OF in both
    load_style = DATA_INT;
    load_registers(0, 8);
    for (int sat = 0; sat < 2; sat++) begin
      write_ctrl(sat[0], 1'b0);
      push_op(OP_ADD, 10, 1, 2, 1'b0, 1'b0, 0, 32'h0);
      push_op(OP_SUB, 11, 1, 2, 1'b0, 1'b0, 0, 32'h0);
      push_op(OP_ADD, 12, 3, 0, 1'b1, 1'b0, 0, 32'h7FFFFFFF);
      push_op(OP_SUB, 13, 4, 0, 1'b1, 1'b0, 0, 32'h80000000);
      push_op(OP_SUB, 14, 5, 0, 1'b1, 1'b0, 0, 32'h7FFFFFFF);
      push_op(OP_AND, 15, 6, 7, 1'b0, 1'b0, 0, 32'h0);
      for (int r = 10; r < 16; r++)
        push_op(OP_STORE, 0, r, 0, 1'b0, 1'b0, 0, 32'h0);
      wait_idle();
    end

    // The last of two quick CTRL writes wins
    for (int last = 0; last < 2; last++) begin
      wait_idle();
      apb_keep_bus = 1'b1;
      apb_write(A_CTRL, {31'h0, !last[0]});
      apb_write(A_CTRL, {31'h0, last[0]});
      wait_image();
      core_sat = last[0];
      model.set_ctrl(last[0], 1'b0);
      push_sat_probe(20);
      wait_idle();
    end

    // Performance counters
    write_ctrl(1'b0, 1'b1);
    busy_cycles = 0;
    busy_intervals = 0;
    count_busy = 1'b1;
    load_style = DATA_MIXED;
    load_registers(8, 8);
    push_random_ops(60, 1'b0, 16);
    push_op(6'h0C, 1, 2, 3, 1'b0, 1'b0, 0, 32'h0);
    wait_idle();
    count_busy = 1'b0;
    wait_cycles(50);
    apb_expect(A_PERF_OPS, model.perf_ops(), 32'hFFFFFFFF, "PERF_OPS");
    if (model.perf_elems_known())
      apb_expect(A_PERF_ELEMS, model.perf_elems(), 32'hFFFFFFFF, "PERF_ELEMS");
    apb_read(A_PERF_BUSY, data);
    $display("PERF_BUSY %0d, busy cycles seen at the ports %0d in %0d intervals", data, busy_cycles, busy_intervals);
    if (data + 4 + 3 * busy_intervals < busy_cycles || data > busy_cycles + 4 + 3 * busy_intervals)
      fail($sformatf("PERF_BUSY %0d, expected %0d within %0d", data, busy_cycles, 4 + 3 * busy_intervals));

    // Counters hold with count_en clear, and ignore writes
    write_ctrl(1'b0, 1'b0);
    apb_read(A_PERF_OPS, saved[0]);
    apb_read(A_PERF_ELEMS, saved[1]);
    apb_read(A_PERF_BUSY, saved[2]);
    push_random_ops(20, 1'b0, 16);
    wait_idle();
    for (int i = 0; i < 7; i++)
      apb_write(12'(4 * i), 32'hFFFFFFFF);
    apb_write(A_CTRL, 32'h0);
    wait_image();
    apb_expect(A_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    apb_expect(A_PERF_OPS, saved[0], 32'hFFFFFFFF, "PERF_OPS with count_en clear and after a write");
    apb_expect(A_PERF_ELEMS, saved[1], 32'hFFFFFFFF, "PERF_ELEMS with count_en clear and after a write");
    apb_expect(A_PERF_BUSY, saved[2], 32'hFFFFFFFF, "PERF_BUSY with count_en clear and after a write");
    apb_expect(A_STATUS, 32'h1, 32'h3, "STATUS after a write");
    apb_expect(A_SYNC, 32'h0, 32'h3, "SYNC after a write");

    // STATUS.idle clear while a long dependent chain runs
    load_style = DATA_FLOAT;
    load_registers(24, 4);
    wait_idle();
    for (int i = 0; i < 12; i++)
      push_op(OP_FMA, 24 + (i + 1) % 2, 24 + i % 2, 26, 1'b0, 1'b0, 0, float_near_one(rng));
    while (accepted == completed)
      @(posedge clk);
    base = accepted;
    apb_read(A_STATUS, data);
    if (completed < base && data[0])
      fail("STATUS.idle set while operations were in flight");
    wait_idle();

    final_checks();
  endtask

  // Core-side accesses around a core reset
  task automatic apb_around_core_reset(input bit under_way, input bit sat, input bit count_en);
    logic [31:0] data;
    bit error;

    if (under_way) begin
      apb_read_either(A_STATUS, data, error);
      if (!error && data[1])
        fail("STATUS.load_overrun set in a read that met the core reset");
    end
    while (rst_n)
      @(negedge pclk);

    // Once the APB side has seen the reset, a core-side access ends with PSLVERR
    while (now_ns() < core_reset_start_ns + 35.0)
      @(negedge pclk);
    if (!rst_n && core_reset_end_ns - now_ns() > 40.0) begin
      apb_transfer(1'b0, A_STATUS, 32'h0);
      if (apb_aborted || !apb_error || apb_rdata != 0 || apb_cycles > 8)
        fail($sformatf("STATUS read in the core reset: PSLVERR %0d, data %08h, %0d cycles", apb_error, apb_rdata,
                       apb_cycles));
    end
    if (!rst_n && core_reset_end_ns - now_ns() > 30.0) begin
      apb_read(A_SYNC, data);
      if (!rst_n && !data[0])
        fail($sformatf("SYNC.core_in_reset clear in the core reset (SYNC %08h)", data));
    end

    // First cycle after the reset
    if (!rst_n)
      @(posedge rst_n);
    apb_expect(A_CTRL, {30'h0, count_en, sat}, 32'h3, "CTRL in the first cycle after the core reset");
    apb_read_either(A_STATUS, data, error);
    wait_image();
  endtask

  task automatic test_reset_core();
    real length_ns;
    bit count_en;

    load_style = DATA_INT;
    for (int i = 0; i < 6; i++) begin
      count_en = i[0];
      length_ns = i < 2 ? 80.0 : 80.0 + real'(rng.below(200));
      write_ctrl(1'b1, count_en);

      // After the reset four loads go out at once from number 0, up to all 128 credits
      probe_extra_loads = 3;
      ld_in_order = 1'b0;
      ld_delay_max = 20;
      st_ready_percent = 70;
      seq_gap_percent = 10;
      load_registers(0, 8);

      // Twice the store queue is full when the reset comes; the reset must clear it
      probe_lane3_behind = i == 2 || i == 4;
      core_reset_in_low_phase = i == 4;
      if (i == 2 || i == 4) begin
        st_block = 1'b1;
        st_ready_percent = 100;
        for (int r = 0; r < 3; r++)
          push_op(OP_STORE, 0, r, 0, 1'b0, 1'b0, 0, 32'h0);
      end
      push_random_ops(150, 1'b0, 8);
      wait_cycles(rng.range(i == 2 || i == 4 ? 300 : 60, 500));
      pclk_stretch_ps = rng.below(10000);
      ld_delay_max = 0;
      seq_gap_percent = 0;
      if (i % 2 == 1)
        fork
          apb_around_core_reset(1'b1, 1'b1, count_en);
          begin
            @(apb_access_phase);
            #(rng.below(20000) * 1ps);
            pulse_core_reset(length_ns, 1);
          end
        join
      else
        fork
          apb_around_core_reset(1'b0, 1'b1, count_en);
          pulse_core_reset(length_ns, 1);
        join

      wait_idle();
      if (count_en) begin
        apb_expect(A_PERF_OPS, model.perf_ops(), 32'hFFFFFFFF, "PERF_OPS after the core reset");
        apb_expect(A_PERF_ELEMS, model.perf_elems(), 32'hFFFFFFFF, "PERF_ELEMS after the core reset");
      end else begin
        apb_expect(A_PERF_OPS, 32'h0, 32'hFFFFFFFF, "PERF_OPS after the core reset");
      end
      apb_expect(A_STATUS, 32'h1, 32'h3, "STATUS after the core reset");
    end
    probe_extra_loads = 0;
    probe_lane3_behind = 1'b0;
    core_reset_in_low_phase = 1'b0;
    load_registers(0, VREGS);
    final_checks();
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;

    load_style = DATA_INT;
    for (int i = 0; i < 4; i++) begin
      write_ctrl(1'b1, 1'b1);
      ld_in_order = 1'b0;
      ld_delay_max = 20;
      st_ready_percent = 70;
      load_registers(0, 8);
      push_random_ops(100, 1'b0, 8);
      wait_cycles(rng.range(20, 200));
      wait_fifo_empty();

      // Operations that do not depend on sat keep running through the reset
      push_random_ops(120, 1'b1, 8);
      pclk_stretch_ps = rng.below(10000);
      fork
        begin
          case (i % 3)
            0: apb_transfer(1'b1, A_CTRL, 32'h3);
            1: apb_transfer(1'b0, A_STATUS, 32'h0);
            default: apb_transfer(1'b0, A_PERF_OPS, 32'h0);
          endcase
          stray_until_apb_release();
        end
        begin
          @(apb_access_phase);
          #(rng.below(15000) * 1ps);
          presetn = 1'b0;
          model.reset_apb();
          #20ns;
          core_sat = 1'b0;
          push_sat_probe(10);
          #20ns;
          release_apb_reset();
        end
      join

      // The stray access above must not have been taken; the first access after the reset reads the defaults
      apb_expect(A_CTRL, 32'h0, 32'h3, "CTRL in the first cycle after the APB reset");
      wait_image();
      model.set_ctrl(1'b0, 1'b0);
      core_count_en = 1'b0;
      push_sat_probe(12);
      wait_idle();
      apb_read(A_STATUS, data);
      if (data[1:0] != 2'b01)
        fail($sformatf("STATUS %08h after the APB reset", data));
    end
    final_checks();
  endtask

  // Both resets from a random state, presetn offset from rst_n by up to a few pclk periods
  task automatic both_resets_random(input int iteration);
    real offset_ns;
    real rst_at_ns;
    real preset_at_ns;
    logic [31:0] data;
    bit error;
    bit sat;

    sat = rng.chance(50);
    write_ctrl(sat, rng.chance(50));
    ld_in_order = 1'b0;
    ld_delay_max = 20;
    load_registers(0, 8);
    push_random_ops(100, 1'b0, 8);
    wait_cycles(rng.range(20, 300));
    pclk_stretch_ps = rng.below(10000);

    case (iteration % 4)
      0: offset_ns = 0.0;
      1: offset_ns = -20.0 - real'(rng.below(10));
      2: offset_ns = 45.0 + real'(rng.below(10));
      default: offset_ns = real'(rng.range(-15, 40));
    endcase
    rst_at_ns = offset_ns < 0.0 ? -offset_ns : 0.0;
    preset_at_ns = offset_ns < 0.0 ? 0.0 : offset_ns;

    fork
      begin
        #(rst_at_ns * 1ns);
        pulse_core_reset(80.0, 1);
      end
      begin
        #(preset_at_ns * 1ns);
        #(rng.below(1000) * 1ps);
        presetn = 1'b0;
        model.reset_apb();
        core_sat = 1'b0;
        #40ns;
        release_apb_reset();
      end
      begin
        // Stray access while presetn is low, then the first-cycle accesses after each release
        stray_until_apb_release();
        apb_expect(A_CTRL, 32'h0, 32'h3, "CTRL in the first cycle after the APB reset");
        if (!rst_n) begin
          @(posedge rst_n);
          apb_read_either(A_STATUS, data, error);
        end
      end
    join
    wait_image();
    model.set_ctrl(1'b0, 1'b0);
    core_count_en = 1'b0;
    wait_idle();
    apb_expect(A_CTRL, 32'h0, 32'h3, "CTRL after both resets");
    apb_expect(A_STATUS, 32'h1, 32'h3, "STATUS after both resets");
  endtask

  // Core reset asserted at a swept point of a CTRL image transfer
  task automatic reset_in_transfer(input int step);
    bit sat;

    sat = step[0];
    pclk_stretch_ps = rng.below(2000);
    fork
      begin
        apb_write(A_CTRL, {31'h0, sat});
        @(posedge rst_n);
        apb_expect(A_CTRL, {31'h0, sat}, 32'h3, "CTRL in the first cycle after the core reset");
      end
      begin
        @(apb_pready_seen);
        #(step * 2500ps);
        core_sat = sat;
        pulse_core_reset(80.0, 1);
      end
    join
    wait_image();
    model.set_ctrl(sat, 1'b0);
    wait_idle();
  endtask

  // Time from the CTRL write to SYNC.image_busy clear, read back to back
  task automatic measure_image(output real busy_ns);
    logic [31:0] data;
    real start_ns;

    wait_idle();
    apb_keep_bus = 1'b1;
    apb_write(A_CTRL, {30'h0, core_count_en, core_sat});
    start_ns = now_ns();
    for (int i = 0; i < 20; i++) begin
      apb_keep_bus = 1'b1;
      apb_read(A_SYNC, data);
      if (!data[1])
        break;
    end
    busy_ns = now_ns() - start_ns;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (data[1])
      fail("SYNC.image_busy still set 20 reads after a CTRL write");
  endtask

  // With scan_mode set the reset synchronizers pass both resets straight through
  task automatic resets_in_scan_mode();
    int unsigned edges;

    wait_idle();
    @(negedge clk);
    scan_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    model.reset_apb();
    core_sat = 1'b0;
    @(negedge clk);
    if (seq_ready || ld_ready)
      fail("seq_ready or ld_ready high one cycle into a core reset with scan_mode set");
    wait_core_flushed();
    push_sat_probe(1);
    #40ns;
    @(negedge pclk);
    presetn = 1'b1;
    apb_start_now = 1'b1;
    apb_expect(A_CTRL, 32'h0, 32'h3, "CTRL in the first cycle after the APB reset with scan_mode set");
    if (apb_cycles != 1)
      fail($sformatf("CTRL read took %0d access cycles right after the APB reset with scan_mode set", apb_cycles));
    #40ns;
    @(negedge clk);
    rst_n = 1'b1;
    edges = 0;
    while (!ld_ready && edges < 2) begin
      @(negedge clk);
      edges++;
    end
    if (!ld_ready)
      fail("ld_ready still low two cycles after the core reset ended with scan_mode set");
    wait_image();
    wait_idle();
    @(negedge clk);
    scan_mode = 1'b0;
  endtask

  task automatic test_reset_both();
    real busy_ns;
    int unsigned steps;

    load_style = DATA_INT;
    for (int i = 0; i < 5; i++)
      both_resets_random(i);

    // Sweep the core reset across the whole image transfer and a little beyond
    write_ctrl(1'b1, 1'b0);
    measure_image(busy_ns);
    steps = 32'($rtoi((busy_ns + 25.0) / 2.5)) + 1;
    if (steps > 40)
      steps = 40;
    $display("image transfer seen busy for %0.1f ns, core reset swept over %0d points 2.5 ns apart", busy_ns,
             steps);
    ld_in_order = 1'b0;
    ld_delay_max = 0;
    for (int step = 0; step < steps; step++)
      reset_in_transfer(step);

    resets_in_scan_mode();
    load_registers(0, VREGS);
    final_checks();
  endtask

  // Sparse chain through the second source (form 0) or the destination (form 1), masks m1 to m4 in turn
  task automatic chained_window(input string name, input int unsigned form);
    longint unsigned ops;
    longint unsigned elements;
    real rate;

    for (int i = 0; i < 130; i++) begin
      if (form == 0)
        push_op(OP_ADD, 10 + 2 * ((i + 1) % 4), 21, 10 + 2 * (i % 4), 1'b0, 1'b1, 1 + i % 4, 32'(i));
      else
        push_op(OP_ADD, 12, 21, 0, 1'b1, 1'b1, 1 + i % 4, 32'(i));
    end
    measure_window(name, 10, 1000, ops, elements);
    rate = real'(32 * ops) / 1000.0;
    $display("FIGURE %s_groups_per_cycle %0.3f", name, rate);
    if (rate < 3.2 - 32.0 / 1000.0)
      fail($sformatf("%s rate %0.3f groups a cycle, below the specified 3.2", name, rate));
    wait_idle();
  endtask

  task automatic test_chain();
    logic [127:0] value;
    longint unsigned ops;
    longint unsigned elements;
    int unsigned window;
    real rate;

    load_style = DATA_FLOAT;
    ld_in_order = 1'b1;
    write_ctrl(1'b0, 1'b0);
    load_registers(0, VREGS);
    wait_idle();

    // Dense chains, each op reading the one before
    for (int i = 0; i < 24; i++)
      push_op(OP_FMA, 2 + (i + 1) % 8, 2 + i % 8, 1, 1'b0, 1'b0, 0, float_near_one(rng));
    for (int i = 0; i < 16; i++)
      push_op(i % 2 ? OP_FMAS : OP_ADD, 12 + (i + 1) % 4, 12 + i % 4, 17, i % 2 == 0, 1'b0, 0,
              i % 2 ? float_near_one(rng) : rng.word());
    wait_idle();

    // Chained sparse rate: every group holds one or two active elements
    for (int w = 0; w < LANES; w++)
      value[32*w +: 32] = sparse_word(rng);
    set_mask(1, value);
    wait_idle();
    window = 2000;
    for (int i = 0; i < 280; i++)
      push_op(OP_ADD, 10 + (i + 1) % 4, 10 + i % 4, 0, 1'b1, 1'b1, 1, 32'(i));
    measure_window("chained", 10, window, ops, elements);
    rate = real'(32 * ops) / real'(window);
    $display("chained rate: groups (32 an operation) completed in the window over its cycles, specified 3.2");
    $display("FIGURE chained_groups_per_cycle %0.3f", rate);
    if (rate < 3.2 - 32.0 / real'(window))
      fail($sformatf("chained sparse rate %0.3f groups a cycle, below the specified 3.2", rate));
    wait_idle();

    // The same rate through the second source, kept out of the first source's bank, and through
    // the destination alone
    for (int m = 2; m <= 4; m++) begin
      for (int w = 0; w < LANES; w++)
        value[32*w +: 32] = sparse_word(rng);
      set_mask(m, value);
    end
    wait_idle();
    chained_window("chained_vs2", 0);
    chained_window("chained_vd", 1);

    // Compare, then a masked op that uses its result
    load_style = DATA_MIXED;
    load_registers(0, 8);
    wait_idle();
    for (int i = 0; i < 140; i++) begin
      push_op(OP_CMPLT, 1 + i % 2, 2 * (i % 4), 0, 1'b1, 1'b0, 0, 32'h0);
      push_op(OP_ADD, 20 + i % 4, 1 + 2 * (i % 4), 0, 1'b1, 1'b1, 1 + i % 2, 32'(i));
    end
    measure_window("compare_use", 10, window, ops, elements);
    $display("compare-use rate: active elements of both operations completed in the window over its cycles");
    $display("FIGURE compare_use_elements_per_cycle %0.3f", real'(elements) / real'(window));
    wait_idle();

    // Sparse compares under m3, each followed by an op under its result
    for (int i = 0; i < 80; i++) begin
      push_op(OP_CMPLT, 5 + i % 2, 2 * (i % 4), 0, 1'b1, 1'b1, 3, 32'h0);
      push_op(OP_ADD, 20 + i % 4, 1 + 2 * (i % 4), 0, 1'b1, 1'b1, 5 + i % 2, 32'(i));
    end
    measure_window("sparse_compare_use", 10, 1000, ops, elements);
    rate = real'(32 * ops) / 1000.0;
    $display("FIGURE sparse_compare_use_groups_per_cycle %0.3f", rate);
    if (rate < 64.0 / 22.0 - 32.0 / 1000.0)
      fail($sformatf("sparse compare-use rate %0.3f groups a cycle, below the specified 2.91", rate));
    wait_idle();

    final_checks();
  endtask

  function automatic void push_true_compare(int unsigned form, int unsigned md, int unsigned source,
                                           int unsigned mreg);
    case (form)
      0: push_op(OP_CMPLTU, md, source, 0, 1'b1, 1'b1, mreg, 32'hFFFFFFFF);
      1: push_op(OP_CMPLT, md, source, 0, 1'b1, 1'b1, mreg, 32'h7FFFFFFF);
      default: push_op(OP_CMPEQ, md, source, source, 1'b0, 1'b1, mreg, 32'h0);
    endcase
  endfunction

  task automatic test_masks();
    logic [127:0] value;
    logic [127:0] other;

    load_style = DATA_MIXED;
    ld_in_order = 1'b0;
    ld_delay_max = 10;
    write_ctrl(1'b0, 1'b0);
    load_registers(0, VREGS);
    set_mask(7, '1);
    wait_idle();

    // Whole groups empty, then consumers of every group
    set_mask(1, {4{32'h00000003}});
    push_op(OP_ADD, 4, 1, 2, 1'b0, 1'b1, 1, 32'h0);
    push_op(OP_ADD, 5, 4, 3, 1'b0, 1'b0, 0, 32'h0);
    push_op(OP_LOAD, 6, 0, 0, 1'b0, 1'b1, 1, 32'h0);
    push_op(OP_XOR, 7, 6, 5, 1'b0, 1'b0, 0, 32'h0);
    push_op(OP_CMPLT, 2, 1, 2, 1'b0, 1'b1, 1, 32'h0);
    push_op(OP_ADD, 8, 8, 0, 1'b1, 1'b1, 2, 32'h11);
    push_op(OP_STORE, 0, 8, 0, 1'b0, 1'b1, 2, 32'h0);
    set_mask(3, '0);
    push_op(OP_FMA, 9, 1, 2, 1'b0, 1'b1, 3, 32'h3F800000);
    push_op(OP_FMA, 10, 9, 9, 1'b0, 1'b0, 0, 32'h3F800000);
    push_op(OP_STORE, 0, 9, 0, 1'b0, 1'b1, 3, 32'h0);
    for (int w = 0; w < LANES; w++)
      value[32*w +: 32] = gappy_word(rng);
    set_mask(4, value);
    for (int i = 0; i < 24; i++) begin
      push_op(i % 3 == 0 ? OP_FMA : OP_ADD, 11 + i % 4, 15 + i % 3, 18 + i % 3, 1'b0, 1'b1, 4, float_near_one(rng));
      push_op(OP_OR, 19 + i % 2, 11 + i % 4, 0, 1'b1, 1'b0, 0, 32'(i));
    end
    wait_idle(20000);

    // Merge: A under m, B under not m, then a reader; sparse and dense
    for (int variant = 0; variant < 4; variant++) begin
      for (int w = 0; w < LANES; w++)
        value[32*w +: 32] = variant % 2 == 0 ? sparse_word(rng) : dense_word(rng);
      set_mask(2, value);
      push_op(OP_MANDN, 3, 7, 2, 1'b0, 1'b0, 0, 32'h0);
      if (variant < 2) begin
        push_op(OP_ADD, 4, 1, 2, 1'b0, 1'b1, 2, 32'h0);
        push_op(OP_XOR, 4, 3, 0, 1'b1, 1'b1, 3, rng.word());
      end else begin
        push_op(OP_FMA, 4, 1, 2, 1'b0, 1'b1, 3, float_near_one(rng));
        push_op(OP_SUB, 4, 5, 0, 1'b1, 1'b1, 2, 32'h7);
      end
      push_op(OP_ADD, 6, 4, 0, 1'b0, 1'b0, 0, 32'h0);
      push_op(OP_STORE, 0, 6, 0, 1'b0, 1'b0, 0, 32'h0);
      push_op(OP_STORE, 0, 4, 0, 1'b0, 1'b0, 0, 32'h0);
    end
    wait_idle();

    // Two compares to one mask register, all sparse, then a masked op; each compare is true on
    // nearly every active element, so the result shows which mask the second one ran under
    for (int round = 0; round < 6; round++) begin
      for (int w = 0; w < LANES; w++) begin
        value[32*w +: 32] = sparse_word(rng);
        other[32*w +: 32] = sparse_word(rng);
      end
      set_mask(2, value);
      set_mask(5, other);
      if (round >= 3)
        push_op(OP_FMA, 20, 1, 2, 1'b0, 1'b1, 7, float_near_one(rng));
      push_true_compare(round % 3, 4, 1, 2);
      push_true_compare((round + 1) % 3, 4, 2, 5);
      push_op(OP_ADD, 11, 12, 0, 1'b1, 1'b1, 4, 32'h9);
      push_op(OP_STORE, 0, 11, 0, 1'b0, 1'b0, 0, 32'h0);
      push_op(OP_STORE, 0, 0, 0, 1'b0, 1'b1, 4, 32'h0);
    end
    wait_idle();

    // Every mask operation, aliases and ignored fields included
    for (int round = 0; round < 40; round++) begin
      logic [5:0] code;
      logic [95:0] op;

      case (round % 5)
        0: code = OP_MSETW;
        1: code = OP_MAND;
        2: code = OP_MOR;
        3: code = OP_MXOR;
        default: code = OP_MANDN;
      endcase
      op = build_op(code, 5'(rng.below(32)), 5'(rng.below(32)), 5'(rng.below(32)), rng.chance(50), rng.chance(50),
                    3'(rng.below(8)), mixed_word(rng), next_id);
      next_id++;
      op_fifo.push_back(op);
      push_op(OP_ADD, 24 + round % 4, 25 + round % 5, 0, 1'b1, 1'b1, op[8:6], 32'h1);
      if (round % 4 == 0)
        push_op(OP_STORE, 0, 0, 0, 1'b0, 1'b1, op[8:6], 32'h0);
    end
    wait_idle();

    // A mask operation on a compare that is still running, then its user
    for (int round = 0; round < 8; round++) begin
      push_op(OP_CMPEQ, 1, 3 + round % 4, 0, 1'b1, round % 2 == 1, 7, 32'(rng.range(-8, 8)));
      push_op(OP_CMPLT, 6, 1 + round % 4, 2, 1'b0, 1'b0, 0, 32'h0);
      push_op(OP_MOR, 2, 1, 6, 1'b0, 1'b0, 0, 32'h0);
      push_op(OP_XOR, 13, 14, 0, 1'b1, 1'b1, 2, rng.word());
      push_op(OP_STORE, 0, 13, 0, 1'b0, 1'b1, 2, 32'h0);
    end
    wait_idle();

    final_checks();
  endtask

  // Addends and factors whose exponent has a single bit set, against terms of the same size.
  // Every element runs the case, so it passes through every lane and both slots.
  task automatic single_bit_exponents();
    for (int b = 0; b < 8; b++) begin
      logic [7:0] exponent;
      logic [31:0] bits;

      exponent = 8'(1) << b;
      bits = rng.word();
      push_with_exponent(28, 1, exponent);
      push_with_exponent(27, 2, exponent);
      push_op(OP_FMA, 30, 28, 26, 1'b0, 1'b0, 0, {bits[31], exponent, bits[22:0]});
      push_op(OP_FMA, 31, 26, 28, 1'b0, 1'b0, 0, {!bits[31], exponent, bits[22:0]});
      push_op(OP_FMAS, 25, 28, 27, 1'b0, 1'b0, 0, 32'h3F800000);
      push_op(OP_STORE, 0, 30, 0, 1'b0, 1'b0, 0, 32'h0);
      push_op(OP_STORE, 0, 31, 0, 1'b0, 1'b0, 0, 32'h0);
      push_op(OP_STORE, 0, 25, 0, 1'b0, 1'b0, 0, 32'h0);
    end
    wait_idle();
  endtask

  // Exact results with a full fraction and with cancellation, so that NX must stay clear in the
  // completion word. Sources are FP32 values near one, and v26 holds 1.0. The cancelling cases take
  // positive sources in [1, 2) and [2, 4), where the difference is exact.
  task automatic exact_results();
    push_broadcast(25, 32'h0);
    push_op(OP_AND, 28, 1, 0, 1'b1, 1'b0, 0, 32'h007FFFFF);
    push_op(OP_OR, 28, 28, 0, 1'b1, 1'b0, 0, 32'h3F800000);
    push_op(OP_AND, 27, 2, 0, 1'b1, 1'b0, 0, 32'h007FFFFF);
    push_op(OP_OR, 27, 27, 0, 1'b1, 1'b0, 0, 32'h40000000);
    push_op(OP_FMA, 30, 3, 26, 1'b0, 1'b0, 0, 32'h00000000);
    push_op(OP_STORE, 0, 30, 0, 1'b0, 1'b0, 0, 32'h0);
    push_op(OP_FMAS, 30, 4, 25, 1'b0, 1'b0, 0, 32'h40000000);
    push_op(OP_STORE, 0, 30, 0, 1'b0, 1'b0, 0, 32'h0);
    push_op(OP_FMA, 30, 28, 26, 1'b0, 1'b0, 0, 32'hBF800000);
    push_op(OP_STORE, 0, 30, 0, 1'b0, 1'b0, 0, 32'h0);
    push_op(OP_FMA, 30, 27, 26, 1'b0, 1'b0, 0, 32'hC0000000);
    push_op(OP_STORE, 0, 30, 0, 1'b0, 1'b0, 0, 32'h0);
    push_op(OP_FMAS, 30, 28, 26, 1'b0, 1'b0, 0, 32'hBF000000);
    push_op(OP_STORE, 0, 30, 0, 1'b0, 1'b0, 0, 32'h0);

    // An addend above a power of two, with the gap swept so that the normalize shift takes every
    // value up to 20. Against an odd addend the sum is exact, and against an even one the extra
    // 2^-24 makes a tie, which must round down to the even neighbour.
    push_broadcast(24, 32'h3FAAAAAB);
    push_broadcast(23, 32'h3FAAAAAA);
    for (int m = -2; m >= -22; m--) begin
      push_op(OP_FMAS, 30, 26, 24, 1'b0, 1'b0, 0, {1'b0, 8'(127 + m), 23'h0});
      push_op(OP_STORE, 0, 30, 0, 1'b0, 1'b0, 0, 32'h0);
      push_op(OP_FMAS, 30, 26, 23, 1'b0, 1'b0, 0, {1'b0, 8'(127 + m), 23'(1) << (-1 - m)});
      push_op(OP_STORE, 0, 30, 0, 1'b0, 1'b0, 0, 32'h0);
    end
    wait_idle();
  endtask

  // One element at a time, in every lane and every position of a group, gives a product at the
  // flush-to-zero boundary while the others stay exact, so the completion flags belong to it alone.
  // The two fractions multiply to just below 2, which rounds up into the next binade: at 2^-127 the
  // result flushes with UF and NX, at 2^-126 it stays normal with NX only.
  task automatic flush_boundary();
    logic [31:0] factor;
    logic [31:0] special;
    logic [31:0] result;
    logic [3:0] flags;
    logic [127:0] one_hot;
    int unsigned element;

    factor = {1'b0, 8'd63, 23'h3510AC};
    push_broadcast(29, factor);
    for (int k = 0; k < 2 * LANES * ELEMENTS; k++) begin
      int unsigned lane;
      int unsigned position;
      bit normal;

      lane = k % LANES;
      position = (k / LANES) % ELEMENTS;
      normal = k >= LANES * ELEMENTS;
      element = 32 * lane + 4 * ((lane + 2 * position + k / 16) % GROUPS) + position;
      special = {k[0] ^ k[2], normal ? 8'd64 : 8'd63, 23'h34F93B};
      result = vlc_model::fp32_fma(special, factor, 32'h0, flags);
      if (flags != (normal ? 4'b0001 : 4'b0011))
        fail($sformatf("boundary case %08h * %08h gives %08h with flags %b, not the intended case", special,
                       factor, result, flags));

      one_hot = '0;
      one_hot[element] = 1'b1;
      set_mask(6, one_hot);
      push_op(OP_OR, 27, 26, 0, 1'b1, 1'b0, 0, 32'h0);
      push_op(OP_XOR, 27, 27, 0, 1'b1, 1'b1, 6, special ^ 32'h3F800000);
      push_op(OP_FMA, 30, 27, 29, 1'b0, 1'b0, 0, 32'h0);
      push_op(OP_STORE, 0, 30, 0, 1'b0, 1'b0, 0, 32'h0);
    end
    wait_idle();
  endtask

  // Signed and unsigned compares on integers either side of zero and of the sign boundary, read
  // back through masked stores
  task automatic compares_every_lane();
    logic [31:0] bounds [5];

    bounds = '{32'h00000000, 32'h7FFFFFFF, 32'h80000000, 32'hFFFFFFFF, 32'h80000007};
    for (int c = 0; c < 3; c++) begin
      logic [5:0] code;

      code = c == 0 ? OP_CMPLTU : c == 1 ? OP_CMPLT : OP_CMPEQ;
      foreach (bounds[i]) begin
        push_op(code, 4, 8 + i % 4, 0, 1'b1, 1'b0, 0, bounds[i]);
        push_op(OP_STORE, 0, 9, 0, 1'b0, 1'b1, 4, 32'h0);
      end
      push_op(code, 5, 8, 10, 1'b0, 1'b0, 0, 32'h0);
      push_op(code, 4, 11, 9, 1'b0, 1'b1, 5, 32'h0);
      push_op(OP_STORE, 0, 8, 0, 1'b0, 1'b1, 5, 32'h0);
      push_op(OP_STORE, 0, 11, 0, 1'b0, 1'b1, 4, 32'h0);
    end
    wait_idle();
  endtask

  task automatic test_corners();
    // Every register is loaded, since the model does not know that x ^ x is zero for an undefined x
    load_style = DATA_FLOAT;
    ld_in_order = 1'b1;
    write_ctrl(1'b0, 1'b0);
    load_registers(0, 8);
    load_style = DATA_INT;
    load_registers(8, 4);
    load_style = DATA_FLOAT;
    load_registers(12, VREGS - 12);
    push_broadcast(26, 32'h3F800000);
    wait_idle();

    single_bit_exponents();
    exact_results();
    flush_boundary();
    compares_every_lane();
    final_checks();
  endtask

  // Main

  initial begin : watchdog
    int unsigned limit_us = 100;

    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1us);
    fail($sformatf("watchdog: the run did not end within %0d us", limit_us));
    finish_bench();
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    bus_rng = new(seed + 1000);
    model = new();
    $display("run %s seed %0d, clk period %0d ps", test_name, seed, period_ps);

    initial_reset();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "loads": test_loads();
      "stores": test_stores();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "chain": test_chain();
      "masks": test_masks();
      "corners": test_corners();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("checked %0d completion words and %0d store groups with %0d known elements", checked_words,
             checked_groups, checked_elements);
    $display("peak operations in flight %0d, peak load groups outstanding %0d, core resets %0d", peak_in_flight,
             peak_credits_used, core_resets);
    finish_bench();
  end

endmodule
