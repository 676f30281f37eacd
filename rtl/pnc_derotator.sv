// Derotator: multiplies FFT_PAR samples a cycle by the conjugates of their phasors and
// rounds the products back to 16 bits with saturation. Each complex product takes two stages
// (Booth rows compressed to carry-save form, then their sum with the rounding term) and a third
// stage saturates. The outputs pair lane w of the low half with lane w of the high half into
// load word w.
module pnc_derotator #(
  parameter int FFT_PAR = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [FFT_PAR*16-1:0] sample_low,
  input  logic [FFT_PAR*16-1:0] sample_high,
  input  logic [FFT_PAR*16-1:0] phasor_low,
  input  logic [FFT_PAR*16-1:0] phasor_high,
  output logic                  load_valid,
  output logic [FFT_PAR*32-1:0] load_data,
  output logic                  sat_event
);

  localparam int LANES = FFT_PAR / 2;

  logic               clk_gated;
  logic               carry_save_valid;
  logic               sum_valid;
  logic [31:0]        sample [FFT_PAR];
  logic [31:0]        phasor [FFT_PAR];
  logic signed [32:0] sum_real [FFT_PAR];
  logic signed [32:0] sum_imag [FFT_PAR];
  logic [FFT_PAR-1:0] real_in_range;
  logic [FFT_PAR-1:0] imag_in_range;
  logic [31:0]        rounded [FFT_PAR];

  pnc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | carry_save_valid | sum_valid | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  // Lanes: low half first
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      sample[l] = sample_low[32*l +: 32];
      sample[LANES + l] = sample_high[32*l +: 32];
      phasor[l] = phasor_low[32*l +: 32];
      phasor[LANES + l] = phasor_high[32*l +: 32];
    end
  end

  // Stages 1 and 2: yr = xr fr + xi fi, yi = xi fr - xr fi, plus 2^14 for rounding
  for (genvar l = 0; l < FFT_PAR; l++) begin : g_lane
    pnc_complex_multiply #(
      .CONJUGATE (1'b1),
      .ADDEND    (33'd16384)
    ) u_multiply (
      .clk               (clk_gated),
      .multiplicand_real (sample[l][15:0]),
      .multiplicand_imag (sample[l][31:16]),
      .multiplier_real   (phasor[l][15:0]),
      .multiplier_imag   (phasor[l][31:16]),
      .product_real      (sum_real[l]),
      .product_imag      (sum_imag[l])
    );
  end

  // Stage 3: shift by 15 and saturate
  always_comb begin
    for (int l = 0; l < FFT_PAR; l++) begin
      real_in_range[l] = (&sum_real[l][32:30]) | ~(|sum_real[l][32:30]);
      imag_in_range[l] = (&sum_imag[l][32:30]) | ~(|sum_imag[l][32:30]);
      rounded[l][15:0] = real_in_range[l] ? sum_real[l][30:15] : {sum_real[l][32], {15{~sum_real[l][32]}}};
      rounded[l][31:16] = imag_in_range[l] ? sum_imag[l][30:15] : {sum_imag[l][32], {15{~sum_imag[l][32]}}};
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int w = 0; w < LANES; w++) begin
      load_data[64*w +: 32] <= rounded[w];
      load_data[64*w + 32 +: 32] <= rounded[LANES + w];
    end
  end

  // Valids and saturation
  always_ff @(posedge clk) begin
    if (reset) begin
      carry_save_valid <= 1'b0;
      sum_valid <= 1'b0;
      load_valid <= 1'b0;
      sat_event <= 1'b0;
    end else begin
      carry_save_valid <= in_valid;
      sum_valid <= carry_save_valid;
      load_valid <= sum_valid;
      sat_event <= sum_valid & ~(&real_in_range & &imag_in_range);
    end
  end

endmodule
