`timescale 1ns/1ps

// Self-checking top-level testbench of labasa_pnc; +test=NAME selects the run
module pnc_tb;

  localparam int SAMPLES = 2048;
  localparam int BEATS = 1024;
  localparam int MAX_SYMBOLS = 8;
  localparam int SET_COUNT = 5;
  localparam int SET_BASE = 0;
  localparam int SET_FULLSCALE = 1;
  localparam int SET_NCP = 2;
  localparam int SET_SCALE = 3;
  localparam int SET_SATPULSE = 4;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h00C;
  localparam logic [11:0] ADDR_SCALE = 12'h010;
  localparam logic [11:0] ADDR_N_CP = 12'h014;
  localparam logic [11:0] ADDR_N_CP_LONG = 12'h018;
  localparam logic [11:0] ADDR_SYMBOLS = 12'h01C;
  localparam logic [11:0] ADDR_DROPS = 12'h020;
  localparam logic [11:0] ADDR_TWIDDLE = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h504E_4301;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int BUSY = 0;
  localparam int SAT = 1;
  localparam int OVERFLOW = 2;
  localparam int FRAME_ERR = 3;
  localparam int EST_ERR = 4;
  localparam int DONE = 5;
  localparam logic [31:0] STICKY = 32'h3E;

  // frame states and expectations
  localparam int PENDING = 0;
  localparam int OUT = 1;
  localparam int DROPPED = 2;
  localparam int EXPECT_OUT = 0;
  localparam int EXPECT_DROP = 1;
  localparam int EXPECT_MAYBE = 2;
  localparam int AUTO = 0;
  localparam int BRIDGE = 1;
  localparam int HOLD = 2;

  // estimate release
  localparam int GATE_NONE = 0;
  localparam int GATE_START = 1;
  localparam int GATE_END = 2;

  localparam int ERRORS_SHOWN = 12;
  localparam int ERRORS_FATAL = 40;

  // ---------------------------------------------------------------------------
  // Clocks, resets and the design

  real clk_half = 0.455;
  real clk_period = 0.910;
  real fe_half = 1.017;
  real fe_period = 2.034;
  string test_name = "";
  int unsigned seed = 1;
  logic [31:0] random_state = 32'h1;

  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic rst_n = 1'b1;
  logic fe_rst_n = 1'b1;
  logic lite_phase = 1'b0;
  logic phase_hold = 1'b0;
  logic fe_clk_stopped = 1'b0;

  logic [31:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;

  logic [159:0] est_data = '0;
  logic [7:0] est_symbol = '0;
  logic est_long_cp = 1'b0;
  logic est_last = 1'b0;
  logic est_valid = 1'b0;
  wire est_ready;

  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire irq;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  labasa_pnc dut (
    .clk(clk),
    .fe_clk(fe_clk),
    .rst_n(rst_n),
    .fe_rst_n(fe_rst_n),
    .lite_phase(lite_phase),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .est_data(est_data),
    .est_symbol(est_symbol),
    .est_long_cp(est_long_cp),
    .est_last(est_last),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The modem's phase of lite_clk, changed on falling clk edges like every other
  // bench output. A rising clk edge with lite_phase high is a lite_clk edge.
  always @(negedge clk) begin
    if (!phase_hold) lite_phase = ~lite_phase;
  end

  // ---------------------------------------------------------------------------
  // Errors and the end of a run

  int errors = 0;
  int mismatched_beats = 0;
  bit verbose = 1'b0;

  function automatic void note(string text);
    if (verbose) $display("%0d: %s", longint'($realtime / clk_period), text);
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors == ERRORS_SHOWN) $display("further errors are only counted");
    if (errors >= ERRORS_FATAL) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void stop(string text);
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    $display("BENCH FAIL: %s", text);
    $finish;
  endfunction

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic longint cycles_of(real span);
    return longint'(span / clk_period + 0.5);
  endfunction

  // ---------------------------------------------------------------------------
  // Vectors of the reference model

  logic [31:0] sample_memory [SET_COUNT * MAX_SYMBOLS * SAMPLES];
  logic [175:0] estimate_memory [SET_COUNT * (MAX_SYMBOLS + 1)];
  logic [63:0] bridge_memory [SET_COUNT * MAX_SYMBOLS * BEATS];
  logic [63:0] hold_memory [SET_COUNT * MAX_SYMBOLS * BEATS];
  logic [95:0] bridge_saturations [SET_COUNT * MAX_SYMBOLS];
  logic [95:0] hold_saturations [SET_COUNT * MAX_SYMBOLS];
  logic [31:0] config_memory [SET_COUNT * 4];
  logic [31:0] twiddle_memory [512];
  int set_symbols [SET_COUNT] = '{8, 2, 3, 4, 2};
  string set_names [SET_COUNT] = '{"base", "fullscale", "ncp", "scale", "satpulse"};

  task automatic load_vectors();
    string folder;
    int sample_base;
    int estimate_base;
    int beat_base;
    for (int set = 0; set < SET_COUNT; set++) begin
      folder = {"tests/cases/", set_names[set], "/"};
      sample_base = set * MAX_SYMBOLS * SAMPLES;
      estimate_base = set * (MAX_SYMBOLS + 1);
      beat_base = set * MAX_SYMBOLS * BEATS;
      for (int line = 0; line <= set_symbols[set]; line++) estimate_memory[estimate_base + line] = {6'h3F, 170'h0};
      sample_memory[sample_base + set_symbols[set] * SAMPLES - 1] = 32'hDEAD_BEEF;
      bridge_memory[beat_base + set_symbols[set] * BEATS - 1] = 64'hDEAD_BEEF_DEAD_BEEF;
      hold_memory[beat_base + set_symbols[set] * BEATS - 1] = 64'hDEAD_BEEF_DEAD_BEEF;
      config_memory[set * 4 + 3] = 32'hDEAD_BEEF;
      bridge_saturations[set * MAX_SYMBOLS + set_symbols[set] - 1] = '1;
      hold_saturations[set * MAX_SYMBOLS + set_symbols[set] - 1] = '1;
      if (set == SET_BASE) twiddle_memory[511] = 32'hDEAD_BEEF;
      $readmemh({folder, "samples.hex"}, sample_memory, sample_base, sample_base + set_symbols[set] * SAMPLES - 1);
      $readmemh({folder, "estimates.hex"}, estimate_memory, estimate_base, estimate_base + set_symbols[set]);
      $readmemh({folder, "bins_bridge.hex"}, bridge_memory, beat_base, beat_base + set_symbols[set] * BEATS - 1);
      $readmemh({folder, "bins_hold.hex"}, hold_memory, beat_base, beat_base + set_symbols[set] * BEATS - 1);
      $readmemh({folder, "config.hex"}, config_memory, set * 4, set * 4 + 3);
      $readmemh({folder, "sat_bridge.hex"}, bridge_saturations, set * MAX_SYMBOLS, set * MAX_SYMBOLS + set_symbols[set] - 1);
      $readmemh({folder, "sat_hold.hex"}, hold_saturations, set * MAX_SYMBOLS, set * MAX_SYMBOLS + set_symbols[set] - 1);
      if (set == SET_BASE) $readmemh({folder, "twiddle.hex"}, twiddle_memory);
      if (estimate_memory[estimate_base + set_symbols[set]][175:170] != 0) stop({folder, "estimates.hex is short"});
      if (sample_memory[sample_base + set_symbols[set] * SAMPLES - 1] == 32'hDEAD_BEEF) stop({folder, "samples.hex is short"});
      if (bridge_memory[beat_base + set_symbols[set] * BEATS - 1] == 64'hDEAD_BEEF_DEAD_BEEF) stop({folder, "bins_bridge.hex is short"});
      if (hold_memory[beat_base + set_symbols[set] * BEATS - 1] == 64'hDEAD_BEEF_DEAD_BEEF) stop({folder, "bins_hold.hex is short"});
      if (config_memory[set * 4 + 3] > 255) stop({folder, "config.hex is short"});
      if (&bridge_saturations[set * MAX_SYMBOLS + set_symbols[set] - 1]) stop({folder, "sat_bridge.hex is short"});
      if (&hold_saturations[set * MAX_SYMBOLS + set_symbols[set] - 1]) stop({folder, "sat_hold.hex is short"});
      if (set == SET_BASE && twiddle_memory[511] == 32'hDEAD_BEEF) stop({folder, "twiddle.hex is short"});
    end
    if (config_memory[SET_BASE * 4 + 0] != 32'h6AA || config_memory[SET_BASE * 4 + 1] != 144 || config_memory[SET_BASE * 4 + 2] != 272)
      stop("the base set does not use the reset values of SCALE, N_CP and N_CP_LONG");
  endtask

  function automatic int sample_index(int set, int symbol);
    return (set * MAX_SYMBOLS + symbol) * SAMPLES;
  endfunction

  function automatic int beat_index(int set, int symbol);
    return (set * MAX_SYMBOLS + symbol) * BEATS;
  endfunction

  function automatic logic [175:0] estimate_line(int set, int symbol);
    return estimate_memory[set * (MAX_SYMBOLS + 1) + symbol];
  endfunction

  function automatic logic [7:0] first_symbol(int set);
    return config_memory[set * 4 + 3][7:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Frames (symbols as sent), estimate items and accepted estimate records

  typedef struct {
    int set;
    int index;
    logic [7:0] number;
    int length;
    int tlast_at;
    real not_before;
    int gap_percent;
    int outcome;
    string reason;
    int bins_set;
    int variant;
    int accepted;
    real first_time;
    real tlast_time;
    int state;
    real out_first_time;
    real out_last_time;
  } frame_t;

  typedef struct {
    int set;
    int index;
    logic [7:0] number;
    logic last;
    logic long_cp;
    int frame;
    int gate_frame;
    int gate_samples;
    int gate_output;
    real not_before;
    real accept_time;
  } estimate_t;

  typedef struct {
    int item;
    logic [7:0] number;
    int set;
    int index;
    logic last;
    int epoch;
    bit consumed;
  } record_t;

  frame_t frames[$];
  estimate_t estimates[$];
  record_t records[$];
  int reset_epoch = 0;
  int sample_gap_percent = 0;
  logic [7:0] next_number = 8'd0;

  function automatic int add_frame(int set, int index, int outcome = EXPECT_OUT);
    frame_t frame;
    frame.set = set;
    frame.index = index;
    frame.number = next_number;
    frame.length = SAMPLES;
    frame.tlast_at = SAMPLES - 1;
    frame.not_before = 0.0;
    frame.gap_percent = sample_gap_percent;
    frame.outcome = outcome;
    frame.reason = outcome == EXPECT_DROP ? "the test expects it dropped" : "";
    if (outcome == EXPECT_DROP) note($sformatf("frame %0d expected dropped", frames.size()));
    frame.bins_set = set;
    frame.variant = AUTO;
    note($sformatf("frame %0d: symbol %0d, %s %0d", frames.size(), next_number, set_names[set], index));
    frame.accepted = 0;
    frame.first_time = 0.0;
    frame.tlast_time = 0.0;
    frame.state = PENDING;
    frame.out_first_time = 0.0;
    frame.out_last_time = 0.0;
    frames.push_back(frame);
    next_number++;
    return frames.size() - 1;
  endfunction

  function automatic int add_estimate(int set, int index, logic [7:0] number, logic last, int frame, int gate = GATE_START);
    estimate_t item;
    item.set = set;
    item.index = index;
    item.number = number;
    item.last = last;
    item.long_cp = estimate_line(set, index)[169];
    item.frame = frame;
    item.gate_frame = gate == GATE_NONE ? -1 : frame;
    item.gate_samples = gate == GATE_END ? SAMPLES : 1;
    item.gate_output = -1;
    item.not_before = 0.0;
    item.accept_time = 0.0;
    estimates.push_back(item);
    return estimates.size() - 1;
  endfunction

  // Symbols first..first+count-1 of a set; the last one either ends a burst
  // (est_last) or bridges to the set's next estimate, which then stays unused.
  function automatic int add_burst(int set, int first, int count, int gate, bit bridge_last);
    int frame = 0;
    int start = frames.size();
    for (int symbol = first; symbol < first + count; symbol++) begin
      frame = add_frame(set, symbol);
      void'(add_estimate(set, symbol, frames[frame].number, !bridge_last && symbol == first + count - 1, frame, gate));
    end
    if (bridge_last) begin
      void'(add_estimate(set, first + count, next_number, 1'b0, -1, GATE_NONE));
      if (gate != GATE_NONE) begin
        estimates[estimates.size() - 1].gate_frame = frame;
        estimates[estimates.size() - 1].gate_samples = gate == GATE_END ? SAMPLES : 1;
      end
      next_number++;
    end
    return start;
  endfunction

  // Random bursts of the base set, each closed by est_last
  function automatic int add_traffic(int count);
    int start = frames.size();
    int length;
    int first;
    while (frames.size() < start + count) begin
      length = random_range(2, 5);
      first = random_range(0, MAX_SYMBOLS - length);
      void'(add_burst(SET_BASE, first, length, GATE_START, 1'b0));
    end
    return start;
  endfunction

  // More bursts while fewer than `ahead` frames follow `frame`
  function automatic void extend_traffic(int frame, int ahead);
    while (frames.size() < frame + ahead) void'(add_traffic(4));
  endfunction

  function automatic void expect_drop(int frame, string reason);
    if (frames[frame].state == OUT) begin
      if (frames[frame].outcome == EXPECT_OUT) error($sformatf("symbol %0d (frame %0d) came out, but %s", frames[frame].number, frame, reason));
      return;
    end
    frames[frame].outcome = EXPECT_DROP;
    frames[frame].reason = reason;
    note($sformatf("frame %0d expected dropped: %s", frame, reason));
  endfunction

  // ---------------------------------------------------------------------------
  // Sample source (fe_clk)

  int sample_frame = 0;
  int sample_next = 0;
  bit sample_taken = 1'b0;
  int stall_cycles = 0;
  bit drop_next_tlast = 1'b0;
  int rst_low_fe_edges = 0;

  function automatic logic [31:0] frame_sample(int frame, int sample);
    int other;
    if (sample < SAMPLES) return sample_memory[sample_index(frames[frame].set, frames[frame].index) + sample];
    other = (frames[frame].index + 1) % set_symbols[frames[frame].set];
    return sample_memory[sample_index(frames[frame].set, other) + sample - SAMPLES];
  endfunction

  always @(posedge fe_clk) begin : sample_accept
    sample_taken = 1'b0;
    if (s_axis_tvalid && s_axis_tready) begin
      sample_taken = 1'b1;
      if (sample_next == 0) frames[sample_frame].first_time = $realtime;
      frames[sample_frame].accepted = sample_next + 1;
      if (s_axis_tlast) begin
        frames[sample_frame].tlast_time = $realtime;
        note($sformatf("frame %0d: tlast at sample %0d", sample_frame, sample_next));
        if (drop_next_tlast) begin
          expect_drop(sample_frame, "its tlast was the first after a reset");
          drop_next_tlast = 1'b0;
        end
      end
      sample_next++;
      if (sample_next >= frames[sample_frame].length) begin
        sample_frame++;
        sample_next = 0;
      end
    end else if (s_axis_tvalid && rst_n && fe_rst_n) begin
      stall_cycles++;
    end
  end

  always @(negedge fe_clk) begin : sample_drive
    if (!fe_rst_n) begin
      s_axis_tvalid = 1'b0;
    end else if (!(s_axis_tvalid && !sample_taken)) begin
      s_axis_tvalid = 1'b0;
      if (sample_frame < frames.size()) begin
        if ((sample_next > 0 || $realtime >= frames[sample_frame].not_before) && random_range(0, 99) >= frames[sample_frame].gap_percent) begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata = frame_sample(sample_frame, sample_next);
          s_axis_tuser = frames[sample_frame].number;
          s_axis_tlast = sample_next == frames[sample_frame].tlast_at;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Estimate source (clk); the estimator is reset with rst_n

  int estimate_next = 0;
  bit estimate_taken = 1'b0;
  int estimate_wait = 0;
  int estimate_delay_max = 0;
  int estimate_limit = 1 << 30;

  function automatic bit estimate_released(int item);
    if (item >= estimates.size() || item >= estimate_limit) return 1'b0;
    if ($realtime < estimates[item].not_before) return 1'b0;
    if (estimates[item].gate_frame >= 0) begin
      if (estimates[item].gate_frame >= frames.size()) return 1'b0;
      if (frames[estimates[item].gate_frame].accepted < estimates[item].gate_samples) return 1'b0;
    end
    if (estimates[item].gate_output >= 0 && frames[estimates[item].gate_output].out_first_time == 0.0) return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin : estimate_accept
    record_t record;
    estimate_taken = 1'b0;
    if (est_valid && est_ready) begin
      estimate_taken = 1'b1;
      record.item = estimate_next;
      record.number = est_symbol;
      record.set = estimates[estimate_next].set;
      record.index = estimates[estimate_next].index;
      record.last = est_last;
      record.epoch = reset_epoch;
      record.consumed = 1'b0;
      records.push_back(record);
      estimates[estimate_next].accept_time = $realtime;
      note($sformatf("estimate %0d accepted: symbol %0d%s", estimate_next, est_symbol, est_last ? ", last" : ""));
      estimate_next++;
      estimate_wait = random_range(0, estimate_delay_max);
    end
  end

  always @(negedge clk) begin : estimate_drive
    logic [175:0] line;
    if (!rst_n) begin
      est_valid = 1'b0;
    end else if (!(est_valid && !estimate_taken)) begin
      est_valid = 1'b0;
      if (estimate_wait > 0) begin
        estimate_wait--;
      end else if (estimate_released(estimate_next)) begin
        line = estimate_line(estimates[estimate_next].set, estimates[estimate_next].index);
        est_valid = 1'b1;
        est_data = line[159:0];
        est_symbol = estimates[estimate_next].number;
        est_last = estimates[estimate_next].last;
        est_long_cp = estimates[estimate_next].long_cp;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Equalizer side: tready and the check of every bin

  int ready_percent = 100;
  int ready_low_run = 0;

  always @(negedge clk) begin : ready_drive
    if (ready_low_run > 0) begin
      ready_low_run--;
      m_axis_tready = 1'b0;
    end else if (ready_percent < 100 && random_range(0, 999) == 0) begin
      ready_low_run = random_range(20, 200);
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = random_range(0, 99) < ready_percent;
    end
  end

  bit saturation_expected = 1'b0;
  int output_frame = -1;
  int output_beat = 0;
  int output_base = 0;
  bit output_bridge = 1'b0;
  logic [7:0] output_number = '0;
  int output_mismatches = 0;
  int symbols_checked = 0;
  int beats_checked = 0;
  int tlast_count = 0;
  int beats_total = 0;
  bit output_stalled = 1'b0;
  logic [72:0] output_held = '0;

  function automatic string bin_text(logic [31:0] bin);
    return $sformatf("(%0d, %0d)", $signed(bin[15:0]), $signed(bin[31:16]));
  endfunction

  // Finds the frame of a symbol's first beat and which bins it must carry:
  // symbols leave in arrival order, each with its own estimate (S1), bridged
  // to the next queued estimate when that one is numbered one higher.
  function automatic void begin_output(logic [7:0] number);
    int frame = -1;
    int head = -1;
    int second = -1;
    int variant;
    output_frame = -1;
    for (int i = 0; i < frames.size(); i++) begin
      if (frames[i].state == PENDING && frames[i].number == number && frames[i].length == SAMPLES
          && frames[i].tlast_at == SAMPLES - 1 && frames[i].accepted == SAMPLES) begin
        frame = i;
        break;
      end
    end
    if (frame < 0) begin
      error($sformatf("a symbol numbered %0d came out, but no whole symbol with that number is waiting", number));
      return;
    end
    for (int i = 0; i < frame; i++) begin
      if (frames[i].state == PENDING) begin
        if (frames[i].outcome == EXPECT_OUT)
          error($sformatf("symbol %0d (frame %0d) never came out; symbol %0d (frame %0d) came after it", frames[i].number, i, number, frame));
        frames[i].state = DROPPED;
      end
    end
    if (frames[frame].outcome == EXPECT_DROP)
      error($sformatf("symbol %0d (frame %0d) came out, but %s", number, frame, frames[frame].reason));
    for (int i = 0; i < records.size(); i++) begin
      if (!records[i].consumed && records[i].epoch == reset_epoch && records[i].number == number) begin
        head = i;
        break;
      end
    end
    if (head < 0) begin
      error($sformatf("symbol %0d (frame %0d) came out, but no estimate numbered %0d is queued", number, frame, number));
      frames[frame].state = OUT;
      return;
    end
    for (int i = 0; i < head; i++) records[i].consumed = 1'b1;
    records[head].consumed = 1'b1;
    for (int i = head + 1; i < records.size(); i++) begin
      if (records[i].epoch == reset_epoch) begin
        second = i;
        break;
      end
    end
    if (records[head].last) begin
      variant = HOLD;
    end else if (second < 0) begin
      error($sformatf("symbol %0d came out before a second estimate was queued", number));
      variant = HOLD;
    end else if (records[second].number == number + 8'd1) begin
      variant = BRIDGE;
      if (records[second].set != records[head].set || records[second].index != records[head].index + 1)
        error($sformatf("bench: symbol %0d bridges to an estimate with no bins in the vectors", number));
    end else begin
      variant = HOLD;
    end
    if (records[head].set != frames[frame].set || records[head].index != frames[frame].index)
      error($sformatf("bench: symbol %0d pairs with an estimate of another vector", number));
    if (frames[frame].variant != AUTO && frames[frame].variant != variant)
      error($sformatf("symbol %0d: the test expects the %s bins", number, frames[frame].variant == BRIDGE ? "bridged" : "held"));
    note($sformatf("frame %0d leaves: symbol %0d, %s", frame, number, variant == BRIDGE ? "bridged" : "held"));
    if ((variant == BRIDGE ? bridge_saturations[frames[frame].bins_set * MAX_SYMBOLS + frames[frame].index]
                           : hold_saturations[frames[frame].bins_set * MAX_SYMBOLS + frames[frame].index]) != 0) saturation_expected = 1'b1;
    output_frame = frame;
    output_bridge = variant == BRIDGE;
    output_base = beat_index(frames[frame].bins_set, frames[frame].index);
    output_mismatches = 0;
    frames[frame].out_first_time = $realtime;
  endfunction

  always @(posedge clk) begin : bin_check
    logic [63:0] expected;
    if (!rst_n) begin
      if (output_frame >= 0 && frames[output_frame].state == PENDING) begin
        frames[output_frame].state = DROPPED;
        frames[output_frame].outcome = EXPECT_MAYBE;
        note($sformatf("frame %0d cut by rst_n", output_frame));
      end
      output_frame = -1;
      output_beat = 0;
      output_stalled = 1'b0;
    end else begin
      if (output_stalled) begin
        if (!m_axis_tvalid) error("m_axis_tvalid fell before m_axis_tready");
        else if ({m_axis_tdata, m_axis_tuser, m_axis_tlast} != output_held) error("m_axis data changed while waiting for m_axis_tready");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        beats_total++;
        if (output_beat == 0) begin
          output_number = m_axis_tuser;
          begin_output(m_axis_tuser);
        end
        if (m_axis_tuser != output_number)
          error($sformatf("m_axis_tuser changed from %0d to %0d at beat %0d", output_number, m_axis_tuser, output_beat));
        if (m_axis_tlast != (output_beat == BEATS - 1))
          error($sformatf("symbol %0d: m_axis_tlast is %0b at beat %0d", output_number, m_axis_tlast, output_beat));
        if (output_frame >= 0) begin
          expected = output_bridge ? bridge_memory[output_base + output_beat] : hold_memory[output_base + output_beat];
          beats_checked++;
          if (m_axis_tdata != expected) begin
            mismatched_beats++;
            output_mismatches++;
            if (output_mismatches <= 4 && mismatched_beats <= 16)
              $display("mismatch: symbol %0d (%s %0d, %s) beat %0d: bins %0d, %0d are %s %s, expected %s %s",
                       output_number, set_names[frames[output_frame].bins_set], frames[output_frame].index,
                       output_bridge ? "bridged" : "held", output_beat, 2 * output_beat, 2 * output_beat + 1,
                       bin_text(m_axis_tdata[31:0]), bin_text(m_axis_tdata[63:32]), bin_text(expected[31:0]), bin_text(expected[63:32]));
          end
        end
        output_beat++;
        if (m_axis_tlast || output_beat == BEATS) begin
          if (m_axis_tlast) tlast_count++;
          if (output_frame >= 0) begin
            frames[output_frame].state = OUT;
            frames[output_frame].out_last_time = $realtime;
            symbols_checked++;
            if (output_mismatches > 0)
              error($sformatf("symbol %0d (%s %0d): %0d of %0d beats differ from the model", output_number,
                              set_names[frames[output_frame].bins_set], frames[output_frame].index, output_mismatches, BEATS));
          end
          output_frame = -1;
          output_beat = 0;
        end
      end
      output_stalled = m_axis_tvalid && !m_axis_tready;
      output_held = {m_axis_tdata, m_axis_tuser, m_axis_tlast};
    end
  end

  // ---------------------------------------------------------------------------
  // Reset behaviour of the ports and alignment of the lite side

  int cycles_since_reset = 0;
  bit rst_fell = 1'b0;
  bit rst_n_before = 1'b0;
  logic [41:0] lite_outputs_before = '0;
  bit reset_acted = 1'b0;

  function automatic void check_reset_outputs(string when);
    if (est_ready !== 1'b0) error({"est_ready is not low ", when});
    if (m_axis_tvalid !== 1'b0) error({"m_axis_tvalid is not low ", when});
    if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0) error({"an AXI4-Lite ready is not low ", when});
    if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) error({"an AXI4-Lite valid is not low ", when});
    if (irq !== 1'b0) error({"irq is not low ", when});
  endfunction

  always @(negedge rst_n) begin
    rst_fell = 1'b1;
    #0.01;
    if (!rst_n) check_reset_outputs("just after rst_n fell");
  end

  always @(negedge fe_rst_n) begin
    #0.01;
    if (!fe_rst_n && s_axis_tready !== 1'b0) error("s_axis_tready is not low just after fe_rst_n fell");
  end

  real core_release_time = 0.0;
  real front_release_time = 0.0;
  real estimate_ready_deadline = 0.0;
  real sample_ready_deadline = 0.0;
  real core_ready_time = 0.0;
  real front_ready_time = 0.0;

  // est_ready rises within 16 clk cycles of rst_n; s_axis_tready within 16 clk
  // and 4 fe_clk cycles of rst_n, and within 4 fe_clk cycles of fe_rst_n.
  function automatic void expect_ready_after_core();
    estimate_ready_deadline = $realtime + 16.0 * clk_period;
    core_ready_time = $realtime + 16.0 * clk_period + 4.0 * fe_period;
    sample_ready_deadline = core_ready_time > front_ready_time ? core_ready_time : front_ready_time;
  endfunction

  function automatic void expect_ready_after_front();
    front_release_time = $realtime;
    front_ready_time = $realtime + 5.0 * fe_period;
    sample_ready_deadline = core_ready_time > front_ready_time ? core_ready_time : front_ready_time;
  endfunction

  always @(posedge clk) begin : estimate_ready_check
    if (estimate_ready_deadline > 0.0 && rst_n) begin
      if (est_ready) estimate_ready_deadline = 0.0;
      else if ($realtime > estimate_ready_deadline) begin
        error("est_ready did not rise within 16 clk cycles after rst_n");
        estimate_ready_deadline = 0.0;
      end
    end
  end

  always @(posedge fe_clk) begin : sample_ready_check
    if (sample_ready_deadline > 0.0 && rst_n && fe_rst_n) begin
      if (s_axis_tready) sample_ready_deadline = 0.0;
      else if ($realtime > sample_ready_deadline) begin
        error($sformatf("s_axis_tready is still low %0.1f fe_clk cycles after fe_rst_n and %0.1f clk cycles after rst_n rose",
                        ($realtime - front_release_time) / fe_period, ($realtime - core_release_time) / clk_period));
        sample_ready_deadline = 0.0;
      end
    end
  end

  always @(posedge fe_clk) begin : front_reset_check
    if (!fe_rst_n && s_axis_tready !== 1'b0) error("s_axis_tready is high while fe_rst_n is low");
    if (!rst_n) rst_low_fe_edges++;
    else rst_low_fe_edges = 0;
    if (rst_low_fe_edges > 3 && s_axis_tready !== 1'b0) error("s_axis_tready is high three fe_clk cycles into rst_n");
  end

  always @(posedge clk) begin : lite_check
    logic [41:0] lite_outputs;
    lite_outputs = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_bvalid ? s_axil_bresp : 2'b00,
                    s_axil_rvalid, s_axil_rvalid ? {s_axil_rresp, s_axil_rdata} : 34'h0, irq};
    if (!rst_n) begin
      check_reset_outputs("while rst_n is low");
      cycles_since_reset = 0;
      reset_acted = 1'b1;
    end else if (cycles_since_reset < 1000000) begin
      cycles_since_reset++;
    end
    if (reset_acted && rst_n && $isunknown({s_axis_tready, est_ready, m_axis_tvalid, lite_outputs}))
      error("a handshake output or irq is unknown after reset");
    // The block's lite_clk registers change only after the modem's lite_clk edges.
    if (lite_phase && rst_n && rst_n_before && !rst_fell && lite_outputs != lite_outputs_before)
      error("an AXI4-Lite output or irq changed on a clk edge that is no lite_clk edge of lite_phase");
    if (lite_phase && rst_n && s_axil_awready != s_axil_wready) error("s_axil_awready and s_axil_wready differ");
    if (lite_phase && ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) || (s_axil_arvalid && s_axil_arready))) begin
      // The clk domain leaves reset 7 clk cycles after rst_n rises at the earliest.
      if (!rst_n || cycles_since_reset < 7)
        error($sformatf("an AXI4-Lite request was accepted %0d clk cycles after rst_n rose", cycles_since_reset));
    end
    lite_outputs_before = lite_outputs;
    rst_n_before = rst_n;
    rst_fell = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master on the lite_clk edges of lite_phase

  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  real write_accept_time = 0.0;
  real read_accept_time = 0.0;
  int lite_timeout = 4000;
  int data_lag = 0;
  int response_lag = 0;

  task automatic lite_edge();
    do @(posedge clk); while (lite_phase !== 1'b1);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit taken = 1'b0;
    int waited = 0;
    int held = 0;
    while (write_busy) @(posedge clk);
    write_busy = 1'b1;
    lite_edge();
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = data_lag == 0;
    s_axil_bready = response_lag == 0;
    while (!(address_done && data_done)) begin
      lite_edge();
      if (s_axil_awvalid && s_axil_awready) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
      if (address_done && data_done) write_accept_time = $realtime;
      if (!s_axil_wvalid && (s_axil_awready || s_axil_wready)) error("AXI4-Lite write accepted before wvalid");
      @(negedge clk);
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done) s_axil_wvalid = 1'b0;
      if (!s_axil_wvalid && !data_done && waited + 1 >= data_lag) s_axil_wvalid = 1'b1;
      if (++waited > lite_timeout) stop($sformatf("AXI4-Lite write of 0x%03h was not accepted", address));
    end
    waited = 0;
    held = 0;
    do begin
      lite_edge();
      taken = s_axil_bvalid && s_axil_bready;
      if (held > 0 && (!s_axil_bvalid || s_axil_bresp != response)) error("the write response changed before bready");
      if (s_axil_bvalid && !s_axil_bready) begin
        response = s_axil_bresp;
        @(negedge clk);
        s_axil_bready = ++held >= response_lag;
      end
      if (++waited > lite_timeout) stop($sformatf("AXI4-Lite write of 0x%03h got no response", address));
    end while (!taken);
    response = s_axil_bresp;
    @(negedge clk);
    s_axil_bready = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    int held = 0;
    bit taken = 1'b0;
    while (read_busy) @(posedge clk);
    read_busy = 1'b1;
    lite_edge();
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      lite_edge();
      if (s_axil_arvalid && s_axil_arready) read_accept_time = $realtime;
      if (++waited > lite_timeout) stop($sformatf("AXI4-Lite read of 0x%03h was not accepted", address));
    end while (!(s_axil_arvalid && s_axil_arready));
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = response_lag == 0;
    waited = 0;
    held = 0;
    do begin
      lite_edge();
      taken = s_axil_rvalid && s_axil_rready;
      if (held > 0 && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != {response, data})) error("the read response changed before rready");
      if (s_axil_rvalid && !s_axil_rready) begin
        {response, data} = {s_axil_rresp, s_axil_rdata};
        @(negedge clk);
        s_axil_rready = ++held >= response_lag;
      end
      if (++waited > lite_timeout) stop($sformatf("AXI4-Lite read of 0x%03h got no data", address));
    end while (!taken);
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge clk);
    s_axil_rready = 1'b0;
    read_busy = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, 4'hF, response);
    if (response != OKAY) error($sformatf("write of 0x%08h to 0x%03h answered %02b", data, address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response != OKAY) error($sformatf("read of 0x%03h answered %02b", address, response));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask))
      error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data, expected, mask));
  endtask

  task automatic configure(int set);
    write_register(ADDR_SCALE, config_memory[set * 4 + 0]);
    write_register(ADDR_N_CP, config_memory[set * 4 + 1]);
    write_register(ADDR_N_CP_LONG, config_memory[set * 4 + 2]);
  endtask

  task automatic load_twiddles();
    for (int word = 0; word < 256; word++) begin
      write_register(ADDR_TWIDDLE + 12'(4 * word), twiddle_memory[word]);
      write_register(ADDR_TWIDDLE + 12'(4 * (word + 256)), twiddle_memory[word + 256]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  real front_assert_time = 0.0;

  function automatic int first_unstarted_frame();
    return sample_next == 0 ? sample_frame : sample_frame + 1;
  endfunction

  // rst_n clears the store and the estimate queue; the estimator, reset with
  // it, starts again with the first symbol not yet begun.
  function automatic void core_reset_released();
    int first = first_unstarted_frame();
    for (int i = 0; i < frames.size(); i++)
      if (frames[i].state == PENDING && frames[i].accepted > 0) expect_drop(i, "it was stored or arriving when rst_n fell");
    drop_next_tlast = 1'b1;
    estimate_next = estimates.size();
    for (int i = 0; i < estimates.size(); i++) begin
      if (estimates[i].frame >= first || (estimates[i].frame < 0 && estimates[i].gate_frame >= first)) begin
        estimate_next = i;
        break;
      end
    end
    core_release_time = $realtime;
    expect_ready_after_core();
    note($sformatf("rst_n rises; estimates go on from item %0d", estimate_next));
  endfunction

  // fe_rst_n cuts the symbol under way; one whose tlast passed just before
  // may or may not have reached the store.
  function automatic void front_reset_released(bit abandon);
    for (int i = 0; i < frames.size(); i++) begin
      if (frames[i].state != PENDING) continue;
      if (frames[i].accepted > 0 && frames[i].accepted < frames[i].length) expect_drop(i, "fe_rst_n cut it");
      else if (frames[i].accepted == frames[i].length && frames[i].tlast_time > front_assert_time - 24.0 * fe_period
               && frames[i].outcome == EXPECT_OUT) begin
        frames[i].outcome = EXPECT_MAYBE;
        note($sformatf("frame %0d may be lost", i));
      end
    end
    if (abandon && sample_next > 0) begin
      sample_frame++;
      sample_next = 0;
    end
    drop_next_tlast = 1'b1;
    expect_ready_after_front();
    note("fe_rst_n rises");
  endfunction

  // Both resets from power-up; each pin falls once so that asynchronous
  // resets see an edge, and rises at a random offset from the other.
  task automatic power_up(bit shortest);
    int clk_cycles = shortest ? 16 : random_range(16, 30);
    int fe_cycles = shortest ? 8 : random_range(8, 16);
    #0.1;
    rst_n = 1'b0;
    fe_rst_n = 1'b0;
    fork
      first_access();
      begin
        repeat (clk_cycles) @(posedge clk);
        #(clk_half / 2.0);
        rst_n = 1'b1;
        core_release_time = $realtime;
        expect_ready_after_core();
      end
      begin
        repeat (random_range(0, 6)) @(posedge fe_clk);
        repeat (fe_cycles) @(posedge fe_clk);
        #(fe_half / 2.0);
        fe_rst_n = 1'b1;
        expect_ready_after_front();
      end
    join
    drop_next_tlast = 1'b1;
    stream_tail();
  endtask

  // The store drops samples up to the first tlast after a reset, so after
  // power-up the source sends the tail of a symbol: one sample with tlast.
  task automatic stream_tail();
    int frame;
    frame = add_frame(SET_BASE, 0, EXPECT_DROP);
    frames[frame].length = 1;
    frames[frame].tlast_at = 0;
    frames[frame].reason = "it is the tail sent after power-up";
    next_number--;
  endtask

  // A read offered from power-up is accepted within 16 clk cycles of rst_n rising
  task automatic first_access();
    logic [31:0] data;
    while (rst_n) @(posedge clk);
    read_register(ADDR_ID, data);
    if (data != ID_VALUE) error($sformatf("ID reads 0x%08h after reset", data));
    if (read_accept_time - core_release_time > 16.5 * clk_period)
      error($sformatf("the first read after reset was accepted %0d clk cycles after rst_n rose", cycles_of(read_accept_time - core_release_time)));
  endtask

  // rst_n alone; a write of CTRL and a read of ID are offered throughout (S3).
  // With flip_phase the modem's lite_phase skips one toggle in the middle of
  // the reset, and the block must follow it (S4).
  task automatic reset_core(int cycles, bit flip_phase, logic [31:0] control);
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    @(posedge clk);
    #(clk_half / 2.0);
    rst_n = 1'b0;
    reset_epoch++;
    fork
      axil_write(ADDR_CTRL, control, 4'hF, write_response);
      axil_read(ADDR_ID, data, read_response);
      begin
        repeat (cycles / 2) @(posedge clk);
        if (flip_phase) begin
          #(clk_half / 2.0);
          phase_hold = 1'b1;
          @(posedge clk);
          #(clk_half / 2.0);
          phase_hold = 1'b0;
        end
        repeat (cycles - cycles / 2) @(posedge clk);
        #(clk_half / 2.0);
        core_reset_released();
        rst_n = 1'b1;
      end
    join
    if (write_response != OKAY || read_response != OKAY || data != ID_VALUE)
      error($sformatf("accesses offered through rst_n answered %02b and %02b with ID 0x%08h", write_response, read_response, data));
    if (write_accept_time - core_release_time > 16.5 * clk_period || read_accept_time - core_release_time > 16.5 * clk_period)
      error($sformatf("accesses offered through rst_n were accepted %0d and %0d clk cycles after it rose",
                      cycles_of(write_accept_time - core_release_time), cycles_of(read_accept_time - core_release_time)));
    check_register(ADDR_CTRL, control, 32'h1, "the first write after rst_n");
  endtask

  // fe_rst_n alone; a sample is offered in the first fe_clk cycle after it and
  // an AXI4-Lite read at the first lite_clk edge.
  task automatic reset_front(int cycles, bit abandon);
    @(posedge fe_clk);
    #(fe_half / 2.0);
    fe_rst_n = 1'b0;
    front_assert_time = $realtime;
    repeat (cycles) @(posedge fe_clk);
    #(fe_half / 2.0);
    front_reset_released(abandon);
    fe_rst_n = 1'b1;
    check_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "a read right after fe_rst_n");
  endtask

  // Both at their shortest, fe_rst_n falling up to 12 clk cycles after rst_n
  task automatic reset_both();
    int offset = random_range(0, 12);
    @(posedge clk);
    #(clk_half / 2.0);
    rst_n = 1'b0;
    reset_epoch++;
    fork
      begin
        repeat (16) @(posedge clk);
        #(clk_half / 2.0);
        core_reset_released();
        rst_n = 1'b1;
      end
      begin
        repeat (offset) @(posedge clk);
        @(posedge fe_clk);
        #(fe_half / 2.0);
        fe_rst_n = 1'b0;
        front_assert_time = $realtime;
        repeat (8) @(posedge fe_clk);
        #(fe_half / 2.0);
        front_reset_released(1'b0);
        fe_rst_n = 1'b1;
      end
    join
    write_register(ADDR_CTRL, 32'h1);
  endtask

  // ---------------------------------------------------------------------------
  // Waiting and checking

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Until sample `sample` of frame `frame` has been taken
  task automatic wait_sample(int frame, int sample);
    if (frame > frames.size() || (frame == frames.size() && sample > 0)) stop($sformatf("bench: frame %0d was never queued", frame));
    while (sample_frame < frame || (sample_frame == frame && sample_next < sample)) @(posedge fe_clk);
  endtask

  // Stops the traffic after the symbol under way. Its bridge estimate, where
  // it has one, is released, and later frames and estimates are withdrawn.
  task automatic end_traffic();
    int cut = first_unstarted_frame();
    int keep = estimates.size();
    while (frames.size() > cut) void'(frames.pop_back());
    for (int i = 0; i < estimates.size(); i++) begin
      if (estimates[i].frame >= cut) begin
        keep = i;
        if (i > 0 && estimates[i - 1].frame == cut - 1 && !estimates[i - 1].last) begin
          estimates[i].frame = -1;
          estimates[i].gate_frame = -1;
          keep = i + 1;
        end
        break;
      end
    end
    if (estimate_next > keep) estimate_next = keep;
    while (estimates.size() > keep) void'(estimates.pop_back());
  endtask

  // Waits until every frame up to last that must come out has, then lets the
  // flags settle.
  task automatic wait_outputs(int last, int limit_cycles);
    int waited = 0;
    int missing;
    do begin
      missing = -1;
      for (int i = 0; i <= last && i < frames.size(); i++) begin
        if (frames[i].outcome == EXPECT_OUT && frames[i].state == PENDING) begin
          missing = i;
          break;
        end
      end
      if (missing < 0) break;
      @(posedge clk);
      waited++;
    end while (waited < limit_cycles);
    if (missing >= 0)
      stop($sformatf("symbol %0d (frame %0d, %s %0d) did not come out within %0d clk cycles",
                     frames[missing].number, missing, set_names[frames[missing].set], frames[missing].index, limit_cycles));
    wait_cycles(200);
  endtask

  int symbols_expected_count = 0;
  int symbol_drops = 0;
  int estimate_drops = 0;

  // Sticky flags against the expected set, then cleared; DROPS and SYMBOLS too.
  // SAT is expected when a symbol sent since the last check saturates in the model.
  task automatic check_flags(logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    expected[SAT] = saturation_expected;
    saturation_expected = 1'b0;
    read_register(ADDR_STATUS, data);
    if ((data & mask) != (expected & mask))
      error($sformatf("%s: STATUS is 0x%02h, expected 0x%02h in the bits 0x%02h", what, data, expected, mask));
    write_register(ADDR_STATUS, STICKY);
    check_register(ADDR_DROPS, {16'(estimate_drops), 16'(symbol_drops)}, 32'hFFFF_FFFF, {what, ", DROPS"});
    check_register(ADDR_SYMBOLS, 32'(tlast_count), 32'hFFFF_FFFF, {what, ", SYMBOLS"});
  endtask

  task automatic wait_busy(int limit_cycles);
    logic [31:0] data;
    int start = 0;
    do begin
      read_register(ADDR_STATUS, data);
      start++;
      if (start * 8 > limit_cycles) stop("STATUS.BUSY did not rise");
    end while (!data[BUSY]);
  endtask

  task automatic wait_irq(logic level, string what);
    int edges = 0;
    while (irq !== level) begin
      lite_edge();
      if (++edges > 4) begin
        error($sformatf("%s: irq did not become %0b within 4 lite_clk cycles", what, level));
        return;
      end
    end
  endtask

  function automatic void check_frames();
    for (int i = 0; i < frames.size(); i++) begin
      if (frames[i].outcome == EXPECT_OUT && frames[i].state != OUT)
        error($sformatf("symbol %0d (frame %0d) never came out", frames[i].number, i));
    end
  endfunction

  task automatic start_traffic();
    load_twiddles();
    write_register(ADDR_CTRL, 32'h1);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int first;
    real mean;
    power_up(1'b0);
    start_traffic();
    next_number = first_symbol(SET_BASE);
    stall_cycles = 0;
    first = add_burst(SET_BASE, 0, MAX_SYMBOLS, GATE_NONE, 1'b1);
    wait_outputs(first + MAX_SYMBOLS - 1, 90000);
    mean = (frames[first + 7].out_last_time - frames[first + 2].out_last_time) / 5.0 / clk_period;
    $display("FIGURE symbol_cycles %0d", longint'(mean + 0.5));
    if (stall_cycles != 0) error($sformatf("s_axis_tready held back samples for %0d fe_clk cycles at the full front-end rate", stall_cycles));
    check_flags(32'h1 << DONE, STICKY, "workload");
  endtask

  task automatic run_latency();
    int first;
    int item;
    real start;
    real latency;
    real worst = 0.0;
    power_up(1'b0);
    start_traffic();
    next_number = first_symbol(SET_BASE);
    first = add_burst(SET_BASE, 0, 5, GATE_END, 1'b1);
    start = $realtime + 20.0 * clk_period;
    for (int symbol = 0; symbol < 5; symbol++) frames[first + symbol].not_before = start + 9800.0 * symbol * clk_period;
    item = estimates.size() - 1;
    estimates[item].gate_frame = -1;
    estimates[item].not_before = start + (5.0 * 9800.0 + 4600.0) * clk_period;
    wait_outputs(first + 4, 70000);
    for (int symbol = 0; symbol < 5; symbol++) begin
      latency = frames[first + symbol].out_first_time - estimates[item - 4 + symbol].accept_time;
      $display("symbol %0d: first bin %0d clk cycles after the estimate of the next symbol", symbol, cycles_of(latency));
      if (latency > worst) worst = latency;
    end
    $display("FIGURE latency_cycles %0d", cycles_of(worst));
    check_flags(32'h1 << DONE, STICKY, "latency");
  endtask

  task automatic run_backpressure();
    int first;
    power_up(1'b0);
    start_traffic();
    next_number = first_symbol(SET_BASE);
    sample_gap_percent = 30;
    estimate_delay_max = 400;
    ready_percent = 80;
    first = add_burst(SET_BASE, 0, MAX_SYMBOLS, GATE_START, 1'b1);
    fork
      begin
        while (frames[first + MAX_SYMBOLS - 1].state != OUT) begin
          ready_percent = random_range(1, 5) * 10 + 50;
          wait_cycles(random_range(300, 3000));
        end
      end
      wait_outputs(first + MAX_SYMBOLS - 1, 140000);
    join
    ready_percent = 100;
    check_flags(32'h1 << DONE, STICKY, "back-pressure");
  endtask

  // Framing errors and overflow; each step starts idle and ends with est_last,
  // so that no estimate is left queued. Numbers wrap from 255 to 0 on the way.
  task automatic run_errors();
    int first;
    int frame;
    int item;
    power_up(1'b0);
    start_traffic();
    next_number = 8'd240;

    // tlast early
    first = frames.size();
    void'(add_burst(SET_BASE, 0, 4, GATE_START, 1'b0));
    frames[first + 1].length = 1001;
    frames[first + 1].tlast_at = 1000;
    expect_drop(first + 1, "its tlast came early");
    wait_outputs(first + 3, 40000);
    estimate_drops += 1;
    check_flags((32'h1 << FRAME_ERR) | (32'h1 << EST_ERR) | (32'h1 << DONE), STICKY, "tlast early");

    // tlast late
    first = frames.size();
    void'(add_burst(SET_BASE, 4, 4, GATE_START, 1'b0));
    frames[first + 1].length = SAMPLES + 40;
    frames[first + 1].tlast_at = SAMPLES + 39;
    expect_drop(first + 1, "its tlast came late");
    wait_outputs(first + 3, 40000);
    estimate_drops += 1;
    check_flags((32'h1 << FRAME_ERR) | (32'h1 << EST_ERR) | (32'h1 << DONE), STICKY, "tlast late");

    // tlast missing: the next symbol goes too, up to its tlast
    first = frames.size();
    void'(add_burst(SET_BASE, 0, 5, GATE_START, 1'b0));
    frames[first + 1].tlast_at = -1;
    expect_drop(first + 1, "it had no tlast");
    expect_drop(first + 2, "the symbol before it had no tlast");
    wait_outputs(first + 4, 50000);
    estimate_drops += 2;
    check_flags((32'h1 << FRAME_ERR) | (32'h1 << EST_ERR) | (32'h1 << DONE), STICKY, "tlast missing");

    // overflow: estimates withheld until a fourth symbol finds no free slot
    first = frames.size();
    item = estimates.size();
    void'(add_burst(SET_BASE, 0, 5, GATE_START, 1'b0));
    expect_drop(first + 3, "the store was full at its sample 0");
    estimate_limit = item;
    wait_sample(first + 3, 100);
    estimate_limit = 1 << 30;
    wait_outputs(first + 4, 50000);
    symbol_drops += 1;
    estimate_drops += 1;
    check_flags((32'h1 << OVERFLOW) | (32'h1 << EST_ERR) | (32'h1 << DONE), STICKY, "overflow");

    // idle with no estimate queued and no symbol stored: nothing is discarded
    wait_cycles(20000);
    check_flags(32'h0, STICKY, "idle");
  endtask

  // An estimate reaches the head of the queue at its acceptance edge at the
  // earliest, and irq follows EST_ERR through one lite_clk register, so irq may
  // rise 19,601 clk cycles after that edge and no earlier. STALE_MARGIN allows
  // for the queue, flag and irq registers.
  localparam int STALE_CYCLES = 19600;
  localparam int STALE_MARGIN = 16;

  // A stale orphan, then a burst numbered 130 above it. By the 8-bit rule its
  // symbols are older than the orphan, so they come out only if it was discarded.
  task automatic stale_estimate();
    logic [7:0] orphan = first_symbol(SET_BASE) - 8'd130;
    logic [31:0] data;
    real accepted;
    real old_read = 0.0;
    int item;
    int first;
    int rise = -1;
    int cycle = 0;
    bit counted = 1'b0;
    write_register(ADDR_IRQ_EN, 32'h1 << EST_ERR);
    item = add_estimate(SET_BASE, 0, orphan, 1'b0, -1, GATE_NONE);
    while (estimates[item].accept_time == 0.0) @(negedge clk);
    accepted = estimates[item].accept_time;
    note($sformatf("orphan estimate %0d accepted", orphan));
    fork
      // irq once per clk cycle, sampled between edges
      begin
        while (rise < 0 && cycle <= STALE_CYCLES + STALE_MARGIN) begin
          if (irq === 1'b1) rise = cycle;
          else @(negedge clk);
          cycle++;
        end
      end

      // DROPS read back to back around the limit
      begin
        wait_cycles(STALE_CYCLES - 150);
        while (!counted && $realtime < accepted + (STALE_CYCLES + STALE_MARGIN + 40) * clk_period) begin
          read_register(ADDR_DROPS, data);
          if (data[15:0] != 16'(symbol_drops)) error($sformatf("DROPS[15:0] is %0d while an orphan estimate waits", data[15:0]));
          if (data[31:16] == 16'(estimate_drops)) begin
            old_read = read_accept_time;
          end else begin
            counted = 1'b1;
            if (data[31:16] != 16'(estimate_drops + 1))
              error($sformatf("DROPS[31:16] went from %0d to %0d on a stale estimate", estimate_drops, data[31:16]));
            if ($realtime < accepted + STALE_CYCLES * clk_period)
              error($sformatf("DROPS[31:16] counted the orphan estimate %0d clk cycles after it was accepted", cycles_of($realtime - accepted)));
          end
        end
      end
    join
    if (rise < 0)
      error($sformatf("an orphan estimate was not discarded within %0d clk cycles", STALE_CYCLES + STALE_MARGIN));
    else if (rise <= STALE_CYCLES)
      error($sformatf("an orphan estimate was discarded as stale %0d clk cycles after it was accepted", rise));
    else note($sformatf("stale estimate: irq rose %0d clk cycles after acceptance", rise));
    if (!counted) error("DROPS[31:16] did not count the stale estimate");
    else if (rise >= 0 && old_read > accepted + (rise + 4) * clk_period)
      error($sformatf("DROPS[31:16] still read %0d, %0d clk cycles after EST_ERR reached irq", estimate_drops, int'(cycles_of(old_read - accepted)) - rise));
    estimate_drops += 1;
    check_flags(32'h1 << EST_ERR, STICKY, "stale estimate");
    write_register(ADDR_IRQ_EN, 32'h0);

    next_number = first_symbol(SET_BASE);
    first = add_burst(SET_BASE, 0, 3, GATE_START, 1'b0);
    wait_outputs(first + 2, 40000);
    check_flags(32'h1 << DONE, STICKY, "burst after a stale estimate");
  endtask

  // Estimates missing, extra, late, with est_last and stale (S1); numbers wrap too.
  task automatic run_pairing();
    int first;
    int item;
    power_up(1'b0);
    start_traffic();
    next_number = 8'd248;

    // estimate missing: the symbol before it is held, the symbol itself dropped
    first = frames.size();
    item = estimates.size();
    void'(add_burst(SET_BASE, 0, 4, GATE_START, 1'b0));
    estimates.delete(item + 1);
    frames[first].variant = HOLD;
    expect_drop(first + 1, "it had no estimate");
    wait_outputs(first + 3, 40000);
    symbol_drops += 1;
    check_flags((32'h1 << EST_ERR) | (32'h1 << DONE), STICKY, "estimate missing");

    // estimate extra: a second estimate of one symbol
    first = frames.size();
    item = estimates.size();
    void'(add_burst(SET_BASE, 4, 3, GATE_START, 1'b0));
    estimates.insert(item + 1, estimates[item]);
    frames[first].variant = HOLD;
    wait_outputs(first + 2, 40000);
    estimate_drops += 1;
    check_flags((32'h1 << EST_ERR) | (32'h1 << DONE), STICKY, "estimate extra");

    // estimate late but in order: no error
    first = frames.size();
    item = estimates.size();
    void'(add_burst(SET_BASE, 0, 4, GATE_START, 1'b0));
    estimates[item].gate_frame = first + 2;
    estimates[item].gate_samples = 1000;
    wait_outputs(first + 3, 50000);
    check_flags(32'h1 << DONE, STICKY, "estimate late");

    // estimates out of order: 4, 6, 5, 7
    first = frames.size();
    item = estimates.size();
    void'(add_burst(SET_BASE, 4, 4, GATE_START, 1'b0));
    begin
      estimate_t swap;
      swap = estimates[item + 1];
      estimates[item + 1] = estimates[item + 2];
      estimates[item + 2] = swap;
    end
    frames[first].variant = HOLD;
    frames[first + 2].variant = HOLD;
    expect_drop(first + 1, "the estimate at the head of the queue was for a later symbol");
    wait_outputs(first + 3, 50000);
    symbol_drops += 1;
    estimate_drops += 1;
    check_flags((32'h1 << EST_ERR) | (32'h1 << DONE), STICKY, "estimates out of order");

    // est_last in mid-burst: held although the next estimate is queued
    first = frames.size();
    item = estimates.size();
    void'(add_burst(SET_BASE, 0, 4, GATE_NONE, 1'b0));
    estimates[item + 1].last = 1'b1;
    frames[first].variant = BRIDGE;
    frames[first + 1].variant = HOLD;
    frames[first + 2].variant = BRIDGE;
    wait_outputs(first + 3, 50000);
    check_flags(32'h1 << DONE, STICKY, "est_last");

    // est_last: started without waiting for a next estimate
    first = frames.size();
    item = estimates.size();
    void'(add_burst(SET_BASE, 4, 3, GATE_START, 1'b0));
    estimates[item].last = 1'b1;
    estimates[item + 1].gate_output = first;
    frames[first].variant = HOLD;
    wait_outputs(first + 2, 50000);
    check_flags(32'h1 << DONE, STICKY, "est_last with no next estimate");

    // stale: an estimate whose symbol never comes, with none stored
    stale_estimate();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] reference;
    logic [1:0] response;
    logic [1:0] other_response;
    logic [11:0] address;
    int entry;
    int first;
    int item;
    power_up(1'b0);

    // reset values
    check_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "reset value of ID");
    check_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "reset value of CTRL");
    check_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "reset value of STATUS");
    check_register(ADDR_IRQ_EN, 32'h0, 32'hFFFF_FFFF, "reset value of IRQ_EN");
    check_register(ADDR_SCALE, 32'h6AA, 32'hFFFF_FFFF, "reset value of SCALE");
    check_register(ADDR_N_CP, 32'd144, 32'hFFFF_FFFF, "reset value of N_CP");
    check_register(ADDR_N_CP_LONG, 32'd272, 32'hFFFF_FFFF, "reset value of N_CP_LONG");
    check_register(ADDR_SYMBOLS, 32'h0, 32'hFFFF_FFFF, "reset value of SYMBOLS");
    check_register(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "reset value of DROPS");

    // read-write fields, unused bits read 0
    for (int pattern = 0; pattern < 4; pattern++) begin
      data = pattern == 0 ? 32'hFFFF_FFFF : pattern == 1 ? 32'h0 : random_next();
      write_register(ADDR_CTRL, data);
      check_register(ADDR_CTRL, data & 32'h1, 32'hFFFF_FFFF, "CTRL");
      write_register(ADDR_IRQ_EN, data);
      check_register(ADDR_IRQ_EN, data & 32'h3E, 32'hFFFF_FFFF, "IRQ_EN");
      write_register(ADDR_SCALE, data);
      check_register(ADDR_SCALE, data & 32'hFFF, 32'hFFFF_FFFF, "SCALE");
      write_register(ADDR_N_CP, data);
      check_register(ADDR_N_CP, data & 32'h1FF, 32'hFFFF_FFFF, "N_CP");
      write_register(ADDR_N_CP_LONG, ~data);
      check_register(ADDR_N_CP_LONG, ~data & 32'h1FF, 32'hFFFF_FFFF, "N_CP_LONG");
    end
    write_register(ADDR_IRQ_EN, 32'h0);
    write_register(ADDR_CTRL, 32'h0);
    configure(SET_BASE);

    // read-only registers refuse writes and keep their values
    for (int i = 0; i < 3; i++) begin
      address = i == 0 ? ADDR_ID : i == 1 ? ADDR_SYMBOLS : ADDR_DROPS;
      axil_write(address, 32'hFFFF_FFFF, 4'hF, response);
      if (response != SLVERR) error($sformatf("write to read-only 0x%03h answered %02b", address, response));
    end
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    check_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    check_register(ADDR_SYMBOLS, 32'h0, 32'hFFFF_FFFF, "SYMBOLS after a write");
    check_register(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "DROPS after a write");
    check_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writing ones");

    // unmapped addresses and partial strobes
    for (int i = 0; i < 12; i++) begin
      case (i)
        0: address = 12'h024;
        1: address = 12'h028;
        2: address = 12'h100;
        3: address = 12'h7FC;
        4: address = 12'h400;
        5: address = 12'h03C;
        6: address = ADDR_CTRL + 12'd1;
        7: address = ADDR_SCALE + 12'd2;
        8: address = ADDR_IRQ_EN + 12'd3;
        9: address = ADDR_N_CP + 12'd1;
        10: address = ADDR_TWIDDLE + 12'd2;
        default: address = ADDR_TWIDDLE + 12'h401;
      endcase
      axil_read(address, data, response);
      if (response != SLVERR || data != 0) error($sformatf("read of unmapped 0x%03h answered %02b with 0x%08h", address, response, data));
      axil_write(address, 32'hFFFF_FFFF, 4'hF, response);
      if (response != SLVERR) error($sformatf("write to unmapped 0x%03h answered %02b", address, response));
    end
    for (int strobe = 0; strobe < 15; strobe++) begin
      axil_write(ADDR_SCALE, 32'h0000_0555, 4'(strobe), response);
      if (response != SLVERR) error($sformatf("write to SCALE with wstrb %04b answered %02b", 4'(strobe), response));
      axil_write(ADDR_IRQ_EN, 32'h0000_003E, 4'(strobe), response);
      if (response != SLVERR) error($sformatf("write to IRQ_EN with wstrb %04b answered %02b", 4'(strobe), response));
    end
    check_register(ADDR_SCALE, 32'h6AA, 32'hFFFF_FFFF, "SCALE after writes with partial wstrb");
    check_register(ADDR_IRQ_EN, 32'h0, 32'hFFFF_FFFF, "IRQ_EN after writes with partial wstrb");
    check_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after the unmapped writes");
    check_register(ADDR_N_CP, 32'd144, 32'hFFFF_FFFF, "N_CP after the unmapped writes");
    check_register(ADDR_N_CP_LONG, 32'd272, 32'hFFFF_FFFF, "N_CP_LONG after the unmapped writes");

    // wdata three lite_clk cycles after awaddr, responses taken three cycles late
    data_lag = 3;
    response_lag = 3;
    write_register(ADDR_N_CP_LONG, 32'd300);
    check_register(ADDR_N_CP_LONG, 32'd300, 32'hFFFF_FFFF, "N_CP_LONG written with late data");
    axil_write(ADDR_ID, 32'h0, 4'hF, response);
    if (response != SLVERR) error("a write to ID taken late was not refused");
    data_lag = 0;
    response_lag = 0;
    write_register(ADDR_N_CP_LONG, 32'd272);

    // a read and a write of one register in the same lite_clk cycle: the read sees the old value
    fork
      axil_write(ADDR_N_CP, 32'd77, 4'hF, response);
      axil_read(ADDR_N_CP, data, other_response);
    join
    if (response != OKAY || other_response != OKAY) error("a read and a write of N_CP together were refused");
    if (write_accept_time == read_accept_time && data != 32'd144)
      error($sformatf("a read of N_CP accepted with a write returned %0d, not the value before the write", data));
    check_register(ADDR_N_CP, 32'd77, 32'hFFFF_FFFF, "N_CP after the write");
    write_register(ADDR_N_CP, 32'd144);

    // twiddle store: load all 512 entries and read them back
    load_twiddles();
    for (int entry = 0; entry < 512; entry++)
      check_register(ADDR_TWIDDLE + 12'(4 * entry), twiddle_memory[entry], 32'hFFFF_FFFF, $sformatf("twiddle entry %0d", entry));

    // the holding register: unseen until the upper entry is written, and
    // written into whichever word that upper entry names
    write_register(ADDR_TWIDDLE + 12'(4 * 10), 32'h1234_5678);
    check_register(ADDR_TWIDDLE + 12'(4 * 10), twiddle_memory[10], 32'hFFFF_FFFF, "twiddle entry 10 after a write of the holding register");
    axil_write(ADDR_TWIDDLE + 12'(4 * 10), 32'h0BAD_0BAD, 4'h3, response);
    if (response != SLVERR) error("twiddle write with partial wstrb was not refused");
    axil_write(ADDR_TWIDDLE + 12'(4 * (7 + 256)), 32'h0BAD_0BAD, 4'h7, response);
    if (response != SLVERR) error("twiddle write with partial wstrb was not refused");
    write_register(ADDR_TWIDDLE + 12'(4 * (7 + 256)), 32'h8765_4321);
    check_register(ADDR_TWIDDLE + 12'(4 * 7), 32'h1234_5678, 32'hFFFF_FFFF, "twiddle entry 7 from the holding register");
    check_register(ADDR_TWIDDLE + 12'(4 * (7 + 256)), 32'h8765_4321, 32'hFFFF_FFFF, "twiddle entry 263");
    check_register(ADDR_TWIDDLE + 12'(4 * 10), twiddle_memory[10], 32'hFFFF_FFFF, "twiddle entry 10");
    write_register(ADDR_TWIDDLE + 12'(4 * 7), twiddle_memory[7]);
    write_register(ADDR_TWIDDLE + 12'(4 * (7 + 256)), twiddle_memory[7 + 256]);

    // a write and a read of one entry offered in the same lite_clk cycle
    write_register(ADDR_TWIDDLE + 12'(4 * 20), twiddle_memory[20]);
    fork
      axil_write(ADDR_TWIDDLE + 12'(4 * 276), 32'h5555_AAAA, 4'hF, response);
      axil_read(ADDR_TWIDDLE + 12'(4 * 276), data, other_response);
    join
    if (response != OKAY || other_response != OKAY) error("write and read of twiddle entry 276 together were refused");
    if (write_accept_time == read_accept_time && data != 32'h5555_AAAA)
      error($sformatf("a read accepted with a write of entry 276 returned 0x%08h, not the value written first", data));
    write_register(ADDR_TWIDDLE + 12'(4 * 20), twiddle_memory[20]);
    write_register(ADDR_TWIDDLE + 12'(4 * 276), twiddle_memory[276]);
    check_register(ADDR_TWIDDLE + 12'(4 * 276), twiddle_memory[276], 32'hFFFF_FFFF, "twiddle entry 276 restored");

    // W1C flags and irq: an early tlast, an unneeded estimate and finished symbols
    write_register(ADDR_CTRL, 32'h1);
    next_number = first_symbol(SET_BASE);
    first = frames.size();
    frame_with_estimate(SET_BASE, 0);
    frames[first].length = 300;
    frames[first].tlast_at = 299;
    expect_drop(first, "its tlast came early");
    void'(add_burst(SET_BASE, 0, 2, GATE_START, 1'b0));
    wait_outputs(first + 2, 40000);
    estimate_drops += 1;
    check_register(ADDR_STATUS, (32'h1 << FRAME_ERR) | (32'h1 << EST_ERR) | (32'h1 << DONE), 32'h3F, "STATUS after three kinds of event");
    if (irq !== 1'b0) error("irq is high with IRQ_EN = 0");
    write_register(ADDR_STATUS, 32'h0);
    check_register(ADDR_STATUS, 32'h38, 32'h3F, "STATUS after writing 0");
    write_register(ADDR_IRQ_EN, 32'h1 << EST_ERR);
    wait_irq(1'b1, "EST_ERR enabled");
    write_register(ADDR_STATUS, 32'h1 << FRAME_ERR);
    check_register(ADDR_STATUS, 32'h30, 32'h3F, "STATUS after clearing FRAME_ERR");
    write_register(ADDR_IRQ_EN, 32'h1 << FRAME_ERR);
    wait_irq(1'b0, "FRAME_ERR enabled after it was cleared");
    write_register(ADDR_IRQ_EN, (32'h1 << DONE) | (32'h1 << SAT));
    wait_irq(1'b1, "DONE enabled");
    write_register(ADDR_STATUS, 32'h1 << DONE);
    wait_irq(1'b0, "DONE cleared");
    check_register(ADDR_STATUS, 32'h10, 32'h3F, "STATUS after clearing DONE");
    write_register(ADDR_STATUS, 32'h1 << EST_ERR);
    check_register(ADDR_STATUS, 32'h0, 32'h3F, "STATUS after clearing EST_ERR");
    write_register(ADDR_IRQ_EN, 32'h1 << DONE);
    check_register(ADDR_DROPS, {16'(estimate_drops), 16'(symbol_drops)}, 32'hFFFF_FFFF, "DROPS");
    check_register(ADDR_SYMBOLS, 32'(tlast_count), 32'hFFFF_FFFF, "SYMBOLS");

    // twiddle accesses while BUSY are refused and change nothing (R6)
    first = frames.size();
    void'(add_burst(SET_BASE, 2, 2, GATE_START, 1'b0));
    wait_irq(1'b0, "before the symbol");
    wait_busy(30000);
    axil_write(ADDR_TWIDDLE + 12'(4 * 5), 32'h7FFF_7FFF, 4'hF, response);
    if (response != OKAY) error($sformatf("twiddle holding write while BUSY answered %02b", response));
    axil_write(ADDR_TWIDDLE + 12'(4 * 261), 32'h7FFF_7FFF, 4'hF, response);
    if (response != SLVERR) error($sformatf("twiddle store write while BUSY answered %02b", response));
    axil_read(ADDR_TWIDDLE + 12'(4 * 5), data, response);
    if (response != SLVERR || data != 0) error($sformatf("twiddle read while BUSY answered %02b with 0x%08h", response, data));
    axil_read(ADDR_TWIDDLE + 12'(4 * 300), data, response);
    if (response != SLVERR || data != 0) error($sformatf("twiddle read while BUSY answered %02b with 0x%08h", response, data));
    check_register(ADDR_STATUS, 32'h1, 32'h1, "BUSY after the refused twiddle accesses");
    wait_outputs(first + 1, 30000);
    wait_irq(1'b1, "DONE of the symbol under twiddle accesses");
    for (int entry = 0; entry < 512; entry += 37)
      check_register(ADDR_TWIDDLE + 12'(4 * entry), twiddle_memory[entry], 32'hFFFF_FFFF, $sformatf("twiddle entry %0d after refused writes", entry));
    check_register(ADDR_TWIDDLE + 12'(4 * 5), twiddle_memory[5], 32'hFFFF_FFFF, "twiddle entry 5 after refused writes");
    check_register(ADDR_TWIDDLE + 12'(4 * 261), twiddle_memory[261], 32'hFFFF_FFFF, "twiddle entry 261 after refused writes");

    // twiddle reads all through the next symbols: every answer is right or refused
    first = frames.size();
    void'(add_burst(SET_BASE, 4, 3, GATE_START, 1'b0));
    item = 0;
    while (frames[first + 2].state != OUT) begin
      entry = random_range(0, 511);
      axil_read(ADDR_TWIDDLE + 12'(4 * entry), data, response);
      if (response == OKAY && data != twiddle_memory[entry])
        error($sformatf("twiddle entry %0d read 0x%08h during traffic", entry, data));
      if (response == SLVERR && data != 0) error($sformatf("refused twiddle read returned 0x%08h", data));
      if (response == OKAY) item++;
      if (response != OKAY && response != SLVERR) error($sformatf("twiddle read during traffic answered %02b", response));
    end
    if (item == 0) error("no twiddle read was served between symbols");
    wait_outputs(first + 2, 30000);

    // rst_n with lite_phase turned by one clk cycle (S4), twiddles kept
    reset_core(24, 1'b1, 32'h1);
    stream_tail();
    estimate_drops = 0;
    symbol_drops = 0;
    tlast_count = 0;
    check_register(ADDR_SCALE, 32'h6AA, 32'hFFFF_FFFF, "SCALE after rst_n");
    check_register(ADDR_STATUS, 32'h0, 32'h3F, "STATUS after rst_n");
    first = frames.size();
    void'(add_burst(SET_BASE, 5, 2, GATE_START, 1'b0));
    wait_outputs(first + 1, 40000);
    check_flags(32'h1 << DONE, STICKY, "after rst_n with lite_phase turned");
  endtask

  task automatic frame_with_estimate(int set, int index);
    int frame;
    frame = add_frame(set, index);
    void'(add_estimate(set, index, frames[frame].number, 1'b0, frame, GATE_START));
  endtask

  // After resets the store must still hold three symbols: estimates are held
  // back until a third symbol is stored, and all three must come out.
  task automatic check_capacity();
    int first;
    int item;
    logic [31:0] data;
    end_traffic();
    wait_outputs(frames.size() - 1, 40000);
    first = frames.size();
    item = estimates.size();
    void'(add_burst(SET_BASE, 0, 3, GATE_START, 1'b0));
    estimate_limit = item;
    wait_sample(first + 3, 0);
    wait_cycles(50);
    estimate_limit = 1 << 30;
    wait_outputs(first + 2, 40000);
    read_register(ADDR_STATUS, data);
    if (data[OVERFLOW]) error("the store overflowed holding three symbols after the resets");
  endtask

  // Neither frame errors nor overflows follow a reset: the store drops the
  // cut symbol and the rest of the stream up to a tlast without a flag.
  task automatic check_after_reset(string what);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if (data[FRAME_ERR] || data[OVERFLOW]) error($sformatf("STATUS is 0x%02h after %s and the next symbol", data, what));
    write_register(ADDR_STATUS, STICKY);
  endtask

  // rst_n alone in mid-traffic, then swept over six consecutive clk cycles
  // around the pass of a tlast through the sample FIFO (R7). Each time a write
  // and a read are offered throughout the reset (S3), and the next symbol must
  // come out. rst_n comes every third symbol, so that the first symbol after
  // it has left before the next one.
  task automatic run_reset_core();
    int first;
    int anchor;
    power_up(1'b1);
    start_traffic();
    next_number = 8'd100;
    first = add_traffic(12);
    wait_outputs(first + 1, 30000);

    // while a symbol arrives
    anchor = sample_frame + 1;
    wait_sample(anchor, random_range(100, 1900));
    reset_core(random_range(16, 40), 1'b0, 32'h1);
    wait_outputs(first_unstarted_frame() + 1, 40000);
    check_after_reset("rst_n");

    // while a symbol leaves
    anchor = random_range(50, 900);
    while (output_beat < anchor) @(posedge clk);
    reset_core(random_range(16, 40), 1'b0, 32'h1);
    wait_outputs(first_unstarted_frame() + 1, 40000);
    check_after_reset("rst_n");

    anchor = first_unstarted_frame() + 1;
    for (int step = 0; step < 6; step++) begin
      extend_traffic(anchor, 4);
      wait_sample(anchor, SAMPLES - 3);
      repeat (step) @(posedge clk);
      reset_core(16, 1'b0, 32'h1);
      wait_outputs(anchor + 1, 30000);
      check_after_reset("rst_n");
      anchor += 3;
    end
    end_traffic();
    wait_outputs(frames.size() - 1, 40000);
  endtask

  // fe_rst_n alone in mid-traffic, then swept over six consecutive fe_clk
  // cycles around the pass of a tlast through the sample FIFO (R7). Waiting
  // symbols and estimates survive it, and the symbols that follow pair with
  // their own estimates (S1). It comes every second symbol in the sweep.
  task automatic run_reset_fe();
    int first;
    int anchor;
    power_up(1'b0);
    start_traffic();
    next_number = 8'd200;
    first = add_traffic(12);
    wait_outputs(first + 1, 30000);

    // while a symbol arrives; the source goes on with it
    anchor = sample_frame + 1;
    wait_sample(anchor, random_range(100, 1900));
    reset_front(random_range(8, 20), 1'b0);
    wait_outputs(first_unstarted_frame() + 1, 40000);
    check_after_reset("fe_rst_n");

    // late in a symbol; the source drops the rest of it
    anchor = sample_frame + 1;
    wait_sample(anchor, random_range(1000, 2000));
    reset_front(random_range(8, 20), 1'b1);
    wait_outputs(first_unstarted_frame() + 1, 40000);
    check_after_reset("fe_rst_n");

    // between symbols
    wait_sample(sample_frame + 1, 0);
    reset_front(8, 1'b0);

    anchor = first_unstarted_frame() + 1;
    for (int step = 0; step < 6; step++) begin
      extend_traffic(anchor, 3);
      wait_sample(anchor, SAMPLES - 4);
      repeat (step) @(posedge fe_clk);
      reset_front(8, 1'b0);
      anchor += 2;
    end
    wait_outputs(anchor - 1, 30000);
    check_after_reset("fe_rst_n");
    check_capacity();
  endtask

  // fe_clk stopped high after both resets: its side of the sample FIFO stays in
  // reset and s_axis_tready low. With test_mode = 1 every register runs on clk
  // and each reset follows its pin, so that side then leaves reset on clk alone,
  // within the 16 clk and 4 fe_clk cycles of rst_n, counted on clk.
  task automatic check_stopped_front_clock();
    int waited = 0;
    @(posedge clk);
    #(clk_half / 2.0);
    rst_n = 1'b0;
    fe_rst_n = 1'b0;
    reset_epoch++;
    repeat (8) @(posedge fe_clk);
    #(fe_half / 2.0);
    fe_clk_stopped = 1'b1;
    repeat (16) @(posedge clk);
    #(clk_half / 2.0);
    rst_n = 1'b1;
    fe_rst_n = 1'b1;
    estimate_ready_deadline = $realtime + 16.0 * clk_period;
    repeat (40) begin
      @(posedge clk);
      if (s_axis_tready !== 1'b0) waited++;
    end
    if (waited > 0) error($sformatf("s_axis_tready was high in %0d of 40 clk cycles while fe_clk was stopped", waited));
    waited = 0;

    // test mode, entered during both resets
    @(posedge clk);
    #(clk_half / 2.0);
    rst_n = 1'b0;
    fe_rst_n = 1'b0;
    test_mode = 1'b1;
    repeat (16) @(posedge clk);
    #(clk_half / 2.0);
    rst_n = 1'b1;
    fe_rst_n = 1'b1;
    while (s_axis_tready !== 1'b1 && waited <= 20) begin
      @(posedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1) error("in test mode with fe_clk stopped, s_axis_tready did not rise within 20 clk cycles of the resets");
    else note($sformatf("test mode: s_axis_tready rose %0d clk cycles after the resets", waited));
  endtask

  // Both resets at their shortest from a random start state, alone and
  // together, at random moments of random traffic, then fe_clk stopped
  task automatic run_reset_both();
    int first;
    int kind;
    power_up(1'b1);
    start_traffic();
    next_number = 8'(random_range(0, 255));
    estimate_delay_max = 200;
    sample_gap_percent = 10;
    first = add_traffic(8);
    for (int round = 0; round < 6; round++) begin
      ready_percent = random_range(8, 10) * 10;
      wait_cycles(random_range(0, 5000));
      kind = round % 3;
      if (kind == 0) reset_both();
      else if (kind == 1) reset_core(16, 1'b0, 32'h1);
      else reset_front(8, random_range(0, 1) == 1);
      extend_traffic(first_unstarted_frame(), 4);
      wait_outputs(first_unstarted_frame(), 30000);
      check_after_reset(kind == 0 ? "both resets" : kind == 1 ? "rst_n" : "fe_rst_n");
    end
    ready_percent = 100;
    wait_outputs(first_unstarted_frame() + 1, 40000);
    end_traffic();
    wait_outputs(frames.size() - 1, 40000);
    check_stopped_front_clock();
  endtask

  // Full-scale coefficients and samples (R11), then one saturation (R13).
  // SAT is judged after each satpulse symbol, against the model's counts.
  task automatic run_saturation();
    int first;
    int frame;
    power_up(1'b0);
    start_traffic();
    configure(SET_FULLSCALE);
    next_number = first_symbol(SET_FULLSCALE);
    first = add_burst(SET_FULLSCALE, 0, 2, GATE_START, 1'b1);
    wait_outputs(first + 1, 30000);
    if (!saturation_expected) error("bench: the full-scale set does not saturate in the model");
    check_flags(32'h1 << DONE, STICKY, "full scale");
    check_register(ADDR_STATUS, 32'h0, 32'h3F, "STATUS cleared after full scale");

    configure(SET_SATPULSE);
    write_register(ADDR_IRQ_EN, 32'h1 << SAT);
    frame = add_frame(SET_SATPULSE, 0);
    void'(add_estimate(SET_SATPULSE, 0, frames[frame].number, 1'b0, frame, GATE_START));
    void'(add_estimate(SET_SATPULSE, 1, next_number, 1'b0, -1, GATE_NONE));
    wait_outputs(frame, 30000);
    if (!saturation_expected) error("bench: satpulse symbol 0 does not saturate in the model");
    wait_irq(1'b1, "SAT after one saturating sample");
    estimate_drops += 1;
    check_flags((32'h1 << EST_ERR) | (32'h1 << DONE), STICKY, "satpulse symbol 0");
    wait_irq(1'b0, "SAT cleared");

    frame = add_frame(SET_SATPULSE, 1);
    estimates[estimates.size() - 1].frame = frame;
    void'(add_estimate(SET_SATPULSE, 2, next_number, 1'b0, -1, GATE_NONE));
    wait_outputs(frame, 30000);
    check_flags(32'h1 << DONE, STICKY, "satpulse symbol 1");
    if (irq !== 1'b0) error("irq is high after satpulse symbol 1");
  endtask

  // N_CP = 100 and N_CP_LONG = 300, with the long prefix before symbols 1 and 3
  // (R12, S5)
  task automatic run_ncp();
    int first;
    power_up(1'b0);
    start_traffic();
    configure(SET_NCP);
    check_register(ADDR_N_CP, 32'd100, 32'hFFFF_FFFF, "N_CP");
    check_register(ADDR_N_CP_LONG, 32'd300, 32'hFFFF_FFFF, "N_CP_LONG");
    next_number = first_symbol(SET_NCP);
    first = add_burst(SET_NCP, 0, 3, GATE_START, 1'b1);
    wait_outputs(first + 2, 40000);
    check_flags(32'h1 << DONE, STICKY, "N_CP and N_CP_LONG");
  endtask

  // SCALE written mid-symbol (R14), then ENABLE cleared mid-symbol (R6)
  task automatic run_scale_enable();
    int first;
    real written;
    power_up(1'b0);
    start_traffic();
    next_number = first_symbol(SET_SCALE);

    // the symbol under way keeps the SCALE it started with
    configure(SET_BASE);
    first = add_burst(SET_SCALE, 0, 4, GATE_START, 1'b1);
    frames[first].bins_set = SET_BASE;
    wait_busy(30000);
    wait_cycles(random_range(0, 1500));
    write_register(ADDR_SCALE, config_memory[SET_SCALE * 4 + 0]);
    check_register(ADDR_STATUS, 32'h1, 32'h1, "BUSY after SCALE was written");
    if (frames[first + 1].accepted == SAMPLES) error("bench: the next symbol was complete before SCALE was written");
    wait_outputs(first + 3, 50000);
    check_flags(32'h1 << DONE, STICKY, "SCALE written mid-symbol");

    // ENABLE cleared while a symbol is under way
    configure(SET_BASE);
    first = add_burst(SET_BASE, 4, 3, GATE_START, 1'b0);
    wait_busy(30000);
    write_register(ADDR_CTRL, 32'h0);
    while (frames[first].state != OUT) @(posedge clk);
    wait_cycles(4000);
    if (frames[first + 1].accepted != SAMPLES) error("bench: the next symbol was not stored while ENABLE was 0");
    if (frames[first + 1].out_first_time != 0.0 || output_beat != 0) error("a symbol started while ENABLE was 0");
    check_register(ADDR_STATUS, 32'h0, 32'h1, "BUSY while ENABLE is 0");
    written = $realtime;
    write_register(ADDR_CTRL, 32'h1);
    wait_outputs(first + 2, 40000);
    if (frames[first + 1].out_first_time < written) error("a symbol started before ENABLE was set again");
    estimate_drops += 1;
    check_flags((32'h1 << DONE) | (32'h1 << EST_ERR), STICKY, "ENABLE cleared mid-symbol");
  endtask

  // ---------------------------------------------------------------------------
  // Main

  real requested = 0.909;
  real limit_us = 0.0;

  initial begin : main
    if ($value$plusargs("period_ns=%f", requested)) begin end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    random_state = 32'h9E37_79B9 ^ seed;
    foreach (test_name[i]) random_state = random_state * 33 + 32'(test_name[i]);
    if (random_state == 0) random_state = 1;
    clk_half = $floor(requested * 500.0 + 0.5) / 1000.0;
    clk_period = 2.0 * clk_half;
    fork
      forever #(clk_half) clk = ~clk;
      begin
        #(random_range(0, 2000) / 1000.0);
        forever #(fe_half) fe_clk = fe_clk_stopped | ~fe_clk;
      end
    join_none
    case (test_name)
      "workload": limit_us = 120;
      "latency": limit_us = 120;
      "backpressure": limit_us = 160;
      "errors": limit_us = 250;
      "pairing": limit_us = 250;
      "registers": limit_us = 200;
      "reset_core": limit_us = 300;
      "reset_fe": limit_us = 300;
      "reset_both": limit_us = 300;
      "saturation": limit_us = 120;
      "ncp": limit_us = 100;
      "scale_enable": limit_us = 150;
      default: stop({"unknown test ", test_name});
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        stop($sformatf("watchdog: the run took more than %0.0f us", limit_us));
      end
    join_none
    $display("run %s, clk period %0.3f ns, seed %0d", test_name, clk_period, seed);
    load_vectors();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "pairing": run_pairing();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_fe": run_reset_fe();
      "reset_both": run_reset_both();
      "saturation": run_saturation();
      "ncp": run_ncp();
      "scale_enable": run_scale_enable();
      default: ;
    endcase
    check_frames();
    $display("run %s: %0d symbols checked, %0d beats checked, %0d beats differ, %0d errors, %0d clk cycles",
             test_name, symbols_checked, beats_checked, mismatched_beats, errors, cycles_of($realtime));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
