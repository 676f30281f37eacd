// Proof harness: the trajectory with every input free after a first reset
module trajectory_proof (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         symbol_start,
  input  logic [159:0] head_data,
  input  logic [159:0] second_data,
  input  logic         second_long_cp,
  input  logic         bridge,
  input  logic [8:0]   n_cp,
  input  logic [8:0]   n_cp_long,
  input  logic         point_pop,
  output logic         point_valid,
  output logic [31:0]  point_data,
  output logic [63:0]  bridge_step,
  output logic         sat_event
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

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
    .sat_event      (sat_event)
  );

endmodule
