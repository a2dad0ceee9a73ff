module token_switch
  import kittiwake_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [15:0]     node_id,
  input  logic            node_valid,
  input  logic [7:0]      route_table,
  input  logic            route_valid,
  input  logic [3:0]      link_in_valid,
  input  logic [3:0][8:0] link_in_token,
  output logic [3:0]      link_in_ready,
  output logic [3:0]      link_out_valid,
  output logic [3:0][8:0] link_out_token,
  input  logic [3:0]      link_out_ready,
  input  logic [3:0]      link_down,
  input  logic            local_in_valid,
  input  logic [8:0]      local_in_token,
  input  logic [2:0]      local_in_port,
  input  logic            local_in_open,
  input  logic [2:0]      local_in_owner,
  input  logic [7:0]      local_in_channel,
  input  logic [3:0]      local_in_claim,
  output logic [3:0]      local_in_free,
  output logic [3:0]      local_in_room,
  output logic [3:0]      local_in_held,
  output logic [3:0]      local_in_yield,
  output logic            local_in_turn,
  output logic            local_out_valid,
  output logic [8:0]      local_out_token,
  output logic [7:0]      local_out_channel,
  output logic [2:0]      local_out_source
);

  logic [3:0]      request_valid;
  logic [3:0][1:0] request_link;
  logic [3:0]      request_grant;
  logic [3:0]      request_next_valid;
  logic [3:0][1:0] request_next_link;
  logic [3:0]      input_link_valid;
  logic [3:0][8:0] input_link_token;
  logic [3:0]      input_link_taken;
  logic [3:0]      input_local_valid;
  logic [3:0][8:0] input_local_token;
  logic [3:0][7:0] input_local_channel;
  logic [3:0]      input_local_taken;

  logic            local_in_link;
  logic            local_in_local;
  logic            local_in_last;

  logic [3:0][4:0] holder;
  logic [3:0]      reserved;
  logic [3:0][2:0] owner;
  logic [3:0]      can_load;
  logic [3:0][4:0] output_request;
  logic [3:0][4:0] output_grant;
  logic [3:0]      local_first;
  logic [3:0]      local_send;
  logic [3:0]      link_send;
  logic [3:0]      output_load;
  logic [3:0][8:0] output_token;
  logic [3:0]      output_last;
  logic [3:0]      free_next;

  logic [3:0]      local_grant;
  logic [8:0]      local_token;
  logic [7:0]      local_channel;
  logic [2:0]      local_source;
  logic            local_load;
  logic            local_clk;
  logic            turn_used;

  // link inputs
  for (genvar i = 0; i < 4; i++) begin : g_input
    switch_input u_input (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .node_id            (node_id),
      .node_valid         (node_valid),
      .route_table        (route_table),
      .route_valid        (route_valid),
      .down               (link_down[i]),
      .receive_valid      (link_in_valid[i]),
      .receive_token      (link_in_token[i]),
      .receive_ready      (link_in_ready[i]),
      .request_valid      (request_valid[i]),
      .request_link       (request_link[i]),
      .request_grant      (request_grant[i]),
      .request_next_valid (request_next_valid[i]),
      .request_next_link  (request_next_link[i]),
      .link_valid         (input_link_valid[i]),
      .link_token         (input_link_token[i]),
      .link_taken         (input_link_taken[i]),
      .local_valid        (input_local_valid[i]),
      .local_token        (input_local_token[i]),
      .local_channel      (input_local_channel[i]),
      .local_taken        (input_local_taken[i])
    );
  end

  // local in
  assign local_in_link = local_in_valid & !local_in_port[2];
  assign local_in_local = local_in_valid & local_in_port[2];
  assign local_in_last = local_in_token[8]
                       & ((local_in_token[7:0] == TOKEN_END)
                        | (local_in_token[7:0] == TOKEN_PAUSE)
                        | (local_in_token[7:0] == TOKEN_ABORT));

  // link outputs
  for (genvar t = 0; t < 4; t++) begin : g_output
    logic       output_clk;
    logic       local_here;
    logic       claims_open;
    logic       waiting_next;
    logic [4:0] holder_next;
    logic       reserved_next;
    logic [8:0] held_token;
    logic [8:0] token_register;
    logic       cut;
    logic       discard;

    assign local_here = local_in_link & (local_in_port[1:0] == t);
    assign local_first[t] = local_here & local_in_open;
    assign discard = link_down[t] | cut;
    assign can_load[t] = discard | !link_out_valid[t] | link_out_ready[t];

    // a first token from local in takes the output in this cycle, so nothing else may claim it
    assign claims_open = (holder[t] == 5'd0) & !local_first[t];
    for (genvar i = 0; i < 4; i++) begin : g_request
      assign output_request[t][i] = claims_open & request_valid[i] & (request_link[i] == t);
    end
    assign output_request[t][4] = claims_open & local_in_claim[t] & !(|output_request[t][3:0]);

    round_robin_arbiter #(.WIDTH(5)) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .request (output_request[t]),
      .grant   (output_grant[t])
    );

    // local in sends only what the output can take
    assign local_send[t] = local_here;
    assign link_send[t] = (|(holder[t][3:0] & input_link_valid)) & can_load[t];
    assign output_load[t] = local_send[t] | link_send[t];

    always_comb begin
      held_token = '0;
      for (int i = 0; i < 4; i++) begin
        held_token = held_token | ({9{holder[t][i]}} & input_link_token[i]);
      end
    end

    assign output_token[t] = local_send[t] ? local_in_token : held_token;
    assign output_last[t] = output_token[t][8]
                          & ((output_token[t][7:0] == TOKEN_END)
                           | (output_token[t][7:0] == TOKEN_PAUSE)
                           | (output_token[t][7:0] == TOKEN_ABORT));

    // the route is held from the claim to the token that ends the packet
    always_comb begin
      holder_next = holder[t];
      reserved_next = reserved[t];
      if (local_first[t]) begin
        holder_next = 5'b10000;
        reserved_next = 1'b0;
      end else if (|output_grant[t]) begin
        holder_next = output_grant[t];
        reserved_next = output_grant[t][4];
      end else if (output_load[t] && output_last[t]) begin
        holder_next = 5'd0;
      end
    end

    // an output is offered to a first token only when no link header will claim it in the next cycle
    assign waiting_next = |(request_next_valid & {request_next_link[3] == t, request_next_link[2] == t,
                                                  request_next_link[1] == t, request_next_link[0] == t});
    assign free_next[t] = ((holder_next == 5'd0) & !waiting_next) | reserved_next;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        holder[t] <= 5'd0;
        reserved[t] <= 1'b0;
        local_in_free[t] <= 1'b0;
        local_in_yield[t] <= 1'b0;
      end else begin
        holder[t] <= holder_next;
        reserved[t] <= reserved_next;
        local_in_free[t] <= free_next[t];
        local_in_yield[t] <= waiting_next;
      end
    end

    // kept for the invariants only
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        owner[t] <= 3'd0;
      end else if (local_first[t]) begin
        owner[t] <= local_in_owner;
      end
    end

    // A down link takes every token and drops it. The rest of a packet that the link cut is dropped
    // too when the link is back, or its tail would reach the neighbour without a header.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        link_out_valid[t] <= 1'b0;
        cut <= 1'b0;
      end else begin
        link_out_valid[t] <= !discard
                           & (output_load[t] | (link_out_valid[t] & !link_out_ready[t]));
        cut <= (cut | link_down[t]) & (holder_next != 5'd0);
      end
    end

    assign local_in_room[t] = !link_out_valid[t];
    assign local_in_held[t] = holder[t][4];

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_load[t]),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      token_register <= output_token[t];
    end

    assign link_out_token[t] = token_register;
  end

  for (genvar i = 0; i < 4; i++) begin : g_taken
    always_comb begin
      request_grant[i] = 1'b0;
      input_link_taken[i] = 1'b0;
      for (int t = 0; t < 4; t++) begin
        request_grant[i] = request_grant[i] | output_grant[t][i];
        input_link_taken[i] = input_link_taken[i] | (holder[t][i] & link_send[t]);
      end
    end
  end

  // local out, local in first and the link inputs round-robin
  round_robin_arbiter #(.WIDTH(4)) u_local_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .request (input_local_valid & {4{!local_in_local}}),
    .grant   (local_grant)
  );

  assign input_local_taken = local_grant;

  always_comb begin
    local_token = {9{local_in_local}} & local_in_token;
    local_channel = {8{local_in_local}} & local_in_channel;
    for (int i = 0; i < 4; i++) begin
      local_token = local_token | ({9{local_grant[i]}} & input_local_token[i]);
      local_channel = local_channel | ({8{local_grant[i]}} & input_local_channel[i]);
    end
  end

  assign local_source = {local_in_local, local_grant[3] | local_grant[2], local_grant[3] | local_grant[1]};
  assign local_load = local_in_local | (|input_local_valid);

  // Local in is promised local out for the next cycle, but only every other cycle while a link input
  // has a token for it, so the link inputs keep at least half of local out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_in_turn <= 1'b1;
      turn_used <= 1'b0;
      local_out_valid <= 1'b0;
    end else begin
      local_in_turn <= !(|input_local_valid) | !local_in_turn;
      turn_used <= local_in_turn;
      local_out_valid <= local_load;
    end
  end

  clock_gate u_local_gate (
    .clk         (clk),
    .enable      (local_load),
    .test_enable (scan_en),
    .gated_clk   (local_clk)
  );

  always_ff @(posedge local_clk) begin
    local_out_token <= local_token;
    local_out_channel <= local_channel;
    local_out_source <= local_source;
  end

  // invariants of the local in protocol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int t = 0; t < 4; t++) begin
        assert ((holder[t] & (holder[t] - 5'd1)) == 5'd0);
        assert (!reserved[t] || holder[t][4]);
        assert (!local_send[t] || can_load[t]);
        assert (!reserved[t] || local_in_claim[t] || local_first[t]);
      end
      if (local_in_valid) begin
        assert (local_in_port <= PORT_LOCAL);
      end
      if (local_in_link && !local_in_open) begin
        assert (holder[local_in_port[1:0]][4] && !reserved[local_in_port[1:0]]
                && (owner[local_in_port[1:0]] == local_in_owner));
      end
      if (local_in_link && local_in_open) begin
        assert (((holder[local_in_port[1:0]] == 5'd0) || reserved[local_in_port[1:0]]) && !local_in_last);
      end
      if (local_in_local) begin
        assert (turn_used && (local_in_token != {1'b1, TOKEN_PAUSE}));
      end
    end
  end

endmodule
