`timescale 1ns/1ps

module tb_mac;
  import concentrator_pkg::*;

  localparam logic [47:0] BOARD_MAC = 48'h02_5C_00_00_10_01;
  localparam logic [31:0] BOARD_IP  = 32'hC0A8_0A02;
  localparam logic [47:0] HOST_MAC  = 48'h02_5C_00_00_00_99;
  localparam logic [31:0] HOST_IP   = 32'hC0A8_0A01;
  localparam logic [15:0] HOST_PORT = 16'd40001;
  localparam logic [3:0]  STATUS_1000 = 4'b1101;
  localparam logic [3:0]  STATUS_100  = 4'b1011;

  logic clk_eth_tx = 1'b0;
  logic clk_ctrl = 1'b0;
  logic rst_eth_tx = 1'b1;
  logic rst_ctrl = 1'b1;

  always #4.0 clk_eth_tx = ~clk_eth_tx;
  always #10.0 clk_ctrl = ~clk_ctrl;

  // receive clock 100 ppm slow, stoppable
  logic rgmii_rxc = 1'b0;
  bit   rxc_running = 1'b1;

  always begin
    #4.0004;
    if (rxc_running)
      rgmii_rxc = ~rgmii_rxc;
  end

  // two MACs share the receive pins; port 1 only answers ARP and drops control datagrams
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  logic [1:0]  rgmii_txc;
  logic [1:0]  rgmii_tx_ctl;
  logic [3:0]  rgmii_txd[2];

  logic        data_valid = 1'b0;
  logic        data_ready;
  logic [7:0]  data_byte = '0;
  logic        data_last = 1'b0;
  logic        data_abort = 1'b0;

  logic        ctrl_rx_valid[2];
  logic        ctrl_rx_ready = 1'b0;
  logic [7:0]  ctrl_rx_byte[2];
  logic        ctrl_rx_last[2];
  logic        ctrl_rx_good[2];
  logic [47:0] ctrl_rx_src_mac[2];
  logic [31:0] ctrl_rx_src_ip[2];
  logic [15:0] ctrl_rx_src_port[2];

  logic        ctrl_tx_valid = 1'b0;
  logic        ctrl_tx_ready[2];
  logic [7:0]  ctrl_tx_byte = '0;
  logic        ctrl_tx_last = 1'b0;
  logic        ctrl_tx_notify = 1'b0;
  logic        ctrl_tx_sent[2];

  logic        link_ok[2];
  logic [1:0]  link_speed[2];
  logic [15:0] stat_tx_frames[2];
  logic [15:0] stat_rx_frames[2];
  logic [15:0] stat_rx_fcs_errors[2];
  logic [15:0] stat_rx_dropped[2];
  logic [15:0] stat_arp_replies[2];

  for (genvar port = 0; port < 2; port++) begin : g_mac
    eth_mac #(.PORT(port)) dut (
      .clk_eth_tx         (clk_eth_tx),
      .rst_eth_tx         (rst_eth_tx),
      .rgmii_txc          (rgmii_txc[port]),
      .rgmii_tx_ctl       (rgmii_tx_ctl[port]),
      .rgmii_txd          (rgmii_txd[port]),
      .rgmii_rxc          (rgmii_rxc),
      .rgmii_rx_ctl       (rgmii_rx_ctl),
      .rgmii_rxd          (rgmii_rxd),
      .board_mac          (BOARD_MAC + 48'(port)),
      .board_ip           (BOARD_IP + 32'(port)),
      .data_valid         (port == 0 ? data_valid : 1'b0),
      .data_ready         (),
      .data_byte          (data_byte),
      .data_last          (data_last),
      .data_abort         (data_abort),
      .clk_ctrl           (clk_ctrl),
      .rst_ctrl           (rst_ctrl),
      .ctrl_rx_valid      (ctrl_rx_valid[port]),
      .ctrl_rx_ready      (ctrl_rx_ready),
      .ctrl_rx_byte       (ctrl_rx_byte[port]),
      .ctrl_rx_last       (ctrl_rx_last[port]),
      .ctrl_rx_good       (ctrl_rx_good[port]),
      .ctrl_rx_src_mac    (ctrl_rx_src_mac[port]),
      .ctrl_rx_src_ip     (ctrl_rx_src_ip[port]),
      .ctrl_rx_src_port   (ctrl_rx_src_port[port]),
      .ctrl_tx_valid      (port == 0 ? ctrl_tx_valid : 1'b0),
      .ctrl_tx_ready      (ctrl_tx_ready[port]),
      .ctrl_tx_byte       (ctrl_tx_byte),
      .ctrl_tx_last       (ctrl_tx_last),
      .ctrl_tx_dst_mac    (HOST_MAC),
      .ctrl_tx_dst_ip     (HOST_IP),
      .ctrl_tx_dst_port   (HOST_PORT),
      .ctrl_tx_notify     (ctrl_tx_notify),
      .ctrl_tx_sent       (ctrl_tx_sent[port]),
      .link_ok            (link_ok[port]),
      .link_speed         (link_speed[port]),
      .stat_tx_frames     (stat_tx_frames[port]),
      .stat_rx_frames     (stat_rx_frames[port]),
      .stat_rx_fcs_errors (stat_rx_fcs_errors[port]),
      .stat_rx_dropped    (stat_rx_dropped[port]),
      .stat_arp_replies   (stat_arp_replies[port])
    );
  end

  assign data_ready = g_mac[0].dut.data_ready;

  task automatic fail(string reason);
    $display("FAIL: %s", reason);
    $fatal(1, "FAIL: %s", reason);
  endtask

  function automatic logic [31:0] crc_bytes(const ref logic [7:0] bytes[$], input int count);
    logic [31:0] crc = '1;
    for (int at = 0; at < count; at++)
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = (crc >> 1) ^ (((crc[0] ^ bytes[at][bit_index]) != 0) ? 32'hEDB88320 : 32'h0);
    return ~crc;
  endfunction

  function automatic int get16(const ref logic [7:0] bytes[$], input int at);
    return {bytes[at], bytes[at + 1]};
  endfunction

  function automatic logic [31:0] get32(const ref logic [7:0] bytes[$], input int at);
    return {bytes[at], bytes[at + 1], bytes[at + 2], bytes[at + 3]};
  endfunction

  function automatic logic [47:0] get48(const ref logic [7:0] bytes[$], input int at);
    return {bytes[at], bytes[at + 1], bytes[at + 2], bytes[at + 3], bytes[at + 4], bytes[at + 5]};
  endfunction

  function automatic int fold(int sum);
    while (sum > 16'hFFFF)
      sum = (sum & 16'hFFFF) + (sum >> 16);
    return sum;
  endfunction

  // PHY transmit side: samples each TXC edge after the PHY's internal delay
  typedef struct {
    logic [7:0] bytes[$];
    bit         fcs_ok;
    bit         errored;
    int         gap_before;
  } wire_frame_t;

  wire_frame_t sent[2][$];
  int          tx_ctl_falls = 0;

  always @(negedge rgmii_tx_ctl[0]) tx_ctl_falls++;

  for (genvar port = 0; port < 2; port++) begin : g_phy_tx
    logic [7:0] raw[$];
    bit         active = 1'b0;
    bit         errored = 1'b0;
    int         idle = 1000;
    logic       rise_ctl;
    logic [3:0] rise_data;

    always @(posedge rgmii_txc[port]) begin
      #2.0;
      rise_ctl  = rgmii_tx_ctl[port];
      rise_data = rgmii_txd[port];
    end

    always @(negedge rgmii_txc[port]) begin
      logic fall_ctl;
      logic [7:0] value;
      #2.0;
      fall_ctl = rgmii_tx_ctl[port];
      value    = {rgmii_txd[port], rise_data};
      if (rise_ctl) begin
        raw.push_back(value);
        if (rise_ctl ^ fall_ctl)
          errored = 1'b1;
        active = 1'b1;
      end else begin
        if (active) begin
          wire_frame_t frame;
          int start;
          frame.errored = errored;
          frame.gap_before = idle;
          start = 0;
          while (start < raw.size() && raw[start] == 8'h55)
            start++;
          if (start != 7 || raw.size() < 8 || raw[7] != 8'hD5)
            fail($sformatf("port %0d: preamble of %0d bytes", port, start));
          frame.bytes = raw[8:$];
          frame.fcs_ok = frame.bytes.size() >= 64 &&
                         crc_bytes(frame.bytes, frame.bytes.size() - 4) ==
                         {frame.bytes[frame.bytes.size() - 1], frame.bytes[frame.bytes.size() - 2],
                          frame.bytes[frame.bytes.size() - 3], frame.bytes[frame.bytes.size() - 4]};
          sent[port].push_back(frame);
          idle = 0;
        end
        raw.delete();
        errored = 1'b0;
        active = 1'b0;
        idle++;
      end
    end
  end

  // PHY receive side: data centred on both RXC edges, in-band status between frames
  logic [3:0] status = STATUS_1000;
  logic [7:0] rx_bytes[$];
  bit         rx_error_at[$];
  bit         rx_busy = 1'b0;
  logic [7:0] rx_current;
  bit         rx_current_valid;
  bit         rx_current_error;

  always @(posedge rgmii_rxc or negedge rgmii_rxc) begin
    if (!rgmii_rxc) begin
      if (rx_bytes.size() != 0) begin
        rx_current       = rx_bytes.pop_front();
        rx_current_error = rx_error_at.pop_front();
        rx_current_valid = 1'b1;
      end else begin
        rx_current_valid = 1'b0;
        rx_current_error = 1'b0;
      end
      rgmii_rx_ctl <= rx_current_valid;
      rgmii_rxd    <= rx_current_valid ? rx_current[3:0] : status;
    end else begin
      rgmii_rx_ctl <= rx_current_valid ^ rx_current_error;
      rgmii_rxd    <= rx_current_valid ? rx_current[7:4] : status;
    end
  end

  // Every receive input must reach its IDDRX1F through the fixed delay that matches the RXC
  // insertion, 39 taps in the DELAYG model.
  localparam real RX_INPUT_DELAY = 0.975;

  real rx_pad_edge [5] = '{-1.0, -1.0, -1.0, -1.0, -1.0};
  int  rx_delay_checks = 0;

  task automatic time_rx_input(input int pin);
    if (rx_pad_edge[pin] >= 0.0) begin
      if ($realtime - rx_pad_edge[pin] < RX_INPUT_DELAY - 0.001 || $realtime - rx_pad_edge[pin] > RX_INPUT_DELAY + 0.001)
        fail($sformatf("RGMII receive input %0d reaches its IDDRX1F %0.3f ns after the pad, expected %0.3f ns",
                       pin, $realtime - rx_pad_edge[pin], RX_INPUT_DELAY));
      rx_delay_checks++;
    end
  endtask

  // edge events, because Verilator turns a plain @(signal) block into logic without a time
  always @(posedge rgmii_rx_ctl or negedge rgmii_rx_ctl) rx_pad_edge[4] = $realtime;
  always @(posedge rgmii_rxd[3] or negedge rgmii_rxd[3]) rx_pad_edge[3] = $realtime;
  always @(posedge rgmii_rxd[2] or negedge rgmii_rxd[2]) rx_pad_edge[2] = $realtime;
  always @(posedge rgmii_rxd[1] or negedge rgmii_rxd[1]) rx_pad_edge[1] = $realtime;
  always @(posedge rgmii_rxd[0] or negedge rgmii_rxd[0]) rx_pad_edge[0] = $realtime;

  always @(posedge g_mac[0].dut.rx_pins.ctl_in.D or negedge g_mac[0].dut.rx_pins.ctl_in.D)
    time_rx_input(4);
  always @(posedge g_mac[0].dut.rx_pins.g_data[3].data_in.D or negedge g_mac[0].dut.rx_pins.g_data[3].data_in.D)
    time_rx_input(3);
  always @(posedge g_mac[0].dut.rx_pins.g_data[2].data_in.D or negedge g_mac[0].dut.rx_pins.g_data[2].data_in.D)
    time_rx_input(2);
  always @(posedge g_mac[0].dut.rx_pins.g_data[1].data_in.D or negedge g_mac[0].dut.rx_pins.g_data[1].data_in.D)
    time_rx_input(1);
  always @(posedge g_mac[0].dut.rx_pins.g_data[0].data_in.D or negedge g_mac[0].dut.rx_pins.g_data[0].data_in.D)
    time_rx_input(0);

  task automatic receive_frame(logic [7:0] frame[$], bit bad_fcs = 1'b0, int error_at = -1);
    logic [31:0] fcs;
    while (frame.size() < 60)
      frame.push_back(8'h00);
    fcs = crc_bytes(frame, frame.size());
    if (bad_fcs)
      fcs ^= 32'h1;
    while (rx_bytes.size() != 0)
      @(negedge rgmii_rxc);
    repeat (12) @(negedge rgmii_rxc);
    for (int at = 0; at < 7; at++) begin
      rx_bytes.push_back(8'h55);
      rx_error_at.push_back(1'b0);
    end
    rx_bytes.push_back(8'hD5);
    rx_error_at.push_back(1'b0);
    foreach (frame[at]) begin
      rx_bytes.push_back(frame[at]);
      rx_error_at.push_back(at == error_at);
    end
    for (int at = 0; at < 4; at++) begin
      rx_bytes.push_back(fcs[8 * at +: 8]);
      rx_error_at.push_back(1'b0);
    end
  endtask

  task automatic wait_receive_done();
    while (rx_bytes.size() != 0)
      @(negedge rgmii_rxc);
    repeat (40) @(posedge clk_eth_tx);
  endtask

  // frame builders
  function automatic void put16(ref logic [7:0] bytes[$], input int value);
    bytes.push_back(8'(value >> 8));
    bytes.push_back(8'(value));
  endfunction

  function automatic void put32(ref logic [7:0] bytes[$], input logic [31:0] value);
    for (int at = 3; at >= 0; at--)
      bytes.push_back(value[8 * at +: 8]);
  endfunction

  function automatic void put48(ref logic [7:0] bytes[$], input logic [47:0] value);
    for (int at = 5; at >= 0; at--)
      bytes.push_back(value[8 * at +: 8]);
  endfunction

  function automatic void arp_request(ref logic [7:0] bytes[$], input logic [31:0] target, input int operation = 1);
    bytes.delete();
    put48(bytes, 48'hFFFF_FFFF_FFFF);
    put48(bytes, HOST_MAC);
    put16(bytes, 16'h0806);
    put16(bytes, 16'h0001);
    put16(bytes, 16'h0800);
    bytes.push_back(8'd6);
    bytes.push_back(8'd4);
    put16(bytes, operation);
    put48(bytes, HOST_MAC);
    put32(bytes, HOST_IP);
    put48(bytes, 48'h0);
    put32(bytes, target);
  endfunction

  // corrupt: 0 none, 1 IPv4 checksum, 2 UDP checksum, 3 destination MAC, 4 UDP checksum left 0,
  // 5 other UDP port, 6 more-fragments flag
  function automatic void control_request(ref logic [7:0] bytes[$], input logic [7:0] payload[$],
                                          input logic [31:0] target, input int corrupt = 0);
    int sum;
    int udp_length = 8 + payload.size();
    bytes.delete();
    put48(bytes, corrupt == 3 ? 48'h02_5C_00_00_10_77 : BOARD_MAC + 48'(target - BOARD_IP));
    put48(bytes, HOST_MAC);
    put16(bytes, 16'h0800);
    put16(bytes, 16'h4500);
    put16(bytes, 20 + udp_length);
    put16(bytes, 16'h1234);
    put16(bytes, corrupt == 6 ? 16'h6000 : 16'h4000);
    put16(bytes, 16'h4011);
    put16(bytes, 0);
    put32(bytes, HOST_IP);
    put32(bytes, target);
    sum = 0;
    for (int at = 14; at < 34; at += 2)
      sum += get16(bytes, at);
    sum = ~fold(sum) & 16'hFFFF;
    if (corrupt == 1)
      sum ^= 16'h0100;
    bytes[24] = 8'(sum >> 8);
    bytes[25] = 8'(sum);
    put16(bytes, HOST_PORT);
    put16(bytes, corrupt == 5 ? UDP_CONTROL + 16'd1 : UDP_CONTROL);
    put16(bytes, udp_length);
    put16(bytes, 0);
    foreach (payload[at])
      bytes.push_back(payload[at]);
    sum = 17 + udp_length;
    for (int at = 26; at < 34 + udp_length; at += 2)
      sum += (at + 1 < 34 + udp_length) ? get16(bytes, at) : {bytes[at], 8'h00};
    sum = ~fold(sum) & 16'hFFFF;
    if (sum == 0)
      sum = 16'hFFFF;
    if (corrupt == 2)
      sum ^= 16'h0010;
    if (corrupt == 4)
      sum = 0;
    bytes[40] = 8'(sum >> 8);
    bytes[41] = 8'(sum);
  endfunction

  // control unit model
  typedef struct {
    logic [7:0]  bytes[$];
    bit          good;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
  } datagram_t;

  datagram_t delivered[2][$];
  int        ctrl_ready_percent = 100;

  for (genvar port = 0; port < 2; port++) begin : g_ctrl_rx
    logic [7:0] partial[$];
    always @(posedge clk_ctrl) begin
      if (rst_ctrl) begin
        partial.delete();
      end else if (ctrl_rx_valid[port] && ctrl_rx_ready) begin
        partial.push_back(ctrl_rx_byte[port]);
        if (ctrl_rx_last[port]) begin
          datagram_t datagram;
          datagram.bytes = partial;
          datagram.good  = ctrl_rx_good[port];
          datagram.mac   = ctrl_rx_src_mac[port];
          datagram.ip    = ctrl_rx_src_ip[port];
          datagram.port  = ctrl_rx_src_port[port];
          delivered[port].push_back(datagram);
          partial.delete();
        end
      end
    end
  end

  always @(posedge clk_ctrl)
    ctrl_rx_ready <= ($urandom_range(0, 99) < ctrl_ready_percent);

  // reply source on clk_ctrl, which gives a reply up after REPLY_WAIT cycles without progress, as the
  // control unit does
  localparam int REPLY_WAIT = 2000;

  logic [7:0] reply_queue[$];
  int         reply_stall = 0;
  int         replies_given_up = 0;

  always @(posedge clk_ctrl) begin
    if (rst_ctrl) begin
      ctrl_tx_valid <= 1'b0;
      if (ctrl_tx_ready[0])
        fail("ctrl_tx_ready high during rst_ctrl");
    end else begin
      if (ctrl_tx_ready[0] && rst_eth_tx)
        fail("ctrl_tx_ready high during rst_eth_tx");
      if (ctrl_tx_valid && ctrl_tx_ready[0]) begin
        void'(reply_queue.pop_front());
        reply_stall = 0;
      end
      if (ctrl_tx_valid && !ctrl_tx_ready[0] && reply_stall == REPLY_WAIT - 1) begin
        reply_queue.delete();
        reply_stall = 0;
        replies_given_up++;
        ctrl_tx_valid <= 1'b0;
      end else if (ctrl_tx_valid && !ctrl_tx_ready[0]) begin
        reply_stall++;
      end else if (reply_queue.size() != 0) begin
        ctrl_tx_valid <= 1'b1;
        ctrl_tx_byte  <= reply_queue[0];
        ctrl_tx_last  <= (reply_queue.size() == 1);
      end else begin
        ctrl_tx_valid <= 1'b0;
      end
    end
  end

  // a reply waiting when the transmit side leaves reset is taken in the first cycle after it
  logic held_before = 1'b0;
  int   first_cycle_takes = 0;
  int   takes_before;

  always @(negedge clk_ctrl) begin
    if (held_before && !g_mac[0].dut.g_control.control.held && ctrl_tx_valid && !rst_ctrl
        && !g_mac[0].dut.g_control.control.refusing) begin
      if (!ctrl_tx_ready[0])
        fail("reply waiting at the end of rst_eth_tx not taken in the first cycle after it");
      first_cycle_takes++;
    end
    held_before = g_mac[0].dut.g_control.control.held;
  end

  // data frame source on clk_eth_tx, a whole frame offered without gaps
  logic [7:0] data_queue[$];
  int         data_frames_pending = 0;
  int         data_lengths[$];
  bit         data_aborts[$];
  int         data_sent_bytes = 0;

  always @(posedge clk_eth_tx) begin
    if (rst_eth_tx) begin
      data_valid <= 1'b0;
      data_queue.delete();
      data_lengths.delete();
      data_aborts.delete();
      data_sent_bytes = 0;
      if (data_ready)
        fail("data_ready high during rst_eth_tx");
    end else begin
      if (data_valid && data_ready) begin
        void'(data_queue.pop_front());
        data_sent_bytes++;
        if (data_last) begin
          void'(data_lengths.pop_front());
          void'(data_aborts.pop_front());
          data_sent_bytes = 0;
        end
      end
      if (data_lengths.size() != 0) begin
        data_valid <= 1'b1;
        data_byte  <= data_queue[0];
        data_last  <= (data_sent_bytes == data_lengths[0] - 1);
        data_abort <= (data_sent_bytes == data_lengths[0] - 1) && data_aborts[0];
      end else begin
        data_valid <= 1'b0;
      end
    end
  end

  task automatic offer_data(int length, int seed, bit abort = 1'b0);
    for (int at = 0; at < length; at++)
      data_queue.push_back(at < 12 ? HOST_MAC[8 * (5 - at % 6) +: 8] : 8'(seed * 31 + at * 7));
    data_lengths.push_back(length);
    data_aborts.push_back(abort);
  endtask

  // checks on sent frames
  int checked[2] = '{0, 0};

  task automatic expect_arp_reply(int port, wire_frame_t frame);
    if (!frame.fcs_ok || frame.errored || frame.bytes.size() != 64)
      fail($sformatf("port %0d ARP reply: FCS, error or length %0d", port, frame.bytes.size()));
    if (get48(frame.bytes, 0) != HOST_MAC || get48(frame.bytes, 6) != BOARD_MAC + port ||
        get16(frame.bytes, 12) != 16'h0806 || get16(frame.bytes, 14) != 1 || get16(frame.bytes, 16) != 16'h0800 ||
        frame.bytes[18] != 6 || frame.bytes[19] != 4 || get16(frame.bytes, 20) != 2 ||
        get48(frame.bytes, 22) != BOARD_MAC + port || get32(frame.bytes, 28) != BOARD_IP + port ||
        get48(frame.bytes, 32) != HOST_MAC || get32(frame.bytes, 38) != HOST_IP)
      fail($sformatf("port %0d ARP reply fields", port));
    for (int at = 42; at < 60; at++)
      if (frame.bytes[at] != 0)
        fail("ARP reply padding");
  endtask

  task automatic expect_control_reply(wire_frame_t frame, logic [7:0] payload[$]);
    int sum;
    int length = payload.size();
    if (!frame.fcs_ok || frame.errored)
      fail("control reply FCS or error");
    if (frame.bytes.size() != ((42 + length < 60) ? 64 : 46 + length))
      fail($sformatf("control reply length %0d", frame.bytes.size()));
    if (get48(frame.bytes, 0) != HOST_MAC || get48(frame.bytes, 6) != BOARD_MAC || get16(frame.bytes, 12) != 16'h0800)
      fail("control reply Ethernet header");
    if (get16(frame.bytes, 14) != 16'h4500 || get16(frame.bytes, 16) != 28 + length ||
        get16(frame.bytes, 20) != 16'h4000 || get16(frame.bytes, 22) != 16'h4011 ||
        get32(frame.bytes, 26) != BOARD_IP || get32(frame.bytes, 30) != HOST_IP)
      fail("control reply IPv4 header");
    sum = 0;
    for (int at = 14; at < 34; at += 2)
      sum += get16(frame.bytes, at);
    if (fold(sum) != 16'hFFFF)
      fail("control reply IPv4 checksum");
    if (get16(frame.bytes, 34) != UDP_CONTROL || get16(frame.bytes, 36) != HOST_PORT ||
        get16(frame.bytes, 38) != 8 + length || get16(frame.bytes, 40) != 0)
      fail("control reply UDP header");
    foreach (payload[at])
      if (frame.bytes[42 + at] != payload[at])
        fail($sformatf("control reply payload byte %0d", at));
  endtask

  task automatic expect_data_frame(wire_frame_t frame, int length, int seed);
    if (!frame.fcs_ok || frame.errored)
      fail("data frame FCS or error");
    if (frame.bytes.size() != ((length < 60) ? 64 : length + 4))
      fail($sformatf("data frame length %0d for %0d", frame.bytes.size(), length));
    for (int at = 12; at < length; at++)
      if (frame.bytes[at] != 8'(seed * 31 + at * 7))
        fail($sformatf("data frame byte %0d", at));
    for (int at = length; at < 60; at++)
      if (frame.bytes[at] != 0)
        fail("padding not zero");
    if (frame.gap_before < 12)
      fail($sformatf("inter-frame gap of %0d bytes", frame.gap_before));
  endtask

  task automatic wait_eth(int cycles);
    repeat (cycles) @(posedge clk_eth_tx);
  endtask

  task automatic wait_ctrl(int cycles);
    repeat (cycles) @(posedge clk_ctrl);
  endtask

  task automatic wait_tx_idle();
    int quiet = 0;
    while (quiet < 64) begin
      @(posedge clk_eth_tx);
      if (g_mac[0].dut.tx_en || g_mac[0].dut.transmitter.state != 0 || data_lengths.size() != 0 ||
          reply_queue.size() != 0 || g_mac[0].dut.tx_desc_valid || g_mac[0].dut.g_control.reply_desc_valid)
        quiet = 0;
      else
        quiet++;
    end
    wait_eth(8);
  endtask

  logic [7:0]  frame[$];
  logic [7:0]  payload[$];
  logic [7:0]  reply[$];
  int          mark;
  int          mark1;
  int          count_before;
  int          arp_seen;
  int          reply_seen;
  int          data_seen;
  int          lengths[$];
  int          falls_before;

  initial begin
    wait_ctrl(70);
    rst_eth_tx = 1'b0;
    rst_ctrl = 1'b0;

    // in-band status
    wait_eth(400);
    if (!link_ok[0] || link_speed[0] != 2'b10)
      fail("link_ok not raised at 1000 Mb/s");
    status = STATUS_100;
    wait_eth(100);
    if (link_ok[0] || link_speed[0] != 2'b01)
      fail("100 Mb/s not reported as link down");
    status = STATUS_1000;
    wait_eth(100);
    rxc_running = 1'b0;
    wait_eth(400);
    if (link_ok[0])
      fail("link_ok held with the receive clock stopped");
    rxc_running = 1'b1;
    wait_eth(400);
    if (!link_ok[0])
      fail("link_ok not restored");
    $display("link status: 1000 up, 100 down, receive clock loss down");

    // data frames with padding, FCS and gap
    mark = sent[0].size();
    offer_data(100, 1);
    offer_data(20, 2);
    offer_data(1514, 3);
    offer_data(60, 4);
    offer_data(300, 5, 1'b1);
    offer_data(70, 6);
    wait_tx_idle();
    if (sent[0].size() != mark + 6)
      fail($sformatf("%0d data frames on the wire", sent[0].size() - mark));
    if (sent[0][mark + 4].fcs_ok || !sent[0][mark + 4].errored || sent[0][mark + 4].bytes.size() != 304)
      fail("frame ended with data_abort not sent with a bad FCS and TX_ER");
    expect_data_frame(sent[0][mark + 5], 70, 6);
    expect_data_frame(sent[0][mark], 100, 1);
    expect_data_frame(sent[0][mark + 1], 20, 2);
    expect_data_frame(sent[0][mark + 2], 1514, 3);
    expect_data_frame(sent[0][mark + 3], 60, 4);
    if (stat_tx_frames[0] != 5)
      fail("stat_tx_frames");
    $display("data frames: padding, FCS, gap and data_abort checked");

    // ARP on both ports
    mark = sent[0].size();
    mark1 = sent[1].size();
    arp_request(frame, BOARD_IP);
    receive_frame(frame);
    arp_request(frame, BOARD_IP + 1);
    receive_frame(frame);
    arp_request(frame, BOARD_IP + 7);
    receive_frame(frame);
    arp_request(frame, BOARD_IP);
    receive_frame(frame, 1'b1);
    arp_request(frame, BOARD_IP, 2);
    receive_frame(frame);
    wait_receive_done();
    wait_tx_idle();
    if (sent[0].size() != mark + 1 || sent[1].size() != mark1 + 1)
      fail($sformatf("ARP replies: %0d on port 0, %0d on port 1", sent[0].size() - mark, sent[1].size() - mark1));
    expect_arp_reply(0, sent[0][mark]);
    expect_arp_reply(1, sent[1][mark1]);
    if (stat_arp_replies[0] != 1 || stat_arp_replies[1] != 1 || stat_rx_fcs_errors[0] != 1)
      fail("ARP or FCS error counters");
    $display("ARP: replies on both ports, other address, ARP reply and bad FCS ignored");

    // control request and reply
    payload.delete();
    for (int at = 0; at < 41; at++)
      payload.push_back(8'(at * 3 + 1));
    control_request(frame, payload, BOARD_IP);
    receive_frame(frame);
    control_request(frame, payload, BOARD_IP + 1);
    receive_frame(frame);
    wait_receive_done();
    wait_ctrl(200);
    if (delivered[0].size() != 1 || delivered[1].size() != 0)
      fail("control datagram not delivered on port 0 only");
    if (!delivered[0][0].good || delivered[0][0].bytes != payload || delivered[0][0].mac != HOST_MAC ||
        delivered[0][0].ip != HOST_IP || delivered[0][0].port != HOST_PORT)
      fail("control datagram content or source");
    if (stat_rx_dropped[1] != 1)
      fail("control datagram on port 1 not counted as dropped");
    mark = sent[0].size();
    reply.delete();
    for (int at = 0; at < 396; at++)
      reply.push_back(8'(at ^ 8'h5A));
    reply_queue = reply;
    wait_tx_idle();
    if (sent[0].size() != mark + 1)
      fail("control reply not sent");
    expect_control_reply(sent[0][mark], reply);
    mark = sent[0].size();
    reply.delete();
    for (int at = 0; at < 12; at++)
      reply.push_back(8'(at + 100));
    reply_queue = reply;
    wait_tx_idle();
    expect_control_reply(sent[0][mark], reply);
    $display("control: request delivered with its source, replies of 396 and 12 bytes sent");

    // receive filter
    count_before = delivered[0].size();
    control_request(frame, payload, BOARD_IP, 1);
    receive_frame(frame);
    control_request(frame, payload, BOARD_IP, 2);
    receive_frame(frame);
    control_request(frame, payload, BOARD_IP, 3);
    receive_frame(frame);
    control_request(frame, payload, BOARD_IP, 5);
    receive_frame(frame);
    control_request(frame, payload, BOARD_IP, 6);
    receive_frame(frame);
    control_request(frame, payload, BOARD_IP + 9);
    receive_frame(frame);
    control_request(frame, payload, BOARD_IP);
    receive_frame(frame, 1'b1);
    control_request(frame, payload, BOARD_IP);
    receive_frame(frame, 1'b0, 50);
    payload.push_back(8'hEE);
    control_request(frame, payload, BOARD_IP, 4);
    receive_frame(frame);
    control_request(frame, payload, BOARD_IP);
    receive_frame(frame);
    wait_receive_done();
    wait_ctrl(400);
    if (delivered[0].size() != count_before + 2)
      fail($sformatf("filter: %0d datagrams delivered, expected 2", delivered[0].size() - count_before));
    if (!delivered[0][count_before].good || delivered[0][count_before].bytes != payload ||
        !delivered[0][count_before + 1].good || delivered[0][count_before + 1].bytes != payload)
      fail("datagrams with and without UDP checksum");
    $display("filter: bad IPv4 and UDP checksums, other MAC, IP and port, fragment, bad FCS and RX_ER dropped");

    // payload lengths across the header, word and frame-size boundaries
    lengths = '{1, 2, 3, 4, 5, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 61, 62, 63, 64, 65,
                100, 101, 255, 256, 1000, 1471, 1472};
    foreach (lengths[k]) begin
      count_before = delivered[0].size();
      payload.delete();
      for (int at = 0; at < lengths[k]; at++)
        payload.push_back(8'($urandom));
      control_request(frame, payload, BOARD_IP, (k % 3 == 2) ? 4 : 0);
      receive_frame(frame);
      wait_receive_done();
      wait_ctrl(lengths[k] + 100);
      if (delivered[0].size() != count_before + 1 || !delivered[0][count_before].good ||
          delivered[0][count_before].bytes != payload)
        fail($sformatf("control datagram with %0d payload bytes", lengths[k]));
    end
    $display("control: %0d payload lengths from 1 to 1,472 bytes delivered", lengths.size());

    // arbitration: ARP and a control reply between back-to-back data frames
    mark = sent[0].size();
    for (int seed = 10; seed < 16; seed++)
      offer_data(1000, seed);
    wait_eth(300);
    arp_request(frame, BOARD_IP);
    receive_frame(frame);
    reply.delete();
    for (int at = 0; at < 100; at++)
      reply.push_back(8'(at));
    reply_queue = reply;
    wait_receive_done();
    wait_tx_idle();
    if (sent[0].size() != mark + 8)
      fail($sformatf("arbitration: %0d frames, expected 8", sent[0].size() - mark));
    arp_seen = 0;
    reply_seen = 0;
    data_seen = 0;
    for (int at = mark; at < sent[0].size(); at++) begin
      if (get16(sent[0][at].bytes, 12) == 16'h0806) begin
        expect_arp_reply(0, sent[0][at]);
        arp_seen++;
        if (data_seen == 6)
          fail("ARP reply waited for every data frame");
      end else if (get16(sent[0][at].bytes, 34) == UDP_CONTROL) begin
        expect_control_reply(sent[0][at], reply);
        reply_seen++;
        if (data_seen == 6)
          fail("control reply waited for every data frame");
      end else begin
        expect_data_frame(sent[0][at], 1000, 10 + data_seen);
        data_seen++;
      end
    end
    if (arp_seen != 1 || reply_seen != 1)
      fail("arbitration counts");
    $display("arbitration: ARP and control reply placed between data frames");

    // an ARP request and a second reply both waiting behind a long reply
    mark = sent[0].size();
    reply.delete();
    for (int at = 0; at < 1400; at++)
      reply.push_back(8'(at * 9));
    reply_queue = reply;
    payload.delete();
    for (int at = 0; at < 50; at++)
      payload.push_back(8'(at + 33));
    wait (reply_queue.size() == 0);
    @(posedge clk_ctrl);
    wait (!ctrl_tx_valid);
    reply_queue = payload;
    wait (g_mac[0].dut.transmitter.state == 2 && g_mac[0].dut.transmitter.grant == 0);
    arp_request(frame, BOARD_IP);
    receive_frame(frame);
    wait_receive_done();
    wait_tx_idle();
    if (sent[0].size() != mark + 3)
      fail($sformatf("%0d frames for a reply, an ARP reply and a reply", sent[0].size() - mark));
    expect_control_reply(sent[0][mark], reply);
    expect_arp_reply(0, sent[0][mark + 1]);
    expect_control_reply(sent[0][mark + 2], payload);
    $display("arbitration: ARP reply ahead of a waiting control reply");

    // a notified reply behind a data frame and an ARP reply is reported sent only once its frame has left
    // the pins, a plain reply leaves the report alone, and the transmit reset clears it
    if (ctrl_tx_sent[0] || ctrl_tx_sent[1])
      fail("ctrl_tx_sent high before any notified reply");
    mark = sent[0].size();
    falls_before = tx_ctl_falls;
    offer_data(1500, 30);
    wait (g_mac[0].dut.transmitter.state == 2 && g_mac[0].dut.transmitter.grant == 1);
    arp_request(frame, BOARD_IP);
    receive_frame(frame);
    wait (g_mac[0].dut.reply.arp_mode && g_mac[0].dut.reply.state != 0);
    reply.delete();
    for (int at = 0; at < 80; at++)
      reply.push_back(8'(at * 7 + 3));
    ctrl_tx_notify = 1'b1;
    reply_queue = reply;
    wait (reply_queue.size() == 0);
    @(posedge clk_ctrl);
    wait (!ctrl_tx_valid);
    ctrl_tx_notify = 1'b0;
    wait (ctrl_tx_sent[0]);
    if (tx_ctl_falls != falls_before + 3)
      fail($sformatf("notified reply reported sent after %0d frames had left the pins, expected 3",
                     tx_ctl_falls - falls_before));
    wait_receive_done();
    wait_tx_idle();
    if (sent[0].size() != mark + 3)
      fail($sformatf("%0d frames for a data frame, an ARP reply and a notified reply", sent[0].size() - mark));
    expect_data_frame(sent[0][mark], 1500, 30);
    expect_arp_reply(0, sent[0][mark + 1]);
    expect_control_reply(sent[0][mark + 2], reply);
    reply.delete();
    for (int at = 0; at < 20; at++)
      reply.push_back(8'(at + 1));
    reply_queue = reply;
    wait_tx_idle();
    wait_ctrl(4);
    if (!ctrl_tx_sent[0] || ctrl_tx_sent[1])
      fail("ctrl_tx_sent changed by a plain reply");
    @(negedge clk_eth_tx);
    rst_eth_tx = 1'b1;
    wait_eth(40);
    @(negedge clk_eth_tx);
    rst_eth_tx = 1'b0;
    wait_ctrl(4);
    if (ctrl_tx_sent[0])
      fail("ctrl_tx_sent not cleared by the transmit reset");
    wait_eth(400);
    $display("reply sent: reported after its frame left the pins, behind a data frame and an ARP reply");

    // reset of clk_ctrl alone while a reply is on the wire
    mark = sent[0].size();
    reply.delete();
    for (int at = 0; at < 1400; at++)
      reply.push_back(8'(at * 5));
    reply_queue = reply;
    wait (g_mac[0].dut.transmitter.state == 2 && g_mac[0].dut.transmitter.grant == 0 &&
          g_mac[0].dut.transmitter.length > 40);
    wait_eth(200);
    @(negedge clk_ctrl);
    rst_ctrl = 1'b1;
    reply_queue.delete();
    wait_ctrl(64);
    @(negedge clk_ctrl);
    reply.delete();
    for (int at = 0; at < 30; at++)
      reply.push_back(8'(at + 7));
    reply_queue = reply;
    ctrl_tx_valid = 1'b1;
    ctrl_tx_byte  = reply[0];
    ctrl_tx_last  = 1'b0;
    rst_ctrl = 1'b0;
    #1;
    if (ctrl_tx_ready[0])
      fail("ctrl_tx_ready high in the first cycle after rst_ctrl");
    wait_tx_idle();
    if (sent[0].size() != mark + 2)
      fail($sformatf("ctrl reset: %0d frames, expected 2", sent[0].size() - mark));
    if (sent[0][mark].fcs_ok || !sent[0][mark].errored)
      fail("reply cut by rst_ctrl not ended with a bad FCS and TX_ER");
    expect_control_reply(sent[0][mark + 1], reply);
    $display("clk_ctrl reset: reply on the wire ended with a bad FCS, reply from the first cycle sent whole");

    // reset of clk_ctrl alone while a control datagram arrives
    count_before = delivered[0].size();
    payload.delete();
    for (int at = 0; at < 1000; at++)
      payload.push_back(8'(at * 3));
    control_request(frame, payload, BOARD_IP);
    receive_frame(frame);
    wait (g_mac[0].dut.receiver.deliver && g_mac[0].dut.receiver.index > 200);
    @(negedge clk_ctrl);
    rst_ctrl = 1'b1;
    wait_ctrl(64);
    @(negedge clk_ctrl);
    rst_ctrl = 1'b0;
    wait_receive_done();
    wait_ctrl(300);
    if (delivered[0].size() != count_before)
      fail("datagram arriving during rst_ctrl was delivered");
    payload.delete();
    for (int at = 0; at < 64; at++)
      payload.push_back(8'(at * 5));
    control_request(frame, payload, BOARD_IP);
    receive_frame(frame);
    wait_receive_done();
    wait_ctrl(300);
    if (delivered[0].size() != count_before + 1 || !delivered[0][count_before].good ||
        delivered[0][count_before].bytes != payload) begin
      fail("datagram after rst_ctrl");
    end
    $display("clk_ctrl reset: datagram arriving under the reset dropped, the next one delivered");

    // reset of clk_eth_tx alone in a data frame, with a reply waiting and a datagram being delivered
    ctrl_ready_percent = 5;
    payload.delete();
    for (int at = 0; at < 600; at++)
      payload.push_back(8'(at * 11));
    control_request(frame, payload, BOARD_IP);
    receive_frame(frame);
    wait_receive_done();
    wait (g_mac[0].dut.g_control.control.delivering);
    count_before = delivered[0].size();
    mark = sent[0].size();
    offer_data(1500, 20);
    wait (g_mac[0].dut.transmitter.state == 2 && g_mac[0].dut.transmitter.grant == 1);
    reply.delete();
    for (int at = 0; at < 50; at++)
      reply.push_back(8'(at + 200));
    ctrl_tx_notify = 1'b1;
    reply_queue = reply;
    wait (reply_queue.size() == 0 && g_mac[0].dut.tx_desc_valid);
    ctrl_tx_notify = 1'b0;
    wait_eth(100);
    takes_before = first_cycle_takes;
    @(negedge clk_eth_tx);
    rst_eth_tx = 1'b1;
    wait_ctrl(4);

    // a reply offered during the reset is not taken
    reply.delete();
    for (int at = 0; at < 30; at++)
      reply.push_back(8'(at + 90));
    reply_queue = reply;
    wait_eth(130);
    if (reply_queue.size() != reply.size())
      fail($sformatf("%0d reply bytes taken during rst_eth_tx", reply.size() - reply_queue.size()));
    @(negedge clk_eth_tx);
    offer_data(80, 21);
    data_valid = 1'b1;
    data_byte  = data_queue[0];
    data_last  = 1'b0;
    rst_eth_tx = 1'b0;
    #1;
    if (data_ready)
      fail("data_ready high in the first cycle after rst_eth_tx");

    // the reply is still offered when the reset ends and goes out whole
    ctrl_ready_percent = 100;
    wait_tx_idle();
    wait_ctrl(100);
    if (sent[0].size() != mark + 3)
      fail($sformatf("eth reset: %0d frames, expected the cut frame, a data frame and a reply",
                     sent[0].size() - mark));
    if (sent[0][mark].fcs_ok)
      fail("frame cut by rst_eth_tx passed its FCS");
    reply_seen = 0;
    data_seen = 0;
    for (int at = mark + 1; at < sent[0].size(); at++) begin
      if (get16(sent[0][at].bytes, 12) == 16'h0800 && get16(sent[0][at].bytes, 34) == UDP_CONTROL) begin
        expect_control_reply(sent[0][at], reply);
        reply_seen++;
      end else begin
        expect_data_frame(sent[0][at], 80, 21);
        data_seen++;
      end
    end
    if (reply_seen != 1 || data_seen != 1 || replies_given_up != 0 || first_cycle_takes - takes_before != 1)
      fail($sformatf("eth reset: %0d replies, %0d data frames, %0d replies given up, %0d taken in the first cycle",
                     reply_seen, data_seen, replies_given_up, first_cycle_takes - takes_before));
    if (delivered[0].size() != count_before + 1 || delivered[0][count_before].good)
      fail("datagram under delivery not ended with ctrl_rx_good low");
    if (ctrl_tx_sent[0])
      fail("a notified reply lost in rst_eth_tx reported sent");
    $display("clk_eth_tx reset: frame cut, waiting reply lost, reply offered during the reset refused");
    $display("clk_eth_tx reset: that reply and a first-cycle frame sent whole after it, open datagram ended bad");

    // a reply cut by the reset is refused to its end and given up, and the next reply goes out whole
    mark = sent[0].size();
    reply.delete();
    for (int at = 0; at < 1400; at++)
      reply.push_back(8'(at * 3));
    reply_queue = reply;
    wait (reply_queue.size() < 1000);
    @(negedge clk_eth_tx);
    rst_eth_tx = 1'b1;
    wait_eth(40);
    @(negedge clk_eth_tx);
    rst_eth_tx = 1'b0;
    wait_ctrl(REPLY_WAIT / 2);
    if (reply_queue.size() == 0 || replies_given_up != 0)
      fail("the rest of a reply cut by rst_eth_tx was taken");
    wait (replies_given_up == 1);
    @(posedge clk_ctrl);
    reply.delete();
    for (int at = 0; at < 40; at++)
      reply.push_back(8'(at + 60));
    reply_queue = reply;
    wait_tx_idle();
    wait_ctrl(100);
    for (int at = mark; at < sent[0].size(); at++)
      if (sent[0][at].fcs_ok && at != sent[0].size() - 1)
        fail("part of a reply cut by rst_eth_tx was sent as a good frame");
    if (sent[0].size() == mark)
      fail("no frame after a reply cut by rst_eth_tx");
    expect_control_reply(sent[0][sent[0].size() - 1], reply);
    $display("clk_eth_tx reset: reply cut in the middle refused to its end, the next reply sent whole");

    // receiver still works after the reset
    payload.delete();
    for (int at = 0; at < 20; at++)
      payload.push_back(8'(at));
    count_before = delivered[0].size();
    control_request(frame, payload, BOARD_IP);
    receive_frame(frame);
    wait_receive_done();
    wait_ctrl(200);
    if (delivered[0].size() != count_before + 1 || !delivered[0][count_before].good ||
        delivered[0][count_before].bytes != payload)
      fail("control datagram after reset");

    if (rx_delay_checks < 1000)
      fail($sformatf("only %0d RGMII receive input edges timed", rx_delay_checks));
    $display("RGMII receive input delay: %0d edges at %0.3f ns", rx_delay_checks, RX_INPUT_DELAY);

    $display("PASS");
    $finish;
  end

  initial begin
    #5ms;
    fail("time-out");
  end

endmodule
