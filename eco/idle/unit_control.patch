--- a/tests/unit/control/pnc_control_tb.sv
+++ b/tests/unit/control/pnc_control_tb.sv
@@ -9,7 +9,7 @@
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
-  localparam logic [31:0] ID_VALUE = 32'h504E4302;
+  localparam logic [31:0] ID_VALUE = 32'h504E4303;
   localparam logic [11:0] DROPS = 12'h020;
 
   // Bench controls
@@ -380,6 +380,34 @@
   always @(negedge lite_reset) release_lite = clk_edge;
   always @(negedge reset) release_core = clk_edge;
 
+  // Transform starts as the FFT control makes them: from idle, with a symbol
+  // waiting and the clk copy of ENABLE high. BUSY then lasts transform_cycles.
+  bit          engine_model = 1'b0;
+  int          symbols_waiting = 0;
+  int          transform_cycles = 20;
+  int          transform_left = 0;
+  int          starts = 0;
+  real         fall_times [$];
+  bit          fall_at_lite [$];
+
+  always @(posedge clk) begin
+    if (engine_model) begin
+      if (engine_busy) begin
+        transform_left = transform_left - 1;
+        if (transform_left == 0) begin
+          engine_busy <= #(DRIVE) 1'b0;
+          fall_times.push_back($realtime);
+          fall_at_lite.push_back(lite_phase === 1'b1);
+        end
+      end else if (symbols_waiting > 0 && enable) begin
+        engine_busy <= #(DRIVE) 1'b1;
+        transform_left = transform_cycles;
+        symbols_waiting = symbols_waiting - 1;
+        starts = starts + 1;
+      end
+    end
+  end
+
   // One clk-cycle event pulse, driven like a clk register
   task automatic pulse(ref logic event_signal);
     @(posedge clk);
@@ -445,7 +473,7 @@
     write_expect(12'h014, 32'hFFFF_FE55, 4'hF, OKAY);
     write_expect(12'h018, 32'hFFFF_FEAA, 4'hF, OKAY);
     read_expect(12'h004, 32'h1, OKAY);
-    read_expect(12'h00C, 32'h3E, OKAY);
+    read_expect(12'h00C, 32'h3F, OKAY);
     read_expect(12'h010, 32'h123, OKAY);
     read_expect(12'h014, 32'h055, OKAY);
     read_expect(12'h018, 32'h0AA, OKAY);
@@ -475,7 +503,7 @@
     write_expect(12'h805, 32'h0, 4'hF, SLVERR);
     read_expect(12'h000, ID_VALUE, OKAY);
     read_expect(12'h004, 32'h1, OKAY);
-    read_expect(12'h00C, 32'h3E, OKAY);
+    read_expect(12'h00C, 32'h3F, OKAY);
     read_expect(12'h010, 32'h123, OKAY);
     read_expect(12'h014, 32'h055, OKAY);
     read_expect(12'h018, 32'h0AA, OKAY);
@@ -868,6 +896,95 @@
     fe_rst_n = 1'b1;
   endtask
 
+  // irq held at one level over clk edges, checked after each edge
+  task automatic irq_steady(input logic level, input int edges, input string what);
+    int changed;
+    changed = 0;
+    repeat (edges) begin
+      @(posedge clk);
+      #(DRIVE);
+      if (irq !== level) begin
+        changed = changed + 1;
+      end
+    end
+    check(changed == 0, $sformatf("%s: irq left %b after %0d of %0d clk edges", what, level, changed, edges));
+  endtask
+
+  // rst_n clears IDLE and holds irq low from its first moment. A write of IDLE
+  // and a read of IRQ_EN offered through the reset are accepted together in the
+  // first cycle that the readies allow; the read returns 0 and irq rises one
+  // lite edge after the write. fe_rst_n leaves IDLE and irq as they are.
+  task automatic test_idle_resets();
+    logic [31:0] data;
+    logic [1:0]  response;
+    real         fall_time;
+    real         rise_time;
+    int          high_edges;
+    test_name = "idle rst_n";
+    write_expect(12'h004, 32'h0, 4'hF, OKAY);
+    write_irq(12'h00C, 32'h1, 1'b0, 1'b1, "IDLE set before rst_n");
+    high_edges = 0;
+    fork
+      apply_reset(16);
+      begin
+        wait (rst_n === 1'b0);
+        fall_time = $realtime;
+        fork
+          write_irq(12'h00C, 32'h1, 1'b0, 1'b1, "IDLE written through rst_n");
+          axi_read(12'h00C, data, response);
+          while (write_accept_time < fall_time) begin
+            @(posedge clk);
+            #(DRIVE);
+            if (write_accept_time < fall_time && irq !== 1'b0) begin
+              high_edges = high_edges + 1;
+            end
+          end
+        join
+      end
+      begin
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        rise_time = $realtime;
+      end
+    join
+    check(high_edges == 0, $sformatf("irq high at %0d clk edges between rst_n and the first write", high_edges));
+    check(write_accept_time > rise_time && write_accept_time - rise_time < 33.0 * CLK_HALF,
+          $sformatf("IRQ_EN write accepted %0.3f ns after rst_n rose", write_accept_time - rise_time));
+    check(read_accept_time == write_accept_time, "bench: IRQ_EN read and write not accepted together after rst_n");
+    check(response === OKAY, "IRQ_EN read after rst_n refused");
+    check_value(data, 32'h0, "IRQ_EN read with the first write after rst_n");
+    read_expect(12'h00C, 32'h1, OKAY);
+
+    // A reset alone clears IDLE, with ENABLE and BUSY low after it
+    apply_reset(16);
+    clk_edges(20);
+    irq_steady(1'b0, 16, "after rst_n cleared IDLE");
+    read_expect(12'h00C, 32'h0, OKAY);
+
+    // fe_rst_n with irq high from IDLE, then low with ENABLE set
+    test_name = "idle fe_rst_n";
+    write_irq(12'h00C, 32'h1, 1'b0, 1'b1, "IDLE set before fe_rst_n");
+    for (int round = 0; round < 2; round++) begin
+      fork
+        begin
+          @(posedge fe_clk);
+          #0.3;
+          fe_rst_n = 1'b0;
+          repeat (8) @(posedge fe_clk);
+          #0.3;
+          fe_rst_n = 1'b1;
+        end
+        irq_steady(round == 0 ? 1'b1 : 1'b0, 40, "through fe_rst_n");
+      join
+      read_expect(12'h00C, 32'h1, OKAY);
+      if (round == 0) begin
+        write_irq(12'h004, 32'h1, 1'b1, 1'b0, "ENABLE set after fe_rst_n");
+      end
+    end
+    write_irq(12'h004, 32'h0, 1'b0, 1'b1, "ENABLE cleared after fe_rst_n");
+    write_irq(12'h00C, 32'h0, 1'b1, 1'b0, "IDLE cleared after fe_rst_n");
+  endtask
+
   task automatic test_irq();
     test_name = "irq";
     write_expect(12'h00C, 32'h0, 4'hF, OKAY);
@@ -897,6 +1014,279 @@
     write_expect(12'h00C, 32'h0, 4'hF, OKAY);
   endtask
 
+  // irq after the lite edge of a write's handshake and after the next lite edge
+  task automatic write_irq(input logic [11:0] address, input logic [31:0] data, input logic at_handshake,
+                           input logic one_later, input string what);
+    logic [1:0] response;
+    logic       seen_at_handshake;
+    logic       seen_one_later;
+    fork
+      axi_write(address, data, 4'hF, response);
+      begin
+        do begin
+          lite_edge();
+        end while (!(awready && awvalid && wvalid));
+        #(DRIVE);
+        seen_at_handshake = irq;
+        lite_edge();
+        #(DRIVE);
+        seen_one_later = irq;
+      end
+    join
+    check(response === OKAY, $sformatf("%s: response %b", what, response));
+    check(seen_at_handshake === at_handshake && seen_one_later === one_later,
+          $sformatf("%s: irq %b after the handshake edge and %b after the next lite edge, expected %b and %b",
+                    what, seen_at_handshake, seen_one_later, at_handshake, one_later));
+  endtask
+
+  // BUSY changed like a clk register at a lite edge or at the clk edge between
+  // two. Returns the clk edges from that edge to the one after which irq shows
+  // the level.
+  task automatic busy_to_irq(input logic busy, input bit at_lite_edge, input logic level, output int delay);
+    do begin
+      @(posedge clk);
+    end while ((lite_phase === 1'b1) != at_lite_edge);
+    engine_busy <= #(DRIVE) busy;
+    #(2 * DRIVE);
+    delay = 0;
+    while (irq !== level && delay < 8) begin
+      @(posedge clk);
+      #(DRIVE);
+      delay = delay + 1;
+    end
+  endtask
+
+  // Clk edges from now until irq is high, checked after each edge
+  task automatic edges_to_irq(input int limit, output int edges);
+    edges = 0;
+    while (irq !== 1'b1 && edges < limit) begin
+      @(posedge clk);
+      #(DRIVE);
+      edges = edges + 1;
+    end
+  endtask
+
+  // A write that turns the idle term on, with BUSY falling `offset` clk edges
+  // from the write's handshake edge. Offered right after lite edge E0, the
+  // write is accepted at E0 + 4 clk edges, and irq must rise at the first lite
+  // edge after both the handshake and the fall.
+  task automatic write_meets_busy(input logic [11:0] address, input logic [31:0] data, input int offset,
+                                  input string what);
+    logic [1:0] response;
+    real        start_time;
+    int         rise;
+    int         last;
+    int         expected;
+    engine_busy <= #(DRIVE) 1'b1;
+    lite_edges(2);
+    check(irq === 1'b0, $sformatf("%s: irq high before the write", what));
+    lite_edge();
+    start_time = $realtime;
+    fork
+      axi_write(address, data, 4'hF, response);
+      begin
+        repeat (4 + offset) @(posedge clk);
+        engine_busy <= #(DRIVE) 1'b0;
+      end
+      edges_to_irq(16, rise);
+    join
+    last = (offset > 0) ? 4 + offset : 4;
+    expected = (last % 2 == 0) ? last + 2 : last + 1;
+    check(response === OKAY, $sformatf("%s: response %b", what, response));
+    check(write_accept_time - start_time > 7.9 * CLK_HALF && write_accept_time - start_time < 8.1 * CLK_HALF,
+          $sformatf("bench: %s accepted %0.3f ns after the lite edge", what, write_accept_time - start_time));
+    check(rise == expected, $sformatf("%s with BUSY falling %0d clk edges from its handshake: irq rose %0d clk edges after the lite edge before the write, expected %0d",
+                                      what, offset, rise, expected));
+  endtask
+
+  // ENABLE cleared with a symbol becoming ready `offset` clk edges from the
+  // clear's handshake edge L. The symbol starts when it is ready by the clk edge
+  // after L; irq must then wait for its BUSY to fall, and otherwise rise one
+  // lite edge after L.
+  task automatic clear_meets_start(input int offset, output bit started);
+    logic [1:0] response;
+    real        start_time;
+    int         starts_before;
+    int         rise;
+    int         expected;
+    int         fall;
+    starts_before = starts;
+    fall_times.delete();
+    lite_edge();
+    start_time = $realtime;
+    fork
+      axi_write(12'h004, 32'h0, 4'hF, response);
+      begin
+        repeat (4 + offset) @(posedge clk);
+        #(DRIVE);
+        symbols_waiting = 1;
+      end
+      edges_to_irq(2 * transform_cycles + 16, rise);
+    join
+    check(response === OKAY, $sformatf("ENABLE clear: response %b", response));
+    check(write_accept_time - start_time > 7.9 * CLK_HALF && write_accept_time - start_time < 8.1 * CLK_HALF,
+          "bench: ENABLE clear not accepted at the planned edge");
+    started = starts != starts_before;
+    check(started == (offset <= 0), $sformatf("a symbol ready %0d clk edges from the ENABLE clear %s", offset,
+                                              started ? "started" : "did not start"));
+    if (started) begin
+      check(fall_times.size() == 1, "bench: the started symbol did not end");
+      fall = (fall_times.size() == 1) ? int'((fall_times[0] - start_time) / (2.0 * CLK_HALF)) : 0;
+      expected = (fall % 2 == 0) ? fall + 2 : fall + 1;
+    end else begin
+      expected = 6;
+    end
+    check(rise == expected, $sformatf("symbol ready %0d clk edges from the ENABLE clear: irq rose %0d clk edges after the lite edge before the write, expected %0d",
+                                      offset, rise, expected));
+  endtask
+
+  task automatic test_idle();
+    int delay;
+    int high_edges;
+    bit started;
+    real irq_times [$];
+    logic [1:0] response;
+    test_name = "idle read-back";
+
+    // Read-back; ENABLE is 1, so none of it raises irq
+    write_expect(12'h00C, 32'h0000_0001, 4'hF, OKAY);
+    read_expect(12'h00C, 32'h1, OKAY);
+    write_expect(12'h00C, 32'hFFFF_FFFE, 4'hF, OKAY);
+    read_expect(12'h00C, 32'h3E, OKAY);
+    write_expect(12'h00C, 32'hFFFF_FFC1, 4'hF, OKAY);
+    read_expect(12'h00C, 32'h1, OKAY);
+    check(irq === 1'b0, "irq from IDLE while ENABLE is 1");
+
+    // Partial strobes leave both IDLE and the flag enables
+    test_name = "idle wstrb";
+    write_irq(12'h004, 32'h0, 1'b0, 1'b1, "ENABLE cleared with IDLE set");
+    foreach (strobe_set[index]) begin
+      write_expect(12'h00C, 32'h0000_003E, strobe_set[index], SLVERR);
+      check(irq === 1'b1, "irq dropped by a refused IRQ_EN write");
+    end
+    read_expect(12'h00C, 32'h1, OKAY);
+    write_irq(12'h00C, 32'h0, 1'b1, 1'b0, "IDLE cleared");
+    foreach (strobe_set[index]) begin
+      write_expect(12'h00C, 32'h0000_0001, strobe_set[index], SLVERR);
+      check(irq === 1'b0, "irq raised by a refused IRQ_EN write");
+    end
+    read_expect(12'h00C, 32'h0, OKAY);
+
+    // One lite edge from a write's handshake to irq
+    test_name = "idle writes";
+    write_irq(12'h00C, 32'h1, 1'b0, 1'b1, "IDLE set");
+    write_irq(12'h004, 32'h1, 1'b1, 1'b0, "ENABLE set");
+    write_irq(12'h004, 32'h0, 1'b0, 1'b1, "ENABLE cleared");
+    write_irq(12'h00C, 32'h0, 1'b1, 1'b0, "IDLE cleared");
+    write_irq(12'h00C, 32'h1, 1'b0, 1'b1, "IDLE set again");
+
+    // STATUS and its W1C leave IDLE alone
+    read_expect(12'h008, 32'h0, OKAY);
+    write_irq(12'h008, 32'hFFFF_FFFF, 1'b1, 1'b1, "STATUS written with ones");
+    read_expect(12'h00C, 32'h1, OKAY);
+
+    // BUSY from a lite edge or from the clk edge between: irq follows at the
+    // first lite edge after it
+    test_name = "idle busy";
+    for (int rise_phase = 0; rise_phase < 2; rise_phase++) begin
+      for (int fall_phase = 0; fall_phase < 2; fall_phase++) begin
+        busy_to_irq(1'b1, rise_phase == 1, 1'b0, delay);
+        check(delay == (rise_phase == 1 ? 2 : 1),
+              $sformatf("irq fell %0d clk edges after BUSY rose %s", delay, rise_phase == 1 ? "at a lite edge" : "between lite edges"));
+        lite_edges(2);
+        busy_to_irq(1'b0, fall_phase == 1, 1'b1, delay);
+        check(delay == (fall_phase == 1 ? 2 : 1),
+              $sformatf("irq rose %0d clk edges after BUSY fell %s", delay, fall_phase == 1 ? "at a lite edge" : "between lite edges"));
+        lite_edges(2);
+      end
+    end
+
+    // Writes that meet a BUSY fall, from three clk edges before the handshake
+    // to three after it
+    test_name = "idle write meets busy";
+    write_expect(12'h004, 32'h1, 4'hF, OKAY);
+    for (int offset = -3; offset <= 3; offset++) begin
+      write_meets_busy(12'h004, 32'h0, offset, "ENABLE clear");
+      write_expect(12'h004, 32'h1, 4'hF, OKAY);
+    end
+    write_expect(12'h00C, 32'h0, 4'hF, OKAY);
+    write_expect(12'h004, 32'h0, 4'hF, OKAY);
+    for (int offset = -3; offset <= 3; offset++) begin
+      write_meets_busy(12'h00C, 32'h1, offset, "IDLE set");
+      write_expect(12'h00C, 32'h0, 4'hF, OKAY);
+    end
+
+    // Back to back transforms with ENABLE high: BUSY is low for one clk cycle
+    // between them, once at a lite edge and once between, and irq stays low
+    test_name = "idle transforms";
+    write_expect(12'h004, 32'h1, 4'hF, OKAY);
+    write_expect(12'h00C, 32'h1, 4'hF, OKAY);
+    engine_model = 1'b1;
+    transform_cycles = 20;
+    fall_times.delete();
+    fall_at_lite.delete();
+    irq_times.delete();
+    @(posedge clk);
+    #(DRIVE);
+    symbols_waiting = 3;
+    repeat (3 * transform_cycles + 20) begin
+      @(posedge clk);
+      #(DRIVE);
+      if (irq !== 1'b0) begin
+        irq_times.push_back($realtime);
+      end
+    end
+    check(starts == 3 && fall_times.size() == 3, "bench: three transforms were not run");
+    check(fall_times.size() == 3 && fall_at_lite[0] != fall_at_lite[1],
+          "bench: the gaps between transforms did not take both phases");
+    for (int gap = 0; gap < 2; gap++) begin
+      high_edges = 0;
+      foreach (irq_times[i]) begin
+        if (irq_times[i] > fall_times[gap] && irq_times[i] < fall_times[gap] + 9.0 * CLK_HALF) begin
+          high_edges = high_edges + 1;
+        end
+      end
+      check(high_edges == 0, $sformatf("irq high after the clk cycle between two transforms, with BUSY falling %s",
+                                       fall_at_lite[gap] ? "at a lite edge" : "between lite edges"));
+    end
+    check(irq_times.size() == 0, "irq with ENABLE set, before, between or after the transforms");
+
+    // ENABLE cleared while a symbol becomes ready, three clk edges before the
+    // clear's handshake to three after it; BUSY then ends once at a lite edge
+    // and once between
+    test_name = "idle start after clear";
+    for (int length = 20; length < 22; length++) begin
+      transform_cycles = length;
+      for (int offset = -3; offset <= 3; offset++) begin
+        clear_meets_start(offset, started);
+        write_irq(12'h004, 32'h1, 1'b1, 1'b0, "ENABLE set after the clear");
+        do begin
+          @(posedge clk);
+          #(2 * DRIVE);
+        end while (symbols_waiting > 0 || engine_busy);
+        lite_edges(2);
+      end
+    end
+
+    // IDLE together with a flag enable
+    test_name = "idle with flags";
+    engine_model = 1'b0;
+    write_irq(12'h00C, 32'h3, 1'b0, 1'b0, "IDLE and SAT enabled with ENABLE set");
+    write_irq(12'h004, 32'h0, 1'b0, 1'b1, "ENABLE cleared with SAT enabled");
+    pulse(sat_event);
+    lite_edges(2);
+    write_irq(12'h00C, 32'h2, 1'b1, 1'b1, "IDLE cleared with SAT set");
+    write_irq(12'h008, 32'h2, 1'b1, 1'b0, "SAT cleared");
+    write_irq(12'h00C, 32'h3, 1'b0, 1'b1, "IDLE and SAT enabled with ENABLE clear");
+    pulse(sat_event);
+    lite_edges(2);
+    write_irq(12'h004, 32'h1, 1'b1, 1'b1, "ENABLE set with SAT set");
+    read_expect(12'h008, 32'h2, OKAY);
+    write_irq(12'h008, 32'h2, 1'b1, 1'b0, "SAT cleared with ENABLE set");
+    read_expect(12'h00C, 32'h3, OKAY);
+    write_expect(12'h00C, 32'h0, 4'hF, OKAY);
+  endtask
+
   task automatic test_twiddle();
     logic [31:0] entry_low [256];
     logic [31:0] entry_high [256];
@@ -1141,12 +1531,14 @@
       test_registers();
       test_status();
       test_irq();
+      test_idle();
       test_twiddle();
       test_counters();
       test_drops_clear();
       test_reset_release(16);
       check_reset_values();
       test_reset_release(40);
+      test_idle_resets();
       test_drops_reset();
       test_fe_reset();
       test_stopped_clock_reset();
--- a/tests/unit/control/pnc_top_smoke_tb.sv
+++ b/tests/unit/control/pnc_top_smoke_tb.sv
@@ -161,6 +161,24 @@
     rready = 1'b0;
   endtask
 
+  task automatic idle_write(input logic [11:0] address, input logic [31:0] data, input logic level);
+    logic [1:0] response;
+    fork
+      axi_write(address, data, response);
+      begin
+        do begin
+          lite_edge();
+        end while (!(awready && awvalid));
+        #(DRIVE);
+        check(irq === ~level, $sformatf("irq changed at the handshake of a write of 0x%03x", address));
+        lite_edge();
+        #(DRIVE);
+        check(irq === level, $sformatf("irq not %b one lite edge after a write of 0x%03x", level, address));
+      end
+    join
+    check(response === 2'b00, $sformatf("write of 0x%03x refused", address));
+  endtask
+
   initial begin
     logic [31:0] data;
     logic [1:0]  response;
@@ -197,7 +215,7 @@
     do begin
       lite_edge();
     end while (!rvalid);
-    check(rdata === 32'h504E4302 && rresp === 2'b00, "ID");
+    check(rdata === 32'h504E4303 && rresp === 2'b00, "ID");
     #(DRIVE);
     rready = 1'b0;
 
@@ -221,6 +239,12 @@
     end
     check(!m_axis_tvalid && !irq, "output or interrupt without a symbol");
 
+    // IDLE with the engine stopped: irq follows one lite edge after each write
+    idle_write(12'h00C, 32'h1, 1'b1);
+    idle_write(12'h004, 32'h1, 1'b0);
+    idle_write(12'h004, 32'h0, 1'b1);
+    idle_write(12'h00C, 32'h0, 1'b0);
+
     if (failures == 0) begin
       $display("BENCH PASS");
     end else begin
