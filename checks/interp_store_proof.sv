// Proof harness: the sample store's load feeding the interpolator, every other input free
module interp_store_proof #(
  parameter int FFT_PAR = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  fe_reset_core,
  input  logic                  smp_valid,
  input  logic [31:0]           smp_data,
  input  logic [7:0]            smp_user,
  input  logic                  smp_last,
  input  logic                  est_head_valid,
  input  logic [7:0]            est_head_symbol,
  input  logic                  est_head_last,
  input  logic                  est_second_valid,
  input  logic [7:0]            est_second_symbol,
  input  logic                  symbol_start,
  input  logic                  point_valid,
  input  logic [31:0]           point_data,
  input  logic [63:0]           bridge_step,
  output logic                  point_pop,
  output logic                  rotate_valid,
  output logic [FFT_PAR*16-1:0] rotate_sample_low,
  output logic [FFT_PAR*16-1:0] rotate_sample_high,
  output logic [FFT_PAR*16-1:0] rotate_phasor_low,
  output logic [FFT_PAR*16-1:0] rotate_phasor_high
);

  logic                  read_start;
  logic                  read_valid;
  logic [FFT_PAR*16-1:0] read_low;
  logic [FFT_PAR*16-1:0] read_high;

  // The run starts with a reset edge; later resets are free
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  pnc_sample_store #(
    .FFT_PAR (FFT_PAR)
  ) u_store (
    .clk                  (clk),
    .reset                (reset),
    .fe_reset_core        (fe_reset_core),
    .smp_valid            (smp_valid),
    .smp_data             (smp_data),
    .smp_user             (smp_user),
    .smp_last             (smp_last),
    .est_head_valid       (est_head_valid),
    .est_head_symbol      (est_head_symbol),
    .est_head_last        (est_head_last),
    .est_second_valid     (est_second_valid),
    .est_second_symbol    (est_second_symbol),
    .est_pop              (),
    .symbol_ready         (),
    .symbol_start         (symbol_start),
    .load_symbol          (),
    .bridge               (),
    .read_start           (read_start),
    .read_valid           (read_valid),
    .read_low             (read_low),
    .read_high            (read_high),
    .overflow_event       (),
    .frame_error_event    (),
    .estimate_error_event (),
    .symbol_drop_event    (),
    .estimate_drop_event  ()
  );

  pnc_interp #(
    .FFT_PAR (FFT_PAR)
  ) u_interp (
    .clk                (clk),
    .reset              (reset),
    .start              (symbol_start),
    .point_valid        (point_valid),
    .point_data         (point_data),
    .point_pop          (point_pop),
    .bridge_step        (bridge_step),
    .read_start         (read_start),
    .read_valid         (read_valid),
    .read_low           (read_low),
    .read_high          (read_high),
    .rotate_valid       (rotate_valid),
    .rotate_sample_low  (rotate_sample_low),
    .rotate_sample_high (rotate_sample_high),
    .rotate_phasor_low  (rotate_phasor_low),
    .rotate_phasor_high (rotate_phasor_high)
  );

endmodule
