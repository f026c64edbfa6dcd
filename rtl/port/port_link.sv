module port_link
  import concentrator_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        retrain,
  input  logic        pace_by_slot,     // a concentrator below, one output tap per SYNC
  input  logic [2:0]  frame_phase,
  input  logic [11:2] now_bits,

  // receive lane
  input  logic [3:0]  rx_bits,
  input  logic        comma_seen,
  input  logic [4:0]  char_pos,
  input  logic        rx_valid,
  input  logic        rx_idle,
  input  logic        rx_echo,
  input  logic        rx_control,       // any control character but K28.5
  input  logic        rx_error,
  input  logic [15:0] rx_time,
  output logic        align_enable,
  output logic        slip,
  output logic        slip_back,
  output logic        rx_hold,
  output logic        rx_delay_loadn,
  output logic        rx_delay_move,
  output logic        rx_delay_dir,
  output logic        tx_delay_loadn,
  output logic        tx_delay_move,
  output logic        tx_delay_dir,

  // transmit side
  input  logic        sync_sent,
  input  logic [11:0] sync_time,
  input  logic        echo_sent,
  input  logic [15:0] echo_time,
  input  logic        link_message_sent,
  output logic        echo_request,
  output logic        train_request,
  output logic        link_up_request,
  output logic [7:0]  advance_bits,

  output logic        link_up,
  output logic [3:0]  state,
  output logic [15:0] round_trip_bits,
  output logic [6:0]  round_trip_taps,
  output logic [6:0]  output_taps,
  output logic [6:0]  rx_tap,
  output logic [15:0] retrains
);

  localparam logic [6:0] TAP_HOME     = 7'd64;
  localparam logic [6:0] CENTRE_LOW   = 7'd14;
  localparam logic [6:0] CENTRE_HIGH  = 7'd114;
  localparam logic [6:0] WRAP_LOW     = 7'd3;
  localparam logic [6:0] WRAP_HIGH    = 7'd124;
  localparam int         PROBE_WAIT   = 5;
  localparam int         SWEEP_CYCLES = 10;
  localparam int         EDGE_FAR     = 32;
  localparam int         ERROR_LIMIT  = 64;
  localparam int         RETRY_SLOTS  = 16;
  localparam int         OUT_MOVE_CYCLES = 100;

  typedef enum logic [3:0] {
    S_START, S_HOME, S_SWEEP, S_CENTRE, S_ALIGN, S_ECHO, S_PROGRAM,
    S_SETTLE, S_LINK_UP, S_UP, S_WAIT, S_RANGE, S_FLUSH
  } state_t;

  state_t current;
  assign state = current;

  // comparison with a constant in logic, which is smaller than a carry chain
  function automatic logic at_least(input logic [9:0] value, input logic [9:0] limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 10; i++) result = limit[i] ? value[i] && result : value[i] || result;
    return result;
  endfunction

  // input delay mover, one tap per two cycles
  logic [6:0] in_target;
  logic       in_load;
  logic       in_busy;
  logic       move_high;
  logic       in_down;

  assign in_down = in_target < rx_tap;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_tap         <= TAP_HOME;
      rx_delay_loadn <= 1'b1;
      rx_delay_move  <= 1'b0;
      rx_delay_dir   <= 1'b0;
      move_high      <= 1'b0;
    end else begin
      rx_delay_loadn <= 1'b1;
      rx_delay_move  <= 1'b0;
      move_high      <= 1'b0;
      if (in_load) begin
        rx_delay_loadn <= 1'b0;
        rx_tap         <= TAP_HOME;
      end else if (!move_high && rx_tap != in_target) begin
        rx_delay_move <= 1'b1;
        rx_delay_dir  <= in_down;
        move_high     <= 1'b1;
        rx_tap        <= rx_tap + {{6{in_down}}, 1'b1};
      end
    end
  end

  assign in_busy = in_load || rx_tap != in_target || move_high;

  // output delay mover, one tap per microsecond, or one per SYNC
  // The delay rises to its setting while settling and returns to tap 0 while
  // flushing, at the pace the endpoint follows, because a jump would shift the
  // bits of an endpoint that is still up and make it decode a false K28.1.
  // A concentrator below updates its phase loop once per timeslot, so it lags
  // a faster ramp by tens of taps. LOADN acts only in reset, while the
  // transmitter is held as well.
  logic       out_step;
  logic       out_down;
  logic       return_by_slot;
  logic [6:0] output_choice;
  logic [6:0] timer;

  assign out_down = current == S_FLUSH;
  assign out_step = (current == S_SETTLE || out_down) && (pace_by_slot || return_by_slot ? sync_sent : timer == 0)
                    && output_taps != output_choice;

  // The delay is loaded only after eight cycles of reset, once the gearbox has
  // sent zeros through the output register, because a jump while the last
  // characters leave made endpoints decode a false K28.6.
  logic [2:0] reset_quiet;

  initial reset_quiet = '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      if (reset_quiet != 3'd7) reset_quiet <= reset_quiet + 3'd1;
      output_taps    <= '0;
      tx_delay_loadn <= reset_quiet != 3'd7;
      tx_delay_move  <= 1'b0;
      tx_delay_dir   <= 1'b0;
    end else begin
      reset_quiet    <= '0;
      tx_delay_loadn <= 1'b1;
      tx_delay_move  <= out_step;
      tx_delay_dir   <= out_down;
      if (out_step) output_taps <= output_taps + {{6{out_down}}, 1'b1};
    end
  end

  // probes: training compares with the stream 40 bits earlier, the window with a captured reference
  logic [39:0] history;
  logic [19:0] reference;
  logic [39:0] history_next;
  logic [3:0]  expected_next;
  logic        expected_newest;
  logic [2:0]  early_miss;
  logic        window_miss;
  logic [1:0]  reference_shift;
  logic        capture;
  logic [8:0]  capture_line;
  logic        probe_run;
  logic        probe_window;
  logic [4:0]  probe_count;
  logic        probe_mismatch;
  logic        probe_comma;
  logic        probe_done;
  logic        probe_pass;

  assign history_next = rst ? '0 : {rx_bits, history[39:4]};

  always_ff @(posedge clk) history <= history_next;

  // The window comparison runs a cycle behind the samples, so that a one-bit
  // shift of the reference after a wrap is a choice of four history bits
  // rather than a rotation of all twenty.
  always_comb begin
    case (frame_phase)
      3'd0:    expected_next = reference[3:0];
      3'd1:    expected_next = reference[7:4];
      3'd2:    expected_next = reference[11:8];
      3'd3:    expected_next = reference[15:12];
      default: expected_next = reference[19:16];
    endcase
  end

  // The comparison for each reference shift is made a cycle early, from the
  // next history, to keep it off the probe decision. Shift 1 takes its newest
  // bit from rx_bits, so that bit alone is compared in its own cycle.
  always_ff @(posedge clk) begin
    expected_newest <= expected_next[3];
    early_miss[0]   <= history_next[39:36] != expected_next;
    early_miss[1]   <= history_next[39:37] != expected_next[2:0];
    early_miss[2]   <= history_next[38:35] != expected_next;
  end

  always_comb begin
    case (reference_shift)
      2'd1:    window_miss = early_miss[1] || rx_bits[0] != expected_newest;
      2'd2:    window_miss = early_miss[2];
      default: window_miss = early_miss[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reference      <= '0;
      capture_line   <= '0;
      probe_count    <= '0;
      probe_mismatch <= 1'b0;
      probe_comma    <= 1'b0;
      probe_done     <= 1'b0;
    end else begin
      probe_done <= 1'b0;
      capture_line <= {capture_line[7:0], capture};
      if (|capture_line[8:4]) begin
        case (frame_phase)
          3'd0:    reference[3:0]   <= rx_bits;
          3'd1:    reference[7:4]   <= rx_bits;
          3'd2:    reference[11:8]  <= rx_bits;
          3'd3:    reference[15:12] <= rx_bits;
          default: reference[19:16] <= rx_bits;
        endcase
      end

      if (!probe_run || in_busy) begin
        probe_count    <= '0;
        probe_mismatch <= 1'b0;
        probe_comma    <= 1'b0;
      end else if (!probe_done) begin
        probe_count <= probe_count + 5'd1;
        if (probe_window ? at_least({5'd0, probe_count}, 10'(PROBE_WAIT + 1)) && window_miss
                         : at_least({5'd0, probe_count}, 10'(PROBE_WAIT)) && rx_bits != history[3:0])
          probe_mismatch <= 1'b1;
        if (at_least({5'd0, probe_count}, 10'(PROBE_WAIT)) && comma_seen) probe_comma <= 1'b1;
        if (probe_count == (probe_window ? 5'(PROBE_WAIT + 3) : 5'(PROBE_WAIT + SWEEP_CYCLES - 1)))
          probe_done <= 1'b1;
      end
    end
  end

  // the last window comparison is made in the cycle of probe_done
  assign probe_pass = !probe_mismatch && (probe_window ? !window_miss : probe_comma);

  // character position on the lane grid modulo one character, for the sweep
  logic [3:0] comma_grid;

  // a table, because an adder here would be mapped to a carry chain
  always_ff @(posedge clk) begin
    case (char_pos)
      5'd10:   comma_grid <= 4'd0;
      5'd11:   comma_grid <= 4'd1;
      5'd12:   comma_grid <= 4'd2;
      5'd13:   comma_grid <= 4'd3;
      5'd14:   comma_grid <= 4'd4;
      5'd15:   comma_grid <= 4'd5;
      5'd16:   comma_grid <= 4'd6;
      5'd17:   comma_grid <= 4'd7;
      5'd18:   comma_grid <= 4'd8;
      5'd19:   comma_grid <= 4'd9;
      default: comma_grid <= char_pos[3:0];
    endcase
  end

  // hold the decoded stream while the sampling tap is far from the centre
  logic [6:0]  centre;
  logic        far;
  logic [12:0] far_history;              // longer by the table decoder and the input register
  logic [7:0]  offset_from_centre;

  assign offset_from_centre = {1'b0, rx_tap} - {1'b0, centre};
  assign far = in_load || (offset_from_centre[7] ? !at_least({2'b00, offset_from_centre}, 10'd236)
                                                 : at_least({2'b00, offset_from_centre}, 10'd21));

  always_ff @(posedge clk) begin
    if (rst) begin
      far_history <= '0;
      rx_hold     <= 1'b0;
    end else begin
      far_history <= {far_history[11:0], far};
      rx_hold     <= far || |far_history;
    end
  end

  // training and tracking
  logic         tap_pass;
  logic [2:0]   pass_run;
  logic         settled;
  logic [6:0]   last_fail;
  logic         fail_seen;
  logic         eye_found;
  logic [3:0]   sweep_grid;
  logic         retried;
  logic         second_pass;
  logic         zone_open;
  logic [6:0]   zone_start;
  logic [7:0]   middle_next;
  logic [1:0]   zone_count;
  logic [6:0]   candidate_up;
  logic [6:0]   candidate_down;
  logic         candidate_up_ok;
  logic         candidate_down_ok;
  logic         centre_placed;
  logic [7:0]   zone_middle;
  logic [7:0]   zone_middle_first;
  logic [7:0]   zone_width;
  logic [7:0]   taps_per_bit;
  logic         echo_wait;
  logic [15:0]  echo_departure;
  logic [15:0]  offset_first;
  logic [9:0]   reply_offset;
  logic         echo_mismatch;
  logic [3:0]   slots;
  logic [6:0]   centre_measured;
  logic [7:0]   advance;
  logic [11:2]  window_start;
  logic         window_armed;
  logic         visit_upper;
  logic [2:0]   visit_step;
  logic         visit_active;
  logic [1:0]   level;
  logic [1:0]   level_upper;
  logic [1:0]   level_lower;
  logic         wrap_active;
  logic         retrain_count;

  assign zone_width = zone_middle - zone_middle_first;

  // A zone closes on the seventh passing tap and ended on the last failing
  // tap. A run of seven passing taps or more closes on a failing tap, while no
  // zone is open. Outside a zone, zone_start follows the last passing tap, so
  // one adder gives the middle of either run, that of a passing run up to a
  // tap low.
  logic zone_closes;
  logic run_closes;

  assign settled     = &pass_run;
  assign zone_closes = tap_pass && pass_run == 3'd6 && zone_open;
  assign run_closes  = !tap_pass && settled;
  assign middle_next = 8'(({1'b0, last_fail} + {1'b0, zone_start}) >> 1);

  // where the sampling tap stands in the range, registered because the centre
  // holds still from one window to the next
  logic near_low_end;
  logic near_high_end;
  logic upper_out_of_reach;
  logic lower_out_of_reach;

  always_ff @(posedge clk) begin
    near_low_end       <= !at_least({3'b000, centre}, {3'b000, WRAP_LOW} + 10'd1);
    near_high_end      <= at_least({3'b000, centre}, {3'b000, WRAP_HIGH});
    upper_out_of_reach <= at_least({3'b000, centre}, 10'(128 - EDGE_FAR));
    lower_out_of_reach <= !at_least({3'b000, centre}, 10'(EDGE_FAR));
  end

  // Without jitter a bit boundary fails only the first probe of its tap, and the
  // retry passes. A tap that passes one bit away from the previous tap is failed
  // instead, so the boundary still shows as a zone. The sweep steps in_target.
  assign tap_pass = probe_pass && !(pass_run != 0 && comma_grid != sweep_grid);

  // Each tap step has its own adder on registered operands, and the state
  // and visit step only choose among the sums. With one shared adder the
  // choice came ahead of the carry chain and limited the port. The visit
  // step is chosen on probe_done alone, because the sum is not used when the
  // probe passes. A window is never due during a visit.
  logic       wrap_load;
  logic       visit_move;
  logic [6:0] sweep_tap;
  logic [6:0] wrap_tap;
  logic [6:0] visit_tap;
  logic [6:0] edge_tap;
  logic [6:0] tap_sum;

  assign wrap_load  = visit_active && wrap_active && visit_step == 3'd0 && !capture && capture_line == 0;
  assign visit_move = visit_active && !wrap_active && visit_step[0] && probe_done;

  // tap steps
  assign sweep_tap = in_target + 7'd1;
  assign wrap_tap  = centre + (taps_per_bit[6:0] ^ {7{!near_low_end}}) + {6'd0, !near_low_end};
  assign visit_tap = in_target + {{4{visit_upper}}, 3'b100};
  assign edge_tap  = centre + {!visit_upper, 1'b1, 5'd0};

  always_comb begin
    if (current == S_SWEEP) tap_sum = sweep_tap;
    else if (wrap_load)     tap_sum = wrap_tap;
    else if (visit_move)    tap_sum = visit_tap;
    else                    tap_sum = edge_tap;
  end

  // Eye centre candidates half a bit either side of the first boundary. With
  // no bounded zone, zone_middle_first holds the middle of the passing run,
  // which is then the centre.
  logic [8:0] sum_up;
  logic [8:0] sum_down;

  assign sum_up   = {1'b0, zone_middle_first} + {2'b00, zone_count == 0 ? 7'd0 : taps_per_bit[7:1]};
  assign sum_down = {1'b0, zone_middle_first} - {2'b00, taps_per_bit[7:1]};

  always_ff @(posedge clk) begin
    candidate_up      <= sum_up[6:0];
    candidate_down    <= sum_down[6:0];
    candidate_up_ok   <= !at_least({1'b0, sum_up}, 10'(CENTRE_HIGH) + 10'd1);
    candidate_down_ok <= !sum_down[8] && at_least({1'b0, sum_down}, 10'(CENTRE_LOW));
  end

  // g and o from the round trip and the centre tap, worked out once per
  // training while the inputs hold still in S_PROGRAM. echo_time already
  // carries the turnaround, so offset_first is the round trip in bits.
  logic        program_start;
  logic        program_done;
  logic [7:0]  advance_calc;
  logic [6:0]  output_calc;
  logic        rt_out_of_range;

  port_compensation compensation (
    .clk(clk), .start(program_start), .round_trip(offset_first), .centre(centre_measured),
    .taps_per_bit(taps_per_bit), .done(program_done), .advance(advance_calc),
    .output_taps(output_calc), .out_of_range(rt_out_of_range)
  );

  logic [15:0] echo_offset;
  assign echo_offset = rx_time - echo_departure;

  // The visit starts two cycles before the window reaches the port's input,
  // so the first moves land inside it. The round trip includes the input
  // register, and the comparison below adds one more cycle.
  // The reply offset is below 612 bits whenever the port is up, so the offset
  // fits ten bits and the window start twelve. Three bits are added so that
  // the window is due in the cycle whose grid position equals the start
  // rounded up to the cycle. Re-centring and input wraps move the upstream by
  // whole bits against this offset, which the visit absorbs (links chapter).
  logic [9:0]  window_offset;
  logic [11:2] window_sum;
  logic        window_due;

  assign window_sum = 10'((sync_time + {2'b00, window_offset}) >> 2);

  always_ff @(posedge clk) begin
    window_offset <= reply_offset + 10'(EYE_OFFSET_CHARS * 10 - 16 + 3 + ECHO_TURN_BITS);
    window_due    <= window_armed && now_bits == window_start;
  end

  // one counter for the statistics, fed by a pulse
  always_ff @(posedge clk) begin
    if (rst)                retrains <= '0;
    else if (retrain_count) retrains <= retrains + 16'd1;
  end

  // timer: retry wait, centring, alignment, settling, output pace and the
  // error budget of a timeslot; slots: SYNCs or echoes counted by the state
  always_ff @(posedge clk) begin
    if (rst) begin
      current             <= S_START;
      in_target           <= TAP_HOME;
      in_load             <= 1'b0;
      return_by_slot      <= 1'b0;
      centre              <= TAP_HOME;
      align_enable        <= 1'b1;
      slip                <= 1'b0;
      slip_back           <= 1'b0;
      echo_request        <= 1'b0;
      train_request       <= 1'b0;
      link_up_request     <= 1'b0;
      advance_bits        <= '0;
      advance             <= '0;
      output_choice       <= '0;
      timer               <= '0;
      slots               <= '0;
      link_up             <= 1'b0;
      capture             <= 1'b0;
      probe_run           <= 1'b0;
      probe_window        <= 1'b0;
      reference_shift     <= '0;
      pass_run            <= '0;
      last_fail           <= '0;
      fail_seen           <= 1'b0;
      eye_found           <= 1'b0;
      sweep_grid          <= '0;
      retried             <= 1'b0;
      second_pass         <= 1'b0;
      zone_open           <= 1'b0;
      zone_start          <= '0;
      zone_count          <= '0;
      centre_placed       <= 1'b0;
      zone_middle         <= '0;
      zone_middle_first   <= '0;
      taps_per_bit        <= 8'(TAPS_PER_BIT);
      echo_wait           <= 1'b0;
      echo_departure      <= '0;
      offset_first        <= '0;
      echo_mismatch       <= 1'b0;
      centre_measured     <= '0;
      window_start        <= '0;
      window_armed        <= 1'b0;
      visit_upper         <= 1'b0;
      visit_step          <= '0;
      visit_active        <= 1'b0;
      level               <= '0;
      level_upper         <= 2'd3;
      level_lower         <= 2'd3;
      wrap_active         <= 1'b0;
      reply_offset        <= '0;
      round_trip_bits     <= '0;
      round_trip_taps     <= '0;
      retrain_count       <= 1'b0;
      program_start       <= 1'b0;
    end else begin
      program_start <= 1'b0;
      in_load       <= 1'b0;
      capture       <= 1'b0;
      slip          <= 1'b0;
      slip_back     <= 1'b0;
      retrain_count <= 1'b0;
      if (link_message_sent) begin
        train_request   <= 1'b0;
        link_up_request <= 1'b0;
      end

      case (current)
        // ask the endpoint for the training pattern, drop the compensation
        S_START: begin
          link_up        <= 1'b0;
          train_request  <= 1'b1;
          echo_request   <= 1'b0;
          advance_bits   <= '0;
          output_choice  <= '0;
          return_by_slot <= pace_by_slot;
          centre         <= TAP_HOME;
          align_enable   <= 1'b1;
          second_pass    <= 1'b0;
          slots          <= '0;
          current        <= S_FLUSH;
        end

        // The advance is taken at slot_tick, so a dropped advance is in force from
        // the second SYNC, and the endpoint realigns to it. The sweep waits for
        // that SYNC or the first one after the output delay is back at tap 0.
        S_FLUSH: begin
          if (out_step)        timer <= 7'(OUT_MOVE_CYCLES - 1);
          else if (timer != 0) timer <= timer - 7'd1;
          if (sync_sent) slots <= 4'd1;
          if (sync_sent && slots[0] && output_taps == output_choice) begin
            in_load   <= 1'b1;
            in_target <= '0;
            current   <= S_HOME;
          end
        end

        // from tap 64 down to tap 0
        S_HOME: begin
          timer          <= '0;
          slots          <= '0;
          return_by_slot <= 1'b0;
          pass_run       <= '0;
          fail_seen      <= 1'b0;
          eye_found      <= 1'b0;
          zone_open      <= 1'b0;
          zone_count     <= '0;
          centre_placed  <= 1'b0;
          probe_run      <= 1'b0;
          align_enable   <= 1'b1;
          if (!in_busy) begin
            probe_run    <= 1'b1;
            probe_window <= 1'b0;
            current      <= S_SWEEP;
          end
        end

        // Probe every tap from 0 to 127. Failing taps separated by fewer than
        // seven passing taps are one transition zone, because jittered edges
        // let single taps pass near the ends of a zone. A zone with seven
        // passing taps on each side is bounded and its middle is a bit
        // boundary. Until the first such zone, the middle of the last run of
        // passing taps with a failing tap on each side is kept instead.
        S_SWEEP: begin
          probe_run <= 1'b1;
          // a failing tap is probed again 16 cycles later, because the start and
          // end of the endpoint's window disturb the 40-bit comparison for ten cycles
          if (timer != 0) begin
            timer     <= timer - 7'd1;
            probe_run <= 1'b0;
          end else if (probe_done && !probe_pass && !retried) begin
            retried   <= 1'b1;
            timer     <= 7'd16;
            probe_run <= 1'b0;
          end else if (probe_done) begin
            retried <= 1'b0;
            if (tap_pass) begin
              sweep_grid <= comma_grid;
              if (!settled)   pass_run   <= pass_run + 3'd1;
              if (!zone_open) zone_start <= in_target;
            end else begin
              pass_run  <= '0;
              last_fail <= in_target;
              fail_seen <= 1'b1;
            end

            if (run_closes) begin
              zone_open  <= 1'b1;
              zone_start <= in_target;
              eye_found  <= fail_seen;
            end
            if (zone_closes) begin
              zone_open  <= 1'b0;
              zone_count <= zone_count == 2'd2 ? 2'd2 : zone_count + 2'd1;
              if (zone_count == 1) zone_middle <= middle_next;
            end
            if (zone_count == 0 && (zone_closes || run_closes && fail_seen))
              zone_middle_first <= middle_next;

            if (in_target == 7'd127) begin
              probe_run <= 1'b0;
              timer     <= 7'd3;
              current   <= S_CENTRE;
            end else begin
              in_target <= tap_sum;
            end
          end
        end

        // centre half a bit from the boundary, inside 14 to 114, or else in
        // the bounded passing run
        S_CENTRE: begin
          if (timer != 0) timer <= timer - 7'd1;
          if (timer == 7'd3) begin
            if (zone_count == 2 && at_least({2'b00, zone_width}, 10'd81) && !at_least({2'b00, zone_width}, 10'd120))
              taps_per_bit <= zone_width;
            if (zone_count == 0 && !eye_found)
              current <= S_WAIT;
          end else if (timer == 0 && !centre_placed && candidate_up_ok) begin
            centre        <= candidate_up;
            in_target     <= candidate_up;
            centre_placed <= 1'b1;
          end else if (timer == 0 && !centre_placed && candidate_down_ok) begin
            centre        <= candidate_down;
            in_target     <= candidate_down;
            centre_placed <= 1'b1;
          end else if (timer == 0 && !centre_placed) begin
            current <= S_WAIT;
          end else if (timer == 0 && !in_busy) begin
            timer        <= 7'd56;
            align_enable <= 1'b1;
            current      <= S_ALIGN;
          end
        end

        // comma alignment at the centre for 40 cycles, then sixteen clean characters
        S_ALIGN: begin
          if (timer[6:4] != 0) begin
            timer <= timer - 7'd1;
            if (timer == 7'd16) align_enable <= 1'b0;
          end else if (rx_valid && !rx_hold) begin
            if (rx_error || rx_control) begin
              current <= S_WAIT;
            end else if (timer == 0) begin
              echo_wait     <= 1'b0;
              echo_mismatch <= 1'b0;
              if (second_pass) begin
                link_up_request <= 1'b1;
                current         <= S_LINK_UP;
              end else begin
                centre_measured <= rx_tap;
                echo_request    <= 1'b1;
                current         <= S_ECHO;
              end
            end else begin
              timer <= timer - 7'd1;
            end
          end
        end

        // four echoes in consecutive timeslots must agree to the bit
        S_ECHO: begin
          if (echo_sent) begin
            echo_request   <= 1'b0;
            echo_wait      <= 1'b1;
            echo_departure <= echo_time;
          end
          if (echo_wait && rx_valid && rx_echo) begin
            echo_wait <= 1'b0;
            slots     <= slots + 4'd1;
            if (slots == 0) offset_first <= echo_offset;
            else if (echo_offset != offset_first) echo_mismatch <= 1'b1;
            if (slots != 4'd3) echo_request <= 1'b1;
          end
          if (echo_wait && sync_sent) begin
            slots   <= '0;
            current <= S_WAIT;
          end
          if (slots == 4'd4) begin
            if (echo_mismatch || rx_tap != centre_measured) begin
              slots   <= '0;
              current <= S_WAIT;
            end else begin
              reply_offset    <= offset_first[9:0];
              round_trip_bits <= offset_first;
              round_trip_taps <= centre_measured;
              program_start   <= 1'b1;
              current         <= S_PROGRAM;
            end
          end
        end

        // choose the setting with more headroom and move the output taps slowly
        S_PROGRAM: begin
          if (program_done) begin
            advance <= advance_calc;
            if (rt_out_of_range) begin
              current <= S_RANGE;
            end else begin
              output_choice <= output_calc;
              current       <= S_SETTLE;
            end
          end
          slots <= '0;
        end

        // wait for the output taps and two SYNCs at the new advance, then sweep
        // again; the timer paces the output moves
        S_SETTLE: begin
          if (out_step)        timer <= 7'(OUT_MOVE_CYCLES - 1);
          else if (timer != 0) timer <= timer - 7'd1;
          if (output_taps == output_choice) begin
            advance_bits <= advance;
            if (sync_sent) slots <= slots + 4'd1;
            if (slots == 4'd2) begin
              second_pass <= 1'b1;
              in_load     <= 1'b1;
              in_target   <= '0;
              centre      <= TAP_HOME;
              current     <= S_HOME;
            end
          end
        end

        S_LINK_UP: begin
          slots <= '0;
          if (!link_up_request && sync_sent) begin
            link_up      <= 1'b1;
            level_upper  <= 2'd3;
            level_lower  <= 2'd3;
            timer        <= 7'(ERROR_LIMIT + 1);
            window_armed <= 1'b0;
            current      <= S_UP;
          end
        end

        // eye tracking and loss detection; the timer counts down the code
        // errors a timeslot may have, slots the timeslots without an idle
        S_UP: begin
          if (rx_valid && !rx_hold && rx_error && timer != 0) timer <= timer - 7'd1;
          if (rx_valid && !rx_hold && rx_idle && !rx_error) slots <= '0;
          if (sync_sent) begin
            timer <= 7'(ERROR_LIMIT + 1);
            if (slots != 4'd3) slots <= slots + 4'd1;
            window_start <= window_sum;
            window_armed <= 1'b1;
            visit_upper  <= !visit_upper;
          end
          if (timer == 0 || slots == 4'd3 || retrain) begin
            link_up       <= 1'b0;
            retrain_count <= 1'b1;
            current       <= S_START;
          end

          if (window_armed && window_due) begin
            window_armed <= 1'b0;
            visit_active <= 1'b1;
            visit_step   <= '0;
            capture      <= 1'b1;
            if (near_low_end || near_high_end) begin
              wrap_active <= 1'b1;
            end else if (visit_upper ? upper_out_of_reach : lower_out_of_reach) begin
              // an edge beyond the end of the tap range is not visited
              wrap_active  <= 1'b0;
              visit_active <= 1'b0;
              if (visit_upper) level_upper <= 2'd3;
              else             level_lower <= 2'd3;
            end else begin
              wrap_active <= 1'b0;
              in_target   <= tap_sum;
            end
          end

          if (visit_active && wrap_active) begin
            case (visit_step)
              // the reference is taken at the old tap before LOADN returns to tap 64
              3'd0: if (!capture && capture_line == 0) begin
                in_load    <= 1'b1;
                in_target  <= tap_sum;
                visit_step <= 3'd1;
              end
              3'd1: if (!in_busy) begin
                slip            <= near_low_end;
                slip_back       <= near_high_end;
                reference_shift <= near_low_end ? 2'd1 : 2'd2;
                centre          <= in_target;
                probe_run       <= 1'b1;
                probe_window    <= 1'b1;
                visit_step      <= 3'd2;
              end
              default: if (probe_done) begin
                probe_run       <= 1'b0;
                reference_shift <= 2'd0;
                visit_active    <= 1'b0;
                visit_step      <= 3'd0;
                if (!probe_pass || !at_least({3'b000, centre}, 10'd4) || at_least({3'b000, centre}, 10'd124)) begin
                  link_up       <= 1'b0;
                  retrain_count <= 1'b1;
                  current       <= S_START;
                end
              end
            endcase
          end else if (visit_active) begin
            case (visit_step)
              3'd0, 3'd2, 3'd4: if (!in_busy) begin
                probe_run    <= 1'b1;
                probe_window <= 1'b1;
                visit_step   <= visit_step + 3'd1;
              end
              3'd1, 3'd3, 3'd5: if (probe_done) begin
                probe_run <= 1'b0;
                if (probe_pass) begin
                  level      <= visit_step == 3'd1 ? 2'd3 : visit_step == 3'd3 ? 2'd2 : 2'd1;
                  visit_step <= 3'd6;
                end else if (visit_step == 3'd5) begin
                  level      <= 2'd0;
                  visit_step <= 3'd6;
                end else begin
                  in_target  <= tap_sum;
                  visit_step <= visit_step + 3'd1;
                end
              end
              3'd6: begin
                if (visit_upper) level_upper <= level;
                else             level_lower <= level;
                visit_step <= 3'd7;
              end
              default: begin
                // one tap away from an edge nearer than 24 taps
                if ((level_upper == 0) != (level_lower == 0))
                  centre <= centre + {{6{level_upper == 0}}, 1'b1};
                visit_step   <= 3'd0;
                visit_active <= 1'b0;
              end
            endcase
          end
          if (!visit_active && !window_armed) in_target <= centre;

          // the window carries K28.5 only, so comma alignment may follow a jump of our SYNC schedule
          align_enable <= visit_active && !rx_hold;
        end

        // a failed step retries after sixteen timeslots
        S_WAIT, S_RANGE: begin
          probe_run     <= 1'b0;
          echo_request  <= 1'b0;
          link_up       <= 1'b0;
          if (sync_sent) slots <= slots + 4'd1;
          if (sync_sent && slots == 4'(RETRY_SLOTS - 1)) begin
            retrain_count <= 1'b1;
            current       <= S_START;
          end
        end

        default: current <= S_START;
      endcase

      if (retrain && current != S_UP) current <= S_START;
    end
  end

endmodule
