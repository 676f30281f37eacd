--- a/rtl/labasa_pnc.sv
+++ b/rtl/labasa_pnc.sv
@@ -65,6 +65,9 @@
   logic reset_async;
   logic fe_reset;
   logic fe_reset_async;
+  logic fifo_write_reset;
+  logic fifo_write_reset_async;
+  logic fifo_read_reset;
 
   // Control copies
   logic        enable;
@@ -115,8 +118,11 @@
     .lite_reset_async (lite_reset_async),
     .reset            (reset),
     .reset_async      (reset_async),
-    .fe_reset         (fe_reset),
-    .fe_reset_async   (fe_reset_async)
+    .fe_reset               (fe_reset),
+    .fe_reset_async         (fe_reset_async),
+    .fifo_write_reset       (fifo_write_reset),
+    .fifo_write_reset_async (fifo_write_reset_async),
+    .fifo_read_reset        (fifo_read_reset)
   );
 
   pnc_axil_regs u_regs (
@@ -168,10 +174,12 @@
     .clk                  (clk),
     .reset                (reset),
     .reset_async          (reset_async),
-    .rst_n                (rst_n),
-    .fe_clk               (fe_clk_muxed),
-    .fe_reset             (fe_reset),
-    .fe_reset_async       (fe_reset_async),
+    .fe_clk                 (fe_clk_muxed),
+    .fe_reset               (fe_reset),
+    .fe_reset_async         (fe_reset_async),
+    .fifo_write_reset       (fifo_write_reset),
+    .fifo_write_reset_async (fifo_write_reset_async),
+    .fifo_read_reset        (fifo_read_reset),
     .scan_en              (scan_en),
     .s_axis_tdata         (s_axis_tdata),
     .s_axis_tuser         (s_axis_tuser),
--- a/rtl/pnc_clock_reset.sv
+++ b/rtl/pnc_clock_reset.sv
@@ -1,10 +1,12 @@
 // Clocks and reset synchronizers. rst_n releases an early clk reset, which
 // aligns the divider to lite_phase, then the lite reset two lite_clk edges
 // later and the core reset two clk edges after that, so no clk register
-// samples an unreset lite register. The pin also holds the later
-// synchronizers directly, so every reset and its handshake gating assert at
-// once from the pin. Test mode puts the lite and fe registers on clk and
-// every reset on its pin.
+// samples an unreset lite register. The sample FIFO's write side follows two
+// fe_clk edges after the core reset and its read side two clk edges after
+// that. The pin also holds the later synchronizers directly, so every reset
+// and its handshake gating assert at once from the pin, whether fe_clk runs
+// or not. Test mode puts the lite and fe registers on clk and every reset on
+// its pin.
 module pnc_clock_reset (
   input  logic clk,
   input  logic fe_clk,
@@ -19,7 +21,10 @@
   output logic reset,
   output logic reset_async,
   output logic fe_reset,
-  output logic fe_reset_async
+  output logic fe_reset_async,
+  output logic fifo_write_reset,
+  output logic fifo_write_reset_async,
+  output logic fifo_read_reset
 );
 
   logic early_reset;
@@ -77,6 +82,27 @@
     .reset       (reset)
   );
 
+  // Sample FIFO. The write side leaves rst_n's reset only on fe_clk edges,
+  // and the read side only once it has seen the write side do so, so the two
+  // pointers start from zero together even when fe_clk stops in the pulse.
+  pnc_reset_sync u_reset_fifo_write (
+    .clk         (fe_clk_muxed),
+    .reset_n     (rst_n),
+    .hold        (reset),
+    .test_mode   (test_mode),
+    .reset_async (fifo_write_reset_async),
+    .reset       (fifo_write_reset)
+  );
+
+  pnc_reset_sync u_reset_fifo_read (
+    .clk         (clk),
+    .reset_n     (rst_n),
+    .hold        (fifo_write_reset),
+    .test_mode   (test_mode),
+    .reset_async (),
+    .reset       (fifo_read_reset)
+  );
+
   // Front-end reset
   pnc_reset_sync u_reset_fe (
     .clk         (fe_clk_muxed),
--- a/rtl/pnc_front.sv
+++ b/rtl/pnc_front.sv
@@ -7,10 +7,12 @@
   input  logic                  clk,
   input  logic                  reset,
   input  logic                  reset_async,
-  input  logic                  rst_n,
   input  logic                  fe_clk,
   input  logic                  fe_reset,
   input  logic                  fe_reset_async,
+  input  logic                  fifo_write_reset,
+  input  logic                  fifo_write_reset_async,
+  input  logic                  fifo_read_reset,
   input  logic                  scan_en,
   input  logic [31:0]           s_axis_tdata,
   input  logic [7:0]            s_axis_tuser,
@@ -70,22 +72,23 @@
   logic                  derotator_sat_event;
 
   pnc_sample_fifo u_fifo (
-    .fe_clk         (fe_clk),
-    .fe_reset       (fe_reset),
-    .fe_reset_async (fe_reset_async),
-    .clk            (clk),
-    .reset          (reset),
-    .rst_n          (rst_n),
-    .s_axis_tdata   (s_axis_tdata),
-    .s_axis_tuser   (s_axis_tuser),
-    .s_axis_tlast   (s_axis_tlast),
-    .s_axis_tvalid  (s_axis_tvalid),
-    .s_axis_tready  (s_axis_tready),
-    .fe_reset_core  (fe_reset_core),
-    .smp_valid      (smp_valid),
-    .smp_data       (smp_data),
-    .smp_user       (smp_user),
-    .smp_last       (smp_last)
+    .fe_clk                 (fe_clk),
+    .fe_reset               (fe_reset),
+    .fe_reset_async         (fe_reset_async),
+    .write_reset_core       (fifo_write_reset),
+    .write_reset_core_async (fifo_write_reset_async),
+    .clk                    (clk),
+    .read_reset_core        (fifo_read_reset),
+    .s_axis_tdata           (s_axis_tdata),
+    .s_axis_tuser           (s_axis_tuser),
+    .s_axis_tlast           (s_axis_tlast),
+    .s_axis_tvalid          (s_axis_tvalid),
+    .s_axis_tready          (s_axis_tready),
+    .fe_reset_core          (fe_reset_core),
+    .smp_valid              (smp_valid),
+    .smp_data               (smp_data),
+    .smp_user               (smp_user),
+    .smp_last               (smp_last)
   );
 
   pnc_est_queue u_est_queue (
--- a/rtl/pnc_sample_fifo.sv
+++ b/rtl/pnc_sample_fifo.sv
@@ -1,14 +1,16 @@
 // Sample input: the AXI4-Stream slave on fe_clk and a 16-entry asynchronous FIFO into clk.
-// Both pointers cross in Gray code through two-stage synchronizers. Each domain's reset is
-// synchronized into the other domain here, and either one clears both pointers, so the two
-// sides never disagree about the fill level. The clk side pops every cycle an entry is present.
+// Both pointers cross in Gray code through two-stage synchronizers. Either reset clears both
+// pointers, and a pointer jumps to zero only while the other side is held in reset, so the
+// two sides never disagree about the fill level. The clk side pops every cycle an entry is
+// present.
 module pnc_sample_fifo (
   input  logic        fe_clk,
   input  logic        fe_reset,
   input  logic        fe_reset_async,
+  input  logic        write_reset_core,
+  input  logic        write_reset_core_async,
   input  logic        clk,
-  input  logic        reset,
-  input  logic        rst_n,
+  input  logic        read_reset_core,
   input  logic [31:0] s_axis_tdata,
   input  logic [7:0]  s_axis_tuser,
   input  logic        s_axis_tlast,
@@ -21,7 +23,6 @@
   output logic        smp_last
 );
 
-  logic        core_reset_fe;
   logic [1:0]  fe_reset_delayed;
   logic        write_reset;
   logic        write_ready;
@@ -40,13 +41,7 @@
   logic [4:0]  read_gray;
   logic [4:0]  read_gray_fe;
 
-  // Resets across
-  pnc_sync #(.WIDTH(1)) u_core_reset_sync (
-    .clk (fe_clk),
-    .d   (reset),
-    .q   (core_reset_fe)
-  );
-
+  // fe reset across. The core reset comes in already synchronized to each side.
   pnc_sync #(.WIDTH(1)) u_fe_reset_sync (
     .clk (clk),
     .d   (fe_reset),
@@ -72,8 +67,10 @@
     fe_reset_delayed <= {fe_reset_delayed[0], fe_reset};
   end
 
-  assign write_reset = fe_reset_delayed[1] | core_reset_fe;
-  assign write = s_axis_tvalid & write_ready & ~fe_reset;
+  assign write_reset = fe_reset_delayed[1] | write_reset_core;
+  // Write with the terms of s_axis_tready taken after the synchronizers, whose flops the pins set at once, so
+  // that the reset pins reach no fe_clk data register
+  assign write = s_axis_tvalid & write_ready & ~fe_reset & ~write_reset_core;
   assign write_pointer_next = write_pointer + {4'd0, write};
   assign write_gray_next = write_pointer_next ^ {1'b0, write_pointer_next[4:1]};
   assign full_next = write_gray_next == {~read_gray_fe[4:3], read_gray_fe[2:0]};
@@ -104,10 +101,10 @@
 
   // Either reset pin drops tready at once, before the synchronized resets reach the register.
   // The rise still comes from the register, so it stays on an fe_clk edge.
-  assign s_axis_tready = write_ready & ~fe_reset_async & rst_n;
+  assign s_axis_tready = write_ready & ~fe_reset_async & ~write_reset_core_async;
 
   // Read side
-  assign read_reset = reset | fe_reset_core;
+  assign read_reset = read_reset_core | fe_reset_core;
   assign empty = read_gray == write_gray_core;
   assign read_pointer_next = read_pointer + {4'd0, ~empty};
 
