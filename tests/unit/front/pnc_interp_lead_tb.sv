`timescale 1ns/1ps
// Interpolator bench: symbols whose points reach the FIFO up to 250 cycles after the start. The slot read must
// wait for the lead and for the first group's points, and every phasor of the symbol must match the reference.
module pnc_interp_lead_tb;

  parameter int FFT_PAR = 4;

  localparam int LANES = FFT_PAR / 2;
  localparam int SEGMENT_BEATS = 32 / LANES;
  localparam int BEATS = 1024 / LANES;
  localparam int LEAD = 64;
  localparam int READ_LATENCY = 3;
  localparam int DELAYS = 14;
  localparam int DELAY [DELAYS] = '{0, 20, 40, 56, 58, 59, 60, 61, 62, 64, 70, 100, 180, 250};

  logic clk = 1'b0;

  always #0.4545 clk = ~clk;

  logic                  reset = 1'b1;
  logic                  start = 1'b0;
  logic                  point_valid;
  logic [31:0]           point_data;
  logic                  point_pop;
  logic [63:0]           bridge_step = '0;
  logic                  read_start;
  logic                  read_valid = 1'b0;
  logic [FFT_PAR*16-1:0] read_low = '0;
  logic [FFT_PAR*16-1:0] read_high = '0;
  logic                  rotate_valid;
  logic [FFT_PAR*16-1:0] rotate_sample_low;
  logic [FFT_PAR*16-1:0] rotate_sample_high;
  logic [FFT_PAR*16-1:0] rotate_phasor_low;
  logic [FFT_PAR*16-1:0] rotate_phasor_high;

  pnc_interp #(.FFT_PAR(FFT_PAR)) dut (
    .clk                (clk),
    .reset              (reset),
    .start              (start),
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

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Coarse points p(0..63) of the symbol, in the order in which the trajectory's FIFO gives them
  logic [31:0] points [64];
  logic [31:0] order [64];
  int          order_length;

  function automatic void make_order();
    order_length = 0;
    order[order_length++] = points[0];
    for (int block = 0; block < 4; block++) begin
      order[order_length++] = points[16 * block + 1];
      order[order_length++] = points[16 * block + 8];
      order[order_length++] = points[16 * block + 9];
      for (int k = 2; k < 8; k++) begin
        order[order_length++] = points[16 * block + k];
        order[order_length++] = points[16 * block + k + 8];
      end
      if (block < 3) begin
        order[order_length++] = points[16 * block + 16];
      end
    end
  endfunction

  // FIFO: every point is there from available_at on
  int available_at = 0;
  int taken = 0;
  int first_group_end = -1;

  assign point_valid = (cycle >= available_at) && (taken < order_length);
  assign point_data = point_valid ? order[taken] : 32'hxxxx_xxxx;

  always @(posedge clk) begin
    if (point_pop) begin
      if (!point_valid) begin
        fail("point popped from an empty FIFO");
      end
      taken <= taken + 1;
      if (taken == 3) begin
        first_group_end <= cycle;
      end
    end
  end

  // Reference phasor of sample t of segment s, one part (0 real, 1 imaginary)
  function automatic logic [15:0] phasor_part(input int segment, input int t, input int part);
    logic [31:0] base;
    logic [31:0] step;
    logic [16:0] difference;

    base = {points[segment][16*part +: 16], 16'h8000};
    if (segment == 63) begin
      step = bridge_step[32*part +: 32];
    end else begin
      difference = 17'($signed(points[segment + 1][16*part +: 16])) - 17'($signed(points[segment][16*part +: 16]));
      step = {{4{difference[16]}}, difference, 11'd0};
    end
    return 16'((base + 32'(t) * step) >> 16);
  endfunction

  function automatic logic [31:0] phasor(input int segment, input int t);
    return {phasor_part(segment, t, 1), phasor_part(segment, t, 0)};
  endfunction

  // Slot read: beats in group order, with no gap, READ_LATENCY cycles after read_start
  int read_starts = 0;
  int read_start_cycle = -1;
  int beat_sent = 0;
  int beat_checked = 0;
  int phasors_checked = 0;
  bit reading = 1'b0;
  int read_wait = 0;
  logic [FFT_PAR*16-1:0] sent_low [BEATS];
  logic [FFT_PAR*16-1:0] sent_high [BEATS];

  always @(posedge clk) begin
    if (read_start) begin
      read_starts <= read_starts + 1;
      read_start_cycle <= cycle;
      reading <= 1'b1;
      read_wait <= READ_LATENCY;
    end
  end

  always @(negedge clk) begin
    read_valid = 1'b0;
    if (reading) begin
      if (read_wait > 1) begin
        read_wait--;
      end else if (beat_sent < BEATS) begin
        read_valid = 1'b1;
        for (int k = 0; k < FFT_PAR; k++) begin
          read_low[16*k +: 16] = 16'($urandom);
          read_high[16*k +: 16] = 16'($urandom);
        end
        sent_low[beat_sent] = read_low;
        sent_high[beat_sent] = read_high;
        beat_sent++;
      end else begin
        reading = 1'b0;
      end
    end
  end

  // Phasors and samples of each beat
  always @(posedge clk) begin
    int group;
    int low_segment;
    int t;

    if (rotate_valid && !reset) begin
      if (beat_checked >= BEATS) begin
        fail("more rotate beats than the symbol has");
      end else begin
        group = beat_checked / SEGMENT_BEATS;
        low_segment = 16 * (group / 8) + group % 8;
        if (rotate_sample_low !== sent_low[beat_checked] || rotate_sample_high !== sent_high[beat_checked]) begin
          fail($sformatf("beat %0d: samples differ from the read", beat_checked));
        end
        for (int j = 0; j < LANES; j++) begin
          t = (beat_checked % SEGMENT_BEATS) * LANES + j;
          if (rotate_phasor_low[32*j +: 32] !== phasor(low_segment, t)) begin
            fail($sformatf("beat %0d lane %0d: low phasor %h, reference %h (segment %0d, t %0d)", beat_checked, j,
                           rotate_phasor_low[32*j +: 32], phasor(low_segment, t), low_segment, t));
          end
          if (rotate_phasor_high[32*j +: 32] !== phasor(low_segment + 8, t)) begin
            fail($sformatf("beat %0d lane %0d: high phasor %h, reference %h (segment %0d, t %0d)", beat_checked, j,
                           rotate_phasor_high[32*j +: 32], phasor(low_segment + 8, t), low_segment + 8, t));
          end
          phasors_checked += 2;
        end
      end
      beat_checked <= beat_checked + 1;
    end
  end

  // The run ends at the first symbol with an error, because a slot read that starts early also trips the
  // interpolator's own assertion, which stops a Verilator run
  task automatic finish();
    $display("phasors checked %0d", phasors_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // One symbol: start, points after delay cycles, the read, then the check of its timing and length
  task automatic symbol(input int delay);
    int start_cycle;
    int waited;
    int expected;
    int starts_before;
    logic [16:0] bridge_difference [2];

    for (int k = 0; k < 64; k++) begin
      points[k] = $urandom;
    end
    for (int part = 0; part < 2; part++) begin
      bridge_difference[part] = 17'($signed(16'($urandom))) - 17'($signed(points[63][16*part +: 16]));
      bridge_step[32*part +: 32] = {{4{bridge_difference[part][16]}}, bridge_difference[part], 11'd0};
    end
    make_order();
    taken = 0;
    first_group_end = -1;
    beat_sent = 0;
    beat_checked = 0;
    starts_before = read_starts;

    @(negedge clk);
    start = 1'b1;
    start_cycle = cycle;
    available_at = cycle + 1 + delay;
    @(negedge clk);
    start = 1'b0;

    waited = 0;
    while (read_starts == starts_before && waited < LEAD + 400) begin
      @(negedge clk);
      waited++;
    end
    if (read_starts == starts_before) begin
      fail($sformatf("delay %0d: no read_start", delay));
      finish();
    end

    // prime_transfer needs the lead and the seven fetch steps, whose fourth pops the last point
    expected = start_cycle + LEAD + 2;
    if (first_group_end >= 0 && first_group_end + 5 > expected) begin
      expected = first_group_end + 5;
    end
    if (first_group_end < 0 || read_start_cycle < first_group_end) begin
      fail($sformatf("delay %0d: read_start at %0d, before the first group's four points (last at %0d)", delay,
                     read_start_cycle, first_group_end));
    end else if (read_start_cycle != expected) begin
      fail($sformatf("delay %0d: read_start at %0d, expected %0d", delay, read_start_cycle, expected));
    end
    if (errors > 0) begin
      finish();
    end

    waited = 0;
    while ((beat_checked < BEATS || reading) && waited < 2 * BEATS + 100) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
    if (beat_checked != BEATS) begin
      fail($sformatf("delay %0d: %0d rotate beats, not %0d", delay, beat_checked, BEATS));
    end
    if (taken != 64) begin
      fail($sformatf("delay %0d: %0d points taken, not 64", delay, taken));
    end
    if (read_starts != starts_before + 1) begin
      fail($sformatf("delay %0d: %0d read starts", delay, read_starts - starts_before));
    end
    $display("delay %0d: start %0d, last first-group point %0d, read_start %0d", delay, start_cycle,
             first_group_end, read_start_cycle);
    if (errors > 0) begin
      finish();
    end
  endtask

  initial begin
    order_length = 0;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);
    for (int k = 0; k < DELAYS; k++) begin
      symbol(DELAY[k]);
    end
    finish();
  end

endmodule
