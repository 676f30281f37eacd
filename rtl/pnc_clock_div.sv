// Divide-by-two of clk for lite_clk. While reset is asserted the divider
// follows lite_phase, so its rising edge comes at the end of each clk cycle
// in which lite_phase is high; after release it toggles on every clk edge and
// keeps that phase. The generated clock is defined on the buffer's output.
module pnc_clock_div (
  input  logic clk,
  input  logic reset,
  input  logic lite_phase,
  output logic clk_divided
);

  logic phase_q;
  logic divider_q;

  // lite_phase is taken by a port register at the tree's mean arrival, since the
  // divider sits at the root. It has no reset, so lite_clk keeps running in reset.
  always_ff @(posedge clk) begin
    phase_q <= lite_phase;
  end

  // phase_q lags lite_phase by one cycle, and lite_phase toggles every cycle, so the
  // inverse of phase_q is lite_phase of this cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      divider_q <= ~phase_q;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  BUFx4_ASAP7_75t_L u_clock_buffer (
    .A (divider_q),
    .Y (clk_divided)
  );

endmodule
