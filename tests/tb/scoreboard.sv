package scoreboard_pkg;

  import concentrator_pkg::*;
  import tb_env_pkg::*;
  import fragment_log_pkg::*;
  import eth_env_pkg::*;
  import ref_model_pkg::*;

  class slot_assembly;
    int          stream;
    logic [31:0] ts;
    logic [7:0]  header[$];
    logic [7:0]  data[$];
    int          next_index;
    int          total;
    real         first_arrival;
    real         last_arrival;
    bit          complete;
  endclass

  slot_assembly current[2];
  logic [31:0]  last_ts[2];
  bit           last_valid[2];
  real          last_arrival[2];
  bit           base_seen[2];
  int           datagrams[2];
  int           slots_checked[2];
  int           records_present[2];
  int           records_missing[2];
  int           loss_flags[2];
  int           slots_discarded[2];
  bit           detail_shown[string];

  // payload bytes for the rates of the summary
  longint       udp_bytes[2];
  longint       record_bytes[2];
  longint       port_bytes[16];
  real          first_datagram[2] = '{-1.0, -1.0};
  real          last_datagram[2];

  // Payload rate over a window of the run, from the last datagram of its first timeslot to that of its last, so
  // the bytes of every timeslot after the first are counted over whole timeslot periods. The delay from the
  // master's SYNC to the last datagram is kept, because a stream that falls behind shows as a growing delay.
  real          window_from = 1.0e30;
  real          window_until = 1.0e30;
  real          window_start[2] = '{-1.0, -1.0};
  real          window_end[2];
  int           window_slots[2];
  longint       window_bytes[16];
  real          window_delay_first[2];
  real          window_delay_min[2];
  real          window_delay_max[2];
  real          window_delay_last[2];

  // completeness sweep over the fragment log
  real          sweep_until[16];
  real          check_from[2] = '{-1.0, -1.0};
  bit           seen[16][longint];
  int           seen_ts[2][logic [31:0]];
  real          complete_slots = 30.0;
  int           swept_sent[16];
  int           swept_excused[16];

  // Buffer fill in bytes, sampled by tb_top on every clk_lane edge: port buffers 0 to 15, builder stores
  // 16 and 17, packet buffers 18 and 19. The peak of each timeslot is kept.
  localparam int FILL_BUFFERS = 20;
  typedef int   fill_row_t[FILL_BUFFERS];
  int           fill_peak[FILL_BUFFERS];
  fill_row_t    fill_history[$];
  real          fill_slot_end[$];

  // arrival of every checked timeslot, for the backlog after a burst
  typedef struct {
    int          stream;
    logic [31:0] ts;
    real         sync_time;
    real         last_arrival;
  } slot_arrival_t;
  slot_arrival_t slot_arrivals[$];

  // payload bytes delivered per fragment, by the SYNC time of the fragment
  int           seen_length[16][longint];

  // Loss is accepted only between these SYNC times, and only with its flag: a truncated record that is a
  // prefix of the fragment, or a missing record.
  real          loss_from = 1.0e30;
  real          loss_until = -1.0;
  bit           flagged[16][longint];
  int           flagged_truncated[2];
  int           flagged_missing[2];
  longint       flagged_bytes[2];

  // Between these SYNC times a fragment sent whole and on time must give a record, truncated at most, and no
  // record may carry the late flag.
  real          whole_from = 1.0e30;
  real          whole_until = -1.0;

  function automatic bit loss_accepted(fragment_record source);
    return source != null && source.state == FRAG_SENT && source.sync_time >= loss_from
           && source.sync_time <= loss_until;
  endfunction

  function automatic int fill_size(int buffer);
    return buffer < 16 ? 4096 : 16384;
  endfunction

  function automatic string fill_name(int buffer);
    if (buffer < 16) return $sformatf("port %0d buffer", buffer);
    if (buffer < 18) return $sformatf("builder %0d store", buffer - 16);
    return $sformatf("framer %0d packet buffer", buffer - 18);
  endfunction

  // A queue of rows, because Verilator pushed onto a copy when each buffer had a queue of its own.
  function automatic void fill_slot_close(real now);
    fill_slot_end.push_back(now);
    fill_history.push_back(fill_peak);
    for (int b = 0; b < FILL_BUFFERS; b++) fill_peak[b] = 0;
  endfunction

  // highest timeslot peak of a buffer over the closed timeslots from first to last
  function automatic int fill_mark(int buffer, int first, int last);
    int mark = 0;
    for (int i = first; i <= last && i < fill_history.size(); i++)
      if (fill_history[i][buffer] > mark) mark = fill_history[i][buffer];
    return mark;
  endfunction

  // payload bytes sent whole by the endpoints of a port, and delivered, for SYNCs between two times
  function automatic void port_bytes_between(int port, real from, real to_time, output longint sent,
                                             output longint delivered);
    sent = 0;
    delivered = 0;
    foreach (fragment_log::entries[port][i]) begin
      fragment_record record = fragment_log::entries[port][i];
      longint key = longint'(record.sync_time);
      if (record.sync_time < from || record.sync_time > to_time || record.state != FRAG_SENT) continue;
      sent += record.length;
      if (seen_length[port].exists(key)) delivered += seen_length[port][key];
    end
  endfunction

  function automatic void mismatch(string name, string summary, string detail);
    check(name, 0, summary);
    if (!detail_shown.exists(name) && detail != "") begin
      detail_shown[name] = 1;
      $display("%s", detail);
    end
  endfunction

  function automatic string context_bytes(input byte_queue_t b, input int at);
    int from = at < 8 ? 0 : at - 8;
    return $sformatf("bytes %0d..%0d: %s", from, from + 15, hex(b, from, 16));
  endfunction

  function automatic void rate_window(slot_assembly slot, longint slot_bytes[8]);
    int s = slot.stream;
    real delay;
    if (slot.last_arrival < window_from || slot.last_arrival > window_until) return;
    delay = master_sync_time.exists(slot.ts) ? slot.last_arrival - master_sync_time[slot.ts] : -1.0;
    if (window_start[s] < 0) begin
      window_start[s] = slot.last_arrival;
      window_delay_first[s] = delay;
      window_delay_min[s] = delay;
      window_delay_max[s] = delay;
      return;
    end
    window_end[s] = slot.last_arrival;
    window_slots[s]++;
    window_delay_last[s] = delay;
    if (delay < window_delay_min[s]) window_delay_min[s] = delay;
    if (delay > window_delay_max[s]) window_delay_max[s] = delay;
    for (int k = 0; k < 8; k++) window_bytes[8 * s + k] += slot_bytes[k];
  endfunction

  // Records judged on their own, walked by their own lengths, so a mismatch earlier in the timeslot hides none.
  function automatic void record_rules(slot_assembly slot, slot_expect expect_slot);
    int position = 0;
    for (int k = 0; k < 8 && position + 4 <= slot.data.size(); k++) begin
      fragment_record source = expect_slot.records[k].source;
      logic [7:0] flags = slot.data[position + 1];
      int length = int'(get16(slot.data, position + 2));
      string where = $sformatf("stream %0d timeslot %08x port %0d", slot.stream, slot.ts, slot.data[position]);
      if (source != null && source.state == FRAG_SENT && source.sync_time >= whole_from
          && source.sync_time <= whole_until && lateness(source) == 0)
        check("overload_record", !flags[REC_MISSING] && !flags[REC_LATE_BEFORE],
              $sformatf("%s: flags %02x, length %0d, for a fragment of %0d bytes sent whole and on time", where,
                        flags, length, source.length));
      if (source != null && source.state == FRAG_SENT && source.code_error_at >= 0)
        check("code_error_record", !flags[REC_MISSING] && length == source.code_error_at && flags[3:0] == 4'b0010,
              $sformatf("%s: flags %02x, length %0d, for a code error at payload byte %0d", where, flags, length,
                        source.code_error_at));
      position += 4 + (flags[REC_MISSING] ? 0 : (length + 3) / 4 * 4);
    end
  endfunction

  function automatic void compare_slot(slot_assembly slot);
    slot_expect expect_slot = predict_slot(slot.stream, slot.ts, slot.first_arrival);
    int position = 0;
    logic [7:0] masks[3] = '{0, 0, 0};
    logic [7:0] header_flags = slot.header[3];
    string where = $sformatf("stream %0d timeslot %08x", slot.stream, slot.ts);
    bit ok = 1;
    longint slot_bytes[8];

    record_rules(slot, expect_slot);
    for (int k = 0; k < 8 && ok; k++) begin
      record_expect e = expect_slot.records[k];
      int port = 8 * slot.stream + k;
      logic [7:0] flags, expected_flags;
      int length, padded;
      bit missing;
      bit truncated_ok;
      bit missing_accepted;
      string rec_where = $sformatf("%s record %0d (port %0d, slot offset %0d, datagram %0d)", where, k, port,
                                   position, position / DGRAM_DATA_MAX);

      if (position + 4 > slot.data.size()) begin
        mismatch("slot_records", $sformatf("%s: slot data ends before record %0d", where, k),
                 $sformatf("  %s: %0d bytes of slot data", where, slot.data.size()));
        ok = 0;
        break;
      end
      flags = slot.data[position + 1];
      length = int'(get16(slot.data, position + 2));
      padded = (length + 3) / 4 * 4;
      missing = flags[REC_MISSING];
      truncated_ok = !missing && flags[REC_TRUNCATED] && loss_accepted(e.source) && length <= e.source.length;
      if (loss_accepted(e.source)) e.care[REC_LATE_BEFORE] = 0;

      if (slot.data[position] != 8'(port)) begin
        mismatch("record_port", $sformatf("%s: port field %0d", rec_where, slot.data[position]),
                 $sformatf("  %s\n  %s", rec_where, context_bytes(slot.data, position)));
        ok = 0;
        break;
      end

      // missing or present, whichever the prediction allows
      missing_accepted = missing && !e.missing_ok && loss_accepted(e.source);
      if (missing_accepted) begin
        flagged[port][longint'(e.source.sync_time)] = 1;
        flagged_missing[slot.stream]++;
        flagged_bytes[slot.stream] += e.source.length;
      end else if (missing ? !e.missing_ok : !e.present_ok) begin
        mismatch("record_presence", $sformatf("%s: %s, expected %s (%s)", rec_where, missing ? "missing" : "present",
                                              missing ? "the fragment" : "missing", e.why),
                 $sformatf("  %s\n  fragment: %s", rec_where, e.source == null ? "none" : e.source.describe()));
        ok = 0;
      end
      expected_flags = missing ? ((e.flags & 8'h40) | 8'h01) : e.flags;
      if (missing_accepted) expected_flags = 8'h01;
      if (truncated_ok) expected_flags[REC_TRUNCATED] = 1;
      expected_flags[REC_UNTIMED] = header_flags[HDR_UNTIMED];
      expected_flags[REC_JUMP] = header_flags[HDR_JUMP];
      if (((flags ^ expected_flags) & (e.care | 8'h30)) != 0) begin
        mismatch("record_flags", $sformatf("%s: flags %02x, expected %02x under mask %02x", rec_where, flags,
                                           expected_flags, e.care | 8'h30),
                 $sformatf("  %s\n  fragment: %s", rec_where, e.source == null ? "none" : e.source.describe()));
        ok = 0;
      end
      if (flags[7]) check("record_flags", 0, $sformatf("%s: reserved flag bit 7", rec_where));

      if (missing) begin
        check("record_length", length == 0, $sformatf("%s: missing record of %0d bytes", rec_where, length));
        records_missing[slot.stream]++;
      end else if (truncated_ok) begin
        // a truncated record must carry the first bytes of its fragment
        if (position + 4 + padded > slot.data.size()) begin
          mismatch("slot_records", $sformatf("%s: record runs past the slot data", rec_where), "");
          ok = 0;
          break;
        end
        for (int i = 0; i < padded && ok; i++) begin
          logic [7:0] want = i < length ? e.source.payload[i] : 8'h00;
          if (slot.data[position + 4 + i] != want) begin
            mismatch("record_payload", $sformatf("%s: truncated record byte %0d is %02x, expected %02x", rec_where,
                                                 i, slot.data[position + 4 + i], want), "");
            ok = 0;
          end
        end
        if (ok) begin
          flagged[port][longint'(e.source.sync_time)] = 1;
          flagged_truncated[slot.stream]++;
          flagged_bytes[slot.stream] += e.source.length - length;
          record_bytes[slot.stream] += length;
          port_bytes[port] += length;
          slot_bytes[k] = length;
        end
      end else if (e.source != null) begin
        check("record_length", length == e.source.delivered_length(),
              $sformatf("%s: length %0d, the endpoint sent %0d", rec_where, length, e.source.delivered_length()));
        if (length != e.source.delivered_length()) begin
          ok = 0;
          break;
        end
        if (position + 4 + padded > slot.data.size()) begin
          mismatch("slot_records", $sformatf("%s: record runs past the slot data", rec_where), "");
          ok = 0;
          break;
        end
        for (int i = 0; i < padded; i++) begin
          logic [7:0] want = i < length ? e.source.payload[i] : 8'h00;
          logic [7:0] got = slot.data[position + 4 + i];
          if (got != want) begin
            mismatch("record_payload",
                     $sformatf("%s: payload byte %0d is %02x, expected %02x", rec_where, i, got, want),
                     $sformatf("  %s, payload byte %0d (slot offset %0d, datagram %0d byte %0d)\n  received %s\n  expected %s\n  fragment: %s",
                               rec_where, i, position + 4 + i, (position + 4 + i) / DGRAM_DATA_MAX,
                               HDR_BYTES + (position + 4 + i) % DGRAM_DATA_MAX,
                               hex(slot.data, position + 4 + (i < 8 ? 0 : i - 8), 16),
                               hex(e.source.payload, i < 8 ? 0 : i - 8, 16), e.source.describe()));
            ok = 0;
            break;
          end
        end
        if (ok) begin
          seen[port][longint'(e.source.sync_time)] = 1;
          seen_length[port][longint'(e.source.sync_time)] = length;
          records_present[slot.stream]++;
          record_bytes[slot.stream] += length;
          port_bytes[port] += length;
          slot_bytes[k] = length;
          check("record_payload", 1);
        end
      end else begin
        mismatch("record_presence", $sformatf("%s: present with %0d bytes, no fragment was sent", rec_where, length),
                 "");
        ok = 0;
      end

      for (int m = 0; m < 3; m++) masks[m][k] = flags[m];
      position += 4 + (missing ? 0 : padded);
    end

    if (ok) begin
      check("slot_length", position == slot.total,
            $sformatf("%s: records end at %0d, slot data length %0d", where, position, slot.total));
      check("header_masks", slot.header[12] == masks[0] && slot.header[13] == masks[1] && slot.header[14] == masks[2],
            $sformatf("%s: masks %02x %02x %02x, records give %02x %02x %02x", where, slot.header[12],
                      slot.header[13], slot.header[14], masks[0], masks[1], masks[2]));
    end
    check("header_flags", ((header_flags ^ expect_slot.header_flags) & expect_slot.header_care) == 0,
          $sformatf("%s: flags %02x, expected %02x under mask %02x", where, header_flags, expect_slot.header_flags,
                    expect_slot.header_care));
    check("scoreboard_slot", ok, $sformatf("%s: slot data differs from the prediction", where));
    slots_checked[slot.stream]++;
    slot_arrivals.push_back('{slot.stream, slot.ts, expect_slot.sync_time, slot.last_arrival});
    rate_window(slot, slot_bytes);
    if (expect_slot.sync_time >= 0 && check_from[slot.stream] < 0) check_from[slot.stream] = expect_slot.sync_time;
  endfunction

  // a new timeslot: sequence, loss flag and discards
  function automatic void start_slot(int stream, logic [31:0] ts, logic [7:0] flags, real arrival);
    string where = $sformatf("stream %0d timeslot %08x", stream, ts);
    bit loss = flags[HDR_LOSS];
    bit gap_excused;
    excuse_t excuse;

    if (current[stream] != null && !current[stream].complete)
      check("slot_complete", excused_at(arrival) || excused_at(current[stream].first_arrival),
            $sformatf("stream %0d timeslot %08x ended after %0d datagrams", stream, current[stream].ts,
                      current[stream].next_index));

    gap_excused = 0;
    if (last_valid[stream])
      foreach (excuses[i])
        if (excuses[i].stop >= last_arrival[stream] && excuses[i].start <= arrival) gap_excused = 1;

    if (loss) loss_flags[stream]++;
    if (!last_valid[stream]) begin
      check("slot_sequence", 1);
    end else if (renumber_between(last_arrival[stream], arrival) || flags[HDR_JUMP] || flags[HDR_TS_MISMATCH]
                 || !timing_settled(last_arrival[stream]) || !timing_settled(arrival)) begin
      // a lock, relock or renumbering of the master may move the numbering without a discard
      seen_ts[stream].delete();
    end else if (ts == last_ts[stream] + 32'd1) begin
      check("loss_flag", !loss || gap_excused, $sformatf("%s: loss flag without a discard", where));
      check("slot_sequence", 1);
    end else if ($signed(ts - last_ts[stream]) > 0) begin
      slots_discarded[stream] += int'(ts - last_ts[stream]) - 1;
      check("slot_sequence", gap_excused, $sformatf("%s follows %08x outside any discard", where, last_ts[stream]));
      check("loss_flag", loss, $sformatf("%s: %0d timeslots discarded before it, loss flag clear", where,
                                         ts - last_ts[stream] - 1));
    end else begin
      check("slot_sequence", 0, $sformatf("%s follows %08x", where, last_ts[stream]));
    end

    if (seen_ts[stream].exists(ts))
      check("slot_duplicate", 0, $sformatf("%s sent twice", where));
    seen_ts[stream][ts] = 1;
    last_ts[stream] = ts;
    last_valid[stream] = 1;
    last_arrival[stream] = arrival;
  endfunction

  function automatic void datagram(int stream, byte_queue_t payload, real arrival);
    logic [7:0] flags;
    logic [31:0] ts, total, offset, base;
    int index, count;
    string where;
    slot_assembly slot;

    datagrams[stream]++;
    udp_bytes[stream] += payload.size();
    if (first_datagram[stream] < 0) first_datagram[stream] = arrival;
    last_datagram[stream] = arrival;
    if (payload.size() < HDR_BYTES + 1) begin
      check("datagram_header", 0, $sformatf("stream %0d datagram of %0d bytes", stream, payload.size()));
      return;
    end
    flags = payload[3];
    ts = get32(payload, 4);
    index = int'(get16(payload, 8));
    total = get32(payload, 16);
    offset = get32(payload, 20);
    base = get32(payload, 24);
    count = payload.size() - HDR_BYTES;
    where = $sformatf("stream %0d timeslot %08x datagram %0d", stream, ts, index);

    // fixed fields
    check("datagram_header", get16(payload, 0) == HDR_MAGIC && payload[2] == HDR_VERSION
          && payload[10] == 8'(stream) && payload[11] == 8'd8 && payload[15] == 8'h00
          && get32(payload, 28) == 32'h0 && !flags[HDR_CORRECTION] && !flags[7],
          $sformatf("%s: header %s", where, hex(payload, 0, 32)));

    // board base address from the master, once it has arrived
    if (assign_sent && base == assign_base) base_seen[stream] = 1;
    check("datagram_base", base == (assign_sent && base_seen[stream] ? assign_base : 32'h0)
          || (assign_sent && base == assign_base) || (assign_sent && base == previous_assign_base)
          || excused_at(arrival),
          $sformatf("%s: base address %08x", where, base));

    // cutting
    check("datagram_cut", offset == 32'(index) * DGRAM_DATA_MAX && total >= 32 && offset < total
          && count == ((total - offset) > DGRAM_DATA_MAX ? DGRAM_DATA_MAX : int'(total - offset))
          && flags[HDR_FIRST] == (index == 0) && flags[HDR_LAST] == (offset + count == total),
          $sformatf("%s: offset %0d, %0d of %0d bytes, flags %02x", where, offset, count, total, flags));

    if (index == 0) begin
      start_slot(stream, ts, flags, arrival);
      slot = new();
      slot.stream = stream;
      slot.ts = ts;
      slot.header = payload[0:HDR_BYTES - 1];
      slot.total = int'(total);
      slot.first_arrival = arrival;
      current[stream] = slot;
    end else begin
      slot = current[stream];
      if (slot == null || slot.complete || slot.ts != ts || slot.next_index != index) begin
        check("datagram_order", excused_at(arrival), $sformatf("%s out of order", where));
        return;
      end
      check("datagram_repeat", get32(payload, 4) == get32(slot.header, 4) && get32(payload, 12) == get32(slot.header, 12)
            && get32(payload, 16) == get32(slot.header, 16) && get32(payload, 24) == get32(slot.header, 24)
            && ((payload[3] ^ slot.header[3]) & 8'hF3) == 0 && payload[10] == slot.header[10],
            $sformatf("%s: header %s differs from the first %s", where, hex(payload, 0, 32), hex(slot.header, 0, 32)));
    end

    for (int i = HDR_BYTES; i < payload.size(); i++) slot.data.push_back(payload[i]);
    slot.next_index = index + 1;
    if (slot.data.size() >= slot.total) begin
      slot.complete = 1;
      slot.last_arrival = arrival;
      if (slot.data.size() == slot.total) compare_slot(slot);
    end
  endfunction

  // every fragment sent long enough ago must have appeared, unless excused
  function automatic void sweep(real now);
    real limit = now - complete_slots * slot_ps();
    for (int port = 0; port < 16; port++) begin
      int stream = port / 8;
      if (check_from[stream] < 0) continue;
      foreach (fragment_log::entries[port][i]) begin
        fragment_record record = fragment_log::entries[port][i];
        real t = record.sync_time;
        bit excused_record;
        if (t <= sweep_until[port] || t < check_from[stream]) continue;
        if (t > limit) break;
        sweep_until[port] = t;
        if (record.state != FRAG_SENT) continue;
        excused_record = near_link_event(port, t) || lateness(record) != 0;
        foreach (excuses[j])
          if (excuses[j].stop > t - slot_ps() && excuses[j].start < t + complete_slots * slot_ps()) excused_record = 1;
        if (excused_record) begin
          swept_excused[port]++;
          continue;
        end
        swept_sent[port]++;
        check("scoreboard_complete", seen[port].exists(longint'(t)) || flagged[port].exists(longint'(t)),
              $sformatf("port %0d fragment for %08x (SYNC at %0t) never appeared in stream %0d", port, record.ts,
                        longint'(t), stream));
      end
    end
  endfunction

  // bytes per picosecond times 8e6 is Mb/s
  function automatic real rate_mbps(longint bytes, real span_ps);
    return span_ps > 0 ? 8.0e6 * real'(bytes) / span_ps : 0.0;
  endfunction

  function automatic real window_mbps(int port);
    int s = port / 8;
    return window_slots[s] > 0 ? rate_mbps(window_bytes[port], window_end[s] - window_start[s]) : 0.0;
  endfunction

  // rates are averages from the first to the last datagram of the stream
  function automatic void report();
    for (int s = 0; s < 2; s++) begin
      real span = datagrams[s] > 1 ? last_datagram[s] - first_datagram[s] : 0.0;
      $display("stream %0d: %0d datagrams, %0d timeslots checked, %0d records present, %0d missing, %0d loss flags, %0d timeslots discarded",
               s, datagrams[s], slots_checked[s], records_present[s], records_missing[s], loss_flags[s],
               slots_discarded[s]);
      $display("stream %0d rate: %0d UDP payload bytes, %0d record payload bytes in %.3f us, %.1f and %.1f Mb/s",
               s, udp_bytes[s], record_bytes[s], span / 1.0e6, rate_mbps(udp_bytes[s], span),
               rate_mbps(record_bytes[s], span));
      for (int k = 0; k < 8; k++)
        $display("port %2d rate: %0d payload bytes compared, %.1f Mb/s", 8 * s + k, port_bytes[8 * s + k],
                 rate_mbps(port_bytes[8 * s + k], span));
      if (flagged_truncated[s] + flagged_missing[s] > 0)
        $display("stream %0d flagged loss: %0d truncated and %0d missing records, %0d payload bytes", s,
                 flagged_truncated[s], flagged_missing[s], flagged_bytes[s]);
      if (window_slots[s] == 0) continue;
      $display("stream %0d window: %0d timeslots in %.3f us, SYNC to last datagram %.3f us first, %.3f us last, %.3f..%.3f us",
               s, window_slots[s], (window_end[s] - window_start[s]) / 1.0e6, window_delay_first[s] / 1.0e6,
               window_delay_last[s] / 1.0e6, window_delay_min[s] / 1.0e6, window_delay_max[s] / 1.0e6);
      for (int k = 0; k < 8; k++)
        $display("port %2d window rate: %0d payload bytes, %.3f Mb/s", 8 * s + k, window_bytes[8 * s + k],
                 window_mbps(8 * s + k));
    end
  endfunction

endpackage
