`timescale 1ns/1ps
// Twiddle store bench: engine reads against the loaded table, and the words held between reads and across
// resets of one or more cycles
module pnc_twiddle_tb;

  localparam int READ_CYCLES = 3000;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         engine_busy = 1'b0;
  logic         leg_read = 1'b0;
  logic [23:0]  leg_address = '0;
  logic [191:0] leg_words;
  logic         store_busy;
  logic         tw_req = 1'b0;
  logic         tw_write = 1'b0;
  logic [7:0]   tw_addr = '0;
  logic [63:0]  tw_wdata = '0;
  logic         tw_ack;
  logic         tw_err;
  logic [63:0]  tw_rdata;

  always #0.4545 clk = ~clk;

  pnc_twiddle dut (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .engine_busy (engine_busy),
    .leg_read    (leg_read),
    .leg_address (leg_address),
    .leg_words   (leg_words),
    .store_busy  (store_busy),
    .tw_req      (tw_req),
    .tw_write    (tw_write),
    .tw_addr     (tw_addr),
    .tw_wdata    (tw_wdata),
    .tw_ack      (tw_ack),
    .tw_err      (tw_err),
    .tw_rdata    (tw_rdata)
  );

  logic [63:0] table_words [256];
  int          errors = 0;
  int          cycle = 0;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Words of one engine read, leg 1 in the low bits
  function automatic logic [191:0] expected_words(input logic [23:0] address);
    return {table_words[address[23:16]], table_words[address[15:8]], table_words[address[7:0]]};
  endfunction

  // Inputs change at the falling edge. The words may change only at a reset edge or at the edge after one
  // that took an engine read out of reset; after such a read they hold that read's words.
  logic [191:0] words_before;
  bit           read_taken = 1'b0;
  logic [23:0]  read_address;
  bit           reset_before = 1'b1;
  bit           read_before = 1'b0;
  logic [23:0]  address_before;
  int           reads_checked = 0;
  int           short_resets_on_reads = 0;

  task automatic step(input bit next_reset, input bit next_read, input logic [23:0] next_address);
    @(negedge clk);
    cycle++;
    if (leg_words !== words_before && !reset_before && !read_taken) begin
      fail("leg_words changed without an engine read");
    end
    if (read_taken && !reset_before) begin
      reads_checked++;
      if (leg_words !== expected_words(read_address)) begin
        fail($sformatf("read of %h gives %h, table %h", read_address, leg_words, expected_words(read_address)));
      end
    end
    read_taken = read_before && !reset_before;
    read_address = address_before;
    words_before = leg_words;

    reset = next_reset;
    leg_read = next_read;
    leg_address = next_read ? next_address : 24'($urandom);
    reset_before = next_reset;
    read_before = next_read;
    address_before = leg_address;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step(1'b0, 1'b0, '0);
    end
  endtask

  // Register access by the toggle handshake, with the store idle
  task automatic access(input bit write, input logic [7:0] address, input logic [63:0] data,
                        output logic [63:0] read_value);
    logic ack_before;
    int waited;

    @(negedge clk);
    ack_before = tw_ack;
    tw_write = write;
    tw_addr = address;
    tw_wdata = data;
    tw_req = ~tw_req;
    waited = 0;
    do begin
      idle(1);
      waited++;
    end while (tw_ack === ack_before && waited < 20);
    if (tw_ack === ack_before || tw_err !== 1'b0) begin
      fail($sformatf("access to %0d: ack %b, error %b", address, tw_ack, tw_err));
    end
    read_value = tw_rdata;
  endtask

  initial begin
    logic [63:0] value;
    int word;
    int length;
    bit next_read;

    for (int k = 0; k < 256; k++) begin
      table_words[k] = {$urandom, $urandom};
    end
    repeat (16) begin
      step(1'b1, 1'b0, '0);
    end
    idle(4);

    // Table, then a few reads back through the register side
    for (int k = 0; k < 256; k++) begin
      access(1'b1, 8'(k), table_words[k], value);
    end
    for (int k = 0; k < 16; k++) begin
      word = $urandom_range(255);
      access(1'b0, 8'(word), '0, value);
      if (value !== table_words[word]) begin
        fail($sformatf("register read of word %0d gives %h", word, value));
      end
    end

    // Engine reads, with resets of one cycle that often fall on a read, and some longer ones. As from the
    // control, a read may be under way in the first cycle of a reset only. A reset also clears the
    // handshake, so the request toggle goes back to 0 with it.
    engine_busy = 1'b1;
    for (int k = 0; k < READ_CYCLES; k++) begin
      if ($urandom_range(99) < 3) begin
        length = ($urandom_range(3) == 0) ? $urandom_range(6, 2) : 1;
        next_read = $urandom_range(1);
        if (length == 1 && next_read && read_before) begin
          short_resets_on_reads++;
        end
        tw_req = 1'b0;
        step(1'b1, next_read, 24'($urandom));
        repeat (length - 1) begin
          step(1'b1, 1'b0, '0);
        end
      end else begin
        step(1'b0, $urandom_range(99) < 70, 24'($urandom));
      end
    end
    idle(4);

    $display("engine reads checked %0d, one-cycle resets on a read %0d", reads_checked, short_resets_on_reads);
    if (reads_checked < READ_CYCLES / 2) begin
      fail("too few engine reads checked");
    end
    if (short_resets_on_reads < 10) begin
      fail("too few one-cycle resets fell on an engine read");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
