  // run settings

  string test_name;
  int seed;
  int link_phase_ps = 0;
  bit verbose;
  int trace_link = -1;
  int unsigned random_state;
  int timeout_us = 100;
  int quiet_cycles = 200;
  int stall_limit = 0;
  string case_folder = "tests/cases";
  longint first_access_cycles = -1;
  longint release_cycle = 0;
  realtime release_time = 0.0;
  bit release_watch [LINKS];
  int grant_limit [LINKS];
  bit case_loaded = 1'b0;
  bit reset_done = 1'b0;
  bit finished = 1'b0;
  int errors = 0;
  string first_error = "";
  int epoch = 0;

  // case files

  logic [79:0] endpoint_words [MAX_ENDPOINTS];
  logic [63:0] index_words [MAX_ENDPOINTS];
  logic [47:0] tx_words [MAX_TX];
  logic [79:0] rx_words [MAX_RX];
  logic [31:0] param_words [8];
  int endpoint_count;
  int wake_rounds;

  // endpoints

  int endpoint_link [MAX_ENDPOINTS];
  int endpoint_flags [MAX_ENDPOINTS];
  logic [7:0] endpoint_x [MAX_ENDPOINTS];
  logic [7:0] endpoint_y [MAX_ENDPOINTS];
  logic [7:0] endpoint_end [MAX_ENDPOINTS];
  logic [7:0] endpoint_dx [MAX_ENDPOINTS];
  logic [7:0] endpoint_dy [MAX_ENDPOINTS];
  logic [7:0] endpoint_dend [MAX_ENDPOINTS];
  int endpoint_consume_delay [MAX_ENDPOINTS];
  int endpoint_rows [MAX_ENDPOINTS];
  int endpoint_tx_start [MAX_ENDPOINTS];
  int endpoint_tx_count [MAX_ENDPOINTS];
  int endpoint_rx_start [MAX_ENDPOINTS];
  int endpoint_rx_count [MAX_ENDPOINTS];

  int endpoint_tx_position [MAX_ENDPOINTS];
  int endpoint_rx_position [MAX_ENDPOINTS];
  longint endpoint_wait_until [MAX_ENDPOINTS];
  bit endpoint_waiting_delay [MAX_ENDPOINTS];
  int endpoint_credit [MAX_ENDPOINTS];
  bit endpoint_credit_wait [MAX_ENDPOINTS];
  bit endpoint_request_pending [MAX_ENDPOINTS];
  bit endpoint_reply_pending [MAX_ENDPOINTS];
  int endpoint_owed [MAX_ENDPOINTS];
  int endpoint_held [MAX_ENDPOINTS];
  int endpoint_open_count [MAX_ENDPOINTS];
  logic [31:0] endpoint_open_value [MAX_ENDPOINTS];
  longint endpoint_consume_at [MAX_ENDPOINTS];
  int endpoint_chip_credit [MAX_ENDPOINTS];
  bit endpoint_chip_credit_known [MAX_ENDPOINTS];
  realtime endpoint_credit_time [MAX_ENDPOINTS];
  int endpoint_rows_sent [MAX_ENDPOINTS];
  bit endpoint_lost [MAX_ENDPOINTS];
  bit endpoint_active [MAX_ENDPOINTS];
  bit endpoint_discard [MAX_ENDPOINTS];
  bit endpoint_clean_reset [MAX_ENDPOINTS];
  bit endpoint_cut_credit [MAX_ENDPOINTS];
  int endpoint_cut_cycles [MAX_ENDPOINTS];
  int endpoint_cut_data_at [MAX_ENDPOINTS];
  int endpoint_expected_credset [MAX_ENDPOINTS];
  bit endpoint_tag [MAX_ENDPOINTS];
  int endpoint_credreqs [MAX_ENDPOINTS];
  bit endpoint_reply_tag [MAX_ENDPOINTS];
  int endpoint_requests_open [MAX_ENDPOINTS];
  bit endpoint_stale_replies [MAX_ENDPOINTS];
  bit chip_tag_known [256];
  bit chip_tag_next [256];
  longint endpoint_credit_wait_since [MAX_ENDPOINTS];
  longint endpoint_longest_stall [MAX_ENDPOINTS];

  // figures

  bit measuring = 1'b0;
  int windows = 0;
  realtime measure_start_time;
  realtime measure_end_time;
  real window_cycles [MAX_WINDOWS][2 * LINKS];
  real window_phase [MAX_WINDOWS];
  realtime first_start [2 * LINKS];
  realtime last_start [2 * LINKS];
  int token_starts [2 * LINKS];

  // arrival time of every expected row, and the interval that a pace check allows between two of them
  realtime rx_row_time [MAX_RX];
  int pace_cycles = 0;
  int pace_tolerance = 0;

  bit wake_armed = 1'b0;
  bit wake_in_seen = 1'b0;
  realtime wake_in_time;
  int wake_sink_link = -1;
  int wake_samples = 0;
  real wake_worst = 0.0;
  real wake_best = 1.0e9;

  function automatic string endpoint_name(int endpoint);
    if (endpoint_flags[endpoint] & FLAG_SCRIPT)
      return $sformatf("script %0d", endpoint);
    return $sformatf("endpoint %0d (%0d,%0d,%0d)", endpoint, endpoint_x[endpoint], endpoint_y[endpoint], endpoint_end[endpoint]);
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state * 1103515245 + 12345;
    return random_state >> 8;
  endfunction

  bit failed = 1'b0;

  task automatic bench_fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s", reason);
    failed = 1'b1;
    finished = 1'b1;
    $finish;
  endtask

  task automatic error(string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
    if (first_error == "")
      first_error = message;
    if (errors >= 10) begin
      report_status();
      bench_fail($sformatf("%0d errors, first: %s", errors, first_error));
    end
  endtask

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_file(string name, output string path);
    path = $sformatf("%s/%s/%s.hex", case_folder, test_name, name);
    if (!file_exists(path))
      bench_fail($sformatf("missing case file %s", path));
  endtask

  task automatic load_case();
    string path;
    read_file("params", path);
    $readmemh(path, param_words);
    read_file("endpoints", path);
    $readmemh(path, endpoint_words);
    read_file("index", path);
    $readmemh(path, index_words);
    read_file("tx", path);
    $readmemh(path, tx_words);
    read_file("rx", path);
    $readmemh(path, rx_words);

    endpoint_count = int'(param_words[0]);
    timeout_us = int'(param_words[3]);
    wake_rounds = int'(param_words[5]);
    quiet_cycles = int'(param_words[6]);
    stall_limit = int'(param_words[7]);
    if (endpoint_count < 1 || endpoint_count > MAX_ENDPOINTS || $isunknown(param_words[0]))
      bench_fail($sformatf("bad endpoint count in %s", path));
    if (int'(param_words[1]) > MAX_TX || int'(param_words[2]) > MAX_RX)
      bench_fail("case lists exceed the bench's arrays");
    for (int link = 0; link < LINKS; link++) begin
      grant_limit[link] = 2 * int'((param_words[4] >> (4 * link)) & 32'hF);
      if (grant_limit[link] == 0)
        grant_limit[link] = INPUT_ENTRIES;
    end

    for (int endpoint = 0; endpoint < endpoint_count; endpoint++) begin
      if ($isunknown(endpoint_words[endpoint]) || $isunknown(index_words[endpoint]))
        bench_fail($sformatf("endpoint %0d missing from the case files", endpoint));
      endpoint_rows[endpoint] = int'(endpoint_words[endpoint][79:76]);
      if (endpoint_rows[endpoint] == 0 || endpoint_rows[endpoint] > 8)
        endpoint_rows[endpoint] = 8;
      endpoint_consume_delay[endpoint] = int'(endpoint_words[endpoint][75:60]);
      endpoint_link[endpoint] = int'(endpoint_words[endpoint][59:56]);
      endpoint_flags[endpoint] = int'(endpoint_words[endpoint][55:48]);
      endpoint_x[endpoint] = endpoint_words[endpoint][47:40];
      endpoint_y[endpoint] = endpoint_words[endpoint][39:32];
      endpoint_end[endpoint] = endpoint_words[endpoint][31:24];
      endpoint_dx[endpoint] = endpoint_words[endpoint][23:16];
      endpoint_dy[endpoint] = endpoint_words[endpoint][15:8];
      endpoint_dend[endpoint] = endpoint_words[endpoint][7:0];
      endpoint_tx_start[endpoint] = int'(index_words[endpoint][63:48]);
      endpoint_tx_count[endpoint] = int'(index_words[endpoint][47:32]);
      endpoint_rx_start[endpoint] = int'(index_words[endpoint][31:16]);
      endpoint_rx_count[endpoint] = int'(index_words[endpoint][15:0]);
      for (int i = 0; i < endpoint_tx_count[endpoint]; i++)
        if ($isunknown(tx_words[endpoint_tx_start[endpoint] + i]))
          bench_fail($sformatf("transmit list of endpoint %0d is short", endpoint));
      for (int i = 0; i < endpoint_rx_count[endpoint]; i++)
        if ($isunknown(rx_words[endpoint_rx_start[endpoint] + i]))
          bench_fail($sformatf("expected list of endpoint %0d is short", endpoint));
      if (endpoint_flags[endpoint] & FLAG_WAKE_SINK)
        wake_sink_link = endpoint_link[endpoint];
      reset_endpoint(endpoint);
    end
    for (int channel = 0; channel < 256; channel++) begin
      chip_tag_known[channel] = 1'b1;
      chip_tag_next[channel] = 1'b1;
    end
    case_loaded = 1'b1;
  endtask

  task automatic reset_endpoint(int endpoint);
    endpoint_tx_position[endpoint] = 0;
    endpoint_rx_position[endpoint] = 0;
    endpoint_waiting_delay[endpoint] = 1'b0;
    endpoint_credit[endpoint] = (endpoint_flags[endpoint] & FLAG_LOADER) ? 8 : 0;
    endpoint_credit_wait[endpoint] = !(endpoint_flags[endpoint] & FLAG_LOADER);
    endpoint_request_pending[endpoint] = 1'b0;
    endpoint_reply_pending[endpoint] = 1'b0;
    endpoint_owed[endpoint] = 0;
    endpoint_held[endpoint] = 0;
    endpoint_open_count[endpoint] = 0;
    endpoint_open_value[endpoint] = '0;
    endpoint_consume_at[endpoint] = 0;
    endpoint_chip_credit[endpoint] = 0;
    endpoint_chip_credit_known[endpoint] = 1'b0;
    endpoint_rows_sent[endpoint] = 0;
    endpoint_lost[endpoint] = 1'b0;
    endpoint_active[endpoint] = (endpoint_flags[endpoint] & FLAG_LOADER) != 0;
    endpoint_discard[endpoint] = 1'b0;
    endpoint_clean_reset[endpoint] = 1'b0;
    endpoint_cut_credit[endpoint] = 1'b0;
    endpoint_cut_data_at[endpoint] = -1;
    endpoint_expected_credset[endpoint] = -1;
    endpoint_tag[endpoint] = 1'b0;
    endpoint_credreqs[endpoint] = 0;
    endpoint_reply_tag[endpoint] = 1'b0;
    endpoint_requests_open[endpoint] = 0;
    endpoint_stale_replies[endpoint] = 1'b0;
    endpoint_credit_wait_since[endpoint] = -1;
    endpoint_longest_stall[endpoint] = 0;
    fair_count[endpoint] = 0;
    arbiter_granted[endpoint] = 1'b0;
  endtask

  task automatic report_status();
    for (int endpoint = 0; endpoint < endpoint_count; endpoint++)
      $display("status: %s link %0d tx %0d/%0d rx %0d/%0d credit %0d%s held %0d owed %0d chip credit %0d",
               endpoint_name(endpoint), endpoint_link[endpoint], endpoint_tx_position[endpoint], endpoint_tx_count[endpoint],
               endpoint_rx_position[endpoint], endpoint_rx_count[endpoint], endpoint_credit[endpoint], endpoint_credit_wait[endpoint] ? " (waiting)" : "",
               endpoint_held[endpoint], endpoint_owed[endpoint], endpoint_chip_credit[endpoint]);
  endtask
