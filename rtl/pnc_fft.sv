// FFT cluster: the two sets of four banks, the sequencer, the butterfly datapath with its two permutes,
// the twiddle store and the bin output.
module pnc_fft #(
  parameter int FFT_PAR = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // controls
  input  logic                  enable,
  input  logic [11:0]           scale,

  // front
  input  logic                  symbol_ready,
  output logic                  symbol_start,
  input  logic                  load_valid,
  input  logic [FFT_PAR*32-1:0] load_data,
  input  logic [7:0]            load_symbol,

  // bins
  output logic [63:0]           m_axis_tdata,
  output logic [7:0]            m_axis_tuser,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,

  // twiddle store
  input  logic                  tw_req,
  input  logic                  tw_write,
  input  logic [7:0]            tw_addr,
  input  logic [63:0]           tw_wdata,
  output logic                  tw_ack,
  output logic                  tw_err,
  output logic [63:0]           tw_rdata,

  // events
  output logic                  sat_event,
  output logic                  symbol_done_event,
  output logic                  engine_busy
);

  logic [7:0]             bank_enable;
  logic [7:0]             bank_write;
  logic [63:0]            bank_address;
  logic [255:0]           write_data;
  logic [255:0]           read_data_a;
  logic [255:0]           read_data_b;
  logic [255:0]           read_words;
  logic                   capture_a;
  logic                   capture_b;
  logic                   read_set;
  logic                   read_swap;
  logic [1:0]             read_base;
  logic                   issue_valid;
  logic                   issue_half;
  logic [3*FFT_PAR/4-1:0] twiddle_half;
  logic [6*FFT_PAR/4-1:0] twiddle_quadrant;
  logic                   radix2;
  logic [1:0]             shift;
  logic                   write_load;
  logic                   write_pass0;
  logic                   write_swap;
  logic [1:0]             write_base;
  logic [7:0]             write_slot_enable;
  logic                   leg_read;
  logic [23:0]            leg_address;
  logic [191:0]           leg_words;
  logic                   twiddle_busy;
  logic                   output_start;
  logic [7:0]             output_symbol;
  logic                   output_busy;
  logic                   out_read;
  logic [7:0]             out_address;
  logic [1:0]             out_bank;

  // Banks, sets A and B
  pnc_sram_256x64 u_bank_a0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[7:0]),
    .write_data (write_data[63:0]),
    .read_data  (read_data_a[63:0])
  );

  pnc_sram_256x64 u_bank_a1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[15:8]),
    .write_data (write_data[127:64]),
    .read_data  (read_data_a[127:64])
  );

  pnc_sram_256x64 u_bank_a2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[23:16]),
    .write_data (write_data[191:128]),
    .read_data  (read_data_a[191:128])
  );

  pnc_sram_256x64 u_bank_a3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[31:24]),
    .write_data (write_data[255:192]),
    .read_data  (read_data_a[255:192])
  );

  pnc_sram_256x64 u_bank_b0 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[39:32]),
    .write_data (write_data[63:0]),
    .read_data  (read_data_b[63:0])
  );

  pnc_sram_256x64 u_bank_b1 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[47:40]),
    .write_data (write_data[127:64]),
    .read_data  (read_data_b[127:64])
  );

  pnc_sram_256x64 u_bank_b2 (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[55:48]),
    .write_data (write_data[191:128]),
    .read_data  (read_data_b[191:128])
  );

  pnc_sram_256x64 u_bank_b3 (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[63:56]),
    .write_data (write_data[255:192]),
    .read_data  (read_data_b[255:192])
  );

  pnc_fft_ctrl #(
    .FFT_PAR (FFT_PAR)
  ) u_ctrl (
    .clk               (clk),
    .reset             (reset),
    .enable            (enable),
    .scale             (scale),
    .symbol_ready      (symbol_ready),
    .twiddle_busy      (twiddle_busy),
    .symbol_start      (symbol_start),
    .engine_busy       (engine_busy),
    .load_valid        (load_valid),
    .load_symbol       (load_symbol),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .capture_a         (capture_a),
    .capture_b         (capture_b),
    .read_set          (read_set),
    .read_swap         (read_swap),
    .read_base         (read_base),
    .issue_valid       (issue_valid),
    .issue_half        (issue_half),
    .twiddle_half      (twiddle_half),
    .twiddle_quadrant  (twiddle_quadrant),
    .radix2            (radix2),
    .shift             (shift),
    .write_load        (write_load),
    .write_pass0       (write_pass0),
    .write_swap        (write_swap),
    .write_base        (write_base),
    .write_slot_enable (write_slot_enable),
    .leg_read          (leg_read),
    .leg_address       (leg_address),
    .output_start      (output_start),
    .output_symbol     (output_symbol),
    .output_busy       (output_busy),
    .out_read          (out_read),
    .out_address       (out_address),
    .out_bank          (out_bank)
  );

  pnc_fft_butterfly #(
    .FFT_PAR (FFT_PAR)
  ) u_butterfly (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .read_data_a       (read_data_a),
    .read_data_b       (read_data_b),
    .capture_a         (capture_a),
    .capture_b         (capture_b),
    .read_set          (read_set),
    .read_words        (read_words),
    .read_swap         (read_swap),
    .read_base         (read_base),
    .issue_valid       (issue_valid),
    .issue_half        (issue_half),
    .twiddle_words     (leg_words),
    .twiddle_half      (twiddle_half),
    .twiddle_quadrant  (twiddle_quadrant),
    .radix2            (radix2),
    .shift             (shift),
    .load_data         (load_data),
    .write_load        (write_load),
    .write_pass0       (write_pass0),
    .write_swap        (write_swap),
    .write_base        (write_base),
    .write_slot_enable (write_slot_enable),
    .write_data        (write_data),
    .sat_event         (sat_event)
  );

  pnc_twiddle u_twiddle (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .engine_busy (engine_busy),
    .leg_read    (leg_read),
    .leg_address (leg_address),
    .leg_words   (leg_words),
    .store_busy  (twiddle_busy),
    .tw_req      (tw_req),
    .tw_write    (tw_write),
    .tw_addr     (tw_addr),
    .tw_wdata    (tw_wdata),
    .tw_ack      (tw_ack),
    .tw_err      (tw_err),
    .tw_rdata    (tw_rdata)
  );

  pnc_bin_out u_bin_out (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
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

endmodule
