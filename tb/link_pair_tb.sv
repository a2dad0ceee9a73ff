`timescale 1ns / 1ps

module link_pair_tb;

  localparam int ENTRIES = 256;
  localparam int LINK_PERIOD_PS = 20000;
  localparam int PHASES = 8;
  localparam int PHASES_NEEDED = 4;
  localparam int LONGEST = 40;
  localparam int SETTLE_CYCLES = 1200;
  localparam int OWN_RESET_PERIODS = 8;
  localparam int SWEEP_SHORTEST = 8;
  localparam int SWEEP_LONGEST = 16;
  localparam int OWN_RESET_REPEATS = 2;

  // link_clk rising edges in ps after each 20 ns, away from the core_clk edges at 5 and 15 ns and the
  // stimulus 1 ns after them
  localparam int PHASE_PS [PHASES] = '{700, 3100, 5500, 8300, 10900, 13100, 15400, 18500};

  // clocks

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  int link_phase_ps = PHASE_PS[1];

  always #5 core_clk = !core_clk;

  // a new phase stretches one low half of link_clk and never shortens it
  initial begin
    longint rise_ps;
    longint shift_ps;
    rise_ps = -LINK_PERIOD_PS / 2;
    link_clk = 1'b0;
    forever begin
      shift_ps = ((link_phase_ps - rise_ps) % LINK_PERIOD_PS + LINK_PERIOD_PS) % LINK_PERIOD_PS;
      #((LINK_PERIOD_PS / 2 + shift_ps) / 1000.0);
      link_clk = 1'b1;
      rise_ps += LINK_PERIOD_PS + shift_ps;
      #(LINK_PERIOD_PS / 2000.0);
      link_clk = 1'b0;
    end
  end

  // two ports face to face

  logic rst_a_n = 1'b0;
  logic rst_b_n = 1'b0;
  logic enable_a = 1'b1;
  logic enable_b = 1'b1;
  logic traffic = 1'b0;
  logic core_rst_a_n, link_rst_a_n, core_rst_b_n, link_rst_b_n;
  logic [3:0] a_out_data, b_out_data;
  logic a_out_ctl, b_out_ctl, a_out_credit, b_out_credit;
  logic a_receive_valid, b_receive_valid, a_transmit_ready, b_transmit_ready, a_down, b_down;
  logic [8:0] a_receive_token, b_receive_token;

  reset_sync u_core_sync_a (.clk(core_clk), .rst_n(rst_a_n), .test_mode(1'b0), .rst_n_out(core_rst_a_n));
  reset_sync u_link_sync_a (.clk(link_clk), .rst_n(rst_a_n), .test_mode(1'b0), .rst_n_out(link_rst_a_n));
  reset_sync u_core_sync_b (.clk(core_clk), .rst_n(rst_b_n), .test_mode(1'b0), .rst_n_out(core_rst_b_n));
  reset_sync u_link_sync_b (.clk(link_clk), .rst_n(rst_b_n), .test_mode(1'b0), .rst_n_out(link_rst_b_n));

  link_port u_a (
    .core_clk(core_clk), .link_clk(link_clk), .core_rst_n(core_rst_a_n), .link_rst_n(link_rst_a_n),
    .enable(enable_a), .scan_en(1'b0),
    .in_data(b_out_data), .in_ctl(b_out_ctl), .in_credit(b_out_credit),
    .out_data(a_out_data), .out_ctl(a_out_ctl), .out_credit(a_out_credit),
    .receive_valid(a_receive_valid), .receive_token(a_receive_token), .receive_ready(1'b1),
    .transmit_valid(traffic), .transmit_token(9'h05A), .transmit_ready(a_transmit_ready), .down(a_down)
  );

  link_port u_b (
    .core_clk(core_clk), .link_clk(link_clk), .core_rst_n(core_rst_b_n), .link_rst_n(link_rst_b_n),
    .enable(enable_b), .scan_en(1'b0),
    .in_data(a_out_data), .in_ctl(a_out_ctl), .in_credit(a_out_credit),
    .out_data(b_out_data), .out_ctl(b_out_ctl), .out_credit(b_out_credit),
    .receive_valid(b_receive_valid), .receive_token(b_receive_token), .receive_ready(1'b1),
    .transmit_valid(traffic), .transmit_token(9'h0A5), .transmit_ready(b_transmit_ready), .down(b_down)
  );

  wire [8:0] a_credit = u_a.u_transmitter.credit;
  wire [8:0] b_credit = u_b.u_transmitter.credit;
  wire [8:0] a_grants = u_a.u_receiver.grants;
  wire [8:0] b_grants = u_b.u_receiver.grants;

  // reset line runs at the pins, sampled as the neighbour's pin register takes them

  wire [1:0] line_reset = {b_out_ctl === 1'b1 && b_out_data === 4'hF, a_out_ctl === 1'b1 && a_out_data === 4'hF};
  int run_length [2];
  int last_run [2];
  int runs [2];

  always @(posedge link_clk)
    for (int port = 0; port < 2; port++)
      if (line_reset[port]) begin
        run_length[port]++;
      end else if (run_length[port] != 0) begin
        last_run[port] = run_length[port];
        runs[port]++;
        run_length[port] = 0;
      end

  // verdict

  int failures = 0;
  string first_failure = "";
  int shortest_reset = 7;
  int seed = 1;
  int judged = 0;

  function automatic void fail(string reason);
    failures++;
    if (first_failure == "")
      first_failure = reason;
    $error("%s", reason);
  endfunction

  // sweep records, by reset line length

  int pair_trials [2][LONGEST + 1];
  int pair_exact [2][LONGEST + 1];
  bit [PHASES-1:0] pair_phases [2][LONGEST + 1];
  int least [string];

  // trials

  task automatic set_enable(int port, logic value);
    if (port == 0) enable_a = value;
    else enable_b = value;
  endtask

  task automatic set_rst(int port, logic value);
    if (port == 0) rst_a_n = value;
    else rst_b_n = value;
  endtask

  // kind is pair (port B disabled for length core cycles), disable (port A the same) or rst_n (rst_n of A low
  // for length ns)
  task automatic run_trial(string kind, int length, int phase, bit busy);
    int port;
    int cycles;
    bit exact;
    bit full;
    string name;
    string group;
    string verdict;

    port = kind == "pair" ? 1 : 0;
    link_phase_ps = PHASE_PS[phase];
    traffic = busy;
    repeat (20) @(posedge core_clk);

    // start from a loss seen on both sides, with both receivers still granting
    #1;
    set_enable(port, 1'b0);
    repeat (40) @(posedge core_clk);
    #1;
    set_enable(port, 1'b1);
    repeat (100 + $urandom_range(0, 7)) @(posedge core_clk);
    runs[port] = 0;
    last_run[port] = 0;

    if (kind == "rst_n") begin
      #($urandom_range(0, 9999) / 1000.0);
      set_rst(port, 1'b0);
      #(length);
      set_rst(port, 1'b1);
    end else begin
      #1;
      set_enable(port, 1'b0);
      repeat (length) @(posedge core_clk);
      #1;
      set_enable(port, 1'b1);
    end

    // both ports idle before the counts are compared
    repeat (100) @(posedge core_clk);
    traffic = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    cycles = last_run[port];
    exact = b_credit == a_grants && a_credit == b_grants;
    full = a_grants == ENTRIES && b_grants == ENTRIES;
    name = $sformatf("%s %0d phase_ps %0d traffic %0d", kind, length, PHASE_PS[phase], busy);
    verdict = exact ? "EXACT" : "MISMATCH";
    $display("RESULT %s reset_cycles %0d b_credit %0d a_grants %0d a_credit %0d b_grants %0d %s", name, cycles,
             b_credit, a_grants, a_credit, b_grants, verdict);

    if (runs[port] != 1) begin
      fail($sformatf("%s: %0d reset line runs at the pins instead of one", name, runs[port]));
      return;
    end
    if (cycles > LONGEST) begin
      fail($sformatf("%s: reset line of %0d cycles", name, cycles));
      return;
    end

    if (kind == "pair") begin
      pair_trials[busy][cycles]++;
      pair_phases[busy][cycles][phase] = 1'b1;
      if (exact) pair_exact[busy][cycles]++;
      if (cycles < shortest_reset) return;
    end else begin
      group = kind == "rst_n" ? "ns" : "core cycles";
      group = $sformatf("%s %0d %s traffic %0d", kind, length, group, busy);
      if (!least.exists(group) || cycles < least[group]) least[group] = cycles;
      if (cycles < shortest_reset)
        fail($sformatf("%s: reset line of %0d cycles, under %0d", name, cycles, shortest_reset));
    end

    judged++;
    if (!exact)
      fail($sformatf("%s: credit %0d for %0d grants to port B, %0d for %0d to port A after %0d reset cycles", name,
                     a_credit, b_grants, b_credit, a_grants, cycles));
    else if (!full)
      fail($sformatf("%s: grants %0d and %0d, not the full buffer", name, a_grants, b_grants));
  endtask

  initial begin
    #50ms;
    $display("BENCH FAIL time-out at %0t", $realtime);
    $finish;
  end

  initial begin
    void'($value$plusargs("shortest_reset=%d", shortest_reset));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("link pair: reset line of %0d cycles or more accepted", shortest_reset);
    if (shortest_reset < 1 || shortest_reset >= LONGEST) begin
      $error("shortest_reset %0d out of range", shortest_reset);
      $display("BENCH FAIL shortest_reset %0d out of range", shortest_reset);
      $finish;
    end

    #100;
    rst_a_n = 1'b1;
    rst_b_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    for (int phase = 0; phase < PHASES; phase++)
      for (int busy = 0; busy < 2; busy++)
        for (int length = SWEEP_SHORTEST; length <= SWEEP_LONGEST; length++)
          run_trial("pair", length, phase, busy);

    for (int phase = 0; phase < PHASES; phase++)
      for (int busy = 0; busy < 2; busy++)
        for (int repeat_index = 0; repeat_index < OWN_RESET_REPEATS; repeat_index++) begin
          run_trial("rst_n", OWN_RESET_PERIODS * LINK_PERIOD_PS / 1000, phase, busy);
          run_trial("disable", 2 * OWN_RESET_PERIODS, phase, busy);
        end

    // sweep coverage
    for (int busy = 0; busy < 2; busy++) begin
      for (int cycles = 0; cycles <= LONGEST; cycles++)
        if (pair_trials[busy][cycles] != 0)
          $display("LENGTH pair traffic %0d reset_cycles %0d trials %0d exact %0d phases %0d", busy, cycles,
                   pair_trials[busy][cycles], pair_exact[busy][cycles], $countones(pair_phases[busy][cycles]));
      for (int cycles = shortest_reset; cycles <= shortest_reset + 1; cycles++)
        if ($countones(pair_phases[busy][cycles]) < PHASES_NEEDED)
          fail($sformatf("pair traffic %0d: reset line of %0d cycles reached at %0d link_clk phases, %0d needed", busy,
                         cycles, $countones(pair_phases[busy][cycles]), PHASES_NEEDED));
    end

    // own resets
    foreach (least[name])
      $display("LEAST %s reset_cycles %0d", name, least[name]);
    for (int busy = 0; busy < 2; busy++) begin
      if (!least.exists($sformatf("rst_n %0d ns traffic %0d", OWN_RESET_PERIODS * LINK_PERIOD_PS / 1000, busy)))
        fail($sformatf("no rst_n trial with traffic %0d", busy));
      if (!least.exists($sformatf("disable %0d core cycles traffic %0d", 2 * OWN_RESET_PERIODS, busy)))
        fail($sformatf("no link disable trial with traffic %0d", busy));
    end

    if (judged == 0)
      fail("no trial judged");
    if (failures != 0)
      $display("BENCH FAIL %0d failures, first: %s", failures, first_failure);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
