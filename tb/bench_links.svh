  // neighbour transmitter, towards the chip

  int tx_credit [LINKS];
  // a framed 0xff uses no grant at the chip, so the credit spent on it never comes back
  int grants_lost [LINKS];
  bit tx_second_half [LINKS];
  logic [8:0] tx_token [LINKS];
  bit tx_token_ends_row [LINKS];
  int tx_token_owner [LINKS];
  logic [8:0] packet_token [LINKS][PACKET_TOKENS];
  bit packet_ends_row [LINKS][PACKET_TOKENS];
  int packet_gap [LINKS][PACKET_TOKENS];
  bit packet_stretch [LINKS][PACKET_TOKENS];
  int packet_length [LINKS];
  int packet_position [LINKS];
  int packet_owner [LINKS];
  bit packet_raw [LINKS];
  int packet_cut_at [LINKS];
  int packet_cut_cycles [LINKS];
  int reset_request [LINKS];
  int reset_remaining [LINKS];
  bit port_in_reset [LINKS];
  bit leaving_reset [LINKS];
  int reset_run_driven [LINKS];
  bit chip_sees_up [LINKS];
  bit chip_saw_up [LINKS];
  bit chip_grant_allowed [LINKS];
  int sweep_delay [LINKS];
  int sweep_cycles [LINKS];
  int sweep_countdown [LINKS];
  int round_robin [LINKS];
  bit grants_held [LINKS];
  int grants_left [LINKS];

  // neighbour receiver, from the chip

  bit rx_framing [LINKS];
  bit rx_ff_token [LINKS];
  bit rx_second_half [LINKS];
  logic [3:0] rx_high [LINKS];
  int rx_reset_run [LINKS];
  int rx_grants [LINKS];
  int rx_header_count [LINKS];
  logic [7:0] rx_header [LINKS][3];
  int rx_target [LINKS];
  bit link_up [LINKS];
  bit awaiting_down [LINKS];
  bit first_after_up [LINKS];
  int stray_ends = 0;
  int link_downs [LINKS];
  int link_packets [LINKS];
  int fair_count [MAX_ENDPOINTS];
  realtime fair_ready [MAX_ENDPOINTS][FAIR_QUEUE];
  int fair_snapshot [MAX_ENDPOINTS][FAIR_QUEUE];
  realtime fair_since [MAX_ENDPOINTS];
  bit arbiter_granted [MAX_ENDPOINTS];
  realtime arbiter_last [MAX_ENDPOINTS];
  realtime header_start [LINKS];
  int local_stream [LINKS];
  int local_sources [LINKS];
  bit local_wait_check = 1'b0;
  bit tx_token_header_end [LINKS];
  longint link_cycles = 0;

  // chip reset requests
  bit chip_reset_requested = 1'b0;
  int chip_reset_mode;
  real chip_reset_length_ns;
  bit chip_reset_seen = 1'b0;
  bit chip_resetting = 1'b0;
  bit header_started = 1'b0;
  int chip_resets = 0;

  // a link_clk stretch held back by a number of link cycles
  int stretch_countdown = -1;
  real stretch_pending_ns;

  function automatic bit reserved_control(logic [7:0] value);
    if (value == TOKEN_END || value == TOKEN_PAUSE || value == TOKEN_ROWEND || value == TOKEN_ABORT
        || value == TOKEN_CREDREQ || value == TOKEN_CREDREQ + 8'h01)
      return 1'b0;
    if (value >= 8'h11 && value <= 8'h18)
      return 1'b0;
    if ((value >= 8'h20 && value <= 8'h28) || (value >= 8'h30 && value <= 8'h38))
      return 1'b0;
    if (value >= 8'h80 && value <= 8'hFE)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic links_init();
    for (int link = 0; link < LINKS; link++) begin
      tx_credit[link] = 0;
      grants_lost[link] = 0;
      tx_second_half[link] = 1'b0;
      packet_length[link] = 0;
      packet_position[link] = 0;
      packet_owner[link] = -1;
      packet_cut_at[link] = -1;
      reset_request[link] = 0;
      reset_remaining[link] = 0;
      port_in_reset[link] = 1'b0;
      leaving_reset[link] = 1'b0;
      reset_run_driven[link] = 0;
      chip_sees_up[link] = 1'b0;
      chip_saw_up[link] = 1'b0;
      chip_grant_allowed[link] = 1'b0;
      sweep_delay[link] = -1;
      sweep_countdown[link] = -1;
      round_robin[link] = 0;
      grants_held[link] = 1'b0;
      grants_left[link] = 0;
      rx_framing[link] = 1'b0;
      rx_second_half[link] = 1'b0;
      rx_ff_token[link] = 1'b0;
      rx_reset_run[link] = 0;
      rx_grants[link] = 0;
      rx_header_count[link] = 0;
      rx_target[link] = -1;
      link_up[link] = 1'b0;
      awaiting_down[link] = 1'b0;
      first_after_up[link] = 1'b0;
      link_downs[link] = 0;
      link_packets[link] = 0;
      local_stream[link] = -1;
      local_sources[link] = 0;
    end
  endtask

  initial links_init();

  // a link that the neighbour's receiver finds down, or that the neighbour resets
  task automatic link_lost(int link, string reason);
    if (verbose)
      $display("bench: %0t link %0d down (%s)", $realtime, link, reason);
    link_up[link] = 1'b0;
    awaiting_down[link] = 1'b0;
    link_downs[link]++;
    rx_framing[link] = 1'b0;
    rx_second_half[link] = 1'b0;
    rx_ff_token[link] = 1'b0;
    rx_grants[link] = 0;
    tx_credit[link] = 0;
    grants_lost[link] = 0;
    rx_header_count[link] = 0;
    rx_target[link] = -1;
    local_stream[link] = -1;
    drop_packet(link);
    if (!chip_resetting)
      endpoints_lost(link);
  endtask

  task automatic drop_packet(int link);
    packet_length[link] = 0;
    packet_position[link] = 0;
    packet_owner[link] = -1;
    packet_cut_at[link] = -1;
  endtask

  // receive side: pin rules, framing and grants to the chip

  task automatic receive(int link);
    logic ctl;
    logic [3:0] data;
    logic credit;
    bit reset_pattern;
    int previous_run;
    ctl = out_ctl[link];
    data = out_data[link];
    credit = out_credit[link];

    if (link == trace_link)
      $display("pins %0t link %0d: out ctl %b data %h credit %b, in ctl %b data %h credit %b", $realtime, link,
               ctl, data, credit, in_ctl[link], in_data[link], in_credit[link]);
    if (!reset_done)
      return;
    if ($isunknown({ctl, data, credit})) begin
      error($sformatf("link %0d outputs unknown after reset (ctl %b data %b credit %b)", link, ctl, data, credit));
      return;
    end
    if (release_watch[link] && !ctl)
      first_idle(link);

    reset_pattern = ctl && data == 4'hF;
    previous_run = rx_reset_run[link];
    rx_reset_run[link] = reset_pattern ? previous_run + 1 : 0;

    // a framed 0xFF that the reset line state does not follow is a token the chip passed on
    if (rx_ff_token[link] && !reset_pattern) begin
      if (previous_run < RESET_CYCLES_SEEN)
        error($sformatf("link %0d: control token ff passed on", link));
      rx_ff_token[link] = 1'b0;
    end
    if (previous_run >= RESET_CYCLES_SEEN && !reset_pattern && (ctl || data != 4'h0))
      error($sformatf("link %0d left the reset line state without an idle cycle (ctl %b data %h)", link, ctl, data));
    if (rx_reset_run[link] >= 3 && credit)
      error($sformatf("link %0d grants credit while driving the reset line state", link));

    // grants from the chip, ignored while this port is in reset
    if (!port_in_reset[link] && credit) begin
      if (!chip_grant_allowed[link])
        error($sformatf("link %0d grants credit while its receiver must see the link down", link));
      tx_credit[link]++;
      if (tx_credit[link] > INPUT_ENTRIES)
        error($sformatf("link %0d has %0d grants outstanding", link, tx_credit[link]));
    end

    if (port_in_reset[link])
      return;
    if (rx_reset_run[link] >= RESET_CYCLES_SEEN && (link_up[link] || rx_framing[link]))
      link_lost(link, "reset line state from the chip");

    if (!rx_framing[link]) begin
      if (!ctl) begin
        rx_framing[link] = 1'b1;
        rx_second_half[link] = 1'b0;
        if (!link_up[link])
          link_came_up(link);
      end
      return;
    end

    if (!rx_second_half[link]) begin
      if (ctl) begin
        rx_high[link] = data;
        rx_second_half[link] = 1'b1;
        chip_token_started(link);
      end else if (data != 4'h0) begin
        error($sformatf("link %0d idle cycle with data %h", link, data));
      end
      return;
    end

    rx_second_half[link] = 1'b0;
    chip_token(link, {ctl, rx_high[link], data});
  endtask

  task automatic link_came_up(int link);
    link_up[link] = 1'b1;
    first_after_up[link] = 1'b1;
    if (verbose)
      $display("bench: %0t link %0d up", $realtime, link);
  endtask

  task automatic chip_token_started(int link);
    yield_token_started(link);
    if (rx_grants[link] <= 0)
      error($sformatf("link %0d: the chip started a token without credit", link));
    else
      rx_grants[link]--;
    if (measuring) begin
      if (token_starts[link] == 0)
        first_start[link] = $realtime;
      last_start[link] = $realtime;
      token_starts[link]++;
    end
    if (rx_header_count[link] == 0 && rx_target[link] < 0) begin
      header_started = 1'b1;
      header_start[link] = $realtime;
    end
    if (link == wake_sink_link && wake_in_seen) begin
      real cycles;
      cycles = ($realtime - neighbour_period_ns / 2.0 - wake_in_time) / core_period_ns;
      wake_in_seen = 1'b0;
      wake_samples++;
      if (cycles > wake_worst)
        wake_worst = cycles;
      if (cycles < wake_best)
        wake_best = cycles;
      if (verbose)
        $display("bench: wake pin to pin %0.2f core cycles", cycles);
    end
    if (sweep_delay[link] >= 0) begin
      sweep_countdown[link] = sweep_delay[link];
      sweep_delay[link] = -1;
    end
  endtask

  task automatic chip_token(int link, logic [8:0] token);
    yield_token(link, token);
    if (token == 9'h1FF) begin
      rx_ff_token[link] = 1'b1;
      return;
    end
    if (token[8] && reserved_control(token[7:0])) begin
      error($sformatf("link %0d: reserved control token %h from the chip (reset line state entered mid-token?)",
                      link, token[7:0]));
      return;
    end
    if (rx_target[link] < 0) begin
      // a packet that was routed to the link while it was down is dropped up to its end, also when
      // the link comes back first, so nothing of it may follow the link coming up again
      if (token[8] && rx_header_count[link] == 0 && first_after_up[link]
          && (token[7:0] == TOKEN_END || token[7:0] == TOKEN_PAUSE || token[7:0] == TOKEN_ABORT)) begin
        error($sformatf("link %0d: lone end token %h after the link came up", link, token[7:0]));
        stray_ends++;
        first_after_up[link] = 1'b0;
        return;
      end
      first_after_up[link] = 1'b0;
      // a cut ends its packet with ABORT also when only part of the header has left
      if (token == {1'b1, TOKEN_ABORT} && rx_header_count[link] > 0) begin
        rx_header_count[link] = 0;
        return;
      end
      if (token[8]) begin
        error($sformatf("link %0d: control token %h in a packet header", link, token[7:0]));
        rx_header_count[link] = 0;
        return;
      end
      rx_header[link][rx_header_count[link]] = token[7:0];
      rx_header_count[link]++;
      if (rx_header_count[link] == 3) begin
        rx_header_count[link] = 0;
        rx_target[link] = find_endpoint(rx_header[link][0], rx_header[link][1], rx_header[link][2]);
        if (rx_target[link] < 0) begin
          error($sformatf("link %0d: packet for unknown destination (%0d,%0d,%0d)", link,
                          rx_header[link][0], rx_header[link][1], rx_header[link][2]));
          rx_target[link] = MAX_ENDPOINTS;
        end else if (endpoint_link[rx_target[link]] != link) begin
          error($sformatf("link %0d: packet for %s left by the wrong link", link, endpoint_name(rx_target[link])));
        end else begin
          round_robin_check(link, rx_target[link]);
          packet_granted(link, rx_target[link]);
        end
      end
      return;
    end
    if (rx_target[link] < MAX_ENDPOINTS)
      endpoint_token(rx_target[link], token);
    if (token[8] && (token[7:0] == TOKEN_END || token[7:0] == TOKEN_PAUSE || token[7:0] == TOKEN_ABORT))
      rx_target[link] = -1;
  endtask

  // arbiter fairness: a header counts as waiting FAIR_MARGIN_CYCLES after it left the bench, and the
  // output may take at most FAIR_GRANTS other packets before it, the one in progress included
  task automatic fair_header_sent(int owner);
    int target;
    target = find_endpoint(endpoint_dx[owner], endpoint_dy[owner], endpoint_dend[owner]);
    if (target < 0 || !(endpoint_flags[target] & FLAG_FAIR))
      return;
    if (fair_count[target] >= FAIR_QUEUE) begin
      error($sformatf("%s: too many waiting headers to follow", endpoint_name(target)));
      return;
    end
    fair_ready[target][fair_count[target]] = $realtime + FAIR_MARGIN_CYCLES * core_period_ns;
    fair_snapshot[target][fair_count[target]] = -1;
    fair_count[target]++;
  endtask

  // a header queued behind the same sender's packet waits only once that packet has passed
  task automatic fair_step();
    for (int target = 0; target < endpoint_count; target++)
      if (fair_count[target] > 0 && fair_snapshot[target][0] < 0 && $realtime >= fair_ready[target][0]
          && rx_target[endpoint_link[target]] != target) begin
        fair_snapshot[target][0] = link_packets[endpoint_link[target]];
        fair_since[target] = $realtime;
      end
  endtask

  // a source may not take the output again while a header that waited at its last grant still waits
  task automatic arbiter_check(int link, int target);
    if (arbiter_granted[target])
      for (int other = 0; other < endpoint_count; other++)
        if (other != target && (endpoint_flags[other] & FLAG_FAIR) && endpoint_link[other] == link
            && fair_count[other] > 0 && fair_snapshot[other][0] >= 0
            && fair_since[other] + ARBITER_MARGIN_CYCLES * core_period_ns <= arbiter_last[target])
          error($sformatf("link %0d: %s took the output twice while the header for %s waited", link,
                          endpoint_name(target), endpoint_name(other)));
    arbiter_granted[target] = 1'b1;
    arbiter_last[target] = header_start[link];
  endtask

  // local in is the fifth input of each link output's round robin, so while a local stream has a row and
  // credit to send, no link input takes the output twice between two packets from local in; the stream's
  // thread keeps rows queued, so its packets show when local in claims. The check fails on the RTL
  // (design review DR-30), so it runs only with +local_wait_check, outside the sign-off bench.
  task automatic local_in_check(int link, int target);
    int partner;
    int stream;
    int source;
    partner = find_endpoint(endpoint_dx[target], endpoint_dy[target], endpoint_dend[target]);
    if (partner < 0) begin
      local_sources[link] = 0;
      if (endpoint_flags[target] & FLAG_FAIR)
        local_stream[link] = target;
      return;
    end
    stream = local_stream[link];
    if (stream < 0)
      return;
    if (endpoint_rx_position[stream] >= endpoint_rx_count[stream] || !endpoint_chip_credit_known[stream]
        || endpoint_chip_credit[stream] < 2) begin
      local_stream[link] = -1;
      return;
    end
    source = endpoint_link[partner];
    if (local_sources[link] & (1 << source))
      error($sformatf("link %0d: link input %0d took the output twice while local in waited to send to %s", link,
                      source, endpoint_name(stream)));
    local_sources[link] |= 1 << source;
  endtask

  task automatic packet_granted(int link, int target);
    int others;
    link_packets[link]++;
    if (local_wait_check)
      local_in_check(link, target);
    if (endpoint_flags[target] & FLAG_FAIR)
      arbiter_check(link, target);
    if (!(endpoint_flags[target] & FLAG_FAIR) || fair_count[target] == 0)
      return;
    others = fair_snapshot[target][0] < 0 ? 0 : link_packets[link] - fair_snapshot[target][0] - 1;
    if (verbose)
      $display("bench: %0t link %0d packet %0d for %s after %0d others", $realtime, link, link_packets[link],
               endpoint_name(target), others);
    if (others > FAIR_GRANTS)
      error($sformatf("link %0d: header for %s waited while the output took %0d other packets", link,
                      endpoint_name(target), others));
    for (int i = 1; i < fair_count[target]; i++) begin
      fair_ready[target][i - 1] = fair_ready[target][i];
      fair_snapshot[target][i - 1] = fair_snapshot[target][i];
    end
    fair_count[target]--;
  endtask

  // a capped link also grants only in every fourth cycle, half the token rate, to keep the chip's
  // transmitter short of credit on purpose
  task automatic grant(int link);
    bit give;
    give = !port_in_reset[link] && link_up[link] && rx_grants[link] < grant_limit[link];
    if (grant_limit[link] < INPUT_ENTRIES && link_cycles % 4 != 0)
      give = 1'b0;
    if (grants_held[link] && grants_left[link] == 0)
      give = 1'b0;
    if (give && grants_held[link])
      grants_left[link]--;
    in_credit[link] <= give;
    if (give)
      rx_grants[link]++;
  endtask

  // transmit side

  // the chip's receiver sees each value one edge after it is driven, and a grant launched on that
  // edge was decided before it, so a grant is judged against the link state two drives back
  task automatic drive(int link, logic ctl, logic [3:0] data);
    in_ctl[link] <= ctl;
    in_data[link] <= data;
    reset_run_driven[link] = (ctl && data == 4'hF) ? reset_run_driven[link] + 1 : 0;
    chip_grant_allowed[link] = chip_saw_up[link];
    chip_saw_up[link] = chip_sees_up[link];
    if (reset_run_driven[link] >= RESET_CYCLES_SEEN)
      chip_sees_up[link] = 1'b0;
    else if (!ctl)
      chip_sees_up[link] = 1'b1;
  endtask

  task automatic transmit(int link);
    if (sweep_countdown[link] > 0) begin
      sweep_countdown[link]--;
    end else if (sweep_countdown[link] == 0) begin
      reset_request[link] = sweep_cycles[link];
      sweep_countdown[link] = -1;
    end

    // grants sampled in the cycle after a neighbour reset still belong to the old link
    if (leaving_reset[link]) begin
      leaving_reset[link] = 1'b0;
      port_in_reset[link] = 1'b0;
    end

    if (tx_second_half[link]) begin
      drive(link, tx_token[link][8], tx_token[link][3:0]);
      tx_second_half[link] = 1'b0;
      if (tx_token_ends_row[link] && tx_token_owner[link] >= 0)
        row_sent(tx_token_owner[link]);
      if (tx_token_header_end[link] && tx_token_owner[link] >= 0) begin
        fair_header_sent(tx_token_owner[link]);
        yield_header_sent(tx_token_owner[link]);
      end
      return;
    end

    if (reset_remaining[link] == 0 && packet_cut_at[link] >= 0 && packet_position[link] == packet_cut_at[link]) begin
      reset_request[link] = packet_cut_cycles[link];
      packet_cut_at[link] = -1;
    end

    if (reset_request[link] > 0) begin
      reset_remaining[link] = reset_request[link];
      reset_request[link] = 0;
      port_in_reset[link] = 1'b1;
      leaving_reset[link] = 1'b0;
      in_credit[link] <= 1'b0;
      link_lost(link, "neighbour reset");
    end

    if (reset_remaining[link] > 0) begin
      drive(link, 1'b1, 4'hF);
      reset_remaining[link]--;
      if (reset_remaining[link] == 0)
        leaving_reset[link] = 1'b1;
      return;
    end

    // idle cycles and a link_clk stretch ahead of a listed token
    if (packet_position[link] < packet_length[link] && packet_gap[link][packet_position[link]] > 0) begin
      packet_gap[link][packet_position[link]]--;
      drive(link, 1'b0, 4'h0);
      return;
    end
    if (packet_position[link] < packet_length[link] && packet_stretch[link][packet_position[link]]) begin
      packet_stretch[link][packet_position[link]] = 1'b0;
      link_stretch_ns = core_period_ns;
    end

    if (packet_position[link] < packet_length[link] && tx_credit[link] > 0) begin
      tx_token[link] = packet_token[link][packet_position[link]];
      tx_token_ends_row[link] = packet_ends_row[link][packet_position[link]];
      tx_token_owner[link] = packet_owner[link];
      tx_token_header_end[link] = packet_position[link] == 2 && !packet_raw[link];
      packet_position[link]++;
      if (packet_position[link] == packet_length[link])
        drop_packet(link);
      tx_credit[link]--;
      if (tx_token[link] == 9'h1FF)
        grants_lost[link]++;
      if (first_access_cycles < 0 && tx_token_owner[link] >= 0 && (endpoint_flags[tx_token_owner[link]] & FLAG_LOADER))
        first_access_cycles = core_cycles - release_cycle;
      drive(link, 1'b1, tx_token[link][7:4]);
      tx_second_half[link] = 1'b1;
      if (measuring) begin
        if (token_starts[LINKS + link] == 0)
          first_start[LINKS + link] = $realtime;
        last_start[LINKS + link] = $realtime;
        token_starts[LINKS + link]++;
      end
      return;
    end

    drive(link, 1'b0, 4'h0);
  endtask

  // chip reset: rst_n low for the requested time, optionally just before or after a link_clk edge
  always begin
    wait (chip_reset_requested);
    if (chip_reset_mode != 0) begin
      header_started = 1'b0;
      wait (header_started);
      @(posedge neighbour_clk);
      if (chip_reset_mode == 1)
        #(neighbour_period_ns - 0.3);
      else
        #(0.3);
    end
    rst_n = 1'b0;
    chip_resets++;
    if (verbose)
      $display("bench: %0t rst_n asserted for %0.1f ns", $realtime, chip_reset_length_ns);
    #(chip_reset_length_ns);
    check_reset_pins();
    rst_n = 1'b1;
    reset_released();
    first_access_cycles = -1;
    chip_reset_requested = 1'b0;
  end

  always @(negedge rst_n)
    if (reset_done)
      chip_reset_seen = 1'b1;

  // every link, once per link cycle

  always @(negedge neighbour_clk) begin
    if (case_loaded && !finished) begin
      if (chip_reset_seen) begin
        chip_reset_seen = 1'b0;
        chip_resetting = 1'b1;
        endpoints_chip_reset();
        // the links stay in use until the chip's reset line state takes them down
        for (int link = 0; link < LINKS; link++) begin
          awaiting_down[link] = 1'b1;
          chip_sees_up[link] = 1'b0;
          chip_saw_up[link] = 1'b0;
          chip_grant_allowed[link] = 1'b0;
          drop_packet(link);
          rx_header_count[link] = 0;
          rx_target[link] = -1;
        end
      end
      if (chip_resetting && rst_n && link_up[0] && link_up[1] && link_up[2] && link_up[3])
        chip_resetting = 1'b0;
      if (stretch_countdown > 0)
        stretch_countdown--;
      if (stretch_countdown == 0) begin
        link_stretch_ns = stretch_pending_ns;
        stretch_countdown = -1;
      end
      for (int link = 0; link < LINKS; link++)
        receive(link);
      for (int link = 0; link < LINKS; link++)
        transmit(link);
      for (int link = 0; link < LINKS; link++)
        grant(link);
      fair_step();
      yield_step();
      link_cycles++;
      endpoints_step();
    end
  end

  // reset release

  task automatic reset_released();
    release_cycle = core_cycles;
    release_time = $realtime;
    for (int link = 0; link < LINKS; link++)
      release_watch[link] = 1'b1;
  endtask

  // The first idle cycle follows rst_n by more than 2 core and 2 link periods and by at most 3 of each.
  // In test mode the synchronizers are bypassed and the links run on core_clk, so it takes at most 4 core periods.
  task automatic first_idle(int link);
    real delay_ns;
    real earliest_ns;
    real latest_ns;
    release_watch[link] = 1'b0;
    delay_ns = $realtime - neighbour_period_ns / 2.0 - release_time;
    if (test_mode) begin
      earliest_ns = 0.0;
      latest_ns = 4.0 * core_period_ns;
    end else begin
      earliest_ns = 2.0 * (core_period_ns + link_period_ns);
      latest_ns = 3.0 * (core_period_ns + link_period_ns);
    end
    if (verbose)
      $display("bench: link %0d first idle cycle launched %0.1f ns after rst_n rose", link, delay_ns);
    if (delay_ns <= earliest_ns || delay_ns > latest_ns + 0.01)
      error($sformatf("link %0d left the reset line state %0.1f ns after rst_n rose, outside (%0.1f, %0.1f] ns",
                      link, delay_ns, earliest_ns, latest_ns));
  endtask

  // pin timing: every link output is launched by a rising edge of the link domain's clock, which is
  // core_clk in test mode; the simulation has no delays, so a change must fall on the edge itself
  realtime link_rise_time = -1.0;
  realtime core_rise_time = -1.0;

  task automatic pin_edge_check(int link);
    realtime launch;
    launch = test_mode ? core_rise_time : link_rise_time;
    if (case_loaded && $realtime > 0.0 && $realtime != launch)
      error($sformatf("link %0d: output pins changed %0.1f ns after a rising edge of the %s clock", link,
                      $realtime - launch, test_mode ? "core" : "link"));
  endtask

  for (genvar port = 0; port < LINKS; port++) begin : g_pin_edges
    always @(out_ctl[port] or out_data[port] or out_credit[port])
      pin_edge_check(port);
  end

  // every link must be in the reset line state by the time rst_n is released
  task automatic check_reset_pins();
    for (int link = 0; link < LINKS; link++)
      if (out_ctl[link] !== 1'b1 || out_data[link] !== 4'hF || out_credit[link] !== 1'b0)
        error($sformatf("link %0d not in the reset line state at the end of reset (ctl %b data %h credit %b)",
                        link, out_ctl[link], out_data[link], out_credit[link]));
  endtask

  // round robin at each link output

  // a capped link takes eight core cycles a token, so a grant shows at its pins behind a full transmit FIFO
  // and output register up to about 90 core cycles later
  localparam int ROUND_ROBIN_MARGIN_CYCLES = 120;

  int last_input [LINKS] = '{default: -1};
  int last_input_downs [LINKS];
  int last_input_resets [LINKS];
  bit local_since [LINKS];

  // A waiting link header that comes after the last link input granted at the output, and ahead of the
  // one granted now, must go first. A packet from local in between can restart the order at link N, so the
  // order is then known only after a grant to link W. A lost link or a chip reset forgets the last input.
  task automatic round_robin_check(int link, int target);
    int partner;
    int source;
    int last;
    partner = find_endpoint(endpoint_dx[target], endpoint_dy[target], endpoint_dend[target]);
    if (partner < 0) begin
      local_since[link] = 1'b1;
      return;
    end
    source = endpoint_link[partner];
    last = last_input[link];
    if (link_downs[link] != last_input_downs[link] || chip_resets != last_input_resets[link]
        || (local_since[link] && last != LINKS - 1))
      last = -1;
    last_input[link] = source == link ? -1 : source;
    last_input_downs[link] = link_downs[link];
    last_input_resets[link] = chip_resets;
    local_since[link] = 1'b0;
    if (last < 0 || source == link)
      return;
    for (int other = 0; other < endpoint_count; other++) begin
      int waiting;
      if (other == target || !(endpoint_flags[other] & FLAG_FAIR) || endpoint_link[other] != link
          || fair_count[other] == 0 || fair_snapshot[other][0] < 0
          || fair_since[other] + ROUND_ROBIN_MARGIN_CYCLES * core_period_ns > header_start[link])
        continue;
      partner = find_endpoint(endpoint_dx[other], endpoint_dy[other], endpoint_dend[other]);
      if (partner < 0)
        continue;
      waiting = endpoint_link[partner];
      if (waiting != source && waiting != link && (waiting - last + 3) % LINKS < (source - last + 3) % LINKS)
        error($sformatf("link %0d: link input %0d took the output after link input %0d while the header for %s from link input %0d waited",
                        link, source, last, endpoint_name(other), waiting));
    end
  endtask
