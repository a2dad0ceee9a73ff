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
    claim_header_sent(owner);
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
    output_last_start[link] = $realtime;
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
      claim_packet(link, target, partner, index - 2);
      if (partner >= 0 && yield_pending[partner] && yield_output[partner] == link) begin
        yield_pending[partner] = 1'b0;
        if (verbose)
          $display("bench: %0t link %0d header from %s granted at token %0d", $realtime, link,
                   endpoint_name(partner), index);
      end
      return;
    end
    if (token[8] && (token[7:0] == TOKEN_END || token[7:0] == TOKEN_PAUSE || token[7:0] == TOKEN_ABORT))
      claim_packet_end(link, index);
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
    for (int owner = 0; owner < endpoint_count; owner++)
      if (claim_armed[owner] || claim_pending[owner])
        error($sformatf("%s: claim check armed, but its header %s", endpoint_name(owner),
                        claim_armed[owner] ? "was never sent" : "never left its output"));
  endtask

  // local in's claim on a free output

  // A claim that stands alone on a free output is granted and reserves the output for local in. With the
  // neighbour's grants held back, a local packet's end can sit in the transmit FIFO or the output register while
  // the stream's next packet claims the output, so a link header that arrives later must wait for that packet.
  // The check is armed on the sender of the link header, and its header must find the output held: no credit at
  // the chip and no token started for CLAIM_SETTLE_CYCLES.
  // the transmit FIFO's eight and the switch output register
  localparam int TRANSMIT_PATH_TOKENS = 9;
  localparam int CLAIM_SETTLE_CYCLES = 150;

  realtime output_last_start [LINKS];
  int output_first [LINKS];
  int output_target [LINKS];
  int previous_first [LINKS];
  int previous_end [LINKS];
  int previous_target [LINKS] = '{default: -1};
  bit previous_local [LINKS];
  int last_local [LINKS] = '{default: -1};
  int through_sent [LINKS];
  int through_started [LINKS];
  bit claim_armed [MAX_ENDPOINTS];
  bit claim_pending [MAX_ENDPOINTS];
  int claim_output [MAX_ENDPOINTS];
  int claim_started [MAX_ENDPOINTS];
  int claim_stream [MAX_ENDPOINTS];
  int claim_credit [MAX_ENDPOINTS];
  int claim_position [MAX_ENDPOINTS];

  task automatic claim_arm(int endpoint);
    claim_armed[endpoint] = 1'b1;
  endtask

  task automatic claim_header_sent(int owner);
    int target;
    int link;
    int stream;
    target = find_endpoint(endpoint_dx[owner], endpoint_dy[owner], endpoint_dend[owner]);
    if (target < 0)
      return;
    link = endpoint_link[target];
    through_sent[link]++;
    if (!claim_armed[owner])
      return;
    claim_armed[owner] = 1'b0;
    stream = last_local[link];
    if (rx_grants[link] > 0 || $realtime - output_last_start[link] < CLAIM_SETTLE_CYCLES * core_period_ns) begin
      error($sformatf("%s: claim check armed, but link %0d was not held when its header left", endpoint_name(owner), link));
      return;
    end
    if (through_sent[link] - through_started[link] != 1 || stream < 0 || !endpoint_chip_credit_known[stream]
        || $realtime - endpoint_credit_time[stream] < CLAIM_SETTLE_CYCLES * core_period_ns) begin
      error($sformatf("%s: claim check armed, but link %0d had other headers or no settled local stream",
                      endpoint_name(owner), link));
      return;
    end
    claim_pending[owner] = 1'b1;
    claim_output[owner] = link;
    claim_started[owner] = output_tokens[link];
    claim_stream[owner] = stream;
    claim_credit[owner] = endpoint_chip_credit[stream];
    claim_position[owner] = endpoint_rx_position[stream];
  endtask

  task automatic claim_packet_end(int link, int index);
    previous_first[link] = output_first[link];
    previous_end[link] = index;
    previous_target[link] = output_target[link];
    previous_local[link] = output_local[link];
  endtask

  // The packet ahead of the armed one must be the stream's next packet, not the one whose end was held.
  task automatic claim_packet(int link, int target, int partner, int first);
    int stream;
    int credit;
    output_first[link] = first;
    output_target[link] = target;
    if (target >= 0 && partner < 0)
      last_local[link] = target;
    if (partner < 0)
      return;
    through_started[link]++;
    if (!claim_pending[partner] || claim_output[partner] != link)
      return;
    claim_pending[partner] = 1'b0;
    stream = claim_stream[partner];
    if (previous_local[link] && previous_target[link] == stream && previous_first[link] >= claim_started[partner])
      return;
    credit = claim_credit[partner] - (endpoint_rx_position[stream] - claim_position[partner]);
    if (!previous_local[link] || previous_target[link] != stream
        || previous_end[link] >= claim_started[partner] + TRANSMIT_PATH_TOKENS
        || endpoint_rx_position[stream] >= endpoint_rx_count[stream] || credit < 2)
      error($sformatf("%s: claim check not judged, the packet ahead of it on link %0d ended at token %0d, held from %0d",
                      endpoint_name(partner), link, previous_end[link], claim_started[partner]));
    else
      error($sformatf("link %0d: the packet from %s went ahead of the next one for %s, whose claim stood after token %0d ended the one before",
                      link, endpoint_name(partner), endpoint_name(stream), previous_end[link]));
  endtask
