// Reset synchronizer with asynchronous assertion from the pin and release two
// clk edges after hold falls. hold chains a later domain's release behind an
// earlier one, and is tied low for a first stage. reset_async also asserts
// straight from the pin, for gating handshake outputs before any clock edge.
// In test mode both follow the pin, so scan controls the reset directly.
module pnc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic hold,
  input  logic test_mode,
  output logic reset_async,
  output logic reset
);

  logic stage_1;
  logic stage_2;
  logic pin_reset;
  logic test_mode_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_1 <= 1'b1;
      stage_2 <= 1'b1;
    end else begin
      stage_1 <= hold;
      stage_2 <= stage_1;
    end
  end

  // Test bypass as one kit cell. Written as a mux, synthesis built hazard-free logic that
  // joined the pin and stage_2 into paths that cross domains.
  assign pin_reset = ~reset_n;
  assign test_mode_n = ~test_mode;

  AO22x2_ASAP7_75t_L u_bypass (
    .A1 (pin_reset),
    .A2 (test_mode),
    .B1 (stage_2),
    .B2 (test_mode_n),
    .Y  (reset)
  );

  assign reset_async = pin_reset | reset;

endmodule
