`timescale 1ns/1ps
// Bin output bench: symbols streamed under back-pressure, with resets of one to four cycles in mid-stream and
// while the last beat waits. After every reset edge the stream outputs must be at their reset values, and each
// beat must carry the words of its read.
module pnc_bin_out_reset_tb;

  localparam int BEATS = 1024;

  logic clk = 1'b0;

  always #0.4545 clk = ~clk;

  logic         reset = 1'b1;
  logic         output_start = 1'b0;
  logic [7:0]   output_symbol = '0;
  logic         output_busy;
  logic         out_read;
  logic [7:0]   out_address;
  logic [1:0]   out_bank;
  logic [255:0] read_words;
  logic [63:0]  m_axis_tdata;
  logic [7:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         symbol_done_event;

  pnc_bin_out dut (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .output_start      (output_start),
    .output_symbol     (output_symbol),
    .output_busy       (output_busy),
    .out_read          (out_read),
    .out_address       (out_address),
    .out_bank          (out_bank),
    .read_words        (read_words),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .symbol_done_event (symbol_done_event)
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

  // Set banks: a word names its symbol, bank and address. Read data returns three cycles after the request.
  logic [7:0] symbol = '0;
  logic [7:0] address_pipe [3];

  function automatic logic [63:0] word(input logic [7:0] number, input logic [1:0] bank, input logic [7:0] address);
    return {number, 4'h5, 2'd0, bank, address, 8'h3c, ~number, 4'ha, 2'd3, bank, ~address, 8'hc3};
  endfunction

  always @(posedge clk) begin
    address_pipe[0] <= out_address;
    address_pipe[1] <= address_pipe[0];
    address_pipe[2] <= address_pipe[1];
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_words[64*bank +: 64] = word(symbol, 2'(bank), address_pipe[2]);
    end
  end

  // Expected beats, two for each read in issue order; a reset drops them
  logic [63:0] expected [$];
  int          beat = 0;
  int          beats_checked = 0;
  int          symbols_done = 0;
  bit          reset_before = 1'b0;
  int          reset_edges = 0;
  int          resets_on_last = 0;
  logic [63:0] first_word;
  logic [63:0] second_word;

  always @(posedge clk) begin
    // Stream outputs after a reset edge
    if (reset_before && (m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0 || m_axis_tuser !== 8'd0)) begin
      fail($sformatf("after a reset edge: tvalid %b, tlast %b, tuser %h", m_axis_tvalid, m_axis_tlast,
                     m_axis_tuser));
    end

    if (reset) begin
      expected.delete();
      beat = 0;
      reset_edges++;
      if (dut.beat_count == 10'd1023) begin
        resets_on_last++;
      end
    end else begin
      if (m_axis_tvalid && m_axis_tready) begin
        if (expected.size() < 1) begin
          fail("a beat without a read behind it");
        end else if (m_axis_tdata !== expected[0]) begin
          fail($sformatf("beat %0d: data %h, expected %h", beat, m_axis_tdata, expected[0]));
        end
        if (expected.size() > 0) begin
          void'(expected.pop_front());
        end
        if (m_axis_tuser !== symbol) begin
          fail($sformatf("beat %0d: tuser %h, expected %h", beat, m_axis_tuser, symbol));
        end
        if (m_axis_tlast !== (beat == BEATS - 1)) begin
          fail($sformatf("beat %0d: tlast %b", beat, m_axis_tlast));
        end
        beats_checked++;
        if (beat == BEATS - 1) begin
          symbols_done++;
          beat = 0;
        end else begin
          beat++;
        end
      end

      if (out_read) begin
        first_word = word(symbol, out_bank, out_address);
        second_word = word(symbol, out_bank ^ 2'd1, out_address);
        expected.push_back({second_word[31:0], first_word[31:0]});
        expected.push_back({second_word[63:32], first_word[63:32]});
      end
    end
    reset_before = reset;
  end

  // Back-pressure: ready with probability ready_percent, or low while held
  int ready_percent = 100;
  bit ready_held = 1'b0;

  always @(negedge clk) begin
    m_axis_tready = !ready_held && ($urandom_range(99) < ready_percent);
  end

  task automatic reset_for(input int cycles);
    @(negedge clk);
    reset = 1'b1;
    repeat (cycles) @(negedge clk);
    reset = 1'b0;
  endtask

  task automatic start_symbol(input logic [7:0] number);
    int waited;

    waited = 0;
    while (output_busy !== 1'b0 && waited < 10 * BEATS) begin
      @(negedge clk);
      waited++;
    end
    if (output_busy !== 1'b0) begin
      fail("output still busy");
    end
    @(negedge clk);
    symbol = number;
    output_symbol = number;
    output_start = 1'b1;
    @(negedge clk);
    output_start = 1'b0;
  endtask

  // A whole symbol
  task automatic whole(input logic [7:0] number);
    int done_before;
    int waited;

    done_before = symbols_done;
    start_symbol(number);
    waited = 0;
    while (symbols_done == done_before && waited < 20 * BEATS) begin
      @(negedge clk);
      waited++;
    end
    if (symbols_done == done_before) begin
      fail($sformatf("symbol %h did not end", number));
    end
  endtask

  // A symbol cut by a reset of length cycles after at beats on the bus
  task automatic cut(input logic [7:0] number, input int at, input int length);
    int waited;

    start_symbol(number);
    waited = 0;
    while (beat < at && waited < 20 * BEATS) begin
      @(negedge clk);
      waited++;
    end
    reset_for(length);
  endtask

  // A symbol whose last beat waits with tready low, reset in cycle wait of that stall
  task automatic cut_last(input logic [7:0] number, input int wait_cycles, input int length);
    int waited;

    start_symbol(number);
    waited = 0;
    while (!(beat == BEATS - 2 && m_axis_tvalid) && waited < 20 * BEATS) begin
      @(negedge clk);
      waited++;
    end
    ready_held = 1'b1;
    m_axis_tready = 1'b0;
    repeat (wait_cycles + 1) @(negedge clk);
    reset_for(length);
    ready_held = 1'b0;
  endtask

  initial begin
    logic [7:0] number;

    repeat (6) @(negedge clk);
    reset = 1'b0;
    number = 8'h10;

    whole(number++);
    ready_percent = 60;
    whole(number++);

    // Resets of one to four cycles on the last beat and in mid-stream
    for (int length = 1; length <= 4; length++) begin
      for (int wait_cycles = 0; wait_cycles < 3; wait_cycles++) begin
        cut_last(number++, wait_cycles, length);
        whole(number++);
      end
      ready_percent = 70;
      cut(number++, $urandom_range(BEATS - 1), length);
      whole(number++);
      ready_percent = 100;
    end

    $display("beats checked %0d, symbols %0d, reset edges %0d, of them with the last beat waiting %0d",
             beats_checked, symbols_done, reset_edges, resets_on_last);
    if (resets_on_last < 12) begin
      fail("too few resets came while the last beat waited");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
