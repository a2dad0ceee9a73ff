--- a/rtl/switch_input.sv
+++ b/rtl/switch_input.sv
@@ -17,6 +17,7 @@
   input  logic        request_grant,
   output logic        request_next_valid,
   output logic [1:0]  request_next_link,
+  output logic        request_release,
   output logic        link_valid,
   output logic [8:0]  link_token,
   input  logic        link_taken,
@@ -187,11 +188,13 @@
       end
     endcase
 
-    // a packet cut by the link going down is closed towards wherever it was going
+    // A packet cut by the link going down is closed towards wherever it was going. One granted an output
+    // that has not taken its first header token yet gives the output back instead, since nothing of it
+    // has left.
     if (down) begin
       consume = 1'b0;
       case (state)
-        EMIT_X, EMIT_Y, EMIT_END, PASS_LINK: state_next = ABORT_LINK;
+        EMIT_Y, EMIT_END, PASS_LINK: state_next = ABORT_LINK;
         PASS_LOCAL: state_next = ABORT_LOCAL;
         ABORT_LINK, ABORT_LOCAL: ;
         default: state_next = HEAD_X;
@@ -249,6 +252,7 @@
   // towards the outputs
   assign request_valid = !down & (state == WAIT);
   assign request_link = target;
+  assign request_release = down & (state == EMIT_X);
 
   // A header that will wait in the next cycle keeps its output from being offered to local in. A header
   // granted in this cycle counts too: its output is then held by this input, so the extra cycle changes no
--- a/rtl/token_switch.sv
+++ b/rtl/token_switch.sv
@@ -38,6 +38,7 @@
   logic [3:0]      request_grant;
   logic [3:0]      request_next_valid;
   logic [3:0][1:0] request_next_link;
+  logic [3:0]      request_release;
   logic [3:0]      input_link_valid;
   logic [3:0][8:0] input_link_token;
   logic [3:0]      input_link_taken;
@@ -99,6 +100,7 @@
       .request_grant      (request_grant[i]),
       .request_next_valid (request_next_valid[i]),
       .request_next_link  (request_next_link[i]),
+      .request_release    (request_release[i]),
       .link_valid         (input_link_valid[i]),
       .link_token         (input_link_token[i]),
       .link_taken         (input_link_taken[i]),
@@ -231,7 +233,7 @@
       end else if (|output_grant[t]) begin
         holder_next = output_grant[t];
         reserved_next = output_grant[t][4];
-      end else if (output_load[t] && output_last[t]) begin
+      end else if ((output_load[t] && output_last[t]) || (|(holder[t][3:0] & request_release))) begin
         holder_next = 5'd0;
       end
     end
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -1995,6 +1995,10 @@
     review_endpoints = list(case.endpoints)
     resets = overlap_sequence(case, OVERLAP_REVIEW_BASE, overlap_passes(OVERLAP_REVIEW_DELAYS),
                               output_reset=OVERLAP_SHORTEST_RESET, reset_at_end=True)
+
+    # a short grant-cut sweep follows, in a chip reset of its own since it sets the node up again
+    resets += grant_cut_sequence(case, GRANT_CUT_BASE, GRANT_CUT_REVIEW_OFFSETS, loader_end=GRANT_CUT_REVIEW_LOADER,
+                                 resets_before=resets, reset_at_end=True, phase_ps=GRANT_CUT_PHASE_PS)
     hold_for_chip_resets(review_endpoints, resets)
     return case
 
@@ -2888,6 +2892,12 @@
 GRANT_CUT_LONG_TOKENS = 12
 GRANT_CUT_TAIL_TOKENS = 8
 GRANT_CUT_RESET = 10
+# The review run sweeps the five core cycles from the one ahead of the grant to the one that sends two
+# header tokens and ABORT, at the link phase of the grant-cut run, because the whole sweep does not fit the
+# bench's transmit list beside the review traffic.
+GRANT_CUT_REVIEW_OFFSETS = range(126, 151)
+GRANT_CUT_REVIEW_LOADER = 1
+GRANT_CUT_PHASE_PS = 3100
 
 
 def grant_cut_sequence(case, base, offsets, loader_end=0, resets_before=0, reset_at_end=False, phase_ps=0):
