module control_regs
  import concentrator_pkg::*;
#(
  parameter logic [31:0] GOLDEN_BASE     = 32'h0040_0000,
  parameter logic [31:0] IDENTITY_SECTOR = 32'h00FF_D000
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_unmapped,
  output logic [31:0] reg_rdata,

  input  logic [31:0] board_status,
  input  logic        boot_failed,
  input  logic [15:0] boot_number,

  input  logic        identity_done,
  input  logic        identity_valid,
  input  logic        identity_blank,
  input  logic [47:0] identity_mac,
  input  logic [31:0] identity_ip,
  input  logic [63:0] unique_id,

  input  logic        assign_valid,
  input  logic [31:0] assign_base,
  input  logic [7:0]  assign_size_log2,
  output logic        map_valid,
  output logic [31:0] map_base,
  output logic [5:0]  map_size_log2,
  output logic        map_update,

  output logic [47:0] board_mac,
  output logic [31:0] board_ip,
  output logic [47:0] host_mac,
  output logic [31:0] host_ip,
  output logic [15:0] host_port0,
  output logic [15:0] host_port1,
  output logic        cfg_update,

  output logic        reboot_request,
  output logic        eth_reset_request,
  output logic        soft_rst_lane,
  output logic [1:0]  phy_rst_n,
  input  logic [1:0]  phy_int_n,

  input  logic        event_request,
  input  logic        event_replay,
  input  logic        event_discard,
  input  logic        event_late,
  input  logic        event_timeout,
  input  logic        event_reply_drop,

  output logic        flash_start,
  output logic [2:0]  flash_code,
  output logic [31:0] flash_addr,
  output logic        page_we,
  output logic [5:0]  page_addr,
  output logic [31:0] page_wdata,
  input  logic [31:0] page_rdata,
  input  logic        flash_busy,
  input  logic        flash_done,
  input  logic        flash_refused,
  input  logic        flash_mismatch,
  input  logic        flash_timeout,
  input  logic [15:0] flash_refused_count,

  output logic        mdio_start,
  output logic        mdio_phy,
  output logic        mdio_write,
  output logic [4:0]  mdio_phy_addr,
  output logic [4:0]  mdio_reg_addr,
  output logic [15:0] mdio_wdata,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_rdata
);

  localparam logic [31:0] ID      = 32'h5343_0001;
  localparam logic [31:0] VERSION = 32'h0001_0000;

  logic [15:0] count_requests;
  logic [15:0] count_replays;
  logic [15:0] count_discards;
  logic [15:0] count_late;
  logic [15:0] count_timeouts;
  logic [15:0] count_reply_drops;
  logic        map_rejected;
  logic        lane_reset_bit;
  logic [1:0]  phy_reset_bits;
  logic        identity_applied;
  logic        identity_from_sector;

  // an assignment needs at least 2^18 bytes, so that window 0 holds every local register
  logic assign_ok;
  logic [31:0] assign_mask;

  always_comb begin
    assign_mask = assign_size_log2 >= 8'd32 ? 32'hFFFF_FFFF : ((32'd1 << assign_size_log2[4:0]) - 32'd1);
    assign_ok   = assign_size_log2 >= 8'd18 && assign_size_log2 <= 8'd32 &&
                  (assign_base & assign_mask) == 32'd0;
  end

  // default identity from the flash unique ID: a locally administered unicast MAC and a link-local IPv4
  logic [45:0] unique_fold;
  logic [47:0] default_mac;
  logic [7:0]  default_subnet;
  logic [31:0] default_ip;
  logic        unique_id_blank;

  always_comb begin
    unique_fold     = unique_id[45:0] ^ {28'd0, unique_id[63:46]};
    default_mac     = {unique_fold[45:40], 2'b10, unique_fold[39:0]};
    default_subnet  = default_mac[15:8] == 8'h00 ? 8'h01 :
                      default_mac[15:8] == 8'hFF ? 8'hFE : default_mac[15:8];
    default_ip      = {8'd169, 8'd254, default_subnet, default_mac[7:0]};
    unique_id_blank = unique_id == '0 || unique_id == '1;
  end

  // read mux, the page buffer answers one cycle later
  logic [31:0] read_value;
  logic        read_unmapped;
  logic        page_selected;

  assign page_addr  = reg_addr[7:2];
  assign page_wdata = reg_wdata;
  assign page_we    = reg_req && reg_we && reg_addr[11:8] == 4'h2;

  always_comb begin
    read_value    = '0;
    read_unmapped = 1'b0;
    unique case (reg_addr)
      12'h000: read_value = ID;
      12'h004: read_value = VERSION;
      12'h008: read_value = board_status;
      12'h00C: read_value = {27'd0, phy_reset_bits, 1'b0, lane_reset_bit, 1'b0};
      12'h010: read_value = {15'd0, boot_failed, boot_number};
      12'h014: read_value = map_base;
      12'h018: read_value = {22'd0, map_rejected, map_valid, 2'b00, map_size_log2};
      12'h01C: read_value = 32'(LATENCY_BITS);
      12'h020: read_value = {16'd0, board_mac[47:32]};
      12'h024: read_value = board_mac[31:0];
      12'h028: read_value = board_ip;
      12'h02C: read_value = {16'd0, host_mac[47:32]};
      12'h030: read_value = host_mac[31:0];
      12'h034: read_value = host_ip;
      12'h038: read_value = {16'd0, host_port0};
      12'h03C: read_value = {16'd0, host_port1};
      12'h040: read_value = {16'd0, count_requests};
      12'h044: read_value = {16'd0, count_replays};
      12'h048: read_value = {16'd0, count_discards};
      12'h04C: read_value = {16'd0, count_late};
      12'h050: read_value = {16'd0, count_timeouts};
      12'h054: read_value = {16'd0, count_reply_drops};
      12'h058: read_value = {27'd0, unique_id_blank, identity_done && !identity_valid && !identity_blank,
                             identity_blank, identity_from_sector, identity_applied};
      12'h05C: read_value = unique_id[63:32];
      12'h060: read_value = unique_id[31:0];
      12'h100: read_value = '0;
      12'h104: read_value = flash_addr;
      12'h108: read_value = {27'd0, flash_timeout, flash_mismatch, flash_refused, flash_done, flash_busy};
      12'h10C: read_value = {16'd0, flash_refused_count};
      12'h110: read_value = GOLDEN_BASE;
      12'h114: read_value = IDENTITY_SECTOR;
      12'h120: read_value = '0;
      12'h124: read_value = {mdio_busy, 13'd0, ~phy_int_n, mdio_rdata};
      default: read_unmapped = reg_addr[11:8] != 4'h2;
    endcase
  end

  // no reset, so configuration's zero is their value until the identity is loaded
  initial begin
    board_mac = '0;
    board_ip  = '0;
  end

  // The map toggle carries no reset. The Ethernet side takes the map again after
  // every transmit reset, which every clk_ctrl reset causes.
  initial map_update = 1'b0;

  always_ff @(posedge clk)
    if (!rst && assign_valid && assign_ok)
      map_update <= !map_update;

  always_ff @(posedge clk) begin
    reg_ack           <= 1'b0;
    flash_start       <= 1'b0;
    mdio_start        <= 1'b0;
    reboot_request    <= 1'b0;
    eth_reset_request <= 1'b0;

    if (rst) begin
      reg_unmapped   <= 1'b0;
      reg_rdata      <= '0;
      page_selected  <= 1'b0;
      map_valid      <= 1'b0;
      map_base       <= '0;
      map_size_log2  <= '0;
      map_rejected   <= 1'b0;
      identity_applied     <= 1'b0;
      identity_from_sector <= 1'b0;
      host_mac       <= 48'hFFFF_FFFF_FFFF;
      host_ip        <= 32'hC0A8_0A01;
      host_port0     <= UDP_DATA_BASE;
      host_port1     <= UDP_DATA_BASE + 16'd1;
      cfg_update     <= 1'b0;
      lane_reset_bit <= 1'b0;
      phy_reset_bits <= 2'b00;
      count_requests <= '0;
      count_replays  <= '0;
      count_discards <= '0;
      count_late     <= '0;
      count_timeouts <= '0;
      count_reply_drops <= '0;
      flash_code     <= '0;
      flash_addr     <= '0;
      mdio_phy       <= 1'b0;
      mdio_write     <= 1'b0;
      mdio_phy_addr  <= '0;
      mdio_reg_addr  <= '0;
      mdio_wdata     <= '0;
    end else begin
      if (assign_valid) begin
        if (assign_ok) begin
          map_valid     <= 1'b1;
          map_base      <= assign_base;
          map_size_log2 <= assign_size_log2[5:0];
          map_rejected  <= 1'b0;
        end else begin
          map_rejected  <= 1'b1;
        end
      end

      // The board addresses keep their values through a clk_ctrl reset, because a reset in the middle of an
      // erase delays this load until the erase has ended while the data streams go on. Datagrams wait for the
      // boot number, which is read after the identity, so no register write can meet this toggle of cfg_update.
      if (identity_done && !identity_applied) begin
        identity_applied     <= 1'b1;
        identity_from_sector <= identity_valid;
        board_mac            <= identity_valid ? identity_mac : default_mac;
        board_ip             <= identity_valid ? identity_ip : default_ip;
        cfg_update           <= !cfg_update;
      end

      if (event_request) count_requests <= count_requests + {15'd0, count_requests != 16'hFFFF};
      if (event_replay)  count_replays  <= count_replays + {15'd0, count_replays != 16'hFFFF};
      if (event_discard) count_discards <= count_discards + {15'd0, count_discards != 16'hFFFF};
      if (event_late)    count_late     <= count_late + {15'd0, count_late != 16'hFFFF};
      if (event_timeout) count_timeouts <= count_timeouts + {15'd0, count_timeouts != 16'hFFFF};
      if (event_reply_drop) count_reply_drops <= count_reply_drops + {15'd0, count_reply_drops != 16'hFFFF};

      page_selected <= 1'b0;
      if (reg_req) begin
        reg_ack       <= !reg_we && reg_addr[11:8] == 4'h2 ? 1'b0 : 1'b1;
        page_selected <= !reg_we && reg_addr[11:8] == 4'h2;
        reg_unmapped  <= read_unmapped;
        reg_rdata     <= read_value;

        if (reg_we) begin
          unique case (reg_addr)
            12'h00C: begin
              reboot_request    <= reg_wdata[0];
              lane_reset_bit    <= reg_wdata[1];
              eth_reset_request <= reg_wdata[2];
              phy_reset_bits    <= reg_wdata[4:3];
            end
            12'h020: board_mac[47:32] <= reg_wdata[15:0];
            12'h024: board_mac[31:0]  <= reg_wdata;
            12'h028: board_ip         <= reg_wdata;
            12'h02C: host_mac[47:32]  <= reg_wdata[15:0];
            12'h030: host_mac[31:0]   <= reg_wdata;
            12'h034: host_ip          <= reg_wdata;
            12'h038: host_port0       <= reg_wdata[15:0];
            12'h03C: host_port1       <= reg_wdata[15:0];
            12'h100: begin
              flash_start <= 1'b1;
              flash_code  <= reg_wdata[2:0];
            end
            12'h104: flash_addr <= reg_wdata;
            12'h120: begin
              mdio_start    <= 1'b1;
              mdio_write    <= reg_wdata[31];
              mdio_phy      <= reg_wdata[28];
              mdio_phy_addr <= reg_wdata[25:21];
              mdio_reg_addr <= reg_wdata[20:16];
              mdio_wdata    <= reg_wdata[15:0];
            end
            default: ;
          endcase
          if (reg_addr[11:6] == 6'h00 && reg_addr[5] && !read_unmapped) cfg_update <= !cfg_update;
        end
      end

      if (page_selected) begin
        reg_ack   <= 1'b1;
        reg_rdata <= page_rdata;
      end
    end
  end

  assign soft_rst_lane = lane_reset_bit;
  assign phy_rst_n     = ~phy_reset_bits;

endmodule
