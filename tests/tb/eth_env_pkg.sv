package eth_env_pkg;

  import tb_env_pkg::*;

  typedef logic [7:0] byte_queue_t[$];

  // Ethernet frame as seen by a PHY model, without preamble, SFD and FCS
  typedef struct {
    int          port;
    byte_queue_t bytes;
    bit          fcs_ok;
    bit          cut;          // TX_ER, a short frame or no SFD
    real         start_time;
    real         end_time;
  } eth_frame_t;

  // control operation or result, and a parsed reply
  typedef struct {
    logic [7:0]  code;
    logic [7:0]  flags;
    logic [7:0]  status;
    logic [31:0] address;
    logic [31:0] data;
  } operation_t;

  typedef struct {
    logic [15:0] session;
    logic [15:0] sequence_number;
    logic [15:0] boot;
    logic [7:0]  status;
    operation_t  results[$];
    byte_queue_t bytes;
    real         time_ps;
  } reply_t;

  typedef operation_t operation_list_t[$];

  // a window in which a reset or a link event excuses lost data
  typedef struct {
    real   start;
    real   stop;
    bit    cut_frames;         // frames cut short on the wire are allowed
    bit    renumber;           // the timeslot numbering may restart
    string why;
  } excuse_t;

  // PHY settings, per Ethernet port
  real         phy_ppm[2] = '{37.0, -53.0};
  bit          phy_link[2] = '{1'b1, 1'b1};
  real         phy_tx_sample_ps = 2000.0;
  real         phy_setup_ps = 1000.0;
  real         phy_hold_ps = 1000.0;
  int          phy_cut_next[2] = '{-1, -1};
  bit          phy_ignore_tx[2];

  // frames for the PHY to send to the board, and the board's frames received
  byte_queue_t phy_send[2][$];
  real         phy_sent_time[2][$];
  eth_frame_t  phy_received[2][$];
  int          phy_frames_sent[2];
  int          phy_frames_cut[2];
  int          phy_tx_bad[2];
  int          phy_rx_cycles[2];
  int          phy_hold_until[2];
  int          phy_link_cycle[2];

  // addressing at the reset values of the register chapter, or from plusargs
  logic [47:0] board_mac = 48'h0253_4300_0000;
  logic [31:0] board_ip = 32'hC0A8_0A64;
  bit          board_known = 1;
  logic [47:0] board_mac_before;
  logic [31:0] board_ip_before;
  real         board_grace_until = -1.0;
  logic [47:0] host_mac = 48'hFFFF_FFFF_FFFF;
  logic [31:0] host_ip = 32'hC0A8_0A01;
  logic [15:0] host_port[2] = '{16'h5350, 16'h5351};
  bit          host_known[2] = '{1'b1, 1'b1};
  logic [47:0] host_mac_reset = 48'hFFFF_FFFF_FFFF;
  logic [31:0] host_ip_reset = 32'hC0A8_0A01;
  logic [15:0] host_port_reset[2] = '{16'h5350, 16'h5351};
  bit          host_reset_known[2] = '{1'b1, 1'b1};

  // previous addressing, accepted for a while after a change
  logic [47:0] host_mac_before;
  logic [31:0] host_ip_before;
  logic [15:0] host_port_before[2];
  real         addressing_grace_until = -1.0;

  // excused windows, checked data datagrams for the scoreboard, control replies for the host model
  typedef struct {
    int          stream;
    byte_queue_t payload;
    real         time_ps;
  } datagram_t;

  excuse_t     excuses[$];
  datagram_t   data_datagrams[$];
  eth_frame_t  control_replies[$];
  int          arp_replies[2];
  eth_frame_t  arp_frames[2][$];
  int          other_frames[2];
  bit          expect_id_zero[2];
  int          eth_tx_resets;

  // addresses and header checksum of every IPv4 frame from the board, with the board base of a datagram
  typedef struct {
    int          port;
    int          stream;
    real         start_time;
    real         end_time;
    logic [47:0] source_mac;
    logic [31:0] source_ip;
    logic [31:0] destination_ip;
    logic [31:0] board_base;
    bit          checksum_ok;
  } frame_note_t;

  frame_note_t frame_notes[$];

  // source pairs that a packet writing the board addresses one register at a time passes through
  logic [79:0] board_sources_between[$];

  function automatic bit source_between(logic [47:0] mac, logic [31:0] ip);
    foreach (board_sources_between[i]) if (board_sources_between[i] == {mac, ip}) return 1;
    return 0;
  endfunction

  // scenario progress
  bit          eth_scenario_done;
  bit          host_done = 1;
  bit          flash_done = 1;
  real         run_end_time;

  bit          ideal_windows;
  logic [31:0] previous_assign_base;

  // window 0 is local, windows 1 to 16 are the endpoints, each 1/32 of the assigned range
  function automatic logic [31:0] window_base(int port);
    return assign_base + (32'(port + 1) << (assign_size_log2 - 5));
  endfunction

  function automatic logic [31:0] endpoint_address(int port, int index);
    return window_base(port) + 32'(4 * index);
  endfunction

  // relayed accesses that reached an endpoint model
  function automatic int relay_count(int port, logic [31:0] address, logic [7:0] op);
    int n = 0;
    foreach (reg_requests[i])
      if (reg_requests[i].port == port && reg_requests[i].addr == address - window_base(port)
          && reg_requests[i].op == op) n++;
    return n;
  endfunction

  function automatic void add_excuse(real start, real stop, bit cut_frames, bit renumber, string why);
    excuses.push_back('{start, stop, cut_frames, renumber, why});
    if (verbose) $display("[%0t] excused %.0f..%.0f ns: %s", $realtime, start / 1000.0, stop / 1000.0, why);
  endfunction

  function automatic bit excused(real time_ps, output excuse_t found);
    foreach (excuses[i])
      if (time_ps >= excuses[i].start && time_ps <= excuses[i].stop) begin
        found = excuses[i];
        return 1;
      end
    return 0;
  endfunction

  function automatic bit excused_at(real time_ps);
    excuse_t found;
    return excused(time_ps, found);
  endfunction

  function automatic bit renumber_between(real from_ps, real to_ps);
    foreach (excuses[i])
      if (excuses[i].renumber && excuses[i].stop >= from_ps && excuses[i].start <= to_ps) return 1;
    return 0;
  endfunction

  // an excuse that is still open at the end of the run
  function automatic void close_excuse(string why);
    foreach (excuses[i])
      if (excuses[i].why == why && excuses[i].stop > $realtime + 1.0e12) excuses[i].stop = $realtime;
  endfunction

  function automatic void change_addressing(logic [47:0] mac, logic [31:0] ip, logic [15:0] port0,
                                            logic [15:0] port1, real grace_ps);
    host_mac_before = host_mac;
    host_ip_before = host_ip;
    host_port_before = host_port;
    host_mac = mac;
    host_ip = ip;
    host_port = '{port0, port1};
    host_known = '{1'b1, 1'b1};
    addressing_grace_until = $realtime + grace_ps;
  endfunction

  // a clk_ctrl reset returns the addressing registers to their reset values
  function automatic void addressing_to_reset(real grace_ps);
    if (host_reset_known[0] && host_reset_known[1]) begin
      change_addressing(host_mac_reset, host_ip_reset, host_port_reset[0], host_port_reset[1], grace_ps);
    end else begin
      host_known = '{1'b0, 1'b0};
      addressing_grace_until = $realtime + grace_ps;
    end
  endfunction

  function automatic logic [15:0] get16(input byte_queue_t b, input int at);
    return {b[at], b[at + 1]};
  endfunction

  function automatic logic [31:0] get32(input byte_queue_t b, input int at);
    return {b[at], b[at + 1], b[at + 2], b[at + 3]};
  endfunction

  function automatic logic [47:0] get48(input byte_queue_t b, input int at);
    return {b[at], b[at + 1], b[at + 2], b[at + 3], b[at + 4], b[at + 5]};
  endfunction

  function automatic void put16(ref byte_queue_t b, input logic [15:0] v);
    b.push_back(v[15:8]);
    b.push_back(v[7:0]);
  endfunction

  function automatic void put32(ref byte_queue_t b, input logic [31:0] v);
    for (int i = 3; i >= 0; i--) b.push_back(v[8 * i +: 8]);
  endfunction

  function automatic void put48(ref byte_queue_t b, input logic [47:0] v);
    for (int i = 5; i >= 0; i--) b.push_back(v[8 * i +: 8]);
  endfunction

  // ones' complement sum over an IPv4 header
  function automatic logic [15:0] ip_checksum(input byte_queue_t b, input int at, int length);
    logic [31:0] sum = 0;
    for (int i = 0; i < length; i += 2) sum += {b[at + i], b[at + i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic string hex(input byte_queue_t b, input int from, int count);
    string s = "";
    for (int i = from; i < from + count && i < b.size(); i++) s = {s, $sformatf("%02x", b[i])};
    return s;
  endfunction

  bit          plusargs_read;

  function automatic void read_plusargs();
    logic [63:0] value;
    if (plusargs_read) return;
    plusargs_read = 1;
    if ($test$plusargs("eth_learn")) begin
      board_known = 0;
      host_known = '{1'b0, 1'b0};
      host_reset_known = '{1'b0, 1'b0};
    end
    void'($value$plusargs("eth_ppm0=%f", phy_ppm[0]));
    void'($value$plusargs("eth_ppm1=%f", phy_ppm[1]));
    if ($value$plusargs("board_mac=%h", value)) begin
      board_mac = value[47:0];
      board_known = 1;
      if ($value$plusargs("board_ip=%h", value)) board_ip = value[31:0];
      else board_known = 0;
    end
    if ($value$plusargs("host_mac=%h", value)) begin
      host_mac = value[47:0];
      host_mac_reset = host_mac;
      if ($value$plusargs("host_ip=%h", value)) begin
        host_ip = value[31:0];
        host_ip_reset = host_ip;
        for (int s = 0; s < 2; s++) begin
          if ($value$plusargs(s == 0 ? "host_port0=%h" : "host_port1=%h", value)) begin
            host_port[s] = value[15:0];
            host_port_reset[s] = value[15:0];
            host_known[s] = 1;
            host_reset_known[s] = 1;
          end
        end
      end
    end
  endfunction

endpackage
