`timescale 1ns/1ps

module tb_master;
  import concentrator_pkg::*;

  parameter  int  SLOT        = 512;
  parameter  bit  PRIMITIVES  = 1'b1;
  parameter  bit  CLOCK_CORE  = 1'b1;
  localparam int  CENTRE_TAP  = 64;
  localparam real TAP_NS      = 0.025;
  localparam int  RING        = 1 << 16;
  localparam real P_RX_EXPECT = PRIMITIVES ? P_RX_MODELS : 166.14;
  localparam real P_RX_MODELS = 166.14;
  localparam real CHAR_PHASE_EXPECT = 5.14;

  // clock and DUT
  logic        clk;
  logic        eclk;
  logic        rst;
  logic        tb_rst = 1'b1;
  logic [3:0]  rx_bits;
  logic        delay_loadn, delay_move, delay_dir;
  logic        step_req, step_advance;
  logic        step_busy;
  logic [2:0]  frame_phase;
  logic        sync_valid;
  logic [31:0] sync_ts;
  logic [7:0]  sync_flags;
  logic [4:0]  sync_bit;
  logic        rx_fc_valid, assign_valid, echo_seen;
  logic [3:0]  echo_class;
  logic [7:0]  rx_fc_cmd, assign_size_log2;
  logic [31:0] assign_base;
  logic        aligned, locked, holdover, restored;
  logic [31:0] stat_freq_word;
  logic [15:0] stat_phase_error, stat_code_errors, stat_sync_rejects;
  logic [6:0]  stat_delay_tap;
  logic        slot_tick;
  logic [31:0] slot_ts;
  logic [7:0]  slot_flags;
  logic [4:0]  slot_adjust_bits;
  logic [15:0] latency_bits;
  logic        fc_valid;
  logic [7:0]  fc_cmd;
  logic [31:0] stat_slots;
  logic [15:0] stat_jumps;
  logic [3:0]  tx_bits;

  master_rx #(.SLOT(SLOT)) u_rx (
    .clk_lane (clk), .rst_lane (rst),
    .rx_bits (rx_bits), .delay_loadn (delay_loadn), .delay_move (delay_move),
    .delay_dir (delay_dir), .delay_cflag (1'b0),
    .step_req (step_req), .step_advance (step_advance), .step_busy (step_busy),
    .frame_phase (frame_phase),
    .sync_valid (sync_valid), .sync_ts (sync_ts), .sync_flags (sync_flags), .sync_bit (sync_bit),
    .fc_valid (rx_fc_valid), .fc_cmd (rx_fc_cmd),
    .assign_valid (assign_valid), .assign_base (assign_base), .assign_size_log2 (assign_size_log2),
    .echo_seen (echo_seen), .echo_class (echo_class),
    .aligned (aligned), .locked (locked), .holdover (holdover), .restored (restored),
    .stat_freq_word (stat_freq_word), .stat_phase_error (stat_phase_error),
    .stat_code_errors (stat_code_errors), .stat_sync_rejects (stat_sync_rejects),
    .stat_delay_tap (stat_delay_tap)
  );

  sync_gen #(.SLOT(SLOT)) u_sync (
    .clk_lane (clk), .rst_lane (rst), .frame_phase (frame_phase),
    .sync_valid (sync_valid), .sync_ts (sync_ts), .sync_flags (sync_flags), .sync_bit (sync_bit),
    .locked (locked), .holdover (holdover), .restored (restored),
    .slot_tick (slot_tick), .slot_ts (slot_ts), .slot_flags (slot_flags),
    .slot_adjust_bits (slot_adjust_bits), .latency_bits (latency_bits),
    .fc_in_valid (1'b0), .fc_in_cmd (8'h00),
    .fc_master_valid (rx_fc_valid), .fc_master_cmd (rx_fc_cmd), .fc_room (1'b1),
    .fc_valid (fc_valid), .fc_cmd (fc_cmd),
    .stat_slots (stat_slots), .stat_jumps (stat_jumps)
  );

  master_tx u_tx (
    .clk_lane (clk), .rst_lane (rst), .frame_phase (frame_phase),
    .slot_tick (slot_tick), .echo_seen (echo_seen), .echo_class (echo_class),
    .status_word (32'h0000_0001),
    .tx_bits (tx_bits)
  );

  task automatic fail(input string reason);
    $display("FAIL: %s (at %0.3f us)", reason, $realtime / 1000.0);
    $fatal(1, "FAIL: %s", reason);
  endtask

  // 8b/10b encoder, written from the code tables, bit a first in code[0]
  function automatic logic [9:0] encode(input logic is_k, input logic [7:0] value, inout logic rd);
    logic [5:0] six;
    logic [3:0] four;
    logic [4:0] x;
    logic [2:0] y;
    logic       rd6;
    int         ones;
    logic [5:0] table6 [32] = '{6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001,
                                6'b011001, 6'b111000, 6'b111001, 6'b100101, 6'b010101, 6'b110100,
                                6'b001101, 6'b101100, 6'b011100, 6'b010111, 6'b011011, 6'b100011,
                                6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
                                6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110,
                                6'b011110, 6'b101011};
    logic [3:0] table4 [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    x = value[4:0];
    y = value[7:5];
    if (is_k) begin
      // K28.y only
      six = rd ? 6'b110000 : 6'b001111;
      case (y)
        3'd1: four = 4'b1001;
        3'd2: four = 4'b0101;
        3'd5: four = 4'b1010;
        3'd6: four = 4'b0110;
        default: four = 4'b1010;
      endcase
      if (rd) four = ~four;
      rd = !rd;
    end else begin
      six = table6[x];
      ones = $countones(six);
      if (rd && (ones != 3 || six == 6'b111000)) six = ~six;
      rd6 = ones != 3 ? !rd : rd;
      four = table4[y];
      if (y == 3'd7 && ((!rd6 && (x == 17 || x == 18 || x == 20)) || (rd6 && (x == 11 || x == 13 || x == 14))))
        four = 4'b0111;
      ones = $countones(four);
      if (rd6 && (ones != 2 || four == 4'b1100)) four = ~four;
      rd = ones != 2 ? !rd6 : rd6;
    end
    for (int i = 0; i < 6; i++) encode[i] = six[5 - i];
    for (int i = 0; i < 4; i++) encode[6 + i] = four[3 - i];
  endfunction

  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic [7:0] value);
    for (int i = 7; i >= 0; i--) crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ value[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  // master model
  real         master_ppm = 0.0;
  real         local_ppm  = 0.0;
  real         bit_time = 0.0;
  real         t_origin;
  logic        ring [RING];
  longint      made = 0;
  longint      char_count = 0;
  logic        disparity = 1'b0;
  logic        noise = 1'b0;
  logic [31:0] master_ts = 32'h0000_1000;
  logic [7:0]  master_flags = 8'h00;
  logic [8:0]  queue_k [$];
  real         sync_time [$];
  // master line delay in bits, as the gearbox advance of a parent concentrator's port gives it
  int          input_shift_now = 0;
  logic [31:0] sync_number [$];
  real         echo_request_time = -1.0;
  int          corrupt_number = 0;
  int          corrupt_crc = 0;
  int          send_fast = 0;
  int          send_assign = 0;
  int          send_echo = 0;

  task automatic push_message(input logic [7:0] kind, input logic [7:0] body [], input int length);
    logic [7:0] crc;
    crc = crc8_step(8'hff, kind);
    queue_k.push_back({1'b1, K_MSG});
    queue_k.push_back({1'b0, kind});
    for (int i = 0; i < length; i++) begin
      queue_k.push_back({1'b0, body[i]});
      crc = crc8_step(crc, body[i]);
    end
    queue_k.push_back({1'b0, crc});
  endtask

  task automatic make_char();
    int          position;
    logic [8:0]  symbol;
    logic [9:0]  code;
    logic [7:0]  crc;
    logic [31:0] number;
    logic [7:0]  body [];
    position = int'(char_count % SLOT);
    if (position == 0) begin
      number = master_ts;
      if (corrupt_number > 0) begin
        number = master_ts + 32'd77;
        corrupt_number--;
      end
      crc = 8'hff;
      crc = crc8_step(crc, master_flags);
      for (int i = 3; i >= 0; i--) crc = crc8_step(crc, number[8 * i +: 8]);
      if (corrupt_crc > 0) begin
        crc = ~crc;
        corrupt_crc--;
      end
      queue_k.delete();
      queue_k.push_back({1'b1, K_SYNC});
      queue_k.push_back({1'b0, master_flags});
      for (int i = 3; i >= 0; i--) queue_k.push_back({1'b0, number[8 * i +: 8]});
      queue_k.push_back({1'b0, crc});
      sync_time.push_back(t_origin + real'(made + longint'(input_shift_now)) * bit_time);
      sync_number.push_back(number);
      if (sync_time.size() > 8) begin
        void'(sync_time.pop_front());
        void'(sync_number.pop_front());
      end
      master_ts = master_ts + 32'd1;
    end
    if (position == 100 && send_fast > 0) begin
      body = new [1];
      body[0] = 8'h5a;
      push_message(MSG_FAST_CMD, body, 1);
      send_fast--;
    end
    if (position == 120 && send_assign > 0) begin
      body = new [5];
      body = '{8'h12, 8'h34, 8'h56, 8'h78, 8'h0c};
      push_message(MSG_ADDR_ASSIGN, body, 5);
      send_assign--;
    end
    if (position == 300 && send_echo > 0) begin
      queue_k.push_back({1'b1, K_ECHO});
      echo_request_time = t_origin + real'(made + longint'(input_shift_now)) * bit_time;
      send_echo--;
    end
    symbol = queue_k.size() > 0 ? queue_k.pop_front() : {1'b1, K_IDLE};
    code = encode(symbol[8], symbol[7:0], disparity);
    for (int i = 0; i < 10; i++) begin
      ring[int'((made + longint'(i)) % RING)] = noise ? 1'($urandom_range(0, 1)) : code[i];
    end
    made += 10;
    char_count++;
  endtask

  task automatic master_bit_at(input longint index, output logic value);
    while (made <= index) make_char();
    value = ring[int'(index % RING)];
  endtask

  task automatic master_bit(input real pin_time, output logic value);
    longint index;
    value = 1'b0;
    if (pin_time >= t_origin) begin
      index = longint'($floor((pin_time - t_origin) / bit_time));
      while (made <= index) make_char();
      value = ring[int'(index % RING)];
    end
  endtask

  // Clocks and steps come from clock_core with the EHXPLLL model, or from a
  // stand-in: an edge clock stepped by 1/48 of a clk_lane period, CLKDIVF, and
  // a sequencer that holds busy for 1.2 us.
  real    period;
  real    t_eclk = 0.0;
  real    t_edge = 0.0;
  real    shift = 0.0;
  real    phase_jump = 0.0;
  logic   standin_eclk = 1'b0;
  logic   standin_clk;
  logic   standin_busy = 1'b0;
  logic   clk_osc = 1'b0;
  logic   rst_board_n = 1'b0;
  logic   soft_rst_lane = 1'b0;
  logic   core_clk_lane, core_eclk, core_rst_lane, core_busy;
  logic   core_rst_gear;
  /* verilator lint_off UNUSEDSIGNAL */
  logic   core_clk_ctrl, core_clk_char, core_clk_eth, core_eclk_right, core_rst_ctrl;
  logic   core_rst_eth, core_pll_lane, core_pll_eth, core_grid_ok, core_grid_fail;
  logic [15:0] core_count_op, core_count_os2;
  /* verilator lint_on UNUSEDSIGNAL */

  // edge times are kept in real time, because a delay rounded to 1 ps is a 50 ppm error
  initial begin
    real t_osc;
    wait (period > 0.0);
    t_osc = $realtime;
    forever begin
      t_osc = t_osc + period;
      #(t_osc - $realtime);
      clk_osc = !clk_osc;
    end
  end

  initial begin
    wait (period > 0.0);
    forever begin
      real t_next;
      t_next = t_eclk + period / 2.0 + shift + phase_jump;
      shift = 0.0;
      phase_jump = 0.0;
      #(t_next - $realtime);
      t_eclk = t_next;
      standin_eclk = 1'b1;
      #(period / 4.0);
      standin_eclk = 1'b0;
    end
  end

  CLKDIVF u_divider (.CLKI (standin_eclk), .RST (1'b0), .ALIGNWD (1'b0), .CDIVX (standin_clk));

  clock_core u_clock (
    .clk_osc (clk_osc), .rst_board_n (rst_board_n),
    .clk_ctrl (core_clk_ctrl), .clk_lane (core_clk_lane), .clk_char (core_clk_char),
    .clk_eth_tx (core_clk_eth), .eclk_left (core_eclk), .eclk_right (core_eclk_right),
    .rst_ctrl (core_rst_ctrl), .rst_lane (core_rst_lane), .rst_gear (core_rst_gear), .rst_eth_tx (core_rst_eth),
    .soft_rst_lane (soft_rst_lane), .soft_rst_eth (1'b0),
    .step_req (CLOCK_CORE && step_req), .step_advance (step_advance), .step_busy (core_busy),
    .pll_lane_locked (core_pll_lane), .pll_eth_locked (core_pll_eth),
    .grid_ok (core_grid_ok), .grid_fail (core_grid_fail),
    .step_count_op (core_count_op), .step_count_os2 (core_count_os2)
  );

  assign clk       = CLOCK_CORE ? core_clk_lane : standin_clk;
  assign eclk      = CLOCK_CORE ? core_eclk : standin_eclk;
  assign rst       = CLOCK_CORE ? core_rst_lane : tb_rst;
  assign step_busy = CLOCK_CORE ? core_busy : standin_busy;

  always @(posedge clk) t_edge = $realtime;

  // Every up port and endpoint must see its steps at least 1.2 us apart, so the CLKOP pulses
  // of the sequencer are timed over the whole run.
  real t_char = 0.0;
  real last_op_step = -1.0;
  real shortest_step_gap = 1.0e9;
  int  op_steps = 0;

  always @(posedge core_clk_char) t_char = $realtime;

  always @(negedge u_clock.phase_step)
    if (CLOCK_CORE && u_clock.phase_select == 2'b11) begin
      if (last_op_step >= 0.0 && $realtime - last_op_step < shortest_step_gap)
        shortest_step_gap = $realtime - last_op_step;
      if (shortest_step_gap < 1200.0)
        fail($sformatf("CLKOP steps %0.3f us apart, the link chapter allows one per 1.2 us", shortest_step_gap / 1000.0));
      last_op_step = $realtime;
      op_steps++;
    end

  int requested_steps = 0;
  always @(posedge clk) if (step_req && !step_busy) requested_steps += step_advance ? 1 : -1;

  int step_state = 0;
  int step_timer = 0;

  always @(posedge clk) begin
    #0.001;
    case (step_state)
      0: if (step_req && !CLOCK_CORE) begin step_state = 1; step_timer = 0; end
      1: begin
        step_timer++;
        if (step_timer == 3) standin_busy = 1'b1;
        if (step_timer == 12) shift = step_advance ? -period / 48.0 : period / 48.0;
        if (step_timer >= 120 && !step_req) begin standin_busy = 1'b0; step_state = 0; end
      end
      default: step_state = 0;
    endcase
  end

  // master lane: ECP5 models of DELAYF and IDDRX2F, or a stand-in that samples
  // the previous cycle at four points through the same tap
  int   tap = CENTRE_TAP;
  logic move_before = 1'b0;
  logic master_line = 1'b0;
  logic delayed_line;
  logic delay_flag;
  logic [3:0] model_bits;
  logic [3:0] standin_bits = '0;
  longint line_index = 0;

  initial begin
    logic value;
    wait (bit_time > 0.0);
    forever begin
      real t;
      t = t_origin + real'(line_index) * bit_time;
      if (t > $realtime) #(t - $realtime);
      master_bit_at(line_index - longint'(input_shift_now), value);
      master_line = value;
      line_index++;
    end
  end

  DELAYF #(.DEL_VALUE(CENTRE_TAP)) u_delay (
    .A (master_line), .LOADN (delay_loadn), .MOVE (delay_move), .DIRECTION (delay_dir),
    .Z (delayed_line), .CFLAG (delay_flag)
  );

  logic gear_rst;
  assign gear_rst = CLOCK_CORE ? core_rst_gear : tb_rst;

  IDDRX2F u_iddr (
    .D (delayed_line), .SCLK (clk), .ECLK (eclk), .RST (gear_rst), .ALIGNWD (1'b0),
    .Q3 (model_bits[3]), .Q2 (model_bits[2]), .Q1 (model_bits[1]), .Q0 (model_bits[0])
  );

  always @(posedge clk) begin
    logic [3:0] samples;
    #0.001;
    for (int k = 0; k < 4; k++) begin
      real sample_time;
      sample_time = t_edge - period + real'(k) * period / 4.0;
      master_bit(sample_time - real'(tap) * TAP_NS, samples[k]);
    end
    standin_bits <= samples;
    if (!delay_loadn) tap = CENTRE_TAP;
    else if (delay_move && !move_before) tap = delay_dir ? (tap > 0 ? tap - 1 : 0) : (tap < 127 ? tap + 1 : 127);
    move_before = delay_move;
  end

  assign rx_bits = PRIMITIVES ? model_bits : standin_bits;

  // upstream decoder, aligned on commas
  logic [9:0] tx_window = '0;
  real        tx_times [10];
  real        echo_turn = -1.0;
  int         tx_phase = -1;
  int         tx_bit_count = 0;
  logic [8:0] tx_chars [$];
  real        tx_char_times [$];
  int         status_seen = 0;
  int         window_violations = 0;
  int         status_cut = 0;
  real        lane_reset_time = -1.0e9;
  logic       tx_decode_ok [1024];
  logic [8:0] tx_decode [1024];

  initial begin
    logic       rd;
    logic [9:0] code;
    for (int i = 0; i < 1024; i++) tx_decode_ok[i] = 1'b0;
    for (int value = 0; value < 256; value++)
      for (int start = 0; start < 2; start++) begin
        rd = 1'(start);
        code = encode(1'b0, 8'(value), rd);
        tx_decode_ok[code] = 1'b1;
        tx_decode[code] = {1'b0, 8'(value)};
      end
    foreach (tx_k_codes[i])
      for (int start = 0; start < 2; start++) begin
        rd = 1'(start);
        code = encode(1'b1, tx_k_codes[i], rd);
        tx_decode_ok[code] = 1'b1;
        tx_decode[code] = {1'b1, tx_k_codes[i]};
      end
  end

  logic [7:0] tx_k_codes [4] = '{K_IDLE, K_SYNC, K_MSG, K_ECHO};

  task automatic upstream_char(input logic [9:0] code, input real first_time);
    logic [8:0] symbol;
    real        offset;
    if (!tx_decode_ok[code]) begin
      if (locked && $realtime - class_change_time > 1000.0) fail($sformatf("upstream code %b not valid", code));
      return;
    end
    symbol = tx_decode[code];
    // characters 16 to 79 after the last received K28.1 are idles only
    if (sync_time.size() > 0) begin
      offset = (first_time - sync_time[sync_time.size() - 1]) / 25.0;
      if (offset >= 16.0 && offset < 80.0 && symbol != {1'b1, K_IDLE} && locked) window_violations++;
    end
    tx_chars.push_back(symbol);
    tx_char_times.push_back(first_time);
    if (tx_chars.size() > 7) begin
      void'(tx_chars.pop_front());
      void'(tx_char_times.pop_front());
    end
    if (tx_chars.size() == 7 && tx_chars[0] == {1'b1, K_MSG} && tx_chars[1] == {1'b0, MSG_STATUS}) begin
      logic [7:0] crc;
      crc = 8'hff;
      for (int i = 1; i < 6; i++) crc = crc8_step(crc, tx_chars[i][7:0]);
      // A lane reset can cut a message already on its way to the pin, so a broken STATUS is
      // counted instead of failed when a reset rose less than 150 ns before its K28.2 left.
      // The master discards such a message on its CRC.
      if (tx_chars[6] != {1'b0, crc} || {tx_chars[2][7:0], tx_chars[3][7:0], tx_chars[4][7:0], tx_chars[5][7:0]} != 32'h0000_0001) begin
        if (lane_reset_time < tx_char_times[0] - 150.0) fail("STATUS message content or CRC");
        if (verbose) $display("  STATUS cut, lane reset %0.1f ns after its K28.2", lane_reset_time - tx_char_times[0]);
        status_cut++;
      end else
        status_seen++;
    end
  endtask

  always @(posedge rst) lane_reset_time = $realtime;

  // a new echo class moves the whole upstream by bits, which the decoder above takes on its next comma
  real class_change_time = -1.0e9;
  logic [3:0] class_before = '0;
  always @(posedge clk) begin
    if (echo_class != class_before) class_change_time = $realtime;
    class_before <= echo_class;
  end

  task automatic upstream_bit(input logic value, input real first_time);
    tx_window = {value, tx_window[9:1]};
    for (int i = 0; i < 9; i++) tx_times[i] = tx_times[i + 1];
    tx_times[9] = first_time;
    tx_bit_count++;
    if (echo_request_time > 0.0 && (tx_window == 10'b0110_111100 || tx_window == 10'b1001_000011)) begin
      echo_turn = (tx_times[0] - echo_request_time) / bit_time;
      echo_request_time = -1.0;
    end
    if (tx_window == 10'b0101111100 || tx_window == 10'b1010000011) tx_phase = tx_bit_count % 10;
    if (tx_phase >= 0 && tx_bit_count % 10 == tx_phase) upstream_char(tx_window, tx_times[0]);
  endtask

  // upstream pin
  // +pin_shift=N delays the pin by N bits from +pin_shift_at=T (us) on, so that a moved or
  // slipped pin can be shown to fail the upstream checks.
  logic       tx_line;
  logic [7:0] pin_history = '0;
  int         pin_shift = 0;
  int         pin_shift_at = 0;
  int         shift_now = 0;

  initial begin
    if (!$value$plusargs("pin_shift=%d", pin_shift)) pin_shift = 0;
    if (!$value$plusargs("pin_shift_at=%d", pin_shift_at)) pin_shift_at = 0;
    #(real'(pin_shift_at) * 1000.0);
    shift_now = pin_shift;
  end

  ODDRX2F u_oddr (
    .SCLK (clk), .ECLK (eclk), .RST (gear_rst),
    .D3 (tx_bits[3]), .D2 (tx_bits[2]), .D1 (tx_bits[1]), .D0 (tx_bits[0]), .Q (tx_line)
  );

  always @(eclk) begin
    real launch;
    launch = $realtime;
    #0.001;
    pin_history = {pin_history[6:0], tx_line};
    if (PRIMITIVES) upstream_bit(pin_history[shift_now], launch);
  end

  // The stand-in places tx_bits at the pin with the 8-bit latency of the ODDRX2F model.
  always @(posedge clk) begin
    #0.001;
    if (!PRIMITIVES)
      for (int k = 0; k < 4; k++)
        upstream_bit(tx_bits[k], t_edge + 2.0 * period + real'(k + shift_now) * period / 4.0);
  end

  // observation of every slot tick
  int     state_before = 0;
  real    latency_seen = 0.0;
  int     ticks = 0;
  int     untimed_ticks = 0;
  int     jump_ticks = 0;
  bit     tick_locked = 0;
  bit     tick_flagged = 0;
  int     substituted_ticks = 0;
  int     sync_forwarded = 0;
  int     restored_pulses = 0;
  logic [31:0] tick_number;
  logic [31:0] tick_expected;
  int     rx_fast = 0;
  int     out_fast = 0;
  int     assigns = 0;
  real    char_phase_seen = 0.0;

  always @(posedge clk) begin
    #0.001;
    if (verbose && u_rx.slip) $display("  slip at %0.3f us, class %0d", $realtime / 1000.0, u_rx.char_class);
    if (verbose && u_rx.slip_adjust_valid) $display("  adjust %0d at %0.3f us, divisor %0d", u_rx.slip_adjust, $realtime / 1000.0, u_rx.u_slips.divisor);
    if (verbose && u_rx.state != state_before) $display("  state %0d at %0.3f us", u_rx.state, $realtime / 1000.0);
    if (verbose && u_rx.state == 3 && u_rx.state != state_before) $display("  entered track");
    if (verbose && u_rx.probe_done) $display("  probe at %0.3f us: requested %0d owed %0d raw %0d valid %0d error %0d tap seen left %0d right %0d clean %0d freq %0d",
        $realtime / 1000.0, requested_steps, u_rx.owed_at_edge, u_rx.probe_error, u_rx.probe_valid, u_rx.loop_error, u_rx.u_probe.left_bad, u_rx.u_probe.right_bad, u_rx.slot_clean, u_rx.freq_word);
    if (verbose && u_rx.state >= 3 && u_rx.error_event) $display("  error event at %0.3f us, missing %0d", $realtime / 1000.0, u_rx.missing_sync);
    if (verbose && u_rx.sync_done) $display("  sync done at %0.3f us good %0d spacing %0d age %0d pos %0d", $realtime / 1000.0, u_rx.sync_good, u_rx.spacing_ok, u_rx.sync_age, u_rx.rx_sync_pos);
    state_before = u_rx.state;
    if (sync_valid) sync_forwarded++;
    if (restored) restored_pulses++;
    if (rx_fc_valid && rx_fc_cmd == 8'h5a) rx_fast++;
    if (fc_valid && fc_cmd == 8'h5a) out_fast++;
    if (assign_valid) begin
      if (assign_base != 32'h1234_5678 || assign_size_log2 != 8'h0c) fail("address assignment content");
      assigns++;
    end
    if (slot_tick) begin
      ticks++;
      // numbers follow each other while locked, except in a jump or a substituted slot
      if (locked && tick_locked && !slot_flags[SYNC_JUMP] && !slot_flags[2] && !tick_flagged
          && slot_ts != tick_number + 32'd1)
        fail($sformatf("slot number %h after %h", slot_ts, tick_number));
      tick_locked  = locked;
      tick_flagged = slot_flags[2];
      tick_number = slot_ts;
      if (slot_flags[SYNC_UNTIMED]) untimed_ticks++;
      if (slot_flags[SYNC_JUMP]) jump_ticks++;
      if (slot_flags[2]) substituted_ticks++;
      latency_seen = -1.0;
      tick_expected = 32'hffff_ffff;
      for (int i = 0; i < sync_time.size(); i++) begin
        real bits;
        bits = (t_edge - sync_time[i]) / bit_time;
        if (bits > 140.0 && bits < 220.0) begin
          latency_seen = bits - real'(slot_adjust_bits);
          tick_expected = sync_number[i];
          // rising edge of clk_char after the first bit of a master character, in bits
          bits = (t_char - sync_time[i]) / bit_time;
          char_phase_seen = bits - 10.0 * $floor(bits / 10.0);
        end
      end
    end
  end

  // scenario helpers
  task automatic check_status(input string label);
    status_seen = 0;
    window_violations = 0;
    repeat (10) @(posedge clk iff slot_tick);
    if (status_seen < 9 || status_seen > 10) fail($sformatf("%s: %0d STATUS messages in 10 timeslots", label, status_seen));
    if (window_violations != 0) fail($sformatf("%s: %0d upstream characters in the window were not idles", label, window_violations));
  endtask

  task automatic check_echo(input string label);
    $display("%s: echo turnaround %0.3f bits", label, echo_turn);
    if (echo_turn < 99.5 || echo_turn > 100.5) fail($sformatf("%s: echo turnaround %0.3f bits", label, echo_turn));
  endtask

  task automatic start_link(input real master_offset, input real local_offset);
    real old_bit;
    old_bit    = bit_time;
    master_ppm = master_offset;
    local_ppm  = local_offset;
    bit_time   = 2.5 / (1.0 + master_ppm * 1.0e-6);
    if (old_bit > 0.0) t_origin = t_origin + real'(line_index) * (old_bit - bit_time);
    period     = 10.0 / (1.0 + local_ppm * 1.0e-6);
  endtask

  task automatic wait_lock(input real limit_us, output real took_us);
    real start;
    start = $realtime;
    while (!locked) begin
      @(posedge clk);
      if ($realtime - start > limit_us * 1000.0) fail($sformatf("no lock within %0.0f us", limit_us));
    end
    took_us = ($realtime - start) / 1000.0;
    repeat (2) @(posedge clk iff slot_tick);
  endtask

  // track n slots, return mean latency and check spread, phase error and numbers
  real char_reference = -1.0;

  task automatic track(input int slots, input string label, output real mean);
    real low, high, sum, char_sum;
    int  count, worst_error;
    low = 1.0e9; high = -1.0e9; sum = 0.0; char_sum = 0.0; count = 0; worst_error = 0;
    repeat (slots) begin
      @(posedge clk iff slot_tick);
      #0.002;
      if (!locked) fail({label, ": lock lost while tracking"});
      if (latency_seen < 0.0) fail({label, ": slot tick without a matching SYNC"});
      if (tick_number != tick_expected) fail($sformatf("%s: slot number %h, SYNC carried %h", label, tick_number, tick_expected));
      if (slot_flags != 8'h00) fail($sformatf("%s: flags %h on a timed slot", label, slot_flags));
      if (verbose) $display("  %s slot %h latency %0.3f error %0d left %0d right %0d freq %0d pending %0d gear %0d",
                            label, tick_number, latency_seen, $signed(stat_phase_error), u_rx.u_probe.left_bad,
                            u_rx.u_probe.right_bad, $signed(stat_freq_word), u_rx.u_steps.pending, u_rx.gear);
      if (latency_seen < low) low = latency_seen;
      if (latency_seen > high) high = latency_seen;
      sum += latency_seen;
      char_sum += char_phase_seen;
      count++;
      if ($signed(stat_phase_error) > worst_error) worst_error = $signed(stat_phase_error);
      if (-$signed(stat_phase_error) > worst_error) worst_error = -$signed(stat_phase_error);
    end
    mean = sum / real'(count);
    $display("%s: R - t_m - adjust = %0.3f bits (spread %0.3f), worst phase error %0.1f taps, freq word %0d (%0.3f ppm), clk_char at %0.3f bits",
             label, mean, high - low, real'(worst_error) / 2.0, $signed(stat_freq_word),
             real'($signed(stat_freq_word)) / 206158.4, char_sum / real'(count));
    if (high - low > 0.25) fail({label, ": latency spread above a quarter bit"});
    if (worst_error > 32) fail({label, ": phase error above 16 taps while locked"});

    // The recovered clock keeps its phase to the master characters through every relock. A moved
    // input is followed by the word alignment, not by the clock, so the phase moves by the shift.
    if (CLOCK_CORE) begin
      real expected;
      if (char_reference < 0.0) char_reference = char_sum / real'(count);
      if (char_reference < CHAR_PHASE_EXPECT - 0.25 || char_reference > CHAR_PHASE_EXPECT + 0.25)
        fail($sformatf("%s: clk_char %0.3f bits after the master characters, expected %0.2f",
                       label, char_reference, CHAR_PHASE_EXPECT));
      expected = char_reference - real'(input_shift_now);
      expected -= 10.0 * $floor(expected / 10.0);
      if (char_sum / real'(count) - expected > 0.25 || expected - char_sum / real'(count) > 0.25)
        fail($sformatf("%s: clk_char %0.3f bits after the master characters, expected %0.3f",
                       label, char_sum / real'(count), expected));
    end
  endtask

  function automatic real ideal_freq();
    return (master_ppm - local_ppm) * 1.0e-6 * 48.0 * 4294967296.0 / (1.0 + master_ppm * 1.0e-6);
  endfunction

  // A lane reset through clock_core leaves the PLL running, so the phase is
  // made random by moving the master by up to one bit period.
  task automatic reset_at_random_phase();
    if (CLOCK_CORE) begin
      @(posedge core_clk_ctrl);
      #1 soft_rst_lane = 1'b1;
      t_origin = t_origin + real'($urandom_range(0, 2499)) / 1000.0;
      repeat ($urandom_range(2, 100)) @(posedge core_clk_ctrl);
      #1 soft_rst_lane = 1'b0;
      wait (rst);
      wait (!rst);
    end else begin
      tb_rst = 1'b1;
      repeat ($urandom_range(4, 200)) @(posedge clk);
      phase_jump = real'($urandom_range(0, 9999)) / 1000.0;
      tap = CENTRE_TAP;
      @(posedge clk);
      tb_rst = 1'b0;
    end
  endtask

  real reference;
  int  shifts[] = '{3, 17, -6, 0, 250, 0, 300, 0, -250, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16,
                    17, 18, 19, 20, 0, -1, -2, -3, -4, -5, -6, -7, -8, -9, -10, -11, -12, -13, -14, -15, -16, -17,
                    -18, -19, -20, 0, 120, -60, 0};
  bit  verbose = $test$plusargs("verbose");
  real value;
  real took;
  int  seed;
  logic signed [31:0] clean_before;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    start_link(50.0, -50.0);
    t_origin = real'($urandom_range(0, 99999)) / 1000.0;

    // acquisition and tracking at +100 ppm
    #500;
    rst_board_n = 1'b1;
    repeat (20) @(posedge clk);
    tb_rst = 1'b0;
    wait_lock(3000.0, took);
    $display("+100 ppm: locked after %0.1f us", took);
    track(40, "+100 ppm", reference);
    if (reference < P_RX_EXPECT - 0.5 || reference > P_RX_EXPECT + 0.5)
      fail($sformatf("receive latency %0.3f bits, expected %0.2f", reference, P_RX_EXPECT));
    if (latency_bits != 16'(LATENCY_BITS - 166 - 8)) fail("latency_bits");
    value = real'($signed(stat_freq_word));
    if (value - ideal_freq() > 0.5 * 206158.4 || ideal_freq() - value > 0.5 * 206158.4)
      fail($sformatf("frequency word %0.0f, ideal %0.0f", value, ideal_freq()));

    check_status("+100 ppm");

    // fast command, address assignment and echo while locked
    send_fast = 1;
    send_assign = 1;
    send_echo = 1;
    repeat (3) @(posedge clk iff slot_tick);
    repeat (200) @(posedge clk);
    if (rx_fast != 1 || out_fast != 1) fail($sformatf("fast command seen %0d, forwarded %0d", rx_fast, out_fast));
    if (assigns != 1) fail("address assignment not seen");
    check_echo("+100 ppm");

    // SYNC integrity: one wrong number, one bad CRC, then a new sequence
    substituted_ticks = 0;
    corrupt_number = 1;
    repeat (3) @(posedge clk iff slot_tick);
    if (substituted_ticks != 1) fail("wrong SYNC number not flagged");
    corrupt_crc = 1;
    sync_forwarded = 0;
    repeat (3) @(posedge clk iff slot_tick);
    if (sync_forwarded != 2) fail($sformatf("SYNC with a bad CRC forwarded (%0d)", sync_forwarded));
    if (!locked) fail("bad CRC caused a loss of lock");
    substituted_ticks = 0;
    master_ts = master_ts + 32'd1000;
    repeat (6) @(posedge clk iff slot_tick);
    #0.002;
    if (substituted_ticks != 4) fail($sformatf("new number sequence: %0d flagged slots, expected 4", substituted_ticks));
    if (tick_number != tick_expected) fail("new number sequence not adopted");
    master_flags = 8'h01;
    repeat (2) @(posedge clk iff slot_tick);
    #0.002;
    if (!slot_flags[SYNC_UNTIMED]) fail("untimed flag of the master not copied");
    master_flags = 8'h00;
    repeat (2) @(posedge clk iff slot_tick);

    // Input moved by whole bits in the idles before a SYNC, as a parent port's gearbox advance
    // moves it: the receiver realigns and stays locked, one slot is flagged jump, and the
    // latency from the pin, the echo turnaround and the upstream window stay.
    foreach (shifts[i]) begin
      @(posedge clk iff slot_tick);
      #(real'(SLOT - 20 - (shifts[i] < input_shift_now ? (input_shift_now - shifts[i]) / 10 + 1 : 0)) * 25.0
        + real'($urandom_range(0, 9)) * 2.5);
      jump_ticks = 0;
      input_shift_now = shifts[i];
      repeat (4) @(posedge clk iff slot_tick);
      #0.002;
      if (!locked) fail($sformatf("input moved by %0d bits: lock lost", shifts[i]));
      if (jump_ticks != 1) fail($sformatf("input moved by %0d bits: %0d slots flagged jump", shifts[i], jump_ticks));
      track(10, $sformatf("input moved by %0d bits", shifts[i]), value);
      if (value - reference > 0.25 || reference - value > 0.25)
        fail($sformatf("input moved by %0d bits: latency %0.3f bits, %0.3f before", shifts[i], value, reference));
      echo_turn = -1.0;
      send_echo = 1;
      repeat (3) @(posedge clk iff slot_tick);
      repeat (200) @(posedge clk);
      check_echo($sformatf("input moved by %0d bits", shifts[i]));
      check_status($sformatf("input moved by %0d bits", shifts[i]));
    end

    // cable pulled: noise on the input
    clean_before = u_rx.u_filter.freq_clean;
    noise = 1'b1;
    sync_forwarded = 0;
    untimed_ticks = 0;
    ticks = 0;
    repeat (30) @(posedge clk iff slot_tick);
    #0.002;
    if (locked || !holdover) fail("noise did not put the receiver in holdover");
    if (sync_forwarded > 1) fail($sformatf("%0d SYNCs forwarded during noise", sync_forwarded));
    if (untimed_ticks < 28) fail($sformatf("only %0d of %0d holdover slots untimed", untimed_ticks, ticks));
    if ($signed(stat_freq_word) != clean_before)
      fail($sformatf("holdover frequency %0d, before the loss %0d", $signed(stat_freq_word), clean_before));
    $display("noise: %0d slots, %0d untimed, %0d SYNCs forwarded, holdover word %0d",
             ticks, untimed_ticks, sync_forwarded, $signed(stat_freq_word));

    // master restored
    noise = 1'b0;
    jump_ticks = 0;
    restored_pulses = 0;
    wait_lock(3000.0, took);
    $display("restore: relocked after %0.1f us", took);
    if (restored_pulses != 1) fail("restored pulse missing");
    repeat (2) @(posedge clk iff slot_tick);
    if (jump_ticks != 1) fail($sformatf("%0d slots flagged jump after restore", jump_ticks));
    track(10, "after restore", value);
    if (value - reference > 0.25 || reference - value > 0.25) fail("latency changed after restore");

    // resets at random recovered phase
    for (int run = 0; run < 4; run++) begin
      reset_at_random_phase();
      wait_lock(3000.0, took);
      track(6, $sformatf("reset %0d", run), value);
      if (value - reference > 0.25 || reference - value > 0.25) fail("latency changed after reset");
    end

    // -100 ppm
    start_link(-50.0, 50.0);
    reset_at_random_phase();
    wait_lock(3000.0, took);
    $display("-100 ppm: locked after %0.1f us", took);
    track(40, "-100 ppm", value);
    if (value - reference > 0.25 || reference - value > 0.25) fail("latency differs at -100 ppm");
    value = real'($signed(stat_freq_word));
    if (value - ideal_freq() > 0.5 * 206158.4 || ideal_freq() - value > 0.5 * 206158.4)
      fail($sformatf("frequency word %0.0f, ideal %0.0f", value, ideal_freq()));

    // upstream again after the lane resets
    check_status("-100 ppm");
    echo_turn = -1.0;
    send_echo = 1;
    repeat (3) @(posedge clk iff slot_tick);
    repeat (200) @(posedge clk);
    check_echo("-100 ppm");

    // noise from reset: never locks, nothing forwarded
    noise = 1'b1;
    reset_at_random_phase();
    sync_forwarded = 0;
    repeat (40) @(posedge clk iff slot_tick);
    if (locked || aligned || sync_forwarded != 0) fail("noise alone gave a lock or a SYNC");

    $display("upstream: %0d STATUS messages cut by a lane reset", status_cut);
    if (CLOCK_CORE) begin
      $display("phase steps: %0d CLKOP pulses, shortest interval %0.3f us", op_steps, shortest_step_gap / 1000.0);
    end

    $display("PASS");
    $finish;
  end

endmodule
