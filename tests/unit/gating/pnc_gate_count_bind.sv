// Counters in every SRAM wrapper and the report in the FFT cluster

// Release 2.0's wrappers have no reset or scan_en pins. Their counters take
// the core reset and scan_en that release 2.1 wires to every wrapper.
`ifdef GATE_COUNT_UNGATED
`define GATE_COUNT_RESET pnc_tb.dut.reset
`define GATE_COUNT_SCAN_EN pnc_tb.dut.scan_en
`define GATE_COUNT_CHECK 1'b0
`else
`define GATE_COUNT_RESET reset
`define GATE_COUNT_SCAN_EN scan_en
`define GATE_COUNT_CHECK 1'b1
`endif

bind pnc_sram_256x256 pnc_gate_count u_gate_count (
  .clk       (clk),
  .clk_macro (u_macro.clk),
  .enable    (enable),
  .reset     (`GATE_COUNT_RESET),
  .scan_en   (`GATE_COUNT_SCAN_EN)
);

bind pnc_sram_256x64 pnc_gate_count u_gate_count (
  .clk       (clk),
  .clk_macro (u_macro.clk),
  .enable    (enable),
  .reset     (`GATE_COUNT_RESET),
  .scan_en   (`GATE_COUNT_SCAN_EN)
);

// The failing copy moves one bank to a wrapper whose gate is always open
`ifdef GATE_COUNT_OPEN_BANK
bind pnc_sram_256x64_open pnc_gate_count u_gate_count (
  .clk       (clk),
  .clk_macro (u_macro.clk),
  .enable    (enable),
  .reset     (reset),
  .scan_en   (scan_en)
);
`endif

bind pnc_fft pnc_gate_count_report #(.CHECK(`GATE_COUNT_CHECK)) u_gate_count_report (
  .clk          (clk),
  .reset        (reset),
  .scan_en      (scan_en),
  .symbol_start (symbol_start),
  .symbol_done  (symbol_done_event)
);
