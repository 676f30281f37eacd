// Exact product of two complex 16-bit values in two stages, with the second operand optionally
// conjugated and a constant added to both parts. Radix-4 Booth digits of the second operand select
// 0, a or 2a of the first, inverted for a negative digit or a subtracted product, and one constant
// stands for the sign extension of every row. Six levels of 3:2 compressors take the nineteen rows
// of a part to two, which are registered, and the second stage adds them.
module pnc_complex_multiply #(
  parameter bit          CONJUGATE = 1'b0,
  parameter logic [32:0] ADDEND = 33'd0
) (
  input  logic               clk,
  input  logic signed [15:0] multiplicand_real,
  input  logic signed [15:0] multiplicand_imag,
  input  logic signed [15:0] multiplier_real,
  input  logic signed [15:0] multiplier_imag,
  output logic signed [32:0] product_real,
  output logic signed [32:0] product_imag
);

  localparam int WIDTH = 33;

  // Sign constants of two products, -2^16 (4^8 - 1) / 3 each, and the addend
  localparam logic [WIDTH-1:0] CONSTANT = ADDEND - 33'h0AAAA0000;

  // Row of one digit as {negative, inverted sign, 16 bits}. Its low 17 bits less 2^16, plus the
  // negative bit, give the digit times the multiplicand.
  function automatic logic [17:0] booth_row(input logic signed [15:0] multiplicand, input logic [2:0] bits,
                                            input logic subtract);
    logic        one;
    logic        two;
    logic        negative;
    logic [16:0] chosen;

    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negative = bits[2] ^ subtract;
    chosen = (one ? 17'(multiplicand) : (two ? {multiplicand, 1'b0} : 17'd0)) ^ {17{negative}};
    booth_row = {negative, ~chosen[16], chosen[15:0]};
  endfunction

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second,
                                                  input logic [WIDTH-1:0] third);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;

    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    compress = {carry, sum};
  endfunction

  // Real part a_r b_r -/+ a_i b_i, imaginary part a_i b_r +/- a_r b_i
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] first_multiplicand;
    logic signed [15:0] second_multiplicand;
    logic [16:0]        first_bits;
    logic [16:0]        second_bits;
    logic               first_subtract;
    logic               second_subtract;
    logic [17:0]        first_row [8];
    logic [17:0]        second_row [8];
    logic [WIDTH-1:0]   rows [19];
    logic [WIDTH-1:0]   level1 [13];
    logic [WIDTH-1:0]   level2 [9];
    logic [WIDTH-1:0]   level3 [6];
    logic [WIDTH-1:0]   level4 [4];
    logic [WIDTH-1:0]   level5 [3];
    logic [WIDTH-1:0]   level6 [2];
    logic [WIDTH-1:0]   sum;
    logic [WIDTH-1:3]   carry;
    logic signed [WIDTH-1:0] result;

    if (part == 0) begin : g_real
      assign first_multiplicand = multiplicand_real;
      assign first_bits = {multiplier_real, 1'b0};
      assign first_subtract = 1'b0;
      assign second_multiplicand = multiplicand_imag;
      assign second_bits = {multiplier_imag, 1'b0};
      assign second_subtract = ~CONJUGATE;
    end else begin : g_imag
      assign first_multiplicand = multiplicand_imag;
      assign first_bits = {multiplier_real, 1'b0};
      assign first_subtract = 1'b0;
      assign second_multiplicand = multiplicand_real;
      assign second_bits = {multiplier_imag, 1'b0};
      assign second_subtract = CONJUGATE;
    end

    // Rows: each digit's negative bit goes into the free low bits of the next digit's row
    always_comb begin
      for (int digit = 0; digit < 8; digit++) begin
        first_row[digit] = booth_row(first_multiplicand, first_bits[2*digit +: 3], first_subtract);
        second_row[digit] = booth_row(second_multiplicand, second_bits[2*digit +: 3], second_subtract);
      end

      for (int digit = 0; digit < 8; digit++) begin
        rows[digit] = WIDTH'(first_row[digit][16:0]) << (2*digit);
        rows[8 + digit] = WIDTH'(second_row[digit][16:0]) << (2*digit);
        if (digit > 0) begin
          rows[digit][2*digit-2] = first_row[digit-1][17];
          rows[8 + digit][2*digit-2] = second_row[digit-1][17];
        end
      end

      rows[16] = CONSTANT;
      rows[17] = WIDTH'(first_row[7][17]) << 14;
      rows[18] = WIDTH'(second_row[7][17]) << 14;
    end

    // Compressor levels
    always_comb begin
      for (int group = 0; group < 6; group++) begin
        {level1[2*group+1], level1[2*group]} = compress(rows[3*group], rows[3*group+1], rows[3*group+2]);
      end
      level1[12] = rows[18];

      for (int group = 0; group < 4; group++) begin
        {level2[2*group+1], level2[2*group]} = compress(level1[3*group], level1[3*group+1], level1[3*group+2]);
      end
      level2[8] = level1[12];

      for (int group = 0; group < 3; group++) begin
        {level3[2*group+1], level3[2*group]} = compress(level2[3*group], level2[3*group+1], level2[3*group+2]);
      end

      for (int group = 0; group < 2; group++) begin
        {level4[2*group+1], level4[2*group]} = compress(level3[3*group], level3[3*group+1], level3[3*group+2]);
      end

      {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
      level5[2] = level4[3];

      {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
    end

    // Stage 1: carry-save form; carry bits 0 to 2 are always zero and are not stored
    always_ff @(posedge clk) begin
      sum <= level6[0];
      carry <= level6[1][WIDTH-1:3];
    end

    // Stage 2: the sum, exact modulo 2^33
    always_ff @(posedge clk) begin
      result <= sum + {carry, 3'b000};
    end
  end

  assign product_real = g_part[0].result;
  assign product_imag = g_part[1].result;

endmodule
