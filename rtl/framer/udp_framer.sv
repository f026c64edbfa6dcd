module udp_framer
  import concentrator_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic        clk_lane,
  input  logic        rst_lane,
  input  logic        clk_eth_tx,
  input  logic        rst_eth_tx,

  // timeslot stream from the builder, clk_lane
  input  logic        ts_valid,
  output logic        ts_ready,
  input  logic [31:0] ts_data,
  input  logic        ts_first,
  input  logic        ts_last,

  // addressing, quasi-static, clk_eth_tx
  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,
  input  logic [15:0] host_port,
  input  logic [31:0] board_base,
  input  logic        link_ok,          // Ethernet link up, clk_eth_tx; data is discarded and counted while low

  // Ethernet frames without preamble and FCS, clk_eth_tx
  output logic        frame_valid,
  input  logic        frame_ready,
  output logic [7:0]  frame_data,
  output logic        frame_last,
  output logic        frame_abort,      // with frame_last: the frame was cut by a reset, end it with a bad FCS
  output logic        header_busy,      // the addresses are being read into a header

  output logic [15:0] stat_datagrams,       // clk_eth_tx
  output logic [15:0] stat_discarded_slots, // clk_lane
  output logic [13:0] stat_fill_words       // clk_lane
);

  localparam int BUFFER_WORDS = 4096;
  localparam int DESC_DEPTH   = 16;

  // lane side
  logic        link_ok_lane;
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic [12:0] word_used;
  logic        word_held;
  logic        desc_valid;
  logic        desc_ready;
  logic [10:0] desc_data;
  logic        desc_held;
  logic        slot_discarded;

  sync_bit link_sync (
    .clk (clk_lane),
    .rst (rst_lane),
    .d   (link_ok),
    .q   (link_ok_lane)
  );

  framer_packetizer #(.STREAM(STREAM)) packetizer (
    .clk            (clk_lane),
    .rst            (rst_lane),
    .ts_valid       (ts_valid),
    .ts_ready       (ts_ready),
    .ts_data        (ts_data),
    .ts_first       (ts_first),
    .ts_last        (ts_last),
    .link_ok        (link_ok_lane),
    .flushed        (word_held || desc_held),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .datagram_done  (),
    .slot_discarded (slot_discarded)
  );

  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      stat_discarded_slots <= '0;
      stat_fill_words      <= '0;
    end else begin
      if (slot_discarded)
        stat_discarded_slots <= stat_discarded_slots + 16'd1;
      stat_fill_words <= {1'b0, word_used};
    end
  end

  // packet buffer and descriptors across to clk_eth_tx
  logic        out_word_valid;
  logic        out_word_ready;
  logic [31:0] out_word_data;
  logic        out_word_held;
  logic        out_desc_valid;
  logic        out_desc_ready;
  logic [10:0] out_desc_data;

  async_fifo #(.WIDTH(32), .DEPTH(BUFFER_WORDS)) word_fifo (
    .clk_wr   (clk_lane),
    .rst_wr   (rst_lane),
    .wr_valid (word_valid),
    .wr_ready (word_ready),
    .wr_data  (word_data),
    .wr_used  (word_used),
    .wr_held  (word_held),
    .clk_rd   (clk_eth_tx),
    .rst_rd   (rst_eth_tx),
    .rd_valid (out_word_valid),
    .rd_ready (out_word_ready),
    .rd_data  (out_word_data),
    .rd_used  (),
    .rd_held  (out_word_held)
  );

  async_fifo #(.WIDTH(11), .DEPTH(DESC_DEPTH), .BLOCK_RAM(1'b0)) desc_fifo (
    .clk_wr   (clk_lane),
    .rst_wr   (rst_lane),
    .wr_valid (desc_valid),
    .wr_ready (desc_ready),
    .wr_data  (desc_data),
    .wr_used  (),
    .wr_held  (desc_held),
    .clk_rd   (clk_eth_tx),
    .rst_rd   (rst_eth_tx),
    .rd_valid (out_desc_valid),
    .rd_ready (out_desc_ready),
    .rd_data  (out_desc_data),
    .rd_used  (),
    .rd_held  ()
  );

  // Ethernet side
  logic       sender_valid;
  logic       sender_ready;
  logic [7:0] sender_data;
  logic       sender_last;
  logic       sender_abort;

  framer_sender #(.STREAM(STREAM)) sender (
    .clk           (clk_eth_tx),
    .rst           (rst_eth_tx),
    .desc_valid    (out_desc_valid),
    .desc_ready    (out_desc_ready),
    .desc_data     (out_desc_data),
    .word_valid    (out_word_valid),
    .word_ready    (out_word_ready),
    .word_data     (out_word_data),
    .word_held     (out_word_held),
    .board_mac     (board_mac),
    .board_ip      (board_ip),
    .host_mac      (host_mac),
    .host_ip       (host_ip),
    .host_port     (host_port),
    .board_base    (board_base),
    .frame_valid   (sender_valid),
    .frame_ready   (sender_ready),
    .frame_data    (sender_data),
    .frame_last    (sender_last),
    .frame_abort   (sender_abort),
    .header_busy   (header_busy)
  );

  // output slice with a spare register, so the MAC's ready reaches the sender through a flip-flop
  stream_slice #(.WIDTH(10)) output_slice (
    .clk       (clk_eth_tx),
    .rst       (rst_eth_tx),
    .in_valid  (sender_valid),
    .in_ready  (sender_ready),
    .in_data   ({sender_abort, sender_last, sender_data}),
    .out_valid (frame_valid),
    .out_ready (frame_ready),
    .out_data  ({frame_abort, frame_last, frame_data})
  );

  always_ff @(posedge clk_eth_tx) begin
    if (rst_eth_tx)
      stat_datagrams <= '0;
    else if (frame_valid && frame_ready && frame_last && !frame_abort)
      stat_datagrams <= stat_datagrams + 16'd1;
  end

endmodule
