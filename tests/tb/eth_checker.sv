package eth_checker_pkg;

  import concentrator_pkg::*;
  import tb_env_pkg::*;
  import eth_env_pkg::*;

  logic [15:0] last_id[2];
  int          bad_seen[2];
  bit          last_id_valid[2];
  int          data_frames[2];
  int          learned;

  function automatic bit addressing_ok(int stream, logic [47:0] mac, logic [31:0] ip, logic [15:0] udp_port);
    bit now_ok = mac == host_mac && ip == host_ip && udp_port == host_port[stream];
    bit before_ok = mac == host_mac_before && ip == host_ip_before && udp_port == host_port_before[stream];
    return now_ok || (before_ok && $realtime < addressing_grace_until);
  endfunction

  function automatic void check_data(eth_frame_t f, int stream, logic [15:0] id, logic [15:0] dst_port);
    logic [7:0] payload[$];
    logic [47:0] dst_mac = get48(f.bytes, 0);
    logic [31:0] dst_ip = get32(f.bytes, 30);

    check("eth_stream_port", stream == f.port,
          $sformatf("stream %0d datagram on Ethernet port %0d", stream, f.port));

    // destination from the registers, learned once when no plusarg gave it
    if (!host_known[stream] && $realtime >= addressing_grace_until) begin
      host_mac = dst_mac;
      host_ip = dst_ip;
      host_port[stream] = dst_port;
      host_known[stream] = 1;
      if (!host_reset_known[stream]) begin
        host_mac_reset = dst_mac;
        host_ip_reset = dst_ip;
        host_port_reset[stream] = dst_port;
        host_reset_known[stream] = 1;
      end
      learned++;
      if (verbose) $display("[%0t] stream %0d destination learned: %012x %08x port %04x", $realtime, stream,
                            dst_mac, dst_ip, dst_port);
    end
    if (host_known[stream])
      check("eth_destination", addressing_ok(stream, dst_mac, dst_ip, dst_port),
            $sformatf("stream %0d to %012x %08x port %04x, registers give %012x %08x port %04x", stream, dst_mac,
                      dst_ip, dst_port, host_mac, host_ip, host_port[stream]));

    // identification counts every datagram started, aborted ones too, and restarts at 0 after a transmit reset
    if (expect_id_zero[stream]) begin
      check("ip_identification", id == 0, $sformatf("stream %0d: identification %04x after a reset", stream, id));
      expect_id_zero[stream] = 0;
    end else if (last_id_valid[stream]) begin
      logic [15:0] step = id - last_id[stream];
      int skipped = int'(step) - 1;
      check("ip_identification", skipped >= 0 && skipped <= phy_tx_bad[f.port] - bad_seen[f.port],
            $sformatf("stream %0d: identification %04x after %04x with %0d bad frames between", stream, id,
                      last_id[stream], phy_tx_bad[f.port] - bad_seen[f.port]));
    end
    bad_seen[f.port] = phy_tx_bad[f.port];
    last_id[stream] = id;
    last_id_valid[stream] = 1;
    data_frames[stream]++;

    payload = f.bytes[42:$];
    data_datagrams.push_back('{stream, payload, f.end_time});
  endfunction

  function automatic void check_frame(eth_frame_t f);
    logic [15:0] ether_type, total, id, fragment, src_port, dst_port, udp_length, udp_checksum;
    logic [47:0] src_mac;
    logic [31:0] src_ip;
    int frame_bytes;
    string where = $sformatf("Ethernet %0d frame at %0t", f.port, f.end_time);

    if (f.bytes.size() < 60) return;
    src_mac = get48(f.bytes, 6);
    ether_type = get16(f.bytes, 12);
    if (ether_type == 16'h0806) begin
      arp_replies[f.port]++;
      arp_frames[f.port].push_back(f);
      return;
    end
    check("eth_type", ether_type == 16'h0800, $sformatf("%s: type %04x", where, ether_type));
    if (ether_type != 16'h0800) return;

    // IPv4
    total = get16(f.bytes, 16);
    id = get16(f.bytes, 18);
    fragment = get16(f.bytes, 20);
    frame_bytes = 14 + int'(total);
    check("ipv4_header", f.bytes[14] == 8'h45 && f.bytes[15] == 8'h00 && fragment == 16'h4000
          && f.bytes[22] == 8'd64 && f.bytes[23] == 8'd17,
          $sformatf("%s: IPv4 %s", where, hex(f.bytes, 14, 20)));
    check("ipv4_length", total >= 28 && (f.bytes.size() == frame_bytes || (frame_bytes < 60 && f.bytes.size() == 60)),
          $sformatf("%s: total length %0d in a frame of %0d bytes", where, total, f.bytes.size()));
    check("ipv4_checksum", ip_checksum(f.bytes, 14, 20) == 16'h0000, $sformatf("%s: header checksum", where));
    if (total < 28 || f.bytes.size() < frame_bytes) return;

    // source addressing is the board's own
    src_ip = get32(f.bytes, 26);
    if (!board_known) begin
      board_mac = src_mac;
      board_ip = src_ip;
      board_known = 1;
    end
    check("eth_source", (src_mac == board_mac && src_ip == board_ip) || ($realtime < board_grace_until
          && ((src_mac == board_mac_before && src_ip == board_ip_before) || source_between(src_mac, src_ip))),
          $sformatf("%s: source %012x %08x, board is %012x %08x", where, src_mac, src_ip, board_mac, board_ip));

    // UDP, no checksum
    src_port = get16(f.bytes, 34);
    dst_port = get16(f.bytes, 36);
    udp_length = get16(f.bytes, 38);
    udp_checksum = get16(f.bytes, 40);
    check("udp_header", udp_length == total - 16'd20 && udp_checksum == 16'h0000,
          $sformatf("%s: UDP length %0d for total %0d, checksum %04x", where, udp_length, total, udp_checksum));
    f.bytes = f.bytes[0:frame_bytes - 1];
    frame_notes.push_back('{f.port, src_port == UDP_DATA_BASE || src_port == UDP_DATA_BASE + 16'd1
                            ? int'(src_port - UDP_DATA_BASE) : -1, f.start_time, f.end_time, src_mac, src_ip,
                            get32(f.bytes, 30), frame_bytes >= 70 ? get32(f.bytes, 66) : 32'h0,
                            ip_checksum(f.bytes, 14, 20) == 16'h0000});

    if (src_port == UDP_DATA_BASE || src_port == UDP_DATA_BASE + 16'd1) begin
      check("ipv4_data_length", total > 16'd60, $sformatf("%s: total length %0d", where, total));
      check_data(f, int'(src_port - UDP_DATA_BASE), id, dst_port);
    end else if (src_port == UDP_CONTROL) begin
      check("control_reply_port", f.port == 0, $sformatf("%s: control reply on Ethernet port %0d", where, f.port));
      control_replies.push_back(f);
    end else begin
      other_frames[f.port]++;
      check("eth_unexpected", 0, $sformatf("%s: UDP from port %04x", where, src_port));
    end
  endfunction

endpackage
