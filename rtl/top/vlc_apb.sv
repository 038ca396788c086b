// APB3 register block: pclk slave and clk-side registers joined by request and acknowledge
module vlc_apb (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        ctrl_sat,
  output logic        ctrl_count_en,
  output logic        image_valid,

  input  logic        status_idle,
  input  logic        status_load_overrun,
  input  logic        count_op,
  input  logic [7:0]  count_elements,
  input  logic        busy
);

  logic        image_req;
  logic [1:0]  image_data;
  logic        image_ack;
  logic        read_req;
  logic [1:0]  read_select;
  logic        read_ack;
  logic [31:0] read_data;

  vlc_apb_slave u_slave (
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .core_rst_n  (core_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .image_req   (image_req),
    .image_data  (image_data),
    .image_ack   (image_ack),
    .read_req    (read_req),
    .read_select (read_select),
    .read_ack    (read_ack),
    .read_data   (read_data)
  );

  vlc_apb_core u_core (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .apb_rst_n           (apb_rst_n),
    .scan_en             (scan_en),
    .image_req           (image_req),
    .image_data          (image_data),
    .image_ack           (image_ack),
    .read_req            (read_req),
    .read_select         (read_select),
    .read_ack            (read_ack),
    .read_data           (read_data),
    .ctrl_sat            (ctrl_sat),
    .ctrl_count_en       (ctrl_count_en),
    .image_valid         (image_valid),
    .status_idle         (status_idle),
    .status_load_overrun (status_load_overrun),
    .count_op            (count_op),
    .count_elements      (count_elements),
    .busy                (busy)
  );

endmodule
