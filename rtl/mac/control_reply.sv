module control_reply
  import concentrator_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [47:0]  board_mac,
  input  logic [31:0]  board_ip,

  // ARP request from the receive domain, held there until acknowledged
  input  logic         arp_toggle,
  input  logic [47:0]  arp_mac,
  input  logic [31:0]  arp_ip,
  output logic         arp_ack,
  output logic         arp_sent,

  // reply descriptor {length, MAC, IPv4 address, UDP port}, written after its payload
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [106:0] desc_data,
  input  logic         payload_valid,
  output logic         payload_ready,
  input  logic [8:0]   payload_data,
  input  logic         payload_held,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [7:0]   out_byte,
  output logic         out_last,
  output logic         out_abort,
  output logic         header_busy
);

  localparam int          HEADER_BYTES = 42;
  localparam logic [15:0] SOURCE_PORT  = UDP_CONTROL;

  typedef enum logic [1:0] {IDLE, HEADER, PAYLOAD} state_t;

  state_t      state;
  logic [5:0]  index;
  logic [10:0] length;
  logic [10:0] count;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [15:0] ip_id;
  logic        start;
  logic [7:0]  header_byte;
  logic        final_byte;
  logic        header_done;
  logic        length_zero;
  logic [5:0]  fetch_index;
  logic        header_fetch;
  logic        header_loaded;
  logic        misplaced;
  logic [8:0]  entry;
  logic        entry_loaded;
  logic        entry_taken;
  logic [1:0]  arp_sync;
  logic        arp_pending;
  logic        arp_mode;

  udp_header headers (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .fetch       (header_fetch),
    .arp         (arp_mode),
    .dst_mac     (peer_mac),
    .src_mac     (board_mac),
    .dst_ip      (peer_ip),
    .src_ip      (board_ip),
    .dst_port    (peer_port),
    .src_port    (SOURCE_PORT),
    .ip_length   ({5'd0, length} + 16'd28),
    .ip_id       (ip_id),
    .header_byte (header_byte)
  );

  // an ARP reply is the 42-byte header alone and goes before a waiting control reply
  assign arp_pending  = (arp_sync[1] != arp_ack);
  assign desc_ready   = (state == IDLE) && !arp_pending;
  assign start        = (state == IDLE) && (arp_pending || desc_valid);
  assign header_busy  = start || state == HEADER;
  assign header_fetch = (state == HEADER) && fetch_index != 6'(HEADER_BYTES) && (!header_loaded || out_ready);
  assign misplaced  = entry[8] != final_byte;

  // one payload entry is held in fabric registers, away from the block RAM output delay
  assign entry_taken   = (state == PAYLOAD) && entry_loaded && out_ready;
  assign payload_ready = !entry_loaded || entry_taken;

  always_ff @(posedge clk) begin
    if (rst || payload_held)
      entry_loaded <= 1'b0;
    else if (payload_ready)
      entry_loaded <= payload_valid;
  end

  always_ff @(posedge clk)
    if (payload_ready)
      entry <= payload_data;

  // an empty buffer or a misplaced last flag inside a reply means a flush, so the frame is aborted
  always_comb begin
    out_valid     = 1'b0;
    out_byte      = 8'h00;
    out_last      = 1'b0;
    out_abort     = 1'b0;
    case (state)
      HEADER: begin
        out_valid = header_loaded;
        out_byte  = header_byte;
        out_last  = header_done && length_zero;
      end
      PAYLOAD: begin
        out_valid = 1'b1;
        if (!entry_loaded) begin
          out_last  = 1'b1;
          out_abort = 1'b1;
        end else begin
          out_byte  = entry[7:0];
          out_last  = final_byte || misplaced;
          out_abort = misplaced;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      index     <= '0;
      length    <= '0;
      length_zero <= 1'b0;
      count     <= '0;
      peer_mac  <= '0;
      peer_ip   <= '0;
      peer_port <= '0;
      ip_id     <= '0;
      final_byte    <= 1'b0;
      header_done   <= 1'b0;
      fetch_index   <= '0;
      header_loaded <= 1'b0;
      arp_sync      <= '0;
      arp_ack       <= 1'b0;
      arp_sent      <= 1'b0;
      arp_mode      <= 1'b0;
    end else begin
      arp_sync <= {arp_sync[0], arp_toggle};
      arp_sent <= 1'b0;

      case (state)
        IDLE: begin
          index         <= '0;
          count         <= '0;
          header_done   <= 1'b0;
          fetch_index   <= '0;
          header_loaded <= 1'b0;
          if (start && arp_pending) begin
            arp_mode    <= 1'b1;
            length      <= '0;
            length_zero <= 1'b1;
            peer_mac  <= arp_mac;
            peer_ip   <= arp_ip;
            peer_port <= '0;
            state     <= HEADER;
          end else if (start) begin
            arp_mode <= 1'b0;
            {length, peer_mac, peer_ip, peer_port} <= desc_data;
            length_zero <= desc_data[106:96] == 11'd0;
            state <= HEADER;
          end
        end

        HEADER: begin
          final_byte <= (length == 11'd1);
          if (header_fetch) begin
            fetch_index   <= fetch_index + 6'd1;
            header_loaded <= 1'b1;
          end else if (out_ready) begin
            header_loaded <= 1'b0;
          end
          if (out_ready && header_loaded) begin
            index       <= index + 6'd1;
            header_done <= (index == 6'(HEADER_BYTES - 2));
            if (out_last) begin
              state <= IDLE;
              if (arp_mode) begin
                arp_ack  <= arp_sync[1];
                arp_sent <= 1'b1;
              end
            end else if (header_done) begin
              state <= PAYLOAD;
            end
          end
        end

        PAYLOAD: begin
          if (out_ready) begin
            count      <= count + 11'd1;
            final_byte <= (count == length - 11'd2);
            if (out_last) begin
              state <= IDLE;
              ip_id <= ip_id + 16'd1;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
