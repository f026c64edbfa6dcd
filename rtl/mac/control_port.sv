module control_port (
  input  logic         clk,
  input  logic         rst,

  // received datagrams from the receive domain
  input  logic         meta_valid,
  output logic         meta_ready,
  input  logic [107:0] meta_data,
  input  logic         payload_valid,
  output logic         payload_ready,
  input  logic [7:0]   payload_data,
  input  logic         receive_held,

  output logic         ctrl_rx_valid,
  input  logic         ctrl_rx_ready,
  output logic [7:0]   ctrl_rx_byte,
  output logic         ctrl_rx_last,
  output logic         ctrl_rx_good,
  output logic [47:0]  ctrl_rx_src_mac,
  output logic [31:0]  ctrl_rx_src_ip,
  output logic [15:0]  ctrl_rx_src_port,

  // replies toward the transmit domain
  input  logic         ctrl_tx_valid,
  output logic         ctrl_tx_ready,
  input  logic [7:0]   ctrl_tx_byte,
  input  logic         ctrl_tx_last,
  input  logic [47:0]  ctrl_tx_dst_mac,
  input  logic [31:0]  ctrl_tx_dst_ip,
  input  logic [15:0]  ctrl_tx_dst_port,
  input  logic         ctrl_tx_notify,

  output logic         reply_payload_valid,
  input  logic         reply_payload_ready,
  output logic [8:0]   reply_payload_data,
  output logic         reply_desc_valid,
  input  logic         reply_desc_ready,
  output logic [107:0] reply_desc_data,
  input  logic         reply_held,
  input  logic         transmit_reset
);

  // receive: the descriptor arrives after the whole payload, so the payload is
  // already buffered when delivery starts
  logic        delivering;
  logic        broken;
  logic        good;
  logic [10:0] remaining;
  logic        final_byte;

  assign meta_ready = !delivering;
  assign final_byte = (remaining == 11'd1);

  // a flush under a datagram closes it with ctrl_rx_good low
  always_comb begin
    ctrl_rx_valid = 1'b0;
    ctrl_rx_byte  = 8'h00;
    ctrl_rx_last  = 1'b0;
    ctrl_rx_good  = 1'b0;
    payload_ready = 1'b0;
    if (delivering) begin
      if (broken || !payload_valid || receive_held) begin
        ctrl_rx_valid = good;
        ctrl_rx_byte  = 8'h00;
        ctrl_rx_last  = 1'b1;
      end else if (good) begin
        ctrl_rx_valid = 1'b1;
        ctrl_rx_byte  = payload_data;
        ctrl_rx_last  = final_byte;
        ctrl_rx_good  = final_byte;
        payload_ready = ctrl_rx_ready;
      end else begin
        payload_ready = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delivering       <= 1'b0;
      broken           <= 1'b0;
      good             <= 1'b0;
      remaining        <= '0;
      ctrl_rx_src_mac  <= '0;
      ctrl_rx_src_ip   <= '0;
      ctrl_rx_src_port <= '0;
    end else if (!delivering) begin
      broken <= 1'b0;
      if (meta_valid) begin
        {good, remaining, ctrl_rx_src_mac, ctrl_rx_src_ip, ctrl_rx_src_port} <= meta_data;
        delivering <= (meta_data[106:96] != 11'd0);
      end
    end else if (broken || !payload_valid || receive_held) begin
      broken <= 1'b1;
      if (ctrl_rx_ready || !good)
        delivering <= 1'b0;
    end else if (payload_ready) begin
      remaining <= remaining - 11'd1;
      if (final_byte)
        delivering <= 1'b0;
    end
  end

  // transmit: the descriptor is written one cycle after the last payload byte.
  // Nothing is taken while the transmit side is in reset or the crossing is
  // held. A reply cut by the hold is refused to its end, so the control unit
  // gives it up after its reply time-out and counts it, and never sends the
  // tail as a reply of its own.
  logic        held;
  logic        reply_open;
  logic        refusing;
  logic        desc_pending;
  logic [10:0] reply_length;

  assign held                = transmit_reset || reply_held;
  assign ctrl_tx_ready       = !held && !refusing && !desc_pending && reply_payload_ready;
  assign reply_payload_valid = ctrl_tx_valid && !held && !refusing && !desc_pending;
  assign reply_payload_data  = {ctrl_tx_last, ctrl_tx_byte};
  assign reply_desc_valid    = desc_pending && !reply_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_open      <= 1'b0;
      refusing        <= 1'b0;
      desc_pending    <= 1'b0;
      reply_length    <= '0;
      reply_desc_data <= '0;
    end else begin
      if (ctrl_tx_valid && ctrl_tx_ready) begin
        reply_open   <= !ctrl_tx_last;
        reply_length <= ctrl_tx_last ? 11'd0 : reply_length + 11'd1;
        if (ctrl_tx_last) begin
          desc_pending    <= 1'b1;
          reply_desc_data <= {ctrl_tx_notify, reply_length + 11'd1, ctrl_tx_dst_mac, ctrl_tx_dst_ip,
                              ctrl_tx_dst_port};
        end
      end
      if (desc_pending && reply_desc_valid && reply_desc_ready)
        desc_pending <= 1'b0;
      if (!ctrl_tx_valid)
        refusing <= 1'b0;
      if (held) begin
        reply_open   <= 1'b0;
        reply_length <= '0;
        desc_pending <= 1'b0;
        if (reply_open)
          refusing <= 1'b1;
      end
    end
  end

endmodule
