// Phase-noise compensator for one carrier. Samples enter on fe_clk through
// the front cluster, which stores, pairs, interpolates and derotates them
// into the FFT cluster; bins leave on clk and control runs on lite_clk, which
// is clk divided by two and aligned to lite_phase.
module labasa_pnc #(
  parameter int FFT_PAR = 4
) (
  input  logic         clk,
  input  logic         fe_clk,
  input  logic         rst_n,
  input  logic         fe_rst_n,
  input  logic         lite_phase,

  input  logic [31:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic [159:0] est_data,
  input  logic [7:0]   est_symbol,
  input  logic         est_long_cp,
  input  logic         est_last,
  input  logic         est_valid,
  output logic         est_ready,

  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic lite_clk;
  logic fe_clk_muxed;
  logic lite_reset;
  logic lite_reset_async;
  logic reset;
  logic reset_async;
  logic fe_reset;
  logic fe_reset_async;

  // Control copies
  logic        enable;
  logic [11:0] scale;
  logic [8:0]  n_cp;
  logic [8:0]  n_cp_long;

  // Front to FFT
  logic                  symbol_ready;
  logic                  symbol_start;
  logic                  load_valid;
  logic [FFT_PAR*32-1:0] load_data;
  logic [7:0]            load_symbol;

  // Events
  logic front_sat_event;
  logic fft_sat_event;
  logic sat_event;
  logic overflow_event;
  logic frame_error_event;
  logic estimate_error_event;
  logic symbol_drop_event;
  logic estimate_drop_event;
  logic symbol_done_event;
  logic engine_busy;

  // Twiddle handshake
  logic        tw_req;
  logic        tw_write;
  logic [7:0]  tw_addr;
  logic [63:0] tw_wdata;
  logic        tw_ack;
  logic        tw_err;
  logic [63:0] tw_rdata;

  logic m_axis_tvalid_fft;

  pnc_clock_reset u_clock_reset (
    .clk              (clk),
    .fe_clk           (fe_clk),
    .rst_n            (rst_n),
    .fe_rst_n         (fe_rst_n),
    .lite_phase       (lite_phase),
    .test_mode        (test_mode),
    .lite_clk         (lite_clk),
    .fe_clk_muxed     (fe_clk_muxed),
    .lite_reset       (lite_reset),
    .lite_reset_async (lite_reset_async),
    .reset            (reset),
    .reset_async      (reset_async),
    .fe_reset         (fe_reset),
    .fe_reset_async   (fe_reset_async)
  );

  pnc_axil_regs u_regs (
    .lite_clk             (lite_clk),
    .lite_reset           (lite_reset),
    .lite_reset_async     (lite_reset_async),
    .clk                  (clk),
    .reset                (reset),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .irq                  (irq),
    .engine_busy          (engine_busy),
    .sat_event            (sat_event),
    .overflow_event       (overflow_event),
    .frame_error_event    (frame_error_event),
    .estimate_error_event (estimate_error_event),
    .symbol_drop_event    (symbol_drop_event),
    .estimate_drop_event  (estimate_drop_event),
    .symbol_done_event    (symbol_done_event),
    .enable               (enable),
    .scale                (scale),
    .n_cp                 (n_cp),
    .n_cp_long            (n_cp_long),
    .tw_req               (tw_req),
    .tw_write             (tw_write),
    .tw_addr              (tw_addr),
    .tw_wdata             (tw_wdata),
    .tw_ack               (tw_ack),
    .tw_err               (tw_err),
    .tw_rdata             (tw_rdata)
  );

  pnc_front #(.FFT_PAR(FFT_PAR)) u_front (
    .clk                  (clk),
    .reset                (reset),
    .reset_async          (reset_async),
    .rst_n                (rst_n),
    .fe_clk               (fe_clk_muxed),
    .fe_reset             (fe_reset),
    .fe_reset_async       (fe_reset_async),
    .scan_en              (scan_en),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .est_data             (est_data),
    .est_symbol           (est_symbol),
    .est_long_cp          (est_long_cp),
    .est_last             (est_last),
    .est_valid            (est_valid),
    .est_ready            (est_ready),
    .n_cp                 (n_cp),
    .n_cp_long            (n_cp_long),
    .symbol_ready         (symbol_ready),
    .symbol_start         (symbol_start),
    .load_valid           (load_valid),
    .load_data            (load_data),
    .load_symbol          (load_symbol),
    .sat_event            (front_sat_event),
    .overflow_event       (overflow_event),
    .frame_error_event    (frame_error_event),
    .estimate_error_event (estimate_error_event),
    .symbol_drop_event    (symbol_drop_event),
    .estimate_drop_event  (estimate_drop_event)
  );

  pnc_fft #(.FFT_PAR(FFT_PAR)) u_fft (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .enable            (enable),
    .scale             (scale),
    .symbol_ready      (symbol_ready),
    .symbol_start      (symbol_start),
    .load_valid        (load_valid),
    .load_data         (load_data),
    .load_symbol       (load_symbol),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid_fft),
    .m_axis_tready     (m_axis_tready),
    .sat_event         (fft_sat_event),
    .symbol_done_event (symbol_done_event),
    .engine_busy       (engine_busy),
    .tw_req            (tw_req),
    .tw_write          (tw_write),
    .tw_addr           (tw_addr),
    .tw_wdata          (tw_wdata),
    .tw_ack            (tw_ack),
    .tw_err            (tw_err),
    .tw_rdata          (tw_rdata)
  );

  assign sat_event = front_sat_event | fft_sat_event;

  // Held inactive from the first moment of a reset
  assign m_axis_tvalid = m_axis_tvalid_fft & ~reset_async;

  // Driven by the chains once they are stitched
  assign scan_out = '0;

endmodule
