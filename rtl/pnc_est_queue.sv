// Estimate input: a four-record queue of {long_cp, last, symbol, coefficients}.
// Records move toward the head on a pop, so the head and the record behind it (the bridge
// candidate) come straight from registers. est_ready is low while full or in reset.
module pnc_est_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_async,
  input  logic [159:0] est_data,
  input  logic [7:0]   est_symbol,
  input  logic         est_long_cp,
  input  logic         est_last,
  input  logic         est_valid,
  output logic         est_ready,
  input  logic         pop,
  output logic         head_valid,
  output logic [159:0] head_data,
  output logic [7:0]   head_symbol,
  output logic         head_last,
  output logic         second_valid,
  output logic [159:0] second_data,
  output logic [7:0]   second_symbol,
  output logic         second_long_cp
);

  logic [169:0] record [4];
  logic [169:0] incoming;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic         ready;
  logic         push;
  logic         take;

  assign incoming = {est_long_cp, est_last, est_symbol, est_data};
  assign push = est_valid & ready;
  assign take = pop & head_valid;
  assign count_next = count + {2'd0, push} - {2'd0, take};

  // Occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      ready <= 1'b0;
    end else begin
      count <= count_next;
      ready <= count_next != 3'd4;
    end
  end

  // Records
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (take) begin
        record[i] <= (push && count == 3'(i + 1)) ? incoming : record[i + 1];
      end else if (push && count == 3'(i)) begin
        record[i] <= incoming;
      end
    end
    if (push && !take && count == 3'd3) begin
      record[3] <= incoming;
    end
  end

  assign est_ready = ready & ~reset_async;

  // Head and bridge candidate
  assign head_valid = count != 3'd0;
  assign head_data = record[0][159:0];
  assign head_symbol = record[0][167:160];
  assign head_last = record[0][168];
  assign second_valid = count[2] | count[1];
  assign second_data = record[1][159:0];
  assign second_symbol = record[1][167:160];
  assign second_long_cp = record[1][169];

endmodule
