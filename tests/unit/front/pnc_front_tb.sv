`timescale 1ns/1ps
// Unit bench of the front cluster: plays a case written by front_cases.py
module pnc_front_tb;

  parameter int FFT_PAR = 4;

  localparam int LANES = FFT_PAR / 2;
  localparam int BEATS = 1024 / LANES;

  localparam int END = 0;
  localparam int SEND = 1;
  localparam int WAIT_SENT = 2;
  localparam int EST = 3;
  localparam int WAIT_EST = 4;
  localparam int WAIT = 5;
  localparam int ALLOW = 6;
  localparam int WAIT_LOADS = 7;
  localparam int WAIT_STARTS = 8;
  localparam int RESET_CORE = 9;
  localparam int RESET_FE = 10;
  localparam int NCP = 11;
  localparam int WAIT_WORDS = 12;

  // Clocks: 1.1 GHz and 491.52 MHz
  logic clk = 1'b0;
  logic fe_clk = 1'b0;

  always #0.4545 clk = ~clk;
  always #1.0173 fe_clk = ~fe_clk;

  // Raw resets, synchronized as the reset synchronizers do: asserted at once, released after two edges
  logic       core_raw = 1'b1;
  logic       fe_raw = 1'b1;
  logic [1:0] core_sync = 2'b11;
  logic [1:0] fe_sync = 2'b11;

  always @(posedge clk or posedge core_raw) begin
    if (core_raw) begin
      core_sync <= 2'b11;
    end else begin
      core_sync <= {core_sync[0], 1'b0};
    end
  end

  always @(posedge fe_clk or posedge fe_raw) begin
    if (fe_raw) begin
      fe_sync <= 2'b11;
    end else begin
      fe_sync <= {fe_sync[0], 1'b0};
    end
  end

  wire reset = core_sync[1];
  wire fe_reset = fe_sync[1];

  // Sample FIFO resets: the write side two fe_clk edges after the core reset, the read side two clk
  // edges after that. A front without these ports takes rst_n instead, and .* connects either set.
  wire        rst_n = ~core_raw;
  logic [1:0] fifo_write_sync = 2'b11;
  logic [1:0] fifo_read_sync = 2'b11;

  always @(posedge fe_clk or posedge core_raw) begin
    if (core_raw) begin
      fifo_write_sync <= 2'b11;
    end else begin
      fifo_write_sync <= {fifo_write_sync[0], reset};
    end
  end

  wire fifo_write_reset = fifo_write_sync[1];
  wire fifo_write_reset_async = core_raw | fifo_write_reset;

  always @(posedge clk or posedge core_raw) begin
    if (core_raw) begin
      fifo_read_sync <= 2'b11;
    end else begin
      fifo_read_sync <= {fifo_read_sync[0], fifo_write_reset};
    end
  end

  wire fifo_read_reset = fifo_read_sync[1];

  // Device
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
    .clk                  (clk),
    .reset                (reset),
    .reset_async          (core_raw),
    .fe_clk               (fe_clk),
    .fe_reset             (fe_reset),
    .fe_reset_async       (fe_raw),
    .scan_en              (1'b0),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .est_data             (est_data),
    .est_symbol           (est_symbol),
    .est_long_cp          (est_long_cp),
    .est_last             (est_last),
    .est_valid            (est_valid),
    .est_ready            (est_ready),
    .n_cp                 (n_cp),
    .n_cp_long            (n_cp_long),
    .symbol_ready         (symbol_ready),
    .symbol_start         (symbol_start),
    .load_valid           (load_valid),
    .load_data            (load_data),
    .load_symbol          (load_symbol),
    .sat_event            (sat_event),
    .overflow_event       (overflow_event),
    .frame_error_event    (frame_error_event),
    .estimate_error_event (estimate_error_event),
    .symbol_drop_event    (symbol_drop_event),
    .estimate_drop_event  (estimate_drop_event),
    .*
  );

  // Case files
  logic [43:0]  stream [65536];
  logic [171:0] estimates [64];
  logic [31:0]  commands [512];
  logic [63:0]  expect_words [16384];
  logic [11:0]  expect_loads [32];
  logic [31:0]  expect_events [6];
  logic [31:0]  sizes [5];
  string        case_dir;
  int           errors = 0;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR");
    end
    $readmemh({case_dir, "/sizes.hex"}, sizes);
    $readmemh({case_dir, "/stream.hex"}, stream, 0, sizes[0] - 1);
    $readmemh({case_dir, "/est.hex"}, estimates, 0, sizes[1] - 1);
    $readmemh({case_dir, "/cmd.hex"}, commands, 0, sizes[2] - 1);
    if (sizes[3] != 0) begin
      $readmemh({case_dir, "/expect_words.hex"}, expect_words, 0, sizes[3] - 1);
    end
    $readmemh({case_dir, "/expect_loads.hex"}, expect_loads, 0, sizes[4] - 1);
    $readmemh({case_dir, "/expect_events.hex"}, expect_events);
  end

  task automatic fail(input string message);
    errors++;
    $display("%t FAIL %s", $realtime, message);
  endtask

  // Sample sender on fe_clk
  int send_limit = 0;
  int sent = 0;
  int gap_left = 0;

  always @(posedge fe_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      sent <= sent + 1;
      if (sent + 1 < send_limit && stream[sent + 1][43:41] == 3'd0) begin
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= stream[sent + 1][40:0];
      end else begin
        s_axis_tvalid <= 1'b0;
        gap_left <= int'(stream[sent + 1][43:41]);
      end
    end else if (!s_axis_tvalid && sent < send_limit) begin
      if (gap_left != 0) begin
        gap_left <= gap_left - 1;
      end else begin
        s_axis_tvalid <= 1'b1;
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= stream[sent][40:0];
      end
    end
  end

  // Estimate sender on clk
  int est_limit = 0;
  int est_sent = 0;

  always @(posedge clk) begin
    if (est_valid && est_ready) begin
      est_sent <= est_sent + 1;
      if (est_sent + 1 < est_limit) begin
        {est_long_cp, est_last, est_symbol, est_data} <= estimates[est_sent + 1][169:0];
      end else begin
        est_valid <= 1'b0;
      end
    end else if (!est_valid && est_sent < est_limit) begin
      est_valid <= 1'b1;
      {est_long_cp, est_last, est_symbol, est_data} <= estimates[est_sent][169:0];
    end
  end

  // FFT side: start when ready and allowed, then check every load word
  logic    allow = 1'b0;
  logic    loading = 1'b0;
  logic    check_symbol = 1'b0;
  int      starts = 0;
  int      loads_done = 0;
  int      current = 0;
  int      word_base = 0;
  int      beat = 0;
  int      pause = 0;
  longint  cycle = 0;
  longint  start_cycle = 0;
  longint  first_latency = -1;
  longint  last_latency = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    symbol_start <= 1'b0;
    check_symbol <= symbol_start;
    if (reset) begin
      if (loading) begin
        if (!expect_loads[current][8]) begin
          fail($sformatf("load %0d aborted by reset, not expected", current));
        end
        current <= current + 1;
      end
      loading <= 1'b0;
      pause <= 0;
    end else begin
      if (pause != 0) begin
        pause <= pause - 1;
      end
      if (!loading && allow && symbol_ready && !symbol_start && pause == 0) begin
        symbol_start <= 1'b1;
        loading <= 1'b1;
        beat <= 0;
        starts <= starts + 1;
        start_cycle <= cycle;
        if (current >= int'(sizes[4])) begin
          fail("start beyond the expected loads");
        end
      end
      if (check_symbol && load_symbol != expect_loads[current][7:0]) begin
        fail($sformatf("load %0d symbol %0d, expected %0d", current, load_symbol, expect_loads[current][7:0]));
      end
      if (load_valid) begin
        if (!loading) begin
          fail("load beat outside a load");
        end else begin
          if (beat == 0) begin
            first_latency <= cycle - start_cycle;
          end
          if (!expect_loads[current][8]) begin
            for (int w = 0; w < LANES; w++) begin
              if (load_data[64*w +: 64] !== expect_words[word_base + beat * LANES + w]) begin
                fail($sformatf("load %0d symbol %0d beat %0d word %0d: %016x, expected %016x", current,
                               expect_loads[current][7:0], beat, w, load_data[64*w +: 64],
                               expect_words[word_base + beat * LANES + w]));
              end
            end
          end
          beat <= beat + 1;
          if (beat == BEATS - 1) begin
            last_latency <= cycle - start_cycle;
            loading <= 1'b0;
            current <= current + 1;
            if (expect_loads[current][8]) begin
              fail($sformatf("load %0d completed, expected aborted", current));
            end else begin
              word_base <= word_base + 1024;
              loads_done <= loads_done + 1;
            end
            pause <= $urandom_range(0, 40);
          end
        end
      end
    end
  end

  // Events
  int frame_count = 0;
  int overflow_count = 0;
  int estimate_error_count = 0;
  int symbol_drop_count = 0;
  int estimate_drop_count = 0;
  int sat_count = 0;

  always @(posedge clk) begin
    if (!reset) begin
      frame_count <= frame_count + int'(frame_error_event);
      overflow_count <= overflow_count + int'(overflow_event);
      estimate_error_count <= estimate_error_count + int'(estimate_error_event);
      symbol_drop_count <= symbol_drop_count + int'(symbol_drop_event);
      estimate_drop_count <= estimate_drop_count + int'(estimate_drop_event);
      sat_count <= sat_count + int'(sat_event);
    end
  end

  // Handshakes stay closed in reset
  int core_reset_fe_cycles = 0;

  always @(posedge fe_clk) begin
    core_reset_fe_cycles <= reset ? core_reset_fe_cycles + 1 : 0;
    if (s_axis_tready && (fe_raw || core_reset_fe_cycles > 3)) begin
      fail("s_axis_tready high in reset");
    end
  end

  always @(posedge clk) begin
    if (est_ready && core_raw) begin
      fail("est_ready high in reset");
    end
  end

  // Control outputs known once reset has acted
  always @(posedge clk) begin
    if (!reset && $isunknown({symbol_ready, est_ready, load_valid, sat_event, overflow_event, frame_error_event,
                              estimate_error_event, symbol_drop_event, estimate_drop_event})) begin
      fail("control output unknown after reset");
    end
  end

  always @(posedge fe_clk) begin
    if (!fe_reset && !reset && $isunknown(s_axis_tready)) begin
      fail("s_axis_tready unknown after reset");
    end
  end

  // Commands, applied a little after a clock edge
  task automatic hold_core_reset(input int cycles);
    #($urandom_range(0, 900) * 0.001);
    core_raw = 1'b1;
    repeat (cycles) @(posedge clk);
    #0.1;
    core_raw = 1'b0;
  endtask

  task automatic hold_fe_reset(input int cycles);
    #($urandom_range(0, 2000) * 0.001);
    fe_raw = 1'b1;
    repeat (cycles) @(posedge fe_clk);
    #0.1;
    fe_raw = 1'b0;
  endtask

  initial begin
    logic [31:0] command;
    int          argument;
    repeat (20) @(posedge fe_clk);
    core_raw = 1'b0;
    fe_raw = 1'b0;
    repeat (10) @(posedge clk);
    for (int pc = 0; pc < int'(sizes[2]); pc++) begin
      command = commands[pc];
      argument = int'(command[26:0]);
      case (int'(command[31:27]))
        END: begin
          pc = int'(sizes[2]);
        end
        SEND: begin
          send_limit = send_limit + argument;
        end
        WAIT_SENT: begin
          wait (sent == send_limit);
          repeat (1500) @(posedge clk);
        end
        EST: begin
          est_limit = est_limit + argument;
        end
        WAIT_EST: begin
          wait (est_sent == est_limit);
          repeat (10) @(posedge clk);
        end
        WAIT: begin
          repeat (argument) @(posedge clk);
        end
        ALLOW: begin
          @(posedge clk);
          #0.1;
          allow = argument[0];
        end
        WAIT_LOADS: begin
          wait (loads_done >= argument);
        end
        WAIT_STARTS: begin
          wait (starts >= argument);
        end
        RESET_CORE: begin
          fork
            hold_core_reset(argument);
          join_none
          @(posedge core_raw);
        end
        RESET_FE: begin
          fork
            hold_fe_reset(argument);
          join_none
          @(posedge fe_raw);
        end
        NCP: begin
          @(posedge clk);
          #0.1;
          n_cp = argument[8:0];
          n_cp_long = argument[17:9];
        end
        WAIT_WORDS: begin
          wait (sent >= argument);
        end
        default: begin
          fail($sformatf("unknown command %08x", command));
        end
      endcase
    end
    wait (sent == send_limit && est_sent == est_limit);
    repeat (3000) @(posedge clk);
    if (loading || current != int'(sizes[4])) begin
      fail($sformatf("%0d of %0d loads seen", current, sizes[4]));
    end
    if (frame_count != int'(expect_events[0])) fail($sformatf("frame errors %0d, expected %0d", frame_count, expect_events[0]));
    if (overflow_count != int'(expect_events[1])) fail($sformatf("overflows %0d, expected %0d", overflow_count, expect_events[1]));
    if (estimate_error_count != int'(expect_events[2])) fail($sformatf("estimate errors %0d, expected %0d", estimate_error_count, expect_events[2]));
    if (symbol_drop_count != int'(expect_events[3])) fail($sformatf("symbol drops %0d, expected %0d", symbol_drop_count, expect_events[3]));
    if (estimate_drop_count != int'(expect_events[4])) fail($sformatf("estimate drops %0d, expected %0d", estimate_drop_count, expect_events[4]));
    if (sat_count != int'(expect_events[5])) fail($sformatf("saturation events %0d, expected %0d", sat_count, expect_events[5]));
    $display("FIGURE start_to_first_load_cycles %0d", first_latency);
    $display("FIGURE start_to_last_load_cycles %0d", last_latency);
    $display("loads %0d, events frame %0d overflow %0d estimate_error %0d symbol_drop %0d estimate_drop %0d sat %0d",
             loads_done, frame_count, overflow_count, estimate_error_count, symbol_drop_count, estimate_drop_count,
             sat_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog, command stuck");
    $finish;
  end

endmodule
