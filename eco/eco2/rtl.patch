--- a/rtl/rmc_cfg_regs.sv
+++ b/rtl/rmc_cfg_regs.sv
@@ -112,9 +112,9 @@
   logic       write_irq_enable;
   logic       write_count_clear;
   logic       write_inject;
-  logic [1:0] irq_status;
-  logic [1:0] irq_enable;
-  logic [1:0] irq_event;
+  logic [2:0] irq_status;
+  logic [2:0] irq_enable;
+  logic [2:0] irq_event;
   logic [1:0] clear_q;
   logic [6:0] mask_q;
   logic       armed_q;
@@ -127,13 +127,14 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      irq_status <= 2'b00;
-      irq_enable <= 2'b01;
+      irq_status <= 3'b000;
+      irq_enable <= 3'b001;
       clear_q    <= 2'b00;
       mask_q     <= 7'b0;
     end else begin
-      irq_status <= irq_event | (irq_status & ~(write_irq_status ? write_low[1:0] : 2'b00));
-      if (write_irq_enable) irq_enable <= write_low[1:0];
+      // an event in the same cycle as a write of 1 wins
+      irq_status <= irq_event | (irq_status & ~(write_irq_status ? write_low[2:0] : 3'b000));
+      if (write_irq_enable) irq_enable <= write_low[2:0];
       clear_q <= write_count_clear ? write_low[1:0] : 2'b00;
       if (write_inject && strobe_low) mask_q <= write_low;
     end
@@ -175,6 +176,10 @@
   assign irq_event[0] = seen_valid && uncorrected_count != uncorrected_seen && uncorrected_count != 16'd0;
   assign irq_event[1] = seen_valid && corrected_count != corrected_seen && corrected_count != 16'd0;
 
+  // Link down seen (release 1.4): set at every clk_cfg edge at which the host
+  // link is down, so a write of 1 clears it only once the link is up again.
+  assign irq_event[2] = host_down;
+
   // ---------------------------------------------------------------------------
   // Read channel
   // ---------------------------------------------------------------------------
@@ -190,8 +195,8 @@
     case (cfg_araddr[11:2])
       WORD_ID:          read_value = ID_VALUE;
       WORD_CONFIG:      read_value = CONFIG_VALUE;
-      WORD_IRQ_STATUS:  read_value = {30'b0, irq_status};
-      WORD_IRQ_ENABLE:  read_value = {30'b0, irq_enable};
+      WORD_IRQ_STATUS:  read_value = {29'b0, irq_status};
+      WORD_IRQ_ENABLE:  read_value = {29'b0, irq_enable};
       WORD_CORRECTED:   read_value = {16'b0, corrected_count};
       WORD_UNCORRECTED: read_value = {16'b0, uncorrected_count};
       WORD_COUNT_CLEAR: read_value = 32'b0;
