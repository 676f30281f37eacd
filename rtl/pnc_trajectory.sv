// Trajectory: the five-tap inverse DFT that gives the coarse phasors p(0..63) of a symbol,
// and p(64) from the bridge estimate. One complex multiplier takes the four ICI terms of a
// point on four cycles and an accumulator adds them to c0. p(63) and p(64) come first, for
// the step of the last segment (a serial divider and multiplier). The other points follow in
// the order the interpolator takes them, through an eight-point FIFO that must have room
// before a point is started.
module pnc_trajectory (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         symbol_start,
  input  logic [159:0] head_data,
  input  logic [159:0] second_data,
  input  logic         second_long_cp,
  input  logic         bridge,
  input  logic [8:0]   n_cp,
  input  logic [8:0]   n_cp_long,
  output logic         point_valid,
  output logic [31:0]  point_data,
  input  logic         point_pop,
  output logic [63:0]  bridge_step,
  output logic         sat_event
);

  localparam int POINTS = 8;
  localparam int POINT_BITS = $clog2(POINTS);

  logic                clk_gated;
  logic                busy;
  logic [159:0]        coefficient;
  logic [159:0]        bridge_coefficient;
  logic                with_bridge;
  logic [9:0]          length;

  logic                issuing;
  logic [1:0]          phase;
  logic [1:0]          block;
  logic [3:0]          position;
  logic [4:0]          offset;
  logic [2:0]          half;
  logic [6:0]          point;
  logic                main_point;
  logic [1:0]          term;
  logic                held;
  logic                issue;
  logic [3:0]          reserved;
  logic [5:0]          index;
  logic [159:0]        source;

  logic [4:0]          cosine_offset;
  logic [4:0]          sine_offset;
  logic                cosine_negative;
  logic                sine_negative;
  logic [31:0]         term_coefficient;
  logic [4:0]          table_cosine_offset;
  logic [4:0]          table_sine_offset;
  logic                table_cosine_negative;
  logic                table_sine_negative;
  logic [31:0]         table_coefficient;
  logic [15:0]         cosine_magnitude;
  logic [15:0]         sine_magnitude;
  logic signed [15:0]  e_real;
  logic signed [15:0]  e_imag;
  logic signed [15:0]  c_real;
  logic signed [15:0]  c_imag;
  logic signed [32:0]  product_real;
  logic signed [32:0]  product_imag;
  logic signed [35:0]  initial_real;
  logic signed [35:0]  initial_imag;
  logic signed [35:0]  sum_real;
  logic signed [35:0]  sum_imag;
  logic [31:0]         base_coefficient;
  logic [3:0]          stage_valid;
  logic [3:0]          stage_first;
  logic [3:0]          stage_last;
  logic [3:0]          stage_bridge;
  logic [3:0]          stage_main;
  logic                sum_last;
  logic                sum_bridge;
  logic                sum_main;
  logic                points_done;
  logic                bridge_pending;
  logic                real_in_range;
  logic                imag_in_range;
  logic [15:0]         point_real;
  logic [15:0]         point_imag;
  logic [31:0]         queue [POINTS];
  logic [POINT_BITS-1:0] queue_write;
  logic [POINT_BITS-1:0] queue_read;
  logic [3:0]          queue_count;
  logic [31:0]         point_63;
  logic [31:0]         point_64;

  logic [4:0]          divide_count;
  logic [9:0]          remainder;
  logic [10:0]         remainder_shifted;
  logic [17:0]         quotient;
  logic [16:0]         recip;
  logic [4:0]          multiply_count;
  logic [16:0]         multiply_recip;
  logic signed [34:0]  addend_real;
  logic signed [34:0]  addend_imag;
  logic signed [34:0]  step_real;
  logic signed [34:0]  step_imag;
  logic signed [16:0]  difference_real;
  logic signed [16:0]  difference_imag;

  // Quarter-wave table, round(32768 cos(2 pi x / 64)) for x = 0..16
  function automatic logic [15:0] quarter_cosine(input logic [4:0] x);
    case (x)
      5'd0: quarter_cosine = 16'd32768;
      5'd1: quarter_cosine = 16'd32610;
      5'd2: quarter_cosine = 16'd32138;
      5'd3: quarter_cosine = 16'd31357;
      5'd4: quarter_cosine = 16'd30274;
      5'd5: quarter_cosine = 16'd28899;
      5'd6: quarter_cosine = 16'd27246;
      5'd7: quarter_cosine = 16'd25330;
      5'd8: quarter_cosine = 16'd23170;
      5'd9: quarter_cosine = 16'd20788;
      5'd10: quarter_cosine = 16'd18205;
      5'd11: quarter_cosine = 16'd15447;
      5'd12: quarter_cosine = 16'd12540;
      5'd13: quarter_cosine = 16'd9512;
      5'd14: quarter_cosine = 16'd6393;
      5'd15: quarter_cosine = 16'd3212;
      default: quarter_cosine = 16'd0;
    endcase
  endfunction

  // A magnitude of 32768 only reaches +1 at angle 0 and 90 degrees, where it clamps to 32767
  function automatic logic [15:0] signed_value(input logic [15:0] magnitude, input logic negative);
    if (negative) begin
      signed_value = ~magnitude + 16'd1;
    end else if (magnitude[15]) begin
      signed_value = 16'h7fff;
    end else begin
      signed_value = magnitude;
    end
  endfunction

  // Clock gate
  pnc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | symbol_start | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  // Controls at start
  always_ff @(posedge clk_gated) begin
    if (symbol_start) begin
      coefficient <= head_data;
      bridge_coefficient <= second_data;
      length <= 10'd32 + {1'b0, (bridge & second_long_cp) ? n_cp_long : n_cp};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      with_bridge <= 1'b0;
    end else if (symbol_start) begin
      with_bridge <= bridge;
    end
  end

  // Point order: p(63), p(64) with a bridge, p(0), then per block b of 16 segments the
  // points 16b + 1, 8, 9, 2, 10, 3, 11 .. 7, 15, 16 (the last block stops at 63)
  assign half = 3'((position - 4'd3) >> 1);

  always_comb begin
    case (position)
      4'd0: offset = 5'd1;
      4'd1: offset = 5'd8;
      4'd2: offset = 5'd9;
      4'd15: offset = 5'd16;
      default: offset = (position[0] ? 5'd2 : 5'd10) + {2'd0, half};
    endcase
  end

  always_comb begin
    case (phase)
      2'd0: point = 7'd63;
      2'd1: point = 7'd64;
      2'd2: point = 7'd0;
      default: point = {1'b0, block, 4'd0} + {2'd0, offset};
    endcase
  end

  assign main_point = phase[1];

  // A point starts only while the FIFO has room for it
  assign held = (term == 2'd0) & main_point & (reserved == 4'(POINTS));
  assign issue = issuing & ~held;

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
    end else if (symbol_start) begin
      issuing <= 1'b1;
    end else if (issue && term == 2'd3 && phase == 2'd3 && block == 2'd3 && position == 4'd14) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_start) begin
      phase <= 2'd0;
      block <= 2'd0;
      position <= 4'd0;
      term <= 2'd0;
    end else if (issue) begin
      term <= term + 2'd1;
      if (term == 2'd3) begin
        case (phase)
          2'd0: phase <= with_bridge ? 2'd1 : 2'd2;
          2'd1: phase <= 2'd2;
          2'd2: phase <= 2'd3;
          default: begin
            position <= position + 4'd1;
            if (position == 4'd15) begin
              block <= block + 2'd1;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + {3'd0, issue & (term == 2'd0) & main_point} - {3'd0, point_pop};
    end
  end

  // E index (q * i) mod 64, split into quadrant and offset
  always_comb begin
    case (term)
      2'd0: index = -{point[4:0], 1'b0};
      2'd1: index = -point[5:0];
      2'd2: index = point[5:0];
      default: index = {point[4:0], 1'b0};
    endcase
  end

  assign cosine_offset = index[4] ? 5'd16 - {1'b0, index[3:0]} : {1'b0, index[3:0]};
  assign sine_offset = index[4] ? {1'b0, index[3:0]} : 5'd16 - {1'b0, index[3:0]};
  assign cosine_negative = index[4] ^ index[5];
  assign sine_negative = index[5];
  assign source = point[6] ? bridge_coefficient : coefficient;
  assign term_coefficient = source[32*term + 32 +: 32];

  // Stage 1: table inputs
  always_ff @(posedge clk_gated) begin
    table_cosine_offset <= cosine_offset;
    table_sine_offset <= sine_offset;
    table_cosine_negative <= cosine_negative;
    table_sine_negative <= sine_negative;
    table_coefficient <= term_coefficient;
  end

  // Stage 2: E value
  assign cosine_magnitude = quarter_cosine(table_cosine_offset);
  assign sine_magnitude = quarter_cosine(table_sine_offset);

  always_ff @(posedge clk_gated) begin
    e_real <= signed_value(cosine_magnitude, table_cosine_negative);
    e_imag <= signed_value(sine_magnitude, table_sine_negative);
    c_real <= table_coefficient[15:0];
    c_imag <= table_coefficient[31:16];
  end

  // Stages 3 and 4: complex product
  pnc_complex_multiply #(
    .CONJUGATE (1'b0),
    .ADDEND    (33'd0)
  ) u_multiply (
    .clk               (clk_gated),
    .multiplicand_real (c_real),
    .multiplicand_imag (c_imag),
    .multiplier_real   (e_real),
    .multiplier_imag   (e_imag),
    .product_real      (product_real),
    .product_imag      (product_imag)
  );

  // Stage 5: accumulate onto c0 * 32768 + 16384, the rounding term
  assign base_coefficient = stage_bridge[3] ? bridge_coefficient[31:0] : coefficient[31:0];
  assign initial_real = {{5{base_coefficient[15]}}, base_coefficient[15:0], 15'h4000};
  assign initial_imag = {{5{base_coefficient[31]}}, base_coefficient[31:16], 15'h4000};

  always_ff @(posedge clk_gated) begin
    if (stage_valid[3]) begin
      sum_real <= (stage_first[3] ? initial_real : sum_real) + 36'(product_real);
      sum_imag <= (stage_first[3] ? initial_imag : sum_imag) + 36'(product_imag);
    end
  end

  // Stage tags
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 4'd0;
      sum_last <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], issue};
      sum_last <= stage_valid[3] & stage_last[3];
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[2:0], term == 2'd0};
    stage_last <= {stage_last[2:0], term == 2'd3};
    stage_bridge <= {stage_bridge[2:0], point[6]};
    stage_main <= {stage_main[2:0], main_point};
    sum_bridge <= stage_bridge[3];
    sum_main <= stage_main[3];
  end

  // Saturate and store
  assign real_in_range = (&sum_real[35:30]) | ~(|sum_real[35:30]);
  assign imag_in_range = (&sum_imag[35:30]) | ~(|sum_imag[35:30]);
  assign point_real = real_in_range ? sum_real[30:15] : {sum_real[35], {15{~sum_real[35]}}};
  assign point_imag = imag_in_range ? sum_imag[30:15] : {sum_imag[35], {15{~sum_imag[35]}}};

  always_ff @(posedge clk_gated) begin
    if (sum_last && sum_main) begin
      queue[queue_write] <= {point_imag, point_real};
    end
    if (sum_last && !sum_main && !sum_bridge) begin
      point_63 <= {point_imag, point_real};
    end
    if (sum_last && !sum_main) begin
      point_64 <= {point_imag, point_real};
    end
  end

  // Last point of the bridge step written
  assign points_done = sum_last & ~sum_main & (sum_bridge | ~with_bridge);

  // p(63) is computed twice, and only its turn in the order reports saturation
  always_ff @(posedge clk) begin
    if (reset) begin
      sat_event <= 1'b0;
    end else begin
      sat_event <= sum_last & (sum_main | sum_bridge) & ~(real_in_range & imag_in_range);
    end
  end

  // Points to the interpolator
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= 4'd0;
    end else begin
      if (sum_last && sum_main) begin
        queue_write <= queue_write + POINT_BITS'(1);
      end
      if (point_pop) begin
        queue_read <= queue_read + POINT_BITS'(1);
      end
      queue_count <= queue_count + {3'd0, sum_last & sum_main} - {3'd0, point_pop};
    end
  end

  assign point_valid = queue_count != 4'd0;
  assign point_data = queue[queue_read];

  // RECIP = (floor(2^22 / L) + 1) >> 1, restoring division one bit a cycle
  assign remainder_shifted = {remainder, divide_count == 5'd23};

  always_ff @(posedge clk) begin
    if (reset) begin
      divide_count <= 5'd0;
    end else if (symbol_start) begin
      divide_count <= 5'd23;
    end else if (divide_count != 5'd0) begin
      divide_count <= divide_count - 5'd1;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (symbol_start) begin
      remainder <= 10'd0;
    end else if (divide_count != 5'd0) begin
      if (remainder_shifted >= {1'b0, length}) begin
        remainder <= 10'(remainder_shifted - {1'b0, length});
        quotient <= {quotient[16:0], 1'b1};
      end else begin
        remainder <= remainder_shifted[9:0];
        quotient <= {quotient[16:0], 1'b0};
      end
    end
  end

  assign recip = quotient[17:1] + {16'd0, quotient[0]};

  // Bridge step (p(64) - p(63)) * RECIP >> 5, shift and add over the 17 bits of RECIP
  assign difference_real = $signed({point_64[15], point_64[15:0]}) - $signed({point_63[15], point_63[15:0]});
  assign difference_imag = $signed({point_64[31], point_64[31:16]}) - $signed({point_63[31], point_63[31:16]});

  always_ff @(posedge clk) begin
    if (reset) begin
      bridge_pending <= 1'b0;
      multiply_count <= 5'd0;
    end else begin
      if (points_done) begin
        bridge_pending <= 1'b1;
      end else if (divide_count == 5'd0) begin
        bridge_pending <= 1'b0;
      end
      if (bridge_pending && divide_count == 5'd0) begin
        multiply_count <= 5'd17;
      end else if (multiply_count != 5'd0) begin
        multiply_count <= multiply_count - 5'd1;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (bridge_pending && divide_count == 5'd0) begin
      multiply_recip <= recip;
      addend_real <= 35'(difference_real);
      addend_imag <= 35'(difference_imag);
      step_real <= 35'd0;
      step_imag <= 35'd0;
    end else if (multiply_count != 5'd0) begin
      multiply_recip <= {1'b0, multiply_recip[16:1]};
      addend_real <= addend_real <<< 1;
      addend_imag <= addend_imag <<< 1;
      if (multiply_recip[0]) begin
        step_real <= step_real + addend_real;
        step_imag <= step_imag + addend_imag;
      end
    end
  end

  assign bridge_step = {32'(step_imag >>> 5), 32'(step_real >>> 5)};

  // Busy from start to the bridge step and the last point
  assign busy = issuing | (|stage_valid) | sum_last | bridge_pending | (divide_count != 5'd0) | (multiply_count != 5'd0);

endmodule
