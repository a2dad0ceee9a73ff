module config_unit
  import kittiwake_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        local_out_valid,
  input  logic [8:0]  local_out_token,
  input  logic [7:0]  local_out_channel,
  input  logic [2:0]  local_out_source,
  output logic [15:0] node_id,
  output logic        node_valid,
  output logic [7:0]  route_table,
  output logic        route_valid,
  output logic [3:0]  link_enable,
  output logic        config_write_valid,
  output logic [11:0] config_write_address,
  output logic [31:0] config_write_data,
  input  logic        config_write_ready,
  output logic        config_start_valid,
  output logic [2:0]  config_start_thread,
  output logic [13:0] config_start_pc,
  input  logic        config_start_ready,
  output logic        config_credit_valid,
  output logic [23:0] config_credit_destination,
  output logic [3:0]  config_credit_count,
  output logic [2:0]  config_credit_port,
  output logic        config_credit_routed,
  input  logic        config_credit_ready
);

  typedef enum logic [2:0] {
    REPLY_X,
    REPLY_Y,
    REPLY_END,
    COMMAND,
    ARGUMENTS,
    DISCARD
  } state_t;

  state_t      state;
  logic        take;
  logic        take_data;
  logic        take_control;
  logic [7:0]  value;
  logic        is_end;
  logic        is_abort;
  logic        is_rowend;
  logic        is_link_control;
  logic        is_application;
  logic        packet_end;

  logic [7:0]  reply_x;
  logic [7:0]  reply_y;
  logic [7:0]  reply_end;
  logic [2:0]  reply_port;
  logic        reply_known;
  logic        reply_x_clk;
  logic        reply_y_clk;
  logic        reply_end_clk;

  logic [7:0]  command;
  logic [2:0]  argument_last;
  logic [2:0]  argument_index;
  logic        command_clk;
  logic [39:0] arguments;
  logic        arguments_clk;
  logic        command_done;
  logic [7:0]  byte_0;
  logic [7:0]  byte_1;
  logic [7:0]  byte_2;
  logic [7:0]  byte_3;
  logic [7:0]  byte_4;
  logic [7:0]  byte_5;

  logic        set_node;
  logic        set_route;
  logic        set_links;
  logic        node_clk;
  logic        route_clk;
  logic        links_clk;

  logic        queue_push;
  logic        queue_push_start;
  logic [11:0] queue_push_address;
  logic [31:0] queue_push_data;
  logic        head_valid;
  logic        head_start;
  logic [11:0] head_address;
  logic [31:0] head_data;
  logic        tail_valid;
  logic        tail_start;
  logic [11:0] tail_address;
  logic [31:0] tail_data;
  logic        head_pop;
  logic        head_keep;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;

  logic [1:0]  row_fill;
  logic [1:0]  rows_closed;
  logic [3:0]  owed;
  logic [3:0]  owed_total;
  logic [23:0] reply_destination;
  logic        credit_push;
  logic        credit_head_valid;
  logic [23:0] credit_head_destination;
  logic [3:0]  credit_head_count;
  logic [2:0]  credit_head_port;
  logic        credit_head_routed;
  logic        credit_tail_valid;
  logic [23:0] credit_tail_destination;
  logic [3:0]  credit_tail_count;
  logic [2:0]  credit_tail_port;
  logic        credit_tail_routed;
  logic        credit_pop;
  logic        credit_keep;
  logic        credit_head_load;
  logic        credit_tail_load;
  logic        credit_tail_merge;
  logic        credit_head_clk;
  logic        credit_tail_clk;

  // token classes
  assign take = local_out_valid & (local_out_channel == CONFIG_END);
  assign take_data = take & !local_out_token[8];
  assign take_control = take & local_out_token[8];
  assign value = local_out_token[7:0];
  assign is_end = take_control & (value == TOKEN_END);
  assign is_abort = take_control & (value == TOKEN_ABORT);
  assign is_rowend = take_control & (value == TOKEN_ROWEND);
  assign is_link_control = is_rowend
                         | (take_control & (value == TOKEN_CREDREQ))
                         | (take_control & (value == TOKEN_CREDREQ_TAGGED))
                         | (take_control & (value[7:4] == TOKEN_CREDIT[7:4]))
                         | (take_control & (value[7:4] == TOKEN_CREDSET[7:4]))
                         | (take_control & (value[7:4] == TOKEN_CREDSET_TAGGED[7:4]));
  assign is_application = take_control & value[7] & (value != TOKEN_LINE_RESET);
  assign packet_end = is_end | is_abort;

  // parser
  always_comb begin
    case (value)
      CONFIG_SET_NODE: argument_last = 3'd1;
      CONFIG_SET_ROUTE: argument_last = 3'd3;
      CONFIG_SET_LINKS: argument_last = 3'd0;
      CONFIG_WRITE_MEMORY: argument_last = 3'd5;
      default: argument_last = 3'd2;
    endcase
  end

  assign command_done = take_data & (state == ARGUMENTS) & (argument_index == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= REPLY_X;
      argument_index <= 3'd0;
    end else if (packet_end) begin
      state <= REPLY_X;
    end else if (take_control && !is_link_control) begin
      state <= DISCARD;
    end else if (take_data) begin
      case (state)
        REPLY_X: state <= REPLY_Y;
        REPLY_Y: state <= REPLY_END;
        REPLY_END: state <= COMMAND;
        COMMAND: begin
          if ((value >= CONFIG_SET_NODE) && (value <= CONFIG_START)) begin
            state <= ARGUMENTS;
            argument_index <= argument_last;
          end else begin
            state <= DISCARD;
          end
        end
        ARGUMENTS: begin
          if (argument_index == 3'd0) begin
            state <= COMMAND;
          end else begin
            argument_index <= argument_index - 3'd1;
          end
        end
        default: ;
      endcase
    end
  end

  // reply address
  clock_gate u_reply_x_gate (
    .clk         (clk),
    .enable      (take_data & (state == REPLY_X)),
    .test_enable (scan_en),
    .gated_clk   (reply_x_clk)
  );

  always_ff @(posedge reply_x_clk) begin
    reply_x <= value;
    reply_port <= local_out_source;
  end

  clock_gate u_reply_y_gate (
    .clk         (clk),
    .enable      (take_data & (state == REPLY_Y)),
    .test_enable (scan_en),
    .gated_clk   (reply_y_clk)
  );

  always_ff @(posedge reply_y_clk) begin
    reply_y <= value;
  end

  clock_gate u_reply_end_gate (
    .clk         (clk),
    .enable      (take_data & (state == REPLY_END)),
    .test_enable (scan_en),
    .gated_clk   (reply_end_clk)
  );

  always_ff @(posedge reply_end_clk) begin
    reply_end <= value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_known <= 1'b0;
    end else if (packet_end) begin
      reply_known <= 1'b0;
    end else if (take_data && (state == REPLY_END)) begin
      reply_known <= 1'b1;
    end
  end

  assign reply_destination = {reply_x, reply_y, reply_end};

  // command and arguments
  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (take_data & (state == COMMAND)),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= value;
  end

  clock_gate u_arguments_gate (
    .clk         (clk),
    .enable      (take_data & (state == ARGUMENTS)),
    .test_enable (scan_en),
    .gated_clk   (arguments_clk)
  );

  always_ff @(posedge arguments_clk) begin
    arguments <= {arguments[31:0], value};
  end

  // argument bytes in arrival order, the last one straight from the token
  always_comb begin
    byte_0 = value;
    byte_1 = 8'd0;
    byte_2 = 8'd0;
    byte_3 = 8'd0;
    byte_4 = arguments[7:0];
    byte_5 = value;
    case (command)
      CONFIG_SET_NODE: begin
        byte_0 = arguments[7:0];
        byte_1 = value;
      end
      CONFIG_SET_ROUTE: begin
        byte_0 = arguments[23:16];
        byte_1 = arguments[15:8];
        byte_2 = arguments[7:0];
        byte_3 = value;
      end
      CONFIG_WRITE_MEMORY: begin
        byte_0 = arguments[39:32];
        byte_1 = arguments[31:24];
        byte_2 = arguments[23:16];
        byte_3 = arguments[15:8];
      end
      CONFIG_START: begin
        byte_0 = arguments[15:8];
        byte_1 = arguments[7:0];
        byte_2 = value;
      end
      default: ;
    endcase
  end

  // configuration registers
  assign set_node = command_done & (command == CONFIG_SET_NODE);
  assign set_route = command_done & (command == CONFIG_SET_ROUTE);
  assign set_links = command_done & (command == CONFIG_SET_LINKS);

  clock_gate u_node_gate (
    .clk         (clk),
    .enable      (set_node),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  always_ff @(posedge node_clk or negedge rst_n) begin
    if (!rst_n) begin
      node_id <= 16'd0;
      node_valid <= 1'b0;
    end else begin
      node_id <= {byte_1, byte_0};
      node_valid <= 1'b1;
    end
  end

  clock_gate u_route_gate (
    .clk         (clk),
    .enable      (set_route),
    .test_enable (scan_en),
    .gated_clk   (route_clk)
  );

  always_ff @(posedge route_clk or negedge rst_n) begin
    if (!rst_n) begin
      route_table <= 8'd0;
      route_valid <= 1'b0;
    end else begin
      route_table <= {byte_3[1:0], byte_2[1:0], byte_1[1:0], byte_0[1:0]};
      route_valid <= 1'b1;
    end
  end

  clock_gate u_links_gate (
    .clk         (clk),
    .enable      (set_links),
    .test_enable (scan_en),
    .gated_clk   (links_clk)
  );

  always_ff @(posedge links_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_enable <= 4'b1111;
    end else begin
      link_enable <= byte_0[3:0];
    end
  end

  // memory writes and starts wait in a two-entry queue
  assign queue_push = command_done & ((command == CONFIG_WRITE_MEMORY) | (command == CONFIG_START));
  assign queue_push_start = command == CONFIG_START;
  assign queue_push_address = queue_push_start ? {9'd0, byte_0[2:0]} : {byte_0[3:0], byte_1};
  assign queue_push_data = queue_push_start ? {18'd0, byte_1[5:0], byte_2[7:2], 2'b00}
                                            : {byte_5, byte_4, byte_3, byte_2};

  assign head_pop = head_valid & (head_start ? config_start_ready : config_write_ready);
  assign head_keep = head_valid & !head_pop;
  assign head_load = !head_keep & (tail_valid | queue_push);
  assign tail_load = queue_push & (head_keep | tail_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_keep | tail_valid | queue_push;
      tail_valid <= (head_keep & (tail_valid | queue_push)) | (!head_keep & tail_valid & queue_push);
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (tail_valid) begin
      head_start <= tail_start;
      head_address <= tail_address;
      head_data <= tail_data;
    end else begin
      head_start <= queue_push_start;
      head_address <= queue_push_address;
      head_data <= queue_push_data;
    end
  end

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_start <= queue_push_start;
    tail_address <= queue_push_address;
    tail_data <= queue_push_data;
  end

  assign config_write_valid = head_valid & !head_start;
  assign config_write_address = head_address;
  assign config_write_data = head_data;
  assign config_start_valid = head_valid & head_start;
  assign config_start_thread = head_address[2:0];
  assign config_start_pc = head_data[13:0];

  // rows, counted as a channel end counts them
  always_comb begin
    rows_closed = 2'd0;
    if (take_data && (row_fill == 2'd3)) begin
      rows_closed = 2'd1;
    end else if (take_control && (value != TOKEN_PAUSE) && (row_fill != 2'd0)) begin
      rows_closed = 2'd1;
    end
    // END and application control tokens take a row of their own, as at a channel end
    if (is_end | is_application) begin
      rows_closed = rows_closed + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_fill <= 2'd0;
    end else if (take_data) begin
      row_fill <= row_fill + 2'd1;
    end else if (take_control) begin
      row_fill <= 2'd0;
    end
  end

  // owed credits go back early when nothing is waiting, and always at the packet end
  assign owed_total = owed + {2'd0, rows_closed};
  assign credit_push = reply_known & (owed_total != 4'd0)
                     & (packet_end | (!credit_head_valid & !credit_tail_valid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= 4'd0;
    end else if (credit_push || packet_end) begin
      owed <= 4'd0;
    end else begin
      owed <= owed_total;
    end
  end

  assign credit_pop = credit_head_valid & config_credit_ready;
  assign credit_keep = credit_head_valid & !credit_pop;
  assign credit_head_load = !credit_keep & (credit_tail_valid | credit_push);
  assign credit_tail_merge = credit_push & credit_keep & credit_tail_valid
                           & (credit_tail_destination == reply_destination)
                           & (credit_tail_port == reply_port)
                           & (credit_tail_routed == route_valid);
  assign credit_tail_load = credit_push & (credit_keep | credit_tail_valid)
                          & !(credit_keep & credit_tail_valid & !credit_tail_merge);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_head_valid <= 1'b0;
      credit_tail_valid <= 1'b0;
    end else begin
      credit_head_valid <= credit_keep | credit_tail_valid | credit_push;
      credit_tail_valid <= (credit_keep & (credit_tail_valid | credit_push))
                         | (!credit_keep & credit_tail_valid & credit_push);
    end
  end

  clock_gate u_credit_head_gate (
    .clk         (clk),
    .enable      (credit_head_load),
    .test_enable (scan_en),
    .gated_clk   (credit_head_clk)
  );

  always_ff @(posedge credit_head_clk) begin
    if (credit_tail_valid) begin
      credit_head_destination <= credit_tail_destination;
      credit_head_count <= credit_tail_count;
      credit_head_port <= credit_tail_port;
      credit_head_routed <= credit_tail_routed;
    end else begin
      credit_head_destination <= reply_destination;
      credit_head_count <= owed_total;
      credit_head_port <= reply_port;
      credit_head_routed <= route_valid;
    end
  end

  clock_gate u_credit_tail_gate (
    .clk         (clk),
    .enable      (credit_tail_load),
    .test_enable (scan_en),
    .gated_clk   (credit_tail_clk)
  );

  always_ff @(posedge credit_tail_clk) begin
    credit_tail_destination <= reply_destination;
    credit_tail_count <= credit_tail_merge ? credit_tail_count + owed_total : owed_total;
    credit_tail_port <= reply_port;
    credit_tail_routed <= route_valid;
  end

  assign config_credit_valid = credit_head_valid;
  assign config_credit_destination = credit_head_destination;
  assign config_credit_count = credit_head_count;
  assign config_credit_port = credit_head_port;
  assign config_credit_routed = credit_head_routed;

  // a sender holds at most eight credits, so an owed count fits one CREDIT token.
  // two queued commands cover a sender behind a link, where a START takes 16 cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(queue_push && head_keep && tail_valid));
      assert (!(credit_push && credit_keep && credit_tail_valid && !credit_tail_merge));
      assert (owed_total <= 4'd8);
      if (credit_tail_merge) begin
        assert ((credit_tail_count + owed_total) <= 4'd8);
      end
    end
  end

endmodule
