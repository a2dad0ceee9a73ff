  // local packets give way to waiting link headers

  // tokens that local in can have decided ahead of the pins: the transmit FIFO's eight, the switch
  // output register and the offer register
  localparam int YIELD_AHEAD_TOKENS = 10;

  int output_tokens [LINKS];
  bit output_local [LINKS];
  int output_rows [LINKS];
  bit yield_armed [MAX_ENDPOINTS];
  bit yield_pending [MAX_ENDPOINTS];
  int yield_output [MAX_ENDPOINTS];
  realtime yield_ready [MAX_ENDPOINTS];
  int yield_limit [MAX_ENDPOINTS];
  int yield_waits = 0;

  initial
    for (int link = 0; link < LINKS; link++) begin
      output_tokens[link] = 0;
      output_local[link] = 1'b0;
      output_rows[link] = 0;
    end

  task automatic yield_arm(int endpoint);
    yield_armed[endpoint] = 1'b1;
  endtask

  // an armed header counts as waiting FAIR_MARGIN_CYCLES after its last token left the bench
  task automatic yield_header_sent(int owner);
    int target;
    if (!yield_armed[owner])
      return;
    yield_armed[owner] = 1'b0;
    target = find_endpoint(endpoint_dx[owner], endpoint_dy[owner], endpoint_dend[owner]);
    if (target < 0)
      return;
    yield_pending[owner] = 1'b1;
    yield_output[owner] = endpoint_link[target];
    yield_ready[owner] = $realtime + FAIR_MARGIN_CYCLES * core_period_ns;
    yield_limit[owner] = -1;
  endtask

  // From the moment a header waits, local in has decided at most YIELD_AHEAD_TOKENS tokens of the output
  // beyond those started at the pins, so a row that starts later was begun with the header waiting.
  task automatic yield_step();
    for (int owner = 0; owner < endpoint_count; owner++)
      if (yield_pending[owner] && yield_limit[owner] < 0 && $realtime >= yield_ready[owner]) begin
        yield_limit[owner] = output_tokens[yield_output[owner]] + YIELD_AHEAD_TOKENS;
        yield_waits++;
      end
  endtask

  task automatic yield_token_started(int link);
    output_tokens[link]++;
  endtask

  // called for every token from the chip before the packet layer takes it
  task automatic yield_token(int link, logic [8:0] token);
    int target;
    int partner;
    int index;
    bit row_start;
    index = output_tokens[link] - 1;
    if (rx_target[link] < 0) begin
      if (token[8] || rx_header_count[link] != 2)
        return;
      target = find_endpoint(rx_header[link][0], rx_header[link][1], token[7:0]);
      partner = target < 0 ? -1 : find_endpoint(endpoint_dx[target], endpoint_dy[target], endpoint_dend[target]);
      output_local[link] = target >= 0 && partner < 0;
      output_rows[link] = 0;
      if (partner >= 0 && yield_pending[partner] && yield_output[partner] == link) begin
        yield_pending[partner] = 1'b0;
        if (verbose)
          $display("bench: %0t link %0d header from %s granted at token %0d", $realtime, link,
                   endpoint_name(partner), index);
      end
      return;
    end
    if (!output_local[link] || rx_target[link] >= MAX_ENDPOINTS)
      return;

    row_start = token[8] ? (token[7:0] == TOKEN_END || (token[7:0] >= 8'h80 && token[7:0] <= 8'hFE))
                         : endpoint_open_count[rx_target[link]] == 0;
    if (!row_start)
      return;
    output_rows[link]++;
    if (output_rows[link] < 2)
      return;
    for (int owner = 0; owner < endpoint_count; owner++)
      if (yield_pending[owner] && yield_output[owner] == link && yield_limit[owner] >= 0 && index >= yield_limit[owner])
        error($sformatf("link %0d: local packet for %s began row %0d at token %0d, while the header from %s waited since token %0d",
                        link, endpoint_name(rx_target[link]), output_rows[link], index, endpoint_name(owner),
                        yield_limit[owner] - YIELD_AHEAD_TOKENS));
  endtask

  // an armed header that never reached its output leaves the check without a result
  task automatic yield_report();
    for (int owner = 0; owner < endpoint_count; owner++)
      if (yield_armed[owner] || yield_pending[owner])
        error($sformatf("%s: armed link header %s", endpoint_name(owner),
                        yield_armed[owner] ? "never sent" : "never left its output"));
    if (yield_waits > 0)
      $display("bench: %0d link headers waited behind local packets", yield_waits);
  endtask
