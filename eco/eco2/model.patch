--- a/model/rmc_ref_pkg.sv
+++ b/model/rmc_ref_pkg.sv
@@ -691,23 +691,45 @@
   localparam logic [1:0]  RESP_SLVERR  = 2'b10;
 
   class rmc_reg_model;
-    logic [1:0]  irq_status;
-    logic [1:0]  irq_enable;
+    logic [2:0]  irq_status;
+    logic [2:0]  irq_enable;
     logic [15:0] corrected;
     logic [15:0] uncorrected;
     logic [31:0] inject;
+    bit          link_down;
+    bit          cfg_held;
 
+    // power-up: every reset pin asserted
     function new();
+      link_down = 1;
+      cfg_held  = 1;
       reset_cfg();
       reset_core();
     endfunction
 
     function void reset_cfg();
       irq_status = '0;
-      irq_enable = 2'b01;
+      irq_enable = 3'b001;
       inject     = '0;
     endfunction
 
+    // host_down as the caller knows it. Bit 2 is set at every clk_cfg edge of
+    // an outage while the cfg domain is out of reset.
+    function void host_link(bit down);
+      link_down = down;
+      if (down && !cfg_held) irq_status[2] = 1'b1;
+    endfunction
+
+    // rst_cfg_n asserted or released
+    function void cfg_reset(bit asserted);
+      cfg_held = asserted;
+      if (asserted) begin
+        reset_cfg();
+      end else if (link_down) begin
+        irq_status[2] = 1'b1;
+      end
+    endfunction
+
     function void reset_core();
       corrected   = '0;
       uncorrected = '0;
@@ -754,11 +776,12 @@
       case (offset)
         REG_IRQ_STATUS: begin
           value      = strobe(32'h0, data, strb);
-          irq_status = irq_status & ~value[1:0];
+          irq_status = irq_status & ~value[2:0];
+          if (link_down) irq_status[2] = 1'b1;
         end
         REG_IRQ_ENABLE: begin
-          value      = strobe({30'b0, irq_enable}, data, strb);
-          irq_enable = value[1:0];
+          value      = strobe({29'b0, irq_enable}, data, strb);
+          irq_enable = value[2:0];
         end
         REG_COUNT_CLEAR: begin
           value = strobe(32'h0, data, strb);
@@ -779,8 +802,8 @@
       case (offset)
         REG_ID:                return ID_VALUE;
         REG_CONFIG:            return config_value();
-        REG_IRQ_STATUS:        return {30'b0, irq_status};
-        REG_IRQ_ENABLE:        return {30'b0, irq_enable};
+        REG_IRQ_STATUS:        return {29'b0, irq_status};
+        REG_IRQ_ENABLE:        return {29'b0, irq_enable};
         REG_CORRECTED_COUNT:   return {16'b0, corrected};
         REG_UNCORRECTED_COUNT: return {16'b0, uncorrected};
         REG_INJECT:            return inject;
