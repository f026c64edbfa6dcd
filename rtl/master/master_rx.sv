module master_rx
  import concentrator_pkg::*;
#(
  parameter int SLOT = SLOT_CHARS
) (
  input  logic        clk_lane,
  input  logic        rst_lane,

  // gearbox samples and input delay of the master lane
  input  logic [3:0]  rx_bits,
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_dir,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        delay_cflag,
  /* verilator lint_on UNUSEDSIGNAL */

  // phase steps to clock_core
  output logic        step_req,
  output logic        step_advance,
  input  logic        step_busy,

  // common frame grid, 0..4, five clk_lane cycles per two characters
  input  logic [2:0]  frame_phase,

  // received SYNC, one pulse per accepted SYNC, already checked against the local count
  output logic        sync_valid,
  output logic [31:0] sync_ts,
  output logic [7:0]  sync_flags,
  output logic [4:0]  sync_bit,      // bit phase of the K28.1 first bit inside the 20-bit frame

  // other master messages
  output logic        fc_valid,
  output logic [7:0]  fc_cmd,
  output logic        assign_valid,
  output logic [31:0] assign_base,
  output logic [7:0]  assign_size_log2,
  output logic        echo_seen,     // K28.6 received, for the upstream echo reply
  output logic [3:0]  echo_class,    // bits from frame bit 0 or 10 to the word boundary

  // loop and link state
  output logic        aligned,
  output logic        locked,
  output logic        holdover,
  output logic        restored,      // pulse when the master is accepted again after a loss
  output logic [31:0] stat_freq_word,
  output logic [15:0] stat_phase_error,
  output logic [15:0] stat_code_errors,
  output logic [15:0] stat_sync_rejects,
  output logic [6:0]  stat_delay_tap
);

  localparam logic [11:0] SLOT_FRAMES = 12'(SLOT / 2);
  localparam int  CENTRE_TAP   = 64;
  localparam int  QUALIFY_RUN  = 256;
  localparam int  QUALIFY_WAIT = 1023;
  localparam int  QUALIFY_MOVE = 5;
  localparam int  QUALIFY_COMMAS = 64;
  localparam int  ACQUIRE_MOVE = 3;
  localparam int  QUIET_CYCLES = 32768;
  localparam int  ACQUIRE_LIMIT = 3 * QUIET_CYCLES;
  localparam int  ALIGN_CHARS  = 64;
  localparam int  ERROR_BLOCK  = 256;
  localparam int  ERROR_LIMIT  = 4;
  localparam int  LOCK_SYNCS   = 8;
  localparam int  LOCK_ERROR   = 24;
  localparam int  TS_ACCEPT    = 4;
  localparam int  SYNC_FRAMES  = 7;
  localparam int  PROBE_FRAMES = 9;
  localparam int  ECHO_FRAMES  = 2;
  localparam int  QUIET_FRAMES = 41;
  localparam int  FLAG_TS_SUBSTITUTED = 2;
  localparam logic [7:0] TIMING_FLAGS = 8'((1 << SYNC_UNTIMED) | (1 << SYNC_JUMP));

  initial begin
    if (SLOT % 2 != 0 || SLOT < 128 || SLOT > 2730)
      $error("master_rx: SLOT must be even, from 128 to 2730 characters");
  end

  // input register
  logic [3:0]  rx_q;
  logic [2:0]  phase_q;

  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      rx_q    <= '0;
      phase_q <= '0;
    end else begin
      rx_q    <= rx_bits;
      phase_q <= frame_phase;
    end
  end

  // state
  typedef enum logic [2:0] {S_QUALIFY, S_ACQUIRE, S_ALIGN, S_TRACK, S_LOCKED} state_t;
  state_t state;

  logic align_enable;
  logic moved_confirmed;
  assign align_enable = state == S_QUALIFY || state == S_ACQUIRE || state == S_ALIGN || moved_confirmed;

  // word alignment and decode
  logic       char_valid;
  logic [9:0] char_code;
  logic [4:0] char_pos;
  logic [4:0] char_age;
  logic       realigned;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       comma_seen;
  logic       dec_disparity;
  logic signed [31:0] freq_clean;
  /* verilator lint_on UNUSEDSIGNAL */

  rx_aligner u_aligner (
    .clk          (clk_lane),
    .rst          (rst_lane),
    .rx_bits      (rx_q),
    .frame_phase  (phase_q),
    .align_enable (align_enable),
    .slip         (1'b0),
    .slip_back    (1'b0),
    .char_valid   (char_valid),
    .char_code    (char_code),
    .char_pos     (char_pos),
    .char_age     (char_age),
    .comma_seen   (comma_seen),
    .realigned    (realigned)
  );

  logic [7:0]  dec_data;
  logic        dec_is_k;
  logic        dec_code_error;
  logic        dec_disparity_error;
  logic        dec_valid;
  logic [4:0]  dec_pos;
  logic [1:0]  dec_frames;
  logic        dec_error;
  logic        good_idle;
  logic signed [6:0] first_bit;

  dec8b10b u_decoder (
    .clk             (clk_lane),
    .rst             (rst_lane),
    .enable          (char_valid),
    .code            (char_code),
    .data            (dec_data),
    .is_k            (dec_is_k),
    .code_error      (dec_code_error),
    .disparity_error (dec_disparity_error),
    .disparity       (dec_disparity)
  );

  // frames since each character's first bit, counted on the undelayed grid
  assign first_bit = 7'sd4 * 7'(phase_q) - 7'(char_age);

  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      dec_valid  <= 1'b0;
      dec_pos    <= '0;
      dec_frames <= '0;
    end else begin
      dec_valid <= char_valid;
      if (char_valid) begin
        dec_pos    <= char_pos;
        dec_frames <= 2'(first_bit < 7'sd0) + 2'(frame_phase == 3'd0);
      end
    end
  end

  assign dec_error = dec_code_error || dec_disparity_error;
  assign good_idle = dec_is_k && dec_data == K_IDLE && !dec_error;

  // messages
  logic        msg_enable;
  logic        sync_done, sync_good;
  logic [7:0]  rx_flags;
  logic [31:0] rx_ts;
  logic [5:0]  sync_age;
  logic [4:0]  rx_sync_pos;
  logic        msg_fc_valid, msg_assign_valid;
  logic [7:0]  msg_fc_cmd, msg_size_log2;
  logic [31:0] msg_base;
  logic        echo_valid;
  logic [2:0]  echo_age;
  logic [4:0]  echo_pos;
  logic        error_seen;

  assign msg_enable = state == S_TRACK || state == S_LOCKED;

  master_msg_decode u_messages (
    .clk              (clk_lane),
    .rst              (rst_lane),
    .enable           (msg_enable),
    .char_valid       (dec_valid),
    .char_data        (dec_data),
    .char_is_k        (dec_is_k),
    .char_error       (dec_error),
    .frame_phase      (frame_phase),
    .char_frames      (dec_frames + 2'(frame_phase == 3'd0)),
    .char_pos         (dec_pos),
    .sync_done        (sync_done),
    .sync_good        (sync_good),
    .sync_flags       (rx_flags),
    .sync_ts          (rx_ts),
    .sync_age         (sync_age),
    .sync_pos         (rx_sync_pos),
    .fc_valid         (msg_fc_valid),
    .fc_cmd           (msg_fc_cmd),
    .assign_valid     (msg_assign_valid),
    .assign_base      (msg_base),
    .assign_size_log2 (msg_size_log2),
    .echo_valid       (echo_valid),
    .echo_age         (echo_age),
    .echo_pos         (echo_pos),
    .error_seen       (error_seen)
  );

  // slips and boundary class
  logic               acquire_enable;
  logic [3:0]         char_class;
  logic               class_stable;
  logic               slip;
  logic               slip_up;
  logic               last_up;
  logic               have_last;
  logic               slip_adjust_valid;
  logic signed [31:0] slip_adjust;

  // clean characters while qualifying, characters since the last idle later on
  logic [9:0]  run_count;
  // settling after a kick while acquiring, idles after the steps while aligning
  logic [10:0] timer;

  assign acquire_enable = state == S_ACQUIRE && timer == 11'd0;

  master_slip_detect u_slips (
    .clk          (clk_lane),
    .rst          (rst_lane),
    .enable       (acquire_enable),
    .char_valid   (dec_valid),
    .char_pos     (dec_pos),
    .good_idle    (good_idle),
    .char_class   (char_class),
    .class_stable (class_stable),
    .slip         (slip),
    .slip_up      (slip_up),
    .adjust_valid (slip_adjust_valid),
    .adjust       (slip_adjust)
  );

  // eye probe
  logic              probe_enable;
  logic              probe_start;
  logic              probe_busy;
  logic              probe_measured;
  logic              probe_done;
  logic              probe_valid;
  logic signed [9:0] probe_error;
  logic [6:0]        probe_tap;
  logic signed [9:0] owed_half_taps;

  assign probe_enable = state == S_TRACK || state == S_LOCKED;

  master_eye_probe #(
    .CENTRE_TAP (CENTRE_TAP)
  ) u_probe (
    .clk          (clk_lane),
    .rst          (rst_lane),
    .enable       (probe_enable),
    .start        (probe_start),
    .rx_bits      (rx_q),
    .frame_phase  (phase_q),
    .owed_half_taps (owed_half_taps),
    .delay_loadn  (delay_loadn),
    .delay_move   (delay_move),
    .delay_dir    (delay_dir),
    .busy         (probe_busy),
    .measured_now (probe_measured),
    .done         (probe_done),
    .result_valid (probe_valid),
    .error        (probe_error),
    .tap          (probe_tap)
  );

  // Commas off the word alignment while tracking. A parent port that changes
  // its gearbox advance moves our whole input by bits, and an endpoint would
  // realign to it. A comma seen twice at one new position, with no comma at
  // the old one in between, realigns the word. The eye probe moves the input
  // delay across the bit edges, so commas are not watched during a probe.
  logic [15:0] comma_history;
  logic        comma_found;
  logic [3:0]  comma_hit;
  logic [3:0][3:0] start_class;
  logic [3:0]  start_same;
  logic [3:0]  start_moved;
  logic [3:0]  hit_class;
  logic        comma_same;
  logic        comma_moved;
  logic [3:0]  word_class;
  logic        moved_candidate;
  logic [3:0]  moved_class;
  logic [5:0]  moved_age;
  logic [3:0]  probe_after;
  logic        moved_watch;

  always_ff @(posedge clk_lane) begin
    if (rst_lane) comma_history <= '0;
    else          comma_history <= {rx_q, comma_history[15:4]};
  end

  // first bit in the 20-bit frame, as the aligner would give it, then modulo 10
  function automatic logic [3:0] frame_class(input logic [5:0] sum);
    logic [4:0] position;
    position = sum >= 6'd20 ? 5'(sum - 6'd20) : 5'(sum);
    return position >= 5'd10 ? 4'(position - 5'd10) : position[3:0];
  endfunction

  // The same search as the aligner, on the same history. The class of each
  // start position comes from the frame phase alone and is compared before
  // the first hit is chosen, which keeps this path short at clk_lane.
  always_comb begin
    word_class = char_pos >= 5'd10 ? 4'(char_pos - 5'd10) : char_pos[3:0];
    for (int s = 0; s < 4; s++) begin
      comma_hit[s]   = comma_history[s + 6 +: 7] == 7'b1111100 || comma_history[s + 6 +: 7] == 7'b0000011;
      start_class[s] = frame_class(6'(phase_q) * 6'd4 + 6'd10 + 6'(s));
      start_same[s]  = start_class[s] == word_class;
      start_moved[s] = start_class[s] == moved_class;
    end
  end

  // first hit wins
  always_comb begin
    comma_found = |comma_hit;
    hit_class = '0;
    comma_same  = 1'b0;
    comma_moved = 1'b0;
    for (int s = 3; s >= 0; s--) begin
      if (comma_hit[s]) begin
        hit_class = start_class[s];
        comma_same  = start_same[s];
        comma_moved = start_moved[s];
      end
    end
  end

  assign moved_watch = (state == S_TRACK || state == S_LOCKED) && !probe_busy && probe_after == 4'd0;

  always_ff @(posedge clk_lane) begin
    if (rst_lane || !moved_watch) begin
      moved_candidate <= 1'b0;
      moved_class     <= '0;
      moved_age       <= '0;
      moved_confirmed <= 1'b0;
    end else begin
      moved_confirmed <= 1'b0;
      if (moved_candidate && moved_age != 6'h3f) moved_age <= moved_age + 6'd1;
      if (comma_found) begin
        if (comma_same) begin
          moved_candidate <= 1'b0;
        end else if (moved_candidate && comma_moved) begin
          moved_candidate <= 1'b0;
          moved_confirmed <= 1'b1;
        end else begin
          moved_candidate <= 1'b1;
          moved_class     <= hit_class;
          moved_age       <= '0;
        end
      end else if (moved_age == 6'h3f) begin
        moved_candidate <= 1'b0;
      end
    end
  end

  // the delay line and the gearbox settle for a few cycles after the probe
  always_ff @(posedge clk_lane) begin
    if (rst_lane || probe_busy)  probe_after <= 4'd15;
    else if (probe_after != 4'd0) probe_after <= probe_after - 4'd1;
  end

  // no step group while the ports send their SYNC or an echo is in flight
  logic        have_anchor;
  logic [11:0] anchor_age;
  logic [4:0]  anchor_pos;
  logic        spacing_ok;
  logic [4:0]  echo_quiet;
  logic        step_hold;

  always_ff @(posedge clk_lane) begin
    if (rst_lane || !msg_enable) begin
      echo_quiet <= '0;
    end else begin
      if (echo_valid)              echo_quiet <= 5'd31;
      else if (echo_quiet != 5'd0) echo_quiet <= echo_quiet - 5'd1;
    end
  end

  // From five frames before the expected K28.1 until the last port has sent its SYNC. A SYNC
  // that fails its CRC-8 gets the same interval, timed from the anchor.
  always_ff @(posedge clk_lane) begin
    if (rst_lane) step_hold <= 1'b0;
    else          step_hold <= probe_busy || echo_quiet != 5'd0
                               || (have_anchor && (anchor_age < 12'(QUIET_FRAMES)
                                                   || (anchor_age >= SLOT_FRAMES - 12'd5
                                                       && anchor_age < SLOT_FRAMES + 12'(QUIET_FRAMES))));
  end

  // loop filter and step engine
  logic               loop_update;
  logic [1:0]         gear;
  logic               snapshot;
  logic               restore;
  logic               freq_clear;
  logic signed [31:0] freq_word;
  logic               prop_valid;
  logic signed [16:0] prop_phase;
  logic               align_add;
  logic signed [9:0]  align_steps;
  logic               engine_idle;
  logic signed [17:0] owed;
  logic signed [17:0] owed_at_edge;
  logic signed [35:0] owed_product;
  logic signed [10:0] error_sum;
  logic signed [9:0]  loop_error;
  logic               probe_done_q;
  logic signed [9:0]  last_error;

  master_loop_filter #(
    .SLOT (SLOT)
  ) u_filter (
    .clk          (clk_lane),
    .rst          (rst_lane),
    .update       (loop_update),
    .error        (loop_error),
    .gear         (gear),
    .adjust_valid (slip_adjust_valid),
    .adjust       (slip_adjust),
    .snapshot     (snapshot),
    .restore      (restore),
    .clear        (freq_clear),
    .freq_word    (freq_word),
    .freq_clean   (freq_clean),
    .prop_valid   (prop_valid),
    .prop_phase   (prop_phase)
  );

  master_step_engine u_steps (
    .clk          (clk_lane),
    .rst          (rst_lane),
    .freq_word    (freq_word),
    .kick_valid   (prop_valid),
    .kick         (prop_phase),
    .add_valid    (align_add),
    .add_steps    (align_steps),
    .hold         (step_hold),
    .step_req     (step_req),
    .step_advance (step_advance),
    .step_busy    (step_busy),
    .idle         (engine_idle),
    .owed         (owed)
  );

  // The measured error still contains the steps the accumulator owes at that moment,
  // which are made anyway, so they are taken out before the loop filter to
  // keep the step dither out of the integral. 50/3 half taps per step.

  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      owed_at_edge <= '0;
      owed_product <= '0;
      probe_done_q <= 1'b0;
    end else begin
      if (probe_measured) owed_at_edge <= owed;
      owed_product <= owed_at_edge * 18'sd17067;
      probe_done_q <= probe_done;
    end
  end

  assign owed_half_taps = 10'(owed_product >>> 22);
  assign error_sum      = 11'(probe_error) - 11'(owed_half_taps);
  assign loop_error     = error_sum > 11'sd511 ? 10'sd511 : error_sum < -11'sd511 ? -10'sd511 : 10'(error_sum);

  // error count in blocks of characters, while locked only
  logic [7:0] block_chars;
  logic [3:0] block_errors;
  logic       error_event;
  logic       missing_sync;
  logic       missing_before;
  logic       too_many_errors;
  logic       error_loss;

  assign error_event     = error_seen || missing_sync;
  assign too_many_errors = block_errors >= 4'(ERROR_LIMIT);

  // The characters between a moved comma and its confirmation are decoded at
  // the old alignment, so the loss waits for the candidate and the block
  // starts again at the realignment.
  assign error_loss = too_many_errors && !moved_candidate && !moved_confirmed;

  always_ff @(posedge clk_lane) begin
    if (rst_lane || state != S_LOCKED || moved_confirmed) begin
      block_chars  <= '0;
      block_errors <= '0;
    end else begin
      if (dec_valid) block_chars <= block_chars + 8'd1;
      if (dec_valid && block_chars == 8'(ERROR_BLOCK - 1))
        block_errors <= {3'd0, error_event};
      else if (error_event && !too_many_errors)
        block_errors <= block_errors + 4'd1;
    end
  end

  // SYNC spacing against the previous anchor

  // both ages count the same frames, so their difference is the spacing
  always_ff @(posedge clk_lane) begin
    if (rst_lane) spacing_ok <= 1'b0;
    else          spacing_ok <= have_anchor && anchor_age == SLOT_FRAMES + 12'(sync_age)
                                && rx_sync_pos == anchor_pos;
  end

  assign missing_sync = state == S_LOCKED && have_anchor && anchor_age == SLOT_FRAMES + 12'd12
                        && frame_phase == 3'd0;

  // timeslot number
  logic [31:0] next_ts;
  logic [31:0] rx_ts_next;
  logic [31:0] candidate_next;
  logic [1:0]  candidate_run;
  logic        ts_consecutive;
  logic        ts_previous;
  logic        ts_candidate;

  // the number is complete two cycles before sync_done, so the compares are registered
  always_ff @(posedge clk_lane) begin
    rx_ts_next     <= rx_ts + 32'd1;
    ts_consecutive <= rx_ts == next_ts;
    ts_previous    <= rx_ts + 32'd1 == next_ts;
    ts_candidate   <= rx_ts == candidate_next;
  end

  // main state machine
  logic [15:0] quiet;
  logic [16:0] acquire_age;
  logic [2:0]  align_tries;
  logic        align_issued;
  logic        qualify_moving;
  logic [9:0]  qualify_commas;
  logic [2:0]  lock_count;
  logic [5:0]  update_count;
  logic        slot_clean;
  logic        probe_pending;
  logic        forward_pending;
  logic        enter_lock;
  logic [3:0]  align_bits;
  logic signed [9:0] align_twelve;

  assign gear = update_count < 6'd8 ? 2'd0 : update_count < 6'd24 ? 2'd1 : 2'd2;

  // Track takes every probe result, because a sampling point at the edge of a narrow eye gives
  // code errors in every timeslot until the loop has centred it. The held value comes from
  // clean timeslots only.
  assign loop_update = probe_done_q && probe_valid && (slot_clean || state == S_TRACK) && msg_enable;
  assign snapshot    = loop_update && slot_clean;
  // the holdover frequency is loaded one cycle after the loss
  always_ff @(posedge clk_lane) begin
    if (rst_lane) restore <= 1'b0;
    else          restore <= state == S_LOCKED && (error_loss || (missing_sync && missing_before));
  end

  assign enter_lock = state == S_TRACK && sync_done && sync_good && spacing_ok && ts_consecutive
                      && lock_count >= 3'(LOCK_SYNCS - 1) && slot_clean && update_count >= 6'd8
                      && last_error <= 10'(LOCK_ERROR) && last_error >= -10'(LOCK_ERROR);

  assign align_bits   = char_class <= 4'd5 ? char_class : 4'd10 - char_class;
  assign align_twelve = {3'd0, align_bits, 3'd0} + {4'd0, align_bits, 2'd0};

  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      state             <= S_QUALIFY;
      holdover          <= 1'b0;
      restored          <= 1'b0;
      run_count         <= '0;
      quiet             <= '0;
      acquire_age       <= '0;
      freq_clear        <= 1'b0;
      timer             <= '0;
      have_last         <= 1'b0;
      last_up           <= 1'b0;
      align_tries       <= '0;
      align_issued      <= 1'b0;
      qualify_moving    <= 1'b0;
      qualify_commas    <= '0;
      align_add         <= 1'b0;
      align_steps       <= '0;
      lock_count        <= '0;
      update_count      <= '0;
      slot_clean        <= 1'b0;
      have_anchor       <= 1'b0;
      missing_before    <= 1'b0;
      anchor_age        <= '0;
      anchor_pos        <= '0;
      next_ts           <= '0;
      candidate_next    <= '0;
      candidate_run     <= '0;
      probe_pending     <= 1'b0;
      probe_start       <= 1'b0;
      forward_pending   <= 1'b0;
      sync_valid        <= 1'b0;
      sync_ts           <= '0;
      sync_flags        <= '0;
      sync_bit          <= '0;
      stat_sync_rejects <= '0;
    end else begin
      restored    <= 1'b0;
      align_add   <= 1'b0;
      freq_clear  <= 1'b0;
      if (frame_phase == 3'd4 && anchor_age != 12'hfff) anchor_age <= anchor_age + 12'd1;
      probe_start <= 1'b0;
      sync_valid  <= 1'b0;

      if (error_event) slot_clean <= 1'b0;
      if (loop_update) begin
        slot_clean <= 1'b1;
        if (update_count != 6'h3f) update_count <= update_count + 6'd1;
      end
      if (probe_done_q && !slot_clean) slot_clean <= 1'b1;

      case (state)
        // A run of clean characters at one comma position before any frequency is measured.
        // F may already hold the master's frequency, so a sampling point in the jittered
        // edge of the eye would stay there. Five steps at a time visit all twelve phases
        // of a bit. A run that overlaps a move is not counted, because it would not
        // tell where the move ends. The moves need commas at the word position, not clean
        // idles, because a sampling point in a sharp edge zone reads a whole idle right
        // too seldom. Noise gives about one such comma in 64 characters and a held line
        // none, so holdover keeps the held frequency.
        S_QUALIFY: begin
          if (dec_valid) timer <= timer + 11'd1;
          if (comma_found && comma_same && qualify_commas != 10'h3ff)
            qualify_commas <= qualify_commas + 10'd1;
          if (timer == 11'(QUALIFY_WAIT)) begin
            timer          <= '0;
            qualify_commas <= '0;
            if (qualify_commas >= 10'(QUALIFY_COMMAS)) begin
              align_add      <= 1'b1;
              align_steps    <= 10'(QUALIFY_MOVE);
              qualify_moving <= 1'b1;
            end
          end else if (engine_idle && !align_add) begin
            qualify_moving <= 1'b0;
          end

          if (realigned || (dec_valid && dec_error) || qualify_moving) begin
            run_count <= '0;
          end else if (dec_valid) begin
            if (run_count == 10'(QUALIFY_RUN - 1)) begin
              state       <= S_ACQUIRE;
              quiet       <= '0;
              acquire_age <= '0;
              run_count   <= '0;
              timer       <= '0;
              have_last   <= 1'b0;
            end
            run_count <= run_count + 10'd1;
          end
        end

        // Frequency from the slip interval, then a quiet period without slips.
        // A slip is confirmed where the sampling point leaves the edge zone for
        // the next bit, and the step dither there makes it slip back and forth.
        // After a new frequency or such a reversal the phase is moved three steps
        // on in the direction of the slip, which is the middle of an eye of
        // 47 taps. Half a bit would land in the far edge zone of any eye
        // narrower than 50 taps.
        // Each reversal restarts the slip detector, so an estimate taken while
        // a parent concentrator was still acquiring, off by more than the
        // quiet period allows, is never measured again. Without a quiet period
        // within three of them after the last estimate, F is cleared and the
        // acquisition starts again from qualify.
        S_ACQUIRE: begin
          if (quiet != 16'hffff) quiet <= quiet + 16'd1;
          if (slip_adjust_valid)                          acquire_age <= '0;
          else if (acquire_age != 17'(ACQUIRE_LIMIT))     acquire_age <= acquire_age + 17'd1;
          if (timer != 11'd0) timer <= timer - 11'd1;
          if (slip) begin
            have_last <= 1'b1;
            last_up   <= slip_up;
          end
          if (slip || slip_adjust_valid) quiet <= '0;
          if (slip_adjust_valid || (slip && have_last && slip_up != last_up && timer == 11'd0)) begin
            align_add   <= 1'b1;
            align_steps <= (slip ? slip_up : last_up) ? 10'(ACQUIRE_MOVE) : -10'(ACQUIRE_MOVE);
            timer       <= 11'h7ff;
            have_last   <= 1'b0;
          end
          if (dec_valid) run_count <= good_idle ? 10'd0 : run_count + 10'd1;
          if (run_count == 10'h3ff) begin
            state         <= S_QUALIFY;
            timer         <= '0;
            qualify_commas <= '0;
          end else if (quiet >= 16'(QUIET_CYCLES) && class_stable) begin
            state        <= S_ALIGN;
            align_issued <= 1'b0;
            align_tries  <= '0;
          end else if (acquire_age == 17'(ACQUIRE_LIMIT)) begin
            state         <= S_QUALIFY;
            freq_clear    <= 1'b1;
            run_count     <= '0;
            timer         <= '0;
            qualify_commas <= '0;
          end
        end

        // whole bits of twelve steps until the boundary sits at frame bit 0
        S_ALIGN: begin
          if (dec_valid) run_count <= good_idle ? 10'd0 : run_count + 10'd1;
          if (!align_issued) begin
            if (char_class == 4'd0 && class_stable) begin
              state        <= S_TRACK;
              lock_count   <= '0;
              update_count <= '0;
              have_anchor  <= 1'b0;
              anchor_age   <= '0;
              slot_clean   <= 1'b1;
            end else if (class_stable) begin
              align_add    <= 1'b1;
              align_steps  <= char_class <= 4'd5 ? -align_twelve : align_twelve;
              align_issued <= 1'b1;
              timer        <= '0;
              align_tries  <= align_tries + 3'd1;
            end
          end else if (engine_idle && !align_add) begin
            if (dec_valid && good_idle) timer <= timer + 11'd1;
            if (timer == 11'(ALIGN_CHARS)) align_issued <= 1'b0;
          end
          if (run_count == 10'h3ff || align_tries == 3'd7) begin
            state         <= S_QUALIFY;
            timer         <= '0;
            qualify_commas <= '0;
          end
        end

        // eye probe and loop running, waiting for SYNCs at the exact spacing
        S_TRACK, S_LOCKED: begin
          if (sync_done) begin
            if (sync_good && (state == S_TRACK || spacing_ok || ts_consecutive || ts_previous)) begin
              probe_pending <= 1'b1;
            end

            if (state == S_TRACK) begin
              if (sync_good) begin
                lock_count   <= spacing_ok && ts_consecutive && slot_clean && lock_count != 3'd7
                                ? lock_count + 3'd1 : 3'd0;
                have_anchor  <= 1'b1;
                anchor_age   <= 12'(sync_age) + 12'(frame_phase == 3'd4);
                anchor_pos   <= rx_sync_pos;
                next_ts      <= rx_ts_next;
              end
              if (enter_lock) begin
                state           <= S_LOCKED;
                missing_before  <= 1'b0;
                restored        <= holdover;
                holdover        <= 1'b0;
                forward_pending <= 1'b1;
                sync_ts         <= rx_ts;
                sync_flags      <= rx_flags & TIMING_FLAGS;
                sync_bit        <= rx_sync_pos;
                candidate_run   <= '0;
              end
            end else if (spacing_ok && sync_good) begin
              // number checked against the local count, a new sequence needs several in a row
              anchor_age      <= 12'(sync_age) + 12'(frame_phase == 3'd4);
              forward_pending <= 1'b1;
              sync_bit        <= rx_sync_pos;
              if (ts_consecutive) begin
                sync_ts       <= rx_ts;
                sync_flags    <= rx_flags & TIMING_FLAGS;
                next_ts       <= rx_ts_next;
                candidate_run <= '0;
              end else begin
                sync_flags        <= (rx_flags & TIMING_FLAGS) | 8'(1 << FLAG_TS_SUBSTITUTED);
                stat_sync_rejects <= stat_sync_rejects + 16'd1;
                if (ts_candidate && candidate_run == 2'(TS_ACCEPT - 1)) begin
                  sync_ts       <= rx_ts;
                  next_ts       <= rx_ts_next;
                  candidate_run <= '0;
                end else begin
                  sync_ts        <= next_ts;
                  next_ts        <= next_ts + 32'd1;
                  candidate_next <= rx_ts_next;
                  candidate_run  <= ts_candidate && candidate_run != 2'd0
                                    ? candidate_run + 2'd1 : 2'd1;
                end
              end
            end else if (sync_good && (ts_consecutive || ts_previous)) begin
              // Moved by the parent's compensation or a realignment: the SYNC
              // becomes the new anchor, and sync_gen realigns its flywheel
              // with one jump timeslot.
              anchor_age      <= 12'(sync_age) + 12'(frame_phase == 3'd4);
              anchor_pos      <= rx_sync_pos;
              forward_pending <= 1'b1;
              sync_bit        <= rx_sync_pos;
              sync_ts         <= rx_ts;
              sync_flags      <= rx_flags & TIMING_FLAGS;
              next_ts         <= rx_ts_next;
              candidate_run   <= '0;
            end else if (sync_good) begin
              stat_sync_rejects <= stat_sync_rejects + 16'd1;
            end
          end

          // a SYNC treated as absent still advances the count, two in a row are a loss
          if (missing_sync) begin
            anchor_age     <= 12'd12;
            next_ts        <= next_ts + 32'd1;
            missing_before <= 1'b1;
          end
          if (state == S_LOCKED && sync_done && sync_good && (spacing_ok || ts_consecutive || ts_previous))
            missing_before <= 1'b0;


          if (probe_pending && sync_age == 6'(PROBE_FRAMES) && frame_phase == 3'd0) begin
            probe_pending <= 1'b0;
            probe_start   <= 1'b1;
          end

          if (forward_pending && sync_age == 6'(SYNC_FRAMES - 1) && frame_phase == 3'd4) begin
            forward_pending <= 1'b0;
            sync_valid      <= 1'b1;
          end

          if (error_loss || (missing_sync && missing_before)
              || (state == S_TRACK && anchor_age > 12'(3 * SLOT / 2))) begin
            state           <= S_QUALIFY;
            run_count       <= '0;
            timer           <= '0;
            qualify_commas  <= '0;
            probe_pending   <= 1'b0;
            forward_pending <= 1'b0;
            have_anchor     <= 1'b0;
            if (state == S_LOCKED) holdover <= 1'b1;
          end
        end

        default: state <= S_QUALIFY;
      endcase
    end
  end

  // Echo reply timing, the frame phase tells master_tx which character of the frame.
  // Replies are sent only while locked, because track runs on with code errors and a
  // K28.6 decoded from a corrupted stream would give the master a false round trip.
  // A parent port's advance can leave the word boundary off frame bit 0. master_tx
  // then delays its whole upstream by the boundary class, so that the reply still
  // leaves 100 bits after the request, as an endpoint's would. The request is
  // decoded up to nine bits later then, so echo_seen comes two cycles after the
  // last decode of class 9, and master_tx sends the reply in the next cycle.
  logic        echo_second;
  logic        echo_pending;

  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      echo_pending <= 1'b0;
      echo_second  <= 1'b0;
      echo_seen    <= 1'b0;
    end else begin
      echo_seen <= 1'b0;
      if (echo_valid && locked) begin
        echo_pending <= 1'b1;
        echo_second  <= echo_pos >= 5'd10;
      end
      if (echo_pending && echo_age == 3'(ECHO_FRAMES) && frame_phase == (echo_second ? 3'd3 : 3'd1)) begin
        echo_pending <= 1'b0;
        echo_seen    <= 1'b1;
      end
    end
  end

  // boundary class for master_tx, held outside track and locked
  always_ff @(posedge clk_lane) begin
    if (rst_lane)                                   echo_class <= '0;
    else if (state == S_TRACK || state == S_LOCKED) echo_class <= word_class;
    else if (state == S_ALIGN)                      echo_class <= '0;
  end

  // message outputs only while locked
  assign fc_valid         = msg_fc_valid && locked;
  assign fc_cmd           = msg_fc_cmd;
  assign assign_valid     = msg_assign_valid && locked;
  assign assign_base      = msg_base;
  assign assign_size_log2 = msg_size_log2;

  // status
  assign aligned = state == S_TRACK || state == S_LOCKED;
  assign locked  = state == S_LOCKED;

  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      last_error       <= '0;
      stat_code_errors <= '0;
    end else begin
      if (probe_done_q && probe_valid) last_error <= loop_error;
      if (error_seen && stat_code_errors != 16'hffff) stat_code_errors <= stat_code_errors + 16'd1;
    end
  end

  assign stat_freq_word   = freq_word;
  assign stat_phase_error = 16'(last_error);
  assign stat_delay_tap   = probe_tap;

endmodule
