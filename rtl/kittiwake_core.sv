module kittiwake_core
  import kittiwake_pkg::*;
(
  input  logic       core_clk,
  input  logic       link_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic [3:0] link_n_in_data,
  input  logic       link_n_in_ctl,
  input  logic       link_n_in_credit,
  output logic [3:0] link_n_out_data,
  output logic       link_n_out_ctl,
  output logic       link_n_out_credit,
  input  logic [3:0] link_e_in_data,
  input  logic       link_e_in_ctl,
  input  logic       link_e_in_credit,
  output logic [3:0] link_e_out_data,
  output logic       link_e_out_ctl,
  output logic       link_e_out_credit,
  input  logic [3:0] link_s_in_data,
  input  logic       link_s_in_ctl,
  input  logic       link_s_in_credit,
  output logic [3:0] link_s_out_data,
  output logic       link_s_out_ctl,
  output logic       link_s_out_credit,
  input  logic [3:0] link_w_in_data,
  input  logic       link_w_in_ctl,
  input  logic       link_w_in_credit,
  output logic [3:0] link_w_out_data,
  output logic       link_w_out_ctl,
  output logic       link_w_out_credit
);

  logic link_clock;
  logic core_rst_n;
  logic link_rst_n;

  logic [15:0] node_id;
  logic        node_valid;
  logic [7:0]  route_table;
  logic        route_valid;
  logic [3:0]  link_enable;

  logic        config_write_valid;
  logic [11:0] config_write_address;
  logic [31:0] config_write_data;
  logic        config_write_ready;
  logic        config_start_valid;
  logic [2:0]  config_start_thread;
  logic [13:0] config_start_pc;
  logic        config_start_ready;
  logic        config_credit_valid;
  logic [23:0] config_credit_destination;
  logic [3:0]  config_credit_count;
  logic [2:0]  config_credit_port;
  logic        config_credit_routed;
  logic        config_credit_ready;

  logic        channel_valid;
  logic [3:0]  channel_op;
  logic [2:0]  channel_thread;
  logic [4:0]  channel_end;
  logic [31:0] channel_data;
  logic        channel_done;
  logic [31:0] channel_read_data;
  logic [7:0]  thread_wake;

  logic        local_in_valid;
  logic [8:0]  local_in_token;
  logic [2:0]  local_in_port;
  logic        local_in_open;
  logic [2:0]  local_in_owner;
  logic [7:0]  local_in_channel;
  logic [3:0]  local_in_claim;
  logic [3:0]  local_in_free;
  logic [3:0]  local_in_room;
  logic [3:0]  local_in_held;
  logic [3:0]  local_in_yield;
  logic        local_in_turn;
  logic        local_out_valid;
  logic [8:0]  local_out_token;
  logic [7:0]  local_out_channel;
  logic [2:0]  local_out_source;

  logic [3:0]      link_in_valid;
  logic [3:0][8:0] link_in_token;
  logic [3:0]      link_in_ready;
  logic [3:0]      link_out_valid;
  logic [3:0][8:0] link_out_token;
  logic [3:0]      link_out_ready;
  logic [3:0]      link_down;

  // clocks and resets
  clock_mux u_link_clock_mux (
    .clk_0   (link_clk),
    .clk_1   (core_clk),
    .select  (test_mode),
    .clk_out (link_clock)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_link_reset_sync (
    .clk       (link_clock),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = 4'b0000;

  thread_pipeline u_thread_pipeline (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .node_id              (node_id),
    .config_write_valid   (config_write_valid),
    .config_write_address (config_write_address),
    .config_write_data    (config_write_data),
    .config_write_ready   (config_write_ready),
    .config_start_valid   (config_start_valid),
    .config_start_thread  (config_start_thread),
    .config_start_pc      (config_start_pc),
    .config_start_ready   (config_start_ready),
    .channel_valid        (channel_valid),
    .channel_op           (channel_op),
    .channel_thread       (channel_thread),
    .channel_end          (channel_end),
    .channel_data         (channel_data),
    .channel_done         (channel_done),
    .channel_read_data    (channel_read_data),
    .thread_wake          (thread_wake)
  );

  channel_end_unit u_channel_end_unit (
    .clk                       (core_clk),
    .rst_n                     (core_rst_n),
    .scan_en                   (scan_en),
    .node_id                   (node_id),
    .node_valid                (node_valid),
    .route_table               (route_table),
    .route_valid               (route_valid),
    .channel_valid             (channel_valid),
    .channel_op                (channel_op),
    .channel_thread            (channel_thread),
    .channel_end               (channel_end),
    .channel_data              (channel_data),
    .channel_done              (channel_done),
    .channel_read_data         (channel_read_data),
    .thread_wake               (thread_wake),
    .thread_restart            (config_start_valid & config_start_ready),
    .thread_restart_id         (config_start_thread),
    .local_in_valid            (local_in_valid),
    .local_in_token            (local_in_token),
    .local_in_port             (local_in_port),
    .local_in_open             (local_in_open),
    .local_in_owner            (local_in_owner),
    .local_in_channel          (local_in_channel),
    .local_in_claim            (local_in_claim),
    .local_in_free             (local_in_free),
    .local_in_room             (local_in_room),
    .local_in_held             (local_in_held),
    .local_in_yield            (local_in_yield),
    .local_in_turn             (local_in_turn),
    .local_out_valid           (local_out_valid),
    .local_out_token           (local_out_token),
    .local_out_channel         (local_out_channel),
    .config_credit_valid       (config_credit_valid),
    .config_credit_destination (config_credit_destination),
    .config_credit_count       (config_credit_count),
    .config_credit_port        (config_credit_port),
    .config_credit_routed      (config_credit_routed),
    .config_credit_ready       (config_credit_ready)
  );

  config_unit u_config_unit (
    .clk                       (core_clk),
    .rst_n                     (core_rst_n),
    .scan_en                   (scan_en),
    .local_out_valid           (local_out_valid),
    .local_out_token           (local_out_token),
    .local_out_channel         (local_out_channel),
    .local_out_source          (local_out_source),
    .node_id                   (node_id),
    .node_valid                (node_valid),
    .route_table               (route_table),
    .route_valid               (route_valid),
    .link_enable               (link_enable),
    .config_write_valid        (config_write_valid),
    .config_write_address      (config_write_address),
    .config_write_data         (config_write_data),
    .config_write_ready        (config_write_ready),
    .config_start_valid        (config_start_valid),
    .config_start_thread       (config_start_thread),
    .config_start_pc           (config_start_pc),
    .config_start_ready        (config_start_ready),
    .config_credit_valid       (config_credit_valid),
    .config_credit_destination (config_credit_destination),
    .config_credit_count       (config_credit_count),
    .config_credit_port        (config_credit_port),
    .config_credit_routed      (config_credit_routed),
    .config_credit_ready       (config_credit_ready)
  );

  token_switch u_token_switch (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .node_id           (node_id),
    .node_valid        (node_valid),
    .route_table       (route_table),
    .route_valid       (route_valid),
    .link_in_valid     (link_in_valid),
    .link_in_token     (link_in_token),
    .link_in_ready     (link_in_ready),
    .link_out_valid    (link_out_valid),
    .link_out_token    (link_out_token),
    .link_out_ready    (link_out_ready),
    .link_down         (link_down),
    .local_in_valid    (local_in_valid),
    .local_in_token    (local_in_token),
    .local_in_port     (local_in_port),
    .local_in_open     (local_in_open),
    .local_in_owner    (local_in_owner),
    .local_in_channel  (local_in_channel),
    .local_in_claim    (local_in_claim),
    .local_in_free     (local_in_free),
    .local_in_room     (local_in_room),
    .local_in_held     (local_in_held),
    .local_in_yield    (local_in_yield),
    .local_in_turn     (local_in_turn),
    .local_out_valid   (local_out_valid),
    .local_out_token   (local_out_token),
    .local_out_channel (local_out_channel),
    .local_out_source  (local_out_source)
  );

  // link n
  link_port u_link_n (
    .core_clk       (core_clk),
    .link_clk       (link_clock),
    .core_rst_n     (core_rst_n),
    .link_rst_n     (link_rst_n),
    .enable         (link_enable[0]),
    .scan_en        (scan_en),
    .in_data        (link_n_in_data),
    .in_ctl         (link_n_in_ctl),
    .in_credit      (link_n_in_credit),
    .out_data       (link_n_out_data),
    .out_ctl        (link_n_out_ctl),
    .out_credit     (link_n_out_credit),
    .receive_valid  (link_in_valid[0]),
    .receive_token  (link_in_token[0]),
    .receive_ready  (link_in_ready[0]),
    .transmit_valid (link_out_valid[0]),
    .transmit_token (link_out_token[0]),
    .transmit_ready (link_out_ready[0]),
    .down           (link_down[0])
  );

  // link e
  link_port u_link_e (
    .core_clk       (core_clk),
    .link_clk       (link_clock),
    .core_rst_n     (core_rst_n),
    .link_rst_n     (link_rst_n),
    .enable         (link_enable[1]),
    .scan_en        (scan_en),
    .in_data        (link_e_in_data),
    .in_ctl         (link_e_in_ctl),
    .in_credit      (link_e_in_credit),
    .out_data       (link_e_out_data),
    .out_ctl        (link_e_out_ctl),
    .out_credit     (link_e_out_credit),
    .receive_valid  (link_in_valid[1]),
    .receive_token  (link_in_token[1]),
    .receive_ready  (link_in_ready[1]),
    .transmit_valid (link_out_valid[1]),
    .transmit_token (link_out_token[1]),
    .transmit_ready (link_out_ready[1]),
    .down           (link_down[1])
  );

  // link s
  link_port u_link_s (
    .core_clk       (core_clk),
    .link_clk       (link_clock),
    .core_rst_n     (core_rst_n),
    .link_rst_n     (link_rst_n),
    .enable         (link_enable[2]),
    .scan_en        (scan_en),
    .in_data        (link_s_in_data),
    .in_ctl         (link_s_in_ctl),
    .in_credit      (link_s_in_credit),
    .out_data       (link_s_out_data),
    .out_ctl        (link_s_out_ctl),
    .out_credit     (link_s_out_credit),
    .receive_valid  (link_in_valid[2]),
    .receive_token  (link_in_token[2]),
    .receive_ready  (link_in_ready[2]),
    .transmit_valid (link_out_valid[2]),
    .transmit_token (link_out_token[2]),
    .transmit_ready (link_out_ready[2]),
    .down           (link_down[2])
  );

  // link w
  link_port u_link_w (
    .core_clk       (core_clk),
    .link_clk       (link_clock),
    .core_rst_n     (core_rst_n),
    .link_rst_n     (link_rst_n),
    .enable         (link_enable[3]),
    .scan_en        (scan_en),
    .in_data        (link_w_in_data),
    .in_ctl         (link_w_in_ctl),
    .in_credit      (link_w_in_credit),
    .out_data       (link_w_out_data),
    .out_ctl        (link_w_out_ctl),
    .out_credit     (link_w_out_credit),
    .receive_valid  (link_in_valid[3]),
    .receive_token  (link_in_token[3]),
    .receive_ready  (link_in_ready[3]),
    .transmit_valid (link_out_valid[3]),
    .transmit_token (link_out_token[3]),
    .transmit_ready (link_out_ready[3]),
    .down           (link_down[3])
  );

endmodule
