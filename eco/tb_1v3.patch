--- a/tb/icu_tb.sv
+++ b/tb/icu_tb.sv
@@ -789,6 +789,8 @@
   int          leftover_first;
   int          leftover_step;
   bit          hold_forces;
+  bit          follow_forces;
+  bit          continue_forces;
 
   // state of the running step
   int          step_running;
@@ -812,6 +814,8 @@
     leftover_first   = -1;
     leftover_step    = 0;
     hold_forces      = 1'b0;
+    follow_forces    = 1'b0;
+    continue_forces  = 1'b0;
     step_running     = -1;
     step_config      = '0;
     dropped_expected = 0;
@@ -828,40 +832,61 @@
   endfunction
 
   // Fills the force source: words left from an abandoned step first, then
-  // the step's words with dropped words placed among them
+  // the step's words with dropped words placed among them. A step that
+  // continues the stream runs on the words still queued from the last step,
+  // and the next step's words can be queued right behind the last atom.
   task automatic prepare_forces(input int index);
     int count;
     logic [127:0] word;
 
     count            = 0;
     dropped_expected = 0;
-    if (leftover_first >= 0) begin
-      for (int atom = leftover_first; atom < atoms; atom++) begin
-        u_force.words[count] = force_of(leftover_step, atom);
+    if (continue_forces) begin
+      count = u_force.count;
+    end else begin
+      if (leftover_first >= 0) begin
+        for (int atom = leftover_first; atom < atoms; atom++) begin
+          u_force.words[count] = force_of(leftover_step, atom);
+          count                = count + 1;
+        end
+        dropped_expected = atoms - leftover_first;
+        leftover_first   = -1;
+      end
+      for (int atom = 0; atom < atoms; atom++) begin
+        if (inject_every > 0 && atom % inject_every == inject_every / 2) begin
+          word                 = force_of(index, atom);
+          word[104:96]         = 9'((atom + 1) % 512);
+          u_force.words[count] = word;
+          word                 = force_of(index, atom);
+          word[105]            = ~word[105];
+          u_force.words[count + 1] = word;
+          count                = count + 2;
+          dropped_expected     = dropped_expected + 2;
+        end
+        u_force.words[count] = force_of(index, atom);
         count                = count + 1;
       end
-      dropped_expected = atoms - leftover_first;
-      leftover_first   = -1;
     end
-    for (int atom = 0; atom < atoms; atom++) begin
-      if (inject_every > 0 && atom % inject_every == inject_every / 2) begin
-        word                 = force_of(index, atom);
-        word[104:96]         = 9'((atom + 1) % 512);
-        u_force.words[count] = word;
-        word                 = force_of(index, atom);
-        word[105]            = ~word[105];
-        u_force.words[count + 1] = word;
-        count                = count + 2;
-        dropped_expected     = dropped_expected + 2;
+
+    // next step's words behind the last atom
+    if (follow_forces) begin
+      for (int atom = 0; atom < atoms; atom++) begin
+        u_force.words[count] = force_of(index + 1, atom);
+        count                = count + 1;
       end
-      u_force.words[count] = force_of(index, atom);
-      count                = count + 1;
     end
+
     u_force.gap_every   = gap_every;
     u_force.random_gaps = random_gaps;
-    u_force.restart(count);
-    if (hold_forces) begin
-      u_force.enable = 1'b0;
+    if (continue_forces) begin
+      u_force.count        = count;
+      u_force.wait_cycles  = 0;
+      u_force.stall_cycles = 0;
+    end else begin
+      u_force.restart(count);
+      if (hold_forces) begin
+        u_force.enable = 1'b0;
+      end
     end
   endtask
 
@@ -1911,6 +1936,70 @@
   endtask
 
   // ==========================================================================
+  // Run: force words after a step's last atom
+  // ==========================================================================
+
+  // The sender cannot see where phase 1 ends, so it offers the next step's
+  // words right behind the last atom. Words taken before force_enable falls
+  // stay in the two-word buffer for the next phase 1. None may be dropped,
+  // at most two may be taken early, and the next step runs on them.
+  task automatic check_carried(input int index);
+    logic [31:0] counts;
+    int          taken;
+
+    reg_read(STEP_COUNTS, counts);
+    taken = u_force.sent - (index + 1) * atoms;
+    $display("step %0d: %0d force words taken after its last atom, DROPPED %0d",
+             index, taken, counts[15:0]);
+    check_true($sformatf("step %0d dropped %0d force words offered after its last atom",
+                         index, counts[15:0]),
+               counts[15:0] == 16'h0);
+    check_true($sformatf("step %0d took %0d force words after its last atom, 2 at most",
+                         index, taken),
+               taken >= 0 && taken <= 2);
+  endtask
+
+  // A step that hangs on lost words ends the run here, long before the
+  // watchdog
+  task automatic wait_carried_step(input int index);
+    for (int i = 0; i < 5000 && irq !== 1'b1; i++) begin
+      @(negedge fab_clk);
+    end
+    if (irq !== 1'b1) begin
+      fail($sformatf("step %0d on the force words carried from step %0d did not end", index, index - 1));
+      finish_bench();
+    end
+  endtask
+
+  task automatic run_stream_carry();
+    watchdog_ns = 1.5e5;
+    bring_up("small");
+
+    // step 0 with the words of step 1 behind its last atom, no gap
+    follow_forces = 1'b1;
+    run_step(0);
+    check_carried(0);
+
+    // step 1 on those words, with step 2's behind it at half rate
+    continue_forces = 1'b1;
+    gap_every       = 1;
+    begin_step(1, step_word[4]);
+    wait_carried_step(1);
+    finish_step(1);
+    check_carried(1);
+
+    // step 2 on the rest, with nothing behind it
+    follow_forces = 1'b0;
+    gap_every     = 0;
+    begin_step(2, step_word[8]);
+    wait_carried_step(2);
+    finish_step(2);
+    continue_forces = 1'b0;
+    check_true($sformatf("%0d force words taken over three steps, %0d offered", u_force.sent, 3 * atoms),
+               u_force.sent == 3 * atoms);
+  endtask
+
+  // ==========================================================================
   // Run: SHAKE/RATTLE
   // ==========================================================================
 
@@ -2556,6 +2645,7 @@
       "chain":     run_chain();
       "scan":      run_scan();
       "interrupts": run_interrupts();
+      "stream_carry": run_stream_carry();
       default: begin
         fail({"unknown test ", test});
       end
--- a/tb/icu_pair_tb.sv
+++ b/tb/icu_pair_tb.sv
@@ -761,6 +761,81 @@
   endtask
 
   // ==========================================================================
+  // Run: a combining copy that starts after the word of its step arrived
+  // ==========================================================================
+
+  // Runs the south copy's step as chain head and waits until its word has
+  // left the copy, which its chain registers show, and 300 core cycles more.
+  // The word then waits at the north copy, whose step has not started.
+  task automatic south_first(input int index, input logic [31:0] configuration, output logic [63:0] south);
+    logic [31:0] status;
+
+    south = own_word(0, index);
+    u_c0.begin_step(index, configuration);
+    u_c0.wait_irq($sformatf("south step %0d", index), 20000);
+    status = '0;
+    for (int i = 0; i < 100 && status[8:4] != {1'b1, south[63:60]}; i++) begin
+      u_c0.u_ahb.read(12'h020, status);
+    end
+    u_c0.check_chain_registers(south);
+    wait_core_cycles(300);
+    u_c0.finish_step(index);
+  endtask
+
+  task automatic run_chain_late();
+    logic [63:0] south;
+    logic [63:0] north;
+    logic [31:0] configuration;
+
+    watchdog_ns = 1.2e5;
+    bring_up("small", "small_pair");
+    fork
+      u_c0.load_atoms(3);
+      u_c1.load_atoms(3);
+    join
+
+    // step 4 on both copies, the south copy heading
+    fork
+      u_c0.run_step(4, chain_config(0, 4, 1'b1, 1'b1));
+      u_c1.run_step(4, chain_config(1, 4, 1'b0, 1'b1));
+    join
+    south = own_word(0, 4);
+    north = combined(south, 1, 4);
+    expect_chain_word(north, "step 4 south word combined by the north copy");
+    u_c1.check_chain_registers(north);
+
+    // step 5: the north copy starts after the south word has reached it, and
+    // holds the word until its own step ends
+    south_first(5, chain_config(0, 5, 1'b1, 1'b1), south);
+    expect_no_chain_word("step 5 south word held by the north copy before its START");
+    u_c1.run_step(5, chain_config(1, 5, 1'b0, 1'b1));
+    north = combined(south, 1, 5);
+    expect_chain_word(north, "step 5 south word combined at the end of the late north step");
+    u_c1.check_chain_registers(north);
+    expect_passed({4'd5, 4'd1, 32'h0000_0200, 24'h00_0030}, "later word of step 5 passed unchanged");
+    expect_passed({4'd4, 4'd1, 32'h0000_0300, 24'h00_0020}, "older tag passed unchanged after step 5");
+
+    // step 6: a held word goes on unchanged once a newer own step starts
+    south_first(6, chain_config(0, 6, 1'b1, 1'b1), south);
+    expect_no_chain_word("step 6 south word held by the north copy before its START");
+    configuration = chain_config(1, 6, 1'b0, 1'b1);
+    configuration[19:16] = 4'd8;
+    u_c1.run_step(6, configuration);
+    expect_chain_word(south, "step 6 south word sent unchanged once the north copy started tag 8");
+    u_c1.check_chain_registers(north);
+
+    // a copy idle since its core reset passes every word, newer or older
+    // than its last own step and the reset value of its tag
+    u_c1.core_reset_after_edge(1'b0);
+    repeat (8) @(posedge fab_clk);
+    u_c1.core_reset_after_edge(1'b1);
+    u_c1.wait_ready();
+    expect_passed({4'd9, 4'd2, 32'h0000_1234, 24'h00_0056}, "tag 9 passed by a north copy idle since its core reset");
+    expect_passed({4'd3, 4'd1, 32'h0000_0042, 24'h00_0011}, "tag 3 passed by a north copy idle since its core reset");
+    u_c1.check_chain_registers(north);
+  endtask
+
+  // ==========================================================================
   // Run: reset synchronizers bypassed in scan mode
   // ==========================================================================
 
@@ -873,6 +948,7 @@
       "arith":     run_arith();
       "chain":     run_chain();
       "scan":      run_scan();
+      "chain_late": run_chain_late();
       default: begin
         fail({"unknown test ", test});
       end
