`timescale 1ns / 1ps

module wake_probe;

  localparam int LINKS = 4;
  localparam int THREADS = 8;
  localparam int ENDS = 32;
  localparam int ENTRIES = 256;
  localparam int RECORDS = 1024;

  localparam logic [1:0] WAIT_RECEIVE = 2'd0;
  localparam logic [3:0] CHAN_OUT = 4'd3;
  localparam logic [3:0] CHAN_OUTT = 4'd4;
  localparam logic [3:0] CHAN_OUTCT = 4'd5;

  // probed signals
  // The interval runs from the cycle in which link_receiver.write_gray_core first covers the token that closes a
  // receive row to the woken thread's first thread_select.issue. The closing token is the arrival that advances
  // receive_write_pointer, which is the fourth token of a word, or the ROWEND or control token of a shorter row.

  wire core_clock = kittiwake_tb.dut.u_core.core_clk;
  wire link_clock = kittiwake_tb.dut.u_core.link_clock;

  logic [LINKS-1:0][8:0] write_gray_core;
  logic [LINKS-1:0]      write_enable;
  logic [LINKS-1:0][7:0] write_address;
  logic [LINKS-1:0]      read_enable;
  logic [LINKS-1:0][7:0] read_address;
  logic [LINKS-1:0]      token_load;
  logic [LINKS-1:0]      fifo_write;
  logic [LINKS-1:0][3:0] fifo_write_pointer;
  logic [LINKS-1:0]      fifo_start;
  logic [LINKS-1:0][3:0] fifo_read_pointer;

`define WAKE_PROBE_PORT(index, name) \
  assign write_gray_core[index] = kittiwake_tb.dut.u_core.name.u_receiver.write_gray_core; \
  assign write_enable[index] = kittiwake_tb.dut.u_core.name.u_receiver.write_enable; \
  assign write_address[index] = kittiwake_tb.dut.u_core.name.u_receiver.write_address; \
  assign read_enable[index] = kittiwake_tb.dut.u_core.name.u_receiver.read_enable; \
  assign read_address[index] = kittiwake_tb.dut.u_core.name.u_receiver.read_address; \
  assign token_load[index] = kittiwake_tb.dut.u_core.name.u_receiver.token_load; \
  assign fifo_write[index] = kittiwake_tb.dut.u_core.name.u_transmitter.write; \
  assign fifo_write_pointer[index] = kittiwake_tb.dut.u_core.name.u_transmitter.write_pointer; \
  assign fifo_start[index] = kittiwake_tb.dut.u_core.name.u_transmitter.start; \
  assign fifo_read_pointer[index] = kittiwake_tb.dut.u_core.name.u_transmitter.read_pointer;

  `WAKE_PROBE_PORT(0, u_link_n)
  `WAKE_PROBE_PORT(1, u_link_e)
  `WAKE_PROBE_PORT(2, u_link_s)
  `WAKE_PROBE_PORT(3, u_link_w)
`undef WAKE_PROBE_PORT

  wire [LINKS-1:0]      switch_load = kittiwake_tb.dut.u_core.link_in_valid & kittiwake_tb.dut.u_core.link_in_ready;
  wire                  local_load = kittiwake_tb.dut.u_core.u_token_switch.local_load;
  wire [LINKS-1:0]      local_grant = kittiwake_tb.dut.u_core.u_token_switch.local_grant;
  wire                  local_from_in = kittiwake_tb.dut.u_core.u_token_switch.local_in_local;

  wire                  arrival = kittiwake_tb.dut.u_core.u_channel_end_unit.arrival;
  wire [4:0]            arrival_end = kittiwake_tb.dut.u_core.u_channel_end_unit.arrival_end;
  wire [ENDS-1:0][2:0]  row_pointer = kittiwake_tb.dut.u_core.u_channel_end_unit.receive_write_pointer;
  wire [THREADS-1:0]    wake_next = kittiwake_tb.dut.u_core.u_channel_end_unit.wake_next;
  wire [THREADS-1:0][4:0] wait_end = kittiwake_tb.dut.u_core.u_channel_end_unit.wait_end;
  wire [THREADS-1:0][1:0] wait_kind = kittiwake_tb.dut.u_core.u_channel_end_unit.wait_kind;
  wire [3:0][4:0]       slot_end = kittiwake_tb.dut.u_core.u_channel_end_unit.slot_end;
  wire                  offer_valid = kittiwake_tb.dut.u_core.local_in_valid;
  wire                  offer_open = kittiwake_tb.dut.u_core.local_in_open;
  wire [2:0]            offer_port = kittiwake_tb.dut.u_core.local_in_port;
  wire [2:0]            offer_owner = kittiwake_tb.dut.u_core.local_in_owner;
  wire                  channel_valid = kittiwake_tb.dut.u_core.channel_valid;
  wire                  channel_done = kittiwake_tb.dut.u_core.channel_done;
  wire [3:0]            channel_op = kittiwake_tb.dut.u_core.channel_op;
  wire [2:0]            channel_thread = kittiwake_tb.dut.u_core.channel_thread;
  wire [4:0]            channel_end = kittiwake_tb.dut.u_core.channel_end;
  wire [THREADS-1:0]    issue = kittiwake_tb.dut.u_core.u_thread_pipeline.u_thread_select.issue;

  // run state

  int     limit = 10;
  longint cycle = 0;
  real    cycle_start = 0.0;
  real    core_period = 0.0;
  real    link_edge = 0.0;

  logic [LINKS-1:0][8:0] visible_pointer;
  longint visible_cycle [LINKS][ENTRIES];
  real    visible_time [LINKS][ENTRIES];
  bit     visible_seen [LINKS][ENTRIES];
  real    pin_time [LINKS][ENTRIES];
  bit     pin_seen [LINKS][ENTRIES];

  // entry of the token held in the receiver's pending stage, its token register and the switch input register
  int pending_entry [LINKS];
  int receive_entry [LINKS];
  int input_entry [LINKS];
  int local_entry;
  int local_link;

  bit     arrival_seen;
  int     arrival_channel;
  int     arrival_link;
  int     arrival_entry;
  logic [2:0] arrival_pointer;
  longint arrival_cycle;

  bit     close_seen [ENDS];
  longint close_cycle [ENDS];
  int     close_link [ENDS];
  int     close_entry [ENDS];

  real    last_issue_time [THREADS];
  int     active [THREADS];

  // one record per wake
  typedef enum int {AWAIT_ISSUE, AWAIT_SEND, AWAIT_OFFER, AWAIT_FIFO, AWAIT_PINS, DONE} stage_t;
  int     records = 0;
  stage_t stage [RECORDS];
  int     record_thread [RECORDS];
  int     record_channel [RECORDS];
  int     record_link [RECORDS];
  int     record_entry [RECORDS];
  longint record_visible [RECORDS];
  real    record_issue_time [RECORDS];
  real    record_receive [RECORDS];
  real    record_pin [RECORDS];
  int     send_channel [RECORDS];
  int     send_link [RECORDS];
  int     send_slot [RECORDS];
  longint send_offer [RECORDS];
  real    send_issue_time [RECORDS];
  real    send_launch [RECORDS];

  int     unpaired = 0;
  int     local_wakes = 0;
  int     worst = -1;
  string  first_problem = "";

  function automatic logic [8:0] gray_to_binary(logic [8:0] gray);
    for (int i = 0; i < 9; i++)
      gray_to_binary[i] = ^(gray >> i);
  endfunction

  task automatic problem(string text);
    $display("wake probe: %s", text);
    if (first_problem == "")
      first_problem = text;
  endtask

  initial begin
    void'($value$plusargs("wake_limit=%d", limit));
    for (int t = 0; t < THREADS; t++)
      active[t] = -1;
    for (int i = 0; i < LINKS; i++) begin
      visible_pointer[i] = '0;
      pending_entry[i] = -1;
      receive_entry[i] = -1;
      input_entry[i] = -1;
    end
    local_entry = -1;
    local_link = -1;
  end

  // The pin register samples a token's second nibble one link edge before the buffer write, and a transmitter
  // start launches the first nibble on the edge that samples it.
  always @(posedge link_clock) begin
    for (int i = 0; i < LINKS; i++) begin
      if (write_enable[i]) begin
        pin_time[i][write_address[i]] = link_edge;
        pin_seen[i][write_address[i]] = 1'b1;
      end
    end
    for (int r = 0; r < records; r++) begin
      if (stage[r] == AWAIT_PINS && fifo_start[send_link[r]]
          && fifo_read_pointer[send_link[r]] == 4'(send_slot[r])) begin
        send_launch[r] = $realtime;
        stage[r] = DONE;
        report_send(r);
      end
    end
    link_edge = $realtime;
  end

  // core domain, sampled at the edge that ends each cycle
  always @(posedge core_clock) begin
    logic [8:0] pointer;

    // entries that the synchronized pointer shows from this cycle
    for (int i = 0; i < LINKS; i++) begin
      pointer = gray_to_binary(write_gray_core[i]);
      if (9'(pointer - visible_pointer[i]) > 9'(ENTRIES))
        visible_pointer[i] = pointer;
      while (visible_pointer[i] != pointer) begin
        visible_cycle[i][visible_pointer[i][7:0]] = cycle;
        visible_time[i][visible_pointer[i][7:0]] = cycle_start;
        visible_seen[i][visible_pointer[i][7:0]] = 1'b1;
        visible_pointer[i] = visible_pointer[i] + 9'd1;
      end
    end

    // a row closed by last cycle's arrival
    if (arrival_seen && row_pointer[arrival_channel] != arrival_pointer) begin
      close_seen[arrival_channel] = 1'b1;
      close_cycle[arrival_channel] = arrival_cycle;
      close_link[arrival_channel] = arrival_link;
      close_entry[arrival_channel] = arrival_entry;
    end
    arrival_seen = arrival;
    if (arrival) begin
      arrival_channel = int'(arrival_end);
      arrival_pointer = row_pointer[arrival_end];
      arrival_link = local_link;
      arrival_entry = local_entry;
      arrival_cycle = cycle;
    end

    // receive wakes
    for (int t = 0; t < THREADS; t++) begin
      if (wake_next[t] && wait_kind[t] == WAIT_RECEIVE)
        open_record(t, int'(wait_end[t]));
    end

    // first issue after each wake, and the send that follows it
    for (int t = 0; t < THREADS; t++) begin
      if (issue[t]) begin
        last_issue_time[t] = cycle_start;
        if (active[t] >= 0 && stage[active[t]] == AWAIT_ISSUE)
          close_record(active[t]);
      end
    end
    if (channel_valid && channel_done && (channel_op == CHAN_OUT || channel_op == CHAN_OUTT || channel_op == CHAN_OUTCT)
        && active[channel_thread] >= 0 && stage[active[channel_thread]] == AWAIT_SEND) begin
      int r;
      r = active[channel_thread];
      send_channel[r] = int'(channel_end);
      send_issue_time[r] = last_issue_time[channel_thread];
      stage[r] = AWAIT_OFFER;
    end
    for (int r = 0; r < records; r++) begin
      if (stage[r] == AWAIT_FIFO && cycle > send_offer[r] && fifo_write[send_link[r]]) begin
        send_slot[r] = int'(fifo_write_pointer[send_link[r]]);
        stage[r] = AWAIT_PINS;
      end
      if (stage[r] == AWAIT_OFFER && offer_valid && offer_open && !offer_port[2]
          && int'(slot_end[offer_owner]) == send_channel[r]) begin
        send_link[r] = int'(offer_port[1:0]);
        send_offer[r] = cycle;
        stage[r] = AWAIT_FIFO;
      end
    end

    // buffer entries through the receiver, the switch input register and local out
    if (local_load) begin
      local_link = -1;
      local_entry = -1;
      if (!local_from_in)
        for (int i = 0; i < LINKS; i++)
          if (local_grant[i]) begin
            local_link = i;
            local_entry = input_entry[i];
          end
    end
    for (int i = 0; i < LINKS; i++) begin
      if (switch_load[i])
        input_entry[i] = receive_entry[i];
      if (token_load[i])
        receive_entry[i] = pending_entry[i];
      if (read_enable[i])
        pending_entry[i] = int'(read_address[i]);
    end

    if (cycle > 0)
      core_period = $realtime - cycle_start;
    cycle_start = $realtime;
    cycle++;
  end

  task automatic open_record(int thread, int channel);
    int r;
    if (!close_seen[channel] || close_cycle[channel] != cycle - 1) begin
      unpaired++;
      problem($sformatf("thread %0d woke on channel end %0d in cycle %0d with no row closed in the cycle before",
                        thread, channel, cycle));
      return;
    end
    if (close_link[channel] < 0) begin
      local_wakes++;
      $display("wake probe: thread %0d woke on channel end %0d from local in, not timed", thread, channel);
      return;
    end
    if (close_entry[channel] < 0 || !pin_seen[close_link[channel]][close_entry[channel]]
        || !visible_seen[close_link[channel]][close_entry[channel]]
        || visible_cycle[close_link[channel]][close_entry[channel]] > close_cycle[channel]) begin
      unpaired++;
      problem($sformatf("thread %0d woke on channel end %0d in cycle %0d, but its token from link %0d (entry %0d) was not seen in the buffer",
                        thread, channel, cycle, close_link[channel], close_entry[channel]));
      return;
    end
    if (records == RECORDS) begin
      problem("more wakes than records");
      return;
    end
    r = records++;
    record_thread[r] = thread;
    record_channel[r] = channel;
    record_link[r] = close_link[channel];
    record_entry[r] = close_entry[channel];
    record_visible[r] = visible_cycle[record_link[r]][record_entry[r]];
    record_pin[r] = pin_time[record_link[r]][record_entry[r]];
    record_receive[r] = visible_time[record_link[r]][record_entry[r]] - record_pin[r];
    stage[r] = AWAIT_ISSUE;
    if (active[thread] >= 0 && stage[active[thread]] == AWAIT_ISSUE) begin
      unpaired++;
      problem($sformatf("thread %0d woke again before its first issue", thread));
    end
    active[thread] = r;
  endtask

  task automatic close_record(int r);
    int interval;
    interval = int'(cycle - record_visible[r]);
    record_issue_time[r] = cycle_start;
    stage[r] = AWAIT_SEND;
    if (interval > worst)
      worst = interval;
    $display("wake probe: wake %0d thread %0d channel end %0d link %0d entry %0d, pointer cycle %0d, issue cycle %0d, %0d core cycles, pin to pointer %0.2f core cycles",
             r, record_thread[r], record_channel[r], record_link[r], record_entry[r], record_visible[r], cycle,
             interval, record_receive[r] / core_period);
  endtask

  task automatic report_send(int r);
    $display("wake probe: wake %0d send on channel end %0d to link %0d, send issue to pins %0.2f core cycles, woken issue to pins %0.2f, pin to pin %0.2f",
             r, send_channel[r], send_link[r], (send_launch[r] - send_issue_time[r]) / core_period,
             (send_launch[r] - record_issue_time[r]) / core_period, (send_launch[r] - record_pin[r]) / core_period);
  endtask

  final begin
    int measured;
    int sent;
    real receive_worst;
    real send_worst;
    real woken_worst;
    measured = 0;
    sent = 0;
    receive_worst = 0.0;
    send_worst = 0.0;
    woken_worst = 0.0;
    for (int r = 0; r < records; r++) begin
      if (stage[r] == AWAIT_ISSUE) begin
        unpaired++;
        problem($sformatf("wake %0d of thread %0d never issued", r, record_thread[r]));
        continue;
      end
      measured++;
      if (record_receive[r] / core_period > receive_worst)
        receive_worst = record_receive[r] / core_period;
      if (stage[r] != DONE)
        continue;
      sent++;
      if ((send_launch[r] - send_issue_time[r]) / core_period > send_worst)
        send_worst = (send_launch[r] - send_issue_time[r]) / core_period;
      if ((send_launch[r] - record_issue_time[r]) / core_period > woken_worst)
        woken_worst = (send_launch[r] - record_issue_time[r]) / core_period;
    end
    $display("wake probe: %0d wakes timed, %0d with their send at the pins, %0d from local in, %0d unpaired", measured,
             sent, local_wakes, unpaired);
    if (measured > 0)
      $display("wake probe: worst pin to pointer %0.2f core cycles, send issue to pins %0.2f, woken issue to pins %0.2f",
               receive_worst, send_worst, woken_worst);
    if (worst >= 0)
      $display("FIGURE wake_latency_measured_cycles %0d", worst);
    if (measured == 0)
      problem("no wake was timed");
    else if (worst > limit)
      problem($sformatf("worst wake %0d core cycles is over the limit of %0d", worst, limit));
    if (first_problem != "") begin
      $display("WAKE PROBE FAIL: %s", first_problem);
      $error("wake probe failed");
    end else begin
      $display("WAKE PROBE PASS (worst %0d, limit %0d)", worst, limit);
    end
  end

endmodule

bind kittiwake_tb wake_probe u_wake_probe ();
