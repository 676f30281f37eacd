`timescale 1ns/1ps
// Store bench: a symbol completes in the cycles around a start, a pairing drop or an overflow; the flags and
// counters are read back from the register file
module pnc_sample_store_tb;

  parameter int FFT_PAR = 4;

  localparam int START_SWEEP = 0;
  localparam int DROP_SWEEP = 1;
  localparam int OVERFLOW_SWEEP = 2;
  localparam int START_ONE_SWEEP = 3;
  localparam int DROP_ONE_SWEEP = 4;

  logic clk = 1'b0;
  logic scan_en = 1'b0;

  always #0.4545 clk = ~clk;

  logic                  reset = 1'b1;
  logic                  smp_valid = 1'b0;
  logic [31:0]           smp_data = '0;
  logic [7:0]            smp_user = '0;
  logic                  smp_last = 1'b0;
  logic                  est_head_valid;
  logic [7:0]            est_head_symbol;
  logic                  est_head_last;
  logic                  est_second_valid;
  logic [7:0]            est_second_symbol;
  logic                  est_pop;
  logic                  symbol_ready;
  logic                  symbol_start = 1'b0;
  logic [7:0]            load_symbol;
  logic                  bridge;
  logic                  read_start = 1'b0;
  logic                  read_valid;
  logic [FFT_PAR*16-1:0] read_low;
  logic [FFT_PAR*16-1:0] read_high;
  logic                  overflow_event;
  logic                  frame_error_event;
  logic                  estimate_error_event;
  logic                  symbol_drop_event;
  logic                  estimate_drop_event;

  pnc_sample_store #(.FFT_PAR(FFT_PAR)) dut (
    .clk                  (clk),
    .reset                (reset),
    .fe_reset_core        (1'b0),
    .smp_valid            (smp_valid),
    .smp_data             (smp_data),
    .smp_user             (smp_user),
    .smp_last             (smp_last),
    .est_head_valid       (est_head_valid),
    .est_head_symbol      (est_head_symbol),
    .est_head_last        (est_head_last),
    .est_second_valid     (est_second_valid),
    .est_second_symbol    (est_second_symbol),
    .est_pop              (est_pop),
    .symbol_ready         (symbol_ready),
    .symbol_start         (symbol_start),
    .load_symbol          (load_symbol),
    .bridge               (bridge),
    .read_start           (read_start),
    .read_valid           (read_valid),
    .read_low             (read_low),
    .read_high            (read_high),
    .overflow_event       (overflow_event),
    .frame_error_event    (frame_error_event),
    .estimate_error_event (estimate_error_event),
    .symbol_drop_event    (symbol_drop_event),
    .estimate_drop_event  (estimate_drop_event),
    .*
  );

  // Register file on lite_clk, clk divided by two
  logic        lite_clk = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  always @(posedge clk) begin
    lite_clk <= ~lite_clk;
  end

  pnc_axil_regs regs (
    .lite_clk             (lite_clk),
    .lite_reset           (reset),
    .lite_reset_async     (reset),
    .clk                  (clk),
    .reset                (reset),
    .s_axil_awaddr        (12'd0),
    .s_axil_awvalid       (1'b0),
    .s_axil_awready       (),
    .s_axil_wdata         (32'd0),
    .s_axil_wstrb         (4'd0),
    .s_axil_wvalid        (1'b0),
    .s_axil_wready        (),
    .s_axil_bresp         (),
    .s_axil_bvalid        (),
    .s_axil_bready        (1'b0),
    .s_axil_araddr        (araddr),
    .s_axil_arvalid       (arvalid),
    .s_axil_arready       (arready),
    .s_axil_rdata         (rdata),
    .s_axil_rresp         (rresp),
    .s_axil_rvalid        (rvalid),
    .s_axil_rready        (rready),
    .irq                  (),
    .engine_busy          (1'b0),
    .sat_event            (1'b0),
    .overflow_event       (overflow_event),
    .frame_error_event    (frame_error_event),
    .estimate_error_event (estimate_error_event),
    .symbol_drop_event    (symbol_drop_event),
    .estimate_drop_event  (estimate_drop_event),
    .symbol_done_event    (1'b0),
    .enable               (),
    .scale                (),
    .n_cp                 (),
    .n_cp_long            (),
    .tw_req               (),
    .tw_write             (),
    .tw_addr              (),
    .tw_wdata             (),
    .tw_ack               (1'b0),
    .tw_err               (1'b0),
    .tw_rdata             (64'd0)
  );

  // Estimate queue: every record has est_last set
  int   queue [$];
  logic queue_open = 1'b0;

  assign est_head_valid = queue_open && queue.size() > 0;
  assign est_head_symbol = queue.size() > 0 ? 8'(queue[0]) : 8'd0;
  assign est_head_last = 1'b1;
  assign est_second_valid = queue_open && queue.size() > 1;
  assign est_second_symbol = queue.size() > 1 ? 8'(queue[1]) : 8'd0;

  always @(posedge clk) begin
    if (est_pop && queue.size() > 0) begin
      void'(queue.pop_front());
    end
  end

  // FFT side: starts when ready and allowed, begins the read a few cycles later
  logic allow = 1'b0;
  int   loaded [$];
  int   errors = 0;
  int   event_counts [5];

  always @(posedge clk) begin
    symbol_start <= 1'b0;
    read_start <= symbol_start;
    if (allow && symbol_ready && !symbol_start) begin
      symbol_start <= 1'b1;
    end
    if (read_start) begin
      loaded.push_back(int'(load_symbol));
    end
    if (!reset) begin
      event_counts[0] <= event_counts[0] + int'(overflow_event);
      event_counts[1] <= event_counts[1] + int'(frame_error_event);
      event_counts[2] <= event_counts[2] + int'(estimate_error_event);
      event_counts[3] <= event_counts[3] + int'(symbol_drop_event);
      event_counts[4] <= event_counts[4] + int'(estimate_drop_event);
    end
  end

  // Overflow and the pairing's discard of the head symbol (d > 0) falling due in one clk cycle, and the
  // cycles of the two flag events
  int cycle = 0;
  int same_cycle = 0;
  int overflow_cycle = -1;
  int discard_cycle = -1;
  int double_drop_runs = 0;
  string double_drop_runs_seen = "";

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset && dut.overflow && dut.act && !dut.compare_negative && !dut.compare_zero) begin
      same_cycle <= same_cycle + 1;
    end
    if (!reset && overflow_event) begin
      overflow_cycle <= cycle;
    end
    if (!reset && estimate_error_event) begin
      discard_cycle <= cycle;
    end
  end

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge lite_clk);
    #0.1;
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    waited = 0;
    while (!arready && waited < 100) begin
      @(posedge lite_clk);
      #0.1;
      waited++;
    end
    @(posedge lite_clk);
    #0.1;
    arvalid = 1'b0;
    data = rdata;
    if (waited == 100 || !rvalid || rresp != 2'b00) begin
      errors++;
      $display("FAIL read of 0x%03x: waited %0d, rvalid %0b, rresp %0b", address, waited, rvalid, rresp);
    end
    @(posedge lite_clk);
    #0.1;
    rready = 1'b0;
  endtask

  task automatic drive(input logic [7:0] number, input int length, input bit last);
    for (int n = 0; n < length; n++) begin
      @(posedge clk);
      #0.1;
      smp_valid = 1'b1;
      smp_user = number;
      smp_data = {number, 24'(n)};
      smp_last = last && n == length - 1;
    end
    @(posedge clk);
    #0.1;
    smp_valid = 1'b0;
    smp_last = 1'b0;
  endtask

  task automatic pulse_start();
    @(posedge clk);
    #0.1;
    symbol_start = 1'b1;
    @(posedge clk);
    #0.1;
    symbol_start = 1'b0;
  endtask

  task automatic run(input int sweep, input int offset);
    int expected [$];
    int expected_events [5];
    logic [31:0] drops;
    logic [31:0] status;
    logic [31:0] expected_drops;
    logic [31:0] expected_status;
    loaded.delete();
    queue.delete();
    queue_open = 1'b0;
    allow = 1'b0;
    reset = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    reset = 1'b0;
    for (int k = 0; k < 5; k++) begin
      event_counts[k] = 0;
    end
    same_cycle = 0;
    overflow_cycle = -1;
    discard_cycle = -1;
    drive(8'hee, 1, 1'b1);
    drive(8'd1, 2048, 1'b1);
    case (sweep)
      START_ONE_SWEEP: begin
        // Symbol 1, the only one waiting, starts near the cycle in which symbol 2 completes
        queue = '{1, 2};
        queue_open = 1'b1;
        fork
          drive(8'd2, 2048, 1'b1);
          begin
            repeat (2048 + offset) @(posedge clk);
            pulse_start();
          end
        join
        expected = '{1, 2};
        expected_events = '{0, 0, 0, 0, 0};
      end
      DROP_ONE_SWEEP: begin
        // Symbol 1, the only one waiting, is dropped near the cycle in which symbol 2 completes
        fork
          drive(8'd2, 2048, 1'b1);
          begin
            repeat (2048 + offset) @(posedge clk);
            #0.1;
            queue = '{2};
            queue_open = 1'b1;
          end
        join
        expected = '{2};
        expected_events = '{0, 0, 1, 1, 0};
      end
      default: begin
        drive(8'd2, 2048, 1'b1);
      end
    endcase
    case (sweep)
      START_SWEEP: begin
        // Symbol 1 starts near the cycle in which symbol 3 completes
        queue = '{1, 2, 3};
        queue_open = 1'b1;
        fork
          drive(8'd3, 2048, 1'b1);
          begin
            repeat (2048 + offset) @(posedge clk);
            pulse_start();
          end
        join
        expected = '{1, 2, 3};
        expected_events = '{0, 0, 0, 0, 0};
      end
      DROP_SWEEP: begin
        // An estimate for symbol 2 drops symbol 1 near the cycle in which symbol 3 completes
        fork
          drive(8'd3, 2048, 1'b1);
          begin
            repeat (2048 + offset) @(posedge clk);
            #0.1;
            queue = '{2, 3};
            queue_open = 1'b1;
          end
        join
        expected = '{2, 3};
        expected_events = '{0, 0, 1, 1, 0};
      end
      OVERFLOW_SWEEP: begin
        // All slots wait; an estimate for symbol 2 drops symbol 1 near sample 0 of symbol 4
        drive(8'd3, 2048, 1'b1);
        fork
          drive(8'd4, 2048, 1'b1);
          begin
            repeat (offset + 3) @(posedge clk);
            #0.1;
            queue = '{2, 3};
            queue_open = 1'b1;
          end
        join
        expected = '{2, 3};
        expected_events = '{1, 0, 1, 2, 0};
      end
      default: begin
      end
    endcase
    allow = 1'b1;
    repeat (3000) @(posedge clk);
    if (loaded != expected) begin
      errors++;
      $display("FAIL sweep %0d offset %0d: loaded %p, expected %p", sweep, offset, loaded, expected);
    end
    if (event_counts != expected_events) begin
      errors++;
      $display("FAIL sweep %0d offset %0d: events %p, expected %p", sweep, offset, event_counts, expected_events);
    end

    // DROPS counts each dropped symbol and discarded estimate, STATUS holds OVERFLOW, FRAME_ERR and EST_ERR
    read_register(12'h020, drops);
    read_register(12'h008, status);
    expected_drops = {16'(expected_events[4]), 16'(expected_events[3])};
    expected_status = {26'd0, 1'b0, expected_events[2] != 0, expected_events[1] != 0, expected_events[0] != 0,
                       2'b00};
    if (drops !== expected_drops) begin
      errors++;
      $display("FAIL sweep %0d offset %0d: DROPS 0x%08x, expected 0x%08x", sweep, offset, drops, expected_drops);
    end
    if (status !== expected_status) begin
      errors++;
      $display("FAIL sweep %0d offset %0d: STATUS 0x%08x, expected 0x%08x", sweep, offset, status, expected_status);
    end

    // In one cycle with the overflow, the discard waits a cycle and the arriving symbol overflows
    if (same_cycle != 0) begin
      double_drop_runs++;
      double_drop_runs_seen = {double_drop_runs_seen, $sformatf(" offset %0d DROPS 0x%08x;", offset, drops)};
      if (discard_cycle != overflow_cycle + 1) begin
        errors++;
        $display("FAIL sweep %0d offset %0d: discard event in cycle %0d, overflow event in cycle %0d", sweep,
                 offset, discard_cycle, overflow_cycle);
      end
    end
  endtask

  initial begin
    for (int sweep = 0; sweep < 5; sweep++) begin
      for (int offset = -4; offset <= 4; offset++) begin
        run(sweep, offset);
      end
    end
    if (double_drop_runs == 0) begin
      errors++;
      $display("FAIL no run put an overflow and a pairing discard in one clk cycle");
    end
    $display("overflow and pairing discard in one clk cycle:%s", double_drop_runs_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
