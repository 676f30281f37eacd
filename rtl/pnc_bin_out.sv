// Bin output: once the control hands over a finished set, this unit reads it in bin order and drives the
// AXI4-Stream master. Read q takes two words from different banks, one with bins 4q and 4q+2 and one with
// bins 4q+1 and 4q+3, so one read serves two beats. Reads are issued only against free entries of a
// four-entry queue, so back-pressure loses nothing, and an open stream gets one beat per cycle.
module pnc_bin_out (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // handover
  input  logic         output_start,
  input  logic [7:0]   output_symbol,
  output logic         output_busy,

  // set reads
  output logic         out_read,
  output logic [7:0]   out_address,
  output logic [1:0]   out_bank,
  input  logic [255:0] read_words,

  // stream
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         symbol_done_event
);

  localparam int DEPTH = 4;

  logic [7:0]   symbol;
  logic [9:0]   pair_count;
  logic [8:0]   pair;
  logic [2:0]   outstanding;
  logic         issue;
  logic [3:1]   return_valid;
  logic [3:1][1:0] return_bank;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   entries;
  logic         beat_half;
  logic [9:0]   beat_count;
  logic [2:0]   outstanding_kept;
  logic [2:0]   entries_kept;
  logic         take;
  logic         load_beat;
  logic         pop;
  logic         last_handshake;

  // Reads: pair q holds bins 4q..4q+3; its first word sits at position
  // n = q[1:0]*128 + q[3:2]*32 + q[5:4]*8 + q[7:6]*2 + q[8], the second at n + 512
  assign pair = pair_count[8:0];
  assign issue = output_busy & ~pair_count[9] & (outstanding < 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      out_read <= 1'b0;
      out_address <= '0;
      out_bank <= '0;
    end else begin
      out_read <= issue;
      out_address <= {1'b0, pair[1:0], pair[3:2], pair[5:4], pair[7]};
      out_bank[0] <= pair[0] ^ pair[3] ^ pair[5] ^ pair[7] ^ pair[8];
      out_bank[1] <= pair[1] ^ pair[2] ^ pair[4] ^ pair[6];
    end
  end

  // Read data reaches the set registers three cycles after the request
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= '0;
      return_bank <= '0;
    end else begin
      return_valid <= {return_valid[2:1], out_read};
      return_bank <= {return_bank[2:1], out_bank};
    end
  end

  // Queue of read pairs, stored as two beats
  logic [63:0]  first_word;
  logic [63:0]  second_word;
  logic [127:0] pair_beats;
  logic [DEPTH-1:0][127:0] queue;

  assign first_word = read_words[return_bank[3]*64 +: 64];
  assign second_word = read_words[(return_bank[3] ^ 2'd1)*64 +: 64];
  assign pair_beats = {second_word[63:32], first_word[63:32], second_word[31:0], first_word[31:0]};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         clk_entry;
    logic [127:0] beats;

    pnc_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      ((return_valid[3] & (write_pointer == entry)) | reset),
      .test_enable (scan_en),
      .clk_gated   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      beats <= pair_beats;
    end

    assign queue[entry] = beats;
  end

  // Stream side
  assign take = ~m_axis_tvalid | m_axis_tready;
  assign load_beat = take & (entries != 3'd0);
  assign pop = load_beat & beat_half;
  assign last_handshake = m_axis_tvalid & m_axis_tready & m_axis_tlast;

  // Counts before the pop, so that tready only selects
  assign outstanding_kept = outstanding + 3'(issue);
  assign entries_kept = entries + 3'(return_valid[3]);

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol <= '0;
      output_busy <= 1'b0;
      pair_count <= '0;
      outstanding <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      entries <= '0;
      beat_half <= 1'b0;
      beat_count <= '0;
      m_axis_tvalid <= 1'b0;
      symbol_done_event <= 1'b0;
    end else begin
      symbol_done_event <= last_handshake;
      m_axis_tvalid <= load_beat | (m_axis_tvalid & ~m_axis_tready);
      outstanding <= pop ? outstanding_kept - 3'd1 : outstanding_kept;
      entries <= pop ? entries_kept - 3'd1 : entries_kept;

      if (output_start) begin
        symbol <= output_symbol;
        output_busy <= 1'b1;
        pair_count <= '0;
        beat_count <= '0;
      end else if (last_handshake) begin
        output_busy <= 1'b0;
      end

      if (issue) begin
        pair_count <= pair_count + 10'd1;
      end

      if (return_valid[3]) begin
        write_pointer <= write_pointer + 2'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end

      if (load_beat) begin
        beat_half <= ~beat_half;
        beat_count <= beat_count + 10'd1;
      end
    end
  end

  // Output registers
  logic         clk_output;
  logic [127:0] head;

  assign head = queue[read_pointer];

  pnc_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (load_beat | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    m_axis_tdata <= beat_half ? head[127:64] : head[63:0];
  end

  always_ff @(posedge clk_output) begin
    if (reset) begin
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tuser <= symbol;
      m_axis_tlast <= beat_count == 10'd1023;
    end
  end

endmodule
