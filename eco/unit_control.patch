--- a/tests/unit/control/pnc_control_tb.sv
+++ b/tests/unit/control/pnc_control_tb.sv
@@ -9,6 +9,8 @@
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
+  localparam logic [31:0] ID_VALUE = 32'h504E4302;
+  localparam logic [11:0] DROPS = 12'h020;
 
   // Bench controls
   logic        clk_run = 1'b1;
@@ -72,6 +74,8 @@
 
   int          failures = 0;
   int          checks = 0;
+  real         write_accept_time = 0.0;
+  real         read_accept_time = 0.0;
   int          clk_edge = 0;
   string       test_name;
 
@@ -199,6 +203,7 @@
       lite_edge();
       wait_edges = wait_edges + 1;
     end while (!(awready && wready) && wait_edges < 200);
+    write_accept_time = $realtime;
     check(wait_edges < 200, "write not accepted");
     #(DRIVE);
     awvalid = 1'b0;
@@ -229,6 +234,7 @@
       lite_edge();
       wait_edges = wait_edges + 1;
     end while (!arready && wait_edges < 200);
+    read_accept_time = $realtime;
     check(wait_edges < 200, "read not accepted");
     #(DRIVE);
     arvalid = 1'b0;
@@ -385,7 +391,7 @@
   endtask
 
   task automatic check_reset_values();
-    read_expect(12'h000, 32'h504E4301, OKAY);
+    read_expect(12'h000, ID_VALUE, OKAY);
     read_expect(12'h004, 32'h0, OKAY);
     read_expect(12'h008, 32'h0, OKAY);
     read_expect(12'h00C, 32'h0, OKAY);
@@ -463,11 +469,11 @@
     end
     write_expect(12'h000, 32'h0, 4'hF, SLVERR);
     write_expect(12'h01C, 32'h5, 4'hF, SLVERR);
-    write_expect(12'h020, 32'h5, 4'hF, SLVERR);
+    write_expect(12'h020, 32'h5, 4'hF, OKAY);
     read_expect(12'h011, 32'h0, SLVERR);
     write_expect(12'h012, 32'h0, 4'hF, SLVERR);
     write_expect(12'h805, 32'h0, 4'hF, SLVERR);
-    read_expect(12'h000, 32'h504E4301, OKAY);
+    read_expect(12'h000, ID_VALUE, OKAY);
     read_expect(12'h004, 32'h1, OKAY);
     read_expect(12'h00C, 32'h3E, OKAY);
     read_expect(12'h010, 32'h123, OKAY);
@@ -573,6 +579,295 @@
     read_expect(12'h01C, 32'd1, OKAY);
   endtask
 
+  // Drop inputs held high for the given numbers of clk cycles
+  task automatic load_drops(input int symbol_cycles, input int estimate_cycles);
+    @(posedge clk);
+    fork
+      if (symbol_cycles > 0) begin
+        #(DRIVE);
+        symbol_drop_event = 1'b1;
+        repeat (symbol_cycles) @(posedge clk);
+        #(DRIVE);
+        symbol_drop_event = 1'b0;
+      end
+      if (estimate_cycles > 0) begin
+        #(DRIVE);
+        estimate_drop_event = 1'b1;
+        repeat (estimate_cycles) @(posedge clk);
+        #(DRIVE);
+        estimate_drop_event = 1'b0;
+      end
+    join
+  endtask
+
+  // A DROPS clear with the drop inputs set per clk cycle around it: bit 0 of a
+  // pattern drives the cycle before the clear's cycle, bit 1 the clear's cycle
+  // (the one that ends at the clk edge after the handshake) and bit 2 the cycle
+  // after. Inputs already high stay so until the first of these cycles.
+  task automatic clear_drops(input logic [2:0] symbol_pattern, input logic [2:0] estimate_pattern);
+    logic [1:0] response;
+    real        handshake_time;
+    fork
+      axi_write(DROPS, $urandom(), 4'hF, response);
+      begin
+        do begin
+          @(posedge clk);
+        end while (!(awready && awvalid && wvalid));
+        for (int cycle = 0; cycle < 3; cycle++) begin
+          #(DRIVE);
+          symbol_drop_event = symbol_pattern[cycle];
+          estimate_drop_event = estimate_pattern[cycle];
+          @(posedge clk);
+          if (cycle == 0) begin
+            handshake_time = $realtime;
+          end
+        end
+        #(DRIVE);
+        symbol_drop_event = 1'b0;
+        estimate_drop_event = 1'b0;
+      end
+    join
+    check(response === OKAY, $sformatf("DROPS clear answered %b", response));
+    check(write_accept_time == handshake_time, "bench: drop inputs not aligned with the clear");
+  endtask
+
+  function automatic logic [15:0] counted_after(input logic [2:0] pattern);
+    return 16'(pattern[1]) + 16'(pattern[2]);
+  endfunction
+
+  task automatic test_drops_clear();
+    logic [31:0] data;
+    logic [1:0]  response;
+    logic [15:0] symbol_expected;
+    logic [15:0] estimate_expected;
+    logic [2:0]  symbol_pattern;
+    logic [2:0]  estimate_pattern;
+    int          symbol_cycles;
+    int          estimate_cycles;
+    int          handshakes;
+    int          responses;
+    int          since;
+    int          edges;
+    real         handshake_time [2];
+    test_name = "drops refused";
+
+    // Partial strobes and unaligned addresses: SLVERR, both fields stay at 0xFFFF
+    read_expect(DROPS, 32'hFFFF_FFFF, OKAY);
+    for (int strobe = 0; strobe < 15; strobe++) begin
+      write_expect(DROPS, 32'h0, 4'(strobe), SLVERR);
+    end
+    write_expect(DROPS + 12'd1, 32'h0, 4'hF, SLVERR);
+    write_expect(DROPS + 12'd2, 32'h0, 4'hF, SLVERR);
+    write_expect(DROPS + 12'd3, 32'h0, 4'hF, SLVERR);
+    write_expect(DROPS + 12'd2, 32'h0, 4'hC, SLVERR);
+    read_expect(DROPS, 32'hFFFF_FFFF, OKAY);
+
+    // Clear at 0xFFFF; counting starts again from 0
+    test_name = "drops at 0xFFFF";
+    @(posedge clk);
+    #(DRIVE);
+    symbol_drop_event = 1'b1;
+    estimate_drop_event = 1'b1;
+    clear_drops(3'b111, 3'b001);
+    read_expect(DROPS, {16'd0, 16'd2}, OKAY);
+    pulse(estimate_drop_event);
+    read_expect(DROPS, {16'd1, 16'd2}, OKAY);
+    symbol_expected = 16'd2;
+    estimate_expected = 16'd1;
+
+    // Every pattern of drops around the clear's cycle, the two fields opposite
+    test_name = "drops clear cycle";
+    for (int pattern = 0; pattern < 8; pattern++) begin
+      symbol_pattern = 3'(pattern);
+      estimate_pattern = ~symbol_pattern;
+      symbol_cycles = $urandom_range(1, 9);
+      estimate_cycles = $urandom_range(1, 9);
+      load_drops(symbol_cycles, estimate_cycles);
+      symbol_expected = symbol_expected + 16'(symbol_cycles);
+      estimate_expected = estimate_expected + 16'(estimate_cycles);
+      write_expect(DROPS, 32'hFFFF_FFFF, 4'($urandom_range(0, 14)), SLVERR);
+      write_expect(12'h008, 32'h0, 4'hF, OKAY);
+      read_expect(DROPS, {estimate_expected, symbol_expected}, OKAY);
+      clear_drops(symbol_pattern, estimate_pattern);
+      symbol_expected = counted_after(symbol_pattern);
+      estimate_expected = counted_after(estimate_pattern);
+      read_expect(DROPS, {estimate_expected, symbol_expected}, OKAY);
+    end
+
+    // A read accepted with the clearing write returns the counts before it, and
+    // one accepted at the next lite edge those after it. No drop is sampled at
+    // either read's own edge, where zero-delay simulation sees the clk registers
+    // one clk cycle earlier than silicon does.
+    test_name = "drops read and clear";
+    for (int lag = 0; lag < 2; lag++) begin
+      load_drops(3 + lag, 5);
+      symbol_expected = symbol_expected + 16'(3 + lag);
+      estimate_expected = estimate_expected + 16'd5;
+      lite_edge();
+      fork
+        clear_drops(3'b010, 3'b000);
+        begin
+          if (lag == 1) begin
+            lite_edge();
+          end
+          axi_read(DROPS, data, response);
+        end
+      join
+      check(response === OKAY, "DROPS read beside a clear refused");
+      if (lag == 0) begin
+        check(read_accept_time == write_accept_time, "bench: read and clear not accepted together");
+        check_value(data, {estimate_expected, symbol_expected}, "DROPS read at the clear's edge");
+      end else begin
+        check(read_accept_time > write_accept_time && read_accept_time < write_accept_time + 6.0 * CLK_HALF,
+              "bench: read not accepted at the lite edge after the clear");
+        check_value(data, {16'd0, 16'd1}, "DROPS read at the lite edge after the clear");
+      end
+      symbol_expected = 16'd1;
+      estimate_expected = 16'd0;
+      read_expect(DROPS, {estimate_expected, symbol_expected}, OKAY);
+    end
+
+    // A read accepted before the clear keeps the earlier counts while it waits
+    test_name = "drops read in flight";
+    load_drops(2, 7);
+    symbol_expected = symbol_expected + 16'd2;
+    estimate_expected = estimate_expected + 16'd7;
+    lite_edge();
+    #(DRIVE);
+    araddr = DROPS;
+    arvalid = 1'b1;
+    do begin
+      lite_edge();
+    end while (!arready);
+    #(DRIVE);
+    arvalid = 1'b0;
+    clear_drops(3'b011, 3'b110);
+    lite_edges(2);
+    check(rvalid === 1'b1 && rresp === OKAY, "DROPS read response not waiting");
+    check_value(rdata, {estimate_expected, symbol_expected}, "DROPS read waiting through a clear");
+    #(DRIVE);
+    rready = 1'b1;
+    lite_edge();
+    #(DRIVE);
+    rready = 1'b0;
+    symbol_expected = 16'd1;
+    estimate_expected = 16'd2;
+    read_expect(DROPS, {estimate_expected, symbol_expected}, OKAY);
+
+    // Two clears back to back, each acting on its own. Symbol drops in the first
+    // clear's cycle and the next, an estimate drop between the clears and one in
+    // the second clear's cycle.
+    test_name = "drops clear twice";
+    load_drops(4, 4);
+    lite_edge();
+    #(DRIVE);
+    awaddr = DROPS;
+    wdata = $urandom();
+    wstrb = 4'hF;
+    awvalid = 1'b1;
+    wvalid = 1'b1;
+    bready = 1'b1;
+    handshakes = 0;
+    responses = 0;
+    since = 0;
+    edges = 0;
+    while ((handshakes < 2 || responses < 2) && edges < 200) begin
+      @(posedge clk);
+      edges = edges + 1;
+      since = since + 1;
+      if (lite_phase === 1'b1) begin
+        if (bvalid && bready) begin
+          responses = responses + 1;
+          check(bresp === OKAY, "back-to-back DROPS clear refused");
+        end
+        if (awready && awvalid && wvalid) begin
+          handshake_time[handshakes] = $realtime;
+          handshakes = handshakes + 1;
+          since = 0;
+        end
+      end
+      #(DRIVE);
+      if (handshakes == 2) begin
+        awvalid = 1'b0;
+        wvalid = 1'b0;
+      end
+      symbol_drop_event = handshakes == 1 && since < 2;
+      estimate_drop_event = (handshakes == 1 && since == 2) || (handshakes == 2 && since == 0);
+    end
+    #(DRIVE);
+    bready = 1'b0;
+    symbol_drop_event = 1'b0;
+    estimate_drop_event = 1'b0;
+    check(handshakes == 2 && responses == 2, "back-to-back DROPS clears not completed");
+    check(handshake_time[1] - handshake_time[0] > 7.0 * CLK_HALF, "DROPS clears less than two lite cycles apart");
+    read_expect(DROPS, {16'd1, 16'd0}, OKAY);
+  endtask
+
+  // A DROPS clear offered during rst_n waits, is accepted in the first cycle that
+  // the readies allow and clears the counts made since the release. The drop
+  // inputs are high through the reset, and the fields then count the clear's
+  // cycle and the one after as the patterns say. In the first round a read
+  // offered with the clear returns the counts made since the release; the drop
+  // inputs are low in the cycle that ends at its edge.
+  task automatic test_drops_reset();
+    logic [31:0] data;
+    logic [1:0]  response;
+    logic [2:0]  symbol_pattern;
+    logic [2:0]  estimate_pattern;
+    real         rise_time;
+    test_name = "drops clear in reset";
+    load_drops(3, 4);
+    read_expect(DROPS, {16'd4, 16'd3}, OKAY);
+    for (int round = 0; round < 2; round++) begin
+      if (round == 0) begin
+        symbol_pattern = $urandom_range(0, 1) ? 3'b110 : 3'b010;
+        estimate_pattern = 3'b000;
+      end else begin
+        symbol_pattern = $urandom_range(0, 1) ? 3'b111 : 3'b011;
+        estimate_pattern = 3'b001;
+      end
+      fork
+        apply_reset(16);
+        begin
+          wait (rst_n === 1'b0);
+          #(DRIVE);
+          symbol_drop_event = 1'b1;
+          estimate_drop_event = 1'b1;
+          if (round == 1) begin
+            wait (rst_n === 1'b1);
+          end
+          clear_drops(symbol_pattern, estimate_pattern);
+        end
+        if (round == 0) begin
+          wait (rst_n === 1'b0);
+          axi_read(DROPS, data, response);
+        end
+        begin
+          wait (rst_n === 1'b0);
+          wait (rst_n === 1'b1);
+          rise_time = $realtime;
+        end
+      join
+      check(write_accept_time > rise_time, "DROPS clear accepted during rst_n");
+      check(write_accept_time - rise_time < 33.0 * CLK_HALF,
+            $sformatf("DROPS clear accepted %0.3f ns after rst_n rose", write_accept_time - rise_time));
+      if (round == 0) begin
+        check(read_accept_time == write_accept_time, "bench: read and clear not accepted together after rst_n");
+        check(response === OKAY && data[15:0] == data[31:16] && data[15:0] > 0 && data[15:0] < 16,
+              $sformatf("DROPS read 0x%08x with a clear after rst_n, expected two equal counts since the release", data));
+      end
+      read_expect(DROPS, {counted_after(estimate_pattern), counted_after(symbol_pattern)}, OKAY);
+    end
+
+    // fe_rst_n leaves the counters and the clear alone
+    load_drops(2, 5);
+    fe_rst_n = 1'b0;
+    read_expect(DROPS, {16'd5, 16'd2 + counted_after(symbol_pattern)}, OKAY);
+    clear_drops(3'b010, 3'b110);
+    read_expect(DROPS, {16'd2, 16'd1}, OKAY);
+    fe_rst_n = 1'b1;
+  endtask
+
   task automatic test_irq();
     test_name = "irq";
     write_expect(12'h00C, 32'h0, 4'hF, OKAY);
@@ -848,9 +1143,11 @@
       test_irq();
       test_twiddle();
       test_counters();
+      test_drops_clear();
       test_reset_release(16);
       check_reset_values();
       test_reset_release(40);
+      test_drops_reset();
       test_fe_reset();
       test_stopped_clock_reset();
       check_reset_values();
--- a/tests/unit/control/pnc_top_smoke_tb.sv
+++ b/tests/unit/control/pnc_top_smoke_tb.sv
@@ -197,7 +197,7 @@
     do begin
       lite_edge();
     end while (!rvalid);
-    check(rdata === 32'h504E4301 && rresp === 2'b00, "ID");
+    check(rdata === 32'h504E4302 && rresp === 2'b00, "ID");
     #(DRIVE);
     rready = 1'b0;
 
