`timescale 1ns/1ps

module tb_control;
  import concentrator_pkg::*;

  logic clk_ctrl = 0;
  logic clk_lane = 0;
  logic rst_ctrl = 1;
  logic rst_lane = 1;

  always #10 clk_ctrl = ~clk_ctrl;
  always #5  clk_lane = ~clk_lane;

  // control datagram ports
  logic        rx_valid = 0;
  logic        rx_ready;
  logic [7:0]  rx_byte = 0;
  logic        rx_last = 0;
  logic        rx_good = 0;
  logic        tx_valid;
  logic        tx_ready = 1;
  logic [7:0]  tx_byte;
  logic        tx_last;
  logic [47:0] tx_dst_mac;
  logic [31:0] tx_dst_ip;
  logic [15:0] tx_dst_port;
  logic        tx_notify;
  logic        tx_sent = 0;

  logic        lane_req;
  logic        lane_we;
  logic [11:0] lane_addr;
  logic [31:0] lane_wdata;
  logic        lane_ack = 0;
  logic [31:0] lane_rdata = 0;

  logic        relay_req_valid;
  logic        relay_req_ready;
  logic [3:0]  relay_req_port;
  logic [7:0]  relay_req_tag;
  logic [7:0]  relay_req_op;
  logic [31:0] relay_req_addr;
  logic [31:0] relay_req_data;
  logic        relay_rsp_valid;
  logic [3:0]  relay_rsp_port;
  logic [7:0]  relay_rsp_tag;
  logic [7:0]  relay_rsp_status;
  logic [31:0] relay_rsp_data;
  logic [15:0] port_link_up = 16'hFFFF;
  logic        lane_held;

  logic        assign_valid = 0;
  logic [31:0] assign_base = 0;
  logic [7:0]  assign_size_log2 = 0;

  logic [47:0] board_mac;
  logic [31:0] board_ip;
  logic [47:0] host_mac;
  logic [31:0] host_ip;
  logic [15:0] host_port0;
  logic [15:0] host_port1;
  logic        cfg_update;
  logic        soft_rst_lane;
  logic        soft_rst_eth;

  logic        qspi_cs_n;
  logic        qspi_clk;
  logic [3:0]  qspi_dq_out;
  logic [3:0]  qspi_dq_oe;
  logic [3:0]  qspi_dq_in;
  logic [1:0]  phy_mdc;
  logic [1:0]  phy_mdio_out;
  logic [1:0]  phy_mdio_oe;
  logic [1:0]  phy_rst_n;
  logic        reboot_n;

  // lane-side relay ports
  logic [15:0]      port_req_valid;
  logic [15:0]      port_req_taken = '0;
  logic [15:0]      port_consumed = '0;
  logic [7:0]       port_req_tag;
  logic [7:0]       port_req_op;
  logic [31:0]      port_req_addr;
  logic [31:0]      port_req_data;
  logic [15:0]      port_rsp_valid = 0;
  logic [16*8-1:0]  port_rsp_tag = 0;
  logic [16*8-1:0]  port_rsp_status = 0;
  logic [16*32-1:0] port_rsp_data = 0;

  control_unit dut (
    .clk_ctrl, .rst_ctrl,
    .rx_valid, .rx_ready, .rx_byte, .rx_last, .rx_good,
    .rx_src_mac (48'h0A0B_0C0D_0E0F), .rx_src_ip (32'hC0A8_0A01), .rx_src_port (16'd40000),
    .tx_valid, .tx_ready, .tx_byte, .tx_last, .tx_dst_mac, .tx_dst_ip, .tx_dst_port, .tx_notify, .tx_sent,
    .lane_req, .lane_we, .lane_addr, .lane_wdata, .lane_ack, .lane_rdata,
    .relay_req_valid, .relay_req_ready, .relay_req_port, .relay_req_tag, .relay_req_op,
    .relay_req_addr, .relay_req_data, .relay_rsp_valid, .relay_rsp_port, .relay_rsp_tag,
    .relay_rsp_status, .relay_rsp_data, .port_link_up, .lane_held,
    .assign_valid, .assign_base, .assign_size_log2,
    .board_mac, .board_ip, .host_mac, .host_ip, .host_port0, .host_port1, .cfg_update,
    .soft_rst_lane, .soft_rst_eth,
    .board_status (32'h0000_00A5),
    .qspi_cs_n, .qspi_clk, .qspi_dq_out, .qspi_dq_oe, .qspi_dq_in,
    .phy_mdc, .phy_mdio_out, .phy_mdio_oe, .phy_mdio_in (phy_in), .phy_rst_n, .phy_int_n (2'b10),
    .reboot_n
  );

  relay_hub hub (
    .clk_ctrl, .rst_ctrl, .clk_lane, .rst_lane,
    .req_valid (relay_req_valid), .req_ready (relay_req_ready), .req_port (relay_req_port),
    .req_tag (relay_req_tag), .req_op (relay_req_op), .req_addr (relay_req_addr),
    .req_data (relay_req_data),
    .rsp_valid (relay_rsp_valid), .rsp_port (relay_rsp_port), .rsp_tag (relay_rsp_tag),
    .rsp_status (relay_rsp_status), .rsp_data (relay_rsp_data), .lane_held,
    .port_req_valid, .port_req_taken, .port_req_tag, .port_req_op, .port_req_addr,
    .port_req_data, .port_rsp_valid, .port_rsp_tag, .port_rsp_status, .port_rsp_data
  );

  // ---------------------------------------------------------------- flash model
  localparam int FLASH_BYTES = 1 << 24;
  logic [7:0] flash [0:FLASH_BYTES-1];
  int         flash_erases = 0;
  int         flash_programs = 0;
  int         flash_golden_writes = 0;
  logic       write_enable = 0;
  int         busy_polls = 0;
  logic [7:0] spi_in;
  int         spi_bits;
  int         spi_bytes;
  logic [7:0] spi_cmd;
  logic [23:0] spi_addr;
  logic [7:0] out_shift = 8'hFF;
  logic       miso = 1;
  logic [63:0] unique_id = 64'h5A17_0C3E_9D42_81F6;
  bit          boot_sector_stuck = 0;

  assign qspi_dq_in = {2'b11, miso, 1'b1};

  // writes that reach the golden region or the top sector
  task automatic flash_touch(input logic [23:0] first, input int length);
    int last = int'(first) + length - 1;
    if ((last >= 32'h40_0000 && int'(first) < 32'h80_0000) || last >= 32'hFF_F000)
      flash_golden_writes++;
  endtask

  always @(negedge qspi_cs_n) begin
    spi_bits = 0;
    spi_bytes = 0;
  end

  always @(posedge qspi_cs_n) begin
    if (spi_bytes >= 4 && write_enable) begin
      if (spi_cmd == 8'h20) begin
        flash_erases++;
        flash_touch({spi_addr[23:12], 12'h000}, 4096);
        if (!(boot_sector_stuck && spi_addr[23:12] == 12'hFFE))
          for (int i = 0; i < 4096; i++) flash[{spi_addr[23:12], 12'h000} + 24'(i)] = 8'hFF;
        busy_polls = 3;
        write_enable = 0;
      end else if (spi_cmd == 8'hD8) begin
        flash_erases++;
        flash_touch({spi_addr[23:16], 16'h0000}, 65536);
        for (int i = 0; i < 65536; i++) flash[{spi_addr[23:16], 16'h0000} + 24'(i)] = 8'hFF;
        busy_polls = 3;
        write_enable = 0;
      end else if (spi_cmd == 8'h02) begin
        flash_programs++;
        flash_touch(spi_addr, spi_bytes - 4);
        busy_polls = 2;
        write_enable = 0;
      end
    end
    if (spi_bytes == 1 && spi_cmd == 8'h06 && busy_polls == 0) write_enable = 1;
  end

  always @(posedge qspi_clk) if (!qspi_cs_n) begin
    spi_in = {spi_in[6:0], qspi_dq_out[0]};
    spi_bits++;
    if (spi_bits % 8 == 0) begin
      if (spi_bytes == 0) spi_cmd = spi_in;
      else if (spi_bytes <= 3) spi_addr = {spi_addr[15:0], spi_in};
      else if (spi_cmd == 8'h02 && write_enable)
        flash[{spi_addr[23:8], 8'(int'(spi_addr[7:0]) + spi_bytes - 4)}] &= spi_in;
      spi_bytes++;
      if (spi_cmd == 8'h05) begin
        out_shift = {7'd0, busy_polls > 0};
        if (busy_polls > 0 && spi_bytes > 1) busy_polls--;
      end else if (spi_cmd == 8'h03 && spi_bytes >= 4) begin
        out_shift = busy_polls > 0 ? 8'hFF : flash[spi_addr + 24'(spi_bytes - 4)];
      end else if (spi_cmd == 8'h4B && spi_bytes >= 5) begin
        out_shift = spi_bytes < 13 ? unique_id[63 - 8 * (spi_bytes - 5) -: 8] : 8'hFF;
      end
    end
  end

  always @(negedge qspi_clk) if (!qspi_cs_n) begin
    miso = out_shift[7];
    out_shift = {out_shift[6:0], 1'b1};
  end

  // ---------------------------------------------------------------- PHYs
  logic [1:0]  phy_in = 2'b11;
  logic [63:0] mdio_frame [0:1];
  int          mdc_edges [0:1];
  logic [15:0] phy_register = 16'hBEEF;

  for (genvar p = 0; p < 2; p++) begin : phy
    always @(posedge phy_mdc[p]) begin
      mdio_frame[p] = {mdio_frame[p][62:0], phy_mdio_oe[p] ? phy_mdio_out[p] : phy_in[p]};
      mdc_edges[p]++;
    end

    // turnaround low, then the register, MSB first
    always @(negedge phy_mdc[p]) begin
      if (mdc_edges[p] == 47)
        phy_in[p] = 1'b0;
      else if (mdc_edges[p] >= 48 && mdc_edges[p] < 64 && !phy_mdio_oe[p])
        phy_in[p] = phy_register[15 - (mdc_edges[p] - 48)];
      else
        phy_in[p] = 1'b1;
    end
  end

  // ---------------------------------------------------------------- endpoints
  logic [31:0] endpoint_reg [0:15];
  int          endpoint_requests [0:15];
  int          hold_responses = 0;
  logic [7:0]  held_tag;
  logic [31:0] held_data;
  logic [3:0]  held_port;
  logic        held_valid = 0;

  initial for (int p = 0; p < 16; p++) begin
    endpoint_reg[p] = 32'h1000 + p;
    endpoint_requests[p] = 0;
  end

  always @(posedge clk_lane) begin
    // a port takes each offer once and reports the take a cycle later
    port_rsp_valid <= '0;
    port_req_taken <= port_req_valid & ~port_consumed;
    port_consumed  <= port_req_valid;
    for (int p = 0; p < 16; p++) begin
      if (port_req_valid[p] && !port_consumed[p]) begin
        endpoint_requests[p]++;
        if (port_req_op == REG_OP_WRITE) endpoint_reg[p] = port_req_data;
        if (hold_responses > 0) begin
          hold_responses--;
          held_valid <= 1;
          held_port  <= 4'(p);
          held_tag   <= port_req_tag;
          held_data  <= endpoint_reg[p];
        end else begin
          port_rsp_valid[p] <= 1;
          port_rsp_tag[8*p +: 8] <= port_req_tag;
          port_rsp_status[8*p +: 8] <= REG_OK;
          port_rsp_data[32*p +: 32] <= endpoint_reg[p];
        end
      end
    end
  end

  task automatic release_held();
    @(posedge clk_lane);
    port_rsp_valid[held_port] <= 1;
    port_rsp_tag[8*held_port +: 8] <= held_tag;
    port_rsp_status[8*held_port +: 8] <= REG_OK;
    port_rsp_data[32*held_port +: 32] <= held_data;
    held_valid <= 0;
    @(posedge clk_lane);
  endtask

  // lane register window
  logic [31:0] lane_regs [0:1023];
  int          lane_accesses = 0;
  always @(posedge clk_ctrl) begin
    lane_ack <= 0;
    if (lane_req) begin
      lane_accesses++;
      if (lane_we) lane_regs[lane_addr[11:2]] = lane_wdata;
      lane_rdata <= lane_regs[lane_addr[11:2]];
      lane_ack <= 1;
    end
  end

  // ---------------------------------------------------------------- host
  typedef struct {
    logic [7:0]  code;
    logic [7:0]  flags;
    logic [31:0] addr;
    logic [31:0] data;
  } op_t;

  logic [7:0] request [0:511];
  int         request_length;
  logic [7:0] reply [0:511];
  int         reply_length;
  int         replies = 0;
  int         failures = 0;
  logic       collect = 1;

  always @(posedge clk_ctrl) begin
    if (tx_valid && tx_ready && collect) begin
      reply[reply_length] = tx_byte;
      reply_length++;
      if (tx_last) replies++;
    end
  end

  // The MAC reports a notified reply sent wire_cycles after its last byte, or never for -1, and the
  // transmit reset clears the report.
  int wire_cycles = 4;
  int wire_left = -1;

  always @(posedge clk_ctrl) begin
    if (soft_rst_eth) begin
      tx_sent <= 0;
      wire_left = -1;
    end else if (wire_left == 0) begin
      tx_sent <= 1;
      wire_left = -1;
    end else if (wire_left > 0) begin
      wire_left--;
    end
    if (tx_valid && tx_ready && tx_last && tx_notify && wire_cycles >= 0) wire_left = wire_cycles;
  end

  task automatic fail(input string reason);
    $display("FAIL: %s", reason);
    $fatal(1, reason);
  endtask

  task automatic build(input logic [15:0] session, input logic [15:0] seq_number,
                       input logic [15:0] boot, input logic open, input op_t ops[$]);
    request[0] = 8'h53; request[1] = 8'h43; request[2] = 8'h01; request[3] = 8'h01;
    request[4] = session[15:8]; request[5] = session[7:0];
    request[6] = seq_number[15:8]; request[7] = seq_number[7:0];
    request[8] = boot[15:8]; request[9] = boot[7:0];
    request[10] = 8'(ops.size()); request[11] = {7'd0, open};
    for (int i = 0; i < ops.size(); i++) begin
      request[12 + 12*i + 0] = ops[i].code;
      request[12 + 12*i + 1] = ops[i].flags;
      request[12 + 12*i + 2] = 0;
      request[12 + 12*i + 3] = 0;
      for (int b = 0; b < 4; b++) begin
        request[12 + 12*i + 4 + b] = ops[i].addr[31 - 8*b -: 8];
        request[12 + 12*i + 8 + b] = ops[i].data[31 - 8*b -: 8];
      end
    end
    request_length = 12 + 12 * ops.size();
  endtask

  task automatic send_request(input logic good = 1);
    @(posedge clk_ctrl);
    for (int i = 0; i < request_length; i++) begin
      rx_valid <= 1;
      rx_byte  <= request[i];
      rx_last  <= i == request_length - 1;
      rx_good  <= good;
      do @(posedge clk_ctrl); while (!rx_ready);
    end
    rx_valid <= 0;
    rx_last  <= 0;
  endtask

  task automatic wait_reply(input int count, input int limit = 200000);
    int waited = 0;
    while (replies < count && waited < limit) begin
      @(posedge clk_ctrl);
      waited++;
    end
    if (replies < count) fail($sformatf("no reply within %0d cycles", limit));
    repeat (2) @(posedge clk_ctrl);
  endtask

  function automatic logic [15:0] reply_field16(input int offset);
    return {reply[offset], reply[offset + 1]};
  endfunction

  function automatic logic [31:0] result_data(input int index);
    int base = 12 + 12 * index + 8;
    return {reply[base], reply[base + 1], reply[base + 2], reply[base + 3]};
  endfunction

  function automatic logic [7:0] result_status(input int index);
    return reply[12 + 12 * index + 2];
  endfunction

  // one transaction with its reply; returns nothing, leaves the reply in reply[]
  task automatic transact(input logic [15:0] session, input logic [15:0] seq_number,
                          input logic [15:0] boot, input logic open, input op_t ops[$]);
    int mark;
    build(session, seq_number, boot, open, ops);
    reply_length = 0;
    mark = replies;
    send_request();
    wait_reply(mark + 1);
  endtask

  function automatic op_t local_read(input logic [11:0] offset);
    op_t op;
    op.code = REG_OP_READ; op.flags = 8'h01; op.addr = {20'd0, offset}; op.data = 0;
    return op;
  endfunction

  function automatic op_t local_write(input logic [11:0] offset, input logic [31:0] value);
    op_t op;
    op.code = REG_OP_WRITE; op.flags = 8'h01; op.addr = {20'd0, offset}; op.data = value;
    return op;
  endfunction

  function automatic op_t flat(input logic [7:0] code, input logic [31:0] addr,
                               input logic [31:0] value);
    op_t op;
    op.code = code; op.flags = 8'h00; op.addr = addr; op.data = value;
    return op;
  endfunction

  task automatic expect_header(input logic [15:0] session, input logic [15:0] seq_number,
                               input logic [7:0] count, input logic [7:0] status,
                               input string name);
    if (reply_field16(0) != 16'h5343 || reply[3] != 8'h02)
      fail($sformatf("%s: not a reply", name));
    if (reply_field16(4) != session || reply_field16(6) != seq_number)
      fail($sformatf("%s: reply for session %0d seq_number %0d, expected %0d %0d", name,
                     reply_field16(4), reply_field16(6), session, seq_number));
    if (reply[10] != count || reply[11] != status)
      fail($sformatf("%s: count %0d status %0d, expected %0d %0d", name, reply[10], reply[11],
                     count, status));
    if (reply_length != 12 + 12 * count)
      fail($sformatf("%s: reply length %0d", name, reply_length));
  endtask

  task automatic flash_command(input logic [15:0] session, inout logic [15:0] seq_number,
                               input logic [15:0] boot, input logic [2:0] code,
                               input logic [31:0] addr);
    op_t ops[$];
    ops = '{local_write(12'h104, addr), local_write(12'h100, {29'd0, code})};
    transact(session, seq_number, boot, 0, ops);
    seq_number++;
    do begin
      ops = '{local_read(12'h108)};
      transact(session, seq_number, boot, 0, ops);
      seq_number++;
    end while (result_data(0)[0]);
  endtask

  // identity record and the default addresses, from the flash chapter
  logic [7:0]  record [0:19];
  logic [15:0] id_session;
  logic [15:0] id_sequence;

  function automatic logic [31:0] record_crc(input logic [7:0] bytes [0:15]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 16; i++) begin
      crc ^= {24'd0, bytes[i]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic put_record(input logic [47:0] mac, input logic [31:0] ip, input logic [15:0] version);
    logic [7:0] bytes [0:15];
    logic [31:0] crc;
    bytes[0] = 8'h53; bytes[1] = 8'h43; bytes[2] = 8'h49; bytes[3] = 8'h44;
    bytes[4] = version[15:8]; bytes[5] = version[7:0];
    for (int i = 0; i < 6; i++) bytes[6 + i] = mac[47 - 8 * i -: 8];
    for (int i = 0; i < 4; i++) bytes[12 + i] = ip[31 - 8 * i -: 8];
    crc = record_crc(bytes);
    for (int i = 0; i < 16; i++) record[i] = bytes[i];
    for (int i = 0; i < 4; i++) record[16 + i] = crc[8 * i +: 8];
  endtask

  function automatic logic [47:0] expected_default_mac(input logic [63:0] id);
    logic [47:0] mac;
    for (int i = 0; i < 46; i++) mac[i < 40 ? i : i + 2] = id[i] ^ (i < 18 ? id[46 + i] : 1'b0);
    mac[41] = 1'b1;
    mac[40] = 1'b0;
    return mac;
  endfunction

  function automatic logic [31:0] expected_default_ip(input logic [47:0] mac);
    logic [7:0] third = mac[15:8];
    if (third == 8'd0) third = 8'd1;
    if (third == 8'd255) third = 8'd254;
    return {8'd169, 8'd254, third, mac[7:0]};
  endfunction

  task automatic board_restart();
    rst_ctrl = 1;
    repeat (5) @(posedge clk_ctrl);
    rst_ctrl = 0;
    wait (dut.boot_valid);
    repeat (5) @(posedge clk_ctrl);
  endtask

  task automatic expect_identity(input logic [47:0] mac, input logic [31:0] ip, input logic [4:0] bits,
                                 input string name);
    op_t ops[$];
    if (board_mac !== mac || board_ip !== ip)
      fail($sformatf("%s: board %012h %08h, expected %012h %08h", name, board_mac, board_ip, mac, ip));
    ops = '{local_read(12'h020), local_read(12'h024), local_read(12'h028), local_read(12'h058),
            local_read(12'h05C), local_read(12'h060)};
    transact(id_session, 16'd1, dut.boot_number, 1, ops);
    expect_header(id_session, 16'd1, 8'd6, 8'h00, name);
    id_sequence = 16'd2;
    if ({result_data(0)[15:0], result_data(1)} != mac || result_data(2) != ip)
      fail($sformatf("%s: registers give %04h%08h %08h", name, result_data(0)[15:0], result_data(1),
                     result_data(2)));
    if (result_data(3) != {27'd0, bits})
      fail($sformatf("%s: IDENTITY %08h, expected %08h", name, result_data(3), {27'd0, bits}));
    if ({result_data(4), result_data(5)} != unique_id)
      fail($sformatf("%s: UNIQUE_ID %08h%08h", name, result_data(4), result_data(5)));
  endtask

  task automatic write_record_page();
    op_t page_ops[$];
    for (int half = 0; half < 2; half++) begin
      page_ops = {};
      for (int i = 32 * half; i < 32 * half + 32; i++)
        page_ops.push_back(local_write(12'h200 + 12'(4 * i),
                                       i < 5 ? {record[4*i], record[4*i + 1], record[4*i + 2], record[4*i + 3]}
                                             : 32'hFFFF_FFFF));
      transact(id_session, id_sequence, dut.boot_number, 0, page_ops);
      id_sequence++;
    end
  endtask

  // ---------------------------------------------------------------- cases
  logic [15:0] boot;
  logic [15:0] seq_number;
  logic [7:0]  boot_copy [0:15];
  op_t ops[$];
  int mark;
  int count_before;
  int cycle;
  int sent_at;

  initial begin
    for (int i = 0; i < FLASH_BYTES; i++) flash[i] = 8'hFF;
    for (int i = 0; i < 1024; i++) lane_regs[i] = 32'hA000_0000 + i;
    // golden image marker and a partly used boot count sector
    flash[24'h40_0000] = 8'hA5;
    flash[24'hFF_E000] = 8'h00;
    flash[24'hFF_E001] = 8'h3F;

    repeat (5) @(posedge clk_ctrl);
    rst_ctrl = 0;
    rst_lane = 0;

    // boot number from the count sector: byte 1 has two bits cleared
    wait (dut.boot_valid);
    repeat (5) @(posedge clk_ctrl);
    boot = dut.boot_number;
    if (boot != 16'd11) fail($sformatf("boot number %0d, expected 11", boot));
    if (board_mac != expected_default_mac(unique_id) || board_ip != expected_default_ip(board_mac) || !cfg_update)
      fail($sformatf("blank identity sector: board %012h %08h, cfg_update %0d", board_mac, board_ip, cfg_update));
    if (flash[24'hFF_E001] != 8'h1F) fail("boot count byte not advanced");
    $display("boot number %0d", boot);

    // open a session and write a local register
    ops = '{local_write(12'h028, 32'hC0A8_0B0B), local_read(12'h028)};
    transact(16'd7, 16'd1, boot, 1, ops);
    expect_header(16'd7, 16'd1, 8'd2, 8'h00, "open");
    if (result_data(1) != 32'hC0A8_0B0B || board_ip != 32'hC0A8_0B0B) fail("board IP write");

    // stale boot number: restarted status, nothing executed
    ops = '{local_write(12'h028, 32'h0101_0101)};
    transact(16'd7, 16'd2, boot + 16'd1, 0, ops);
    expect_header(16'd7, 16'd2, 8'd0, 8'h01, "stale boot");
    if (reply_field16(8) != boot) fail("restarted reply carries the wrong boot number");
    if (board_ip != 32'hC0A8_0B0B) fail("stale boot request executed");

    // retry of a completed packet: stored reply, not executed again
    ops = '{local_write(12'h038, 32'h0000_1234)};
    transact(16'd7, 16'd2, boot, 0, ops);
    expect_header(16'd7, 16'd2, 8'd1, 8'h00, "write port");
    count_before = dut.regs.count_requests;
    ops = '{local_write(12'h038, 32'h0000_9999)};
    transact(16'd7, 16'd2, boot, 0, ops);
    expect_header(16'd7, 16'd2, 8'd1, 8'h00, "replay");
    if (host_port0 != 16'h1234 || result_data(0) != 32'h1234)
      fail("replayed packet executed again");
    if (dut.regs.count_requests != count_before) fail("replay counted as a request");

    // DR-09: a restarted host opens a newer session at seq_number 1 and is executed
    ops = '{local_read(12'h038)};
    transact(16'd8, 16'd1, boot, 1, ops);
    expect_header(16'd8, 16'd1, 8'd1, 8'h00, "new session");
    if (result_data(0) != 32'h1234) fail("new session got a stale reply");

    // a delayed open of the older session is refused, not executed
    ops = '{local_write(12'h038, 32'h0000_7777)};
    transact(16'd7, 16'd1, boot, 1, ops);
    expect_header(16'd7, 16'd1, 8'd0, 8'h02, "old open");
    if (host_port0 != 16'h1234) fail("old session open executed");

    // a seq_number that skips ahead is refused
    ops = '{local_write(12'h038, 32'h0000_7777)};
    transact(16'd8, 16'd5, boot, 0, ops);
    expect_header(16'd8, 16'd5, 8'd0, 8'h03, "seq_number gap");

    // master assignment: 2^20 bytes at 0x0410_0000
    @(posedge clk_ctrl);
    assign_base <= 32'h0410_0000; assign_size_log2 <= 8'd20; assign_valid <= 1;
    @(posedge clk_ctrl);
    assign_valid <= 0;
    repeat (2) @(posedge clk_ctrl);
    seq_number = 16'd2;

    // window 0 reaches the local registers, window 1 endpoint 0, window 6 endpoint 5
    ops = '{flat(REG_OP_READ, 32'h0410_0000, 0), flat(REG_OP_WRITE, 32'h0410_8010, 32'h55),
            flat(REG_OP_READ, 32'h0413_0010, 0), flat(REG_OP_READ, 32'h0418_8000, 0),
            flat(REG_OP_READ, 32'h0420_0000, 0), local_read(12'hFFC), local_read(12'h000)};
    transact(16'd8, seq_number, boot, 0, ops);
    expect_header(16'd8, seq_number, 8'd7, 8'h00, "decode");
    seq_number++;
    if (result_data(0) != 32'h5343_0001) fail("window 0 read");
    if (endpoint_reg[0] != 32'h55 || result_status(1) != REG_OK) fail("endpoint 0 write");
    if (result_data(2) != 32'h1005 || result_status(2) != REG_OK) fail("endpoint 5 read");
    if (result_status(3) != REG_UNMAPPED) fail("window 17 must be unmapped");
    if (result_status(4) != REG_UNMAPPED) fail("address outside the range must be unmapped");
    if (result_status(5) != REG_UNMAPPED) fail("local hole must be unmapped");
    if (result_data(6) != 32'h5343_0001) fail("local offset read");

    // lane window through the bridge port
    ops = '{flat(REG_OP_READ, 32'h0410_1120, 0)};
    ops[0].flags = 0;
    transact(16'd8, seq_number, boot, 0, ops);
    seq_number++;
    if (result_data(0) != 32'hA000_0048) fail("lane window read");

    // retry of a packet in progress waits for its reply; one execution only
    hold_responses = 1;
    mark = replies;
    ops = '{flat(REG_OP_READ, 32'h0410_8000, 0)};
    build(16'd8, seq_number, boot, 0, ops);
    reply_length = 0;
    count_before = endpoint_requests[0];
    send_request();
    repeat (200) @(posedge clk_ctrl);
    send_request();
    repeat (200) @(posedge clk_ctrl);
    if (replies != mark) fail("reply mark the relay response");
    release_held();
    wait_reply(mark + 1);
    repeat (200) @(posedge clk_ctrl);
    if (replies != mark + 1) fail("retry in progress produced a second reply");
    if (endpoint_requests[0] != count_before + 1) fail("retry in progress executed twice");
    expect_header(16'd8, seq_number, 8'd1, 8'h00, "in progress");
    if (result_data(0) != 32'h55) fail("in-progress read data");
    seq_number++;

    // late response: the first read times out, its response arrives during the
    // second read of the same endpoint and must be discarded by tag
    endpoint_reg[0] = 32'h0000_0001;
    hold_responses = 1;
    ops = '{flat(REG_OP_READ, 32'h0410_8000, 0)};
    transact(16'd8, seq_number, boot, 0, ops);
    seq_number++;
    if (result_status(0) != REG_TIMEOUT) fail("relay without a response must time out");
    endpoint_reg[0] = 32'h0000_0002;
    hold_responses = 1;
    mark = replies;
    build(16'd8, seq_number, boot, 0, ops);
    reply_length = 0;
    send_request();
    repeat (300) @(posedge clk_ctrl);
    // the first response was replaced by the second one's hold; send an old tag by hand
    @(posedge clk_lane);
    port_rsp_valid[0] <= 1;
    port_rsp_tag[7:0] <= held_tag - 8'd1;
    port_rsp_status[7:0] <= REG_OK;
    port_rsp_data[31:0] <= 32'hDEAD_BEEF;
    @(posedge clk_lane);
    port_rsp_valid[0] <= 0;
    repeat (100) @(posedge clk_ctrl);
    // a response with the current tag from another port is dropped by the hub
    @(posedge clk_lane);
    port_rsp_valid[3] <= 1;
    port_rsp_tag[31:24] <= held_tag;
    port_rsp_data[127:96] <= 32'hBAD0_0003;
    @(posedge clk_lane);
    port_rsp_valid[3] <= 0;
    repeat (100) @(posedge clk_ctrl);
    release_held();
    wait_reply(mark + 1);
    seq_number++;
    if (result_status(0) != REG_OK || result_data(0) != 32'h2)
      fail($sformatf("late response taken: %h", result_data(0)));
    if (dut.regs.count_late < 1) fail("late response not counted");

    // link loss ends the outstanding relay, and the port's own REG_LINK_DOWN that follows is not late
    hold_responses = 1;
    mark = replies;
    count_before = dut.regs.count_late;
    ops = '{flat(REG_OP_READ, 32'h0410_8000, 0)};
    build(16'd8, seq_number, boot, 0, ops);
    reply_length = 0;
    send_request();
    repeat (300) @(posedge clk_ctrl);
    port_link_up[0] = 0;
    repeat (2) @(posedge clk_lane);
    port_rsp_valid[0] <= 1;
    port_rsp_tag[7:0] <= held_tag;
    port_rsp_status[7:0] <= REG_LINK_DOWN;
    port_rsp_data[31:0] <= 32'd0;
    @(posedge clk_lane);
    port_rsp_valid[0] <= 0;
    wait_reply(mark + 1, 2000);
    seq_number++;
    if (result_status(0) != REG_LINK_DOWN) fail("link loss did not end the relay");
    if (dut.regs.count_late != count_before)
      fail("the port's REG_LINK_DOWN after a link loss counted in LATE_RESPONSES");
    port_link_up[0] = 1;
    hold_responses = 0;
    held_valid = 0;

    // a datagram that arrives while a reply is being sent is dropped
    tx_ready = 0;
    mark = replies;
    ops = '{local_read(12'h000)};
    build(16'd8, seq_number, boot, 0, ops);
    reply_length = 0;
    send_request();
    repeat (40) @(posedge clk_ctrl);
    count_before = dut.regs.count_discards;
    ops = '{local_write(12'h038, 32'h0000_4444)};
    build(16'd8, seq_number + 16'd1, boot, 0, ops);
    send_request();
    tx_ready = 1;
    wait_reply(mark + 1);
    expect_header(16'd8, seq_number, 8'd1, 8'h00, "reply during receive");
    if (dut.regs.count_discards != count_before + 1) fail("datagram during a reply not dropped");
    if (host_port0 != 16'h1234) fail("datagram during a reply executed");
    seq_number++;

    // an assignment during a packet applies from the next packet
    hold_responses = 1;
    mark = replies;
    ops = '{flat(REG_OP_READ, 32'h0410_8000, 0), flat(REG_OP_READ, 32'h0410_0000, 0)};
    build(16'd8, seq_number, boot, 0, ops);
    reply_length = 0;
    send_request();
    repeat (300) @(posedge clk_ctrl);
    @(posedge clk_ctrl);
    assign_base <= 32'h0800_0000; assign_size_log2 <= 8'd20; assign_valid <= 1;
    @(posedge clk_ctrl);
    assign_valid <= 0;
    release_held();
    wait_reply(mark + 1);
    seq_number++;
    if (result_status(1) != REG_OK || result_data(1) != 32'h5343_0001)
      fail("second op of a packet used the new map");

    // a lane reset refuses the register window and ends relays at once
    rst_lane = 1;
    repeat (20) @(posedge clk_ctrl);
    ops = '{flat(REG_OP_READ, 32'h0800_1120, 0), flat(REG_OP_READ, 32'h0800_8000, 0)};
    transact(16'd8, seq_number, boot, 0, ops);
    seq_number++;
    if (result_status(0) != REG_REFUSED) fail("lane window access during a lane reset");
    if (result_status(1) != REG_LINK_DOWN) fail("relay during a lane reset");
    rst_lane = 0;
    repeat (20) @(posedge clk_ctrl);
    ops = '{flat(REG_OP_READ, 32'h0800_8000, 0)};
    transact(16'd8, seq_number, boot, 0, ops);
    seq_number++;
    if (result_status(0) != REG_OK) fail("relay after the lane reset");

    // flash guard: erase and program touching the golden region or top sector
    flash_command(16'd8, seq_number, boot, 3'd1, 32'h0040_0000);
    if (!result_data(0)[2]) fail("golden sector erase not refused");
    flash_command(16'd8, seq_number, boot, 3'd2, 32'h0040_8000);
    if (!result_data(0)[2]) fail("golden block erase not refused");
    flash_command(16'd8, seq_number, boot, 3'd3, 32'h00FF_FF00);
    if (!result_data(0)[2]) fail("top page program not refused");
    flash_command(16'd8, seq_number, boot, 3'd1, 32'h0100_0000);
    if (!result_data(0)[2]) fail("erase beyond the flash not refused");
    if (flash_golden_writes != 0 || flash_erases != 0) fail("refused command reached the flash");
    if (flash[24'h40_0000] != 8'hA5) fail("golden image changed");
    ops = '{local_read(12'h10C)};
    transact(16'd8, seq_number, boot, 0, ops);
    seq_number++;
    if (result_data(0) != 32'd4) fail($sformatf("refused count %0d", result_data(0)));

    // erase, program and verify one primary page
    flash_command(16'd8, seq_number, boot, 3'd1, 32'h0001_0000);
    if (result_data(0)[2] || flash_erases != 1) fail("primary erase");
    ops = {};
    for (int i = 0; i < 32; i++) ops.push_back(local_write(12'h200 + 12'(4*i), 32'h0102_0304 + i));
    transact(16'd8, seq_number, boot, 0, ops);
    seq_number++;
    ops = {};
    for (int i = 32; i < 64; i++) ops.push_back(local_write(12'h200 + 12'(4*i), 32'h0102_0304 + i));
    transact(16'd8, seq_number, boot, 0, ops);
    seq_number++;
    flash_command(16'd8, seq_number, boot, 3'd3, 32'h0001_0100);
    if (result_data(0)[2]) fail("primary program refused");
    if (flash[24'h01_0100] != 8'h01 || flash[24'h01_01FF] != 8'h43)
      fail($sformatf("programmed bytes %h %h", flash[24'h01_0100], flash[24'h01_01FF]));
    flash_command(16'd8, seq_number, boot, 3'd5, 32'h0001_0100);
    if (result_data(0)[3]) fail("verify mismatch on a good page");
    flash[24'h01_0180] = 8'h00;
    flash_command(16'd8, seq_number, boot, 3'd5, 32'h0001_0100);
    if (!result_data(0)[3]) fail("verify missed a bad byte");

    // MDIO write to PHY 1, then a read of PHY 0
    mdc_edges[0] = 0; mdc_edges[1] = 0;
    ops = '{local_write(12'h120, {1'b1, 2'b00, 1'b1, 2'b00, 5'd3, 5'd0, 16'h1140})};
    transact(16'd8, seq_number, boot, 0, ops);
    seq_number++;
    repeat (2000) @(posedge clk_ctrl);
    if (mdc_edges[0] != 0 || mdc_edges[1] != 64) fail("MDIO write clocked the wrong PHY");
    if (mdio_frame[1] != {32'hFFFF_FFFF, 2'b01, 2'b01, 5'd3, 5'd0, 2'b10, 16'h1140})
      fail($sformatf("MDIO write frame %h", mdio_frame[1]));
    mdc_edges[0] = 0; mdc_edges[1] = 0;
    ops = '{local_write(12'h120, {1'b0, 2'b00, 1'b0, 2'b00, 5'd1, 5'd2, 16'h0000})};
    transact(16'd8, seq_number, boot, 0, ops);
    seq_number++;
    repeat (2000) @(posedge clk_ctrl);
    ops = '{local_read(12'h124)};
    transact(16'd8, seq_number, boot, 0, ops);
    seq_number++;
    if (mdc_edges[0] != 64 || mdio_frame[0][63:18] != {32'hFFFF_FFFF, 2'b01, 2'b10, 5'd1, 5'd2})
      fail($sformatf("MDIO read frame %h", mdio_frame[0]));
    if (result_data(0) != {1'b0, 13'd0, 2'b01, 16'hBEEF})
      fail($sformatf("MDIO status %h", result_data(0)));

    // DR-24: the MAC refuses replies while its transmit side is in reset. A reply refused in the middle
    // for the reply time-out is dropped and counted, and a retry whose reply is offered in the first
    // cycle after the reset gets the stored reply whole.
    ops = '{local_read(12'h054)};
    transact(16'd8, seq_number, boot, 0, ops);
    seq_number++;
    if (result_data(0) != 32'd0) fail($sformatf("REPLY_DROPS %0d before any drop", result_data(0)));
    mark = replies;
    ops = '{local_read(12'h000)};
    build(16'd8, seq_number, boot, 0, ops);
    reply_length = 0;
    send_request();
    wait (reply_length == 5);
    @(negedge clk_ctrl);
    tx_ready = 0;
    repeat (dut.engine.REPLY_TIMEOUT_CYCLES - 20) @(posedge clk_ctrl);
    if (!tx_valid) fail("reply given up before the reply time-out");
    repeat (40) @(posedge clk_ctrl);
    if (tx_valid || replies != mark) fail("reply refused by the MAC not given up after the reply time-out");
    reply_length = 0;
    send_request();
    wait (tx_valid);
    @(negedge clk_ctrl);
    tx_ready = 1;
    wait_reply(mark + 1);
    expect_header(16'd8, seq_number, 8'd1, 8'h00, "retry after a dropped reply");
    if (result_data(0) != 32'h5343_0001) fail($sformatf("stored reply after a drop reads %h", result_data(0)));
    seq_number++;
    ops = '{local_read(12'h054)};
    transact(16'd8, seq_number, boot, 0, ops);
    seq_number++;
    if (result_data(0) != 32'd1) fail($sformatf("REPLY_DROPS %0d after one drop", result_data(0)));

    // CONTROL bit 2: the transmit reset waits until the MAC reports the reply sent, here 600 cycles after
    // its last byte as behind a data frame of 1,500 bytes, and then lasts 16 cycles
    wire_cycles = 600;
    mark = replies;
    ops = '{local_write(12'h00C, 32'h4), local_read(12'h000)};
    build(16'd8, seq_number, boot, 0, ops);
    reply_length = 0;
    send_request();
    sent_at = -1;
    cycle = 0;
    while (!soft_rst_eth && cycle < 4 * dut.engine.REPLY_TIMEOUT_CYCLES) begin
      @(posedge clk_ctrl);
      cycle++;
      if (tx_sent && sent_at < 0) sent_at = cycle;
    end
    if (!soft_rst_eth) fail("no transmit reset after CONTROL bit 2");
    if (sent_at < 0) fail("transmit reset before the reply has left the MAC");
    if (cycle - sent_at > 4) fail($sformatf("transmit reset %0d cycles after the reply has left", cycle - sent_at));
    cycle = 0;
    while (soft_rst_eth) begin
      @(posedge clk_ctrl);
      cycle++;
    end
    if (cycle != 16) fail($sformatf("transmit reset of %0d cycles", cycle));
    expect_header(16'd8, seq_number, 8'd2, 8'h00, "CONTROL bit 2 reply");
    seq_number++;

    // a reply that never leaves, flushed by another transmit reset, holds the reset back for the reply
    // time-out only, and the next packet is executed
    wire_cycles = -1;
    mark = replies;
    ops = '{local_write(12'h00C, 32'h4)};
    build(16'd8, seq_number, boot, 0, ops);
    reply_length = 0;
    send_request();
    wait (replies == mark + 1);
    cycle = 0;
    while (!soft_rst_eth && cycle < 2 * dut.engine.REPLY_TIMEOUT_CYCLES) begin
      @(posedge clk_ctrl);
      cycle++;
    end
    if (cycle < dut.engine.REPLY_TIMEOUT_CYCLES - 4 || cycle > dut.engine.REPLY_TIMEOUT_CYCLES + 8)
      fail($sformatf("transmit reset %0d cycles after a reply that was never reported sent", cycle));
    seq_number++;
    wire_cycles = 4;
    ops = '{local_read(12'h000)};
    transact(16'd8, seq_number, boot, 0, ops);
    expect_header(16'd8, seq_number, 8'd1, 8'h00, "packet after an unreported reply");
    seq_number++;

    // reboot after the reply has left, with the MAC stalling the reply and reporting it 100 cycles later
    wire_cycles = 100;
    tx_ready = 0;
    mark = replies;
    ops = '{local_write(12'h00C, 32'h1), local_read(12'h000)};
    build(16'd8, seq_number, boot, 0, ops);
    reply_length = 0;
    send_request();
    repeat (2000) @(posedge clk_ctrl);
    if (!reboot_n) fail("reboot mark the reply was sent");
    while (replies == mark) begin
      @(posedge clk_ctrl);
      tx_ready <= !tx_ready;
      if (!reboot_n && replies == mark) fail("reboot mark the last reply byte");
    end
    tx_ready = 1;
    while (!tx_sent) begin
      @(posedge clk_ctrl);
      if (!reboot_n) fail("reboot before the reply has left the MAC");
    end
    repeat (10) @(posedge clk_ctrl);
    if (reboot_n) fail("no reboot after the reply");
    expect_header(16'd8, seq_number, 8'd2, 8'h00, "reboot reply");
    wire_cycles = 4;

    // the board comes back with a new boot number, and old packets get restarted
    rst_ctrl = 1;
    repeat (5) @(posedge clk_ctrl);
    rst_ctrl = 0;
    wait (dut.boot_valid);
    repeat (5) @(posedge clk_ctrl);
    if (dut.boot_number != boot + 16'd1) fail("boot number did not advance");
    ops = '{local_write(12'h00C, 32'h1)};
    transact(16'd8, seq_number, boot, 0, ops);
    expect_header(16'd8, seq_number, 8'd0, 8'h01, "retried reboot");
    repeat (100) @(posedge clk_ctrl);
    if (!reboot_n) fail("retried reboot rebooted again");

    // a reset in the middle of an erase: the boot count waits for the flash
    boot = dut.boot_number;
    busy_polls = 50;
    rst_ctrl = 1;
    repeat (5) @(posedge clk_ctrl);
    rst_ctrl = 0;
    wait (dut.boot_valid);
    if (dut.boot_number != boot + 16'd1 || busy_polls != 0)
      fail($sformatf("boot count read from a busy flash: boot %0d", dut.boot_number));

    // a boot count sector that cannot be erased gives BOOT 0x0001_FFFF at every start
    boot_sector_stuck = 1;
    for (int i = 0; i < 4096; i++) flash[24'hFF_E000 + 24'(i)] = 8'h00;
    for (int start = 0; start < 2; start++) begin
      count_before = flash_erases;
      board_restart();
      if (flash_erases != count_before + 1) fail("boot count sector erase not tried");
      ops = '{local_read(12'h010)};
      transact(16'd30 + 16'(start), 16'd1, dut.boot_number, 1, ops);
      if (result_data(0) != 32'h0001_FFFF)
        fail($sformatf("BOOT reads %08h after an erase that left the sector, expected 0001ffff", result_data(0)));
    end
    boot_sector_stuck = 0;

    // a used-up boot count sector is erased and counting starts again
    for (int i = 0; i < 4096; i++) flash[24'hFF_E000 + 24'(i)] = 8'h00;
    rst_ctrl = 1;
    repeat (5) @(posedge clk_ctrl);
    rst_ctrl = 0;
    wait (dut.boot_valid);
    if (dut.boot_number != 16'd1 || flash[24'hFF_E000] != 8'h7F || flash[24'hFF_E001] != 8'hFF)
      fail($sformatf("boot count restart: boot %0d, bytes %h %h", dut.boot_number,
                     flash[24'hFF_E000], flash[24'hFF_E001]));

    // identity: a blank sector gives the addresses derived from the unique ID
    repeat (5) @(posedge clk_ctrl);
    id_session = 16'd20;
    expect_identity(expected_default_mac(unique_id), expected_default_ip(expected_default_mac(unique_id)), 5'b00101,
                    "blank sector");
    ops = '{local_read(12'h114), local_read(12'h004)};
    transact(id_session, id_sequence, dut.boot_number, 0, ops);
    id_sequence++;
    if (result_data(0) != 32'h00FF_D000 || result_data(1) != 32'h0001_0000)
      fail($sformatf("FLASH_IDENTITY %08h, VERSION %08h", result_data(0), result_data(1)));

    // the guard lets erase and program reach the identity sector only
    for (int i = 0; i < 16; i++) boot_copy[i] = flash[24'hFF_E000 + 24'(i)];
    count_before = flash_erases;
    flash_command(id_session, id_sequence, dut.boot_number, 3'd2, 32'h00FF_D000);
    if (!result_data(0)[2]) fail("block erase over the identity sector not refused");
    flash_command(id_session, id_sequence, dut.boot_number, 3'd1, 32'h00FF_C000);
    if (!result_data(0)[2]) fail("erase of the sector below the identity sector not refused");
    flash_command(id_session, id_sequence, dut.boot_number, 3'd1, 32'h00FF_E000);
    if (!result_data(0)[2]) fail("erase of the boot count sector not refused");
    flash_command(id_session, id_sequence, dut.boot_number, 3'd3, 32'h00FF_E000);
    if (!result_data(0)[2]) fail("program of the boot count sector not refused");
    flash_command(id_session, id_sequence, dut.boot_number, 3'd3, 32'h00FF_D010);
    if (!result_data(0)[2]) fail("unaligned program of the identity sector not refused");
    if (flash_erases != count_before) fail("a refused identity command reached the flash");
    flash_command(id_session, id_sequence, dut.boot_number, 3'd1, 32'h00FF_D123);
    if (result_data(0)[2] || flash_erases != count_before + 1) fail("identity sector erase refused");

    // a record written over control is taken at the next start
    put_record(48'h0A1B_2C3D_4E5F, 32'h0A01_0203, 16'd1);
    write_record_page();
    flash_command(id_session, id_sequence, dut.boot_number, 3'd3, 32'h00FF_D000);
    if (result_data(0)[2]) fail("identity page program refused");
    for (int i = 0; i < 20; i++)
      if (flash[24'hFF_D000 + 24'(i)] != record[i]) fail($sformatf("identity byte %0d not programmed", i));
    for (int i = 0; i < 16; i++)
      if (flash[24'hFF_E000 + 24'(i)] != boot_copy[i]) fail("boot count sector changed by the identity write");
    if (flash_golden_writes != 0) fail("identity write reached a protected range");
    if (board_mac == 48'h0A1B_2C3D_4E5F) fail("stored identity applied before a restart");
    board_restart();
    id_session++;
    expect_identity(48'h0A1B_2C3D_4E5F, 32'h0A01_0203, 5'b00011, "stored identity");

    // a clk_ctrl reset during an erase keeps the addresses in use until the record has been read
    busy_polls = 200;
    rst_ctrl = 1;
    repeat (5) @(posedge clk_ctrl);
    rst_ctrl = 0;
    repeat (20) @(posedge clk_ctrl);
    if (dut.regs.identity_applied || board_mac != 48'h0A1B_2C3D_4E5F || board_ip != 32'h0A01_0203)
      fail($sformatf("addresses during the start-up poll: %012h %08h", board_mac, board_ip));
    wait (dut.boot_valid);
    repeat (5) @(posedge clk_ctrl);
    id_session++;
    expect_identity(48'h0A1B_2C3D_4E5F, 32'h0A01_0203, 5'b00011, "stored identity after a reset in an erase");

    // CRC, version and group address failures fall back to the default
    flash[24'hFF_D00C] ^= 8'h01;
    board_restart();
    id_session++;
    expect_identity(expected_default_mac(unique_id), expected_default_ip(expected_default_mac(unique_id)), 5'b01001,
                    "record with a bad CRC");
    flash[24'hFF_D00C] ^= 8'h01;
    flash[24'hFF_D013] ^= 8'h80;
    board_restart();
    id_session++;
    expect_identity(expected_default_mac(unique_id), expected_default_ip(expected_default_mac(unique_id)), 5'b01001,
                    "record with a bad stored CRC");
    put_record(48'h0A1B_2C3D_4E5F, 32'h0A01_0203, 16'd2);
    for (int i = 0; i < 20; i++) flash[24'hFF_D000 + 24'(i)] = record[i];
    board_restart();
    id_session++;
    expect_identity(expected_default_mac(unique_id), expected_default_ip(expected_default_mac(unique_id)), 5'b01001,
                    "record of version 2");
    put_record(48'h0100_5E00_0001, 32'h0A01_0203, 16'd1);
    for (int i = 0; i < 20; i++) flash[24'hFF_D000 + 24'(i)] = record[i];
    board_restart();
    id_session++;
    expect_identity(expected_default_mac(unique_id), expected_default_ip(expected_default_mac(unique_id)), 5'b01001,
                    "record with a group MAC");

    // a part without the unique ID command reads all ones, and the default is flagged
    for (int i = 0; i < 20; i++) flash[24'hFF_D000 + 24'(i)] = 8'hFF;
    unique_id = '1;
    board_restart();
    id_session++;
    expect_identity(expected_default_mac(unique_id), expected_default_ip(expected_default_mac(unique_id)), 5'b10101,
                    "unique ID all ones");
    if (board_ip != 32'hA9FE_0100) fail($sformatf("link-local address %08h, expected 169.254.1.0", board_ip));

    $display("PASS");
    $finish;
  end

  initial begin
    #50ms;
    fail("timeout");
  end

endmodule
