`timescale 1ns/1ps
// FIFO bench: a counting stream through random resets of either side, with a fast or slow reader
module pnc_sample_fifo_tb;

  real clk_half = 0.4545;
  logic clk = 1'b0;
  logic fe_clk = 1'b0;

  initial begin
    real clk_ns;
    if ($value$plusargs("clk_ns=%f", clk_ns)) begin
      clk_half = clk_ns / 2.0;
    end
  end

  always #(clk_half) clk = ~clk;
  always #1.0173 fe_clk = ~fe_clk;

  // Resets as the synchronizers give them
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

  // Core reset per FIFO side: the write side two fe_clk edges after the core reset, the read side two
  // clk edges after that. A FIFO without these ports takes reset and rst_n, and .* connects either set.
  wire        rst_n = ~core_raw;
  logic [1:0] write_sync = 2'b11;
  logic [1:0] read_sync = 2'b11;

  always @(posedge fe_clk or posedge core_raw) begin
    if (core_raw) begin
      write_sync <= 2'b11;
    end else begin
      write_sync <= {write_sync[0], reset};
    end
  end

  wire write_reset_core = write_sync[1];
  wire write_reset_core_async = core_raw | write_reset_core;

  always @(posedge clk or posedge core_raw) begin
    if (core_raw) begin
      read_sync <= 2'b11;
    end else begin
      read_sync <= {read_sync[0], write_reset_core};
    end
  end

  wire read_reset_core = read_sync[1];

  logic [31:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        fe_reset_core;
  logic        smp_valid;
  logic [31:0] smp_data;
  logic [7:0]  smp_user;
  logic        smp_last;

  pnc_sample_fifo dut (
    .fe_clk         (fe_clk),
    .fe_reset       (fe_reset),
    .fe_reset_async (fe_raw),
    .clk            (clk),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .fe_reset_core  (fe_reset_core),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_user       (smp_user),
    .smp_last       (smp_last),
    .*
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("%t FAIL %s", $realtime, message);
    end
  endtask

  // Writer: a count, offered on random cycles and held until taken
  int unsigned next_value = 1;
  int unsigned accepted = 0;
  int          full_cycles = 0;

  always @(posedge fe_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      accepted <= accepted + 1;
      next_value <= next_value + 1;
      s_axis_tvalid <= 1'b0;
    end
    if (!s_axis_tvalid || s_axis_tready) begin
      if ($urandom_range(0, 9) < 8) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= (s_axis_tvalid && s_axis_tready) ? next_value + 1 : next_value;
        s_axis_tuser <= 8'((s_axis_tvalid && s_axis_tready) ? next_value + 1 : next_value);
        s_axis_tlast <= ((s_axis_tvalid && s_axis_tready) ? next_value + 1 : next_value) % 2 == 1;
      end
    end
    if (s_axis_tvalid && !s_axis_tready && !fe_reset && !reset) begin
      full_cycles <= full_cycles + 1;
    end
  end

  // Reader: values rise; with no reset since the last one they rise by one
  int unsigned last_value = 0;
  int unsigned read_count = 0;
  logic        reset_seen = 1'b1;
  int          core_resets = 0;
  int          fe_resets = 0;
  int          gaps = 0;

  always @(posedge clk) begin
    if (reset || fe_reset_core) begin
      reset_seen <= 1'b1;
    end else if (smp_valid) begin
      read_count <= read_count + 1;
      if (smp_data <= last_value) begin
        fail($sformatf("value %0d after %0d", smp_data, last_value));
      end else if (smp_data != last_value + 1) begin
        if (!reset_seen) begin
          fail($sformatf("value %0d after %0d without a reset", smp_data, last_value));
        end
        gaps++;
      end
      if (smp_user != smp_data[7:0] || smp_last != smp_data[0]) begin
        fail($sformatf("value %0d with user %0d last %0d", smp_data, smp_user, smp_last));
      end
      last_value <= smp_data;
      reset_seen <= 1'b0;
    end
  end

  // Handshake closed in reset; words in flight never pass the depth
  always @(posedge fe_clk) begin
    if (s_axis_tready && (fe_raw || core_raw)) begin
      fail("s_axis_tready high in reset");
    end
    if (!reset_seen && next_value - 1 - last_value > 20) begin
      fail($sformatf("%0d words accepted and not read", next_value - 1 - last_value));
    end
  end

  // Random resets of either side or both, at least the minimum length
  initial begin
    int cycles;
    repeat (20) @(posedge fe_clk);
    core_raw = 1'b0;
    fe_raw = 1'b0;
    for (int n = 0; n < 60; n++) begin
      repeat ($urandom_range(200, 3000)) @(posedge fe_clk);
      #($urandom_range(0, 2000) * 0.001);
      case ($urandom_range(0, 2))
        0: begin
          core_resets++;
          core_raw = 1'b1;
          cycles = $urandom_range(16, 40);
          repeat (cycles) @(posedge clk);
          #($urandom_range(0, 900) * 0.001);
          core_raw = 1'b0;
        end
        1: begin
          fe_resets++;
          fe_raw = 1'b1;
          cycles = $urandom_range(8, 20);
          repeat (cycles) @(posedge fe_clk);
          #($urandom_range(0, 2000) * 0.001);
          fe_raw = 1'b0;
        end
        default: begin
          core_resets++;
          fe_resets++;
          core_raw = 1'b1;
          #($urandom_range(0, 3000) * 0.001);
          fe_raw = 1'b1;
          repeat (20) @(posedge clk);
          #($urandom_range(0, 3000) * 0.001);
          core_raw = 1'b0;
          #($urandom_range(0, 3000) * 0.001);
          fe_raw = 1'b0;
        end
      endcase
    end
    repeat (2000) @(posedge fe_clk);
    if (read_count < accepted / 2) begin
      fail($sformatf("%0d read of %0d accepted", read_count, accepted));
    end
    $display("accepted %0d read %0d, core resets %0d, fe resets %0d, gaps %0d, cycles held full %0d",
             accepted, read_count, core_resets, fe_resets, gaps, full_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
