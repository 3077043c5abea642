--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -473,7 +473,9 @@
   // Interrupt
   // ==========================================================================
 
-  // a cause raised in the cycle of its clearing write stays set
+  // A cause raised in the cycle of its clearing write stays set. A step
+  // whose end result meets the first cycle of a core reset is aborted by the
+  // step state above, so its end sets neither DONE nor ITER_CAP here.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       irq_status <= 3'b000;
@@ -483,7 +485,7 @@
       if (write_complete && is_irq_status) begin
         irq_status <= irq_status & ~hwdata[2:0];
       end
-      if (end_load) begin
+      if (end_load && !core_down) begin
         irq_status[IRQ_DONE] <= 1'b1;
       end
       if (end_load && !core_down && result.data[END_ITER_CAP]) begin
