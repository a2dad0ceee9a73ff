--- a/rtl/link_transmitter.sv
+++ b/rtl/link_transmitter.sv
@@ -6,6 +6,7 @@
   input  logic       core_run,
   input  logic       link_run,
   input  logic       link_up,
+  input  logic       down,
   input  logic       scan_en,
   input  logic       in_credit,
   output logic [3:0] out_data,
@@ -24,6 +25,10 @@
   logic            full;
   logic            write;
   logic [7:0][8:0] entry;
+  logic            flush_request;
+  logic            flush_done_core;
+  logic            held;
+  logic            flush_wanted;
 
   // link side
   logic [3:0]      write_gray_link;
@@ -33,7 +38,11 @@
   logic [3:0]      read_next;
   logic            read_advance;
   logic            read_clk;
+  logic            lost;
   logic            flush;
+  logic            request_link;
+  logic            flush_done;
+  logic            stale;
   logic            not_empty;
   logic [8:0]      head;
   logic            credit_line;
@@ -46,7 +55,7 @@
 
   // fifo write
   assign full = write_gray == {~read_gray_core[3:2], read_gray_core[1:0]};
-  assign transmit_ready = core_run & !full;
+  assign transmit_ready = core_run & !full & !held;
   assign write = transmit_valid & transmit_ready;
   assign write_next = write_pointer + 4'd1;
 
@@ -94,6 +103,32 @@
     );
   end
 
+  // flush handshake
+  // the core writes nothing from a loss until the link side has dropped every entry written before it,
+  // because a loss can end before the last writes cross, and those would follow the neighbour's reset
+  assign held = down | flush_wanted | (flush_request != flush_done_core);
+
+  // a loss seen while a request is out asks again once it is answered, so that the last request always
+  // reaches the link side after the link is back
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      flush_request <= 1'b0;
+      flush_wanted <= 1'b0;
+    end else if ((down || flush_wanted) && (flush_request == flush_done_core)) begin
+      flush_request <= !flush_request;
+      flush_wanted <= 1'b0;
+    end else if (down) begin
+      flush_wanted <= 1'b1;
+    end
+  end
+
+  sync_cell u_done_sync (
+    .clk   (core_clk),
+    .rst_n (core_rst_n),
+    .d     (flush_done),
+    .q     (flush_done_core)
+  );
+
   // fifo read
   for (genvar i = 0; i < 4; i++) begin : g_write_sync
     sync_cell u_sync (
@@ -110,10 +145,40 @@
                               ^write_gray_link[3:0]};
 
   // tokens left when the link is down or the port is in reset are dropped
-  assign flush = !link_run | !link_up;
+  sync_cell u_request_sync (
+    .clk   (link_clk),
+    .rst_n (link_rst_n),
+    .d     (flush_request),
+    .q     (request_link)
+  );
+
+  always_ff @(posedge link_clk or negedge link_rst_n) begin
+    if (!link_rst_n) begin
+      flush_done <= 1'b0;
+    end else begin
+      flush_done <= request_link;
+    end
+  end
+
+  // link credit is cleared on the loss alone, since the neighbour may grant again during the flush
+  assign lost = !link_run | !link_up;
+  assign flush = lost | (request_link != flush_done);
+
+  // nothing is sent after a loss until a flush that the core asked for, since an entry written just
+  // before the loss can cross after the link's own flush and find credit at once
+  always_ff @(posedge link_clk or negedge link_rst_n) begin
+    if (!link_rst_n) begin
+      stale <= 1'b1;
+    end else if (lost) begin
+      stale <= 1'b1;
+    end else if (request_link != flush_done) begin
+      stale <= 1'b0;
+    end
+  end
+
   assign not_empty = write_gray_link != read_gray;
   assign head = entry[read_pointer[2:0]];
-  assign start = !second_half & !flush & not_empty & (credit != 9'd0);
+  assign start = !second_half & !flush & !stale & not_empty & (credit != 9'd0);
   assign read_advance = start | (flush & not_empty);
   assign read_next = flush ? write_binary_link : read_pointer + 4'd1;
 
@@ -142,7 +207,7 @@
   always_ff @(posedge link_clk or negedge link_rst_n) begin
     if (!link_rst_n) begin
       credit <= 9'd0;
-    end else if (flush) begin
+    end else if (lost) begin
       credit <= 9'd0;
     end else begin
       credit <= credit + {8'd0, credit_line} - {8'd0, start};
--- a/rtl/link_port.sv
+++ b/rtl/link_port.sv
@@ -99,6 +99,7 @@
     .core_run       (core_run),
     .link_run       (link_run),
     .link_up        (link_up),
+    .down           (down),
     .scan_en        (scan_en),
     .in_credit      (in_credit),
     .out_data       (out_data),
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -10,7 +10,8 @@
 from kittiwake_model import (  # noqa: E402
     Assembler, Case, CHIP_ROUTES, END, PAUSE, ABORT, CREDREQ, LINE_RESET, MASK, NORTH, EAST, SOUTH, WEST,
     FLAG_LOADER, FLAG_RESYNC, FLAG_WAKE_SOURCE, FLAG_WAKE_SINK,
-    TX_LINK_RESET, TX_CHIP_RESET, TX_SEGMENT, TX_MEASURE, TX_WAKE, TX_CHECK, TX_GRANTS, TX_RAW, RX_SEGMENT, RX_ABORT,
+    TX_WAIT_RX, TX_LINK_RESET, TX_CHIP_RESET, TX_SEGMENT, TX_MEASURE, TX_WAKE, TX_CHECK, TX_GRANTS, TX_RAW,
+    RX_SEGMENT, RX_ABORT,
     Node, config_commands, send_config, program_writes, data_row, control_row, encode_i, encode_r, register,
 )
 
@@ -1987,6 +1988,14 @@
 
     case.expect_received()
     case.params["stall_limit"] = 200
+
+    # The overlap sweep of DR-29 runs first, and the traffic above waits behind its chip resets, so that the
+    # credit and grant checks at the end of the run still cover the review traffic. The sweep is added only
+    # after the model has run the lists above, because the model knows nothing of chip resets.
+    review_endpoints = list(case.endpoints)
+    resets = overlap_sequence(case, OVERLAP_REVIEW_BASE, overlap_passes(OVERLAP_REVIEW_DELAYS),
+                              output_reset=OVERLAP_SHORTEST_RESET, reset_at_end=True)
+    hold_for_chip_resets(review_endpoints, resets)
     return case
 
 
@@ -2979,17 +2988,23 @@
 OVERLAP_OUTPUT_RESET = 6
 # the input reset falls in the idle gap after the third slow token of the cut packet
 OVERLAP_CUT = 34
+# The review run sweeps the delays round -3 and +1, where the RTL before the DR-29 fix let the cut packet
+# out again, because the whole sweep does not fit the bench's transmit list beside the review traffic. Its
+# output resets are the shortest that a receiver takes for a lost link, four cycles of the reset line
+# state, at which a transmitter could still send a stale entry before the core's flush reached it.
+OVERLAP_REVIEW_DELAYS = range(-5, 4)
+OVERLAP_SHORTEST_RESET = 4
+OVERLAP_REVIEW_BASE = 72
 
 
 def overlap_passes(delays=OVERLAP_DELAYS, phases=OVERLAP_PHASES):
     return [(delay, phase) for delay in delays for phase in range(phases)]
 
 
-def build_overlap(pairs=OVERLAP_PAIRS, passes=None, cut=OVERLAP_CUT, input_reset=OVERLAP_INPUT_RESET,
-                  output_reset=OVERLAP_OUTPUT_RESET):
-    if passes is None:
-        passes = overlap_passes()
-    case = Case("overlap", timeout_us=60 + 5 * len(pairs) * len(passes))
+def overlap_sequence(case, base, passes, pairs=OVERLAP_PAIRS, cut=OVERLAP_CUT, input_reset=OVERLAP_INPUT_RESET,
+                     output_reset=OVERLAP_OUTPUT_RESET, reset_at_end=False):
+    """Append the sweep to a case and return the number of chip resets it issues."""
+    case.timeout_us += 5 * len(pairs) * len(passes)
     loader = new_loader(case, NORTH)
 
     # a sender on the input link and its reader beyond the output check the path after each pass;
@@ -2997,14 +3012,15 @@
     groups = []
     current_phase = 0
     for index, (source_link, output) in enumerate(pairs):
-        end = OVERLAP_BASE + index
+        end = base + index
         sender = case.endpoint(NEIGHBOUR[source_link], end, NEIGHBOUR[output] + (end,), flags=FLAG_RESYNC)
         reader = case.endpoint(NEIGHBOUR[output], end, NEIGHBOUR[source_link] + (end,))
         sink = case.endpoint(NEIGHBOUR[output], end + len(pairs), NEIGHBOUR[source_link] + (end + len(pairs),))
         groups.append((source_link, output, sender, reader, sink))
 
-    # one chip reset after each pair but the last, so that senders already set up never resync into a link
-    # that is down
+    # one chip reset after each pair, so that senders already set up never resync into a link that is
+    # down; after the last pair only when other traffic follows
+    resets = len(groups) if reset_at_end else len(groups) - 1
     for index, (source_link, output, sender, reader, sink) in enumerate(groups):
         if index > 0:
             loader.action(TX_SEGMENT, 0, 0)
@@ -3040,13 +3056,37 @@
             sender.word(value)
             reader.expect(data_row(value))
 
-        if index < len(groups) - 1:
+        if index < resets:
             sender.wait_rx(reader, len(reader.expected))
             sender.delay(300)
+            # link_clk goes back to its starting phase, so the traffic after the last reset runs at the
+            # run's own link phase
+            if index == len(groups) - 1 and current_phase:
+                sender.action(TX_STRETCH, 0, (OVERLAP_PHASES - current_phase) * OVERLAP_PHASE_STEP_PS)
             sender.action(TX_CHIP_RESET, 0, 160)
+    return resets
+
+
+def build_overlap(pairs=OVERLAP_PAIRS, passes=None, cut=OVERLAP_CUT, input_reset=OVERLAP_INPUT_RESET,
+                  output_reset=OVERLAP_OUTPUT_RESET):
+    if passes is None:
+        passes = overlap_passes()
+    case = Case("overlap", timeout_us=60)
+    overlap_sequence(case, OVERLAP_BASE, passes, pairs, cut, input_reset, output_reset)
     return case
 
 
+def hold_for_chip_resets(endpoints, resets):
+    """Start each endpoint's lists only after the given number of chip resets."""
+    held = {endpoint.index for endpoint in endpoints}
+    for endpoint in endpoints:
+        # a wait on a held endpoint counts its segment markers among the rows received
+        endpoint.transmit[:] = [(TX_SEGMENT, 0, 0, 0)] * resets + [
+            (kind, count, extra, value + resets if kind == TX_WAIT_RX and extra in held else value)
+            for kind, count, extra, value in endpoint.transmit]
+        endpoint.expected[:0] = [((RX_SEGMENT, 0), MASK, 0)] * resets
+
+
 BUILDERS = {
     "isa": build_isa,
     "channels": build_channels,
