module concentrator_top
  import concentrator_pkg::*;
#(
  parameter int SLOT = SLOT_CHARS
) (
  // board clock and reset
  input  logic        clk_osc,
  input  logic        rst_board_n,

  // master link, LVDS
  input  logic        master_rx,
  output logic        master_tx,

  // endpoint links, LVDS, ports 0-7 on the left side, 8-15 on the right
  input  logic [15:0] port_rx,
  output logic [15:0] port_tx,

  // recovered character clock
  output logic        char_clk_out,

  // Ethernet port 0
  output logic        eth0_txc,
  output logic        eth0_tx_ctl,
  output logic [3:0]  eth0_txd,
  input  logic        eth0_rxc,
  input  logic        eth0_rx_ctl,
  input  logic [3:0]  eth0_rxd,
  output logic        eth0_mdc,
  inout  wire         eth0_mdio,
  output logic        eth0_rst_n,
  input  logic        eth0_int_n,

  // Ethernet port 1
  output logic        eth1_txc,
  output logic        eth1_tx_ctl,
  output logic [3:0]  eth1_txd,
  input  logic        eth1_rxc,
  input  logic        eth1_rx_ctl,
  input  logic [3:0]  eth1_rxd,
  output logic        eth1_mdc,
  inout  wire         eth1_mdio,
  output logic        eth1_rst_n,
  input  logic        eth1_int_n,

  // configuration flash, clock through USRMCLK
  output logic        flash_cs_n,
  inout  wire  [3:0]  flash_dq,

  output logic        reboot_n,
  output logic [3:0]  led
);

  // clocks and resets
  logic clk_ctrl, clk_lane, clk_char, clk_eth_tx, eclk_left, eclk_right;
  logic rst_ctrl, rst_lane, rst_gear, rst_eth_tx;
  logic soft_rst_lane, soft_rst_eth;
  logic step_req, step_advance, step_busy;
  logic pll_lane_locked, pll_eth_locked, grid_ok, grid_fail;
  logic [15:0] step_count_op, step_count_os2;

  clock_core u_clock_core (
    .clk_osc         (clk_osc),
    .rst_board_n     (rst_board_n),
    .clk_ctrl        (clk_ctrl),
    .clk_lane        (clk_lane),
    .clk_char        (clk_char),
    .clk_eth_tx      (clk_eth_tx),
    .eclk_left       (eclk_left),
    .eclk_right      (eclk_right),
    .rst_ctrl        (rst_ctrl),
    .rst_lane        (rst_lane),
    .rst_gear        (rst_gear),
    .rst_eth_tx      (rst_eth_tx),
    .soft_rst_lane   (soft_rst_lane),
    .soft_rst_eth    (soft_rst_eth),
    .step_req        (step_req),
    .step_advance    (step_advance),
    .step_busy       (step_busy),
    .pll_lane_locked (pll_lane_locked),
    .pll_eth_locked  (pll_eth_locked),
    .grid_ok         (grid_ok),
    .grid_fail       (grid_fail),
    .step_count_op   (step_count_op),
    .step_count_os2  (step_count_os2)
  );

  ODDRX1F u_char_clk_out (
    .SCLK (clk_char),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (char_clk_out)
  );

  // master lane
  logic [3:0] master_rx_bits, master_tx_bits;
  logic       master_delay_loadn, master_delay_move, master_delay_dir, master_delay_cflag;

  lvds_rx_lane u_master_rx_lane (
    .pad         (master_rx),
    .eclk        (eclk_left),
    .clk_lane    (clk_lane),
    .rst_gear    (rst_gear),
    .delay_loadn (master_delay_loadn),
    .delay_move  (master_delay_move),
    .delay_dir   (master_delay_dir),
    .delay_cflag (master_delay_cflag),
    .rx_bits     (master_rx_bits)
  );

  lvds_tx_lane u_master_tx_lane (
    .eclk        (eclk_left),
    .clk_lane    (clk_lane),
    .rst_gear    (rst_gear),
    .tx_bits     (master_tx_bits),
    .delay_loadn (1'b1),
    .delay_move  (1'b0),
    .delay_dir   (1'b0),
    .delay_cflag (),
    .pad         (master_tx)
  );

  // master receiver and phase loop
  logic [2:0]  frame_phase;
  logic        sync_valid;
  logic [31:0] sync_ts;
  logic [7:0]  sync_flags;
  logic [4:0]  sync_bit;
  logic        master_fc_valid;
  logic [7:0]  master_fc_cmd;
  logic        assign_valid;
  logic [31:0] assign_base;
  logic [7:0]  assign_size_log2;
  logic        echo_seen;
  logic [3:0]  echo_class;
  logic        master_aligned, master_locked, master_holdover, master_restored;
  logic [31:0] master_freq_word;
  logic [15:0] master_phase_error, master_code_errors, master_sync_rejects;
  logic [6:0]  master_delay_tap;

  master_rx #(.SLOT(SLOT)) u_master_rx (
    .clk_lane          (clk_lane),
    .rst_lane          (rst_lane),
    .rx_bits           (master_rx_bits),
    .delay_loadn       (master_delay_loadn),
    .delay_move        (master_delay_move),
    .delay_dir         (master_delay_dir),
    .delay_cflag       (master_delay_cflag),
    .step_req          (step_req),
    .step_advance      (step_advance),
    .step_busy         (step_busy),
    .frame_phase       (frame_phase),
    .sync_valid        (sync_valid),
    .sync_ts           (sync_ts),
    .sync_flags        (sync_flags),
    .sync_bit          (sync_bit),
    .fc_valid          (master_fc_valid),
    .fc_cmd            (master_fc_cmd),
    .assign_valid      (assign_valid),
    .assign_base       (assign_base),
    .assign_size_log2  (assign_size_log2),
    .echo_seen         (echo_seen),
    .echo_class        (echo_class),
    .aligned           (master_aligned),
    .locked            (master_locked),
    .holdover          (master_holdover),
    .restored          (master_restored),
    .stat_freq_word    (master_freq_word),
    .stat_phase_error  (master_phase_error),
    .stat_code_errors  (master_code_errors),
    .stat_sync_rejects (master_sync_rejects),
    .stat_delay_tap    (master_delay_tap)
  );

  logic [31:0] master_status_word;
  logic        slot_tick;
  logic        grid_fail_lane;

  master_tx u_master_tx (
    .clk_lane    (clk_lane),
    .rst_lane    (rst_lane),
    .frame_phase (frame_phase),
    .slot_tick   (slot_tick),
    .echo_seen   (echo_seen),
    .echo_class  (echo_class),
    .status_word (master_status_word),
    .tx_bits     (master_tx_bits)
  );

  // SYNC and fast-control generator
  logic [31:0] slot_ts;
  logic [7:0]  slot_flags;
  logic [4:0]  slot_adjust_bits;
  logic [15:0] latency_bits;
  logic        fc_reg_valid;
  logic [7:0]  fc_reg_cmd;
  logic        fc_valid;
  logic [7:0]  fc_cmd;
  logic        fc_room;
  logic [31:0] sync_slots;
  logic [15:0] sync_jumps;

  sync_gen #(.SLOT(SLOT)) u_sync_gen (
    .clk_lane         (clk_lane),
    .rst_lane         (rst_lane),
    .frame_phase      (frame_phase),
    .sync_valid       (sync_valid),
    .sync_ts          (sync_ts),
    .sync_flags       (sync_flags),
    .sync_bit         (sync_bit),
    .locked           (master_locked),
    .holdover         (master_holdover),
    .restored         (master_restored),
    .slot_tick        (slot_tick),
    .slot_ts          (slot_ts),
    .slot_flags       (slot_flags),
    .slot_adjust_bits (slot_adjust_bits),
    .latency_bits     (latency_bits),
    .fc_in_valid      (fc_reg_valid),
    .fc_in_cmd        (fc_reg_cmd),
    .fc_master_valid  (master_fc_valid),
    .fc_master_cmd    (master_fc_cmd),
    .fc_room          (fc_room),
    .fc_valid         (fc_valid),
    .fc_cmd           (fc_cmd),
    .stat_slots       (sync_slots),
    .stat_jumps       (sync_jumps)
  );

  // master assignment registered at the glue, because its enable fans out from the master corner
  logic        assign_valid_q;
  logic [31:0] assign_base_q;
  logic [7:0]  assign_size_log2_q;

  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      assign_valid_q <= 1'b0;
    end else begin
      assign_valid_q <= assign_valid;
    end
    assign_base_q      <= assign_base;
    assign_size_log2_q <= assign_size_log2;
  end

  // A refused assignment leaves the windows of the previous one in force, as
  // control_regs does on the clk_ctrl side with the same rule.
  logic [31:0] assign_mask;
  logic        assign_take;

  always_comb begin
    assign_mask = assign_size_log2_q >= 8'd32 ? 32'hFFFF_FFFF : ((32'd1 << assign_size_log2_q[4:0]) - 32'd1);
  end

  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      assign_take <= 1'b0;
    end else begin
      assign_take <= assign_valid_q && assign_size_log2_q >= 8'd18 && assign_size_log2_q <= 8'd32 &&
                     (assign_base_q & assign_mask) == 32'd0;
    end
  end

  // endpoint window of each port inside the assigned range, one add per cycle
  logic [31:0] port_window_base [PORTS];
  logic [7:0]  port_window_log2;
  logic [31:0] window_size, window_next;
  logic [4:0]  window_index;
  logic [15:0] port_assign_valid;

  always_ff @(posedge clk_lane) begin
    port_assign_valid <= 16'd0;
    if (rst_lane) begin
      window_index <= 5'd16;
    end else if (assign_take) begin
      port_window_log2 <= assign_size_log2_q - 8'd5;
      window_size      <= 32'd1 << (assign_size_log2_q - 8'd5);
      window_next      <= assign_base_q;
      window_index     <= 5'd0;
    end else if (window_index < 5'd16) begin
      window_next                          <= window_next + window_size;
      port_window_base[window_index[3:0]]  <= window_next + window_size;
      port_assign_valid[window_index[3:0]] <= 1'b1;
      window_index                         <= window_index + 5'd1;
    end
  end

  // relay hub lane side
  logic [15:0]      port_req_valid;
  wire  [15:0]      port_req_taken;
  logic [7:0]       port_req_tag, port_req_op;
  logic [31:0]      port_req_addr, port_req_data;
  wire  [15:0]      port_rsp_valid;
  wire  [16*8-1:0]  port_rsp_tag, port_rsp_status;
  wire  [16*32-1:0] port_rsp_data;

  // record queues toward the builders, registered on the way across the die
  localparam int RECORD_STAGES = 1;

  wire  [15:0]      head_valid, rec_valid, rec_grant, rec_last;
  wire  [16*32-1:0] head_ts, rec_data;
  wire  [16*8-1:0]  head_flags;
  wire  [16*16-1:0] head_len;
  wire  [15:0]      queue_head_valid, queue_rec_valid, queue_rec_grant, queue_rec_last;
  wire  [16*32-1:0] queue_head_ts, queue_rec_data;
  wire  [16*8-1:0]  queue_head_flags;
  wire  [16*16-1:0] queue_head_len;

  // port status
  wire  [15:0]      port_link_up;
  logic [15:0]      port_retrain;
  logic [2:0]       stat_field;
  logic [31:0]      port_stat_word [PORTS];

  // one register stage per side between the centre and the ports, for the
  // lane reset, the timing broadcast and the window assignment; sync_gen
  // counts it in latency_bits
  logic             side_rst          [2];
  logic [2:0]       side_frame_phase  [2];
  logic             side_slot_tick    [2];
  logic [31:0]      side_slot_ts      [2];
  logic [7:0]       side_slot_flags   [2];
  logic [4:0]       side_adjust_bits  [2];
  logic             side_fc_valid     [2];
  logic [7:0]       side_fc_cmd       [2];
  logic [7:0]       side_assign_valid [2];
  logic [8*32-1:0]  side_assign_base  [2];
  logic [7:0]       side_assign_log2  [2];
  logic [2:0]       side_stat_field   [2];
  logic             side_fc_room      [2];
  wire  [15:0]      port_fc_room;

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [8*32-1:0] side_bases;

    for (genvar k = 0; k < 8; k++) begin : g_base
      assign side_bases[k*32 +: 32] = port_window_base[side*8 + k];
    end

    side_stage u_stage (
      .clk_lane            (clk_lane),
      .rst_in              (rst_lane),
      .rst_out             (side_rst[side]),
      .frame_phase_in      (frame_phase),
      .slot_tick_in        (slot_tick),
      .slot_ts_in          (slot_ts),
      .slot_flags_in       (slot_flags),
      .slot_adjust_bits_in (slot_adjust_bits),
      .fc_valid_in         (fc_valid),
      .fc_cmd_in           (fc_cmd),
      .assign_valid_in     (port_assign_valid[side*8 +: 8]),
      .assign_base_in      (side_bases),
      .assign_size_log2_in (port_window_log2),
      .stat_field_in       (stat_field),
      .fc_room_in          (port_fc_room[side*8 +: 8]),
      .frame_phase         (side_frame_phase[side]),
      .slot_tick           (side_slot_tick[side]),
      .slot_ts             (side_slot_ts[side]),
      .slot_flags          (side_slot_flags[side]),
      .slot_adjust_bits    (side_adjust_bits[side]),
      .fc_valid            (side_fc_valid[side]),
      .fc_cmd              (side_fc_cmd[side]),
      .assign_valid        (side_assign_valid[side]),
      .assign_base         (side_assign_base[side]),
      .assign_size_log2    (side_assign_log2[side]),
      .stat_field          (side_stat_field[side]),
      .fc_room             (side_fc_room[side])
    );
  end

  assign fc_room = side_fc_room[0] && side_fc_room[1];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    localparam bit LEFT = (p < PORTS_PER_STREAM);
    localparam int SIDE = LEFT ? 0 : 1;

    logic [3:0] rx_bits, tx_bits;
    logic       rx_loadn, rx_move, rx_dir, rx_cflag;
    logic       tx_loadn, tx_move, tx_dir, tx_cflag;

    lvds_rx_lane u_rx_lane (
      .pad         (port_rx[p]),
      .eclk        (LEFT ? eclk_left : eclk_right),
      .clk_lane    (clk_lane),
      .rst_gear    (rst_gear),
      .delay_loadn (rx_loadn),
      .delay_move  (rx_move),
      .delay_dir   (rx_dir),
      .delay_cflag (rx_cflag),
      .rx_bits     (rx_bits)
    );

    lvds_tx_lane u_tx_lane (
      .eclk        (LEFT ? eclk_left : eclk_right),
      .clk_lane    (clk_lane),
      .rst_gear    (rst_gear),
      .tx_bits     (tx_bits),
      .delay_loadn (tx_loadn),
      .delay_move  (tx_move),
      .delay_dir   (tx_dir),
      .delay_cflag (tx_cflag),
      .pad         (port_tx[p])
    );

    // the record pipe of each port takes the side's reset through a register
    // of its own, as the port does inside
    logic rst_port_lane;

    reset_copy u_reset (.clk(clk_lane), .rst_in(side_rst[SIDE]), .rst_out(rst_port_lane));

    downstream_port #(.PORT_INDEX(p), .SLOT(SLOT)) u_port (
      .clk_lane             (clk_lane),
      .rst_lane             (side_rst[SIDE]),
      .rst_port             (port_retrain[p]),
      .rx_bits              (rx_bits),
      .rx_delay_loadn       (rx_loadn),
      .rx_delay_move        (rx_move),
      .rx_delay_dir         (rx_dir),
      .rx_delay_cflag       (rx_cflag),
      .tx_bits              (tx_bits),
      .tx_delay_loadn       (tx_loadn),
      .tx_delay_move        (tx_move),
      .tx_delay_dir         (tx_dir),
      .tx_delay_cflag       (tx_cflag),
      .frame_phase          (side_frame_phase[SIDE]),
      .slot_tick            (side_slot_tick[SIDE]),
      .slot_ts              (side_slot_ts[SIDE]),
      .slot_flags           (side_slot_flags[SIDE]),
      .slot_adjust_bits     (side_adjust_bits[SIDE]),
      .latency_bits         (latency_bits),
      .fc_valid             (side_fc_valid[SIDE]),
      .fc_cmd               (side_fc_cmd[SIDE]),
      .fc_room              (port_fc_room[p]),
      .assign_valid         (side_assign_valid[SIDE][p % 8]),
      .assign_base          (side_assign_base[SIDE][(p % 8)*32 +: 32]),
      .assign_size_log2     (side_assign_log2[SIDE]),
      .relay_req_valid      (port_req_valid[p]),
      .relay_req_ready      (),
      .relay_req_taken      (port_req_taken[p]),
      .relay_req_tag        (port_req_tag),
      .relay_req_op         (port_req_op),
      .relay_req_addr       (port_req_addr),
      .relay_req_data       (port_req_data),
      .relay_rsp_valid      (port_rsp_valid[p]),
      .relay_rsp_tag        (port_rsp_tag[p*8 +: 8]),
      .relay_rsp_status     (port_rsp_status[p*8 +: 8]),
      .relay_rsp_data       (port_rsp_data[p*32 +: 32]),
      .head_valid           (head_valid[p]),
      .head_ts              (head_ts[p*32 +: 32]),
      .head_flags           (head_flags[p*8 +: 8]),
      .head_len             (head_len[p*16 +: 16]),
      .rec_grant            (rec_grant[p]),
      .rec_valid            (rec_valid[p]),
      .rec_data             (rec_data[p*32 +: 32]),
      .rec_last             (rec_last[p]),
      .link_up              (port_link_up[p]),
      .stat_state           (),
      .stat_round_trip_bits (),
      .stat_round_trip_taps (),
      .stat_comp_bits       (),
      .stat_comp_taps       (),
      .stat_rx_tap          (),
      .stat_crc_errors      (),
      .stat_code_errors     (),
      .stat_missing         (),
      .stat_late            (),
      .stat_retrains        (),
      .stat_field           (side_stat_field[SIDE]),
      .stat_word            (port_stat_word[p])
    );

    record_pipe #(.STAGES(RECORD_STAGES)) u_record_pipe (
      .clk                (clk_lane),
      .rst                (rst_port_lane),
      .port_head_valid    (head_valid[p]),
      .port_head_ts       (head_ts[p*32 +: 32]),
      .port_head_flags    (head_flags[p*8 +: 8]),
      .port_head_len      (head_len[p*16 +: 16]),
      .port_rec_grant     (rec_grant[p]),
      .port_rec_valid     (rec_valid[p]),
      .port_rec_data      (rec_data[p*32 +: 32]),
      .port_rec_last      (rec_last[p]),
      .builder_head_valid (queue_head_valid[p]),
      .builder_head_ts    (queue_head_ts[p*32 +: 32]),
      .builder_head_flags (queue_head_flags[p*8 +: 8]),
      .builder_head_len   (queue_head_len[p*16 +: 16]),
      .builder_rec_grant  (queue_rec_grant[p]),
      .builder_rec_valid  (queue_rec_valid[p]),
      .builder_rec_data   (queue_rec_data[p*32 +: 32]),
      .builder_rec_last   (queue_rec_last[p])
    );
  end

  // Ethernet addressing, clk_ctrl
  logic [47:0] board_mac, host_mac;
  logic [31:0] board_ip, host_ip;
  logic [15:0] host_port0, host_port1;
  logic        cfg_update;
  logic [31:0] map_base;
  logic        map_update;

  // addressing in clk_eth_tx
  logic [47:0] eth_board_mac, eth_host_mac;
  logic [31:0] eth_board_ip, eth_host_ip, eth_board_base;
  logic [15:0] eth_host_port [STREAMS];
  wire  [STREAMS-1:0] framer_header_busy, mac_header_busy;

  // control replies and requests, Ethernet port 0
  logic        ctrl_rx_valid, ctrl_rx_ready, ctrl_rx_last, ctrl_rx_good;
  logic [7:0]  ctrl_rx_byte;
  logic [47:0] ctrl_rx_src_mac;
  logic [31:0] ctrl_rx_src_ip;
  logic [15:0] ctrl_rx_src_port;
  logic        ctrl_tx_valid, ctrl_tx_ready, ctrl_tx_last, ctrl_tx_notify, ctrl_tx_sent;
  logic [7:0]  ctrl_tx_byte;
  logic [47:0] ctrl_tx_dst_mac;
  logic [31:0] ctrl_tx_dst_ip;
  logic [15:0] ctrl_tx_dst_port;

  // RGMII pins as arrays
  wire  [STREAMS-1:0] rgmii_txc, rgmii_tx_ctl;
  logic [STREAMS-1:0] rgmii_rxc, rgmii_rx_ctl;
  logic [3:0]         rgmii_txd [STREAMS];
  logic [3:0]         rgmii_rxd [STREAMS];
  wire  [STREAMS-1:0] eth_link_ok;
  logic [15:0]        builder_slots [STREAMS];
  logic [15:0]        builder_ts_mismatch [STREAMS];
  logic [15:0]        framer_datagrams [STREAMS];
  logic [15:0]        framer_discarded [STREAMS];

  assign eth0_txc     = rgmii_txc[0];
  assign eth0_tx_ctl  = rgmii_tx_ctl[0];
  assign eth0_txd     = rgmii_txd[0];
  assign eth1_txc     = rgmii_txc[1];
  assign eth1_tx_ctl  = rgmii_tx_ctl[1];
  assign eth1_txd     = rgmii_txd[1];
  assign rgmii_rxc    = {eth1_rxc, eth0_rxc};
  assign rgmii_rx_ctl = {eth1_rx_ctl, eth0_rx_ctl};
  assign rgmii_rxd[0] = eth0_rxd;
  assign rgmii_rxd[1] = eth1_rxd;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    // named constant, because Icarus elaborates a genvar inside a port expression as a one-bit wire
    localparam bit CONTROL = s == 0;

    localparam int FIRST = s * PORTS_PER_STREAM;

    // Each unit of a stream takes the lane and transmit resets through copies
    // of its own, placed among its flip-flops. All copies of one reset switch
    // on the same edge.
    logic rst_builder_lane, rst_framer_lane, rst_framer_eth, rst_mac_eth;

    reset_copy u_reset_builder (.clk(clk_lane), .rst_in(rst_lane), .rst_out(rst_builder_lane));
    reset_copy u_reset_framer_lane (.clk(clk_lane), .rst_in(rst_lane), .rst_out(rst_framer_lane));
    reset_copy u_reset_framer_eth (.clk(clk_eth_tx), .rst_in(rst_eth_tx), .rst_out(rst_framer_eth));
    reset_copy u_reset_mac (.clk(clk_eth_tx), .rst_in(rst_eth_tx), .rst_out(rst_mac_eth));

    logic        ts_valid, ts_ready, ts_first, ts_last;
    logic [31:0] ts_data;
    logic        frame_valid, frame_ready, frame_last, frame_abort;
    logic [7:0]  frame_data;

    timeslot_builder #(.STREAM(s)) u_builder (
      .clk_lane         (clk_lane),
      .rst_lane         (rst_builder_lane),
      .head_valid       (queue_head_valid[FIRST +: 8]),
      .head_ts          (queue_head_ts[FIRST*32 +: 8*32]),
      .head_flags       (queue_head_flags[FIRST*8 +: 8*8]),
      .head_len         (queue_head_len[FIRST*16 +: 8*16]),
      .rec_grant        (queue_rec_grant[FIRST +: 8]),
      .rec_valid        (queue_rec_valid[FIRST +: 8]),
      .rec_data         (queue_rec_data[FIRST*32 +: 8*32]),
      .rec_last         (queue_rec_last[FIRST +: 8]),
      .ts_valid         (ts_valid),
      .ts_ready         (ts_ready),
      .ts_data          (ts_data),
      .ts_first         (ts_first),
      .ts_last          (ts_last),
      .stat_slots       (builder_slots[s]),
      .stat_ts_mismatch (builder_ts_mismatch[s]),
      .stat_fill_words  ()
    );

    udp_framer #(.STREAM(s)) u_framer (
      .clk_lane             (clk_lane),
      .rst_lane             (rst_framer_lane),
      .clk_eth_tx           (clk_eth_tx),
      .rst_eth_tx           (rst_framer_eth),
      .ts_valid             (ts_valid),
      .ts_ready             (ts_ready),
      .ts_data              (ts_data),
      .ts_first             (ts_first),
      .ts_last              (ts_last),
      .board_mac            (eth_board_mac),
      .board_ip             (eth_board_ip),
      .host_mac             (eth_host_mac),
      .host_ip              (eth_host_ip),
      .host_port            (eth_host_port[s]),
      .board_base           (eth_board_base),
      .link_ok              (eth_link_ok[s]),
      .frame_valid          (frame_valid),
      .frame_ready          (frame_ready),
      .frame_data           (frame_data),
      .frame_last           (frame_last),
      .frame_abort          (frame_abort),
      .header_busy          (framer_header_busy[s]),
      .stat_datagrams       (framer_datagrams[s]),
      .stat_discarded_slots (framer_discarded[s]),
      .stat_fill_words      ()
    );

    logic        rx_valid, rx_last, rx_good;
    logic [7:0]  rx_byte;
    logic [47:0] rx_src_mac;
    logic [31:0] rx_src_ip;
    logic [15:0] rx_src_port;
    logic        tx_ready;
    logic        tx_sent;
    wire         link_ok;

    assign eth_link_ok[s] = link_ok;

    // only Ethernet port 0 carries control
    eth_mac #(.PORT(s)) u_mac (
      .clk_eth_tx         (clk_eth_tx),
      .rst_eth_tx         (rst_mac_eth),
      .rgmii_txc          (rgmii_txc[s]),
      .rgmii_tx_ctl       (rgmii_tx_ctl[s]),
      .rgmii_txd          (rgmii_txd[s]),
      .rgmii_rxc          (rgmii_rxc[s]),
      .rgmii_rx_ctl       (rgmii_rx_ctl[s]),
      .rgmii_rxd          (rgmii_rxd[s]),
      .board_mac          (eth_board_mac),
      .board_ip           (eth_board_ip),
      .data_valid         (frame_valid),
      .data_ready         (frame_ready),
      .data_byte          (frame_data),
      .data_last          (frame_last),
      .data_abort         (frame_abort),
      .clk_ctrl           (clk_ctrl),
      .rst_ctrl           (rst_ctrl),
      .ctrl_rx_valid      (rx_valid),
      .ctrl_rx_ready      (CONTROL ? ctrl_rx_ready : 1'b1),
      .ctrl_rx_byte       (rx_byte),
      .ctrl_rx_last       (rx_last),
      .ctrl_rx_good       (rx_good),
      .ctrl_rx_src_mac    (rx_src_mac),
      .ctrl_rx_src_ip     (rx_src_ip),
      .ctrl_rx_src_port   (rx_src_port),
      .ctrl_tx_valid      (CONTROL ? ctrl_tx_valid : 1'b0),
      .ctrl_tx_ready      (tx_ready),
      .ctrl_tx_byte       (ctrl_tx_byte),
      .ctrl_tx_last       (ctrl_tx_last),
      .ctrl_tx_dst_mac    (ctrl_tx_dst_mac),
      .ctrl_tx_dst_ip     (ctrl_tx_dst_ip),
      .ctrl_tx_dst_port   (ctrl_tx_dst_port),
      .ctrl_tx_notify     (ctrl_tx_notify),
      .ctrl_tx_sent       (tx_sent),
      .link_ok            (link_ok),
      .link_speed         (),
      .header_busy        (mac_header_busy[s]),
      .stat_tx_frames     (),
      .stat_rx_frames     (),
      .stat_rx_fcs_errors (),
      .stat_arp_replies   (),
      .stat_rx_dropped    ()
    );

    if (s == 0) begin : g_control_port
      assign ctrl_rx_valid    = rx_valid;
      assign ctrl_rx_byte     = rx_byte;
      assign ctrl_rx_last     = rx_last;
      assign ctrl_rx_good     = rx_good;
      assign ctrl_rx_src_mac  = rx_src_mac;
      assign ctrl_rx_src_ip   = rx_src_ip;
      assign ctrl_rx_src_port = rx_src_port;
      assign ctrl_tx_ready    = tx_ready;
      assign ctrl_tx_sent     = tx_sent;
    end
  end

  // master assignment and Ethernet addressing across the clock domains
  logic        ctrl_assign_valid;
  logic [31:0] ctrl_assign_base;
  logic [7:0]  ctrl_assign_size_log2;

  address_crossing u_addressing (
    .clk_lane              (clk_lane),
    .lane_assign_valid     (assign_valid_q),
    .lane_assign_base      (assign_base_q),
    .lane_assign_size_log2 (assign_size_log2_q),
    .clk_ctrl              (clk_ctrl),
    .ctrl_assign_valid     (ctrl_assign_valid),
    .ctrl_assign_base      (ctrl_assign_base),
    .ctrl_assign_size_log2 (ctrl_assign_size_log2),
    .board_mac             (board_mac),
    .board_ip              (board_ip),
    .host_mac              (host_mac),
    .host_ip               (host_ip),
    .host_port0            (host_port0),
    .host_port1            (host_port1),
    .cfg_update            (cfg_update),
    .map_base              (map_base),
    .map_update            (map_update),
    .clk_eth_tx            (clk_eth_tx),
    .rst_eth_tx            (rst_eth_tx),
    .header_busy           (|{framer_header_busy, mac_header_busy}),
    .eth_board_mac         (eth_board_mac),
    .eth_board_ip          (eth_board_ip),
    .eth_host_mac          (eth_host_mac),
    .eth_host_ip           (eth_host_ip),
    .eth_host_port0        (eth_host_port[0]),
    .eth_host_port1        (eth_host_port[1]),
    .eth_board_base        (eth_board_base)
  );

  // control unit and its crossings
  logic        lane_req, lane_we, lane_ack, lane_held;
  logic [11:0] lane_addr;
  logic [31:0] lane_wdata, lane_rdata;
  logic        relay_req_valid, relay_req_ready, relay_rsp_valid;
  logic [3:0]  relay_req_port, relay_rsp_port;
  logic [7:0]  relay_req_tag, relay_req_op, relay_rsp_tag, relay_rsp_status;
  logic [31:0] relay_req_addr, relay_req_data, relay_rsp_data;
  logic [15:0] ctrl_port_link_up;
  logic [31:0] board_status;
  logic        qspi_cs_n, qspi_clk;
  logic [3:0]  qspi_dq_out, qspi_dq_oe;
  logic [1:0]  phy_mdc, phy_mdio_out, phy_mdio_oe, phy_rst_n;

  control_unit u_control (
    .clk_ctrl         (clk_ctrl),
    .rst_ctrl         (rst_ctrl),
    .rx_valid         (ctrl_rx_valid),
    .rx_ready         (ctrl_rx_ready),
    .rx_byte          (ctrl_rx_byte),
    .rx_last          (ctrl_rx_last),
    .rx_good          (ctrl_rx_good),
    .rx_src_mac       (ctrl_rx_src_mac),
    .rx_src_ip        (ctrl_rx_src_ip),
    .rx_src_port      (ctrl_rx_src_port),
    .tx_valid         (ctrl_tx_valid),
    .tx_ready         (ctrl_tx_ready),
    .tx_byte          (ctrl_tx_byte),
    .tx_last          (ctrl_tx_last),
    .tx_dst_mac       (ctrl_tx_dst_mac),
    .tx_dst_ip        (ctrl_tx_dst_ip),
    .tx_dst_port      (ctrl_tx_dst_port),
    .tx_notify        (ctrl_tx_notify),
    .tx_sent          (ctrl_tx_sent),
    .lane_req         (lane_req),
    .lane_we          (lane_we),
    .lane_addr        (lane_addr),
    .lane_wdata       (lane_wdata),
    .lane_ack         (lane_ack),
    .lane_rdata       (lane_rdata),
    .lane_held        (lane_held),
    .relay_req_valid  (relay_req_valid),
    .relay_req_ready  (relay_req_ready),
    .relay_req_port   (relay_req_port),
    .relay_req_tag    (relay_req_tag),
    .relay_req_op     (relay_req_op),
    .relay_req_addr   (relay_req_addr),
    .relay_req_data   (relay_req_data),
    .relay_rsp_valid  (relay_rsp_valid),
    .relay_rsp_port   (relay_rsp_port),
    .relay_rsp_tag    (relay_rsp_tag),
    .relay_rsp_status (relay_rsp_status),
    .relay_rsp_data   (relay_rsp_data),
    .port_link_up     (ctrl_port_link_up),
    .assign_valid     (ctrl_assign_valid),
    .assign_base      (ctrl_assign_base),
    .assign_size_log2 (ctrl_assign_size_log2),
    .board_mac        (board_mac),
    .board_ip         (board_ip),
    .host_mac         (host_mac),
    .host_ip          (host_ip),
    .host_port0       (host_port0),
    .host_port1       (host_port1),
    .cfg_update       (cfg_update),
    .map_base         (map_base),
    .map_update       (map_update),
    .soft_rst_lane    (soft_rst_lane),
    .soft_rst_eth     (soft_rst_eth),
    .board_status     (board_status),
    .qspi_cs_n        (qspi_cs_n),
    .qspi_clk         (qspi_clk),
    .qspi_dq_out      (qspi_dq_out),
    .qspi_dq_oe       (qspi_dq_oe),
    .qspi_dq_in       (flash_dq),
    .phy_mdc          (phy_mdc),
    .phy_mdio_out     (phy_mdio_out),
    .phy_mdio_oe      (phy_mdio_oe),
    .phy_mdio_in      ({eth1_mdio, eth0_mdio}),
    .phy_rst_n        (phy_rst_n),
    .phy_int_n        ({eth1_int_n, eth0_int_n}),
    .reboot_n         (reboot_n)
  );

  relay_hub u_relay_hub (
    .clk_ctrl        (clk_ctrl),
    .rst_ctrl        (rst_ctrl),
    .clk_lane        (clk_lane),
    .rst_lane        (rst_lane),
    .lane_held       (lane_held),
    .req_valid       (relay_req_valid),
    .req_ready       (relay_req_ready),
    .req_port        (relay_req_port),
    .req_tag         (relay_req_tag),
    .req_op          (relay_req_op),
    .req_addr        (relay_req_addr),
    .req_data        (relay_req_data),
    .rsp_valid       (relay_rsp_valid),
    .rsp_port        (relay_rsp_port),
    .rsp_tag         (relay_rsp_tag),
    .rsp_status      (relay_rsp_status),
    .rsp_data        (relay_rsp_data),
    .port_req_valid  (port_req_valid),
    .port_req_taken  (port_req_taken),
    .port_req_tag    (port_req_tag),
    .port_req_op     (port_req_op),
    .port_req_addr   (port_req_addr),
    .port_req_data   (port_req_data),
    .port_rsp_valid  (port_rsp_valid),
    .port_rsp_tag    (port_rsp_tag),
    .port_rsp_status (port_rsp_status),
    .port_rsp_data   (port_rsp_data)
  );

  // lane-domain register window
  logic        lane_dst_req, lane_dst_we, lane_dst_ack;
  logic [11:0] lane_dst_addr;
  logic [31:0] lane_dst_wdata, lane_dst_rdata;

  reg_bridge u_lane_bridge (
    .clk_src   (clk_ctrl),
    .rst_src   (rst_ctrl),
    .req       (lane_req),
    .we        (lane_we),
    .addr      (lane_addr),
    .wdata     (lane_wdata),
    .ack       (lane_ack),
    .rdata     (lane_rdata),
    .clk_dst   (clk_lane),
    .rst_dst   (rst_lane),
    .dst_req   (lane_dst_req),
    .dst_we    (lane_dst_we),
    .dst_addr  (lane_dst_addr),
    .dst_wdata (lane_dst_wdata),
    .dst_ack   (lane_dst_ack),
    .dst_rdata (lane_dst_rdata)
  );

  lane_regs u_lane_regs (
    .clk_lane            (clk_lane),
    .rst_lane            (rst_lane),
    .req                 (lane_dst_req),
    .we                  (lane_dst_we),
    .addr                (lane_dst_addr),
    .wdata               (lane_dst_wdata),
    .ack                 (lane_dst_ack),
    .rdata               (lane_dst_rdata),
    .master_locked       (master_locked),
    .master_holdover     (master_holdover),
    .master_freq_word    (master_freq_word),
    .master_phase_error  (master_phase_error),
    .master_delay_tap    (master_delay_tap),
    .master_code_errors  (master_code_errors),
    .master_sync_rejects (master_sync_rejects),
    .sync_slots          (sync_slots),
    .sync_jumps          (sync_jumps),
    .slot_ts             (slot_ts),
    .fc_valid            (fc_reg_valid),
    .fc_cmd              (fc_reg_cmd),
    .stat_field          (stat_field),
    .port_stat_word      (port_stat_word),
    .port_retrain        (port_retrain),
    .builder_slots       (builder_slots),
    .builder_ts_mismatch (builder_ts_mismatch),
    .framer_discarded    (framer_discarded)
  );

  assign master_status_word = {8'd0, port_link_up, 4'd0,
                               slot_flags[SYNC_UNTIMED], grid_fail_lane, master_holdover, master_locked};

  // status into clk_ctrl
  logic [2:0]  ctrl_master_state;
  logic [1:0]  ctrl_eth_link;

  sync_bit #(.WIDTH(3)) u_sync_master_state (
    .clk (clk_ctrl),
    .rst (rst_ctrl),
    .d   ({slot_flags[SYNC_UNTIMED], master_holdover, master_locked}),
    .q   (ctrl_master_state)
  );

  sync_bit #(.WIDTH(1)) u_sync_grid_fail (
    .clk (clk_lane),
    .rst (rst_lane),
    .d   (grid_fail),
    .q   (grid_fail_lane)
  );

  sync_bit #(.WIDTH(16)) u_sync_link_up (
    .clk (clk_ctrl),
    .rst (rst_ctrl),
    .d   (port_link_up),
    .q   (ctrl_port_link_up)
  );

  sync_bit #(.WIDTH(2)) u_sync_eth_link (
    .clk (clk_ctrl),
    .rst (rst_ctrl),
    .d   (eth_link_ok),
    .q   (ctrl_eth_link)
  );

  assign board_status = {8'd0, ctrl_port_link_up, pll_eth_locked, pll_lane_locked, ctrl_eth_link,
                         ctrl_master_state[2], grid_fail, ctrl_master_state[1:0]};

  // status LEDs
  assign led[0] = pll_lane_locked & grid_ok;
  assign led[1] = ctrl_master_state[0];
  assign led[2] = ctrl_master_state[1];
  assign led[3] = &ctrl_eth_link;

  // flash and PHY management pins
  USRMCLK u_usrmclk (
    .USRMCLKI  (qspi_clk),
    .USRMCLKTS (1'b0)
  );

  assign flash_cs_n = qspi_cs_n;

  for (genvar i = 0; i < 4; i++) begin : g_flash_dq
    assign flash_dq[i] = qspi_dq_oe[i] ? qspi_dq_out[i] : 1'bz;
  end

  assign eth0_mdc   = phy_mdc[0];
  assign eth1_mdc   = phy_mdc[1];
  assign eth0_mdio  = phy_mdio_oe[0] ? phy_mdio_out[0] : 1'bz;
  assign eth1_mdio  = phy_mdio_oe[1] ? phy_mdio_out[1] : 1'bz;
  assign eth0_rst_n = phy_rst_n[0];
  assign eth1_rst_n = phy_rst_n[1];

endmodule
