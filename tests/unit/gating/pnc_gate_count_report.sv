// Symbol counts and the table of macro clock edges against accesses, bound into the FFT cluster
`timescale 1ns/1ps

module pnc_gate_count_report #(
  parameter bit CHECK = 1'b1,
  parameter int MACROS = 14
) (
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic symbol_start,
  input logic symbol_done
);

  import pnc_gate_count_pkg::*;

  longint loads = 0;
  longint completed = 0;
  longint window_start_accesses [$];
  longint window_start_cycles [$];
  longint window_end_accesses [$];
  longint window_end_cycles [$];

  // Symbols: FFT loads started and symbols whose last bin has left. The
  // steady window runs from the first completed symbol to the last one.
  always @(posedge clk) begin
    if ((reset === 1'b0) && (scan_en === 1'b0)) begin
      if (symbol_start === 1'b1) loads++;
      if (symbol_done === 1'b1) begin
        completed++;
        if (completed == 1) begin
          window_start_accesses = accesses;
          window_start_cycles = cycles;
        end
        window_end_accesses = accesses;
        window_end_cycles = cycles;
      end
    end
  end

  function automatic string ratio(longint count, longint total);
    if (total == 0) return "-";
    return $sformatf("%0.1f", real'(count) / real'(total));
  endfunction

  function automatic string percent(longint count, longint total);
    if (total == 0) return "-";
    return $sformatf("%0.2f%%", 100.0 * real'(count) / real'(total));
  endfunction

  // Table column, right-aligned to width; a negative width aligns left
  function automatic string column(string text, int width);
    string padding;
    padding = "";
    repeat ((width < 0 ? -width : width) - text.len()) padding = {padding, " "};
    return (width < 0) ? {text, padding} : {padding, text};
  endfunction

  function automatic string number(longint value);
    return $sformatf("%0d", value);
  endfunction

  final begin
    string test;
    string order [$];
    int    index [string];
    int    failures;
    longint steady_symbols;
    longint steady_accesses;
    longint steady_cycles;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    steady_symbols = completed - 1;
    failures = 0;
    foreach (names[slot]) begin
      order.push_back(names[slot]);
      index[names[slot]] = slot;
    end
    order.sort();

    $display("gate count: test %s, %s", test, CHECK ? "edges checked against accesses" : "report only");
    $display("gate count: symbols completed %0d (last bin beat of the bin output), FFT loads %0d", completed, loads);
    $display("gate count: steady window from the first to the last completed symbol, %0d symbols", steady_symbols);
    $display("gate count: %s %s %s %s %s %s %s %s", column("macro", -28), column("accesses", 9), column("edges", 9),
             column("cycles", 9), column("per symbol", 10), column("share", 7), column("steady/sym", 10), column("steady", 7));
    foreach (order[row]) begin
      int slot;
      slot = index[order[row]];
      steady_accesses = (steady_symbols > 0) ? window_end_accesses[slot] - window_start_accesses[slot] : 0;
      steady_cycles = (steady_symbols > 0) ? window_end_cycles[slot] - window_start_cycles[slot] : 0;
      $display("gate count: %s %s %s %s %s %s %s %s", column(order[row], -28), column(number(accesses[slot]), 9),
               column(number(edges[slot]), 9), column(number(cycles[slot]), 9), column(ratio(accesses[slot], completed), 10),
               column(percent(accesses[slot], cycles[slot]), 7), column(ratio(steady_accesses, steady_symbols), 10),
               column(percent(steady_accesses, steady_cycles), 7));
    end

    // Checks; a run that counted nothing or saw an unknown enable fails too
    if (CHECK) begin
      if (names.size() != MACROS) begin
        $display("gate count: FAIL %0d counters bound, %0d macros expected", names.size(), MACROS);
        failures++;
      end
      foreach (order[row]) begin
        int slot;
        slot = index[order[row]];
        if (cycles[slot] == 0) begin
          $display("gate count: FAIL %s: no cycle counted", order[row]);
          failures++;
        end else if (unknown[slot] != 0) begin
          $display("gate count: FAIL %s: enable unknown in %0d counted cycles", order[row], unknown[slot]);
          failures++;
        end else if (edges[slot] != accesses[slot]) begin
          $display("gate count: FAIL %s: %0d macro clock edges, %0d accesses", order[row], edges[slot], accesses[slot]);
          failures++;
        end
      end
      if (failures == 0) $display("gate count: PASS, %0d macros clocked exactly on their accesses", names.size());
      else $display("gate count: FAIL, %0d of %0d macros", failures, names.size());
    end else begin
      if (names.size() == MACROS && completed > 0) $display("gate count: REPORT, %0d macros", names.size());
      else $display("gate count: FAIL %0d counters bound, %0d symbols completed", names.size(), completed);
    end
  end

endmodule
