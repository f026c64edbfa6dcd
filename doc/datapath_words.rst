Data path words
===============

Records and timeslots move through clk_lane as 32-bit words. A port offers
its oldest record to the timeslot builder as a head descriptor and a word
stream, and the builder writes each timeslot to its store as three slot words
followed by the eight records in port order. The same words leave the store
towards the framer, so the slot data of a datagram is these words in order,
most significant byte first.

Port to builder
---------------

A port offers the oldest record of its queue as a head descriptor. The
builder asks for that record with a one-cycle grant, and the port then sends
the header word and the payload words without back-pressure. Every signal in
both directions leaves a register, so register stages can be placed between
a port and its builder to cross the die. Both directions must have the same
number of stages. The top level places one stage per port
(``record_pipe``, ``RECORD_STAGES`` = 1), and the builder is correct for any
number.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Bits
     - Content
   * - ``head_valid``
     - port to builder
     - 1
     - a record is offered, the head fields are valid
   * - ``head_ts``
     - port to builder
     - 32
     - timeslot number from the port's own SYNC schedule
   * - ``head_flags``
     - port to builder
     - 8
     - record flags
   * - ``head_len``
     - port to builder
     - 16
     - payload length in bytes, 0 for a missing record
   * - ``rec_grant``
     - builder to port
     - 1
     - one-cycle pulse, send the head record and drop it from the queue
   * - ``rec_valid``
     - port to builder
     - 1
     - ``rec_data`` carries a word of the granted record
   * - ``rec_data``
     - port to builder
     - 32
     - record word, header word first
   * - ``rec_last``
     - port to builder
     - 1
     - asserted with the last word of the record

The head fields are stable while ``head_valid`` is asserted. A port accepts a
grant in a cycle in which ``head_valid`` is asserted and no record is being
sent, and ignores any other grant. After accepting, it sends the 1 + n words
of the record in order (n = ceil(``head_len`` / 4)), at most one per cycle. Gaps between words are allowed.
``head_valid`` is deasserted no later than the cycle of the first word, and
the next head may be offered from the cycle of ``rec_last`` on. Through stages
of equal depth the builder therefore never sees the head of a record after
that record's ``rec_last``. The port in this design deasserts ``head_valid``
with the first word, sends without gaps, and offers the next head two cycles
after ``rec_last`` at the earliest.

The builder grants a port only while it sees that port's ``head_valid``, and
only when its store has room for the whole record of 1 + n words. The room
is reserved at the grant. The builder then waits for
``rec_last`` of that port before it grants again, so no other words are in
flight at a grant. A head for the last built or an earlier timeslot is
granted as well, and its words are dropped.

A record costs the builder its 1 + n words plus 2 x ``RECORD_STAGES`` + 4
cycles, which is 6 cycles with one stage. One of them is the builder's own
register on the selected record word. A missing record inserted by the
builder takes 2 cycles. A full-rate timeslot of eight 1,920-byte records then
takes 8 x (481 + 6) + 3 = 3,899 cycles, plus about 20 cycles in which the
heads are compared, against the 5,120 cycles of a timeslot. The builder unit
test checks the spacing of the grants for records of 481 words with zero and
with two stages.

.. list-table:: Record words
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31 to 24
     - port number, 0 to 15
   * - 0
     - 23 to 16
     - record flags
   * - 0
     - 15 to 0
     - payload length in bytes
   * - 1 to n
     - 31 to 24
     - payload byte 4 (k - 1), for word k
   * - 1 to n
     - 23 to 16
     - payload byte 4 (k - 1) + 1
   * - 1 to n
     - 15 to 8
     - payload byte 4 (k - 1) + 2
   * - 1 to n
     - 7 to 0
     - payload byte 4 (k - 1) + 3

A record has n = ceil(length / 4) payload words, and bytes past the length
in the last word are zero. ``rec_last`` is asserted with word n, or with the
header word when the length is zero.

.. list-table:: Record flags
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``REC_MISSING``
     - no fragment completed by the deadline, or the builder inserted the record
   * - 1
     - ``REC_CRC_ERROR``
     - the CRC-32 failed or a code error broke the fragment
   * - 2
     - ``REC_HEADER_ERROR``
     - the fragment's timeslot number or length disagreed with the port, and
       the fragment was not broken
   * - 3
     - ``REC_TRUNCATED``
     - payload beyond 1,920 bytes or beyond the free buffer was dropped
   * - 4
     - ``REC_UNTIMED``
     - the SYNC of this timeslot carried the untimed flag
   * - 5
     - ``REC_JUMP``
     - the SYNC of this timeslot carried the jump flag
   * - 6
     - ``REC_LATE_BEFORE``
     - a late fragment was discarded since the port's previous record
   * - 7
     - ``REC_SYNC_MISMATCH``
     - the SYNC of this timeslot carried the mismatch flag. This bit is used
       only between the port and the builder, which clears it in the record
       it stores, so it is 0 in the slot data.

Builder to framer
-----------------

The store holds 4,096 words. ``ts_first`` is asserted with slot word 0 and
``ts_last`` with the last word of record 7. The words leave the builder from
an output register with a spare register behind it, so ``ts_ready`` drives
only those two registers and the full rate of one word per cycle is kept.

.. list-table:: Slot words
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31 to 0
     - timeslot number
   * - 1
     - 31 to 24
     - timeslot header flags, bit 0 untimed, bit 1 jump, bit 6 mismatch
   * - 1
     - 23 to 16
     - missing mask, bit k for port 8 x stream + k
   * - 1
     - 15 to 8
     - CRC error mask
   * - 1
     - 7 to 0
     - header error mask
   * - 2
     - 31 to 0
     - slot data length in bytes, the sum over the eight records of 4 + 4n
   * - 3 onwards
     - 31 to 0
     - record words of ports 8 x stream to 8 x stream + 7

The untimed and jump flags of the timeslot are the union of those of its
eight records. A record inserted by the builder is a single header word with
length 0 and the missing flag, plus the untimed and jump flags of the
timeslot. The mismatch flag is set when a record had to be inserted or when
any record of the timeslot carries ``REC_SYNC_MISMATCH``.

Area
----

The port is counted as synthesized alone with ``synth_ecp5 -nowidelut`` and
flattened, in LUT4 positions with each CCU2C carry cell as two, the measure of
the unit budget. The table compares the port before the reduction (commit
3405f16) with the reduced port (commit a992ed6). Timing is the maximum
frequency of clk_lane from ``nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --freq 136``.

.. list-table:: Downstream port, one instance
   :header-rows: 1

   * - Figure
     - Budget
     - 3405f16
     - a992ed6
   * - LUT4
     -
     - 2,297
     - 1,807
   * - CCU2C
     -
     - 479
     - 333
   * - LUT4 positions
     - 1,800
     - 3,255
     - 2,473
   * - FF
     -
     - 2,011
     - 1,753
   * - EBR
     - 4
     - 4
     - 4
   * - clk_lane, seeds 1, 2, 3 (MHz)
     - 136
     - 151.7 (seed 1 only)
     - 145.1, 152.8, 149.0

The budget is not met. Three later steps (the compensation worked out on one
stepped adder, one tap adder for the sweep, the edge visits and the wraps, and
the descriptor queue pointers as a 9-bit LFSR, commits 6d9bc93 to 0615a07)
took the port alone from 2,271 to 2,194 LUT4 positions. In the synthesis of
the whole design at 4ae3bf7, with the receive register on entry, the sixteen
ports come to 2,180 to 2,221 LUT4 each. The function and the port list are unchanged, and the
unit tests of the port and the lane pass on every step. The steps that left
the receive and transmit timing untouched were also checked cycle by cycle
against the previous port, with every output of the three ports of the port
test compared over the whole test.

.. list-table:: Changes and their effect
   :header-rows: 1

   * - Change
     - LUT4 positions
   * - buffer and descriptor memories declared ``no_rw_check``, because the reader never fetches a word being written, which drops the bypass Yosys adds for a read during a write (191 FF fewer)
     - -83
   * - records: payload bytes written to their byte lanes, fragments stored for the oldest entry only, deadline kept as a distance from the start time, reader counting bytes, constant limits in logic
     - -229
   * - relay: the request tag is kept for the response, and response data is cleared by reset
     - -122
   * - upstream: fragment byte index of four bits, response fields read from the message register
     - -33
   * - transmit: SYNC, window and message-room limits in logic, P_tx folded into the countdown constants
     - -51
   * - records: one pointer incrementer for starts and missing records, the word pointer counting a word from its first byte
     - -10
   * - link: one adder per tap mover, the window due on equal lane-grid cycles, narrower candidate and compensation arithmetic, limits in logic
     - -130
   * - link: sweep comma search over the four history positions entering the range, with the matches shifted along, and its tens found in logic
     - -103
   * - 8b/10b decoding from a block RAM table (``port_decoder``, written by ``rtl/port/gen_port_decoder.py``), the block RAM freed by keeping only the timeslot number in the descriptor queue
     - -130
   * - training check of the comma position between sweep taps, added in the same period
     - +110

The table decoder adds one cycle to the receive path. Its output is
registered in the fabric, because the block RAM clock-to-output time of
4.1 ns left the parser at 104 MHz. The hold of the decoded stream after an
input tap move is one cycle longer to match. The port test compares the table
decoder with ``dec8b10b`` on 60,000 pseudo-random codes.

.. list-table:: Reduced port by part, synthesized with its hierarchy
   :header-rows: 1

   * - Part
     - LUT4 positions
   * - link (training, tracking, compensation)
     - 1,049
   * - records (buffer control, deadlines, reader)
     - 502
   * - transmit sequencer and messages
     - 415
   * - upstream parser
     - 172
   * - aligner, gearbox, encoder, CRC-32 and two CRC-8 (shared library)
     - 354
   * - port top, relay and decoder
     - 105

The parts add up to 2,597, more than the flattened port, because Yosys
optimizes across the part boundaries only when flattened. The rest of the gap
to the budget lies in the message byte multiplexers of the transmitter (about
150), the edge visits and tap arithmetic of the tracking loop, the three
comparisons that give the grid shift after re-centring, the 16-bit time
comparisons of the deadlines and the five 16-bit statistics counters. Sharing
the training arithmetic or the counters between the eight ports of a side
would need new ports on ``downstream_port``, so it was not done.
