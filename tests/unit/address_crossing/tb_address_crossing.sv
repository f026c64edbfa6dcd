`timescale 1ns/1ps

module tb_address_crossing;

  // clk_lane and clk_eth_tx stop while rst_ctrl holds both PLLs in reset
  logic clk_lane = 1'b0;
  logic clk_ctrl = 1'b0;
  logic clk_eth_tx = 1'b0;
  bit   plls_running = 1'b0;

  always #10.0 clk_ctrl = ~clk_ctrl;

  always begin
    #5.003;
    if (plls_running)
      clk_lane = ~clk_lane;
  end

  always begin
    #4.0;
    if (plls_running)
      clk_eth_tx = ~clk_eth_tx;
  end

  logic rst_ctrl = 1'b1;
  logic rst_lane = 1'b1;
  logic rst_eth_tx = 1'b1;

  // lane side: the registered assignment of the top, cleared by the lane reset
  logic        lane_assign_valid = 1'b0;
  logic [31:0] lane_assign_base = '0;
  logic [7:0]  lane_assign_size_log2 = '0;

  // control registers
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        ctrl_assign_valid;
  logic [31:0] ctrl_assign_base;
  logic [7:0]  ctrl_assign_size_log2;
  logic        map_valid;
  logic [31:0] map_base;
  logic [5:0]  map_size_log2;
  logic        map_update;
  logic [47:0] board_mac, host_mac;
  logic [31:0] board_ip, host_ip;
  logic [15:0] host_port0, host_port1;
  logic        cfg_update;

  control_regs regs (
    .clk                 (clk_ctrl),
    .rst                 (rst_ctrl),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_unmapped        (),
    .reg_rdata           (reg_rdata),
    .board_status        ('0),
    .boot_failed         (1'b0),
    .boot_number         ('0),
    .identity_done       (1'b0),
    .identity_valid      (1'b0),
    .identity_blank      (1'b0),
    .identity_mac        ('0),
    .identity_ip         ('0),
    .unique_id           ('0),
    .assign_valid        (ctrl_assign_valid),
    .assign_base         (ctrl_assign_base),
    .assign_size_log2    (ctrl_assign_size_log2),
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
    .reboot_request      (),
    .eth_reset_request   (),
    .soft_rst_lane       (),
    .phy_rst_n           (),
    .phy_int_n           (2'b11),
    .event_request       (1'b0),
    .event_replay        (1'b0),
    .event_discard       (1'b0),
    .event_late          (1'b0),
    .event_timeout       (1'b0),
    .event_reply_drop    (1'b0),
    .flash_start         (),
    .flash_code          (),
    .flash_addr          (),
    .page_we             (),
    .page_addr           (),
    .page_wdata          (),
    .page_rdata          ('0),
    .flash_busy          (1'b0),
    .flash_done          (1'b0),
    .flash_refused       (1'b0),
    .flash_mismatch      (1'b0),
    .flash_timeout       (1'b0),
    .flash_refused_count ('0),
    .mdio_start          (),
    .mdio_phy            (),
    .mdio_write          (),
    .mdio_phy_addr       (),
    .mdio_reg_addr       (),
    .mdio_wdata          (),
    .mdio_busy           (1'b0),
    .mdio_rdata          ('0)
  );

  logic        header_busy = 1'b0;
  logic [47:0] eth_board_mac, eth_host_mac;
  logic [31:0] eth_board_ip, eth_host_ip, eth_board_base;
  logic [15:0] eth_host_port0, eth_host_port1;

  address_crossing dut (
    .clk_lane              (clk_lane),
    .lane_assign_valid     (lane_assign_valid),
    .lane_assign_base      (lane_assign_base),
    .lane_assign_size_log2 (lane_assign_size_log2),
    .clk_ctrl              (clk_ctrl),
    .ctrl_assign_valid     (ctrl_assign_valid),
    .ctrl_assign_base      (ctrl_assign_base),
    .ctrl_assign_size_log2 (ctrl_assign_size_log2),
    .board_mac             (board_mac),
    .board_ip              (board_ip),
    .host_mac              (host_mac),
    .host_ip               (host_ip),
    .host_port0            (host_port0),
    .host_port1            (host_port1),
    .cfg_update            (cfg_update),
    .map_base              (map_base),
    .map_update            (map_update),
    .clk_eth_tx            (clk_eth_tx),
    .rst_eth_tx            (rst_eth_tx),
    .header_busy           (header_busy),
    .eth_board_mac         (eth_board_mac),
    .eth_board_ip          (eth_board_ip),
    .eth_host_mac          (eth_host_mac),
    .eth_host_ip           (eth_host_ip),
    .eth_host_port0        (eth_host_port0),
    .eth_host_port1        (eth_host_port1),
    .eth_board_base        (eth_board_base)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL: %s", message);
      errors++;
    end
  endtask

  // every assignment taken in clk_ctrl
  int taken = 0;

  always @(posedge clk_ctrl)
    if (ctrl_assign_valid && !rst_ctrl)
      taken++;

  // inputs change and outputs are sampled at falling edges
  task automatic send_assignment(input logic [31:0] base, input logic [7:0] size_log2);
    @(negedge clk_lane);
    lane_assign_valid     <= 1'b1;
    lane_assign_base      <= base;
    lane_assign_size_log2 <= size_log2;
    @(negedge clk_lane);
    lane_assign_valid     <= 1'b0;
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    @(negedge clk_ctrl);
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    @(negedge clk_ctrl);
    reg_req   <= 1'b0;
    while (!reg_ack)
      @(negedge clk_ctrl);
    value = reg_rdata;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  // ASSIGN_BASE and ASSIGN_SIZE, and the base that the headers carry
  task automatic expect_map(input string step, input logic [31:0] base, input logic [31:0] size,
                            input logic [31:0] header_base);
    logic [31:0] read_base, read_size;
    #2000;
    access(1'b0, 12'h014, '0, read_base);
    access(1'b0, 12'h018, '0, read_size);
    check(read_base == base && read_size == size,
          $sformatf("%s: ASSIGN_BASE %08h ASSIGN_SIZE %03h, expected %08h %03h",
                    step, read_base, read_size, base, size));
    check(eth_board_base == header_base,
          $sformatf("%s: header base %08h, expected %08h", step, eth_board_base, header_base));
  endtask

  task automatic board_reset();
    rst_ctrl = 1'b1;
    #10 plls_running = 1'b0;
    #1000;
    @(posedge clk_ctrl) rst_ctrl <= 1'b0;
    rst_lane = 1'b1;
    rst_eth_tx = 1'b1;
    #400 plls_running = 1'b1;
    #200 @(posedge clk_eth_tx) rst_eth_tx <= 1'b0;
    #3000 @(posedge clk_lane) rst_lane <= 1'b0;
  endtask

  // header model: the copies must not change from the cycle after a start
  // (the first cycle with header_busy high) to the last cycle with it high
  bit          headers_running = 1'b0;
  int          headers = 0;
  int          torn_headers = 0;
  logic [191:0] header_view;

  assign header_view = {eth_board_mac, eth_board_ip, eth_host_mac, eth_host_ip, eth_host_port0, eth_host_port1};

  initial begin
    forever begin
      @(negedge clk_eth_tx);
      if (headers_running && !rst_eth_tx && $urandom_range(99) < 10) begin
        logic [191:0] first;
        bit torn;
        int length;
        torn = 1'b0;
        length = $urandom_range(60, 42);
        header_busy <= 1'b1;
        @(negedge clk_eth_tx);
        first = header_view;
        repeat (length) begin
          @(negedge clk_eth_tx);
          torn |= header_view != first;
        end
        @(negedge clk_eth_tx);
        header_busy <= 1'b0;
        headers++;
        if (torn)
          torn_headers++;
      end
    end
  end

  initial begin
    logic [31:0] value;

    // power-up
    #300 plls_running = 1'b1;
    #200 @(posedge clk_ctrl) rst_ctrl <= 1'b0;
    #200 @(posedge clk_eth_tx) rst_eth_tx <= 1'b0;
    #1000 @(posedge clk_lane) rst_lane <= 1'b0;

    // assignments, resets of one domain and a board reset
    send_assignment(32'h2000_0000, 8'd24);
    expect_map("first assignment", 32'h2000_0000, 32'h118, 32'h2000_0000);
    send_assignment(32'h2000_0100, 8'd24);
    expect_map("misaligned assignment", 32'h2000_0000, 32'h318, 32'h2000_0000);

    @(posedge clk_ctrl) rst_eth_tx <= 1'b1;
    repeat (16) @(posedge clk_ctrl);
    rst_eth_tx <= 1'b0;
    expect_map("transmit reset", 32'h2000_0000, 32'h318, 32'h2000_0000);

    send_assignment(32'h2000_0000, 8'd24);
    expect_map("assignment again", 32'h2000_0000, 32'h118, 32'h2000_0000);

    @(posedge clk_lane) rst_lane <= 1'b1;
    #20000 @(posedge clk_lane) rst_lane <= 1'b0;
    expect_map("lane reset", 32'h2000_0000, 32'h118, 32'h2000_0000);

    send_assignment(32'h4000_0000, 8'd26);
    expect_map("new range", 32'h4000_0000, 32'h11A, 32'h4000_0000);

    board_reset();
    expect_map("board reset", 32'h0, 32'h0, 32'h0);
    check(taken == 4, $sformatf("%0d assignments taken in clk_ctrl, 4 were sent", taken));

    // a write held back while a header is under way
    header_busy = 1'b1;
    #100;
    write_register(12'h028, 32'hC0A8_0AA0);
    #1000;
    check(eth_board_ip == 32'h0, $sformatf("board IP %08h applied under a header", eth_board_ip));
    header_busy = 1'b0;
    #100;
    check(eth_board_ip == 32'hC0A8_0AA0, $sformatf("board IP %08h after the header", eth_board_ip));

    // addressing writes among headers
    headers_running = 1'b1;
    for (int index = 0; index < 200; index++) begin
      write_register(12'h020 + 12'(4 * $urandom_range(7)), $urandom);
      #($urandom_range(400, 20));
    end
    headers_running = 1'b0;
    wait (!header_busy);
    #200;
    check(torn_headers == 0, $sformatf("%0d of %0d headers saw the addresses change", torn_headers, headers));
    check(headers > 50, $sformatf("only %0d headers", headers));
    check(eth_board_mac == board_mac && eth_board_ip == board_ip && eth_host_mac == host_mac &&
          eth_host_ip == host_ip && eth_host_port0 == host_port0 && eth_host_port1 == host_port1,
          "the clk_eth_tx copies differ from the registers after the writes");
    access(1'b0, 12'h028, '0, value);
    check(value == eth_board_ip, "BOARD_IP differs from its clk_eth_tx copy");

    $display("%0d assignments taken, %0d headers", taken, headers);
    if (errors == 0)
      $display("PASS");
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
