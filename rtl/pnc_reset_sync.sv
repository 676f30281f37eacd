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

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_1 <= 1'b1;
      stage_2 <= 1'b1;
    end else begin
      stage_1 <= hold;
      stage_2 <= stage_1;
    end
  end

  assign reset = test_mode ? ~reset_n : stage_2;
  assign reset_async = ~reset_n | reset;

endmodule
