`timescale 1ns/1ps

module tb_framer;
  import concentrator_pkg::*;

  localparam int          STREAM     = 1;
  localparam logic [47:0] BOARD_MAC  = 48'h02_5C_00_00_10_01;
  localparam logic [47:0] HOST_MAC   = 48'h02_5C_00_00_00_99;
  localparam logic [31:0] BOARD_IP   = 32'hC0A8_0A02;
  localparam logic [31:0] HOST_IP    = 32'hC0A8_0A01;
  localparam logic [15:0] HOST_PORT  = 16'd40000;
  localparam logic [31:0] BOARD_BASE = 32'h0012_3400;
  localparam int          FULL_SLOT  = 15392;

  logic clk_lane = 1'b0;
  logic clk_eth_tx = 1'b0;
  logic rst_lane = 1'b1;
  logic rst_eth_tx = 1'b1;

  always #4.895 clk_lane = ~clk_lane;
  always #4.0 clk_eth_tx = ~clk_eth_tx;

  logic        ts_valid = 1'b0;
  logic        ts_ready;
  logic [31:0] ts_data = '0;
  logic        ts_first = 1'b0;
  logic        ts_last = 1'b0;
  logic        link_ok = 1'b1;
  logic        frame_valid;
  logic        frame_ready = 1'b0;
  logic [7:0]  frame_data;
  logic        frame_last;
  logic        frame_abort;
  logic [15:0] stat_datagrams;
  logic [15:0] stat_discarded_slots;
  logic [13:0] stat_fill_words;
  logic        header_busy;

  // addresses in use, changed only between headers as the top does
  typedef struct packed {
    logic [47:0] board_mac;
    logic [31:0] board_ip;
    logic [47:0] host_mac;
    logic [31:0] host_ip;
    logic [15:0] host_port;
  } addresses_t;

  addresses_t addresses = '{BOARD_MAC, BOARD_IP, HOST_MAC, HOST_IP, HOST_PORT};
  addresses_t address_sets[$] = '{'{BOARD_MAC, BOARD_IP, HOST_MAC, HOST_IP, HOST_PORT}};
  addresses_t next_addresses;
  bit         address_pending = 1'b0;
  logic       header_idle = 1'b0;

  always @(posedge clk_eth_tx) begin
    header_idle <= !header_busy;
    if (header_idle && address_pending) begin
      addresses <= next_addresses;
      address_pending = 1'b0;
    end
  end

  udp_framer #(.STREAM(STREAM)) dut (
    .clk_lane             (clk_lane),
    .rst_lane             (rst_lane),
    .clk_eth_tx           (clk_eth_tx),
    .rst_eth_tx           (rst_eth_tx),
    .ts_valid             (ts_valid),
    .ts_ready             (ts_ready),
    .ts_data              (ts_data),
    .ts_first             (ts_first),
    .ts_last              (ts_last),
    .board_mac            (addresses.board_mac),
    .board_ip             (addresses.board_ip),
    .host_mac             (addresses.host_mac),
    .host_ip              (addresses.host_ip),
    .host_port            (addresses.host_port),
    .board_base           (BOARD_BASE),
    .link_ok              (link_ok),
    .frame_valid          (frame_valid),
    .frame_ready          (frame_ready),
    .frame_data           (frame_data),
    .frame_last           (frame_last),
    .frame_abort          (frame_abort),
    .header_busy          (header_busy),
    .stat_datagrams       (stat_datagrams),
    .stat_discarded_slots (stat_discarded_slots),
    .stat_fill_words      (stat_fill_words)
  );

  // slot source
  typedef struct packed {
    logic [31:0] data;
    logic        first;
    logic        last;
  } word_t;

  word_t       words[$];
  int          stall_percent = 20;
  int          slot_length[int];
  logic [31:0] slot_flags[int];

  function automatic logic [7:0] slot_byte(int number, int offset);
    return 8'((number * 37) ^ (offset * 13) ^ (offset >> 7));
  endfunction

  task automatic push_slot(int number, int length, logic [31:0] flags);
    word_t word;
    slot_length[number] = length;
    slot_flags[number]  = flags;
    word = '{data: 32'(number), first: 1'b1, last: 1'b0};
    words.push_back(word);
    word = '{data: flags, first: 1'b0, last: 1'b0};
    words.push_back(word);
    word = '{data: 32'(length), first: 1'b0, last: length == 0};
    words.push_back(word);
    for (int offset = 0; offset < length; offset += 4) begin
      word.data  = {slot_byte(number, offset), slot_byte(number, offset + 1),
                    slot_byte(number, offset + 2), slot_byte(number, offset + 3)};
      word.first = 1'b0;
      word.last  = (offset + 4 >= length);
      words.push_back(word);
    end
  endtask

  always @(posedge clk_lane) begin
    if (rst_lane) begin
      ts_valid <= 1'b0;
      if (ts_ready)
        $fatal(1, "FAIL: ts_ready high during rst_lane");
    end else begin
      if (ts_valid && ts_ready)
        void'(words.pop_front());
      if (ts_valid && !ts_ready) begin
        // offered word stays
      end else if (words.size() != 0 && $urandom_range(0, 99) >= stall_percent) begin
        ts_valid <= 1'b1;
        ts_data  <= words[0].data;
        ts_first <= words[0].first;
        ts_last  <= words[0].last;
      end else begin
        ts_valid <= 1'b0;
      end
    end
  end

  // MAC-like sink: 24 byte times between frames, or a slow reader
  typedef struct {
    logic [7:0] bytes[$];
    bit         abort;
  } frame_t;

  logic [7:0] current[$];
  frame_t     frames[$];
  int         hold = 0;
  bit         slow_sink = 1'b0;
  int         sink_divider = 8;
  int         cut_frames = 0;

  always @(posedge clk_eth_tx) begin
    if (rst_eth_tx) begin
      if (current.size() != 0)
        cut_frames++;
      current.delete();
      frame_ready <= 1'b0;
      hold = 24;
    end else begin
      if (frame_valid && frame_ready) begin
        current.push_back(frame_data);
        if (frame_last) begin
          frame_t frame;
          frame.bytes = current;
          frame.abort = frame_abort;
          frames.push_back(frame);
          current.delete();
          hold = 24;
        end
      end
      if (hold > 0) begin
        hold--;
        frame_ready <= 1'b0;
      end else if (slow_sink) begin
        frame_ready <= ($urandom_range(0, sink_divider - 1) == 0);
      end else begin
        frame_ready <= 1'b1;
      end
    end
  end

  // frame checker
  typedef struct {
    int number;
    int index;
    int offset;
    int length;
    bit loss;
    bit abort;
    int ip_id;
  } seen_t;

  seen_t seen[$];
  int    expected_id = 0;
  int    good_frames = 0;
  int    aborted_frames = 0;

  function automatic int get16(const ref logic [7:0] bytes[$], input int at);
    return {bytes[at], bytes[at + 1]};
  endfunction

  function automatic int get32(const ref logic [7:0] bytes[$], input int at);
    return {bytes[at], bytes[at + 1], bytes[at + 2], bytes[at + 3]};
  endfunction

  task automatic fail(string reason);
    $display("FAIL: %s", reason);
    $fatal(1, "FAIL: %s", reason);
  endtask

  task automatic check_frame(frame_t frame);
    seen_t       record;
    int          sum;
    int          number;
    int          length;
    int          offset;
    int          data_length;
    logic [7:0]  flags;
    logic [31:0] builder;
    logic [7:0]  expected_flags;
    addresses_t  used;
    bit          known;

    record.abort = frame.abort;
    record.ip_id = -1;
    if (frame.abort) begin
      aborted_frames++;
      seen.push_back(record);
      return;
    end
    if (frame.bytes.size() < 74)
      fail($sformatf("frame of %0d bytes", frame.bytes.size()));

    // Ethernet and IPv4, every address from one set
    used = '{{frame.bytes[6], frame.bytes[7], frame.bytes[8], frame.bytes[9], frame.bytes[10], frame.bytes[11]},
             32'(get32(frame.bytes, 26)),
             {frame.bytes[0], frame.bytes[1], frame.bytes[2], frame.bytes[3], frame.bytes[4], frame.bytes[5]},
             32'(get32(frame.bytes, 30)), 16'(get16(frame.bytes, 36))};
    known = 1'b0;
    foreach (address_sets[set])
      known |= used == address_sets[set];
    if (!known)
      fail($sformatf("addresses %012h %08h %012h %08h %0d are not one set that was applied",
                     used.board_mac, used.board_ip, used.host_mac, used.host_ip, used.host_port));
    if (get16(frame.bytes, 12) != 16'h0800)
      fail("Ethernet header");
    if (frame.bytes[14] != 8'h45 || frame.bytes[15] != 8'h00 || get16(frame.bytes, 16) != frame.bytes.size() - 14 ||
        get16(frame.bytes, 20) != 16'h4000 || frame.bytes[22] != 8'd64 || frame.bytes[23] != 8'd17)
      fail("IPv4 header fields");
    sum = 0;
    for (int at = 14; at < 34; at += 2)
      sum += get16(frame.bytes, at);
    while (sum > 16'hFFFF)
      sum = (sum & 16'hFFFF) + (sum >> 16);
    if (sum != 16'hFFFF)
      fail($sformatf("IPv4 header checksum, folded sum %h", sum));
    record.ip_id = get16(frame.bytes, 18);
    if (record.ip_id != (expected_id & 16'hFFFF))
      fail($sformatf("IPv4 identification %0d, expected %0d", record.ip_id, expected_id));

    // UDP
    if (get16(frame.bytes, 34) != UDP_DATA_BASE + STREAM || get16(frame.bytes, 38) != frame.bytes.size() - 34 || get16(frame.bytes, 40) != 0)
      fail("UDP header");

    // timeslot header
    number = get32(frame.bytes, 46);
    if (!slot_length.exists(number))
      fail($sformatf("unknown timeslot %0d", number));
    length  = slot_length[number];
    builder = slot_flags[number];
    offset  = get32(frame.bytes, 62);
    flags   = frame.bytes[45];
    data_length = frame.bytes.size() - 74;
    record.number = number;
    record.index  = get16(frame.bytes, 50);
    record.offset = offset;
    record.length = data_length;
    record.loss   = flags[HDR_LOSS];
    if (get16(frame.bytes, 42) != HDR_MAGIC || frame.bytes[44] != HDR_VERSION)
      fail("magic or version");
    if (frame.bytes[52] != STREAM || frame.bytes[53] != 8'd8 ||
        {frame.bytes[54], frame.bytes[55], frame.bytes[56]} != builder[23:0] || frame.bytes[57] != 8'h00)
      fail("stream, record count or masks");
    if (get32(frame.bytes, 58) != length || get32(frame.bytes, 66) != BOARD_BASE || get32(frame.bytes, 70) != 0)
      fail("slot length, board base or correction log");
    if (offset != record.index * DGRAM_DATA_MAX)
      fail($sformatf("offset %0d for datagram %0d", offset, record.index));
    if (data_length != ((length - offset > DGRAM_DATA_MAX) ? DGRAM_DATA_MAX : length - offset))
      fail($sformatf("timeslot %0d datagram %0d carries %0d bytes", number, record.index, data_length));
    expected_flags = 8'h00;
    expected_flags[HDR_UNTIMED]     = builder[24 + HDR_UNTIMED];
    expected_flags[HDR_JUMP]        = builder[24 + HDR_JUMP];
    expected_flags[HDR_TS_MISMATCH] = builder[24 + HDR_TS_MISMATCH];
    expected_flags[HDR_FIRST]       = (record.index == 0);
    expected_flags[HDR_LAST]        = (offset + data_length == length);
    expected_flags[HDR_LOSS]        = flags[HDR_LOSS];
    if (flags != expected_flags)
      fail($sformatf("flags %h, expected %h", flags, expected_flags));
    for (int at = 0; at < data_length; at++)
      if (frame.bytes[74 + at] != slot_byte(number, offset + at))
        fail($sformatf("timeslot %0d byte %0d", number, offset + at));

    good_frames++;
    seen.push_back(record);
  endtask

  always @(posedge clk_eth_tx) begin
    while (frames.size() != 0) begin
      check_frame(frames[0]);
      void'(frames.pop_front());
      expected_id++;
    end
    if (rst_eth_tx)
      expected_id = 0;
  end

  // helpers
  task automatic wait_lane(int cycles);
    repeat (cycles) @(posedge clk_lane);
  endtask

  task automatic wait_eth(int cycles);
    repeat (cycles) @(posedge clk_eth_tx);
  endtask

  task automatic drain(int limit_us);
    int waited = 0;
    while ((words.size() != 0 || dut.sender.state != 0 || dut.out_desc_valid || dut.desc_valid ||
            dut.packetizer.state != 0) && waited < limit_us * 125) begin
      @(posedge clk_eth_tx);
      waited++;
    end
    wait_eth(200);
    if (waited >= limit_us * 125)
      fail("framer did not drain");
  endtask

  task automatic expect_sequence(int first_seen, int numbers[$], string what);
    int at = first_seen;
    foreach (numbers[slot]) begin
      int length = slot_length[numbers[slot]];
      int count = (length + DGRAM_DATA_MAX - 1) / DGRAM_DATA_MAX;
      if (count == 0)
        count = 1;
      for (int index = 0; index < count; index++) begin
        if (at >= seen.size())
          fail($sformatf("%s: timeslot %0d datagram %0d missing", what, numbers[slot], index));
        if (seen[at].abort || seen[at].number != numbers[slot] || seen[at].index != index)
          fail($sformatf("%s: got timeslot %0d datagram %0d abort %0d, expected %0d/%0d", what,
                         seen[at].number, seen[at].index, seen[at].abort, numbers[slot], index));
        at++;
      end
    end
    if (at != seen.size())
      fail($sformatf("%s: %0d extra datagrams", what, seen.size() - at));
  endtask

  int mark;
  int discarded_before;
  int numbers[$];
  time started;
  int wire_bytes;
  int bubble_count;

  initial begin
    wait_eth(20);
    rst_eth_tx = 1'b0;
    wait_lane(120);
    @(negedge clk_lane);
    rst_lane = 1'b0;
    wait_lane(5);

    // normal operation, several slot sizes
    mark = seen.size();
    push_slot(1, 3000, 32'h01_00_00_00);
    push_slot(2, 32, 32'h00_81_02_00);
    push_slot(3, DGRAM_DATA_MAX, 32'h40_00_00_04);
    push_slot(4, DGRAM_DATA_MAX + 4, 32'h02_00_00_00);
    push_slot(5, FULL_SLOT, 32'h00_00_00_00);
    drain(2000);
    numbers = '{1, 2, 3, 4, 5};
    expect_sequence(mark, numbers, "normal");
    if (!seen[mark].loss)
      fail("first datagram after reset without loss flag");
    for (int at = mark + 1; at < seen.size(); at++)
      if (seen[at].loss)
        fail("loss flag without loss");
    if (stat_datagrams != good_frames)
      fail("stat_datagrams");
    $display("normal: %0d datagrams checked", seen.size() - mark);

    // link down discards whole slots
    link_ok = 1'b0;
    wait_lane(10);
    discarded_before = stat_discarded_slots;
    mark = seen.size();
    push_slot(10, 200, 32'h0);
    push_slot(11, 5000, 32'h0);
    drain(200);
    if (seen.size() != mark)
      fail("datagram sent while link_ok low");
    if (stat_discarded_slots != discarded_before + 2)
      fail("discarded slots not counted");
    link_ok = 1'b1;
    wait_lane(10);
    push_slot(12, 100, 32'h0);
    drain(200);
    numbers = '{12};
    expect_sequence(mark, numbers, "after link down");
    if (!seen[mark].loss)
      fail("no loss flag after discarded slots");
    $display("link down: 2 slots discarded and counted, loss flag set");

    // throughput with a gigabit MAC behind
    stall_percent = 0;
    mark = seen.size();
    push_slot(40, FULL_SLOT, 32'h0);
    push_slot(41, FULL_SLOT, 32'h0);
    wait (seen.size() > mark);
    started = $time;
    wait (seen.size() >= mark + 22);
    wire_bytes = 0;
    for (int at = mark + 1; at < mark + 22; at++)
      wire_bytes += 74 + seen[at].length + 24;
    $display("throughput: 21 datagrams in %0.2f us, %0d wire bytes, %0.1f %% of line rate",
             real'($time - started) / 1000.0, wire_bytes, 100.0 * wire_bytes * 8.0 / real'($time - started));
    if (real'($time - started) > 1.01 * wire_bytes * 8.0)
      fail("framer does not keep the MAC at line rate");
    drain(200);
    stall_percent = 20;

    // reset of clk_eth_tx alone in mid-frame, with the lane side blocked on a full buffer
    slow_sink = 1'b1;
    mark = seen.size();
    push_slot(20, FULL_SLOT, 32'h0);
    push_slot(21, FULL_SLOT, 32'h0);
    wait (dut.packetizer.state == 4 && !dut.word_ready);
    wait (current.size() > 100);
    discarded_before = stat_discarded_slots;
    mark = seen.size();
    rst_eth_tx = 1'b1;
    wait_eth(130);
    @(negedge clk_eth_tx);
    rst_eth_tx = 1'b0;
    slow_sink = 1'b0;
    wait (words.size() == 0);
    push_slot(22, 3000, 32'h0);
    drain(400);
    if (cut_frames != 1)
      fail("open frame not cut by the reset");
    if (stat_discarded_slots != discarded_before + 1)
      fail("slot cut by the flush not counted");
    numbers = '{22};
    expect_sequence(mark, numbers, "after clk_eth_tx reset");
    if (!seen[mark].loss || seen[mark].ip_id != 0)
      fail("first datagram after clk_eth_tx reset: loss flag or identification");
    $display("clk_eth_tx reset: frame cut, slot counted, no stale datagram, loss flag set");

    // reset of clk_lane alone in mid-frame, then a slot offered in the first cycle after it
    slow_sink = 1'b1;
    mark = seen.size();
    push_slot(30, FULL_SLOT, 32'h0);
    wait (current.size() > 200);
    @(negedge clk_lane);
    rst_lane = 1'b1;
    words.delete();
    wait_lane(110);
    push_slot(31, 2000, 32'h0);
    ts_valid = 1'b1;
    ts_data  = words[0].data;
    ts_first = 1'b1;
    ts_last  = 1'b0;
    @(negedge clk_lane);
    rst_lane = 1'b0;
    #1;
    if (ts_ready)
      fail("ts_ready high in the first cycle after rst_lane");
    slow_sink = 1'b0;
    drain(400);
    if (aborted_frames != 1)
      fail($sformatf("%0d aborted frames after clk_lane reset, expected 1", aborted_frames));
    while (seen.size() > mark && !seen[mark].abort) begin
      if (seen[mark].number != 30)
        fail("unexpected datagram before the abort");
      mark++;
    end
    mark++;
    numbers = '{31};
    expect_sequence(mark, numbers, "after clk_lane reset");
    if (!seen[mark].loss)
      fail("first datagram after clk_lane reset without loss flag");
    $display("clk_lane reset: open frame aborted, slot from the first cycle delivered whole");

    // reset of clk_lane alone while a frame is still in its Ethernet header
    slow_sink = 1'b1;
    sink_divider = 16;
    mark = seen.size();
    push_slot(32, 3000, 32'h0);
    wait (dut.sender.state == 1 && dut.sender.index > 2);
    @(negedge clk_lane);
    rst_lane = 1'b1;
    words.delete();
    wait_lane(110);
    @(negedge clk_lane);
    rst_lane = 1'b0;
    push_slot(33, 3000, 32'h0);
    slow_sink = 1'b0;
    sink_divider = 8;
    drain(400);
    if (aborted_frames != 2)
      fail("frame in its header not aborted by the clk_lane reset");
    while (seen.size() > mark && !seen[mark].abort)
      mark++;
    mark++;
    numbers = '{33};
    expect_sequence(mark, numbers, "after clk_lane reset in a header");
    $display("clk_lane reset in a frame header: frame aborted, next slot delivered whole");

    // addresses changed while datagrams of every length are sent
    mark = seen.size();
    fork
      for (int number = 50; number < 90; number++)
        push_slot(number, $urandom_range(3000, 4), 32'h0);
      while (words.size() != 0 || seen.size() == mark) begin
        #($urandom_range(100, 4));
        next_addresses = '{48'({$urandom, $urandom}), $urandom, 48'({$urandom, $urandom}), $urandom, 16'($urandom)};
        address_sets.push_back(next_addresses);
        address_pending = 1'b1;
      end
    join
    drain(400);
    $display("address changes: %0d sets applied during %0d datagrams", address_sets.size(), seen.size() - mark);
    if (address_sets.size() < 20)
      fail("too few address changes");

    $display("%0d good and %0d aborted frames checked", good_frames, aborted_frames);
    $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    fail("time-out");
  end

endmodule
