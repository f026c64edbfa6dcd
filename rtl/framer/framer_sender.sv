module framer_sender
  import concentrator_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [10:0] desc_data,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word_data,
  input  logic        word_held,

  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,
  input  logic [15:0] host_port,
  input  logic [31:0] board_base,

  output logic        frame_valid,
  input  logic        frame_ready,
  output logic [7:0]  frame_data,
  output logic        frame_last,
  output logic        frame_abort,
  output logic        header_busy
);

  localparam int HEADER_BYTES = 42;

  typedef enum logic [1:0] {IDLE, HEADER, PAYLOAD} state_t;

  state_t      state;
  logic [5:0]  index;
  logic [10:0] position;
  logic [10:0] payload_end;
  logic [10:0] length;
  logic [15:0] ip_id;
  logic        start;
  logic [7:0]  header_byte;
  logic [5:0]  fetch_index;
  logic        header_fetch;
  logic        header_loaded;
  logic [7:0]  word_byte;
  logic [7:0]  local_byte;
  logic        from_buffer;
  logic        at_end;
  logic        word_end;
  logic [3:0]  lane;
  logic        local_zero;
  logic        cut;
  logic [31:0] word;
  logic        word_loaded;
  logic        word_taken;

  // named constant, because Icarus elaborates a package constant inside a port expression as a one-bit wire
  localparam logic [15:0] SOURCE_PORT = UDP_DATA_BASE + 16'(STREAM);

  udp_header headers (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .fetch       (header_fetch),
    .arp         (1'b0),
    .dst_mac     (host_mac),
    .src_mac     (board_mac),
    .dst_ip      (host_ip),
    .src_ip      (board_ip),
    .dst_port    (host_port),
    .src_port    (SOURCE_PORT),
    .ip_length   ({5'd0, length} + 16'd60),
    .ip_id       (ip_id),
    .header_byte (header_byte)
  );

  // position flags are registered one byte ahead
  logic [10:0] next_position;

  assign next_position = position + 11'd1;
  assign word_end      = lane[3] || at_end;

  // two words are held in fabric registers, written straight from the block
  // RAM output, and the buffer is read whenever one of them is free, so the
  // read enable depends on registers only
  logic [31:0] word_first;
  logic [31:0] word_second;
  logic        write_second;
  logic        read_second;
  logic [1:0]  held_words;
  logic [1:0]  held_next;
  logic        words_full;
  logic        word_push;

  assign word_taken  = (state == PAYLOAD) && from_buffer && word_loaded && frame_ready && word_end;
  assign word_ready  = !words_full;
  assign word_push   = word_valid && word_ready;
  assign held_next   = held_words + {1'b0, word_push} - {1'b0, word_taken};
  assign word        = read_second ? word_second : word_first;

  always_ff @(posedge clk) begin
    if (rst || word_held) begin
      held_words   <= '0;
      word_loaded  <= 1'b0;
      words_full   <= 1'b0;
      write_second <= 1'b0;
      read_second  <= 1'b0;
    end else begin
      held_words  <= held_next;
      word_loaded <= (held_next != 2'd0);
      words_full  <= (held_next == 2'd2);
      if (word_push)
        write_second <= !write_second;
      if (word_taken)
        read_second <= !read_second;
    end
  end

  always_ff @(posedge clk) begin
    if (word_push && !write_second)
      word_first <= word_data;
    if (word_push && write_second)
      word_second <= word_data;
  end

  // The base is taken at the flags byte of a slot's first datagram, so an
  // ADDR_ASSIGN that arrives while a slot is sent cannot change its later datagrams.
  logic [31:0] slot_base;

  always_ff @(posedge clk) begin
    if (rst)
      slot_base <= '0;
    else if (state == PAYLOAD && frame_ready && position == 11'd3 && word_byte[HDR_FIRST])
      slot_base <= board_base;
  end

  // timeslot header bytes 24 to 31 (board base, correction log) are made here
  always_comb begin
    word_byte  = ({8{lane[0]}} & word[31:24]) | ({8{lane[1]}} & word[23:16]) |
                 ({8{lane[2]}} & word[15:8])  | ({8{lane[3]}} & word[7:0]);
    local_byte = ({8{lane[0]}} & slot_base[31:24]) | ({8{lane[1]}} & slot_base[23:16]) |
                 ({8{lane[2]}} & slot_base[15:8])  | ({8{lane[3]}} & slot_base[7:0]);
    if (local_zero)
      local_byte = 8'h00;
  end

  assign desc_ready   = (state == IDLE);
  assign start        = desc_valid && desc_ready;
  assign header_busy  = start || state == HEADER;
  assign header_fetch = (state == HEADER) && fetch_index != 6'(HEADER_BYTES) && (!header_loaded || frame_ready);

  // a flush of the buffer under an open frame, or a missing word, ends the frame with an abort
  always_comb begin
    frame_valid = 1'b0;
    frame_data  = 8'h00;
    frame_last  = 1'b0;
    frame_abort = 1'b0;
    case (state)
      HEADER: begin
        frame_valid = header_loaded || cut;
        frame_data  = header_byte;
        frame_last  = cut;
        frame_abort = cut;
      end
      PAYLOAD: begin
        frame_valid = 1'b1;
        if (cut || (from_buffer && !word_loaded)) begin
          frame_last  = 1'b1;
          frame_abort = 1'b1;
        end else if (!from_buffer) begin
          frame_data = local_byte;
        end else begin
          frame_data = word_byte;
          frame_last = at_end;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      index         <= '0;
      position      <= '0;
      payload_end   <= '0;
      length        <= '0;
      ip_id         <= '0;
      from_buffer   <= 1'b1;
      at_end        <= 1'b0;
      lane          <= 4'b0001;
      local_zero    <= 1'b0;
      fetch_index   <= '0;
      header_loaded <= 1'b0;
      cut           <= 1'b0;
    end else begin
      if (word_held && state != IDLE)
        cut <= 1'b1;

      case (state)
        IDLE: begin
          index         <= '0;
          position      <= '0;
          at_end        <= 1'b0;
          from_buffer   <= 1'b1;
          lane          <= 4'b0001;
          local_zero    <= 1'b0;
          fetch_index   <= '0;
          header_loaded <= 1'b0;
          cut           <= 1'b0;
          if (start) begin
            length      <= desc_data;
            payload_end <= desc_data + 11'(HDR_BYTES - 1);
            state       <= HEADER;
          end
        end

        HEADER: begin
          if (header_fetch) begin
            fetch_index   <= fetch_index + 6'd1;
            header_loaded <= 1'b1;
          end else if (frame_ready) begin
            header_loaded <= 1'b0;
          end
          if (frame_ready && frame_last) begin
            state <= IDLE;
            ip_id <= ip_id + 16'd1;
          end else if (frame_ready && header_loaded) begin
            index <= index + 6'd1;
            if (index == 6'(HEADER_BYTES - 1))
              state <= PAYLOAD;
          end
        end

        PAYLOAD: begin
          if (frame_ready) begin
            position      <= next_position;
            lane          <= {lane[2:0], lane[3]};
            local_zero    <= next_position[2];
            from_buffer   <= (next_position[10:3] != 8'd3);
            at_end        <= (next_position == payload_end);
            if (frame_last) begin
              state         <= IDLE;
              ip_id         <= ip_id + 16'd1;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
