`timescale 1ns/1ps
// Scan shift through every chain of the routed netlist
module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int CHECKED_BITS = 256;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic rst_n = 1'b1;
  logic fe_rst_n = 1'b1;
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

  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  labasa_pnc dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  bit parity [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [CHAINS-1:0] shifted_in [$];

  initial begin
    string table_name;
    int table_file;
    int chain;
    int chain_length;
    int chain_parity;
    int longest;
    int failed;

    // Chain table from the netlist
    if (!$value$plusargs("chains=%s", table_name)) $fatal(1, "no +chains=FILE");
    table_file = $fopen(table_name, "r");
    if (table_file == 0) $fatal(1, "cannot read %s", table_name);
    longest = 0;
    for (int row = 0; row < CHAINS; row++) begin
      if ($fscanf(table_file, "%d %d %d", chain, chain_length, chain_parity) != 3 || chain < 0 || chain >= CHAINS)
        $fatal(1, "row %0d of %s is not 'chain length parity'", row, table_name);
      length[chain] = chain_length;
      parity[chain] = chain_parity;
      if (chain_length > longest) longest = chain_length;
    end
    $fclose(table_file);

    // Each bit leaves its chain after as many clk edges as the chain has flops.
    // scan_in changes and scan_out is read at the falling edge.
    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = cycle - length[chain];
        if (sent >= 0 && sent < CHECKED_BITS && scan_out[chain] !== (shifted_in[sent][chain] ^ parity[chain])) begin
          if (mismatches[chain] == 0) first_mismatch[chain] = sent;
          mismatches[chain]++;
        end
      end
      scan_in = $urandom;
      shifted_in.push_back(scan_in);
    end

    // Results
    failed = 0;
    $display("%5s %6s %6s %10s  %s", "chain", "length", "parity", "mismatches", "result");
    for (chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0)
        $display("%5d %6d %6d %10d  pass", chain, length[chain], parity[chain], 0);
      else
        $display("%5d %6d %6d %10d  FAIL from bit %0d", chain, length[chain], parity[chain], mismatches[chain],
                 first_mismatch[chain]);
      if (mismatches[chain] != 0) failed++;
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $error("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end
endmodule
