`timescale 1ns/1ps
module tb_endpoint #(
  parameter int PORT         = 0,
  parameter int SLOT         = 2048,
  parameter int DOWN_PS      = 10000,
  parameter int UP_PS        = 10000,
  parameter int SAMPLE_PS    = 700,
  parameter int JITTER_PS    = 300,
  parameter bit UNIFORM      = 0,
  parameter int RX_PIPE      = 3,
  parameter int TX_PIPE_BITS = 8
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] tx_bits,
  output logic [3:0] rx_bits,
  input  logic       rx_delay_loadn,
  input  logic       rx_delay_move,
  input  logic       rx_delay_dir,
  input  logic       tx_delay_loadn,
  input  logic       tx_delay_move,
  input  logic       tx_delay_dir
);

  import concentrator_pkg::*;

  // Times are in ps. Bit b is the one the port put on tx_bits in cycle b / 4
  // after its reset, and the upstream uses the same numbering. A sample within
  // JITTER_PS of a bit edge is random, or with UNIFORM each upstream edge
  // moves by up to JITTER_PS either way, evenly distributed.

  bit     debug_echo = 0;
  initial debug_echo = $test$plusargs("debug_echo");

  // test controls
  int     drift_ps       = 0;      // added to the upstream delay
  bit     cut            = 0;      // upstream carries zeros
  bit     crc_error_next = 0;
  bit     ts_error_next  = 0;
  bit     len_error_next = 0;
  bit     late_next      = 0;
  bit     long_next      = 0;
  bit     skip_next      = 0;
  bit     code_error_next = 0;
  int     code_error_at   = 0;       // fragment byte, negative from the end (-1 is the last CRC byte)
  bit     code_error_k    = 0;       // K28.0 instead of a code with no decoding
  int     start_char     = 90;
  int     base_length    = 64;
  bit     respond_wrong_tag = 0;

  // what was sent, for the checker
  int     sent_length [int];
  int     sent_flags  [int];        // bit 0 CRC, bit 1 header, bit 2 late, bit 3 lost in a cut, bit 4 code error
  longint sync_arrival [int];       // ps, first bit of K28.1 at the endpoint
  longint sync_departure [int];     // bit number of that bit on the port's tx_bits
  int     syncs_seen     = 0;
  int     echoes         = 0;
  int     link_ups       = 0;
  int     trains         = 0;
  int     requests       = 0;
  int     fast_commands  = 0;
  int     fast_log [$];
  int     assigns        = 0;
  logic [31:0] assigned_base;

  // A 6b block with a single one has no decoding, and the decoder takes the
  // running disparity as negative after it, so the endpoint goes on from
  // negative. The first two and the last two bits differ, so no run across a
  // character boundary makes a comma.
  localparam logic [9:0] BAD_CODE = 10'b1001000010;

  // 8b/10b tables built from the encoder at time zero
  logic [9:0]  code_of [2][512];
  logic [8:0]  char_of [1024];
  logic        valid_code [1024];

  // delay taps
  int in_tap  = 64;
  int out_tap = 0;
  bit in_move_last, out_move_last;

  // bit arrays, indexed by bit number modulo the size
  localparam int DEPTH = 16384;
  logic   up_bit  [DEPTH];
  longint up_time [DEPTH];
  longint produced = 0;              // upstream bits produced so far

  longint cycle = 0;

  // downstream receiver state
  logic [9:0] window_bits;
  longint     rx_count = 0;
  int         align_mod = -1;
  int         code_errors = 0;
  int         chars_since_error = 0;

  // link state
  typedef enum {TRAINING, ARMED, UP} state_t;
  state_t state = TRAINING;

  // downstream parse
  int         sync_step = 0;
  logic [39:0] sync_body;
  longint     sync_bit = -1;
  longint     last_sync_bit = -1000000;
  logic [31:0] last_ts = 0;
  bit         have_sync = 0;
  int         msg_step = -1;
  logic [7:0] msg_type;
  logic [7:0] msg_payload [12];
  int         msg_length;
  longint     echo_at = -1;

  // upstream scheduler
  int         rd_up = 0;             // running disparity of the upstream
  logic [9:0] up_char;
  int         train_toggle = 0;
  bit         frag_active = 0;
  logic [7:0] frag_bytes [2100];
  int         frag_count = 0;
  int         frag_index = 0;
  bit         frag_pending = 0;
  logic [31:0] frag_ts;
  bit         frag_late = 0;
  int         frag_error_index = -1;
  logic [7:0] rsp_queue [$];
  int         rsp_pending_tag [$];
  logic [31:0] rsp_pending_data [$];
  int         rsp_sending = -1;
  logic [7:0] rsp_bytes [8];

  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      crc = {1'b0, crc[31:1]} ^ ((crc[0] ^ value[i]) ? 32'hEDB88320 : 32'h0);
    return crc;
  endfunction

  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic [7:0] value);
    for (int i = 7; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ value[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  function automatic int ones(input logic [9:0] code);
    return $countones(code);
  endfunction

  function automatic logic [9:0] encode(input logic k, input logic [7:0] value);
    logic [9:0] code;
    code = code_of[rd_up][{k, value}];
    if (ones(code) != 5) rd_up = 1 - rd_up;
    return code;
  endfunction

  // timeslot character position of upstream bit u, counted from the last SYNC
  function automatic longint up_char_index(input longint u);
    if (!have_sync) return -1;
    return (u - (last_sync_bit + ECHO_TURN_BITS)) / 10;
  endfunction

  function automatic logic [7:0] payload_byte(input logic [31:0] ts, input int index);
    return 8'(ts * 7 + index * 13 + PORT * 29);
  endfunction

  task automatic build_fragment(input logic [31:0] ts);
    logic [31:0] crc;
    int length;
    int sent_len_field;
    logic [31:0] sent_ts_field;
    length = SLOT >= 1024 ? base_length + int'(ts % 37) * 4 + (ts % 3 == 0 ? 3 : 0)
                          : 16 + int'(ts % 9) * 4 + (ts % 3 == 0 ? 3 : 0);
    if (long_next) length = FRAG_MAX_PAYLOAD + 10;
    long_next      = 0;
    sent_ts_field  = ts_error_next ? ts ^ 32'h100 : ts;
    sent_len_field = len_error_next ? length + 2048 : length;
    frag_bytes[0] = sent_ts_field[31:24];
    frag_bytes[1] = sent_ts_field[23:16];
    frag_bytes[2] = sent_ts_field[15:8];
    frag_bytes[3] = sent_ts_field[7:0];
    frag_bytes[4] = 8'(PORT);
    frag_bytes[5] = 8'h00;
    frag_bytes[6] = 8'(sent_len_field >> 8);
    frag_bytes[7] = 8'(sent_len_field);
    for (int i = 0; i < length; i++) frag_bytes[8 + i] = payload_byte(ts, i);
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 8 + length; i++) crc = crc32_step(crc, frag_bytes[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) frag_bytes[8 + length + i] = 8'(crc >> (8 * i));
    if (crc_error_next) frag_bytes[8 + length / 2] ^= 8'h10;
    frag_count = 12 + length;
    sent_length[int'(ts)] = length;
    sent_flags[int'(ts)]  = (crc_error_next ? 1 : 0) | (ts_error_next || len_error_next ? 2 : 0)
                          | (late_next ? 4 : 0) | (code_error_next ? 16 : 0);

    // the record keeps the payload received before the code error
    frag_error_index = -1;
    if (code_error_next) begin
      frag_error_index = code_error_at >= 0 ? code_error_at : frag_count + code_error_at;
      sent_length[int'(ts)] = frag_error_index < 8 ? 0 : frag_error_index - 8 < length ? frag_error_index - 8 : length;
    end
    if (cut) sent_flags[int'(ts)] |= 8;
    frag_late      = late_next;
    crc_error_next = 0;
    ts_error_next  = 0;
    len_error_next = 0;
    late_next      = 0;
    code_error_next = 0;
  endtask

  task automatic send_char(input logic k, input logic [7:0] value);
    up_char = encode(k, value);
  endtask

  // choose the upstream character that starts at bit u
  task automatic next_upstream_char(input longint u);
    longint k;
    k = up_char_index(u);
    if (echo_at == u) begin
      send_char(1'b1, K_ECHO);
      echo_at = -1;
      echoes++;
    end else if (have_sync && k >= EYE_OFFSET_CHARS && k < FRAG_START_CHARS) begin
      send_char(1'b1, K_IDLE);
    end else if (state == TRAINING) begin
      train_toggle ^= 1;
      if (train_toggle) send_char(1'b1, K_IDLE);
      else              send_char(1'b0, D_TRAIN);
    end else if (rsp_sending >= 0) begin
      if (rsp_sending == 0) send_char(1'b1, K_MSG);
      else send_char(1'b0, rsp_bytes[rsp_sending - 1]);
      rsp_sending++;
      if (rsp_sending == 9) rsp_sending = -1;
    end else if (frag_active) begin
      if (cut) sent_flags[int'(frag_ts)] |= 8;
      if (frag_index - 1 == frag_error_index && code_error_k) send_char(1'b1, 8'h1C);
      else if (frag_index - 1 == frag_error_index) begin
        up_char = BAD_CODE;
        rd_up   = 0;
      end
      else if (frag_index <= frag_count) send_char(1'b0, frag_bytes[frag_index - 1]);
      else begin
        send_char(1'b1, K_EOF);
        frag_active = 0;
      end
      frag_index++;
    end else if (frag_pending && k >= (late_next ? SLOT - 20 : start_char)) begin
      frag_pending = 0;
      frag_active  = 1;
      frag_index   = 1;
      build_fragment(frag_ts);
      send_char(1'b1, K_SOF);
    end else if (rsp_pending_tag.size() != 0 && (k < 0 || (k >= FRAG_START_CHARS && k < SLOT - 18))) begin
      logic [7:0] crc;
      int tag;
      logic [31:0] data;
      tag  = rsp_pending_tag.pop_front();
      data = rsp_pending_data.pop_front();
      rsp_bytes[0] = MSG_REG_RSP;
      rsp_bytes[1] = respond_wrong_tag ? 8'(tag + 1) : 8'(tag);
      rsp_bytes[2] = REG_OK;
      rsp_bytes[3] = data[31:24];
      rsp_bytes[4] = data[23:16];
      rsp_bytes[5] = data[15:8];
      rsp_bytes[6] = data[7:0];
      crc = 8'hFF;
      for (int i = 0; i < 7; i++) crc = crc8_step(crc, rsp_bytes[i]);
      rsp_bytes[7] = crc;
      respond_wrong_tag = 0;
      rsp_sending = 1;
      send_char(1'b1, K_MSG);
    end else begin
      send_char(1'b1, K_IDLE);
    end
  endtask

  // one received downstream character, first bit at b
  task automatic receive_char(input logic [9:0] code, input longint b);
    logic [8:0] c;
    if (!valid_code[code]) begin
      code_errors++;
      chars_since_error = 0;
      if (code_errors > 4) begin
        align_mod = -1;
        state     = TRAINING;
      end
      sync_step = 0;
      msg_step  = -1;
      return;
    end
    chars_since_error++;
    if (chars_since_error > 64) code_errors = 0;
    c = char_of[code];
    if (debug_echo && c[8] && c[7:0] != K_IDLE) $display("%0t endpoint %0d K %02x at %0d state %0d", $time, PORT, c[7:0], b, state);

    if (c[8] && c[7:0] == K_SYNC) begin
      sync_step = 1;
      sync_bit  = b;
      return;
    end
    if (c[8] && c[7:0] == K_ECHO) begin
      echo_at = b + ECHO_TURN_BITS;
      return;
    end
    if (c[8] && c[7:0] == K_MSG) begin
      msg_step = 0;
      return;
    end
    if (sync_step > 0 && !c[8]) begin
      if (sync_step <= 5) sync_body = {sync_body[31:0], c[7:0]};
      if (sync_step == 6) begin
        logic [7:0] crc;
        crc = 8'hFF;
        for (int i = 4; i >= 0; i--) crc = crc8_step(crc, sync_body[8 * i +: 8]);
        if (crc == c[7:0]) begin
          last_sync_bit = sync_bit;
          last_ts       = sync_body[31:0];
          have_sync     = 1;
          syncs_seen++;
          sync_arrival[int'(last_ts)] = (sync_bit + TX_PIPE_BITS) * 2500 + longint'(out_tap) * 25 + DOWN_PS;
          sync_departure[int'(last_ts)] = sync_bit;
          if (state == ARMED) state = UP;
          if (state == UP && !skip_next) begin
            frag_ts      = last_ts;
            frag_pending = 1;
          end else if (state == UP) begin
            skip_next = 0;
          end
        end
        sync_step = 0;
        return;
      end
      sync_step++;
      return;
    end
    if (msg_step >= 0 && !c[8]) begin
      if (msg_step == 0) begin
        msg_type = c[7:0];
        case (c[7:0])
          MSG_FAST_CMD, MSG_LINK_UP, MSG_TRAIN: msg_length = 1;
          MSG_REG_REQ:     msg_length = 10;
          MSG_ADDR_ASSIGN: msg_length = 5;
          default:         msg_length = 0;
        endcase
        msg_payload[0] = c[7:0];
        if (msg_length == 0) msg_step = -1;
        else msg_step = 1;
        return;
      end
      msg_payload[msg_step] = c[7:0];
      if (msg_step == msg_length + 1) begin
        logic [7:0] crc;
        crc = 8'hFF;
        for (int i = 0; i <= msg_length; i++) crc = crc8_step(crc, msg_payload[i]);
        if (crc != c[7:0]) $display("FAIL: endpoint %0d message CRC", PORT);
        else begin
          case (msg_type)
            MSG_LINK_UP: begin
              link_ups++;
              if (msg_payload[1] != 8'(PORT)) $display("FAIL: LINK_UP carries port %0d", msg_payload[1]);
              if (state == TRAINING) state = ARMED;
            end
            MSG_TRAIN: begin
              trains++;
              state        = TRAINING;
              frag_active  = 0;
              frag_pending = 0;
            end
            MSG_REG_REQ: begin
              requests++;
              rsp_pending_tag.push_back(msg_payload[1]);
              rsp_pending_data.push_back({msg_payload[3], msg_payload[4], msg_payload[5], msg_payload[6]} ^ 32'h5A5A5A5A);
            end
            MSG_FAST_CMD: begin
              fast_commands++;
              fast_log.push_back(int'(msg_payload[1]));
            end
            MSG_ADDR_ASSIGN: begin
              assigns++;
              assigned_base = {msg_payload[1], msg_payload[2], msg_payload[3], msg_payload[4]};
            end
            default: ;
          endcase
        end
        msg_step = -1;
        return;
      end
      msg_step++;
    end
  endtask

  initial begin
    // tables from the lane-tested encoder rules, both disparities
    for (int i = 0; i < 1024; i++) valid_code[i] = 0;
  end

  // encoder used only to fill the tables
  logic       table_enable = 0, table_k = 0, table_rst = 1;
  logic [7:0] table_data = 0;
  logic [9:0] table_code;
  logic       table_disparity;
  enc8b10b table_encoder (.clk(clk), .rst(table_rst), .enable(table_enable), .is_k(table_k),
                          .data(table_data), .code(table_code), .disparity(table_disparity));
  bit tables_ready = 0;

  initial begin
    @(posedge clk);
    table_rst = 0;
    for (int index = 0; index < 268; index++) begin
      logic [8:0] c;
      if (index < 256) c = {1'b0, 8'(index)};
      else if (index < 264) c = {1'b1, 3'(index - 256), 5'd28};
      else c = {1'b1, index == 264 ? 8'hF7 : index == 265 ? 8'hFB : index == 266 ? 8'hFD : 8'hFE};
      for (int rd = 0; rd < 2; rd++) begin
        if (table_disparity != 1'(rd)) begin
          table_enable = 1; table_k = 1; table_data = 8'hBC;
          @(posedge clk); #1;
        end
        table_enable = 1; table_k = c[8]; table_data = c[7:0];
        @(posedge clk); #1;
        table_enable = 0;
        code_of[rd][c] = table_code;
        char_of[table_code] = c;
        valid_code[table_code] = 1;
      end
    end
    if (valid_code[BAD_CODE]) begin
      $display("FAIL: endpoint %0d: the code error pattern decodes", PORT);
      $fatal(1);
    end
    tables_ready = 1;
  end

  // lane pipeline towards the port
  logic [3:0] rx_pipe [RX_PIPE];

  always @(posedge clk) begin
    if (rst || !tables_ready) begin
      cycle    <= 0;
      rx_bits  <= '0;
      for (int i = 0; i < RX_PIPE; i++) rx_pipe[i] <= '0;
    end else begin
      logic [3:0] sample;

      // delay lines follow the port's controls
      if (!rx_delay_loadn) in_tap = 64;
      else if (rx_delay_move && !in_move_last) begin
        if (!rx_delay_dir && in_tap < 127) in_tap++;
        if (rx_delay_dir && in_tap > 0) in_tap--;
      end
      in_move_last = rx_delay_move;
      if (!tx_delay_loadn) out_tap = 0;
      else if (tx_delay_move && !out_move_last) begin
        if (!tx_delay_dir && out_tap < 127) out_tap++;
        if (tx_delay_dir && out_tap > 0) out_tap--;
      end
      out_move_last = tx_delay_move;

      // downstream bits of the cycle that just ended
      for (int i = 0; i < 4; i++) begin
        longint b;
        longint arrival;
        b = cycle * 4 + i;
        arrival = (b + TX_PIPE_BITS) * 2500 + longint'(out_tap) * 25 + DOWN_PS;
        window_bits = {tx_bits[i], window_bits[9:1]};
        rx_count++;

        // comma search on every bit, the character starts six bits back
        if (window_bits[9:3] == 7'b1111100 || window_bits[9:3] == 7'b0000011) begin
          if (align_mod != int'((b - 6) % 10)) begin
            align_mod   = int'((b - 6) % 10);
            code_errors = 0;
          end
        end
        if (align_mod >= 0 && int'((b - 9) % 10) == align_mod && b >= 9)
          receive_char(window_bits, b - 9);

        // upstream bit b leaves when downstream bit b arrives
        if ((align_mod >= 0 ? int'(b % 10) == align_mod : b % 10 == 0) || produced == 0) begin
          next_upstream_char(b);
        end
        begin
          int offset;
          offset = align_mod >= 0 ? int'((b - align_mod) % 10) : int'(b % 10);
          up_bit[b % DEPTH]  = cut ? 1'b0 : up_char[offset];
          up_time[b % DEPTH] = arrival + UP_PS + drift_ps
                               + (UNIFORM ? longint'($urandom_range(2 * JITTER_PS)) - JITTER_PS : 0);
          produced = b + 1;
        end
      end

      // samples of the port's receiver, through its input delay
      for (int j = 0; j < 4; j++) begin
        longint s;
        longint pin;
        longint u;
        longint edge_distance;
        s   = (cycle * 4 + j) * 2500 + SAMPLE_PS;
        pin = s - longint'(in_tap) * 25;
        u   = (pin - (longint'(TX_PIPE_BITS) * 2500 + longint'(out_tap) * 25 + DOWN_PS + UP_PS + drift_ps)) / 2500;
        if (u >= 1 && u < produced && pin < up_time[u % DEPTH]) u--;
        if (u >= 0 && u + 1 < produced && pin >= up_time[(u + 1) % DEPTH]) u++;
        if (u < 0 || u >= produced || cycle * 4 - u > DEPTH / 2) begin
          sample[j] = 1'($urandom);
        end else begin
          edge_distance = pin - up_time[u % DEPTH];
          if (edge_distance > 2500 - edge_distance) edge_distance = 2500 - edge_distance;
          sample[j] = edge_distance < JITTER_PS && !UNIFORM ? 1'($urandom) : up_bit[u % DEPTH];
        end
      end

      rx_pipe[0] <= sample;
      for (int i = 1; i < RX_PIPE; i++) rx_pipe[i] <= rx_pipe[i - 1];
      rx_bits <= rx_pipe[RX_PIPE - 1];
      cycle   <= cycle + 1;
    end
  end

endmodule
