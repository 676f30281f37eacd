--- a/rtl/pnc_axil_regs.sv
+++ b/rtl/pnc_axil_regs.sv
@@ -52,7 +52,7 @@
   input  logic [63:0] tw_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h504E_4302;
+  localparam logic [31:0] ID_VALUE = 32'h504E_4303;
   localparam logic [11:0] SCALE_RESET = 12'h6AA;
   localparam logic [8:0]  N_CP_RESET = 9'd144;
   localparam logic [8:0]  N_CP_LONG_RESET = 9'd272;
@@ -75,6 +75,7 @@
   logic        core_up;
   logic        ctrl_enable;
   logic [5:1]  irq_enable;
+  logic        idle_enable;
   logic [11:0] scale_register;
   logic [8:0]  n_cp_register;
   logic [8:0]  n_cp_long_register;
@@ -165,6 +166,7 @@
     if (lite_reset) begin
       ctrl_enable <= 1'b0;
       irq_enable <= '0;
+      idle_enable <= 1'b0;
       scale_register <= SCALE_RESET;
       n_cp_register <= N_CP_RESET;
       n_cp_long_register <= N_CP_LONG_RESET;
@@ -174,7 +176,10 @@
     end else if (write_handshake && write_allowed) begin
       case (write_word_address)
         ADDRESS_CTRL: ctrl_enable <= s_axil_wdata[0];
-        ADDRESS_IRQ_EN: irq_enable <= s_axil_wdata[5:1];
+        ADDRESS_IRQ_EN: begin
+          irq_enable <= s_axil_wdata[5:1];
+          idle_enable <= s_axil_wdata[0];
+        end
         ADDRESS_SCALE: scale_register <= s_axil_wdata[11:0];
         ADDRESS_N_CP: n_cp_register <= s_axil_wdata[8:0];
         ADDRESS_N_CP_LONG: n_cp_long_register <= s_axil_wdata[8:0];
@@ -265,7 +270,7 @@
       ADDRESS_ID: register_value = ID_VALUE;
       ADDRESS_CTRL: register_value[0] = ctrl_enable;
       ADDRESS_STATUS: register_value[5:0] = status_value;
-      ADDRESS_IRQ_EN: register_value[5:1] = irq_enable;
+      ADDRESS_IRQ_EN: register_value[5:0] = {irq_enable, idle_enable};
       ADDRESS_SCALE: register_value[11:0] = scale_register;
       ADDRESS_N_CP: register_value[8:0] = n_cp_register;
       ADDRESS_N_CP_LONG: register_value[8:0] = n_cp_long_register;
@@ -348,12 +353,13 @@
 
   assign tw_req = store_request;
 
-  // Interrupt
+  // Interrupt. The idle term waits for ENABLE low as well as BUSY low,
+  // because BUSY drops for one clk cycle between two transforms.
   always_ff @(posedge lite_clk) begin
     if (lite_reset) begin
       irq_register <= 1'b0;
     end else begin
-      irq_register <= |(status_flags & irq_enable);
+      irq_register <= |(status_flags & irq_enable) | (idle_enable & ~ctrl_enable & ~engine_busy);
     end
   end
 
