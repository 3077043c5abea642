--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -396,8 +396,11 @@
   assign result       = result_t'(result_word);
   assign result_taken = result_valid;
 
+  // A step whose end result meets the first cycle of a core reset is aborted
+  // by the step state below, so its result is not loaded: it sets neither
+  // DONE nor ITER_CAP and leaves the result registers as they are.
   assign state_load  = result_valid && result.kind == RESULT_STATE && syncing && !state_seen;
-  assign end_load    = result_valid && result.kind == RESULT_STEP_END && step_busy;
+  assign end_load    = result_valid && result.kind == RESULT_STEP_END && step_busy && !core_down;
   assign window_load = result_valid && result.kind == RESULT_WINDOW && window_busy && window_read;
   assign chain_load  = result_valid && result.kind == RESULT_CHAIN;
 
@@ -473,9 +476,7 @@
   // Interrupt
   // ==========================================================================
 
-  // A cause raised in the cycle of its clearing write stays set. A step
-  // whose end result meets the first cycle of a core reset is aborted by the
-  // step state above, so its end sets neither DONE nor ITER_CAP here.
+  // a cause raised in the cycle of its clearing write stays set
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       irq_status <= 3'b000;
@@ -485,10 +486,10 @@
       if (write_complete && is_irq_status) begin
         irq_status <= irq_status & ~hwdata[2:0];
       end
-      if (end_load && !core_down) begin
+      if (end_load) begin
         irq_status[IRQ_DONE] <= 1'b1;
       end
-      if (end_load && !core_down && result.data[END_ITER_CAP]) begin
+      if (end_load && result.data[END_ITER_CAP]) begin
         irq_status[IRQ_ITER_CAP] <= 1'b1;
       end
       if (abort) begin
