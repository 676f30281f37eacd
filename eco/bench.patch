--- a/tb/pnc_tb.sv
+++ b/tb/pnc_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] ADDR_DROPS = 12'h020;
   localparam logic [11:0] ADDR_TWIDDLE = 12'h800;
 
-  localparam logic [31:0] ID_VALUE = 32'h504E_4301;
+  localparam logic [31:0] ID_VALUE = 32'h504E_4302;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -290,6 +290,7 @@
     logic [7:0] number;
     int length;
     int tlast_at;
+    bit tlast_each;
     real not_before;
     int gap_percent;
     int outcome;
@@ -342,6 +343,7 @@
     frame.number = next_number;
     frame.length = SAMPLES;
     frame.tlast_at = SAMPLES - 1;
+    frame.tlast_each = 1'b0;
     frame.not_before = 0.0;
     frame.gap_percent = sample_gap_percent;
     frame.outcome = outcome;
@@ -438,7 +440,8 @@
 
   function automatic logic [31:0] frame_sample(int frame, int sample);
     int other;
-    if (sample < SAMPLES) return sample_memory[sample_index(frames[frame].set, frames[frame].index) + sample];
+    if (sample < SAMPLES || frames[frame].tlast_each)
+      return sample_memory[sample_index(frames[frame].set, frames[frame].index) + sample % SAMPLES];
     other = (frames[frame].index + 1) % set_symbols[frames[frame].set];
     return sample_memory[sample_index(frames[frame].set, other) + sample - SAMPLES];
   endfunction
@@ -477,7 +480,7 @@
           s_axis_tvalid = 1'b1;
           s_axis_tdata = frame_sample(sample_frame, sample_next);
           s_axis_tuser = frames[sample_frame].number;
-          s_axis_tlast = sample_next == frames[sample_frame].tlast_at;
+          s_axis_tlast = frames[sample_frame].tlast_each || sample_next == frames[sample_frame].tlast_at;
         end
       end
     end
@@ -1427,6 +1430,129 @@
     check_flags(32'h1 << DONE, STICKY, "burst after a stale estimate");
   endtask
 
+  // DROPS cleared while stale estimates are discarded one after another. The
+  // read accepted with the clear and the count after it add up to every
+  // discard. The sum may be one short: a discard sampled at the read's own edge
+  // is read in zero-delay simulation, where lite_clk registers see that edge's
+  // new clk values, but is cleared unread in silicon.
+  localparam int STALE_BURST = 24;
+
+  task automatic drops_clear_in_traffic();
+    logic [31:0] read_with_clear;
+    logic [31:0] read_after;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    int frame;
+    int item;
+    int discarded;
+    frame = add_frame(SET_BASE, 0);
+    frames[frame].variant = HOLD;
+    item = estimates.size();
+    for (int i = 0; i < STALE_BURST; i++) begin
+      void'(add_estimate(SET_BASE, 0, frames[frame].number - 8'(STALE_BURST - i), 1'b0, -1, GATE_NONE));
+      estimates[item + i].gate_frame = frame;
+      estimates[item + i].gate_samples = SAMPLES;
+    end
+    void'(add_estimate(SET_BASE, 0, frames[frame].number, 1'b1, frame, GATE_END));
+    while (estimates[item + STALE_BURST / 3].accept_time == 0.0) @(negedge clk);
+    fork
+      axil_write(ADDR_DROPS, random_next(), 4'hF, response);
+      axil_read(ADDR_DROPS, read_with_clear, read_response);
+    join
+    if (response != OKAY || read_response != OKAY) error($sformatf("DROPS clear and read answered %02b and %02b", response, read_response));
+    if (write_accept_time != read_accept_time) error("bench: the read of DROPS was not accepted with the clear");
+    if (read_with_clear[15:0] != 16'(symbol_drops)) error($sformatf("DROPS[15:0] read %0d with a clear, expected %0d", read_with_clear[15:0], symbol_drops));
+    discarded = int'(read_with_clear[31:16]) - estimate_drops;
+    if (discarded < 1 || discarded > STALE_BURST - 2)
+      error($sformatf("bench: the clear came after %0d of %0d discards", discarded, STALE_BURST));
+    wait_outputs(frame, 40000);
+    read_register(ADDR_DROPS, read_after);
+    if (read_after[15:0] != 16'd0) error($sformatf("DROPS[15:0] is %0d after a clear with no symbol dropped", read_after[15:0]));
+    if (int'(read_after[31:16]) + discarded != STALE_BURST && int'(read_after[31:16]) + discarded != STALE_BURST - 1)
+      error($sformatf("DROPS[31:16] read %0d with the clear and %0d after it, for %0d discards from %0d",
+                      read_with_clear[31:16], read_after[31:16], STALE_BURST, estimate_drops));
+    $display("DROPS cleared among %0d discards: %0d before the clear, %0d after it", STALE_BURST, discarded, read_after[31:16]);
+    symbol_drops = 0;
+    estimate_drops = read_after[31:16];
+    check_flags((32'h1 << EST_ERR) | (32'h1 << DONE), STICKY, "DROPS cleared during discards");
+  endtask
+
+  // A DROPS clear and a W1C clear of EST_ERR, each swept over the clk cycles
+  // around the discard of one stale estimate. A discard sets EST_ERR and counts
+  // in DROPS[31:16] in the same clk cycle, and both clears reach clk in the same
+  // way, so the discard counts after a DROPS clear exactly when its flag wins
+  // over a STATUS clear at the same offset. Both are read long after the clear,
+  // which avoids the clk cycle that zero-delay simulation moves.
+  localparam int SWEEP_FIRST = -3;
+  localparam int SWEEP_LAST = 9;
+  localparam int SWEEP_COUNT = SWEEP_LAST - SWEEP_FIRST + 1;
+
+  task automatic drops_clear_sweep();
+    int counted [SWEEP_COUNT];
+    int flagged [SWEEP_COUNT];
+    logic [31:0] data;
+    logic [1:0] response;
+    real base;
+    int frame;
+    int item;
+    int offset;
+    int trial = 0;
+    int last_counted = SWEEP_FIRST - 1;
+    frame = add_frame(SET_BASE, 1);
+    frames[frame].variant = HOLD;
+    while (frames[frame].accepted < SAMPLES) @(posedge clk);
+    wait_cycles(100);
+    for (int i = 0; i < SWEEP_COUNT; i++) begin
+      counted[i] = -1;
+      flagged[i] = -1;
+    end
+
+    // STATUS first, then DROPS; the write is accepted 18 clk cycles after the base lite edge
+    for (int probe = 0; probe < 2; probe++) begin
+      for (int target = SWEEP_FIRST; target <= SWEEP_LAST; target++) begin
+        lite_edge();
+        base = $realtime;
+        item = add_estimate(SET_BASE, 0, frames[frame].number - 8'(2 * SWEEP_COUNT - trial), 1'b0, -1, GATE_NONE);
+        estimates[item].not_before = base + (18 - target) * clk_period - 1.5 * clk_half;
+        trial++;
+        repeat (6) lite_edge();
+        if (probe == 0) axil_write(ADDR_STATUS, 32'h1 << EST_ERR, 4'hF, response);
+        else axil_write(ADDR_DROPS, random_next(), 4'hF, response);
+        if (response != OKAY) error($sformatf("clear of %s answered %02b", probe == 0 ? "EST_ERR" : "DROPS", response));
+        wait_cycles(40);
+        if (estimates[item].accept_time == 0.0) stop("bench: a swept estimate was not accepted");
+        offset = int'((write_accept_time - estimates[item].accept_time) / clk_period);
+        if (offset != target) error($sformatf("bench: a clear swept to %0d clk cycles after the estimate came %0d after it", target, offset));
+        if (probe == 0) begin
+          read_register(ADDR_STATUS, data);
+          if (offset >= SWEEP_FIRST && offset <= SWEEP_LAST) flagged[offset - SWEEP_FIRST] = data[EST_ERR];
+        end else begin
+          read_register(ADDR_DROPS, data);
+          if (data[15:0] != 16'd0 || data[31:16] > 16'd1)
+            error($sformatf("DROPS reads 0x%08h after a clear and at most one discard", data));
+          if (offset >= SWEEP_FIRST && offset <= SWEEP_LAST) counted[offset - SWEEP_FIRST] = data[31:16];
+        end
+      end
+    end
+
+    for (int i = 0; i < SWEEP_COUNT; i++) begin
+      if (counted[i] < 0 || flagged[i] < 0) error($sformatf("bench: no clear was swept to %0d clk cycles after the estimate", i + SWEEP_FIRST));
+      else if (counted[i] != flagged[i])
+        error($sformatf("clears %0d clk cycles after a stale estimate: DROPS[31:16] then counts %0d, EST_ERR after its W1C clear is %0d",
+                        i + SWEEP_FIRST, counted[i], flagged[i]));
+      if (counted[i] == 1) last_counted = i + SWEEP_FIRST;
+      if (i > 0 && counted[i] > counted[i - 1]) error($sformatf("a discard counts after a clear %0d clk cycles after its estimate, but not before", i + SWEEP_FIRST));
+    end
+    if (counted[0] != 1 || counted[SWEEP_COUNT - 1] != 0) error("bench: the swept clears do not cover the discard");
+    $display("DROPS clear swept over a discard: counted after clears up to %0d clk cycles after the estimate", last_counted);
+
+    void'(add_estimate(SET_BASE, 1, frames[frame].number, 1'b1, frame, GATE_NONE));
+    wait_outputs(frame, 40000);
+    symbol_drops = 0;
+    estimate_drops = counted[SWEEP_COUNT - 1];
+    check_flags((32'h1 << EST_ERR) | (32'h1 << DONE), STICKY, "DROPS clear swept over a discard");
+  endtask
+
   // Estimates missing, extra, late, with est_last and stale (S1); numbers wrap too.
   task automatic run_pairing();
     int first;
@@ -1483,6 +1609,10 @@
     estimate_drops += 1;
     check_flags((32'h1 << EST_ERR) | (32'h1 << DONE), STICKY, "estimates out of order");
 
+    // DROPS cleared in mid-traffic
+    drops_clear_in_traffic();
+    drops_clear_sweep();
+
     // est_last in mid-burst: held although the next estimate is queued
     first = frames.size();
     item = estimates.size();
@@ -1548,11 +1678,13 @@
     write_register(ADDR_CTRL, 32'h0);
     configure(SET_BASE);
 
-    // read-only registers refuse writes and keep their values
+    // read-only registers refuse writes and keep their values; DROPS takes a write as a clear
     for (int i = 0; i < 3; i++) begin
       address = i == 0 ? ADDR_ID : i == 1 ? ADDR_SYMBOLS : ADDR_DROPS;
       axil_write(address, 32'hFFFF_FFFF, 4'hF, response);
-      if (response != SLVERR) error($sformatf("write to read-only 0x%03h answered %02b", address, response));
+      if (address == ADDR_DROPS) begin
+        if (response != OKAY) error($sformatf("write to DROPS answered %02b", response));
+      end else if (response != SLVERR) error($sformatf("write to read-only 0x%03h answered %02b", address, response));
     end
     write_register(ADDR_STATUS, 32'hFFFF_FFFF);
     check_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
@@ -1680,6 +1812,21 @@
     check_register(ADDR_DROPS, {16'(estimate_drops), 16'(symbol_drops)}, 32'hFFFF_FFFF, "DROPS");
     check_register(ADDR_SYMBOLS, 32'(tlast_count), 32'hFFFF_FFFF, "SYMBOLS");
 
+    // DROPS refuses partial strobes and unaligned addresses, and a whole write clears it
+    for (int strobe = 0; strobe < 15; strobe++) begin
+      axil_write(ADDR_DROPS, 32'h0, 4'(strobe), response);
+      if (response != SLVERR) error($sformatf("write to DROPS with wstrb %04b answered %02b", 4'(strobe), response));
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      axil_write(ADDR_DROPS + 12'(offset), 32'h0, 4'hF, response);
+      if (response != SLVERR) error($sformatf("write to 0x%03h answered %02b", ADDR_DROPS + 12'(offset), response));
+    end
+    check_register(ADDR_DROPS, {16'(estimate_drops), 16'(symbol_drops)}, 32'hFFFF_FFFF, "DROPS after refused writes");
+    write_register(ADDR_DROPS, random_next());
+    estimate_drops = 0;
+    symbol_drops = 0;
+    check_register(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "DROPS after a clear");
+
     // twiddle accesses while BUSY are refused and change nothing (R6)
     first = frames.size();
     void'(add_burst(SET_BASE, 2, 2, GATE_START, 1'b0));
@@ -1958,6 +2105,56 @@
     wait_outputs(frame, 30000);
     check_flags(32'h1 << DONE, STICKY, "satpulse symbol 1");
     if (irq !== 1'b0) error("irq is high after satpulse symbol 1");
+
+    drops_saturation();
+  endtask
+
+  // Both DROPS fields driven past 0xFFFF, then cleared. With every store holding
+  // a symbol, each sample of a stream with tlast on every sample overflows, and
+  // estimates numbered below the oldest symbol are discarded one by one.
+  localparam int DROPS_PAST_FULL = 65540;
+
+  task automatic drops_saturation();
+    int first;
+    int frame;
+    int item;
+    write_register(ADDR_IRQ_EN, 32'h0);
+    configure(SET_BASE);
+
+    // the bridge estimate left queued by the last symbol is discarded too
+    next_number++;
+    first = frames.size();
+    for (int symbol = 0; symbol < 3; symbol++) void'(add_frame(SET_BASE, symbol));
+    while (frames[first + 2].accepted < SAMPLES) @(posedge clk);
+    wait_cycles(100);
+    frame = add_frame(SET_BASE, 0, EXPECT_DROP);
+    frames[frame].length = DROPS_PAST_FULL;
+    frames[frame].tlast_each = 1'b1;
+    frames[frame].reason = "no store was free at its samples";
+    item = estimates.size();
+    for (int i = 0; i < DROPS_PAST_FULL; i++) void'(add_estimate(SET_BASE, 0, frames[first].number - 8'd1, 1'b0, -1, GATE_NONE));
+    while (frames[frame].accepted < DROPS_PAST_FULL || estimate_next < item + DROPS_PAST_FULL) @(posedge clk);
+    wait_cycles(100);
+    check_register(ADDR_DROPS, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "DROPS after 65,540 drops of each kind");
+    write_register(ADDR_DROPS, random_next());
+    check_register(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "DROPS cleared at 0xFFFF");
+
+    // counting starts again from 0
+    frame = add_frame(SET_BASE, 0, EXPECT_DROP);
+    frames[frame].length = 3;
+    frames[frame].tlast_each = 1'b1;
+    frames[frame].reason = "no store was free at its samples";
+    item = estimates.size();
+    for (int i = 0; i < 2; i++) void'(add_estimate(SET_BASE, 0, frames[first].number - 8'd1, 1'b0, -1, GATE_NONE));
+    while (frames[frame].accepted < 3 || estimate_next < item + 2) @(posedge clk);
+    wait_cycles(100);
+    check_register(ADDR_DROPS, {16'd2, 16'd3}, 32'hFFFF_FFFF, "DROPS counting again after a clear at 0xFFFF");
+
+    for (int symbol = 0; symbol < 3; symbol++) void'(add_estimate(SET_BASE, symbol, frames[first + symbol].number, symbol == 2, first + symbol, GATE_NONE));
+    wait_outputs(first + 2, 40000);
+    symbol_drops = 3;
+    estimate_drops = 2;
+    check_flags((32'h1 << OVERFLOW) | (32'h1 << EST_ERR) | (32'h1 << DONE), STICKY, "DROPS saturated and cleared");
   endtask
 
   // N_CP = 100 and N_CP_LONG = 300, with the long prefix before symbols 1 and 3
@@ -2046,7 +2243,7 @@
       "reset_core": limit_us = 300;
       "reset_fe": limit_us = 300;
       "reset_both": limit_us = 300;
-      "saturation": limit_us = 120;
+      "saturation": limit_us = 300;
       "ncp": limit_us = 100;
       "scale_enable": limit_us = 150;
       default: stop({"unknown test ", test_name});
