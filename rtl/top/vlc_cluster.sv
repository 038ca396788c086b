// Trenton-VLC cluster: four lanes under the sequencer, mask, load, store, completion and APB units
module vlc_cluster
  import vlc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    pclk,
  input  logic                    presetn,

  input  logic                    seq_valid,
  output logic                    seq_ready,
  input  logic [95:0]             seq_op,

  output logic                    cmp_valid,
  output logic [31:0]             cmp_data,

  input  logic                    ld_valid,
  output logic                    ld_ready,
  input  logic [6:0]              ld_tag,
  input  logic [127:0]            ld_data,
  output logic                    ld_credit,

  output logic                    st_valid,
  input  logic                    st_ready,
  output logic [127:0]            st_data,
  output logic [3:0]              st_enable,

  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  input  logic                    scan_en,
  input  logic                    scan_mode,
  // Chains 16 to 19 are stitched after synthesis and bypass the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic apb_rst_n;

  vlc_reset_ctrl u_reset (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .scan_mode  (scan_mode),
    .core_rst_n (core_rst_n),
    .lane_rst_n (lane_rst_n),
    .apb_rst_n  (apb_rst_n)
  );

  // Lane buses
  logic [LANES-1:0] op_valid;
  logic [LANES-1:0] op_ready;
  logic [LANES-1:0][5:0] op_code;
  logic [LANES-1:0][4:0] op_vd;
  logic [LANES-1:0][4:0] op_vs1;
  logic [LANES-1:0][4:0] op_vs2;
  logic [LANES-1:0] op_sel;
  logic [LANES-1:0] op_sat;
  logic [LANES-1:0][2:0] op_mreg;
  logic [LANES-1:0][TAG_BITS-1:0] op_tag;
  logic [LANES-1:0][31:0] op_scalar;

  logic [LANES-1:0] mask_valid;
  logic [LANES-1:0] mask_ready;
  logic [LANES-1:0][3:0] mask_bits;

  logic [LANES-1:0] load_valid;
  logic [LANES-1:0] load_ready;
  logic [127:0] load_data;

  logic [LANES-1:0] store_valid;
  logic [LANES-1:0] store_ready;
  logic [128*LANES-1:0] store_data;
  logic [4*LANES-1:0] store_enable;

  logic [LANES-1:0] flag_valid;
  logic [LANES-1:0][2:0] flag_mreg;
  logic [LANES-1:0][2:0] flag_group;
  logic [LANES-1:0][3:0] flag_bits;

  logic [LANES-1:0] done_valid;
  logic [LANES-1:0][TAG_BITS-1:0] done_tag;
  logic [LANES-1:0][3:0] done_status;
  logic [LANES-1:0][5:0] done_count;

  // The lanes drive done_data with zero in this revision, and the final
  // revision's reduction sum is the only reader.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][31:0] done_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Control and status
  logic ctrl_sat;
  logic image_valid;
  logic status_idle;
  logic load_overrun;
  logic count_op;
  logic [7:0] count_elements;
  logic busy;
  logic queue_empty;
  logic load_empty;
  logic store_empty;

  // The counters inside u_apb read their own copy of count_en
  /* verilator lint_off UNUSEDSIGNAL */
  logic ctrl_count_en;
  /* verilator lint_on UNUSEDSIGNAL */

  assign status_idle = queue_empty && !busy && load_empty && store_empty;

  vlc_apb u_apb (
    .pclk                (pclk),
    .apb_rst_n           (apb_rst_n),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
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
    .status_load_overrun (load_overrun),
    .count_op            (count_op),
    .count_elements      (count_elements),
    .busy                (busy)
  );

  // Sequencer, mask unit and completion
  logic accept;
  logic [TAG_BITS-1:0] accept_number;
  logic number_free;

  logic [LANES-1:0] stream_valid;
  logic [LANES-1:0] stream_lane_op;
  logic [LANES-1:0] stream_compare;
  logic [LANES-1:0] stream_masked;
  logic [LANES-1:0][2:0] stream_mreg;
  logic [LANES-1:0][2:0] stream_md;
  logic [LANES-1:0] stream_advance;

  logic [LANES-1:0] exec_valid;
  logic [LANES-1:0][5:0] exec_code;
  logic [LANES-1:0][2:0] exec_md;
  logic [LANES-1:0][2:0] exec_ma;
  logic [LANES-1:0][2:0] exec_mb;
  logic [LANES-1:0][31:0] exec_scalar;
  logic [LANES-1:0][TAG_BITS-1:0] exec_number;
  logic [LANES-1:0] exec_advance;
  logic [LANES-1:0] top_done_valid;
  logic [LANES-1:0][TAG_BITS-1:0] top_done_number;

  vlc_sequencer u_seq (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .seq_valid      (seq_valid),
    .seq_ready      (seq_ready),
    .seq_op         (seq_op),
    .ctrl_sat       (ctrl_sat),
    .image_valid    (image_valid),
    .accept         (accept),
    .accept_number  (accept_number),
    .number_free    (number_free),
    .queue_empty    (queue_empty),
    .busy           (busy),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_code        (op_code),
    .op_vd          (op_vd),
    .op_vs1         (op_vs1),
    .op_vs2         (op_vs2),
    .op_sel         (op_sel),
    .op_sat         (op_sat),
    .op_mreg        (op_mreg),
    .op_tag         (op_tag),
    .op_scalar      (op_scalar),
    .stream_valid   (stream_valid),
    .stream_lane_op (stream_lane_op),
    .stream_compare (stream_compare),
    .stream_masked  (stream_masked),
    .stream_mreg    (stream_mreg),
    .stream_md      (stream_md),
    .stream_advance (stream_advance),
    .exec_valid     (exec_valid),
    .exec_code      (exec_code),
    .exec_md        (exec_md),
    .exec_ma        (exec_ma),
    .exec_mb        (exec_mb),
    .exec_scalar    (exec_scalar),
    .exec_number    (exec_number),
    .exec_advance   (exec_advance)
  );

  vlc_mask_unit u_mask (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .stream_valid    (stream_valid),
    .stream_lane_op  (stream_lane_op),
    .stream_compare  (stream_compare),
    .stream_masked   (stream_masked),
    .stream_mreg     (stream_mreg),
    .stream_md       (stream_md),
    .stream_advance  (stream_advance),
    .exec_valid      (exec_valid),
    .exec_code       (exec_code),
    .exec_md         (exec_md),
    .exec_ma         (exec_ma),
    .exec_mb         (exec_mb),
    .exec_scalar     (exec_scalar),
    .exec_number     (exec_number),
    .exec_advance    (exec_advance),
    .top_done_valid  (top_done_valid),
    .top_done_number (top_done_number),
    .mask_valid      (mask_valid),
    .mask_ready      (mask_ready),
    .mask_bits       (mask_bits),
    .flag_valid      (flag_valid),
    .flag_mreg       (flag_mreg),
    .flag_group      (flag_group),
    .flag_bits       (flag_bits)
  );

  vlc_completion u_cmp (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .accept          (accept),
    .accept_number   (accept_number),
    .accept_code     (seq_op[F_CODE_LO +: 6]),
    .accept_id       (seq_op[F_ID_LO +: 8]),
    .done_valid      (done_valid),
    .done_tag        (done_tag),
    .done_status     (done_status),
    .done_count      (done_count),
    .top_done_valid  (top_done_valid),
    .top_done_number (top_done_number),
    .cmp_valid       (cmp_valid),
    .cmp_data        (cmp_data),
    .count_op        (count_op),
    .count_elements  (count_elements),
    .number_free     (number_free)
  );

  // Load reorder buffer and store queue
  vlc_load_buffer u_load (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .ld_valid     (ld_valid),
    .ld_ready     (ld_ready),
    .ld_tag       (ld_tag),
    .ld_data      (ld_data),
    .ld_credit    (ld_credit),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_data    (load_data),
    .load_overrun (load_overrun),
    .empty        (load_empty)
  );

  vlc_store_queue u_store (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .store_valid  (store_valid),
    .store_ready  (store_ready),
    .store_data   (store_data),
    .store_enable (store_enable),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st_data      (st_data),
    .st_enable    (st_enable),
    .empty        (store_empty)
  );

  // Lanes
  vlc_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_rst_n[0]),
    .op_valid      (op_valid[0]),
    .op_ready      (op_ready[0]),
    .op_code       (op_code[0]),
    .op_vd         (op_vd[0]),
    .op_vs1        (op_vs1[0]),
    .op_vs2        (op_vs2[0]),
    .op_sel        (op_sel[0]),
    .op_sat        (op_sat[0]),
    .op_mreg       (op_mreg[0]),
    .op_tag        (op_tag[0]),
    .op_scalar     (op_scalar[0]),
    .mask_valid    (mask_valid[0]),
    .mask_ready    (mask_ready[0]),
    .mask_bits     (mask_bits[0]),
    .load_valid    (load_valid[0]),
    .load_ready    (load_ready[0]),
    .load_data     (load_data),
    .store_valid   (store_valid[0]),
    .store_ready   (store_ready[0]),
    .store_data    (store_data[128 * 0 +: 128]),
    .store_enable  (store_enable[4 * 0 +: 4]),
    .flag_valid    (flag_valid[0]),
    .flag_mreg     (flag_mreg[0]),
    .flag_group    (flag_group[0]),
    .flag_bits     (flag_bits[0]),
    .done_valid    (done_valid[0]),
    .done_tag      (done_tag[0]),
    .done_status   (done_status[0]),
    .done_count    (done_count[0]),
    .done_data     (done_data[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4 * 0 +: 4]),
    .scan_out      (scan_out[4 * 0 +: 4])
  );

  vlc_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_rst_n[1]),
    .op_valid      (op_valid[1]),
    .op_ready      (op_ready[1]),
    .op_code       (op_code[1]),
    .op_vd         (op_vd[1]),
    .op_vs1        (op_vs1[1]),
    .op_vs2        (op_vs2[1]),
    .op_sel        (op_sel[1]),
    .op_sat        (op_sat[1]),
    .op_mreg       (op_mreg[1]),
    .op_tag        (op_tag[1]),
    .op_scalar     (op_scalar[1]),
    .mask_valid    (mask_valid[1]),
    .mask_ready    (mask_ready[1]),
    .mask_bits     (mask_bits[1]),
    .load_valid    (load_valid[1]),
    .load_ready    (load_ready[1]),
    .load_data     (load_data),
    .store_valid   (store_valid[1]),
    .store_ready   (store_ready[1]),
    .store_data    (store_data[128 * 1 +: 128]),
    .store_enable  (store_enable[4 * 1 +: 4]),
    .flag_valid    (flag_valid[1]),
    .flag_mreg     (flag_mreg[1]),
    .flag_group    (flag_group[1]),
    .flag_bits     (flag_bits[1]),
    .done_valid    (done_valid[1]),
    .done_tag      (done_tag[1]),
    .done_status   (done_status[1]),
    .done_count    (done_count[1]),
    .done_data     (done_data[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4 * 1 +: 4]),
    .scan_out      (scan_out[4 * 1 +: 4])
  );

  vlc_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_rst_n[2]),
    .op_valid      (op_valid[2]),
    .op_ready      (op_ready[2]),
    .op_code       (op_code[2]),
    .op_vd         (op_vd[2]),
    .op_vs1        (op_vs1[2]),
    .op_vs2        (op_vs2[2]),
    .op_sel        (op_sel[2]),
    .op_sat        (op_sat[2]),
    .op_mreg       (op_mreg[2]),
    .op_tag        (op_tag[2]),
    .op_scalar     (op_scalar[2]),
    .mask_valid    (mask_valid[2]),
    .mask_ready    (mask_ready[2]),
    .mask_bits     (mask_bits[2]),
    .load_valid    (load_valid[2]),
    .load_ready    (load_ready[2]),
    .load_data     (load_data),
    .store_valid   (store_valid[2]),
    .store_ready   (store_ready[2]),
    .store_data    (store_data[128 * 2 +: 128]),
    .store_enable  (store_enable[4 * 2 +: 4]),
    .flag_valid    (flag_valid[2]),
    .flag_mreg     (flag_mreg[2]),
    .flag_group    (flag_group[2]),
    .flag_bits     (flag_bits[2]),
    .done_valid    (done_valid[2]),
    .done_tag      (done_tag[2]),
    .done_status   (done_status[2]),
    .done_count    (done_count[2]),
    .done_data     (done_data[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4 * 2 +: 4]),
    .scan_out      (scan_out[4 * 2 +: 4])
  );

  vlc_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_rst_n[3]),
    .op_valid      (op_valid[3]),
    .op_ready      (op_ready[3]),
    .op_code       (op_code[3]),
    .op_vd         (op_vd[3]),
    .op_vs1        (op_vs1[3]),
    .op_vs2        (op_vs2[3]),
    .op_sel        (op_sel[3]),
    .op_sat        (op_sat[3]),
    .op_mreg       (op_mreg[3]),
    .op_tag        (op_tag[3]),
    .op_scalar     (op_scalar[3]),
    .mask_valid    (mask_valid[3]),
    .mask_ready    (mask_ready[3]),
    .mask_bits     (mask_bits[3]),
    .load_valid    (load_valid[3]),
    .load_ready    (load_ready[3]),
    .load_data     (load_data),
    .store_valid   (store_valid[3]),
    .store_ready   (store_ready[3]),
    .store_data    (store_data[128 * 3 +: 128]),
    .store_enable  (store_enable[4 * 3 +: 4]),
    .flag_valid    (flag_valid[3]),
    .flag_mreg     (flag_mreg[3]),
    .flag_group    (flag_group[3]),
    .flag_bits     (flag_bits[3]),
    .done_valid    (done_valid[3]),
    .done_tag      (done_tag[3]),
    .done_status   (done_status[3]),
    .done_count    (done_count[3]),
    .done_data     (done_data[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4 * 3 +: 4]),
    .scan_out      (scan_out[4 * 3 +: 4])
  );

  assign scan_out[SCAN_CHAINS-1:LANES*LANE_CHAINS] = '0;

endmodule
