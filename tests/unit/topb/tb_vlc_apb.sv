// Smoke test of the reset controller and the APB register block
module tb_vlc_apb;

  localparam int CLK_HALF = 556;
  localparam int PCLK_PERIOD = 10000;
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_SYNC = 12'h00C;
  localparam logic [11:0] A_PERF_OPS = 12'h010;
  localparam logic [11:0] A_PERF_ELEMS = 12'h014;
  localparam logic [11:0] A_PERF_BUSY = 12'h018;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic core_rst_n;
  logic [3:0] lane_rst_n;
  logic apb_rst_n;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic       ctrl_sat;
  logic       ctrl_count_en;
  logic       image_valid;
  logic       status_idle = 1'b1;
  logic       status_load_overrun = 1'b0;
  logic       count_op = 1'b0;
  logic [7:0] count_elements = '0;
  logic       busy = 1'b0;

  int errors = 0;
  int max_core_waits = 0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(3217);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  vlc_reset_ctrl u_reset (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .scan_mode  (1'b0),
    .core_rst_n (core_rst_n),
    .lane_rst_n (lane_rst_n),
    .apb_rst_n  (apb_rst_n)
  );

  vlc_apb u_apb (
    .pclk                (pclk),
    .apb_rst_n           (apb_rst_n),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (1'b0),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .ctrl_sat            (ctrl_sat),
    .ctrl_count_en       (ctrl_count_en),
    .image_valid         (image_valid),
    .status_idle         (status_idle),
    .status_load_overrun (status_load_overrun),
    .count_op            (count_op),
    .count_elements      (count_elements),
    .busy                (busy)
  );

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // APB3 master: drives at the falling edge, the slave samples at the rising edge
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error, output int waits);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_pready) begin
      @(negedge pclk);
      waits++;
      if (waits > 200) begin
        fail($sformatf("access to 0x%03x never completed", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic expected_error);
    logic [31:0] data;
    logic error;
    int waits;
    apb(1'b0, address, 32'd0, data, error, waits);
    if (error !== expected_error || data !== expected) begin
      fail($sformatf("read 0x%03x gave 0x%08x err %0b, expected 0x%08x err %0b", address, data, error, expected, expected_error));
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] value, input logic expected_error);
    logic [31:0] data;
    logic error;
    int waits;
    apb(1'b1, address, value, data, error, waits);
    if (error !== expected_error) begin
      fail($sformatf("write 0x%03x gave err %0b", address, error));
    end
  endtask

  task automatic core_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waits;
    apb(1'b0, address, 32'd0, data, error, waits);
    if (!error && waits > max_core_waits) begin
      max_core_waits = waits;
    end
    if (!error && waits > 8) begin
      fail($sformatf("core-side read waited %0d cycles", waits));
    end
  endtask

  task automatic wait_image_idle();
    logic [31:0] data;
    logic error;
    int waits;
    int tries = 0;
    do begin
      apb(1'b0, A_SYNC, 32'd0, data, error, waits);
      tries++;
    end while (data[1] && tries < 50);
    if (data[1]) begin
      fail("SYNC.image_busy never cleared");
    end
  endtask

  task automatic core_reset(input int length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int length);
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic check_image(input logic [1:0] expected, input string where);
    if (!image_valid || ctrl_sat !== expected[0] || ctrl_count_en !== expected[1]) begin
      fail($sformatf("%s: image_valid %0b sat %0b count_en %0b, expected %02b", where, image_valid, ctrl_sat, ctrl_count_en, expected));
    end
  endtask

  // The image must match CTRL whenever it is first seen valid after a core reset
  logic [1:0] programmed = 2'b00;
  logic       image_valid_q = 1'b0;
  logic       apb_side_reset_seen = 1'b0;

  always @(posedge clk) begin
    image_valid_q <= image_valid;
    if (!presetn) begin
      apb_side_reset_seen <= 1'b1;
    end
    if (image_valid && !image_valid_q && !apb_side_reset_seen && {ctrl_count_en, ctrl_sat} !== programmed) begin
      fail($sformatf("image valid with %02b, programmed %02b", {ctrl_count_en, ctrl_sat}, programmed));
    end
  end

  // Port rules
  always @(posedge pclk) begin
    if (apb_pready && !(apb_psel && apb_penable)) begin
      fail("pready without an access phase");
    end
    if (!apb_rst_n && apb_pready) begin
      fail("pready in APB reset");
    end
  end

  always @(posedge clk) begin
    if (core_rst_n && lane_rst_n !== 4'hF && $past(core_rst_n, 2)) begin
      fail("lane reset copy stuck");
    end
  end

  logic [31:0] data;
  logic error;
  int waits;
  int abandoned;
  int completed;

  initial begin
    // Both resets
    #(50000);
    presetn = 1'b1;
    #(7000);
    rst_n = 1'b1;
    wait (image_valid);
    check_image(2'b00, "after power-up");

    // Registers and errors
    read_expect(A_ID, 32'h564C_4301, 1'b0);
    apb(1'b0, A_ID, 32'd0, data, error, waits);
    if (waits != 0) fail("APB-side read had wait states");
    read_expect(A_CTRL, 32'd0, 1'b0);
    read_expect(A_SYNC, 32'd0, 1'b0);
    status_idle = 1'b1;
    status_load_overrun = 1'b1;
    wait_clk(4);
    read_expect(A_STATUS, 32'd3, 1'b0);
    status_load_overrun = 1'b0;
    read_expect(12'h01C, 32'd0, 1'b1);
    read_expect(12'h002, 32'd0, 1'b1);
    read_expect(12'hFFC, 32'd0, 1'b1);
    write_expect(12'h100, 32'hFFFF_FFFF, 1'b1);
    write_expect(A_ID, 32'h1234_5678, 1'b0);
    write_expect(A_STATUS, 32'hFFFF_FFFF, 1'b0);
    write_expect(A_PERF_OPS, 32'hFFFF_FFFF, 1'b0);
    read_expect(A_ID, 32'h564C_4301, 1'b0);
    read_expect(A_PERF_OPS, 32'd0, 1'b0);

    // CTRL image, last value wins
    programmed = 2'b01;
    write_expect(A_CTRL, 32'd1, 1'b0);
    apb(1'b0, A_SYNC, 32'd0, data, error, waits);
    if (!data[1]) fail("image_busy not set after a CTRL write");
    wait_image_idle();
    check_image(2'b01, "after CTRL write");
    write_expect(A_CTRL, 32'd3, 1'b0);
    write_expect(A_CTRL, 32'd2, 1'b0);
    programmed = 2'b10;
    wait_image_idle();
    check_image(2'b10, "after back-to-back writes");
    read_expect(A_CTRL, 32'd2, 1'b0);

    // Performance counters
    @(negedge clk);
    for (int i = 0; i < 10; i++) begin
      count_op = 1'b1;
      count_elements = 8'(i * 13);
      busy = 1'b1;
      @(negedge clk);
      count_op = 1'b0;
      @(negedge clk);
    end
    busy = 1'b0;
    wait_clk(4);
    read_expect(A_PERF_OPS, 32'd10, 1'b0);
    read_expect(A_PERF_ELEMS, 32'd585, 1'b0);
    read_expect(A_PERF_BUSY, 32'd20, 1'b0);
    write_expect(A_CTRL, 32'd0, 1'b0);
    programmed = 2'b00;
    wait_image_idle();
    @(negedge clk);
    count_op = 1'b1;
    busy = 1'b1;
    wait_clk(5);
    @(negedge clk);
    count_op = 1'b0;
    busy = 1'b0;
    wait_clk(4);
    read_expect(A_PERF_OPS, 32'd10, 1'b0);
    read_expect(A_PERF_BUSY, 32'd20, 1'b0);

    // Core reset alone: an access during it ends with PSLVERR, CTRL is kept and sent again
    programmed = 2'b01;
    write_expect(A_CTRL, 32'd1, 1'b0);
    wait_image_idle();
    fork
      core_reset(8 * PCLK_PERIOD);
    join_none
    #(3 * PCLK_PERIOD + 2000);
    read_expect(A_SYNC, 32'd3, 1'b0);
    read_expect(A_STATUS, 32'd0, 1'b1);
    read_expect(A_PERF_OPS, 32'd0, 1'b1);
    read_expect(A_CTRL, 32'd1, 1'b0);
    wait (rst_n);
    wait (image_valid);
    check_image(2'b01, "after core reset");
    read_expect(A_PERF_OPS, 32'd0, 1'b0);
    wait_image_idle();

    // Core reset at every point of a core-side read and of an image transfer
    abandoned = 0;
    completed = 0;
    for (int offset = 0; offset < 60; offset++) begin
      fork
        begin
          core_read(A_STATUS, data, error);
          if (error) abandoned++;
          else completed++;
        end
        begin
          #(PCLK_PERIOD + offset * 331);
          core_reset(8 * PCLK_PERIOD);
        end
      join
      wait (rst_n);
      wait (image_valid);
      check_image(2'b01, "after core reset during a read");
      programmed = 2'(offset % 4);
      fork
        write_expect(A_CTRL, 32'(offset % 4), 1'b0);
        begin
          #(PCLK_PERIOD + offset * 331);
          core_reset(8 * PCLK_PERIOD + offset * 97);
        end
      join
      wait (rst_n);
      wait_image_idle();
      wait (image_valid);
      check_image(2'(offset % 4), "after core reset during an image transfer");
      // Access in the first cycle after the reset
      fork
        core_reset(8 * PCLK_PERIOD);
      join
      core_read(A_STATUS, data, error);
      wait_image_idle();
      check_image(2'(offset % 4), "after an access at the end of a core reset");
      programmed = 2'b01;
      write_expect(A_CTRL, 32'd1, 1'b0);
      wait_image_idle();
    end
    $display("core reset during a read: %0d ended with PSLVERR, %0d completed", abandoned, completed);

    // APB reset alone: the core side takes the default image at once and keeps it
    for (int offset = 0; offset < 40; offset++) begin
      programmed = 2'b11;
      write_expect(A_CTRL, 32'd3, 1'b0);
      wait_image_idle();
      fork
        begin
          apb(1'b0, A_PERF_BUSY, 32'd0, data, error, waits);
        end
        begin
          #(PCLK_PERIOD / 2 + offset * 523);
          apb_reset(4 * PCLK_PERIOD);
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
      join_any
      wait (presetn);
      disable fork;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      wait_clk(1);
      if (ctrl_sat !== 1'b0 || ctrl_count_en !== 1'b0 || !image_valid) begin
        fail("default image not taken during the APB reset");
      end
      // Access in the first cycle after presetn rises
      read_expect(A_CTRL, 32'd0, 1'b0);
      read_expect(A_PERF_OPS, 32'd0, 1'b0);
      wait_image_idle();
      check_image(2'b00, "after APB reset");
    end
    apb_side_reset_seen = 1'b0;

    // Both resets, released in either order
    programmed = 2'b11;
    write_expect(A_CTRL, 32'd3, 1'b0);
    wait_image_idle();
    fork
      core_reset(12 * PCLK_PERIOD);
      apb_reset(6 * PCLK_PERIOD);
    join
    programmed = 2'b00;
    wait (image_valid);
    wait_image_idle();
    check_image(2'b00, "both resets, APB released first");
    apb_side_reset_seen = 1'b0;
    programmed = 2'b01;
    write_expect(A_CTRL, 32'd1, 1'b0);
    wait_image_idle();
    fork
      core_reset(6 * PCLK_PERIOD);
      apb_reset(12 * PCLK_PERIOD);
    join
    wait (image_valid);
    read_expect(A_CTRL, 32'd0, 1'b0);
    wait_image_idle();
    check_image(2'b00, "both resets, core released first");

    $display("longest core-side read wait: %0d pclk cycles", max_core_waits);
    if (errors == 0) begin
      $display("PASS tb_vlc_apb");
    end else begin
      $display("FAIL tb_vlc_apb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL tb_vlc_apb: timeout");
    $finish;
  end

endmodule
