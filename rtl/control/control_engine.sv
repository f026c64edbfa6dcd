module control_engine
  import concentrator_pkg::*;
#(
  parameter int LANE_TIMEOUT_CYCLES  = 20480,
  parameter int RELAY_TIMEOUT_CYCLES = 40960,
  parameter int REPLY_TIMEOUT_CYCLES = 8192
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [7:0]  rx_byte,
  input  logic        rx_last,
  input  logic        rx_good,
  input  logic [47:0] rx_src_mac,
  input  logic [31:0] rx_src_ip,
  input  logic [15:0] rx_src_port,

  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [7:0]  tx_byte,
  output logic        tx_last,
  output logic [47:0] tx_dst_mac,
  output logic [31:0] tx_dst_ip,
  output logic [15:0] tx_dst_port,
  output logic        tx_notify,
  input  logic        tx_sent,

  // local register file
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_unmapped,
  input  logic [31:0] reg_rdata,

  output logic        lane_req,
  output logic        lane_we,
  output logic [11:0] lane_addr,
  output logic [31:0] lane_wdata,
  input  logic        lane_ack,
  input  logic [31:0] lane_rdata,

  output logic        relay_req_valid,
  input  logic        relay_req_ready,
  output logic [3:0]  relay_req_port,
  output logic [7:0]  relay_req_tag,
  output logic [7:0]  relay_req_op,
  output logic [31:0] relay_req_addr,
  output logic [31:0] relay_req_data,
  input  logic        relay_rsp_valid,
  input  logic [3:0]  relay_rsp_port,
  input  logic [7:0]  relay_rsp_tag,
  input  logic [7:0]  relay_rsp_status,
  input  logic [31:0] relay_rsp_data,
  input  logic [15:0] port_link_up,
  input  logic        lane_held,

  // address map, live
  input  logic        map_valid,
  input  logic [31:0] map_base,
  input  logic [5:0]  map_size_log2,

  input  logic        boot_valid,
  input  logic [15:0] boot_number,
  input  logic        flash_busy,
  input  logic        reboot_request,
  input  logic        eth_reset_request,

  output logic        reboot_n,
  output logic        soft_rst_eth,

  output logic        event_request,
  output logic        event_replay,
  output logic        event_discard,
  output logic        event_late,
  output logic        event_timeout,
  output logic        event_reply_drop
);

  localparam logic [7:0] KIND_REQUEST = 8'h01;
  localparam logic [7:0] KIND_REPLY   = 8'h02;

  localparam logic [7:0] REPLY_DONE         = 8'h00;
  localparam logic [7:0] REPLY_RESTARTED    = 8'h01;
  localparam logic [7:0] REPLY_NO_SESSION   = 8'h02;
  localparam logic [7:0] REPLY_BAD_SEQUENCE = 8'h03;

  localparam int BUFFER_BYTES = 512;

  // written as shifts so that synthesis uses no multiplier
  function automatic logic [11:0] times_twelve(input logic [7:0] value);
    return {1'b0, value, 3'b000} + {2'b00, value, 2'b00};
  endfunction
  localparam int MAX_OPS      = 32;

  typedef enum logic [3:0] {
    S_BOOT, S_IDLE, S_CHECK, S_FETCH, S_DECODE, S_LOCAL, S_LANE, S_RELAY_REQ,
    S_RELAY_RSP, S_RESULT, S_COMMIT, S_SEND, S_WIRE, S_REBOOT
  } state_t;

  state_t state;

  // request and reply buffers
  logic [7:0] request_buffer [0:BUFFER_BYTES-1];
  logic [7:0] reply_buffer [0:BUFFER_BYTES-1];
  logic       request_we;
  logic [8:0] request_waddr;
  logic [7:0] request_wdata;
  logic [8:0] request_raddr;
  logic [7:0] request_rdata;
  logic       reply_we;
  logic [8:0] reply_waddr;
  logic [7:0] reply_wdata;
  logic [8:0] reply_raddr;
  logic [7:0] reply_rdata;

  always_ff @(posedge clk) begin
    if (request_we) request_buffer[request_waddr] <= request_wdata;
    request_rdata <= request_buffer[request_raddr];
  end

  always_ff @(posedge clk) begin
    if (reply_we) reply_buffer[reply_waddr] <= reply_wdata;
    reply_rdata <= reply_buffer[reply_raddr];
  end

  // receiver
  logic        in_frame;
  logic        accept;
  logic [9:0]  rx_count;
  logic        packet_ready;
  logic [15:0] header_magic;
  logic [7:0]  header_version;
  logic [7:0]  header_kind;
  logic [15:0] header_session;
  logic [15:0] header_sequence;
  logic [15:0] header_boot;
  logic [7:0]  header_count;
  logic        header_open;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic        accept_now;
  logic        header_ok;

  assign accept_now = in_frame ? accept : (state == S_IDLE && !packet_ready);

  logic rx_take;
  assign rx_take = rx_valid && rx_ready;
  assign header_ok  = header_magic == HDR_MAGIC && header_version == 8'h01 &&
                      header_kind == KIND_REQUEST && header_count <= 8'(MAX_OPS) &&
                      {2'b00, rx_count} + 12'd1 == 12'd12 + times_twelve(header_count);

  always_ff @(posedge clk) begin
    request_we    <= 1'b0;
    event_discard <= 1'b0;
    if (rst) begin
      rx_ready        <= 1'b0;
      in_frame        <= 1'b0;
      accept          <= 1'b0;
      rx_count        <= '0;
      packet_ready    <= 1'b0;
      header_magic    <= '0;
      header_version  <= '0;
      header_kind     <= '0;
      header_session  <= '0;
      header_sequence <= '0;
      header_boot     <= '0;
      header_count    <= '0;
      header_open     <= 1'b0;
      source_mac      <= '0;
      source_ip       <= '0;
      source_port     <= '0;
      request_waddr   <= '0;
      request_wdata   <= '0;
    end else begin
      if (state == S_IDLE && packet_ready) packet_ready <= 1'b0;

      // datagrams wait at the MAC until the boot number is known
      if (state != S_BOOT) rx_ready <= 1'b1;

      if (rx_take) begin
        in_frame <= !rx_last;
        accept   <= accept_now;
        rx_count <= rx_last ? 10'd0 : (rx_count == 10'h3FF ? rx_count : rx_count + 10'd1);

        if (accept_now) begin
          unique case (rx_count)
            10'd0:  header_magic[15:8]    <= rx_byte;
            10'd1:  header_magic[7:0]     <= rx_byte;
            10'd2:  header_version        <= rx_byte;
            10'd3:  header_kind           <= rx_byte;
            10'd4:  header_session[15:8]  <= rx_byte;
            10'd5:  header_session[7:0]   <= rx_byte;
            10'd6:  header_sequence[15:8] <= rx_byte;
            10'd7:  header_sequence[7:0]  <= rx_byte;
            10'd8:  header_boot[15:8]     <= rx_byte;
            10'd9:  header_boot[7:0]      <= rx_byte;
            10'd10: header_count          <= rx_byte;
            10'd11: header_open           <= rx_byte[0];
            default: begin
              if (rx_count < 10'(12 + 12 * MAX_OPS)) begin
                request_we    <= 1'b1;
                request_waddr <= 9'(rx_count - 10'd12);
                request_wdata <= rx_byte;
              end
            end
          endcase
        end

        if (rx_last) begin
          if (accept_now && rx_good && header_ok) begin
            packet_ready <= 1'b1;
            source_mac   <= rx_src_mac;
            source_ip    <= rx_src_ip;
            source_port  <= rx_src_port;
          end else begin
            event_discard <= 1'b1;
          end
        end
      end
    end
  end

  // session table and stored reply
  logic        session_valid;
  logic [15:0] session;
  logic [15:0] last_sequence;
  logic        stored_valid;
  logic [7:0]  stored_count;
  logic [15:0] session_step;
  logic        session_newer;

  assign session_step  = header_session - session;
  assign session_newer = session_step != 16'd0 && !session_step[15];

  // execution
  logic [5:0]  op_index;
  logic [8:0]  op_base;
  logic [7:0]  length_count;
  logic [3:0]  byte_index;
  logic [7:0]  op_code;
  logic [7:0]  op_flags;
  logic [31:0] op_addr;
  logic [31:0] op_data;
  logic [7:0]  op_status;
  logic [31:0] op_result;
  logic [7:0]  reply_status;
  logic        reply_stored;
  logic [9:0]  send_index;
  logic [9:0]  send_length;
  logic        reboot_pending;
  logic        eth_reset_pending;
  logic [4:0]  eth_reset_count;
  logic [7:0]  tag;
  logic [3:0]  relay_port;
  localparam int TIMER_CYCLES = RELAY_TIMEOUT_CYCLES > REPLY_TIMEOUT_CYCLES ? RELAY_TIMEOUT_CYCLES :
                                                                            REPLY_TIMEOUT_CYCLES;

  logic [$clog2(TIMER_CYCLES+1)-1:0] timer;
  logic        timer_expired;
  logic        lane_outstanding;

  // map sampled when a packet starts executing, kept as masks
  logic        used_valid;
  logic [31:0] used_base;
  logic [31:0] range_mask;
  logic [31:0] window_mask;
  logic [4:0]  window_shift;
  logic [31:0] next_range_mask;
  logic [31:0] next_window_mask;

  assign timer_expired = timer == '0;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      next_range_mask[bit_index]  = 6'(bit_index) < map_size_log2;
      next_window_mask[bit_index] = 6'(bit_index) + 6'd5 < map_size_log2;
    end
  end

  // address decode against a base aligned to the range size
  logic [4:0]  window_number;
  logic [31:0] window_offset;
  logic        in_range;
  logic        local_target;
  logic [31:0] local_offset;

  always_comb begin
    in_range      = ((op_addr ^ used_base) & ~range_mask) == 32'd0;
    window_offset = op_addr & window_mask;
    window_number = 5'(op_addr >> window_shift);
    local_target  = op_flags[0] || window_number == 5'd0;
    local_offset  = op_flags[0] ? op_addr : window_offset;
  end

  // access ports follow the operation registers, which hold still while the
  // engine waits for an acknowledge
  assign reg_we         = op_code == REG_OP_WRITE;
  assign reg_addr       = local_offset[11:0];
  assign reg_wdata      = op_data;
  assign lane_we        = op_code == REG_OP_WRITE;
  assign lane_addr      = local_offset[11:0];
  assign lane_wdata     = op_data;
  assign relay_req_port = relay_port;
  assign relay_req_tag  = tag;
  assign relay_req_op   = op_code;
  assign relay_req_addr = window_offset;
  assign relay_req_data = op_data;
  assign tx_dst_mac     = source_mac;
  assign tx_dst_ip      = source_ip;
  assign tx_dst_port    = source_port;

  logic [9:0] send_length_next;
  assign length_count     = state == S_CHECK ? stored_count : header_count;
  assign send_length_next = 10'(12'd12 + times_twelve(length_count));

  // reply byte for the current send index
  logic [7:0] header_byte;
  logic [15:0] reply_session;
  logic [15:0] reply_sequence;
  logic [7:0]  reply_count;

  assign reply_session  = reply_stored ? session : header_session;
  assign reply_sequence = reply_stored ? last_sequence : header_sequence;
  assign reply_count    = reply_stored ? stored_count : 8'd0;

  always_comb begin
    unique case (send_index[3:0])
      4'd0:    header_byte = HDR_MAGIC[15:8];
      4'd1:    header_byte = HDR_MAGIC[7:0];
      4'd2:    header_byte = 8'h01;
      4'd3:    header_byte = KIND_REPLY;
      4'd4:    header_byte = reply_session[15:8];
      4'd5:    header_byte = reply_session[7:0];
      4'd6:    header_byte = reply_sequence[15:8];
      4'd7:    header_byte = reply_sequence[7:0];
      4'd8:    header_byte = boot_number[15:8];
      4'd9:    header_byte = boot_number[7:0];
      4'd10:   header_byte = reply_count;
      default: header_byte = reply_status;
    endcase
  end

  assign tx_valid  = state == S_SEND;
  assign tx_notify = reboot_pending || eth_reset_pending;
  assign tx_byte   = send_index < 10'd12 ? header_byte : reply_rdata;
  assign tx_last   = send_index + 10'd1 == send_length;

  // the buffer read address runs one byte ahead when a byte is taken
  logic [9:0] send_next;
  assign send_next = (tx_valid && tx_ready) ? send_index + 10'd1 : send_index;

  always_comb begin
    request_raddr = op_base + {5'd0, byte_index};
    if (state == S_SEND) begin
      reply_raddr = send_next < 10'd12 ? 9'd0 : 9'(send_next - 10'd12);
    end else begin
      reply_raddr = '0;
    end
  end

  always_ff @(posedge clk) begin
    reg_req         <= 1'b0;
    reply_we        <= 1'b0;
    event_request   <= 1'b0;
    event_replay    <= 1'b0;
    event_late      <= 1'b0;
    event_timeout   <= 1'b0;
    event_reply_drop <= 1'b0;
    lane_req        <= 1'b0;

    if (rst) begin
      state             <= S_BOOT;
      session_valid     <= 1'b0;
      session           <= '0;
      last_sequence     <= '0;
      stored_valid      <= 1'b0;
      stored_count      <= '0;
      op_index          <= '0;
      op_base           <= '0;
      byte_index        <= '0;
      op_code           <= '0;
      op_flags          <= '0;
      op_addr           <= '0;
      op_data           <= '0;
      op_status         <= '0;
      op_result         <= '0;
      reply_status      <= '0;
      reply_stored      <= 1'b0;
      send_index        <= '0;
      send_length       <= '0;
      reboot_pending    <= 1'b0;
      eth_reset_pending <= 1'b0;
      eth_reset_count   <= '0;
      tag               <= '0;
      relay_port        <= '0;
      timer             <= '0;
      used_valid        <= 1'b0;
      used_base         <= '0;
      range_mask        <= '0;
      window_mask       <= '0;
      window_shift      <= '0;
      lane_outstanding  <= 1'b0;
      relay_req_valid   <= 1'b0;
      reply_waddr       <= '0;
      reply_wdata       <= '0;
      reboot_n          <= 1'b1;
      soft_rst_eth      <= 1'b0;
    end else begin
      if (!timer_expired) timer <= timer - 1'b1;
      if (lane_ack) lane_outstanding <= 1'b0;

      if (reboot_request) reboot_pending <= 1'b1;
      if (eth_reset_request) eth_reset_pending <= 1'b1;

      // An answer to the latest relay that comes after the engine has ended it
      // (the port's own REG_LINK_DOWN after a link loss) is dropped uncounted.
      if (relay_rsp_valid && !(relay_rsp_port == relay_port && relay_rsp_tag == tag)) begin
        event_late <= 1'b1;
      end

      // Ethernet domain reset, a pulse after the reply
      if (eth_reset_count != 0) begin
        eth_reset_count <= eth_reset_count - 5'd1;
        soft_rst_eth    <= eth_reset_count != 5'd1;
      end

      unique case (state)
        S_BOOT: if (boot_valid) state <= S_IDLE;

        S_IDLE: if (packet_ready) state <= S_CHECK;

        S_CHECK: begin
          used_valid     <= map_valid;
          used_base      <= map_base;
          range_mask     <= next_range_mask;
          window_mask    <= next_window_mask;
          window_shift   <= 5'(map_size_log2 - 6'd5);
          send_index     <= '0;
          send_length    <= 10'd12;
          reply_stored   <= 1'b0;
          timer          <= ($bits(timer))'(REPLY_TIMEOUT_CYCLES);
          op_index       <= '0;
          op_base        <= '0;
          byte_index     <= '0;

          if (header_boot != boot_number) begin
            reply_status <= REPLY_RESTARTED;
            state        <= S_SEND;
          end else if (header_open && (!session_valid || session_newer)) begin
            if (header_sequence == 16'd1) begin
              session_valid <= 1'b1;
              session       <= header_session;
              last_sequence <= '0;
              stored_valid  <= 1'b0;
              event_request <= 1'b1;
              if (header_count == 8'd0) state <= S_COMMIT;
              else                      state <= S_FETCH;
            end else begin
              reply_status <= REPLY_BAD_SEQUENCE;
              state        <= S_SEND;
            end
          end else if (!session_valid || header_session != session) begin
            reply_status <= REPLY_NO_SESSION;
            state        <= S_SEND;
          end else if (header_sequence == last_sequence && stored_valid) begin
            reply_status <= REPLY_DONE;
            reply_stored <= 1'b1;
            send_length  <= send_length_next;
            event_replay <= 1'b1;
            state        <= S_SEND;
          end else if (header_sequence == last_sequence + 16'd1) begin
            // the reply buffer is rewritten from here on
            stored_valid  <= 1'b0;
            event_request <= 1'b1;
            if (header_count == 8'd0) state <= S_COMMIT;
            else                      state <= S_FETCH;
          end else begin
            reply_status <= REPLY_BAD_SEQUENCE;
            state        <= S_SEND;
          end
        end

        S_FETCH: begin
          // read data lags the address by one cycle
          byte_index <= byte_index + 4'd1;
          unique case (byte_index)
            4'd1:  op_code        <= request_rdata;
            4'd2:  op_flags       <= request_rdata;
            4'd5:  op_addr[31:24] <= request_rdata;
            4'd6:  op_addr[23:16] <= request_rdata;
            4'd7:  op_addr[15:8]  <= request_rdata;
            4'd8:  op_addr[7:0]   <= request_rdata;
            4'd9:  op_data[31:24] <= request_rdata;
            4'd10: op_data[23:16] <= request_rdata;
            4'd11: op_data[15:8]  <= request_rdata;
            4'd12: op_data[7:0]   <= request_rdata;
            default: ;
          endcase
          if (byte_index == 4'd12) begin
            byte_index <= '0;
            state      <= S_DECODE;
          end
        end

        S_DECODE: begin
          op_result <= op_data;
          op_status <= REG_OK;
          timer     <= ($bits(timer))'(RELAY_TIMEOUT_CYCLES);
          if (op_code != REG_OP_READ && op_code != REG_OP_WRITE) begin
            op_status <= REG_REFUSED;
            state     <= S_RESULT;
          end else if (op_addr[1:0] != 2'b00 || (!op_flags[0] && !(used_valid && in_range))) begin
            op_status <= REG_UNMAPPED;
            state     <= S_RESULT;
          end else if (local_target) begin
            if (local_offset[31:12] == 20'd0) begin
              reg_req <= 1'b1;
              state   <= S_LOCAL;
            end else if (local_offset[31:13] == 19'd0 && lane_held) begin
              op_status <= REG_REFUSED;
              state     <= S_RESULT;
            end else if (local_offset[31:13] == 19'd0 && lane_outstanding) begin
              op_status     <= REG_TIMEOUT;
              event_timeout <= 1'b1;
              state         <= S_RESULT;
            end else if (local_offset[31:13] == 19'd0) begin
              timer            <= ($bits(timer))'(LANE_TIMEOUT_CYCLES);
              lane_req         <= 1'b1;
              lane_outstanding <= 1'b1;
              state            <= S_LANE;
            end else begin
              op_status <= REG_UNMAPPED;
              state     <= S_RESULT;
            end
          end else if (!window_number[4] || window_number == 5'd16) begin
            relay_port <= 4'(window_number - 5'd1);
            if (!port_link_up[4'(window_number - 5'd1)]) begin
              op_status <= REG_LINK_DOWN;
              state     <= S_RESULT;
            end else begin
              tag             <= tag + 8'd1;
              relay_req_valid <= 1'b1;
              state           <= S_RELAY_REQ;
            end
          end else begin
            op_status <= REG_UNMAPPED;
            state     <= S_RESULT;
          end
        end

        S_LOCAL: if (reg_ack) begin
          if (reg_unmapped) op_status <= REG_UNMAPPED;
          if (op_code == REG_OP_READ) op_result <= reg_rdata;
          state <= S_RESULT;
        end

        // a lane access that timed out stays outstanding until its late
        // acknowledge, and lane accesses meanwhile time out at once
        S_LANE: begin
          if (lane_ack) begin
            if (lane_held)     op_status <= REG_REFUSED;
            else if (op_code == REG_OP_READ) op_result <= lane_rdata;
            state <= S_RESULT;
          end else if (timer_expired) begin
            op_status     <= REG_TIMEOUT;
            event_timeout <= 1'b1;
            state         <= S_RESULT;
          end
        end

        S_RELAY_REQ: begin
          if (relay_req_ready) begin
            relay_req_valid <= 1'b0;
            state           <= S_RELAY_RSP;
          end else if (!port_link_up[relay_port] || timer_expired) begin
            relay_req_valid <= 1'b0;
            op_status       <= port_link_up[relay_port] ? REG_TIMEOUT : REG_LINK_DOWN;
            event_timeout   <= port_link_up[relay_port];
            state           <= S_RESULT;
          end
        end

        // relay_hub answers every request after its own timeout, so this
        // timer only guards against a hub that never answers
        S_RELAY_RSP: begin
          // a response wins a tie with the timeout or the link loss
          if (relay_rsp_valid && relay_rsp_port == relay_port && relay_rsp_tag == tag) begin
            op_status <= relay_rsp_status;
            if (op_code == REG_OP_READ) op_result <= relay_rsp_data;
            state <= S_RESULT;
          end else if (!port_link_up[relay_port]) begin
            op_status <= REG_LINK_DOWN;
            state     <= S_RESULT;
          end else if (timer_expired) begin
            op_status     <= REG_TIMEOUT;
            event_timeout <= 1'b1;
            state         <= S_RESULT;
          end
        end

        S_RESULT: begin
          reply_we    <= 1'b1;
          reply_waddr <= op_base + {5'd0, byte_index};
          unique case (byte_index)
            4'd0:    reply_wdata <= op_code;
            4'd1:    reply_wdata <= op_flags;
            4'd2:    reply_wdata <= op_status;
            4'd3:    reply_wdata <= 8'h00;
            4'd4:    reply_wdata <= op_addr[31:24];
            4'd5:    reply_wdata <= op_addr[23:16];
            4'd6:    reply_wdata <= op_addr[15:8];
            4'd7:    reply_wdata <= op_addr[7:0];
            4'd8:    reply_wdata <= op_result[31:24];
            4'd9:    reply_wdata <= op_result[23:16];
            4'd10:   reply_wdata <= op_result[15:8];
            default: reply_wdata <= op_result[7:0];
          endcase
          byte_index <= byte_index + 4'd1;
          if (byte_index == 4'd11) begin
            byte_index <= '0;
            if ({2'b00, op_index} + 8'd1 == header_count) begin
              state <= S_COMMIT;
            end else begin
              op_index <= op_index + 6'd1;
              op_base  <= op_base + 9'd12;
              state    <= S_FETCH;
            end
          end
        end

        S_COMMIT: begin
          last_sequence   <= header_sequence;
          stored_valid    <= 1'b1;
          stored_count    <= header_count;
          reply_status    <= REPLY_DONE;
          reply_stored    <= 1'b1;
          send_index      <= '0;
          send_length     <= send_length_next;
          timer           <= ($bits(timer))'(REPLY_TIMEOUT_CYCLES);
          state           <= S_SEND;
        end

        // a reply that makes no progress for the time-out is dropped, because the
        // MAC refuses replies while its transmit side is in reset; the host
        // retries and gets the stored reply
        S_SEND: begin
          if (tx_ready) begin
            send_index <= send_index + 10'd1;
            timer      <= ($bits(timer))'(REPLY_TIMEOUT_CYCLES);
          end else if (timer_expired) begin
            event_reply_drop <= 1'b1;
          end
          if ((tx_ready && tx_last) || (!tx_ready && timer_expired)) state <= S_WIRE;
        end

        // A reboot or transmit reset waits until the MAC reports the reply sent,
        // or for the reply time-out in case a transmit reset has flushed it.
        S_WIRE: if (tx_sent || timer_expired || !tx_notify) begin
          if (reboot_pending) begin
            state <= S_REBOOT;
          end else begin
            state <= S_IDLE;
          end
          if (eth_reset_pending) begin
            eth_reset_pending <= 1'b0;
            eth_reset_count   <= 5'd17;
          end
        end

        // the flash must be idle, or the device would load from a busy flash
        S_REBOOT: if (!flash_busy) reboot_n <= 1'b0;

        default: state <= S_IDLE;
      endcase
    end
  end

endmodule
