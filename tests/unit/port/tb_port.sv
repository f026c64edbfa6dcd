`timescale 1ns/1ps
module tb_port #(
  parameter int SLOT = concentrator_pkg::SLOT_CHARS
);

  import concentrator_pkg::*;

  localparam int N = 5;
  localparam int N_BASE = 3;
  localparam int SLOT_CYCLES = SLOT * 10 / 4;
  localparam int TICK_OFFSET = SLOT_CYCLES / 25 * 5;
  localparam int ADJUST = 7;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  task automatic fail(input string reason);
    $display("FAIL: %s", reason);
    $fatal(1, reason);
  endtask

  // timing reference
  logic [2:0]  frame_phase = '0;
  logic        slot_tick = 1'b0;
  logic [31:0] slot_ts = 32'h00001230;
  logic [7:0]  slot_flags = '0;
  bit          mismatch_ts [int];
  longint      cycle = 0;
  longint      tick_cycle [int];
  int          tick_offset = TICK_OFFSET;
  int          extra_flags_ts = -1;
  logic [7:0]  extra_flags = '0;

  always @(posedge clk) begin
    if (rst) begin
      frame_phase <= '0;
      cycle       <= 0;
      slot_tick   <= 1'b0;
    end else begin
      frame_phase <= frame_phase == 3'd4 ? 3'd0 : frame_phase + 3'd1;
      cycle       <= cycle + 1;
      slot_tick   <= (cycle + 1) % SLOT_CYCLES == tick_offset;
      if ((cycle + 1) % SLOT_CYCLES == tick_offset) begin
        slot_ts <= slot_ts + 32'd1;
        slot_flags <= ((slot_ts + 32'd1) % 32'd7 == 0 ? 8'h04 : 8'h00)
                      | (int'(slot_ts + 32'd1) == extra_flags_ts ? extra_flags : 8'h00);
        if ((slot_ts + 32'd1) % 32'd7 == 0) mismatch_ts[int'(slot_ts + 32'd1)] = 1;
        tick_cycle[int'(slot_ts + 32'd1)] = cycle + 1;
      end
    end
  end

  // ports and endpoints
  logic [3:0]  rx_bits [N];
  logic [3:0]  tx_bits [N];
  logic        rx_loadn [N], rx_move [N], rx_dir [N];
  logic        tx_loadn [N], tx_move [N], tx_dir [N];
  logic        fc_valid;
  logic [7:0]  fc_cmd;
  logic        fc_room [N];
  logic        assign_valid = 1'b0;
  logic [31:0] assign_base = '0;
  logic        relay_req_valid [N];
  logic        relay_req_ready [N];
  logic [7:0]  relay_req_tag [N];
  logic        relay_rsp_valid [N];
  logic [7:0]  relay_rsp_tag [N];
  logic [7:0]  relay_rsp_status [N];
  logic [31:0] relay_rsp_data [N];
  logic        head_valid [N];
  logic [31:0] head_ts [N];
  logic [7:0]  head_flags [N];
  logic [15:0] head_len [N];
  logic        rec_grant [N];
  logic        rec_valid [N];
  logic [31:0] rec_data [N];
  logic        rec_last [N];
  logic        link_up [N];
  logic [3:0]  stat_state [N];
  logic [15:0] stat_rt_bits [N];
  logic [6:0]  stat_rt_taps [N];
  logic [15:0] stat_comp_bits [N];
  logic [6:0]  stat_comp_taps [N];
  logic [6:0]  stat_rx_tap [N];
  logic [15:0] stat_crc [N], stat_code [N], stat_missing [N], stat_late [N], stat_retrains [N];
  logic        rst_port [N];

  // cables of about 2 m, 24 m and 61 m, eye phases spread over the bit, and
  // two ports whose upstream edges jitter evenly, leaving eyes of 56 and 64 taps
  localparam int DOWN [N] = '{10300, 120450, 305120, 20000, 45010};
  localparam int PHASE [N] = '{700, 700, 700, 700, 700};
  localparam int JITTER [N] = '{300, 300, 300, 550, 450};
  localparam bit UNIFORM [N] = '{0, 0, 0, 1, 1};

  for (genvar p = 0; p < N; p++) begin : lane
    downstream_port #(.PORT_INDEX(p), .SLOT(SLOT)) dut (
      .clk_lane(clk), .rst_lane(rst), .rst_port(rst_port[p]),
      .rx_bits(rx_bits[p]), .rx_delay_loadn(rx_loadn[p]), .rx_delay_move(rx_move[p]),
      .rx_delay_dir(rx_dir[p]), .rx_delay_cflag(1'b0),
      .tx_bits(tx_bits[p]), .tx_delay_loadn(tx_loadn[p]), .tx_delay_move(tx_move[p]),
      .tx_delay_dir(tx_dir[p]), .tx_delay_cflag(1'b0),
      .frame_phase(frame_phase), .slot_tick(slot_tick), .slot_ts(slot_ts), .slot_flags(slot_flags),
      .slot_adjust_bits(5'(ADJUST)), .latency_bits(16'(LATENCY_BITS)),
      .fc_valid(fc_valid), .fc_cmd(fc_cmd), .fc_room(fc_room[p]), .assign_valid(assign_valid),
      .assign_base(assign_base + 32'(p) * 32'h10000), .assign_size_log2(8'd16),
      .relay_req_valid(relay_req_valid[p]), .relay_req_ready(relay_req_ready[p]),
      .relay_req_tag(relay_req_tag[p]), .relay_req_op(REG_OP_READ),
      .relay_req_addr(32'h00000100 + 32'(p)), .relay_req_data(32'h0),
      .relay_rsp_valid(relay_rsp_valid[p]), .relay_rsp_tag(relay_rsp_tag[p]),
      .relay_rsp_status(relay_rsp_status[p]), .relay_rsp_data(relay_rsp_data[p]),
      .head_valid(head_valid[p]), .head_ts(head_ts[p]), .head_flags(head_flags[p]),
      .head_len(head_len[p]), .rec_grant(rec_grant[p]), .rec_valid(rec_valid[p]),
      .rec_data(rec_data[p]), .rec_last(rec_last[p]),
      .link_up(link_up[p]), .stat_state(stat_state[p]),
      .stat_round_trip_bits(stat_rt_bits[p]), .stat_round_trip_taps(stat_rt_taps[p]),
      .stat_comp_bits(stat_comp_bits[p]), .stat_comp_taps(stat_comp_taps[p]),
      .stat_rx_tap(stat_rx_tap[p]), .stat_crc_errors(stat_crc[p]), .stat_code_errors(stat_code[p]),
      .stat_missing(stat_missing[p]), .stat_late(stat_late[p]), .stat_retrains(stat_retrains[p]),
      .stat_field(3'd0), .stat_word()
    );

    tb_endpoint #(.PORT(p), .SLOT(SLOT), .DOWN_PS(DOWN[p]), .UP_PS(DOWN[p]), .SAMPLE_PS(PHASE[p]),
                  .JITTER_PS(JITTER[p]), .UNIFORM(UNIFORM[p])) endpoint (
      .clk(clk), .rst(rst), .tx_bits(tx_bits[p]), .rx_bits(rx_bits[p]),
      .rx_delay_loadn(rx_loadn[p]), .rx_delay_move(rx_move[p]), .rx_delay_dir(rx_dir[p]),
      .tx_delay_loadn(tx_loadn[p]), .tx_delay_move(tx_move[p]), .tx_delay_dir(tx_dir[p])
    );
  end

  // Fast commands reach the ports from sync_gen through a side stage, and
  // the ports' room flags go back through it, as in the top level.
  logic       fc_in_valid = 1'b0;
  logic [7:0] fc_in_cmd = '0;
  logic       fc_master_valid = 1'b0;
  logic [7:0] fc_master_cmd = '0;
  logic       queue_valid;
  logic [7:0] queue_cmd;
  logic       side_room;

  sync_gen #(.SLOT(SLOT)) fast_queue (
    .clk_lane(clk), .rst_lane(rst), .frame_phase(),
    .sync_valid(1'b0), .sync_ts(32'h0), .sync_flags(8'h00), .sync_bit(5'd0),
    .locked(1'b0), .holdover(1'b0), .restored(1'b0),
    .slot_tick(), .slot_ts(), .slot_flags(), .slot_adjust_bits(), .latency_bits(),
    .fc_in_valid(fc_in_valid), .fc_in_cmd(fc_in_cmd),
    .fc_master_valid(fc_master_valid), .fc_master_cmd(fc_master_cmd),
    .fc_room(side_room), .fc_valid(queue_valid), .fc_cmd(queue_cmd),
    .stat_slots(), .stat_jumps()
  );

  side_stage fast_stage (
    .clk_lane(clk), .rst_in(rst), .rst_out(),
    .frame_phase_in(3'd0), .slot_tick_in(1'b0), .slot_ts_in(32'h0), .slot_flags_in(8'h00),
    .slot_adjust_bits_in(5'd0), .fc_valid_in(queue_valid), .fc_cmd_in(queue_cmd),
    .assign_valid_in(8'h00), .assign_base_in('0), .assign_size_log2_in(8'h00), .stat_field_in(3'd0),
    .fc_room_in({5'h1F, fc_room[2], fc_room[1], fc_room[0]}),
    .frame_phase(), .slot_tick(), .slot_ts(), .slot_flags(), .slot_adjust_bits(),
    .fc_valid(fc_valid), .fc_cmd(fc_cmd), .assign_valid(), .assign_base(), .assign_size_log2(),
    .stat_field(), .fc_room(side_room)
  );

  int fast_issued [$];

  always @(posedge clk) if (!rst && fc_valid) fast_issued.push_back(int'(fc_cmd));

  function automatic int fast_log_size(input int p);
    case (p)
      0:       return lane[0].endpoint.fast_log.size();
      1:       return lane[1].endpoint.fast_log.size();
      default: return lane[2].endpoint.fast_log.size();
    endcase
  endfunction

  function automatic int fast_log_entry(input int p, input int i);
    case (p)
      0:       return lane[0].endpoint.fast_log[i];
      1:       return lane[1].endpoint.fast_log[i];
      default: return lane[2].endpoint.fast_log[i];
    endcase
  endfunction

  // the ports decode through the table of port_decoder, compared here with
  // dec8b10b on pseudo-random codes while the ports run
  logic        decode_rst = 1'b1;
  logic        decode_enable = 1'b0;
  logic [9:0]  decode_code = '0;
  logic [11:0] decode_reference;
  logic [11:0] decode_table;

  dec8b10b reference_decoder (
    .clk(clk), .rst(decode_rst), .enable(decode_enable), .code(decode_code),
    .data(decode_reference[11:4]), .is_k(decode_reference[3]), .code_error(decode_reference[2]),
    .disparity_error(decode_reference[1]), .disparity(decode_reference[0])
  );

  port_decoder table_decoder (
    .clk(clk), .rst(decode_rst), .enable(decode_enable), .code(decode_code),
    .data(decode_table[11:4]), .is_k(decode_table[3]), .code_error(decode_table[2]),
    .disparity_error(decode_table[1]), .disparity(decode_table[0])
  );

  initial begin
    logic [15:0] lfsr;
    logic [11:0] expected [$];
    lfsr = 16'hACE1;
    repeat (2) @(posedge clk);
    #1;
    decode_rst = 1'b0;
    for (int i = 0; i < 60000; i++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      decode_enable = lfsr[0] || lfsr[1];
      decode_code   = lfsr[15:6];
      @(posedge clk);
      #1;
      // the table's outputs follow enable one cycle after dec8b10b's
      expected.push_back(decode_reference);
      if (expected.size() > 1 && decode_table !== expected.pop_front())
        fail($sformatf("decoder table differs from dec8b10b at step %0d", i));
    end
  end

  // Edge visits, counted from the cycle in which the visit is due. The window
  // is expected to reach rx_bits two cycles later and to last 160 cycles. The
  // probe compares what leaves the port's input register, one cycle later.
  localparam int VISIT_FIRST = 2;
  localparam int VISIT_LAST  = 161;
  localparam int INPUT_STAGE = 1;

  int visit_cycle [N];
  int visits = 0;
  int held_first = 1000, held_last = -1, compared_first = 1000, compared_last = -1;

  for (genvar p = 0; p < N; p++) begin : visit_watch
    initial visit_cycle[p] = -1;
    always @(posedge clk) begin
      if (rst) begin
        visit_cycle[p] = -1;
      end else if (lane[p].dut.link.current == 9 && lane[p].dut.link.window_armed && lane[p].dut.link.window_due
                   && !lane[p].dut.link.near_low_end && !lane[p].dut.link.near_high_end) begin
        visit_cycle[p] = 0;
        visits++;
      end else if (visit_cycle[p] >= 0) begin
        visit_cycle[p]++;
        if (!lane[p].dut.link.visit_active) visit_cycle[p] = -1;
      end
      // the link's tap adder relies on a window never falling due during a visit or a wrap
      if (!rst && lane[p].dut.link.visit_active && lane[p].dut.link.window_armed && lane[p].dut.link.window_due)
        fail($sformatf("port %0d: window due during an edge visit", p));
      if (visit_cycle[p] >= 0 && lane[p].dut.link.visit_active && !lane[p].dut.link.wrap_active) begin
        if (lane[p].dut.link.far) begin
          held_first = visit_cycle[p] < held_first ? visit_cycle[p] : held_first;
          held_last  = visit_cycle[p] > held_last ? visit_cycle[p] : held_last;
        end
        if (lane[p].dut.link.probe_run && !lane[p].dut.link.in_busy && lane[p].dut.link.probe_count >= lane[p].dut.link.PROBE_WAIT + 1) begin
          compared_first = visit_cycle[p] < compared_first ? visit_cycle[p] : compared_first;
          compared_last  = visit_cycle[p] > compared_last ? visit_cycle[p] : compared_last;
        end
      end
    end
  end

  // record checker, one per port
  int          records [N];
  int          good_records [N];
  longint      expected_ts [N];
  bit          reading [N];
  logic [31:0] words [N][$];
  bit          was_up [N];
  bit          late_pending [N];
  bit          stall = 0;
  bit          grant_hold [N];
  longint      fill_from [N];
  longint      fill_to [N];
  int          fill_truncated [N];
  int          fill_empty [N];
  int          code_error_records [N];

  bit verbose = 0;
  initial verbose = $test$plusargs("verbose");

  for (genvar p = 0; p < N; p++) begin : state_watch
    logic [3:0] last_state = '1;
    always @(posedge clk) if (verbose && !rst && stat_state[p] != last_state) begin
      $display("%0t port %0d state %0d tap %0d errors %0d nocomma %0d centre %0d code %0d", $time, p, stat_state[p], stat_rx_tap[p],
               lane[p].dut.link.timer, lane[p].dut.link.slots, lane[p].dut.link.centre, stat_code[p]);
      last_state = stat_state[p];
    end
  end

  longint debug_from = 0, debug_to = 0;
  int debug_port = 0;
  initial begin
    void'($value$plusargs("debug_from=%d", debug_from));
    void'($value$plusargs("debug_to=%d", debug_to));
    void'($value$plusargs("debug_port=%d", debug_port));
  end
  always @(posedge clk) begin
    if ($time >= debug_from && $time <= debug_to) begin
      case (debug_port)
        0: if (lane[0].dut.rx_valid) $display("%0t rx k%0d %02x err %0d hold %0d time %0d tap %0d", $time, lane[0].dut.rx_k, lane[0].dut.rx_data, lane[0].dut.rx_error, lane[0].dut.rx_hold, lane[0].dut.rx_time, stat_rx_tap[0]);
        1: if (lane[1].dut.rx_valid) $display("%0t rx k%0d %02x err %0d hold %0d time %0d tap %0d", $time, lane[1].dut.rx_k, lane[1].dut.rx_data, lane[1].dut.rx_error, lane[1].dut.rx_hold, lane[1].dut.rx_time, stat_rx_tap[1]);
        default: if (lane[2].dut.rx_valid) $display("%0t rx k%0d %02x err %0d hold %0d time %0d tap %0d", $time, lane[2].dut.rx_k, lane[2].dut.rx_data, lane[2].dut.rx_error, lane[2].dut.rx_hold, lane[2].dut.rx_time, stat_rx_tap[2]);
      endcase
    end
  end

  always @(posedge clk) begin
    if (verbose && lane[0].dut.link.current == 5 && lane[0].dut.echo_sent)
      $display("%0t port 0 echo sent at %0d", $time, lane[0].dut.echo_time);
    if (verbose && lane[0].dut.link.current == 5 && lane[0].dut.rx_valid && lane[0].dut.rx_k && lane[0].dut.rx_data == 8'hDC)
      $display("%0t port 0 echo back at %0d, count %0d first %0d", $time, lane[0].dut.rx_time, lane[0].dut.link.slots, lane[0].dut.link.offset_first);
    if (verbose && lane[0].dut.link.current == 5 && lane[0].dut.sync_sent)
      $display("%0t port 0 sync sent, wait %0d", $time, lane[0].dut.link.echo_wait);
  end

  task automatic check_record(input int p, input logic [31:0] ts, input logic [7:0] flags,
                              input logic [15:0] length);
    int sent;
    int sflags;
    int expected_len;
    logic [31:0] header;
    header = words[p][0];
    if (verbose) $display("%0t port %0d record ts %0d flags %02x length %0d", $time, p, ts, flags, length);
    if (header != {8'(p), flags, length}) fail($sformatf("port %0d ts %0d header word %08x", p, ts, header));
    if (flags[7] != mismatch_ts.exists(int'(ts))) fail($sformatf("port %0d ts %0d SYNC mismatch flag %0d", p, ts, flags[7]));
    if (words[p].size() != 1 + (int'(length) + 3) / 4) fail($sformatf("port %0d ts %0d has %0d words", p, ts, words[p].size()));
    case (p)
      0: begin sent = lane[0].endpoint.sent_length.exists(int'(ts)); if (sent) begin expected_len = lane[0].endpoint.sent_length[int'(ts)]; sflags = lane[0].endpoint.sent_flags[int'(ts)]; end end
      1: begin sent = lane[1].endpoint.sent_length.exists(int'(ts)); if (sent) begin expected_len = lane[1].endpoint.sent_length[int'(ts)]; sflags = lane[1].endpoint.sent_flags[int'(ts)]; end end
      2: begin sent = lane[2].endpoint.sent_length.exists(int'(ts)); if (sent) begin expected_len = lane[2].endpoint.sent_length[int'(ts)]; sflags = lane[2].endpoint.sent_flags[int'(ts)]; end end
      3: begin sent = lane[3].endpoint.sent_length.exists(int'(ts)); if (sent) begin expected_len = lane[3].endpoint.sent_length[int'(ts)]; sflags = lane[3].endpoint.sent_flags[int'(ts)]; end end
      default: begin sent = lane[4].endpoint.sent_length.exists(int'(ts)); if (sent) begin expected_len = lane[4].endpoint.sent_length[int'(ts)]; sflags = lane[4].endpoint.sent_flags[int'(ts)]; end end
    endcase
    if (flags[REC_MISSING]) begin
      if (length != 0) fail("missing record with a length");
      if (sent && !(sflags & 12) && was_up[p]) fail($sformatf("port %0d ts %0d missing although sent", p, ts));
      if (sent && (sflags & 4)) late_pending[p] = 1;
    end else begin
      if (!sent) fail($sformatf("port %0d ts %0d record without a fragment", p, ts));
      if (sflags & 8) fail($sformatf("port %0d ts %0d delivered from a cut link", p, ts));
      if (sflags & 4) fail($sformatf("port %0d ts %0d late fragment delivered", p, ts));

      // while the buffer fills, a record may be cut to any prefix of its fragment
      if (flags[REC_TRUNCATED] && longint'(ts) >= fill_from[p] && longint'(ts) <= fill_to[p] && int'(length) < expected_len) begin
        fill_truncated[p]++;
        if (length == 0) fill_empty[p]++;
        expected_len = int'(length);
      end else begin
        if (flags[REC_TRUNCATED] != (expected_len > FRAG_MAX_PAYLOAD)) fail($sformatf("port %0d ts %0d truncated flag %0d", p, ts, flags[REC_TRUNCATED]));
        if (expected_len > FRAG_MAX_PAYLOAD) expected_len = FRAG_MAX_PAYLOAD;
      end
      if (int'(length) != expected_len) fail($sformatf("port %0d ts %0d length %0d, sent %0d", p, ts, length, expected_len));
      if (flags[REC_CRC_ERROR] != ((sflags & 17) != 0)) fail($sformatf("port %0d ts %0d CRC flag %0d", p, ts, flags[REC_CRC_ERROR]));
      if (sflags & 16) code_error_records[p]++;
      if (flags[REC_HEADER_ERROR] != ((sflags & 2) != 0)) fail($sformatf("port %0d ts %0d header flag %0d", p, ts, flags[REC_HEADER_ERROR]));
      if (flags[REC_LATE_BEFORE] != late_pending[p]) fail($sformatf("port %0d ts %0d late flag %0d", p, ts, flags[REC_LATE_BEFORE]));
      late_pending[p] = 0;
      for (int i = 0; i < int'(length); i++) begin
        logic [7:0] expected;
        logic [7:0] got;
        expected = 8'(ts * 7 + i * 13 + p * 29);
        if ((sflags & 1) && i == int'(length) / 2) expected ^= 8'h10;
        got = 8'(words[p][1 + i / 4] >> (24 - 8 * (i % 4)));
        if (got != expected) fail($sformatf("port %0d ts %0d byte %0d is %02x, sent %02x", p, ts, i, got, expected));
      end
      for (int i = int'(length); i % 4 != 0; i++)
        if (8'(words[p][1 + i / 4] >> (24 - 8 * (i % 4))) != 0) fail("padding not zero");
      was_up[p] = 1;
      good_records[p]++;
    end
  endtask

  // Grants are held high, or with stall set come at random, also while the
  // head is low or a record is moving, when the port must ignore them. A grant
  // counts when the port sees it with head_valid, and the checker follows
  // that rule exactly, so every word must belong to a counted grant.
  for (genvar p = 0; p < N; p++) begin : record_check
    logic [31:0] ts_held;
    logic [7:0]  flags_held;
    logic [15:0] len_held;
    logic        head_was;
    logic [55:0] head_fields_was;

    always @(posedge clk) begin
      rec_grant[p] <= !rst && !grant_hold[p] && (!stall || $urandom % 4 == 0);
      if (!rst && rec_valid[p]) begin
        if (!reading[p]) fail($sformatf("port %0d record word without a grant", p));
        words[p].push_back(rec_data[p]);
        if (rec_last[p]) begin
          check_record(p, ts_held, flags_held, len_held);
          reading[p] = 0;
          records[p]++;
        end
      end
      if (!rst && reading[p] && head_valid[p] && !(rec_valid[p] && rec_last[p]) && words[p].size() != 0)
        fail($sformatf("port %0d head valid while its granted record moves", p));
      if (!rst && head_valid[p] && head_was && !reading[p] && {head_flags[p], head_len[p], head_ts[p]} != head_fields_was)
        fail($sformatf("port %0d head changed while valid", p));
      if (!rst && rec_grant[p] && head_valid[p] && !reading[p]) begin
        if (expected_ts[p] >= 0 && longint'(head_ts[p]) != expected_ts[p])
          fail($sformatf("port %0d record for ts %0d, expected %0d", p, head_ts[p], expected_ts[p]));
        expected_ts[p] = longint'(head_ts[p]) + 1;
        reading[p]     = 1;
        ts_held        = head_ts[p];
        flags_held     = head_flags[p];
        len_held       = head_len[p];
        words[p].delete();
      end
      head_was        = !rst && head_valid[p] && !(rec_grant[p] && !reading[p]);
      head_fields_was = {head_flags[p], head_len[p], head_ts[p]};
    end
  end

  // records written with the truncated flag and no payload
  int header_only [N];

  for (genvar p = 0; p < N; p++) begin : header_only_watch
    always @(posedge clk)
      if (!rst && lane[p].dut.records.header_due && lane[p].dut.records.header_flags[REC_TRUNCATED]
          && lane[p].dut.records.header_bytes == 0)
        header_only[p]++;
  end

  task automatic inject_code_error(input int at, input bit stray_k);
    lane[0].endpoint.code_error_at = at;
    lane[1].endpoint.code_error_at = at;
    lane[2].endpoint.code_error_at = at;
    lane[0].endpoint.code_error_k = stray_k;
    lane[1].endpoint.code_error_k = stray_k;
    lane[2].endpoint.code_error_k = stray_k;
    lane[0].endpoint.code_error_next = 1;
    lane[1].endpoint.code_error_next = 1;
    lane[2].endpoint.code_error_next = 1;
  endtask

  // relay responses
  int          responses [N];
  logic [7:0]  last_status [N];
  logic [7:0]  last_tag [N];
  logic [31:0] last_data [N];

  for (genvar p = 0; p < N; p++) begin : relay_watch
    always @(posedge clk) begin
      if (!rst && relay_rsp_valid[p]) begin
        responses[p]++;
        last_status[p] = relay_rsp_status[p];
        last_tag[p]    = relay_rsp_tag[p];
        last_data[p]   = relay_rsp_data[p];
      end
    end
  end

  task automatic relay(input int p, input logic [7:0] tag);
    relay_req_tag[p]   = tag;
    relay_req_valid[p] = 1'b1;
    do @(posedge clk); while (!relay_req_ready[p]);
    #1;
    relay_req_valid[p] = 1'b0;
  endtask

  task automatic wait_slots(input int count);
    repeat (count * SLOT_CYCLES) @(posedge clk);
    #1;
  endtask

  task automatic wait_up(input int p, input int limit_slots);
    int waited = 0;
    while (!link_up[p]) begin
      @(posedge clk);
      waited++;
      // short timeslots still need the output taps moved at one per microsecond
      if (waited > limit_slots * SLOT_CYCLES && waited > 300000)
        fail($sformatf("port %0d not up after %0d timeslots, state %0d", p, limit_slots, stat_state[p]));
    end
    #1;
  endtask

  // The output delay moves by one tap at a time, at least one microsecond
  // apart, also when it returns to tap 0 at a retrain.
  int output_returns = 0;

  for (genvar p = 0; p < N; p++) begin : output_pace
    int     last_tap = 0;
    longint last_move = -1000;

    always @(posedge clk) if (!rst && lane[p].endpoint.out_tap != last_tap) begin
      if (lane[p].endpoint.out_tap > last_tap + 1 || lane[p].endpoint.out_tap < last_tap - 1)
        fail($sformatf("port %0d output delay jumps from tap %0d to %0d", p, last_tap, lane[p].endpoint.out_tap));
      if (cycle - last_move < 100)
        fail($sformatf("port %0d output delay moves again after %0d cycles", p, cycle - last_move));
      if (lane[p].endpoint.out_tap == 0) output_returns++;
      last_tap  = lane[p].endpoint.out_tap;
      last_move = cycle;
    end
  end

  // Eye phases across the delay line. Each step retrains the port with its
  // upstream one tap later, which also moves the eye of the second sweep. The
  // port must come up within a few taps of the eye centre, keep every record
  // intact and count no code error while up.
  localparam int EYE_STEPS = 100;
  localparam int EYE_TOLERANCE = 4;

  bit eye_start = 0;
  int eye_done = 0;

  // distance in taps from the eye centre of an endpoint, from its delays
  function automatic int eye_offset(input int centre, input int out_tap, input int cable_ps,
                                    input int drift_ps, input int sample_ps);
    int middle;
    int offset;
    middle = sample_ps - out_tap * 25 - cable_ps - drift_ps - 1250;
    middle = ((middle % 2500) + 2500) % 2500;
    offset = ((centre * 25 - middle) % 2500 + 3750) % 2500 - 1250;
    return offset >= 0 ? (offset + 12) / 25 : -((12 - offset) / 25);
  endfunction

  for (genvar p = N_BASE; p < N; p++) begin : eye_sweep
    // stat_code_errors saturates on the errors of many sweeps, so the errors
    // while up are counted here
    int errors_up = 0;

    always @(posedge clk)
      if (!rst && link_up[p] && lane[p].dut.rx_valid && lane[p].dut.rx_error && !lane[p].dut.rx_hold) errors_up++;

    initial begin
      int worst = 0;
      int eye_taps = (2500 - 2 * JITTER[p]) / 25;
      wait (eye_start);
      for (int step = 0; step < EYE_STEPS; step++) begin
        int trains;
        int offset;
        int code_errors;
        int good;
        int retrains;
        trains = lane[p].endpoint.trains;
        rst_port[p] = 1'b1;
        @(posedge clk);
        #1;
        rst_port[p] = 1'b0;
        was_up[p]   = 0;
        wait (lane[p].endpoint.trains != trains);
        lane[p].endpoint.drift_ps += 25;
        wait_up(p, 40);
        offset = eye_offset(int'(lane[p].dut.link.centre), lane[p].endpoint.out_tap, 2 * DOWN[p],
                            lane[p].endpoint.drift_ps, PHASE[p]);
        if (verbose) $display("%0t port %0d eye of %0d taps, drift %0d ps: centre %0d, %0d taps from the eye centre, o %0d",
                              $time, p, eye_taps, lane[p].endpoint.drift_ps, lane[p].dut.link.centre, offset, lane[p].endpoint.out_tap);
        if (offset > EYE_TOLERANCE || offset < -EYE_TOLERANCE)
          fail($sformatf("port %0d eye of %0d taps, drift %0d ps: centre %0d lies %0d taps from the eye centre",
                         p, eye_taps, lane[p].endpoint.drift_ps, lane[p].dut.link.centre, offset));
        if (offset > worst || -offset > worst) worst = offset < 0 ? -offset : offset;
        code_errors = errors_up;
        good        = good_records[p];
        retrains    = int'(stat_retrains[p]);
        wait_slots(3);
        if (!link_up[p] || int'(stat_retrains[p]) != retrains)
          fail($sformatf("port %0d eye of %0d taps, drift %0d ps: link lost", p, eye_taps, lane[p].endpoint.drift_ps));
        if (errors_up != code_errors)
          fail($sformatf("port %0d eye of %0d taps, drift %0d ps: %0d code errors while up", p, eye_taps,
                         lane[p].endpoint.drift_ps, errors_up - code_errors));
        if (good_records[p] < good + 2)
          fail($sformatf("port %0d eye of %0d taps, drift %0d ps: %0d records with data in three timeslots", p, eye_taps,
                         lane[p].endpoint.drift_ps, good_records[p] - good));
      end
      $display("port %0d: eye of %0d taps at %0d phases, centre at most %0d taps from the eye centre", p, eye_taps,
               EYE_STEPS, worst);
      eye_done++;
    end
  end

  // SYNC arrival at each endpoint against the tick that scheduled it
  function automatic longint sync_latency(input int p, input int ts);
    longint arrival;
    case (p)
      0:       arrival = lane[0].endpoint.sync_arrival.exists(ts) ? lane[0].endpoint.sync_arrival[ts] : -1;
      1:       arrival = lane[1].endpoint.sync_arrival.exists(ts) ? lane[1].endpoint.sync_arrival[ts] : -1;
      2:       arrival = lane[2].endpoint.sync_arrival.exists(ts) ? lane[2].endpoint.sync_arrival[ts] : -1;
      3:       arrival = lane[3].endpoint.sync_arrival.exists(ts) ? lane[3].endpoint.sync_arrival[ts] : -1;
      default: arrival = lane[4].endpoint.sync_arrival.exists(ts) ? lane[4].endpoint.sync_arrival[ts] : -1;
    endcase
    if (arrival < 0 || !tick_cycle.exists(ts)) return -1;
    return arrival - tick_cycle[ts] * 4 * 2500;
  endfunction

  always @(posedge clk)
    if ($time >= debug_from && $time <= debug_to && debug_port == 9)
      $display("%0t step %0d active %0d wrap %0d target %0d tap %0d centre %0d probe %0d done %0d pass %0d", $time,
               lane[1].dut.link.visit_step, lane[1].dut.link.visit_active, lane[1].dut.link.wrap_active,
               lane[1].dut.link.in_target, stat_rx_tap[1], lane[1].dut.link.centre, lane[1].dut.link.probe_run,
               lane[1].dut.link.probe_done, lane[1].dut.link.probe_pass);

  // input wraps of port 1
  int wraps = 0;
  always @(posedge clk)
    if (!rst && lane[1].dut.link.current == 9 && lane[1].dut.link.window_armed && lane[1].dut.link.window_due
        && (lane[1].dut.link.centre <= 3 || lane[1].dut.link.centre >= 124)) begin
      wraps++;
      if (verbose) $display("%0t port 1 wraps from tap %0d", $time, lane[1].dut.link.centre);
    end

  // the advance in force when each SYNC was scheduled
  int advance_at [N][int];
  for (genvar p = 0; p < N; p++) begin : advance_watch
    always @(posedge clk)
      if (!rst && slot_tick) advance_at[p][int'(slot_ts) + 1] = int'(lane[p].dut.transmit.advance_bits);
  end

  // the first bit of K28.1 leaves tx_bits at 4 (n + 1) + latency_bits - slot_adjust_bits - g - P_tx,
  // where n + 1 is the port's own registered tick and P_tx is the ODDRX2F
  // latency from tx_bits to the pin
  localparam int P_TX_BITS = 8;
  localparam int PORT_INPUT_BITS = 4;

  function automatic longint departure_error(input int p, input int ts);
    longint departure;
    case (p)
      0:       departure = lane[0].endpoint.sync_departure[ts];
      1:       departure = lane[1].endpoint.sync_departure[ts];
      2:       departure = lane[2].endpoint.sync_departure[ts];
      3:       departure = lane[3].endpoint.sync_departure[ts];
      default: departure = lane[4].endpoint.sync_departure[ts];
    endcase
    return departure - (tick_cycle[ts] * 4 + PORT_INPUT_BITS + LATENCY_BITS - ADJUST - longint'(advance_at[p][ts]) - P_TX_BITS);
  endfunction

  longint reference_latency = -1;

  task automatic check_latency(input string when);
    int ts;
    longint low, high;
    ts = int'(slot_ts) - 1;
    low = 64'h7FFFFFFFFFFFFFFF;
    high = -1;
    for (int p = 0; p < N_BASE; p++) begin
      longint latency;
      latency = sync_latency(p, ts);
      if (latency < 0) fail($sformatf("no SYNC %0d arrival at endpoint %0d", ts, p));
      if (departure_error(p, ts) != 0) fail($sformatf("port %0d SYNC %0d leaves %0d bits off its schedule", p, ts, departure_error(p, ts)));
      if (latency < low) low = latency;
      if (latency > high) high = latency;
      $display("  %s: port %0d SYNC %0d latency %0d ps (rt %0d bits - %0d taps, g %0d, o %0d, rx tap %0d)",
               when, p, ts, latency, stat_rt_bits[p], stat_rt_taps[p], stat_comp_bits[p], stat_comp_taps[p], stat_rx_tap[p]);
    end
    if (high - low > 75) fail($sformatf("%s: SYNC spread %0d ps", when, high - low));
    if (reference_latency < 0) reference_latency = low;
    if (low < reference_latency - 75 || high > reference_latency + 75)
      fail($sformatf("%s: SYNC latency moved from %0d ps to %0d..%0d ps", when, reference_latency, low, high));
    $display("%s: SYNC spread %0d ps", when, high - low);
  endtask

  // gearbox splices at every latency residue of the frame, advances 0 to 19 and back
  // A receiver that realigns after two commas, as the endpoint does, must
  // decode no control character that was not sent.
  localparam int SPLICE_CYCLES = 150;
  localparam int SPLICE_LATENCY = LATENCY_BITS - 166 - 4;

  logic [15:0] splice_latency = 16'(SPLICE_LATENCY);
  logic [7:0]  splice_advance = '0;
  logic [7:0]  splice_from = '0;
  logic        splice_tick;
  logic [31:0] splice_ts = '0;
  logic        splice_sent;
  logic [15:0] splice_time;
  logic [3:0]  splice_bits;
  bit          splice_done = 0;
  int          splice_syncs = 0;

  always @(posedge clk) begin
    if (rst) splice_tick <= 1'b0;
    else     splice_tick <= (cycle + 1) % SPLICE_CYCLES == 0;
    if (splice_tick) splice_ts <= splice_ts + 32'd1;
  end

  port_tx #(.PORT_INDEX(7), .SLOT(SLOT)) splice_port (
    .clk(clk), .rst(rst), .frame_phase(frame_phase), .now_bits(16'(cycle * 4)),
    .slot_tick(splice_tick), .slot_ts(splice_ts), .slot_flags(8'h00),
    .slot_adjust_bits(5'(ADJUST)), .latency_bits(splice_latency), .advance_bits(splice_advance),
    .sync_sent(splice_sent), .sync_time(splice_time), .sync_ts(), .sync_flags(),
    .echo_request(1'b0), .echo_sent(), .echo_time(),
    .train_request(1'b0), .link_up_request(1'b0), .link_message_sent(),
    .fc_valid(1'b0), .fc_cmd(8'h00), .fc_room(),
    .relay_request(1'b0), .relay_tag(8'h00), .relay_op(8'h00), .relay_addr(32'h0), .relay_data(32'h0),
    .relay_sent(),
    .assign_request(1'b0), .assign_base(32'h0), .assign_size_log2(8'h00), .assign_sent(),
    .tx_bits(splice_bits)
  );

  // receiver
  logic [9:0] splice_word = '0;
  bit         splice_aligned = 0;
  int         splice_phase = 0;
  int         splice_wrong = 0;
  longint     splice_expected [$];

  always @(posedge clk) begin
    if (!rst && splice_sent)
      splice_expected.push_back(cycle * 4 + longint'(16'(splice_time - 16'(cycle * 4))));
    if (!rst) begin
      for (int i = 0; i < 4; i++) begin
        longint b;
        longint first;
        bit at_boundary;
        logic [8:0] c;
        b = cycle * 4 + i;
        first = b - 9;
        splice_word = {splice_bits[i], splice_word[9:1]};
        at_boundary = splice_aligned && int'(first % 10) == splice_phase;
        if (first >= 0 && (splice_word[6:0] == 7'b1111100 || splice_word[6:0] == 7'b0000011)) begin
          if (!splice_aligned || splice_wrong >= 1 && !at_boundary) begin
            splice_aligned = 1;
            splice_phase   = int'(first % 10);
            splice_wrong   = 0;
            at_boundary    = 1;
          end else if (!at_boundary) begin
            splice_wrong++;
          end else begin
            splice_wrong = 0;
          end
        end
        if (splice_expected.size() > 0 && first > splice_expected[0])
          fail($sformatf("gearbox splice: SYNC at bit %0d not received, latency %0d advance %0d to %0d",
                         splice_expected[0], splice_latency, splice_from, splice_advance));
        if (at_boundary && lane[0].endpoint.valid_code[splice_word]) begin
          c = lane[0].endpoint.char_of[splice_word];
          if (c[8] && c[7:0] == K_SYNC && splice_expected.size() > 0 && first == splice_expected[0]) begin
            void'(splice_expected.pop_front());
            splice_syncs++;
          end else if (c[8] && c[7:0] != K_IDLE) begin
            fail($sformatf("gearbox splice: stray K %02x at bit %0d, latency %0d advance %0d to %0d",
                           c[7:0], first, splice_latency, splice_from, splice_advance));
          end
        end
      end
    end
  end

  initial begin
    wait (!rst);
    repeat (2 * SPLICE_CYCLES) @(posedge clk);
    for (int residue = 0; residue < 20; residue++) begin
      for (int advance = 0; advance < 20; advance++) begin
        #1;
        splice_latency = 16'(SPLICE_LATENCY + residue);
        splice_from    = splice_advance;
        splice_advance = 8'(advance);
        repeat (SPLICE_CYCLES) @(posedge clk);
        #1;
        splice_from    = splice_advance;
        splice_advance = '0;
        repeat (SPLICE_CYCLES) @(posedge clk);
      end
    end
    splice_done = 1;
    $display("gearbox splices: %0d SYNCs received, no stray control character", splice_syncs);
  end

  initial begin
    for (int p = 0; p < N; p++) begin
      relay_req_valid[p] = 1'b0;
      relay_req_tag[p]   = '0;
      rst_port[p]        = 1'b0;
      grant_hold[p]      = 0;
      fill_from[p]       = -1;
      fill_to[p]         = -1;
      fill_truncated[p]  = 0;
      fill_empty[p]      = 0;
      code_error_records[p] = 0;
      header_only[p]     = 0;
      expected_ts[p]     = -1;
      reading[p]         = 0;
      records[p]         = 0;
      good_records[p]    = 0;
      was_up[p]          = 0;
      late_pending[p]    = 0;
      responses[p]       = 0;
    end
    wait (lane[0].endpoint.tables_ready && lane[1].endpoint.tables_ready && lane[2].endpoint.tables_ready);
    @(posedge clk);
    #1;
    rst = 1'b0;

    // training, round trip and compensation
    for (int p = 0; p < N; p++) wait_up(p, 40);
    $display("all ports up after %0d cycles", cycle);
    wait_slots(3);
    check_latency("after training");
    stall = 1;

    // fragment faults
    lane[0].endpoint.crc_error_next = 1;
    lane[1].endpoint.ts_error_next  = 1;
    lane[2].endpoint.len_error_next = 1;
    wait_slots(2);
    lane[0].endpoint.late_next = 1;
    if (SLOT >= 2048) lane[1].endpoint.long_next = 1;
    wait_slots(3);
    if (stat_crc[0] == 0) fail("CRC error not counted");
    if (stat_late[0] == 0) fail("late fragment not counted");

    // code errors from the header to the CRC, alternately a code with no
    // decoding and a stray K28.0; negative positions count from the end
    begin
      int positions [14] = '{2, 7, 8, 9, 10, 11, 12, 13, 17, 48, -6, -5, -4, -1};
      foreach (positions[i]) begin
        inject_code_error(positions[i], i % 2 == 1);
        wait_slots(1);
      end
      wait_slots(2);
      for (int p = 0; p < N_BASE; p++)
        if (code_error_records[p] != 14) fail($sformatf("port %0d: %0d of 14 records with a code error checked", p, code_error_records[p]));
      $display("code errors: 14 records per port hold the payload before the error");
    end

    // With no grant the port buffers fill. Fragments on time must then give
    // records truncated down to the header word, never missing or late ones.
    // The grants return after two such records, well inside the eight header
    // words kept free.
    begin
      int late_before [N];
      int missing_before [N];
      int waited;
      for (int p = 0; p < N; p++) begin
        late_before[p]    = int'(stat_late[p]);
        missing_before[p] = int'(stat_missing[p]);
        fill_from[p]      = longint'(slot_ts) + 1;
        fill_to[p]        = 64'h7FFFFFFFFFFFFFFF;
        header_only[p]    = 0;
        grant_hold[p]     = 1;
      end
      waited = 0;
      while (header_only[0] < 2 || header_only[1] < 2 || header_only[2] < 2) begin
        wait_slots(1);
        waited++;
        for (int p = 0; p < N; p++)
          if (int'(stat_late[p]) != late_before[p] || int'(stat_missing[p]) != missing_before[p])
            fail($sformatf("port %0d: a full buffer counted %0d late and %0d missing", p,
                           int'(stat_late[p]) - late_before[p], int'(stat_missing[p]) - missing_before[p]));
        if (waited > 80) fail($sformatf("full buffers: %0d, %0d and %0d records truncated to the header after %0d timeslots",
                                        header_only[0], header_only[1], header_only[2], waited));
      end
      for (int p = 0; p < N; p++) begin
        grant_hold[p] = 0;
        fill_to[p]    = longint'(slot_ts) + 2;
      end
      wait_slots(4);
      for (int p = 0; p < N; p++) begin
        if (int'(stat_late[p]) != late_before[p] || int'(stat_missing[p]) != missing_before[p])
          fail($sformatf("port %0d: after a full buffer %0d late and %0d missing", p,
                         int'(stat_late[p]) - late_before[p], int'(stat_missing[p]) - missing_before[p]));
        if (fill_empty[p] < 2) fail($sformatf("port %0d: %0d empty truncated records read", p, fill_empty[p]));
      end
      $display("full buffers after %0d timeslots: %0d, %0d and %0d records truncated, none late or missing",
               waited, fill_truncated[0], fill_truncated[1], fill_truncated[2]);
    end

    // relay, a response with the wrong tag times out
    relay(1, 8'h41);
    wait_slots(1);
    if (responses[1] != 1 || last_tag[1] != 8'h41 || last_status[1] != REG_OK || last_data[1] != (32'h101 ^ 32'h5A5A5A5A))
      fail($sformatf("relay response %0d tag %02x status %02x data %08x", responses[1], last_tag[1], last_status[1], last_data[1]));
    lane[2].endpoint.respond_wrong_tag = 1;
    relay(2, 8'h77);
    wait_slots(6);
    if (responses[2] != 1 || last_tag[2] != 8'h77 || last_status[2] != REG_TIMEOUT)
      fail($sformatf("relay timeout gave %0d responses, status %02x", responses[2], last_status[2]));

    // fast command and address assignment reach every endpoint
    @(posedge clk); #1;
    fc_in_valid = 1'b1; fc_in_cmd = 8'h3C;
    @(posedge clk); #1;
    fc_in_valid = 1'b0;
    assign_valid = 1'b1; assign_base = 32'h40000000;
    @(posedge clk); #1;
    assign_valid = 1'b0;
    wait_slots(1);
    if (lane[0].endpoint.fast_commands != 1 || lane[2].endpoint.fast_commands != 1) fail("fast command");
    if (lane[1].endpoint.assigned_base != 32'h40010000) fail("address assignment");
    check_latency("after faults");

    // Six master commands back to back and 16 register writes, from 60 cycles
    // before a SYNC, so that most of them meet every port in its SYNC and
    // window. Every endpoint must receive all of them, the master's first.
    begin
      int first [N];
      int expected [$];
      for (int p = 0; p < N; p++) first[p] = fast_log_size(p);
      fast_issued.delete();
      @(posedge clk iff lane[0].dut.sync_sent);
      repeat (SLOT_CYCLES - 60) @(posedge clk);
      #1;
      fork
        for (int k = 0; k < 6; k++) begin
          fc_master_valid = 1'b1; fc_master_cmd = 8'(8'h80 + k);
          @(posedge clk); #1;
          fc_master_valid = 1'b0;
          repeat (9) @(posedge clk);
          #1;
        end
        for (int k = 0; k < 16; k++) begin
          fc_in_valid = 1'b1; fc_in_cmd = 8'(8'h40 + k);
          @(posedge clk); #1;
          fc_in_valid = 1'b0;
          repeat (3) @(posedge clk);
          #1;
        end
      join
      wait_slots(1);
      for (int k = 0; k < 6; k++) expected.push_back(8'h80 + k);
      for (int k = 0; k < 16; k++) expected.push_back(8'h40 + k);
      $display("fast commands: %0d written, %0d issued, %0d, %0d and %0d received", expected.size(), fast_issued.size(),
               fast_log_size(0) - first[0], fast_log_size(1) - first[1], fast_log_size(2) - first[2]);
      if (fast_issued.size() != expected.size()) fail($sformatf("%0d fast commands issued", fast_issued.size()));
      foreach (expected[i])
        if (fast_issued[i] != expected[i]) fail($sformatf("fast command %0d issued is %02x, %02x expected", i, fast_issued[i], expected[i]));
      for (int p = 0; p < N; p++) begin
        if (fast_log_size(p) - first[p] != expected.size())
          fail($sformatf("endpoint %0d received %0d of %0d fast commands", p, fast_log_size(p) - first[p], expected.size()));
        foreach (expected[i])
          if (fast_log_entry(p, first[p] + i) != expected[i])
            fail($sformatf("endpoint %0d fast command %0d is %02x, %02x expected", p, i, fast_log_entry(p, first[p] + i), expected[i]));
      end
    end

    // link drop on port 2 with a request outstanding, then restore
    lane[2].endpoint.cut = 1;
    relay(2, 8'h55);
    wait_slots(4);
    if (link_up[2]) fail("link loss not detected");
    if (responses[2] != 2 || last_status[2] != REG_LINK_DOWN) fail("outstanding request not answered with REG_LINK_DOWN");
    relay(2, 8'h56);
    wait_slots(1);
    if (responses[2] != 3 || last_status[2] != REG_LINK_DOWN) fail("request while down not refused");
    lane[2].endpoint.cut = 0;
    was_up[2] = 0;
    wait_up(2, 40);
    wait_slots(3);
    check_latency("after retrain");

    // a retrain requested by register, the latency must not move
    rst_port[0] = 1'b1;
    @(posedge clk); #1;
    rst_port[0] = 1'b0;
    was_up[0] = 0;
    wait_slots(1);
    wait_up(0, 40);
    wait_slots(3);
    check_latency("after second retrain");

    // a jump timeslot retrains every up port only when it is also untimed
    begin
      int retrains_at_start [N];
      for (int p = 0; p < N; p++) retrains_at_start[p] = int'(stat_retrains[p]);
      extra_flags    = 8'h02;
      extra_flags_ts = int'(slot_ts) + 2;
      wait_slots(4);
      for (int p = 0; p < N; p++)
        if (!link_up[p] || int'(stat_retrains[p]) != retrains_at_start[p]) fail($sformatf("port %0d retrained at a timed jump", p));
      extra_flags    = 8'h03;
      extra_flags_ts = int'(slot_ts) + 2;
      wait_slots(3);
      for (int p = 0; p < N; p++) begin
        if (int'(stat_retrains[p]) != retrains_at_start[p] + 1) fail($sformatf("port %0d did not retrain at an untimed jump", p));
        was_up[p] = 0;
      end
      for (int p = 0; p < N; p++) wait_up(p, 40);
      wait_slots(3);
      check_latency("after an untimed jump");
    end

    // every tick phase against the frame: the departure rule holds exactly
    for (int shift = 1; shift <= 5; shift++) begin
      tick_offset = TICK_OFFSET + 3 * shift;
      wait_slots(2);
      for (int p = 0; p < N; p++) begin
        int ts;
        ts = int'(slot_ts) - 1;
        if (verbose) $display("shift %0d port %0d ts %0d tick %0d departure %0d error %0d", shift, p, ts, tick_cycle[ts], lane[0].endpoint.sync_departure[ts], departure_error(p, ts));
        if (departure_error(p, ts) != 0)
          fail($sformatf("tick phase %0d: port %0d SYNC %0d leaves %0d bits off", (3 * shift) % 5, p, ts, departure_error(p, ts)));
      end
    end
    $display("departure exact for all five tick phases");

    // the upstream of port 1 drifts by 12 ps per timeslot through an input wrap
    begin
      int start_tap;
      int retrains_before;
      start_tap = int'(stat_rx_tap[1]);
      retrains_before = int'(stat_retrains[1]);
      for (int i = 0; i < 220 && wraps == 0; i++) begin
        lane[1].endpoint.drift_ps += 12;
        wait_slots(1);
        if (!link_up[1]) fail($sformatf("port 1 lost the link during drift at tap %0d", stat_rx_tap[1]));
        if (verbose) $display("drift %0d ps: centre %0d levels %0d %0d", lane[1].endpoint.drift_ps, lane[1].dut.link.centre,
                              lane[1].dut.link.level_lower, lane[1].dut.link.level_upper);
      end
      if (wraps == 0) fail("no input wrap during the drift");
      repeat (10) begin
        lane[1].endpoint.drift_ps += 12;
        wait_slots(1);
      end
      if (!link_up[1] || stat_retrains[1] != 16'(retrains_before)) fail("port 1 retrained during the drift");
      $display("drift of %0d ps: tap %0d to %0d with %0d wrap", lane[1].endpoint.drift_ps, start_tap, stat_rx_tap[1], wraps);
    end

    eye_start = 1;
    wait (eye_done == N - N_BASE);
    if (output_returns == 0) fail("no output delay returned to tap 0");

    $display("edge visits: %0d, held in cycles %0d to %0d, compared in cycles %0d to %0d", visits,
             held_first, held_last, compared_first, compared_last);
    if (visits < 100) fail("too few edge visits");
    if (held_first < VISIT_FIRST || held_last > VISIT_LAST || compared_first < VISIT_FIRST + INPUT_STAGE
        || compared_last > VISIT_LAST + INPUT_STAGE)
      fail("an edge visit holds or compares outside the expected window");

    wait (splice_done);
    if (splice_syncs < 800) fail($sformatf("gearbox splice: only %0d SYNCs received", splice_syncs));

    $display("edge visits: %0d, held in cycles %0d to %0d, compared in cycles %0d to %0d", visits,
             held_first, held_last, compared_first, compared_last);
    if (visits < 100) fail("too few edge visits");
    if (held_first < VISIT_FIRST || held_last > VISIT_LAST || compared_first < VISIT_FIRST + INPUT_STAGE
        || compared_last > VISIT_LAST + INPUT_STAGE)
      fail("an edge visit holds or compares outside the expected window");

    for (int p = 0; p < N; p++) begin
      $display("port %0d: %0d records, %0d with data, crc %0d, missing %0d, late %0d, code errors %0d, retrains %0d",
               p, records[p], good_records[p], stat_crc[p], stat_missing[p], stat_late[p], stat_code[p], stat_retrains[p]);
      if (good_records[p] < 10) fail("too few records with data");
    end
    $display("PASS");
    $finish;
  end

endmodule
