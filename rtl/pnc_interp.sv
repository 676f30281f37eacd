// Interpolator: phasors for every loaded sample, linear between the coarse points.
// The low state covers the samples with bit 8 clear and the high state their partners n+256;
// both move to a new 32-sample segment on the same beat. While one segment runs, the points
// of the next are taken from the trajectory's FIFO and its steps computed, and within a
// segment an accumulator adds the step, which gives exactly (p(i) * 2^16 + t * step + 2^15) >> 16.
module pnc_interp #(
  parameter int FFT_PAR = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  start,
  input  logic                  point_valid,
  input  logic [31:0]           point_data,
  output logic                  point_pop,
  input  logic [63:0]           bridge_step,
  output logic                  read_start,
  input  logic                  read_valid,
  input  logic [FFT_PAR*16-1:0] read_low,
  input  logic [FFT_PAR*16-1:0] read_high,
  output logic                  rotate_valid,
  output logic [FFT_PAR*16-1:0] rotate_sample_low,
  output logic [FFT_PAR*16-1:0] rotate_sample_high,
  output logic [FFT_PAR*16-1:0] rotate_phasor_low,
  output logic [FFT_PAR*16-1:0] rotate_phasor_high
);

  localparam int LANES = FFT_PAR / 2;
  localparam int SEGMENT_BEATS = 32 / LANES;
  localparam int BEAT_BITS = $clog2(SEGMENT_BEATS);
  localparam int ADVANCE = $clog2(LANES);

  // The slot read starts this many cycles after the symbol, so that the trajectory stays
  // ahead of a load that has no back-pressure. The assertion below checks it.
  localparam int LEAD = 64;

  logic                 priming;
  logic [6:0]           lead_count;
  logic [2:0]           fetch_step;
  logic                 fetch_done;
  logic                 fetch_take;
  logic                 fetch_wait;
  logic [4:0]           fetch_group;
  logic [2:0]           block_segment;
  logic                 first_group;
  logic                 last_group;
  logic                 prime_transfer;
  logic                 last_beat;
  logic                 transfer;
  logic [BEAT_BITS-1:0] beat;
  logic signed [16:0]   low_difference_real;
  logic signed [16:0]   low_difference_imag;
  logic signed [16:0]   high_difference_real;
  logic signed [16:0]   high_difference_imag;

  // Fetched for the next segment
  logic [31:0]          low_start;
  logic [31:0]          low_end;
  logic [31:0]          high_start;
  logic [31:0]          high_end;
  logic [31:0]          block_point;
  logic [31:0]          next_low_step_real;
  logic [31:0]          next_low_step_imag;
  logic [31:0]          next_high_step_real;
  logic [31:0]          next_high_step_imag;

  // Current segment
  logic [31:0]          low_base_real;
  logic [31:0]          low_base_imag;
  logic [31:0]          high_base_real;
  logic [31:0]          high_base_imag;
  logic [31:0]          low_step_real;
  logic [31:0]          low_step_imag;
  logic [31:0]          high_step_real;
  logic [31:0]          high_step_imag;
  logic [31:0]          low_triple_real;
  logic [31:0]          low_triple_imag;
  logic [31:0]          high_triple_real;
  logic [31:0]          high_triple_imag;

  logic [31:0]          low_offset_real [LANES];
  logic [31:0]          low_offset_imag [LANES];
  logic [31:0]          high_offset_real [LANES];
  logic [31:0]          high_offset_imag [LANES];
  logic [31:0]          low_sum_real [LANES];
  logic [31:0]          low_sum_imag [LANES];
  logic [31:0]          high_sum_real [LANES];
  logic [31:0]          high_sum_imag [LANES];

  // Group g runs low segment 16 (g / 8) + g mod 8 and high segment 8 above it
  assign block_segment = fetch_group[2:0];
  assign first_group = fetch_group == 5'd0;
  assign last_group = fetch_group == 5'd31;

  assign prime_transfer = priming & fetch_done & (lead_count == 7'd0);
  assign last_beat = read_valid & (beat == BEAT_BITS'(SEGMENT_BEATS - 1));
  assign transfer = prime_transfer | last_beat;

  // Points taken from the FIFO in each group: p(0) in the first, the low end unless it is
  // the point held from the block start, the high start at a block start, and the high end
  // everywhere but the last group, whose step is the bridge step
  always_comb begin
    case (fetch_step)
      3'd1: fetch_take = first_group;
      3'd2: fetch_take = block_segment != 3'd7;
      3'd3: fetch_take = block_segment == 3'd0;
      3'd4: fetch_take = !last_group;
      default: fetch_take = 1'b0;
    endcase
  end

  assign point_pop = fetch_take & point_valid;
  assign fetch_wait = fetch_take & ~point_valid;

  // Fetch sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      priming <= 1'b0;
      lead_count <= 7'd0;
      fetch_step <= 3'd0;
      fetch_done <= 1'b0;
      read_start <= 1'b0;
    end else begin
      if (start) begin
        priming <= 1'b1;
        lead_count <= 7'(LEAD);
      end else begin
        if (prime_transfer) begin
          priming <= 1'b0;
        end
        if (lead_count != 7'd0) begin
          lead_count <= lead_count - 7'd1;
        end
      end
      if (start || (transfer && !last_group)) begin
        fetch_step <= 3'd1;
      end else if (fetch_step != 3'd0 && !fetch_wait) begin
        fetch_step <= fetch_step + 3'd1;
      end
      if (start || prime_transfer) begin
        fetch_done <= 1'b0;
      end else if (fetch_step == 3'd7) begin
        fetch_done <= 1'b1;
      end
      read_start <= prime_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_group <= 5'd0;
    end else if (transfer && !last_group) begin
      fetch_group <= fetch_group + 5'd1;
    end
  end

  assign low_difference_real = $signed({low_end[15], low_end[15:0]}) - $signed({low_start[15], low_start[15:0]});
  assign low_difference_imag = $signed({low_end[31], low_end[31:16]}) - $signed({low_start[31], low_start[31:16]});
  assign high_difference_real = $signed({high_end[15], high_end[15:0]}) - $signed({high_start[15], high_start[15:0]});
  assign high_difference_imag = $signed({high_end[31], high_end[31:16]}) - $signed({high_start[31], high_start[31:16]});

  always_ff @(posedge clk) begin
    if (!fetch_wait) begin
      case (fetch_step)
        3'd1: begin
          if (first_group) begin
            low_start <= point_data;
          end else if (block_segment == 3'd0) begin
            low_start <= high_end;
          end else begin
            low_start <= low_end;
          end
        end
        3'd2: begin
          low_end <= (block_segment == 3'd7) ? block_point : point_data;
        end
        3'd3: begin
          if (block_segment == 3'd0) begin
            high_start <= point_data;
            block_point <= point_data;
          end else begin
            high_start <= high_end;
          end
        end
        3'd4: begin
          high_end <= point_data;
        end
        3'd5: begin
          next_low_step_real <= {{4{low_difference_real[16]}}, low_difference_real, 11'd0};
          next_low_step_imag <= {{4{low_difference_imag[16]}}, low_difference_imag, 11'd0};
        end
        3'd6: begin
          if (last_group) begin
            next_high_step_real <= bridge_step[31:0];
            next_high_step_imag <= bridge_step[63:32];
          end else begin
            next_high_step_real <= {{4{high_difference_real[16]}}, high_difference_real, 11'd0};
            next_high_step_imag <= {{4{high_difference_imag[16]}}, high_difference_imag, 11'd0};
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Three steps, for the fourth lane at FFT_PAR = 8
  generate
    if (LANES > 2) begin : g_triple
      logic [31:0] next_low_triple_real;
      logic [31:0] next_low_triple_imag;
      logic [31:0] next_high_triple_real;
      logic [31:0] next_high_triple_imag;

      always_ff @(posedge clk) begin
        if (fetch_step == 3'd6) begin
          next_low_triple_real <= next_low_step_real + {next_low_step_real[30:0], 1'b0};
          next_low_triple_imag <= next_low_step_imag + {next_low_step_imag[30:0], 1'b0};
        end
        if (fetch_step == 3'd7) begin
          next_high_triple_real <= next_high_step_real + {next_high_step_real[30:0], 1'b0};
          next_high_triple_imag <= next_high_step_imag + {next_high_step_imag[30:0], 1'b0};
        end
        if (transfer) begin
          low_triple_real <= next_low_triple_real;
          low_triple_imag <= next_low_triple_imag;
          high_triple_real <= next_high_triple_real;
          high_triple_imag <= next_high_triple_imag;
        end
      end
    end else begin : g_no_triple
      assign low_triple_real = 32'd0;
      assign low_triple_imag = 32'd0;
      assign high_triple_real = 32'd0;
      assign high_triple_imag = 32'd0;
    end
  endgenerate

  // At FFT_PAR = 8 a segment lasts eight beats and a fetch seven cycles, so a fetch that
  // waits on the FIFO is late
  always_ff @(posedge clk) begin
    if (!reset && last_beat) begin
      assert (fetch_step == 3'd0);
    end
  end

  // Beat count within a segment
  always_ff @(posedge clk) begin
    if (reset || prime_transfer) begin
      beat <= '0;
    end else if (read_valid) begin
      beat <= beat + BEAT_BITS'(1);
    end
  end

  // Segment start or advance by LANES steps
  always_ff @(posedge clk) begin
    if (transfer) begin
      low_base_real <= {low_start[15:0], 16'h8000};
      low_base_imag <= {low_start[31:16], 16'h8000};
      high_base_real <= {high_start[15:0], 16'h8000};
      high_base_imag <= {high_start[31:16], 16'h8000};
      low_step_real <= next_low_step_real;
      low_step_imag <= next_low_step_imag;
      high_step_real <= next_high_step_real;
      high_step_imag <= next_high_step_imag;
    end else if (read_valid) begin
      low_base_real <= low_base_real + (low_step_real << ADVANCE);
      low_base_imag <= low_base_imag + (low_step_imag << ADVANCE);
      high_base_real <= high_base_real + (high_step_real << ADVANCE);
      high_base_imag <= high_base_imag + (high_step_imag << ADVANCE);
    end
  end

  // Lanes t .. t + LANES - 1
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      case (j)
        0: begin
          low_offset_real[j] = 32'd0;
          low_offset_imag[j] = 32'd0;
          high_offset_real[j] = 32'd0;
          high_offset_imag[j] = 32'd0;
        end
        1: begin
          low_offset_real[j] = low_step_real;
          low_offset_imag[j] = low_step_imag;
          high_offset_real[j] = high_step_real;
          high_offset_imag[j] = high_step_imag;
        end
        2: begin
          low_offset_real[j] = {low_step_real[30:0], 1'b0};
          low_offset_imag[j] = {low_step_imag[30:0], 1'b0};
          high_offset_real[j] = {high_step_real[30:0], 1'b0};
          high_offset_imag[j] = {high_step_imag[30:0], 1'b0};
        end
        default: begin
          low_offset_real[j] = low_triple_real;
          low_offset_imag[j] = low_triple_imag;
          high_offset_real[j] = high_triple_real;
          high_offset_imag[j] = high_triple_imag;
        end
      endcase
      low_sum_real[j] = low_base_real + low_offset_real[j];
      low_sum_imag[j] = low_base_imag + low_offset_imag[j];
      high_sum_real[j] = high_base_real + high_offset_real[j];
      high_sum_imag[j] = high_base_imag + high_offset_imag[j];
    end
  end

  // Phasors and samples to the derotator
  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      rotate_sample_low <= read_low;
      rotate_sample_high <= read_high;
      for (int j = 0; j < LANES; j++) begin
        rotate_phasor_low[32*j +: 32] <= {low_sum_imag[j][31:16], low_sum_real[j][31:16]};
        rotate_phasor_high[32*j +: 32] <= {high_sum_imag[j][31:16], high_sum_real[j][31:16]};
      end
    end
  end

endmodule
