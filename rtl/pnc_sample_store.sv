// Sample store: three symbol slots, one 256x256 macro each, eight samples to a word.
// The input side packs samples into the free slot that a symbol takes at its sample 0 and
// checks the symbol's length against tlast. Complete symbols wait in arrival order and are
// paired with estimates by symbol number; the oldest one is loaded, once started, as words
// w and w+32 read back to back, giving each beat samples n and n+256.
module pnc_sample_store #(
  parameter int FFT_PAR = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  fe_reset_core,
  input  logic                  smp_valid,
  input  logic [31:0]           smp_data,
  input  logic [7:0]            smp_user,
  input  logic                  smp_last,
  input  logic                  est_head_valid,
  input  logic [7:0]            est_head_symbol,
  input  logic                  est_head_last,
  input  logic                  est_second_valid,
  input  logic [7:0]            est_second_symbol,
  output logic                  est_pop,
  output logic                  symbol_ready,
  input  logic                  symbol_start,
  output logic [7:0]            load_symbol,
  output logic                  bridge,
  input  logic                  read_start,
  output logic                  read_valid,
  output logic [FFT_PAR*16-1:0] read_low,
  output logic [FFT_PAR*16-1:0] read_high,
  output logic                  overflow_event,
  output logic                  frame_error_event,
  output logic                  estimate_error_event,
  output logic                  symbol_drop_event,
  output logic                  estimate_drop_event
);

  localparam int LANES = FFT_PAR / 2;
  localparam int PAIR_CYCLES = 8 / LANES;
  localparam int PHASE_BITS = $clog2(PAIR_CYCLES);
  localparam int GROUP = LANES * 32;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] WAITING = 2'd2;
  localparam logic [1:0] LOADING = 2'd3;

  // Two symbol periods of 9,800 cycles
  localparam logic [14:0] STALE_CYCLES = 15'd19600;

  localparam logic [1:0] INPUT_DROP = 2'd0;
  localparam logic [1:0] INPUT_START = 2'd1;
  localparam logic [1:0] INPUT_FILL = 2'd2;

  logic                  input_reset;
  logic                  sample_valid;
  logic [1:0]            input_mode;
  logic [10:0]           sample_count;
  logic [2:0]            lane;
  logic [1:0]            fill_slot;
  logic [1:0]            slot_state [3];
  logic [7:0]            slot_symbol [3];
  logic [2:0]            free;
  logic                  have_free;
  logic [1:0]            free_slot;
  logic                  at_start;
  logic                  at_fill;
  logic                  last_sample;
  logic                  take;
  logic                  start_last;
  logic                  overflow;
  logic                  complete;
  logic                  early;
  logic                  late;
  logic                  word_full;
  logic [255:0]          word;

  logic [1:0]            wait_slot [3];
  logic [1:0]            wait_count;
  logic                  wait_pop;
  logic                  head_waiting;
  logic [1:0]            head_slot;
  logic [7:0]            head_symbol;
  logic [7:0]            difference;
  logic [7:0]            second_difference;
  logic                  compare_valid;
  logic                  compare_negative;
  logic                  compare_zero;
  logic                  compare_last;
  logic                  compare_second;
  logic                  compare_match;
  logic                  settle;
  logic                  act;
  logic                  drop_estimate;
  logic                  drop_symbol;
  logic [14:0]           stale_count;
  logic                  stale;

  logic [1:0]            load_slot;
  logic                  read_active;
  logic [6:0]            read_pair;
  logic [PHASE_BITS-1:0] read_phase;
  logic                  issue_low;
  logic                  issue_high;
  logic                  issue_last;
  logic [7:0]            read_address;
  logic [2:0]            write_now;
  logic [2:0]            read_now;
  logic [2:0]            ram_enable;
  logic [2:0]            ram_write;
  logic [7:0]            ram_address [3];
  logic [255:0]          ram_read_data [3];
  logic [255:0]          ram_held [3];
  logic [255:0]          ram_selected;
  logic                  low_pin;
  logic                  high_pin;
  logic                  low_data;
  logic                  high_data;
  logic                  low_held;
  logic                  high_held;
  logic [255:0]          word_low;
  logic [255:0]          word_high;
  logic                  low_beat;
  logic [PHASE_BITS-1:0] low_index;
  logic                  high_beat;
  logic [PHASE_BITS-1:0] high_index;
  logic [GROUP-1:0]      low_group;
  logic [GROUP-1:0]      low_group_delayed;
  logic [GROUP-1:0]      high_group;

  // Input side
  assign input_reset = reset | fe_reset_core;
  assign sample_valid = smp_valid & ~input_reset;
  assign at_start = sample_valid & (input_mode == INPUT_START);
  assign at_fill = sample_valid & (input_mode == INPUT_FILL);
  assign last_sample = sample_count == 11'd2047;
  assign take = at_start & have_free & ~smp_last;
  assign start_last = at_start & have_free & smp_last;
  assign overflow = at_start & ~have_free;
  assign complete = at_fill & smp_last & last_sample;
  assign early = at_fill & smp_last & ~last_sample;
  assign late = at_fill & ~smp_last & last_sample;
  assign lane = (input_mode == INPUT_FILL) ? sample_count[2:0] : 3'd0;
  assign word_full = at_fill & (sample_count[2:0] == 3'd7);

  // Lowest free slot
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      free[k] = slot_state[k] == FREE;
    end
  end

  assign have_free = |free;
  assign free_slot = free[0] ? 2'd0 : (free[1] ? 2'd1 : 2'd2);

  always_ff @(posedge clk) begin
    if (input_reset) begin
      input_mode <= INPUT_DROP;
    end else begin
      case (input_mode)
        INPUT_DROP: begin
          if (smp_valid && smp_last) begin
            input_mode <= INPUT_START;
          end
        end
        INPUT_START: begin
          if (take) begin
            input_mode <= INPUT_FILL;
          end else if (overflow && !smp_last) begin
            input_mode <= INPUT_DROP;
          end
        end
        default: begin
          if (complete || early) begin
            input_mode <= INPUT_START;
          end else if (late) begin
            input_mode <= INPUT_DROP;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sample_count <= 11'd1;
      fill_slot <= free_slot;
    end else if (at_fill) begin
      sample_count <= sample_count + 11'd1;
    end
  end

  // Word packing
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (smp_valid && lane == 3'(i)) begin
        word[32*i +: 32] <= smp_data;
      end
    end
  end

  // Slot states
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (reset) begin
        slot_state[k] <= FREE;
      end else if (fe_reset_core && slot_state[k] == FILLING) begin
        slot_state[k] <= FREE;
      end else if (take && free_slot == 2'(k)) begin
        slot_state[k] <= FILLING;
      end else if (complete && fill_slot == 2'(k)) begin
        slot_state[k] <= WAITING;
      end else if ((early || late) && fill_slot == 2'(k)) begin
        slot_state[k] <= FREE;
      end else if (drop_symbol && head_slot == 2'(k)) begin
        slot_state[k] <= FREE;
      end else if (symbol_start && head_slot == 2'(k)) begin
        slot_state[k] <= LOADING;
      end else if (issue_last && load_slot == 2'(k)) begin
        slot_state[k] <= FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (take && free_slot == 2'(k)) begin
        slot_symbol[k] <= smp_user;
      end
    end
  end

  // Waiting symbols, oldest first
  assign wait_pop = drop_symbol | symbol_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= 2'd0;
    end else begin
      wait_count <= wait_count + {1'b0, complete} - {1'b0, wait_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (wait_pop) begin
      wait_slot[0] <= (complete && wait_count == 2'd1) ? fill_slot : wait_slot[1];
      wait_slot[1] <= (complete && wait_count == 2'd2) ? fill_slot : wait_slot[2];
    end else if (complete) begin
      wait_slot[wait_count] <= fill_slot;
    end
  end

  assign head_waiting = wait_count != 2'd0;
  assign head_slot = wait_slot[0];

  always_comb begin
    case (head_slot)
      2'd0: head_symbol = slot_symbol[0];
      2'd1: head_symbol = slot_symbol[1];
      default: head_symbol = slot_symbol[2];
    endcase
  end

  // Pairing by symbol number
  assign difference = est_head_symbol - head_symbol;
  assign second_difference = est_second_symbol - head_symbol;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= head_waiting & est_head_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_negative <= difference[7];
    compare_zero <= difference == 8'd0;
    compare_last <= est_head_last;
    compare_second <= est_second_valid;
    compare_match <= second_difference == 8'd1;
  end

  // Stale estimates. Symbol numbers alone can't order an estimate left at the head by a
  // dropped symbol against the next burst after a gap of over 127 symbols, so an estimate
  // that waits two symbol periods with no complete symbol stored is discarded.
  always_ff @(posedge clk) begin
    if (reset || head_waiting || !est_head_valid || settle) begin
      stale_count <= '0;
    end else if (!stale) begin
      stale_count <= stale_count + 15'd1;
    end
  end

  assign stale = stale_count == STALE_CYCLES;

  // The compare registers lag the state by a cycle, so no action is taken in the cycle after one
  assign act = compare_valid & ~settle & ~symbol_start;
  assign drop_estimate = (act & compare_negative) | (stale & ~head_waiting & ~settle);
  assign drop_symbol = act & ~compare_negative & ~compare_zero & ~overflow;
  assign est_pop = drop_estimate | symbol_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= 1'b0;
      symbol_ready <= 1'b0;
    end else begin
      settle <= drop_estimate | drop_symbol | symbol_start;
      symbol_ready <= act & compare_zero & (compare_last | compare_second);
    end
  end

  always_ff @(posedge clk) begin
    bridge <= ~compare_last & compare_second & compare_match;
  end

  always_ff @(posedge clk) begin
    if (symbol_start) begin
      load_slot <= head_slot;
      load_symbol <= head_symbol;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_event <= 1'b0;
      frame_error_event <= 1'b0;
      estimate_error_event <= 1'b0;
      symbol_drop_event <= 1'b0;
      estimate_drop_event <= 1'b0;
    end else begin
      overflow_event <= overflow;
      frame_error_event <= start_last | early | late;
      estimate_error_event <= drop_estimate | drop_symbol;
      symbol_drop_event <= overflow | drop_symbol;
      estimate_drop_event <= drop_estimate;
    end
  end

  // Load read sequence: word pair w, w+32 every PAIR_CYCLES cycles
  assign issue_low = read_active & (read_phase == PHASE_BITS'(0));
  assign issue_high = read_active & (read_phase == PHASE_BITS'(1));
  assign issue_last = issue_high & (read_pair == 7'd127);
  assign read_address = {read_pair[6:5], read_phase[0], read_pair[4:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
    end else if (read_start) begin
      read_active <= 1'b1;
    end else if (issue_last) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_pair <= 7'd0;
      read_phase <= '0;
    end else begin
      read_phase <= read_phase + PHASE_BITS'(1);
      if (read_phase == PHASE_BITS'(PAIR_CYCLES - 1)) begin
        read_pair <= read_pair + 7'd1;
      end
    end
  end

  // Macro pins, all from registers
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      write_now[k] = word_full & (fill_slot == 2'(k));
      read_now[k] = (issue_low | issue_high) & (load_slot == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= 3'd0;
      ram_write <= 3'd0;
    end else begin
      ram_enable <= write_now | read_now;
      ram_write <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      ram_address[k] <= write_now[k] ? sample_count[10:3] : read_address;
    end
  end

  pnc_sram_256x256 u_ram_0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (word),
    .read_data  (ram_read_data[0])
  );

  pnc_sram_256x256 u_ram_1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (word),
    .read_data  (ram_read_data[1])
  );

  pnc_sram_256x256 u_ram_2 (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[2]),
    .write_data (word),
    .read_data  (ram_read_data[2])
  );

  // Read returns
  always_ff @(posedge clk) begin
    if (reset) begin
      low_pin <= 1'b0;
      high_pin <= 1'b0;
      low_data <= 1'b0;
      high_data <= 1'b0;
      low_held <= 1'b0;
      high_held <= 1'b0;
    end else begin
      low_pin <= issue_low;
      high_pin <= issue_high;
      low_data <= low_pin;
      high_data <= high_pin;
      low_held <= low_data;
      high_held <= high_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if ((low_data || high_data) && load_slot == 2'(k)) begin
        ram_held[k] <= ram_read_data[k];
      end
    end
  end

  always_comb begin
    case (load_slot)
      2'd0: ram_selected = ram_held[0];
      2'd1: ram_selected = ram_held[1];
      default: ram_selected = ram_held[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (low_held) begin
      word_low <= ram_selected;
    end
    if (high_held) begin
      word_high <= ram_selected;
    end
  end

  // Beats: the low half a cycle ahead of the high half, then realigned
  always_ff @(posedge clk) begin
    if (reset) begin
      low_beat <= 1'b0;
      high_beat <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (low_held) begin
        low_beat <= 1'b1;
      end else if (low_index == PHASE_BITS'(PAIR_CYCLES - 1)) begin
        low_beat <= 1'b0;
      end
      high_beat <= low_beat;
      read_valid <= high_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (low_held) begin
      low_index <= '0;
    end else begin
      low_index <= low_index + PHASE_BITS'(1);
    end
    high_index <= low_index;
  end

  always_ff @(posedge clk) begin
    if (low_beat) begin
      low_group <= word_low[GROUP*low_index +: GROUP];
    end
    if (high_beat) begin
      high_group <= word_high[GROUP*high_index +: GROUP];
      low_group_delayed <= low_group;
    end
  end

  assign read_low = low_group_delayed;
  assign read_high = high_group;

endmodule
