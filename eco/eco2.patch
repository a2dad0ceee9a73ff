--- a/rtl/switch_input.sv
+++ b/rtl/switch_input.sv
@@ -250,8 +250,11 @@
   assign request_valid = !down & (state == WAIT);
   assign request_link = target;
 
-  // a header that will wait in the next cycle keeps its output from being offered to local in
-  assign request_next_valid = state_next == WAIT;
+  // A header that will wait in the next cycle keeps its output from being offered to local in. A header
+  // granted in this cycle counts too: its output is then held by this input, so the extra cycle changes no
+  // offer, and the flag no longer waits for the grant and the packet state.
+  assign request_next_valid = !down & ((state == WAIT)
+                                     | ((state == HEAD_END) & input_valid & is_data & !deliver_local & deliver_link));
   assign request_next_link = header_load ? route : target;
 
   always_comb begin
--- a/rtl/token_switch.sv
+++ b/rtl/token_switch.sv
@@ -56,6 +56,14 @@
   logic [3:0]      can_load;
   logic [3:0][4:0] output_request;
   logic [3:0][4:0] output_grant;
+  logic [3:0][4:0] arbiter_request;
+  logic [3:0][4:0] arbiter_grant;
+  logic [3:0]      local_turn;
+  logic [3:0]      local_due;
+  logic [3:0]      links_while_claimed;
+  logic [3:0]      link_waiting;
+  logic [3:0]      local_ahead;
+  logic [3:0]      link_since_local;
   logic [3:0]      local_first;
   logic [3:0]      local_send;
   logic [3:0]      link_send;
@@ -134,14 +142,67 @@
     end
     assign output_request[t][4] = claims_open & local_in_claim[t] & !(|output_request[t][3:0]);
 
+    // Waiting link headers go first, since a waiting header stalls its whole input buffer. Once a link packet
+    // has been granted while local in claimed, local in's claim goes ahead of them, so local in waits for at
+    // most one link packet after the one that holds the output. That grant bypasses the arbiter, whose
+    // window then stays on the link inputs.
+    assign local_turn[t] = claims_open & local_in_claim[t] & local_due[t] & (|output_request[t][3:0]);
+    assign arbiter_request[t] = output_request[t] & {5{!local_turn[t]}};
+
     round_robin_arbiter #(.WIDTH(5)) u_arbiter (
       .clk     (clk),
       .rst_n   (rst_n),
       .scan_en (scan_en),
-      .request (output_request[t]),
-      .grant   (output_grant[t])
+      .request (arbiter_request[t]),
+      .grant   (arbiter_grant[t])
     );
 
+    assign output_grant[t] = local_turn[t] ? 5'b10000 : arbiter_grant[t];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        local_due[t] <= 1'b0;
+      end else if (output_grant[t][4] || local_first[t]) begin
+        local_due[t] <= 1'b0;
+      end else if ((|output_grant[t][3:0]) && local_in_claim[t]) begin
+        local_due[t] <= 1'b1;
+      end
+    end
+
+    // while local in claims, at most one link packet is granted before it; the flag serves the assertion only
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        links_while_claimed[t] <= 1'b0;
+      end else begin
+        local_turn_bound: assert (!(links_while_claimed[t] && local_in_claim[t] && (|output_grant[t][3:0])));
+        if (output_grant[t][4] || local_first[t] || !local_in_claim[t]) begin
+          links_while_claimed[t] <= 1'b0;
+        end else if (|output_grant[t][3:0]) begin
+          links_while_claimed[t] <= 1'b1;
+        end
+      end
+    end
+
+    // Local in goes ahead of a waiting link header only once a link packet has been granted since local in last
+    // took the output, so a link header waits for at most one local packet per link packet. The flag serves the
+    // assertion only.
+    assign link_waiting[t] = |(request_valid & {request_link[3] == t, request_link[2] == t, request_link[1] == t,
+                                                request_link[0] == t});
+    assign local_ahead[t] = (output_grant[t][4] | (local_first[t] & !reserved[t])) & link_waiting[t];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        link_since_local[t] <= 1'b0;
+      end else begin
+        link_turn_bound: assert (!(local_ahead[t] && !link_since_local[t]));
+        if (output_grant[t][4] || local_first[t]) begin
+          link_since_local[t] <= 1'b0;
+        end else if (|output_grant[t][3:0]) begin
+          link_since_local[t] <= 1'b1;
+        end
+      end
+    end
+
     // local in sends only what the output can take
     assign local_send[t] = local_here;
     assign link_send[t] = (|(holder[t][3:0] & input_link_valid)) & can_load[t];
--- a/tb/bench_links.svh
+++ b/tb/bench_links.svh
@@ -57,8 +57,7 @@
   realtime arbiter_last [MAX_ENDPOINTS];
   realtime header_start [LINKS];
   int local_stream [LINKS];
-  int local_sources [LINKS];
-  bit local_wait_check = 1'b0;
+  int local_waited [LINKS];
   bit tx_token_header_end [LINKS];
   longint link_cycles = 0;
 
@@ -119,7 +118,7 @@
       link_downs[link] = 0;
       link_packets[link] = 0;
       local_stream[link] = -1;
-      local_sources[link] = 0;
+      local_waited[link] = 0;
     end
   endtask
 
@@ -362,17 +361,15 @@
     arbiter_last[target] = header_start[link];
   endtask
 
-  // local in is the fifth input of each link output's round robin, so while a local stream has a row and
-  // credit to send, no link input takes the output twice between two packets from local in; the stream's
-  // thread keeps rows queued, so its packets show when local in claims. The check fails on the RTL
-  // (design review DR-30), so it runs only with +local_wait_check, outside the sign-off bench.
+  // While a local stream has a row and credit to send, the output takes at most LOCAL_WAIT_PACKETS link
+  // packets between two packets from local in. The stream's thread keeps rows queued, so its packets show
+  // when local in claims.
   task automatic local_in_check(int link, int target);
     int partner;
     int stream;
-    int source;
     partner = find_endpoint(endpoint_dx[target], endpoint_dy[target], endpoint_dend[target]);
     if (partner < 0) begin
-      local_sources[link] = 0;
+      local_waited[link] = 0;
       if (endpoint_flags[target] & FLAG_FAIR)
         local_stream[link] = target;
       return;
@@ -385,18 +382,16 @@
       local_stream[link] = -1;
       return;
     end
-    source = endpoint_link[partner];
-    if (local_sources[link] & (1 << source))
-      error($sformatf("link %0d: link input %0d took the output twice while local in waited to send to %s", link,
-                      source, endpoint_name(stream)));
-    local_sources[link] |= 1 << source;
+    local_waited[link]++;
+    if (local_waited[link] > LOCAL_WAIT_PACKETS)
+      error($sformatf("link %0d: %0d link packets in a row, the last from link input %0d, while local in waited to send to %s",
+                      link, local_waited[link], endpoint_link[partner], endpoint_name(stream)));
   endtask
 
   task automatic packet_granted(int link, int target);
     int others;
     link_packets[link]++;
-    if (local_wait_check)
-      local_in_check(link, target);
+    local_in_check(link, target);
     if (endpoint_flags[target] & FLAG_FAIR)
       arbiter_check(link, target);
     if (!(endpoint_flags[target] & FLAG_FAIR) || fair_count[target] == 0)
--- a/tb/kittiwake_tb.sv
+++ b/tb/kittiwake_tb.sv
@@ -9,8 +9,10 @@
   localparam int PACKET_TOKENS = 40;
   localparam int INPUT_ENTRIES = 256;
   localparam int RESET_CYCLES_SEEN = 4;
-  // a link output arbitrates among four link inputs and local in
-  localparam int FAIR_GRANTS = 5;
+  // a link output grants local in's claim after at most one link packet beyond the one in progress, so a
+  // link header waits for at most three link packets and four local ones besides the one in progress
+  localparam int FAIR_GRANTS = 8;
+  localparam int LOCAL_WAIT_PACKETS = 2;
   localparam int FAIR_MARGIN_CYCLES = 40;
   localparam int FAIR_QUEUE = 16;
   // a grant shows at the pins up to a full transmit FIFO and output register later
@@ -181,7 +183,6 @@
     test_mode = $test$plusargs("test_mode");
     neighbour_period_ns = test_mode ? core_period_ns : link_period_ns;
     verbose = $test$plusargs("verbose");
-    local_wait_check = $test$plusargs("local_wait_check");
     if (!$value$plusargs("trace_link=%d", trace_link))
       trace_link = -1;
     random_state = seed;
--- a/tests/formal/output_turn.sby
+++ b/tests/formal/output_turn.sby
@@ -0,0 +1,22 @@
+[options]
+mode prove
+multiclock on
+
+[engines]
+abc pdr
+
+[script]
+read_slang --top output_turn_proof kittiwake_pkg.sv cell_models.sv clock_gate.sv round_robin_arbiter.sv switch_input.sv token_switch.sv output_turn_proof.sv
+prep -top output_turn_proof
+# the other invariants of token_switch hold only for the channel-end unit's protocol, which the proof leaves free
+chformal -assert -remove w:* %n c:*turn_bound* %d
+select -assert-count 8 t:$check r:FLAVOR=assert %i
+
+[files]
+../../rtl/kittiwake_pkg.sv
+../../rtl/clock_gate.sv
+../../rtl/round_robin_arbiter.sv
+../../rtl/switch_input.sv
+../../rtl/token_switch.sv
+../../tb/cell_models.sv
+output_turn_proof.sv
--- a/tests/formal/output_turn_proof.sv
+++ b/tests/formal/output_turn_proof.sv
@@ -0,0 +1,77 @@
+module output_turn_proof (
+  input logic            clk,
+  input logic            rst_n,
+  input logic [15:0]     node_id,
+  input logic            node_valid,
+  input logic [7:0]      route_table,
+  input logic            route_valid,
+  input logic [3:0]      link_in_valid,
+  input logic [3:0][8:0] link_in_token,
+  input logic [3:0]      link_out_ready,
+  input logic [3:0]      link_down,
+  input logic            local_in_valid,
+  input logic [8:0]      local_in_token,
+  input logic [2:0]      local_in_port,
+  input logic            local_in_open,
+  input logic [2:0]      local_in_owner,
+  input logic [7:0]      local_in_channel,
+  input logic [3:0]      local_in_claim
+);
+
+  logic started = 1'b0;
+
+  // every run starts in reset
+  always_ff @(posedge clk) begin
+    started <= 1'b1;
+  end
+
+  always_comb begin
+    if (!started) begin
+      assume (!rst_n);
+    end
+  end
+
+  logic [3:0] local_in_free;
+
+  // the channel-end unit offers a first token only to an output that is free for it
+  always_comb begin
+    if (started && local_in_valid && local_in_open && !local_in_port[2]) begin
+      assume (local_in_free[local_in_port[1:0]]);
+    end
+  end
+
+  // scan enable opens every clock gate and loads registers out of turn, which only scan shift does
+  token_switch u_switch (
+    .clk               (clk),
+    .rst_n             (rst_n),
+    .scan_en           (1'b0),
+    .node_id           (node_id),
+    .node_valid        (node_valid),
+    .route_table       (route_table),
+    .route_valid       (route_valid),
+    .link_in_valid     (link_in_valid),
+    .link_in_token     (link_in_token),
+    .link_in_ready     (),
+    .link_out_valid    (),
+    .link_out_token    (),
+    .link_out_ready    (link_out_ready),
+    .link_down         (link_down),
+    .local_in_valid    (local_in_valid),
+    .local_in_token    (local_in_token),
+    .local_in_port     (local_in_port),
+    .local_in_open     (local_in_open),
+    .local_in_owner    (local_in_owner),
+    .local_in_channel  (local_in_channel),
+    .local_in_claim    (local_in_claim),
+    .local_in_free     (local_in_free),
+    .local_in_room     (),
+    .local_in_held     (),
+    .local_in_yield    (),
+    .local_in_turn     (),
+    .local_out_valid   (),
+    .local_out_token   (),
+    .local_out_channel (),
+    .local_out_source  ()
+  );
+
+endmodule
