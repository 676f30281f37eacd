// Control path of the top: reset, AXI4-Lite registers and the twiddle store
`timescale 1ns/1ps

module pnc_top_smoke_tb;

  localparam real CLK_HALF = 0.4545;
  localparam real FE_CLK_HALF = 1.017;
  localparam real DRIVE = 0.1;

  logic         clk = 1'b0;
  logic         fe_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fe_rst_n = 1'b0;
  logic         lite_phase;

  logic [31:0]  s_axis_tdata = '0;
  logic [7:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [159:0] est_data = '0;
  logic [7:0]   est_symbol = '0;
  logic         est_long_cp = 1'b0;
  logic         est_last = 1'b0;
  logic         est_valid = 1'b0;
  logic         est_ready;
  logic [63:0]  m_axis_tdata;
  logic [7:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;

  logic [11:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [11:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready = 1'b0;
  logic         irq;
  logic [15:0]  scan_out;

  int failures = 0;
  int clk_edge = 0;

  labasa_pnc dut (
    .clk            (clk),
    .fe_clk         (fe_clk),
    .rst_n          (rst_n),
    .fe_rst_n       (fe_rst_n),
    .lite_phase     (lite_phase),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .est_data       (est_data),
    .est_symbol     (est_symbol),
    .est_long_cp    (est_long_cp),
    .est_last       (est_last),
    .est_valid      (est_valid),
    .est_ready      (est_ready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .irq            (irq),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(FE_CLK_HALF) fe_clk = ~fe_clk;

  always @(posedge clk) begin
    lite_phase <= #(DRIVE) ~lite_phase;
    clk_edge = clk_edge + 1;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures = failures + 1;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic lite_edge();
    do begin
      @(posedge clk);
    end while (lite_phase !== 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    #(DRIVE);
    awaddr = address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    do begin
      lite_edge();
    end while (!awready);
    #(DRIVE);
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    do begin
      lite_edge();
    end while (!bvalid);
    response = bresp;
    #(DRIVE);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    #(DRIVE);
    araddr = address;
    arvalid = 1'b1;
    do begin
      lite_edge();
    end while (!arready);
    #(DRIVE);
    arvalid = 1'b0;
    rready = 1'b1;
    do begin
      lite_edge();
    end while (!rvalid);
    data = rdata;
    response = rresp;
    #(DRIVE);
    rready = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] entries [8];
    int          rise_edge;
    lite_phase = 1'b0;

    // Minimum reset lengths from an unknown state
    #0.05;
    check({s_axis_tready, est_ready, m_axis_tvalid, awready, wready, arready, bvalid, rvalid, irq} === '0,
          "handshake outputs not held inactive in reset");
    repeat (8) @(posedge fe_clk);
    #0.3;
    fe_rst_n = 1'b1;
    repeat (16 - 9) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    rise_edge = clk_edge;
    check(!$isunknown({s_axis_tready, est_ready, m_axis_tvalid, awready, wready, arready, bvalid, rvalid, irq,
                       scan_out}), "control outputs unknown after reset");

    // Accepted within 16 clk edges
    #(DRIVE);
    araddr = 12'h000;
    arvalid = 1'b1;
    do begin
      lite_edge();
    end while (!arready && clk_edge - rise_edge < 40);
    check(clk_edge - rise_edge <= 16, $sformatf("first read accepted %0d clk edges after rst_n rose",
                                                clk_edge - rise_edge));
    #(DRIVE);
    arvalid = 1'b0;
    rready = 1'b1;
    do begin
      lite_edge();
    end while (!rvalid);
    check(rdata === 32'h504E4301 && rresp === 2'b00, "ID");
    #(DRIVE);
    rready = 1'b0;

    axi_read(12'h008, data, response);
    check(data === 32'h0 && response === 2'b00, "STATUS after reset");

    // Twiddle words through the store
    for (int word = 0; word < 4; word++) begin
      entries[2 * word] = $urandom();
      entries[2 * word + 1] = $urandom();
      axi_write(12'h800 + 12'(word * 4), entries[2 * word], response);
      check(response === 2'b00, "holding write");
      axi_write(12'hC00 + 12'(word * 4), entries[2 * word + 1], response);
      check(response === 2'b00, "store write");
    end
    for (int word = 0; word < 4; word++) begin
      axi_read(12'h800 + 12'(word * 4), data, response);
      check(data === entries[2 * word] && response === 2'b00, $sformatf("twiddle entry %0d", word));
      axi_read(12'hC00 + 12'(word * 4), data, response);
      check(data === entries[2 * word + 1] && response === 2'b00, $sformatf("twiddle entry %0d", word + 256));
    end
    check(!m_axis_tvalid && !irq, "output or interrupt without a symbol");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
