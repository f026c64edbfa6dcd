module sync_gen
  import concentrator_pkg::*;
#(
  parameter int SLOT = SLOT_CHARS
) (
  input  logic        clk_lane,
  input  logic        rst_lane,

  output logic [2:0]  frame_phase,

  // from master_rx
  input  logic        sync_valid,
  input  logic [31:0] sync_ts,
  input  logic [7:0]  sync_flags,
  input  logic [4:0]  sync_bit,
  input  logic        locked,
  input  logic        holdover,
  input  logic        restored,

  // timing reference for every port, from the master or from the flywheel
  output logic        slot_tick,
  output logic [31:0] slot_ts,
  output logic [7:0]  slot_flags,
  output logic [4:0]  slot_adjust_bits,
  output logic [15:0] latency_bits,

  // fast control from the register file and the master, queued and broadcast
  input  logic        fc_in_valid,
  input  logic [7:0]  fc_in_cmd,
  input  logic        fc_master_valid,
  input  logic [7:0]  fc_master_cmd,
  input  logic        fc_room,
  output logic        fc_valid,
  output logic [7:0]  fc_cmd,

  output logic [31:0] stat_slots,
  output logic [15:0] stat_jumps
);

  // Master pin to slot tick, less slot_adjust_bits: 161 bits of frames, 0.64
  // of input delay at tap 64, half a bit to the eye centre and 4 bits of
  // IDDRX2F. The 0.14 bit left over is common to every port.
  localparam int P_RX_BITS = 166;

  // slot_tick passes a register per side in the top level and one in every
  // port, two clk_lane cycles in all
  localparam int PORT_INPUT_BITS = 8;

  // sync_valid comes two frames before the tick it sets up
  localparam logic [10:0] SLOT_FRAMES = 11'(SLOT / 2);
  localparam logic [10:0] LOAD_FRAME  = SLOT_FRAMES - 11'd2;
  localparam int          FLAG_TS_SUBSTITUTED = 2;

  initial begin
    if (SLOT % 2 != 0 || SLOT < 128 || SLOT > 4094)
      $error("sync_gen: SLOT must be even, from 128 to 4094 characters");
  end

  assign latency_bits = 16'(LATENCY_BITS - P_RX_BITS - PORT_INPUT_BITS);

  // common frame grid
  always_ff @(posedge clk_lane) begin
    if (rst_lane)                 frame_phase <= '0;
    else if (frame_phase == 3'd4) frame_phase <= '0;
    else                          frame_phase <= frame_phase + 3'd1;
  end

  // flywheel, realigned by every accepted SYNC that disagrees with it
  logic [10:0] slot_frame;
  logic        synced;
  logic        fresh;
  logic [31:0] fresh_ts;
  logic [7:0]  fresh_flags;
  logic        upstream_untimed;
  logic        master_seen;
  logic        jump_pending;
  logic        skip_tick;
  logic        fresh_ahead;
  logic        in_phase;
  logic        realign_skip;
  logic [4:0]  adjust_new;

  assign adjust_new = 5'd19 - sync_bit;
  assign in_phase   = synced && slot_frame == LOAD_FRAME && slot_adjust_bits == adjust_new;

  // the tick right after a realignment is dropped unless that already makes the slot longer
  assign realign_skip = slot_frame < LOAD_FRAME || (slot_frame == LOAD_FRAME && adjust_new > slot_adjust_bits);

  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      slot_frame       <= '0;
      synced           <= 1'b0;
      fresh            <= 1'b0;
      fresh_ts         <= '0;
      fresh_flags      <= '0;
      upstream_untimed <= 1'b0;
      master_seen      <= 1'b0;
      jump_pending     <= 1'b0;
      skip_tick        <= 1'b0;
      fresh_ahead      <= 1'b0;
      // A lock gives 19 or 9. Starting at 19 keeps the ports' character grid at
      // the first lock, so endpoints that are already up do not slip a bit.
      slot_adjust_bits <= 5'd19;
      slot_tick        <= 1'b0;
      slot_ts          <= '0;
      slot_flags       <= '0;
      stat_slots       <= '0;
      stat_jumps       <= '0;
    end else begin
      slot_tick <= 1'b0;

      if (frame_phase == 3'd4)
        slot_frame <= slot_frame == SLOT_FRAMES - 11'd1 ? 11'd0 : slot_frame + 11'd1;

      if (restored) jump_pending <= 1'b1;

      // A flywheel tick between the lock and the first SYNC forwarded after it
      // has neither the master's number nor its time, so it stays untimed.
      if (!locked)                      master_seen <= 1'b0;
      else if (sync_valid && !holdover) master_seen <= 1'b1;

      if (sync_valid && !holdover) begin
        fresh            <= 1'b1;
        fresh_ts         <= sync_ts;
        fresh_flags      <= sync_flags;
        upstream_untimed <= sync_flags[SYNC_UNTIMED];
        fresh_ahead      <= 1'b0;
        // A realignment lengthens the running slot by less than one slot, so it
        // waits for a slot whose SYNC carried the jump flag. Until then the next
        // tick is flagged, and its number is the one the longer slot will end with.
        // A second move in the next timeslot can bring a late SYNC whose number
        // the jump timeslot already carried. Its tick is dropped as well, so the
        // number is not repeated and that timeslot runs on to the following tick.
        if (!in_phase && slot_flags[SYNC_JUMP]) begin
          slot_frame       <= LOAD_FRAME;
          slot_adjust_bits <= adjust_new;
          skip_tick        <= realign_skip || sync_ts == slot_ts;
          synced           <= 1'b1;
        end else if (!in_phase) begin
          jump_pending     <= 1'b1;
          fresh_ahead      <= realign_skip;
        end
      end

      // the tick is set up in the last cycle of the frame before it
      if (frame_phase == 3'd4 && slot_frame == SLOT_FRAMES - 11'd1 && skip_tick) begin
        slot_ts   <= fresh ? fresh_ts : slot_ts + 32'd1;
        fresh     <= 1'b0;
        skip_tick <= 1'b0;
      end else if (frame_phase == 3'd4 && slot_frame == SLOT_FRAMES - 11'd1) begin
        slot_tick    <= 1'b1;
        slot_ts      <= fresh ? fresh_ts + 32'(fresh_ahead) : slot_ts + 32'd1;
        fresh_ahead  <= 1'b0;
        slot_flags   <= 8'(((!locked || !master_seen || upstream_untimed) ? 1 : 0) << SYNC_UNTIMED)
                      | 8'(((jump_pending || (fresh && fresh_flags[SYNC_JUMP])) ? 1 : 0) << SYNC_JUMP)
                      | 8'(((fresh && fresh_flags[FLAG_TS_SUBSTITUTED]) ? 1 : 0) << FLAG_TS_SUBSTITUTED);
        fresh        <= 1'b0;
        jump_pending <= 1'b0;
        stat_slots   <= stat_slots + 32'd1;
        if (jump_pending) stat_jumps <= stat_jumps + 16'd1;
      end
    end
  end

  // fast-control queues, the master's served first
  // A command is issued only while every port has room for it, because a
  // port holds one command and cannot send it during its SYNC and window.
  // fc_room falls five cycles after an issue, through the side stages and the
  // port's input register, so the spacing must be at least five cycles.
  localparam int DEPTH   = 16;
  localparam int SPACING = 20;

  logic [1:0] push_request;
  logic [7:0] push_cmd [2];
  logic [1:0] queue_occupied;
  logic [7:0] queue_head [2];
  logic [1:0] pop;
  logic [4:0] gap;

  assign push_request = {fc_in_valid, fc_master_valid};
  assign push_cmd[0]  = fc_master_cmd;
  assign push_cmd[1]  = fc_in_cmd;

  assign pop[0] = gap == 5'd0 && fc_room && queue_occupied[0];
  assign pop[1] = gap == 5'd0 && fc_room && !queue_occupied[0] && queue_occupied[1];

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic [7:0] entry [DEPTH];
    logic [3:0] write_index;
    logic [3:0] read_index;
    logic [4:0] fill;
    logic       push;

    assign push              = push_request[q] && fill != 5'(DEPTH);
    assign queue_occupied[q] = fill != 5'd0;
    assign queue_head[q]     = entry[read_index];

    always_ff @(posedge clk_lane) begin
      if (push) entry[write_index] <= push_cmd[q];
    end

    always_ff @(posedge clk_lane) begin
      if (rst_lane) begin
        write_index <= '0;
        read_index  <= '0;
        fill        <= '0;
      end else begin
        if (push)   write_index <= write_index + 4'd1;
        if (pop[q]) read_index  <= read_index + 4'd1;
        fill <= fill + 5'(push) - 5'(pop[q]);
      end
    end
  end

  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      gap      <= '0;
      fc_valid <= 1'b0;
      fc_cmd   <= '0;
    end else begin
      fc_valid <= pop != 2'b00;
      if (pop != 2'b00) begin
        fc_cmd <= queue_head[pop[0] ? 0 : 1];
        gap    <= 5'(SPACING - 1);
      end else if (gap != 5'd0) begin
        gap <= gap - 5'd1;
      end
    end
  end

endmodule
