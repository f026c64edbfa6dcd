module control_unit
  import concentrator_pkg::*;
(
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,

  // control datagrams from Ethernet port 0
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [7:0]  rx_byte,
  input  logic        rx_last,
  input  logic        rx_good,
  input  logic [47:0] rx_src_mac,
  input  logic [31:0] rx_src_ip,
  input  logic [15:0] rx_src_port,

  // replies to Ethernet port 0
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [7:0]  tx_byte,
  output logic        tx_last,
  output logic [47:0] tx_dst_mac,
  output logic [31:0] tx_dst_ip,
  output logic [15:0] tx_dst_port,
  output logic        tx_notify,        // reset or reboot waits for this reply
  input  logic        tx_sent,          // synchronized, set once that reply has left

  // lane-domain register window through reg_bridge
  output logic        lane_req,
  output logic        lane_we,
  output logic [11:0] lane_addr,
  output logic [31:0] lane_wdata,
  input  logic        lane_ack,
  input  logic [31:0] lane_rdata,

  // endpoint register relay through relay_hub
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
  input  logic [15:0] port_link_up,     // synchronized
  input  logic        lane_held,        // from relay_hub

  // address range from the master, synchronized
  input  logic        assign_valid,
  input  logic [31:0] assign_base,
  input  logic [7:0]  assign_size_log2,

  // Ethernet addressing, quasi-static
  output logic [47:0] board_mac,
  output logic [31:0] board_ip,
  output logic [47:0] host_mac,
  output logic [31:0] host_ip,
  output logic [15:0] host_port0,
  output logic [15:0] host_port1,
  output logic        cfg_update,       // toggles after any addressing write
  output logic [31:0] map_base,
  output logic        map_update,       // toggles when an assignment is taken

  // domain resets
  output logic        soft_rst_lane,
  output logic        soft_rst_eth,

  // status, synchronized
  input  logic [31:0] board_status,

  // QSPI flash, clock through USRMCLK
  output logic        qspi_cs_n,
  output logic        qspi_clk,
  output logic [3:0]  qspi_dq_out,
  output logic [3:0]  qspi_dq_oe,
  input  logic [3:0]  qspi_dq_in,

  // PHY management, bit 0 for Ethernet port 0
  output logic [1:0]  phy_mdc,
  output logic [1:0]  phy_mdio_out,
  output logic [1:0]  phy_mdio_oe,
  input  logic [1:0]  phy_mdio_in,
  output logic [1:0]  phy_rst_n,
  input  logic [1:0]  phy_int_n,

  output logic        reboot_n
);

  localparam logic [23:0] GOLDEN_BASE     = 24'h40_0000;
  localparam logic [23:0] IDENTITY_SECTOR = 24'hFF_D000;

  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_unmapped;
  logic [31:0] reg_rdata;

  logic        map_valid;
  logic [5:0]  map_size_log2;

  logic        boot_valid;
  logic        boot_failed;
  logic [15:0] boot_number;
  logic        reboot_request;
  logic        identity_done;
  logic        identity_valid;
  logic        identity_blank;
  logic [47:0] identity_mac;
  logic [31:0] identity_ip;
  logic [63:0] unique_id;
  logic        eth_reset_request;

  logic        event_request;
  logic        event_replay;
  logic        event_discard;
  logic        event_late;
  logic        event_timeout;
  logic        event_reply_drop;

  logic        flash_start;
  logic [2:0]  flash_code;
  logic [31:0] flash_addr;
  logic        page_we;
  logic [5:0]  page_addr;
  logic [31:0] page_wdata;
  logic [31:0] page_rdata;
  logic        flash_busy;
  logic        flash_done;
  logic        flash_refused;
  logic        flash_mismatch;
  logic        flash_timeout;
  logic [15:0] flash_refused_count;

  logic        mdio_start;
  logic        mdio_phy;
  logic        mdio_write;
  logic [4:0]  mdio_phy_addr;
  logic [4:0]  mdio_reg_addr;
  logic [15:0] mdio_wdata;
  logic        mdio_busy;
  logic [15:0] mdio_rdata;

  control_engine engine (
    .clk               (clk_ctrl),
    .rst               (rst_ctrl),
    .rx_valid          (rx_valid),
    .rx_ready          (rx_ready),
    .rx_byte           (rx_byte),
    .rx_last           (rx_last),
    .rx_good           (rx_good),
    .rx_src_mac        (rx_src_mac),
    .rx_src_ip         (rx_src_ip),
    .rx_src_port       (rx_src_port),
    .tx_valid          (tx_valid),
    .tx_ready          (tx_ready),
    .tx_byte           (tx_byte),
    .tx_last           (tx_last),
    .tx_dst_mac        (tx_dst_mac),
    .tx_dst_ip         (tx_dst_ip),
    .tx_dst_port       (tx_dst_port),
    .tx_notify         (tx_notify),
    .tx_sent           (tx_sent),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_unmapped      (reg_unmapped),
    .reg_rdata         (reg_rdata),
    .lane_req          (lane_req),
    .lane_we           (lane_we),
    .lane_addr         (lane_addr),
    .lane_wdata        (lane_wdata),
    .lane_ack          (lane_ack),
    .lane_rdata        (lane_rdata),
    .relay_req_valid   (relay_req_valid),
    .relay_req_ready   (relay_req_ready),
    .relay_req_port    (relay_req_port),
    .relay_req_tag     (relay_req_tag),
    .relay_req_op      (relay_req_op),
    .relay_req_addr    (relay_req_addr),
    .relay_req_data    (relay_req_data),
    .relay_rsp_valid   (relay_rsp_valid),
    .relay_rsp_port    (relay_rsp_port),
    .relay_rsp_tag     (relay_rsp_tag),
    .relay_rsp_status  (relay_rsp_status),
    .relay_rsp_data    (relay_rsp_data),
    .port_link_up      (port_link_up),
    .lane_held         (lane_held),
    .map_valid         (map_valid),
    .map_base          (map_base),
    .map_size_log2     (map_size_log2),
    .boot_valid        (boot_valid),
    .boot_number       (boot_number),
    .flash_busy        (flash_busy),
    .reboot_request    (reboot_request),
    .eth_reset_request (eth_reset_request),
    .reboot_n          (reboot_n),
    .soft_rst_eth      (soft_rst_eth),
    .event_request     (event_request),
    .event_replay      (event_replay),
    .event_discard     (event_discard),
    .event_late        (event_late),
    .event_timeout     (event_timeout),
    .event_reply_drop  (event_reply_drop)
  );

  // the PHY interrupt pins are asynchronous to clk_ctrl
  logic [1:0] phy_int_sync_n;

  sync_bit #(
    .WIDTH       (2),
    .RESET_VALUE (1'b1)
  ) phy_int_sync (
    .clk (clk_ctrl),
    .rst (rst_ctrl),
    .d   (phy_int_n),
    .q   (phy_int_sync_n)
  );

  control_regs #(
    .GOLDEN_BASE     ({8'h00, GOLDEN_BASE}),
    .IDENTITY_SECTOR ({8'h00, IDENTITY_SECTOR})
  ) regs (
    .clk                 (clk_ctrl),
    .rst                 (rst_ctrl),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_unmapped        (reg_unmapped),
    .reg_rdata           (reg_rdata),
    .board_status        (board_status),
    .boot_failed         (boot_failed),
    .boot_number         (boot_number),
    .identity_done       (identity_done),
    .identity_valid      (identity_valid),
    .identity_blank      (identity_blank),
    .identity_mac        (identity_mac),
    .identity_ip         (identity_ip),
    .unique_id           (unique_id),
    .assign_valid        (assign_valid),
    .assign_base         (assign_base),
    .assign_size_log2    (assign_size_log2),
    .map_valid           (map_valid),
    .map_base            (map_base),
    .map_size_log2       (map_size_log2),
    .map_update          (map_update),
    .board_mac           (board_mac),
    .board_ip            (board_ip),
    .host_mac            (host_mac),
    .host_ip             (host_ip),
    .host_port0          (host_port0),
    .host_port1          (host_port1),
    .cfg_update          (cfg_update),
    .reboot_request      (reboot_request),
    .eth_reset_request   (eth_reset_request),
    .soft_rst_lane       (soft_rst_lane),
    .phy_rst_n           (phy_rst_n),
    .phy_int_n           (phy_int_sync_n),
    .event_request       (event_request),
    .event_replay        (event_replay),
    .event_discard       (event_discard),
    .event_late          (event_late),
    .event_timeout       (event_timeout),
    .event_reply_drop    (event_reply_drop),
    .flash_start         (flash_start),
    .flash_code          (flash_code),
    .flash_addr          (flash_addr),
    .page_we             (page_we),
    .page_addr           (page_addr),
    .page_wdata          (page_wdata),
    .page_rdata          (page_rdata),
    .flash_busy          (flash_busy),
    .flash_done          (flash_done),
    .flash_refused       (flash_refused),
    .flash_mismatch      (flash_mismatch),
    .flash_timeout       (flash_timeout),
    .flash_refused_count (flash_refused_count),
    .mdio_start          (mdio_start),
    .mdio_phy            (mdio_phy),
    .mdio_write          (mdio_write),
    .mdio_phy_addr       (mdio_phy_addr),
    .mdio_reg_addr       (mdio_reg_addr),
    .mdio_wdata          (mdio_wdata),
    .mdio_busy           (mdio_busy),
    .mdio_rdata          (mdio_rdata)
  );

  qspi_updater #(
    .GOLDEN_BASE     (GOLDEN_BASE),
    .IDENTITY_SECTOR (IDENTITY_SECTOR)
  ) updater (
    .clk           (clk_ctrl),
    .rst           (rst_ctrl),
    .cmd_start     (flash_start),
    .cmd_code      (flash_code),
    .cmd_addr      (flash_addr),
    .page_we       (page_we),
    .page_addr     (page_addr),
    .page_wdata    (page_wdata),
    .page_rdata    (page_rdata),
    .busy          (flash_busy),
    .done          (flash_done),
    .refused       (flash_refused),
    .mismatch      (flash_mismatch),
    .poll_timeout  (flash_timeout),
    .refused_count (flash_refused_count),
    .boot_valid    (boot_valid),
    .boot_number   (boot_number),
    .boot_failed   (boot_failed),
    .identity_done  (identity_done),
    .identity_valid (identity_valid),
    .identity_blank (identity_blank),
    .identity_mac   (identity_mac),
    .identity_ip    (identity_ip),
    .unique_id      (unique_id),
    .flash_cs_n    (qspi_cs_n),
    .flash_clk     (qspi_clk),
    .flash_dq_out  (qspi_dq_out),
    .flash_dq_oe   (qspi_dq_oe),
    .flash_dq_in   (qspi_dq_in)
  );

  mdio_master mdio (
    .clk        (clk_ctrl),
    .rst        (rst_ctrl),
    .start      (mdio_start),
    .phy_select (mdio_phy),
    .write      (mdio_write),
    .phy_addr   (mdio_phy_addr),
    .reg_addr   (mdio_reg_addr),
    .wdata      (mdio_wdata),
    .busy       (mdio_busy),
    .rdata      (mdio_rdata),
    .mdc        (phy_mdc),
    .mdio_out   (phy_mdio_out),
    .mdio_oe    (phy_mdio_oe),
    .mdio_in    (phy_mdio_in)
  );

endmodule
