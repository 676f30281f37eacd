`timescale 1ns/1ps
// Store reset bench: resets that fall in each cycle of a load's read sequence and during a fill. The macros
// must see no access in the cycle after a reset edge, and the next symbol must load in full.
module pnc_store_reset_tb;

  parameter int FFT_PAR = 4;

  localparam int LOAD_BEATS = 2048 / FFT_PAR;
  localparam int OFFSETS = 12;

  logic clk = 1'b0;

  always #0.4545 clk = ~clk;

  logic                  reset = 1'b1;
  logic                  smp_valid = 1'b0;
  logic [31:0]           smp_data = '0;
  logic [7:0]            smp_user = '0;
  logic                  smp_last = 1'b0;
  logic                  est_head_valid;
  logic [7:0]            est_head_symbol;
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
    .est_head_last        (1'b1),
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
    .overflow_event       (),
    .frame_error_event    (),
    .estimate_error_event (),
    .symbol_drop_event    (),
    .estimate_drop_event  ()
  );

  int errors = 0;
  int cycle = 0;

  // One estimate at a time, with est_last set
  logic       estimate_valid = 1'b0;
  logic [7:0] estimate_symbol = '0;

  assign est_head_valid = estimate_valid;
  assign est_head_symbol = estimate_symbol;
  assign est_second_valid = 1'b0;
  assign est_second_symbol = 8'd0;

  always @(posedge clk) begin
    if (est_pop) begin
      estimate_valid <= 1'b0;
    end
  end

  // FFT side: the read begins the cycle after the start
  bit allow = 1'b0;
  int beats = 0;
  int starts = 0;

  always @(posedge clk) begin
    symbol_start <= 1'b0;
    read_start <= symbol_start;
    if (allow && symbol_ready && !symbol_start && !reset) begin
      symbol_start <= 1'b1;
    end
    if (read_valid) begin
      beats <= beats + 1;
    end
    if (read_start) begin
      starts <= starts + 1;
    end
  end

  // Macro pins in the cycle after a reset edge. Load reads that were due at a reset edge are counted, so
  // that the bench can tell whether its resets met any.
  bit reset_before = 1'b0;
  int reset_edges = 0;
  int accesses_due = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_before) begin
      if ({dut.u_ram_2.enable, dut.u_ram_1.enable, dut.u_ram_0.enable} !== 3'b000) begin
        errors++;
        $display("ERROR cycle %0d: macro enables %b after a reset edge", cycle,
                 {dut.u_ram_2.enable, dut.u_ram_1.enable, dut.u_ram_0.enable});
      end
      if ({dut.u_ram_2.write, dut.u_ram_1.write, dut.u_ram_0.write} !== 3'b000) begin
        errors++;
        $display("ERROR cycle %0d: macro writes %b after a reset edge", cycle,
                 {dut.u_ram_2.write, dut.u_ram_1.write, dut.u_ram_0.write});
      end
    end
    if (reset) begin
      reset_edges <= reset_edges + 1;
      if (dut.issue_low || dut.issue_high) begin
        accesses_due <= accesses_due + 1;
      end
    end
    reset_before <= reset;
  end

  task automatic drive(input logic [7:0] number, input int length, input int reset_at);
    for (int n = 0; n < length; n++) begin
      @(posedge clk);
      #0.1;
      smp_valid = 1'b1;
      smp_user = number;
      smp_data = {number, 24'(n)};
      smp_last = n == length - 1;
      reset = reset_at >= 0 && n >= reset_at && n < reset_at + 3;
    end
    @(posedge clk);
    #0.1;
    smp_valid = 1'b0;
    smp_last = 1'b0;
    reset = 1'b0;
  endtask

  // One symbol from the first tlast after a reset to the end of its load, with a reset of three cycles at
  // load_reset cycles after read_start or at sample fill_reset of the fill (-1: none)
  task automatic symbol(input logic [7:0] number, input int load_reset, input int fill_reset);
    int waited;
    int starts_before;

    beats = 0;
    drive(8'hee, 1, -1);
    drive(number, 2048, fill_reset);
    if (fill_reset >= 0) begin
      return;
    end
    estimate_symbol = number;
    estimate_valid = 1'b1;
    starts_before = starts;
    allow = 1'b1;
    waited = 0;
    while (starts == starts_before && waited < 100) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    allow = 1'b0;
    if (starts == starts_before) begin
      errors++;
      $display("ERROR cycle %0d: symbol %0d did not start", cycle, number);
      return;
    end
    if (load_reset >= 0) begin
      repeat (load_reset) @(posedge clk);
      #0.1;
      reset = 1'b1;
      repeat (3) @(posedge clk);
      #0.1;
      reset = 1'b0;
      estimate_valid = 1'b0;
      return;
    end
    repeat (LOAD_BEATS * 2 + 100) @(posedge clk);
    #0.1;
    if (beats != LOAD_BEATS) begin
      errors++;
      $display("ERROR cycle %0d: symbol %0d loaded in %0d beats, not %0d", cycle, number, beats, LOAD_BEATS);
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #0.1;
    reset = 1'b0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      symbol(8'(offset), offset, -1);
      symbol(8'(offset + 100), -1, -1);
    end
    for (int offset = 0; offset < 8; offset++) begin
      symbol(8'(offset), -1, 1000 + offset);
      symbol(8'(offset + 100), -1, -1);
    end
    $display("reset edges %0d, of them with a load read due %0d", reset_edges, accesses_due);
    if (accesses_due < 4) begin
      errors++;
      $display("ERROR too few resets fell on a load read");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
