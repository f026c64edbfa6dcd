module mac_rx
  import concentrator_pkg::*;
#(
  parameter bit FORWARD_CONTROL = 1'b1
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         rx_dv,
  input  logic         rx_er,
  input  logic [7:0]   rxd,

  input  logic [47:0]  board_mac,
  input  logic [31:0]  board_ip,

  // ARP request for the board address
  output logic         arp_request,
  output logic [47:0]  arp_sha,
  output logic [31:0]  arp_spa,

  // control payload, and its descriptor once the frame has been checked
  output logic         payload_valid,
  output logic [7:0]   payload_byte,
  input  logic [11:0]  payload_free,
  output logic         meta_valid,
  output logic [107:0] meta_data,
  input  logic         meta_ready,
  input  logic         crossing_held,

  output logic         frame_accepted,
  output logic         frame_bad,
  output logic         control_dropped
);

  typedef enum logic [2:0] {WAIT_SFD, FRAME, LAST_ADD, FOLD, CHECK, REPORT, SKIP} state_t;

  state_t      state;
  logic [10:0] index;
  logic [5:0]  at;
  logic        early;
  logic        long_enough;
  logic        too_long;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        errored;

  // header fields and checks
  logic        dst_ours;
  logic        dst_broadcast;
  logic [15:0] ethertype;
  logic        arp_fields_ok;
  logic        arp_target_ok;
  logic        ip_fields_ok;
  logic        ip_target_ok;
  logic        port_ok;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [10:0] udp_payload_length;
  logic        udp_length_ok;
  logic        length_match;
  logic [47:0] src_mac;
  logic [31:0] src_ip;
  logic [15:0] src_port;
  logic        udp_checksum_zero;

  // checksums
  logic [7:0]  high_byte;
  logic [15:0] pair;
  logic [19:0] ip_sum;
  logic [16:0] ip_fold, ip_fold_held;
  logic        ip_sum_ok;
  logic        ip_active;
  logic [25:0] udp_sum;
  logic [16:0] udp_fold;
  logic        udp_active;
  logic        udp_odd;
  logic [7:0]  udp_tail;
  logic [15:0] udp_addend;
  logic        udp_add;
  logic [15:0] udp_addend_held;
  logic        udp_add_held;

  // payload and results
  logic        deliver;
  logic        payload_open;
  logic [10:0] payload_left;
  logic [10:0] payload_count;
  logic        lost;
  logic        crc_ok;
  logic        udp_ok;

  logic [7:0]  arp_expected;
  logic        addressed;
  logic        is_control;

  assign at   = index[5:0];

  // bytes 14 to 33 carry the IPv4 header, decoded rather than held, because a
  // held flag took its clear from the same decode through a deep reset input
  assign ip_active = early && at >= 6'd14 && at <= 6'd33;
  assign pair = {high_byte, rxd};

  crc32_byte fcs_check (
    .crc_in  (crc),
    .data    (rxd),
    .crc_out (crc_next)
  );

  // expected constant bytes of the IPv4 and UDP headers
  localparam int DIFF_MAC       = 0;
  localparam int DIFF_BROADCAST = 1;
  localparam int DIFF_IP        = 2;
  localparam int DIFF_ARP       = 3;
  localparam int DIFF_FIXED     = 4;

  logic [7:0] fixed_expected;
  logic [7:0] fixed_mask;
  logic [4:0] differs;
  logic [5:0] at_held;
  logic       check_held;
  logic [7:0] byte_held;
  logic [5:0] mac_equal;
  logic [3:0] ip_equal;
  logic [5:0] mac_lane;
  logic [3:0] ip_lane;
  logic [5:0] mac_lane_held;
  logic [3:0] ip_lane_held;
  logic [5:0] at_checked;
  logic       check_checked;

  // bytes are compared from a register, each address byte in parallel, and
  // the position only picks a result
  always_comb begin
    mac_equal = '0;
    for (int k = 0; k < 6; k++)
      mac_equal[k] = (byte_held == board_mac[47 - 8 * k -: 8]);
    ip_equal[2] = (byte_held == board_ip[31:24]);
    ip_equal[3] = (byte_held == board_ip[23:16]);
    ip_equal[0] = (byte_held == board_ip[15:8]);
    ip_equal[1] = (byte_held == board_ip[7:0]);
  end

  // expected ARP bytes by position
  always_comb begin
    case (at_held[2:0])
      3'd7:    arp_expected = 8'h01;
      3'd0:    arp_expected = 8'h08;
      3'd2:    arp_expected = 8'h06;
      3'd3:    arp_expected = 8'h04;
      3'd5:    arp_expected = 8'h01;
      default: arp_expected = 8'h00;
    endcase
  end

  always_comb begin
    fixed_mask = 8'hFF;
    case (at_held)
      6'd14:   fixed_expected = 8'h45;
      6'd20: begin
        fixed_expected = 8'h00;
        fixed_mask     = 8'h3F;
      end
      6'd23:   fixed_expected = 8'h11;
      6'd36:   fixed_expected = UDP_CONTROL[15:8];
      6'd37:   fixed_expected = UDP_CONTROL[7:0];
      default: fixed_expected = 8'h00;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_held    <= 1'b0;
      at_held       <= '0;
      byte_held     <= '0;
      check_checked <= 1'b0;
      at_checked    <= '0;
      differs       <= '0;
      mac_lane      <= 6'b000001;
      ip_lane       <= 4'b0001;
      mac_lane_held <= '0;
      ip_lane_held  <= '0;
    end else begin
      // one-hot byte positions within the MAC and IPv4 addresses
      if (state != FRAME) begin
        mac_lane <= 6'b000001;
        ip_lane  <= 4'b0001;
      end else if (rx_dv) begin
        mac_lane <= {mac_lane[4:0], mac_lane[5]};
        ip_lane  <= {ip_lane[2:0], ip_lane[3]};
      end
      check_held               <= (state == FRAME) && rx_dv && early;
      at_held                  <= at;
      byte_held                <= rxd;
      mac_lane_held            <= mac_lane;
      ip_lane_held             <= ip_lane;
      check_checked            <= check_held;
      at_checked               <= at_held;
      differs[DIFF_MAC]        <= !(|(mac_equal & mac_lane_held));
      differs[DIFF_BROADCAST]  <= byte_held != 8'hFF;
      differs[DIFF_IP]         <= !(|(ip_equal & ip_lane_held));
      differs[DIFF_ARP]        <= byte_held != arp_expected;
      differs[DIFF_FIXED]      <= ((byte_held ^ fixed_expected) & fixed_mask) != 8'h00;
    end
  end

  assign addressed  = dst_ours || dst_broadcast;
  assign is_control = addressed && ethertype == 16'h0800 && ip_fields_ok && ip_target_ok && port_ok;
  assign ip_fold    = {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};

  // one adder for the UDP sum: payload words, the pseudo-header length at
  // byte 40 (the protocol number is preloaded) and an odd last byte at the end
  always_comb begin
    udp_addend = pair;
    udp_add    = udp_active && index[0];
    if (!rx_dv) begin
      udp_addend = {udp_tail, 8'h00};
      udp_add    = udp_odd;
    end else if (early && at == 6'd40) begin
      udp_addend = udp_length;
      udp_add    = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= WAIT_SFD;
      index           <= '0;
      arp_request     <= 1'b0;
      arp_sha         <= '0;
      arp_spa         <= '0;
      payload_valid   <= 1'b0;
      payload_byte    <= '0;
      meta_valid      <= 1'b0;
      meta_data       <= '0;
      frame_accepted  <= 1'b0;
      frame_bad       <= 1'b0;
      control_dropped <= 1'b0;
      deliver         <= 1'b0;
      payload_open    <= 1'b0;
      lost            <= 1'b0;
    end else begin
      arp_request     <= 1'b0;
      payload_valid   <= 1'b0;
      meta_valid      <= 1'b0;
      frame_accepted  <= 1'b0;
      frame_bad       <= 1'b0;
      control_dropped <= 1'b0;

      // a flush of the crossing while a datagram is open loses it
      if (deliver && crossing_held)
        lost <= 1'b1;

      if (udp_add_held)
        udp_sum <= udp_sum + {10'd0, udp_addend_held};

      // addresses are only read after the frame, so they are taken one cycle late
      if (check_held) begin
        case (at_held)
          6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11:
            src_mac <= {src_mac[39:0], byte_held};
          6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27:
            arp_sha <= {arp_sha[39:0], byte_held};
          6'd34, 6'd35:
            src_port <= {src_port[7:0], byte_held};
          default: ;
        endcase
        case (at_held)
          6'd26, 6'd27, 6'd28, 6'd29:
            src_ip <= {src_ip[23:0], byte_held};
          default: ;
        endcase
        case (at_held)
          6'd28, 6'd29, 6'd30, 6'd31:
            arp_spa <= {arp_spa[23:0], byte_held};
          default: ;
        endcase
      end

      // header byte checks, compared one cycle after the byte and applied in the next
      if (check_checked) begin
        case (at_checked)
          6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5: begin
            if (differs[DIFF_MAC])
              dst_ours <= 1'b0;
            if (differs[DIFF_BROADCAST])
              dst_broadcast <= 1'b0;
          end
          6'd30, 6'd31, 6'd32, 6'd33:
            if (differs[DIFF_IP])
              ip_target_ok <= 1'b0;
          6'd36, 6'd37:
            if (differs[DIFF_FIXED])
              port_ok <= 1'b0;
          6'd38, 6'd39, 6'd40, 6'd41:
            if (differs[DIFF_IP])
              arp_target_ok <= 1'b0;
          default: ;
        endcase
        case (at_checked)
          6'd14, 6'd15, 6'd16, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21:
            if (differs[DIFF_ARP])
              arp_fields_ok <= 1'b0;
          default: ;
        endcase
        case (at_checked)
          6'd14, 6'd20, 6'd21, 6'd23:
            if (differs[DIFF_FIXED])
              ip_fields_ok <= 1'b0;
          default: ;
        endcase
      end

      case (state)
        WAIT_SFD: begin
          if (rx_dv && rxd == 8'hD5)
            state <= FRAME;
          else if (rx_dv && rxd != 8'h55)
            state <= SKIP;
          index         <= '0;
          early         <= 1'b1;
          long_enough   <= 1'b0;
          too_long      <= 1'b0;
          crc           <= '1;
          errored       <= 1'b0;
          dst_ours      <= 1'b1;
          dst_broadcast <= 1'b1;
          arp_fields_ok <= 1'b1;
          arp_target_ok <= 1'b1;
          ip_fields_ok  <= 1'b1;
          ip_target_ok  <= 1'b1;
          port_ok       <= 1'b1;
          ip_sum        <= '0;
          udp_sum       <= 26'h11;
          udp_active    <= 1'b0;
          udp_odd       <= 1'b0;
          deliver       <= 1'b0;
          payload_open  <= 1'b0;
          payload_count <= '0;
          lost          <= 1'b0;
        end

        FRAME: begin
          if (!rx_dv) begin
            state <= LAST_ADD;
          end else begin
            crc       <= crc_next;
            high_byte <= rxd;
            if (rx_er)
              errored <= 1'b1;
            if (index != 11'h7FF)
              index <= index + 11'd1;
            if (index == 11'd63)
              long_enough <= 1'b1;
            if (index == 11'd1522)
              too_long <= 1'b1;

            if (early) begin
              if (at == 6'd63)
                early <= 1'b0;

              // Ethernet type
              case (at)
                6'd12, 6'd13:
                  ethertype <= {ethertype[7:0], rxd};
                default: ;
              endcase

              // IPv4 and UDP header
              case (at)
                6'd16, 6'd17:
                  ip_length <= {ip_length[7:0], rxd};
                6'd38, 6'd39:
                  udp_length <= {udp_length[7:0], rxd};
                6'd40: begin
                  udp_checksum_zero  <= (rxd == 8'h00);
                  udp_payload_length <= udp_length[10:0] - 11'd8;
                  udp_length_ok      <= udp_length > 16'd8 && udp_length <= 16'd1480;
                  length_match       <= ip_length == udp_length + 16'd20;
                end
                6'd41: begin
                  udp_checksum_zero <= udp_checksum_zero && (rxd == 8'h00);
                  deliver <= FORWARD_CONTROL && is_control && ip_sum_ok && udp_length_ok && length_match &&
                             payload_free >= {1'b0, udp_payload_length} && meta_ready && !crossing_held;
                  payload_open <= FORWARD_CONTROL && is_control && ip_sum_ok && udp_length_ok && length_match &&
                                  payload_free >= {1'b0, udp_payload_length} && meta_ready && !crossing_held;
                  payload_left <= udp_payload_length;
                end
                default: ;
              endcase

              // IPv4 header checksum over bytes 14 to 33, one word per odd byte
              if (ip_active && index[0])
                ip_sum <= ip_sum + {4'd0, pair};
              // folded in two cycles for the 125 MHz receive clock
              if (at == 6'd34)
                ip_fold_held <= ip_fold;
              if (at == 6'd35)
                ip_sum_ok <= ip_fold_held[15:0] + {15'd0, ip_fold_held[16]} == 16'hFFFF;
              if (at == 6'd25)
                udp_active <= 1'b1;
            end

            // UDP checksum over addresses, header and payload; it ends with
            // the payload, and only a delivered datagram needs it
            if (udp_active) begin
              udp_odd  <= !index[0];
              udp_tail <= rxd;
            end

            // control payload
            if (payload_open) begin
              payload_valid <= !lost;
              payload_byte  <= rxd;
              payload_count <= payload_count + 11'd1;
              payload_left  <= payload_left - 11'd1;
              if (payload_left == 11'd1) begin
                payload_open <= 1'b0;
                udp_active   <= 1'b0;
              end
            end
          end
        end

        LAST_ADD:
          state <= FOLD;

        FOLD: begin
          state    <= CHECK;
          udp_fold <= {1'b0, udp_sum[15:0]} + {7'd0, udp_sum[25:16]};
          crc_ok   <= (crc == 32'hDEBB20E3) && !errored && long_enough && !too_long;
        end

        CHECK: begin
          state  <= REPORT;
          udp_ok <= udp_checksum_zero || (udp_fold[15:0] + {15'd0, udp_fold[16]} == 16'hFFFF);
        end

        REPORT: begin
          state          <= WAIT_SFD;
          frame_bad      <= !crc_ok;
          frame_accepted <= crc_ok && addressed;
          if (crc_ok && addressed && ethertype == 16'h0806 && arp_fields_ok && arp_target_ok)
            arp_request <= 1'b1;
          if (crc_ok && is_control && !deliver)
            control_dropped <= 1'b1;
          if (deliver && !lost) begin
            meta_valid <= 1'b1;
            meta_data  <= {crc_ok && udp_ok && ip_sum_ok && payload_left == 11'd0,
                           payload_count, src_mac, src_ip, src_port};
          end
        end

        SKIP: begin
          if (!rx_dv)
            state <= WAIT_SFD;
        end

        default: state <= WAIT_SFD;
      endcase
    end
  end

  // the UDP sum adds one cycle after its operand is chosen
  always_ff @(posedge clk) begin
    if (rst) begin
      udp_add_held    <= 1'b0;
      udp_addend_held <= '0;
    end else begin
      udp_add_held    <= udp_add && state == FRAME;
      udp_addend_held <= udp_addend;
    end
  end

endmodule
