diff --git a/rtl/pnc_axil_regs.sv b/rtl/pnc_axil_regs.sv
--- a/rtl/pnc_axil_regs.sv
+++ b/rtl/pnc_axil_regs.sv
@@ -52,7 +52,7 @@
   input  logic [63:0] tw_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h504E_4301;
+  localparam logic [31:0] ID_VALUE = 32'h504E_4302;
   localparam logic [11:0] SCALE_RESET = 12'h6AA;
   localparam logic [8:0]  N_CP_RESET = 9'd144;
   localparam logic [8:0]  N_CP_LONG_RESET = 9'd272;
@@ -81,6 +81,7 @@
   logic [31:0] holding;
   logic [5:1]  clear_mask;
   logic        clear_toggle;
+  logic        drops_clear_toggle;
 
   // Clk registers
   logic        enable_copy;
@@ -89,6 +90,8 @@
   logic [8:0]  n_cp_long_copy;
   logic [5:1]  status_flags;
   logic        clear_seen;
+  logic        drops_clear_seen;
+  logic        drops_clear;
   logic [31:0] symbol_count;
   logic [15:0] symbol_drop_count;
   logic [15:0] estimate_drop_count;
@@ -167,6 +170,7 @@
       n_cp_long_register <= N_CP_LONG_RESET;
       clear_mask <= '0;
       clear_toggle <= 1'b0;
+      drops_clear_toggle <= 1'b0;
     end else if (write_handshake && write_allowed) begin
       case (write_word_address)
         ADDRESS_CTRL: ctrl_enable <= s_axil_wdata[0];
@@ -178,6 +182,7 @@
           clear_mask <= s_axil_wdata[5:1];
           clear_toggle <= ~clear_toggle;
         end
+        ADDRESS_DROPS: drops_clear_toggle <= ~drops_clear_toggle;
         default: ;
       endcase
     end
@@ -213,7 +218,8 @@
           ADDRESS_IRQ_EN,
           ADDRESS_SCALE,
           ADDRESS_N_CP,
-          ADDRESS_N_CP_LONG: bresp <= RESP_OKAY;
+          ADDRESS_N_CP_LONG,
+          ADDRESS_DROPS: bresp <= RESP_OKAY;
           default: bresp <= RESP_SLVERR;
         endcase
       end
@@ -381,7 +387,18 @@
     end
   end
 
-  // Event counters
+  // DROPS clear, passed to clk as the STATUS clear is
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      drops_clear_seen <= 1'b0;
+    end else begin
+      drops_clear_seen <= drops_clear_toggle;
+    end
+  end
+
+  assign drops_clear = (drops_clear_seen != drops_clear_toggle);
+
+  // Event counters; a drop in the clear cycle counts after the clear
   always_ff @(posedge clk) begin
     if (reset) begin
       symbol_count <= '0;
@@ -391,10 +408,14 @@
       if (symbol_done_event) begin
         symbol_count <= symbol_count + 32'd1;
       end
-      if (symbol_drop_event && symbol_drop_count != 16'hFFFF) begin
+      if (drops_clear) begin
+        symbol_drop_count <= {15'd0, symbol_drop_event};
+      end else if (symbol_drop_event && symbol_drop_count != 16'hFFFF) begin
         symbol_drop_count <= symbol_drop_count + 16'd1;
       end
-      if (estimate_drop_event && estimate_drop_count != 16'hFFFF) begin
+      if (drops_clear) begin
+        estimate_drop_count <= {15'd0, estimate_drop_event};
+      end else if (estimate_drop_event && estimate_drop_count != 16'hFFFF) begin
         estimate_drop_count <= estimate_drop_count + 16'd1;
       end
     end
