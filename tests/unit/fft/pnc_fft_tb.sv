// Unit bench of the FFT cluster: loads symbols through the load interface and compares every beat with the model
`timescale 1ns/1ps

module pnc_fft_tb;

  parameter int FFT_PAR = 4;

  localparam int LOAD_WORDS = FFT_PAR / 2;
  localparam int LOAD_BEATS = 1024 / LOAD_WORDS;
  localparam int MAX_SYMBOLS = 3;
  localparam int FIRST_SYMBOL = 254;

  // Settings
  string vectors;
  int    symbols = MAX_SYMBOLS;
  int    stall_percent = 0;
  int    gap_percent = 0;
  bit    busy_accesses = 0;
  bit    mid_reset = 0;
  int    failures = 0;
  int    cycle = 0;

  // Ports
  logic                  clk = 1'b0;
  logic                  reset = 1'b1;
  logic                  scan_en = 1'b0;
  logic                  enable = 1'b0;
  logic [11:0]           scale = '0;
  logic                  symbol_ready = 1'b0;
  logic                  symbol_start;
  logic                  load_valid = 1'b0;
  logic [FFT_PAR*32-1:0] load_data = '0;
  logic [7:0]            load_symbol = '0;
  logic [63:0]           m_axis_tdata;
  logic [7:0]            m_axis_tuser;
  logic                  m_axis_tlast;
  logic                  m_axis_tvalid;
  logic                  m_axis_tready = 1'b0;
  logic                  tw_req = 1'b0;
  logic                  tw_write = 1'b0;
  logic [7:0]            tw_addr = '0;
  logic [63:0]           tw_wdata = '0;
  logic                  tw_ack;
  logic                  tw_err;
  logic [63:0]           tw_rdata;
  logic                  sat_event;
  logic                  symbol_done_event;
  logic                  engine_busy;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  pnc_fft #(
    .FFT_PAR (FFT_PAR)
  ) dut (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .enable            (enable),
    .scale             (scale),
    .symbol_ready      (symbol_ready),
    .symbol_start      (symbol_start),
    .load_valid        (load_valid),
    .load_data         (load_data),
    .load_symbol       (load_symbol),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .tw_req            (tw_req),
    .tw_write          (tw_write),
    .tw_addr           (tw_addr),
    .tw_wdata          (tw_wdata),
    .tw_ack            (tw_ack),
    .tw_err            (tw_err),
    .tw_rdata          (tw_rdata),
    .sat_event         (sat_event),
    .symbol_done_event (symbol_done_event),
    .engine_busy       (engine_busy)
  );

  // Vectors
  logic [63:0] twiddle_words [256];
  logic [63:0] load_words [MAX_SYMBOLS*1024];
  logic [63:0] bin_beats [MAX_SYMBOLS*1024];
  logic [31:0] sat_counts [MAX_SYMBOLS];
  logic [11:0] scales [MAX_SYMBOLS];

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    failures++;
  endtask

  // Twiddle store accesses: toggle the request at a falling edge, so the decision edge is the next rising
  // edge and sees the engine_busy shown now. A write that is to be refused carries inverted data, so it
  // would show in the bins and in later reads.
  bit access_open = 1'b0;
  bit enable_at_toggle = 1'b0;
  bit access_open_before = 1'b0;
  int accesses_ok = 0;
  int accesses_refused = 0;

  always @(negedge clk) begin
    access_open_before <= access_open;
  end

  task automatic twiddle_access(input bit write, input logic [7:0] address, input logic [63:0] data,
                                output bit error, output logic [63:0] read_value);
    bit expect_error;
    bit ack_before;
    int wait_cycles;

    @(negedge clk);
    expect_error = engine_busy;
    ack_before = tw_ack;
    tw_write = write;
    tw_addr = address;
    tw_wdata = expect_error ? ~data : data;
    tw_req = ~tw_req;
    access_open = ~expect_error;
    if (enable_at_toggle) begin
      enable = 1'b1;
      enable_at_toggle = 1'b0;
    end
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (tw_ack == ack_before && wait_cycles < 20);
    access_open = 1'b0;
    error = tw_err;
    read_value = tw_rdata;
    if (tw_ack == ack_before) begin
      fail("twiddle access without acknowledge");
    end
    if (tw_err != expect_error) begin
      fail($sformatf("twiddle access error %0b, engine busy was %0b", tw_err, expect_error));
    end
    if (expect_error) begin
      accesses_refused++;
    end else begin
      accesses_ok++;
    end
  endtask

  task automatic write_twiddles();
    bit error;
    logic [63:0] value;

    for (int word = 0; word < 256; word++) begin
      twiddle_access(1'b1, 8'(word), twiddle_words[word], error, value);
    end
    for (int check = 0; check < 16; check++) begin
      int word;
      word = $urandom_range(255);
      twiddle_access(1'b0, 8'(word), '0, error, value);
      if (value !== twiddle_words[word]) begin
        fail($sformatf("twiddle word %0d reads %h", word, value));
      end
    end
  endtask

  // Accesses during symbols
  bit stop_accesses = 1'b0;

  task automatic busy_access_loop();
    bit error;
    logic [63:0] value;
    int word;

    while (!stop_accesses) begin
      repeat ($urandom_range(40, 3)) @(negedge clk);
      word = $urandom_range(255);
      if ($urandom_range(1)) begin
        twiddle_access(1'b1, 8'(word), twiddle_words[word], error, value);
      end else begin
        twiddle_access(1'b0, 8'(word), '0, error, value);
        if (!error && value !== twiddle_words[word]) begin
          fail($sformatf("twiddle word %0d reads %h", word, value));
        end
      end
    end
  endtask

  // ENABLE rises together with a twiddle read while the first symbol is ready: the start must wait
  task automatic held_start();
    bit error;
    logic [63:0] value;

    while (!symbol_ready) begin
      @(negedge clk);
    end
    enable_at_toggle = 1'b1;
    twiddle_access(1'b0, 8'd17, '0, error, value);
    if (value !== twiddle_words[17]) begin
      fail("twiddle word 17 read at the start");
    end
  endtask

  // Front: raises symbol_ready, waits for the start, then streams the load with random gaps
  int load_first_cycle [MAX_SYMBOLS];
  int start_cycle [MAX_SYMBOLS];

  task automatic front(input int count, input bit first_only);
    for (int symbol = 0; symbol < count; symbol++) begin
      @(negedge clk);
      symbol_ready = 1'b1;
      scale = scales[symbol];
      while (!symbol_start) begin
        @(negedge clk);
      end
      start_cycle[symbol] = cycle;
      symbol_ready = 1'b0;
      scale = 12'($urandom);
      load_symbol = 8'(FIRST_SYMBOL + symbol);
      repeat ($urandom_range(300, 1)) @(negedge clk);
      for (int beat = 0; beat < LOAD_BEATS; beat++) begin
        while ($urandom_range(99) < gap_percent) begin
          @(negedge clk);
        end
        load_valid = 1'b1;
        for (int word = 0; word < LOAD_WORDS; word++) begin
          load_data[word*64 +: 64] = load_words[symbol*1024 + beat*LOAD_WORDS + word];
        end
        if (beat == 0) begin
          load_first_cycle[symbol] = cycle;
        end
        @(negedge clk);
        load_valid = 1'b0;
        load_data = {FFT_PAR{32'hDEAD_BEEF}};
      end
      if (first_only) begin
        return;
      end
    end
  endtask

  // Output: random tready, every beat against the model, AXI4-Stream stability
  int beats_seen = 0;
  int first_beat_cycle [MAX_SYMBOLS];
  int last_beat_cycle [MAX_SYMBOLS];
  int done_events = 0;
  bit held = 1'b0;
  logic [72:0] held_value;

  task automatic receive(input int count);
    int symbol;
    int beat;

    while (beats_seen < count * 1024) begin
      @(negedge clk);
      if (held) begin
        if (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held_value) begin
          fail("stream changed while stalled");
        end
      end
      m_axis_tready = $urandom_range(99) >= stall_percent;
      held = m_axis_tvalid & ~m_axis_tready;
      held_value = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (m_axis_tvalid && m_axis_tready) begin
        symbol = beats_seen / 1024;
        beat = beats_seen % 1024;
        if (beat == 0) begin
          first_beat_cycle[symbol] = cycle;
        end
        if (beat == 1023) begin
          last_beat_cycle[symbol] = cycle;
        end
        if (m_axis_tdata !== bin_beats[beats_seen]) begin
          fail($sformatf("symbol %0d beat %0d is %h, model %h", symbol, beat, m_axis_tdata, bin_beats[beats_seen]));
        end
        if (m_axis_tuser !== 8'(FIRST_SYMBOL + symbol)) begin
          fail($sformatf("symbol %0d beat %0d tuser %0d", symbol, beat, m_axis_tuser));
        end
        if (m_axis_tlast !== (beat == 1023)) begin
          fail($sformatf("symbol %0d beat %0d tlast %0b", symbol, beat, m_axis_tlast));
        end
        beats_seen++;
      end
    end
    @(negedge clk);
    m_axis_tready = 1'b0;
  endtask

  // Events and the start rules
  int sat_pulses [MAX_SYMBOLS + 1];
  int engine_symbol = -1;
  bit last_handshake = 1'b0;
  bit busy_before = 1'b0;
  bit checking = 1'b1;

  always @(negedge clk) begin
    if (!reset && checking) begin
      if (symbol_done_event !== last_handshake) begin
        fail("symbol_done_event does not follow the last beat");
      end
      if (symbol_done_event) begin
        done_events++;
      end
      if (symbol_start) begin
        engine_symbol++;
        if (!engine_busy || busy_before) begin
          fail("engine_busy does not start with symbol_start");
        end
        if (access_open_before) begin
          fail("symbol started while a twiddle access was in progress");
        end
      end
      if (sat_event && engine_symbol >= 0) begin
        sat_pulses[engine_symbol]++;
      end
      if (sat_event && !busy_before) begin
        fail("sat_event outside a symbol's passes");
      end
      busy_before = engine_busy;
      last_handshake = m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end
  end

  // Every state of the sequencer, a full bin queue, and starts held back by a twiddle access
  int state_cycles [5];
  int queue_full_cycles = 0;
  int held_starts = 0;

  always @(negedge clk) begin
    if (!reset) begin
      state_cycles[dut.u_ctrl.state]++;
      if (dut.u_bin_out.entries == 3'd4) begin
        queue_full_cycles++;
      end
      if (symbol_ready && enable && !engine_busy && !symbol_start && dut.u_twiddle.store_busy) begin
        held_starts++;
      end
    end
  end

  // Bank read to bank write of every pass access, against the limit of 10 cycles
  int read_cycles [$];
  int read_to_write = 0;
  int read_to_write_most = 0;
  int pass_writes = 0;

  always @(negedge clk) begin
    if (reset) begin
      read_cycles.delete();
    end else if (dut.u_ctrl.state == 3 || dut.u_ctrl.state == 4) begin
      if (|(dut.bank_enable & ~dut.bank_write)) begin
        read_cycles.push_back(cycle);
      end
      if (|(dut.bank_enable & dut.bank_write)) begin
        if (read_cycles.size() == 0) begin
          fail("bank write without a read");
        end else begin
          read_to_write = cycle - read_cycles.pop_front();
          pass_writes++;
          if (read_to_write > read_to_write_most) begin
            read_to_write_most = read_to_write;
          end
          if (read_to_write > 10) begin
            fail($sformatf("bank read to bank write took %0d cycles", read_to_write));
          end
        end
      end
    end
  end

  task automatic apply_reset();
    @(negedge clk);
    reset = 1'b1;
    tw_req = 1'b0;
    symbol_ready = 1'b0;
    load_valid = 1'b0;
    m_axis_tready = 1'b0;
    repeat (16) @(negedge clk);
    reset = 1'b0;
    if (m_axis_tvalid !== 1'b0 || symbol_start !== 1'b0 || engine_busy !== 1'b0 || sat_event !== 1'b0
        || symbol_done_event !== 1'b0 || tw_ack !== 1'b0 || tw_err !== 1'b0) begin
      fail("outputs active after reset");
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("BENCH FAIL: no +vectors");
      $finish;
    end
    void'($value$plusargs("symbols=%d", symbols));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    busy_accesses = $test$plusargs("busy_accesses");
    mid_reset = $test$plusargs("mid_reset");
    $readmemh({vectors, "/twiddle.hex"}, twiddle_words);
    $readmemh({vectors, "/load.hex"}, load_words);
    $readmemh({vectors, "/bins.hex"}, bin_beats);
    $readmemh({vectors, "/sat.hex"}, sat_counts);
    $readmemh({vectors, "/scale.hex"}, scales);

    apply_reset();
    write_twiddles();

    // No start while ENABLE is low
    symbol_ready = 1'b1;
    scale = scales[0];
    repeat (50) @(negedge clk);
    if (symbol_start || engine_busy) begin
      fail("symbol started with ENABLE low");
    end

    // Reset in the middle of a symbol's passes, then start again
    if (mid_reset) begin
      checking = 1'b0;
      enable = 1'b1;
      front(1, 1'b1);
      repeat ($urandom_range(3000, 200)) @(negedge clk);
      apply_reset();
      enable = 1'b0;
      checking = 1'b1;
      engine_symbol = -1;
    end

    fork
      front(symbols, 1'b0);
      held_start();
      if (busy_accesses) begin
        busy_access_loop();
      end
    join_none

    fork
      receive(symbols);
      begin
        repeat (20000 * symbols + 20000) @(negedge clk);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_any
    stop_accesses = 1'b1;
    repeat (100) @(negedge clk);

    if (done_events != symbols) begin
      fail($sformatf("%0d symbol_done_event pulses for %0d symbols", done_events, symbols));
    end
    for (int symbol = 0; symbol < symbols; symbol++) begin
      if ((sat_pulses[symbol] != 0) != (sat_counts[symbol] != 0)) begin
        fail($sformatf("symbol %0d: %0d sat_event pulses, model clamps %0d values", symbol, sat_pulses[symbol],
                       sat_counts[symbol]));
      end
      $display("symbol %0d: load from cycle %0d, first bin after %0d cycles, %0d sat pulses (model %0d)", symbol,
               load_first_cycle[symbol], first_beat_cycle[symbol] - load_first_cycle[symbol], sat_pulses[symbol],
               sat_counts[symbol]);
    end
    $display("twiddle accesses: %0d answered, %0d refused while busy, %0d cycles of start held back", accesses_ok,
             accesses_refused, held_starts);
    $display("sequencer cycles: idle %0d, load %0d, hold %0d, pass %0d, drain %0d; bin queue full %0d cycles",
             state_cycles[0], state_cycles[1], state_cycles[2], state_cycles[3], state_cycles[4], queue_full_cycles);
    for (int state = 0; state < 5; state++) begin
      if (symbols > 1 && state_cycles[state] == 0) begin
        fail($sformatf("sequencer state %0d never reached", state));
      end
    end
    if (held_starts == 0) begin
      fail("no start was held back by a twiddle access");
    end
    if (stall_percent >= 50 && queue_full_cycles == 0) begin
      fail("the bin queue never filled under back-pressure");
    end
    if (pass_writes == 0) begin
      fail("no pass write was timed against its read");
    end
    if (read_cycles.size() != 0) begin
      fail($sformatf("%0d pass reads without a write", read_cycles.size()));
    end
    $display("FIGURE read_to_write %0d", read_to_write_most);
    $display("FIGURE load_to_first_bin %0d", first_beat_cycle[0] - load_first_cycle[0]);
    if (symbols > 1) begin
      $display("FIGURE start_to_start %0d", start_cycle[symbols-1] - start_cycle[symbols-2]);
      $display("FIGURE last_bin_to_last_bin %0d", last_beat_cycle[symbols-1] - last_beat_cycle[symbols-2]);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", failures);
    end
    $finish;
  end

endmodule
