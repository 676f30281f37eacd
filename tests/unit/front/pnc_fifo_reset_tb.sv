`timescale 1ns/1ps
// Core reset of the front cluster with fe_clk stopped, or with a few fe_clk edges, inside the pulse
module pnc_fifo_reset_tb;

  parameter int FFT_PAR = 4;

  localparam int LANES = FFT_PAR / 2;
  localparam int BEATS = 1024 / LANES;
  localparam int SAMPLES = 2048;
  localparam real CLK_PERIOD = 0.909;
  localparam real FE_PERIOD = 2.034;
  localparam int PULSE_CYCLES = 16;
  localparam int STOP_CYCLES = 300;
  localparam int READY_FE_CYCLES = 4;
  localparam int LOAD_BOUND_CYCLES = 1500;
  localparam real HOLD = 0.1;

  // Identity estimate: c0 = (32767, 0), every other coefficient 0. It derotates samples within
  // +-16383 to themselves, so the expected load is the stored symbol in load order.
  localparam logic [159:0] IDENTITY = 160'h7FFF;

  // Clocks: 1.1 GHz, and 491.52 MHz that the bench can stop
  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic lite_phase = 1'b0;
  int   fe_edges_left = -1;

  always #(CLK_PERIOD / 2) clk = ~clk;

  always @(negedge clk) begin
    lite_phase = ~lite_phase;
  end

  // fe_clk stops low. fe_edges_left counts the rising edges still allowed, -1 for no limit.
  initial begin
    #($urandom_range(0, 2033) * 0.001);
    forever begin
      #(FE_PERIOD / 2);
      if (fe_clk) begin
        fe_clk = 1'b0;
      end else if (fe_edges_left != 0) begin
        fe_clk = 1'b1;
        if (fe_edges_left > 0) begin
          fe_edges_left--;
        end
      end
    end
  end

  // Reset synchronizers and device. Both sets of FIFO reset ports are declared, the FIFO's own
  // synchronized resets (fifo_write_reset, fifo_write_reset_async, fifo_read_reset) and the older
  // pin and core reset (rst_n, reset), and .* connects whichever set the RTL has.
  logic rst_n = 1'b1;
  logic fe_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic lite_clk;
  logic fe_clk_muxed;
  logic lite_reset;
  logic lite_reset_async;
  logic reset;
  logic reset_async;
  logic fe_reset;
  logic fe_reset_async;
  logic fifo_write_reset;
  logic fifo_write_reset_async;
  logic fifo_read_reset;

  pnc_clock_reset u_clock_reset (.*);

  logic [31:0]           s_axis_tdata = '0;
  logic [7:0]            s_axis_tuser = '0;
  logic                  s_axis_tlast = 1'b0;
  logic                  s_axis_tvalid = 1'b0;
  logic                  s_axis_tready;
  logic [159:0]          est_data = '0;
  logic [7:0]            est_symbol = '0;
  logic                  est_long_cp = 1'b0;
  logic                  est_last = 1'b0;
  logic                  est_valid = 1'b0;
  logic                  est_ready;
  logic [8:0]            n_cp = 9'd144;
  logic [8:0]            n_cp_long = 9'd272;
  logic                  symbol_ready;
  logic                  symbol_start = 1'b0;
  logic                  load_valid;
  logic [FFT_PAR*32-1:0] load_data;
  logic [7:0]            load_symbol;
  logic                  sat_event;
  logic                  overflow_event;
  logic                  frame_error_event;
  logic                  estimate_error_event;
  logic                  symbol_drop_event;
  logic                  estimate_drop_event;

  pnc_front #(.FFT_PAR(FFT_PAR)) dut (
    .fe_clk (fe_clk_muxed),
    .*
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("%t FAIL %s", $realtime, message);
    end
  endtask

  // Sample source. A word counts as taken only on an fe_clk edge with tvalid and tready high,
  // and the source changes the bus HOLD after that edge.
  logic [40:0] stream [8192];
  int          gap [8192];
  int          stream_limit = 0;
  int          presented = 0;
  int          taken = 0;
  longint      cycle = 0;
  longint      last_taken_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge fe_clk_muxed) begin
    if (s_axis_tvalid && s_axis_tready) begin
      taken <= taken + 1;
      last_taken_cycle <= cycle;
    end
  end

  initial begin
    forever begin
      wait (presented < stream_limit);
      s_axis_tvalid = 1'b1;
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} = stream[presented];
      wait (taken > presented);
      #(HOLD);
      presented++;
      if (gap[presented - 1] != 0 || presented == stream_limit) begin
        s_axis_tvalid = 1'b0;
        if (gap[presented - 1] != 0) begin
          repeat (gap[presented - 1]) @(posedge fe_clk_muxed);
          #(HOLD);
        end
      end
    end
  end

  function automatic logic [31:0] random_sample();
    logic [15:0] i_part;
    logic [15:0] q_part;
    i_part = 16'($signed($urandom_range(0, 32000)) - 16000);
    q_part = 16'($signed($urandom_range(0, 32000)) - 16000);
    return {q_part, i_part};
  endfunction

  // Appends words to the stream, released to the source by release_words
  int stream_end = 0;

  task automatic add_fragment(input int length, input logic [7:0] number);
    for (int k = 0; k < length; k++) begin
      stream[stream_end] = {k == length - 1, number, random_sample()};
      gap[stream_end] = 0;
      stream_end++;
    end
  endtask

  logic [31:0] expected_samples [SAMPLES];

  task automatic add_symbol(input logic [7:0] number, input logic expected);
    for (int k = 0; k < SAMPLES; k++) begin
      stream[stream_end] = {k == SAMPLES - 1, number, random_sample()};
      gap[stream_end] = ($urandom_range(0, 7) < 6) ? 0 : $urandom_range(1, 3);
      if (expected) begin
        expected_samples[k] = stream[stream_end][31:0];
      end
      stream_end++;
    end
  endtask

  task automatic release_words();
    stream_limit = stream_end;
  endtask

  // Estimate source
  int est_taken = 0;
  longint est_taken_cycle = 0;

  always @(posedge clk) begin
    if (est_valid && est_ready) begin
      est_taken <= est_taken + 1;
      est_taken_cycle <= cycle;
    end
  end

  task automatic send_estimate(input logic [7:0] number);
    int previous;
    previous = est_taken;
    @(posedge clk);
    #(HOLD);
    est_data = IDENTITY;
    est_symbol = number;
    est_last = 1'b1;
    est_valid = 1'b1;
    wait (est_taken > previous);
    #(HOLD);
    est_valid = 1'b0;
  endtask

  // FFT side: start whenever a symbol is ready and check every load word
  logic [7:0] expected_symbol = '0;
  logic       loading = 1'b0;
  logic       check_symbol = 1'b0;
  int         starts = 0;
  int         loads_done = 0;
  int         beat = 0;
  longint     last_beat_cycle = 0;

  always @(posedge clk) begin
    symbol_start <= 1'b0;
    check_symbol <= symbol_start;
    if (reset) begin
      loading <= 1'b0;
    end else begin
      if (counting && !loading && symbol_ready && !symbol_start) begin
        symbol_start <= 1'b1;
        loading <= 1'b1;
        beat <= 0;
        starts <= starts + 1;
      end
      if (check_symbol && load_symbol != expected_symbol) begin
        fail($sformatf("load of symbol %0d, expected symbol %0d", load_symbol, expected_symbol));
      end
      if (load_valid) begin
        if (!loading) begin
          fail("load beat outside a load");
        end else begin
          for (int w = 0; w < LANES; w++) begin
            int k;
            int n;
            k = beat * LANES + w;
            n = (k & 255) | ((k >> 8) << 9);
            if (load_data[64*w +: 64] !== {expected_samples[n + 256], expected_samples[n]}) begin
              fail($sformatf("load beat %0d word %0d: %016x, expected %016x", beat, w, load_data[64*w +: 64],
                             {expected_samples[n + 256], expected_samples[n]}));
            end
          end
          beat <= beat + 1;
          if (beat == BEATS - 1) begin
            loading <= 1'b0;
            loads_done <= loads_done + 1;
            last_beat_cycle <= cycle;
          end
        end
      end
    end
  end

  // Flags, none expected once the first reset has ended
  logic counting = 1'b0;
  int   flags = 0;

  always @(posedge clk) begin
    if (counting && !reset) begin
      if (frame_error_event) fail("FRAME_ERR event");
      if (overflow_event) fail("OVERFLOW event");
      if (estimate_error_event) fail("estimate error event");
      if (symbol_drop_event) fail("symbol drop event");
      if (estimate_drop_event) fail("estimate drop event");
      if (sat_event) fail("saturation event");
      flags <= flags + int'(frame_error_event) + int'(overflow_event) + int'(estimate_error_event)
               + int'(symbol_drop_event) + int'(estimate_drop_event) + int'(sat_event);
    end
  end

  // s_axis_tready stays low from the fall of rst_n until fe_clk runs again
  logic    closed = 1'b0;
  logic    fe_stopped = 1'b0;
  realtime fall_time = 0;
  realtime last_fe_edge_at_fall = 0;
  realtime rise_time = 0;
  int      pulse_edges = 0;

  always @(posedge s_axis_tready) begin
    if (closed) begin
      fail($sformatf("s_axis_tready rose %0.3f ns after rst_n fell%s", $realtime - fall_time,
                     !rst_n ? ", rst_n low" : fe_stopped ? ", rst_n high and fe_clk stopped" : ""));
    end
  end

  realtime last_fe_edge = 0;

  always @(posedge fe_clk_muxed) begin
    last_fe_edge <= $realtime;
    if (!rst_n && closed) begin
      pulse_edges <= pulse_edges + 1;
    end
  end

  task automatic reset_pulse();
    #(PULSE_CYCLES * CLK_PERIOD + $urandom_range(0, 800) * 0.001);
    rise_time = $realtime;
    rst_n = 1'b1;
  endtask

  task automatic expect_ready(input realtime limit, input string what);
    realtime from;
    from = $realtime;
    fork
      begin
        wait (s_axis_tready);
      end
      begin
        #(limit);
      end
    join_any
    disable fork;
    if (!s_axis_tready) begin
      fail($sformatf("s_axis_tready still low %0.3f ns after %s", limit, what));
    end else begin
      $display("s_axis_tready high %0.3f ns after %s", $realtime - from, what);
    end
  endtask

  task automatic restart_fe_clk();
    fe_edges_left = -1;
    @(posedge fe_clk_muxed);
    fe_stopped = 1'b0;
    closed = 1'b0;
    expect_ready(READY_FE_CYCLES * FE_PERIOD + HOLD, "fe_clk restarted");
  endtask

  // Cases: stopped (fe_clk stopped before the pulse, stream idle), edges0 to edges3 (fe_clk stops
  // after that many rising edges in the pulse, a fragment and a symbol waiting), running
  string       case_name;
  int          seed;
  int          pulse_edge_limit;
  logic [7:0]  number;
  int          fragment;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "no +case=NAME");
    end
    case (case_name)
      "stopped": pulse_edge_limit = 0;
      "edges0": pulse_edge_limit = 0;
      "edges1": pulse_edge_limit = 1;
      "edges2": pulse_edge_limit = 2;
      "edges3": pulse_edge_limit = 3;
      "running": pulse_edge_limit = -1;
      default: $fatal(1, "unknown case %s", case_name);
    endcase
    number = 8'($urandom_range(0, 255));

    // First reset, then a fragment that is dropped and leaves both pointers away from zero
    #0.05;
    rst_n = 1'b0;
    fe_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #($urandom_range(1, 800) * 0.001);
    fe_rst_n = 1'b1;
    #($urandom_range(1, 800) * 0.001);
    rst_n = 1'b1;
    expect_ready(40 * CLK_PERIOD, "the first reset");
    counting = 1'b1;
    fragment = $urandom_range(3, 13);
    add_fragment(fragment, 8'hEE);
    release_words();
    wait (taken == stream_limit);
    repeat (40) @(posedge clk);
    $display("FIGURE lead_fragment %0d", fragment);

    if (case_name == "stopped") begin
      fe_edges_left = 0;
      #(FE_PERIOD);
      fe_stopped = 1'b1;
      repeat ($urandom_range(5, 40)) @(posedge clk);
      #($urandom_range(1, 900) * 0.001);
      fall_time = $realtime;
      last_fe_edge_at_fall = last_fe_edge;
      rst_n = 1'b0;
      closed = 1'b1;
      #0.001;
      if (s_axis_tready) fail("s_axis_tready not dropped at the fall of rst_n");
      reset_pulse();
      repeat (STOP_CYCLES) @(posedge clk);
      #($urandom_range(1, 900) * 0.001);
      restart_fe_clk();

      // Symbol n ends the dropped part, n + 1 is stored and loaded
      add_symbol(number, 1'b0);
      add_symbol(number + 8'd1, 1'b1);
      expected_symbol = number + 8'd1;
      release_words();
      send_estimate(number + 8'd1);
    end else begin
      repeat ($urandom_range(5, 40)) @(posedge clk);
      #($urandom_range(1, 900) * 0.001);
      // The seed, not the generator, picks the fragment length, so a few seeds cover 1 to 3
      fragment = $value$plusargs("verilator+seed+%d", seed) ? 1 + seed % 3 : $urandom_range(1, 3);
      add_fragment(fragment, number - 8'd1);
      add_symbol(number, 1'b1);
      expected_symbol = number;
      fall_time = $realtime;
      last_fe_edge_at_fall = last_fe_edge;
      rst_n = 1'b0;
      closed = 1'b1;
      fe_edges_left = pulse_edge_limit;
      fe_stopped = pulse_edge_limit >= 0;
      release_words();
      #0.001;
      if (s_axis_tready) fail("s_axis_tready not dropped at the fall of rst_n");
      reset_pulse();
      if (pulse_edge_limit < 0) begin
        closed = 1'b0;
        expect_ready(PULSE_CYCLES * CLK_PERIOD + 4 * FE_PERIOD, "rst_n rose");
        repeat (STOP_CYCLES) @(posedge clk);
      end else begin
        repeat (STOP_CYCLES) @(posedge clk);
        #($urandom_range(1, 900) * 0.001);
        restart_fe_clk();
      end
      send_estimate(number);
      $display("FIGURE pulse_fragment %0d", fragment);
    end
    $display("FIGURE fall_after_fe_edge_ns %0.3f", fall_time - last_fe_edge_at_fall);
    $display("FIGURE pulse_ns %0.3f", rise_time - fall_time);
    $display("FIGURE fe_edges_in_pulse %0d", pulse_edges);
    if (pulse_edge_limit >= 0 && pulse_edges != pulse_edge_limit) begin
      fail($sformatf("%0d fe_clk edges in the pulse, the case asks for %0d", pulse_edges, pulse_edge_limit));
    end

    // The expected symbol loads whole, once, within the bound
    fork
      begin
        wait (loads_done >= 1 && taken == stream_limit);
      end
      begin
        #((stream_limit - taken) * 4 * FE_PERIOD + 2 * LOAD_BOUND_CYCLES * CLK_PERIOD);
      end
    join_any
    disable fork;
    if (taken != stream_limit) begin
      fail($sformatf("%0d of %0d words taken", taken, stream_limit));
    end
    if (loads_done == 0) begin
      fail($sformatf("no load of symbol %0d", expected_symbol));
    end else begin
      longint ready_cycle;
      ready_cycle = (last_taken_cycle > est_taken_cycle) ? last_taken_cycle : est_taken_cycle;
      $display("FIGURE load_cycles %0d", last_beat_cycle - ready_cycle);
      if (last_beat_cycle - ready_cycle > LOAD_BOUND_CYCLES) begin
        fail($sformatf("load ended %0d cycles after its last sample and estimate, bound %0d",
                       last_beat_cycle - ready_cycle, LOAD_BOUND_CYCLES));
      end
    end
    repeat (3000) @(posedge clk);
    if (starts != 1 || loads_done != 1) begin
      fail($sformatf("%0d starts and %0d loads, expected one of symbol %0d", starts, loads_done, expected_symbol));
    end
    $display("case %s FFT_PAR %0d: symbol %0d, %0d words taken, %0d loads, %0d flags", case_name, FFT_PAR,
             expected_symbol, taken, loads_done, flags);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
