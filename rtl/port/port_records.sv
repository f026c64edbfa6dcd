module port_records
  import concentrator_pkg::*;
#(
  parameter int PORT_INDEX = 0,
  parameter int SLOT = SLOT_CHARS
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] now_bits,
  input  logic [15:0] round_trip,        // RT(p) in bits, zero until measured

  // the port's own SYNC schedule
  input  logic        sync_sent,
  input  logic [15:0] sync_time,
  input  logic [31:0] sync_ts,
  input  logic [7:0]  sync_flags,

  // parsed upstream
  input  logic        frag_start,
  input  logic [15:0] frag_time,
  input  logic        payload_valid,
  input  logic [7:0]  payload_byte,
  input  logic        frag_end,
  input  logic        frag_crc_ok,
  input  logic        frag_broken,
  input  logic [31:0] header_ts,
  input  logic [15:0] header_length,
  input  logic [11:0] payload_count,

  // record queue head and words
  output logic        head_valid,
  output logic [31:0] head_ts,
  output logic [7:0]  head_flags,
  output logic [15:0] head_len,
  input  logic        rec_grant,
  output logic        rec_valid,
  output logic [31:0] rec_data,
  output logic        rec_last,

  output logic [15:0] stat_crc_errors,
  output logic [15:0] stat_missing,
  output logic [15:0] stat_late
);

  localparam int BUFFER_WORDS = 1024;

  // the SYNC's mismatch flag rides to the builder in record flag bit 7
  localparam int REC_SYNC_MISMATCH = 7;
  localparam int START_AFTER  = FRAG_START_CHARS * 10 - 40;
  localparam int DEADLINE     = (SLOT + DEADLINE_MARGIN_CHARS) * 10;

  // the deadline is kept as its distance from the start time
  localparam logic [15:0] DEADLINE_AFTER_START = 16'(DEADLINE - START_AFTER);
  localparam logic [15:0] DEADLINE_LAST        = 16'(DEADLINE - START_AFTER + 32767);

  // comparison with a constant in logic, which is smaller than a carry chain
  function automatic logic at_least(input logic [15:0] value, input logic [15:0] limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 16; i++) result = limit[i] ? value[i] && result : value[i] || result;
    return result;
  endfunction

  // port buffer, 1024 words of 32 bits, first byte in bits 31:24. The reader
  // never fetches a word that is being written, so Yosys is told to leave out
  // its read-during-write bypass, here and in the descriptor queue.
  (* no_rw_check *)
  logic [31:0] buffer [BUFFER_WORDS];
  logic        buffer_write;
  logic [9:0]  buffer_write_addr;
  logic [31:0] buffer_write_data;
  logic        buffer_read;
  logic [9:0]  buffer_read_addr;
  logic [31:0] buffer_read_data;

  always_ff @(posedge clk) begin
    if (buffer_write) buffer[buffer_write_addr] <= buffer_write_data;
    if (buffer_read)  buffer_read_data <= buffer[buffer_read_addr];
  end

  // descriptor queue: the timeslot number of each record, whose flags and
  // length are taken from its header word in the buffer
  (* no_rw_check *)
  logic [31:0] descriptors [512];
  logic        desc_write;
  logic [31:0] desc_write_data;
  logic [8:0]  desc_write_ptr;
  logic [8:0]  desc_read_ptr;
  logic        desc_read;
  logic [31:0] desc_read_data;

  always_ff @(posedge clk) begin
    if (desc_write) descriptors[desc_write_ptr] <= desc_write_data;
    if (desc_read)  desc_read_data <= descriptors[desc_read_ptr];
  end

  // The queue pointers step through the 511 states of an LFSR instead of
  // counting, because they are only ever compared for equality. A port
  // holds a few records at a time, far below the 510 this can tell apart.
  function automatic logic [8:0] desc_next(input logic [8:0] pointer);
    return {pointer[7:0], pointer[8] ^ pointer[4]};
  endfunction

  // pending timeslots, oldest in entry 0
  logic        slot_valid [2];
  logic [15:0] slot_start_after [2];
  logic [31:0] slot_number [2];
  logic [7:0]  slot_flags_held [2];
  logic        slot_taken [2];

  logic        deadline_hit;
  logic        deadline_passed;
  logic        start_after1;
  logic        start_after0;
  logic [15:0] sync_reference;
  logic [15:0] start_age;

  assign sync_reference = sync_time + round_trip;
  assign start_age      = now_bits - slot_start_after[0];
  assign deadline_hit   = deadline_passed && slot_valid[0] && !slot_taken[0];
  assign start_after1   = slot_valid[1] && $signed(frag_time - slot_start_after[1]) >= 0;
  assign start_after0   = slot_valid[0] && $signed(frag_time - slot_start_after[0]) >= 0;

  // writer
  typedef enum logic [1:0] {W_IDLE, W_STORE, W_DISCARD} writer_t;

  // A fragment is only ever stored for entry 0. A start judged for entry 1 is
  // either refused or finds entry 1 moved to entry 0 in the same cycle.
  writer_t     writer;
  logic [10:0] commit_ptr;             // next free word
  logic [10:0] word_ptr;               // word after the one being filled
  logic [10:0] read_ptr;               // oldest word still owned by the reader
  logic [10:0] header_addr;
  logic [31:0] word;
  logic [1:0]  word_fill;               // bytes in the word being filled
  logic        truncated;
  logic        late_seen;
  logic        word_write_due;
  logic [9:0]  word_write_addr;
  logic        header_due;
  logic [31:0] header_number;
  logic [7:0]  header_flags;
  logic [11:0] header_bytes;
  logic [9:0]  header_due_addr;
  logic [11:0] stored_bytes;
  logic [7:0]  record_flags;
  logic [7:0]  missing_flags;
  logic [10:0] base_ptr;
  logic [10:0] next_ptr;
  logic        late_event;
  logic [10:0] store_used;
  logic        start_now;
  logic        start_ok;
  logic        store_ok;
  logic        store_byte;
  logic        finishing;
  logic        deadline_now;
  logic        abort_current;

  // Eight words stay free for record headers. The check is registered, which
  // is exact because payload bytes arrive at least two cycles apart.
  assign store_used  = word_ptr - read_ptr;

  // word_ptr already counts a partly filled word, so the limit applies to the
  // first byte of each word only
  always_ff @(posedge clk) begin
    if (rst) store_ok <= 1'b0;
    else     store_ok <= (!at_least(16'(store_used), 16'(BUFFER_WORDS - 8)) || word_fill != 0)
                         && !at_least(16'(stored_bytes), 16'(FRAG_MAX_PAYLOAD));
  end
  assign word_fill  = stored_bytes[1:0];
  assign finishing  = frag_end && writer == W_STORE;

  // Once a byte is refused the rest of the fragment is dropped, even when the
  // reader frees room, so a truncated record is always a prefix of its fragment.
  assign store_byte = payload_valid && writer == W_STORE && store_ok && !truncated;

  // the oldest entry leaves once resolved
  logic keep_oldest;
  logic shifting;
  assign keep_oldest = slot_valid[0] && !slot_taken[0] && !deadline_now;
  assign shifting    = !keep_oldest && slot_valid[1];

  // the deadline comparison is registered, and void for a cycle after the entries move
  always_ff @(posedge clk) begin
    if (rst) deadline_passed <= 1'b0;
    else     deadline_passed <= at_least(start_age, DEADLINE_AFTER_START) && !at_least(start_age, DEADLINE_LAST + 16'd1)
                                && !shifting;
  end

  // a start is judged in its own cycle and acted on in the next
  always_ff @(posedge clk) begin
    if (rst) begin
      start_now <= 1'b0;
      start_ok  <= 1'b0;
    end else begin
      start_now <= frag_start;
      start_ok  <= start_after1 ? !slot_taken[1] && !(slot_valid[0] && !slot_taken[0])
                                : start_after0 && !slot_taken[0];
    end
  end

  // deadlines wait for a cycle without a parser event
  assign deadline_now  = deadline_hit && !frag_start && !start_now && !frag_end && !payload_valid;
  assign abort_current = deadline_now && writer == W_STORE;

  // One incrementer serves a start and a missing record, which never meet.
  // Its input is chosen from the writer state only, to keep the parser events
  // off this path. A start always finds the writer idle or discarding.
  assign base_ptr   = writer == W_STORE ? header_addr : commit_ptr;
  assign next_ptr   = base_ptr + 11'd1;
  assign late_event = (start_now && !start_ok) || abort_current;

  always_comb begin
    record_flags = '0;
    record_flags[REC_UNTIMED]      = slot_flags_held[0][SYNC_UNTIMED];
    record_flags[REC_JUMP]         = slot_flags_held[0][SYNC_JUMP];
    record_flags[REC_CRC_ERROR]    = !frag_crc_ok || frag_broken;
    // a broken fragment was cut short, so its header is not compared
    record_flags[REC_HEADER_ERROR] = !frag_broken
                                     && (header_ts != slot_number[0] || header_length != {4'd0, payload_count});
    record_flags[REC_TRUNCATED]    = truncated;
    record_flags[REC_LATE_BEFORE]  = late_seen;
    record_flags[REC_SYNC_MISMATCH] = slot_flags_held[0][SYNC_MISMATCH];

    missing_flags = '0;
    missing_flags[REC_MISSING]     = 1'b1;
    missing_flags[REC_UNTIMED]     = slot_flags_held[0][SYNC_UNTIMED];
    missing_flags[REC_JUMP]        = slot_flags_held[0][SYNC_JUMP];
    missing_flags[REC_LATE_BEFORE] = late_seen;
    missing_flags[REC_SYNC_MISMATCH] = slot_flags_held[0][SYNC_MISMATCH];
  end

  // payload bytes go straight to their byte lane, and the first byte of a
  // word clears the others, so a partial last word is already padded
  always_ff @(posedge clk) begin
    if (rst)                                  word[31:24] <= '0;
    else if (store_byte && word_fill == 2'd0) word[31:24] <= payload_byte;
  end

  for (genvar lane = 1; lane < 4; lane++) begin : lanes
    always_ff @(posedge clk) begin
      if (rst || (store_byte && word_fill == 2'd0)) word[31 - 8 * lane -: 8] <= '0;
      else if (store_byte && word_fill == 2'(lane)) word[31 - 8 * lane -: 8] <= payload_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writer          <= W_IDLE;
      commit_ptr      <= '0;
      word_ptr        <= '0;
      header_addr     <= '0;
      truncated       <= 1'b0;
      late_seen       <= 1'b0;
      word_write_due  <= 1'b0;
      word_write_addr <= '0;
      header_due      <= 1'b0;
      header_number   <= '0;
      header_flags    <= '0;
      header_bytes    <= '0;
      header_due_addr <= '0;
      stored_bytes    <= '0;
      stat_crc_errors <= '0;
      stat_missing    <= '0;
      stat_late       <= '0;
      for (int i = 0; i < 2; i++) begin
        slot_valid[i]       <= 1'b0;
        slot_start_after[i] <= '0;
        slot_number[i]      <= '0;
        slot_flags_held[i]  <= '0;
        slot_taken[i]       <= 1'b0;
      end
    end else begin
      // a word write waits one cycle behind a header write
      word_write_due <= word_write_due && header_due;
      header_due     <= 1'b0;

      // fragment end: last partial word, then the header over the reserved word
      if (finishing) begin
        writer <= W_IDLE;
        if (word_fill != 0) word_write_due <= 1'b1;
        header_due      <= 1'b1;
        header_due_addr <= header_addr[9:0];
        header_number   <= slot_number[0];
        header_flags    <= record_flags;
        header_bytes    <= stored_bytes;
        commit_ptr      <= word_ptr;
        late_seen       <= 1'b0;
        slot_taken[0]   <= 1'b1;
        if (record_flags[REC_CRC_ERROR]) stat_crc_errors <= stat_crc_errors + 16'd1;
      end else if (frag_end && writer == W_DISCARD) begin
        writer <= W_IDLE;
      end

      // A start on time is stored even when the buffer is full. Its header
      // word comes out of the eight kept free, as a missing record's would,
      // and store_ok refuses the payload, so the record is truncated, not late.
      if (start_now) begin
        if (start_ok) begin
          writer       <= W_STORE;
          header_addr  <= commit_ptr;
          word_ptr     <= next_ptr;
          stored_bytes <= '0;
          truncated    <= 1'b0;
        end else begin
          writer    <= W_DISCARD;
          late_seen <= 1'b1;
        end
      end

      // payload bytes into words
      if (payload_valid && writer == W_STORE && !store_ok) truncated <= 1'b1;
      if (store_byte) begin
        stored_bytes <= stored_bytes + 12'd1;
        if (word_fill == 2'd0) begin
          word_write_addr <= word_ptr[9:0];
          word_ptr        <= word_ptr + 11'd1;
        end
        if (word_fill == 2'd3) word_write_due <= 1'b1;
      end

      // missing record at the deadline, over the fragment still arriving if there is one
      if (deadline_now) begin
        header_due      <= 1'b1;
        header_due_addr <= base_ptr[9:0];
        header_number   <= slot_number[0];
        header_flags    <= missing_flags;
        header_bytes    <= '0;
        commit_ptr      <= next_ptr;
        late_seen       <= abort_current;
        stat_missing    <= stat_missing + 16'd1;
        if (abort_current) writer <= W_DISCARD;
      end

      if (late_event) stat_late <= stat_late + 16'd1;

      // pending timeslots: a new SYNC always joins as entry 1, and entry 0
      // only ever takes entry 1's place once it is resolved
      if (shifting) begin
        slot_valid[0]       <= 1'b1;
        slot_start_after[0] <= slot_start_after[1];
        slot_number[0]      <= slot_number[1];
        slot_flags_held[0]  <= slot_flags_held[1];
        slot_taken[0]       <= slot_taken[1];
        slot_valid[1]       <= 1'b0;
        if (start_now) writer <= W_DISCARD;
      end else if (!keep_oldest) begin
        slot_valid[0] <= 1'b0;
      end
      if (sync_sent) begin
        slot_valid[1]       <= 1'b1;
        slot_start_after[1] <= sync_reference + 16'(START_AFTER);
        slot_number[1]      <= sync_ts;
        slot_flags_held[1]  <= sync_flags;
        slot_taken[1]       <= 1'b0;
      end
    end
  end

  // buffer writes, a header before a waiting payload word
  assign buffer_write      = header_due || word_write_due;
  assign buffer_write_addr = header_due ? header_due_addr : word_write_addr;
  assign buffer_write_data = header_due ? {8'(PORT_INDEX), header_flags, 4'd0, header_bytes} : word;
  assign desc_write        = header_due;
  assign desc_write_data   = header_number;

  // reader: head descriptor and header word, then on a grant the header word
  // and the payload words at one per cycle through the buffer's output register
  logic        head_loading;
  logic        head_opening;
  logic        accept;
  logic        sending;
  logic [10:0] fetch_ptr;
  logic [10:0] fetch_bytes;            // payload bytes not yet fetched
  logic        fetch_active;
  logic        fetch_last;
  logic        fetch;
  logic        read_valid;
  logic        read_last;
  logic        move;

  // The next descriptor is read once the last payload word has been fetched.
  // Its header word replaces that word in the buffer output register in the
  // cycle the word moves on, and the next head follows two cycles after
  // rec_last.
  assign accept     = rec_grant && head_valid;
  assign move       = read_valid && (accept || sending);
  assign fetch      = fetch_active && (accept || sending);
  assign desc_read  = !head_valid && !head_loading && !head_opening && !fetch_active && (!read_valid || move)
                      && desc_write_ptr != desc_read_ptr;
  assign fetch_last = !at_least(16'(fetch_bytes), 16'd5);
  assign buffer_read      = fetch || desc_read;
  assign buffer_read_addr = fetch_ptr[9:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write_ptr <= 9'd1;
      desc_read_ptr  <= 9'd1;
      head_loading   <= 1'b0;
      head_opening   <= 1'b0;
      head_valid     <= 1'b0;
      head_ts        <= '0;
      head_flags     <= '0;
      head_len       <= '0;
      sending        <= 1'b0;
      read_ptr       <= '0;
      fetch_ptr      <= '0;
      fetch_bytes    <= '0;
      fetch_active   <= 1'b0;
      read_valid     <= 1'b0;
      read_last      <= 1'b0;
      rec_valid      <= 1'b0;
      rec_data       <= '0;
      rec_last       <= 1'b0;
    end else begin
      if (desc_write) desc_write_ptr <= desc_next(desc_write_ptr);
      if (desc_read) begin
        desc_read_ptr <= desc_next(desc_read_ptr);
        head_loading  <= 1'b1;
      end

      // the head is registered before its length is used
      if (head_loading) begin
        head_loading <= 1'b0;
        head_opening <= 1'b1;
        head_ts      <= desc_read_data;
        head_flags   <= buffer_read_data[23:16];
        head_len     <= buffer_read_data[15:0];
        fetch_bytes  <= buffer_read_data[10:0];
      end
      if (head_opening) begin
        head_opening <= 1'b0;
        head_valid   <= 1'b1;
        fetch_active <= head_len != 16'd0;
        read_last    <= head_len == 16'd0;
      end

      // the header word with the descriptor, then four payload bytes per word
      if (fetch || desc_read) fetch_ptr <= fetch_ptr + 11'd1;
      if (fetch) begin
        read_last         <= fetch_last;
        fetch_bytes[10:2] <= fetch_bytes[10:2] - 9'd1;
        if (fetch_last) fetch_active <= 1'b0;
      end
      read_valid <= fetch || desc_read || (read_valid && !move);

      // the head falls as the header word leaves
      if (accept) begin
        head_valid <= 1'b0;
        sending    <= 1'b1;
      end
      if (move && read_last) begin
        sending  <= 1'b0;
        read_ptr <= fetch_ptr;
      end

      rec_valid <= move;
      rec_last  <= move && read_last;
      if (move) rec_data <= buffer_read_data;
    end
  end

endmodule
