--- a/rtl/icu_regs_pkg.sv
+++ b/rtl/icu_regs_pkg.sv
@@ -90,8 +90,9 @@
   localparam int STATUS_SYNC       = 6;
   localparam int STATUS_STALE      = 7;
 
-  localparam int IRQ_DONE    = 0;
-  localparam int IRQ_ABORTED = 1;
+  localparam int IRQ_DONE     = 0;
+  localparam int IRQ_ABORTED  = 1;
+  localparam int IRQ_ITER_CAP = 2;
 
   // ==========================================================================
   // Window
--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -73,8 +73,8 @@
   logic         replay_done;
   logic         replay_load;
   logic         replay_step;
-  logic [1:0]   irq_status;
-  logic [1:0]   irq_enable;
+  logic [2:0]   irq_status;
+  logic [2:0]   irq_enable;
 
   logic [8:0]   window_index;
   logic [1:0]   window_memory;
@@ -318,8 +318,8 @@
     end else begin
       case (address)
         ADDR_STATUS:       read_value = {24'h0, status_word};
-        ADDR_IRQ_STATUS:   read_value = {30'h0, irq_status};
-        ADDR_IRQ_ENABLE:   read_value = {30'h0, irq_enable};
+        ADDR_IRQ_STATUS:   read_value = {29'h0, irq_status};
+        ADDR_IRQ_ENABLE:   read_value = {29'h0, irq_enable};
         ADDR_KE_SUM:       read_value = ke_sum;
         ADDR_RES_MAX:      read_value = {8'h0, residual_max};
         ADDR_STEP_CYCLES:  read_value = step_cycles;
@@ -476,21 +476,24 @@
   // a cause raised in the cycle of its clearing write stays set
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      irq_status <= 2'b00;
-      irq_enable <= 2'b00;
+      irq_status <= 3'b000;
+      irq_enable <= 3'b000;
       irq        <= 1'b0;
     end else begin
       if (write_complete && is_irq_status) begin
-        irq_status <= irq_status & ~hwdata[1:0];
+        irq_status <= irq_status & ~hwdata[2:0];
       end
       if (end_load) begin
         irq_status[IRQ_DONE] <= 1'b1;
       end
+      if (end_load && !core_down && result.data[END_ITER_CAP]) begin
+        irq_status[IRQ_ITER_CAP] <= 1'b1;
+      end
       if (abort) begin
         irq_status[IRQ_ABORTED] <= 1'b1;
       end
       if (write_complete && is_irq_enable) begin
-        irq_enable <= hwdata[1:0];
+        irq_enable <= hwdata[2:0];
       end
       irq <= |(irq_status & irq_enable);
     end
