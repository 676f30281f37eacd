// Derotator: multiplies FFT_PAR samples a cycle by the conjugates of their phasors and
// rounds the products back to 16 bits with saturation. Each product takes two stages (byte
// partial products, then the sum with the rounding term) and a third stage saturates. The
// outputs pair lane w of the low half with lane w of the high half into load word w.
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

  logic                clk_gated;
  logic                partial_valid;
  logic                sum_valid;
  logic [31:0]         sample [FFT_PAR];
  logic [31:0]         phasor [FFT_PAR];
  logic signed [23:0]  partial [FFT_PAR][8];
  logic signed [33:0]  partial_wide [FFT_PAR][8];
  logic signed [33:0]  sum_real [FFT_PAR];
  logic signed [33:0]  sum_imag [FFT_PAR];
  logic [FFT_PAR-1:0]  real_in_range;
  logic [FFT_PAR-1:0]  imag_in_range;
  logic [31:0]         rounded [FFT_PAR];

  pnc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | partial_valid | sum_valid | reset),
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

  // Stage 1: x times f, f split into a signed high byte and an unsigned low byte
  always_ff @(posedge clk_gated) begin
    for (int l = 0; l < FFT_PAR; l++) begin
      partial[l][0] <= $signed(sample[l][15:0]) * $signed(phasor[l][15:8]);
      partial[l][1] <= $signed(sample[l][15:0]) * $signed({1'b0, phasor[l][7:0]});
      partial[l][2] <= $signed(sample[l][31:16]) * $signed(phasor[l][31:24]);
      partial[l][3] <= $signed(sample[l][31:16]) * $signed({1'b0, phasor[l][23:16]});
      partial[l][4] <= $signed(sample[l][31:16]) * $signed(phasor[l][15:8]);
      partial[l][5] <= $signed(sample[l][31:16]) * $signed({1'b0, phasor[l][7:0]});
      partial[l][6] <= $signed(sample[l][15:0]) * $signed(phasor[l][31:24]);
      partial[l][7] <= $signed(sample[l][15:0]) * $signed({1'b0, phasor[l][23:16]});
    end
  end

  // Stage 2: yr = xr fr + xi fi, yi = xi fr - xr fi, plus 2^14 for rounding
  always_comb begin
    for (int l = 0; l < FFT_PAR; l++) begin
      for (int k = 0; k < 8; k++) begin
        partial_wide[l][k] = 34'(partial[l][k]);
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int l = 0; l < FFT_PAR; l++) begin
      sum_real[l] <= (partial_wide[l][0] <<< 8) + partial_wide[l][1] + (partial_wide[l][2] <<< 8) + partial_wide[l][3] + 34'sd16384;
      sum_imag[l] <= (partial_wide[l][4] <<< 8) + partial_wide[l][5] - (partial_wide[l][6] <<< 8) - partial_wide[l][7] + 34'sd16384;
    end
  end

  // Stage 3: shift by 15 and saturate
  always_comb begin
    for (int l = 0; l < FFT_PAR; l++) begin
      real_in_range[l] = (&sum_real[l][33:30]) | ~(|sum_real[l][33:30]);
      imag_in_range[l] = (&sum_imag[l][33:30]) | ~(|sum_imag[l][33:30]);
      rounded[l][15:0] = real_in_range[l] ? sum_real[l][30:15] : {sum_real[l][33], {15{~sum_real[l][33]}}};
      rounded[l][31:16] = imag_in_range[l] ? sum_imag[l][30:15] : {sum_imag[l][33], {15{~sum_imag[l][33]}}};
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
      partial_valid <= 1'b0;
      sum_valid <= 1'b0;
      load_valid <= 1'b0;
      sat_event <= 1'b0;
    end else begin
      partial_valid <= in_valid;
      sum_valid <= partial_valid;
      load_valid <= sum_valid;
      sat_event <= sum_valid & ~(&real_in_range & &imag_in_range);
    end
  end

endmodule
