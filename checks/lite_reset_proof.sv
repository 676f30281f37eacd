// Proof harness: clocks, resets and the AXI4-Lite register file as the pins drive them, in function mode
module lite_reset_proof (
  input  logic        clk,
  input  logic        fe_clk,
  input  logic        rst_n,
  input  logic        fe_rst_n,
  input  logic        lite_phase,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  input  logic        s_axil_rready,
  input  logic        engine_busy,
  input  logic        sat_event,
  input  logic        overflow_event,
  input  logic        frame_error_event,
  input  logic        estimate_error_event,
  input  logic        symbol_drop_event,
  input  logic        estimate_drop_event,
  input  logic        symbol_done_event,
  input  logic        tw_ack,
  input  logic        tw_err,
  input  logic [63:0] tw_rdata,
  output logic        s_axil_awready,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  output logic        irq
);

  logic lite_clk;
  logic lite_reset;
  logic lite_reset_async;
  logic reset;

  // lite_phase toggles on every clk edge and holds between edges, in reset too
  logic phase_sampled;

  always_ff @(posedge clk) begin
    phase_sampled <= lite_phase;
  end

  always_comb begin
    assume (lite_phase != phase_sampled);
  end

  // The run starts in reset, and rst_n rises only after 16 clk edges low, the specification's minimum
  logic       started = 1'b0;
  logic [4:0] low_edges = 5'd0;
  logic       low_since_edge = 1'b1;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst_n) begin
      low_edges <= 5'd0;
    end else if (low_edges != 5'd16) begin
      low_edges <= low_edges + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_since_edge <= 1'b1;
    end else begin
      low_since_edge <= 1'b0;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (rst_n && low_since_edge) begin
      assume (low_edges == 5'd16);
    end
  end

  pnc_clock_reset u_clock_reset (
    .clk              (clk),
    .fe_clk           (fe_clk),
    .rst_n            (rst_n),
    .fe_rst_n         (fe_rst_n),
    .lite_phase       (lite_phase),
    .test_mode        (1'b0),
    .lite_clk         (lite_clk),
    .fe_clk_muxed     (),
    .lite_reset       (lite_reset),
    .lite_reset_async (lite_reset_async),
    .reset            (reset),
    .reset_async      (),
    .fe_reset         (),
    .fe_reset_async   ()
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
    .enable               (),
    .scale                (),
    .n_cp                 (),
    .n_cp_long            (),
    .tw_req               (),
    .tw_write             (),
    .tw_addr              (),
    .tw_wdata             (),
    .tw_ack               (tw_ack),
    .tw_err               (tw_err),
    .tw_rdata             (tw_rdata)
  );

endmodule
