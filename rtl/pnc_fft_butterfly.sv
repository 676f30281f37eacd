// Datapath of the FFT passes, from the bank read registers to the bank write register. The four words
// read from a set are permuted into butterfly order and feed FFT_PAR/4 radix-4 butterflies of five stages:
// sums, legs, the real products in carry-save form, complex sums, then round, shift and saturate. Pass 5
// runs two radix-2 butterflies per core through the same stages with the twiddle forced to 2^15, which is
// exact. The results, or the load stream, are permuted back into bank order in the write register.
module pnc_fft_butterfly #(
  parameter int FFT_PAR = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // bank read registers
  input  logic [255:0]           read_data_a,
  input  logic [255:0]           read_data_b,
  input  logic                   capture_a,
  input  logic                   capture_b,
  input  logic                   read_set,
  output logic [255:0]           read_words,

  // butterfly inputs
  input  logic                   read_swap,
  input  logic [1:0]             read_base,
  input  logic                   issue_valid,
  input  logic                   issue_half,
  input  logic [191:0]           twiddle_words,
  input  logic [3*FFT_PAR/4-1:0] twiddle_half,
  input  logic [6*FFT_PAR/4-1:0] twiddle_quadrant,
  input  logic                   radix2,
  input  logic [1:0]             shift,

  // bank write register
  input  logic [FFT_PAR*32-1:0]  load_data,
  input  logic                   write_load,
  input  logic                   write_pass0,
  input  logic                   write_swap,
  input  logic [1:0]             write_base,
  input  logic [7:0]             write_slot_enable,
  output logic [255:0]           write_data,

  output logic                   sat_event
);

  localparam int CORES = FFT_PAR / 4;

  function automatic logic signed [22:0] round_half(input logic signed [22:0] value);
    round_half = (value + 23'sd1) >>> 1;
  endfunction

  function automatic logic [15:0] clamp16(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      clamp16 = 16'h7FFF;
    end else if (value < -23'sd32768) begin
      clamp16 = 16'h8000;
    end else begin
      clamp16 = value[15:0];
    end
  endfunction

  function automatic logic clamps16(input logic signed [22:0] value);
    clamps16 = (value > 23'sd32767) || (value < -23'sd32768);
  endfunction

  // Product y * t as two rows whose sum modulo 2^36 is exact. Radix-4 Booth digits of t select 0, y or 2y,
  // inverted for a negative digit. Each row's sign extension is replaced by its inverted top bit and one
  // constant, -2^19 * (4^9 - 1) / 3, which shares a row with the +1 of the inverted rows. Five levels of
  // 3:2 compressors take the ten rows to two, so the carry propagation waits for the next stage.
  localparam logic [35:0] BOOTH_OFFSET = 36'h555580000;

  function automatic logic [71:0] compress(input logic [35:0] first, input logic [35:0] second,
                                           input logic [35:0] third);
    logic [35:0] sum;
    logic [35:0] carry;

    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    compress = {carry, sum};
  endfunction

  // Carry bits 0, 2, 4 and 6 of a product are always zero and are not stored
  function automatic logic [31:0] carry_bits(input logic [35:0] carry);
    carry_bits = {carry[35:7], carry[5], carry[3], carry[1]};
  endfunction

  function automatic logic [35:0] carry_value(input logic [31:0] bits);
    carry_value = {bits[31:3], 1'b0, bits[2], 1'b0, bits[1], 1'b0, bits[0], 1'b0};
  endfunction

  function automatic logic [71:0] booth_product(input logic signed [17:0] y, input logic signed [16:0] t);
    logic [18:0] bits;
    logic [19:0] single;
    logic [19:0] double;
    logic [19:0] chosen;
    logic        one;
    logic        two;
    logic        negative;
    logic [35:0] rows [10];
    logic [71:0] level1 [3];
    logic [71:0] level2 [2];
    logic [71:0] level3;
    logic [71:0] level4;

    bits = {t[16], t, 1'b0};
    single = 20'(y);
    double = 20'(y) << 1;
    rows[9] = BOOTH_OFFSET;
    for (int digit = 0; digit < 9; digit++) begin
      one = bits[2*digit+1] ^ bits[2*digit];
      two = (bits[2*digit+2] & ~bits[2*digit+1] & ~bits[2*digit])
          | (~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit]);
      negative = bits[2*digit+2];
      chosen = (one ? single : (two ? double : 20'd0)) ^ {20{negative}};
      rows[digit] = 36'({~chosen[19], chosen[18:0]}) << (2*digit);
      rows[9][2*digit] = negative;
    end

    level1[0] = compress(rows[0], rows[1], rows[2]);
    level1[1] = compress(rows[3], rows[4], rows[5]);
    level1[2] = compress(rows[6], rows[7], rows[8]);
    level2[0] = compress(level1[0][35:0], level1[0][71:36], level1[1][35:0]);
    level2[1] = compress(level1[1][71:36], level1[2][35:0], level1[2][71:36]);
    level3 = compress(level2[0][35:0], level2[0][71:36], level2[1][35:0]);
    level4 = compress(level3[35:0], level3[71:36], level2[1][71:36]);
    booth_product = compress(level4[35:0], level4[71:36], rows[9]);
  endfunction

  // Bank read registers
  logic         clk_read_a;
  logic         clk_read_b;
  logic [255:0] words_a;
  logic [255:0] words_b;
  logic [255:0] ordered_words;

  pnc_clock_gate u_gate_read_a (
    .clk         (clk),
    .enable      (capture_a | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_read_a)
  );

  pnc_clock_gate u_gate_read_b (
    .clk         (clk),
    .enable      (capture_b | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_read_b)
  );

  always_ff @(posedge clk_read_a) begin
    words_a <= read_data_a;
  end

  always_ff @(posedge clk_read_b) begin
    words_b <= read_data_b;
  end

  assign read_words = read_set ? words_b : words_a;

  pnc_fft_permute #(
    .WIDTH (64)
  ) u_read_permute (
    .in_words  (read_words),
    .swap      (read_swap),
    .base      (read_base),
    .out_words (ordered_words)
  );

  // Stage valid bits
  logic       clk_core;
  logic [5:1] valid;

  pnc_clock_gate u_gate_core (
    .clk         (clk),
    .enable      (issue_valid | (|valid) | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_core)
  );

  always_ff @(posedge clk_core) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], issue_valid};
    end
  end

  // Butterfly cores
  logic [CORES-1:0]       core_sat;
  logic [CORES-1:0][127:0] core_result;

  for (genvar core = 0; core < CORES; core++) begin : g_core
    logic signed [15:0] in_re [4];
    logic signed [15:0] in_im [4];
    logic signed [16:0] sum02_re;
    logic signed [16:0] sum02_im;
    logic signed [16:0] sum13_re;
    logic signed [16:0] sum13_im;
    logic signed [16:0] dif02_re;
    logic signed [16:0] dif02_im;
    logic signed [16:0] dif13_re;
    logic signed [16:0] dif13_im;
    logic signed [17:0] y_re [4];
    logic signed [17:0] y_im [4];
    logic signed [22:0] leg0_re;
    logic signed [22:0] leg0_im;
    logic [31:0]        leg0_out_3;
    logic [31:0]        leg0_out_4;
    logic [31:0]        leg0_out_5;
    logic               leg0_sat_3;
    logic               leg0_sat_4;
    logic               leg0_sat_5;

    // Inputs: at P = 8 core 0 takes the lower samples of each word, core 1 the upper ones; at P = 4 the
    // single core takes the lower samples in the first cycle of an access and the upper in the second.
    for (genvar d = 0; d < 4; d++) begin : g_input
      logic [31:0] sample;

      if (CORES == 2) begin : g_parallel
        assign sample = ordered_words[d*64 + core*32 +: 32];
      end else begin : g_serial
        assign sample = issue_half ? ordered_words[d*64 + 32 +: 32] : ordered_words[d*64 +: 32];
      end

      assign in_re[d] = sample[15:0];
      assign in_im[d] = sample[31:16];
    end

    // Stage 1: sums and differences
    always_ff @(posedge clk_core) begin
      sum02_re <= in_re[0] + in_re[2];
      sum02_im <= in_im[0] + in_im[2];
      sum13_re <= in_re[1] + in_re[3];
      sum13_im <= in_im[1] + in_im[3];
      dif02_re <= in_re[0] - in_re[2];
      dif02_im <= in_im[0] - in_im[2];
      dif13_re <= in_re[1] - in_re[3];
      dif13_im <= in_im[1] - in_im[3];
    end

    // Stage 2: legs. In radix-2 mode the legs are the four sums and differences themselves.
    always_ff @(posedge clk_core) begin
      y_re[0] <= sum02_re + (radix2 ? 17'sd0 : sum13_re);
      y_im[0] <= sum02_im + (radix2 ? 17'sd0 : sum13_im);
      y_re[1] <= dif02_re + (radix2 ? 17'sd0 : dif13_im);
      y_im[1] <= dif02_im - (radix2 ? 17'sd0 : dif13_re);
      y_re[2] <= (radix2 ? sum13_re : sum02_re) - (radix2 ? 17'sd0 : sum13_re);
      y_im[2] <= (radix2 ? sum13_im : sum02_im) - (radix2 ? 17'sd0 : sum13_im);
      y_re[3] <= (radix2 ? dif13_re : dif02_re) - (radix2 ? 17'sd0 : dif13_im);
      y_im[3] <= (radix2 ? dif13_im : dif02_im) + (radix2 ? 17'sd0 : dif13_re);
    end

    // Stage 3: leg 0 rounds here and waits for the others; rsh(y, S) is taken as ((2y >> S) + 1) >> 1,
    // which also holds for S = 0
    assign leg0_re = round_half(23'(signed'({y_re[0], 1'b0})) >>> shift);
    assign leg0_im = round_half(23'(signed'({y_im[0], 1'b0})) >>> shift);

    always_ff @(posedge clk_core) begin
      leg0_out_3 <= {clamp16(leg0_im), clamp16(leg0_re)};
      leg0_sat_3 <= clamps16(leg0_re) | clamps16(leg0_im);
      leg0_out_4 <= leg0_out_3;
      leg0_sat_4 <= leg0_sat_3;
      leg0_out_5 <= leg0_out_4;
      leg0_sat_5 <= leg0_sat_4;
    end

    // Legs 1 to 3: twiddle turned by its quadrant, then the exact complex product in two stages
    for (genvar leg = 1; leg < 4; leg++) begin : g_leg
      localparam int SELECT = core*3 + leg - 1;

      logic [31:0]        entry;
      logic signed [16:0] entry_re;
      logic signed [16:0] entry_im;
      logic signed [16:0] entry_re_1;
      logic signed [16:0] entry_im_1;
      logic signed [16:0] negated_re_1;
      logic signed [16:0] negated_im_1;
      logic [1:0]         quadrant_1;
      logic signed [16:0] turned_re;
      logic signed [16:0] turned_im;
      logic signed [16:0] twiddle_re_2;
      logic signed [16:0] twiddle_im_2;
      logic [71:0]        rr;
      logic [71:0]        ii;
      logic [71:0]        ri;
      logic [71:0]        ir;
      logic [35:0]        rr_sum;
      logic [31:0]        rr_carry;
      logic [35:0]        ii_sum;
      logic [31:0]        ii_carry;
      logic [35:0]        ri_sum;
      logic [31:0]        ri_carry;
      logic [35:0]        ir_sum;
      logic [31:0]        ir_carry;
      logic signed [35:0] product_re;
      logic signed [35:0] product_im;
      logic signed [22:0] scaled_re;
      logic signed [22:0] scaled_im;
      logic signed [22:0] rounded_re;
      logic signed [22:0] rounded_im;
      logic [31:0]        result;
      logic               sat;

      // Stage 1: entry of the twiddle's half and its negation; 17 bits hold -(-32768) exactly
      assign entry = twiddle_half[SELECT] ? twiddle_words[(leg-1)*64 + 32 +: 32] : twiddle_words[(leg-1)*64 +: 32];
      assign entry_re = 17'(signed'(entry[15:0]));
      assign entry_im = 17'(signed'(entry[31:16]));

      always_ff @(posedge clk_core) begin
        entry_re_1 <= entry_re;
        entry_im_1 <= entry_im;
        negated_re_1 <= -entry_re;
        negated_im_1 <= -entry_im;
        quadrant_1 <= twiddle_quadrant[SELECT*2 +: 2];
      end

      // Stage 2: multiplying by (-j)^q after the product equals multiplying by the turned twiddle
      always_comb begin
        case (quadrant_1)
          2'd0: begin
            turned_re = entry_re_1;
            turned_im = entry_im_1;
          end
          2'd1: begin
            turned_re = entry_im_1;
            turned_im = negated_re_1;
          end
          2'd2: begin
            turned_re = negated_re_1;
            turned_im = negated_im_1;
          end
          default: begin
            turned_re = negated_im_1;
            turned_im = entry_re_1;
          end
        endcase
      end

      always_ff @(posedge clk_core) begin
        twiddle_re_2 <= radix2 ? 17'sd32768 : turned_re;
        twiddle_im_2 <= radix2 ? 17'sd0 : turned_im;
      end

      // Stage 3: the four real products in carry-save form
      assign rr = booth_product(y_re[leg], twiddle_re_2);
      assign ii = booth_product(y_im[leg], twiddle_im_2);
      assign ri = booth_product(y_re[leg], twiddle_im_2);
      assign ir = booth_product(y_im[leg], twiddle_re_2);

      always_ff @(posedge clk_core) begin
        rr_sum <= rr[35:0];
        rr_carry <= carry_bits(rr[71:36]);
        ii_sum <= ii[35:0];
        ii_carry <= carry_bits(ii[71:36]);
        ri_sum <= ri[35:0];
        ri_carry <= carry_bits(ri[71:36]);
        ir_sum <= ir[35:0];
        ir_carry <= carry_bits(ir[71:36]);
      end

      // Stage 4: complex sums, exact modulo 2^36
      always_ff @(posedge clk_core) begin
        product_re <= rr_sum + carry_value(rr_carry) - ii_sum - carry_value(ii_carry);
        product_im <= ri_sum + carry_value(ri_carry) + ir_sum + carry_value(ir_carry);
      end

      // Stage 5: (R + 2^(14+S)) >> (15+S) taken as ((R >> (14+S)) + 1) >> 1
      assign scaled_re = 23'(product_re >>> (5'd14 + 5'(shift)));
      assign scaled_im = 23'(product_im >>> (5'd14 + 5'(shift)));
      assign rounded_re = round_half(scaled_re);
      assign rounded_im = round_half(scaled_im);

      always_ff @(posedge clk_core) begin
        result <= {clamp16(rounded_im), clamp16(rounded_re)};
        sat <= clamps16(rounded_re) | clamps16(rounded_im);
      end
    end

    assign core_result[core] = {g_leg[3].result, g_leg[2].result, g_leg[1].result, leg0_out_5};
    assign core_sat[core] = leg0_sat_5 | g_leg[1].sat | g_leg[2].sat | g_leg[3].sat;
  end

  // Saturation of any core in its last stage
  always_ff @(posedge clk) begin
    if (reset) begin
      sat_event <= 1'b0;
    end else begin
      sat_event <= valid[5] & (|core_sat);
    end
  end

  // Compose the bank words: the results of butterflies A and B (at P = 4 one core gives both, a cycle
  // apart), the pass-0 regrouping, or the load stream
  logic [3:0][31:0] result_a;
  logic [3:0][31:0] result_b;
  logic [255:0]     composed;
  logic [255:0]     bank_words;

  assign result_a = core_result[0];
  assign result_b = core_result[CORES-1];

  for (genvar word = 0; word < 4; word++) begin : g_compose
    localparam int PAIR = word / 2;
    localparam int SIDE = word % 2;

    logic [63:0] pass_word;
    logic [63:0] load_word;

    if (SIDE == 0) begin : g_first
      assign pass_word = write_pass0 ? {result_a[PAIR + 2], result_a[PAIR]} : {result_b[word], result_a[word]};
    end else begin : g_second
      assign pass_word = write_pass0 ? {result_b[PAIR + 2], result_b[PAIR]} : {result_b[word], result_a[word]};
    end

    if (FFT_PAR == 8) begin : g_load_wide
      assign load_word = load_data[word*64 +: 64];
    end else begin : g_load_narrow
      assign load_word = load_data[SIDE*64 +: 64];
    end

    assign composed[word*64 +: 64] = write_load ? load_word : pass_word;
  end

  pnc_fft_permute #(
    .WIDTH (64)
  ) u_write_permute (
    .in_words  (composed),
    .swap      (write_swap),
    .base      (write_base),
    .out_words (bank_words)
  );

  // Bank write register, one clock gate per half word
  for (genvar slot = 0; slot < 8; slot++) begin : g_write_slot
    logic        clk_slot;
    logic [31:0] half_word;

    pnc_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (write_slot_enable[slot] | reset),
      .test_enable (scan_en),
      .clk_gated   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      half_word <= bank_words[slot*32 +: 32];
    end

    assign write_data[slot*32 +: 32] = half_word;
  end

endmodule
