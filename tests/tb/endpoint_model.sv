module endpoint_model
  import concentrator_pkg::*;
  import tb_link_pkg::*;
  import fragment_log_pkg::*;
  import tb_env_pkg::*;
#(
  parameter int PORT = 0,
  parameter int SLOT = SLOT_CHARS
) (
  input  logic rx,
  output logic tx
);

  cdr_model u_cdr (.line(rx));

  typedef enum int {TRAINING, UP} state_e;
  typedef enum int {RX_IDLE, RX_SYNC, RX_TYPE, RX_MESSAGE} rx_state_e;

  // a queued upstream character, bit 8 marks a control character
  typedef logic [8:0] tx_char_t;

  typedef struct {
    logic [7:0] tag;
    logic [7:0] status;
    logic [31:0] data;
    real ready_time;
  } response_t;

  state_e      state = TRAINING;
  link_decoder decoder = new();
  int          endpoint_number = PORT;

  // receive side
  rx_state_e   rx_state = RX_IDLE;
  bit          rx_is_sync;
  logic [7:0]  rx_bytes[$];
  int          rx_need;
  logic [7:0]  rx_type = '0;
  longint      sync_bit = -1;
  longint      previous_sync_bit = -1;
  longint      pending_sync_bit;
  real         pending_sync_time;
  real         bit_start[64];
  real         bit_edge[64];
  int          window_errors;
  int          code_errors;
  bit          up_whole_slot;
  bit          dropped;
  bit          control_open;

  // transmit side
  bit          tx_rd;
  logic [9:0]  tx_code = '0;
  int          tx_position = 10;
  bit          training_odd;
  longint      echo_reply_bit[$];
  real         echo_arrival[$];
  tx_char_t    tx_message[$];
  tx_char_t    tx_fragment[$];
  int          tx_fragment_sent;
  int          tx_invalid_at = -1;
  bit          tx_invalid;
  fragment_record fragment_queue[$];
  longint      fragment_earliest[$];
  fragment_record fragment_active;
  response_t   responses[$];
  logic [31:0] registers[64];
  real         rate_credit;
  logic [63:0] random_state;

  // +endpoint_eye_taps gives the upstream an eye of that many taps at the port, with sharp edges as
  // the master model makes them, or with the move spread evenly under +endpoint_jitter_uniform
  real         jitter_ps;
  bit          jitter_uniform;
  logic [63:0] jitter_state;

  initial begin
    int eye_taps;
    if ($value$plusargs("endpoint_eye_taps=%d", eye_taps) && eye_taps > 0) jitter_ps = 2500.0 - 25.0 * eye_taps;
    jitter_uniform = $test$plusargs("endpoint_jitter_uniform");
    jitter_state = 64'h5851F42D4C957F2D ^ 64'(PORT + 1) * 64'h9E3779B97F4A7C15;
  end

  function automatic real jitter_shift();
    if (jitter_ps <= 0.0) return 0.0;
    jitter_state ^= jitter_state << 13;
    jitter_state ^= jitter_state >> 7;
    jitter_state ^= jitter_state << 17;
    if (jitter_uniform) return (real'(jitter_state[47:32]) / 65535.0 - 0.5) * jitter_ps;
    return jitter_state[40] ? jitter_ps / 2.0 : -jitter_ps / 2.0;
  endfunction

  initial begin
    tx = 0;
    random_state = 64'h9E3779B97F4A7C15 ^ 64'(PORT + 1) * 64'hD1B54A32D192ED03;
    foreach (registers[i]) registers[i] = {8'(PORT), 16'h0, 8'(i)};
  end

  function automatic logic [7:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[39:32];
  endfunction

  // exact pin time of a character's first bit, from the edge between its bits b and c
  function automatic real char_time(longint first_bit);
    real edge_ps = bit_edge[(first_bit + 2) % 64];
    if (edge_ps >= 0) return edge_ps - 2.0 * u_cdr.period;
    return bit_start[first_bit % 64];
  endfunction

  function automatic int full_length();
    int room = SLOT - EYE_WINDOW_CHARS - 14 - 10;
    return room < FRAG_MAX_PAYLOAD ? room : FRAG_MAX_PAYLOAD;
  endfunction

  function automatic void finish_fragment(fragment_record record, fragment_state_e final_state);
    record.state = final_state;
    fragment_log::add(record);
    if (final_state == FRAG_SENT) ep_fragments[PORT]++;
  endfunction

  function automatic void go_training(string why);
    if (state == UP) ep_link_down(PORT, why);
    state = TRAINING;
    if (fragment_active != null) finish_fragment(fragment_active, FRAG_ABORTED);
    fragment_active = null;
    tx_fragment.delete();
    foreach (fragment_queue[i]) finish_fragment(fragment_queue[i], FRAG_NOT_SENT);
    fragment_queue.delete();
    fragment_earliest.delete();
    tx_message.delete();
    responses.delete();
    up_whole_slot = 0;
    control_open = 0;
  endfunction

  // one fragment per SYNC while up
  function automatic void make_fragment(logic [31:0] ts, real sync_time, longint first_bit);
    fragment_record record = new();
    logic [7:0] header[$];
    logic [31:0] crc;
    int length;

    if (ep_fragment_length[PORT] > 0) begin
      length = ep_fragment_length[PORT];
    end else if (ep_full_rate[PORT]) begin
      length = full_length();
    end else begin
      rate_credit += ep_rate_mbps[PORT] * SLOT * 25.0 / 8000.0;
      length = $rtoi(rate_credit);
      rate_credit -= length;
      if (length > full_length()) length = full_length();
    end

    record.port = PORT;
    record.ts = ts;
    record.header_ts = ts;
    record.endpoint = 8'(endpoint_number);
    record.length = length;
    record.header_length = 16'(length);
    record.sync_time = sync_time;
    repeat (length) record.payload.push_back(next_random());

    header = '{ts[31:24], ts[23:16], ts[15:8], ts[7:0], 8'(endpoint_number), 8'h00,
               8'(length >> 8), 8'(length)};
    crc = crc32({header, record.payload});

    // a line bit error on the header leaves the CRC of the original
    if (ep_inject_ts[PORT] > 0) begin
      ep_inject_ts[PORT]--;
      record.header_ts = ts ^ (32'h100 << (next_random() % 8));
      record.ts_injected = 1;
    end
    if (ep_inject_length[PORT] > 0) begin
      ep_inject_length[PORT]--;
      record.header_length = 16'(length) ^ 16'h0800;
      record.length_injected = 1;
    end
    if (ep_inject_crc[PORT] > 0) begin
      ep_inject_crc[PORT]--;
      crc ^= 32'h0000_0001;
      record.crc_injected = 1;
    end
    if (ep_inject_code[PORT] > 0 && ep_inject_code[PORT] <= length) begin
      record.code_error_at = ep_inject_code[PORT] - 1;
      ep_inject_code[PORT] = 0;
    end
    record.crc = crc;
    fragment_queue.push_back(record);
    fragment_earliest.push_back(first_bit + FRAG_START_CHARS * 10);
  endfunction

  function automatic void load_fragment(fragment_record record);
    logic [7:0] bytes[$];
    logic [7:0] payload[$] = record.payload;
    logic [15:0] length = record.header_length;
    logic [31:0] crc = record.crc;

    // Planted fault: the last payload byte stays off the line while the log keeps the whole fragment. The
    // header and CRC agree with what is sent, so the port accepts the fragment without an error.
    if (ep_short_fault[PORT] && payload.size() > 0) begin
      void'(payload.pop_back());
      length--;
    end
    bytes = '{record.header_ts[31:24], record.header_ts[23:16], record.header_ts[15:8], record.header_ts[7:0],
              record.endpoint, 8'h00, length[15:8], length[7:0]};
    if (length != record.header_length) crc = crc32({bytes, payload});

    tx_fragment.delete();
    tx_fragment_sent = 0;
    tx_invalid_at = record.code_error_at < 0 ? -1 : 1 + bytes.size() + record.code_error_at;
    tx_fragment.push_back({1'b1, K_SOF});
    foreach (bytes[i]) tx_fragment.push_back({1'b0, bytes[i]});
    foreach (payload[i]) tx_fragment.push_back({1'b0, payload[i]});
    for (int i = 0; i < 4; i++) tx_fragment.push_back({1'b0, crc[8 * i +: 8]});
    tx_fragment.push_back({1'b1, K_EOF});
  endfunction

  function automatic void queue_response(response_t response);
    logic [7:0] bytes[$] = '{MSG_REG_RSP, response.tag, response.status, response.data[31:24],
                             response.data[23:16], response.data[15:8], response.data[7:0]};
    tx_message.push_back({1'b1, K_MSG});
    foreach (bytes[i]) tx_message.push_back({1'b0, bytes[i]});
    tx_message.push_back({1'b0, crc8(bytes)});
  endfunction

  function automatic int payload_bytes(logic [7:0] kind);
    case (kind)
      MSG_FAST_CMD:    return 1;
      MSG_REG_REQ:     return 10;
      MSG_ADDR_ASSIGN: return 5;
      MSG_LINK_UP:     return 1;
      MSG_TRAIN:       return 1;
      default:         return -1;
    endcase
  endfunction

  function automatic void handle_message(logic [7:0] kind, logic [7:0] bytes[$]);
    logic [7:0] body[$] = bytes[0:$-1];
    logic [7:0] covered[$] = {kind, body};
    response_t response;
    logic [31:0] offset;
    int index;

    control_end(crc8(covered) == bytes[$], $sformatf("K28.2 %02x with a wrong CRC-8", kind));
    check("downstream_message_crc", crc8(covered) == bytes[$], $sformatf("port %0d message %02x", PORT, kind));
    if (crc8(covered) != bytes[$]) return;

    case (kind)
      MSG_FAST_CMD: ep_fast(PORT, body[0]);
      MSG_ADDR_ASSIGN: ep_assign(PORT, {body[0], body[1], body[2], body[3]}, body[4]);
      MSG_LINK_UP: begin
        if (state == TRAINING && !dropped) begin
          endpoint_number = body[0];
          state = UP;
          up_whole_slot = 0;
          ep_link_up(PORT, body[0]);
        end
      end
      MSG_TRAIN: go_training("TRAIN received");
      MSG_REG_REQ: begin
        reg_requests.push_back('{PORT, body[0], body[1], {body[2], body[3], body[4], body[5]},
                                 {body[6], body[7], body[8], body[9]}, $realtime});
        // the REG_REQ address is the offset within the endpoint's window (control chapter, address map)
        offset = {body[2], body[3], body[4], body[5]};
        index = int'(offset >> 2);
        response.tag = body[0];
        response.status = REG_OK;
        response.data = 0;
        if (offset >= 256 || !(body[1] inside {REG_OP_READ, REG_OP_WRITE})) response.status = REG_UNMAPPED;
        else if (body[1] == REG_OP_WRITE) registers[index] = {body[6], body[7], body[8], body[9]};
        else response.data = registers[index];
        response.ready_time = $realtime + ep_response_delay_ps[PORT];
        if (ep_response_mode[PORT] == RSP_LATE) response.ready_time = $realtime + ep_response_late_slots * slot_ps();
        if (ep_response_mode[PORT] != RSP_NEVER && state == UP) responses.push_back(response);
      end
      default: ;
    endcase
  endfunction

  function automatic void handle_sync(logic [7:0] bytes[$]);
    logic [7:0] covered[$] = bytes[0:4];
    bit crc_ok = crc8(covered) == bytes[5];
    logic [31:0] ts = {bytes[1], bytes[2], bytes[3], bytes[4]};
    longint spacing = previous_sync_bit < 0 ? 0 : pending_sync_bit - previous_sync_bit;

    control_end(crc_ok, $sformatf("K28.1 %02x %02x %02x %02x %02x %02x with a wrong CRC-8", bytes[0], bytes[1],
                                  bytes[2], bytes[3], bytes[4], bytes[5]));
    ep_sync(PORT, ts, bytes[0], pending_sync_time, crc_ok, spacing);
    previous_sync_bit = pending_sync_bit;
    if (!crc_ok) return;
    if (state == UP && !dropped) begin
      make_fragment(ts, pending_sync_time, pending_sync_bit);
    end else if (ep_link_ups[PORT] > 0) begin
      fragment_record record = new();
      record.port = PORT;
      record.ts = ts;
      record.header_ts = ts;
      record.sync_time = pending_sync_time;
      finish_fragment(record, FRAG_NOT_SENT);
    end
  endfunction

  // Every K28.1 and K28.2 that an up endpoint decodes must open a whole SYNC or message with a good CRC-8.
  function automatic void control_start(link_char_t c);
    if (!control_watch || state != UP || dropped) return;
    if (c.data == K_ECHO) check("downstream_control", 0, $sformatf("port %0d decoded K28.6 while up", PORT));
    control_open = c.data inside {K_SYNC, K_MSG};
  endfunction

  function automatic void control_end(bit ok, string what);
    if (!control_open) return;
    control_open = 0;
    check("downstream_control", ok, $sformatf("port %0d decoded %s", PORT, what));
  endfunction

  function automatic void receive_char(link_char_t c);
    longint position = sync_bit < 0 ? -1 : (c.bit_index - sync_bit) / 10;

    if (position >= EYE_OFFSET_CHARS && position < FRAG_START_CHARS && !(c.k && c.data == K_IDLE)) window_errors++;
    if (c.code_error || c.disparity_error) begin
      code_errors++;
      control_end(0, "a control character cut by a code error");
      rx_state = RX_IDLE;
      return;
    end

    case (rx_state)
      RX_IDLE: begin
        if (!c.k) return;
        control_start(c);
        case (c.data)
          K_SYNC: begin
            // a timeslot in which the concentrator was reset carries what its outputs did in reset
            bit slot_checked = up_whole_slot && dut_reset_time < pending_sync_time - 100_000.0;
            if (state == UP && sync_bit >= 0) begin
              check("downstream_window", window_errors == 0 || !slot_checked,
                    $sformatf("port %0d: %0d characters other than K28.5 in the eye-tracking window", PORT, window_errors));
              check("downstream_code", code_errors == 0 || !slot_checked,
                    $sformatf("port %0d: %0d code or disparity errors in one timeslot", PORT, code_errors));
              check("downstream_phase", u_cdr.worst_error < 625.0 || !slot_checked,
                    $sformatf("port %0d: downstream edge %.0f ps off the recovered clock", PORT, u_cdr.worst_error));
            end
            up_whole_slot = state == UP;
            u_cdr.worst_error = 0;
            window_errors = 0;
            code_errors = 0;
            sync_bit = c.bit_index;
            pending_sync_bit = c.bit_index;
            pending_sync_time = char_time(c.bit_index);
            rx_bytes.delete();
            rx_need = 6;
            rx_is_sync = 1;
            rx_state = RX_SYNC;
          end
          K_MSG: rx_state = RX_TYPE;
          K_ECHO: begin
            check("echo_only_in_training", state == TRAINING, $sformatf("port %0d echo request while up", PORT));
            ep_echo_requests[PORT]++;
            echo_reply_bit.push_back(c.bit_index + ECHO_TURN_BITS);
            echo_arrival.push_back(char_time(c.bit_index));
          end
          default: ;
        endcase
      end
      RX_SYNC, RX_MESSAGE: begin
        if (c.k) begin
          control_end(0, $sformatf("a control character cut by K%0d.%0d", c.data[4:0], c.data[7:5]));
          rx_state = RX_IDLE;
          return;
        end
        rx_bytes.push_back(c.data);
        if (rx_bytes.size() == rx_need) begin
          rx_state = RX_IDLE;
          if (rx_is_sync) handle_sync(rx_bytes);
          else handle_message(rx_type, rx_bytes);
        end
      end
      RX_TYPE: begin
        rx_need = c.k ? -1 : payload_bytes(c.data);
        if (rx_need < 0) begin
          control_end(0, $sformatf("K28.2 followed by %s%02x", c.k ? "K " : "", c.data));
          rx_state = RX_IDLE;
          return;
        end
        rx_type = c.data;
        rx_is_sync = 0;
        rx_need++;
        rx_bytes.delete();
        rx_state = RX_MESSAGE;
      end
    endcase
  endfunction

  function automatic tx_char_t next_fragment_char();
    tx_invalid = tx_fragment_sent == tx_invalid_at;
    tx_fragment_sent++;
    return tx_fragment.pop_front();
  endfunction

  // next upstream character, chosen at its first bit
  function automatic tx_char_t next_char(longint first_bit, real start_time);
    longint position = sync_bit < 0 ? -1 : (first_bit - sync_bit) / 10;
    bit in_window = position >= EYE_OFFSET_CHARS && position < FRAG_START_CHARS;
    longint room = position < EYE_OFFSET_CHARS ? EYE_OFFSET_CHARS - position : SLOT + EYE_OFFSET_CHARS - position;
    tx_char_t c;

    while (echo_reply_bit.size() > 0 && echo_reply_bit[0] < first_bit) begin
      check("endpoint_echo_model", 0, $sformatf("port %0d echo reply missed its bit", PORT));
      void'(echo_reply_bit.pop_front());
      void'(echo_arrival.pop_front());
    end
    if (echo_reply_bit.size() > 0 && echo_reply_bit[0] == first_bit) begin
      real turnaround = start_time - echo_arrival.pop_front() + echo_fault_ps;
      real deviation = turnaround - ECHO_TURN_BITS * u_cdr.period;
      real bound = 50.0;
      void'(echo_reply_bit.pop_front());

      // While the concentrator steps, the recovered clock is still following a step for up to a microsecond,
      // and one step of 208.3 ps can then fall between request and reply. Steps are at least 1.2 us apart.
      if ($realtime - u_cdr.last_large_error <= 1.0e6) begin
        bound += BIT_PS / 12.0;
        echo_judged_stepped++;
      end
      echo_judged++;
      if ((deviation < 0 ? -deviation : deviation) > echo_worst_ps) echo_worst_ps = deviation < 0 ? -deviation : deviation;
      check("endpoint_echo_model", deviation > -bound && deviation < bound,
            $sformatf("port %0d echo turnaround %.1f ps, %.1f ps from 100 recovered bits, bound %.1f ps", PORT,
                      turnaround, deviation, bound));
      return {1'b1, K_ECHO};
    end

    if (state == TRAINING) begin
      training_odd = !training_odd;
      return training_odd ? {1'b1, K_IDLE} : {1'b0, D_TRAIN};
    end

    if (in_window) return {1'b1, K_IDLE};

    if (fragment_active != null) begin
      c = next_fragment_char();
      if (tx_fragment.size() == 0) begin
        fragment_active.end_time = start_time + 10.0 * u_cdr.period;
        finish_fragment(fragment_active, FRAG_SENT);
        fragment_active = null;
      end
      return c;
    end

    if (tx_message.size() > 0) return tx_message.pop_front();

    if (fragment_queue.size() > 0 && first_bit >= fragment_earliest[0]) begin
      void'(fragment_earliest.pop_front());
      fragment_active = fragment_queue.pop_front();
      fragment_active.start_time = start_time;
      load_fragment(fragment_active);
      return next_fragment_char();
    end

    if (responses.size() > 0 && responses[0].ready_time <= $realtime && room >= 9) begin
      queue_response(responses.pop_front());
      return tx_message.pop_front();
    end

    return {1'b1, K_IDLE};
  endfunction

  // A 6b block that no disparity allows, followed by a valid 4b block of the opposite imbalance, so the
  // running disparity after the character is what it was before.
  function automatic logic [9:0] invalid_code(bit rd);
    return rd ? 10'b000011_1011 : 10'b111100_0100;
  endfunction

  task automatic transmit_bit(longint index, real boundary);
    int phase = decoder.aligned ? decoder.phase : 0;
    tx_char_t c;
    bit value;

    if (dropped) begin
      echo_reply_bit.delete();
      echo_arrival.delete();
      tx <= #($rtoi(boundary - $realtime)) 1'b0;
      return;
    end
    if (index % 10 == phase || tx_position >= 10) begin
      c = next_char(index, boundary);
      tx_code = tx_invalid ? invalid_code(tx_rd) : encode(c[7:0], c[8], tx_rd);
      tx_invalid = 0;
      tx_position = 0;
    end
    value = tx_code[9 - tx_position];
    tx_position++;
    tx <= #($rtoi(boundary + jitter_shift() - $realtime)) value;
  endtask

  final
    if (verbose)
      $display("endpoint %0d: state %s, aligned %0d, losses %0d, realigns %0d, bits %0d, period %.3f ps",
               PORT, state.name(), decoder.aligned, decoder.losses, decoder.realigns, decoder.bits, u_cdr.period);

  always begin
    link_char_t c;
    bit lost;
    longint index;

    u_cdr.sample();
    index = u_cdr.sample_index;
    bit_start[index % 64] = u_cdr.sample_start;
    bit_edge[index % 64] = u_cdr.sample_edge;

    if (ep_drop[PORT] != dropped) begin
      dropped = ep_drop[PORT];
      if (dropped) go_training("dropped");
    end

    if (decoder.push(u_cdr.sample_value, c, lost)) receive_char(c);
    if ((lost || !u_cdr.signal_present) && state == UP) go_training("downstream alignment lost");

    if (ep_auto_up[PORT] && state == TRAINING && decoder.aligned && !dropped && sync_bit >= 0) begin
      state = UP;
      ep_link_up(PORT, 8'(PORT));
    end

    transmit_bit(index + 1, u_cdr.next_boundary);
  end

endmodule
