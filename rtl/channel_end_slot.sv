module channel_end_slot
  import kittiwake_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] node_id,
  input  logic        node_valid,
  input  logic [7:0]  route_table,
  input  logic        route_valid,

  input  logic        open,
  input  logic [4:0]  open_end,
  input  logic        open_config,
  input  logic [23:0] config_destination,
  input  logic [3:0]  config_count,
  input  logic [2:0]  config_port,
  input  logic        config_routed,

  input  logic [27:0] table_row,
  input  logic [3:0]  load_pending,
  input  logic        load_override,
  input  logic        load_control,
  input  logic [7:0]  load_control_token,
  input  logic [3:0]  load_snapshot,
  input  logic        load_rows_enabled,
  input  logic [3:0]  load_rows,
  input  logic [2:0]  load_read_pointer,
  input  logic        load_head_end,

  input  logic        credit_add,
  input  logic        credit_set,
  input  logic [3:0]  credit_value,
  input  logic        row_added,
  input  logic        give_way,

  output logic        offer_valid,
  output logic [8:0]  offer_token,
  output logic        offer_open,
  output logic [2:0]  offer_port,
  output logic [7:0]  offer_channel,
  input  logic        accept,
  output logic        retire,
  output logic        credit_sent,
  output logic [3:0]  snapshot,

  output logic        fetch_request,
  output logic [7:0]  fetch_address,
  input  logic        fetch_grant,
  input  logic [31:0] fetch_data,
  input  logic        fetch_control,
  input  logic        fetch_short,

  output logic        writeback_request,
  input  logic        writeback_grant,
  output logic [3:0]  credit,

  output logic        busy,
  output logic        loading,
  output logic        credit_window,
  output logic        header_waiting,
  output logic        route_found,
  output logic [1:0]  route_link,
  output logic [4:0]  slot_end
);

  localparam logic [3:0] PHASE_IDLE = 4'd0;
  localparam logic [3:0] PHASE_LOAD = 4'd1;
  localparam logic [3:0] PHASE_ROUTE = 4'd2;
  localparam logic [3:0] PHASE_HEADER_X = 4'd3;
  localparam logic [3:0] PHASE_HEADER_Y = 4'd4;
  localparam logic [3:0] PHASE_HEADER_END = 4'd5;
  localparam logic [3:0] PHASE_CONTROL = 4'd6;
  localparam logic [3:0] PHASE_ROWS = 4'd7;
  localparam logic [3:0] PHASE_WRITEBACK = 4'd8;

  logic [3:0]  phase;
  logic        config_packet;
  logic        routed;
  logic [2:0]  port;
  logic [3:0]  base;
  logic        control_valid;
  logic [7:0]  control_token;
  logic        rows_enabled;
  logic [3:0]  rows_left;
  logic [2:0]  fetch_pointer;
  logic        head_end;
  logic [2:0]  rows_sent;
  logic        first;
  logic [1:0]  token_index;
  logic        inflight;
  logic        current_valid;
  logic        next_valid;
  logic [23:0] destination;
  logic [31:0] current_data;
  logic        current_control;
  logic        current_short;
  logic [31:0] next_data;
  logic        next_control;
  logic        next_short;

  logic [3:0]  phase_next;
  logic        first_next;
  logic [1:0]  token_index_next;
  logic [2:0]  rows_sent_next;
  logic [2:0]  port_next;
  logic        current_valid_next;
  logic        next_valid_next;
  logic        clear_rows;

  assign busy = phase != PHASE_IDLE;
  assign loading = phase == PHASE_LOAD;
  // a credit that arrives in the write-back cycle goes to pending, the table write carries the old value
  assign credit_window = !config_packet & phase != PHASE_IDLE & (phase != PHASE_WRITEBACK | !writeback_grant);
  assign offer_port = port;
  assign offer_channel = destination[7:0];
  assign offer_open = first;
  assign fetch_address = {slot_end, fetch_pointer};
  assign writeback_request = phase == PHASE_WRITEBACK;

  logic in_rows;
  logic local_packet;
  assign in_rows = phase == PHASE_ROWS;
  assign local_packet = port == PORT_LOCAL;

  // route from the registered destination
  logic [7:0] own_x;
  logic [7:0] own_y;
  logic [7:0] destination_x;
  logic [7:0] destination_y;
  logic       node_match;
  logic [1:0] link;
  logic       local_route;
  logic       fixed_port;
  logic       route_ready;
  logic [2:0] route_port;

  assign own_x = node_id[7:0];
  assign own_y = node_id[15:8];
  assign destination_x = destination[23:16];
  assign destination_y = destination[15:8];
  assign node_match = node_valid & destination_x == own_x & destination_y == own_y;
  assign fixed_port = config_packet & !routed;
  assign local_route = fixed_port ? port == PORT_LOCAL : node_match;
  assign route_ready = local_route | fixed_port | route_valid;

  always_comb begin
    if (destination_x > own_x) begin
      link = route_table[1:0];
    end else if (destination_x < own_x) begin
      link = route_table[3:2];
    end else if (destination_y > own_y) begin
      link = route_table[5:4];
    end else begin
      link = route_table[7:6];
    end
  end

  always_comb begin
    if (local_route) begin
      route_port = PORT_LOCAL;
    end else if (fixed_port) begin
      route_port = port;
    end else begin
      route_port = {1'b0, link};
    end
  end

  // credit at the start of the packet
  logic [3:0] credit_total;
  logic       packet_empty;
  assign credit_total = credit + base;
  assign packet_empty = !control_valid & !(rows_enabled & rows_left != 4'd0 & (credit_total > 4'd1 | (credit_total == 4'd1 & head_end)));

  // link taken by a channel-end packet, and a header still waiting for it
  assign route_found = phase == PHASE_ROUTE & !packet_empty & route_ready & !local_route & !config_packet;
  assign route_link = route_port[1:0];
  assign header_waiting = phase == PHASE_HEADER_X;

  // current row
  logic       row_start;
  logic       row_is_end;
  logic       row_last;
  logic       credit_ok;
  logic       no_rows;
  logic       close_now;
  logic [7:0] row_byte;
  logic [8:0] row_token;

  assign row_start = token_index == 2'd0;
  assign row_is_end = current_control & current_short;
  assign row_last = current_control | (current_short & token_index[0]) | token_index == 2'd3;
  assign credit_ok = credit > 4'd1 | (credit == 4'd1 & row_is_end);
  assign no_rows = !current_valid & !inflight & rows_left == 4'd0;
  assign close_now = row_start & (!rows_enabled | rows_sent == 3'd4 | credit == 4'd0 | no_rows | (current_valid & !credit_ok)
                               | (give_way & rows_sent != 3'd0));

  always_comb begin
    case (token_index)
      2'd0: row_byte = current_data[7:0];
      2'd1: row_byte = current_data[15:8];
      2'd2: row_byte = current_data[23:16];
      default: row_byte = current_data[31:24];
    endcase
  end

  always_comb begin
    if (current_control) begin
      row_token = {1'b1, current_data[7:0]};
    end else if (current_short & token_index[0]) begin
      row_token = {1'b1, TOKEN_ROWEND};
    end else begin
      row_token = {1'b0, row_byte};
    end
  end

  // token offered to local in
  always_comb begin
    offer_valid = 1'b0;
    offer_token = {1'b1, TOKEN_PAUSE};
    case (phase)
      PHASE_HEADER_X: begin
        offer_valid = 1'b1;
        offer_token = {1'b0, destination_x};
      end
      PHASE_HEADER_Y: begin
        offer_valid = 1'b1;
        offer_token = {1'b0, destination_y};
      end
      PHASE_HEADER_END: begin
        offer_valid = 1'b1;
        offer_token = {1'b0, destination[7:0]};
      end
      PHASE_CONTROL: begin
        offer_valid = 1'b1;
        offer_token = {1'b1, control_token};
      end
      PHASE_ROWS: begin
        if (close_now) begin
          offer_valid = !local_packet;
        end else begin
          offer_valid = current_valid;
          offer_token = row_token;
        end
      end
      default: begin
        offer_valid = 1'b0;
      end
    endcase
  end

  assign retire = accept & in_rows & !close_now & row_last;
  assign credit_sent = accept & phase == PHASE_CONTROL & !config_packet;

  // transmit row fetch
  logic [1:0] buffered;
  logic       fetch_phase;
  logic       push;
  assign buffered = {1'b0, current_valid} + {1'b0, next_valid} + {1'b0, inflight};
  assign fetch_phase = phase >= PHASE_ROUTE & phase <= PHASE_ROWS;
  assign fetch_request = fetch_phase & rows_enabled & rows_left != 4'd0 & !inflight & buffered < 2'd2 & {1'b0, rows_sent} + {2'b00, buffered} < 4'd4;
  assign push = inflight & fetch_phase;

  // phase sequence
  always_comb begin
    phase_next = phase;
    first_next = first & !accept;
    token_index_next = token_index;
    rows_sent_next = rows_sent;
    port_next = port;
    clear_rows = 1'b0;
    case (phase)
      PHASE_IDLE: begin
        if (open_config) begin
          phase_next = PHASE_ROUTE;
          port_next = config_port;
        end else if (open) begin
          phase_next = PHASE_LOAD;
        end
        clear_rows = 1'b1;
      end
      PHASE_LOAD: begin
        phase_next = PHASE_ROUTE;
        token_index_next = 2'd0;
        rows_sent_next = 3'd0;
        clear_rows = 1'b1;
      end
      PHASE_ROUTE: begin
        token_index_next = 2'd0;
        rows_sent_next = 3'd0;
        if (packet_empty) begin
          phase_next = PHASE_WRITEBACK;
          clear_rows = 1'b1;
        end else if (route_ready) begin
          port_next = route_port;
          first_next = 1'b1;
          if (!local_route) begin
            phase_next = PHASE_HEADER_X;
          end else if (control_valid) begin
            phase_next = PHASE_CONTROL;
          end else begin
            phase_next = PHASE_ROWS;
          end
        end
      end
      PHASE_HEADER_X: begin
        if (accept) begin
          phase_next = PHASE_HEADER_Y;
        end
      end
      PHASE_HEADER_Y: begin
        if (accept) begin
          phase_next = PHASE_HEADER_END;
        end
      end
      PHASE_HEADER_END: begin
        if (accept) begin
          phase_next = control_valid ? PHASE_CONTROL : PHASE_ROWS;
        end
      end
      PHASE_CONTROL: begin
        if (accept) begin
          phase_next = PHASE_ROWS;
        end
      end
      PHASE_ROWS: begin
        if (close_now) begin
          if (accept | local_packet) begin
            phase_next = config_packet ? PHASE_IDLE : PHASE_WRITEBACK;
            clear_rows = 1'b1;
          end
        end else if (accept) begin
          if (row_last) begin
            token_index_next = 2'd0;
            rows_sent_next = rows_sent + 3'd1;
            if (row_is_end) begin
              phase_next = PHASE_WRITEBACK;
              clear_rows = 1'b1;
            end
          end else begin
            token_index_next = token_index + 2'd1;
          end
        end
      end
      PHASE_WRITEBACK: begin
        if (writeback_grant) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  // send credit
  logic [3:0] credit_start;
  logic [3:0] credit_sum;
  logic [3:0] credit_kept;
  logic [3:0] credit_next;
  assign credit_start = phase == PHASE_LOAD ? load_pending : credit;
  assign credit_sum = credit_start + (credit_add ? credit_value : 4'd0) + (phase == PHASE_ROUTE ? base : 4'd0);
  assign credit_kept = credit_set ? credit_value : credit_sum;
  assign credit_next = (retire & credit_kept != 4'd0) ? credit_kept - 4'd1 : credit_kept;

  logic [3:0] rows_left_start;
  assign rows_left_start = phase == PHASE_LOAD ? load_rows : rows_left;

  // row buffer of two entries
  always_comb begin
    current_valid_next = current_valid;
    next_valid_next = next_valid;
    if (clear_rows) begin
      current_valid_next = 1'b0;
      next_valid_next = 1'b0;
    end else begin
      if (retire) begin
        current_valid_next = next_valid;
        next_valid_next = 1'b0;
      end
      if (push) begin
        if (current_valid_next) begin
          next_valid_next = 1'b1;
        end else begin
          current_valid_next = 1'b1;
        end
      end
    end
  end

  // state group
  logic state_clock;
  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (busy | open | open_config),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      config_packet <= 1'b0;
      routed <= 1'b0;
      port <= PORT_LOCAL;
      slot_end <= 5'd0;
      credit <= 4'd0;
      base <= 4'd0;
      control_valid <= 1'b0;
      control_token <= 8'd0;
      snapshot <= 4'd0;
      rows_enabled <= 1'b0;
      rows_left <= 4'd0;
      fetch_pointer <= 3'd0;
      head_end <= 1'b0;
      rows_sent <= 3'd0;
      first <= 1'b0;
      token_index <= 2'd0;
      inflight <= 1'b0;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      phase <= phase_next;
      port <= port_next;
      first <= first_next;
      token_index <= token_index_next;
      rows_sent <= rows_sent_next;
      inflight <= fetch_grant;
      current_valid <= current_valid_next;
      next_valid <= next_valid_next;
      credit <= credit_next;
      rows_left <= rows_left_start + (row_added ? 4'd1 : 4'd0) - (fetch_grant ? 4'd1 : 4'd0);
      if (fetch_grant) begin
        fetch_pointer <= fetch_pointer + 3'd1;
      end
      if (phase == PHASE_IDLE) begin
        config_packet <= open_config;
        routed <= config_routed;
        slot_end <= open_end;
        control_valid <= open_config;
        control_token <= TOKEN_CREDIT | {4'd0, config_count};
        snapshot <= 4'd0;
        rows_enabled <= 1'b0;
        base <= 4'd0;
        credit <= 4'd0;
      end
      if (phase == PHASE_LOAD) begin
        base <= (load_override | credit_set) ? 4'd0 : table_row[27:24];
        control_valid <= load_control;
        control_token <= load_control_token;
        snapshot <= load_snapshot;
        rows_enabled <= load_rows_enabled;
        fetch_pointer <= load_read_pointer;
        head_end <= load_head_end;
      end
      if (phase == PHASE_ROUTE) begin
        base <= 4'd0;
      end
    end
  end

  // destination
  logic destination_clock;
  clock_gate u_destination_gate (
    .clk         (clk),
    .enable      (open_config | phase == PHASE_LOAD),
    .test_enable (scan_en),
    .gated_clk   (destination_clock)
  );

  always_ff @(posedge destination_clock) begin
    destination <= phase == PHASE_LOAD ? table_row[23:0] : config_destination;
  end

  // row buffer
  logic rows_clock;
  clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (push | retire),
    .test_enable (scan_en),
    .gated_clk   (rows_clock)
  );

  always_ff @(posedge rows_clock) begin
    if (retire) begin
      current_data <= next_data;
      current_control <= next_control;
      current_short <= next_short;
    end
    if (push & (retire ? next_valid : current_valid)) begin
      next_data <= fetch_data;
      next_control <= fetch_control;
      next_short <= fetch_short;
    end else if (push) begin
      current_data <= fetch_data;
      current_control <= fetch_control;
      current_short <= fetch_short;
    end
  end

endmodule
