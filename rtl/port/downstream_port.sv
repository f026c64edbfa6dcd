module downstream_port
  import concentrator_pkg::*;
#(
  parameter int PORT_INDEX = 0,
  parameter int SLOT = SLOT_CHARS
) (
  input  logic        clk_lane,
  input  logic        rst_lane,
  input  logic        rst_port,        // per-port retrain request from the register file

  // serial lanes
  input  logic [3:0]  rx_bits,
  output logic        rx_delay_loadn,
  output logic        rx_delay_move,
  output logic        rx_delay_dir,
  input  logic        rx_delay_cflag,
  output logic [3:0]  tx_bits,
  output logic        tx_delay_loadn,
  output logic        tx_delay_move,
  output logic        tx_delay_dir,
  input  logic        tx_delay_cflag,

  // timing reference from sync_gen
  input  logic [2:0]  frame_phase,
  input  logic        slot_tick,
  input  logic [31:0] slot_ts,
  input  logic [7:0]  slot_flags,
  input  logic [4:0]  slot_adjust_bits,
  input  logic [15:0] latency_bits,

  // downstream messages
  input  logic        fc_valid,
  input  logic [7:0]  fc_cmd,
  output logic        fc_room,
  input  logic        assign_valid,
  input  logic [31:0] assign_base,      // this port's window
  input  logic [7:0]  assign_size_log2,

  // register relay, clk_lane side of the relay hub
  input  logic        relay_req_valid,
  output logic        relay_req_ready,
  output logic        relay_req_taken,
  input  logic [7:0]  relay_req_tag,
  input  logic [7:0]  relay_req_op,
  input  logic [31:0] relay_req_addr,
  input  logic [31:0] relay_req_data,
  output logic        relay_rsp_valid,
  output logic [7:0]  relay_rsp_tag,
  output logic [7:0]  relay_rsp_status,
  output logic [31:0] relay_rsp_data,

  // record queue head, stable while head_valid
  output logic        head_valid,
  output logic [31:0] head_ts,
  output logic [7:0]  head_flags,
  output logic [15:0] head_len,

  // a grant sends the head record: header word, then payload, rec_last on the final word
  input  logic        rec_grant,
  output logic        rec_valid,
  output logic [31:0] rec_data,
  output logic        rec_last,

  // status
  output logic        link_up,
  output logic [3:0]  stat_state,
  output logic [15:0] stat_round_trip_bits,
  output logic [6:0]  stat_round_trip_taps,
  output logic [15:0] stat_comp_bits,
  output logic [6:0]  stat_comp_taps,
  output logic [6:0]  stat_rx_tap,
  output logic [15:0] stat_crc_errors,
  output logic [15:0] stat_code_errors,
  output logic [15:0] stat_missing,
  output logic [15:0] stat_late,
  output logic [15:0] stat_retrains,

  // one status word picked by the lane registers
  input  logic [2:0]  stat_field,
  output logic [31:0] stat_word
);

  // broadcast inputs, registered once more on entry so that each hop from
  // the centre of the die is a plain wire
  logic [2:0]  frame_phase_q;
  logic        slot_tick_q;
  logic [31:0] slot_ts_q;
  logic [7:0]  slot_flags_q;
  logic [4:0]  slot_adjust_bits_q;
  logic        fc_valid_q;
  logic [7:0]  fc_cmd_q;
  logic        assign_valid_q;
  logic [31:0] assign_base_q;
  logic [7:0]  assign_size_log2_q;

  always_ff @(posedge clk_lane) begin
    frame_phase_q      <= frame_phase;
    slot_ts_q          <= slot_ts;
    slot_flags_q       <= slot_flags;
    slot_adjust_bits_q <= slot_adjust_bits;
    fc_cmd_q           <= fc_cmd;
    assign_base_q      <= assign_base;
    assign_size_log2_q <= assign_size_log2;
  end

  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      slot_tick_q    <= 1'b0;
      fc_valid_q     <= 1'b0;
      assign_valid_q <= 1'b0;
    end else begin
      slot_tick_q    <= slot_tick;
      fc_valid_q     <= fc_valid;
      assign_valid_q <= assign_valid;
    end
  end

  // Local copies of the lane reset, one per group of units, so that no reset
  // net spans the whole port. rst_lane arrives through the side stage, so
  // with these registers the port runs two cycles behind the grid, the same
  // as its registered timing inputs.
  logic reset_rx, reset_link, reset_tx, reset_queue;

  reset_copy reset_rx_copy    (.clk(clk_lane), .rst_in(rst_lane), .rst_out(reset_rx));
  reset_copy reset_link_copy  (.clk(clk_lane), .rst_in(rst_lane), .rst_out(reset_link));
  reset_copy reset_tx_copy    (.clk(clk_lane), .rst_in(rst_lane), .rst_out(reset_tx));
  reset_copy reset_queue_copy (.clk(clk_lane), .rst_in(rst_lane), .rst_out(reset_queue));

  // input register, because the IDDRX2F can lie far from the port's region;
  // the link allows for this cycle after every delay move
  logic [3:0] rx_bits_q;

  always_ff @(posedge clk_lane) rx_bits_q <= rx_bits;

  // lane grid time in bits, four per cycle
  logic [15:0] now_bits;

  always_ff @(posedge clk_lane) begin
    if (reset_tx) now_bits <= '0;
    else          now_bits <= now_bits + 16'd4;
  end

  // receive: comma alignment and decode
  logic       align_enable;
  logic       slip;
  logic       slip_back;
  logic       char_valid;
  logic [9:0] char_code;
  logic [4:0] char_age;
  logic [4:0] char_pos;
  logic       comma_seen;

  rx_aligner aligner (
    .clk(clk_lane), .rst(reset_rx), .rx_bits(rx_bits_q), .frame_phase(frame_phase_q),
    .align_enable(align_enable), .slip(slip), .slip_back(slip_back),
    .char_valid(char_valid), .char_code(char_code), .char_pos(char_pos), .char_age(char_age),
    .comma_seen(comma_seen), .realigned()
  );

  logic        rx_valid;
  logic [7:0]  rx_data;
  logic        rx_k;
  logic        code_error;
  logic        disparity_error;
  logic [15:0] rx_time;
  logic        rx_error;
  logic        rx_hold;

  port_decoder decoder (
    .clk(clk_lane), .rst(reset_rx), .enable(char_valid), .code(char_code), .data(rx_data),
    .is_k(rx_k), .code_error(code_error), .disparity_error(disparity_error), .disparity()
  );

  // arrival of the first bit on the lane grid, taken alongside the decoder,
  // whose outputs follow char_valid by two cycles
  logic        char_valid_held;
  logic [15:0] char_time;

  always_ff @(posedge clk_lane) begin
    if (reset_rx) begin
      char_valid_held <= 1'b0;
      char_time       <= '0;
      rx_valid        <= 1'b0;
      rx_time         <= '0;
    end else begin
      char_valid_held <= char_valid;
      rx_valid        <= char_valid_held;
      if (char_valid)      char_time <= now_bits - {11'd0, char_age};
      if (char_valid_held) rx_time   <= char_time;
    end
  end

  assign rx_error = code_error || disparity_error;

  // saturating, by the carry out of the increment
  logic [16:0] code_errors_next;

  assign code_errors_next = {1'b0, stat_code_errors} + 17'd1;

  always_ff @(posedge clk_lane) begin
    if (reset_rx) stat_code_errors <= '0;
    else if (rx_valid && rx_error && !rx_hold && !code_errors_next[16])
      stat_code_errors <= code_errors_next[15:0];
  end

  // concentrator below, seen by its STATUS while the link trains
  // Its K28.2 is no stray control character in the alignment check, because a
  // STATUS can fall into the sixteen characters checked there.
  localparam logic [3:0] STATE_START = 4'd0;

  logic message_start;
  logic concentrator_below;

  always_ff @(posedge clk_lane) begin
    if (reset_link || stat_state == STATE_START) begin
      message_start      <= 1'b0;
      concentrator_below <= 1'b0;
    end else if (rx_valid && !rx_hold) begin
      message_start <= !rx_error && rx_k && rx_data == K_MSG;
      if (message_start && !rx_error && !rx_k && rx_data == MSG_STATUS) concentrator_below <= 1'b1;
    end
  end

  // the link sees the characters one cycle later, classified
  logic        link_valid;
  logic        link_idle;
  logic        link_echo;
  logic        link_control;
  logic        link_error;
  logic [15:0] link_time;

  always_ff @(posedge clk_lane) begin
    if (reset_link) begin
      link_valid   <= 1'b0;
      link_idle    <= 1'b0;
      link_echo    <= 1'b0;
      link_control <= 1'b0;
      link_error   <= 1'b0;
      link_time    <= '0;
    end else begin
      link_valid   <= rx_valid;
      link_idle    <= rx_k && rx_data == K_IDLE;
      link_echo    <= rx_k && rx_data == K_ECHO;
      link_control <= rx_k && rx_data != K_IDLE && !(concentrator_below && rx_data == K_MSG);
      link_error   <= rx_error;
      link_time    <= rx_time;
    end
  end

  // link training, tracking and compensation
  logic        sync_sent;
  logic [15:0] sync_time;
  logic [31:0] sync_ts;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  sync_flags;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        echo_request;
  logic        echo_sent;
  logic [15:0] echo_time;
  logic        train_request;
  logic        link_up_request;
  logic        link_message_sent;
  logic [7:0]  advance_bits;
  logic [6:0]  output_taps;

  // An up port retrains at a jump timeslot that is also untimed. Such a jump
  // comes from a parent port that is still training, and the realignment at
  // its end can shift our gearbox by bits, which an endpoint follows only
  // while it trains. The TRAIN message leaves within the jump timeslot, ahead
  // of the shift.
  logic untimed_jump;

  always_ff @(posedge clk_lane) begin
    if (reset_link) untimed_jump <= 1'b0;
    else            untimed_jump <= slot_tick_q && slot_flags_q[SYNC_UNTIMED] && slot_flags_q[SYNC_JUMP];
  end

  port_link link (
    .clk(clk_lane), .rst(reset_link), .retrain(rst_port || untimed_jump), .pace_by_slot(concentrator_below),
    .frame_phase(frame_phase_q), .now_bits(now_bits[11:2]),
    .rx_bits(rx_bits_q), .comma_seen(comma_seen), .char_pos(char_pos),
    .rx_valid(link_valid), .rx_idle(link_idle), .rx_echo(link_echo), .rx_control(link_control),
    .rx_error(link_error), .rx_time(link_time),
    .align_enable(align_enable), .slip(slip), .slip_back(slip_back), .rx_hold(rx_hold),
    .rx_delay_loadn(rx_delay_loadn), .rx_delay_move(rx_delay_move), .rx_delay_dir(rx_delay_dir),
    .tx_delay_loadn(tx_delay_loadn), .tx_delay_move(tx_delay_move), .tx_delay_dir(tx_delay_dir),
    .sync_sent(sync_sent), .sync_time(sync_time[11:0]), .echo_sent(echo_sent), .echo_time(echo_time),
    .link_message_sent(link_message_sent), .echo_request(echo_request),
    .train_request(train_request), .link_up_request(link_up_request), .advance_bits(advance_bits),
    .link_up(link_up), .state(stat_state),
    .round_trip_bits(stat_round_trip_bits), .round_trip_taps(stat_round_trip_taps),
    .output_taps(output_taps), .rx_tap(stat_rx_tap), .retrains(stat_retrains)
  );

  assign stat_comp_bits = {8'd0, advance_bits};
  assign stat_comp_taps = output_taps;

  // address assignment, sent on change, after every link-up and whenever a
  // concentrator below reports its lock again, because its receiver drops
  // ADDR_ASSIGN while it is not locked
  logic        assign_known;
  logic        assign_request;
  logic        assign_sent;
  logic [31:0] assign_base_held;
  logic [7:0]  assign_size_held;
  logic        link_up_before;
  logic        status_valid;
  logic        status_locked;
  logic        child_locked;

  always_ff @(posedge clk_lane) begin
    if (reset_link) begin
      assign_known     <= 1'b0;
      assign_request   <= 1'b0;
      assign_base_held <= '0;
      assign_size_held <= '0;
      link_up_before   <= 1'b0;
      child_locked     <= 1'b0;
    end else begin
      link_up_before <= link_up;
      if (status_valid) child_locked <= status_locked;
      if (assign_sent) assign_request <= 1'b0;
      if (assign_valid_q) begin
        assign_known     <= 1'b1;
        assign_base_held <= assign_base_q;
        assign_size_held <= assign_size_log2_q;
        assign_request   <= link_up;
      end else if (link_up && !link_up_before && assign_known) begin
        assign_request <= 1'b1;
      end else if (status_valid && status_locked && !child_locked && assign_known) begin
        assign_request <= 1'b1;
      end
      if (!link_up) begin
        assign_request <= 1'b0;
        child_locked   <= 1'b0;
      end
    end
  end

  // register relay
  logic        relay_send;
  logic [7:0]  relay_send_tag;
  logic [7:0]  relay_send_op;
  logic [31:0] relay_send_addr;
  logic [31:0] relay_send_data;
  logic        relay_sent;
  logic        endpoint_rsp_valid;
  logic [7:0]  endpoint_rsp_tag;
  logic [7:0]  endpoint_rsp_status;
  logic [31:0] endpoint_rsp_data;

  port_relay relay (
    .clk(clk_lane), .rst(reset_tx), .link_up(link_up), .sync_sent(sync_sent),
    .req_valid(relay_req_valid), .req_ready(relay_req_ready), .req_taken(relay_req_taken),
    .req_tag(relay_req_tag),
    .req_op(relay_req_op), .req_addr(relay_req_addr), .req_data(relay_req_data),
    .send_request(relay_send), .send_tag(relay_send_tag), .send_op(relay_send_op),
    .send_addr(relay_send_addr), .send_data(relay_send_data), .request_sent(relay_sent),
    .endpoint_valid(endpoint_rsp_valid), .endpoint_tag(endpoint_rsp_tag),
    .endpoint_status(endpoint_rsp_status), .endpoint_data(endpoint_rsp_data),
    .rsp_valid(relay_rsp_valid), .rsp_tag(relay_rsp_tag), .rsp_status(relay_rsp_status),
    .rsp_data(relay_rsp_data)
  );

  // Until the port has sent LINK_UP its compensation is not in place, so every
  // SYNC scheduled before then carries the untimed flag for a concentrator
  // below. The records keep the flag as received.
  localparam logic [3:0] STATE_LINK_UP = 4'd8;

  logic       sync_timed;
  logic [7:0] tx_flags;
  logic       record_untimed;

  assign sync_timed = link_up || (stat_state == STATE_LINK_UP && !link_up_request);
  assign tx_flags   = slot_flags_q | 8'((sync_timed ? 0 : 1) << SYNC_UNTIMED);

  always_ff @(posedge clk_lane) begin
    if (reset_tx)         record_untimed <= 1'b0;
    else if (slot_tick_q) record_untimed <= slot_flags_q[SYNC_UNTIMED];
  end

  // transmit
  port_tx #(.PORT_INDEX(PORT_INDEX), .SLOT(SLOT)) transmit (
    .clk(clk_lane), .rst(reset_tx), .frame_phase(frame_phase_q), .now_bits(now_bits),
    .slot_tick(slot_tick_q), .slot_ts(slot_ts_q), .slot_flags(tx_flags),
    .slot_adjust_bits(slot_adjust_bits_q), .latency_bits(latency_bits), .advance_bits(advance_bits),
    .sync_sent(sync_sent), .sync_time(sync_time), .sync_ts(sync_ts), .sync_flags(sync_flags),
    .echo_request(echo_request), .echo_sent(echo_sent), .echo_time(echo_time),
    .train_request(train_request), .link_up_request(link_up_request),
    .link_message_sent(link_message_sent), .fc_valid(fc_valid_q), .fc_cmd(fc_cmd_q),
    .fc_room(fc_room),
    .relay_request(relay_send), .relay_tag(relay_send_tag), .relay_op(relay_send_op),
    .relay_addr(relay_send_addr), .relay_data(relay_send_data), .relay_sent(relay_sent),
    .assign_request(assign_request), .assign_base(assign_base_held),
    .assign_size_log2(assign_size_held), .assign_sent(assign_sent), .tx_bits(tx_bits)
  );

  // upstream fragments and responses
  logic        frag_start;
  logic [15:0] frag_time;
  logic        payload_valid;
  logic [7:0]  payload_byte;
  logic        frag_end;
  logic        frag_crc_ok;
  logic        frag_broken;
  logic [31:0] header_ts;
  logic [15:0] header_length;
  logic [11:0] payload_count;

  port_upstream upstream (
    .clk(clk_lane), .rst(reset_queue),
    .rx_valid(rx_valid && !rx_hold && link_up), .rx_k(rx_k), .rx_data(rx_data),
    .rx_error(rx_error), .rx_time(rx_time),
    .frag_start(frag_start), .frag_time(frag_time), .payload_valid(payload_valid),
    .payload_byte(payload_byte), .frag_end(frag_end), .frag_crc_ok(frag_crc_ok),
    .frag_broken(frag_broken), .header_ts(header_ts), .header_length(header_length),
    .payload_count(payload_count),
    .rsp_valid(endpoint_rsp_valid), .rsp_tag(endpoint_rsp_tag), .rsp_status(endpoint_rsp_status),
    .rsp_data(endpoint_rsp_data), .status_valid(status_valid), .status_locked(status_locked)
  );

  // records
  port_records #(.PORT_INDEX(PORT_INDEX), .SLOT(SLOT)) records (
    .clk(clk_lane), .rst(reset_queue), .now_bits(now_bits), .round_trip(stat_round_trip_bits),
    .sync_sent(sync_sent), .sync_time(sync_time), .sync_ts(sync_ts),
    .sync_flags({sync_flags[7:1], record_untimed}), .frag_start(frag_start), .frag_time(frag_time),
    .payload_valid(payload_valid), .payload_byte(payload_byte), .frag_end(frag_end), .frag_crc_ok(frag_crc_ok),
    .frag_broken(frag_broken), .header_ts(header_ts), .header_length(header_length),
    .payload_count(payload_count),
    .head_valid(head_valid), .head_ts(head_ts), .head_flags(head_flags), .head_len(head_len),
    .rec_grant(rec_grant), .rec_valid(rec_valid), .rec_data(rec_data), .rec_last(rec_last),
    .stat_crc_errors(stat_crc_errors), .stat_missing(stat_missing), .stat_late(stat_late)
  );

  // status word for the lane registers, picked here so that 32 wires per
  // port run to the register file instead of every counter; stat_field is
  // registered first because it comes from the far side of the die
  logic [2:0] stat_field_q;

  always_ff @(posedge clk_lane) begin
    stat_field_q <= stat_field;
    case (stat_field_q)
      3'd0:    stat_word <= {17'd0, stat_rx_tap, stat_state, 3'd0, link_up};
      3'd2:    stat_word <= {stat_round_trip_bits, 9'd0, stat_round_trip_taps};
      3'd3:    stat_word <= {stat_comp_bits, 9'd0, stat_comp_taps};
      3'd4:    stat_word <= {stat_code_errors, stat_crc_errors};
      3'd5:    stat_word <= {stat_late, stat_missing};
      3'd6:    stat_word <= {16'd0, stat_retrains};
      default: stat_word <= 32'd0;
    endcase
  end

endmodule
