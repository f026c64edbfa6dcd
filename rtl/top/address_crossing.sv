module address_crossing (
  // master assignment, clk_lane
  input  logic        clk_lane,
  input  logic        lane_assign_valid,
  input  logic [31:0] lane_assign_base,
  input  logic [7:0]  lane_assign_size_log2,

  // clk_ctrl
  input  logic        clk_ctrl,
  output logic        ctrl_assign_valid,
  output logic [31:0] ctrl_assign_base,
  output logic [7:0]  ctrl_assign_size_log2,
  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,
  input  logic [15:0] host_port0,
  input  logic [15:0] host_port1,
  input  logic        cfg_update,
  input  logic [31:0] map_base,
  input  logic        map_update,

  // clk_eth_tx
  input  logic        clk_eth_tx,
  input  logic        rst_eth_tx,
  input  logic        header_busy,
  output logic [47:0] eth_board_mac,
  output logic [31:0] eth_board_ip,
  output logic [47:0] eth_host_mac,
  output logic [31:0] eth_host_ip,
  output logic [15:0] eth_host_port0,
  output logic [15:0] eth_host_port1,
  output logic [31:0] eth_board_base
);

  // The assignment toggle and its held data carry no reset, and the clk_ctrl
  // receiver compares with its own previous sample, so a reset of either side
  // alone neither invents an assignment nor loses one.
  logic        assign_toggle;
  logic [31:0] assign_hold_base;
  logic [7:0]  assign_hold_log2;
  logic [1:0]  assign_at_ctrl;
  logic        assign_seen;

  initial begin
    assign_toggle     = 1'b0;
    assign_hold_base  = '0;
    assign_hold_log2  = '0;
    assign_at_ctrl    = '0;
    assign_seen       = 1'b0;
    ctrl_assign_valid = 1'b0;
  end

  always_ff @(posedge clk_lane)
    if (lane_assign_valid) begin
      assign_toggle    <= ~assign_toggle;
      assign_hold_base <= lane_assign_base;
      assign_hold_log2 <= lane_assign_size_log2;
    end

  // the held assignment is stable for many cycles around its toggle
  always_ff @(posedge clk_ctrl) begin
    assign_at_ctrl    <= {assign_at_ctrl[0], assign_toggle};
    assign_seen       <= assign_at_ctrl[1];
    ctrl_assign_valid <= assign_at_ctrl[1] != assign_seen;
    if (assign_at_ctrl[1] != assign_seen) begin
      ctrl_assign_base      <= assign_hold_base;
      ctrl_assign_size_log2 <= assign_hold_log2;
    end
  end

  // addressing staged in clk_eth_tx after a synchronized toggle
  logic [2:0]  cfg_update_sync;
  logic [2:0]  map_update_sync;
  logic [3:0]  reload;
  logic [47:0] staged_board_mac, staged_host_mac;
  logic [31:0] staged_board_ip, staged_host_ip;
  logic [15:0] staged_host_port0, staged_host_port1;

  // The copies are also taken once after every clk_eth_tx reset, because the
  // control unit's reset values come with no toggle.
  always_ff @(posedge clk_eth_tx) begin
    cfg_update_sync <= {cfg_update_sync[1:0], cfg_update};
    map_update_sync <= {map_update_sync[1:0], map_update};
    if (rst_eth_tx)
      reload <= 4'd15;
    else if (reload != 4'd0)
      reload <= reload - 4'd1;

    if (cfg_update_sync[2] != cfg_update_sync[1] || reload == 4'd1) begin
      staged_board_mac  <= board_mac;
      staged_board_ip   <= board_ip;
      staged_host_mac   <= host_mac;
      staged_host_ip    <= host_ip;
      staged_host_port0 <= host_port0;
      staged_host_port1 <= host_port1;
    end

    if (map_update_sync[2] != map_update_sync[1] || reload == 4'd1)
      eth_board_base <= map_base;
  end

  // A header generator reads the addresses from its start until its last
  // header byte, so the staged copy is applied only while none is doing so.
  // header_busy includes the start cycle, which covers the register below.
  logic header_idle;

  always_ff @(posedge clk_eth_tx) begin
    header_idle <= !header_busy;
    if (header_idle) begin
      eth_board_mac  <= staged_board_mac;
      eth_board_ip   <= staged_board_ip;
      eth_host_mac   <= staged_host_mac;
      eth_host_ip    <= staged_host_ip;
      eth_host_port0 <= staged_host_port0;
      eth_host_port1 <= staged_host_port1;
    end
  end

endmodule
