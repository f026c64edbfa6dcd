`timescale 1ps / 1ps

module tb_top
  import concentrator_pkg::*;
  import tb_link_pkg::*;
  import tb_env_pkg::*;
#(
  parameter int SLOT = 256
);

  // board
  logic        clk_osc = 0;
  logic        rst_board_n = 0;
  real         osc_ppm;

  // links, single ended
  logic        master_line;
  logic        master_rx;
  logic        master_tx;
  logic        master_return;
  logic [15:0] port_rx;
  logic [15:0] port_tx;
  logic [15:0] endpoint_rx;
  logic [15:0] endpoint_tx;
  logic        char_clk_out;

  // Ethernet, flash and board pins
  logic        eth0_txc, eth0_tx_ctl, eth0_rxc, eth0_rx_ctl, eth0_mdc, eth0_rst_n, eth0_int_n;
  logic        eth1_txc, eth1_tx_ctl, eth1_rxc, eth1_rx_ctl, eth1_mdc, eth1_rst_n, eth1_int_n;
  logic [3:0]  eth0_txd, eth0_rxd, eth1_txd, eth1_rxd;
  wire         eth0_mdio, eth1_mdio;
  logic        flash_cs_n;
  wire  [3:0]  flash_dq;
  logic        reboot_n;
  logic [3:0]  led;

  // oscillator with its own offset
  initial begin
    real edge_time;
    if (!$value$plusargs("osc_ppm=%f", osc_ppm)) osc_ppm = 0.0;
    edge_time = 5000.0;
    forever begin
      #($rtoi(edge_time - $realtime + 0.5));
      clk_osc = !clk_osc;
      edge_time += 10000.0 / (1.0 + osc_ppm * 1.0e-6);
    end
  end

  // master and its link
  master_model #(.SLOT(SLOT)) u_master (.tx(master_line), .rx(master_return));
  cable #(.INDEX(-1)) u_master_cable (.down_in(master_line), .down_out(master_rx),
                                      .up_in(master_tx), .up_out(master_return));

`ifdef TB_IDEAL_HUB
  ideal_hub u_dut (.master_rx(master_rx), .master_tx(master_tx), .port_rx(port_rx), .port_tx(port_tx));
  assign char_clk_out = 0;
`else
  concentrator_top #(.SLOT(SLOT)) dut (
    .clk_osc(clk_osc), .rst_board_n(rst_board_n),
    .master_rx(master_rx), .master_tx(master_tx),
    .port_rx(port_rx), .port_tx(port_tx),
    .char_clk_out(char_clk_out),
    .eth0_txc(eth0_txc), .eth0_tx_ctl(eth0_tx_ctl), .eth0_txd(eth0_txd),
    .eth0_rxc(eth0_rxc), .eth0_rx_ctl(eth0_rx_ctl), .eth0_rxd(eth0_rxd),
    .eth0_mdc(eth0_mdc), .eth0_mdio(eth0_mdio), .eth0_rst_n(eth0_rst_n), .eth0_int_n(eth0_int_n),
    .eth1_txc(eth1_txc), .eth1_tx_ctl(eth1_tx_ctl), .eth1_txd(eth1_txd),
    .eth1_rxc(eth1_rxc), .eth1_rx_ctl(eth1_rx_ctl), .eth1_rxd(eth1_rxd),
    .eth1_mdc(eth1_mdc), .eth1_mdio(eth1_mdio), .eth1_rst_n(eth1_rst_n), .eth1_int_n(eth1_int_n),
    .flash_cs_n(flash_cs_n), .flash_dq(flash_dq),
    .reboot_n(reboot_n), .led(led)
  );

  always @(posedge char_clk_out) char_clock_edge($realtime);

  // PLL step groups and the steps themselves, for the quiet interval
`ifdef TB_STEP_BUSY_PATH
  always @(posedge `TB_STEP_BUSY_PATH) if (`TB_STEP_BUSY_PATH === 1'b1) step_group_times.push_back($realtime);
`endif
`ifdef TB_PHASE_STEP_PATH
  always @(negedge `TB_PHASE_STEP_PATH) if (`TB_PHASE_STEP_PATH === 1'b0) step_pulse_times.push_back($realtime);
`endif

  // sampling tap and counters of every port
`ifdef TB_PORT_MONITOR
  logic [15:0] port_code_errors[16];
  logic [15:0] port_crc_errors[16];
  logic [15:0] port_retrains[16];

  for (genvar p = 0; p < 16; p++) begin : g_port_monitor
    assign port_code_errors[p] = dut.g_port[p].u_port.stat_code_errors;
    assign port_crc_errors[p] = dut.g_port[p].u_port.stat_crc_errors;
    assign port_retrains[p] = dut.g_port[p].u_port.stat_retrains;
    always @(dut.g_port[p].u_port.link.centre or dut.g_port[p].u_port.link_up)
      port_tap(p, int'(dut.g_port[p].u_port.link.centre), dut.g_port[p].u_port.link_up === 1'b1);
    always @(port_code_errors[p] or port_crc_errors[p])
      if (trace_ports[p] && dut.g_port[p].u_port.link_up === 1'b1)
        $display("[%0t] port %0d: %0d code errors, %0d CRC errors, tap %0d", $realtime, p, port_code_errors[p],
                 port_crc_errors[p], dut.g_port[p].u_port.stat_rx_tap);
  end
`endif

  // tracked width of the master eye and the phase error of the last probe, in half taps
`ifdef TB_MASTER_PROBE
  logic [7:0]  master_probe_width;
  logic [15:0] master_probe_error;

  logic [2:0]  master_rx_state;
  bit          master_trace;

  assign master_probe_width = dut.u_master_rx.u_probe.width;
  assign master_probe_error = dut.u_master_rx.stat_phase_error;
  assign master_rx_state = dut.u_master_rx.state;

  initial master_trace = $test$plusargs("master_trace");
  always @(master_rx_state)
    if (master_trace)
      $display("[%0t] master receiver state %0d, tracked width %0d, phase error %0d, frequency word %0d, F error %.2f ppm, sampling %.0f ps",
               $realtime, master_rx_state, master_probe_width, $signed(master_probe_error),
               $signed(dut.u_master_rx.stat_freq_word), master_freq_error_ppm(), master_sample_ps());

  // Sampling point at tap 64 against the master's bit grid without jitter, in ps from the bit centre.
  // The clean part of an eye of N taps is within 12.5 N ps of it.
  real master_eclk_time;
  always @(posedge dut.u_master_rx_lane.eclk) if (master_trace) master_eclk_time = $realtime;

  function automatic real master_sample_ps();
    real offset = master_eclk_time - 64.0 * 25.0 - master_char_pin_time;
    offset -= master_period_ps * $floor(offset / master_period_ps);
    return offset - master_period_ps / 2.0;
  endfunction

  function automatic real master_freq_error_ppm();
    real wanted = ((1.0 + master_ppm * 1.0e-6) / (1.0 + osc_ppm * 1.0e-6) - 1.0) * 1.0e6;
    return real'($signed(dut.u_master_rx.stat_freq_word)) / 206158.0 - wanted;
  endfunction

  // qualify windows with their commas at the word position, slips and probe results
  int master_window_idles;
  int master_window_commas;

  always @(posedge dut.u_master_rx.clk_lane) begin
    if (master_rx_state != 3'd0) begin
      master_window_idles = 0;
      master_window_commas = 0;
    end
    if (master_trace && master_rx_state == 3'd0 && dut.u_master_rx.dec_valid && dut.u_master_rx.good_idle)
      master_window_idles++;
    if (master_trace && master_rx_state == 3'd0 && dut.u_master_rx.comma_found
        && dut.u_master_rx.comma_same)
      master_window_commas++;
    if (master_trace && master_rx_state == 3'd0 && dut.u_master_rx.timer == 11'd1023) begin
      $display("[%0t] qualify window: %0d clean idles, %0d commas at the word position, clean run %0d, sampling %.0f ps, F error %.2f ppm",
               $realtime, master_window_idles, master_window_commas, dut.u_master_rx.run_count,
               master_sample_ps(), master_freq_error_ppm());
      master_window_idles = 0;
      master_window_commas = 0;
    end
    if (master_trace && dut.u_master_rx.slip)
      $display("[%0t] slip %s to class %0d, sampling %.0f ps", $realtime, dut.u_master_rx.slip_up ? "up" : "down",
               dut.u_master_rx.u_slips.candidate, master_sample_ps());
    if (master_trace && dut.u_master_rx.slip_adjust_valid)
      $display("[%0t] F changed by %.2f ppm, F error %.2f ppm", $realtime,
               real'(dut.u_master_rx.slip_adjust) / 206158.0, master_freq_error_ppm());
    if (master_trace && dut.u_master_rx.u_probe.pair_seen)
      $display("[%0t] probe width sample %0d", $realtime, $signed(dut.u_master_rx.u_probe.width_seen));
    if (master_trace && dut.u_master_rx.probe_done_q)
      $display("[%0t] probe %s edge %0d%s, error %0d, width %0d, clean slot %0d, sampling %.0f ps, F error %.2f ppm",
               $realtime, dut.u_master_rx.u_probe.side_right ? "left" : "right", dut.u_master_rx.u_probe.measured,
               dut.u_master_rx.u_probe.measured_edge ? "" : " (none)", $signed(dut.u_master_rx.loop_error),
               master_probe_width, dut.u_master_rx.slot_clean, master_sample_ps(), master_freq_error_ppm());
  end
`endif
`endif

  // endpoints behind their cables
  for (genvar p = 0; p < 16; p++) begin : g_endpoint
    cable #(.INDEX(p)) u_cable (.down_in(port_tx[p]), .down_out(endpoint_rx[p]),
                                .up_in(endpoint_tx[p]), .up_out(port_rx[p]));
    endpoint_model #(.PORT(p), .SLOT(SLOT)) u_endpoint (.rx(endpoint_rx[p]), .tx(endpoint_tx[p]));
`ifdef TB_UPSTREAM_MONITOR
    upstream_monitor #(.PORT(p)) u_monitor (.line(port_rx[p]));
`endif
  end

  // RGMII PHY, host and flash models attach here
`ifdef TB_ETH_MODELS
  `include "eth_models.svh"
`else
  logic clk_phy = 0;
  always #4000 clk_phy = !clk_phy;
  assign eth0_rxc = clk_phy;
  assign eth1_rxc = clk_phy;
  assign {eth0_rx_ctl, eth0_rxd, eth1_rx_ctl, eth1_rxd} = '0;
  assign {eth0_int_n, eth1_int_n} = 2'b11;
  pullup (eth0_mdio);
  pullup (eth1_mdio);
`endif
`ifdef TB_FLASH_MODEL
  `include "flash_models.svh"
`else
  pullup (flash_dq[0]);
  pullup (flash_dq[1]);
  pullup (flash_dq[2]);
  pullup (flash_dq[3]);
`endif

  // scenario settings
  string       scenario;
  int unsigned seed;
  logic [63:0] random_state;
  int          lock_timeout_us;
  int          run_timeout_us;
  bit [15:0]   expect_up = 16'hFFFF;

  function automatic int unsigned next_random(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return range == 0 ? 32'(random_state >> 16) : 32'(random_state >> 16) % range;
  endfunction

  // unequal cables, one-way phases spread over the bit, every fourth round trip a half bit past a whole
  task automatic set_cables();
    int asym_max;
    int extra;
    if (!$value$plusargs("asym_ps=%d", asym_max)) asym_max = 40;
    if (!$value$plusargs("cable_extra_ps=%d", extra)) extra = 0;
    for (int p = 0; p < 16; p++) begin
      int down = 4000 + extra + 2600 * p + int'(next_random(2500));
      int asym = 2 * (int'(next_random(asym_max + 1)) - asym_max / 2);
      if (p % 4 == 1) down = down - down % 1250 + ((1250 - asym) / 2 + 1250) % 1250;
      if (p % 4 == 3) down = down - down % 1250 + ((1250 - asym) / 2 + 1250) % 1250 + 7;
      cable_down_ps[p] = down;
      cable_up_ps[p] = down + asym;
    end
    master_down_ps = 3000 + int'(next_random(2500));
    master_up_ps = master_down_ps;

    // port 2 with its upstream eye centred at tap 5 and port 6 at tap 120, symmetric cables
    if (scenario == "eye_ends") begin
      cable_down_ps[2] = eye_end_cable(2, 5);
      cable_down_ps[6] = eye_end_cable(6, 120);
      cable_up_ps[2] = cable_down_ps[2];
      cable_up_ps[6] = cable_down_ps[6];
    end

    // symmetric cables of 10 ns plus a sixteenth of a bit more per port, so the eye centres cover the delay line
    if (scenario == "eye_jitter") begin
      int offset;
      if (!$value$plusargs("eye_cable_offset_ps=%d", offset)) offset = int'(next_random(2500));
      for (int p = 0; p < 16; p++) begin
        cable_down_ps[p] = 10_000 + (offset + 2500 * p / 16) % 2500;
        cable_up_ps[p] = cable_down_ps[p];
      end
    end
  endtask

  // The upstream reaches a port half a round trip after the endpoint received its SYNC at the fixed
  // latency, so its eye centre moves down one tap for every 25 ps of one-way delay. A one-way delay of
  // 1,880 ps modulo the bit puts the centre at tap 0, as read from the sampling taps of all sixteen ports.
  int eye_tap_zero_ps = 1880;

  function automatic int eye_end_cable(int port, int tap);
    int delay = eye_tap_zero_ps - 25 * tap;
    delay = ((delay % 2500) + 2500) % 2500;
    return 4000 + 2600 * port - (4000 + 2600 * port) % 2500 + delay;
  endfunction

  task automatic wait_slots(int slots);
    #($rtoi(slots * slot_ps()));
  endtask

  // every expected endpoint up and receiving timed SYNCs
  task automatic wait_all_up(string what);
    real since = $realtime;
    longint deadline = longint'($realtime) + longint'(lock_timeout_us) * 1_000_000;
    bit ready[16];
    while ($realtime < deadline) begin
      bit all = 1;
      for (int p = 0; p < 16; p++) begin
        ready[p] = ep_up[p] && ep_last_timed[p] > since && ep_last_timed[p] > ep_up_time[p];
        if (expect_up[p] && !ready[p]) all = 0;
      end
      if (all) break;
      #100_000;
    end
    for (int p = 0; p < 16; p++)
      check("link_up", !expect_up[p] || ready[p],
            $sformatf("port %0d not up with timed SYNCs %0d us after %s", p, lock_timeout_us, what));
    if (verbose) $display("[%0t] links up after %s", $realtime, what);
  endtask

  // waits for timed SYNCs at the endpoints after a master restore
  task automatic wait_timed(string what);
    real since = $realtime;
    longint deadline = longint'($realtime) + longint'(lock_timeout_us) * 1_000_000;
    while ($realtime < deadline && last_timed_sync <= since) #100_000;
    check("relock", last_timed_sync > since, $sformatf("no timed SYNC %0d us after %s", lock_timeout_us, what));
  endtask

  task automatic board_reset();
    int unsigned jump = next_random(2499);
    int unsigned hold = next_random(3_000_000);
    rst_board_n = 0;
    dut_reset_time = $realtime;
    new_epoch("board reset");
    master_phase_jump_ps = 1.0 + jump;
    #(1_000_000 + hold);
    rst_board_n = 1;
  endtask

  // clk_lane reset requested while the PLL step sequencer is busy
  task automatic lane_reset_in_step_group(int delay_ps);
`ifdef TB_LANE_RESET_PATH
    bit inside_group = 0;
    for (int attempt = 0; attempt < 20 && !inside_group; attempt++) begin
      longint deadline = longint'($realtime) + 100_000_000;
      while (`TB_STEP_BUSY_PATH === 1'b1 && $realtime < deadline) #1000;
      while (`TB_STEP_BUSY_PATH !== 1'b1 && $realtime < deadline) #1000;
      #(delay_ps);
      inside_group = `TB_STEP_BUSY_PATH === 1'b1;
    end
    check("lane_reset_in_step_group", inside_group, "no clk_lane reset could be placed inside a step group");
    new_epoch("clk_lane reset");
    dut_reset_time = $realtime;
    force `TB_LANE_RESET_PATH = 1'b1;
    #1_000_000;
    release `TB_LANE_RESET_PATH;
`else
    failures.push_back("no clock_core instance found in concentrator_top for the clk_lane reset");
`endif
  endtask

  // one power-up of make power-cycles
  task automatic run_power_up();
    base_checks();
    for (int p = 0; p < 16; p++) ep_rate_mbps[p] = 100.0;
    rst_board_n = 1;
    wait_all_up("power-up");
    wait_slots(6);
  endtask

  // Ports 2 and 6 have their eye centres beyond the ends of the centre range. Their upstream cables then
  // drift in opposite directions at 1.5 ps/us, below the 25 ps per two timeslots that eye tracking follows,
  // until each port has wrapped its input delay once.
  task automatic run_eye_ends();
    int ports[2] = '{2, 6};
    int expected[2] = '{105, 20};
    int direction[2] = '{-1, 1};
    int code_errors[2];
    int crc_errors[2];
    int retrains[2];
    int downs[2];
    int drift_limit;
    longint deadline;
    // planted fault: the drift stops short of the wrap
    if (!$value$plusargs("wrap_fault_ps=%d", drift_limit)) drift_limit = 2500;
    base_checks();
    require("eye_end_centre");
    require("input_wrap");
    require("port_code_errors");
    foreach (ports[i]) trace_ports[ports[i]] = 1;
    for (int p = 0; p < 16; p++) ep_rate_mbps[p] = 100.0;
    rst_board_n = 1;
    wait_all_up("power-up");
    wait_slots(2);
`ifdef TB_PORT_MONITOR
    foreach (ports[i]) begin
      int port = ports[i];
      int tap = port_tap_at_up[port].size() > 0 ? port_tap_at_up[port][$] : -1;
      check("eye_end_centre", tap >= 14 && tap <= 114 && tap >= expected[i] - 4 && tap <= expected[i] + 4,
            $sformatf("port %0d sampling tap %0d at link up, expected %0d within 4 taps", port, tap, expected[i]));
      code_errors[i] = port_code_errors[port];
      crc_errors[i] = port_crc_errors[port];
      retrains[i] = port_retrains[port];
      downs[i] = ep_link_downs[port];
    end
    deadline = longint'($realtime) + 64'd4_000_000_000;
    while ((port_wraps[2] == 0 || port_wraps[6] == 0) && $realtime < deadline
           && cable_drift_ps[2] > -drift_limit && cable_drift_ps[6] < drift_limit) begin
      #(666_667);
      foreach (ports[i]) cable_drift_ps[ports[i]] += direction[i];
    end
    wait_slots(4);
    foreach (ports[i]) begin
      int port = ports[i];
      check("input_wrap", port_wraps[port] == 1 && ep_link_downs[port] == downs[i] && port_retrains[port] == retrains[i]
                          && port_crc_errors[port] == crc_errors[i],
            $sformatf("port %0d after %0d ps of drift: %0d wraps, tap %0d, %0d link downs, %0d retrains, %0d code and %0d CRC errors",
                      port, cable_drift_ps[port], port_wraps[port],
                      port_tap_now[port], ep_link_downs[port] - downs[i], port_retrains[port] - retrains[i],
                      port_code_errors[port] - code_errors[i], port_crc_errors[port] - crc_errors[i]));
      check("port_code_errors", port_code_errors[port] == code_errors[i],
            $sformatf("port %0d counted %0d code or disparity errors while up on a clean line", port,
                      port_code_errors[port] - code_errors[i]));
    end
`else
    failures.push_back("no port monitor, so the sampling taps cannot be seen");
`endif
  endtask

  // A master eye of master_eye_taps passing taps. The tracked width starts at 100 taps and moves one tap
  // per timeslot, and the phase error is judged once it has arrived.
  task automatic run_master_eye();
    base_checks();
    require("master_eye_width");
    require("master_phase_error");
    for (int p = 0; p < 16; p++) ep_rate_mbps[p] = 100.0;
    if (master_eye_taps <= 0) failures.push_back("master_eye needs +master_eye_taps");
    rst_board_n = 1;
    wait_all_up("power-up");
`ifdef TB_MASTER_PROBE
    for (int i = 0; i < 120 && master_probe_width > master_eye_taps + 2; i++) wait_slots(1);
    wait_slots(4);
    for (int i = 0; i < 16; i++) begin
      int error = int'($signed(master_probe_error));
      wait_slots(1);
      check("master_eye_width", int'(master_probe_width) >= master_eye_taps - 2 && int'(master_probe_width) <= master_eye_taps + 2,
            $sformatf("tracked eye width %0d taps, eye of %0d taps", master_probe_width, master_eye_taps));
      check("master_phase_error", error >= -4 && error <= 4, $sformatf("phase error %0d half taps", error));
    end
    $display("master eye: %0d taps, tracked width %0d taps", master_eye_taps, master_probe_width);
`else
    failures.push_back("no master probe monitor, so the tracked eye width cannot be seen");
`endif
  endtask

  task automatic send_fast(logic [7:0] cmd);
    master_messages.push_back('{MSG_FAST_CMD, cmd});
    fast_sent_cmd.push_back(cmd);
    fast_sent_time.push_back($realtime);
  endtask

  task automatic send_assign(logic [31:0] base, logic [7:0] size_log2);
    master_messages.push_back('{MSG_ADDR_ASSIGN, base[31:24], base[23:16], base[15:8], base[7:0], size_log2});
    assign_base = base;
    assign_size_log2 = size_log2;
    assign_sent = 1;
  endtask

  task automatic base_checks();
    require("sync_crc");
    require("sync_latency");
    require("sync_spread");
    require("sync_ts_match");
    require("sync_spacing");
    require("sync_sequence");
    require("downstream_window");
    require("downstream_code");
    require("link_up");
`ifndef TB_IDEAL_HUB
    require("endpoint_echo_model");
    require("link_up_port_number");
    require("master_echo_turnaround");
    require("upstream_status");
    require("step_quiet");
`endif
  endtask

  // scenarios
  task automatic run_smoke();
    base_checks();
    require("fast_cmd_delivered");
    require("endpoint_window");
    for (int p = 0; p < 16; p++) ep_rate_mbps[p] = 100.0;
    ep_inject_crc[2] = 1;
    ep_inject_ts[5] = 1;
    ep_inject_length[9] = 1;
    rst_board_n = 1;
    wait_all_up("power-up");
    send_assign(32'h4000_0000, 8'd20);
    send_fast(8'h11);
    wait_slots(6);
  endtask

  // +reset_first skips the draws of the earlier resets, so a run can repeat any part of a longer one
  task automatic run_resets(int count);
    int first;
    if (!$value$plusargs("reset_first=%d", first)) first = 0;
    base_checks();
    require("latency_repeat");
    require("clock_phase_repeat");
    for (int p = 0; p < 16; p++) ep_rate_mbps[p] = 100.0;
    for (int i = 0; i < 2 * first; i++) void'(next_random(1));
    rst_board_n = 1;
    wait_all_up("power-up");
    wait_slots(3);
    for (int i = first; i < first + count; i++) begin
      board_reset();
      wait_all_up($sformatf("reset %0d", i + 1));
      wait_slots(3);
    end
  endtask

  task automatic run_ppm();
    base_checks();
    for (int p = 0; p < 16; p++) ep_rate_mbps[p] = 100.0;
    rst_board_n = 1;
    wait_all_up("power-up");
    wait_slots(20);
  endtask

  task automatic run_lane_reset(int count);
    base_checks();
    require("latency_repeat");
    require("lane_reset_in_step_group");
    require("clock_phase_repeat");
    for (int p = 0; p < 16; p++) ep_rate_mbps[p] = 100.0;
    rst_board_n = 1;
    wait_all_up("power-up");
    wait_slots(3);
    for (int i = 0; i < count; i++) begin
      lane_reset_in_step_group(next_random(200_000));
      wait_all_up($sformatf("clk_lane reset %0d", i + 1));
      wait_slots(3);
    end
  endtask

  task automatic run_retrain(int rounds);
    base_checks();
    require("latency_repeat");
    for (int p = 0; p < 16; p++) ep_rate_mbps[p] = 100.0;
    rst_board_n = 1;
    wait_all_up("power-up");
    wait_slots(3);
    for (int i = 0; i < rounds; i++) begin
      for (int p = 1; p < 16; p += 2) cable_cut[p] = 1;
      wait_slots(2);
      for (int p = 1; p < 16; p += 2) cable_cut[p] = 0;
      wait_all_up($sformatf("retrain %0d", i + 1));
      wait_slots(3);
    end
  endtask

  task automatic run_master_loss(int hold_slots);
    base_checks();
    require("untimed_in_holdover");
    require("holdover_frequency");
    require("latency_repeat");
    require("relock");
    require("jump_flag_after_restore");
    for (int p = 0; p < 16; p++) ep_rate_mbps[p] = 100.0;
    rst_board_n = 1;
    wait_all_up("power-up");
    wait_slots(4);

    for (int round = 0; round < 2; round++) begin
      int jumps[16] = ep_jumps;
      int ups[16] = ep_link_ups;
      bit was_up[16] = ep_up;
      master_hold_value = 0;
      set_master_mode(round == 0 ? MASTER_HELD : MASTER_NOISE);
      wait_slots(hold_slots);
      set_master_mode(MASTER_NORMAL);
      wait_timed(round == 0 ? "a held master line" : "noise on the master line");
      wait_slots(4);
      for (int p = 0; p < 16; p++)
        if (was_up[p] && ep_up[p] && ep_link_ups[p] == ups[p])
          check("jump_flag_after_restore", ep_jumps[p] == jumps[p] + 1,
                $sformatf("port %0d saw %0d jump flags after a restore", p, ep_jumps[p] - jumps[p]));
    end
  endtask

  task automatic run_sync_error(int count);
    base_checks();
    for (int p = 0; p < 16; p++) ep_rate_mbps[p] = 100.0;
    rst_board_n = 1;
    wait_all_up("power-up");
    wait_slots(3);
    require("mismatch_flag");
    require("untimed_copied");
    for (int i = 0; i < count; i++) begin
      master_corrupt_next = 1;
      wait_slots(4);
      master_renumber_next = 1;
      wait_slots(4);
    end

    // a master that is itself in holdover
    master_flags = 8'h01;
    wait_slots(3);
    master_flags = 8'h00;
    wait_slots(3);
  endtask

  task automatic run_endpoint_faults();
    base_checks();
    for (int p = 0; p < 16; p++) begin
      ep_rate_mbps[p] = 100.0;
      ep_response_delay_ps[p] = 200_000 * (p % 4);
      ep_response_mode[p] = p == 6 ? RSP_LATE : p == 7 ? RSP_NEVER : RSP_NORMAL;
    end
    rst_board_n = 1;
    wait_all_up("power-up");
    wait_slots(2);

    for (int p = 0; p < 16; p += 3) ep_inject_crc[p] = 2;
    ep_inject_ts[4] = 2;
    ep_inject_length[4] = 1;
    ep_inject_ts[11] = 1;
    ep_inject_length[13] = 2;
    wait_slots(3);

    for (int p = 0; p < 16; p++) ep_full_rate[p] = 1;
    wait_slots(1);
    for (int p = 0; p < 16; p++) ep_full_rate[p] = 0;
    wait_slots(3);

    ep_drop[3] = 1;
    ep_drop[12] = 1;
    wait_slots(3);
    ep_drop[3] = 0;
    ep_drop[12] = 0;
    wait_all_up("endpoint restore");
    wait_slots(3);
  endtask

  string hub_fault;

  task automatic run_models();
    if (!$value$plusargs("hub_fault=%s", hub_fault)) hub_fault = "";
    base_checks();
    master_echo_every = 0;
    require("upstream_fragment");
    require("latency_repeat");
    for (int p = 0; p < 16; p++) begin
      ep_rate_mbps[p] = 100.0;
      ep_auto_up[p] = 1;
    end
    ep_inject_crc[2] = 1;
    ep_inject_ts[5] = 1;
    ep_inject_length[9] = 1;
    rst_board_n = 1;
    wait_all_up("start");
    send_fast(8'h21);
    send_fast(8'h22);
    wait_slots(3);
    for (int p = 0; p < 16; p++) ep_full_rate[p] = 1;
    wait_slots(2);
    for (int p = 0; p < 16; p++) ep_full_rate[p] = 0;
    // planted faults, to see the checks fail
    if (hub_fault == "skew") hub_extra_ps[5] = 3000;
    if (hub_fault == "step") hub_extra_ps[7] = 300;
    ep_drop[7] = 1;
    wait_slots(2);
    ep_drop[7] = 0;
    wait_all_up("endpoint restore");
    wait_slots(3);
  endtask

  // recovered character clock, for its frequency in holdover
  longint char_edges;
  real    char_edge_time;

  always @(posedge char_clk_out) begin
    char_edges++;
    char_edge_time = $realtime;
  end

`ifdef TB_ETH_MODELS
`ifndef TB_IDEAL_HUB
`ifndef TB_NETLIST
  // Buffer fill in bytes for the high-water marks, sampled every 10 ns from the pointer registers. Verilator
  // drops the logic behind the unconnected stat_fill_words outputs, so a reference to them reads zero.
  for (genvar p = 0; p < 16; p++) begin : g_port_fill
    logic [10:0] words;
    always begin
      #10_000;
      words = dut.g_port[p].u_port.records.word_ptr - dut.g_port[p].u_port.records.read_ptr;
      if (4 * int'(words) > scoreboard_pkg::fill_peak[p]) scoreboard_pkg::fill_peak[p] = 4 * int'(words);
    end
  end
  for (genvar s = 0; s < 2; s++) begin : g_stream_fill
    logic [12:0] store_words;
    logic [12:0] packet_words;
    always begin
      #10_000;
      store_words = dut.g_stream[s].u_builder.write_ptr - dut.g_stream[s].u_builder.read_ptr;
      packet_words = dut.g_stream[s].u_framer.word_fifo.wr_binary - dut.g_stream[s].u_framer.word_fifo.rd_binary;
      if (4 * int'(store_words) > scoreboard_pkg::fill_peak[16 + s])
        scoreboard_pkg::fill_peak[16 + s] = 4 * int'(store_words);
      if (4 * int'(packet_words) > scoreboard_pkg::fill_peak[18 + s])
        scoreboard_pkg::fill_peak[18 + s] = 4 * int'(packet_words);
    end
  end

`endif

  initial begin
    #1;
    forever begin
      #($rtoi(slot_ps()));
      scoreboard_pkg::fill_slot_close($realtime);
    end
  end
`endif

  // timeslot arrivals of a stream whose SYNC lies between two times, as delays from SYNC to last datagram
  function automatic void slot_delays(int stream, real from, real to_time, ref real delays[$]);
    delays.delete();
    foreach (scoreboard_pkg::slot_arrivals[i])
      if (scoreboard_pkg::slot_arrivals[i].stream == stream && scoreboard_pkg::slot_arrivals[i].sync_time >= from
          && scoreboard_pkg::slot_arrivals[i].sync_time < to_time)
        delays.push_back(scoreboard_pkg::slot_arrivals[i].last_arrival - scoreboard_pkg::slot_arrivals[i].sync_time);
  endfunction

  // every payload byte sent whole for the SYNCs between two times has been delivered
  task automatic check_bytes(string name, real from, real to_time);
    longint sent_all = 0;
    longint delivered_all = 0;
    for (int p = 0; p < 16; p++) begin
      longint sent, delivered;
      scoreboard_pkg::port_bytes_between(p, from, to_time, sent, delivered);
      sent_all += sent;
      delivered_all += delivered;
      check(name, sent > 0 && delivered == sent,
            $sformatf("port %0d: %0d of %0d payload bytes delivered", p, delivered, sent));
    end
    $display("%s: %0d of %0d payload bytes delivered", name, delivered_all, sent_all);
  endtask

  // losses, discards and missing records since a snapshot
  task automatic check_no_loss(string name, int loss[2], int discarded[2], int missing[2]);
    for (int s = 0; s < 2; s++)
      check(name, scoreboard_pkg::loss_flags[s] == loss[s] && scoreboard_pkg::slots_discarded[s] == discarded[s]
            && scoreboard_pkg::records_missing[s] == missing[s],
            $sformatf("stream %0d: %0d loss flags, %0d timeslots discarded, %0d missing records", s,
                      scoreboard_pkg::loss_flags[s] - loss[s], scoreboard_pkg::slots_discarded[s] - discarded[s],
                      scoreboard_pkg::records_missing[s] - missing[s]));
  endtask

  // high-water marks over closed timeslots first to last, and whether the last few raised them
  task automatic report_fill(string what, int first, int last, int settle, output bit settled, output bit grew);
    settled = 1;
    grew = 1;
    for (int b = 0; b < scoreboard_pkg::FILL_BUFFERS; b++) begin
      int early = scoreboard_pkg::fill_mark(b, first, last - settle);
      int late = scoreboard_pkg::fill_mark(b, last - settle + 1, last);
      $display("fill %s, %s: mark %0d of %0d bytes, %0d in the last %0d timeslots", what,
               scoreboard_pkg::fill_name(b), early > late ? early : late, scoreboard_pkg::fill_size(b), late, settle);
      if (late > early) settled = 0;
      if (b >= 18 && late <= early) grew = 0;
      check("fill_sampled", early > 0 || late > 0, $sformatf("%s: %s never above zero", what,
                                                            scoreboard_pkg::fill_name(b)));
    end
    for (int kind = 0; kind < 3; kind++) begin
      string label = "packet_buffer";
      int first_buffer = kind == 0 ? 0 : kind == 1 ? 16 : 18;
      int count = kind == 0 ? 16 : 2;
      int mark = 0;
      if (kind == 0) label = "port_buffer";
      if (kind == 1) label = "builder_store";
      for (int b = first_buffer; b < first_buffer + count; b++)
        if (scoreboard_pkg::fill_mark(b, first, last) > mark) mark = scoreboard_pkg::fill_mark(b, first, last);
      $display("figure %s_%s %0d of %0d bytes", what, label, mark, scoreboard_pkg::fill_size(first_buffer));
    end
  endtask
`endif

  // six FAST_CMD messages back to back, placed after the window so that all of them end before the next SYNC
  task automatic run_fast_burst();
    logic [7:0] burst[6] = '{8'h61, 8'h62, 8'h63, 8'h64, 8'h65, 8'h66};
    logic [31:0] last;
    real sent;
    bit up[16];
    base_checks();
    require("fast_cmd_delivered");
    require("fast_cmd_burst");
    for (int p = 0; p < 16; p++) ep_rate_mbps[p] = 100.0;
    rst_board_n = 1;
    wait_all_up("power-up");
    wait_slots(3);

    last = master_last_ts;
    while (master_last_ts == last) #10_000;
    #(100 * 10 * $rtoi(master_period_ps));
    sent = $realtime;
    up = ep_up;
    foreach (burst[i]) send_fast(burst[i]);
    wait_slots(6);

    for (int p = 0; p < 16; p++) begin
      string got = "";
      int count = 0;
      bit in_order = 1;
      if (!up[p] || !ep_up[p]) continue;
      foreach (ep_fast_cmd[p][j]) begin
        if (ep_fast_time[p][j] <= sent || ep_fast_cmd[p][j] < burst[0] || ep_fast_cmd[p][j] > burst[5]) continue;
        if (count >= 6 || ep_fast_cmd[p][j] != burst[count]) in_order = 0;
        got = {got, $sformatf(" %02x", ep_fast_cmd[p][j])};
        count++;
      end
      check("fast_cmd_burst", count == 6 && in_order, $sformatf("port %0d received%s", p, count > 0 ? got : " none"));
    end
  endtask

  // Upstream eyes narrowed by +endpoint_eye_taps with +endpoint_jitter_uniform, on the cables of set_cables.
  // Every port must come up once and stay up, and the scoreboard judges every record.
  task automatic run_eye_jitter();
    int eye_taps;
    base_checks();
    require("eye_no_retrain");
    if (!$value$plusargs("endpoint_eye_taps=%d", eye_taps) || !$test$plusargs("endpoint_jitter_uniform"))
      failures.push_back("eye_jitter needs +endpoint_eye_taps and +endpoint_jitter_uniform");
    for (int p = 0; p < 16; p++) ep_rate_mbps[p] = 20.0;
    rst_board_n = 1;
    wait_all_up("power-up");
`ifdef TB_ETH_MODELS
    wait (eth_env_pkg::eth_scenario_done);
`endif
    wait_slots(24);
    for (int p = 0; p < 16; p++)
      check("eye_no_retrain", ep_link_ups[p] == 1 && ep_link_downs[p] == 0,
            $sformatf("port %0d in an eye of %0d taps: %0d link ups, %0d downs", p, eye_taps, ep_link_ups[p],
                      ep_link_downs[p]));
  endtask

`ifdef TB_ETH_MODELS
`ifndef TB_IDEAL_HUB
  // a session for the link-side scenarios; the board answers only once it has read its boot count
  task automatic open_host(host_model_pkg::host_model host);
    eth_env_pkg::operation_list_t ops;
    eth_env_pkg::reply_t reply;
    bit ok;
    int retries = host.retries_max;
    host.retries_max = $rtoi(2.0e9 / (host.reply_timeout_slots * slot_ps())) + 2;
    host.transact(ops, reply, ok, "session open");
    host.retries_max = retries;
    check("control_open", ok, "no session could be opened");
  endtask

  // bits 31:16 of PORT_MISSING of every port, in one packet
  task automatic read_late_counts(host_model_pkg::host_model host, output int late[16], input string what);
    eth_env_pkg::operation_list_t ops;
    eth_env_pkg::reply_t reply;
    bit ok;
    for (int p = 0; p < 16; p++) ops.push_back(host.make_op(REG_OP_READ, 1, 32'h1114 + 32'h20 * p));
    host.transact(ops, reply, ok, what);
    check("overload_late_count", ok && reply.results.size() == 16, $sformatf("%s: no reply", what));
    for (int p = 0; p < 16; p++) late[p] = ok && reply.results.size() == 16 ? int'(reply.results[p].data[31:16]) : -1;
  endtask
`endif
`endif

  // Every endpoint sends a complete fragment of 171 to 178 bytes in every timeslot, about twice what the
  // Ethernet ports carry, for +overload_slots. Once the buffers are full, a record must carry what fitted
  // with the truncated flag, and no fragment may be dropped as missing or counted late.
  task automatic run_overload();
`ifdef TB_ETH_MODELS
`ifndef TB_IDEAL_HUB
    host_model_pkg::host_model host = new();
    int slots;
    int late_before[16], late_after[16];
    int truncated_before;
    if (!$value$plusargs("overload_slots=%d", slots)) slots = 140;
    base_checks();
    require("overload_record");
    require("overload_truncated");
    require("overload_late_count");
    for (int p = 0; p < 16; p++) ep_rate_mbps[p] = 100.0;
    rst_board_n = 1;
    wait_all_up("power-up");
    wait (eth_env_pkg::eth_scenario_done);
    open_host(host);
    read_late_counts(host, late_before, "PORT_MISSING before the overload");

    truncated_before = scoreboard_pkg::flagged_truncated[0] + scoreboard_pkg::flagged_truncated[1];
    scoreboard_pkg::loss_from = $realtime;
    scoreboard_pkg::loss_until = 1.0e30;
    scoreboard_pkg::whole_from = $realtime;
    scoreboard_pkg::whole_until = 1.0e30;
    for (int p = 0; p < 16; p++) ep_fragment_length[p] = 171 + p % 8;
    wait_slots(slots);
    for (int p = 0; p < 16; p++) begin
      ep_fragment_length[p] = 0;
      ep_rate_mbps[p] = 20.0;
    end

    // the backlog drains before the counters are read, so every record of the overload has been judged
    begin
      real overload_end = $realtime;
      real deadline = $realtime + 200 * slot_ps();
      bit drained = 0;
      while (!drained && $realtime < deadline) begin
        bit seen[2] = '{0, 0};
        #($rtoi(slot_ps()));
        foreach (scoreboard_pkg::slot_arrivals[i])
          if (scoreboard_pkg::slot_arrivals[i].sync_time > overload_end)
            seen[scoreboard_pkg::slot_arrivals[i].stream] = 1;
        drained = seen[0] && seen[1];
      end
      $display("overload: streams drained %.1f timeslots after the overload", ($realtime - overload_end) / slot_ps());
    end

    read_late_counts(host, late_after, "PORT_MISSING after the overload");
    for (int p = 0; p < 16; p++)
      check("overload_late_count", late_before[p] >= 0 && late_after[p] == late_before[p],
            $sformatf("port %0d late count of PORT_MISSING went from %0d to %0d", p, late_before[p], late_after[p]));
    check("overload_truncated",
          scoreboard_pkg::flagged_truncated[0] + scoreboard_pkg::flagged_truncated[1] > truncated_before,
          $sformatf("no truncated record in %0d timeslots of overload", slots));
    $display("overload: %0d and %0d truncated, %0d and %0d missing records accepted as loss",
             scoreboard_pkg::flagged_truncated[0], scoreboard_pkg::flagged_truncated[1],
             scoreboard_pkg::flagged_missing[0], scoreboard_pkg::flagged_missing[1]);
`endif
`else
    failures.push_back("the overload scenario needs the Ethernet models (TB_ETH=1)");
`endif
  endtask

  // Fragments of 48 bytes whose payload byte k is an invalid code, k from 0 to 40, sixteen at a time.
  // The scoreboard expects a record of k bytes with the CRC error flag.
  task automatic run_code_error();
    base_checks();
    require("code_error_record");
    for (int p = 0; p < 16; p++) ep_rate_mbps[p] = 100.0;
    rst_board_n = 1;
    wait_all_up("power-up");
`ifdef TB_ETH_MODELS
    wait (eth_env_pkg::eth_scenario_done);
`else
    failures.push_back("the code_error scenario needs the Ethernet models (TB_ETH=1)");
`endif
    wait_slots(2);
    for (int p = 0; p < 16; p++) ep_fragment_length[p] = 48;
    for (int k = 0; k <= 40; k += 16) begin
      for (int p = 0; p < 16 && k + p <= 40; p++) ep_inject_code[p] = k + p + 1;
      wait_slots(2);
    end
    for (int p = 0; p < 16; p++) ep_fragment_length[p] = 0;
    wait_slots(34);
  endtask

  // Output delay of every port against master_tx, whose own delay never moves. A new phase counts once it has
  // held for 16 edges of the port, so the edges near a PLL step, which reaches both pins at slightly different
  // times, are not taken for a move.
  bit  delay_watch;
  real master_tx_edge = -1.0;
  real delay_level[16];
  real delay_level_time[16];
  bit  delay_level_valid[16];
  real delay_candidate[16];
  real delay_candidate_time[16];
  int  delay_candidate_count[16];
  int  delay_moves[16];

  always @(posedge master_tx or negedge master_tx) master_tx_edge = $realtime;

  function automatic real circular(real difference);
    return difference - master_period_ps * $floor(difference / master_period_ps + 0.5);
  endfunction

  function automatic void output_edge(int port);
    real phase;
    real step;
    if (!delay_watch || master_tx_edge < 0 || $realtime - master_tx_edge > 3.0 * master_period_ps) return;
    phase = $realtime - master_tx_edge;
    if (!delay_level_valid[port]) begin
      delay_level[port] = phase;
      delay_level_time[port] = -1.0e30;
      delay_level_valid[port] = 1;
      return;
    end
    if (circular(phase - delay_level[port]) < 12.5 && circular(phase - delay_level[port]) > -12.5) begin
      delay_candidate_count[port] = 0;
      return;
    end
    if (delay_candidate_count[port] > 0 && circular(phase - delay_candidate[port]) < 12.5
        && circular(phase - delay_candidate[port]) > -12.5) begin
      delay_candidate_count[port]++;
    end else begin
      delay_candidate[port] = phase;
      delay_candidate_time[port] = $realtime;
      delay_candidate_count[port] = 1;
    end
    if (delay_candidate_count[port] < 16) return;
    step = circular(delay_candidate[port] - delay_level[port]);
    check("output_delay_rate", step < 35.0 && step > -35.0 && delay_candidate_time[port] - delay_level_time[port] > 900_000.0,
          delay_level_time[port] < 0 ? $sformatf("port %0d output moved by %.0f ps at its first move", port, step)
          : $sformatf("port %0d output moved by %.0f ps %.3f us after its previous move", port, step,
                      (delay_candidate_time[port] - delay_level_time[port]) / 1.0e6));
    delay_moves[port]++;
    if (verbose) $display("[%0t] port %0d output phase %.0f ps, moved by %.0f ps", $realtime, port,
                          circular(delay_candidate[port]) + master_period_ps / 2.0, step);
    delay_level[port] = delay_candidate[port];
    delay_level_time[port] = delay_candidate_time[port];
    delay_candidate_count[port] = 0;
  endfunction

  for (genvar p = 0; p < 16; p++) begin : g_output_delay
    always @(posedge port_tx[p] or negedge port_tx[p]) output_edge(p);
  end

  // All ports up with their compensation, then one packet writes PORT_CONTROL bit 0 of every port. The output
  // delay must return to tap 0 at one tap per microsecond, and an endpoint that is still up must not decode
  // a K28.1, K28.2 or K28.6 that was not sent.
  task automatic run_retrain_register();
    base_checks();
    require("output_delay_rate");
    require("downstream_control");
    for (int p = 0; p < 16; p++) ep_rate_mbps[p] = 100.0;
    rst_board_n = 1;
    wait_all_up("power-up");
`ifdef TB_ETH_MODELS
`ifndef TB_IDEAL_HUB
    wait (eth_env_pkg::eth_scenario_done);
    begin
      host_model_pkg::host_model host = new();
      eth_env_pkg::operation_list_t ops;
      eth_env_pkg::reply_t reply;
      bit ok;
      open_host(host);
      wait_slots(2);
      control_watch = 1;
      delay_watch = 1;
      for (int p = 0; p < 16; p++) ops.push_back(host.make_op(REG_OP_WRITE, 1, 32'h1104 + 32'h20 * p, 32'h1));
      host.transact(ops, reply, ok, "PORT_CONTROL of every port");
      check("retrain_written", ok, "no reply to the PORT_CONTROL writes");
      wait_slots(4);
      wait_all_up("the retrain of every port");
      wait_slots(3);
      delay_watch = 0;
      control_watch = 0;
      for (int p = 0; p < 16; p++)
        $display("port %2d: %0d output delay moves seen", p, delay_moves[p]);
    end
`endif
`else
    failures.push_back("the retrain_register scenario needs the Ethernet models (TB_ETH=1)");
`endif
  endtask

  // Sustained payload with the Ethernet side. Every port sends +endpoint_mbps for a window of +sustain_slots
  // timeslots, in which no byte may be lost and the last +settle_slots may not raise any high-water mark.
  // +expect_growth turns the last rule round, for a rate above the headroom. +burst then sends one timeslot
  // at the full fragment length, and +overload_slots that many in a row, where loss is allowed if flagged.
  task automatic run_sustain();
`ifdef TB_ETH_MODELS
`ifndef TB_IDEAL_HUB
    real rate;
    int window;
    int settle;
    int overload;
    int clear_slots;
    int short_port;
    int drop_port;
    bit burst;
    bit expect_growth;
    int loss[2], discarded[2], missing[2];
    int first, last;
    real from, to_time, baseline[2];
    bit settled, grew;
    real delays[$];

    if (!$value$plusargs("endpoint_mbps=%f", rate)) rate = 100.0;
    if (!$value$plusargs("sustain_slots=%d", window)) window = 40;
    if (!$value$plusargs("settle_slots=%d", settle)) settle = 10;
    if (!$value$plusargs("overload_slots=%d", overload)) overload = 0;
    if (!$value$plusargs("clear_slots=%d", clear_slots)) clear_slots = 30;
    if (!$value$plusargs("short_fault_port=%d", short_port)) short_port = -1;
    if (!$value$plusargs("burst_drop_fault_port=%d", drop_port)) drop_port = -1;
    burst = $test$plusargs("burst");
    expect_growth = $test$plusargs("expect_growth");
    base_checks();
    require("sustained_no_loss");
    require("sustained_bytes");
    require("fill_sampled");
    require(expect_growth ? "backlog_grows" : "occupancy_settled");
    for (int p = 0; p < 16; p++) ep_rate_mbps[p] = rate;
    rst_board_n = 1;
    wait_all_up("power-up");
    wait (eth_env_pkg::eth_scenario_done);
    wait_slots(4);

    // sustained window
    loss = scoreboard_pkg::loss_flags;
    discarded = scoreboard_pkg::slots_discarded;
    missing = scoreboard_pkg::records_missing;
    first = scoreboard_pkg::fill_slot_end.size() + 1;
    from = $realtime;
    scoreboard_pkg::window_from = from;
    if (short_port >= 0) ep_short_fault[short_port] = 1;
    wait_slots(window);
    ep_short_fault = '{default: 0};
    to_time = $realtime;
    scoreboard_pkg::window_until = to_time;
    last = scoreboard_pkg::fill_slot_end.size() - 1;
    wait_slots(3);
    check_no_loss("sustained_no_loss", loss, discarded, missing);
    check_bytes("sustained_bytes", from, to_time);
    $display("sustained: %0d Mb/s per port, master %.1f ppm, timeslots %0d to %0d", $rtoi(rate), master_ppm, first,
             last);
    report_fill("sustained", first, last, settle, settled, grew);
    if (expect_growth)
      check("backlog_grows", grew, "the packet buffer marks did not rise in the last timeslots of the window");
    else
      check("occupancy_settled", settled, "a high-water mark rose in the last timeslots of the window");
    for (int s = 0; s < 2; s++) begin
      slot_delays(s, from, to_time, delays);
      baseline[s] = 0.0;
      foreach (delays[i]) if (delays[i] > baseline[s]) baseline[s] = delays[i];
      if (delays.size() > 1)
        $display("figure sustained_delay_stream%0d %.3f us first, %.3f us last, %.3f us at most", s, delays[0] / 1.0e6,
                 delays[$] / 1.0e6, baseline[s] / 1.0e6);
    end

    // one timeslot at the full fragment length, then the backlog drains
    if (burst) begin
      real burst_start;
      int burst_first;
      require("burst_no_loss");
      require("burst_bytes");
      require("burst_cleared");
      loss = scoreboard_pkg::loss_flags;
      discarded = scoreboard_pkg::slots_discarded;
      missing = scoreboard_pkg::records_missing;
      burst_first = scoreboard_pkg::fill_slot_end.size();
      burst_start = $realtime;
      for (int p = 0; p < 16; p++) ep_full_rate[p] = 1;
      // planted fault: one endpoint drops its link for the full-rate timeslot
      if (drop_port >= 0) ep_drop[drop_port] = 1;
      wait_slots(1);
      if (drop_port >= 0) ep_drop[drop_port] = 0;
      for (int p = 0; p < 16; p++) ep_full_rate[p] = 0;
      wait_slots(clear_slots);
      check_no_loss("burst_no_loss", loss, discarded, missing);
      check_bytes("burst_bytes", burst_start - slot_ps(), $realtime - 3 * slot_ps());
      report_fill("burst", burst_first, scoreboard_pkg::fill_slot_end.size() - 1, 1, settled, grew);

      // backlog: timeslots after the full-rate one whose last datagram leaves later than any in the window
      for (int s = 0; s < 2; s++) begin
        int behind = -1;
        slot_delays(s, burst_start, $realtime, delays);
        foreach (delays[i])
          if (i > 0 && delays[i] > baseline[s] + 1.0e6) behind = i;
        check("burst_cleared", delays.size() > 2 && behind < delays.size() - 1,
              $sformatf("stream %0d: backlog not cleared in %0d timeslots", s, delays.size()));
        $display("figure burst_clear_stream%0d %0d timeslots after the full-rate one, SYNC to last datagram %.3f us at the burst",
                 s, behind < 0 ? 0 : behind, delays.size() > 0 ? delays[0] / 1.0e6 : -1.0);
      end
    end

    // consecutive full-rate timeslots overflow the buffers, and every loss must carry its flag
    if (overload > 0) begin
      int flagged_before = 0;
      int flagged_after = 0;
      require("overload_flagged");
      for (int s = 0; s < 2; s++)
        flagged_before += scoreboard_pkg::flagged_truncated[s] + scoreboard_pkg::flagged_missing[s];
      // the buffers stay full for some timeslots after the overload, so flagged loss is accepted to the end
      scoreboard_pkg::loss_from = $realtime;
      scoreboard_pkg::loss_until = 1.0e30;
      for (int p = 0; p < 16; p++) ep_full_rate[p] = 1;
      wait_slots(overload);
      for (int p = 0; p < 16; p++) begin
        ep_full_rate[p] = 0;
        ep_rate_mbps[p] = 100.0;
      end
      wait_slots(30);
      for (int s = 0; s < 2; s++)
        flagged_after += scoreboard_pkg::flagged_truncated[s] + scoreboard_pkg::flagged_missing[s];
      check("overload_flagged", flagged_after > flagged_before,
            $sformatf("no flagged loss after %0d full-rate timeslots", overload));
      $display("figure overload_flagged %0d records", flagged_after - flagged_before);
    end
`endif
`else
    failures.push_back("the sustain scenario needs the Ethernet models (TB_ETH=1)");
`endif
  endtask

  // Master held and then noise for +hold_slots each, with the Ethernet side when it is built. The recovered
  // character clock is measured from the fourth timeslot of each loss to its end.
  task automatic run_holdover(int hold_slots);
    real reference_fault_ppm;
    // planted fault: the reference period of the clock measurement is off by this much
    if (!$value$plusargs("holdover_fault_ppm=%f", reference_fault_ppm)) reference_fault_ppm = 0.0;
    base_checks();
    require("untimed_in_holdover");
    require("holdover_frequency");
    require("holdover_clock");
    require("latency_repeat");
    require("relock");
    require("jump_flag_after_restore");
    for (int p = 0; p < 16; p++) ep_rate_mbps[p] = 100.0;
    rst_board_n = 1;
    wait_all_up("power-up");
`ifdef TB_ETH_MODELS
    wait (eth_env_pkg::eth_scenario_done);
`endif
    wait_slots(4);

    for (int round = 0; round < 2; round++) begin
      int jumps[16] = ep_jumps;
      int ups[16] = ep_link_ups;
      bit was_up[16] = ep_up;
      longint edges_from;
      real time_from, ppm;
      string mode_name = "held";
      if (round == 1) mode_name = "noise";
      master_hold_value = 0;
      set_master_mode(round == 0 ? MASTER_HELD : MASTER_NOISE);
      wait_slots(4);
      edges_from = char_edges;
      time_from = char_edge_time;
      wait_slots(hold_slots - 4);
      ppm = (10.0 * master_period_ps * (1.0 + reference_fault_ppm * 1.0e-6) * real'(char_edges - edges_from)
             / (char_edge_time - time_from) - 1.0) * 1.0e6;
      check("holdover_clock", char_edges - edges_from > 1000 && ppm < holdover_tol_ppm && ppm > -holdover_tol_ppm,
            $sformatf("char_clk_out %.3f ppm from the master over %0d edges", ppm, char_edges - edges_from));
      $display("figure holdover_clock_%s %.3f ppm over %0d edges", mode_name, ppm, char_edges - edges_from);
      set_master_mode(MASTER_NORMAL);
      wait_timed(round == 0 ? "a held master line" : "noise on the master line");
      wait_slots(4);
      for (int p = 0; p < 16; p++)
        if (was_up[p] && ep_up[p] && ep_link_ups[p] == ups[p])
          check("jump_flag_after_restore", ep_jumps[p] == jumps[p] + 1,
                $sformatf("port %0d saw %0d jump flags after a restore", p, ep_jumps[p] - jumps[p]));
    end
    wait_slots(4);
  endtask

  // endpoint faults, then a relayed read whose endpoint link drops, which must end with REG_LINK_DOWN and
  // leave the relay free for the next access
  task automatic run_faults_relay();
    run_endpoint_faults();
`ifdef TB_ETH_MODELS
`ifndef TB_IDEAL_HUB
    begin
      host_model_pkg::host_model host = new();
      eth_env_pkg::operation_list_t ops;
      eth_env_pkg::reply_t reply;
      bit ok, all;
      int seen;
      real deadline;
      require("relay_status");
      require("relay_link_down");
      wait (eth_env_pkg::eth_scenario_done);

      // range for the endpoint windows once the board has reported its lock twice
      seen = master_status_seen;
      deadline = $realtime + 20 * slot_ps();
      while (!(master_status_seen > seen + 1 && master_status_last[0]) && $realtime < deadline) #100_000;
      send_assign(32'h4000_0000, 8'd20);
      deadline = $realtime + 20 * slot_ps();
      do begin
        all = 1;
        for (int p = 0; p < 16; p++) if (!ep_window_valid[p]) all = 0;
        if (!all) #100_000;
      end while (!all && $realtime < deadline);
      check("endpoint_windows", all, "endpoint windows not assigned 20 timeslots after ADDR_ASSIGN");

      host.transact(ops, reply, ok, "session open");
      check("control_open", ok, "no session could be opened");
      host.endpoint_op(13, 0, 0, 0, REG_OK, "read before the drop");
      ep_response_mode[14] = RSP_NEVER;
      fork
        host.endpoint_op(14, 0, 0, 0, REG_LINK_DOWN, "read while the endpoint link drops");
        begin
          wait_slots(1);
          ep_drop[14] = 1;
        end
      join
      check("relay_link_down", host.replies_seen > 0, "no reply to the read of the dropped endpoint");
      host.endpoint_op(13, 1, 0, 0, REG_OK, "read after the drop");
      ep_drop[14] = 0;
      ep_response_mode[14] = RSP_NORMAL;
      wait_all_up("endpoint 14 restore");
      wait_slots(2);
      host.endpoint_op(14, 0, 0, 0, REG_OK, "read after the restore");
      wait_slots(3);
    end
`endif
`else
    failures.push_back("the faults_relay scenario needs the Ethernet models (TB_ETH=1)");
`endif
  endtask

  initial begin
    bit pass;
    int resets;
    int rounds;
    int hold_slots;

    if (!$value$plusargs("scenario=%s", scenario)) scenario = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    // lock within 106 timeslots and 72 us, training within 12 timeslots, one retry of 16 and some margin
    if (!$value$plusargs("lock_timeout_us=%d", lock_timeout_us)) lock_timeout_us = 200 * SLOT * 25 / 1000 + 100;
    if (!$value$plusargs("timeout_us=%d", run_timeout_us)) run_timeout_us = 80 * SLOT;
    case (scenario)
      "ppm_plus":  master_ppm = 100.0;
      "ppm_minus": master_ppm = -100.0;
      default:     master_ppm = 37.0;
    endcase
    void'($value$plusargs("master_ppm=%f", master_ppm));
    if (!$value$plusargs("latency_tol_ps=%f", latency_tol_ps)) latency_tol_ps = 1250.0;
    if (!$value$plusargs("repeat_tol_ps=%f", repeat_tol_ps)) repeat_tol_ps = 260.0;
    if (!$value$plusargs("clock_phase_tol_ps=%f", clock_phase_tol_ps)) clock_phase_tol_ps = 260.0;
    if (!$value$plusargs("clock_phase_fault_ps=%f", clock_phase_fault_ps)) clock_phase_fault_ps = 0.0;
    // arrival at the endpoint is L - 8.11 bits (latency chapter, arrival at the endpoint); the ideal hub
    // forwards at exactly L, because it has no pipeline
`ifdef TB_IDEAL_HUB
    if (!$value$plusargs("device_constant_ps=%f", device_constant_ps)) device_constant_ps = 0.0;
`else
    if (!$value$plusargs("device_constant_ps=%f", device_constant_ps)) device_constant_ps = -20275.0;
`endif
    if (!$value$plusargs("echo_tol_ps=%f", echo_tol_ps)) echo_tol_ps = 1250.0;
    void'($value$plusargs("master_eye_taps=%d", master_eye_taps));
    void'($value$plusargs("eye_tap_zero_ps=%d", eye_tap_zero_ps));
    // move the quiet interval and the echo turnaround, to see their checks fail
    if (!$value$plusargs("step_quiet_fault_ps=%f", step_quiet_fault_ps)) step_quiet_fault_ps = 0.0;
    if (!$value$plusargs("echo_fault_ps=%f", echo_fault_ps)) echo_fault_ps = 0.0;
`ifndef TB_IDEAL_HUB
`ifndef TB_STEP_BUSY_PATH
    failures.push_back("no step_busy path for the step check");
`endif
`ifndef TB_PHASE_STEP_PATH
    failures.push_back("no PHASESTEP path for the step check");
`endif
`endif
    verbose = $test$plusargs("verbose");
    random_state = 64'h6A09E667F3BCC909 ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    slot_chars = SLOT;
    master_ts_start = next_random(0);
    set_cables();

    $display("scenario %s, seed %0d, SLOT %0d, master %.1f ppm, oscillator %.1f ppm",
             scenario, seed, SLOT, master_ppm, osc_ppm);
    if (self_test() != 0) failures.push_back("8b/10b and CRC self test");
`ifdef TB_IDEAL_HUB
    // the hub forwards the master stream, whose echo requests would reach endpoints that are up
    for (int p = 0; p < 16; p++) ep_auto_up[p] = 1;
    master_echo_every = 0;
`endif

    if (!$value$plusargs("resets=%d", resets)) resets = scenario == "lane_reset" ? 5 : 10;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 5;
    if (!$value$plusargs("hold_slots=%d", hold_slots)) hold_slots = 20;
    case (scenario)
      "smoke":           run_smoke();
      "resets":          run_resets(resets);
      "ppm_plus":        run_ppm();
      "ppm_minus":       run_ppm();
      "lane_reset":      run_lane_reset(resets);
      "retrain":         run_retrain(rounds);
      "master_loss":     run_master_loss(12);
      "sync_error":      run_sync_error(3);
      "endpoint_faults": run_endpoint_faults();
      "models":          run_models();
      "power_up":        run_power_up();
      "eye_ends":        run_eye_ends();
      "master_eye":      run_master_eye();
      "sustain":         run_sustain();
      "holdover":        run_holdover(hold_slots);
      "faults_relay":    run_faults_relay();
      "fast_burst":      run_fast_burst();
      "eye_jitter":      run_eye_jitter();
      "overload":        run_overload();
      "code_error":      run_code_error();
      "retrain_register": run_retrain_register();
      default:           failures.push_back({"unknown scenario ", scenario});
    endcase

`ifdef TB_ETH_MODELS
    // the Ethernet scenario can outlast the link-side one
    wait (eth_env_pkg::eth_scenario_done);
    scoreboard_pkg::report();
`endif
    pass = summary();
    if (!pass) $fatal(1, "testbench failed");
    $finish;
  end

  // progress, flushed so that a long run can be followed
  initial begin
    #1;
    forever begin
      int up;
      #100_000_000;
      up = 0;
      for (int p = 0; p < 16; p++) up += ep_up[p];
      if (verbose) $display("[%0t] %0d ports up, last timed SYNC at %.0f ps", $realtime, up, last_timed_sync);
      $fflush();
    end
  end

  initial begin
    #1;
    #(longint'(run_timeout_us) * 1_000_000);
    failures.push_back($sformatf("time-out after %0d us", run_timeout_us));
    void'(summary());
    $fatal(1, "testbench time-out");
  end

endmodule
