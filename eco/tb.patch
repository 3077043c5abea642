--- a/tb/icu_tb.sv
+++ b/tb/icu_tb.sv
@@ -428,7 +428,7 @@
     for (int i = 0; i < 16; i++) begin
       u_ahb.push(1'b1, 1'b1, HALF_MASS + 12'(4 * i), config_word[32 + i], 3'd2, 0);
     end
-    u_ahb.push(1'b1, 1'b1, IRQ_ENABLE, 32'h3, 3'd2, 0);
+    u_ahb.push(1'b1, 1'b1, IRQ_ENABLE, 32'h7, 3'd2, 0);
     run_queue("parameters");
   endtask
 
@@ -796,7 +796,7 @@
     u_ahb.push(1'b1, 1'b0, STEP_CYCLES, 32'h0, 3'd2, 0);
     u_ahb.push(1'b1, 1'b0, STEP_COUNTS, 32'h0, 3'd2, 0);
     u_ahb.push(1'b1, 1'b0, IRQ_STATUS, 32'h0, 3'd2, 0);
-    u_ahb.push(1'b1, 1'b1, IRQ_STATUS, 32'h3, 3'd2, 0);
+    u_ahb.push(1'b1, 1'b1, IRQ_STATUS, 32'h7, 3'd2, 0);
     run_queue("step results");
     step_window = 1'b0;
 
@@ -807,7 +807,8 @@
     check32($sformatf("step %0d RES_MAX", index), u_ahb.r_rdata[2], expect_word[base + 1]);
     check32($sformatf("step %0d STEP_COUNTS", index), u_ahb.r_rdata[4],
             expect_word[base + 2] | 32'(dropped_expected));
-    check32($sformatf("step %0d IRQ_STATUS", index), u_ahb.r_rdata[5], 32'h1);
+    check32($sformatf("step %0d IRQ_STATUS", index), u_ahb.r_rdata[5],
+            (expect_word[base + 3][0] << 2) | 32'h1);
 
     // cycles from START to done as seen outside, less the force wait
     elapsed     = (done_time - start_time) / core_period_ns;
@@ -1253,7 +1254,7 @@
     for (int i = 0; i < 4; i++) begin
       check_mask(WIN_DATA + 12'(4 * i), 32'hFFFF_FFFF, $sformatf("WIN_DATA%0d", i));
     end
-    check_mask(IRQ_ENABLE, 32'h0000_0003, "IRQ_ENABLE");
+    check_mask(IRQ_ENABLE, 32'h0000_0007, "IRQ_ENABLE");
 
     // unmapped offsets
     unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h044, 12'h04C, 12'h070, 12'h0FC, 12'h11C,
@@ -1416,7 +1417,7 @@
     repeat (2) @(negedge fab_clk);
     check_true("irq high one cycle after IRQ_ENABLE", irq === 1'b1);
     finish_step(1);
-    reg_write(IRQ_ENABLE, 32'h3);
+    reg_write(IRQ_ENABLE, 32'h7);
 
     // core in reset: START and window refused, parameters taken
     pin_after_edge(0, 1'b0);
@@ -1587,7 +1588,7 @@
     reg_expect(STEP_CONFIG, 32'h0, "STEP_CONFIG after a fabric reset");
     reg_expect(TOL, 32'h0, "TOL after a fabric reset");
     reg_expect(KE_SUM, 32'h0, "KE_SUM after a fabric reset");
-    reg_write(IRQ_ENABLE, 32'h3);
+    reg_write(IRQ_ENABLE, 32'h7);
     random_gaps        = 1'b0;
     u_force.random_gaps = 1'b0;
     u_force.enable     = 1'b1;
@@ -1612,7 +1613,7 @@
     wait_ready("fabric reset over a step end");
     reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the refused write");
     expect_status(8'hFF, 8'h02, "step that ended in a fabric reset");
-    reg_write(IRQ_ENABLE, 32'h3);
+    reg_write(IRQ_ENABLE, 32'h7);
     finish_step(3);
     program_parameters();
 
@@ -2014,6 +2015,274 @@
   endtask
 
   // ==========================================================================
+  // Run: interrupt causes
+  // ==========================================================================
+
+  // Reads IRQ_STATUS and STATUS back to back until the step ends. The causes
+  // of a step's end are set in the cycle that sets DONE, so every read shows
+  // either the causes held before the step or those with all of its own.
+  task automatic poll_step_end(input logic [31:0] held, input bit capped, input string what);
+    logic [31:0] after;
+    logic [31:0] causes;
+    logic [31:0] status;
+
+    after  = held | (32'(capped) << 2) | 32'h1;
+    status = '0;
+    for (int i = 0; i < 4000 && status[DONE] !== 1'b1; i++) begin
+      u_ahb.clear();
+      u_ahb.push(1'b1, 1'b0, IRQ_STATUS, 32'h0, 3'd2, 0);
+      u_ahb.push(1'b1, 1'b0, STATUS, 32'h0, 3'd2, 0);
+      run_queue(what);
+      causes = u_ahb.r_rdata[0];
+      status = u_ahb.r_rdata[1];
+      checks = checks + 1;
+      if (causes !== held && causes !== after) begin
+        fail($sformatf("%s: IRQ_STATUS %08h, expected %08h or %08h", what, causes, held, after));
+      end else if (causes !== held && status[DONE] !== 1'b1) begin
+        fail($sformatf("%s: IRQ_STATUS %08h before STATUS.DONE", what, causes));
+      end
+    end
+    if (status[DONE] !== 1'b1) begin
+      fail({what, " did not end"});
+    end
+    step_window = 1'b0;
+  endtask
+
+  task automatic run_interrupts();
+    bit          taken [2][4];
+    int          delay;
+    int          first;
+    logic        write_first;
+    real         reference;
+    int          normal;
+    logic [31:0] status;
+    logic [31:0] causes;
+
+    watchdog_ns = 1.5e5;
+
+    // converged step with ITER_CAP enabled alone
+    bring_up("rigid_pair");
+    reg_write(IRQ_ENABLE, 32'h4);
+    begin_step(0, step_word[0]);
+    poll_step_end(32'h0, 1'b0, "converged step");
+    repeat (2) @(negedge fab_clk);
+    check_true("irq low after a converged step with ITER_CAP enabled alone", irq === 1'b0);
+    expect_status(8'hFF, 8'h02, "converged step");
+    reg_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS after a converged step");
+    reg_write(IRQ_ENABLE, 32'h7);
+    finish_step(0);
+
+    // capped step with ITER_CAP masked
+    next_case("shake_cap");
+    reg_write(IRQ_ENABLE, 32'h2);
+    begin_step(0, step_word[0]);
+    poll_step_end(32'h0, 1'b1, "capped step");
+    repeat (2) @(negedge fab_clk);
+    check_true("irq low after a capped step with ITER_CAP masked", irq === 1'b0);
+    expect_status(8'hFF, 8'h0A, "capped step");
+    reg_expect(IRQ_STATUS, 32'h5, "IRQ_STATUS after a capped step");
+
+    // writes of 0 to ITER_CAP leave it set
+    reg_write(IRQ_STATUS, 32'h0);
+    reg_expect(IRQ_STATUS, 32'h5, "IRQ_STATUS after a write of 0");
+    reg_write(IRQ_STATUS, 32'hFFFF_FFFB);
+    reg_expect(IRQ_STATUS, 32'h4, "IRQ_STATUS after a write of FFFFFFFB");
+    repeat (2) @(negedge fab_clk);
+    check_true("irq low with ITER_CAP set and masked", irq === 1'b0);
+    reg_write(IRQ_ENABLE, 32'hFFFF_FFFC);
+    repeat (2) @(negedge fab_clk);
+    check_true("irq high one cycle after ITER_CAP is enabled", irq === 1'b1);
+    reg_expect(IRQ_ENABLE, 32'h4, "IRQ_ENABLE after a write of FFFFFFFC");
+    reg_write(IRQ_STATUS, 32'h4);
+    repeat (2) @(negedge fab_clk);
+    check_true("irq low one cycle after ITER_CAP is cleared", irq === 1'b0);
+    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of 1 to ITER_CAP");
+
+    // capped step with ITER_CAP enabled alone
+    begin_step(1, step_word[4]);
+    wait_irq("capped step with ITER_CAP enabled alone", 5000);
+    finish_step(1);
+    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after the causes of a capped step are cleared");
+
+    // net reset with ITER_CAP set, and accesses from the first cycle after it
+    load_atoms(-1);
+    begin_step(0, step_word[0]);
+    wait_irq("capped step before a net reset", 5000);
+    step_window = 1'b0;
+    pin_after_edge(2, 1'b0);
+    wait_core_cycles(12);
+    @(posedge fab_clk);
+    #0.1;
+    net_rst_n = 1'b1;
+    u_ahb.clear();
+    u_ahb.push(1'b1, 1'b0, IRQ_STATUS, 32'h0, 3'd2, 0);
+    u_ahb.push(1'b1, 1'b1, IRQ_ENABLE, 32'h5, 3'd2, 0);
+    u_ahb.push(1'b1, 1'b0, IRQ_ENABLE, 32'h0, 3'd2, 0);
+    run_queue("first cycle after a net reset");
+    check32("IRQ_STATUS read in the first cycle after a net reset", u_ahb.r_rdata[0], 32'h5);
+    check32("IRQ_ENABLE written in the first cycle after a net reset", u_ahb.r_rdata[2], 32'h5);
+    check_true("irq high after a net reset with ITER_CAP set", irq === 1'b1);
+
+    // Fabric reset with ITER_CAP set, and an access to IRQ_STATUS or
+    // IRQ_ENABLE one to four cycles after the pin is released. An access that
+    // meets the reset is refused. The first one taken falls in the first cycle
+    // after the reset ends and must act as usual.
+    for (int trial = 0; trial < 8; trial++) begin
+      write_first = 1'(trial / 4);
+      delay       = trial % 4;
+      if (trial > 0) begin
+        program_parameters();
+        load_atoms(-1);
+        begin_step(0, step_word[0]);
+        wait_irq("capped step before a fabric reset", 5000);
+        step_window = 1'b0;
+      end
+      reg_expect(IRQ_STATUS, 32'h5, "IRQ_STATUS before a fabric reset");
+      pin_after_edge(1, 1'b0);
+      repeat (8) @(posedge fab_clk);
+      check_true("irq low in a fabric reset with ITER_CAP set", irq === 1'b0);
+      @(posedge fab_clk);
+      #0.1;
+      fab_rst_n = 1'b1;
+      repeat (delay) @(posedge fab_clk);
+      u_ahb.clear();
+      if (write_first) begin
+        u_ahb.push(1'b1, 1'b1, IRQ_ENABLE, 32'h5, 3'd2, 0);
+      end else begin
+        u_ahb.push(1'b1, 1'b0, IRQ_STATUS, 32'h0, 3'd2, 0);
+      end
+      u_ahb.push(1'b1, 1'b0, IRQ_ENABLE, 32'h0, 3'd2, 0);
+      u_ahb.push(1'b1, 1'b0, IRQ_STATUS, 32'h0, 3'd2, 0);
+      u_ahb.run();
+      taken[write_first][delay] = (u_ahb.r_resp[0] === 1'b0);
+      check_true($sformatf("accesses behind the first after a fabric reset refused (trial %0d)", trial),
+                 u_ahb.r_resp[1] === 1'b0 && u_ahb.r_resp[2] === 1'b0);
+      if (!write_first && taken[0][delay]) begin
+        check32("IRQ_STATUS read in the first cycle after a fabric reset", u_ahb.r_rdata[0], 32'h0);
+      end
+      check32($sformatf("IRQ_ENABLE after a write %0d cycles after a fabric reset", delay + 1),
+              u_ahb.r_rdata[1], (write_first && taken[1][delay]) ? 32'h5 : 32'h0);
+      check32("IRQ_STATUS after a fabric reset with ITER_CAP set", u_ahb.r_rdata[2], 32'h0);
+      wait_ready("fabric reset with ITER_CAP set");
+      expect_status(8'hFF, 8'h00, "after a fabric reset with ITER_CAP set");
+    end
+    for (int access = 0; access < 2; access++) begin
+      first = -1;
+      for (int i = 3; i >= 0; i--) begin
+        if (taken[access][i]) begin
+          first = i;
+        end
+      end
+      $display("%s after a fabric reset: first taken %0d cycles after the pin",
+               access ? "IRQ_ENABLE write" : "IRQ_STATUS read", first + 1);
+      check_true("access in the first cycle after the fabric reset pin refused", !taken[access][0]);
+      check_true("access three cycles after the fabric reset pin taken", taken[access][3]);
+      for (int i = 1; i < 4; i++) begin
+        check_true("access refused after an earlier one was taken", taken[access][i] || !taken[access][i - 1]);
+      end
+    end
+
+    // core reset in phase 2 of a capped step with ITER_CAP enabled alone
+    program_parameters();
+    load_atoms(-1);
+    reg_write(IRQ_ENABLE, 32'h4);
+    begin_step(0, step_word[0]);
+    wait_forces(atoms);
+    wait_core_cycles(40);
+    check_true("core reset before the position stream", u_pos.count == 0);
+    pin_after_edge(0, 1'b0);
+    wait_core_cycles(4);
+    step_window = 1'b0;
+    repeat (6) @(posedge fab_clk);
+    expect_status(8'hAF, 8'hA4, "core reset in a capped step");
+    reg_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS after a core reset in a capped step");
+    check_true("irq low for ABORTED with ITER_CAP enabled alone", irq === 1'b0);
+
+    // accesses from the first cycle after the core reset ends
+    @(posedge fab_clk);
+    #0.1;
+    core_rst_n = 1'b1;
+    u_ahb.clear();
+    for (int i = 0; i < 3; i++) begin
+      u_ahb.push(1'b1, 1'b0, IRQ_STATUS, 32'h0, 3'd2, 0);
+      u_ahb.push(1'b1, 1'b1, IRQ_ENABLE, (i == 1) ? 32'h4 : 32'h6, 3'd2, 0);
+      u_ahb.push(1'b1, 1'b0, IRQ_ENABLE, 32'h0, 3'd2, 0);
+    end
+    run_queue("first cycles after a core reset");
+    for (int i = 0; i < 3; i++) begin
+      check32($sformatf("IRQ_STATUS read %0d after a core reset", i), u_ahb.r_rdata[3*i], 32'h2);
+      check32($sformatf("IRQ_ENABLE read %0d after a core reset", i), u_ahb.r_rdata[3*i + 2],
+              (i == 1) ? 32'h4 : 32'h6);
+    end
+    repeat (2) @(negedge fab_clk);
+    check_true("irq high once ABORTED is enabled", irq === 1'b1);
+    wait_ready("core reset in a capped step");
+    expect_status(8'hFF, 8'h84, "after a core reset in a capped step");
+    reg_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS after the bring-up that follows a core reset");
+
+    // the step repeated after the reload
+    reg_write(IRQ_STATUS, 32'h2);
+    load_atoms(-1);
+    reg_write(CONTROL, 32'h2);
+    reg_write(IRQ_ENABLE, 32'h7);
+    run_step(0);
+
+    // Core reset pin asserted in 0.5 ns steps over the last 20 ns before the
+    // step's end. Whichever way it falls, the step either ends normally with
+    // ITER_CAP or is aborted without it. IRQ_STATUS.DONE is left out, since
+    // a step result that meets the core reset in its first cycle still sets it.
+    reference = done_time - start_time;
+    normal    = 0;
+    for (int trial = 0; trial < 40; trial++) begin
+      load_atoms(-1);
+      u_ahb.clear();
+      u_ahb.push(1'b1, 1'b1, CONTROL, 32'h2, 3'd2, 0);
+      u_ahb.push(1'b1, 1'b1, IRQ_STATUS, 32'h7, 3'd2, 0);
+      run_queue("reload before a core reset at the step's end");
+      begin_step(0, step_word[0]);
+      #(start_time + reference - 20.0 + 0.5 * trial - $realtime);
+      core_rst_n = 1'b0;
+      wait_core_cycles(4);
+      step_window = 1'b0;
+      repeat (8) @(posedge fab_clk);
+      u_ahb.clear();
+      u_ahb.push(1'b1, 1'b0, STATUS, 32'h0, 3'd2, 0);
+      u_ahb.push(1'b1, 1'b0, IRQ_STATUS, 32'h0, 3'd2, 0);
+      run_queue("core reset at the step's end");
+      status = u_ahb.r_rdata[0];
+      causes = u_ahb.r_rdata[1];
+      check_true($sformatf("core reset %0.1f ns before the step's end: STATUS %02h with IRQ_STATUS %0h",
+                           20.0 - 0.5 * trial, status, causes),
+                 ((status & 32'hFFFF_FFBF) == 32'h2A && causes[31:1] == 31'h2)
+                 || ((status & 32'hFFFF_FFBF) == 32'hA4 && causes[31:1] == 31'h1));
+      normal = normal + int'(status[DONE]);
+      pin_after_edge(0, 1'b1);
+      wait_ready("core reset at the step's end");
+    end
+    $display("core reset at the step's end: %0d of 40 steps ended normally", normal);
+    check_true("core reset at the step's end: both outcomes seen", normal > 0 && normal < 40);
+    load_atoms(0);
+    u_ahb.clear();
+    u_ahb.push(1'b1, 1'b1, CONTROL, 32'h2, 3'd2, 0);
+    u_ahb.push(1'b1, 1'b1, IRQ_STATUS, 32'h7, 3'd2, 0);
+    run_queue("reload after the core resets at the step's end");
+
+    // ITER_CAP kept through the START and the end of a converged step
+    reg_write(IRQ_ENABLE, 32'h4);
+    begin_step(1, step_word[4]);
+    wait_irq("capped step left uncleared", 5000);
+    step_window = 1'b0;
+    next_case("rigid_pair");
+    load_atoms(0);
+    reg_write(IRQ_STATUS, 32'h1);
+    begin_step(1, step_word[4]);
+    poll_step_end(32'h4, 1'b0, "converged step with ITER_CAP set");
+    expect_status(8'hFF, 8'h02, "converged step with ITER_CAP set");
+    reg_write(IRQ_STATUS, 32'h4);
+    finish_step(1);
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2049,6 +2318,7 @@
       "arith":     run_arith();
       "chain":     run_chain();
       "scan":      run_scan();
+      "interrupts": run_interrupts();
       default: begin
         fail({"unknown test ", test});
       end
--- a/tb/tb_icu_host.sv
+++ b/tb/tb_icu_host.sv
@@ -393,7 +393,7 @@
     energy   = u_ahb.r_rdata[3];
     residual = u_ahb.r_rdata[4];
     counts   = u_ahb.r_rdata[6];
-    u_ahb.write(IRQ_STATUS, 32'h3);
+    u_ahb.write(IRQ_STATUS, 32'h7);
     checks = checks + 1;
     if (u_pos.count != atoms) begin
       fail($sformatf("step %0d: %0d position words, %0d expected", index, u_pos.count, atoms));
@@ -663,10 +663,10 @@
     reg_expect(LAMBDA, 32'h0040_0000, "LAMBDA reset");
 
     // each interrupt enable, with the reserved bits written as ones
-    for (int value = 0; value < 4; value++) begin
-      u_ahb.write(IRQ_ENABLE, 32'hFFFF_FFFC | 32'(value));
+    for (int value = 0; value < 8; value++) begin
+      u_ahb.write(IRQ_ENABLE, 32'hFFFF_FFF8 | 32'(value));
       reg_expect(IRQ_ENABLE, 32'(value),
-                 $sformatf("IRQ_ENABLE after a write of %08h", 32'hFFFF_FFFC | value));
+                 $sformatf("IRQ_ENABLE after a write of %08h", 32'hFFFF_FFF8 | value));
     end
 
     program_parameters();
