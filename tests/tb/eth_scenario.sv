module eth_scenario
  import concentrator_pkg::*;
  import tb_env_pkg::*;
  import fragment_log_pkg::*;
  import eth_env_pkg::*;
  import ref_model_pkg::*;
  import scoreboard_pkg::*;
  import host_model_pkg::*;
#(
  parameter int SLOT = SLOT_CHARS
) (
  input  logic clk_ctrl,
  input  logic rst_ctrl,
  input  logic rst_eth_tx,
  input  logic rst_lane,
  input  logic reboot_n,
  output logic reset_eth,
  output logic reset_ctrl,
  output logic reset_lane,
  output logic reset_board
);

  host_model u_host = new();

  string       name;
  int          min_slots;
  int          up_timeout_us;

  initial begin
    reset_eth = 0;
    reset_ctrl = 0;
    reset_lane = 0;
    reset_board = 0;
  end

  // link and master events for the reference model
  bit          up_before[16];
  master_mode_e mode_before = MASTER_NORMAL;

  always #50_000 begin
    for (int p = 0; p < 16; p++)
      if (ep_up[p] != up_before[p]) begin
        up_before[p] = ep_up[p];
        note_link_event(p);
      end
    if (master_mode != mode_before) begin
      note_master_fault(master_mode != MASTER_NORMAL);
      mode_before = master_mode;
    end
  end

  // completeness sweep once per timeslot
  initial begin
    #1;
    forever begin
      #($rtoi(slot_ps()));
      sweep($realtime);
    end
  end

  task automatic wait_slots(real slots);
    #($rtoi(slots * slot_ps()));
  endtask

  // The board counts a port up from the SYNC after its LINK_UP, so after a restore its own STATUS is awaited
  // too, before a relayed access could meet REG_LINK_DOWN.
  task automatic wait_all_up(string what, bit board_too = 1);
    real deadline = $realtime + up_timeout_us * 1.0e6;
    bit all;
    int seen;
    do begin
      all = 1;
      for (int p = 0; p < 16; p++) if (!ep_up[p]) all = 0;
      if (!all) #100_000;
    end while (!all && $realtime < deadline);
    check("eth_links_up", all, $sformatf("endpoints not all up %0d us after %s", up_timeout_us, what));
`ifndef TB_IDEAL_HUB
    if (!all || !board_too) return;
    seen = master_status_seen;
    deadline = $realtime + 10 * slot_ps();
    while (!(master_status_seen > seen && master_status_last[23:8] == 16'hFFFF) && $realtime < deadline) #100_000;
    check("eth_board_ports_up", master_status_seen > seen && master_status_last[23:8] == 16'hFFFF,
          $sformatf("board STATUS %08x 10 timeslots after %s", master_status_last, what));
`endif
  endtask

  task automatic wait_checked(int stream, int slots, string what);
    int target = slots_checked[stream] + slots;
    real deadline = $realtime + (slots + 40) * slot_ps();
    while (slots_checked[stream] < target && $realtime < deadline) #100_000;
    check("eth_stream_alive", slots_checked[stream] >= target,
          $sformatf("stream %0d: %0d of %0d timeslots checked %s", stream,
                    slots_checked[stream] - target + slots, slots, what));
  endtask

  task automatic wait_board_known();
    real deadline = $realtime + 200 * slot_ps();
    while (!board_known && $realtime < deadline) #100_000;
    check("eth_board_address", board_known, "no datagram gave the board's addresses");
  endtask

  // clk_ctrl reset released just after a clk_ctrl edge, as its synchronizer would. On the board rst_ctrl also
  // resets both PLLs and with them clk_eth_tx and the lanes (clock and reset chapter), so frames may be cut,
  // the identification starts again at 0 as in reset_eth, and the link checks treat it as a board reset.
  task automatic pulse_ctrl_reset(real length_ps);
    int index = excuses.size();
    real start = $realtime;
    add_excuse(start, start + 1.0e13, 1, 0, "clk_ctrl reset");
    flash_env_pkg::ctrl_reset_active = 1;
    dut_reset_time = start;
    new_epoch("clk_ctrl reset");
    reset_ctrl = 1;
    fork
      wait (rst_eth_tx === 1'b1);
      #1_000_000;
    join_any
    disable fork;
    if (rst_eth_tx === 1'b1) begin
      expect_id_zero = '{1'b1, 1'b1};
      eth_tx_resets++;
    end
    #($rtoi(start + length_ps - $realtime));
    @(posedge clk_ctrl);
    #1000;
    reset_ctrl = 0;
    dut_reset_time = $realtime;
    flash_env_pkg::ctrl_reset_active = 0;
    wait (rst_eth_tx !== 1'b1);
    excuses[index].stop = $realtime + 100_000;
  endtask

  // The board parses master messages only while its receiver tracks the master, so the master model assigns
  // the range after a second STATUS with the locked bit (the first may have left before a reset), as a master
  // watching STATUS would. The ideal hub would hand every endpoint the same window, so the ideal board only
  // takes the range.
  task automatic wait_board_locked();
    int seen = master_status_seen;
    real deadline = $realtime + up_timeout_us * 1.0e6;
    while (!(master_status_seen > seen + 1 && master_status_last[0]) && $realtime < deadline) #100_000;
    check("eth_board_locked", master_status_seen > seen + 1 && master_status_last[0],
          $sformatf("no STATUS with the locked bit %0d us after the request", up_timeout_us));
  endtask

  task automatic assign_range(bit again = 0);
    if (assign_sent && !again) return;
    if (!ideal_windows) begin
      wait_board_locked();
      master_messages.push_back('{MSG_ADDR_ASSIGN, 8'h40, 8'h00, 8'h00, 8'h00, 8'd20});
    end
    assign_base = 32'h4000_0000;
    assign_size_log2 = 8'd20;
    assign_sent = 1;
  endtask

  task automatic wait_windows();
    real deadline = $realtime + 20 * slot_ps();
    bit all;
    if (ideal_windows) return;
    do begin
      all = 1;
      for (int p = 0; p < 16; p++) if (!ep_window_valid[p]) all = 0;
      if (!all) #100_000;
    end while (!all && $realtime < deadline);
    check("endpoint_windows", all, "endpoint windows not assigned 20 timeslots after ADDR_ASSIGN");
  endtask

  // data scenarios
  task automatic run_full_rate();
    int loss_before[2];
    int discarded_before[2];
    int sustain_slots;
    real offered_mbps;

    // sustained payload of every port with all sixteen at 100 Mb/s, measured before the full-rate timeslot
    if (!$value$plusargs("sustain_slots=%d", sustain_slots)) sustain_slots = 40;
    if ($value$plusargs("endpoint_mbps=%f", offered_mbps))
      for (int p = 0; p < 16; p++) ep_rate_mbps[p] = offered_mbps;
    wait_slots(2);
    window_from = $realtime;
    wait_slots(sustain_slots);
    window_until = $realtime;
    for (int s = 0; s < 2; s++)
      check("sustained_window", window_slots[s] >= sustain_slots - 3,
            $sformatf("stream %0d: %0d timeslots in a window of %0d", s, window_slots[s], sustain_slots));
    for (int p = 0; p < 16; p++)
      check("sustained_rate", window_mbps(p) >= 100.0,
            $sformatf("port %0d: %.3f Mb/s of payload over %0d timeslots, below 100 Mb/s", p, window_mbps(p),
                      window_slots[p / 8]));
    require("sustained_rate");

    loss_before = loss_flags;
    discarded_before = slots_discarded;
    wait_slots(3);
    for (int p = 0; p < 16; p++) ep_full_rate[p] = 1;
    wait_slots(1);
    for (int p = 0; p < 16; p++) ep_full_rate[p] = 0;
    wait_slots(32);
    require("record_payload");
    for (int s = 0; s < 2; s++)
      check("full_rate_no_loss", loss_flags[s] == loss_before[s] && slots_discarded[s] == discarded_before[s],
            $sformatf("stream %0d: %0d loss flags, %0d timeslots discarded", s, loss_flags[s] - loss_before[s],
                      slots_discarded[s] - discarded_before[s]));
  endtask

  task automatic run_errors();
    wait_slots(2);
    for (int p = 0; p < 16; p += 3) ep_inject_crc[p] = 2;
    ep_inject_ts[4] = 2;
    ep_inject_length[4] = 1;
    ep_inject_ts[11] = 1;
    ep_inject_length[13] = 2;
    ep_inject_ts[8] = 1;
    ep_inject_crc[8] = 1;
    wait_slots(34);
  endtask

  task automatic run_endpoint_loss();
    wait_slots(2);
    ep_drop[3] = 1;
    ep_drop[12] = 1;
    wait_slots(3);
    ep_drop[3] = 0;
    ep_drop[12] = 0;
    wait_all_up("endpoint restore");
    wait_slots(32);
  endtask

  task automatic run_link_down();
    int loss_before[2];
    wait_slots(3);
    loss_before = loss_flags;
    add_excuse($realtime, $realtime + 14 * slot_ps(), 1, 0, "Ethernet 1 link down");
    phy_link[1] = 0;
    wait_slots(6);
    phy_link[1] = 1;
    wait_checked(1, 4, "after the link returned");
    check("link_down_loss_flag", loss_flags[1] > loss_before[1], "no loss flag after the link returned");
    check("link_down_other_stream", loss_flags[0] == loss_before[0], "stream 0 lost data while Ethernet 1 was down");
    wait_slots(32);
  endtask

  task automatic run_reset_eth();
    real start;
    int loss_before[2];
    wait_slots(4);
    loss_before = loss_flags;
    start = $realtime;
    add_excuse(start, start + 1.0e13, 1, 0, "clk_eth_tx reset");
    reset_eth = 1;
    #2_000_000;
    reset_eth = 0;
    expect_id_zero = '{1'b1, 1'b1};
    eth_tx_resets++;
    wait (rst_eth_tx === 1'b0);
    close_excuse("clk_eth_tx reset");
    excuses[$].stop = $realtime + 100_000;
    wait_checked(0, 4, "after the clk_eth_tx reset");
    wait_checked(1, 4, "after the clk_eth_tx reset");
    check("eth_reset_loss_flag", loss_flags[0] > loss_before[0] && loss_flags[1] > loss_before[1],
          $sformatf("loss flags %0d and %0d after the clk_eth_tx reset", loss_flags[0] - loss_before[0],
                    loss_flags[1] - loss_before[1]));
    check("eth_reset_identification", !expect_id_zero[0] && !expect_id_zero[1], "no datagram after the reset");
    wait_slots(32);
  endtask

  task automatic run_reset_lane();
    wait_slots(4);
    add_excuse($realtime, $realtime + 1.0e13, 1, 1, "clk_lane reset");
    new_epoch("clk_lane reset");
    dut_reset_time = $realtime;
    reset_lane = 1;
    #1_000_000;
    reset_lane = 0;
    dut_reset_time = $realtime;
    wait_slots(2);
    wait_all_up("clk_lane reset");
    close_excuse("clk_lane reset");
    excuses[$].stop = $realtime + 4 * slot_ps();
    wait_checked(0, 6, "after the clk_lane reset");
    wait_checked(1, 6, "after the clk_lane reset");
    wait_slots(32);
  endtask

  // control scenarios
  task automatic open_session(bit with_range = 1);
    operation_list_t ops;
    reply_t r;
    bit ok;
    int retries = u_host.retries_max;
    wait_board_known();
    if (with_range) begin
      assign_range();
      wait_windows();
    end

    // the board holds datagrams until it has read its boot count
    u_host.retries_max = $rtoi(board_start_ps() / (u_host.reply_timeout_slots * slot_ps())) + 2;
    u_host.transact(ops, r, ok, "session open");
    u_host.retries_max = retries;
    check("control_open", ok, "no session could be opened");
  endtask

  task automatic run_control();
    operation_list_t ops;
    reply_t r, again;
    bit ok, got;
    int count_before;
    logic [15:0] s, q;
    logic [31:0] address;

    logic [7:0] status;
    logic [31:0] data;

    open_session();

    // local registers, and the boot number against the replies
    u_host.local_expect(32'h000, 32'hFFFF_FFFF, 32'h5343_0001, "ID");
    u_host.local_expect(32'h010, 32'h0000_FFFF, 32'(u_host.boot), "BOOT");
    if (!ideal_windows) begin
      u_host.local_expect(32'h014, 32'hFFFF_FFFF, assign_base, "ASSIGN_BASE");
      u_host.local_op(32'h2000, 0, 0, status, data, "unmapped local offset");
      check("local_unmapped", status == REG_UNMAPPED, $sformatf("offset 0x2000 status %02x", status));
    end

    // plain relay writes and reads on both streams
    u_host.endpoint_op(5, 3, 1, 32'hC0DE_0005, REG_OK, "relay write");
    u_host.endpoint_op(5, 3, 0, 0, REG_OK, "relay read");
    u_host.endpoint_op(12, 7, 0, 0, REG_OK, "relay read");

    // a repeated sequence_number gets the stored reply and is not executed again
    address = endpoint_address(9, 2);
    ops = '{u_host.make_op(REG_OP_WRITE, 0, address, 32'h1234_5678)};
    s = u_host.session;
    q = u_host.sequence_number;
    u_host.transact(ops, r, ok, "write before replay");
    if (ok) u_host.mirror[9][2] = 32'h1234_5678;
    count_before = relay_count(9, address, REG_OP_WRITE);
    u_host.send_request(s, q, u_host.boot, 0, ops);
    u_host.wait_reply(s, q, u_host.reply_timeout(), got, again);
    check("replay_stored", got && again.bytes == r.bytes, "repeated sequence_number did not get the stored reply");
    wait_slots(6);
    check("replay_not_executed", relay_count(9, address, REG_OP_WRITE) == count_before,
          "repeated sequence_number was executed again");

    // a lost reply is retried and answered from the store
    u_host.drop_replies = 1;
    count_before = relay_count(9, address, REG_OP_WRITE);
    ops = '{u_host.make_op(REG_OP_WRITE, 0, address, 32'h2222_0009)};
    u_host.transact(ops, r, ok, "write with a lost reply");
    if (ok) u_host.mirror[9][2] = 32'h2222_0009;
    wait_slots(6);
    check("retry_once", relay_count(9, address, REG_OP_WRITE) == count_before + 1,
          "a retried write was executed more than once");

    // a lost request is retried and executed once
    u_host.drop_requests = 1;
    u_host.endpoint_op(9, 2, 0, 0, REG_OK, "read with a lost request");

    // a retry while the packet is in progress waits for the one reply
    ep_response_delay_ps[10] = $rtoi(2 * slot_ps());
    address = endpoint_address(10, 1);
    ops = '{u_host.make_op(REG_OP_READ, 0, address)};
    s = u_host.session;
    q = u_host.sequence_number;
    count_before = relay_count(10, address, REG_OP_READ);
    u_host.send_request(s, q, u_host.boot, 0, ops);
    #($rtoi(slot_ps()));
    u_host.send_request(s, q, u_host.boot, 0, ops);
    u_host.wait_reply(s, q, 6 * slot_ps(), got, r);
    check("in_progress_reply", got && r.status == u_host.status_done && r.results.size() == 1
          && r.results[0].data == u_host.mirror[10][1], "no single reply to a packet retried in progress");
    u_host.wait_reply(s, q, 3 * slot_ps(), got, again);
    check("in_progress_single", !got, "a retry in progress got a second reply");
    check("in_progress_once", relay_count(10, address, REG_OP_READ) == count_before + 1,
          "a retry in progress was executed twice");
    u_host.sequence_number++;
    ep_response_delay_ps[10] = 0;

    // a stale boot number is answered restarted and not executed
    address = endpoint_address(9, 4);
    ops = '{u_host.make_op(REG_OP_WRITE, 0, address, 32'h0BAD_B007)};
    count_before = relay_count(9, address, REG_OP_WRITE);
    u_host.send_request(u_host.session, u_host.sequence_number, u_host.boot + 16'd1, 0, ops);
    u_host.wait_reply(u_host.session, u_host.sequence_number, u_host.reply_timeout(), got, r);
    check("stale_boot", got && r.status == u_host.status_restarted && r.results.size() == 0
          && r.boot == u_host.boot, "stale boot number not answered with the restarted status");
    wait_slots(4);
    check("stale_boot_not_executed", relay_count(9, address, REG_OP_WRITE) == count_before,
          "a packet with a stale boot number was executed");

    // a sequence_number ahead of the next one is refused
    u_host.send_request(u_host.session, u_host.sequence_number + 16'd1, u_host.boot, 0, ops);
    u_host.wait_reply(u_host.session, u_host.sequence_number + 16'd1, u_host.reply_timeout(), got, r);
    check("bad_sequence", got && r.status == u_host.status_bad_sequence && r.results.size() == 0,
          "a sequence_number ahead of the next was not refused");

    // a restarted host gets a fresh execution, never an old stored reply
    s = u_host.session;
    u_host.restart_host();
    count_before = relay_count(9, endpoint_address(9, 4), REG_OP_WRITE);
    u_host.endpoint_op(9, 4, 1, 32'h0600_D009, REG_OK, "write after a host restart");
    check("restart_executed", relay_count(9, endpoint_address(9, 4), REG_OP_WRITE) == count_before + 1,
          "the first write after a host restart was not executed");

    // a delayed open of the older session is refused and not executed
    count_before = relay_count(9, endpoint_address(9, 4), REG_OP_WRITE);
    u_host.send_request(s, 16'd1, u_host.boot, 1, ops);
    u_host.wait_reply(s, 16'd1, u_host.reply_timeout(), got, r);
    check("old_session", got && r.status == u_host.status_no_session, "a delayed open of the older session was served");
    wait_slots(4);
    check("old_session_not_executed", relay_count(9, endpoint_address(9, 4), REG_OP_WRITE) == count_before,
          "a delayed open of the older session was executed");

    // an endpoint that never answers times out, and the next packet is served
    ep_response_mode[6] = RSP_NEVER;
    u_host.endpoint_op(6, 0, 0, 0, REG_TIMEOUT, "read of a silent endpoint");
    u_host.endpoint_op(7, 0, 0, 0, REG_OK, "read after a time-out");

    // a late answer is discarded and never taken for the next read
    ep_response_late_slots = 6;
    ep_response_mode[6] = RSP_LATE;
    u_host.endpoint_op(6, 1, 0, 0, REG_TIMEOUT, "read of a late endpoint");
    ep_response_mode[6] = RSP_NORMAL;
    u_host.endpoint_op(6, 2, 0, 0, REG_OK, "read after a late answer");

    // an endpoint lost during the access gives a link-down status and does not block
    ep_response_mode[14] = RSP_NEVER;
    fork
      u_host.endpoint_op(14, 0, 0, 0, REG_LINK_DOWN, "read while the endpoint is lost");
      begin
        wait_slots(1);
        ep_drop[14] = 1;
      end
    join
    u_host.endpoint_op(13, 0, 0, 0, REG_OK, "read after the lost endpoint");
    u_host.endpoint_op(14, 0, 0, 0, REG_LINK_DOWN, "read of a port that is down");
    ep_drop[14] = 0;
    ep_response_mode[14] = RSP_NORMAL;
    wait_all_up("endpoint 14 restore");
    u_host.endpoint_op(14, 0, 0, 0, REG_OK, "read after the restore");

    // a reboot request is answered, and the reboot pin follows once the reply has left; only the reply and
    // the pin are checked
    begin
      real reboot_time = -1.0;
      fork
        begin
          u_host.local_op(32'h00C, 1, 32'h1, status, data, "reboot request");
          check("reboot_reply", status == REG_OK, $sformatf("CONTROL write status %02x", status));
        end
        begin
          @(negedge reboot_n);
          reboot_time = $realtime;
        end
      join_any
      wait_slots(2);
      disable fork;
      check("reboot_pin", reboot_time >= 0 || ideal_windows, "reboot_n never fell");

      // The control unit waits for the reconfiguration once the pin is low. A clk_ctrl reset stands in for it,
      // and the board comes back with a new boot number, the reset addressing and no address range.
      if (reboot_time >= 0) begin
        u_host.allow_no_session = 1;
        pulse_ctrl_reset(2_000_000.0);
        base_seen = '{1'b0, 1'b0};
        addressing_to_reset(3 * slot_ps());
        assign_range(1);
      end
    end

    // the data streams follow new host ports
    change_addressing(host_mac, host_ip, 16'h6000, 16'h6001, 6 * slot_ps());
    u_host.local_op(32'h038, 1, 32'h6000, status, data, "HOST_PORT0");
    u_host.local_op(32'h03C, 1, 32'h6001, status, data, "HOST_PORT1");
    wait_checked(0, 4, "after new host ports");
    wait_checked(1, 4, "after new host ports");
  endtask

  // lane-domain registers, CONTROL bit 2 and MDIO commands, against the register chapter
  task automatic run_registers();
    logic [7:0] status;
    logic [31:0] data, behind, count_first, count_second, fast_before[16];
    real first_time, second_time, deadline, slots;
    int loss_before[2];
    bit reset_seen;

    require("lane_register");
    require("lane_port_status");
    require("lane_fast_command");
    require("mdio_command");
    require("control_eth_reset");
    open_session();

    // timing state and counters
    u_host.local_op(32'h100C, 0, 0, status, data, "MASTER_STATUS");
    check("lane_register", status == REG_OK && data[1:0] == 2'b01,
          $sformatf("MASTER_STATUS %08x status %02x, expected locked and not in holdover", data, status));
    u_host.local_op(32'h1000, 0, 0, status, data, "SLOT_NUMBER");
    behind = master_last_ts - data;
    check("lane_register", status == REG_OK && behind <= 2,
          $sformatf("SLOT_NUMBER %08x status %02x, the master's last SYNC was %08x", data, status, master_last_ts));
    u_host.local_op(32'h1004, 0, 0, status, count_first, "SLOT_COUNT");
    first_time = $realtime;
    wait_slots(4);
    u_host.local_op(32'h1004, 0, 0, status, count_second, "SLOT_COUNT");
    second_time = $realtime;
    slots = (second_time - first_time) / slot_ps();
    check("lane_register", status == REG_OK && real'(count_second - count_first) > slots - 1.5
          && real'(count_second - count_first) < slots + 1.5,
          $sformatf("SLOT_COUNT went from %0d to %0d in %.2f timeslots", count_first, count_second, slots));

    // a write to a read-only register is ignored
    u_host.local_op(32'h1000, 1, 32'hDEAD_BEEF, status, data, "SLOT_NUMBER write");
    check("lane_register", status == REG_OK, $sformatf("write of SLOT_NUMBER status %02x", status));
    u_host.local_op(32'h1000, 0, 0, status, data, "SLOT_NUMBER after the write");
    behind = master_last_ts - data;
    check("lane_register", status == REG_OK && behind <= 2,
          $sformatf("SLOT_NUMBER %08x after a write, the master's last SYNC was %08x", data, master_last_ts));

    // every port up, with a round trip in range
    for (int p = 0; p < 16; p++) begin
      u_host.local_op(32'h1100 + 32'(p) * 32'h20, 0, 0, status, data, "PORT_STATUS");
      check("lane_port_status", status == REG_OK && data[0] == ep_up[p],
            $sformatf("port %0d PORT_STATUS %08x status %02x, endpoint up %0d", p, data, status, ep_up[p]));
      u_host.local_op(32'h1108 + 32'(p) * 32'h20, 0, 0, status, data, "PORT_ROUND_TRIP");
      check("lane_port_status", status == REG_OK && data[31:16] > 0 && data[31:16] < 612,
            $sformatf("port %0d PORT_ROUND_TRIP %08x status %02x", p, data, status));
    end

    // FAST_COMMAND is broadcast to every port once and reads as 0
    foreach (fast_before[p]) fast_before[p] = ep_fast_cmd[p].size();
    u_host.local_op(32'h101C, 1, 32'h5A, status, data, "FAST_COMMAND");
    check("lane_fast_command", status == REG_OK, $sformatf("FAST_COMMAND write status %02x", status));
    wait_slots(4);
    for (int p = 0; p < 16; p++) begin
      int seen = 0;
      for (int i = fast_before[p]; i < ep_fast_cmd[p].size(); i++) if (ep_fast_cmd[p][i] == 8'h5A) seen++;
      check("lane_fast_command", seen == 1, $sformatf("port %0d got FAST_CMD 5a %0d times", p, seen));
    end
    u_host.local_expect(32'h101C, 32'hFFFF_FFFF, 32'h0, "FAST_COMMAND read");

    // MDIO reads on both PHYs; no PHY model drives MDIO, so the pull-up gives 0xFFFF
    for (int phy = 0; phy < 2; phy++) begin
      u_host.local_op(32'h120, 1, 32'(phy) << 28 | 32'd1 << 21 | 32'd2 << 16, status, data, "MDIO_CMD read");
      check("mdio_command", status == REG_OK, $sformatf("MDIO_CMD status %02x", status));
      deadline = $realtime + 20 * slot_ps();
      do u_host.local_op(32'h124, 0, 0, status, data, "MDIO_STATUS");
      while (data[31] && status == REG_OK && $realtime < deadline);
      check("mdio_command", status == REG_OK && !data[31] && data[15:0] == 16'hFFFF,
            $sformatf("PHY %0d MDIO_STATUS %08x status %02x, expected idle with data ffff", phy, data, status));
      u_host.local_op(32'h120, 1, 32'h8000_0000 | 32'(phy) << 28 | 32'd1 << 21 | 32'd4 << 16 | 32'h01E1, status,
                      data, "MDIO_CMD write");
      deadline = $realtime + 20 * slot_ps();
      do u_host.local_op(32'h124, 0, 0, status, data, "MDIO_STATUS");
      while (data[31] && status == REG_OK && $realtime < deadline);
      check("mdio_command", status == REG_OK && !data[31], $sformatf("PHY %0d MDIO write left MDIO_STATUS %08x", phy, data));
    end

    // CONTROL bit 2 resets the transmit domain after the reply, like reset_eth
    loss_before = loss_flags;
    add_excuse($realtime, $realtime + 1.0e13, 1, 0, "CONTROL bit 2");
    reset_seen = 0;
    fork
      begin
        wait (rst_eth_tx === 1'b1);
        expect_id_zero = '{1'b1, 1'b1};
        eth_tx_resets++;
        reset_seen = 1;
      end
    join_none
    u_host.local_op(32'h00C, 1, 32'h4, status, data, "CONTROL bit 2");
    check("control_eth_reset", status == REG_OK, $sformatf("CONTROL bit 2 write status %02x", status));
    deadline = $realtime + 2 * slot_ps();
    while (!reset_seen && $realtime < deadline) #10_000;
    disable fork;
    check("control_eth_reset", reset_seen, "no clk_eth_tx reset after CONTROL bit 2");
    wait (rst_eth_tx === 1'b0);
    close_excuse("CONTROL bit 2");
    excuses[$].stop = $realtime + 100_000;
    wait_checked(0, 4, "after CONTROL bit 2");
    wait_checked(1, 4, "after CONTROL bit 2");
    check("control_eth_reset", loss_flags[0] > loss_before[0] && loss_flags[1] > loss_before[1],
          $sformatf("loss flags %0d and %0d after CONTROL bit 2", loss_flags[0] - loss_before[0],
                    loss_flags[1] - loss_before[1]));
    check("control_eth_reset", !expect_id_zero[0] && !expect_id_zero[1], "no datagram after CONTROL bit 2");
    u_host.local_expect(32'h00C, 32'h0000_0004, 32'h0, "CONTROL bit 2 reads as 0");
    wait_slots(4);
  endtask

  // the counterexamples of the control protocol's model check, C1 to C10 of the control cases
  task automatic run_control_cases();
    operation_list_t ops, delayed;
    reply_t r;
    bit got, ok;
    logic [7:0] status;
    logic [31:0] data, discards_before, replays_before, late_before, value, port_before;
    logic [15:0] sa, q;
    int count_before;
    bit counters = !ideal_windows;

    open_session();

    // C1: a restarted host must get its own read, never the stored reply of an old write
    sa = u_host.session + 16'd1;
    delayed = '{u_host.make_op(REG_OP_WRITE, 1, 32'h03C, 32'h5361)};
    u_host.restart_host();
    u_host.session = sa + 16'd1;
    ops = '{u_host.make_op(REG_OP_READ, 1, 32'h03C)};
    u_host.send_request(u_host.session, 16'd1, 16'd0, 1, ops);
    u_host.wait_reply(u_host.session, 16'd1, u_host.reply_timeout(), got, r);
    check("c1_restarted", got && r.status == u_host.status_restarted, "C1: no RESTARTED reply to boot 0");
    if (got) u_host.boot = r.boot;
    change_addressing(host_mac, host_ip, host_port[0], 16'h5361, 6 * slot_ps());
    u_host.send_request(sa, 16'd1, u_host.boot, 1, delayed);
    u_host.wait_reply(sa, 16'd1, u_host.reply_timeout(), got, r);
    check("c1_delayed_write", got && r.status == u_host.status_done, "C1: the delayed open was not executed");
    u_host.session = sa + 16'd2;
    u_host.sequence_number = 1;
    u_host.open_next = 1;
    u_host.transact(ops, r, ok, "C1 read in the new session");
    check("c1_fresh_read", ok && r.results.size() == 1 && r.results[0].code == REG_OP_READ
          && r.results[0].data[15:0] == 16'h5361, "C1: the new session got a stale or wrong reply");

    // C2: a duplicate of the old open is refused and not executed
    u_host.send_request(sa, 16'd1, u_host.boot, 1, '{u_host.make_op(REG_OP_WRITE, 1, 32'h03C, 32'h5371)});
    u_host.wait_reply(sa, 16'd1, u_host.reply_timeout(), got, r);
    check("c2_old_open", got && r.status == u_host.status_no_session && r.results.size() == 0,
          "C2: a duplicate open of an older session was served");
    u_host.local_expect(32'h03C, 32'h0000_FFFF, 32'h5361, "C2 HOST_PORT1 unchanged");

    // C3: a duplicate arriving while its relay is outstanding is discarded, a later one replayed
    if (counters) u_host.read_counter(32'h048, discards_before, "DISCARDS");
    if (counters) u_host.read_counter(32'h044, replays_before, "REPLAYS");
    ep_response_delay_ps[1] = $rtoi(slot_ps());
    ops = '{u_host.make_op(REG_OP_READ, 0, endpoint_address(1, 5))};
    count_before = relay_count(1, endpoint_address(1, 5), REG_OP_READ);
    q = u_host.sequence_number;
    u_host.send_request(u_host.session, q, u_host.boot, 0, ops);
    u_host.send_request(u_host.session, q, u_host.boot, 0, ops);
    u_host.wait_reply(u_host.session, q, u_host.reply_timeout(), got, r);
    check("c3_one_reply", got && r.status == u_host.status_done && r.results.size() == 1
          && r.results[0].data == u_host.mirror[1][5], "C3: no correct reply to the duplicated read");
    u_host.wait_reply(u_host.session, q, 2 * slot_ps(), got, r);
    check("c3_no_second", !got, "C3: the duplicate got its own reply");
    u_host.send_request(u_host.session, q, u_host.boot, 0, ops);
    u_host.wait_reply(u_host.session, q, u_host.reply_timeout(), got, r);
    check("c3_replayed", got && r.status == u_host.status_done, "C3: no stored reply after completion");
    check("c3_once", relay_count(1, endpoint_address(1, 5), REG_OP_READ) == count_before + 1,
          "C3: the duplicated read reached the endpoint more than once");
    u_host.sequence_number = q + 16'd1;
    ep_response_delay_ps[1] = 0;
    if (counters) begin
      u_host.read_counter(32'h048, value, "DISCARDS");
      check("c3_discards", value == discards_before + 32'd1, $sformatf("C3: DISCARDS %0d to %0d", discards_before, value));
      u_host.read_counter(32'h044, value, "REPLAYS");
      check("c3_replays", value == replays_before + 32'd1, $sformatf("C3: REPLAYS %0d to %0d", replays_before, value));
    end

    // C4: a duplicated RESTARTED reply must not answer the new session
    u_host.restart_host();
    u_host.duplicate_restarted = 1;
    u_host.endpoint_op(1, 6, 0, 0, REG_OK, "C4 read after a duplicated RESTARTED reply");

    // C5: an answer held past the time-out is discarded by tag, the next read gets its own
    if (counters) u_host.read_counter(32'h04C, late_before, "LATE_RESPONSES");
    ep_response_late_slots = 6;
    ep_response_mode[0] = RSP_LATE;
    u_host.endpoint_op(0, 1, 0, 0, REG_TIMEOUT, "C5 read held past the time-out");
    ep_response_mode[0] = RSP_NORMAL;
    u_host.endpoint_op(0, 2, 0, 0, REG_OK, "C5 read after the late answer");
    wait_slots(6);
    u_host.endpoint_op(0, 3, 0, 0, REG_OK, "C7 read after the held answer arrived");
    if (counters) begin
      u_host.read_counter(32'h04C, value, "LATE_RESPONSES");
      // the port discards a response whose tag is not outstanding without a count (link chapter, register relay
      // at the port), so the late answer never reaches the control unit's counter
      check("c5_late_at_port", value == late_before, $sformatf("C5: LATE_RESPONSES %0d to %0d", late_before, value));
    end

    // C6: an answer held over a retrain and a clk_ctrl reset never answers the restarted tags
    ep_response_delay_ps[0] = $rtoi(3 * slot_ps());
    fork
      u_host.endpoint_op(0, 4, 1, 32'h0000_0001, REG_LINK_DOWN, "C6 write lost with its endpoint");
      begin
        wait_slots(1);
        ep_drop[0] = 1;
        wait_slots(1);
        ep_drop[0] = 0;
      end
    join
    wait_all_up("C6 endpoint 0 restore");
    ep_response_delay_ps[0] = 0;
    u_host.allow_no_session = 1;
    pulse_ctrl_reset(2_000_000.0);
    base_seen = '{1'b0, 1'b0};
    addressing_to_reset(3 * slot_ps());
    assign_range(1);
    wait_slots(2);
    u_host.mirror[0][4] = 32'h0000_0001;
    u_host.endpoint_op(0, 4, 0, 0, REG_OK, "C6 read after the reset");

    // C8: a request arriving while a reply is sent is discarded whole, never mixed into that reply
    u_host.local_op(32'h03C, 0, 0, status, port_before, "C8 HOST_PORT1 before");
    q = u_host.sequence_number;
    ops = '{u_host.make_op(REG_OP_READ, 1, 32'h000)};
    change_addressing(host_mac, host_ip, host_port[0], 16'h5381, 6 * slot_ps());
    u_host.send_request(u_host.session, q, u_host.boot, 0, ops);
    u_host.send_request(u_host.session, q + 16'd1, u_host.boot, 0,
                        '{u_host.make_op(REG_OP_WRITE, 1, 32'h03C, 32'h5381)});
    u_host.wait_reply(u_host.session, q, u_host.reply_timeout(), got, r);
    check("c8_first_reply", got && r.status == u_host.status_done && r.results.size() == 1
          && r.results[0].data == 32'h5343_0001, "C8: the reply to the ID read is wrong");
    u_host.wait_reply(u_host.session, q + 16'd1, 2 * slot_ps(), got, r);
    u_host.sequence_number = got ? q + 16'd2 : q + 16'd1;
    u_host.local_op(32'h03C, 0, 0, status, data, "C8 HOST_PORT1");
    check("c8_whole", got ? data[15:0] == 16'h5381 : data[15:0] == port_before[15:0],
          $sformatf("C8: HOST_PORT1 %04x with%s a reply to the second request", data[15:0], got ? "" : "out"));
    if (data[15:0] != 16'h5381) change_addressing(host_mac, host_ip, host_port[0], data[15:0], 0.0);

    // C9: a packet keeps the map of its header check while the master moves the range
    if (!ideal_windows) begin
      logic [31:0] old_base = assign_base;
      ep_response_delay_ps[0] = $rtoi(slot_ps());
      ops = '{u_host.make_op(REG_OP_READ, 0, endpoint_address(0, 2)), u_host.make_op(REG_OP_READ, 0, old_base)};
      q = u_host.sequence_number;
      u_host.send_request(u_host.session, q, u_host.boot, 0, ops);
      #($rtoi(slot_ps() / 4));
      previous_assign_base = old_base;
      master_messages.push_back('{MSG_ADDR_ASSIGN, 8'h08, 8'h00, 8'h00, 8'h00, 8'd20});
      assign_base = 32'h0800_0000;
      u_host.wait_reply(u_host.session, q, u_host.reply_timeout(), got, r);
      check("c9_old_map", got && r.results.size() == 2 && r.results[0].status == REG_OK
            && r.results[1].status == REG_OK && r.results[1].data == 32'h5343_0001,
            "C9: the second operation did not use the map of its packet");
      u_host.sequence_number = q + 16'd1;
      ep_response_delay_ps[0] = 0;
      wait_slots(4);
      ops = '{u_host.make_op(REG_OP_READ, 0, 32'h0800_0000)};
      u_host.transact(ops, r, ok, "C9 read at the new base");
      check("c9_new_map", ok && r.results.size() == 1 && r.results[0].data == 32'h5343_0001,
            "C9: the next packet did not use the new map");
    end

    // guard cases of the control cases
    if (!ideal_windows) begin
      u_host.flash_refused(1, 32'h0040_0000, "erase sector at 0x400000");
      u_host.flash_refused(2, 32'h0040_8000, "erase block at 0x408000");
      u_host.flash_refused(3, 32'h00FF_FF00, "program at 0xFFFF00");
      u_host.flash_refused(1, 32'h0100_0000, "erase at 0x01000000");
      flash_checks();
    end
  endtask

  // a control datagram in flight while clk_ctrl resets, swept over the release
  task automatic run_reset_ctrl();
    operation_list_t ops;
    reply_t r;
    bit got, ok, done_first;
    logic [31:0] address;
    int count_before;

    open_session();
    u_host.allow_no_session = 1;
    for (int k = 0; k < 6; k++) begin
      address = endpoint_address(2, 8 + k);
      ops = '{u_host.make_op(REG_OP_WRITE, 0, address, 32'hC7 << 24 | k)};
      count_before = relay_count(2, address, REG_OP_WRITE);
      fork
        pulse_ctrl_reset(2_000_000.0);
        begin
          #($rtoi(1_600_000.0 + 100_000.0 * k));
          u_host.send_request(u_host.session, u_host.sequence_number, u_host.boot, u_host.open_next, ops);
        end
      join
      addressing_to_reset(3 * slot_ps());

      // the assignment is a clk_ctrl register, so the master sends it again
      base_seen = '{1'b0, 1'b0};
      assign_range(1);
      u_host.wait_reply(u_host.session, u_host.sequence_number, 4 * slot_ps(), got, r);
      done_first = got && r.status == u_host.status_done;
      if (got) begin
        check("ctrl_reset_reply", r.status == u_host.status_done || r.status == u_host.status_restarted
              || r.status == u_host.status_no_session, $sformatf("reply status %02x after the reset", r.status));
        if (r.status == u_host.status_done) u_host.sequence_number++;
      end
      if (!done_first) begin
        wait_slots(2);
        u_host.transact(ops, r, ok, "write after a clk_ctrl reset");
      end
      wait_slots(5);

      // a packet abandoned by the reset may have reached the endpoint before its retry
      check("ctrl_reset_once", relay_count(2, address, REG_OP_WRITE) - count_before == 1
            || (!done_first && relay_count(2, address, REG_OP_WRITE) - count_before == 2),
            $sformatf("write %0d around a clk_ctrl reset executed %0d times", k,
                      relay_count(2, address, REG_OP_WRITE) - count_before));
      u_host.mirror[2][8 + k] = 32'hC7 << 24 | k;
    end
    u_host.endpoint_op(2, 8, 0, 0, REG_OK, "read after the clk_ctrl resets");
  endtask

  // receive reset from an in-band link drop, with a request cut by it and one at each cycle after it
  task automatic run_reset_rx();
    operation_list_t ops;
    reply_t r;
    bit got, ok;
    logic [31:0] address;
    int count_before;

    open_session();
    for (int k = 0; k < 12; k++) begin
      address = endpoint_address(1, 16 + k);
      ops = '{u_host.make_op(REG_OP_WRITE, 0, address, 32'hA5 << 24 | k)};
      count_before = relay_count(1, address, REG_OP_WRITE);

      // a frame cut by the link drop is never executed
      if (k == 0) begin
        phy_cut_next[0] = 40;
        u_host.send_request(u_host.session, u_host.sequence_number, u_host.boot, 0, ops);
        #2_000_000;
      end
      add_excuse($realtime, $realtime + 2_000_000 + 3 * slot_ps(), 1, 0, "Ethernet 0 link down");
      phy_link[0] = 0;
      #2_000_000;
      phy_link[0] = 1;
      #1;
      phy_hold_until[0] = phy_rx_cycles[0] + 1 + k;
      u_host.send_request(u_host.session, u_host.sequence_number, u_host.boot, 0, ops);
      u_host.wait_reply(u_host.session, u_host.sequence_number, 4 * slot_ps(), got, r);
      if (got) begin
        check("rx_reset_reply", r.status == u_host.status_done && r.results.size() == 1,
              $sformatf("reply status %02x with %0d results", r.status, r.results.size()));
        u_host.sequence_number++;
      end else begin
        u_host.transact(ops, r, ok, "write after a receive reset");
      end
      wait_slots(4);
      check("rx_reset_once", relay_count(1, address, REG_OP_WRITE) == count_before + 1,
            $sformatf("write %0d after a receive reset executed %0d times", k,
                      relay_count(1, address, REG_OP_WRITE) - count_before));
    end
  endtask

  // flash update scenarios
  task automatic wait_erase(int percent);
    real deadline = $realtime + 100 * slot_ps();
    while (!(flash_env_pkg::erase_active && $realtime >= flash_env_pkg::erase_start
             + (flash_env_pkg::erase_end - flash_env_pkg::erase_start) * percent / 100.0) && $realtime < deadline)
      #100_000;
    check("flash_erase_seen", flash_env_pkg::erase_active, "no erase reached the flash");
  endtask

  task automatic flash_checks();
    check("flash_golden_unchanged", flash_env_pkg::golden_bytes_changed == 0,
          $sformatf("%0d golden bytes changed", flash_env_pkg::golden_bytes_changed));
    check("flash_guard", flash_env_pkg::guard_violations == 0, "a protected sector was written or erased");
    require("flash_guard");
  endtask

  task automatic run_flash(bit interrupt, bit corrupt);
    logic [31:0] flash_status, boot_before;
    logic [7:0] status;
    wait_slots(2);
`ifdef TB_IDEAL_HUB
    flash_env_pkg::update_corrupt = corrupt;
    flash_env_pkg::update_request = 1;
    if (interrupt) begin
      wait_erase(50);
      pulse_ctrl_reset(2_000_000.0);
    end
    wait (!flash_env_pkg::update_request);
    check("flash_update_outcome", flash_env_pkg::update_completed == !interrupt,
          interrupt ? "update completed through a reset" : "update did not complete");
`else
    open_session();
    u_host.allow_no_session = 1;
    u_host.local_op(32'h010, 0, 0, status, boot_before, "BOOT");
    if (interrupt) begin

      // clk_ctrl reset (or power failure) half way through the erase of block 0
      u_host.flash_command(2, 32'h0, 0, flash_status, "erase block 0");
      wait_erase(50);
      if ($test$plusargs("flash_power_fail")) flash_env_pkg::power_fail_request = 1;
      pulse_ctrl_reset(2_000_000.0);
      base_seen = '{1'b0, 1'b0};
      assign_range(1);
      u_host.local_expect(32'h010, 32'h0000_FFFF, boot_before + 32'd1, "BOOT after the reset");

      // the incomplete primary shows as a verify mismatch, and a new update succeeds
      u_host.fill_page(0);
      u_host.flash_command(5, 32'h0, 1, flash_status, "verify after the interrupted erase");
      check("flash_interrupt_reported", flash_status[3], $sformatf("FLASH_STATUS %08x", flash_status));
      u_host.flash_command(2, 32'h0, 1, flash_status, "erase block 0 again");
      u_host.flash_command(3, 32'h0, 1, flash_status, "program page 0");
      u_host.flash_command(5, 32'h0, 1, flash_status, "verify page 0");
      check("flash_update_again", !flash_status[3], $sformatf("FLASH_STATUS %08x", flash_status));
    end else begin

      // a page programmed wrong shows as a verify mismatch
      u_host.flash_command(1, 32'h1000, 1, flash_status, "erase sector 1");
      u_host.fill_page(32'h1000);
      flash_env_pkg::corrupt_next_program = 1;
      u_host.flash_command(3, 32'h1000, 1, flash_status, "program page 0x1000");
      u_host.flash_command(5, 32'h1000, 1, flash_status, "verify page 0x1000");
      check("flash_corrupt_reported", flash_status[3], $sformatf("FLASH_STATUS %08x", flash_status));

      // commands on the guarded regions are refused before the flash sees them
      u_host.flash_refused(2, 32'h0040_0000, "erase block at the golden base");
      u_host.flash_refused(1, 32'h007F_F000, "erase the last golden sector");
      u_host.flash_refused(3, 32'h00FF_FF00, "program the jump page");
      u_host.flash_refused(1, 32'h00FF_E000, "erase the boot count sector");
      u_host.flash_refused(1, 32'h0100_0000, "erase with address bits 31:24 set");
      u_host.flash_refused(3, 32'h0000_0010, "program an unaligned page");
    end
`endif
    wait_slots(2);
    flash_checks();
  endtask

  // board identity: the default from the flash unique ID, then a stored one after a reboot
  function automatic logic [47:0] derived_mac(logic [63:0] id);
    logic [45:0] folded = id[45:0] ^ {28'd0, id[63:46]};
    return {folded[45:40], 2'b10, folded[39:0]};
  endfunction

  function automatic logic [31:0] derived_ip(logic [47:0] mac);
    logic [7:0] third = mac[15:8];
    if (third == 8'h00) third = 8'h01;
    else if (third == 8'hFF) third = 8'hFE;
    return {8'd169, 8'd254, third, mac[7:0]};
  endfunction

  // ARP request from the host on one port, and the reply it must or must not get
  task automatic arp_probe(int port, logic [31:0] target, bit answered, string what);
    byte_queue_t b;
    eth_frame_t f;
    int replies_before = arp_frames[port].size();
    real deadline = $realtime + 4 * slot_ps();
    put48(b, 48'hFFFF_FFFF_FFFF);
    put48(b, u_host.host_own_mac);
    put16(b, 16'h0806);
    put16(b, 16'h0001);
    put16(b, 16'h0800);
    b.push_back(8'd6);
    b.push_back(8'd4);
    put16(b, 16'h0001);
    put48(b, u_host.host_own_mac);
    put32(b, u_host.host_own_ip);
    put48(b, 48'h0);
    put32(b, target);
    phy_send[port].push_back(b);
    while ($realtime < deadline && (arp_frames[port].size() == replies_before || !answered)) #100_000;
    if (!answered) begin
      check("identity_arp_silent", arp_frames[port].size() == replies_before,
            $sformatf("%s: Ethernet %0d answered ARP for %08x", what, port, target));
      return;
    end
    check("identity_arp_reply", arp_frames[port].size() > replies_before,
          $sformatf("%s: no ARP reply for %08x on Ethernet %0d", what, target, port));
    if (arp_frames[port].size() == replies_before) return;
    f = arp_frames[port][replies_before];
    check("identity_arp_reply", get48(f.bytes, 0) == u_host.host_own_mac && get48(f.bytes, 6) == board_mac
          && get16(f.bytes, 20) == 16'h0002 && get48(f.bytes, 22) == board_mac && get32(f.bytes, 28) == board_ip
          && get48(f.bytes, 32) == u_host.host_own_mac && get32(f.bytes, 38) == u_host.host_own_ip,
          $sformatf("%s: Ethernet %0d ARP reply %s, board is %012x %08x", what, port, hex(f.bytes, 0, 42),
                    board_mac, board_ip));
  endtask

  task automatic identity_registers(logic [31:0] status_expected, string what);
    logic [63:0] id = flash_env_pkg::configured_unique_id();
    u_host.local_expect(32'h020, 32'h0000_FFFF, {16'd0, board_mac[47:32]}, {what, " BOARD_MAC_HI"});
    u_host.local_expect(32'h024, 32'hFFFF_FFFF, board_mac[31:0], {what, " BOARD_MAC_LO"});
    u_host.local_expect(32'h028, 32'hFFFF_FFFF, board_ip, {what, " BOARD_IP"});
    u_host.local_expect(32'h058, 32'h0000_001F, status_expected, {what, " IDENTITY"});
    u_host.local_expect(32'h05C, 32'hFFFF_FFFF, id[63:32], {what, " UNIQUE_ID_HI"});
    u_host.local_expect(32'h060, 32'hFFFF_FFFF, id[31:0], {what, " UNIQUE_ID_LO"});
  endtask

  task automatic run_identity();
    logic [47:0] first_mac = board_mac;
    logic [31:0] first_ip = board_ip;
    logic [47:0] stored_mac = 48'h061D_2E3F_4051;
    logic [31:0] stored_ip = 32'hC0A8_0A33;
    logic [47:0] preset_mac;
    logic [31:0] preset_ip;
    logic [31:0] flash_status;
    logic [7:0] status;
    logic [31:0] data;
    byte_queue_t record = flash_env_pkg::identity_record(stored_mac, stored_ip);
    logic [31:0] start_status;
    real reboot_time = -1.0;

    // the start-up addresses on both ports, in ARP replies and in every datagram since power-up
    require("eth_source");
    require("local_register");
    require("identity_arp_reply");
    require("identity_arp_silent");
    require("identity_store");
    open_session();
    if (flash_env_pkg::configured_identity(preset_mac, preset_ip)) start_status = 32'h3;
    else if ($test$plusargs("flash_identity_mac")) start_status = 32'h9;
    else start_status = 32'h5;
    identity_registers(start_status, "at start");
    for (int port = 0; port < 2; port++) begin
      arp_probe(port, first_ip, 1, "start-up address");
      arp_probe(port, stored_ip, 0, "address not yet stored");
    end

    // block erase over the sector and the sector below stay refused
    u_host.flash_refused(2, 32'h00FF_0000, "erase the block holding the identity sector");
    u_host.flash_refused(1, 32'h00FF_C000, "erase the sector below the identity sector");

    // new record: erase, page buffer, program, verify
    u_host.flash_command(1, 32'h00FF_D000, 1, flash_status, "erase the identity sector");
    check("identity_store", flash_status[2:1] == 2'b01, $sformatf("identity erase FLASH_STATUS %08x", flash_status));
    for (int half = 0; half < 2; half++) begin
      operation_list_t ops;
      reply_t r;
      bit ok;
      for (int i = 32 * half; i < 32 * half + 32; i++) begin
        logic [31:0] word = 32'hFFFF_FFFF;
        for (int j = 0; j < 4; j++) if (4 * i + j < record.size()) word[31 - 8 * j -: 8] = record[4 * i + j];
        ops.push_back(u_host.make_op(REG_OP_WRITE, 1, 32'h200 + 32'(4 * i), word));
      end
      u_host.transact(ops, r, ok, "identity page buffer");
      check("identity_store", ok && r.results.size() == 32, "identity page buffer writes not all done");
    end
    u_host.flash_command(3, 32'h00FF_D000, 1, flash_status, "program the identity page");
    check("identity_store", flash_status[2:1] == 2'b01, $sformatf("identity program FLASH_STATUS %08x", flash_status));
    u_host.flash_command(5, 32'h00FF_D000, 1, flash_status, "verify the identity page");
    check("identity_store", flash_status[3:1] == 3'b001, $sformatf("identity verify FLASH_STATUS %08x", flash_status));

    // the running addresses stay until the board restarts
    identity_registers(start_status, "after the store");

    // reboot through CONTROL, with a clk_ctrl reset standing in for the reconfiguration
    fork
      begin
        u_host.local_op(32'h00C, 1, 32'h1, status, data, "reboot request");
        check("reboot_reply", status == REG_OK, $sformatf("CONTROL write status %02x", status));
      end
      begin
        @(negedge reboot_n);
        reboot_time = $realtime;
      end
    join_any
    wait_slots(2);
    disable fork;
    check("reboot_pin", reboot_time >= 0, "reboot_n never fell");
    u_host.allow_no_session = 1;
    board_mac_before = board_mac;
    board_ip_before = board_ip;
    board_grace_until = $realtime + 8 * slot_ps();
    board_mac = stored_mac;
    board_ip = stored_ip;
    pulse_ctrl_reset(2_000_000.0);
    base_seen = '{1'b0, 1'b0};
    addressing_to_reset(3 * slot_ps());
    assign_range(1);

    // the stored addresses on both ports, the old IPv4 address unanswered
    identity_registers(32'h3, "after the reboot");
    for (int port = 0; port < 2; port++) begin
      arp_probe(port, stored_ip, 1, "stored address");
      arp_probe(port, first_ip, 0, "start-up address after the reboot");
    end
    wait_checked(0, 4, "after the reboot with the stored identity");
    wait_checked(1, 4, "after the reboot with the stored identity");
    flash_checks();
  endtask

  // cases at the pins

  // Board reset at the rst_board_n pin. Like a clk_ctrl reset it cuts frames and restarts the identification,
  // and the numbering restarts with the relock, so the excuse stays open until the caller closes it.
  task automatic pulse_board_reset(real length_ps);
    add_excuse($realtime, 1.0e13, 1, 1, "board reset");
    flash_env_pkg::ctrl_reset_active = 1;
    expect_id_zero = '{1'b1, 1'b1};
    eth_tx_resets++;
    dut_reset_time = $realtime;
    new_epoch("board reset");
    reset_board = 1;
    #($rtoi(length_ps));
    reset_board = 0;
    dut_reset_time = $realtime;
    wait (rst_ctrl !== 1'b1);
    flash_env_pkg::ctrl_reset_active = 0;
    u_host.allow_no_session = 1;
    base_seen = '{1'b0, 1'b0};
    addressing_to_reset(3 * slot_ps());
  endtask

  task automatic end_board_reset();
    wait_all_up("board reset");
    wait_slots(4);
    close_excuse("board reset");
  endtask

  // a local read with retries long enough for the boot count read after a reset
  // The control chapter bounds the start-up at about 1.5 ms, or when the boot
  // count starts again at the erase time of one sector plus 1.3 ms more. The
  // erase time is the flash model's.
  function automatic real board_start_ps();
    real sector_ps = 20_000_000.0;
    void'($value$plusargs("flash_sector_ps=%f", sector_ps));
    return (1.5e9 + sector_ps + 1.3e9) * 1.25;
  endfunction

  task automatic local_read_after_reset(logic [31:0] offset, output logic [31:0] data, input string what);
    logic [7:0] status;
    int retries = u_host.retries_max;
    u_host.retries_max = $rtoi(board_start_ps() / (u_host.reply_timeout_slots * slot_ps())) + 2;
    u_host.local_op(offset, 0, 0, status, data, what);
    u_host.retries_max = retries;
    if (status != REG_OK) data = 32'hXXXX_XXXX;
  endtask

  // sixteen FAST_COMMAND writes in one packet, each to reach every endpoint once and in order
  task automatic run_fast_queue();
    operation_list_t ops;
    reply_t r;
    bit ok;
    int first_index[16];
    logic [7:0] values[16];

    require("fast_command_queue");
    open_session();
    foreach (values[i]) values[i] = 8'h60 + 8'(5 * i);
    foreach (first_index[p]) first_index[p] = ep_fast_cmd[p].size();
    foreach (values[i]) ops.push_back(u_host.make_op(REG_OP_WRITE, 1, 32'h101C, {24'd0, values[i]}));
    u_host.transact(ops, r, ok, "sixteen FAST_COMMAND writes");
    check("fast_command_queue", ok && r.results.size() == 16, "the FAST_COMMAND packet was not executed");
    foreach (r.results[i])
      check("fast_command_queue", r.results[i].status == REG_OK,
            $sformatf("FAST_COMMAND write %0d status %02x", i, r.results[i].status));
    wait_slots(6);

    for (int p = 0; p < 16; p++) begin
      string got = "";
      bit same = ep_fast_cmd[p].size() - first_index[p] == 16;
      for (int i = first_index[p]; i < ep_fast_cmd[p].size(); i++) begin
        got = {got, $sformatf(" %02x", ep_fast_cmd[p][i])};
        if (i - first_index[p] < 16 && ep_fast_cmd[p][i] != values[i - first_index[p]]) same = 0;
      end
      check("fast_command_queue", same && ep_up[p],
            $sformatf("port %0d received%s, %0d of the 16 written", p, got, ep_fast_cmd[p].size() - first_index[p]));
    end
  endtask

  // master assignments around a transmit reset, a lane reset and a board reset
  function automatic void send_assignment(logic [31:0] base, logic [7:0] size_log2, bit valid);
    master_messages.push_back('{MSG_ADDR_ASSIGN, base[31:24], base[23:16], base[15:8], base[7:0], size_log2});
    if (!valid) return;
    previous_assign_base = assign_base;
    assign_base = base;
    assign_size_log2 = size_log2;
    assign_sent = 1;
  endfunction

  task automatic check_assignment(logic [31:0] base, logic [31:0] size, logic [31:0] header_base, string what);
    logic [7:0] status;
    logic [31:0] base_read, size_read;
    real since;
    int seen[2];
    int wrong[2];
    logic [31:0] wrong_base[2];

    u_host.local_op(32'h014, 0, 0, status, base_read, {what, ", ASSIGN_BASE"});
    u_host.local_op(32'h018, 0, 0, status, size_read, {what, ", ASSIGN_SIZE"});
    check("assign_registers", base_read === base && size_read === size,
          $sformatf("%s: ASSIGN_BASE %08x ASSIGN_SIZE %08x, expected %08x and %08x", what, base_read, size_read,
                    base, size));

    since = $realtime;
    wait_slots(3);
    foreach (frame_notes[i]) begin
      frame_note_t n = frame_notes[i];
      if (n.stream < 0 || n.end_time < since) continue;
      seen[n.stream]++;
      if (n.board_base != header_base) begin
        wrong[n.stream]++;
        wrong_base[n.stream] = n.board_base;
      end
    end
    for (int stream = 0; stream < 2; stream++)
      check("assign_header_base", seen[stream] > 0 && wrong[stream] == 0,
            $sformatf("%s: stream %0d, %0d of %0d datagrams with base %08x, expected %08x", what, stream,
                      wrong[stream], seen[stream], wrong_base[stream], header_base));
  endtask

  task automatic run_assign_resets();
    logic [7:0] status;
    logic [31:0] data;

    require("assign_registers");
    require("assign_header_base");
    for (int p = 0; p < 16; p++) ep_rate_mbps[p] = p == 1 || p == 9 ? 100.0 : 0.0;
    u_host.allow_no_session = 1;
    open_session(0);

    send_assignment(32'h2000_0000, 8'd24, 1);
    wait_slots(4);
    check_assignment(32'h2000_0000, 32'h118, 32'h2000_0000, "first range");

    send_assignment(32'h2000_0100, 8'd24, 0);
    wait_slots(4);
    check_assignment(32'h2000_0000, 32'h318, 32'h2000_0000, "misaligned range");

    // transmit reset by CONTROL bit 2
    add_excuse($realtime, 1.0e13, 1, 0, "CONTROL bit 2");
    fork
      begin
        wait (rst_eth_tx === 1'b1);
        expect_id_zero = '{1'b1, 1'b1};
        eth_tx_resets++;
      end
    join_none
    u_host.local_op(32'h00C, 1, 32'h4, status, data, "CONTROL bit 2");
    wait_slots(1);
    disable fork;
    close_excuse("CONTROL bit 2");
    wait_slots(3);
    check_assignment(32'h2000_0000, 32'h318, 32'h2000_0000, "transmit reset");

    send_assignment(32'h2000_0000, 8'd24, 1);
    wait_slots(4);
    check_assignment(32'h2000_0000, 32'h118, 32'h2000_0000, "first range again");

    // lane reset held by CONTROL bit 1 for 20 us
    add_excuse($realtime, 1.0e13, 1, 1, "CONTROL bit 1");
    new_epoch("clk_lane reset");
    dut_reset_time = $realtime;
    u_host.local_op(32'h00C, 1, 32'h2, status, data, "CONTROL bit 1 set");
    dut_reset_time = $realtime;
    #20_000_000;
    u_host.local_op(32'h00C, 1, 32'h0, status, data, "CONTROL bit 1 clear");
    dut_reset_time = $realtime;
    wait_slots(2);
    wait_all_up("lane reset by CONTROL bit 1");
    wait_slots(4);
    close_excuse("CONTROL bit 1");
    check_assignment(32'h2000_0000, 32'h118, 32'h2000_0000, "lane reset");

    wait_board_locked();
    send_assignment(32'h4000_0000, 8'd26, 1);
    wait_slots(4);
    check_assignment(32'h4000_0000, 32'h11A, 32'h4000_0000, "second range");

    // Board reset, and no new range from the master. The board answers only once it has read its boot count,
    // which takes longer than the relock.
    pulse_board_reset(1_000_000.0);
    previous_assign_base = assign_base;
    assign_base = 32'h0;
    assign_size_log2 = 8'd0;
    assign_sent = 0;
    local_read_after_reset(32'h010, data, "BOOT after the board reset");
    end_board_reset();
    check_assignment(32'h0, 32'h0, 32'h0, "board reset");
  endtask

  // CONTROL bit 2 in a packet that also reads CONTROL, while data frames leave both ports
  task automatic run_reset_reply();
    operation_list_t ops;
    reply_t r;
    bit got, ok;
    real reset_time, deadline;
    logic [31:0] control_value;

    // planted fault: another value written to CONTROL
    if (!$value$plusargs("reset_reply_control=%h", control_value)) control_value = 32'h4;
    require("control_reset_reply");
    require("control_reset_pulse");
    open_session();
    ops = '{u_host.make_op(REG_OP_WRITE, 1, 32'h00C, control_value), u_host.make_op(REG_OP_READ, 1, 32'h00C)};
    for (int round = 0; round < 4; round++) begin
      wait_slots(real'(round) / 4.0 + 1.0);
      add_excuse($realtime, 1.0e13, 1, 0, "CONTROL bit 2");
      reset_time = -1.0;
      fork
        begin
          wait (rst_eth_tx === 1'b1);
          reset_time = $realtime;
          expect_id_zero = '{1'b1, 1'b1};
          eth_tx_resets++;
        end
      join_none
      u_host.send_request(u_host.session, u_host.sequence_number, u_host.boot, u_host.open_next, ops);
      u_host.wait_reply(u_host.session, u_host.sequence_number, 3 * slot_ps(), got, r);
      deadline = $realtime + 2 * slot_ps();
      while (reset_time < 0 && $realtime < deadline) #10_000;
      disable fork;

      // The reply must leave whole before the reset. Its end is taken at the PHY, which samples 2 ns after
      // TXC, so an end up to 100 ns after the reset starts still means the reply left first.
      check("control_reset_pulse", reset_time >= 0, $sformatf("round %0d: no clk_eth_tx reset", round));
      check("control_reset_reply", got && reset_time >= 0 && r.time_ps < reset_time + 100_000.0
            && r.status == u_host.status_done && r.results.size() == 2 && r.results[0].status == REG_OK
            && r.results[1].status == REG_OK && r.results[1].data[2] == 1'b0,
            got ? $sformatf("round %0d: reply ended at %0t, status %02x with %0d results, reset at %0t", round,
                            r.time_ps, r.status, r.results.size(), reset_time)
                : $sformatf("round %0d: no reply before the retry, reset at %0t", round, reset_time));
      if (got) begin
        u_host.sequence_number++;
        u_host.open_next = 0;
      end else begin
        u_host.transact(ops, r, ok, "retry of the CONTROL bit 2 packet");
      end
      wait (rst_eth_tx !== 1'b1);
      close_excuse("CONTROL bit 2");
      excuses[$].stop = $realtime + 100_000;
      wait_checked(0, 2, "after CONTROL bit 2");
      wait_checked(1, 2, "after CONTROL bit 2");
    end
  endtask

  // a relayed read whose endpoint never answers and then loses its link
  task automatic run_relay_loss();
    int ports[3] = '{4, 11, 14};
    real offsets[3] = '{0.5, 1.5, 2.5};
    logic [31:0] late_before, late_after;

    require("relay_loss_late");
    require("relay_status");
    open_session();
    foreach (ports[i]) begin
      int p = ports[i];
      u_host.read_counter(32'h04C, late_before, "LATE_RESPONSES");
      ep_response_mode[p] = RSP_NEVER;
      fork
        u_host.endpoint_op(p, 3, 0, 0, REG_LINK_DOWN, $sformatf("read of port %0d as its link is lost", p));
        begin
          wait_slots(offsets[i]);
          ep_drop[p] = 1;
        end
      join
      wait_slots(1);
      u_host.read_counter(32'h04C, late_after, "LATE_RESPONSES");
      check("relay_loss_late", late_after == late_before,
            $sformatf("port %0d, link held %.1f timeslots after the request: LATE_RESPONSES %0d to %0d", p,
                      offsets[i], late_before[15:0], late_after[15:0]));
      ep_drop[p] = 0;
      ep_response_mode[p] = RSP_NORMAL;
      wait_all_up($sformatf("endpoint %0d restore", p));
      u_host.endpoint_op(p, 3, 0, 0, REG_OK, $sformatf("read of port %0d after the restore", p));
    end
  endtask

  // a boot count sector that reads all 0x00 and stays so through its erase, after power-up and a board reset
  task automatic run_boot_erase_fail();
    logic [31:0] boot;
    int erases;
    int erases_before = 0;

    require("boot_count_failed");
    require("boot_count_erase");
    u_host.allow_no_session = 1;
    local_read_after_reset(32'h010, boot, "board start");
    open_session();
    for (int round = 0; round < 2; round++) begin
      string when = round == 0 ? "power-up" : "board reset";
      if (round > 0) pulse_board_reset(1_000_000.0);
      local_read_after_reset(32'h010, boot, {"BOOT after ", when});
      check("boot_count_failed", boot === 32'h0001_FFFF, $sformatf("BOOT %08x after %s", boot, when));
      erases = 0;
      foreach (flash_env_pkg::writes[i])
        if (flash_env_pkg::writes[i].command == 8'h20 && flash_env_pkg::writes[i].address == 24'hFFE000
            && !flash_env_pkg::writes[i].refused) erases++;
      check("boot_count_erase", erases > erases_before,
            $sformatf("no erase of the boot count sector after %s", when));
      erases_before = erases;
    end
    end_board_reset();
    flash_checks();
  endtask

  // Board addresses or HOST_IP written while data frames leave Ethernet 0. A packet is sent lead_ps ahead of the
  // expected start of a data frame of stream 0, and the note of that frame is returned.
  logic [47:0] address_macs[2];
  logic [31:0] address_ips[2];
  logic [31:0] address_host_ips[2];
  bit          address_set;

  task automatic timed_packet(bit host, operation_list_t ops, logic [47:0] mac_new, logic [31:0] ip_new,
                              real lead_ps, output int note);
    reply_t r;
    bit got, ok;
    real target = -1.0;
    real deadline;

    note = -1;
    for (int i = frame_notes.size() - 1; i >= 0 && target < 0; i--)
      if (frame_notes[i].port == 0 && frame_notes[i].stream == 0) target = frame_notes[i].start_time;
    if (target < 0) return;
    while (target < $realtime + lead_ps + 200_000.0) target += slot_ps();
    #($rtoi(target - lead_ps - $realtime));
    u_host.send_request(u_host.session, u_host.sequence_number, u_host.boot, u_host.open_next, ops);

    // the checker follows the registers, and the host addresses the board by its new MAC from now on
    if (host) begin
      change_addressing(host_mac, ip_new, host_port[0], host_port[1], 4 * slot_ps());
    end else begin
      board_mac_before = board_mac;
      board_ip_before = board_ip;
      board_mac = mac_new;
      board_ip = ip_new;
      board_grace_until = $realtime + 4 * slot_ps();
    end

    u_host.wait_reply(u_host.session, u_host.sequence_number, u_host.reply_timeout(), got, r);
    if (got) begin
      u_host.sequence_number++;
      u_host.open_next = 0;
    end else begin
      u_host.transact(ops, r, ok, "retry of an address write");
    end

    deadline = $realtime + 2 * slot_ps();
    while (note < 0 && $realtime < deadline) begin
      for (int i = frame_notes.size() - 1; i >= 0; i--)
        if (frame_notes[i].port == 0 && frame_notes[i].stream == 0
            && frame_notes[i].start_time >= target - slot_ps() / 4
            && (note < 0 || frame_notes[i].start_time < frame_notes[note].start_time)) note = i;
      if (note < 0) #100_000;
    end
  endtask

  // one write that swaps to the other set of addresses; changed tells whether the target frame carried it
  task automatic address_attempt(bit host, real lead_ps, output bit changed, output bit judged);
    logic [47:0] mac_old = board_mac;
    logic [31:0] ip_old = host ? host_ip : board_ip;
    logic [47:0] mac_new;
    logic [31:0] ip_new;
    operation_list_t ops;
    frame_note_t n;
    int note;

    address_set = !address_set;
    mac_new = host ? board_mac : address_macs[address_set];
    ip_new = host ? address_host_ips[address_set] : address_ips[address_set];
    if (host) begin
      ops = '{u_host.make_op(REG_OP_WRITE, 1, 32'h034, ip_new)};
    end else begin
      ops = '{u_host.make_op(REG_OP_WRITE, 1, 32'h020, {16'd0, mac_new[47:32]}),
              u_host.make_op(REG_OP_WRITE, 1, 32'h024, mac_new[31:0]),
              u_host.make_op(REG_OP_WRITE, 1, 32'h028, ip_new)};
      board_sources_between = '{{mac_new[47:32], mac_old[31:0], ip_old}, {mac_new, ip_old}};
    end
    timed_packet(host, ops, mac_new, ip_new, lead_ps, note);

    judged = note >= 0;
    changed = 0;
    if (!judged) begin
      check(host ? "host_change_frame" : "address_change_frame", 0,
            $sformatf("no data frame on Ethernet 0 after a write %.0f ns ahead", lead_ps / 1000.0));
      return;
    end
    n = frame_notes[note];
    changed = (host ? n.destination_ip : n.source_ip) == ip_new;
    if (host)
      check("host_change_frame", n.checksum_ok && (n.destination_ip == ip_old || n.destination_ip == ip_new),
            $sformatf("write %.0f ns ahead: frame at %0t to %08x with a %s checksum, HOST_IP %08x to %08x",
                      lead_ps / 1000.0, n.start_time, n.destination_ip, n.checksum_ok ? "right" : "wrong", ip_old,
                      ip_new));
    else
      check("address_change_frame", n.checksum_ok && ((n.source_mac == mac_old && n.source_ip == ip_old)
            || source_between(n.source_mac, n.source_ip) || (n.source_mac == mac_new && n.source_ip == ip_new)),
            $sformatf("write %.0f ns ahead: frame at %0t from %012x %08x with a %s checksum, board %012x %08x to %012x %08x",
                      lead_ps / 1000.0, n.start_time, n.source_mac, n.source_ip, n.checksum_ok ? "right" : "wrong",
                      mac_old, ip_old, mac_new, ip_new));
  endtask

  // Bisection finds the lead at which the target frame first carries the change. The lead then sweeps from
  // 280 ns below that point to 400 ns above it in steps of 40 ns, so some changes land inside a frame header.
  task automatic address_sweep(bit host);
    string name = host ? "host_change_boundary" : "address_change_boundary";
    real low = 0.0;
    real high = 1.5 * slot_ps();
    real centre;
    bit changed_low, changed_high, changed, judged_low, judged_high, judged;
    int attempts = 2;
    int lead_max_ns;

    // planted fault: a longest lead too short for the change to reach the frame
    if ($value$plusargs("address_lead_max_ns=%d", lead_max_ns)) high = 1000.0 * lead_max_ns;
    address_set = 0;
    address_attempt(host, low, changed_low, judged_low);
    address_attempt(host, high, changed_high, judged_high);
    check(name, judged_low && judged_high && !changed_low && changed_high,
          $sformatf("leads of 0 and %.0f ns gave %s and %s frames", high / 1000.0,
                    changed_low ? "changed" : "unchanged", changed_high ? "changed" : "unchanged"));
    if (!(judged_low && judged_high && !changed_low && changed_high)) return;
    while (high - low > 40_000.0) begin
      centre = (low + high) / 2.0;
      address_attempt(host, centre, changed, judged);
      attempts++;
      if (!judged) return;
      if (changed) high = centre;
      else low = centre;
    end
    for (int step = -7; step <= 10; step++) begin
      real lead = low + 40_000.0 * step;
      address_attempt(host, lead > 0.0 ? lead : 0.0, changed, judged);
      attempts++;
    end
    $display("%s: the target frame carries the change from a lead of %.0f ns, %0d writes", host ? "HOST_IP" :
             "board addresses", high / 1000.0, attempts);
  endtask

  task automatic run_address_change();
    require("address_change_frame");
    require("address_change_boundary");
    require("host_change_frame");
    require("host_change_boundary");
    require("ipv4_checksum");
    require("eth_source");
    require("eth_destination");
    for (int p = 0; p < 16; p++) ep_rate_mbps[p] = p == 3 || p == 12 ? 100.0 : 0.0;
    address_macs = '{board_mac, 48'h0653_4300_10A0};
    address_ips = '{board_ip, 32'hC0A8_0AA0};
    address_host_ips = '{host_ip, 32'hC0A8_0A7B};
    open_session();
    wait_slots(2);
    address_sweep(0);
    address_sweep(1);
    wait_slots(4);
  endtask

  initial begin
    if (!$value$plusargs("eth_scenario=%s", name)) name = "check";
    if (!$value$plusargs("eth_min_slots=%d", min_slots)) min_slots = 2;
    if (!$value$plusargs("eth_up_timeout_us=%d", up_timeout_us)) up_timeout_us = 3000;
    void'($value$plusargs("complete_slots=%f", complete_slots));
    read_plusargs();
`ifndef TB_IDEAL_HUB
    // the board's own addresses come from its flash, a stored identity or the default of the unique ID
    if (!$test$plusargs("board_mac") && !$test$plusargs("eth_learn")) begin
      logic [47:0] mac;
      logic [31:0] ip;
      if (!flash_env_pkg::configured_identity(mac, ip)) begin
        mac = derived_mac(flash_env_pkg::configured_unique_id());
        ip = derived_ip(mac);
      end
      board_mac = mac;
      board_ip = ip;
    end
`endif
    require("eth_scenario_done");
    require("scoreboard_slot");
    require("eth_fcs");
    require("datagram_cut");

    // The timing flags are settled only after the first lock. The scenario starts some timeslots after the
    // board reports the lock, so that its resets do not meet the link-side scenario's own start, which sends
    // ADDR_ASSIGN and FAST_CMD at the lock.
    note_master_fault(1);
    #1;
    wait_all_up("power-up", 0);
    note_master_fault(0);
`ifndef TB_IDEAL_HUB
    wait_board_locked();
    wait_slots(8);
`endif
    wait_checked(0, min_slots, "after power-up");
    wait_checked(1, min_slots, "after power-up");

    case (name)
      "check":         ;
      "full_rate":     run_full_rate();
      "errors":        run_errors();
      "endpoint_loss": run_endpoint_loss();
      "link_down":     run_link_down();
      "reset_eth":     run_reset_eth();
      "reset_lane":    run_reset_lane();
      "reset_ctrl":    run_reset_ctrl();
      "reset_rx":      run_reset_rx();
      "control":       run_control();
      "control_cases": run_control_cases();
      "registers":     run_registers();
      "flash_interrupt": run_flash(1, 0);
      "flash_corrupt": run_flash(0, 1);
      "identity":      run_identity();
      "fast_queue":    run_fast_queue();
      "assign_resets": run_assign_resets();
      "reset_reply":   run_reset_reply();
      "relay_loss":    run_relay_loss();
      "boot_erase_fail": run_boot_erase_fail();
      "address_change": run_address_change();
      default:         failures.push_back({"unknown Ethernet scenario ", name});
    endcase

    sweep($realtime);
    $display("Ethernet: %0d and %0d frames sent to the board, %0d cut; host %0d requests, %0d replies, %0d retries",
             phy_frames_sent[0], phy_frames_sent[1], phy_frames_cut[0], u_host.requests_sent, u_host.replies_seen,
             u_host.retries);
    check("eth_scenario_done", 1);
    eth_scenario_done = 1;
  end

endmodule
