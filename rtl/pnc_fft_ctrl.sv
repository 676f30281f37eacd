// Sequencer of the FFT store. It starts a symbol when the front has one ready, writes the load stream into
// the free set, waits for the previous symbol's last beat, then runs five radix-4 passes and one radix-2
// pass between the two sets and hands the result to the bin output. A pass issues 256 accesses of four
// words (two cycles each at P = 4); a delay line carries each access from its bank read to its bank write,
// and the next pass starts only when the line is empty.
module pnc_fft_ctrl #(
  parameter int FFT_PAR = 4
) (
  input  logic                   clk,
  input  logic                   reset,

  // symbol start
  input  logic                   enable,
  input  logic [11:0]            scale,
  input  logic                   symbol_ready,
  input  logic                   twiddle_busy,
  output logic                   symbol_start,
  output logic                   engine_busy,

  // load stream
  input  logic                   load_valid,
  input  logic [7:0]             load_symbol,

  // banks: set A is 0 to 3, set B is 4 to 7
  output logic [7:0]             bank_enable,
  output logic [7:0]             bank_write,
  output logic [63:0]            bank_address,

  // butterfly read side
  output logic                   capture_a,
  output logic                   capture_b,
  output logic                   read_set,
  output logic                   read_swap,
  output logic [1:0]             read_base,
  output logic                   issue_valid,
  output logic                   issue_half,
  output logic [3*FFT_PAR/4-1:0] twiddle_half,
  output logic [6*FFT_PAR/4-1:0] twiddle_quadrant,
  output logic                   radix2,
  output logic [1:0]             shift,

  // butterfly write side
  output logic                   write_load,
  output logic                   write_pass0,
  output logic                   write_swap,
  output logic [1:0]             write_base,
  output logic [7:0]             write_slot_enable,

  // twiddle legs
  output logic                   leg_read,
  output logic [23:0]            leg_address,

  // bin output
  output logic                   output_start,
  output logic [7:0]             output_symbol,
  input  logic                   output_busy,
  input  logic                   out_read,
  input  logic [7:0]             out_address,
  input  logic [1:0]             out_bank
);

  localparam int  CORES = FFT_PAR / 4;
  localparam int  LOAD_WORDS = FFT_PAR / 2;
  localparam bit  SERIAL = FFT_PAR == 4;
  localparam int  SLOTS = 9;

  // Butterfly base index j of access c in pass s: c with two zero bits at the pass's digit; pass 5 is 4c
  function automatic logic [9:0] butterfly_index(input logic [2:0] pass_number, input logic [7:0] count);
    case (pass_number)
      3'd0: butterfly_index = {2'b00, count};
      3'd1: butterfly_index = {count[7], 2'b00, count[6:0]};
      3'd2: butterfly_index = {count[7:5], 2'b00, count[4:0]};
      3'd3: butterfly_index = {count[7:3], 2'b00, count[2:0]};
      3'd4: butterfly_index = {count[7:1], 2'b00, count[0]};
      default: butterfly_index = {count, 2'b00};
    endcase
  endfunction

  // Bank of word n in the pass-1 layout
  function automatic logic [1:0] store_bank(input logic [9:0] word);
    store_bank[0] = word[9] ^ word[7] ^ word[6] ^ word[4] ^ word[2] ^ word[0];
    store_bank[1] = word[8] ^ word[5] ^ word[3] ^ word[1];
  endfunction

  // Address of word j + d * 2^(9-2s), passes 1 to 4
  function automatic logic [7:0] digit_address(input logic [2:0] pass_number, input logic [9:0] index,
                                               input logic [1:0] digit);
    case (pass_number)
      3'd1: digit_address = {index[9], digit, index[6:2]};
      3'd2: digit_address = {index[9:7], digit, index[4:2]};
      3'd3: digit_address = {index[9:5], digit, index[2]};
      default: digit_address = {index[9:3], digit[1]};
    endcase
  endfunction

  // Exponent of leg 1, m * 4^s with m = j mod 2^(9-2s), always below 512
  function automatic logic [8:0] leg_exponent(input logic [2:0] pass_number, input logic [7:0] count);
    case (pass_number)
      3'd0: leg_exponent = {1'b0, count};
      3'd1: leg_exponent = {count[6:0], 2'b00};
      3'd2: leg_exponent = {count[4:0], 4'b0000};
      3'd3: leg_exponent = {count[2:0], 6'b000000};
      3'd4: leg_exponent = {count[0], 8'b00000000};
      default: leg_exponent = '0;
    endcase
  endfunction

  function automatic logic [1:0] exchange(input logic [1:0] value);
    exchange = {value[0], value[1]};
  endfunction

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_HOLD,
    STATE_PASS,
    STATE_DRAIN
  } state_t;

  state_t      state;
  logic [2:0]  pass;
  logic        load_set;
  logic        output_set;
  logic        pass_read_set;
  logic        pass_write_swap;
  logic [11:0] scale_captured;
  logic [7:0]  symbol;
  logic [9:0]  load_count;
  logic [7:0]  access_count;
  logic        access_phase;
  logic        start;
  logic        load_beat;
  logic        last_load_beat;
  logic        last_access;
  logic        line_empty;
  logic        enter_pass;
  logic [2:0]  next_pass;

  // Delay line, stage k holding the access in its cycle k
  logic [SLOTS:1]       slot_valid;
  logic [SLOTS:1]       slot_phase;
  logic [SLOTS:1][7:0]  slot_count;

  assign start = (state == STATE_IDLE) & symbol_ready & enable & ~twiddle_busy;
  assign load_beat = (state == STATE_LOAD) & load_valid;
  assign last_load_beat = load_count == 10'(1024 - LOAD_WORDS);
  assign last_access = (access_count == 8'd255) & (~SERIAL | access_phase);
  assign line_empty = slot_valid == '0;
  assign enter_pass = ((state == STATE_HOLD) & ~output_busy) | ((state == STATE_DRAIN) & line_empty & (pass != 3'd5));
  assign next_pass = (state == STATE_HOLD) ? 3'd0 : pass + 3'd1;

  // Sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      pass <= '0;
      load_set <= 1'b0;
      output_set <= 1'b0;
      scale_captured <= '0;
      symbol <= '0;
      load_count <= '0;
      access_count <= '0;
      access_phase <= 1'b0;
      symbol_start <= 1'b0;
      engine_busy <= 1'b0;
      output_start <= 1'b0;
      output_symbol <= '0;
    end else begin
      symbol_start <= start;
      output_start <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_LOAD;
            engine_busy <= 1'b1;
            scale_captured <= scale;
            load_count <= '0;
          end
        end

        STATE_LOAD: begin
          if (load_valid) begin
            load_count <= load_count + 10'(LOAD_WORDS);
          end

          if (load_valid & (load_count == '0)) begin
            symbol <= load_symbol;
          end

          if (load_valid & last_load_beat) begin
            state <= STATE_HOLD;
          end
        end

        STATE_PASS: begin
          if (SERIAL) begin
            access_phase <= ~access_phase;
          end

          if (~SERIAL | access_phase) begin
            access_count <= access_count + 8'd1;
          end

          if (last_access) begin
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (line_empty & (pass == 3'd5)) begin
            state <= STATE_IDLE;
            engine_busy <= 1'b0;
            output_start <= 1'b1;
            output_symbol <= symbol;
            output_set <= load_set;
            load_set <= ~load_set;
          end
        end

        default: begin
        end
      endcase

      if (enter_pass) begin
        state <= STATE_PASS;
        pass <= next_pass;
        access_count <= '0;
        access_phase <= 1'b0;
      end
    end
  end

  // Settings of the pass under way; the drain between passes lets every stage use them directly
  logic [1:0] pass_shift;

  always_comb begin
    case (next_pass)
      3'd0: pass_shift = scale_captured[1:0];
      3'd1: pass_shift = scale_captured[3:2];
      3'd2: pass_shift = scale_captured[5:4];
      3'd3: pass_shift = scale_captured[7:6];
      3'd4: pass_shift = scale_captured[9:8];
      default: pass_shift = scale_captured[11:10];
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_read_set <= 1'b0;
      pass_write_swap <= 1'b0;
      read_swap <= 1'b0;
      radix2 <= 1'b0;
      shift <= '0;
      write_pass0 <= 1'b0;
      read_set <= 1'b0;
    end else begin
      if (enter_pass) begin
        pass_read_set <= load_set ^ next_pass[0];
        pass_write_swap <= (next_pass != 3'd1) & (next_pass != 3'd5);
        read_swap <= next_pass >= 3'd2;
        radix2 <= next_pass == 3'd5;
        shift <= pass_shift;
        write_pass0 <= next_pass == 3'd0;
      end

      read_set <= ((state == STATE_PASS) | (state == STATE_DRAIN)) ? pass_read_set : output_set;
    end
  end

  // Stage 1: base index, bank of digit 0 and the leg exponents
  logic [9:0]       index_1;
  logic [1:0]       read_base_1;
  logic [8:0]       exponent_1;
  logic [10:0]      exponent_3;
  logic [9:0]       index_0;
  logic [8:0]       exponent_0;

  assign index_0 = butterfly_index(pass, access_count);
  assign exponent_0 = leg_exponent(pass, access_count);

  always_ff @(posedge clk) begin
    index_1 <= index_0;
    read_base_1 <= (pass == 3'd0) ? access_count[1:0] : store_bank(index_0);
    exponent_1 <= exponent_0;
    exponent_3 <= 11'(exponent_0) + {exponent_0, 1'b0};
  end

  // Stages 2 to 4: twiddle word, half and quadrant of both butterflies of the access. The second
  // butterfly of pass 0 is j + 256, whose exponent is k * 256 higher; passes 1 to 4 share the twiddle.
  logic [1:0]       read_base_2;
  logic [1:0]       read_base_3;
  logic [3:1][2:0]  turn_first_2;
  logic [3:1][2:0]  turn_second_2;
  logic [3:1][2:0]  turn_first_3;
  logic [3:1][2:0]  turn_second_3;
  logic [3:1][10:0] exponent;

  assign exponent = {exponent_3, {1'b0, exponent_1, 1'b0}, {2'b00, exponent_1}};

  always_ff @(posedge clk) begin
    read_base_2 <= read_base_1;
    read_base_3 <= read_base_2;
    read_base <= read_base_3;
    turn_first_3 <= turn_first_2;
    turn_second_3 <= turn_second_2;

    for (int leg = 1; leg < 4; leg++) begin
      turn_first_2[leg] <= exponent[leg][10:8];
      turn_second_2[leg] <= exponent[leg][10:8] + ((pass == 3'd0) ? 3'(leg) : 3'd0);
    end
  end

  logic [3*FFT_PAR/4-1:0] twiddle_half_3;
  logic [6*FFT_PAR/4-1:0] twiddle_quadrant_3;

  for (genvar core = 0; core < CORES; core++) begin : g_core_turn
    logic second;

    assign second = (core == 1) | (SERIAL & slot_phase[3]);

    for (genvar leg = 1; leg < 4; leg++) begin : g_leg
      localparam int SELECT = core*3 + leg - 1;

      assign twiddle_half_3[SELECT] = second ? turn_second_3[leg][0] : turn_first_3[leg][0];
      assign twiddle_quadrant_3[SELECT*2 +: 2] = second ? turn_second_3[leg][2:1] : turn_first_3[leg][2:1];
    end
  end

  always_ff @(posedge clk) begin
    twiddle_half <= twiddle_half_3;
    twiddle_quadrant <= twiddle_quadrant_3;
  end

  // Delay line
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_phase <= '0;
    end else begin
      slot_valid <= {slot_valid[SLOTS-1:1], state == STATE_PASS};
      slot_phase <= {slot_phase[SLOTS-1:1], SERIAL & access_phase};
    end
  end

  always_ff @(posedge clk) begin
    slot_count <= {slot_count[SLOTS-1:1], access_count};
  end

  assign issue_valid = slot_valid[4];
  assign issue_half = slot_phase[4];

  // Twiddle reads, in the first cycle of an access of passes 0 to 4
  always_ff @(posedge clk) begin
    if (reset) begin
      leg_read <= 1'b0;
    end else begin
      leg_read <= slot_valid[1] & ~slot_phase[1] & (pass != 3'd5);
    end
  end

  always_ff @(posedge clk) begin
    leg_address <= {exponent[3][7:0], exponent[2][7:0], exponent[1][7:0]};
  end

  // Write side: bank of digit 0, slots of the bank write register, and the base for the write permute
  logic [9:0]       index_8;
  logic [1:0]       write_base_8;
  logic [7:0]       pass_slots_8;
  logic [1:0]       write_base_9;
  logic [1:0]       permute_base_9;
  logic [7:0]       pass_slots_9;

  assign index_8 = butterfly_index(pass, slot_count[8]);
  assign write_base_8 = store_bank(index_8);

  // At P = 4 the first cycle of an access fills the slots of butterfly A and the second those of B: the
  // lower halves, or in pass 0 the words of A's outputs
  for (genvar bank = 0; bank < 4; bank++) begin : g_pass_slot
    if (SERIAL) begin : g_serial
      logic [1:0] word;

      assign word = exchange(2'(bank) ^ write_base_8);
      assign pass_slots_8[2*bank +: 2] = write_pass0 ? {2{word[0] == slot_phase[8]}} : {slot_phase[8], ~slot_phase[8]};
    end else begin : g_parallel
      assign pass_slots_8[2*bank +: 2] = 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    write_base_9 <= write_base_8;
    permute_base_9 <= pass_write_swap ? exchange(write_base_8) : write_base_8;
    pass_slots_9 <= slot_valid[8] ? pass_slots_8 : 8'd0;
  end

  // Load: word i of the stream is n = {i[9:8], 0, i[7:0]}, in bank n[10:9] ^ n[1:0] at address n[7:0]
  logic [3:0] load_banks;
  logic [7:0] load_slots;

  for (genvar bank = 0; bank < 4; bank++) begin : g_load_bank
    logic [1:0] word;

    assign word = 2'(bank) ^ load_count[9:8];
    assign load_banks[bank] = ~SERIAL | (word[1] == load_count[1]);
    assign load_slots[2*bank +: 2] = {2{load_banks[bank]}};
  end

  assign write_load = state == STATE_LOAD;
  assign write_swap = write_load ? 1'b0 : pass_write_swap;
  assign write_base = write_load ? load_count[9:8] : permute_base_9;
  assign write_slot_enable = write_load ? (load_valid ? load_slots : 8'd0) : pass_slots_9;

  // Bank ports: pass reads from stage 1, pass writes from stage 9, load writes and output reads
  logic        pass_read_hit;
  logic        pass_write_hit;
  logic [9:0]  index_9;
  logic [7:0]  port_enable;
  logic [7:0]  port_write;
  logic [63:0] port_address;

  assign pass_read_hit = slot_valid[1] & ~slot_phase[1];
  assign pass_write_hit = slot_valid[9] & (~SERIAL | slot_phase[9]);
  assign index_9 = butterfly_index(pass, slot_count[9]);

  for (genvar port = 0; port < 8; port++) begin : g_port
    localparam logic       SET = 1'(port / 4);
    localparam logic [1:0] BANK = 2'(port % 4);

    logic       read_hit;
    logic       write_hit;
    logic       load_hit;
    logic       out_hit;
    logic [1:0] read_digit;
    logic [1:0] write_word;
    logic [7:0] read_address;
    logic [7:0] write_address;
    logic [7:0] load_address;
    logic [7:0] out_word_address;

    assign read_hit = pass_read_hit & (pass_read_set == SET);
    assign write_hit = pass_write_hit & (pass_read_set != SET);
    assign load_hit = load_beat & (load_set == SET) & load_banks[BANK];
    assign out_hit = out_read & (output_set == SET) & (out_bank[1] == BANK[1]);

    assign read_digit = read_swap ? exchange(BANK ^ read_base_1) : (BANK ^ read_base_1);
    assign write_word = pass_write_swap ? exchange(BANK ^ write_base_9) : (BANK ^ write_base_9);

    always_comb begin
      if ((pass == 3'd0) | (pass == 3'd5)) begin
        read_address = slot_count[1];
      end else begin
        read_address = digit_address(pass, index_1, read_digit);
      end

      if (pass == 3'd0) begin
        write_address = {write_word, slot_count[9][7:2]};
      end else if (pass == 3'd5) begin
        write_address = slot_count[9];
      end else begin
        write_address = digit_address(pass, index_9, write_word);
      end
    end

    assign load_address = {load_count[7:2], BANK ^ load_count[9:8]};
    assign out_word_address = {out_address[7] ^ (BANK[0] != out_bank[0]), out_address[6:0]};

    assign port_enable[port] = read_hit | write_hit | load_hit | out_hit;
    assign port_write[port] = write_hit | load_hit;
    assign port_address[port*8 +: 8] = ({8{read_hit}} & read_address)
                                     | ({8{write_hit}} & write_address)
                                     | ({8{load_hit}} & load_address)
                                     | ({8{out_hit}} & out_word_address);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= port_enable;
      bank_write <= port_write;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= port_address;
  end

  // Set registers capture in the cycle after a read of their set
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_a <= 1'b0;
      capture_b <= 1'b0;
    end else begin
      capture_a <= |(bank_enable[3:0] & ~bank_write[3:0]);
      capture_b <= |(bank_enable[7:4] & ~bank_write[7:4]);
    end
  end

endmodule
