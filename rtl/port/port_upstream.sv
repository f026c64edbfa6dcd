module port_upstream
  import concentrator_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        rx_valid,
  input  logic        rx_k,
  input  logic [7:0]  rx_data,
  input  logic        rx_error,
  input  logic [15:0] rx_time,

  // fragments
  output logic        frag_start,
  output logic [15:0] frag_time,
  output logic        payload_valid,
  output logic [7:0]  payload_byte,
  output logic        frag_end,
  output logic        frag_crc_ok,
  output logic        frag_broken,       // code error, or ended without K29.7
  output logic [31:0] header_ts,
  output logic [15:0] header_length,
  output logic [11:0] payload_count,     // bytes passed on, saturating

  // register responses
  output logic        rsp_valid,
  output logic [7:0]  rsp_tag,
  output logic [7:0]  rsp_status,
  output logic [31:0] rsp_data,

  // STATUS of a concentrator below
  output logic        status_valid,
  output logic        status_locked
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  typedef enum logic [1:0] {U_IDLE, U_FRAG, U_MSG} mode_t;

  mode_t       mode;
  logic [3:0]  byte_index;             // saturates at 12, the first payload byte
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] delay_line;
  logic [3:0]  line_clean;             // per delay-line byte, received before any code error
  logic        broken;
  logic        code_error;
  logic        start_delayed;

  logic [3:0]  msg_index;
  logic [7:0]  msg_type;
  logic [47:0] msg_payload;
  logic [7:0]  msg_crc;
  logic [7:0]  msg_crc_next;

  // the payload holds still until the next message, long after rsp_valid
  assign rsp_tag    = msg_payload[47:40];
  assign rsp_status = msg_payload[39:32];
  assign rsp_data   = msg_payload[31:0];
  assign status_locked = msg_payload[0];

  // a control character that has no place in the stream counts as a code error
  assign code_error = rx_error || rx_k && !(rx_data == K_SOF || rx_data == K_EOF || rx_data == K_MSG
                                            || rx_data == K_IDLE || rx_data == K_ECHO);

  crc32_byte fragment_crc (.crc_in(crc), .data(rx_data), .crc_out(crc_next));
  crc8 message_crc (.crc_in(msg_crc), .data(rx_data), .crc_out(msg_crc_next));

  always_ff @(posedge clk) begin
    if (rst) begin
      mode          <= U_IDLE;
      byte_index    <= '0;
      crc           <= '1;
      delay_line    <= '0;
      line_clean    <= '0;
      broken        <= 1'b0;
      start_delayed <= 1'b0;
      msg_index     <= '0;
      msg_type      <= '0;
      msg_payload   <= '0;
      msg_crc       <= 8'hFF;
      frag_start    <= 1'b0;
      frag_time     <= '0;
      payload_valid <= 1'b0;
      payload_byte  <= '0;
      frag_end      <= 1'b0;
      frag_crc_ok   <= 1'b0;
      frag_broken   <= 1'b0;
      header_ts     <= '0;
      header_length <= '0;
      payload_count <= '0;
      rsp_valid     <= 1'b0;
      status_valid  <= 1'b0;
    end else begin
      frag_start    <= start_delayed;
      start_delayed <= 1'b0;
      payload_valid <= 1'b0;
      frag_end      <= 1'b0;
      rsp_valid     <= 1'b0;
      status_valid  <= 1'b0;

      if (rx_valid) begin
        // a start character ends whatever was open, and a new fragment starts a cycle later
        if (!rx_error && rx_k && (rx_data == K_SOF || rx_data == K_MSG) && mode == U_FRAG) begin
          frag_end    <= 1'b1;
          frag_crc_ok <= 1'b0;
          frag_broken <= 1'b1;
        end

        if (rx_k && !code_error) begin
          case (rx_data)
            K_SOF: begin
              mode          <= U_FRAG;
              byte_index    <= '0;
              crc           <= '1;
              broken        <= 1'b0;
              payload_count <= '0;
              start_delayed <= mode == U_FRAG;
              frag_start    <= mode != U_FRAG;
              frag_time     <= rx_time;
            end
            K_EOF: if (mode == U_FRAG) begin
              mode        <= U_IDLE;
              frag_end    <= 1'b1;
              frag_crc_ok <= crc == CRC_RESIDUE && !broken;
              frag_broken <= broken || byte_index != 4'd12;
            end
            K_MSG: begin
              mode      <= U_MSG;
              msg_index <= '0;
              msg_crc   <= 8'hFF;
            end
            default: ;
          endcase
        end else if (mode == U_FRAG) begin
          // A code error takes the place of a data byte and the bytes after it
          // are dropped. It still moves the delay line, so the bytes received
          // before it leave as payload unless K29.7 shows that they were the CRC.
          if (code_error) broken <= 1'b1;
          crc <= crc_next;
          if (byte_index != 4'd12) byte_index <= byte_index + 4'd1;
          if (byte_index[3:2] == 2'd0) header_ts <= {header_ts[23:0], rx_data};
          if (byte_index == 4'd6) header_length[15:8] <= rx_data;
          if (byte_index == 4'd7) header_length[7:0]  <= rx_data;

          // the last four bytes are the CRC, so payload leaves through a four-byte delay
          if (byte_index[3]) begin
            delay_line <= {delay_line[23:0], rx_data};
            line_clean <= {line_clean[2:0], !broken && !code_error};
            if (byte_index[2] && line_clean[3]) begin
              payload_valid <= 1'b1;
              payload_byte  <= delay_line[31:24];
              if (payload_count != 12'hFFF) payload_count <= payload_count + 12'd1;
            end
          end
        end else if (mode == U_MSG && rx_error) begin
          mode <= U_IDLE;
        end else if (mode == U_MSG && !rx_k) begin
          msg_index <= msg_index + 4'd1;
          if (msg_index == 0) begin
            msg_type <= rx_data;
            msg_crc  <= msg_crc_next;
            if (rx_data != MSG_REG_RSP && rx_data != MSG_STATUS) mode <= U_IDLE;
          end else if (msg_index <= (msg_type == MSG_REG_RSP ? 4'd6 : 4'd4)) begin
            msg_payload <= {msg_payload[39:0], rx_data};
            msg_crc     <= msg_crc_next;
          end else begin
            mode <= U_IDLE;
            if (rx_data == msg_crc && msg_type == MSG_REG_RSP) rsp_valid <= 1'b1;
            if (rx_data == msg_crc && msg_type == MSG_STATUS)  status_valid <= 1'b1;
          end
        end
      end
    end
  end

endmodule
