package fragment_log_pkg;

  typedef enum int {
    FRAG_SENT,       // complete on the line, from K27.7 to K29.7
    FRAG_ABORTED,    // started, cut by a link drop or a return to training
    FRAG_NOT_SENT    // SYNC received, but the endpoint could not send
  } fragment_state_e;

  class fragment_record;
    int              port;
    logic [31:0]     ts;            // timeslot number of the SYNC that triggered it
    logic [31:0]     header_ts;     // as sent, differs from ts after an injected bit error
    logic [7:0]      endpoint;      // endpoint number field as sent
    int              length;        // payload bytes actually sent
    logic [15:0]     header_length; // length field as sent
    logic [7:0]      payload[$];
    logic [31:0]     crc;           // as sent
    bit              crc_injected;
    bit              ts_injected;
    bit              length_injected;
    int              code_error_at = -1;  // payload byte sent as an invalid code
    fragment_state_e state;
    realtime         sync_time;     // K28.1 first bit at the endpoint pin, ps
    realtime         start_time;    // first bit of K27.7 at the endpoint pin, ps
    realtime         end_time;      // last bit of K29.7 at the endpoint pin, ps

    // record flags the concentrator must report for this fragment
    function logic [7:0] expected_flags();
      logic [7:0] flags = 0;
      if (state != FRAG_SENT) begin
        flags[0] = 1;
        return flags;
      end
      if (code_error_at >= 0) begin
        flags[1] = 1;
        return flags;
      end
      if (crc_injected || ts_injected || length_injected) flags[1] = 1;
      if (ts_injected || length_injected) flags[2] = 1;
      return flags;
    endfunction

    // a code error ends the record at the byte before it
    function int delivered_length();
      return code_error_at >= 0 ? code_error_at : length;
    endfunction

    function string describe();
      return $sformatf("port %0d ts %08x len %0d state %s flags %02x", port, ts, length,
                       state.name(), expected_flags());
    endfunction
  endclass

  class fragment_log;
    static fragment_record entries[16][$];
    static int             total[16];

    static function void add(fragment_record record);
      entries[record.port].push_back(record);
      total[record.port]++;
    endfunction

    // oldest record of a port, removed from the log
    static function fragment_record pop(int port);
      if (entries[port].size() == 0) return null;
      return entries[port].pop_front();
    endfunction

    // record of a port for a timeslot, left in the log
    static function fragment_record find(int port, logic [31:0] ts);
      foreach (entries[port][i])
        if (entries[port][i].ts == ts) return entries[port][i];
      return null;
    endfunction

    // removes every record of a port up to and including a timeslot
    static function int retire(int port, logic [31:0] ts);
      int n = 0;
      while (entries[port].size() > 0 && $signed(entries[port][0].ts - ts) <= 0) begin
        void'(entries[port].pop_front());
        n++;
      end
      return n;
    endfunction

    static function int pending(int port);
      return entries[port].size();
    endfunction
  endclass

endpackage
