`timescale 1ps / 1ps

// upstream of the second board at its own pin: STATUS for its testbench state, and what else it carries
module tree_upstream_tap
  import concentrator_pkg::*;
  import tb_link_pkg::*;
(
  input logic line,
  input bit   judged,
  input bit   plant
);

  cdr_model    u_cdr (.line(line));
  link_decoder decoder = new();
  logic [7:0]  message[$];
  int          message_need = -1;
  bit          after_idle;

  int          status_messages;
  int          echo_replies;
  int          fragments;
  int          training_pairs;
  int          other_characters;
  int          code_errors;

  function automatic void take(link_char_t c);
    if (c.code_error || c.disparity_error) begin
      if (judged) code_errors++;
      message_need = -1;
      after_idle = 0;
      return;
    end

    // a STATUS message, K28.2, the type, four bytes and the CRC-8
    if (message_need >= 0 && !c.k) begin
      message.push_back(c.data);
      if (message.size() == 1 && c.data != MSG_STATUS) begin
        if (judged) other_characters++;
        message_need = -1;
      end else if (message.size() == 6) begin
        logic [7:0] covered[$];
        covered = message[0:4];
        if (judged) tb_env_pkg_leaf::check("tree_leaf_status_crc", crc8(covered) == message[5],
                                            "STATUS from the second board with a CRC-8 error");
        tb_env_pkg_leaf::master_status({message[1], message[2], message[3], message[4]});
        status_messages++;
        message_need = -1;
      end
      after_idle = 0;
      return;
    end
    message_need = -1;

    if (judged) begin
      if (c.k && (c.data == K_SOF || (plant && c.data == K_MSG))) fragments++;
      else if (!c.k && c.data == D_TRAIN && after_idle) training_pairs++;
      else if (c.k && c.data == K_ECHO) echo_replies++;
      else if (!(c.k && (c.data == K_IDLE || c.data == K_MSG))) other_characters++;
    end
    if (c.k && c.data == K_MSG) begin
      message.delete();
      message_need = 6;
    end
    after_idle = c.k && c.data == K_IDLE;
  endfunction

  always begin
    link_char_t c;
    bit lost;
    u_cdr.sample();
    if (decoder.push(u_cdr.sample_value, c, lost)) take(c);
  end

endmodule

module tb_tree
  import concentrator_pkg::*;
  import tb_link_pkg::*;
#(
  parameter int SLOT = 256,
  parameter int PARENT_PORT = 6
);

  // two boards, each with its own oscillator
  logic        clk_osc[2];
  logic        rst_board_n[2];
  real         osc_ppm[2];

  // links, single ended
  logic        master_line;
  logic        master_rx;
  logic        master_tx;
  logic        master_return;
  logic        leaf_master_rx;
  logic        leaf_master_tx;
  logic [15:0] port_rx[2];
  logic [15:0] port_tx[2];
  logic [15:0] endpoint_rx[2];
  logic [15:0] endpoint_tx[2];
  logic        char_clk_out[2];

  // Ethernet, flash and board pins
  logic        eth0_txc[2], eth0_tx_ctl[2], eth0_rxc[2], eth0_rx_ctl[2], eth0_mdc[2], eth0_rst_n[2], eth0_int_n[2];
  logic        eth1_txc[2], eth1_tx_ctl[2], eth1_rxc[2], eth1_rx_ctl[2], eth1_mdc[2], eth1_rst_n[2], eth1_int_n[2];
  logic [3:0]  eth0_txd[2], eth0_rxd[2], eth1_txd[2], eth1_rxd[2];
  wire         eth0_mdio_root, eth1_mdio_root, eth0_mdio_leaf, eth1_mdio_leaf;
  logic        flash_cs_n[2];
  wire  [3:0]  flash_dq_root, flash_dq_leaf;
  logic        reboot_n[2];
  logic [3:0]  led[2];

  for (genvar b = 0; b < 2; b++) begin : g_oscillator
    initial begin
      real edge_time = 5000.0;
      clk_osc[b] = 0;
      #1;
      forever begin
        #($rtoi(edge_time - $realtime + 0.5));
        clk_osc[b] = !clk_osc[b];
        edge_time += 10000.0 / (1.0 + osc_ppm[b] * 1.0e-6);
      end
    end
  end

  // timing master and the first board
  master_model #(.SLOT(SLOT)) u_master (.tx(master_line), .rx(master_return));
  cable #(.INDEX(-1)) u_master_cable (.down_in(master_line), .down_out(master_rx),
                                      .up_in(master_tx), .up_out(master_return));

  concentrator_top #(.SLOT(SLOT)) root (
    .clk_osc(clk_osc[0]), .rst_board_n(rst_board_n[0]),
    .master_rx(master_rx), .master_tx(master_tx),
    .port_rx(port_rx[0]), .port_tx(port_tx[0]),
    .char_clk_out(char_clk_out[0]),
    .eth0_txc(eth0_txc[0]), .eth0_tx_ctl(eth0_tx_ctl[0]), .eth0_txd(eth0_txd[0]),
    .eth0_rxc(eth0_rxc[0]), .eth0_rx_ctl(eth0_rx_ctl[0]), .eth0_rxd(eth0_rxd[0]),
    .eth0_mdc(eth0_mdc[0]), .eth0_mdio(eth0_mdio_root), .eth0_rst_n(eth0_rst_n[0]), .eth0_int_n(eth0_int_n[0]),
    .eth1_txc(eth1_txc[0]), .eth1_tx_ctl(eth1_tx_ctl[0]), .eth1_txd(eth1_txd[0]),
    .eth1_rxc(eth1_rxc[0]), .eth1_rx_ctl(eth1_rx_ctl[0]), .eth1_rxd(eth1_rxd[0]),
    .eth1_mdc(eth1_mdc[0]), .eth1_mdio(eth1_mdio_root), .eth1_rst_n(eth1_rst_n[0]), .eth1_int_n(eth1_int_n[0]),
    .flash_cs_n(flash_cs_n[0]), .flash_dq(flash_dq_root),
    .reboot_n(reboot_n[0]), .led(led[0])
  );

  always @(posedge char_clk_out[0]) tb_env_pkg::char_clock_edge($realtime);

  // step groups and PHASESTEP pulses of each board, for its step_quiet check
  always @(posedge root.u_clock_core.step_busy)
    if (root.u_clock_core.step_busy === 1'b1) tb_env_pkg::step_group_times.push_back($realtime);
  always @(negedge root.u_clock_core.phase_step)
    if (root.u_clock_core.phase_step === 1'b0) tb_env_pkg::step_pulse_times.push_back($realtime);

  // the second board's master link on one port of the first, endpoints on the others
  for (genvar p = 0; p < 16; p++) begin : g_root_port
    if (p == PARENT_PORT) begin : g_child
      cable #(.INDEX(p)) u_cable (.down_in(port_tx[0][p]), .down_out(leaf_master_rx),
                                  .up_in(leaf_master_tx), .up_out(port_rx[0][p]));
    end else begin : g_endpoint
      cable #(.INDEX(p)) u_cable (.down_in(port_tx[0][p]), .down_out(endpoint_rx[0][p]),
                                  .up_in(endpoint_tx[0][p]), .up_out(port_rx[0][p]));
      endpoint_model #(.PORT(p), .SLOT(SLOT)) u_endpoint (.rx(endpoint_rx[0][p]), .tx(endpoint_tx[0][p]));
    end
  end

  // second board
  concentrator_top #(.SLOT(SLOT)) leaf (
    .clk_osc(clk_osc[1]), .rst_board_n(rst_board_n[1]),
    .master_rx(leaf_master_rx), .master_tx(leaf_master_tx),
    .port_rx(port_rx[1]), .port_tx(port_tx[1]),
    .char_clk_out(char_clk_out[1]),
    .eth0_txc(eth0_txc[1]), .eth0_tx_ctl(eth0_tx_ctl[1]), .eth0_txd(eth0_txd[1]),
    .eth0_rxc(eth0_rxc[1]), .eth0_rx_ctl(eth0_rx_ctl[1]), .eth0_rxd(eth0_rxd[1]),
    .eth0_mdc(eth0_mdc[1]), .eth0_mdio(eth0_mdio_leaf), .eth0_rst_n(eth0_rst_n[1]), .eth0_int_n(eth0_int_n[1]),
    .eth1_txc(eth1_txc[1]), .eth1_tx_ctl(eth1_tx_ctl[1]), .eth1_txd(eth1_txd[1]),
    .eth1_rxc(eth1_rxc[1]), .eth1_rx_ctl(eth1_rx_ctl[1]), .eth1_rxd(eth1_rxd[1]),
    .eth1_mdc(eth1_mdc[1]), .eth1_mdio(eth1_mdio_leaf), .eth1_rst_n(eth1_rst_n[1]), .eth1_int_n(eth1_int_n[1]),
    .flash_cs_n(flash_cs_n[1]), .flash_dq(flash_dq_leaf),
    .reboot_n(reboot_n[1]), .led(led[1])
  );

  always @(posedge char_clk_out[1]) tb_env_pkg_leaf::char_clock_edge($realtime);

  always @(posedge leaf.u_clock_core.step_busy)
    if (leaf.u_clock_core.step_busy === 1'b1) tb_env_pkg_leaf::step_group_times.push_back($realtime);
  always @(negedge leaf.u_clock_core.phase_step)
    if (leaf.u_clock_core.phase_step === 1'b0) tb_env_pkg_leaf::step_pulse_times.push_back($realtime);

  for (genvar p = 0; p < 16; p++) begin : g_leaf_port
    cable_leaf #(.INDEX(p)) u_cable (.down_in(port_tx[1][p]), .down_out(endpoint_rx[1][p]),
                                     .up_in(endpoint_tx[1][p]), .up_out(port_rx[1][p]));
    endpoint_model_leaf #(.PORT(p), .SLOT(SLOT)) u_endpoint (.rx(endpoint_rx[1][p]), .tx(endpoint_tx[1][p]));
  end

  bit leaf_upstream_judged;
  bit upstream_fault;
  tree_upstream_tap u_leaf_tap (.line(leaf_master_tx), .judged(leaf_upstream_judged), .plant(upstream_fault));

  // Ethernet and flash of both boards
  logic unused_reset[8];

  eth_phy_model #(.PORT(0)) u_root_phy0 (
    .txc(eth0_txc[0]), .tx_ctl(eth0_tx_ctl[0]), .txd(eth0_txd[0]),
    .rxc(eth0_rxc[0]), .rx_ctl(eth0_rx_ctl[0]), .rxd(eth0_rxd[0])
  );
  eth_phy_model #(.PORT(1)) u_root_phy1 (
    .txc(eth1_txc[0]), .tx_ctl(eth1_tx_ctl[0]), .txd(eth1_txd[0]),
    .rxc(eth1_rxc[0]), .rx_ctl(eth1_rx_ctl[0]), .rxd(eth1_rxd[0])
  );
  eth_scenario #(.SLOT(SLOT)) u_root_eth (
    .clk_ctrl(root.clk_ctrl), .rst_ctrl(root.rst_ctrl), .rst_eth_tx(root.rst_eth_tx), .rst_lane(root.rst_lane),
    .reboot_n(reboot_n[0]), .reset_eth(unused_reset[0]), .reset_ctrl(unused_reset[1]), .reset_lane(unused_reset[2]),
    .reset_board(unused_reset[6])
  );
  flash_model u_root_flash (.sck(root.u_usrmclk.pad_clock & root.u_usrmclk.pad_enable), .cs_n(flash_cs_n[0]),
                            .dq(flash_dq_root));

  eth_phy_model_leaf #(.PORT(0)) u_leaf_phy0 (
    .txc(eth0_txc[1]), .tx_ctl(eth0_tx_ctl[1]), .txd(eth0_txd[1]),
    .rxc(eth0_rxc[1]), .rx_ctl(eth0_rx_ctl[1]), .rxd(eth0_rxd[1])
  );
  eth_phy_model_leaf #(.PORT(1)) u_leaf_phy1 (
    .txc(eth1_txc[1]), .tx_ctl(eth1_tx_ctl[1]), .txd(eth1_txd[1]),
    .rxc(eth1_rxc[1]), .rx_ctl(eth1_rx_ctl[1]), .rxd(eth1_rxd[1])
  );
  eth_scenario_leaf #(.SLOT(SLOT)) u_leaf_eth (
    .clk_ctrl(leaf.clk_ctrl), .rst_ctrl(leaf.rst_ctrl), .rst_eth_tx(leaf.rst_eth_tx), .rst_lane(leaf.rst_lane),
    .reboot_n(reboot_n[1]), .reset_eth(unused_reset[3]), .reset_ctrl(unused_reset[4]), .reset_lane(unused_reset[5]),
    .reset_board(unused_reset[7])
  );
  flash_model_leaf u_leaf_flash (.sck(leaf.u_usrmclk.pad_clock & leaf.u_usrmclk.pad_enable), .cs_n(flash_cs_n[1]),
                                 .dq(flash_dq_leaf));

  assign {eth0_int_n[0], eth1_int_n[0], eth0_int_n[1], eth1_int_n[1]} = 4'b1111;
  pullup (eth0_mdio_root);
  pullup (eth1_mdio_root);
  pullup (eth0_mdio_leaf);
  pullup (eth1_mdio_leaf);
  pullup (flash_dq_root[0]);
  pullup (flash_dq_root[2]);
  pullup (flash_dq_root[3]);
  pullup (flash_dq_leaf[0]);
  pullup (flash_dq_leaf[2]);
  pullup (flash_dq_leaf[3]);

  // scenario settings
  string       scenario;
  int unsigned seed;
  logic [63:0] random_state;
  int          lock_timeout_us;
  int          run_timeout_us;
  string       tree_fault;
  real         latency_fault_ps;
  logic [31:0] root_base = 32'h4000_0000;
  int          root_log2;
  logic [31:0] leaf_base;
  int          leaf_log2;
  int          leaf_resets;
  real         leaf_reset_time = -1.0e30;
  bit          together;

  // +tree_fault takes a list such as parent_missing,upstream
  function automatic bit planted(string name);
    string list = {",", tree_fault, ","};
    string item = {",", name, ","};
    for (int i = 0; i + item.len() <= list.len(); i++)
      if (list.substr(i, i + item.len() - 1) == item) return 1;
    return 0;
  endfunction

  function automatic int unsigned next_random(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return range == 0 ? 32'(random_state >> 16) : 32'(random_state >> 16) % range;
  endfunction

  // cables as the single-board testbench draws them, one set per board
  function automatic int cable_down(int p, int asym);
    int down = 4000 + 2600 * p + int'(next_random(2500));
    if (p % 4 == 1) down = down - down % 1250 + ((1250 - asym) / 2 + 1250) % 1250;
    if (p % 4 == 3) down = down - down % 1250 + ((1250 - asym) / 2 + 1250) % 1250 + 7;
    return down;
  endfunction

  task automatic set_cables();
    int asym_max;
    if (!$value$plusargs("asym_ps=%d", asym_max)) asym_max = 40;
    for (int p = 0; p < 16; p++) begin
      int asym = 2 * (int'(next_random(asym_max + 1)) - asym_max / 2);
      int down = cable_down(p, asym);
      tb_env_pkg::cable_down_ps[p] = down;
      tb_env_pkg::cable_up_ps[p] = down + asym;
    end
    for (int p = 0; p < 16; p++) begin
      int asym = 2 * (int'(next_random(asym_max + 1)) - asym_max / 2);
      int down = cable_down(p, asym);
      tb_env_pkg_leaf::cable_down_ps[p] = down;
      tb_env_pkg_leaf::cable_up_ps[p] = down + asym;
    end
    tb_env_pkg::master_down_ps = 3000 + int'(next_random(2500));
    tb_env_pkg::master_up_ps = tb_env_pkg::master_down_ps;
  endtask

  // The second board's SYNC is due at its master pin one fixed latency plus the device constant after the
  // master's, like every endpoint of the first board. Its testbench state sees a master there.
  function automatic real hop_ps();
    return LATENCY_BITS * tb_env_pkg::master_period_ps + tb_env_pkg::device_constant_ps
           + (tb_env_pkg::cable_down_ps[PARENT_PORT] - tb_env_pkg::cable_up_ps[PARENT_PORT]) / 2.0;
  endfunction

  function automatic real shifted(real time_ps);
    return time_ps < 0 ? time_ps : time_ps + hop_ps() + latency_fault_ps * tb_env_pkg_leaf::global_epoch;
  endfunction

  initial begin
    #2;
    tb_env_pkg_leaf::master_period_ps = tb_env_pkg::master_period_ps;
    tb_env_pkg_leaf::master_ppm = tb_env_pkg::master_ppm;
    forever begin
      if (tb_env_pkg::master_started && (!tb_env_pkg_leaf::master_started
                                         || tb_env_pkg_leaf::master_last_ts != tb_env_pkg::master_last_ts)) begin
        logic [31:0] ts;
        ts = tb_env_pkg::master_last_ts;
        tb_env_pkg_leaf::master_sync_time[ts] = shifted(tb_env_pkg::master_sync_time[ts]);
        tb_env_pkg_leaf::master_sync_flags[ts] = tb_env_pkg::master_sync_flags[ts];
        tb_env_pkg_leaf::master_sync_mode[ts] = tb_env_pkg_leaf::master_mode_e'(tb_env_pkg::master_sync_mode[ts]);
        tb_env_pkg_leaf::master_sync_corrupted[ts] = tb_env_pkg::master_sync_corrupted[ts];
        tb_env_pkg_leaf::master_sync_renumbered[ts] = tb_env_pkg::master_sync_renumbered[ts];
        tb_env_pkg_leaf::master_last_ts = ts;
        tb_env_pkg_leaf::master_started = 1;
      end
      if (int'(tb_env_pkg_leaf::master_mode) != int'(tb_env_pkg::master_mode))
        tb_env_pkg_leaf::set_master_mode(tb_env_pkg_leaf::master_mode_e'(tb_env_pkg::master_mode));
      tb_env_pkg_leaf::master_fault_start = shifted(tb_env_pkg::master_fault_start);
      tb_env_pkg_leaf::master_restore_time = shifted(tb_env_pkg::master_restore_time);
      tb_env_pkg_leaf::master_char_pin_time = shifted(tb_env_pkg::master_char_pin_time);
      tb_env_pkg_leaf::master_flags = tb_env_pkg::master_flags;
      #50_000;
    end
  end

  // The first board's port to the second has no endpoint model, so its link state is taken from the board.
  // Its link history stays empty, which leaves the port out of the FAST_CMD delivery check.
  int parent_ups;
  int parent_downs;
  int parent_settles;
  bit parent_once_judged;

  initial begin
    bit up = 0;
    #1;
    forever begin
      if (root.port_link_up[PARENT_PORT] !== up) begin
        up = root.port_link_up[PARENT_PORT] === 1'b1;
        if (up) parent_ups++;
        else    parent_downs++;
        tb_env_pkg::ep_up[PARENT_PORT] = up;
        tb_env_pkg::last_link_change = $realtime;
        if (tb_env_pkg::verbose) $display("[%0t] port %0d of the first board %s", $realtime, PARENT_PORT,
                                          up ? "up" : "down");
      end
      #50_000;
    end
  end

  // training steps of the first board's port to the second, and the first endpoint up at the second board
  initial begin
    logic [3:0] state = 'x;
    bit leaf_any_up = 0;
    #1;
    forever begin
      if (root.g_port[PARENT_PORT].u_port.link.state !== state) begin
        state = root.g_port[PARENT_PORT].u_port.link.state;
        if (state == 4'd7) parent_settles++;
        $display("[%0t] port %0d of the first board: state %0d, output taps %0d, advance %0d bits, bit %0d taps, retrains %0d%s",
                 $realtime, PARENT_PORT, state, root.g_port[PARENT_PORT].u_port.output_taps,
                 root.g_port[PARENT_PORT].u_port.advance_bits, root.g_port[PARENT_PORT].u_port.link.taps_per_bit,
                 root.g_port[PARENT_PORT].u_port.stat_retrains,
                 root.g_port[PARENT_PORT].u_port.concentrator_below ? ", concentrator below" : "");
      end
      if (!leaf_any_up) begin
        for (int p = 0; p < 16; p++) leaf_any_up |= tb_env_pkg_leaf::ep_up[p];
        if (leaf_any_up) $display("[%0t] second board: first endpoint up", $realtime);
      end
      #100_000;
    end
  end

  // what ends an alignment check of the first board's port to the second
  always @(posedge root.g_port[PARENT_PORT].u_port.clk_lane)
    if (root.g_port[PARENT_PORT].u_port.link.state == 4'd4 && root.g_port[PARENT_PORT].u_port.link.timer[6:4] == 0
        && root.g_port[PARENT_PORT].u_port.link_valid && !root.g_port[PARENT_PORT].u_port.rx_hold
        && (root.g_port[PARENT_PORT].u_port.link_error || root.g_port[PARENT_PORT].u_port.link_control))
      $display("[%0t] port %0d of the first board: alignment check ends on %s", $realtime, PARENT_PORT,
               root.g_port[PARENT_PORT].u_port.link_error ? "a code error" : "a control character");

  // planted faults in the RTL: port 6 paces its output taps per microsecond, the second board's ports stay up
  // across an untimed jump
  initial begin
    #1;
    if (planted("pace_off")) force root.g_port[PARENT_PORT].u_port.link.pace_by_slot = 1'b0;
  end

  for (genvar p = 0; p < 16; p++) begin : g_jump_retrain
    initial begin
      #1;
      if (planted("jump_retrain_off")) force leaf.g_port[p].u_port.untimed_jump = 1'b0;
    end
  end

  // the second board's upstream is judged from four timeslots after its reset
  initial begin
    leaf_upstream_judged = 0;
    #1;
    forever begin
      leaf_upstream_judged = rst_board_n[1] === 1'b1 && $realtime - leaf_reset_time > 4.0 * tb_env_pkg::slot_ps();
      #100_000;
    end
  end

  // timeslot headers of the second board and records of the first board's port to it
  logic [7:0]  leaf_header_flags[2][logic [31:0]];
  real         leaf_header_time[2][logic [31:0]];
  int          parent_slots;
  int          parent_missing;

  initial begin
    scoreboard_pkg::slot_assembly root_seen;
    scoreboard_pkg_leaf::slot_assembly leaf_seen[2];
    int watched = PARENT_PORT;
    #1;
    if (planted("parent_missing")) watched = PARENT_PORT ^ 1;
    forever begin
      scoreboard_pkg::slot_assembly slot;
      slot = scoreboard_pkg::current[watched / 8];
      for (int s = 0; s < 2; s++) begin
        scoreboard_pkg_leaf::slot_assembly leaf_slot;
        leaf_slot = scoreboard_pkg_leaf::current[s];
        // tested on its own, because both operands of && are evaluated here
        if (leaf_slot != null) begin
          if (leaf_slot != leaf_seen[s] && leaf_slot.header.size() > 3) begin
            leaf_seen[s] = leaf_slot;
            leaf_header_flags[s][leaf_slot.ts] = leaf_slot.header[3];
            leaf_header_time[s][leaf_slot.ts] = leaf_slot.first_arrival;
          end
        end
      end

      // the mask of missing records is in header byte 12, one bit per record
      if (slot != null) begin
        if (slot.complete && slot != root_seen && !eth_env_pkg::excused_at(slot.first_arrival)) begin
          parent_slots++;
          if (slot.header[12][watched % 8]) parent_missing++;
          tb_env_pkg::check("tree_parent_missing", slot.header[12][watched % 8],
                            $sformatf("timeslot %08x: record of port %0d not flagged missing", slot.ts, watched));
        end
        if (slot.complete) root_seen = slot;
      end
      #500_000;
    end
  end

  // Through a loss at the first board, the second must stay locked to it and copy its untimed flag. A tick of
  // the second board is judged when the first board's tick before it was made in holdover.
  bit root_tick_holdover;
  int leaf_copy_judged;

  always @(posedge root.clk_lane)
    if (root.slot_tick === 1'b1) root_tick_holdover <= root.master_holdover === 1'b1;

  always @(posedge leaf.clk_lane)
    if (leaf.slot_tick === 1'b1 && root_tick_holdover && rst_board_n[1] === 1'b1) begin
      leaf_copy_judged++;
      tb_env_pkg_leaf::check("tree_leaf_untimed_copied",
                             leaf.master_locked === 1'b1 && leaf.slot_flags[SYNC_UNTIMED] === 1'b1,
                             $sformatf("SYNC %08x of the second board with flags %02x, locked %0d, holdover %0d, while the first board is in holdover",
                                       leaf.slot_ts, leaf.slot_flags, leaf.master_locked, leaf.master_holdover));
    end

  // Both boards start together with +together. Otherwise the second board leaves reset once the first reports
  // its lock in STATUS, because a second board that acquires while the first is still acquiring can keep a
  // wrong frequency estimate for good (runs/tree).
  task automatic power_up();
    real deadline = $realtime + lock_timeout_us * 1.0e6;
    rst_board_n[0] = 1;
    if (!together) begin
      while (!(tb_env_pkg::master_status_seen > 0 && tb_env_pkg::master_status_last[0]) && $realtime < deadline)
        #100_000;
      $display("[%0t] first board reports its lock, second board leaves reset", $realtime);
    end
    rst_board_n[1] = 1;
    leaf_reset_time = $realtime;
  endtask

  task automatic wait_slots(real slots);
    #($rtoi(slots * tb_env_pkg::slot_ps()));
  endtask

  // every endpoint of both boards up with timed SYNCs, and the first board's port to the second up
  task automatic wait_all_up(string what);
    real since = $realtime;
    real deadline = $realtime + lock_timeout_us * 1.0e6;
    bit all;
    do begin
      all = tb_env_pkg::ep_up[PARENT_PORT];
      for (int p = 0; p < 16; p++) begin
        if (p != PARENT_PORT && !(tb_env_pkg::ep_up[p] && tb_env_pkg::ep_last_timed[p] > since
                                  && tb_env_pkg::ep_last_timed[p] > tb_env_pkg::ep_up_time[p])) all = 0;
        if (!(tb_env_pkg_leaf::ep_up[p] && tb_env_pkg_leaf::ep_last_timed[p] > since
              && tb_env_pkg_leaf::ep_last_timed[p] > tb_env_pkg_leaf::ep_up_time[p])) all = 0;
      end
      if (!all) #100_000;
    end while (!all && $realtime < deadline);
    tb_env_pkg_leaf::check("tree_up", all, $sformatf("not every endpoint of both boards up with timed SYNCs %0d us after %s",
                                                    lock_timeout_us, what));
    $display("[%0t] %s: %s after %.1f us", $realtime, what, all ? "all up" : "not all up", ($realtime - since) / 1.0e6);
  endtask

  // the master sends ADDR_ASSIGN after a second STATUS with the locked bit, as a master watching STATUS would
  task automatic assign_root();
    int seen = tb_env_pkg::master_status_seen;
    real deadline = $realtime + lock_timeout_us * 1.0e6;
    while (!(tb_env_pkg::master_status_seen > seen + 1 && tb_env_pkg::master_status_last[0]) && $realtime < deadline)
      #100_000;
    tb_env_pkg::master_messages.push_back('{MSG_ADDR_ASSIGN, root_base[31:24], root_base[23:16], root_base[15:8],
                                            root_base[7:0], 8'(root_log2)});
    tb_env_pkg::assign_base = root_base;
    tb_env_pkg::assign_size_log2 = 8'(root_log2);
    tb_env_pkg::assign_sent = 1;
    for (int p = 0; p < 16; p++) tb_env_pkg_leaf::ep_window_valid[p] = 0;
  endtask

  // every endpoint of the second board gets its window from the second board
  task automatic wait_leaf_windows(string what);
    real deadline = $realtime + 40 * tb_env_pkg::slot_ps();
    bit all;
    do begin
      all = 1;
      for (int p = 0; p < 16; p++) if (!tb_env_pkg_leaf::ep_window_valid[p]) all = 0;
      if (!all) #100_000;
    end while (!all && $realtime < deadline);
    tb_env_pkg_leaf::check("tree_leaf_windows", all,
                           $sformatf("endpoints of the second board without a window 40 timeslots after %s", what));
  endtask

  // register access on the second board's Ethernet port 0
  host_model_pkg_leaf::host_model leaf_host = new();

  task automatic leaf_open_session();
    eth_env_pkg_leaf::operation_list_t ops;
    eth_env_pkg_leaf::reply_t r;
    bit ok;
    int retries = leaf_host.retries_max;
    leaf_host.retries_max = $rtoi(2.0e9 / (leaf_host.reply_timeout_slots * tb_env_pkg::slot_ps())) + 2;
    leaf_host.transact(ops, r, ok, "session open");
    leaf_host.retries_max = retries;
    tb_env_pkg_leaf::check("tree_leaf_session", ok, "no session could be opened on the second board");
  endtask

  task automatic leaf_range_read(string what);
    logic [7:0] status;
    logic [31:0] base, size;
    leaf_host.local_op(32'h014, 0, 0, status, base, {what, ", ASSIGN_BASE"});
    leaf_host.local_op(32'h018, 0, 0, status, size, {what, ", ASSIGN_SIZE"});
    $display("[%0t] second board %s: ASSIGN_BASE %08x, ASSIGN_SIZE %08x", $realtime, what, base, size);
    tb_env_pkg_leaf::check("tree_leaf_range", base == leaf_base && size[5:0] == 6'(leaf_log2) && size[8] && !size[9],
                           $sformatf("%s: ASSIGN_BASE %08x ASSIGN_SIZE %08x, expected %08x and k = %0d", what, base,
                                     size, leaf_base, leaf_log2));
  endtask

  // a write and a read back on four endpoints of the second board, each seen at the endpoint
  task automatic leaf_endpoint_access(string what);
    for (int i = 0; i < 4; i++) begin
      int port = (5 * i + 3) % 16;
      int index = 8 + i;
      logic [31:0] value = 32'hC0DE_0000 | 32'(port << 8) | 32'(index);
      logic [31:0] address = eth_env_pkg_leaf::endpoint_address(port, index);
      int writes = eth_env_pkg_leaf::relay_count(port, address, REG_OP_WRITE);
      int reads = eth_env_pkg_leaf::relay_count(port, address, REG_OP_READ);
      int checks = tb_env_pkg_leaf::check_pass.exists("relay_data") ? tb_env_pkg_leaf::check_pass["relay_data"] : 0;
      leaf_host.endpoint_op(port, index, 1, value, REG_OK, $sformatf("%s, write", what));
      leaf_host.endpoint_op(port, index, 0, 0, REG_OK, $sformatf("%s, read", what));
      tb_env_pkg_leaf::check("tree_leaf_relay",
                             eth_env_pkg_leaf::relay_count(port, address, REG_OP_WRITE) == writes + 1
                             && eth_env_pkg_leaf::relay_count(port, address, REG_OP_READ) == reads + 1
                             && tb_env_pkg_leaf::check_pass.exists("relay_data")
                             && tb_env_pkg_leaf::check_pass["relay_data"] == checks + 1,
                             $sformatf("%s: access to endpoint %0d of the second board at %08x not seen there or not read back",
                                       what, port, address));
    end
  endtask

  // resets; each moves the master by a random fraction of a bit, or the cable to the second board
  task automatic reset_boards(bit first, bit second);
    int unsigned jump = next_random(2499);
    int unsigned hold = next_random(3_000_000);
    string why = first && second ? "reset of both boards" : first ? "reset of the first board" : "reset of the second board";
    tb_env_pkg::new_epoch(why);
    tb_env_pkg_leaf::new_epoch(why);
    if (first) begin
      rst_board_n[0] = 0;
      tb_env_pkg::dut_reset_time = $realtime;
      tb_env_pkg::master_phase_jump_ps = 1.0 + jump;
    end
    if (second) begin
      int asym = tb_env_pkg::cable_up_ps[PARENT_PORT] - tb_env_pkg::cable_down_ps[PARENT_PORT];
      rst_board_n[1] = 0;
      tb_env_pkg_leaf::dut_reset_time = $realtime;
      for (int p = 0; p < 16; p++) tb_env_pkg_leaf::ep_window_valid[p] = 0;
      leaf_reset_time = $realtime;
      leaf_resets++;
      if (!first) begin
        tb_env_pkg::cable_down_ps[PARENT_PORT] = cable_down(PARENT_PORT, asym) + 1 + int'(jump);
        tb_env_pkg::cable_up_ps[PARENT_PORT] = tb_env_pkg::cable_down_ps[PARENT_PORT] + asym;
      end
    end
    // a reset board cuts frames and restarts its numbering and identification, the second board also loses
    // its master with the first
    if (first) begin
      eth_env_pkg::add_excuse($realtime, 1.0e13, 1, 1, "tree reset");
      eth_env_pkg::expect_id_zero = '{1'b1, 1'b1};
    end
    eth_env_pkg_leaf::add_excuse($realtime, 1.0e13, second, 1, "tree reset");
    if (second) eth_env_pkg_leaf::expect_id_zero = '{1'b1, 1'b1};
    #(1_000_000 + hold);
    rst_board_n = '{1'b1, 1'b1};
    if (second) leaf_reset_time = $realtime;
  endtask

  task automatic close_reset_excuses();
    eth_env_pkg::close_excuse("tree reset");
    eth_env_pkg_leaf::close_excuse("tree reset");
  endtask

  function automatic void tree_final();
    if (parent_once_judged) begin
      int expected = planted("once") ? 2 : 1;
      tb_env_pkg::check("tree_parent_once", parent_settles == expected && parent_ups == expected && parent_downs == 0,
                        $sformatf("port %0d of the first board set its compensation %0d times, came up %0d times and went down %0d times, expected %0d, %0d and 0",
                                  PARENT_PORT, parent_settles, parent_ups, parent_downs, expected, expected));
    end
    tb_env_pkg_leaf::check("tree_leaf_upstream", u_leaf_tap.fragments == 0 && u_leaf_tap.training_pairs == 0
                           && u_leaf_tap.status_messages > 0,
                           $sformatf("second board upstream: %0d fragments, %0d training pairs, %0d STATUS messages",
                                     u_leaf_tap.fragments, u_leaf_tap.training_pairs, u_leaf_tap.status_messages));
  endfunction

  task automatic common_checks();
    tb_env_pkg::require("sync_crc");
    tb_env_pkg::require("sync_latency");
    tb_env_pkg::require("sync_ts_match");
    tb_env_pkg::require("sync_spacing");
    tb_env_pkg::require("master_echo_turnaround");
    tb_env_pkg::require("upstream_status");
    tb_env_pkg::require("tree_parent_missing");
    tb_env_pkg_leaf::require("sync_crc");
    tb_env_pkg_leaf::require("sync_latency");
    tb_env_pkg_leaf::require("sync_spread");
    tb_env_pkg_leaf::require("sync_ts_match");
    tb_env_pkg_leaf::require("sync_spacing");
    tb_env_pkg_leaf::require("sync_sequence");
    tb_env_pkg_leaf::require("downstream_window");
    tb_env_pkg_leaf::require("downstream_code");
    tb_env_pkg_leaf::require("link_up_port_number");
    tb_env_pkg_leaf::require("upstream_status");
    tb_env_pkg_leaf::require("tree_up");
    tb_env_pkg_leaf::require("tree_leaf_upstream");
    for (int p = 0; p < 16; p++) begin
      tb_env_pkg::ep_rate_mbps[p] = 100.0;
      tb_env_pkg_leaf::ep_rate_mbps[p] = 100.0;
    end
  endtask

  // scenarios
  task automatic run_control();
    common_checks();
    tb_env_pkg::require("tree_parent_once");
    parent_once_judged = 1;
    tb_env_pkg::require("endpoint_window");
    tb_env_pkg_leaf::require("endpoint_window");
    tb_env_pkg_leaf::require("tree_leaf_windows");
    tb_env_pkg_leaf::require("tree_leaf_range");
    tb_env_pkg_leaf::require("tree_leaf_relay");
    tb_env_pkg_leaf::require("datagram_base");
    power_up();
    wait_all_up("power-up");
    assign_root();
    wait_leaf_windows("ADDR_ASSIGN");
    leaf_open_session();
    leaf_range_read("after ADDR_ASSIGN");
    leaf_endpoint_access("after ADDR_ASSIGN");
    wait_slots(4);
  endtask

  // +resets_first, +resets_second and +resets_both give the number of each kind, taken in turn
  task automatic run_resets();
    int count[3];
    if (!$value$plusargs("resets_first=%d", count[0])) count[0] = 1;
    if (!$value$plusargs("resets_second=%d", count[1])) count[1] = 1;
    if (!$value$plusargs("resets_both=%d", count[2])) count[2] = 1;
    common_checks();
    tb_env_pkg_leaf::require("latency_repeat");
    tb_env_pkg_leaf::require("clock_phase_repeat");
    tb_env_pkg_leaf::require("tree_leaf_windows");
    power_up();
    wait_all_up("power-up");
    assign_root();
    wait_leaf_windows("ADDR_ASSIGN");
    wait_slots(3);
    for (int round = 0; count[0] + count[1] + count[2] > 0; round++) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (count[kind] == 0) continue;
        count[kind]--;
        reset_boards(kind != 1, kind != 0);
        wait_all_up(kind == 0 ? "reset of the first board" : kind == 1 ? "reset of the second board"
                                                                      : "reset of both boards");
        // a master that sees the first board locked again assigns its range again
        if (kind != 1) assign_root();
        wait_leaf_windows(kind == 1 ? "a reset of the second board" : "ADDR_ASSIGN after a reset");
        wait_slots(3);
        close_reset_excuses();
      end
    end
  endtask

  // the master line held at the root for +hold_slots timeslots
  task automatic run_master_loss();
    int hold_slots;
    int jumps[16];
    bit was_up[16];
    int ups[16];
    if (!$value$plusargs("hold_slots=%d", hold_slots)) hold_slots = 12;
    common_checks();
    tb_env_pkg::require("tree_parent_once");
    parent_once_judged = 1;
    tb_env_pkg::require("untimed_in_holdover");
    tb_env_pkg::require("holdover_frequency");
    tb_env_pkg::require("relock");
    tb_env_pkg_leaf::require("untimed_in_holdover");
    tb_env_pkg_leaf::require("holdover_frequency");
    tb_env_pkg_leaf::require("relock");
    tb_env_pkg_leaf::require("tree_leaf_header_untimed");
    tb_env_pkg_leaf::require("tree_leaf_jump");
    tb_env_pkg_leaf::require("tree_leaf_untimed_copied");
    power_up();
    wait_all_up("power-up");
    assign_root();
    wait_leaf_windows("ADDR_ASSIGN");
    wait_slots(4);

    jumps = tb_env_pkg_leaf::ep_jumps;
    ups = tb_env_pkg_leaf::ep_link_ups;
    was_up = tb_env_pkg_leaf::ep_up;
    tb_env_pkg::master_hold_value = 0;
    tb_env_pkg::set_master_mode(tb_env_pkg::MASTER_HELD);
    // planted fault: the second board no longer sees the untimed flag of its master
    if (planted("untimed")) force leaf.sync_flags = 8'h00;
    wait_slots(hold_slots);
    tb_env_pkg::set_master_mode(tb_env_pkg::MASTER_NORMAL);
    tb_env_pkg_leaf::check("tree_leaf_untimed_copied", leaf_copy_judged >= hold_slots - 3,
                           $sformatf("%0d ticks of the second board judged in %0d timeslots of master loss",
                                     leaf_copy_judged, hold_slots));
    release leaf.sync_flags;
    begin
      real since = $realtime;
      real deadline = $realtime + lock_timeout_us * 1.0e6;
      while ($realtime < deadline && tb_env_pkg_leaf::last_timed_sync <= since + hop_ps()) #100_000;
      tb_env_pkg::check("relock", tb_env_pkg::last_timed_sync > since,
                        "no timed SYNC at the first board's endpoints after the master was restored");
      tb_env_pkg_leaf::check("relock", tb_env_pkg_leaf::last_timed_sync > since,
                             "no timed SYNC at the second board's endpoints after the master was restored");
    end
    wait_slots(4);
    for (int p = 0; p < 16; p++)
      if (was_up[p] && tb_env_pkg_leaf::ep_up[p] && tb_env_pkg_leaf::ep_link_ups[p] == ups[p])
        tb_env_pkg_leaf::check("tree_leaf_jump", tb_env_pkg_leaf::ep_jumps[p] == jumps[p] + 1,
                               $sformatf("port %0d of the second board saw %0d jump flags after the restore", p,
                                         tb_env_pkg_leaf::ep_jumps[p] - jumps[p]));
    wait_slots(8);

    // headers of the second board's timeslots that its endpoints received untimed
    for (int s = 0; s < 2; s++)
      foreach (leaf_header_flags[s][ts]) begin
        if (!tb_env_pkg_leaf::master_sync_mode.exists(ts)) continue;
        if (tb_env_pkg_leaf::master_fault_at(ts) != 2) continue;
        tb_env_pkg_leaf::check("tree_leaf_header_untimed", leaf_header_flags[s][ts][HDR_UNTIMED],
                               $sformatf("stream %0d timeslot %08x of the second board not flagged untimed", s, ts));
      end
  endtask

  initial begin
    bit pass[2];

    if (!$value$plusargs("scenario=%s", scenario)) scenario = "control";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("tree_fault=%s", tree_fault)) tree_fault = "";
    together = $test$plusargs("together");
    upstream_fault = planted("upstream");
    if (!$value$plusargs("latency_fault_ps=%f", latency_fault_ps)) latency_fault_ps = 0.0;
    // the second board locks only once the first board's port to it is up, so both acquisitions count
    if (!$value$plusargs("lock_timeout_us=%d", lock_timeout_us)) lock_timeout_us = 2 * (200 * SLOT * 25 / 1000 + 100);
    if (!$value$plusargs("timeout_us=%d", run_timeout_us)) run_timeout_us = 120 * SLOT;
    if (!$value$plusargs("root_assign_log2=%d", root_log2)) root_log2 = 24;
    if (!$value$plusargs("osc_ppm=%f", osc_ppm[0])) osc_ppm[0] = 0.0;
    if (!$value$plusargs("leaf_osc_ppm=%f", osc_ppm[1])) osc_ppm[1] = -20.0;
    leaf_log2 = root_log2 - 5;
    leaf_base = root_base + (32'(PARENT_PORT + 1) << leaf_log2);
    if (planted("range")) leaf_base += 32'(1) << leaf_log2;

    tb_env_pkg::master_ppm = 37.0;
    void'($value$plusargs("master_ppm=%f", tb_env_pkg::master_ppm));
    tb_env_pkg::verbose = $test$plusargs("verbose");
    tb_env_pkg_leaf::verbose = tb_env_pkg::verbose;
    tb_env_pkg::slot_chars = SLOT;
    tb_env_pkg_leaf::slot_chars = SLOT;
    if (!$value$plusargs("device_constant_ps=%f", tb_env_pkg::device_constant_ps))
      tb_env_pkg::device_constant_ps = -20275.0;
    tb_env_pkg_leaf::device_constant_ps = tb_env_pkg::device_constant_ps;
    void'($value$plusargs("repeat_tol_ps=%f", tb_env_pkg_leaf::repeat_tol_ps));
    void'($value$plusargs("clock_phase_tol_ps=%f", tb_env_pkg_leaf::clock_phase_tol_ps));
    if (!$value$plusargs("clock_phase_fault_ps=%f", tb_env_pkg_leaf::clock_phase_fault_ps))
      tb_env_pkg_leaf::clock_phase_fault_ps = 0.0;
    tb_env_pkg::repeat_tol_ps = tb_env_pkg_leaf::repeat_tol_ps;
    tb_env_pkg::clock_phase_tol_ps = tb_env_pkg_leaf::clock_phase_tol_ps;
    tb_env_pkg_leaf::assign_base = leaf_base;
    tb_env_pkg_leaf::assign_size_log2 = 8'(leaf_log2);
    tb_env_pkg_leaf::assign_sent = 1;
    random_state = 64'h6A09E667F3BCC909 ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    tb_env_pkg::master_ts_start = next_random(0);
    set_cables();
    rst_board_n = '{1'b0, 1'b0};

    $display("scenario %s, seed %0d, SLOT %0d, master %.1f ppm, oscillators %.1f and %.1f ppm, second board on port %0d",
             scenario, seed, SLOT, tb_env_pkg::master_ppm, osc_ppm[0], osc_ppm[1], PARENT_PORT);
    $display("range of the first board %08x, k = %0d; second board expected at %08x, k = %0d", root_base, root_log2,
             leaf_base, leaf_log2);
    if (self_test() != 0) tb_env_pkg::failures.push_back("8b/10b and CRC self test");

    case (scenario)
      "control":     run_control();
      "resets":      run_resets();
      "master_loss": run_master_loss();
      default:       tb_env_pkg::failures.push_back({"unknown scenario ", scenario});
    endcase

    // an Ethernet scenario still waiting for its board 20 timeslots later fails as not done
    fork
      wait (eth_env_pkg::eth_scenario_done && eth_env_pkg_leaf::eth_scenario_done);
      wait_slots(20);
    join_any
    disable fork;
    tree_final();
    $display("");
    $display("first board, port %0d to the second board: %0d timeslots checked, %0d with the record missing",
             PARENT_PORT, parent_slots, parent_missing);
    $display("second board upstream: %0d STATUS, %0d echo replies, %0d fragments, %0d training pairs, %0d other, %0d code errors",
             u_leaf_tap.status_messages, u_leaf_tap.echo_replies, u_leaf_tap.fragments, u_leaf_tap.training_pairs,
             u_leaf_tap.other_characters, u_leaf_tap.code_errors);
    $display("second board: %0d resets, cable to it %0d/%0d ps", leaf_resets, tb_env_pkg::cable_down_ps[PARENT_PORT],
             tb_env_pkg::cable_up_ps[PARENT_PORT]);
    $display("");
    $display("first board");
    scoreboard_pkg::report();
    pass[0] = tb_env_pkg::summary();
    $display("");
    $display("second board");
    scoreboard_pkg_leaf::report();
    pass[1] = tb_env_pkg_leaf::summary();
    $display("");
    if (pass[0] && pass[1]) $display("tree: PASS");
    else $display("FAIL: tree: first board %s, second board %s", pass[0] ? "passed" : "failed",
                  pass[1] ? "passed" : "failed");
    if (!(pass[0] && pass[1])) $fatal(1, "testbench failed");
    $finish;
  end

  // progress, flushed so that a long run can be followed
  initial begin
    #1;
    forever begin
      #50_000_000;
      if (tb_env_pkg::verbose)
        $display("[%0t] first board locked %0d holdover %0d, port %0d state %0d; second board receiver state %0d quiet %0d F %0d (first board %0d) locked %0d holdover %0d, %0d STATUS, last timed SYNC %.0f and %.0f ps",
                 $realtime, root.master_locked, root.master_holdover, PARENT_PORT,
                 root.g_port[PARENT_PORT].u_port.link.state, leaf.u_master_rx.state, leaf.u_master_rx.quiet,
                 $signed(leaf.u_master_rx.stat_freq_word), $signed(root.u_master_rx.stat_freq_word), leaf.master_locked,
                 leaf.master_holdover, u_leaf_tap.status_messages, tb_env_pkg::last_timed_sync,
                 tb_env_pkg_leaf::last_timed_sync);
      $fflush();
    end
  end

  initial begin
    #1;
    #(longint'(run_timeout_us) * 1_000_000);
    tb_env_pkg::failures.push_back($sformatf("time-out after %0d us", run_timeout_us));
    tree_final();
    void'(tb_env_pkg::summary());
    void'(tb_env_pkg_leaf::summary());
    $fatal(1, "testbench time-out");
  end

endmodule
