module channel_end_unit
  import kittiwake_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] node_id,
  input  logic        node_valid,
  input  logic [7:0]  route_table,
  input  logic        route_valid,

  input  logic        channel_valid,
  input  logic [3:0]  channel_op,
  input  logic [2:0]  channel_thread,
  input  logic [4:0]  channel_end,
  input  logic [31:0] channel_data,
  output logic        channel_done,
  output logic [31:0] channel_read_data,
  output logic [7:0]  thread_wake,
  input  logic        thread_restart,
  input  logic [2:0]  thread_restart_id,

  output logic        local_in_valid,
  output logic [8:0]  local_in_token,
  output logic [2:0]  local_in_port,
  output logic        local_in_open,
  output logic [2:0]  local_in_owner,
  output logic [7:0]  local_in_channel,
  output logic [3:0]  local_in_claim,
  input  logic [3:0]  local_in_free,
  input  logic [3:0]  local_in_room,
  input  logic [3:0]  local_in_held,
  input  logic [3:0]  local_in_yield,
  input  logic        local_in_turn,
  input  logic        local_out_valid,
  input  logic [8:0]  local_out_token,
  input  logic [7:0]  local_out_channel,

  input  logic        config_credit_valid,
  input  logic [23:0] config_credit_destination,
  input  logic [3:0]  config_credit_count,
  input  logic [2:0]  config_credit_port,
  input  logic        config_credit_routed,
  output logic        config_credit_ready
);

  localparam int ENDS = CHANNEL_ENDS;
  localparam int ROWS = CHANNEL_ENDS * ROWS_PER_END;

  localparam logic [1:0] WAIT_RECEIVE = 2'd0;
  localparam logic [1:0] WAIT_ROOM = 2'd1;
  localparam logic [1:0] WAIT_IDLE = 2'd2;
  localparam logic [1:0] WAIT_CLOSED = 2'd3;

  function automatic logic [ENDS-1:0] lowest_set(input logic [ENDS-1:0] request);
    logic [ENDS-1:0] covered;
    covered = request;
    for (int step = 1; step < ENDS; step = step * 2) begin
      covered = covered | (covered << step);
    end
    return request & ~(covered << 1);
  endfunction

  function automatic logic [ENDS-1:0] above(input logic [ENDS-1:0] onehot);
    logic [ENDS-1:0] covered;
    covered = onehot;
    for (int step = 1; step < ENDS; step = step * 2) begin
      covered = covered | (covered << step);
    end
    return covered << 1;
  endfunction

  function automatic logic [4:0] encode(input logic [ENDS-1:0] onehot);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 0; i < ENDS; i++) begin
      if (onehot[i]) begin
        index = index | 5'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] saturating_add(input logic [3:0] value, input logic increment);
    return (increment && value != 4'd15) ? value + 4'd1 : value;
  endfunction

  typedef struct packed {
    logic       allocated;
    logic [2:0] transmit_write_pointer;
    logic [2:0] transmit_read_pointer;
    logic [3:0] transmit_count;
    logic [2:0] receive_write_pointer;
    logic [2:0] receive_read_pointer;
    logic [3:0] receive_complete;
    logic [1:0] receive_fill;
    logic [1:0] receive_offset;
    logic [3:0] owed;
    logic [3:0] pending;
    logic       pending_override;
    logic [1:0] credit_level;
    logic       credit_wait;
    logic       request_pending;
    logic       request_tag;
    logic       reply_pending;
    logic       reply_tag;
    logic       destination_valid;
    logic       link_known;
    logic [1:0] link;
    logic       error;
    logic       slot_open;
    logic       receive_ready;
    logic       transmit_room;
    logic       transmit_idle;
  } end_state_t;

  localparam end_state_t END_RESET = '{
    allocated: 1'b0,
    transmit_room: 1'b1,
    transmit_idle: 1'b1,
    default: '0
  };

  // channel-end state
  logic [ENDS-1:0]      allocated;
  logic [ENDS-1:0][2:0] transmit_write_pointer;
  logic [ENDS-1:0][2:0] transmit_read_pointer;
  logic [ENDS-1:0][3:0] transmit_count;
  logic [ENDS-1:0][2:0] receive_write_pointer;
  logic [ENDS-1:0][2:0] receive_read_pointer;
  logic [ENDS-1:0][3:0] receive_complete;
  logic [ENDS-1:0][1:0] receive_fill;
  logic [ENDS-1:0][1:0] receive_offset;
  logic [ENDS-1:0][3:0] owed;
  logic [ENDS-1:0][3:0] pending;
  logic [ENDS-1:0]      pending_override;
  logic [ENDS-1:0][1:0] credit_level;
  logic [ENDS-1:0]      credit_wait;
  logic [ENDS-1:0]      request_pending;
  logic [ENDS-1:0]      request_tag;
  logic [ENDS-1:0]      reply_pending;
  logic [ENDS-1:0]      reply_tag;
  logic [ENDS-1:0]      destination_valid;
  logic [ENDS-1:0]      link_known;
  logic [ENDS-1:0][1:0] link;
  logic [ENDS-1:0]      slot_open;
  logic [ENDS-1:0]      receive_ready;
  logic [ENDS-1:0]      transmit_room;
  logic [ENDS-1:0]      transmit_idle;

  // registered pick of the next open
  logic                 pick_valid;
  logic [4:0]           pick_end;

  logic [ROWS-1:0]      transmit_control;
  logic [ROWS-1:0]      transmit_short;
  logic [ROWS-1:0]      receive_control;
  logic [ROWS-1:0][1:0] receive_count;

  // slots
  logic [SLOTS-1:0]       slot_open_request;
  logic [SLOTS-1:0]       slot_open_config;
  logic [SLOTS-1:0]       slot_credit_add;
  logic [SLOTS-1:0]       slot_credit_set;
  logic [SLOTS-1:0]       slot_row_added;
  logic [SLOTS-1:0]       slot_offer_valid;
  logic [SLOTS-1:0][8:0]  slot_offer_token;
  logic [SLOTS-1:0]       slot_offer_open;
  logic [SLOTS-1:0][2:0]  slot_offer_port;
  logic [SLOTS-1:0][7:0]  slot_offer_channel;
  logic [SLOTS-1:0]       slot_accept;
  logic [SLOTS-1:0]       slot_retire;
  logic [SLOTS-1:0]       slot_credit_sent;
  logic [SLOTS-1:0][3:0]  slot_snapshot;
  logic [SLOTS-1:0]       slot_fetch_request;
  logic [SLOTS-1:0][7:0]  slot_fetch_address;
  logic [SLOTS-1:0]       slot_fetch_grant;
  logic [SLOTS-1:0]       slot_writeback_request;
  logic [SLOTS-1:0]       slot_writeback_grant;
  logic [SLOTS-1:0][3:0]  slot_credit;
  logic [SLOTS-1:0]       slot_busy;
  logic [SLOTS-1:0]       slot_loading;
  logic [SLOTS-1:0]       slot_credit_window;
  logic [SLOTS-1:0][4:0]  slot_end;
  logic [SLOTS-1:0]       slot_header_waiting;
  logic [SLOTS-1:0]       slot_route_found;
  logic [SLOTS-1:0][1:0]  slot_route_link;
  logic [SLOTS-1:0]       slot_give_way;

  // macros
  logic        receive_a_enable;
  logic [7:0]  receive_a_address;
  logic [31:0] receive_a_mask;
  logic [31:0] receive_b_read_data;
  logic        transmit_b_enable;
  logic [7:0]  transmit_b_address;
  logic [31:0] transmit_b_read_data;
  logic        table_enable;
  logic        table_write;
  logic [5:0]  table_address;
  logic [63:0] table_write_data;
  logic [63:0] table_write_mask;

  // write-only ports and the unused upper half of the table
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] receive_a_read_data;
  logic [31:0] transmit_a_read_data;
  logic [63:0] table_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // execute stage requests
  logic exe_getr;
  logic exe_freer;
  logic exe_setd;
  logic exe_out;
  logic exe_outt;
  logic exe_outct;
  logic exe_in;
  logic exe_int;
  logic exe_testct;
  logic exe_receive;
  logic exe_send;
  logic exe_exists;
  logic [4:0] exe_end;

  assign exe_getr = channel_op == CHAN_GETR;
  assign exe_freer = channel_op == CHAN_FREER;
  assign exe_setd = channel_op == CHAN_SETD;
  assign exe_out = channel_op == CHAN_OUT;
  assign exe_outt = channel_op == CHAN_OUTT;
  assign exe_outct = channel_op == CHAN_OUTCT;
  assign exe_in = channel_op == CHAN_IN;
  assign exe_int = channel_op == CHAN_INT;
  assign exe_testct = channel_op == CHAN_TESTCT;
  assign exe_receive = exe_in | exe_int | exe_testct;
  assign exe_send = exe_out | exe_outt | exe_outct;

  // numbers from ENDS to 31 name no channel end, so the instruction completes at once and does nothing
  assign exe_exists = {1'b0, channel_end} < 6'(ENDS);
  assign exe_end = exe_exists ? channel_end : 5'd0;

  // SETD waits for the open packet and for an open already picked, never for queued rows
  logic exe_closed;
  assign exe_closed = !slot_open[exe_end] & !(pick_valid & pick_end == exe_end);

  always_comb begin
    if (!exe_exists) begin
      channel_done = 1'b1;
    end else if (exe_receive) begin
      channel_done = receive_ready[exe_end];
    end else if (exe_send) begin
      channel_done = transmit_room[exe_end];
    end else if (exe_freer) begin
      channel_done = transmit_idle[exe_end];
    end else if (exe_setd) begin
      channel_done = exe_closed;
    end else begin
      channel_done = 1'b1;
    end
  end

  logic            exe_complete;
  logic            exe_acts;
  logic [ENDS-1:0] exe_onehot;
  logic            control_value_valid;
  logic            exe_row_write;
  logic            setd_config;
  assign exe_complete = channel_valid & channel_done;
  assign exe_acts = exe_complete & exe_exists;
  assign exe_onehot = ENDS'(exe_acts) << exe_end;
  assign control_value_valid = channel_data[7:0] == TOKEN_END | (channel_data[7] & channel_data[7:0] != 8'hFF);
  assign exe_row_write = exe_acts & (exe_out | exe_outt | (exe_outct & control_value_valid));
  assign setd_config = channel_data[7:0] == CONFIG_END;

  // receive requests
  logic [7:0] head_row;
  logic       head_control;
  logic [1:0] head_count;
  logic [1:0] head_offset;
  logic       head_present;
  logic       exe_take;
  logic       exe_abort;
  logic       exe_free;
  logic       exe_step;
  logic [1:0] remaining;
  logic [3:0] result_lanes;

  assign head_row = {exe_end, receive_read_pointer[exe_end]};
  assign head_control = receive_control[head_row];
  assign head_count = receive_count[head_row];
  assign head_offset = receive_offset[exe_end];
  assign head_present = receive_complete[exe_end] != 4'd0;
  assign exe_take = exe_acts & (exe_in | exe_int) & head_present;
  assign exe_abort = exe_acts & (exe_in | exe_int) & !head_present;
  assign exe_free = exe_take & (exe_in | head_control | head_offset == head_count);
  assign exe_step = exe_take & !exe_free;
  assign remaining = head_count - head_offset;

  always_comb begin
    if (head_control | exe_int) begin
      result_lanes = 4'b0001;
    end else begin
      result_lanes = {remaining == 2'd3, remaining >= 2'd2, remaining >= 2'd1, 1'b1};
    end
  end

  // lowest free channel end for GETR
  logic [ENDS-1:0] free_ends;
  logic [ENDS-1:0] getr_onehot;
  logic            getr_found;
  logic [4:0]      getr_index;
  logic [ENDS-1:0] getr_hit;
  assign free_ends = ~allocated & transmit_idle;
  assign getr_onehot = lowest_set(free_ends);
  assign getr_found = |free_ends;
  assign getr_index = encode(getr_onehot);
  assign getr_hit = (channel_valid & exe_getr) ? getr_onehot : '0;

  // memory stage registers
  logic        mem_transmit_write;
  logic        mem_receive_read;
  logic        mem_setd;
  logic        mem_result;
  logic [7:0]  mem_address;
  logic [31:0] mem_data;
  logic [1:0]  mem_shift;
  logic [3:0]  mem_lanes;
  logic        mem_control;
  logic        mem_all_ones;
  logic [8:0]  mem_low;

  logic [8:0] result_low;
  always_comb begin
    if (exe_getr) begin
      result_low = {4'd0, getr_index};
    end else if (exe_testct) begin
      result_low = {8'd0, exe_exists & (!head_present | head_control)};
    end else if (exe_abort) begin
      result_low = {1'b1, TOKEN_ABORT};
    end else begin
      result_low = 9'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_transmit_write <= 1'b0;
      mem_receive_read <= 1'b0;
      mem_setd <= 1'b0;
      mem_result <= 1'b0;
    end else begin
      mem_transmit_write <= exe_row_write;
      mem_receive_read <= exe_take;
      mem_setd <= exe_acts & exe_setd;
      mem_result <= exe_complete & (exe_getr | exe_receive);
    end
  end

  logic exe_clock;
  clock_gate u_exe_gate (
    .clk         (clk),
    .enable      (exe_complete),
    .test_enable (scan_en),
    .gated_clk   (exe_clock)
  );

  always_ff @(posedge exe_clock) begin
    mem_address <= {exe_end, exe_send ? transmit_write_pointer[exe_end] : receive_read_pointer[exe_end]};
    mem_data <= channel_data;
    mem_shift <= head_offset;
    mem_lanes <= exe_take ? result_lanes : 4'b0000;
    mem_control <= exe_take & head_control;
    mem_all_ones <= exe_getr & !getr_found;
    mem_low <= result_low;
  end

  // read stage registers
  logic       read_result;
  logic [1:0] read_shift;
  logic [3:0] read_lanes;
  logic       read_control;
  logic       read_all_ones;
  logic [8:0] read_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_result <= 1'b0;
    end else begin
      read_result <= mem_result;
    end
  end

  logic mem_clock;
  clock_gate u_mem_gate (
    .clk         (clk),
    .enable      (mem_result),
    .test_enable (scan_en),
    .gated_clk   (mem_clock)
  );

  always_ff @(posedge mem_clock) begin
    read_shift <= mem_shift;
    read_lanes <= mem_lanes;
    read_control <= mem_control;
    read_all_ones <= mem_all_ones;
    read_low <= mem_low;
  end

  // result for write-back
  logic [31:0] read_value;
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [2:0] source;
      source = 3'(lane) + {1'b0, read_shift};
      read_value[8*lane +: 8] = (read_lanes[lane] & !source[2]) ? receive_b_read_data[8*source[1:0] +: 8] : 8'd0;
    end
    read_value[8] = read_value[8] | read_control;
    read_value[8:0] = read_value[8:0] | read_low;
    if (read_all_ones) begin
      read_value = 32'hFFFF_FFFF;
    end
  end

  logic read_clock;
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_result),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    channel_read_data <= read_value;
  end

  // tokens from local out
  logic       arrival;
  logic       arrival_exists;
  logic [4:0] arrival_end;
  logic       arrival_flag;
  logic [7:0] arrival_value;
  logic       arrival_data;
  logic       arrival_row_control;
  logic       arrival_closes;
  logic       arrival_abort;
  logic       arrival_request;
  logic       arrival_credit;
  logic       arrival_credset;
  logic       arrival_tag;
  logic       arrival_credset_live;
  logic [3:0] arrival_count;
  logic       arrival_credit_live;
  logic       arrival_to_slot;
  logic [ENDS-1:0] arrival_onehot;

  // tokens for numbers from ENDS to 254 are dropped here, 255 goes to the configuration unit
  assign arrival_exists = local_out_channel < 8'(ENDS);
  assign arrival = local_out_valid & arrival_exists;
  assign arrival_end = arrival_exists ? local_out_channel[4:0] : 5'd0;
  assign arrival_flag = local_out_token[8];
  assign arrival_value = local_out_token[7:0];
  assign arrival_count = arrival_value[3:0];
  assign arrival_data = !arrival_flag;
  assign arrival_row_control = arrival_flag & (arrival_value == TOKEN_END | (arrival_value[7] & arrival_value != 8'hFF));
  assign arrival_abort = arrival_flag & arrival_value == TOKEN_ABORT;
  assign arrival_closes = arrival_row_control | arrival_abort | (arrival_flag & arrival_value == TOKEN_ROWEND);
  assign arrival_request = arrival_flag & (arrival_value == TOKEN_CREDREQ | arrival_value == TOKEN_CREDREQ_TAGGED);
  assign arrival_credit = arrival_flag & arrival_value[7:4] == TOKEN_CREDIT[7:4] & arrival_count != 4'd0 & arrival_count <= 4'd8;
  assign arrival_credset = arrival_flag & arrival_value[7:5] == TOKEN_CREDSET[7:5] & arrival_count <= 4'd8;
  assign arrival_credit_live = arrival_credit & !credit_wait[arrival_end];

  // a CREDSET counts only as the answer to the channel end's latest request
  assign arrival_tag = arrival_request ? arrival_value == TOKEN_CREDREQ_TAGGED : arrival_value[4];
  assign arrival_credset_live = arrival_credset & credit_wait[arrival_end] & arrival_tag == request_tag[arrival_end];
  assign arrival_onehot = ENDS'(arrival) << arrival_end;

  logic [3:0] arrival_pending_sum;
  assign arrival_pending_sum = pending[arrival_end] + arrival_count;

  // receive row write
  logic [1:0] arrival_fill;
  logic [2:0] arrival_row;
  assign arrival_fill = receive_fill[arrival_end];
  assign arrival_row = receive_write_pointer[arrival_end] + {2'b00, arrival_row_control & arrival_fill != 2'd0};
  assign receive_a_enable = arrival & (arrival_data | arrival_row_control);
  assign receive_a_address = {arrival_end, arrival_row};

  // Each byte lane is decoded on its own. A part-select write at a variable offset leaves read_slang
  // as a shift with a negative base, which Verilator reads as zero when it simulates the Yosys output.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      receive_a_mask[8*lane +: 8] = {8{arrival_data ? arrival_fill == 2'(lane) : lane == 0}};
    end
  end

  // credits that arrive while a slot holds the channel end
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic slot_hit;
      slot_hit = arrival & slot_credit_window[s] & slot_end[s] == arrival_end;
      slot_credit_add[s] = slot_hit & arrival_credit_live;
      slot_credit_set[s] = slot_hit & arrival_credset_live;
    end
  end
  assign arrival_to_slot = |(slot_credit_add | slot_credit_set);

  // local in, one token per cycle, round-robin over the slots whose output will take it
  logic [SLOTS-1:0] offer_ready;
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [1:0] link_number;
      logic       output_busy;
      link_number = slot_offer_port[s][1:0];
      // the token in the offer register fills its output register, so a second one waits a cycle
      output_busy = local_in_valid & (local_in_port == slot_offer_port[s]);
      if (slot_offer_port[s][2]) begin
        offer_ready[s] = slot_offer_valid[s] & local_in_turn;
      end else begin
        offer_ready[s] = slot_offer_valid[s] & local_in_room[link_number] & !output_busy
                       & (!slot_offer_open[s] | local_in_free[link_number]);
      end
    end
  end

  // a slot closes its packet early when a link header waits for its output
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_give_way[s] = !slot_offer_port[s][2] & local_in_yield[slot_offer_port[s][1:0]];
    end
  end

  logic [1:0] offer_pointer;
  logic [1:0] offer_slot;
  logic       offer_any;
  always_comb begin
    offer_slot = offer_pointer;
    offer_any = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      logic [1:0] candidate;
      candidate = offer_pointer + 2'(step);
      if (offer_ready[candidate]) begin
        offer_slot = candidate;
        offer_any = 1'b1;
      end
    end
  end

  assign slot_accept = offer_any ? SLOTS'(1) << offer_slot : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_pointer <= 2'd0;
      local_in_valid <= 1'b0;
    end else begin
      if (offer_any) begin
        offer_pointer <= offer_slot + 2'd1;
      end
      local_in_valid <= offer_any;
    end
  end

  // offer register, and the taken token's effect on its channel end one cycle later
  logic            accepted_retire;
  logic            accepted_credit;
  logic [3:0]      accepted_snapshot;
  logic [4:0]      accepted_end;
  logic [ENDS-1:0] accept_onehot;
  logic            credit_cancel;
  logic            offer_clock;

  // a CREDREQ that arrives as a credit token is taken has cleared the owed count already
  assign credit_cancel = arrival & arrival_request & (arrival_end == slot_end[offer_slot]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_retire <= 1'b0;
      accepted_credit <= 1'b0;
    end else begin
      accepted_retire <= |slot_retire;
      accepted_credit <= (|slot_credit_sent) & !credit_cancel;
    end
  end

  clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (offer_any),
    .test_enable (scan_en),
    .gated_clk   (offer_clock)
  );

  always_ff @(posedge offer_clock) begin
    local_in_token <= slot_offer_token[offer_slot];
    local_in_port <= slot_offer_port[offer_slot];
    local_in_open <= slot_offer_open[offer_slot];
    local_in_owner <= {1'b0, offer_slot};
    local_in_channel <= slot_offer_channel[offer_slot];
    accepted_snapshot <= slot_snapshot[offer_slot];
    accepted_end <= slot_end[offer_slot];
  end

  assign accept_onehot = ENDS'(accepted_retire | accepted_credit) << accepted_end;

  logic [3:0] accepted_owed;
  logic [3:0] accepted_owed_left;
  assign accepted_owed = owed[accepted_end];
  assign accepted_owed_left = accepted_owed > accepted_snapshot ? accepted_owed - accepted_snapshot : 4'd0;

  // transmit row fetch on port b, round-robin over slots
  logic [SLOTS-1:0] fetch_candidates;
  logic [1:0]       fetch_pointer;
  logic [1:0]       fetch_slot;
  logic             fetch_any;
  logic             fetch_control;
  logic             fetch_short;

  // a row written in the memory stage is fetched a cycle later, the macro has no same-row handling
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      fetch_candidates[s] = slot_fetch_request[s] & !(mem_transmit_write & slot_fetch_address[s] == mem_address);
    end
    fetch_slot = fetch_pointer;
    fetch_any = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      logic [1:0] candidate;
      candidate = fetch_pointer + 2'(step);
      if (fetch_candidates[candidate]) begin
        fetch_slot = candidate;
        fetch_any = 1'b1;
      end
    end
  end

  assign slot_fetch_grant = fetch_any ? SLOTS'(1) << fetch_slot : '0;
  assign transmit_b_enable = fetch_any;
  assign transmit_b_address = slot_fetch_address[fetch_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pointer <= 2'd0;
      fetch_control <= 1'b0;
      fetch_short <= 1'b0;
    end else begin
      if (fetch_any) begin
        fetch_pointer <= fetch_slot + 2'd1;
      end
      fetch_control <= transmit_control[transmit_b_address];
      fetch_short <= transmit_short[transmit_b_address];
    end
  end

  // candidates for a new packet
  logic [ENDS-1:0] candidates;
  logic [ENDS-1:0] head_end;
  always_comb begin
    for (int c = 0; c < ENDS; c++) begin
      logic [ROWS_PER_END-1:0] control_rows;
      logic [ROWS_PER_END-1:0] short_rows;
      logic                    base_one;
      logic                    base_two;
      logic                    credit_one;
      logic                    credit_two;
      control_rows = transmit_control[8*c +: 8];
      short_rows = transmit_short[8*c +: 8];
      head_end[c] = control_rows[transmit_read_pointer[c]] & short_rows[transmit_read_pointer[c]];
      base_one = !pending_override[c] & credit_level[c] != 2'd0;
      base_two = !pending_override[c] & credit_level[c][1];
      credit_one = base_one | pending[c] != 4'd0;
      credit_two = base_two | pending[c] > 4'd1 | (base_one & pending[c] != 4'd0);
      candidates[c] = !slot_open[c] & (request_pending[c] | (destination_valid[c] & (reply_pending[c] | (owed[c] != 4'd0 & !credit_wait[c]) | (transmit_count[c] != 4'd0 & (credit_two | (credit_one & head_end[c]))))));
    end
  end

  // An end is not opened while the link its last packet took is held or waited for by local in, and
  // the last free slot is kept for a packet whose link is free. A header that waits holds a slot that
  // a packet for a free link could use.
  logic            last_slot;
  logic [ENDS-1:0] link_waited;
  logic [ENDS-1:0] learn_onehot;
  logic [ENDS-1:0][1:0] learn_link;
  assign last_slot = 3'(!slot_busy[0]) + 3'(!slot_busy[1]) + 3'(!slot_busy[2]) + 3'(!slot_busy[3]) == 3'd1;

  always_comb begin
    local_in_claim = 4'd0;
    for (int s = 0; s < SLOTS; s++) begin
      local_in_claim = local_in_claim | ({3'd0, slot_header_waiting[s]} << slot_offer_port[s][1:0]);
    end
    for (int c = 0; c < ENDS; c++) begin
      link_waited[c] = link_known[c] & (local_in_claim[link[c]] | local_in_held[link[c]] | (last_slot & !local_in_free[link[c]]));
      learn_onehot[c] = 1'b0;
      learn_link[c] = 2'd0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_route_found[s] & slot_end[s] == 5'(c)) begin
          learn_onehot[c] = 1'b1;
          learn_link[c] = slot_route_link[s];
        end
      end
    end
  end

  // open arbitration, registered pick then table read
  logic [ENDS-1:0] pick_mask;
  logic            issue;
  logic [ENDS-1:0] issue_onehot;
  logic [ENDS-1:0] open_candidates;
  logic [ENDS-1:0] open_above;
  logic [ENDS-1:0] open_onehot;
  logic            pick_load;
  logic            pick_stale;
  logic [ENDS-1:0] credit_work;
  logic [ENDS-1:0] open_pool;
  assign issue_onehot = ENDS'(issue) << pick_end;
  assign open_candidates = candidates & ~issue_onehot & ~link_waited;

  // channel ends with credits to return or a request to serve are picked first, a far sender waits on them
  for (genvar c = 0; c < ENDS; c++) begin : g_credit_work
    assign credit_work[c] = request_pending[c] | reply_pending[c] | owed[c] != 4'd0;
  end
  assign open_pool = |(open_candidates & credit_work) ? open_candidates & credit_work : open_candidates;
  assign open_above = open_pool & pick_mask;
  assign open_onehot = |open_above ? lowest_set(open_above) : lowest_set(open_pool);

  // a pick whose link has become busy since is dropped, and another end is picked
  assign pick_stale = pick_valid & link_waited[pick_end];
  assign pick_load = !pick_valid | issue | pick_stale;

  logic pick_clock;
  clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pick_load),
    .test_enable (scan_en),
    .gated_clk   (pick_clock)
  );

  always_ff @(posedge pick_clock or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_end <= 5'd0;
      pick_mask <= '0;
    end else begin
      pick_valid <= |open_candidates;
      pick_end <= encode(open_onehot);
      if (|open_candidates) begin
        pick_mask <= above(open_onehot);
      end
    end
  end

  // free slot for a new packet
  logic             free_slot_any;
  logic [1:0]       free_slot;
  logic             writeback_any;
  logic [1:0]       writeback_slot;
  logic             table_busy;

  always_comb begin
    free_slot = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        free_slot = 2'(s);
      end
    end
    writeback_slot = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_writeback_request[s]) begin
        writeback_slot = 2'(s);
      end
    end
  end

  assign free_slot_any = !(&slot_busy);
  assign writeback_any = |slot_writeback_request;
  assign config_credit_ready = free_slot_any;
  assign table_busy = mem_setd | writeback_any;
  // no open while SETD or GETR is in execute, so an open never reads a row that is about to change
  assign issue = pick_valid & !pick_stale & free_slot_any & !config_credit_valid & !table_busy & !(channel_valid & (exe_setd | exe_getr));
  assign slot_open_request = issue ? SLOTS'(1) << free_slot : '0;
  assign slot_open_config = (config_credit_valid & free_slot_any) ? SLOTS'(1) << free_slot : '0;
  assign slot_writeback_grant = (!mem_setd & writeback_any) ? SLOTS'(1) << writeback_slot : '0;

  logic            writeback_done;
  logic [4:0]      writeback_end;
  logic [3:0]      writeback_credit;
  logic [ENDS-1:0] writeback_onehot;
  assign writeback_done = !mem_setd & writeback_any;
  assign writeback_end = slot_end[writeback_slot];
  assign writeback_credit = slot_credit[writeback_slot];
  assign writeback_onehot = ENDS'(writeback_done) << writeback_end;

  // destination table port, SETD first, then write-back, then open
  assign table_enable = mem_setd | writeback_any | issue;
  assign table_write = mem_setd | writeback_any;

  always_comb begin
    if (mem_setd) begin
      table_address = {1'b0, mem_address[7:3]};
      table_write_data = {36'd0, mem_data[7:0] == CONFIG_END ? 4'd8 : 4'd0, mem_data[23:0]};
      table_write_mask = {36'd0, 28'hFFF_FFFF};
    end else if (writeback_any) begin
      table_address = {1'b0, writeback_end};
      table_write_data = {36'd0, writeback_credit, 24'd0};
      table_write_mask = {36'd0, 4'hF, 24'd0};
    end else begin
      table_address = {1'b0, pick_end};
      table_write_data = 64'd0;
      table_write_mask = 64'd0;
    end
  end

  // packet contents, decided when the table row is read
  logic            load_valid;
  logic [4:0]      load_end;
  logic            load_request;
  logic            load_reply;
  logic            load_credit;
  logic [3:0]      load_owed;
  logic [3:0]      load_credit_count;
  logic [3:0]      load_free_rows;
  logic            load_control;
  logic [7:0]      load_control_token;
  logic [3:0]      load_snapshot;
  logic            load_rows_enabled;
  logic [ENDS-1:0] load_onehot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= issue;
    end
  end

  always_ff @(posedge pick_clock) begin
    load_end <= pick_end;
  end

  assign load_owed = owed[load_end];
  assign load_credit_count = load_owed > 4'd8 ? 4'd8 : load_owed;
  assign load_free_rows = 4'd8 - receive_complete[load_end] - {3'd0, receive_fill[load_end] != 2'd0};
  assign load_request = request_pending[load_end];
  assign load_reply = !load_request & reply_pending[load_end] & destination_valid[load_end];
  assign load_credit = !load_request & !reply_pending[load_end] & destination_valid[load_end] & load_owed != 4'd0 & !credit_wait[load_end];
  assign load_control = load_request | load_reply | load_credit;
  assign load_rows_enabled = !load_request & !load_reply & destination_valid[load_end];
  assign load_onehot = ENDS'(load_valid) << load_end;

  always_comb begin
    if (load_request) begin
      load_control_token = request_tag[load_end] ? TOKEN_CREDREQ_TAGGED : TOKEN_CREDREQ;
      load_snapshot = 4'd0;
    end else if (load_reply) begin
      load_control_token = TOKEN_CREDSET | {3'd0, reply_tag[load_end], load_free_rows};
      load_snapshot = load_owed;
    end else begin
      load_control_token = TOKEN_CREDIT | {4'd0, load_credit_count};
      load_snapshot = load_credit_count;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_row_added[s] = exe_row_write & slot_busy[s] & slot_end[s] == channel_end;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    channel_end_slot u_slot (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .node_id            (node_id),
      .node_valid         (node_valid),
      .route_table        (route_table),
      .route_valid        (route_valid),
      .open               (slot_open_request[s]),
      .open_end           (pick_end),
      .open_config        (slot_open_config[s]),
      .config_destination (config_credit_destination),
      .config_count       (config_credit_count),
      .config_port        (config_credit_port),
      .config_routed      (config_credit_routed),
      .table_row          (table_read_data[27:0]),
      .load_pending       (pending[load_end]),
      .load_override      (pending_override[load_end]),
      .load_control       (load_control),
      .load_control_token (load_control_token),
      .load_snapshot      (load_snapshot),
      .load_rows_enabled  (load_rows_enabled),
      .load_rows          (transmit_count[load_end]),
      .load_read_pointer  (transmit_read_pointer[load_end]),
      .load_head_end      (head_end[load_end]),
      .credit_add         (slot_credit_add[s]),
      .credit_set         (slot_credit_set[s]),
      .credit_value       (arrival_count),
      .row_added          (slot_row_added[s]),
      .give_way           (slot_give_way[s]),
      .offer_valid        (slot_offer_valid[s]),
      .offer_token        (slot_offer_token[s]),
      .offer_open         (slot_offer_open[s]),
      .offer_port         (slot_offer_port[s]),
      .offer_channel      (slot_offer_channel[s]),
      .accept             (slot_accept[s]),
      .retire             (slot_retire[s]),
      .credit_sent        (slot_credit_sent[s]),
      .snapshot           (slot_snapshot[s]),
      .fetch_request      (slot_fetch_request[s]),
      .fetch_address      (slot_fetch_address[s]),
      .fetch_grant        (slot_fetch_grant[s]),
      .fetch_data         (transmit_b_read_data),
      .fetch_control      (fetch_control),
      .fetch_short        (fetch_short),
      .writeback_request  (slot_writeback_request[s]),
      .writeback_grant    (slot_writeback_grant[s]),
      .credit             (slot_credit[s]),
      .busy               (slot_busy[s]),
      .loading            (slot_loading[s]),
      .credit_window      (slot_credit_window[s]),
      .header_waiting     (slot_header_waiting[s]),
      .route_found        (slot_route_found[s]),
      .route_link         (slot_route_link[s]),
      .slot_end           (slot_end[s])
    );
  end

  // per channel-end state
  for (genvar c = 0; c < ENDS; c++) begin : g_end
    end_state_t current;
    end_state_t next;
    logic       exe_hit;
    logic       arrival_hit;
    logic       accept_hit;
    logic       send_row;
    logic       take_free;
    logic       retire_hit;
    logic       credit_to_pending;
    logic [1:0] rows_closed;
    logic [3:0] owed_sent;
    logic       enable;

    assign exe_hit = exe_onehot[c];
    assign arrival_hit = arrival_onehot[c];
    assign accept_hit = accept_onehot[c];
    assign send_row = exe_hit & exe_row_write;
    assign take_free = exe_hit & exe_free;
    assign retire_hit = accept_hit & accepted_retire;
    assign credit_to_pending = arrival_hit & !arrival_to_slot;
    assign rows_closed = arrival_hit ? {1'b0, (arrival_data & current.receive_fill == 2'd3) | (arrival_closes & current.receive_fill != 2'd0)} + {1'b0, arrival_row_control} : 2'd0;
    assign owed_sent = (accept_hit & accepted_credit) ? accepted_owed_left : current.owed;
    assign enable = exe_hit | arrival_hit | accept_hit | load_onehot[c] | issue_onehot[c] | writeback_onehot[c] | getr_hit[c] | learn_onehot[c];

    always_comb begin
      next = current;

      // transmit rows
      if (exe_hit & exe_freer) begin
        next.allocated = 1'b0;
      end
      next.transmit_write_pointer = current.transmit_write_pointer + {2'b00, send_row};
      next.transmit_read_pointer = current.transmit_read_pointer + {2'b00, retire_hit};
      next.transmit_count = current.transmit_count + {3'd0, send_row} - {3'd0, retire_hit};
      next.slot_open = issue_onehot[c] | (current.slot_open & !writeback_onehot[c]);
      if (exe_hit & exe_setd) begin
        next.request_pending = !setd_config;
        next.request_tag = !current.request_tag;
      end else if (load_onehot[c] & load_request) begin
        next.request_pending = 1'b0;
      end

      // receive rows
      next.receive_write_pointer = current.receive_write_pointer + {1'b0, rows_closed};
      next.receive_complete = current.receive_complete + {2'b00, rows_closed} - {3'd0, take_free};
      if (arrival_hit & arrival_data) begin
        next.receive_fill = current.receive_fill + 2'd1;
      end else if (arrival_hit & arrival_closes) begin
        next.receive_fill = 2'd0;
      end
      next.receive_read_pointer = current.receive_read_pointer + {2'b00, take_free};
      if (take_free) begin
        next.receive_offset = 2'd0;
      end else if (exe_hit & exe_step) begin
        next.receive_offset = current.receive_offset + 2'd1;
      end
      next.error = (arrival_hit & arrival_abort) | (current.error & !(exe_hit & exe_abort));

      // credits owed to the destination
      if (arrival_hit & arrival_request) begin
        next.owed = {3'd0, take_free};
        next.reply_pending = 1'b1;
        next.reply_tag = arrival_tag;
      end else begin
        next.owed = saturating_add(owed_sent, take_free);
        if (load_onehot[c] & load_reply) begin
          next.reply_pending = 1'b0;
        end
      end

      // link of the last packet
      if (exe_hit & exe_setd) begin
        next.link_known = 1'b0;
      end else if (learn_onehot[c]) begin
        next.link_known = 1'b1;
        next.link = learn_link[c];
      end

      // own send credit
      if (exe_hit & exe_setd) begin
        next.destination_valid = 1'b1;
        next.credit_wait = !setd_config;
        next.credit_level = setd_config ? 2'd2 : 2'd0;
        next.pending = 4'd0;
        next.pending_override = 1'b0;
      end else begin
        if (arrival_hit & arrival_credset_live) begin
          next.credit_wait = 1'b0;
        end
        if (writeback_onehot[c]) begin
          next.credit_level = writeback_credit > 4'd1 ? 2'd2 : writeback_credit[1:0];
        end
        if (load_onehot[c]) begin
          next.pending = 4'd0;
          next.pending_override = 1'b0;
        end else if (credit_to_pending & arrival_credset_live) begin
          next.pending = arrival_count;
          next.pending_override = 1'b1;
        end else if (credit_to_pending & arrival_credit_live) begin
          next.pending = arrival_pending_sum;
        end
      end

      // ready bits
      next.receive_ready = next.receive_complete != 4'd0 | next.error;
      next.transmit_room = next.transmit_count != 4'd8;
      next.transmit_idle = next.transmit_count == 4'd0 & !next.slot_open & !next.request_pending;

      // GETR starts from a clean state, the channel end is transmit-idle already. The request tag is kept,
      // so that a late CREDSET for the last owner is still told apart.
      if (getr_hit[c]) begin
        next = END_RESET;
        next.allocated = 1'b1;
        next.request_tag = current.request_tag;
      end
    end

    logic end_clock;
    clock_gate u_end_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (end_clock)
    );

    always_ff @(posedge end_clock or negedge rst_n) begin
      if (!rst_n) begin
        current <= END_RESET;
      end else begin
        current <= next;
      end
    end

    assign allocated[c] = current.allocated;
    assign transmit_write_pointer[c] = current.transmit_write_pointer;
    assign transmit_read_pointer[c] = current.transmit_read_pointer;
    assign transmit_count[c] = current.transmit_count;
    assign receive_write_pointer[c] = current.receive_write_pointer;
    assign receive_read_pointer[c] = current.receive_read_pointer;
    assign receive_complete[c] = current.receive_complete;
    assign receive_fill[c] = current.receive_fill;
    assign receive_offset[c] = current.receive_offset;
    assign owed[c] = current.owed;
    assign pending[c] = current.pending;
    assign pending_override[c] = current.pending_override;
    assign credit_level[c] = current.credit_level;
    assign credit_wait[c] = current.credit_wait;
    assign request_pending[c] = current.request_pending;
    assign request_tag[c] = current.request_tag;
    assign reply_pending[c] = current.reply_pending;
    assign reply_tag[c] = current.reply_tag;
    assign destination_valid[c] = current.destination_valid;
    assign link_known[c] = current.link_known;
    assign link[c] = current.link;
    assign slot_open[c] = current.slot_open;
    assign receive_ready[c] = current.receive_ready;
    assign transmit_room[c] = current.transmit_room;
    assign transmit_idle[c] = current.transmit_idle;

    // transmit row flags
    logic [ROWS_PER_END-1:0] transmit_control_rows;
    logic [ROWS_PER_END-1:0] transmit_short_rows;
    logic                    transmit_rows_clock;
    clock_gate u_transmit_rows_gate (
      .clk         (clk),
      .enable      (send_row),
      .test_enable (scan_en),
      .gated_clk   (transmit_rows_clock)
    );

    always_ff @(posedge transmit_rows_clock) begin
      for (int row = 0; row < ROWS_PER_END; row++) begin
        if (current.transmit_write_pointer == 3'(row)) begin
          transmit_control_rows[row] <= exe_outct;
          transmit_short_rows[row] <= exe_outt | (exe_outct & channel_data[7:0] == TOKEN_END);
        end
      end
    end

    assign transmit_control[8*c +: 8] = transmit_control_rows;
    assign transmit_short[8*c +: 8] = transmit_short_rows;

    // receive row flags
    logic [ROWS_PER_END-1:0]      receive_control_rows;
    logic [ROWS_PER_END-1:0][1:0] receive_count_rows;
    logic                         receive_rows_clock;
    clock_gate u_receive_rows_gate (
      .clk         (clk),
      .enable      (arrival_hit & (arrival_data | arrival_row_control)),
      .test_enable (scan_en),
      .gated_clk   (receive_rows_clock)
    );

    always_ff @(posedge receive_rows_clock) begin
      for (int row = 0; row < ROWS_PER_END; row++) begin
        if (arrival_row == 3'(row)) begin
          receive_control_rows[row] <= arrival_row_control;
          receive_count_rows[row] <= arrival_data ? current.receive_fill : 2'd0;
        end
      end
    end

    assign receive_control[8*c +: 8] = receive_control_rows;
    assign receive_count[8*c +: 8] = receive_count_rows;
  end

  // thread waits
  logic [7:0]      waiting;
  logic [7:0][4:0] wait_end;
  logic [7:0][1:0] wait_kind;
  logic [7:0]      wake_next;

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic wait_start;
    logic restart;
    logic ready;
    logic enable;

    assign wait_start = channel_valid & !channel_done & channel_thread == 3'(t);
    assign restart = thread_restart & thread_restart_id == 3'(t);

    always_comb begin
      case (wait_kind[t])
        WAIT_RECEIVE: ready = receive_ready[wait_end[t]];
        WAIT_ROOM: ready = transmit_room[wait_end[t]];
        WAIT_IDLE: ready = transmit_idle[wait_end[t]];
        default: ready = !slot_open[wait_end[t]] & !(pick_valid & pick_end == wait_end[t]);
      endcase
    end

    assign wake_next[t] = waiting[t] & ready & !restart;
    assign enable = wait_start | restart | wake_next[t];

    logic thread_clock;
    clock_gate u_thread_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (thread_clock)
    );

    always_ff @(posedge thread_clock or negedge rst_n) begin
      if (!rst_n) begin
        waiting[t] <= 1'b0;
        wait_end[t] <= 5'd0;
        wait_kind[t] <= WAIT_RECEIVE;
      end else if (restart) begin
        waiting[t] <= 1'b0;
      end else if (wait_start) begin
        waiting[t] <= 1'b1;
        wait_end[t] <= channel_end;
        wait_kind[t] <= exe_receive ? WAIT_RECEIVE : exe_send ? WAIT_ROOM : exe_setd ? WAIT_CLOSED : WAIT_IDLE;
      end else begin
        waiting[t] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thread_wake <= 8'd0;
    end else begin
      thread_wake <= wake_next;
    end
  end

  // buffers
  sram_dp_256x32 u_receive_buffer (
    .a_clk        (clk),
    .a_enable     (receive_a_enable),
    .a_write      (1'b1),
    .a_address    (receive_a_address),
    .a_write_data ({4{arrival_value}}),
    .a_write_mask (receive_a_mask),
    .a_read_data  (receive_a_read_data),
    .b_clk        (clk),
    .b_enable     (mem_receive_read),
    .b_write      (1'b0),
    .b_address    (mem_address),
    .b_write_data (32'd0),
    .b_write_mask (32'd0),
    .b_read_data  (receive_b_read_data)
  );

  sram_dp_256x32 u_transmit_buffer (
    .a_clk        (clk),
    .a_enable     (mem_transmit_write),
    .a_write      (1'b1),
    .a_address    (mem_address),
    .a_write_data (mem_data),
    .a_write_mask (32'hFFFF_FFFF),
    .a_read_data  (transmit_a_read_data),
    .b_clk        (clk),
    .b_enable     (transmit_b_enable),
    .b_write      (1'b0),
    .b_address    (transmit_b_address),
    .b_write_data (32'd0),
    .b_write_mask (32'd0),
    .b_read_data  (transmit_b_read_data)
  );

  sram_sp_64x64 u_destination_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .write_mask (table_write_mask),
    .read_data  (table_read_data)
  );

  // invariants
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(receive_a_enable & mem_receive_read & receive_a_address == mem_address));
  assert property (@(posedge clk) disable iff (!rst_n) !(mem_transmit_write & transmit_b_enable & mem_address == transmit_b_address));
  assert property (@(posedge clk) disable iff (!rst_n) !(receive_a_enable & ({1'b0, receive_complete[arrival_end]} + {4'd0, arrival_fill != 2'd0} + {4'd0, arrival_row_control | arrival_fill == 2'd0}) > 5'd8));
  assert property (@(posedge clk) disable iff (!rst_n) load_valid == |slot_loading);
  assert property (@(posedge clk) disable iff (!rst_n) (slot_loading & (slot_loading - SLOTS'(1))) == '0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
