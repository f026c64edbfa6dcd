module port_tx
  import concentrator_pkg::*;
#(
  parameter int PORT_INDEX = 0,
  parameter int SLOT = SLOT_CHARS
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  frame_phase,
  input  logic [15:0] now_bits,

  // SYNC schedule
  input  logic        slot_tick,
  input  logic [31:0] slot_ts,
  input  logic [7:0]  slot_flags,
  input  logic [4:0]  slot_adjust_bits,
  input  logic [15:0] latency_bits,
  input  logic [7:0]  advance_bits,
  output logic        sync_sent,
  output logic [15:0] sync_time,
  output logic [31:0] sync_ts,
  output logic [7:0]  sync_flags,

  // echo request, sent at character 1024; echo_time is the departure plus the
  // endpoint turnaround, the lane-grid time of a reply with no round trip
  input  logic        echo_request,
  output logic        echo_sent,
  output logic [15:0] echo_time,

  // messages, each request held until its sent pulse
  input  logic        train_request,
  input  logic        link_up_request,
  output logic        link_message_sent,
  input  logic        fc_valid,
  input  logic [7:0]  fc_cmd,
  output logic        fc_room,
  input  logic        relay_request,
  input  logic [7:0]  relay_tag,
  input  logic [7:0]  relay_op,
  input  logic [31:0] relay_addr,
  input  logic [31:0] relay_data,
  output logic        relay_sent,
  input  logic        assign_request,
  input  logic [31:0] assign_base,
  input  logic [7:0]  assign_size_log2,
  output logic        assign_sent,

  output logic [3:0]  tx_bits
);

  localparam logic [11:0] ECHO_CHAR = 12'(SLOT / 2);

  // The SYNC leaves tx_bits this many bits before its pin departure, the
  // ODDRX2F latency from tx_bits to the pin.
  localparam int P_TX_BITS = 8;

  // comparison with a constant in logic, which is smaller than a carry chain
  function automatic logic at_least(input logic [11:0] value, input logic [11:0] limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 12; i++) result = limit[i] ? value[i] && result : value[i] || result;
    return result;
  endfunction

  // characters are chosen one cycle before the encoder takes them
  logic event_cycle;
  logic encode_cycle;
  assign event_cycle  = frame_phase == 3'd3 || frame_phase == 3'd0;
  assign encode_cycle = frame_phase == 3'd4 || frame_phase == 3'd1;

  // SYNC countdown in bits, started by slot_tick
  // The first character chosen after the tick departs 44, 40, 36, 42 or 38 bits
  // after bit 0 of the tick cycle for tick phases 0 to 4.
  logic               sync_armed;
  logic signed [12:0] remaining;
  logic signed [12:0] first_remaining;
  logic [31:0]        pending_ts;
  logic [7:0]         pending_flags;
  logic [3:0]         gear_delay;
  logic               sync_now;

  always_comb begin
    case (frame_phase)
      3'd0:    first_remaining = -13'sd44 - 13'(P_TX_BITS);
      3'd1:    first_remaining = -13'sd40 - 13'(P_TX_BITS);
      3'd2:    first_remaining = -13'sd36 - 13'(P_TX_BITS);
      3'd3:    first_remaining = -13'sd42 - 13'(P_TX_BITS);
      default: first_remaining = -13'sd38 - 13'(P_TX_BITS);
    endcase
    // latency_bits is taken modulo 4,096, far above L
    first_remaining = first_remaining + $signed({1'b0, latency_bits[11:0]})
                    - $signed({8'd0, slot_adjust_bits}) - $signed({5'd0, advance_bits});
  end

  // Flags for the next event are registered in the cycle before it, which is
  // exact because events are at least two cycles apart.
  logic sync_due;
  logic sync_close;

  assign sync_due = sync_armed && (remaining[12] || !at_least(remaining[11:0], 12'd10));

  always_ff @(posedge clk) begin
    if (rst) sync_close <= 1'b0;
    else     sync_close <= sync_due;
  end

  assign sync_now = event_cycle && sync_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_armed    <= 1'b0;
      remaining     <= '0;
      pending_ts    <= '0;
      pending_flags <= '0;
    end else begin
      if (slot_tick) begin
        sync_armed    <= 1'b1;
        remaining     <= first_remaining;
        pending_ts    <= slot_ts;
        pending_flags <= slot_flags;
      end else if (sync_now) begin
        sync_armed <= 1'b0;
      end else if (event_cycle && sync_armed) begin
        remaining <= remaining - 13'sd10;
      end
    end
  end

  // gearbox delay change
  // A new delay cuts bits out of the idles before the SYNC or repeats some,
  // and at its old alignment the endpoint can decode the word across the cut
  // as a K28.1, K28.2 or K28.6. The delay is therefore changed only where the
  // cut falls within one bit of an old character boundary, which one cycle
  // from the due SYNC to three cycles after it always offers, at least 12 bits
  // before the K28.1.
  logic [3:0] delay_new;
  logic [3:0] delay_held;
  logic [1:0] splice_left;
  logic       splice_ok;

  // remaining is below ten when the SYNC is due, so the gearbox never needs
  // more than nine bits of delay here
  assign delay_new = remaining[12] ? 4'd0 : remaining[3:0];

  // the cut lands 4 f + 4 - gear_delay bits after an old boundary, modulo 10
  always_comb begin
    case (frame_phase)
      3'd0:    splice_ok = gear_delay == 4'd3 || gear_delay == 4'd4 || gear_delay == 4'd5;
      3'd1:    splice_ok = gear_delay == 4'd7 || gear_delay == 4'd8 || gear_delay == 4'd9;
      3'd2:    splice_ok = gear_delay == 4'd1 || gear_delay == 4'd2 || gear_delay == 4'd3;
      3'd3:    splice_ok = gear_delay == 4'd5 || gear_delay == 4'd6 || gear_delay == 4'd7;
      default: splice_ok = gear_delay == 4'd9 || gear_delay == 4'd0 || gear_delay == 4'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      splice_left <= '0;
      delay_held  <= '0;
      gear_delay  <= '0;
    end else begin
      if (sync_now)              splice_left <= 2'd3;
      else if (splice_left != 0) splice_left <= splice_left - 2'd1;
      if (sync_due) delay_held <= delay_new;
      if ((sync_due || splice_left != 0) && splice_ok) gear_delay <= sync_due ? delay_new : delay_held;
    end
  end

  // one fast command, held until sent
  logic [7:0] fc_held;
  logic       fc_pop;

  always_ff @(posedge clk) begin
    if (fc_valid) fc_held <= fc_cmd;
  end

  always_ff @(posedge clk) begin
    if (rst)           fc_room <= 1'b1;
    else if (fc_valid) fc_room <= 1'b0;
    else if (fc_pop)   fc_room <= 1'b1;
  end

  // message selection, link control first
  localparam logic [2:0] KIND_TRAIN   = 3'd0;
  localparam logic [2:0] KIND_LINK_UP = 3'd1;
  localparam logic [2:0] KIND_FAST    = 3'd2;
  localparam logic [2:0] KIND_RELAY   = 3'd3;
  localparam logic [2:0] KIND_ASSIGN  = 3'd4;

  logic       msg_pending;
  logic [2:0] msg_next_kind;

  always_comb begin
    msg_pending   = 1'b1;
    msg_next_kind = KIND_ASSIGN;
    if (train_request)        msg_next_kind = KIND_TRAIN;
    else if (link_up_request) msg_next_kind = KIND_LINK_UP;
    else if (!fc_room)        msg_next_kind = KIND_FAST;
    else if (relay_request)   msg_next_kind = KIND_RELAY;
    else                      msg_pending   = assign_request;
  end

  function automatic logic [3:0] payload_length(input logic [2:0] kind);
    case (kind)
      KIND_RELAY:  return 4'd10;
      KIND_ASSIGN: return 4'd5;
      default:     return 4'd1;
    endcase
  endfunction

  // message bytes are taken from their sources, which hold still until the message ends
  logic [2:0] msg_kind;
  logic [3:0] msg_index;
  logic [7:0] msg_byte;
  logic [7:0] msg_byte_next;

  // registered between events, like the flags of the sequencer
  always_ff @(posedge clk) msg_byte <= msg_byte_next;

  always_comb begin
    msg_byte_next = 8'h00;
    case (msg_kind)
      KIND_TRAIN:   msg_byte_next = msg_index == 0 ? MSG_TRAIN : 8'h00;
      KIND_LINK_UP: msg_byte_next = msg_index == 0 ? MSG_LINK_UP : 8'(PORT_INDEX);
      KIND_FAST:    msg_byte_next = msg_index == 0 ? MSG_FAST_CMD : fc_held;
      KIND_RELAY: begin
        case (msg_index)
          4'd0:    msg_byte_next = MSG_REG_REQ;
          4'd1:    msg_byte_next = relay_tag;
          4'd2:    msg_byte_next = relay_op;
          4'd3:    msg_byte_next = relay_addr[31:24];
          4'd4:    msg_byte_next = relay_addr[23:16];
          4'd5:    msg_byte_next = relay_addr[15:8];
          4'd6:    msg_byte_next = relay_addr[7:0];
          4'd7:    msg_byte_next = relay_data[31:24];
          4'd8:    msg_byte_next = relay_data[23:16];
          4'd9:    msg_byte_next = relay_data[15:8];
          default: msg_byte_next = relay_data[7:0];
        endcase
      end
      default: begin
        case (msg_index)
          4'd0:    msg_byte_next = MSG_ADDR_ASSIGN;
          4'd1:    msg_byte_next = assign_base[31:24];
          4'd2:    msg_byte_next = assign_base[23:16];
          4'd3:    msg_byte_next = assign_base[15:8];
          4'd4:    msg_byte_next = assign_base[7:0];
          default: msg_byte_next = assign_size_log2;
        endcase
      end
    endcase
  end

  // character sequencer
  logic        chosen_k;
  logic [7:0]  chosen_data;
  logic [11:0] char_index;
  logic [2:0]  sync_step;
  logic [7:0]  sync_byte;
  logic        msg_active;
  logic        msg_crc_due;
  logic [7:0]  crc;
  logic [7:0]  crc_next;
  logic        crc_start;
  logic        crc_update;
  logic        crc_start_held;
  logic        crc_update_held;
  logic        char_k;
  logic [7:0]  char_data;
  logic        in_window;
  logic        msg_fits;
  logic        msg_start;
  logic        echo_now;

  // the CRC follows a cycle behind, from the registered character
  crc8 sequence_crc (.crc_in(crc_start_held ? 8'hFF : crc), .data(chosen_data), .crc_out(crc_next));

  logic echo_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_window <= 1'b0;
      echo_slot <= 1'b0;
    end else begin
      in_window <= at_least(char_index, 12'(EYE_OFFSET_CHARS)) && !at_least(char_index, 12'(FRAG_START_CHARS));
      echo_slot <= echo_request && char_index == ECHO_CHAR;
    end
  end
  assign sync_ts    = pending_ts;
  assign sync_flags = pending_flags;

  always_ff @(posedge clk) begin
    case (sync_step)
      3'd1:    sync_byte <= pending_flags;
      3'd2:    sync_byte <= pending_ts[31:24];
      3'd3:    sync_byte <= pending_ts[23:16];
      3'd4:    sync_byte <= pending_ts[15:8];
      default: sync_byte <= pending_ts[7:0];
    endcase
  end

  // Room for the longest message (13 characters) is checked one cycle ahead,
  // which is exact because the sequencer state changes only on event cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      msg_fits <= 1'b0;
    end else begin
      msg_fits <= at_least(char_index, 12'(FRAG_START_CHARS))
               && !(sync_armed && (remaining[12] || !at_least(remaining[11:0], 12'd140)))
               && !(echo_request && at_least(char_index, ECHO_CHAR - 12'd12) && !at_least(char_index, ECHO_CHAR + 12'd1));
    end
  end

  always_comb begin
    char_k     = 1'b1;
    char_data  = K_IDLE;
    crc_start  = 1'b0;
    crc_update = 1'b0;
    msg_start  = 1'b0;
    echo_now   = 1'b0;
    if (sync_now) begin
      char_data = K_SYNC;
    end else if (sync_step != 0) begin
      char_k = 1'b0;
      if (sync_step == 3'd6) begin
        char_data = crc;
      end else begin
        char_data  = sync_byte;
        crc_start  = sync_step == 3'd1;
        crc_update = 1'b1;
      end
    end else if (in_window) begin
      char_data = K_IDLE;
    end else if (msg_active && !msg_crc_due) begin
      char_k     = 1'b0;
      char_data  = msg_byte;
      crc_start  = msg_index == 0;
      crc_update = 1'b1;
    end else if (msg_active) begin
      char_k    = 1'b0;
      char_data = crc;
    end else if (echo_slot) begin
      char_data = K_ECHO;
      echo_now  = 1'b1;
    end else if (msg_pending && msg_fits) begin
      char_data = K_MSG;
      msg_start = 1'b1;
    end
  end

  // departure times
  // The SYNC and the echo each have their own adder on registered operands,
  // and sync_now or echo_now only loads the sum. A shared adder put the SYNC
  // decision ahead of the carry chain, the longest path of the port.
  logic [7:0]  sync_lead;
  logic [7:0]  echo_lead;
  logic [15:0] sync_departure;
  logic [15:0] echo_departure;

  assign sync_lead      = (frame_phase == 3'd3 ? 8'd32 : 8'd34) + {4'd0, delay_new};
  assign echo_lead      = (frame_phase == 3'd3 ? 8'(32 + ECHO_TURN_BITS) : 8'(34 + ECHO_TURN_BITS))
                        + {4'd0, gear_delay};
  assign sync_departure = now_bits + {8'd0, sync_lead};
  assign echo_departure = now_bits + {8'd0, echo_lead};

  always_ff @(posedge clk) begin
    if (rst) begin
      char_index        <= 12'hFFF;
      sync_step         <= '0;
      msg_active        <= 1'b0;
      msg_crc_due       <= 1'b0;
      msg_kind          <= '0;
      msg_index         <= '0;
      crc               <= 8'hFF;
      crc_start_held    <= 1'b0;
      crc_update_held   <= 1'b0;
      sync_sent         <= 1'b0;
      sync_time         <= '0;
      echo_sent         <= 1'b0;
      echo_time         <= '0;
      link_message_sent <= 1'b0;
      relay_sent        <= 1'b0;
      assign_sent       <= 1'b0;
      fc_pop            <= 1'b0;
    end else begin
      sync_sent         <= 1'b0;
      echo_sent         <= 1'b0;
      link_message_sent <= 1'b0;
      relay_sent        <= 1'b0;
      assign_sent       <= 1'b0;
      fc_pop            <= 1'b0;
      crc_start_held    <= event_cycle && crc_start;
      crc_update_held   <= event_cycle && crc_update;
      if (crc_update_held) crc <= crc_next;
      if (event_cycle) begin
        if (char_index != 12'hFFF) char_index <= char_index + 12'd1;

        if (sync_now) begin
          char_index <= 12'd1;
          sync_step  <= 3'd1;
          sync_sent  <= 1'b1;
          sync_time  <= sync_departure;
        end else if (sync_step != 0) begin
          sync_step <= sync_step == 3'd6 ? 3'd0 : sync_step + 3'd1;
        end else if (!in_window && msg_active && !msg_crc_due) begin
          msg_index <= msg_index + 4'd1;
          if (msg_index == payload_length(msg_kind)) msg_crc_due <= 1'b1;
        end else if (!in_window && msg_active) begin
          msg_active  <= 1'b0;
          msg_crc_due <= 1'b0;
          fc_pop      <= msg_kind == KIND_FAST;
        end else if (echo_now) begin
          echo_sent <= 1'b1;
          echo_time <= echo_departure;
        end else if (msg_start) begin
          msg_active <= 1'b1;
          msg_kind   <= msg_next_kind;
          msg_index  <= '0;
          case (msg_next_kind)
            KIND_TRAIN, KIND_LINK_UP: link_message_sent <= 1'b1;
            KIND_RELAY:               relay_sent        <= 1'b1;
            KIND_ASSIGN:              assign_sent       <= 1'b1;
            default: ;
          endcase
        end
      end
    end
  end

  // encoder and gearbox
  logic [9:0] code;

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_k    <= 1'b1;
      chosen_data <= K_IDLE;
    end else if (event_cycle) begin
      chosen_k    <= char_k;
      chosen_data <= char_data;
    end
  end

  enc8b10b encoder (
    .clk(clk), .rst(rst), .enable(encode_cycle), .is_k(chosen_k), .data(chosen_data),
    .code(code), .disparity()
  );

  tx_gearbox gearbox (
    .clk(clk), .rst(rst), .frame_phase(frame_phase), .char_take(),
    .char_in(code), .delay_bits({1'b0, gear_delay}), .tx_bits(tx_bits)
  );

endmodule
