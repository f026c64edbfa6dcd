package tb_env_pkg;

  import concentrator_pkg::*;

  localparam int EPS = 16;

  typedef enum int {MASTER_NORMAL, MASTER_HELD, MASTER_NOISE} master_mode_e;
  typedef enum int {RSP_NORMAL, RSP_LATE, RSP_NEVER} response_mode_e;

  // run settings, from tb_top
  int     slot_chars = SLOT_CHARS;
  real    latency_tol_ps = 1250.0;
  real    repeat_tol_ps = 260.0;
  real    clock_phase_tol_ps = 260.0;
  real    clock_phase_fault_ps = 0.0;
  real    device_constant_ps;
  real    spread_limit_ps = 2500.0;
  real    echo_tol_ps = 1250.0;
  real    holdover_tol_ppm = 10.0;
  int     loss_grace_slots = 3;
  int     latency_skip = 0;
  bit     verbose;

  // master settings
  real          master_ppm;
  real          master_period_ps = 2500.0;
  master_mode_e master_mode = MASTER_NORMAL;
  bit           master_hold_value;
  logic [7:0]   master_flags = 8'h00;
  logic [31:0]  master_ts_start = '0;
  real          master_phase_jump_ps;
  bit           master_corrupt_next;
  bit           master_renumber_next;
  int           master_echo_every = 4;
  logic [7:0]   master_messages[$][$];
  int           master_down_ps = 3000;
  int           master_up_ps = 3000;
  int           master_eye_taps;

  // master records, by timeslot number
  real          master_sync_time[logic [31:0]];
  logic [7:0]   master_sync_flags[logic [31:0]];
  master_mode_e master_sync_mode[logic [31:0]];
  bit           master_sync_corrupted[logic [31:0]];
  bit           master_sync_renumbered[logic [31:0]];
  logic [31:0]  master_last_ts = '0;
  bit           master_started;
  real          master_fault_start = -1.0;
  real          master_restore_time = -1.0;
  int           master_restores;
  int           master_echo_sent;
  int           master_echo_replies;
  int           master_echo_unlocked;
  int           master_echo_faulted;
  int           master_status_seen;
  logic [31:0]  master_status_last = '0;
  real          master_echo_sent_time;
  real          master_char_pin_time = -1.0;

  // fast control and address assignment as sent by the master
  logic [7:0]   fast_sent_cmd[$];
  real          fast_sent_time[$];
  logic [31:0]  assign_base = '0;
  logic [7:0]   assign_size_log2 = '0;
  bit           assign_sent;

  // endpoint settings, per port
  real            ep_rate_mbps[EPS];
  bit             ep_full_rate[EPS];
  int             ep_inject_crc[EPS];
  int             ep_inject_ts[EPS];
  int             ep_inject_length[EPS];
  bit             ep_drop[EPS];
  bit             ep_short_fault[EPS];
  bit             ep_auto_up[EPS];
  response_mode_e ep_response_mode[EPS];
  int             ep_response_delay_ps[EPS];
  int             ep_response_late_slots = 5;
  int             cable_down_ps[EPS];
  int             cable_up_ps[EPS];
  bit             cable_cut[EPS];
  int             cable_drift_ps[EPS];
  int             hub_extra_ps[EPS];
  int             ep_fragment_length[EPS];  // payload bytes of every fragment when above 0, beyond the usual cap
  int             ep_inject_code[EPS];      // k + 1: the next fragment gets an invalid code at payload byte k
  bit             control_watch;            // judge every K28.1, K28.2 and K28.6 an up endpoint decodes

  // endpoint state, per port
  bit           ep_up[EPS];
  int           ep_link_ups[EPS];
  int           ep_link_downs[EPS];
  real          ep_up_time[EPS];
  real          ep_link_history[EPS][$];  // times of every link change, up first
  int           ep_syncs_up[EPS];
  bit           ep_prev_valid[EPS];
  logic [31:0]  ep_prev_ts[EPS] = '{default: '0};
  logic [7:0]   ep_prev_flags[EPS] = '{default: '0};
  real          last_timed_sync;
  real          timed_run_start;
  real          ep_last_timed[EPS];
  real          last_link_change;
  real          dut_reset_time = -1.0e30;
  logic [7:0]   ep_fast_cmd[EPS][$];
  real          ep_fast_time[EPS][$];
  logic [31:0]  ep_window_base[EPS] = '{default: '0};
  logic [7:0]   ep_window_log2[EPS] = '{default: '0};
  bit           ep_window_valid[EPS];
  int           ep_jumps[EPS];
  int           ep_echo_requests[EPS];
  int           ep_fragments[EPS];
  int           echo_judged;
  int           echo_judged_stepped;
  real          echo_worst_ps;
  real          echo_fault_ps;

  // PLL steps, and the SYNC departures of every timed timeslot at the port pins
  real          step_group_times[$];
  real          step_pulse_times[$];
  real          step_quiet_fault_ps;
  real          departure_first[logic [31:0]];
  real          departure_last[logic [31:0]];
  string        step_quiet_summary;

  // port sampling taps and input wraps
  int           port_tap_now[EPS];
  int           port_tap_low[EPS];
  int           port_tap_high[EPS];
  int           port_tap_at_up[EPS][$];
  int           port_wraps[EPS];
  bit           port_tap_up[EPS];
  bit           trace_ports[EPS];

  // every SYNC received by an endpoint, with the pin time of its K28.1's first bit
  typedef struct {
    logic [31:0] ts;
    logic [7:0]  flags;
    real         time_ps;
    bit          crc_ok;
    bit          up;
  } sync_arrival_t;
  sync_arrival_t sync_arrivals[EPS][$];

  // register requests seen by the endpoints, for the host model
  typedef struct {
    int          port;
    logic [7:0]  tag;
    logic [7:0]  op;
    logic [31:0] addr;
    logic [31:0] data;
    real         time_ps;
  } reg_request_t;
  reg_request_t reg_requests[$];

  // holdover span per port, untimed SYNCs with exact spacing
  real          hold_first_time[EPS];
  logic [31:0]  hold_first_ts[EPS] = '{default: '0};
  real          hold_last_time[EPS];
  logic [31:0]  hold_last_ts[EPS] = '{default: '0};
  bit           hold_open[EPS];
  real          hold_spans_ppm[$];

  // epochs: a board or lane reset, a master relock, or a retrain of the port
  int           global_epoch;
  real          epoch_sum[int];
  int           epoch_count[int];
  real          latency_min[EPS];
  real          latency_max[EPS];

  // phase of char_clk_out against the master characters at the master_rx pin, per epoch
  real          clock_phase_ref = -1.0;
  real          clock_timed_start;
  int           clock_timed_epoch = -1;
  real          clock_phase_sum[int];
  real          clock_phase_low[int];
  real          clock_phase_high[int];
  int           clock_phase_count[int];

  // spread per master timeslot
  real          spread_min[logic [31:0]];
  real          spread_max[logic [31:0]];
  int           spread_ports[logic [31:0]];
  int           spread_full_slots;
  real          spread_worst;
  real          offset_sum;
  int           offset_count;

  // check bookkeeping
  int           check_pass[string];
  int           check_fail[string];
  string        check_first[string];
  string        required[$];
  string        failures[$];

  function automatic void check(string name, bit ok, string message = "");
    if (!check_pass.exists(name)) begin
      check_pass[name] = 0;
      check_fail[name] = 0;
    end
    if (ok) begin
      check_pass[name]++;
      return;
    end
    check_fail[name]++;
    if (check_fail[name] == 1) check_first[name] = message;
    if (check_fail[name] <= 5)
      $display("[%0t] check %s failed: %s", $realtime, name, message);
  endfunction

  function automatic void require(string name);
    required.push_back(name);
  endfunction

  function automatic real slot_ps();
    return slot_chars * 10.0 * master_period_ps;
  endfunction

  function automatic real latency_ps();
    return LATENCY_BITS * master_period_ps;
  endfunction

  function automatic void new_epoch(string why);
    global_epoch++;
    for (int p = 0; p < EPS; p++) ep_prev_valid[p] = 0;
    if (verbose) $display("[%0t] epoch %0d: %s", $realtime, global_epoch, why);
  endfunction

  // master side
  function automatic void master_sync(logic [31:0] ts, real time_ps, bit corrupted, bit renumbered);
    master_sync_time[ts] = time_ps;
    master_sync_flags[ts] = master_flags;
    master_sync_mode[ts] = master_mode;
    master_sync_corrupted[ts] = corrupted;
    master_sync_renumbered[ts] = renumbered;
    master_last_ts = ts;
    master_started = 1;
  endfunction

  function automatic void set_master_mode(master_mode_e mode);
    if (mode != MASTER_NORMAL && master_mode == MASTER_NORMAL) master_fault_start = $realtime;
    if (mode == MASTER_NORMAL && master_mode != MASTER_NORMAL) begin
      master_restore_time = $realtime;
      master_restores++;
    end
    master_mode = mode;
    if (mode == MASTER_NORMAL) new_epoch("master restored");
  endfunction

  function automatic void master_echo_reply(real reply_pin_ps);
    real turnaround = reply_pin_ps - master_echo_sent_time;
    real expected = ECHO_TURN_BITS * master_period_ps;
    master_echo_replies++;
    // the turnaround is fixed only while the board reports its master locked (links chapter, master link)
    if (!master_status_last[0]) begin
      master_echo_unlocked++;
      return;
    end
    // The model sends no request while it holds its line or sends noise, so a
    // reply then answers noise decoded as a request before the loss is seen.
    if (master_mode != MASTER_NORMAL) begin
      master_echo_faulted++;
      return;
    end
    check("master_echo_turnaround", turnaround > expected - echo_tol_ps && turnaround < expected + echo_tol_ps,
          $sformatf("turnaround %.1f ps, expected %.1f ps", turnaround, expected));
  endfunction

  // the master timeslot whose SYNC left nearest to a given time
  function automatic bit master_match(real time_ps, output logic [31:0] ts);
    logic [31:0] guess;
    real best = 1.0e30;
    bit found = 0;
    if (!master_started) return 0;
    guess = master_last_ts - 32'($rtoi((master_sync_time[master_last_ts] - time_ps) / slot_ps() + 0.5));
    for (int d = -2; d <= 2; d++) begin
      logic [31:0] candidate = guess + 32'(d);
      real distance;
      real candidate_time;
      // An untimed SYNC can be nearest to the master SYNC that is still to come,
      // because half a timeslot can exceed L. Its time follows from the last one.
      if (master_sync_time.exists(candidate)) candidate_time = master_sync_time[candidate];
      else if (candidate == master_last_ts + 32'd1) candidate_time = master_sync_time[master_last_ts] + slot_ps();
      else continue;
      distance = candidate_time - time_ps;
      if (distance < 0) distance = -distance;
      if (distance < best) begin
        best = distance;
        ts = candidate;
        found = 1;
      end
    end
    return found && best < slot_ps() / 2.0;
  endfunction

  // master fault state at a timeslot: 0 normal, 1 inside the detection grace, 2 lost
  function automatic int master_fault_at(logic [31:0] ts);
    if (master_sync_mode[ts] == MASTER_NORMAL) return 0;
    if (master_sync_time[ts] < master_fault_start + loss_grace_slots * slot_ps()) return 1;
    return 2;
  endfunction

  // endpoint side
  function automatic void ep_link_up(int port, logic [7:0] number);
    check("link_up_port_number", number == 8'(port), $sformatf("port %0d got LINK_UP for %0d", port, number));
    if (!ep_up[port]) ep_link_history[port].push_back($realtime);
    ep_up[port] = 1;
    ep_link_ups[port]++;
    ep_up_time[port] = $realtime;
    ep_syncs_up[port] = 0;
    ep_prev_valid[port] = 0;
    last_link_change = $realtime;
    if (verbose) $display("[%0t] port %0d up", $realtime, port);
  endfunction

  function automatic void ep_link_down(int port, string why);
    if (ep_up[port] && verbose) $display("[%0t] port %0d down: %s", $realtime, port, why);
    if (ep_up[port]) begin
      ep_link_downs[port]++;
      ep_link_history[port].push_back($realtime);
    end
    ep_up[port] = 0;
    ep_prev_valid[port] = 0;
    hold_open[port] = 0;
    last_link_change = $realtime;
  endfunction

  function automatic int epoch_key(int port);
    return global_epoch * 4096 + port * 256 + (ep_link_ups[port] % 256);
  endfunction

  function automatic void close_holdover(int port);
    real ppm;
    int unsigned slots = hold_last_ts[port] - hold_first_ts[port];
    if (!hold_open[port]) return;
    hold_open[port] = 0;
    if (slots < 4) return;
    ppm = ((hold_last_time[port] - hold_first_time[port]) / (slots * slot_ps()) - 1.0) * 1.0e6;
    hold_spans_ppm.push_back(ppm);
    check("holdover_frequency", ppm < holdover_tol_ppm && ppm > -holdover_tol_ppm,
          $sformatf("port %0d slot period off by %.2f ppm over %0d untimed slots", port, ppm, slots));
  endfunction

  function automatic void ep_sync(int port, logic [31:0] ts, logic [7:0] flags, real time_ps,
                                  bit crc_ok, longint bits_since_previous);
    logic [31:0] master_ts;
    bit matched;
    int fault;
    real latency;
    real expected;
    int key;
    bit untimed = flags[SYNC_UNTIMED];
    bit jump = flags[SYNC_JUMP];
    bit mismatch = flags[2];
    bit after_jump = ep_prev_valid[port] && ep_prev_flags[port][SYNC_JUMP];

    sync_arrivals[port].push_back('{ts, flags, time_ps, crc_ok, ep_up[port]});
    check("sync_crc", crc_ok, $sformatf("port %0d SYNC CRC-8 error", port));
    if (!crc_ok || !ep_up[port]) return;
    ep_syncs_up[port]++;

    // spacing and sequence while up; the jump slot is longer, by less than a timeslot
    if (ep_prev_valid[port] && !after_jump) begin
      check("sync_spacing", bits_since_previous == slot_chars * 10,
            $sformatf("port %0d SYNC %08x after %0d bits", port, ts, bits_since_previous));
    end
    if (ep_prev_valid[port] && after_jump) begin
      check("sync_spacing", bits_since_previous >= slot_chars * 10 && bits_since_previous < slot_chars * 20,
            $sformatf("port %0d jump timeslot of %0d bits", port, bits_since_previous));
    end
    if (ep_prev_valid[port] && !jump && !mismatch) begin
      check("sync_sequence", ts == ep_prev_ts[port] + 1,
            $sformatf("port %0d SYNC %08x after %08x", port, ts, ep_prev_ts[port]));
    end
    if (jump) ep_jumps[port]++;

    matched = master_match(time_ps - latency_ps(), master_ts);
    check("sync_matched", matched, $sformatf("port %0d SYNC %08x has no master SYNC near it", port, ts));
    if (!matched) begin
      ep_prev_valid[port] = 1;
      ep_prev_ts[port] = ts;
      ep_prev_flags[port] = flags;
      return;
    end
    fault = master_fault_at(master_ts);

    // holdover span, cut by anything that is not an exactly spaced untimed SYNC
    if (untimed && fault == 2 && !jump && ep_prev_valid[port] && bits_since_previous == slot_chars * 10) begin
      if (!hold_open[port]) begin
        hold_open[port] = 1;
        hold_first_time[port] = time_ps;
        hold_first_ts[port] = ts;
      end
      hold_last_time[port] = time_ps;
      hold_last_ts[port] = ts;
    end else begin
      close_holdover(port);
    end

    if (fault == 2)
      check("untimed_in_holdover", untimed, $sformatf("port %0d SYNC %08x timed while the master is lost", port, ts));
    if (fault == 0 && master_sync_flags[master_ts][SYNC_UNTIMED])
      check("untimed_copied", untimed, $sformatf("port %0d SYNC %08x lost the master's untimed flag", port, ts));
    // a bit error fails the CRC-8, so that SYNC may be replaced by the flywheel without the flag
    if (fault == 0 && !jump && !untimed && !master_sync_corrupted[master_ts])
      check("mismatch_flag", mismatch == master_sync_renumbered[master_ts],
            $sformatf("port %0d SYNC %08x mismatch flag %0d, master sent %s number", port, ts,
                      mismatch, master_sync_renumbered[master_ts] ? "a wrong" : "the right"));
    if (!untimed) begin
      if (time_ps - last_timed_sync > 1.5 * slot_ps()) timed_run_start = time_ps;
      if (clock_timed_epoch != global_epoch && time_ps > dut_reset_time + 2.0 * latency_ps()
          && time_ps > master_restore_time + 2.0 * latency_ps()) begin
        clock_timed_epoch = global_epoch;
        clock_timed_start = time_ps;
      end
      last_timed_sync = time_ps;
      ep_last_timed[port] = time_ps;
    end

    if (!untimed && !jump && fault == 0 && ep_syncs_up[port] > latency_skip) begin
      check("sync_ts_match", ts == master_ts,
            $sformatf("port %0d SYNC %08x, master sent %08x%s", port, ts, master_ts,
                      master_sync_corrupted[master_ts] ? " with a corrupted number" : ""));
      latency = time_ps - master_sync_time[master_ts];
      expected = latency_ps() + device_constant_ps + (cable_down_ps[port] - cable_up_ps[port]) / 2.0;
      if (verbose && port == 0) $display("[%0t] port 0 SYNC %08x latency %.1f ps", $realtime, ts, latency);
      offset_sum += latency - expected + device_constant_ps;
      offset_count++;
      check("sync_latency", latency > expected - latency_tol_ps && latency < expected + latency_tol_ps,
            $sformatf("port %0d latency %.1f ps, expected %.1f ps", port, latency, expected));
      key = epoch_key(port);
      if (!epoch_sum.exists(key)) begin
        epoch_sum[key] = 0;
        epoch_count[key] = 0;
      end
      epoch_sum[key] += latency;
      if (!departure_first.exists(master_ts) || time_ps - cable_down_ps[port] < departure_first[master_ts])
        departure_first[master_ts] = time_ps - cable_down_ps[port];
      if (!departure_last.exists(master_ts) || time_ps - cable_down_ps[port] > departure_last[master_ts])
        departure_last[master_ts] = time_ps - cable_down_ps[port];
      epoch_count[key]++;
      if (latency_min[port] == 0 || latency < latency_min[port]) latency_min[port] = latency;
      if (latency > latency_max[port]) latency_max[port] = latency;

      if (!spread_ports.exists(master_ts)) begin
        spread_min[master_ts] = time_ps;
        spread_max[master_ts] = time_ps;
        spread_ports[master_ts] = 0;
      end
      if (time_ps < spread_min[master_ts]) spread_min[master_ts] = time_ps;
      if (time_ps > spread_max[master_ts]) spread_max[master_ts] = time_ps;
      spread_ports[master_ts]++;
      if (spread_ports[master_ts] == EPS) begin
        real spread = spread_max[master_ts] - spread_min[master_ts];
        spread_full_slots++;
        if (spread > spread_worst) spread_worst = spread;
        check("sync_spread", spread < spread_limit_ps,
              $sformatf("SYNC %08x spread %.1f ps over sixteen endpoints", master_ts, spread));
      end
    end

    ep_prev_valid[port] = 1;
    ep_prev_ts[port] = ts;
    ep_prev_flags[port] = flags;
  endfunction

  // Edges count from one timeslot after the first timed SYNC of the epoch, and the jump timeslot after a lock
  // can last nearly two. Every phase is folded into one character and taken relative to the first edge, so
  // the mean of an epoch does not jump at the wrap of the character.
  function automatic void char_clock_edge(real time_ps);
    real period = 10.0 * master_period_ps;
    real phase;
    bit settled = master_mode == MASTER_NORMAL && master_char_pin_time >= 0 && clock_timed_epoch == global_epoch
                  && clock_timed_start > dut_reset_time && time_ps - clock_timed_start > slot_ps()
                  && time_ps - last_timed_sync < 2 * slot_ps();
    if (!settled) return;
    phase = time_ps + clock_phase_fault_ps * global_epoch - master_char_pin_time;
    phase -= $floor(phase / period) * period;
    if (clock_phase_ref < 0) clock_phase_ref = phase;
    phase -= clock_phase_ref;
    if (phase >= period / 2) phase -= period;
    if (phase < -period / 2) phase += period;
    if (!clock_phase_count.exists(global_epoch)) begin
      clock_phase_sum[global_epoch] = 0;
      clock_phase_count[global_epoch] = 0;
      clock_phase_low[global_epoch] = phase;
      clock_phase_high[global_epoch] = phase;
    end
    clock_phase_sum[global_epoch] += phase;
    clock_phase_count[global_epoch]++;
    if (phase < clock_phase_low[global_epoch]) clock_phase_low[global_epoch] = phase;
    if (phase > clock_phase_high[global_epoch]) clock_phase_high[global_epoch] = phase;
  endfunction

  // STATUS from the concentrator, judged only when nothing changed for two timeslots
  function automatic void master_status(logic [31:0] word);
    logic [15:0] up_mask;
    bit settled = $realtime - last_link_change > 2 * slot_ps() && master_mode == MASTER_NORMAL
                  && $realtime - last_timed_sync < 2 * slot_ps() && $realtime - timed_run_start > 2 * slot_ps();
    master_status_seen++;
    master_status_last = word;
    for (int p = 0; p < EPS; p++) up_mask[p] = ep_up[p];
    if (settled && up_mask != 0)
      check("upstream_status", word[0] && !word[1] && word[23:8] == up_mask,
            $sformatf("STATUS %08x with ports up %04x", word, up_mask));
  endfunction

  // The quiet interval runs from ten characters before the expected K28.1 to frame 41 after it, timed by
  // the receiver behind its input pipeline, so a group may start up to 16 bits into the interval as seen
  // at the pin. A step must not land between the first and the last SYNC departure of the timeslot.
  function automatic void step_quiet_checks();
    int group = 0;
    int pulse = 0;
    int timeslots = 0;
    real nearest_before = 1.0e30;
    real nearest_after = 1.0e30;
    foreach (departure_first[ts]) begin
      real expected = master_sync_time[ts] + step_quiet_fault_ps;
      real open = expected - 84.0 * master_period_ps;
      real close = expected + 820.0 * master_period_ps;
      real first = departure_first[ts] + step_quiet_fault_ps - 20_000.0;
      real last = departure_last[ts] + step_quiet_fault_ps;
      bit group_inside = 0;
      bit pulse_inside = 0;
      real group_time;
      real pulse_time;
      while (group < step_group_times.size() && step_group_times[group] < open) group++;
      if (group > 0 && open - step_group_times[group - 1] < nearest_before)
        nearest_before = open - step_group_times[group - 1];
      if (group < step_group_times.size() && step_group_times[group] < close) begin
        group_inside = 1;
        group_time = step_group_times[group];
      end else if (group < step_group_times.size() && step_group_times[group] - close < nearest_after) begin
        nearest_after = step_group_times[group] - close;
      end
      while (pulse < step_pulse_times.size() && step_pulse_times[pulse] < first) pulse++;
      if (pulse < step_pulse_times.size() && step_pulse_times[pulse] <= last) begin
        pulse_inside = 1;
        pulse_time = step_pulse_times[pulse];
      end
      timeslots++;
      check("step_quiet", !group_inside && !pulse_inside,
            group_inside ? $sformatf("step group started %.1f ns after the expected K28.1 of %08x", (group_time - expected) / 1000.0, ts)
                         : $sformatf("PLL step %.1f ns after the first SYNC departure of %08x", (pulse_time - first - 20_000.0) / 1000.0, ts));
    end
    if (timeslots > 0 && step_group_times.size() == 0)
      check("step_quiet", 0, "no PLL step group seen, so the quiet interval was never tested");
    step_quiet_summary = $sformatf("step quiet: %0d timeslots, %0d groups, %0d steps, nearest group start %s ns before and %s ns after the interval",
                                   timeslots, step_group_times.size(), step_pulse_times.size(),
                                   nearest_before < 1.0e29 ? $sformatf("%.1f", nearest_before / 1000.0) : "none",
                                   nearest_after < 1.0e29 ? $sformatf("%.1f", nearest_after / 1000.0) : "none");
  endfunction

  function automatic void port_tap(int port, int tap, bit up);
    if (up && !port_tap_up[port]) begin
      port_tap_at_up[port].push_back(tap);
      port_tap_low[port] = tap;
      port_tap_high[port] = tap;
    end else if (up && tap != port_tap_now[port]) begin
      if (tap - port_tap_now[port] >= 50 || port_tap_now[port] - tap >= 50) begin
        port_wraps[port]++;
        $display("[%0t] port %0d input wrap from tap %0d to %0d", $realtime, port, port_tap_now[port], tap);
      end
      if (tap < port_tap_low[port]) port_tap_low[port] = tap;
      if (tap > port_tap_high[port]) port_tap_high[port] = tap;
    end
    port_tap_up[port] = up;
    port_tap_now[port] = tap;
  endfunction

  function automatic void ep_fast(int port, logic [7:0] cmd);
    ep_fast_cmd[port].push_back(cmd);
    ep_fast_time[port].push_back($realtime);
  endfunction

  function automatic void ep_assign(int port, logic [31:0] base, logic [7:0] size_log2);
    ep_window_base[port] = base;
    ep_window_log2[port] = size_log2;
    ep_window_valid[port] = 1;
  endfunction

  // checks that need the whole run
  function automatic void final_checks();
    for (int p = 0; p < EPS; p++) close_holdover(p);
`ifndef TB_IDEAL_HUB
    step_quiet_checks();
`endif

    // latency per epoch, the same after every reset, relock and retrain
    for (int p = 0; p < EPS; p++) begin
      real low = 1.0e30;
      real high = -1.0e30;
      int epochs = 0;
      foreach (epoch_sum[key]) begin
        real mean;
        if ((key / 256) % 16 != p || epoch_count[key] < 2) continue;
        mean = epoch_sum[key] / epoch_count[key];
        if (mean < low) low = mean;
        if (mean > high) high = mean;
        epochs++;
      end
      if (epochs >= 2)
        check("latency_repeat", high - low <= repeat_tol_ps,
              $sformatf("port %0d mean latency ranges over %.1f ps in %0d epochs", p, high - low, epochs));
    end

    // recovered clock phase, the same in every epoch
    begin
      real low = 1.0e30;
      real high = -1.0e30;
      int epochs = 0;
      foreach (clock_phase_count[epoch]) begin
        real mean;
        if (clock_phase_count[epoch] < 100) continue;
        mean = clock_phase_sum[epoch] / clock_phase_count[epoch];
        if (mean < low) low = mean;
        if (mean > high) high = mean;
        epochs++;
      end
      if (epochs >= 2)
        check("clock_phase_repeat", high - low <= clock_phase_tol_ps,
              $sformatf("char_clk_out mean phase ranges over %.1f ps in %0d epochs", high - low, epochs));
    end

    // fast commands reach every endpoint that was up from the command to its deadline, in order
    foreach (fast_sent_cmd[i]) begin
      real deadline = fast_sent_time[i] + 4 * slot_ps() + latency_ps();
      for (int p = 0; p < EPS; p++) begin
        bit found = 0;
        bit up_throughout = 0;
        foreach (ep_link_history[p][k])
          if (ep_link_history[p][k] <= deadline)
            up_throughout = k % 2 == 0 && ep_link_history[p][k] <= fast_sent_time[i];
        if (!up_throughout) continue;
        foreach (ep_fast_cmd[p][j])
          if (ep_fast_cmd[p][j] == fast_sent_cmd[i] && ep_fast_time[p][j] > fast_sent_time[i]
              && ep_fast_time[p][j] < deadline) found = 1;
        check("fast_cmd_delivered", found, $sformatf("port %0d missed FAST_CMD %02x", p, fast_sent_cmd[i]));
      end
    end
    for (int p = 0; p < EPS; p++)
      for (int j = 1; j < ep_fast_cmd[p].size(); j++)
        check("fast_cmd_order", ep_fast_cmd[p][j] != ep_fast_cmd[p][j - 1],
              $sformatf("port %0d FAST_CMD %02x repeated", p, ep_fast_cmd[p][j]));

    // endpoint windows inside the board range and disjoint
    if (assign_sent) begin
      for (int p = 0; p < EPS; p++) begin
        longint low, high;
        if (!ep_window_valid[p]) continue;
        low = ep_window_base[p];
        high = low + (64'd1 << ep_window_log2[p]);
        check("endpoint_window", low >= assign_base && high <= longint'(assign_base) + (64'd1 << assign_size_log2),
              $sformatf("port %0d window %08x/%0d outside %08x/%0d", p, ep_window_base[p], ep_window_log2[p],
                        assign_base, assign_size_log2));
        for (int q = 0; q < p; q++) begin
          longint other_low, other_high;
          if (!ep_window_valid[q]) continue;
          other_low = ep_window_base[q];
          other_high = other_low + (64'd1 << ep_window_log2[q]);
          check("endpoint_window", high <= other_low || low >= other_high,
                $sformatf("windows of ports %0d and %0d overlap", p, q));
        end
      end
    end
  endfunction

  // prints the summary and returns the verdict
  function automatic bit summary();
    bit pass = 1;
    string reason = "";
    string names[$];

    final_checks();
    foreach (failures[i]) begin
      if (pass) reason = failures[i];
      pass = 0;
    end
    foreach (check_pass[name]) names.push_back(name);
    foreach (required[i]) if (!check_pass.exists(required[i])) names.push_back(required[i]);

    $display("");
    $display("%-26s %10s %8s", "check", "passed", "failed");
    foreach (names[i]) begin
      int passed = check_pass.exists(names[i]) ? check_pass[names[i]] : 0;
      int failed = check_fail.exists(names[i]) ? check_fail[names[i]] : 0;
      $display("%-26s %10d %8d%s", names[i], passed, failed, (passed + failed == 0) ? "  not run" : "");
      if (failed > 0 && pass) begin
        pass = 0;
        reason = $sformatf("%s: %s", names[i], check_first[names[i]]);
      end
    end
    foreach (required[i]) begin
      if (check_pass.exists(required[i]) && check_pass[required[i]] > 0) continue;
      if (pass) reason = $sformatf("required check %s did not run", required[i]);
      pass = 0;
    end

    $display("");
    for (int p = 0; p < EPS; p++)
      $display("port %2d: cable %6d/%6d ps, link ups %0d, downs %0d, fragments %0d, latency %.1f..%.1f ps",
               p, cable_down_ps[p], cable_up_ps[p], ep_link_ups[p], ep_link_downs[p], ep_fragments[p],
               latency_min[p], latency_max[p]);
    for (int p = 0; p < EPS; p++)
      if (port_tap_at_up[p].size() > 0)
        $display("port %2d: sampling tap %0d at the last link up, %0d to %0d while up, %0d input wraps", p,
                 port_tap_at_up[p][$], port_tap_low[p], port_tap_high[p], port_wraps[p]);
    $display("spread: %0d full timeslots, worst %.1f ps", spread_full_slots, spread_worst);
    foreach (epoch_sum[key])
      if (epoch_count[key] >= 2)
        $display("epoch %0d port %0d link %0d: mean latency %.1f ps over %0d SYNCs", key / 4096, (key / 256) % 16,
                 key % 256, epoch_sum[key] / epoch_count[key], epoch_count[key]);
    $display("repeat tolerance %.1f ps, clock phase tolerance %.1f ps", repeat_tol_ps, clock_phase_tol_ps);
    foreach (clock_phase_count[epoch]) begin
      real period = 10.0 * master_period_ps;
      real offset = clock_phase_sum[epoch] / clock_phase_count[epoch];
      real mean = clock_phase_ref + offset;
      mean -= $floor(mean / period) * period;
      $display("epoch %0d clock: phase %.1f ps of %.1f ps after the master character, %.1f to %.1f ps from the mean, over %0d edges",
               epoch, mean, period, clock_phase_low[epoch] - offset, clock_phase_high[epoch] - offset,
               clock_phase_count[epoch]);
    end
    if (offset_count > 0)
      $display("latency: mean offset from L plus half the cable asymmetry %.1f ps over %0d SYNCs",
               offset_sum / offset_count, offset_count);
    $display("master: echo %0d sent %0d replies (%0d before the board reported its lock and %0d during a master fault, not judged), STATUS %0d, restores %0d",
             master_echo_sent, master_echo_replies, master_echo_unlocked, master_echo_faulted, master_status_seen,
             master_restores);
    if (step_quiet_summary != "") $display("%s", step_quiet_summary);
    $display("endpoint echo: %0d judged, %0d of them within one phase step of a large CDR error, worst %.1f ps",
             echo_judged, echo_judged_stepped, echo_worst_ps);
    foreach (hold_spans_ppm[i]) $display("holdover span %0d: %.2f ppm", i, hold_spans_ppm[i]);
    $display("");
    if (pass) $display("PASS");
    else $display("FAIL: %s", reason);
    return pass;
  endfunction

endpackage
