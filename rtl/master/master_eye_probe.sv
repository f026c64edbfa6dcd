module master_eye_probe #(
  parameter int CENTRE_TAP = 64,
  parameter int LATENCY    = 2,
  parameter int BUDGET     = 140
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              enable,

  // start at frame phase 0 of the first full frame of idles in the window
  input  logic              start,
  input  logic [3:0]        rx_bits,
  input  logic [2:0]        frame_phase,

  output logic              delay_loadn,
  output logic              delay_move,
  output logic              delay_dir,

  // steps owed at the last edge, in half taps, from the receiver
  input  logic signed [9:0] owed_half_taps,

  output logic              busy,
  output logic              measured_now,
  output logic              done,
  output logic              result_valid,
  output logic signed [9:0] error,
  output logic [6:0]        tap
);

  localparam int   ZONE     = 12;
  localparam logic DIR_UP   = 1'b0;
  localparam logic DIR_DOWN = 1'b1;

  // K28.5 with negative and positive running disparity, bit a at index 0
  localparam logic [9:0] COMMA_NEG = 10'h17c;
  localparam logic [9:0] COMMA_POS = 10'h283;

  typedef enum logic [2:0] {IDLE, CAPTURE, CHECK, MOVE, SETTLE, BACK, RETURN, REPORT} state_t;

  state_t      state;
  logic        side_right;
  logic [3:0]  reference [5];
  logic [19:0] reference_frame;
  logic [6:0]  target;
  logic [6:0]  tap_history [LATENCY];
  logic [6:0]  tap_seen;
  logic [7:0]  elapsed;
  logic [2:0]  settle;
  logic [6:0]  measured;
  logic [6:0]  candidate;
  logic        measured_pulse;
  logic        measured_ok;
  logic        measured_edge;
  logic [6:0]  left_bad;
  logic [6:0]  right_bad;
  logic        left_edge;
  logic        right_edge;
  logic        mismatch;
  logic        window_over;
  logic [7:0]  width;
  logic        width_known;
  logic [1:0]  width_wider;
  logic        width_narrower;
  logic        visit_valid;
  logic        visit_right;
  logic        visit_edge;
  logic signed [10:0] edge_fixed;
  logic signed [10:0] left_fixed;
  logic signed [10:0] right_fixed;
  logic signed [10:0] span;
  logic signed [10:0] width_seen;
  logic        width_pair;
  logic signed [10:0] edge_held;
  logic signed [10:0] pair_width;
  logic        pair_seen;
  logic        pair_valid;
  logic signed [9:0] offset_left;
  logic signed [9:0] offset_right;
  logic signed [9:0] centre;

  assign reference_frame = {reference[4], reference[3], reference[2], reference[1], reference[0]};

  // The word boundary sits at frame bit 0 after acquisition, but a parent's
  // gearbox advance can move it to any bit, so every rotation of the pair is
  // taken as the idle pattern.
  localparam logic [19:0] COMMA_PAIR = {COMMA_POS, COMMA_NEG};

  logic idle_frame;

  always_comb begin
    idle_frame = 1'b0;
    for (int r = 0; r < 20; r++)
      if (reference_frame == 20'((COMMA_PAIR << r) | (COMMA_PAIR >> (20 - r)))) idle_frame = 1'b1;
  end
  assign mismatch        = rx_bits != reference[frame_phase];
  assign tap_seen        = tap_history[LATENCY - 1];
  assign window_over     = elapsed >= 8'(BUDGET);
  assign busy            = state != IDLE;
  assign measured_now    = measured_pulse || (state == RETURN && !measured_edge);

  // Each tap is held for two cycles, eight bits of the pattern, and every
  // eight bits of the K28.5 pair hold a transition, so a shifted sample always
  // shows. A mismatch is charged to the tap set LATENCY cycles before it.
  always_ff @(posedge clk) begin
    tap_history[0] <= tap;
    for (int i = 1; i < LATENCY; i++) tap_history[i] <= tap_history[i - 1];
  end

  // centre from the fresh edge and the eye width, in half taps from the centre tap
  always_ff @(posedge clk) begin
    offset_left  <= 10'(width) + 10'sd1 - 10'(2 * CENTRE_TAP);
    offset_right <= -10'(width) - 10'sd1 - 10'(2 * CENTRE_TAP);
  end

  assign centre = {2'd0, measured, 1'b0} + (side_right ? offset_right : offset_left);

  // Edges less the owed steps stand still against the master, so edges of two timeslots
  // compare although the steps and kicks in between moved the sampling point.
  assign edge_fixed = 11'({measured, 1'b0}) - 11'(owed_half_taps);
  always_ff @(posedge clk) edge_held <= edge_fixed;

  // one cycle after the visit, when only the visited side's edge has moved
  assign span       = visit_right ? edge_held - left_fixed : right_fixed - edge_held;
  assign width_seen = ((span + 11'sd1) >>> 1) - 11'sd1;
  assign width_pair = done && visit_valid && visit_edge && (visit_right ? left_edge : right_edge);

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      state         <= IDLE;
      side_right    <= 1'b0;
      delay_loadn   <= 1'b0;
      delay_move    <= 1'b0;
      delay_dir     <= DIR_UP;
      tap           <= 7'(CENTRE_TAP);
      left_bad      <= 7'(CENTRE_TAP - 51);
      right_bad     <= 7'(CENTRE_TAP + 50);
      left_edge     <= 1'b0;
      right_edge    <= 1'b0;
      width         <= 8'd100;
      width_known   <= 1'b0;
      pair_seen     <= 1'b0;
      pair_valid    <= 1'b0;
      width_wider   <= '0;
      width_narrower <= 1'b0;
      visit_valid   <= 1'b0;
      visit_right   <= 1'b0;
      visit_edge    <= 1'b0;
      left_fixed    <= '0;
      right_fixed   <= '0;
      target        <= '0;
      elapsed       <= '0;
      settle        <= '0;
      measured       <= '0;
      candidate      <= '0;
      measured_pulse <= 1'b0;
      measured_ok    <= 1'b0;
      measured_edge  <= 1'b0;
      done           <= 1'b0;
      result_valid   <= 1'b0;
      error          <= '0;
      for (int i = 0; i < 5; i++) reference[i] <= '0;
    end else begin
      done           <= 1'b0;
      measured_pulse <= 1'b0;
      delay_loadn    <= 1'b1;
      delay_move     <= 1'b0;
      elapsed        <= elapsed + 8'd1;

      case (state)
        IDLE: begin
          if (start) begin
            reference[0] <= rx_bits;
            elapsed      <= '0;
            state        <= CAPTURE;
          end
        end

        // one frame of idles as the reference pattern
        CAPTURE: begin
          reference[frame_phase] <= rx_bits;
          if (frame_phase == 3'd4) state <= CHECK;
        end

        CHECK: begin
          delay_dir <= side_right ? DIR_UP : DIR_DOWN;
          if (side_right) target <= right_bad > 7'(126 - ZONE) ? 7'd126 : right_bad + 7'(ZONE);
          else            target <= left_bad < 7'(ZONE + 1) ? 7'd1 : left_bad - 7'(ZONE);
          measured_ok   <= 1'b0;
          measured_edge <= 1'b0;
          if (idle_frame)
            state <= MOVE;
          else
            state <= REPORT;
        end

        // walk out one tap every two cycles until the pattern breaks
        MOVE: begin
          if (mismatch) begin
            measured       <= tap_seen;
            measured_pulse <= 1'b1;
            measured_ok    <= 1'b1;
            measured_edge  <= 1'b1;
            candidate      <= side_right ? tap_seen - 7'd1 : tap_seen + 7'd1;
            delay_dir      <= side_right ? DIR_DOWN : DIR_UP;
            state          <= BACK;
          end else if (window_over) begin
            measured    <= tap_seen;
            measured_ok <= 1'b1;
            state       <= RETURN;
          end else if (tap == target) begin
            settle <= '0;
            state  <= SETTLE;
          end else if (elapsed[0]) begin
            delay_move <= 1'b1;
            tap        <= delay_dir == DIR_UP ? tap + 7'd1 : tap - 7'd1;
          end
        end

        // Last tap of the zone with no edge on the way. It is held like the taps of the
        // turn back, so that a soft edge passed at eight bits per tap is still found, and
        // the zone end is reported only if it never fails.
        SETTLE: begin
          settle    <= settle + 3'd1;
          delay_dir <= side_right ? DIR_DOWN : DIR_UP;
          if (mismatch) begin
            measured       <= tap_seen;
            measured_pulse <= 1'b1;
            measured_ok    <= 1'b1;
            measured_edge  <= 1'b1;
            candidate      <= side_right ? tap_seen - 7'd1 : tap_seen + 7'd1;
            state          <= BACK;
          end else if (settle == 3'(LATENCY + 2)) begin
            measured    <= target;
            measured_ok <= 1'b1;
            candidate   <= target;
            state       <= BACK;
          end
        end

        // Eight bits per tap miss a tap that fails only now and then, so the walk
        // stops a few taps past the error-free part of a soft-edged eye. The
        // rest of the window is spent on the taps inside the first failing one,
        // one at a time, each until it fails or the window ends.
        BACK: begin
          if (mismatch && tap_seen == candidate) begin
            measured       <= candidate;
            measured_pulse <= 1'b1;
            measured_edge  <= 1'b1;
            candidate      <= side_right ? candidate - 7'd1 : candidate + 7'd1;
          end
          if (window_over || candidate == 7'(CENTRE_TAP)) begin
            state <= RETURN;
          end else if (tap != candidate && elapsed[0]) begin
            delay_move <= 1'b1;
            tap        <= delay_dir == DIR_UP ? tap + 7'd1 : tap - 7'd1;
          end
        end

        // load puts the delay straight back on the centre tap
        RETURN: begin
          delay_loadn <= 1'b0;
          tap         <= 7'(CENTRE_TAP);
          state       <= REPORT;
        end

        default: begin
          delay_loadn  <= 1'b0;
          done         <= 1'b1;
          result_valid <= measured_ok && (width_known || !measured_edge);
          visit_valid  <= measured_ok;
          visit_right  <= side_right;
          visit_edge   <= measured_edge;
          if (measured_ok) begin
            if (side_right) begin
              right_bad  <= measured;
              right_edge <= measured_edge;
              error      <= centre;
            end else begin
              left_bad   <= measured;
              left_edge  <= measured_edge;
              error      <= centre;
            end
            side_right <= !side_right;
          end
          state <= IDLE;
        end
      endcase

      // Eye width from consecutive edges that were both found, taken whole from the
      // first pair. An edge found before that is not passed on, because a width far
      // from the eye's would kick the sampling point into the edge zone of a narrow
      // eye. A visit can miss a tap that fails only now and then but never sees a
      // failure inside the error-free part, so the width then goes one tap down after
      // two narrower pairs in a row and one tap up after three wider pairs without a
      // narrower one. That holds it in the lower part of the pairs, and a single
      // outlying pair does not move it.
      if (done && visit_valid) begin
        if (visit_right) right_fixed <= edge_fixed;
        else             left_fixed  <= edge_fixed;
      end
      // The edge, the span and the width compare take a cycle each, which keeps
      // the probe's arithmetic short at clk_lane. The width is next used at the
      // following visit, many cycles later.
      pair_seen  <= width_pair;
      pair_valid <= pair_seen;
      pair_width <= width_seen;
      if (pair_valid) begin
        width_known <= 1'b1;
        if (!width_known) begin
          width <= pair_width < 11'sd1 ? 8'd1 : pair_width > 11'sd127 ? 8'd127 : 8'(pair_width);
        end else if (pair_width < $signed({3'd0, width})) begin
          width_wider    <= '0;
          width_narrower <= !width_narrower;
          if (width_narrower) width <= width - 8'd1;
        end else begin
          width_narrower <= 1'b0;
          if (pair_width > $signed({3'd0, width})) begin
            width_wider <= width_wider == 2'd2 ? 2'd0 : width_wider + 2'd1;
            if (width_wider == 2'd2) width <= width + 8'd1;
          end
        end
      end
    end
  end

endmodule
