--- a/rtl/pnc_fft.sv
+++ b/rtl/pnc_fft.sv
@@ -77,6 +77,8 @@
   // Banks, sets A and B
   pnc_sram_256x64 u_bank_a0 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (bank_enable[0]),
     .write      (bank_write[0]),
     .address    (bank_address[7:0]),
@@ -86,6 +88,8 @@
 
   pnc_sram_256x64 u_bank_a1 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (bank_enable[1]),
     .write      (bank_write[1]),
     .address    (bank_address[15:8]),
@@ -95,6 +99,8 @@
 
   pnc_sram_256x64 u_bank_a2 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (bank_enable[2]),
     .write      (bank_write[2]),
     .address    (bank_address[23:16]),
@@ -104,6 +110,8 @@
 
   pnc_sram_256x64 u_bank_a3 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (bank_enable[3]),
     .write      (bank_write[3]),
     .address    (bank_address[31:24]),
@@ -113,6 +121,8 @@
 
   pnc_sram_256x64 u_bank_b0 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (bank_enable[4]),
     .write      (bank_write[4]),
     .address    (bank_address[39:32]),
@@ -122,6 +132,8 @@
 
   pnc_sram_256x64 u_bank_b1 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (bank_enable[5]),
     .write      (bank_write[5]),
     .address    (bank_address[47:40]),
@@ -131,6 +143,8 @@
 
   pnc_sram_256x64 u_bank_b2 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (bank_enable[6]),
     .write      (bank_write[6]),
     .address    (bank_address[55:48]),
@@ -140,6 +154,8 @@
 
   pnc_sram_256x64 u_bank_b3 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (bank_enable[7]),
     .write      (bank_write[7]),
     .address    (bank_address[63:56]),
--- a/rtl/pnc_front.sv
+++ b/rtl/pnc_front.sv
@@ -112,6 +112,7 @@
   pnc_sample_store #(.FFT_PAR(FFT_PAR)) u_store (
     .clk                  (clk),
     .reset                (reset),
+    .scan_en              (scan_en),
     .fe_reset_core        (fe_reset_core),
     .smp_valid            (smp_valid),
     .smp_data             (smp_data),
--- a/rtl/pnc_sample_store.sv
+++ b/rtl/pnc_sample_store.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic                  clk,
   input  logic                  reset,
+  input  logic                  scan_en,
   input  logic                  fe_reset_core,
   input  logic                  smp_valid,
   input  logic [31:0]           smp_data,
@@ -391,6 +392,8 @@
 
   pnc_sram_256x256 u_ram_0 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (ram_enable[0]),
     .write      (ram_write[0]),
     .address    (ram_address[0]),
@@ -400,6 +403,8 @@
 
   pnc_sram_256x256 u_ram_1 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (ram_enable[1]),
     .write      (ram_write[1]),
     .address    (ram_address[1]),
@@ -409,6 +414,8 @@
 
   pnc_sram_256x256 u_ram_2 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (ram_enable[2]),
     .write      (ram_write[2]),
     .address    (ram_address[2]),
--- a/rtl/pnc_sram_256x256.sv
+++ b/rtl/pnc_sram_256x256.sv
@@ -1,5 +1,7 @@
 module pnc_sram_256x256 (
   input  logic         clk,
+  input  logic         reset,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -7,8 +9,19 @@
   output logic [255:0] read_data
 );
 
+  logic clk_macro;
+
+  // The macro is clocked only on the cycles that access it. Reset and scan
+  // shift open the gate, as they do the other clock gates.
+  pnc_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable | reset),
+    .test_enable (scan_en),
+    .clk_gated   (clk_macro)
+  );
+
   fakeram7_256x256 u_macro (
-    .clk     (clk),
+    .clk     (clk_macro),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/pnc_sram_256x64.sv
+++ b/rtl/pnc_sram_256x64.sv
@@ -1,5 +1,7 @@
 module pnc_sram_256x64 (
   input  logic        clk,
+  input  logic        reset,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -7,8 +9,19 @@
   output logic [63:0] read_data
 );
 
+  logic clk_macro;
+
+  // The macro is clocked only on the cycles that access it. Reset and scan
+  // shift open the gate, as they do the other clock gates.
+  pnc_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable | reset),
+    .test_enable (scan_en),
+    .clk_gated   (clk_macro)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (clk_macro),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/pnc_twiddle.sv
+++ b/rtl/pnc_twiddle.sv
@@ -80,6 +80,8 @@
 
   pnc_sram_256x64 u_leg_1 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (leg_enable),
     .write      (leg_write),
     .address    (address_1),
@@ -89,6 +91,8 @@
 
   pnc_sram_256x64 u_leg_2 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (leg_enable),
     .write      (leg_write),
     .address    (address_2),
@@ -98,6 +102,8 @@
 
   pnc_sram_256x64 u_leg_3 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (leg_enable),
     .write      (leg_write),
     .address    (address_3),
