// Clocks and reset synchronizers. rst_n releases an early clk reset, which
// aligns the divider to lite_phase, then the lite reset two lite_clk edges
// later and the core reset two clk edges after that, so no clk register
// samples an unreset lite register. The pin also holds the later
// synchronizers directly, so every reset and its handshake gating assert at
// once from the pin. Test mode puts the lite and fe registers on clk and
// every reset on its pin.
module pnc_clock_reset (
  input  logic clk,
  input  logic fe_clk,
  input  logic rst_n,
  input  logic fe_rst_n,
  input  logic lite_phase,
  input  logic test_mode,
  output logic lite_clk,
  output logic fe_clk_muxed,
  output logic lite_reset,
  output logic lite_reset_async,
  output logic reset,
  output logic reset_async,
  output logic fe_reset,
  output logic fe_reset_async
);

  logic early_reset;
  logic clk_divided;

  // Early reset
  pnc_reset_sync u_reset_early (
    .clk         (clk),
    .reset_n     (rst_n),
    .hold        (1'b0),
    .test_mode   (test_mode),
    .reset_async (),
    .reset       (early_reset)
  );

  // Divider and test muxes
  pnc_clock_div u_clock_div (
    .clk         (clk),
    .reset       (early_reset),
    .lite_phase  (lite_phase),
    .clk_divided (clk_divided)
  );

  pnc_clock_mux u_lite_clock_mux (
    .clk0    (clk_divided),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (lite_clk)
  );

  pnc_clock_mux u_fe_clock_mux (
    .clk0    (fe_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (fe_clk_muxed)
  );

  // Lite and core resets. The pin sets every stage at once; each release waits
  // for the earlier domain's reset through the first stage's data input.
  pnc_reset_sync u_reset_lite (
    .clk         (lite_clk),
    .reset_n     (rst_n),
    .hold        (early_reset),
    .test_mode   (test_mode),
    .reset_async (lite_reset_async),
    .reset       (lite_reset)
  );

  pnc_reset_sync u_reset_core (
    .clk         (clk),
    .reset_n     (rst_n),
    .hold        (lite_reset),
    .test_mode   (test_mode),
    .reset_async (reset_async),
    .reset       (reset)
  );

  // Front-end reset
  pnc_reset_sync u_reset_fe (
    .clk         (fe_clk_muxed),
    .reset_n     (fe_rst_n),
    .hold        (1'b0),
    .test_mode   (test_mode),
    .reset_async (fe_reset_async),
    .reset       (fe_reset)
  );

endmodule
