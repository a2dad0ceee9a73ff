  // neighbour channel ends: the packet layer of every link

  longint done_since = -1;
  longint balanced_since = -1;

  function automatic int find_endpoint(logic [7:0] x, logic [7:0] y, logic [7:0] end_number);
    for (int endpoint = 0; endpoint < endpoint_count; endpoint++)
      if (!(endpoint_flags[endpoint] & FLAG_SCRIPT) && endpoint_x[endpoint] == x && endpoint_y[endpoint] == y && endpoint_end[endpoint] == end_number)
        return endpoint;
    return -1;
  endfunction

  // receive rows of the channel end that an endpoint sends to: a neighbour's own, or eight on the chip
  function automatic int partner_rows(int endpoint);
    int partner;
    if (endpoint_flags[endpoint] & FLAG_LOADER)
      return 8;
    partner = find_endpoint(endpoint_dx[endpoint], endpoint_dy[endpoint], endpoint_dend[endpoint]);
    return partner < 0 ? 8 : endpoint_rows[partner];
  endfunction

  function automatic logic [47:0] tx_entry(int endpoint);
    return tx_words[endpoint_tx_start[endpoint] + endpoint_tx_position[endpoint]];
  endfunction

  function automatic int tx_kind(int endpoint);
    if (endpoint_tx_position[endpoint] >= endpoint_tx_count[endpoint])
      return -1;
    return int'(tx_entry(endpoint)[47:44]);
  endfunction

  // skip to just past the next segment marker of the given type in both lists
  task automatic skip_to_segment(int endpoint, int segment);
    logic [79:0] expected;
    while (endpoint_tx_position[endpoint] < endpoint_tx_count[endpoint]) begin
      logic [47:0] entry;
      entry = tx_entry(endpoint);
      endpoint_tx_position[endpoint]++;
      if (int'(entry[47:44]) == TX_SEGMENT && int'(entry[31:0]) == segment)
        break;
    end
    while (endpoint_rx_position[endpoint] < endpoint_rx_count[endpoint]) begin
      expected = rx_words[endpoint_rx_start[endpoint] + endpoint_rx_position[endpoint]];
      endpoint_rx_position[endpoint]++;
      if (int'(expected[79:76]) == RX_SEGMENT && int'(expected[31:0]) == segment)
        break;
    end
  endtask

  task automatic endpoints_chip_reset();
    for (int endpoint = 0; endpoint < endpoint_count; endpoint++) begin
      int tx_position;
      int rx_position;
      int sent;
      tx_position = endpoint_tx_position[endpoint];
      rx_position = endpoint_rx_position[endpoint];
      sent = endpoint_rows_sent[endpoint];
      reset_endpoint(endpoint);
      endpoint_tx_position[endpoint] = tx_position;
      endpoint_rx_position[endpoint] = rx_position;
      endpoint_rows_sent[endpoint] = sent;
      skip_to_segment(endpoint, 0);
    end
    chip_tags_reset();
    wake_armed = 1'b0;
    wake_in_seen = 1'b0;
  endtask

  task automatic endpoints_lost(int link);
    for (int endpoint = 0; endpoint < endpoint_count; endpoint++)
      if (endpoint_link[endpoint] == link && find_endpoint(endpoint_dx[endpoint], endpoint_dy[endpoint], endpoint_dend[endpoint]) < 0)
        chip_tag_known[endpoint_dend[endpoint]] = 1'b0;
    for (int endpoint = 0; endpoint < endpoint_count; endpoint++) begin
      if (endpoint_link[endpoint] != link || !endpoint_active[endpoint])
        continue;
      // a loader is set up again by its own SETD to channel end 255, which is safe only when it is idle
      if (endpoint_flags[endpoint] & FLAG_LOADER) begin
        if (endpoint_credit[endpoint] != 8 || packet_owner[link] == endpoint)
          error($sformatf("link %0d went down under %s with credits outstanding", link, endpoint_name(endpoint)));
        continue;
      end
      if (!(endpoint_flags[endpoint] & FLAG_RESYNC)) begin
        error($sformatf("link %0d went down under %s, which cannot set itself up again", link, endpoint_name(endpoint)));
        continue;
      end
      endpoint_lost[endpoint] = 1'b1;
      endpoint_stale_replies[endpoint] = 1'b1;
      endpoint_credit[endpoint] = 0;
      endpoint_credit_wait[endpoint] = 1'b1;
      endpoint_request_pending[endpoint] = 1'b0;
      endpoint_reply_pending[endpoint] = 1'b0;
      endpoint_owed[endpoint] = 0;
      endpoint_open_count[endpoint] = 0;
      endpoint_waiting_delay[endpoint] = 1'b0;
      if (!endpoint_clean_reset[endpoint]) begin
        endpoint_discard[endpoint] = 1'b1;
        skip_to_segment(endpoint, 1);
      end
      endpoint_clean_reset[endpoint] = 1'b0;
    end
  endtask

  // rows and tokens from the chip

  // an ABORT listed as one that may come, because where the cut falls decides whether it is sent
  function automatic bit may_abort(int endpoint);
    return endpoint_rx_position[endpoint] < endpoint_rx_count[endpoint]
           && int'(rx_words[endpoint_rx_start[endpoint] + endpoint_rx_position[endpoint]][79:76]) == RX_MAY_ABORT;
  endfunction

  function automatic bit rx_done(int endpoint);
    for (int position = endpoint_rx_position[endpoint]; position < endpoint_rx_count[endpoint]; position++)
      if (int'(rx_words[endpoint_rx_start[endpoint] + position][79:76]) != RX_MAY_ABORT)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic endpoint_row(int endpoint, bit control, int count, logic [31:0] value);
    logic [79:0] expected;
    bit row_matches;
    string got;
    got = control ? $sformatf("control %h", value[7:0]) : $sformatf("%0d tokens %h", count, value);
    if (endpoint_held[endpoint] == 0)
      endpoint_consume_at[endpoint] = core_cycles + endpoint_consume_delay[endpoint];
    endpoint_held[endpoint]++;

    while (may_abort(endpoint))
      endpoint_rx_position[endpoint]++;
    if (endpoint_rx_position[endpoint] >= endpoint_rx_count[endpoint]) begin
      error($sformatf("%s: unexpected row (%s)", endpoint_name(endpoint), got));
      return;
    end
    expected = rx_words[endpoint_rx_start[endpoint] + endpoint_rx_position[endpoint]];
    if (int'(expected[79:76]) == RX_SEGMENT) begin
      if (!endpoint_discard[endpoint])
        error($sformatf("%s: row beyond the expected stream (%s)", endpoint_name(endpoint), got));
      return;
    end
    row_matches = (control == (int'(expected[79:76]) == RX_CONTROL))
              && (control || count == int'(expected[75:72]))
              && ((value & expected[63:32]) == (expected[31:0] & expected[63:32]));
    if (endpoint_discard[endpoint]) begin
      if (!row_matches) begin
        $display("bench: %0t %s discards %s after a link reset", $realtime, endpoint_name(endpoint), got);
        return;
      end
      endpoint_discard[endpoint] = 1'b0;
    end
    if (!row_matches)
      error($sformatf("%s row %0d: got %s, expected %s %0d tokens %h mask %h", endpoint_name(endpoint),
                      endpoint_rx_position[endpoint], got, int'(expected[79:76]) == RX_CONTROL ? "control" : "data",
                      int'(expected[75:72]), expected[31:0], expected[63:32]));
    else if (int'(expected[71:64]) > epoch)
      error($sformatf("%s row %0d (%s) arrived before the bench released it (epoch %0d of %0d)",
                      endpoint_name(endpoint), endpoint_rx_position[endpoint], got, epoch, int'(expected[71:64])));
    else if (verbose)
      $display("bench: %0t %s row %0d %s", $realtime, endpoint_name(endpoint), endpoint_rx_position[endpoint], got);
    rx_row_time[endpoint_rx_start[endpoint] + endpoint_rx_position[endpoint]] = $realtime;
    endpoint_rx_position[endpoint]++;
  endtask

  task automatic spend_chip_credit(int endpoint, bit end_row);
    if (!endpoint_chip_credit_known[endpoint]) begin
      error($sformatf("%s: a row arrived before its sender was given credit", endpoint_name(endpoint)));
      return;
    end
    if (endpoint_chip_credit[endpoint] < (end_row ? 1 : 2))
      error($sformatf("%s: a %s row arrived with %0d credit left at the sender", endpoint_name(endpoint),
                      end_row ? "END" : "data or control", endpoint_chip_credit[endpoint]));
    endpoint_chip_credit[endpoint]--;
  endtask

  task automatic close_open_row(int endpoint);
    if (endpoint_open_count[endpoint] > 0) begin
      endpoint_row(endpoint, 1'b0, endpoint_open_count[endpoint], endpoint_open_value[endpoint]);
      endpoint_open_count[endpoint] = 0;
      endpoint_open_value[endpoint] = '0;
    end
  endtask

  task automatic control_row_arrives(int endpoint, logic [7:0] value);
    close_open_row(endpoint);
    if (endpoint_held[endpoint] >= endpoint_rows[endpoint])
      error($sformatf("%s: control row %h beyond its %0d rows", endpoint_name(endpoint), value, endpoint_rows[endpoint]));
    spend_chip_credit(endpoint, value == TOKEN_END);
    endpoint_row(endpoint, 1'b1, 1, {24'h0, value});
  endtask

  task automatic endpoint_token(int endpoint, logic [8:0] token);
    logic [7:0] value;
    value = token[7:0];
    if (!token[8]) begin
      if (endpoint_open_count[endpoint] == 0) begin
        if (endpoint_held[endpoint] >= endpoint_rows[endpoint])
          error($sformatf("%s: data row beyond its %0d rows", endpoint_name(endpoint), endpoint_rows[endpoint]));
        spend_chip_credit(endpoint, 1'b0);
      end
      endpoint_open_value[endpoint][8 * endpoint_open_count[endpoint] +: 8] = value;
      endpoint_open_count[endpoint]++;
      if (endpoint_open_count[endpoint] == 4)
        close_open_row(endpoint);
      return;
    end
    if (value == TOKEN_END || (value >= 8'h80 && value <= 8'hFE)) begin
      control_row_arrives(endpoint, value);
    end else if (value == TOKEN_ROWEND) begin
      if (endpoint_open_count[endpoint] == 0)
        error($sformatf("%s: ROWEND with no partly filled row", endpoint_name(endpoint)));
      close_open_row(endpoint);
    end else if (value == TOKEN_ABORT) begin
      close_open_row(endpoint);
      if (endpoint_rx_position[endpoint] < endpoint_rx_count[endpoint]
          && (int'(rx_words[endpoint_rx_start[endpoint] + endpoint_rx_position[endpoint]][79:76]) == RX_ABORT
              || may_abort(endpoint)))
        endpoint_rx_position[endpoint]++;
      else
        error($sformatf("%s: unexpected ABORT", endpoint_name(endpoint)));
    end else if (value == TOKEN_CREDREQ || value == TOKEN_CREDREQ + 8'h01) begin
      // the sender holds no credit from here until the reply, so a row before it is an error
      chip_request_tag(endpoint, value[1]);
      endpoint_credreqs[endpoint]++;
      endpoint_owed[endpoint] = 0;
      endpoint_reply_pending[endpoint] = 1'b1;
      endpoint_reply_tag[endpoint] = value[1];
      endpoint_chip_credit_known[endpoint] = 1'b0;
    end else if (value >= 8'h11 && value <= 8'h18) begin
      if (!endpoint_credit_wait[endpoint]) begin
        endpoint_credit[endpoint] += int'(value - 8'h10);
        if (endpoint_credit[endpoint] > partner_rows(endpoint))
          error($sformatf("%s: credit %0d is above the receiver's %0d rows", endpoint_name(endpoint), endpoint_credit[endpoint],
                          partner_rows(endpoint)));
      end
    end else if ((value >= 8'h20 && value <= 8'h28) || (value >= 8'h30 && value <= 8'h38)) begin
      credset_arrives(endpoint, value[4], int'(value[3:0]));
    end
  endtask

  task automatic credset_arrives(int endpoint, bit tag, int count);
    if (!endpoint_credit_wait[endpoint] || tag != endpoint_tag[endpoint]) begin
      // with one request open since the last reply taken, and no reset since, a reply can only echo its tag
      if (endpoint_credit_wait[endpoint] && endpoint_requests_open[endpoint] == 1 && !endpoint_stale_replies[endpoint])
        error($sformatf("%s: CREDSET %0d with tag %0d answers a CREDREQ with tag %0d", endpoint_name(endpoint), count, tag,
                        endpoint_tag[endpoint]));
      if (verbose)
        $display("bench: %0t %s ignores CREDSET %0d with tag %0d", $realtime, endpoint_name(endpoint), count, tag);
      return;
    end
    endpoint_credit[endpoint] = count;
    endpoint_credit_wait[endpoint] = 1'b0;
    endpoint_requests_open[endpoint] = 0;
    endpoint_stale_replies[endpoint] = 1'b0;
    if (endpoint_expected_credset[endpoint] >= 0 && count != endpoint_expected_credset[endpoint])
      error($sformatf("%s: CREDSET %0d, expected %0d free rows at the receiver", endpoint_name(endpoint), count,
                      endpoint_expected_credset[endpoint]));
    endpoint_expected_credset[endpoint] = -1;
    if (verbose)
      $display("bench: %0t %s CREDSET %0d", $realtime, endpoint_name(endpoint), count);
  endtask

  // every SETD toggles a channel end's request tag, so the chip's CREDREQs from one channel end
  // alternate, starting with tag 1 after reset; a link reset may lose one, which forgets the tag
  task automatic chip_request_tag(int endpoint, bit tag);
    int channel;
    if (find_endpoint(endpoint_dx[endpoint], endpoint_dy[endpoint], endpoint_dend[endpoint]) >= 0)
      return;
    channel = int'(endpoint_dend[endpoint]);
    if (chip_tag_known[channel] && tag != chip_tag_next[channel])
      error($sformatf("%s: CREDREQ from channel end %0d with tag %0d, expected %0d", endpoint_name(endpoint), channel, tag,
                      chip_tag_next[channel]));
    chip_tag_known[channel] = 1'b1;
    chip_tag_next[channel] = !tag;
  endtask

  task automatic chip_tags_reset();
    for (int channel = 0; channel < 256; channel++) begin
      chip_tag_known[channel] = 1'b1;
      chip_tag_next[channel] = 1'b1;
    end
  endtask

  // a SETD of a neighbour channel end: a new tag and a new request
  task automatic endpoint_setd(int endpoint);
    endpoint_tag[endpoint] = !endpoint_tag[endpoint];
    endpoint_credit[endpoint] = 0;
    endpoint_credit_wait[endpoint] = 1'b1;
    endpoint_request_pending[endpoint] = 1'b1;
  endtask

  task automatic row_sent(int endpoint);
    endpoint_rows_sent[endpoint]++;
    if ((endpoint_flags[endpoint] & FLAG_WAKE_SOURCE) && wake_armed) begin
      wake_armed = 1'b0;
      wake_in_seen = 1'b1;
      wake_in_time = $realtime + neighbour_period_ns / 2.0;
    end
  endtask

  // packets towards the chip

  task automatic push_token(int link, logic [8:0] token, bit ends_row, int gap = 0, bit stretch = 1'b0);
    packet_token[link][packet_length[link]] = token;
    packet_ends_row[link][packet_length[link]] = ends_row;
    packet_gap[link][packet_length[link]] = gap;
    packet_stretch[link][packet_length[link]] = stretch;
    packet_length[link]++;
  endtask

  // a reserved control value takes no row at the receiver, so it costs no credit
  function automatic bit free_token(int endpoint);
    return tx_kind(endpoint) == TX_CONTROL && reserved_control(tx_entry(endpoint)[7:0]);
  endfunction

  function automatic bit row_ready(int endpoint, output bit end_row);
    int kind;
    kind = tx_kind(endpoint);
    end_row = kind == TX_CONTROL && tx_entry(endpoint)[7:0] == TOKEN_END;
    if (kind != TX_DATA && kind != TX_CONTROL)
      return 1'b0;
    if (endpoint_credit_wait[endpoint])
      return 1'b0;
    if (free_token(endpoint))
      return 1'b1;
    return endpoint_credit[endpoint] >= (end_row ? 1 : 2);
  endfunction

  function automatic bit has_work(int endpoint);
    bit end_row;
    if ((endpoint_flags[endpoint] & FLAG_SCRIPT) || endpoint_lost[endpoint])
      return 1'b0;
    return endpoint_request_pending[endpoint] || (endpoint_reply_pending[endpoint] && !(endpoint_flags[endpoint] & FLAG_SILENT))
           || (endpoint_owed[endpoint] > 0 && !(endpoint_flags[endpoint] & FLAG_HOLD_CREDIT)) || row_ready(endpoint, end_row)
           || tx_kind(endpoint) == TX_RAW;
  endfunction

  task automatic build_packet(int link);
    int endpoint;
    int rows;
    bit end_row;
    bit closed;
    endpoint = -1;
    for (int i = 0; i < endpoint_count; i++) begin
      int candidate;
      candidate = (round_robin[link] + i) % endpoint_count;
      if (endpoint_link[candidate] == link && has_work(candidate)) begin
        endpoint = candidate;
        break;
      end
    end
    if (endpoint < 0)
      return;
    round_robin[link] = (endpoint + 1) % endpoint_count;
    if (verbose)
      $display("bench: %0t %s packet from list entry %0d of %0d, credit %0d", $realtime, endpoint_name(endpoint),
               endpoint_tx_position[endpoint], endpoint_tx_count[endpoint], endpoint_credit[endpoint]);
    packet_owner[link] = endpoint;
    packet_length[link] = 0;
    packet_position[link] = 0;
    packet_raw[link] = tx_kind(endpoint) == TX_RAW;

    // a raw packet is sent as listed, header and end included; a CREDIT in it to the endpoint's own
    // destination returns owed credit
    if (tx_kind(endpoint) == TX_RAW) begin
      int header;
      logic [7:0] header_tokens [3];
      header = 0;
      while (tx_kind(endpoint) == TX_RAW && packet_length[link] < PACKET_TOKENS) begin
        logic [8:0] token;
        token = {tx_entry(endpoint)[32], tx_entry(endpoint)[7:0]};
        push_token(link, token, 1'b0, int'(tx_entry(endpoint)[42:40]), tx_entry(endpoint)[43]);
        endpoint_tx_position[endpoint]++;
        if (header < 3 && !token[8]) begin
          header_tokens[header] = token[7:0];
          header++;
        end else if (token[8] && (token[7:0] == TOKEN_END || token[7:0] == TOKEN_PAUSE)) begin
          header = 0;
        end else if (token[8] && token[7:0] >= 8'h11 && token[7:0] <= 8'h18 && header == 3
                     && header_tokens[0] == endpoint_dx[endpoint] && header_tokens[1] == endpoint_dy[endpoint]
                     && header_tokens[2] == endpoint_dend[endpoint]) begin
          if (endpoint_owed[endpoint] < int'(token[3:0]))
            error($sformatf("%s: listed CREDIT %0d with %0d owed", endpoint_name(endpoint), token[3:0], endpoint_owed[endpoint]));
          endpoint_owed[endpoint] -= int'(token[3:0]);
          endpoint_chip_credit[endpoint] += int'(token[3:0]);
          endpoint_credit_time[endpoint] = $realtime;
        end
      end
      process_list(endpoint);
      return;
    end

    push_token(link, {1'b0, endpoint_dx[endpoint]}, 1'b0);
    push_token(link, {1'b0, endpoint_dy[endpoint]}, 1'b0);
    push_token(link, {1'b0, endpoint_dend[endpoint]}, 1'b0);

    if (endpoint_request_pending[endpoint]) begin
      endpoint_request_pending[endpoint] = 1'b0;
      push_token(link, {1'b1, TOKEN_CREDREQ + 8'(endpoint_tag[endpoint])}, 1'b0);
      endpoint_requests_open[endpoint]++;
      push_token(link, {1'b1, TOKEN_PAUSE}, 1'b0);
      return;
    end
    if (endpoint_reply_pending[endpoint] && !(endpoint_flags[endpoint] & FLAG_SILENT)) begin
      int free_rows;
      free_rows = endpoint_rows[endpoint] - endpoint_held[endpoint] - (endpoint_open_count[endpoint] > 0 ? 1 : 0);
      endpoint_reply_pending[endpoint] = 1'b0;
      endpoint_chip_credit[endpoint] = free_rows;
      endpoint_chip_credit_known[endpoint] = 1'b1;
      endpoint_credit_time[endpoint] = $realtime;
      push_token(link, {1'b1, (endpoint_reply_tag[endpoint] ? 8'h30 : 8'h20) + 8'(free_rows)}, 1'b0);
      push_token(link, {1'b1, TOKEN_PAUSE}, 1'b0);
      return;
    end
    if (endpoint_owed[endpoint] > 0 && !(endpoint_flags[endpoint] & FLAG_HOLD_CREDIT)) begin
      int count;
      count = endpoint_owed[endpoint] > 8 ? 8 : endpoint_owed[endpoint];
      endpoint_owed[endpoint] -= count;
      endpoint_chip_credit[endpoint] += count;
      endpoint_credit_time[endpoint] = $realtime;
      push_token(link, {1'b1, 8'h10 + 8'(count)}, 1'b0);
      if (endpoint_cut_credit[endpoint] && !row_ready(endpoint, end_row)) begin
        endpoint_cut_credit[endpoint] = 1'b0;
        packet_cut_at[link] = packet_length[link];
        packet_cut_cycles[link] = endpoint_cut_cycles[endpoint];
      end
    end

    rows = 0;
    closed = 1'b0;
    while (rows < 4 && row_ready(endpoint, end_row)) begin
      logic [47:0] entry;
      entry = tx_entry(endpoint);
      endpoint_tx_position[endpoint]++;
      if (int'(entry[47:44]) == TX_CONTROL && reserved_control(entry[7:0])) begin
        push_token(link, {1'b1, entry[7:0]}, 1'b0);
        process_list(endpoint);
        continue;
      end
      endpoint_credit[endpoint]--;
      rows++;
      if (int'(entry[47:44]) == TX_CONTROL) begin
        push_token(link, {1'b1, entry[7:0]}, 1'b1);
        if (end_row) begin
          closed = 1'b1;
          break;
        end
      end else begin
        int count;
        count = int'(entry[43:40]);
        for (int i = 0; i < count; i++)
          push_token(link, {1'b0, entry[8 * i +: 8]}, i == count - 1 && count == 4);
        if (count < 4)
          push_token(link, {1'b1, TOKEN_ROWEND}, 1'b1);
      end
      process_list(endpoint);
    end
    if (!closed)
      push_token(link, {1'b1, TOKEN_PAUSE}, 1'b0);
    if (endpoint_cut_data_at[endpoint] >= 0 && rows > 0) begin
      if (endpoint_cut_data_at[endpoint] < packet_length[link]) begin
        packet_cut_at[link] = endpoint_cut_data_at[endpoint];
        packet_cut_cycles[link] = endpoint_cut_cycles[endpoint];
      end
      endpoint_cut_data_at[endpoint] = -1;
    end
  endtask

  // list entries other than rows

  task automatic process_list(int endpoint);
    while (endpoint_tx_position[endpoint] < endpoint_tx_count[endpoint]) begin
      logic [47:0] entry;
      int kind;
      int extra;
      int value;
      entry = tx_entry(endpoint);
      kind = int'(entry[47:44]);
      extra = int'(entry[39:32]);
      value = int'(entry[31:0]);
      case (kind)
        TX_DATA, TX_CONTROL, TX_RAW: return;
        TX_WAIT_RX: if (endpoint_rx_position[extra] < value) return;
        TX_WAIT_TX: if (endpoint_rows_sent[extra] < value) return;
        TX_DELAY: begin
          if (!endpoint_waiting_delay[endpoint]) begin
            endpoint_waiting_delay[endpoint] = 1'b1;
            endpoint_wait_until[endpoint] = core_cycles + value + next_random() % 4;
            return;
          end
          if (core_cycles < endpoint_wait_until[endpoint])
            return;
          endpoint_waiting_delay[endpoint] = 1'b0;
        end
        TX_EPOCH: epoch++;
        TX_SETD: begin
          if (endpoint_lost[endpoint])
            return;
          endpoint_setd(endpoint);
          endpoint_active[endpoint] = 1'b1;
        end
        TX_SEGMENT: return;
        TX_CHECK: begin
          if (extra == 0) begin
            endpoint_expected_credset[endpoint] = value;
          end else if (extra == 1) begin
            if (endpoint_credreqs[endpoint] != value)
              error($sformatf("%s: %0d CREDREQs received, expected %0d", endpoint_name(endpoint), endpoint_credreqs[endpoint], value));
          end else if (extra == 3) begin
            yield_arm(endpoint);
          end else if (extra == 4) begin
            claim_arm(endpoint);
          end else if (extra == 5) begin
            pace_cycles = value >> 8;
            pace_tolerance = value & 8'hFF;
          end else if (extra == 6) begin
            pace_check(value >> 24, (value >> 12) & 12'hFFF, value & 12'hFFF);
          end else begin
            // channel ends that sent requests to this node's own channel ends, which the bench does not see
            for (int channel = 0; channel < 256; channel++)
              chip_tag_known[channel] = 1'b0;
          end
        end
        TX_LINK_RESET: begin
          int mode;
          mode = (value >> 28) & 3;
          if (value[31])
            for (int other = 0; other < endpoint_count; other++)
              if (endpoint_link[other] == extra)
                endpoint_clean_reset[other] = 1'b1;
          if (mode == 0) begin
            reset_request[extra] = value & 16'hFFFF;
          end else if (mode == 1) begin
            sweep_delay[extra] = (value >> 16) & 12'hFFF;
            sweep_cycles[extra] = value & 16'hFFFF;
            // bit 30 counts the delay from this entry rather than from the chip's next token
            if (value[30]) begin
              sweep_countdown[extra] = sweep_delay[extra];
              sweep_delay[extra] = -1;
            end
          end else if (mode == 2) begin
            endpoint_cut_credit[endpoint] = 1'b1;
            endpoint_cut_cycles[endpoint] = value & 16'hFFFF;
          end else begin
            endpoint_cut_data_at[endpoint] = (value >> 16) & 12'hFFF;
            endpoint_cut_cycles[endpoint] = value & 16'hFFFF;
          end
        end
        TX_CHIP_RESET: begin
          if (chip_reset_requested)
            return;
          chip_reset_mode = extra;
          chip_reset_length_ns = real'(value);
          chip_reset_requested = 1'b1;
        end
        TX_MEASURE: begin
          if (value == 1 && !measuring && windows < MAX_WINDOWS) begin
            measuring = 1'b1;
            if (windows == 0)
              measure_start_time = $realtime;
            window_phase[windows] = link_phase_now();
            for (int d = 0; d < 2 * LINKS; d++)
              token_starts[d] = 0;
          end else if (value == 2 && measuring) begin
            measuring = 1'b0;
            measure_end_time = $realtime;
            close_window();
          end
        end
        TX_STRETCH: begin
          if (extra == 0) begin
            link_stretch_ns = real'(value) / 1000.0;
          end else begin
            stretch_pending_ns = real'(value) / 1000.0;
            stretch_countdown = extra;
          end
        end
        TX_WAKE: wake_armed = 1'b1;
        TX_GRANTS: begin
          grants_held[extra] = value != 32'hFFFF;
          grants_left[extra] = grants_held[extra] ? value : 0;
        end
        default: begin
          error($sformatf("%s: unknown list entry kind %0d", endpoint_name(endpoint), kind));
        end
      endcase
      endpoint_tx_position[endpoint]++;
    end
  endtask

  // the interval between two rows of one endpoint against the pace set by an earlier entry
  task automatic pace_check(int endpoint, int first, int last);
    real cycles;
    if (endpoint_rx_position[endpoint] <= last) begin
      error($sformatf("%s: pace check on row %0d before it arrived", endpoint_name(endpoint), last));
      return;
    end
    cycles = (rx_row_time[endpoint_rx_start[endpoint] + last] - rx_row_time[endpoint_rx_start[endpoint] + first])
             / core_period_ns;
    $display("bench: %s rows %0d to %0d are %0.1f core cycles apart, expected %0d", endpoint_name(endpoint), first, last,
             cycles, pace_cycles);
    if (cycles < real'(pace_cycles - pace_tolerance) || cycles > real'(pace_cycles + pace_tolerance))
      error($sformatf("%s: rows %0d to %0d are %0.1f core cycles apart, expected %0d within %0d", endpoint_name(endpoint),
                      first, last, cycles, pace_cycles, pace_tolerance));
  endtask

  // throughput windows

  // rising edge of link_clk after the latest rising edge of core_clk, in ns
  function automatic real link_phase_now();
    real phase;
    phase = last_link_edge - last_core_edge;
    while (phase < 0.0)
      phase += core_period_ns;
    while (phase >= core_period_ns)
      phase -= core_period_ns;
    return phase;
  endfunction

  task automatic close_window();
    int w;
    w = windows;
    windows++;
    for (int d = 0; d < 2 * LINKS; d++) begin
      window_cycles[w][d] = 0.0;
      if (token_starts[d] < 2) begin
        error($sformatf("window %0d link %0d %s: %0d tokens", w, d % LINKS, d < LINKS ? "out" : "in", token_starts[d]));
        continue;
      end
      window_cycles[w][d] = (last_start[d] - first_start[d]) / core_period_ns / real'(token_starts[d] - 1);
      $display("bench: window %0d link phase %0.2f ns, link %0d %-3s %4d tokens, %0.3f core cycles per token", w,
               window_phase[w], d % LINKS, d < LINKS ? "out" : "in", token_starts[d], window_cycles[w][d]);
    end
  endtask

  // one link cycle of every endpoint

  task automatic endpoints_step();
    bit end_row;
    for (int endpoint = 0; endpoint < endpoint_count; endpoint++) begin
      process_list(endpoint);
      if (endpoint_held[endpoint] > 0 && core_cycles >= endpoint_consume_at[endpoint]) begin
        endpoint_held[endpoint]--;
        endpoint_owed[endpoint]++;
        endpoint_consume_at[endpoint] = core_cycles + endpoint_consume_delay[endpoint];
      end
      if (endpoint_lost[endpoint] && link_up[endpoint_link[endpoint]] && !port_in_reset[endpoint_link[endpoint]]) begin
        endpoint_lost[endpoint] = 1'b0;
        endpoint_setd(endpoint);
      end
      if ((endpoint_flags[endpoint] & FLAG_LOADER) && !endpoint_lost[endpoint]) begin
        bit waiting;
        waiting = (tx_kind(endpoint) == TX_DATA || tx_kind(endpoint) == TX_CONTROL) && !row_ready(endpoint, end_row);
        if (waiting && endpoint_credit_wait_since[endpoint] < 0)
          endpoint_credit_wait_since[endpoint] = core_cycles;
        if (!waiting)
          endpoint_credit_wait_since[endpoint] = -1;
        if (waiting && core_cycles - endpoint_credit_wait_since[endpoint] > endpoint_longest_stall[endpoint])
          endpoint_longest_stall[endpoint] = core_cycles - endpoint_credit_wait_since[endpoint];
      end
    end
    for (int link = 0; link < LINKS; link++)
      if (packet_length[link] == 0 && link_up[link] && !port_in_reset[link] && !awaiting_down[link])
        build_packet(link);
    check_completion();
  endtask

  // end of the run: every list done, then every credit back where it started; an endpoint that never
  // sent a CREDREQ holds no credit of its own, and one that never answers keeps its request
  function automatic bit endpoint_balanced(int endpoint);
    if (endpoint_flags[endpoint] & FLAG_SCRIPT)
      return 1'b1;
    if (endpoint_held[endpoint] != 0 || endpoint_owed[endpoint] != 0 || endpoint_open_count[endpoint] != 0
        || endpoint_request_pending[endpoint] || (endpoint_reply_pending[endpoint] && !(endpoint_flags[endpoint] & FLAG_SILENT)))
      return 1'b0;
    if (endpoint_active[endpoint] && (endpoint_credit_wait[endpoint] || endpoint_credit[endpoint] != partner_rows(endpoint)))
      return 1'b0;
    return !endpoint_chip_credit_known[endpoint] || endpoint_chip_credit[endpoint] == endpoint_rows[endpoint];
  endfunction


  task automatic check_completion();
    bit done;
    bit balanced;
    bit restored;
    done = reset_done && !chip_reset_requested && !chip_resetting;
    for (int endpoint = 0; endpoint < endpoint_count && done; endpoint++)
      if (endpoint_tx_position[endpoint] < endpoint_tx_count[endpoint] || !rx_done(endpoint))
        done = 1'b0;
    for (int link = 0; link < LINKS && done; link++)
      if (packet_length[link] != 0 || tx_second_half[link] || reset_remaining[link] != 0)
        done = 1'b0;
    if (!done) begin
      done_since = -1;
      balanced_since = -1;
      return;
    end
    if (done_since < 0)
      done_since = core_cycles;

    balanced = 1'b1;
    for (int endpoint = 0; endpoint < endpoint_count; endpoint++)
      if (!endpoint_balanced(endpoint))
        balanced = 1'b0;
    if (!balanced) begin
      balanced_since = -1;
      if (core_cycles - done_since > 4000) begin
        for (int endpoint = 0; endpoint < endpoint_count; endpoint++)
          if (!endpoint_balanced(endpoint))
            error($sformatf("%s: credits do not balance at the end (own credit %0d%s, sender credit %0d, held %0d, owed %0d, open %0d)",
                            endpoint_name(endpoint), endpoint_credit[endpoint], endpoint_credit_wait[endpoint] ? " waiting" : "",
                            endpoint_chip_credit[endpoint], endpoint_held[endpoint], endpoint_owed[endpoint], endpoint_open_count[endpoint]));
        finish_run();
      end
      return;
    end
    if (balanced_since < 0)
      balanced_since = core_cycles;
    if (core_cycles - balanced_since < quiet_cycles)
      return;

    // grants come back one per link cycle, so a buffer that was full can take 256 link cycles to refill them
    grants_restored(1'b0, restored);
    if (!restored && core_cycles - balanced_since < quiet_cycles + grant_settle_cycles())
      return;
    grants_restored(1'b1, restored);
    finish_run();
  endtask

  function automatic int grant_settle_cycles();
    return int'(2.0 * INPUT_ENTRIES * neighbour_period_ns / core_period_ns);
  endfunction

  // every link that is up has read its buffer empty, so its neighbour holds all 256 grants bar those spent on 0xff
  task automatic grants_restored(bit report, output bit restored);
    restored = 1'b1;
    for (int link = 0; link < LINKS; link++) begin
      if (!link_up[link] || port_in_reset[link] || awaiting_down[link]
          || tx_credit[link] == INPUT_ENTRIES - grants_lost[link])
        continue;
      restored = 1'b0;
      if (report)
        error($sformatf("link %0d: the neighbour holds %0d unused grants once traffic has drained, expected %0d",
                        link, tx_credit[link], INPUT_ENTRIES - grants_lost[link]));
    end
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    for (int endpoint = 0; endpoint < endpoint_count; endpoint++) begin
      if (!(endpoint_flags[endpoint] & FLAG_LOADER))
        continue;
      $display("bench: %s longest wait for credit %0d core cycles", endpoint_name(endpoint), endpoint_longest_stall[endpoint]);
      if (stall_limit > 0 && endpoint_longest_stall[endpoint] > stall_limit)
        error($sformatf("%s stalled for %0d core cycles waiting for credit (limit %0d)", endpoint_name(endpoint),
                        endpoint_longest_stall[endpoint], stall_limit));
    end
    if (first_access_cycles >= 0)
      $display("bench: first configuration token %0d core cycles after the last rst_n release", first_access_cycles);
    if (windows > 0) begin
      real worst;
      worst = 0.0;
      for (int w = 0; w < windows; w++)
        for (int d = 0; d < 2 * LINKS; d++)
          if (window_cycles[w][d] > worst)
            worst = window_cycles[w][d];
      $display("FIGURE link_token_cycles %0.3f", worst);
      $display("FIGURE workload_start_ns %0.1f", measure_start_time);
      $display("FIGURE workload_end_ns %0.1f", measure_end_time);
    end
    if (wake_rounds > 0) begin
      if (wake_samples != wake_rounds) begin
        error($sformatf("wake: %0d of %0d rounds measured", wake_samples, wake_rounds));
      end else begin
        $display("bench: wake pin to pin %0.2f to %0.2f core cycles, path estimates %0d + %0d", wake_best,
                 wake_worst, WAKE_RECEIVE_PATH_CYCLES, WAKE_TRANSMIT_PATH_CYCLES);
        $display("FIGURE wake_latency_cycles %0.2f",
                 wake_worst - WAKE_RECEIVE_PATH_CYCLES - WAKE_TRANSMIT_PATH_CYCLES);
      end
    end
    yield_report();
    $display("FIGURE cycles %0d", core_cycles);
    $display("bench: %0d core cycles, %0d chip resets, link downs n %0d e %0d s %0d w %0d, %0d lone end tokens",
             core_cycles, chip_resets, link_downs[0], link_downs[1], link_downs[2], link_downs[3], stray_ends);
    if (errors != 0) begin
      report_status();
      bench_fail($sformatf("%0d errors, first: %s", errors, first_error));
    end else if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask
