`timescale 1ps/1ps

module tb_gatesim
  import concentrator_pkg::*;
  import tb_link_pkg::*;
  import tb_env_pkg::*;
#(
  parameter int SLOT = 256
);

  logic        clk_osc = 1'b0;
  logic        rst_board_n = 1'b0;
  logic        master_line;
  logic        master_return;
  logic [15:0] port_rx = '0;
  logic        clk_phy = 1'b0;

  // in-band status between frames: link up at 1000 Mb/s, full duplex
  wire  [3:0]  rx_status = 4'b1101;

  wire         master_tx, char_clk_out;
  wire  [15:0] port_tx;
  wire         eth0_txc, eth0_tx_ctl, eth0_mdc, eth0_rst_n;
  wire         eth1_txc, eth1_tx_ctl, eth1_mdc, eth1_rst_n;
  wire  [3:0]  eth0_txd, eth1_txd;
  wire         eth0_mdio, eth1_mdio;
  wire         flash_cs_n, reboot_n;
  wire  [3:0]  flash_dq;
  wire  [3:0]  led;

  pullup (eth0_mdio);
  pullup (eth1_mdio);
  pullup (flash_dq[0]);
  pullup (flash_dq[1]);
  pullup (flash_dq[2]);
  pullup (flash_dq[3]);

  // the netlist is synthesized for one SLOT and has no parameter
`ifdef GATESIM_NETLIST
  concentrator_top dut (
`else
  concentrator_top #(.SLOT(SLOT)) dut (
`endif
    .clk_osc(clk_osc), .rst_board_n(rst_board_n),
    .master_rx(master_line), .master_tx(master_tx),
    .port_rx(port_rx), .port_tx(port_tx),
    .char_clk_out(char_clk_out),
    .eth0_txc(eth0_txc), .eth0_tx_ctl(eth0_tx_ctl), .eth0_txd(eth0_txd),
    .eth0_rxc(clk_phy), .eth0_rx_ctl(1'b0), .eth0_rxd(rx_status),
    .eth0_mdc(eth0_mdc), .eth0_mdio(eth0_mdio), .eth0_rst_n(eth0_rst_n), .eth0_int_n(1'b1),
    .eth1_txc(eth1_txc), .eth1_tx_ctl(eth1_tx_ctl), .eth1_txd(eth1_txd),
    .eth1_rxc(clk_phy), .eth1_rx_ctl(1'b0), .eth1_rxd(rx_status),
    .eth1_mdc(eth1_mdc), .eth1_mdio(eth1_mdio), .eth1_rst_n(eth1_rst_n), .eth1_int_n(1'b1),
    .flash_cs_n(flash_cs_n), .flash_dq(flash_dq),
    .reboot_n(reboot_n), .led(led)
  );

  // The grid check divides clk_char by two, and the polarity of that divider decides which of the
  // two clk_lane phases it accepts. It is arbitrary on the device, and the netlist simulation
  // starts it inverted, so the RTL runs once from each value.
`ifndef GATESIM_NETLIST
  initial if ($test$plusargs("char_toggle_one")) begin
    force dut.u_clock_core.grid.char_toggle = 1'b1;
    #1 release dut.u_clock_core.grid.char_toggle;
  end
`endif

  // board oscillator at 50 MHz, PHY receive clocks at 125 MHz
  always #10000 clk_osc = !clk_osc;
  always #4000 clk_phy = !clk_phy;

  // timing master of the top-level testbench, on a direct link
  master_model #(.SLOT(SLOT)) u_master (.tx(master_line), .rx(master_return));
  assign master_return = master_tx;

  // every decoded character, written with +trace=FILE for the comparison of netlist and RTL
  int    trace_file;
  string trace_path;

  initial if ($value$plusargs("trace=%s", trace_path)) begin
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0) $fatal(1, "FAIL: cannot open %s", trace_path);
  end

  function automatic void trace(string line, link_char_t c);
    string flags = "";
    if (trace_file == 0) return;
    if (c.code_error) flags = {flags, " code"};
    if (c.disparity_error) flags = {flags, " disparity"};
    $fwrite(trace_file, "%0t %s %s%02h%s\n", $realtime, line, c.k ? "K" : "D", c.data, flags);
  endfunction

  // SYNC characters at every port pin, timed ones with a number the master sent
  int  sync_count [16];
  int  timed_count [16];
  int  port_code_errors [16];
  int  late_code_errors [16];
  real first_timed [16];
  real first_error [16];
  real last_error [16];

  for (genvar p = 0; p < 16; p++) begin : g_port
    cdr_model u_cdr (.line(port_tx[p]));
    link_decoder decoder = new();

    int          sync_field = -1;
    logic [39:0] sync_bytes;

    always begin
      link_char_t c;
      bit lost;
      u_cdr.sample();
      if (decoder.push(u_cdr.sample_value, c, lost)) begin
        trace($sformatf("port%0d", p), c);
        if (c.code_error || c.disparity_error) begin
          if (port_code_errors[p] == 0) first_error[p] = $realtime;
          last_error[p] = $realtime;
          port_code_errors[p]++;
          if (timed_count[p] != 0) late_code_errors[p]++;
          sync_field = -1;
        end else if (c.k && c.data == K_SYNC) begin
          sync_count[p]++;
          sync_field = 0;
        end else if (sync_field >= 0 && !c.k) begin
          sync_bytes = {sync_bytes[31:0], c.data};
          sync_field++;
          if (sync_field == 5) begin
            if (!sync_bytes[32 + SYNC_UNTIMED] && master_sync_time.exists(sync_bytes[31:0])) begin
              if (timed_count[p] == 0) first_timed[p] = $realtime;
              timed_count[p]++;
            end
            sync_field = -1;
          end
        end else begin
          sync_field = -1;
        end
      end
    end
  end

  // upstream to the master
  int upstream_chars = 0;
  int upstream_idles = 0;
  int upstream_errors = 0;

  cdr_model u_upstream_cdr (.line(master_tx));
  link_decoder upstream_decoder = new();

  always begin
    link_char_t c;
    bit lost;
    u_upstream_cdr.sample();
    if (upstream_decoder.push(u_upstream_cdr.sample_value, c, lost)) begin
      trace("upstream", c);
      upstream_chars++;
      if (c.code_error || c.disparity_error) upstream_errors++;
      else if (c.k && c.data == K_IDLE) upstream_idles++;
    end
  end

  // RGMII transmit of both Ethernet ports, sampled 2 ns after each TXC edge and decoded into frames
  int eth_frames [2];
  int eth_errored [2];

  for (genvar e = 0; e < 2; e++) begin : g_eth
    wire        txc = e == 0 ? eth0_txc : eth1_txc;
    wire        ctl = e == 0 ? eth0_tx_ctl : eth1_tx_ctl;
    wire  [3:0] txd = e == 0 ? eth0_txd : eth1_txd;
    logic       enable_rise;
    logic [3:0] low;
    logic [7:0] bytes [$];
    bit         errored;
    real        started;

    always @(posedge txc) begin
      #2000;
      enable_rise = ctl;
      low = txd;
    end

    always @(negedge txc) begin
      string text;
      string flag;
      #2000;
      if (enable_rise) begin
        if (bytes.size() == 0) started = $realtime;
        bytes.push_back({txd, low});
        if (ctl != enable_rise) errored = 1;
      end else if (bytes.size() > 0) begin
        eth_frames[e]++;
        if (errored) eth_errored[e]++;
        if (trace_file != 0) begin
          text = "";
          flag = "";
          if (errored) flag = " error";
          foreach (bytes[i]) text = {text, $sformatf("%02h", bytes[i])};
          $fwrite(trace_file, "%0t eth%0d %0d%s %s\n", started, e, bytes.size(), flag, text);
        end
        bytes.delete();
        errored = 0;
      end
    end
  end

  task automatic report_ports();
    for (int p = 0; p < 16; p++) begin
      $display("port %2d: %0d SYNC characters, %0d timed, %0d code errors, %0d after the first timed SYNC",
               p, sync_count[p], timed_count[p], port_code_errors[p], late_code_errors[p]);
      if (timed_count[p] != 0) $display("- port %2d: first timed SYNC at %0.3f us", p, first_timed[p] / 1.0e6);
      if (port_code_errors[p] != 0)
        $display("- port %2d: code errors from %0.3f us to %0.3f us", p, first_error[p] / 1.0e6,
                 last_error[p] / 1.0e6);
    end
  endtask

  int timeout_us;

  initial begin
    real start;
    int  idles_before, errors_before, chars_before;
    int  syncs_before [16];
    int  errors_at_lock [16];
    int  growing;
    int  late_ports;

    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 3000;
    slot_chars = SLOT;
    master_ppm = 37.0;
    master_ts_start = 32'h0000_1000;
    master_down_ps = 0;
    master_up_ps = 0;
    $display("gatesim: SLOT %0d, master %.1f ppm, time-out %0d us", SLOT, master_ppm, timeout_us);

    // a held master line must fail the run
    if ($test$plusargs("master_held")) begin
      master_hold_value = 1'b0;
      set_master_mode(MASTER_HELD);
      $display("gatesim: master line held low");
    end

    #1000000;
    rst_board_n = 1'b1;
    start = $realtime;

    // No endpoint answers here, so no port comes up and every SYNC leaves
    // untimed (links chapter). The lock is read from led[1], and every port
    // must then keep sending SYNC without code errors.
    while (!led[1] && $realtime - start < real'(timeout_us) * 1.0e6) #1000000;
    if (!led[1]) begin
      $display("upstream: %0d characters, %0d idles, %0d code errors", upstream_chars, upstream_idles,
               upstream_errors);
      report_ports();
      $fatal(1, "FAIL: master not locked (led[1]) within %0d us", timeout_us);
    end
    $display("[%0.1f us] master locked (led[1])", $realtime / 1.0e6);

    // two more timeslots: SYNCs keep coming, the upstream carries idles without code errors
    idles_before = upstream_idles;
    errors_before = upstream_errors;
    chars_before = upstream_chars;
    syncs_before = sync_count;
    errors_at_lock = port_code_errors;
    #(2.0 * real'(SLOT) * 25000.0);
    growing = 0;
    late_ports = 0;
    for (int p = 0; p < 16; p++) begin
      if (sync_count[p] > syncs_before[p]) growing++;
      if (port_code_errors[p] != errors_at_lock[p]) late_ports++;
    end
    report_ports();
    $display("upstream: %0d characters, %0d idles, %0d code errors in the last two timeslots",
             upstream_chars - chars_before, upstream_idles - idles_before, upstream_errors - errors_before);

    if (growing != 16) $fatal(1, "FAIL: %0d ports sent no SYNC in the two timeslots after the lock", 16 - growing);
    if (late_ports != 0) $fatal(1, "FAIL: %0d ports sent code errors after the lock", late_ports);
    if (upstream_idles - idles_before < SLOT / 2) $fatal(1, "FAIL: upstream carries too few idles");
    if (upstream_errors != errors_before) $fatal(1, "FAIL: code errors on the upstream");
    for (int e = 0; e < 2; e++) begin
      $display("eth%0d: %0d frames, %0d with TX_ER", e, eth_frames[e], eth_errored[e]);
      if (eth_frames[e] == 0) $fatal(1, "FAIL: no frame on Ethernet %0d", e);
      if (eth_errored[e] != 0) $fatal(1, "FAIL: %0d frames with TX_ER on Ethernet %0d", eth_errored[e], e);
    end
    if (trace_file != 0) $fclose(trace_file);
    $display("PASS");
    $finish;
  end

endmodule
