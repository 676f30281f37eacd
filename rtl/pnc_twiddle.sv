// Twiddle store: three single-port legs, one per butterfly leg 1 to 3, each holding entries w and w + 256
// in word w. During the passes the control reads all three legs at once. Register accesses arrive by a
// toggle handshake from the lite side: a write goes to all three legs, a read returns leg 1's word, and
// while the engine is busy both are answered with an error and have no effect.
module pnc_twiddle (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // engine reads
  input  logic         engine_busy,
  input  logic         leg_read,
  input  logic [23:0]  leg_address,
  output logic [191:0] leg_words,
  output logic         store_busy,

  // register accesses
  input  logic         tw_req,
  input  logic         tw_write,
  input  logic [7:0]   tw_addr,
  input  logic [63:0]  tw_wdata,
  output logic         tw_ack,
  output logic         tw_err,
  output logic [63:0]  tw_rdata
);

  logic         request_seen;
  logic         request;
  logic         access;
  logic         access_write;
  logic         read_return;
  logic         leg_read_done;
  logic [191:0] read_data;

  // Handshake
  assign request = tw_req ^ request_seen;
  assign store_busy = request | access | read_return;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= 1'b0;
      access <= 1'b0;
      access_write <= 1'b0;
      read_return <= 1'b0;
      leg_read_done <= 1'b0;
      tw_ack <= 1'b0;
      tw_err <= 1'b0;
    end else begin
      leg_read_done <= leg_read;
      access <= request & ~engine_busy;
      read_return <= access & ~access_write;

      if (request) begin
        request_seen <= tw_req;
        access_write <= tw_write;
      end

      if (request & engine_busy) begin
        tw_err <= 1'b1;
        tw_ack <= ~tw_ack;
      end else if ((access & access_write) | read_return) begin
        tw_err <= 1'b0;
        tw_ack <= ~tw_ack;
      end
    end
  end

  // Legs
  logic       leg_enable;
  logic       leg_write;
  logic [7:0] address_1;
  logic [7:0] address_2;
  logic [7:0] address_3;

  assign leg_enable = access | leg_read;
  assign leg_write = access & access_write;
  assign address_1 = access ? tw_addr : leg_address[7:0];
  assign address_2 = access ? tw_addr : leg_address[15:8];
  assign address_3 = access ? tw_addr : leg_address[23:16];

  pnc_sram_256x64 u_leg_1 (
    .clk        (clk),
    .enable     (leg_enable),
    .write      (leg_write),
    .address    (address_1),
    .write_data (tw_wdata),
    .read_data  (read_data[63:0])
  );

  pnc_sram_256x64 u_leg_2 (
    .clk        (clk),
    .enable     (leg_enable),
    .write      (leg_write),
    .address    (address_2),
    .write_data (tw_wdata),
    .read_data  (read_data[127:64])
  );

  pnc_sram_256x64 u_leg_3 (
    .clk        (clk),
    .enable     (leg_enable),
    .write      (leg_write),
    .address    (address_3),
    .write_data (tw_wdata),
    .read_data  (read_data[191:128])
  );

  // Read registers
  logic clk_engine;
  logic clk_return;

  pnc_clock_gate u_gate_engine (
    .clk         (clk),
    .enable      (leg_read_done | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_engine)
  );

  pnc_clock_gate u_gate_return (
    .clk         (clk),
    .enable      (read_return | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_return)
  );

  always_ff @(posedge clk_engine) begin
    leg_words <= read_data;
  end

  always_ff @(posedge clk_return) begin
    tw_rdata <= read_data[63:0];
  end

endmodule
