  // RGMII PHYs, host and the Ethernet scenarios
  logic eth_reset_eth, eth_reset_ctrl, eth_reset_lane, eth_reset_board;
  logic eth_clk_ctrl, eth_rst_ctrl, eth_rst_eth_tx, eth_rst_lane;
  logic eth_flash_sck;

  eth_phy_model #(.PORT(0)) u_phy0 (
    .txc(eth0_txc), .tx_ctl(eth0_tx_ctl), .txd(eth0_txd),
    .rxc(eth0_rxc), .rx_ctl(eth0_rx_ctl), .rxd(eth0_rxd)
  );
  eth_phy_model #(.PORT(1)) u_phy1 (
    .txc(eth1_txc), .tx_ctl(eth1_tx_ctl), .txd(eth1_txd),
    .rxc(eth1_rxc), .rx_ctl(eth1_rx_ctl), .rxd(eth1_rxd)
  );
  assign {eth0_int_n, eth1_int_n} = 2'b11;
  pullup (eth0_mdio);
  pullup (eth1_mdio);

  eth_scenario #(.SLOT(SLOT)) u_eth_scenario (
    .clk_ctrl(eth_clk_ctrl), .rst_ctrl(eth_rst_ctrl), .rst_eth_tx(eth_rst_eth_tx), .rst_lane(eth_rst_lane),
    .reboot_n(reboot_n),
    .reset_eth(eth_reset_eth), .reset_ctrl(eth_reset_ctrl), .reset_lane(eth_reset_lane),
    .reset_board(eth_reset_board)
  );

`ifdef TB_IDEAL_HUB
  eth_ideal_board u_eth_board (
    .eth0_txc(eth0_txc), .eth0_tx_ctl(eth0_tx_ctl), .eth0_txd(eth0_txd),
    .eth1_txc(eth1_txc), .eth1_tx_ctl(eth1_tx_ctl), .eth1_txd(eth1_txd),
    .eth0_rxc(eth0_rxc), .eth0_rx_ctl(eth0_rx_ctl), .eth0_rxd(eth0_rxd),
    .clk_ctrl(eth_clk_ctrl), .rst_ctrl(eth_rst_ctrl), .rst_eth_tx(eth_rst_eth_tx), .rst_lane(eth_rst_lane),
    .reset_eth(eth_reset_eth), .reset_ctrl(eth_reset_ctrl), .reset_lane(eth_reset_lane),
    .flash_sck(eth_flash_sck), .flash_cs_n(flash_cs_n), .flash_dq(flash_dq)
  );
`else
  // single-domain resets are forced where the clock core takes its requests
  assign eth_clk_ctrl = dut.clk_ctrl;
  assign eth_rst_ctrl = dut.rst_ctrl;
  assign eth_rst_eth_tx = dut.rst_eth_tx;
  assign eth_rst_lane = dut.rst_lane;

  always @(eth_reset_eth)
    if (eth_reset_eth) force dut.u_clock_core.soft_rst_eth = 1'b1;
    else release dut.u_clock_core.soft_rst_eth;
  always @(eth_reset_lane)
    if (eth_reset_lane) force dut.u_clock_core.soft_rst_lane = 1'b1;
    else release dut.u_clock_core.soft_rst_lane;
  always @(eth_reset_ctrl)
    if (eth_reset_ctrl) force dut.rst_ctrl = 1'b1;
    else release dut.rst_ctrl;

  // board reset at the pin
  always @(posedge eth_reset_board) begin
    rst_board_n = 1'b0;
    @(negedge eth_reset_board);
    rst_board_n = 1'b1;
  end
`endif
