// Macro clock edges and accesses of one SRAM wrapper, bound into the wrapper
`timescale 1ns/1ps

module pnc_gate_count (
  input logic clk,
  input logic clk_macro,
  input logic enable,
  input logic reset,
  input logic scan_en
);

  int     slot;
  logic   counted = 1'b0;
  logic   access;
  longint pending_edges = 0;

  // Wrapper path below the bench top. The scope is taken outside any block,
  // since some simulators name an unnamed block that declares variables.
  function automatic string wrapper_path(string scope);
    int first;
    int last;
    if (scope.substr(0, 3) == "TOP.") scope = scope.substr(4, scope.len() - 1);
    first = 0;
    while (first < scope.len() && scope[first] != ".") first++;
    last = scope.len() - 1;
    while (last > 0 && scope[last] != ".") last--;
    return scope.substr(first + 1, last - 1);
  endfunction

  initial slot = pnc_gate_count_pkg::add_macro(wrapper_path($sformatf("%m")));

  // A cycle counts when reset and scan_en were low ahead of its clk edge, the
  // values that the gate's latch and the macro see.
  always @(posedge clk) begin
    counted = (reset === 1'b0) && (scan_en === 1'b0);
    access = enable;
  end

  always @(posedge clk_macro) begin
    pending_edges++;
  end

  // Cycles are closed at the falling clk edge, where the macro clock's rising
  // edge of the cycle has certainly been seen, whatever the order of the two
  // rising edges in their time step. A cycle cut off by the end of the run is
  // left out.
  always @(negedge clk) begin
    if (counted) begin
      pnc_gate_count_pkg::cycles[slot]++;
      pnc_gate_count_pkg::edges[slot] += pending_edges;
      if (access === 1'b1) pnc_gate_count_pkg::accesses[slot]++;
      else if (access !== 1'b0) pnc_gate_count_pkg::unknown[slot]++;
    end
    pending_edges = 0;
  end

endmodule
