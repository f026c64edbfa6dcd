`timescale 1ns/1ps

module tb_sync;
  import concentrator_pkg::*;

  localparam int SLOT   = 128;
  localparam int FRAMES = SLOT / 2;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [2:0]  frame_phase;
  logic        sync_valid = 1'b0;
  logic [31:0] sync_ts = '0;
  logic [7:0]  sync_flags = '0;
  logic [4:0]  sync_bit = '0;
  logic        locked = 1'b0;
  logic        holdover = 1'b0;
  logic        restored = 1'b0;
  logic        slot_tick;
  logic [31:0] slot_ts;
  logic [7:0]  slot_flags;
  logic [4:0]  slot_adjust_bits;
  logic [15:0] latency_bits;
  logic        fc_in_valid = 1'b0;
  logic [7:0]  fc_in_cmd = '0;
  logic        fc_master_valid = 1'b0;
  logic [7:0]  fc_master_cmd = '0;
  logic        fc_valid;
  logic [7:0]  fc_cmd;
  logic        fc_room = 1'b1;
  logic [31:0] stat_slots;
  logic [15:0] stat_jumps;

  sync_gen #(.SLOT(SLOT)) dut (
    .clk_lane (clk), .rst_lane (rst), .frame_phase (frame_phase),
    .sync_valid (sync_valid), .sync_ts (sync_ts), .sync_flags (sync_flags), .sync_bit (sync_bit),
    .locked (locked), .holdover (holdover), .restored (restored),
    .slot_tick (slot_tick), .slot_ts (slot_ts), .slot_flags (slot_flags),
    .slot_adjust_bits (slot_adjust_bits), .latency_bits (latency_bits),
    .fc_in_valid (fc_in_valid), .fc_in_cmd (fc_in_cmd),
    .fc_master_valid (fc_master_valid), .fc_master_cmd (fc_master_cmd),
    .fc_room (fc_room), .fc_valid (fc_valid), .fc_cmd (fc_cmd),
    .stat_slots (stat_slots), .stat_jumps (stat_jumps)
  );

  always #5 clk = !clk;

  // cycle count and tick record
  int cycle = 0;

  task automatic fail(input string reason);
    $display("FAIL: %s (cycle %0d)", reason, cycle);
    $fatal(1, "FAIL: %s", reason);
  endtask

  int last_tick = -1;
  int tick_gap = 0;
  int ticks = 0;

  always @(posedge clk) begin
    #1;
    cycle++;
    if (slot_tick) begin
      if (frame_phase != 3'd0) fail("slot tick off frame phase 0");
      tick_gap = last_tick < 0 ? 0 : cycle - last_tick;
      last_tick = cycle;
      ticks++;
    end
  end

  // inputs change 1 ns after the edge, away from the edge the DUT samples
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // a received SYNC, two frames before the tick it sets up, on frame phase 0
  task automatic send_sync(input logic [31:0] number, input logic [7:0] flags, input logic [4:0] bit_phase);
    do step(); while (frame_phase != 3'd0);
    sync_valid = 1'b1;
    sync_ts    = number;
    sync_flags = flags;
    sync_bit   = bit_phase;
    step();
    sync_valid = 1'b0;
  endtask

  task automatic next_tick();
    do step(); while (!slot_tick);
    #1;
  endtask

  // a SYNC sampled at frame phase 0 of the given flywheel frame
  task automatic send_at_frame(input int frame, input logic [31:0] number);
    do step(); while (!(int'(dut.slot_frame) == frame && frame_phase == 3'd0));
    sync_valid = 1'b1;
    sync_ts    = number;
    sync_flags = 8'h00;
    sync_bit   = 5'd0;
    step();
    sync_valid = 1'b0;
  endtask

  // tick record for the two-move case
  bit          logging = 1'b0;
  logic [31:0] logged_ts [$];
  logic [7:0]  logged_flags [$];
  int          logged_gaps [$];

  always @(posedge clk) begin
    #2;
    if (logging && slot_tick) begin
      logged_ts.push_back(slot_ts);
      logged_flags.push_back(slot_flags);
      logged_gaps.push_back(tick_gap);
    end
  end

  int sync_cycle;
  int fc_seen [$];
  int fc_cycles [$];

  always @(posedge clk) begin
    #1;
    if (fc_valid) begin
      fc_seen.push_back(int'(fc_cmd));
      fc_cycles.push_back(cycle);
    end
  end

  // The ports as sync_gen sees them: the side stage and the port's input
  // register on the way out, the port's one-command hold, and the side stage
  // again on the way back. A port sends nothing while blocked, as during its
  // SYNC and window, and a message takes ten cycles.
  bit         blocked = 0;
  logic [1:0] path_valid = '0;
  logic [7:0] path_cmd [2];
  bit         port_room = 1;
  logic [7:0] port_cmd;
  int         send_left = 0;
  int         delivered [$];

  always @(posedge clk) begin
    if (rst) begin
      path_valid <= '0;
      port_room  = 1;
      send_left  = 0;
      fc_room    <= 1'b1;
    end else begin
      path_valid  <= {path_valid[0], fc_valid};
      path_cmd[0] <= fc_cmd;
      path_cmd[1] <= path_cmd[0];
      fc_room     <= port_room;
      if (!port_room && !blocked && send_left > 0) begin
        send_left--;
        if (send_left == 0) begin
          delivered.push_back(int'(port_cmd));
          port_room = 1;
        end
      end
      if (path_valid[1]) begin
        if (!port_room) fail($sformatf("command %02x reached a port that still holds %02x", path_cmd[1], port_cmd));
        port_room = 0;
        port_cmd  = path_cmd[1];
        send_left = 10;
      end
    end
  end

  task automatic expect_delivered(input string what, input int expected [$]);
    if (delivered.size() != expected.size()) fail($sformatf("%s: %0d commands delivered, %0d expected", what, delivered.size(), expected.size()));
    foreach (expected[i])
      if (delivered[i] != expected[i]) fail($sformatf("%s: command %0d is %02x, %02x expected", what, i, delivered[i], expected[i]));
    if (fc_seen.size() != expected.size()) fail($sformatf("%s: %0d commands issued", what, fc_seen.size()));
    for (int i = 1; i < fc_cycles.size(); i++)
      if (fc_cycles[i] - fc_cycles[i - 1] < 20) fail($sformatf("%s: commands %0d cycles apart", what, fc_cycles[i] - fc_cycles[i - 1]));
  endtask

  initial begin
    repeat (3) step();
    rst = 1'b0;

    // first cycle after reset: grid starts at 0, no tick, fixed latency output
    step();
    if (latency_bits != 16'(LATENCY_BITS - 166 - 8)) fail("latency_bits");
    if (slot_tick) fail("tick in the first cycle after reset");

    // free-running flywheel, untimed, numbers counting
    next_tick();
    next_tick();
    if (tick_gap != 5 * FRAMES) fail($sformatf("flywheel period %0d cycles", tick_gap));
    if (!slot_flags[SYNC_UNTIMED]) fail("slots before the first SYNC must be untimed");

    // a tick between the lock and its first SYNC keeps the flywheel's phase and number
    locked = 1'b1;
    next_tick();
    if (!slot_flags[SYNC_UNTIMED]) fail("tick after the lock and before its first SYNC must be untimed");

    // first SYNC early in a flywheel slot: the next tick carries the jump flag and
    // the number of the longer slot it starts, the following SYNC realigns
    repeat (20) step();
    do step(); while (frame_phase != 3'd0);
    sync_cycle = cycle;
    fork
      for (int k = 0; k < 3; k++) begin
        sync_valid = 1'b1; sync_ts = 32'h100 + k; sync_flags = 8'h00; sync_bit = 5'd10;
        step();
        sync_valid = 1'b0;
        if (k < 2) repeat (5 * FRAMES - 1) step();
      end
      begin
        next_tick();
        if (tick_gap != 5 * FRAMES) fail($sformatf("flagged flywheel slot of %0d cycles", tick_gap));
        if (slot_ts != 32'h0000_0101 || slot_adjust_bits != 5'd19) fail("slot number or adjust of the flagged slot");
        if (slot_flags != 8'(1 << SYNC_JUMP)) fail($sformatf("flags %h after the first SYNC", slot_flags));
        next_tick();
        // the two branches sample the cycle count in one time step, so one cycle of slack
        if (cycle - sync_cycle < 10 * FRAMES + 9 || cycle - sync_cycle > 10 * FRAMES + 11)
          fail($sformatf("tick %0d cycles after the first sync_valid", cycle - sync_cycle));
        if (tick_gap <= 5 * FRAMES || tick_gap >= 10 * FRAMES) fail($sformatf("realigned slot of %0d cycles", tick_gap));
        if (slot_ts != 32'h0000_0102 || slot_adjust_bits != 5'd9 || slot_flags != 8'h00) fail("slot after the realignment");
      end
    join
    // restore at a new bit phase late in a slot: the next tick is flagged jump, the
    // following SYNC lengthens that slot by one frame
    holdover = 1'b0;
    locked = 1'b1;
    repeat (5 * FRAMES - 9) step();
    do step(); while (frame_phase != 3'd0);
    sync_cycle = cycle;
    fork
      for (int k = 0; k < 2; k++) begin
        restored = k == 0; sync_valid = 1'b1; sync_ts = 32'h200 + k; sync_flags = 8'h00; sync_bit = 5'd0;
        step();
        restored = 1'b0; sync_valid = 1'b0;
        if (k < 1) repeat (5 * FRAMES - 1) step();
      end
      begin
        next_tick();
        if (slot_ts != 32'h0000_0200 || slot_flags != 8'(1 << SYNC_JUMP)) fail("restore slot");
        next_tick();
        if (tick_gap != 5 * FRAMES + 5) fail($sformatf("restore slot of %0d cycles", tick_gap));
        if (slot_ts != 32'h0000_0201 || slot_adjust_bits != 5'd19 || slot_flags != 8'h00) fail("slot after the restore");
      end
    join
    if (stat_jumps != 16'd2) fail($sformatf("jump count %0d", stat_jumps));

    // Two moves in consecutive slots, as a retrain of the parent port gives. The
    // first SYNC comes three frames early, so the flagged slot takes the next
    // number. The second comes one frame late with that same number and must
    // not give it again. The flagged slot then ends one frame after two slots.
    logging = 1'b1;
    send_at_frame(FRAMES - 2, 32'h202);
    send_at_frame(FRAMES - 5, 32'h203);
    next_tick();
    send_at_frame(FRAMES - 1, 32'h204);
    send_at_frame(FRAMES - 2, 32'h205);
    next_tick();
    next_tick();
    logging = 1'b0;
    foreach (logged_ts[i]) $display("- tick %h flags %h gap %0d", logged_ts[i], logged_flags[i], logged_gaps[i]);
    if (logged_ts.size() < 3) fail($sformatf("%0d ticks in the two-move case", logged_ts.size()));
    if (logged_ts[0] != 32'h202 || logged_flags[0] != 8'h00 || logged_gaps[0] != 5 * FRAMES)
      fail($sformatf("slot before the moves: %h, flags %h, %0d cycles", logged_ts[0], logged_flags[0], logged_gaps[0]));
    if (logged_ts[1] != 32'h204 || logged_flags[1] != 8'(1 << SYNC_JUMP) || logged_gaps[1] != 5 * FRAMES)
      fail($sformatf("flagged slot: %h, flags %h, %0d cycles", logged_ts[1], logged_flags[1], logged_gaps[1]));
    if (logged_ts[2] != 32'h205 || logged_flags[2] != 8'h00 || logged_gaps[2] != 10 * FRAMES + 5)
      fail($sformatf("slot after the second move: %h after %h, flags %h, %0d cycles", logged_ts[2], logged_ts[1],
                     logged_flags[2], logged_gaps[2]));
    for (int i = 3; i < logged_ts.size(); i++)
      if (logged_ts[i] != logged_ts[i - 1] + 32'd1 || logged_gaps[i] != 5 * FRAMES)
        fail($sformatf("slot %h after %h, %0d cycles", logged_ts[i], logged_ts[i - 1], logged_gaps[i]));

    // fast control: master first, a register command in the same cycle next, spacing kept
    step();
    fc_master_valid = 1'b1; fc_master_cmd = 8'h11;
    fc_in_valid     = 1'b1; fc_in_cmd     = 8'h22;
    step();
    fc_master_valid = 1'b0;
    fc_in_valid     = 1'b1; fc_in_cmd     = 8'h33;
    step();
    fc_in_valid     = 1'b0;
    repeat (100) step();
    expect_delivered("three commands", '{'h11, 'h22, 'h33});

    // Every port blocked: six master commands back to back and 17 register
    // writes. The first master command is issued at once and held in the
    // ports, the rest wait in the queues, and the 17th write is dropped.
    fc_seen.delete();
    fc_cycles.delete();
    delivered.delete();
    blocked = 1;
    fork
      for (int k = 0; k < 6; k++) begin
        fc_master_valid = 1'b1; fc_master_cmd = 8'(8'h80 + k);
        step();
        fc_master_valid = 1'b0;
        repeat (9) step();
      end
      for (int k = 0; k < 17; k++) begin
        fc_in_valid = 1'b1; fc_in_cmd = 8'(8'h40 + k);
        step();
        fc_in_valid = 1'b0;
        repeat (3) step();
      end
    join
    repeat (180) step();
    if (fc_seen.size() != 1) fail($sformatf("%0d commands issued while the ports were blocked", fc_seen.size()));
    blocked = 0;
    repeat (23 * 20) step();
    begin
      int expected [$];
      for (int k = 0; k < 6; k++) expected.push_back(8'h80 + k);
      for (int k = 0; k < 16; k++) expected.push_back(8'h40 + k);
      expect_delivered("blocked ports", expected);
    end

    // a master command overtakes register commands that wait
    fc_seen.delete();
    fc_cycles.delete();
    delivered.delete();
    blocked = 1;
    for (int k = 0; k < 3; k++) begin
      fc_in_valid = 1'b1; fc_in_cmd = 8'(8'h60 + k);
      step();
      fc_in_valid = 1'b0;
      repeat (5) step();
    end
    fc_master_valid = 1'b1; fc_master_cmd = 8'h90;
    step();
    fc_master_valid = 1'b0;
    repeat (50) step();
    blocked = 0;
    repeat (100) step();
    expect_delivered("master first", '{'h60, 'h90, 'h61, 'h62});

    // Reset in mid-slot with a command held in the ports and one queued: the
    // grid restarts, the queued command is gone, and a write in the first
    // cycle after the reset is issued.
    blocked = 1;
    for (int k = 0; k < 2; k++) begin
      fc_in_valid = 1'b1; fc_in_cmd = 8'(8'h70 + k);
      step();
      fc_in_valid = 1'b0;
      repeat (5) step();
    end
    fc_seen.delete();
    delivered.delete();
    rst = 1'b1;
    step();
    rst = 1'b0;
    blocked = 0;
    fc_in_valid = 1'b1; fc_in_cmd = 8'h72;
    step();
    fc_in_valid = 1'b0;
    if (frame_phase != 3'd1 || slot_tick || fc_valid) fail("state after reset");
    repeat (40) step();
    if (fc_seen.size() != 1 || fc_seen[0] != 8'h72 || delivered.size() != 1)
      fail($sformatf("%0d commands issued after the reset", fc_seen.size()));

    // locked before the first SYNC: the flywheel tick in between stays untimed
    next_tick();
    if (!slot_flags[SYNC_UNTIMED]) fail("flywheel tick between the lock and its first SYNC is timed");
    send_sync(32'h300, 8'h00, 5'd0);
    next_tick();
    if (slot_flags[SYNC_UNTIMED] || !slot_flags[SYNC_JUMP]) fail($sformatf("flags %h after the first SYNC", slot_flags));

    // the same after a loss and a relock
    locked   = 1'b0;
    holdover = 1'b1;
    next_tick();
    if (!slot_flags[SYNC_UNTIMED]) fail("flywheel tick in holdover is timed");
    holdover = 1'b0;
    locked   = 1'b1;
    restored = 1'b1;
    step();
    restored = 1'b0;
    next_tick();
    if (!slot_flags[SYNC_UNTIMED] || !slot_flags[SYNC_JUMP])
      fail($sformatf("flags %h of the flywheel tick between the relock and its first SYNC", slot_flags));
    send_sync(32'h400, 8'h00, 5'd0);
    next_tick();
    if (slot_flags[SYNC_UNTIMED]) fail("tick after the first SYNC of the relock is untimed");

    $display("PASS");
    $finish;
  end

endmodule
