// Front cluster: sample FIFO and store, estimate queue, trajectory, interpolator and derotator.
// A started symbol's trajectory runs a fixed lead ahead of the slot read, which the
// interpolator starts; the derotator streams the load beats to the FFT without back-pressure.
module pnc_front #(
  parameter int FFT_PAR = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  reset_async,
  input  logic                  rst_n,
  input  logic                  fe_clk,
  input  logic                  fe_reset,
  input  logic                  fe_reset_async,
  input  logic                  scan_en,
  input  logic [31:0]           s_axis_tdata,
  input  logic [7:0]            s_axis_tuser,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic [159:0]          est_data,
  input  logic [7:0]            est_symbol,
  input  logic                  est_long_cp,
  input  logic                  est_last,
  input  logic                  est_valid,
  output logic                  est_ready,
  input  logic [8:0]            n_cp,
  input  logic [8:0]            n_cp_long,
  output logic                  symbol_ready,
  input  logic                  symbol_start,
  output logic                  load_valid,
  output logic [FFT_PAR*32-1:0] load_data,
  output logic [7:0]            load_symbol,
  output logic                  sat_event,
  output logic                  overflow_event,
  output logic                  frame_error_event,
  output logic                  estimate_error_event,
  output logic                  symbol_drop_event,
  output logic                  estimate_drop_event
);

  logic                  fe_reset_core;
  logic                  smp_valid;
  logic [31:0]           smp_data;
  logic [7:0]            smp_user;
  logic                  smp_last;
  logic                  est_pop;
  logic                  head_valid;
  logic [159:0]          head_data;
  logic [7:0]            head_symbol;
  logic                  head_last;
  logic                  second_valid;
  logic [159:0]          second_data;
  logic [7:0]            second_symbol;
  logic                  second_long_cp;
  logic                  bridge;
  logic                  point_valid;
  logic [31:0]           point_data;
  logic                  point_pop;
  logic [63:0]           bridge_step;
  logic                  trajectory_sat_event;
  logic                  read_start;
  logic                  read_valid;
  logic [FFT_PAR*16-1:0] read_low;
  logic [FFT_PAR*16-1:0] read_high;
  logic                  rotate_valid;
  logic [FFT_PAR*16-1:0] rotate_sample_low;
  logic [FFT_PAR*16-1:0] rotate_sample_high;
  logic [FFT_PAR*16-1:0] rotate_phasor_low;
  logic [FFT_PAR*16-1:0] rotate_phasor_high;
  logic                  derotator_sat_event;

  pnc_sample_fifo u_fifo (
    .fe_clk         (fe_clk),
    .fe_reset       (fe_reset),
    .fe_reset_async (fe_reset_async),
    .clk            (clk),
    .reset          (reset),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .fe_reset_core  (fe_reset_core),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_user       (smp_user),
    .smp_last       (smp_last)
  );

  pnc_est_queue u_est_queue (
    .clk            (clk),
    .reset          (reset),
    .reset_async    (reset_async),
    .est_data       (est_data),
    .est_symbol     (est_symbol),
    .est_long_cp    (est_long_cp),
    .est_last       (est_last),
    .est_valid      (est_valid),
    .est_ready      (est_ready),
    .pop            (est_pop),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_symbol    (head_symbol),
    .head_last      (head_last),
    .second_valid   (second_valid),
    .second_data    (second_data),
    .second_symbol  (second_symbol),
    .second_long_cp (second_long_cp)
  );

  pnc_sample_store #(.FFT_PAR(FFT_PAR)) u_store (
    .clk                  (clk),
    .reset                (reset),
    .fe_reset_core        (fe_reset_core),
    .smp_valid            (smp_valid),
    .smp_data             (smp_data),
    .smp_user             (smp_user),
    .smp_last             (smp_last),
    .est_head_valid       (head_valid),
    .est_head_symbol      (head_symbol),
    .est_head_last        (head_last),
    .est_second_valid     (second_valid),
    .est_second_symbol    (second_symbol),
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
    .estimate_drop_event  (estimate_drop_event)
  );

  pnc_trajectory u_trajectory (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .symbol_start   (symbol_start),
    .head_data      (head_data),
    .second_data    (second_data),
    .second_long_cp (second_long_cp),
    .bridge         (bridge),
    .n_cp           (n_cp),
    .n_cp_long      (n_cp_long),
    .point_valid    (point_valid),
    .point_data     (point_data),
    .point_pop      (point_pop),
    .bridge_step    (bridge_step),
    .sat_event      (trajectory_sat_event)
  );

  pnc_interp #(.FFT_PAR(FFT_PAR)) u_interp (
    .clk                (clk),
    .reset              (reset),
    .start              (symbol_start),
    .point_valid        (point_valid),
    .point_data         (point_data),
    .point_pop          (point_pop),
    .bridge_step        (bridge_step),
    .read_start         (read_start),
    .read_valid         (read_valid),
    .read_low           (read_low),
    .read_high          (read_high),
    .rotate_valid       (rotate_valid),
    .rotate_sample_low  (rotate_sample_low),
    .rotate_sample_high (rotate_sample_high),
    .rotate_phasor_low  (rotate_phasor_low),
    .rotate_phasor_high (rotate_phasor_high)
  );

  pnc_derotator #(.FFT_PAR(FFT_PAR)) u_derotator (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (rotate_valid),
    .sample_low  (rotate_sample_low),
    .sample_high (rotate_sample_high),
    .phasor_low  (rotate_phasor_low),
    .phasor_high (rotate_phasor_high),
    .load_valid  (load_valid),
    .load_data   (load_data),
    .sat_event   (derotator_sat_event)
  );

  assign sat_event = trajectory_sat_event | derotator_sat_event;

endmodule
