--- a/rtl/reduce_chain.sv
+++ b/rtl/reduce_chain.sv
@@ -23,9 +23,12 @@
   output logic [63:0] red_out_data
 );
 
-  localparam logic [1:0] OWN_NONE = 2'd0;
-  localparam logic [1:0] OWN_RUN  = 2'd1;
-  localparam logic [1:0] OWN_DONE = 2'd2;
+  // OWN_ENDED keeps the tag of a step that was combined or given up, so that
+  // a newer word arriving before the next START waits for it
+  localparam logic [1:0] OWN_NONE  = 2'd0;
+  localparam logic [1:0] OWN_RUN   = 2'd1;
+  localparam logic [1:0] OWN_DONE  = 2'd2;
+  localparam logic [1:0] OWN_ENDED = 2'd3;
 
   localparam logic [1:0] FROM_ARRIVAL = 2'd0;
   localparam logic [1:0] FROM_HELD    = 2'd1;
@@ -108,6 +111,7 @@
   logic [3:0]  held_tag;
   logic        own_run;
   logic        own_done;
+  logic        own_ended;
   logic        combinable;
   logic        stale;
   logic        own_superseded;
@@ -116,6 +120,7 @@
   assign held_tag       = held_data[63:60];
   assign own_run        = own_state == OWN_RUN;
   assign own_done       = own_state == OWN_DONE;
+  assign own_ended      = own_state == OWN_ENDED;
   assign combinable     = combining & own_done & held_valid & (held_tag == own_tag);
   assign own_superseded = own_done & held_valid & newer(held_tag, own_tag);
   assign stale          = held_valid
@@ -161,6 +166,8 @@
         own_clear = 1'b1;
       end else if (own_run & ((arrival_tag == own_tag) | newer(arrival_tag, own_tag))) begin
         hold = 1'b1;
+      end else if (own_ended & newer(arrival_tag, own_tag)) begin
+        hold = 1'b1;
       end else begin
         send = 1'b1;
       end
@@ -198,7 +205,7 @@
       end else if (step_end & own_run) begin
         own_state <= OWN_DONE;
       end else if (own_clear | own_superseded) begin
-        own_state <= OWN_NONE;
+        own_state <= OWN_ENDED;
       end
 
       if (step_end & own_run & chain_enable & chain_head) begin
--- a/rtl/stream_ctrl.sv
+++ b/rtl/stream_ctrl.sv
@@ -45,6 +45,7 @@
   logic         force_enable_seen;
   logic [9:0]   force_expected;
   logic         force_match;
+  logic         force_wanted;
   logic         force_drop;
   logic         force_pop;
   logic         force_open;
@@ -70,13 +71,16 @@
 
   // index and parity check
   assign force_match = (force_head[104:96] == force_expected[8:0])
-                     & (force_head[105] == step_parity)
-                     & (force_expected < atom_count);
+                     & (force_head[105] == step_parity);
 
-  assign force_valid = force_enable & force_head_valid & force_match;
-  assign force_drop  = force_enable & force_head_valid & ~force_match;
-  assign force_pop   = force_drop | (force_valid & force_ready);
-  assign force_data  = force_head[95:0];
+  // Once the step's words are all forwarded the head word stays where it is.
+  // The entries then fill, ready falls, and the word is checked in the next
+  // phase 1.
+  assign force_wanted = force_enable & force_head_valid & (force_expected < atom_count);
+  assign force_valid  = force_wanted & force_match;
+  assign force_drop   = force_wanted & ~force_match;
+  assign force_pop    = force_drop | (force_valid & force_ready);
+  assign force_data   = force_head[95:0];
 
   // The expected index rests at zero outside phase 1, so that the first word
   // of a step is checked against atom 0 in the cycle force_enable rises.
