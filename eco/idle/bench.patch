--- a/tb/pnc_tb.sv
+++ b/tb/pnc_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] ADDR_DROPS = 12'h020;
   localparam logic [11:0] ADDR_TWIDDLE = 12'h800;
 
-  localparam logic [31:0] ID_VALUE = 32'h504E_4302;
+  localparam logic [31:0] ID_VALUE = 32'h504E_4303;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -818,6 +818,38 @@
     rst_fell = 1'b0;
   end
 
+  // irq as each lite_clk edge leaves it, seen at the next edge
+  real lite_previous = 0.0;
+  logic irq_previous = 1'b0;
+  int irq_rises = 0;
+  int irq_falls = 0;
+  real irq_rise_time = 0.0;
+  real irq_fall_time = 0.0;
+  real irq_rise_times[$];
+
+  always @(posedge clk) begin : irq_watch
+    if (lite_phase === 1'b1) begin
+      if (rst_n && irq === 1'b1 && irq_previous !== 1'b1) begin
+        irq_rises++;
+        irq_rise_time = lite_previous;
+        irq_rise_times.push_back(lite_previous);
+      end
+      if (irq !== 1'b1 && irq_previous === 1'b1) begin
+        irq_falls++;
+        irq_fall_time = lite_previous;
+      end
+      irq_previous = irq;
+      lite_previous = $realtime;
+    end
+  end
+
+  // Clk cycles from the last lite_clk edge to a time, 0 or 1
+  function automatic int lite_parity(real moment);
+    real span = (moment - lite_previous) / clk_period;
+    int cycles = $rtoi(span + (span < 0.0 ? -0.5 : 0.5));
+    return ((cycles % 2) + 2) % 2;
+  endfunction
+
   // ---------------------------------------------------------------------------
   // AXI4-Lite master on the lite_clk edges of lite_phase
 
@@ -1661,12 +1693,12 @@
     check_register(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "reset value of DROPS");
 
     // read-write fields, unused bits read 0
-    for (int pattern = 0; pattern < 4; pattern++) begin
-      data = pattern == 0 ? 32'hFFFF_FFFF : pattern == 1 ? 32'h0 : random_next();
+    for (int pattern = 0; pattern < 5; pattern++) begin
+      data = pattern == 0 ? 32'hFFFF_FFFF : pattern == 1 ? 32'h0 : pattern == 2 ? 32'h1 : pattern == 3 ? 32'hFFFF_FFFE : random_next();
       write_register(ADDR_CTRL, data);
       check_register(ADDR_CTRL, data & 32'h1, 32'hFFFF_FFFF, "CTRL");
       write_register(ADDR_IRQ_EN, data);
-      check_register(ADDR_IRQ_EN, data & 32'h3E, 32'hFFFF_FFFF, "IRQ_EN");
+      check_register(ADDR_IRQ_EN, data & 32'h3F, 32'hFFFF_FFFF, "IRQ_EN");
       write_register(ADDR_SCALE, data);
       check_register(ADDR_SCALE, data & 32'hFFF, 32'hFFFF_FFFF, "SCALE");
       write_register(ADDR_N_CP, data);
@@ -1716,9 +1748,11 @@
     for (int strobe = 0; strobe < 15; strobe++) begin
       axil_write(ADDR_SCALE, 32'h0000_0555, 4'(strobe), response);
       if (response != SLVERR) error($sformatf("write to SCALE with wstrb %04b answered %02b", 4'(strobe), response));
-      axil_write(ADDR_IRQ_EN, 32'h0000_003E, 4'(strobe), response);
+      axil_write(ADDR_IRQ_EN, 32'h0000_003F, 4'(strobe), response);
       if (response != SLVERR) error($sformatf("write to IRQ_EN with wstrb %04b answered %02b", 4'(strobe), response));
     end
+    lite_edge();
+    if (irq !== 1'b0) error("irq is high after refused writes of IDLE with ENABLE = 0");
     check_register(ADDR_SCALE, 32'h6AA, 32'hFFFF_FFFF, "SCALE after writes with partial wstrb");
     check_register(ADDR_IRQ_EN, 32'h0, 32'hFFFF_FFFF, "IRQ_EN after writes with partial wstrb");
     check_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after the unmapped writes");
@@ -2172,7 +2206,8 @@
     check_flags(32'h1 << DONE, STICKY, "N_CP and N_CP_LONG");
   endtask
 
-  // SCALE written mid-symbol (R14), then ENABLE cleared mid-symbol (R6)
+  // SCALE written mid-symbol (R14), then ENABLE cleared mid-symbol (R6), then
+  // IDLE with the resets
   task automatic run_scale_enable();
     int first;
     real written;
@@ -2208,6 +2243,400 @@
     if (frames[first + 1].out_first_time < written) error("a symbol started before ENABLE was set again");
     estimate_drops += 1;
     check_flags((32'h1 << DONE) | (32'h1 << EST_ERR), STICKY, "ENABLE cleared mid-symbol");
+
+    run_idle();
+    run_idle_resets();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Idle interrupt
+
+  // Whole clk cycles in a span, rounded to the nearest
+  function automatic int span_cycles(real span);
+    return $rtoi(span / clk_period + (span < 0.0 ? -0.5 : 0.5));
+  endfunction
+
+  function automatic bit same_time(real first, real second);
+    return (first > second ? first - second : second - first) < 0.1 * clk_period;
+  endfunction
+
+  // A write that may move irq. A change must come exactly one lite_clk edge
+  // after the write's handshake, and irq must not change otherwise.
+  task automatic idle_write(logic [11:0] address, logic [31:0] data, logic level_before, logic level_after, string what);
+    int rises;
+    int falls;
+    if (irq !== level_before) error($sformatf("%s: irq is %b before the write, expected %b", what, irq, level_before));
+    rises = irq_rises;
+    falls = irq_falls;
+    write_register(address, data);
+    repeat (3) lite_edge();
+    if (level_before == level_after) begin
+      if (irq_rises != rises || irq_falls != falls) error($sformatf("%s: irq changed, expected to stay %b", what, level_before));
+    end else if (irq_rises + irq_falls != rises + falls + 1 || irq !== level_after) begin
+      error($sformatf("%s: irq changed %0d times and is %b, expected one change to %b", what,
+                      irq_rises + irq_falls - rises - falls, irq, level_after));
+    end else if (!same_time(level_after ? irq_rise_time : irq_fall_time, write_accept_time + 2.0 * clk_period)) begin
+      error($sformatf("%s: irq changed %0d clk cycles after the write's handshake, expected 2", what,
+                      span_cycles((level_after ? irq_rise_time : irq_fall_time) - write_accept_time)));
+    end
+  endtask
+
+  // STATUS read back to back until irq has risen and once more. With IDLE set
+  // and ENABLE clear, each read must return BUSY = 0 exactly when irq rose at
+  // or before the edge that accepted it.
+  task automatic idle_poll(int rises, real from, string what);
+    logic [31:0] data;
+    real accepted [$];
+    bit busy [$];
+    int reads = 0;
+    do begin
+      read_register(ADDR_STATUS, data);
+      accepted.push_back(read_accept_time);
+      busy.push_back(data[BUSY]);
+      if (++reads > 3000) stop($sformatf("%s: irq did not rise", what));
+    end while (irq_rises == rises || accepted[accepted.size() - 1] < irq_rise_time);
+    if (irq_rises != rises + 1) error($sformatf("%s: irq rose %0d times, expected once", what, irq_rises - rises));
+    foreach (accepted[i]) begin
+      if (accepted[i] > from && (accepted[i] > irq_rise_time - 0.1 * clk_period) == busy[i])
+        error($sformatf("%s: a read of STATUS %0d clk cycles after irq rose returned BUSY = %0b", what,
+                        span_cycles(accepted[i] - irq_rise_time), busy[i]));
+    end
+  endtask
+
+  // Frame of the base set whose estimate ends a burst, held back until the
+  // frame is stored. Returns the estimate's item.
+  task automatic idle_symbol(int index, output int frame, output int item);
+    frame = add_frame(SET_BASE, index);
+    item = add_estimate(SET_BASE, index, frames[frame].number, 1'b1, frame, GATE_END);
+    estimates[item].not_before = 1.0e9;
+    while (frames[frame].accepted < SAMPLES) @(posedge clk);
+    wait_cycles(20);
+    lite_edge();
+  endtask
+
+  // A symbol whose transform ENABLE's clear lets finish, its estimate accepted
+  // `shift` clk cycles after a lite_clk edge, with IDLE set before. To calibrate,
+  // STATUS is read back to back from the estimate on, which gives the span from
+  // the estimate to the start and to irq; else one read is aimed `aim` lite_clk
+  // edges from the irq edge found before. Returns the lite_clk phase of the
+  // first beat.
+  task automatic idle_after_symbol(int index, int shift, bit calibrate, int aim, inout real rise_after_accept,
+                                   inout int start_low, inout int start_high, output int phase);
+    logic [31:0] data;
+    real accepted;
+    real target;
+    real idle_read;
+    int frame;
+    int item;
+    int rises;
+    idle_symbol(index, frame, item);
+    estimates[item].not_before = $realtime + (19.25 + shift) * clk_period;
+    target = $realtime + (20 + shift) * clk_period;
+    while (estimates[item].accept_time == 0.0) @(posedge clk);
+    accepted = estimates[item].accept_time;
+    if (!same_time(accepted, target)) error("bench: an estimate was not accepted at its planned clk edge");
+    rises = irq_rises;
+    if (calibrate) begin
+      idle_read = accepted;
+      do begin
+        read_register(ADDR_STATUS, data);
+        if (!data[BUSY]) idle_read = read_accept_time;
+      end while (!data[BUSY]);
+      start_low = span_cycles(idle_read - accepted);
+      start_high = span_cycles(read_accept_time - accepted);
+      idle_write(ADDR_CTRL, 32'h0, 1'b0, 1'b0, "ENABLE cleared while BUSY");
+      idle_poll(rises, write_accept_time, "ENABLE cleared while BUSY");
+      rise_after_accept = irq_rise_time - accepted;
+    end else begin
+      wait_cycles(start_high + 40);
+      idle_write(ADDR_CTRL, 32'h0, 1'b0, 1'b0, "ENABLE cleared while BUSY");
+      target = accepted + rise_after_accept + aim * 2.0 * clk_period;
+      while ($realtime < target - 6.0 * clk_period - 0.1 * clk_period) lite_edge();
+      if (!same_time($realtime, target - 6.0 * clk_period)) error("bench: a read of STATUS could not be aimed");
+      read_register(ADDR_STATUS, data);
+      if (!same_time(read_accept_time, target)) error("bench: an aimed read of STATUS missed its edge");
+      while (irq_rises == rises && $realtime < target + 20.0 * clk_period) lite_edge();
+      lite_edge();
+      if (irq_rises != rises + 1) error($sformatf("IDLE after a transform: irq rose %0d times, expected once", irq_rises - rises));
+      else if (!same_time(irq_rise_time, accepted + rise_after_accept))
+        error("bench: the same transform gave irq at another edge");
+      else if ((read_accept_time > irq_rise_time - 0.1 * clk_period) == data[BUSY])
+        error($sformatf("IDLE after a transform: a read of STATUS %0d lite_clk edges from the irq edge returned BUSY = %0b",
+                        aim, data[BUSY]));
+    end
+    wait_outputs(frame, 30000);
+    phase = lite_parity(frames[frame].out_first_time);
+    idle_write(ADDR_CTRL, 32'h1, 1'b1, 1'b0, "ENABLE set after the idle interrupt");
+  endtask
+
+  // Three symbols back to back with ENABLE and IDLE set. Between transforms BUSY
+  // is low for one clk cycle, which irq must not show. Returns the lite_clk
+  // phases of the first beats that follow those cycles, one bit each.
+  task automatic idle_back_to_back(int shift, output int phases);
+    int first;
+    int item;
+    int rises;
+    real beat;
+    first = frames.size();
+    item = estimates.size();
+    void'(add_burst(SET_BASE, 1, 3, GATE_NONE, 1'b0));
+    for (int i = 0; i < 3; i++) begin
+      estimates[item + i].not_before = 1.0e9;
+    end
+    while (frames[first + 2].accepted < SAMPLES) @(posedge clk);
+    wait_cycles(20);
+    lite_edge();
+    rises = irq_rises;
+    for (int i = 0; i < 3; i++) begin
+      estimates[item + i].not_before = $realtime + (19.25 + shift) * clk_period;
+    end
+    wait_outputs(first + 2, 40000);
+    phases = 0;
+    for (int i = 0; i < 2; i++) begin
+      beat = frames[first + i].out_first_time;
+      foreach (irq_rise_times[r]) begin
+        if (irq_rise_times[r] > beat - 40.0 * clk_period && irq_rise_times[r] < beat)
+          error($sformatf("irq rose where BUSY was low for one clk cycle between transforms, %0d clk cycles before a first beat %s",
+                          span_cycles(beat - irq_rise_times[r]), lite_parity(beat) == 0 ? "at a lite_clk edge" : "between lite_clk edges"));
+      end
+      phases = phases | (1 << lite_parity(beat));
+    end
+    if (irq_rises != rises) error($sformatf("irq rose %0d times during transforms back to back with ENABLE set", irq_rises - rises));
+  endtask
+
+  // ENABLE cleared at lite_clk edge L, and a stored symbol's estimate accepted
+  // `offset` clk cycles from L. A read of STATUS is aimed at the lite_clk edge
+  // after L. If the symbol started, irq must wait for its transform, else rise
+  // one lite_clk edge after L while the symbol waits for ENABLE. In zero-delay
+  // simulation a lite_clk register takes a clk register's new value at a shared
+  // edge, so a start at L + 1 itself would pass here unseen; the control unit
+  // bench drives BUSY with a delay and covers that case.
+  task automatic idle_clear_near_start(int index, int offset, output bit started);
+    logic [31:0] data;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    real edge_zero;
+    int frame;
+    int item;
+    int rises;
+    int falls;
+    idle_symbol(index, frame, item);
+    edge_zero = $realtime + 200.0 * clk_period;
+    estimates[item].not_before = edge_zero + (5.25 + offset) * clk_period;
+    while ($realtime < edge_zero - 0.1 * clk_period) lite_edge();
+    rises = irq_rises;
+    falls = irq_falls;
+    fork
+      axil_write(ADDR_CTRL, 32'h0, 4'hF, write_response);
+      begin
+        lite_edge();
+        axil_read(ADDR_STATUS, data, read_response);
+      end
+    join
+    if (write_response != OKAY || read_response != OKAY) error("ENABLE clear or STATUS read refused");
+    if (!same_time(write_accept_time, edge_zero + 6.0 * clk_period) || !same_time(read_accept_time, write_accept_time + 2.0 * clk_period))
+      error("bench: the ENABLE clear and the read after it were not accepted at their planned edges");
+    while (estimates[item].accept_time == 0.0) @(posedge clk);
+    if (!same_time(estimates[item].accept_time, write_accept_time + offset * clk_period))
+      error("bench: an estimate was not accepted at its planned clk edge");
+    started = data[BUSY];
+    if (started) begin
+      if (irq_rises != rises) error($sformatf("irq rose although BUSY read 1 at the lite_clk edge after the ENABLE clear (estimate at %0d)", offset));
+      idle_poll(rises, read_accept_time - 0.1 * clk_period, "a symbol started as ENABLE was cleared");
+      wait_outputs(frame, 30000);
+      idle_write(ADDR_CTRL, 32'h1, 1'b1, 1'b0, "ENABLE set after a symbol that started with its clear");
+    end else begin
+      if (irq_rises != rises + 1 || !same_time(irq_rise_time, write_accept_time + 2.0 * clk_period))
+        error($sformatf("ENABLE cleared with the engine idle (estimate at %0d): irq rose %0d times, last %0d clk cycles after the handshake",
+                        offset, irq_rises - rises, span_cycles(irq_rise_time - write_accept_time)));
+      wait_cycles(400);
+      check_register(ADDR_STATUS, 32'h0, 32'h1, "BUSY with ENABLE cleared before a start");
+      if (irq_falls != falls) error("irq fell while ENABLE was clear and the engine idle");
+      idle_write(ADDR_CTRL, 32'h1, 1'b1, 1'b0, "ENABLE set again for a waiting symbol");
+      wait_outputs(frame, 30000);
+    end
+  endtask
+
+  // IDLE: the stopped engine, a transform that ENABLE's clear lets finish, the
+  // clk cycle between transforms, a start near the clear, flags beside IDLE and
+  // the software sequence
+  task automatic run_idle();
+    logic [1:0] response;
+    real rise_after_accept [2];
+    int start_low = 0;
+    int start_high = 0;
+    int calibration_phases = 0;
+    int gap_phases = 0;
+    int phase;
+    int phases;
+    int low;
+    int high;
+    int middle;
+    bit started;
+    bit low_seen = 1'b0;
+    bit high_seen = 1'b0;
+    int tried [$];
+    int index = 0;
+    int first;
+    int frame;
+    int item;
+
+    // stopped engine: one lite_clk edge from each write to irq
+    idle_write(ADDR_IRQ_EN, 32'h1, 1'b0, 1'b0, "IDLE set with ENABLE set");
+    idle_write(ADDR_CTRL, 32'h0, 1'b0, 1'b1, "ENABLE cleared with the engine idle");
+    check_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS with irq from IDLE");
+    idle_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1, 1'b1, "STATUS written with ones");
+    check_register(ADDR_IRQ_EN, 32'h1, 32'hFFFF_FFFF, "IRQ_EN after a write of STATUS");
+    idle_write(ADDR_IRQ_EN, 32'h0, 1'b1, 1'b0, "IDLE cleared");
+    idle_write(ADDR_IRQ_EN, 32'hFFFF_FFC1, 1'b0, 1'b1, "IDLE set again");
+    for (int strobe = 0; strobe < 15; strobe++) begin
+      axil_write(ADDR_IRQ_EN, 32'h0, 4'(strobe), response);
+      if (response != SLVERR) error($sformatf("write to IRQ_EN with wstrb %04b answered %02b", 4'(strobe), response));
+    end
+    idle_write(ADDR_N_CP, 32'd144, 1'b1, 1'b1, "IDLE after refused writes of IRQ_EN");
+    check_register(ADDR_IRQ_EN, 32'h1, 32'hFFFF_FFFF, "IRQ_EN after writes with partial wstrb");
+    idle_write(ADDR_CTRL, 32'h1, 1'b1, 1'b0, "ENABLE set");
+
+    // a transform that ENABLE's clear lets finish, its end in both lite_clk phases
+    for (int shift = 0; shift < 2; shift++) begin
+      idle_after_symbol(index++, shift, 1'b1, 0, rise_after_accept[shift], start_low, start_high, phase);
+      calibration_phases = calibration_phases | (1 << phase);
+    end
+    if (calibration_phases != 3) error("bench: both transforms ended in one lite_clk phase");
+    $display("IDLE: irq rose %0d and %0d clk cycles after the estimate, the transform started %0d to %0d after it",
+             span_cycles(rise_after_accept[0]), span_cycles(rise_after_accept[1]), start_low, start_high);
+    for (int shift = 0; shift < 2; shift++) begin
+      for (int aim = -1; aim <= 0; aim++) begin
+        idle_after_symbol(index++, shift, 1'b0, aim, rise_after_accept[shift], start_low, start_high, phase);
+      end
+    end
+
+    // transforms back to back with ENABLE set, in both lite_clk phases
+    for (int shift = 0; shift < 2; shift++) begin
+      idle_back_to_back(shift, phases);
+      gap_phases = gap_phases | phases;
+    end
+    if (gap_phases != 3) error("bench: the clk cycles between transforms fell in one lite_clk phase only");
+
+    // ENABLE cleared near a start: estimates at `low` start, those at `high` do
+    // not, and the boundary is found by halving
+    low = 1 - start_high - 2;
+    high = 1 - start_low + 2;
+    while (high - low > 1) begin
+      middle = low + (high - low) / 2;
+      idle_clear_near_start(index++ % MAX_SYMBOLS, middle, started);
+      tried.push_back(middle);
+      if (started) begin
+        low = middle;
+        low_seen = 1'b1;
+      end else begin
+        high = middle;
+        high_seen = 1'b1;
+      end
+    end
+    if (!low_seen) begin
+      idle_clear_near_start(index++ % MAX_SYMBOLS, low, started);
+      if (!started) error($sformatf("bench: an estimate %0d clk cycles from the ENABLE clear did not start its symbol", low));
+    end
+    if (!high_seen) begin
+      idle_clear_near_start(index++ % MAX_SYMBOLS, high, started);
+      if (started) error($sformatf("bench: an estimate %0d clk cycles from the ENABLE clear started its symbol", high));
+    end
+    if (!(low - 1 inside {tried})) begin
+      idle_clear_near_start(index++ % MAX_SYMBOLS, low - 1, started);
+      if (!started) error($sformatf("an estimate %0d clk cycles from the ENABLE clear did not start its symbol, one at %0d did", low - 1, low));
+    end
+    $display("IDLE: symbols whose estimates came up to %0d clk cycles after the ENABLE clear started", low);
+
+    // flags beside IDLE
+    check_flags(32'h1 << DONE, STICKY, "IDLE");
+    idle_write(ADDR_IRQ_EN, 32'h21, 1'b0, 1'b0, "IDLE and DONE enabled with ENABLE set");
+    idle_symbol(index++ % MAX_SYMBOLS, frame, item);
+    estimates[item].not_before = 0.0;
+    wait_outputs(frame, 30000);
+    if (irq !== 1'b1) error("irq is low with DONE set and enabled");
+    idle_write(ADDR_CTRL, 32'h0, 1'b1, 1'b1, "ENABLE cleared with DONE set");
+    idle_write(ADDR_STATUS, 32'h1 << DONE, 1'b1, 1'b1, "DONE cleared with IDLE set");
+    idle_write(ADDR_IRQ_EN, 32'h20, 1'b1, 1'b0, "IDLE cleared with DONE enabled");
+    idle_write(ADDR_IRQ_EN, 32'h21, 1'b0, 1'b1, "IDLE set with DONE enabled");
+    idle_write(ADDR_IRQ_EN, 32'h0, 1'b1, 1'b0, "IDLE and DONE cleared");
+
+    // the software sequence: ENABLE cleared and IDLE set while a symbol runs
+    // and one waits, the table loaded in the interrupt, then IDLE cleared and
+    // ENABLE set
+    idle_write(ADDR_CTRL, 32'h1, 1'b0, 1'b0, "ENABLE set for the software sequence");
+    first = frames.size();
+    void'(add_burst(SET_BASE, 5, 2, GATE_START, 1'b0));
+    wait_busy(30000);
+    idle_write(ADDR_CTRL, 32'h0, 1'b0, 1'b0, "ENABLE cleared in the software sequence");
+    idle_write(ADDR_IRQ_EN, 32'h1, 1'b0, 1'b0, "IDLE set while BUSY");
+    wait_outputs(first, 30000);
+    if (irq !== 1'b1) error("irq is low after the last pass with IDLE set and ENABLE clear");
+    load_twiddles();
+    if (frames[first + 1].out_first_time != 0.0) error("a symbol started while the twiddle table was loaded");
+    idle_write(ADDR_IRQ_EN, 32'h0, 1'b1, 1'b0, "IDLE cleared after the table was loaded");
+    idle_write(ADDR_CTRL, 32'h1, 1'b0, 1'b0, "ENABLE set after the table was loaded");
+    wait_outputs(first + 1, 40000);
+    check_flags(32'h1 << DONE, STICKY, "software sequence of IDLE");
+  endtask
+
+  // IDLE and the resets. A write of IDLE and a read of IRQ_EN offered through
+  // rst_n are accepted together: the read returns 0 and irq rises one lite_clk
+  // edge after the write. rst_n alone clears IDLE, and fe_rst_n leaves IDLE and
+  // irq alone.
+  task automatic run_idle_resets();
+    logic [31:0] data;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    int rises;
+    int falls;
+    idle_write(ADDR_IRQ_EN, 32'h1, 1'b0, 1'b0, "IDLE set before rst_n");
+    idle_write(ADDR_CTRL, 32'h0, 1'b0, 1'b1, "ENABLE cleared before rst_n");
+    @(posedge clk);
+    #(clk_half / 2.0);
+    rst_n = 1'b0;
+    reset_epoch++;
+    rises = irq_rises;
+    fork
+      axil_write(ADDR_IRQ_EN, 32'h1, 4'hF, write_response);
+      axil_read(ADDR_IRQ_EN, data, read_response);
+      begin
+        repeat (16) @(posedge clk);
+        #(clk_half / 2.0);
+        core_reset_released();
+        rst_n = 1'b1;
+      end
+    join
+    repeat (3) lite_edge();
+    if (write_response != OKAY || read_response != OKAY) error("IRQ_EN accesses offered through rst_n were refused");
+    if (write_accept_time != read_accept_time || write_accept_time - core_release_time > 16.5 * clk_period)
+      error($sformatf("IRQ_EN accesses offered through rst_n were accepted %0d and %0d clk cycles after it rose",
+                      span_cycles(write_accept_time - core_release_time), span_cycles(read_accept_time - core_release_time)));
+    if (data != 32'h0) error($sformatf("IRQ_EN read 0x%08h with the first write after rst_n", data));
+    if (irq_rises != rises + 1 || !same_time(irq_rise_time, write_accept_time + 2.0 * clk_period))
+      error($sformatf("IDLE written as rst_n ended: irq rose %0d times, last %0d clk cycles after the handshake",
+                      irq_rises - rises, span_cycles(irq_rise_time - write_accept_time)));
+
+    // rst_n alone clears IDLE; CTRL is written 0 through it
+    reset_core(16, 1'b0, 32'h0);
+    rises = irq_rises;
+    wait_cycles(40);
+    if (irq_rises != rises || irq !== 1'b0) error("irq rose after rst_n with ENABLE clear");
+    check_register(ADDR_IRQ_EN, 32'h0, 32'hFFFF_FFFF, "IRQ_EN after rst_n");
+
+    // fe_rst_n with irq high from IDLE, then low with ENABLE set
+    idle_write(ADDR_IRQ_EN, 32'h1, 1'b0, 1'b1, "IDLE set before fe_rst_n");
+    for (int round = 0; round < 2; round++) begin
+      rises = irq_rises;
+      falls = irq_falls;
+      reset_front(8, 1'b0);
+      wait_cycles(20);
+      if (irq_rises != rises || irq_falls != falls || irq !== (round == 0))
+        error($sformatf("irq changed through fe_rst_n, from %0b", round == 0));
+      check_register(ADDR_IRQ_EN, 32'h1, 32'hFFFF_FFFF, "IRQ_EN after fe_rst_n");
+      if (round == 0) idle_write(ADDR_CTRL, 32'h1, 1'b1, 1'b0, "ENABLE set after fe_rst_n");
+    end
+    idle_write(ADDR_IRQ_EN, 32'h0, 1'b0, 1'b0, "IDLE cleared after fe_rst_n");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2245,7 +2674,7 @@
       "reset_both": limit_us = 300;
       "saturation": limit_us = 300;
       "ncp": limit_us = 100;
-      "scale_enable": limit_us = 150;
+      "scale_enable": limit_us = 450;
       default: stop({"unknown test ", test_name});
     endcase
     fork
