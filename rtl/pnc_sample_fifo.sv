// Sample input: the AXI4-Stream slave on fe_clk and a 16-entry asynchronous FIFO into clk.
// Both pointers cross in Gray code through two-stage synchronizers. Each domain's reset is
// synchronized into the other domain here, and either one clears both pointers, so the two
// sides never disagree about the fill level. The clk side pops every cycle an entry is present.
module pnc_sample_fifo (
  input  logic        fe_clk,
  input  logic        fe_reset,
  input  logic        fe_reset_async,
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic        fe_reset_core,
  output logic        smp_valid,
  output logic [31:0] smp_data,
  output logic [7:0]  smp_user,
  output logic        smp_last
);

  logic        core_reset_fe;
  logic [1:0]  fe_reset_delayed;
  logic        write_reset;
  logic        write_ready;
  logic        write;
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  write_gray;
  logic [4:0]  write_gray_next;
  logic [4:0]  write_gray_core;
  logic        full_next;
  logic [40:0] entry [16];
  logic        read_reset;
  logic        empty;
  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [4:0]  read_gray;
  logic [4:0]  read_gray_fe;

  // Resets across
  pnc_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (fe_clk),
    .d   (reset),
    .q   (core_reset_fe)
  );

  pnc_sync #(.WIDTH(1)) u_fe_reset_sync (
    .clk (clk),
    .d   (fe_reset),
    .q   (fe_reset_core)
  );

  // Pointers across
  pnc_sync #(.WIDTH(5)) u_write_gray_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  pnc_sync #(.WIDTH(5)) u_read_gray_sync (
    .clk (fe_clk),
    .d   (read_gray),
    .q   (read_gray_fe)
  );

  // Write side. An fe reset closes tready at once but clears the pointers two cycles later,
  // after the read side has seen it, so the read side never samples the pointer's jump to 0.
  always_ff @(posedge fe_clk) begin
    fe_reset_delayed <= {fe_reset_delayed[0], fe_reset};
  end

  assign write_reset = fe_reset_delayed[1] | core_reset_fe;
  assign write = s_axis_tvalid & write_ready & ~fe_reset;
  assign write_pointer_next = write_pointer + {4'd0, write};
  assign write_gray_next = write_pointer_next ^ {1'b0, write_pointer_next[4:1]};
  assign full_next = write_gray_next == {~read_gray_fe[4:3], read_gray_fe[2:0]};

  always_ff @(posedge fe_clk) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_gray_next;
    end
  end

  always_ff @(posedge fe_clk) begin
    if (fe_reset || write_reset) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= ~full_next;
    end
  end

  always_ff @(posedge fe_clk) begin
    if (write) begin
      entry[write_pointer[3:0]] <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
  end

  // Either reset pin drops tready at once, before the synchronized resets reach the register.
  // The rise still comes from the register, so it stays on an fe_clk edge.
  assign s_axis_tready = write_ready & ~fe_reset_async & rst_n;

  // Read side
  assign read_reset = reset | fe_reset_core;
  assign empty = read_gray == write_gray_core;
  assign read_pointer_next = read_pointer + {4'd0, ~empty};

  always_ff @(posedge clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      smp_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[4:1]};
      smp_valid <= ~empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!empty) begin
      {smp_user, smp_last, smp_data} <= entry[read_pointer[3:0]];
    end
  end

endmodule
