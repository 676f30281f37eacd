// Unit bench of the clock and reset structure and the register file
`timescale 1ns/1ps

module pnc_control_tb;

  localparam real CLK_HALF = 0.4545;
  localparam real FE_CLK_HALF = 1.017;
  localparam real DRIVE = 0.1;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Bench controls
  logic        clk_run = 1'b1;
  logic        clk = 1'b0;
  logic        fe_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fe_rst_n = 1'b0;
  logic        lite_phase;
  logic        test_mode = 1'b0;

  // AXI4-Lite master
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        rready = 1'b0;
  logic        awready;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        irq;

  // Clk-side units
  logic        engine_busy = 1'b0;
  logic        sat_event = 1'b0;
  logic        overflow_event = 1'b0;
  logic        frame_error_event = 1'b0;
  logic        estimate_error_event = 1'b0;
  logic        symbol_drop_event = 1'b0;
  logic        estimate_drop_event = 1'b0;
  logic        symbol_done_event = 1'b0;
  logic        enable;
  logic [11:0] scale;
  logic [8:0]  n_cp;
  logic [8:0]  n_cp_long;
  logic        tw_req;
  logic        tw_write;
  logic [7:0]  tw_addr;
  logic [63:0] tw_wdata;
  logic        tw_ack = 1'b0;
  logic        tw_err = 1'b0;
  logic [63:0] tw_rdata = '0;

  // Clocks and resets
  logic        lite_clk;
  logic        fe_clk_muxed;
  logic        lite_reset;
  logic        lite_reset_async;
  logic        reset;
  logic        reset_async;
  logic        fe_reset;
  logic        fe_reset_async;

  int          failures = 0;
  int          checks = 0;
  int          clk_edge = 0;
  string       test_name;

  pnc_clock_reset u_clock_reset (
    .clk              (clk),
    .fe_clk           (fe_clk),
    .rst_n            (rst_n),
    .fe_rst_n         (fe_rst_n),
    .lite_phase       (lite_phase),
    .test_mode        (test_mode),
    .lite_clk         (lite_clk),
    .fe_clk_muxed     (fe_clk_muxed),
    .lite_reset       (lite_reset),
    .lite_reset_async (lite_reset_async),
    .reset            (reset),
    .reset_async      (reset_async),
    .fe_reset         (fe_reset),
    .fe_reset_async   (fe_reset_async)
  );

  pnc_axil_regs u_regs (
    .lite_clk             (lite_clk),
    .lite_reset           (lite_reset),
    .lite_reset_async     (lite_reset_async),
    .clk                  (clk),
    .reset                (reset),
    .s_axil_awaddr        (awaddr),
    .s_axil_awvalid       (awvalid),
    .s_axil_awready       (awready),
    .s_axil_wdata         (wdata),
    .s_axil_wstrb         (wstrb),
    .s_axil_wvalid        (wvalid),
    .s_axil_wready        (wready),
    .s_axil_bresp         (bresp),
    .s_axil_bvalid        (bvalid),
    .s_axil_bready        (bready),
    .s_axil_araddr        (araddr),
    .s_axil_arvalid       (arvalid),
    .s_axil_arready       (arready),
    .s_axil_rdata         (rdata),
    .s_axil_rresp         (rresp),
    .s_axil_rvalid        (rvalid),
    .s_axil_rready        (rready),
    .irq                  (irq),
    .engine_busy          (engine_busy),
    .sat_event            (sat_event),
    .overflow_event       (overflow_event),
    .frame_error_event    (frame_error_event),
    .estimate_error_event (estimate_error_event),
    .symbol_drop_event    (symbol_drop_event),
    .estimate_drop_event  (estimate_drop_event),
    .symbol_done_event    (symbol_done_event),
    .enable               (enable),
    .scale                (scale),
    .n_cp                 (n_cp),
    .n_cp_long            (n_cp_long),
    .tw_req               (tw_req),
    .tw_write             (tw_write),
    .tw_addr              (tw_addr),
    .tw_wdata             (tw_wdata),
    .tw_ack               (tw_ack),
    .tw_err               (tw_err),
    .tw_rdata             (tw_rdata)
  );

  // Clocks
  always begin
    #(CLK_HALF);
    if (clk_run) begin
      clk = ~clk;
    end
  end

  always #(FE_CLK_HALF) fe_clk = ~fe_clk;

  // The modem's phase: high in the clk cycle that ends with a lite_clk rising edge
  always @(posedge clk) begin
    lite_phase <= #(DRIVE) ~lite_phase;
  end

  always @(posedge clk) begin
    clk_edge = clk_edge + 1;
  end

  // Checks
  task automatic check(input bit condition, input string message);
    checks = checks + 1;
    if (!condition) begin
      failures = failures + 1;
      $display("ERROR at %0.3f ns [%s] %s", $realtime, test_name, message);
    end
  endtask

  task automatic check_value(input logic [31:0] actual, input logic [31:0] expected, input string message);
    check(actual === expected, $sformatf("%s: got 0x%08x, expected 0x%08x", message, actual, expected));
  endtask

  // Lite edges are the clk edges that end a cycle with lite_phase high
  task automatic lite_edge();
    do begin
      @(posedge clk);
    end while (lite_phase !== 1'b1);
  endtask

  task automatic lite_edges(input int count);
    repeat (count) lite_edge();
  endtask

  task automatic clk_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Master transfers
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int wait_edges;
    #(DRIVE);
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    wait_edges = 0;
    do begin
      lite_edge();
      wait_edges = wait_edges + 1;
    end while (!(awready && wready) && wait_edges < 200);
    check(wait_edges < 200, "write not accepted");
    #(DRIVE);
    awvalid = 1'b0;
    wvalid = 1'b0;
    awaddr = $urandom();
    wdata = $urandom();
    repeat ($urandom_range(0, 2)) lite_edge();
    #(DRIVE);
    bready = 1'b1;
    wait_edges = 0;
    do begin
      lite_edge();
      wait_edges = wait_edges + 1;
    end while (!bvalid && wait_edges < 200);
    check(wait_edges < 200, "no write response");
    response = bresp;
    #(DRIVE);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int wait_edges;
    #(DRIVE);
    araddr = address;
    arvalid = 1'b1;
    wait_edges = 0;
    do begin
      lite_edge();
      wait_edges = wait_edges + 1;
    end while (!arready && wait_edges < 200);
    check(wait_edges < 200, "read not accepted");
    #(DRIVE);
    arvalid = 1'b0;
    araddr = $urandom();
    repeat ($urandom_range(0, 2)) lite_edge();
    #(DRIVE);
    rready = 1'b1;
    wait_edges = 0;
    do begin
      lite_edge();
      wait_edges = wait_edges + 1;
    end while (!rvalid && wait_edges < 200);
    check(wait_edges < 200, "no read response");
    data = rdata;
    response = rresp;
    #(DRIVE);
    rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    check(response === expected, $sformatf("write 0x%03x strobe %h: response %b, expected %b",
                                           address, strobe, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check(response === expected, $sformatf("read 0x%03x: response %b, expected %b", address, response, expected));
    check_value(data, expected_data, $sformatf("read 0x%03x", address));
  endtask

  // Protocol checks at every lite edge
  logic       bvalid_held = 1'b0;
  logic [1:0] bresp_held;
  logic       rvalid_held = 1'b0;
  logic [1:0] rresp_held;
  logic [31:0] rdata_held;
  logic       reset_previous_lite = 1'b1;

  always @(posedge clk) begin
    if (lite_phase === 1'b1 && !test_mode && rst_n === 1'b1) begin
      check(awready === wready, "awready and wready differ");
      if (awready) begin
        check(awvalid && wvalid, "awready without both valids");
        check(!bvalid, "write accepted with a response pending");
        check(!reset_previous_lite, "awready while the core was in reset");
      end
      if (arready) begin
        check(!reset_previous_lite, "arready while the core was in reset");
        check(!rvalid, "read accepted with a response pending");
      end
      if (bvalid_held) begin
        check(bvalid === 1'b1, "bvalid dropped before bready");
        check(bresp === bresp_held, "bresp changed while valid");
      end
      if (rvalid_held) begin
        check(rvalid === 1'b1, "rvalid dropped before rready");
        check(rresp === rresp_held && rdata === rdata_held, "read data changed while valid");
      end
      bvalid_held = bvalid & ~bready;
      bresp_held = bresp;
      rvalid_held = rvalid & ~rready;
      rresp_held = rresp;
      rdata_held = rdata;
      reset_previous_lite = reset;
    end else if (rst_n !== 1'b1) begin
      bvalid_held = 1'b0;
      rvalid_held = 1'b0;
    end
  end

  // Twiddle store stub on clk: random service delay, refuses while busy
  logic [63:0] stub_memory [256];
  logic        stub_serving = 1'b0;
  int          stub_countdown = 0;
  logic        stub_write;
  logic [7:0]  stub_address;
  logic [63:0] stub_data;
  int          stub_writes = 0;
  int          stub_reads = 0;
  logic        stub_last_was_write;

  always @(posedge clk) begin
    if (reset) begin
      stub_serving = 1'b0;
      tw_ack <= #(DRIVE) 1'b0;
    end else if (reset === 1'b0 && tw_req !== tw_ack) begin
      if (!stub_serving) begin
        stub_serving = 1'b1;
        stub_countdown = $urandom_range(0, 5);
        stub_write = tw_write;
        stub_address = tw_addr;
        stub_data = tw_wdata;
      end else begin
        check(tw_write === stub_write && tw_addr === stub_address && (!tw_write || tw_wdata === stub_data),
              "store request changed while pending");
      end
      if (stub_countdown == 0) begin
        stub_serving = 1'b0;
        stub_last_was_write = stub_write;
        tw_err <= #(DRIVE) engine_busy;
        if (engine_busy) begin
          tw_rdata <= #(DRIVE) 64'h0;
        end else if (stub_write) begin
          stub_memory[stub_address] = stub_data;
          stub_writes = stub_writes + 1;
          tw_rdata <= #(DRIVE) $urandom();
        end else begin
          stub_reads = stub_reads + 1;
          tw_rdata <= #(DRIVE) stub_memory[stub_address];
        end
        tw_ack <= #(DRIVE) ~tw_ack;
      end else begin
        stub_countdown = stub_countdown - 1;
      end
    end
  end

  // Divider alignment: lite_clk after edge n equals lite_phase before edge n
  logic phase_prior;
  logic phase_known = 1'b0;
  logic alignment_on = 1'b0;

  always @(negedge clk) begin
    if (alignment_on && phase_known && !test_mode) begin
      check(lite_clk === phase_prior, "lite_clk out of phase with lite_phase");
    end
    phase_prior = lite_phase;
    phase_known = 1'b1;
  end

  // Release order
  int release_early;
  int release_lite;
  int release_core;

  always @(negedge u_clock_reset.early_reset) release_early = clk_edge;
  always @(negedge lite_reset) release_lite = clk_edge;
  always @(negedge reset) release_core = clk_edge;

  // One clk-cycle event pulse, driven like a clk register
  task automatic pulse(ref logic event_signal);
    @(posedge clk);
    #(DRIVE);
    event_signal = 1'b1;
    @(posedge clk);
    #(DRIVE);
    event_signal = 1'b0;
  endtask

  task automatic check_reset_values();
    read_expect(12'h000, 32'h504E4301, OKAY);
    read_expect(12'h004, 32'h0, OKAY);
    read_expect(12'h008, 32'h0, OKAY);
    read_expect(12'h00C, 32'h0, OKAY);
    read_expect(12'h010, 32'h6AA, OKAY);
    read_expect(12'h014, 32'd144, OKAY);
    read_expect(12'h018, 32'd272, OKAY);
    read_expect(12'h01C, 32'h0, OKAY);
    read_expect(12'h020, 32'h0, OKAY);
    check(enable === 1'b0 && scale === 12'h6AA && n_cp === 9'd144 && n_cp_long === 9'd272,
          "clk copies not at reset values");
  endtask

  // Reset with the clock running from a random time in the cycle; the
  // handshake outputs must drop before any edge.
  task automatic apply_reset(input int low_cycles);
    clk_edges(1);
    #($urandom_range(1, 800) / 1000.0);
    rst_n = 1'b0;
    #0.05;
    check(awready === 1'b0 && wready === 1'b0 && arready === 1'b0 && bvalid === 1'b0 && rvalid === 1'b0 &&
          irq === 1'b0, "handshake outputs not forced at reset assertion");
    check(reset === 1'b1 && lite_reset === 1'b1 && reset_async === 1'b1 && lite_reset_async === 1'b1,
          "resets not asserted asynchronously");
    clk_edges(low_cycles);
    #($urandom_range(1, 800) / 1000.0);
    rst_n = 1'b1;
  endtask

  // Release: early two clk edges after the pin, lite two lite edges later, core two clk edges after that
  task automatic check_release(input int rise_edge);
    $display("release after the pin: early %0d, lite %0d, core %0d clk edges", release_early - rise_edge,
             release_lite - rise_edge, release_core - rise_edge);
    check(release_early - rise_edge == 2, $sformatf("early reset released at edge %0d after the pin", release_early - rise_edge));
    check(release_lite - release_early inside {2, 3, 4},
          $sformatf("lite reset released %0d clk edges after the early reset", release_lite - release_early));
    check(release_core - release_lite == 2,
          $sformatf("core reset released %0d clk edges after the lite reset", release_core - release_lite));
  endtask

  logic [3:0]  strobe_set [5] = '{4'h0, 4'h1, 4'h7, 4'hE, 4'h8};
  logic [11:0] unmapped_set [6] = '{12'h024, 12'h028, 12'h400, 12'h7FC, 12'h3FC, 12'h100};

  task automatic test_registers();
    test_name = "registers";
    check_reset_values();

    // Read and write
    write_expect(12'h004, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(12'h00C, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(12'h010, 32'hFFFF_F123, 4'hF, OKAY);
    write_expect(12'h014, 32'hFFFF_FE55, 4'hF, OKAY);
    write_expect(12'h018, 32'hFFFF_FEAA, 4'hF, OKAY);
    read_expect(12'h004, 32'h1, OKAY);
    read_expect(12'h00C, 32'h3E, OKAY);
    read_expect(12'h010, 32'h123, OKAY);
    read_expect(12'h014, 32'h055, OKAY);
    read_expect(12'h018, 32'h0AA, OKAY);
    clk_edges(2);
    check(enable === 1'b1 && scale === 12'h123 && n_cp === 9'h055 && n_cp_long === 9'h0AA, "clk copies not updated");

    // Partial strobes: SLVERR and no effect
    test_name = "wstrb";
    foreach (strobe_set[index]) begin
      write_expect(12'h010, 32'h0000_0456, strobe_set[index], SLVERR);
      write_expect(12'h004, 32'h0000_0000, strobe_set[index], SLVERR);
    end
    read_expect(12'h010, 32'h123, OKAY);
    read_expect(12'h004, 32'h1, OKAY);

    // Unmapped, read-only and unaligned addresses
    test_name = "slverr";
    foreach (unmapped_set[index]) begin
      read_expect(unmapped_set[index], 32'h0, SLVERR);
      write_expect(unmapped_set[index], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    write_expect(12'h000, 32'h0, 4'hF, SLVERR);
    write_expect(12'h01C, 32'h5, 4'hF, SLVERR);
    write_expect(12'h020, 32'h5, 4'hF, SLVERR);
    read_expect(12'h011, 32'h0, SLVERR);
    write_expect(12'h012, 32'h0, 4'hF, SLVERR);
    write_expect(12'h805, 32'h0, 4'hF, SLVERR);
    read_expect(12'h000, 32'h504E4301, OKAY);
    read_expect(12'h004, 32'h1, OKAY);
    read_expect(12'h00C, 32'h3E, OKAY);
    read_expect(12'h010, 32'h123, OKAY);
    read_expect(12'h014, 32'h055, OKAY);
    read_expect(12'h018, 32'h0AA, OKAY);
    read_expect(12'h01C, 32'h0, OKAY);
    read_expect(12'h020, 32'h0, OKAY);
    check(stub_writes == 0 && stub_reads == 0, "refused access reached the twiddle store");
  endtask

  task automatic test_status();
    test_name = "status";

    // Each event sets its flag; W1C clears only the written ones
    pulse(sat_event);
    pulse(overflow_event);
    pulse(frame_error_event);
    pulse(estimate_error_event);
    pulse(symbol_done_event);
    engine_busy <= #(DRIVE) 1'b1;
    clk_edges(2);
    read_expect(12'h008, 32'h3F, OKAY);
    write_expect(12'h008, 32'h0000_000B, 4'hF, OKAY);
    read_expect(12'h008, 32'h35, OKAY);
    engine_busy <= #(DRIVE) 1'b0;
    clk_edges(2);
    read_expect(12'h008, 32'h34, OKAY);
    write_expect(12'h008, 32'hFFFF_FFFF, 4'h7, SLVERR);
    read_expect(12'h008, 32'h34, OKAY);
    write_expect(12'h008, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_expect(12'h008, 32'h0, OKAY);

    // A set in the clear cycle wins, one cycle earlier or later too
    for (int offset = -1; offset <= 1; offset++) begin
      set_during_clear(offset);
      read_expect(12'h008, (offset == -1) ? 32'h0 : 32'h2, OKAY);
      write_expect(12'h008, 32'h3E, 4'hF, OKAY);
      read_expect(12'h008, 32'h0, OKAY);
    end
  endtask

  // The clear takes effect at the clk edge after the lite edge of the handshake
  task automatic set_during_clear(input int offset);
    logic [1:0] response;
    fork
      axi_write(12'h008, 32'h2, 4'hF, response);
      begin
        // awready is first seen one clk edge before the handshake edge
        do begin
          @(posedge clk);
        end while (!(awready && awvalid && wvalid));
        repeat (offset + 1) @(posedge clk);
        #(DRIVE);
        sat_event = 1'b1;
        @(posedge clk);
        #(DRIVE);
        sat_event = 1'b0;
      end
    join
  endtask

  task automatic test_counters();
    test_name = "counters";
    read_expect(12'h01C, 32'd1, OKAY);
    repeat (3) pulse(symbol_done_event);
    repeat (5) pulse(symbol_drop_event);
    repeat (7) pulse(estimate_drop_event);
    read_expect(12'h01C, 32'd4, OKAY);
    read_expect(12'h020, {16'd7, 16'd5}, OKAY);

    // Drops saturate, each half alone
    @(posedge clk);
    symbol_drop_event <= #(DRIVE) 1'b1;
    clk_edges(65540);
    symbol_drop_event <= #(DRIVE) 1'b0;
    clk_edges(2);
    read_expect(12'h020, {16'd7, 16'hFFFF}, OKAY);
    @(posedge clk);
    estimate_drop_event <= #(DRIVE) 1'b1;
    clk_edges(65535 - 7 - 1);
    estimate_drop_event <= #(DRIVE) 1'b0;
    clk_edges(2);
    read_expect(12'h020, {16'hFFFE, 16'hFFFF}, OKAY);
    pulse(estimate_drop_event);
    pulse(estimate_drop_event);
    read_expect(12'h020, 32'hFFFF_FFFF, OKAY);

    @(posedge clk);
    symbol_done_event <= #(DRIVE) 1'b1;
    clk_edges(10);
    symbol_done_event <= #(DRIVE) 1'b0;
    clk_edges(2);
    read_expect(12'h01C, 32'd14, OKAY);

    // SYMBOLS wraps
    @(posedge clk);
    #(DRIVE);
    force u_regs.symbol_count = 32'hFFFF_FFFE;
    @(posedge clk);
    #(DRIVE);
    release u_regs.symbol_count;
    repeat (3) pulse(symbol_done_event);
    read_expect(12'h01C, 32'd1, OKAY);
  endtask

  task automatic test_irq();
    test_name = "irq";
    write_expect(12'h00C, 32'h0, 4'hF, OKAY);
    write_expect(12'h008, 32'h3E, 4'hF, OKAY);
    lite_edges(2);
    check(irq === 1'b0, "irq without flags");
    pulse(frame_error_event);
    lite_edges(3);
    check(irq === 1'b0, "irq with the flag disabled");
    write_expect(12'h00C, 32'h0000_0008, 4'hF, OKAY);
    lite_edges(2);
    check(irq === 1'b1, "irq not raised for an enabled flag");
    write_expect(12'h00C, 32'h0000_0037, 4'hF, OKAY);
    lite_edges(2);
    check(irq === 1'b0, "irq raised for a disabled flag");
    write_expect(12'h00C, 32'h0000_0008, 4'hF, OKAY);
    lite_edges(2);
    check(irq === 1'b1, "irq not raised again");
    write_expect(12'h008, 32'h8, 4'hF, OKAY);
    lite_edges(2);
    check(irq === 1'b0, "irq not cleared with its flag");
    engine_busy <= #(DRIVE) 1'b1;
    write_expect(12'h00C, 32'h0000_0001, 4'hF, OKAY);
    lite_edges(2);
    check(irq === 1'b0, "irq from BUSY");
    engine_busy <= #(DRIVE) 1'b0;
    write_expect(12'h00C, 32'h0, 4'hF, OKAY);
  endtask

  task automatic test_twiddle();
    logic [31:0] entry_low [256];
    logic [31:0] entry_high [256];
    logic [1:0]  response;
    logic [31:0] data;
    int          requests;
    test_name = "twiddle";

    // Writes below 256 only fill the holding register
    requests = stub_writes + stub_reads;
    for (int word = 0; word < 256; word = word + 85) begin
      entry_low[word] = $urandom();
      entry_high[word] = $urandom();
      write_expect(12'h800 + 12'(word * 4), entry_low[word], 4'hF, OKAY);
      check(stub_writes + stub_reads == requests, "holding write reached the store");
      write_expect(12'hC00 + 12'(word * 4), entry_high[word], 4'hF, OKAY);
      check_value(stub_memory[word][31:0], entry_low[word], "stored low half");
      check_value(stub_memory[word][63:32], entry_high[word], "stored high half");
      requests = stub_writes + stub_reads;
    end
    for (int word = 0; word < 256; word = word + 85) begin
      read_expect(12'h800 + 12'(word * 4), entry_low[word], OKAY);
      read_expect(12'hC00 + 12'(word * 4), entry_high[word], OKAY);
    end

    // A bad strobe leaves the holding register
    write_expect(12'h800, 32'h1111_1111, 4'hF, OKAY);
    write_expect(12'h800, 32'h2222_2222, 4'h3, SLVERR);
    write_expect(12'hC00 + 12'd12, 32'h3333_3333, 4'hF, OKAY);
    check_value(stub_memory[3][31:0], 32'h1111_1111, "holding kept after a bad strobe");
    write_expect(12'hC00 + 12'd16, 32'h4444_4444, 4'hE, SLVERR);
    check(stub_memory[4][63:32] !== 32'h4444_4444, "partial strobe wrote the store");

    // Busy: SLVERR, no effect, read data zero; holding writes still pass
    engine_busy <= #(DRIVE) 1'b1;
    write_expect(12'h800, 32'h5555_5555, 4'hF, OKAY);
    write_expect(12'hC00 + 12'd12, 32'h6666_6666, 4'hF, SLVERR);
    read_expect(12'h800 + 12'd12, 32'h0, SLVERR);
    read_expect(12'hC00 + 12'd12, 32'h0, SLVERR);
    engine_busy <= #(DRIVE) 1'b0;
    read_expect(12'h800 + 12'd12, 32'h1111_1111, OKAY);
    read_expect(12'hC00 + 12'd12, 32'h3333_3333, OKAY);

    // A read and a write that meet: the write goes first
    write_expect(12'h800 + 12'd20, 32'h7777_7777, 4'hF, OKAY);
    fork
      axi_write(12'hC00 + 12'd20, 32'h8888_8888, 4'hF, response);
      axi_read(12'hC00 + 12'd20, data, response);
    join
    check_value(data, 32'h8888_8888, "read that met a write");
    check(stub_last_was_write === 1'b0, "the write was not served first");
    read_expect(12'h800 + 12'd20, 32'h7777_7777, OKAY);
  endtask

  // AXI4-Lite within 16 clk edges of the pin's release, with C3 holding the readies.
  // A read and a write of one register in the same cycle: the read gets the old value.
  task automatic test_reset_release(input int low_cycles);
    int rise_edge;
    logic [31:0] data;
    test_name = $sformatf("reset %0d", low_cycles);
    fork
      apply_reset(low_cycles);
      begin
        lite_edge();
        #(DRIVE);
        awaddr = 12'h014;
        wdata = 32'd99;
        wstrb = 4'hF;
        awvalid = 1'b1;
        wvalid = 1'b1;
        arvalid = 1'b1;
        araddr = 12'h014;
      end
    join
    rise_edge = clk_edge;
    alignment_on = 1'b1;
    fork
      begin
        do begin
          lite_edge();
        end while (!awready && clk_edge - rise_edge < 40);
        check(clk_edge - rise_edge <= 16, $sformatf("first write accepted %0d clk edges after rst_n rose",
                                                     clk_edge - rise_edge));
        #(DRIVE);
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b1;
        do begin
          lite_edge();
        end while (!bvalid);
        check(bresp === OKAY, "first write refused");
        #(DRIVE);
        bready = 1'b0;
      end
      begin
        do begin
          lite_edge();
        end while (!arready && clk_edge - rise_edge < 40);
        check(clk_edge - rise_edge <= 16, $sformatf("first read accepted %0d clk edges after rst_n rose",
                                                     clk_edge - rise_edge));
        #(DRIVE);
        arvalid = 1'b0;
        rready = 1'b1;
        do begin
          lite_edge();
        end while (!rvalid);
        data = rdata;
        check(rresp === OKAY, "first read refused");
        #(DRIVE);
        rready = 1'b0;
      end
    join
    check_release(rise_edge);
    check_value(data, 32'd144, "read beside a write of the same register");
    read_expect(12'h014, 32'd99, OKAY);
    write_expect(12'h014, 32'd144, 4'hF, OKAY);
  endtask

  // Test mode: lite and fe on clk, resets follow the pins
  task automatic test_test_mode();
    test_name = "test mode";
    test_mode = 1'b1;
    rst_n = 1'b1;
    fe_rst_n = 1'b1;
    repeat (20) begin
      #($urandom_range(1, 900) / 1000.0);
      check(lite_clk === clk && fe_clk_muxed === clk, "test mode clocks not on clk");
    end
    clk_run = 1'b0;
    #5;
    rst_n = 1'b0;
    #0.01;
    check(reset === 1'b1 && lite_reset === 1'b1 && u_clock_reset.early_reset === 1'b1, "test mode reset not on the pin");
    rst_n = 1'b1;
    #0.01;
    check(reset === 1'b0 && lite_reset === 1'b0 && u_clock_reset.early_reset === 1'b0, "test mode release not on the pin");
    fe_rst_n = 1'b0;
    #0.01;
    check(fe_reset === 1'b1 && fe_reset_async === 1'b1, "test mode fe reset not on the pin");
    fe_rst_n = 1'b1;
    #0.01;
    check(fe_reset === 1'b0, "test mode fe release not on the pin");
    clk_run = 1'b1;
    #5;
  endtask

  // Front-end reset: asynchronous assertion, release after two fe_clk edges
  task automatic test_fe_reset();
    int fe_edges;
    test_name = "fe reset";
    @(posedge fe_clk);
    #0.3;
    fe_rst_n = 1'b0;
    #0.01;
    check(fe_reset === 1'b1 && fe_reset_async === 1'b1, "fe reset not asserted at once");
    repeat (8) @(posedge fe_clk);
    #0.3;
    fe_rst_n = 1'b1;
    fe_edges = 0;
    while (fe_reset === 1'b1 && fe_edges < 10) begin
      @(posedge fe_clk);
      #0.01;
      fe_edges = fe_edges + 1;
    end
    check(fe_edges == 2, $sformatf("fe reset released after %0d fe_clk edges", fe_edges));
    check(reset === 1'b0 && lite_reset === 1'b0, "fe reset reached the core");
  endtask

  // Clock stopped with a read response waiting: outputs still forced at once
  task automatic test_stopped_clock_reset();
    test_name = "stopped clock";
    lite_edge();
    #(DRIVE);
    arvalid = 1'b1;
    araddr = 12'h000;
    do begin
      lite_edge();
    end while (!rvalid);
    #(DRIVE);
    arvalid = 1'b0;
    lite_edge();
    #0.2;
    clk_run = 1'b0;
    #3;
    check(rvalid === 1'b1, "read response not waiting");
    rst_n = 1'b0;
    #0.01;
    check(arready === 1'b0 && rvalid === 1'b0 && awready === 1'b0 && bvalid === 1'b0 && irq === 1'b0,
          "outputs not forced with the clock stopped");
    #3;
    clk_run = 1'b1;
    clk_edges(16);
    #0.3;
    rst_n = 1'b1;
    clk_edges(20);
    check(rvalid === 1'b0, "read response survived the reset");
  endtask

  // Power-up: outputs known after the minimum reset from an unknown state
  task automatic check_known_outputs();
    check(!$isunknown({awready, wready, arready, bvalid, rvalid, irq, bresp, rresp, rdata}),
          "AXI4-Lite outputs unknown after reset");
    check(!$isunknown({enable, scale, n_cp, n_cp_long, tw_req, tw_write, tw_addr}),
          "clk-side outputs unknown after reset");
    check(!$isunknown({lite_clk, reset, lite_reset, fe_reset}), "clocks or resets unknown after reset");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    lite_phase = $urandom_range(0, 1);
    for (int word = 0; word < 256; word++) begin
      stub_memory[word] = {$urandom(), $urandom()};
    end

    if ($test$plusargs("test_mode")) begin
      test_name = "test mode";
      clk_edges(20);
      test_test_mode();
    end else begin
      // Power-up with the minimum reset length
      test_name = "power-up";
      #($urandom_range(0, 900) / 1000.0);
      fe_rst_n = 1'b1;
      #0.01;
      check(awready === 1'b0 && arready === 1'b0 && bvalid === 1'b0 && rvalid === 1'b0 && irq === 1'b0,
            "handshake outputs not forced at power-up");
      clk_edges(16);
      check_known_outputs();
      alignment_on = 1'b1;
      #($urandom_range(1, 800) / 1000.0);
      rst_n = 1'b1;
      begin
        int rise_edge;
        rise_edge = clk_edge;
        clk_edges(12);
        check_release(rise_edge);
      end
      test_registers();
      test_status();
      test_irq();
      test_twiddle();
      test_counters();
      test_reset_release(16);
      check_reset_values();
      test_reset_release(40);
      test_fe_reset();
      test_stopped_clock_reset();
      check_reset_values();
    end

    $display("control unit bench: %0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1000000;
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
