// Core half of the register block: control image, status snapshot and performance counters.
// The image and read requests come from pclk through two-flop synchronizers and
// are acknowledged four-phase. A read copies the selected register into a
// holding register without reset, which pclk samples once it sees the acknowledge.
module vlc_apb_core (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        apb_rst_n,
  input  logic        scan_en,

  input  logic        image_req,
  input  logic [1:0]  image_data,
  output logic        image_ack,

  input  logic        read_req,
  input  logic [1:0]  read_select,
  output logic        read_ack,
  output logic [31:0] read_data,

  output logic        ctrl_sat,
  output logic        ctrl_count_en,
  output logic        image_valid,

  input  logic        status_idle,
  input  logic        status_load_overrun,
  input  logic        count_op,
  input  logic [7:0]  count_elements,
  input  logic        busy
);

  localparam logic [1:0] SELECT_PERF_OPS = 2'd0;
  localparam logic [1:0] SELECT_PERF_ELEMS = 2'd1;
  localparam logic [1:0] SELECT_PERF_BUSY = 2'd2;

  logic apb_out_of_reset;
  logic image_req_sync;
  logic read_req_sync;
  logic apb_in_reset;

  logic       idle_q;
  logic       load_overrun_q;
  logic       count_op_q;
  logic [7:0] count_elements_q;
  logic       busy_q;

  logic        counter_clk;
  logic [31:0] perf_ops;
  logic [31:0] perf_elems;
  logic [31:0] perf_busy;
  logic [31:0] snapshot;

  // Synchronizers
  vlc_sync2 u_apb_reset_sync (
    .clk (clk),
    .d   (apb_rst_n),
    .q   (apb_out_of_reset)
  );

  vlc_sync2 u_image_req_sync (
    .clk (clk),
    .d   (image_req),
    .q   (image_req_sync)
  );

  vlc_sync2 u_read_req_sync (
    .clk (clk),
    .d   (read_req),
    .q   (read_req_sync)
  );

  assign apb_in_reset = !apb_out_of_reset;

  // Control image. While the APB side is in reset we hold the default image
  // and call it valid, so that operations run with what APB reads back.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      image_ack <= 1'b0;
      ctrl_sat <= 1'b0;
      ctrl_count_en <= 1'b0;
      image_valid <= 1'b0;
    end else begin
      image_ack <= image_req_sync;
      if (apb_in_reset) begin
        ctrl_sat <= 1'b0;
        ctrl_count_en <= 1'b0;
        image_valid <= 1'b1;
      end else if (image_req_sync && !image_ack) begin
        ctrl_sat <= image_data[0];
        ctrl_count_en <= image_data[1];
        image_valid <= 1'b1;
      end
    end
  end

  // Status and event inputs
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idle_q <= 1'b0;
      load_overrun_q <= 1'b0;
      count_op_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      idle_q <= status_idle;
      load_overrun_q <= status_load_overrun;
      count_op_q <= count_op && ctrl_count_en;
      busy_q <= busy && ctrl_count_en;
    end
  end

  always_ff @(posedge clk) begin
    count_elements_q <= count_elements;
  end

  // Performance counters, clock-gated while counting is off
  vlc_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (ctrl_count_en || count_op_q || busy_q || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!core_rst_n) begin
      perf_ops <= 32'd0;
      perf_elems <= 32'd0;
      perf_busy <= 32'd0;
    end else begin
      if (count_op_q) begin
        perf_ops <= perf_ops + 32'd1;
        perf_elems <= perf_elems + {24'd0, count_elements_q};
      end
      if (busy_q) begin
        perf_busy <= perf_busy + 32'd1;
      end
    end
  end

  // Read snapshot
  always_comb begin
    case (read_select)
      SELECT_PERF_OPS: snapshot = perf_ops;
      SELECT_PERF_ELEMS: snapshot = perf_elems;
      SELECT_PERF_BUSY: snapshot = perf_busy;
      default: snapshot = {30'd0, load_overrun_q, idle_q};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_ack <= 1'b0;
    end else begin
      read_ack <= read_req_sync;
    end
  end

  // The holding register has no reset: a core reset must not change it
  // while pclk may be sampling it.
  always_ff @(posedge clk) begin
    if (core_rst_n && read_req_sync && !read_ack) begin
      read_data <= snapshot;
    end
  end

endmodule
