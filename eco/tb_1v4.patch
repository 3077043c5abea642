--- a/tb/icu_tb.sv
+++ b/tb/icu_tb.sv
@@ -2270,6 +2270,23 @@
     step_window = 1'b0;
   endtask
 
+  // time of the last rise of irq
+  realtime irq_rise_time;
+
+  initial begin
+    irq_rise_time = 0;
+  end
+
+  always @(posedge irq) begin
+    irq_rise_time = $realtime;
+  end
+
+  // KE_SUM, RES_MAX, STEP_CYCLES and STEP_COUNTS
+  function automatic string results_text(input logic [3:0][31:0] values);
+    return $sformatf("KE_SUM %08h RES_MAX %08h STEP_CYCLES %08h STEP_COUNTS %08h",
+                     values[0], values[1], values[2], values[3]);
+  endfunction
+
   // Waits for a fab_clk edge with the given core_clk phase, or takes the
   // phase of the next edge if none is given. Both clocks then stand as they
   // did at the first such edge, so a step started from there repeats it.
@@ -2315,6 +2332,12 @@
     int          aborted_count;
     int          last_aborted;
     int          first_ended;
+    int          cause_edge;
+    int          met_count;
+    int          first_met;
+    logic [3:0][31:0] earlier_results;
+    logic [3:0][31:0] swept_results;
+    logic [3:0][31:0] results;
 
     watchdog_ns = 1.5e5;
 
@@ -2490,11 +2513,27 @@
     // step. Every step starts at the reference's phase of both clocks, so each
     // offset meets the same cycle on every run. An aborted step must show
     // ABORTED alone in IRQ_STATUS, and one that ended DONE with its ITER_CAP.
+    //
+    // Step 1 ends normally before every trial, and its results differ from
+    // step 0's in all four result registers. An aborted step 0 must leave
+    // step 1's values in place, and one that ended must show its own.
+    //
+    // irq rises one edge after IRQ_STATUS.ABORTED as it does after DONE, so
+    // the edge that set ABORTED closes the first cycle of the core reset in
+    // the register block. Where that is the reference's end edge, the core
+    // reset met the end result, and at least one offset must do so.
     ended_status     = (32'(expect_word[3][0]) << ITER_CAP) | (32'h1 << DONE);
     ended_causes     = (32'(expect_word[3][0]) << 2) | 32'h1;
     reference_cycles = '0;
     phase_ps         = -1;
     end_edge         = 0;
+    met_count        = 0;
+    first_met        = FIRST_OFFSET + OFFSETS;
+    earlier_results  = '0;
+    swept_results    = '0;
+
+    // step 1's velocities were read back above
+    check_velocities = 1'b0;
     for (int trial = -1; trial < OFFSETS; trial++) begin
       offset = FIRST_OFFSET + trial;
 
@@ -2505,12 +2544,33 @@
       repeat (8) @(posedge fab_clk);
       pin_after_edge(0, 1'b1);
       wait_ready("core reset before a step at the reference phase");
-      load_atoms(-1);
+      load_atoms(0);
       u_ahb.clear();
       u_ahb.push(1'b1, 1'b1, CONTROL, 32'h2, 3'd2, 0);
       u_ahb.push(1'b1, 1'b1, IRQ_STATUS, 32'h7, 3'd2, 0);
       run_queue("reload before a core reset at the step's end");
 
+      // step ended normally before the trial
+      run_step(1);
+      u_ahb.clear();
+      for (int i = 0; i < 4; i++) begin
+        u_ahb.push(1'b1, 1'b0, KE_SUM + 12'(4 * i), 32'h0, 3'd2, 0);
+      end
+      run_queue("results of the step before a core reset at the step's end");
+      for (int i = 0; i < 4; i++) begin
+        earlier_results[i] = u_ahb.r_rdata[i];
+      end
+      load_atoms(-1);
+
+      // The last window write must reach the core before the phase is
+      // taken. Otherwise the reference's START can wait behind it, and the
+      // reference then ends one edge later than the trials.
+      status = 32'h1 << WIN_BUSY;
+      for (int i = 0; i < 100 && status[WIN_BUSY] !== 1'b0; i++) begin
+        reg_read(STATUS, status);
+      end
+      check_true("window writes done before a step at the reference phase", status[WIN_BUSY] === 1'b0);
+
       // the reference takes the edge of its end result from irq, set one edge later
       wait_clock_phase(phase_ps, start_edge);
       begin_step(0, step_word[0]);
@@ -2529,29 +2589,60 @@
         repeat (8) @(posedge fab_clk);
       end
 
-      // causes, then the step state
+      // causes, then the step state and the results
       u_ahb.clear();
       u_ahb.push(1'b1, 1'b0, IRQ_STATUS, 32'h0, 3'd2, 0);
       u_ahb.push(1'b1, 1'b0, STATUS, 32'h0, 3'd2, 0);
-      u_ahb.push(1'b1, 1'b0, STEP_CYCLES, 32'h0, 3'd2, 0);
+      for (int i = 0; i < 4; i++) begin
+        u_ahb.push(1'b1, 1'b0, KE_SUM + 12'(4 * i), 32'h0, 3'd2, 0);
+      end
       run_queue("core reset at the step's end");
       causes = u_ahb.r_rdata[0];
       status = u_ahb.r_rdata[1];
+      for (int i = 0; i < 4; i++) begin
+        results[i] = u_ahb.r_rdata[2 + i];
+      end
       if (trial < 0) begin
-        reference_cycles = u_ahb.r_rdata[2];
+        reference_cycles = results[2];
+        swept_results    = results;
         check32("STATUS after the reference step", status, ended_status);
         check32("IRQ_STATUS after the reference step", causes, ended_causes);
+        check32("KE_SUM after the reference step", results[0], expect_word[0]);
+        check32("RES_MAX after the reference step", results[1], expect_word[1]);
+        check32("STEP_COUNTS after the reference step", results[3], expect_word[2]);
         $display("reference step: end result taken at fab_clk edge %0d, STEP_CYCLES %0d",
                  end_edge, reference_cycles);
+        $display("results of step 1 before each trial: %s", results_text(earlier_results));
+        $display("results of the reference step:       %s", results_text(swept_results));
+      end
+      check_true($sformatf("step 1 before trial %0d left a result register equal to the reference's: %s",
+                           trial, results_text(earlier_results)),
+                 earlier_results[0] !== swept_results[0] && earlier_results[1] !== swept_results[1]
+                 && earlier_results[2] !== swept_results[2] && earlier_results[3] !== swept_results[3]);
+      if (trial < 0) begin
         continue;
       end
       aborted[trial] = status[ABORTED];
       if (status[ABORTED]) begin
-        $display("core reset %0d edges from the end result: aborted, STATUS %02h, IRQ_STATUS %0h",
-                 offset, status, causes);
+        cause_edge = int'((irq_rise_time - start_edge) / FAB_PERIOD_NS) - 1;
+        if (irq_rise_time < start_edge) begin
+          cause_edge = -1;
+        end
+        if (cause_edge == end_edge) begin
+          met_count = met_count + 1;
+          if (offset < first_met) begin
+            first_met = offset;
+          end
+        end
+        $display("core reset %0d edges from the end result: aborted, STATUS %02h, IRQ_STATUS %0h, ABORTED set at edge %0d",
+                 offset, status, causes, cause_edge);
         check_true($sformatf("step aborted by a core reset at offset %0d: STATUS %02h, IRQ_STATUS %0h",
                              offset, status, causes),
                    (status & 32'hFFFF_FFBF) == 32'hA4 && causes == 32'h2);
+        check_true($sformatf("no irq after a step aborted at offset %0d", offset), cause_edge >= 0);
+        check_true($sformatf("result registers loaded by an aborted step at offset %0d: %s, expected %s",
+                             offset, results_text(results), results_text(earlier_results)),
+                   results === earlier_results);
       end else begin
         $display("core reset %0d edges from the end result: ended, STATUS %02h, IRQ_STATUS %0h",
                  offset, status, causes);
@@ -2560,9 +2651,13 @@
                    (status & 32'hFFFF_FFBF) == (ended_status | (32'h1 << CORE_RESET))
                    && causes == ended_causes);
         check32($sformatf("STEP_CYCLES of the step ended before a core reset at offset %0d", offset),
-                u_ahb.r_rdata[2], reference_cycles);
+                results[2], reference_cycles);
+        check_true($sformatf("result registers of the step ended before a core reset at offset %0d: %s, expected %s",
+                             offset, results_text(results), results_text(swept_results)),
+                   results === swept_results);
       end
     end
+    check_velocities = 1'b1;
 
     // every aborted offset before every ended one
     aborted_count = 0;
@@ -2583,6 +2678,10 @@
                aborted_count > 0 && aborted_count < OFFSETS);
     check_true("core reset at the step's end: aborted offsets before ended ones",
                last_aborted < first_ended);
+    $display("core reset at the step's end: ABORTED set at the end result's edge %0d at %0d offset(s), first %0d",
+             end_edge, met_count, first_met);
+    check_true("core reset at the step's end: no offset set ABORTED at the end result's edge, so none met it",
+               met_count >= 1);
     pin_after_edge(0, 1'b1);
     wait_ready("core reset at the step's end");
     load_atoms(0);
