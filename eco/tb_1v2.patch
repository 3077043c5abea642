--- a/tb/icu_tb.sv
+++ b/tb/icu_tb.sv
@@ -91,6 +91,20 @@
   always @(posedge core_clk) core_cycle <= core_cycle + 1;
   always @(posedge fab_clk)  fab_cycle  <= fab_cycle + 1;
 
+  // last core_clk edge, for the phase of fab_clk against it
+  realtime core_edge_time;
+  realtime core_edge_period;
+
+  initial begin
+    core_edge_time   = 0;
+    core_edge_period = 0;
+  end
+
+  always @(posedge core_clk) begin
+    core_edge_period = $realtime - core_edge_time;
+    core_edge_time   = $realtime;
+  end
+
   // ==========================================================================
   // Design
   // ==========================================================================
@@ -224,6 +238,7 @@
   int    errors;
   int    checks;
   int    chain_next;
+  int    causes_judged [3];
   string test;
 
   int print_limit;
@@ -263,6 +278,9 @@
     if (u_chain.seen_count != chain_next) begin
       fail($sformatf("%0d chain words on red_out, %0d expected", u_chain.seen_count, chain_next));
     end
+    $display("irq cause rule: %0d raises judged (DONE %0d, ABORTED %0d, ITER_CAP %0d)",
+             causes_judged[0] + causes_judged[1] + causes_judged[2],
+             causes_judged[0], causes_judged[1], causes_judged[2]);
     total = errors + u_ahb.errors + u_pos.errors + u_ring.errors;
     $display("test %s: %0d checks, %0d AHB transfers, %0d ring words checked, %0d misses",
              test, checks, u_ahb.transfers, u_ring.flits_checked, total);
@@ -642,6 +660,120 @@
   end
 
   // ==========================================================================
+  // Interrupt cause rule
+  // ==========================================================================
+
+  // A cause read as 1 after it was known to be 0 was raised in between, and
+  // the next STATUS read must show its STATUS bits, which stay set until a
+  // START or a fabric reset. Either of those before that read drops the
+  // judgement. The monitor watches only the bus and the fabric reset pin.
+  //
+  // START clears STATUS but not IRQ_STATUS, so a cause known to be 0 before
+  // an accepted START may have been raised before it. The known 0 is kept
+  // through the START only if it was learnt after STATUS showed DONE or
+  // ABORTED, because no cause can then be raised until the next step starts.
+  // STATUS with BUSY, DONE, ABORTED and SYNC all clear shows that no step has
+  // run since the fabric reset and none can end before a START, so it keeps
+  // every known 0 through the next START as well.
+
+  // STATUS bits of each cause
+  localparam logic [7:0] CAUSE_STATUS [3] = '{8'(1 << DONE), 8'(1 << ABORTED),
+                                              8'((1 << DONE) | (1 << ITER_CAP))};
+
+  function automatic string cause_name(input int cause);
+    case (cause)
+      0:       return "DONE";
+      1:       return "ABORTED";
+      default: return "ITER_CAP";
+    endcase
+  endfunction
+
+  logic        bus_valid;
+  logic        bus_write;
+  logic [11:0] bus_address;
+  logic        bus_end;
+  logic        status_end;
+  logic        step_over;
+  logic [2:0]  cause_zero;
+  logic [2:0]  cause_quiet;
+  logic [2:0]  cause_raised;
+
+  initial begin
+    bus_valid     = 1'b0;
+    bus_write     = 1'b0;
+    bus_address   = '0;
+    step_over     = 1'b0;
+    cause_zero    = '0;
+    cause_quiet   = '0;
+    cause_raised  = '0;
+    causes_judged = '{0, 0, 0};
+  end
+
+  // data phases to the design that end with OKAY
+  assign bus_end    = fab_rst_n === 1'b1 && bus_valid && ahb_hready === 1'b1 && ahb_hresp === 1'b0;
+  assign status_end = bus_end && !bus_write && bus_address == STATUS;
+
+  always @(posedge fab_clk) begin
+    if (fab_rst_n !== 1'b1) begin
+      step_over    <= 1'b0;
+      cause_zero   <= 3'b111;
+      cause_quiet  <= 3'b000;
+      cause_raised <= 3'b000;
+    end else if (bus_end) begin
+      case (bus_address)
+        CONTROL: begin
+          if (bus_write && ahb_hwdata[0] === 1'b1) begin
+            step_over    <= 1'b0;
+            cause_zero   <= cause_zero & cause_quiet;
+            cause_quiet  <= 3'b000;
+            cause_raised <= 3'b000;
+          end
+        end
+        STATUS: begin
+          if (!bus_write) begin
+            for (int cause = 0; cause < 3; cause++) begin
+              causes_judged[cause] = causes_judged[cause] + int'(cause_raised[cause]);
+            end
+            cause_raised <= 3'b000;
+            if (ahb_hrdata[DONE] === 1'b1 || ahb_hrdata[ABORTED] === 1'b1) begin
+              step_over <= 1'b1;
+            end
+            if ({ahb_hrdata[SYNC], ahb_hrdata[ABORTED], ahb_hrdata[DONE], ahb_hrdata[BUSY]} === 4'h0) begin
+              step_over   <= 1'b1;
+              cause_quiet <= cause_quiet | cause_zero;
+            end
+          end
+        end
+        IRQ_STATUS: begin
+          if (bus_write) begin
+            cause_zero  <= cause_zero | ahb_hwdata[2:0];
+            cause_quiet <= (cause_quiet & ~ahb_hwdata[2:0]) | (ahb_hwdata[2:0] & {3{step_over}});
+          end else begin
+            cause_raised <= cause_raised | (cause_zero & ahb_hrdata[2:0]);
+            cause_zero   <= ~ahb_hrdata[2:0];
+            cause_quiet  <= ~ahb_hrdata[2:0] & {3{step_over}};
+          end
+        end
+        default: begin
+        end
+      endcase
+    end
+    if (ahb_hready === 1'b1) begin
+      bus_valid   <= ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
+      bus_write   <= ahb_hwrite;
+      bus_address <= ahb_haddr;
+    end
+  end
+
+  for (genvar cause = 0; cause < 3; cause++) begin : g_cause_rule
+    assert property (@(posedge fab_clk)
+                     status_end && cause_raised[cause]
+                     |-> (ahb_hrdata[7:0] & CAUSE_STATUS[cause]) === CAUSE_STATUS[cause])
+      else fail($sformatf("irq cause rule: IRQ_STATUS.%s raised, then STATUS read as %02h",
+                          cause_name(cause), $sampled(ahb_hrdata[7:0])));
+  end
+
+  // ==========================================================================
   // Step
   // ==========================================================================
 
@@ -797,6 +929,7 @@
     u_ahb.push(1'b1, 1'b0, STEP_COUNTS, 32'h0, 3'd2, 0);
     u_ahb.push(1'b1, 1'b0, IRQ_STATUS, 32'h0, 3'd2, 0);
     u_ahb.push(1'b1, 1'b1, IRQ_STATUS, 32'h7, 3'd2, 0);
+    u_ahb.push(1'b1, 1'b0, STATUS, 32'h0, 3'd2, 0);
     run_queue("step results");
     step_window = 1'b0;
 
@@ -2048,15 +2181,51 @@
     step_window = 1'b0;
   endtask
 
+  // Waits for a fab_clk edge with the given core_clk phase, or takes the
+  // phase of the next edge if none is given. Both clocks then stand as they
+  // did at the first such edge, so a step started from there repeats it.
+  task automatic wait_clock_phase(inout longint phase_ps, output realtime edge_time);
+    longint period_ps;
+    longint seen_ps;
+    bit     found;
+
+    found = 1'b0;
+    for (int i = 0; i < 20000 && !found; i++) begin
+      @(posedge fab_clk);
+      period_ps = longint'(core_edge_period * 1000.0);
+      seen_ps   = longint'(($realtime - core_edge_time) * 1000.0) % period_ps;
+      if (phase_ps < 0) begin
+        phase_ps = seen_ps;
+      end
+      found = seen_ps == phase_ps;
+    end
+    edge_time = $realtime;
+    if (!found) begin
+      fail($sformatf("no fab_clk edge %0d ps after a core_clk edge", phase_ps));
+    end
+  endtask
+
   task automatic run_interrupts();
+    localparam int FIRST_OFFSET = -8;
+    localparam int OFFSETS      = 12;
+
     bit          taken [2][4];
     int          delay;
     int          first;
     logic        write_first;
-    real         reference;
-    int          normal;
     logic [31:0] status;
     logic [31:0] causes;
+    logic [31:0] ended_status;
+    logic [31:0] ended_causes;
+    logic [31:0] reference_cycles;
+    longint      phase_ps;
+    realtime     start_edge;
+    int          end_edge;
+    int          offset;
+    bit          aborted [OFFSETS];
+    int          aborted_count;
+    int          last_aborted;
+    int          first_ended;
 
     watchdog_ns = 1.5e5;
 
@@ -2227,40 +2396,106 @@
     reg_write(IRQ_ENABLE, 32'h7);
     run_step(0);
 
-    // Core reset pin asserted in 0.5 ns steps over the last 20 ns before the
-    // step's end. Whichever way it falls, the step either ends normally with
-    // ITER_CAP or is aborted without it. IRQ_STATUS.DONE is left out, since
-    // a step result that meets the core reset in its first cycle still sets it.
-    reference = done_time - start_time;
-    normal    = 0;
-    for (int trial = 0; trial < 40; trial++) begin
+    // Core reset pin asserted just after each fab_clk edge from 8 before to 3
+    // after the edge that takes the end result in an undisturbed reference
+    // step. Every step starts at the reference's phase of both clocks, so each
+    // offset meets the same cycle on every run. An aborted step must show
+    // ABORTED alone in IRQ_STATUS, and one that ended DONE with its ITER_CAP.
+    ended_status     = (32'(expect_word[3][0]) << ITER_CAP) | (32'h1 << DONE);
+    ended_causes     = (32'(expect_word[3][0]) << 2) | 32'h1;
+    reference_cycles = '0;
+    phase_ps         = -1;
+    end_edge         = 0;
+    for (int trial = -1; trial < OFFSETS; trial++) begin
+      offset = FIRST_OFFSET + trial;
+
+      // core reset, reload and causes cleared
+      if (core_rst_n) begin
+        pin_after_edge(0, 1'b0);
+      end
+      repeat (8) @(posedge fab_clk);
+      pin_after_edge(0, 1'b1);
+      wait_ready("core reset before a step at the reference phase");
       load_atoms(-1);
       u_ahb.clear();
       u_ahb.push(1'b1, 1'b1, CONTROL, 32'h2, 3'd2, 0);
       u_ahb.push(1'b1, 1'b1, IRQ_STATUS, 32'h7, 3'd2, 0);
       run_queue("reload before a core reset at the step's end");
+
+      // the reference takes the edge of its end result from irq, set one edge later
+      wait_clock_phase(phase_ps, start_edge);
       begin_step(0, step_word[0]);
-      #(start_time + reference - 20.0 + 0.5 * trial - $realtime);
-      core_rst_n = 1'b0;
-      wait_core_cycles(4);
-      step_window = 1'b0;
-      repeat (8) @(posedge fab_clk);
+      if (trial < 0) begin
+        for (int i = 0; i < 20000 && irq !== 1'b1; i++) begin
+          @(negedge fab_clk);
+        end
+        check_true("reference step ended", irq === 1'b1);
+        end_edge = int'(($realtime - 0.5 * FAB_PERIOD_NS - start_edge) / FAB_PERIOD_NS) - 1;
+        step_window = 1'b0;
+      end else begin
+        #(start_edge + FAB_PERIOD_NS * (end_edge + offset) + 0.1 - $realtime);
+        core_rst_n = 1'b0;
+        wait_core_cycles(4);
+        step_window = 1'b0;
+        repeat (8) @(posedge fab_clk);
+      end
+
+      // causes, then the step state
       u_ahb.clear();
-      u_ahb.push(1'b1, 1'b0, STATUS, 32'h0, 3'd2, 0);
       u_ahb.push(1'b1, 1'b0, IRQ_STATUS, 32'h0, 3'd2, 0);
+      u_ahb.push(1'b1, 1'b0, STATUS, 32'h0, 3'd2, 0);
+      u_ahb.push(1'b1, 1'b0, STEP_CYCLES, 32'h0, 3'd2, 0);
       run_queue("core reset at the step's end");
-      status = u_ahb.r_rdata[0];
-      causes = u_ahb.r_rdata[1];
-      check_true($sformatf("core reset %0.1f ns before the step's end: STATUS %02h with IRQ_STATUS %0h",
-                           20.0 - 0.5 * trial, status, causes),
-                 ((status & 32'hFFFF_FFBF) == 32'h2A && causes[31:1] == 31'h2)
-                 || ((status & 32'hFFFF_FFBF) == 32'hA4 && causes[31:1] == 31'h1));
-      normal = normal + int'(status[DONE]);
-      pin_after_edge(0, 1'b1);
-      wait_ready("core reset at the step's end");
+      causes = u_ahb.r_rdata[0];
+      status = u_ahb.r_rdata[1];
+      if (trial < 0) begin
+        reference_cycles = u_ahb.r_rdata[2];
+        check32("STATUS after the reference step", status, ended_status);
+        check32("IRQ_STATUS after the reference step", causes, ended_causes);
+        $display("reference step: end result taken at fab_clk edge %0d, STEP_CYCLES %0d",
+                 end_edge, reference_cycles);
+        continue;
+      end
+      aborted[trial] = status[ABORTED];
+      if (status[ABORTED]) begin
+        $display("core reset %0d edges from the end result: aborted, STATUS %02h, IRQ_STATUS %0h",
+                 offset, status, causes);
+        check_true($sformatf("step aborted by a core reset at offset %0d: STATUS %02h, IRQ_STATUS %0h",
+                             offset, status, causes),
+                   (status & 32'hFFFF_FFBF) == 32'hA4 && causes == 32'h2);
+      end else begin
+        $display("core reset %0d edges from the end result: ended, STATUS %02h, IRQ_STATUS %0h",
+                 offset, status, causes);
+        check_true($sformatf("step ended before a core reset at offset %0d: STATUS %02h, IRQ_STATUS %0h",
+                             offset, status, causes),
+                   (status & 32'hFFFF_FFBF) == (ended_status | (32'h1 << CORE_RESET))
+                   && causes == ended_causes);
+        check32($sformatf("STEP_CYCLES of the step ended before a core reset at offset %0d", offset),
+                u_ahb.r_rdata[2], reference_cycles);
+      end
     end
-    $display("core reset at the step's end: %0d of 40 steps ended normally", normal);
-    check_true("core reset at the step's end: both outcomes seen", normal > 0 && normal < 40);
+
+    // every aborted offset before every ended one
+    aborted_count = 0;
+    last_aborted  = FIRST_OFFSET - 1;
+    first_ended   = FIRST_OFFSET + OFFSETS;
+    for (int trial = OFFSETS - 1; trial >= 0; trial--) begin
+      aborted_count = aborted_count + int'(aborted[trial]);
+      if (aborted[trial] && last_aborted < FIRST_OFFSET) begin
+        last_aborted = FIRST_OFFSET + trial;
+      end
+      if (!aborted[trial]) begin
+        first_ended = FIRST_OFFSET + trial;
+      end
+    end
+    $display("core reset at the step's end: %0d of %0d offsets aborted, last aborted %0d, first ended %0d",
+             aborted_count, OFFSETS, last_aborted, first_ended);
+    check_true("core reset at the step's end: both outcomes seen",
+               aborted_count > 0 && aborted_count < OFFSETS);
+    check_true("core reset at the step's end: aborted offsets before ended ones",
+               last_aborted < first_ended);
+    pin_after_edge(0, 1'b1);
+    wait_ready("core reset at the step's end");
     load_atoms(0);
     u_ahb.clear();
     u_ahb.push(1'b1, 1'b1, CONTROL, 32'h2, 3'd2, 0);
@@ -2280,6 +2515,8 @@
     expect_status(8'hFF, 8'h02, "converged step with ITER_CAP set");
     reg_write(IRQ_STATUS, 32'h4);
     finish_step(1);
+    check_true("irq cause rule judged a raise of every cause",
+               causes_judged[0] > 0 && causes_judged[1] > 0 && causes_judged[2] > 0);
   endtask
 
   // ==========================================================================
