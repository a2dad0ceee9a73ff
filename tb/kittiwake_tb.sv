`timescale 1ns / 1ps

module kittiwake_tb;

  localparam int LINKS = 4;
  localparam int MAX_ENDPOINTS = 128;
  localparam int MAX_TX = 8192;
  localparam int MAX_RX = 8192;
  localparam int PACKET_TOKENS = 40;
  localparam int INPUT_ENTRIES = 256;
  localparam int RESET_CYCLES_SEEN = 4;
  // a link output arbitrates among four link inputs and local in
  localparam int FAIR_GRANTS = 5;
  localparam int FAIR_MARGIN_CYCLES = 40;
  localparam int FAIR_QUEUE = 16;
  // a grant shows at the pins up to a full transmit FIFO and output register later
  localparam int ARBITER_MARGIN_CYCLES = 60;
  localparam int MAX_WINDOWS = 8;

  // the printed wake figure is a pin-level estimate, the round trip at the pins less these two path estimates in
  // core cycles, and not a measurement from the link buffer to the woken thread's issue
  localparam int WAKE_RECEIVE_PATH_CYCLES = 5;
  localparam int WAKE_TRANSMIT_PATH_CYCLES = 22;

  localparam logic [7:0] TOKEN_END = 8'h01;
  localparam logic [7:0] TOKEN_PAUSE = 8'h02;
  localparam logic [7:0] TOKEN_ROWEND = 8'h03;
  localparam logic [7:0] TOKEN_ABORT = 8'h04;
  localparam logic [7:0] TOKEN_CREDREQ = 8'h05;

  localparam int TX_DATA = 0;
  localparam int TX_CONTROL = 1;
  localparam int TX_WAIT_RX = 2;
  localparam int TX_DELAY = 3;
  localparam int TX_EPOCH = 4;
  localparam int TX_SETD = 5;
  localparam int TX_SEGMENT = 6;
  localparam int TX_LINK_RESET = 7;
  localparam int TX_CHIP_RESET = 8;
  localparam int TX_WAIT_TX = 9;
  localparam int TX_MEASURE = 10;
  localparam int TX_WAKE = 11;
  localparam int TX_CHECK = 12;
  localparam int TX_RAW = 13;
  localparam int TX_GRANTS = 14;
  localparam int TX_STRETCH = 15;

  localparam int RX_CONTROL = 1;
  localparam int RX_SEGMENT = 6;
  localparam int RX_ABORT = 7;
  localparam int RX_MAY_ABORT = 8;

  localparam int FLAG_SCRIPT = 8'h01;
  localparam int FLAG_LOADER = 8'h02;
  localparam int FLAG_RESYNC = 8'h04;
  localparam int FLAG_FAIR = 8'h08;
  localparam int FLAG_SILENT = 8'h10;
  localparam int FLAG_HOLD_CREDIT = 8'h80;
  localparam int FLAG_WAKE_SOURCE = 8'h20;
  localparam int FLAG_WAKE_SINK = 8'h40;

  // clocks and pins

  real core_period_ns = 10.0;
  real link_period_ns = 20.0;
  real link_phase_ns = 0.0;
  real neighbour_period_ns = 20.0;
  real link_stretch_ns = 0.0;
  realtime last_core_edge = 0.0;
  realtime last_link_edge = 0.0;
  longint core_cycles = 0;
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire [3:0] scan_out;

  // in test mode the link domain runs from core_clk, so the neighbours must too
  wire neighbour_clk = test_mode ? core_clk : link_clk;

  logic [3:0] in_data [LINKS];
  logic in_ctl [LINKS];
  logic in_credit [LINKS];
  wire [3:0] out_data [LINKS];
  wire out_ctl [LINKS];
  wire out_credit [LINKS];

  kittiwake_chip dut (
    .core_clk          (core_clk),
    .link_clk          (link_clk),
    .rst_n             (rst_n),
    .link_n_in_data    (in_data[0]),
    .link_n_in_ctl     (in_ctl[0]),
    .link_n_in_credit  (in_credit[0]),
    .link_n_out_data   (out_data[0]),
    .link_n_out_ctl    (out_ctl[0]),
    .link_n_out_credit (out_credit[0]),
    .link_e_in_data    (in_data[1]),
    .link_e_in_ctl     (in_ctl[1]),
    .link_e_in_credit  (in_credit[1]),
    .link_e_out_data   (out_data[1]),
    .link_e_out_ctl    (out_ctl[1]),
    .link_e_out_credit (out_credit[1]),
    .link_s_in_data    (in_data[2]),
    .link_s_in_ctl     (in_ctl[2]),
    .link_s_in_credit  (in_credit[2]),
    .link_s_out_data   (out_data[2]),
    .link_s_out_ctl    (out_ctl[2]),
    .link_s_out_credit (out_credit[2]),
    .link_w_in_data    (in_data[3]),
    .link_w_in_ctl     (in_ctl[3]),
    .link_w_in_credit  (in_credit[3]),
    .link_w_out_data   (out_data[3]),
    .link_w_out_ctl    (out_ctl[3]),
    .link_w_out_credit (out_credit[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  `include "bench_state.svh"
  `include "bench_links.svh"
  `include "bench_endpoints.svh"
  `include "bench_yield.svh"

  // clock generation

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 10.0;
    if ($value$plusargs("link_phase_ps=%d", link_phase_ps))
      link_phase_ns = link_phase_ps / 1000.0;
    forever begin
      #(core_period_ns / 2.0);
      if (!core_clk)
        core_rise_time = $realtime;
      core_clk = ~core_clk;
    end
  end

  // a stretch lengthens one low phase of link_clk, which moves the link domain against core_clk;
  // it is requested at a falling edge and taken before the next rising one
  initial begin
    #(link_phase_ns);
    forever begin
      #(link_period_ns / 2.0);
      if (!link_clk && link_stretch_ns > 0.0) begin
        #(link_stretch_ns);
        link_stretch_ns = 0.0;
      end
      if (!link_clk)
        link_rise_time = $realtime;
      link_clk = ~link_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    last_core_edge = $realtime;
  end

  always @(posedge link_clk)
    last_link_edge = $realtime;

  // main sequence

  initial begin
    $timeformat(-9, 1, " ns", 12);
    for (int link = 0; link < LINKS; link++) begin
      in_data[link] = 4'hF;
      in_ctl[link] = 1'b1;
      in_credit[link] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "isa";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    test_mode = $test$plusargs("test_mode");
    neighbour_period_ns = test_mode ? core_period_ns : link_period_ns;
    verbose = $test$plusargs("verbose");
    local_wait_check = $test$plusargs("local_wait_check");
    if (!$value$plusargs("trace_link=%d", trace_link))
      trace_link = -1;
    random_state = seed;
    load_case();
    $display("bench: test %s seed %0d core period %0.3f ns link phase %0.3f ns, %0d endpoints%s",
             test_name, seed, core_period_ns, link_phase_ns, endpoint_count, test_mode ? ", test mode" : "");

    // rst_n starts high so that the reset synchronizers settle at 1 and every asynchronous reset then sees a falling edge
    #(8 * link_period_ns);
    rst_n = 1'b0;
    #(16 * link_period_ns);
    @(negedge core_clk);
    check_reset_pins();
    rst_n = 1'b1;
    reset_done = 1'b1;
    reset_released();

    wait (finished);
  end

  // watchdog

  initial begin
    #1;
    wait (case_loaded);
    #(timeout_us * 1000.0);
    report_status();
    bench_fail($sformatf("watchdog: no completion after %0d us", timeout_us));
  end

endmodule
