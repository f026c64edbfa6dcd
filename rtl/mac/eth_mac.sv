module eth_mac
  import concentrator_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk_eth_tx,
  input  logic        rst_eth_tx,

  // RGMII
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,

  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,

  // data frames from the framer, clk_eth_tx
  input  logic        data_valid,
  output logic        data_ready,
  input  logic [7:0]  data_byte,
  input  logic        data_last,
  input  logic        data_abort,       // with data_last: end the frame with a bad FCS

  // control datagrams in: UDP payload to the control port, clk_ctrl
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  output logic        ctrl_rx_valid,
  input  logic        ctrl_rx_ready,
  output logic [7:0]  ctrl_rx_byte,
  output logic        ctrl_rx_last,
  output logic        ctrl_rx_good,     // with ctrl_rx_last: FCS, IPv4 and UDP checks passed
  output logic [47:0] ctrl_rx_src_mac,
  output logic [31:0] ctrl_rx_src_ip,
  output logic [15:0] ctrl_rx_src_port,

  // control replies out: UDP payload, headers added here, clk_ctrl
  input  logic        ctrl_tx_valid,
  output logic        ctrl_tx_ready,
  input  logic [7:0]  ctrl_tx_byte,
  input  logic        ctrl_tx_last,
  input  logic [47:0] ctrl_tx_dst_mac,
  input  logic [31:0] ctrl_tx_dst_ip,
  input  logic [15:0] ctrl_tx_dst_port,
  input  logic        ctrl_tx_notify,   // with the reply: report it when it has left
  output logic        ctrl_tx_sent,     // clk_ctrl, held until the transmit reset

  // status, clk_eth_tx
  output logic        link_ok,
  output logic [1:0]  link_speed,
  output logic        header_busy,      // the board addresses are being read into a header
  output logic [15:0] stat_tx_frames,
  output logic [15:0] stat_rx_frames,
  output logic [15:0] stat_rx_fcs_errors,
  output logic [15:0] stat_rx_dropped,  // control datagrams not forwarded
  output logic [15:0] stat_arp_replies
);

  localparam int PAYLOAD_DEPTH = 2048;

  // receive clock domain, reset from the transmit reset
  logic clk_rx;
  logic rst_rx;

  assign clk_rx = rgmii_rxc;

  sync_bit #(.RESET_VALUE(1'b1)) rx_reset_sync (
    .clk (clk_rx),
    .rst (rst_eth_tx),
    .d   (1'b0),
    .q   (rst_rx)
  );

  logic [47:0] board_mac_rx;
  logic [31:0] board_ip_rx;

  sync_bit #(.WIDTH(80)) address_sync (
    .clk (clk_rx),
    .rst (rst_rx),
    .d   ({board_mac, board_ip}),
    .q   ({board_mac_rx, board_ip_rx})
  );

  // RGMII pins
  logic       tx_en;
  logic       tx_er;
  logic [7:0] txd;
  logic       rx_dv;
  logic       rx_er;
  logic [7:0] rxd;

  rgmii_tx tx_pins (
    .clk          (clk_eth_tx),
    .rst          (rst_eth_tx),
    .tx_en        (tx_en),
    .tx_er        (tx_er),
    .txd          (txd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  rgmii_rx rx_pins (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rx_dv        (rx_dv),
    .rx_er        (rx_er),
    .rxd          (rxd)
  );

  // in-band status between frames; the receiver is held in reset unless the link runs at 1000 Mb/s
  logic       rx_link_up;
  logic [1:0] rx_link_speed;
  logic       rst_receive;

  always_ff @(posedge clk_rx) begin
    if (rst_rx) begin
      rx_link_up    <= 1'b0;
      rx_link_speed <= 2'd0;
      rst_receive   <= 1'b1;
    end else begin
      if (!rx_dv && !rx_er) begin
        rx_link_up    <= rxd[0];
        rx_link_speed <= rxd[2:1];
      end
      rst_receive <= !(rx_link_up && rx_link_speed == 2'b10);
    end
  end

  // receive
  logic         arp_request;
  logic [47:0]  arp_sha;
  logic [31:0]  arp_spa;
  logic         rx_payload_valid;
  logic [7:0]   rx_payload_byte;
  logic [11:0]  rx_payload_used;
  logic         rx_payload_held;
  logic         rx_meta_valid;
  logic [107:0] rx_meta_data;
  logic         rx_meta_ready;
  logic         rx_meta_held;
  logic         rx_frame_accepted;
  logic         rx_frame_bad;
  logic         rx_control_dropped;
  logic [11:0]  rx_payload_free;

  // free space is registered, which only understates it
  always_ff @(posedge clk_rx) begin
    if (rst_receive)
      rx_payload_free <= '0;
    else
      rx_payload_free <= 12'(PAYLOAD_DEPTH) - rx_payload_used;
  end

  mac_rx #(.FORWARD_CONTROL(PORT == 0)) receiver (
    .clk             (clk_rx),
    .rst             (rst_receive),
    .rx_dv           (rx_dv),
    .rx_er           (rx_er),
    .rxd             (rxd),
    .board_mac       (board_mac_rx),
    .board_ip        (board_ip_rx),
    .arp_request     (arp_request),
    .arp_sha         (arp_sha),
    .arp_spa         (arp_spa),
    .payload_valid   (rx_payload_valid),
    .payload_byte    (rx_payload_byte),
    .payload_free    (rx_payload_free),
    .meta_valid      (rx_meta_valid),
    .meta_data       (rx_meta_data),
    .meta_ready      (rx_meta_ready),
    .crossing_held   (rx_payload_held || rx_meta_held),
    .frame_accepted  (rx_frame_accepted),
    .frame_bad       (rx_frame_bad),
    .control_dropped (rx_control_dropped)
  );

  // ARP request held for the transmit side until acknowledged
  logic        arp_toggle;
  logic        arp_ack;
  logic        arp_ack_rx;
  logic [47:0] arp_mac_held;
  logic [31:0] arp_ip_held;

  sync_bit arp_ack_sync (
    .clk (clk_rx),
    .rst (rst_rx),
    .d   (arp_ack),
    .q   (arp_ack_rx)
  );

  always_ff @(posedge clk_rx) begin
    if (rst_rx) begin
      arp_toggle   <= 1'b0;
      arp_mac_held <= '0;
      arp_ip_held  <= '0;
    end else if (arp_request && arp_toggle == arp_ack_rx) begin
      arp_toggle   <= ~arp_toggle;
      arp_mac_held <= arp_sha;
      arp_ip_held  <= arp_spa;
    end
  end

  // control paths, on Ethernet port 0 only
  logic         tx_payload_valid;
  logic         tx_payload_ready;
  logic [8:0]   tx_payload_data;
  logic         tx_payload_held;
  logic         tx_desc_valid;
  logic         tx_desc_ready;
  logic [107:0] tx_desc_data;

  if (PORT == 0) begin : g_control
    // transmit reset seen from clk_ctrl
    logic transmit_reset;

    sync_bit #(.RESET_VALUE(1'b1)) transmit_reset_sync (
      .clk (clk_ctrl),
      .rst (rst_eth_tx),
      .d   (1'b0),
      .q   (transmit_reset)
    );

    // receive to control crossing
    logic         ctrl_payload_valid;
    logic         ctrl_payload_ready;
    logic [7:0]   ctrl_payload_data;
    logic         ctrl_payload_held;
    logic         ctrl_meta_valid;
    logic         ctrl_meta_ready;
    logic [107:0] ctrl_meta_data;

    async_fifo #(.WIDTH(8), .DEPTH(PAYLOAD_DEPTH)) rx_payload_fifo (
      .clk_wr   (clk_rx),
      .rst_wr   (rst_receive),
      .wr_valid (rx_payload_valid),
      .wr_ready (),
      .wr_data  (rx_payload_byte),
      .wr_used  (rx_payload_used),
      .wr_held  (rx_payload_held),
      .clk_rd   (clk_ctrl),
      .rst_rd   (rst_ctrl),
      .rd_valid (ctrl_payload_valid),
      .rd_ready (ctrl_payload_ready),
      .rd_data  (ctrl_payload_data),
      .rd_used  (),
      .rd_held  (ctrl_payload_held)
    );

    async_fifo #(.WIDTH(108), .DEPTH(4), .BLOCK_RAM(1'b0)) rx_meta_fifo (
      .clk_wr   (clk_rx),
      .rst_wr   (rst_receive),
      .wr_valid (rx_meta_valid),
      .wr_ready (rx_meta_ready),
      .wr_data  (rx_meta_data),
      .wr_used  (),
      .wr_held  (rx_meta_held),
      .clk_rd   (clk_ctrl),
      .rst_rd   (rst_ctrl),
      .rd_valid (ctrl_meta_valid),
      .rd_ready (ctrl_meta_ready),
      .rd_data  (ctrl_meta_data),
      .rd_used  (),
      .rd_held  ()
    );

    // control clock side
    logic         reply_payload_valid;
    logic         reply_payload_ready;
    logic [8:0]   reply_payload_data;
    logic         reply_payload_held;
    logic         reply_desc_valid;
    logic         reply_desc_ready;
    logic [107:0] reply_desc_data;
    logic         reply_desc_held;

    control_port control (
      .clk                 (clk_ctrl),
      .rst                 (rst_ctrl),
      .meta_valid          (ctrl_meta_valid),
      .meta_ready          (ctrl_meta_ready),
      .meta_data           (ctrl_meta_data),
      .payload_valid       (ctrl_payload_valid),
      .payload_ready       (ctrl_payload_ready),
      .payload_data        (ctrl_payload_data),
      .receive_held        (ctrl_payload_held),
      .ctrl_rx_valid       (ctrl_rx_valid),
      .ctrl_rx_ready       (ctrl_rx_ready),
      .ctrl_rx_byte        (ctrl_rx_byte),
      .ctrl_rx_last        (ctrl_rx_last),
      .ctrl_rx_good        (ctrl_rx_good),
      .ctrl_rx_src_mac     (ctrl_rx_src_mac),
      .ctrl_rx_src_ip      (ctrl_rx_src_ip),
      .ctrl_rx_src_port    (ctrl_rx_src_port),
      .ctrl_tx_valid       (ctrl_tx_valid),
      .ctrl_tx_ready       (ctrl_tx_ready),
      .ctrl_tx_byte        (ctrl_tx_byte),
      .ctrl_tx_last        (ctrl_tx_last),
      .ctrl_tx_dst_mac     (ctrl_tx_dst_mac),
      .ctrl_tx_dst_ip      (ctrl_tx_dst_ip),
      .ctrl_tx_dst_port    (ctrl_tx_dst_port),
      .ctrl_tx_notify      (ctrl_tx_notify),
      .reply_payload_valid (reply_payload_valid),
      .reply_payload_ready (reply_payload_ready),
      .reply_payload_data  (reply_payload_data),
      .reply_desc_valid    (reply_desc_valid),
      .reply_desc_ready    (reply_desc_ready),
      .reply_desc_data     (reply_desc_data),
      .reply_held          (reply_payload_held || reply_desc_held),
      .transmit_reset      (transmit_reset)
    );

    // control to transmit crossing

    async_fifo #(.WIDTH(9), .DEPTH(PAYLOAD_DEPTH)) tx_payload_fifo (
      .clk_wr   (clk_ctrl),
      .rst_wr   (rst_ctrl),
      .wr_valid (reply_payload_valid),
      .wr_ready (reply_payload_ready),
      .wr_data  (reply_payload_data),
      .wr_used  (),
      .wr_held  (reply_payload_held),
      .clk_rd   (clk_eth_tx),
      .rst_rd   (rst_eth_tx),
      .rd_valid (tx_payload_valid),
      .rd_ready (tx_payload_ready),
      .rd_data  (tx_payload_data),
      .rd_used  (),
      .rd_held  (tx_payload_held)
    );

    async_fifo #(.WIDTH(108), .DEPTH(4), .BLOCK_RAM(1'b0)) tx_desc_fifo (
      .clk_wr   (clk_ctrl),
      .rst_wr   (rst_ctrl),
      .wr_valid (reply_desc_valid),
      .wr_ready (reply_desc_ready),
      .wr_data  (reply_desc_data),
      .wr_used  (),
      .wr_held  (reply_desc_held),
      .clk_rd   (clk_eth_tx),
      .rst_rd   (rst_eth_tx),
      .rd_valid (tx_desc_valid),
      .rd_ready (tx_desc_ready),
      .rd_data  (tx_desc_data),
      .rd_used  (),
      .rd_held  ()
    );
  end else begin : g_no_control
    assign rx_payload_used  = '0;
    assign rx_payload_held  = 1'b0;
    assign rx_meta_ready    = 1'b0;
    assign rx_meta_held     = 1'b0;
    assign ctrl_rx_valid    = 1'b0;
    assign ctrl_rx_byte     = '0;
    assign ctrl_rx_last     = 1'b0;
    assign ctrl_rx_good     = 1'b0;
    assign ctrl_rx_src_mac  = '0;
    assign ctrl_rx_src_ip   = '0;
    assign ctrl_rx_src_port = '0;
    assign ctrl_tx_ready    = 1'b0;
    assign tx_payload_valid = 1'b0;
    assign tx_payload_data  = '0;
    assign tx_payload_held  = 1'b0;
    assign tx_desc_valid    = 1'b0;
    assign tx_desc_data     = '0;
  end

  // transmit sources: ARP and control replies share one source ahead of the data frames
  logic       arp_sent;
  logic       reply_valid;
  logic       reply_ready;
  logic [7:0] reply_byte;
  logic       reply_last;
  logic       reply_abort;
  logic       reply_out_valid;
  logic       reply_out_ready;
  logic [7:0] reply_out_byte;
  logic       reply_out_last;
  logic       reply_out_abort;
  logic [1:0] source_ready;
  logic       frame_sent;

  control_reply reply (
    .clk           (clk_eth_tx),
    .rst           (rst_eth_tx),
    .board_mac     (board_mac),
    .board_ip      (board_ip),
    .arp_toggle    (arp_toggle),
    .arp_mac       (arp_mac_held),
    .arp_ip        (arp_ip_held),
    .arp_ack       (arp_ack),
    .arp_sent      (arp_sent),
    .header_busy   (header_busy),
    .desc_valid    (tx_desc_valid),
    .desc_ready    (tx_desc_ready),
    .desc_data     (tx_desc_data[106:0]),
    .payload_valid (tx_payload_valid),
    .payload_ready (tx_payload_ready),
    .payload_data  (tx_payload_data),
    .payload_held  (tx_payload_held),
    .out_valid     (reply_valid),
    .out_ready     (reply_ready),
    .out_byte      (reply_byte),
    .out_last      (reply_last),
    .out_abort     (reply_abort)
  );

  stream_slice #(.WIDTH(10)) reply_register (
    .clk       (clk_eth_tx),
    .rst       (rst_eth_tx),
    .in_valid  (reply_valid),
    .in_ready  (reply_ready),
    .in_data   ({reply_abort, reply_last, reply_byte}),
    .out_valid (reply_out_valid),
    .out_ready (reply_out_ready),
    .out_data  ({reply_out_abort, reply_out_last, reply_out_byte})
  );

  mac_tx transmitter (
    .clk        (clk_eth_tx),
    .rst        (rst_eth_tx),
    .src_valid  ({data_valid, reply_out_valid}),
    .src_ready  (source_ready),
    .src_byte   ({data_byte, reply_out_byte}),
    .src_last   ({data_last, reply_out_last}),
    .src_abort  ({data_abort, reply_out_abort}),
    .tx_en      (tx_en),
    .tx_er      (tx_er),
    .txd        (txd),
    .frame_sent (frame_sent)
  );

  assign reply_out_ready = source_ready[0];
  assign data_ready      = source_ready[1];

  // Once control_reply has taken a descriptor, the next last byte it hands on
  // is that reply's, and the transmitter is then in the middle of that frame,
  // so the next fall of tx_en ends it on the wire.
  if (PORT == 0) begin : g_reply_sent
    logic notify_frame;
    logic notify_wire;
    logic tx_en_seen;
    logic reply_sent;

    always_ff @(posedge clk_eth_tx) begin
      if (rst_eth_tx) begin
        notify_frame <= 1'b0;
        notify_wire  <= 1'b0;
        tx_en_seen   <= 1'b0;
        reply_sent   <= 1'b0;
      end else begin
        tx_en_seen <= tx_en;
        if (tx_desc_valid && tx_desc_ready) notify_frame <= tx_desc_data[107];
        if (notify_frame && reply_valid && reply_ready && reply_last) begin
          notify_frame <= 1'b0;
          notify_wire  <= 1'b1;
        end
        if (notify_wire && tx_en_seen && !tx_en) begin
          notify_wire <= 1'b0;
          reply_sent  <= 1'b1;
        end
      end
    end

    sync_bit reply_sent_sync (
      .clk (clk_ctrl),
      .rst (rst_ctrl),
      .d   (reply_sent),
      .q   (ctrl_tx_sent)
    );
  end else begin : g_no_reply_sent
    assign ctrl_tx_sent = 1'b0;
  end

  // link status, forced down when the receive clock stops
  logic       link_up_tx;
  logic [1:0] link_speed_tx;
  logic [4:0] heartbeat;
  logic       heartbeat_tx;
  logic       heartbeat_seen;
  logic [7:0] silence;

  always_ff @(posedge clk_rx) begin
    if (rst_rx)
      heartbeat <= '0;
    else
      heartbeat <= heartbeat + 5'd1;
  end

  sync_bit #(.WIDTH(4)) status_sync (
    .clk (clk_eth_tx),
    .rst (rst_eth_tx),
    .d   ({heartbeat[4], rx_link_up, rx_link_speed}),
    .q   ({heartbeat_tx, link_up_tx, link_speed_tx})
  );

  always_ff @(posedge clk_eth_tx) begin
    if (rst_eth_tx) begin
      heartbeat_seen <= 1'b0;
      silence        <= 8'hFF;
      link_ok        <= 1'b0;
      link_speed     <= 2'd0;
    end else begin
      heartbeat_seen <= heartbeat_tx;
      if (heartbeat_tx != heartbeat_seen)
        silence <= '0;
      else if (silence != 8'hFF)
        silence <= silence + 8'd1;
      link_ok    <= link_up_tx && link_speed_tx == 2'b10 && silence != 8'hFF;
      link_speed <= link_speed_tx;
    end
  end

  // statistics
  always_ff @(posedge clk_eth_tx) begin
    if (rst_eth_tx) begin
      stat_tx_frames   <= '0;
      stat_arp_replies <= '0;
    end else begin
      if (frame_sent)
        stat_tx_frames <= stat_tx_frames + 16'd1;
      if (arp_sent)
        stat_arp_replies <= stat_arp_replies + 16'd1;
    end
  end

  count_sync rx_frame_count (
    .clk_src   (clk_rx),
    .rst_src   (rst_rx),
    .increment (rx_frame_accepted),
    .clk_dst   (clk_eth_tx),
    .rst_dst   (rst_eth_tx),
    .count     (stat_rx_frames)
  );

  count_sync rx_error_count (
    .clk_src   (clk_rx),
    .rst_src   (rst_rx),
    .increment (rx_frame_bad),
    .clk_dst   (clk_eth_tx),
    .rst_dst   (rst_eth_tx),
    .count     (stat_rx_fcs_errors)
  );

  count_sync rx_drop_count (
    .clk_src   (clk_rx),
    .rst_src   (rst_rx),
    .increment (rx_control_dropped),
    .clk_dst   (clk_eth_tx),
    .rst_dst   (rst_eth_tx),
    .count     (stat_rx_dropped)
  );

endmodule
