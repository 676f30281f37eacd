`timescale 1ns/1ps
// Control outputs from an unknown start, through the shortest resets and after
module reset_x_tb;
  localparam real CLK_PERIOD = 0.909;
  localparam real FE_PERIOD = 2.034;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_FE_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic rst_n;
  logic fe_rst_n;
  logic lite_phase = 1'b0;

  logic [31:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;

  logic [159:0] est_data = '0;
  logic [7:0] est_symbol = '0;
  logic est_long_cp = 1'b0;
  logic est_last = 1'b0;
  logic est_valid = 1'b0;
  wire est_ready;

  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire irq;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  labasa_pnc dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(FE_PERIOD / 2) fe_clk = ~fe_clk;

  // The modem's lite phase toggles every clk cycle, in reset too
  always @(negedge clk) lite_phase = ~lite_phase;

  // Resets at the specification's minimum lengths. They fall at time 0 rather
  // than start low, so that the synchronizers see the asserting edge.
  initial begin
    rst_n = 1'b0;
    fe_rst_n = 1'b0;
  end

  initial begin
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_FE_CYCLES) @(posedge fe_clk);
    @(negedge fe_clk);
    fe_rst_n = 1'b1;
  end

  // Checks on both clocks' falling edges, from the first clk edge on
  bit started = 1'b0;
  int checks = 0;
  int unknowns = 0;

  function automatic void check_outputs();
    logic [9:0] controls;
    controls = {s_axis_tready, est_ready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready, s_axil_bvalid,
                s_axil_arready, s_axil_rvalid, irq};
    checks++;
    if ($isunknown(controls)) begin
      unknowns++;
      if (unknowns <= 10)
        $display("%0.3f ns, rst_n %b, fe_rst_n %b: s_axis_tready %b est_ready %b m_axis_tvalid %b m_axis_tlast %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                 $realtime, rst_n, fe_rst_n, s_axis_tready, est_ready, m_axis_tvalid, m_axis_tlast, s_axil_awready,
                 s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq);
    end
  endfunction

  always @(posedge clk) started = 1'b1;
  always @(negedge clk) if (started) check_outputs();
  always @(negedge fe_clk) if (started) check_outputs();

  initial begin
    wait (rst_n && fe_rst_n);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("%0d checks, %0d with an unknown control output", checks, unknowns);
    if (unknowns != 0) $error("RESET X FAIL");
    else $display("RESET X PASS");
    $finish;
  end
endmodule
