// Four-word crossbar between bank order and butterfly order: output word i is input word
// (swap ? {i[0], i[1]} : i) ^ base. Both directions of the FFT store use this form, because every
// bank map of the store is an XOR of address bits, possibly with the two digit bits exchanged.
module pnc_fft_permute #(
  parameter int WIDTH = 64
) (
  input  logic [4*WIDTH-1:0] in_words,
  input  logic               swap,
  input  logic [1:0]         base,
  output logic [4*WIDTH-1:0] out_words
);

  for (genvar word = 0; word < 4; word++) begin : g_word
    localparam logic [1:0] INDEX = word;

    logic [1:0] order;
    logic [1:0] source;

    assign order = swap ? {INDEX[0], INDEX[1]} : INDEX;
    assign source = order ^ base;
    assign out_words[word*WIDTH +: WIDTH] = in_words[source*WIDTH +: WIDTH];
  end

endmodule
