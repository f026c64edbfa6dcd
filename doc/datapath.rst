Data path
=========

Each endpoint sends one fragment per timeslot. Its port checks the fragment,
stores it as a record in the port buffer, and offers the record to the
timeslot builder of its stream. The builder merges the eight records of one
timeslot, the framer cuts the result into UDP datagrams and the MAC sends them
on its RGMII port. Ports 0 to 7 form stream 0 on Ethernet port 0, and ports 8
to 15 form stream 1 on Ethernet port 1. Everything up to the framer's packet
buffer runs on clk_lane. The scheme follows "Hardware-agnostic framework for
general-purpose data acquisition systems" (Korcyl, Bakalarek, Moskal),
sections 2.2 and 4.

Fragment reception
------------------

A port assigns a fragment to timeslot n when its K27.7 arrives after
D(n) + RT(p) + 760 bits and before D(n+1) + RT(p) + 760 bits, where D(n) is the
departure of the port's SYNC n. The record takes the timeslot number n from
the port's own SYNC schedule, never from the fragment header. Its length is
the number of payload bytes actually received between the 8-byte header and
the CRC-32 that precedes K29.7. The header's timeslot number and length are
only compared with these values.

.. list-table::
   :header-rows: 1

   * - Condition
     - Record
   * - CRC-32 correct, header agrees
     - payload, no flag
   * - CRC-32 wrong
     - payload, CRC error flag
   * - header timeslot number or length disagrees
     - payload, header error flag
   * - more than 1,920 payload bytes, or port buffer full
     - first 1,920 bytes or what fitted, truncated flag
   * - code error inside the fragment
     - payload up to the error, CRC error flag
   * - no complete fragment by the deadline
     - empty record, missing flag

One bad header therefore costs one flagged record and never shifts the port's
queue. The untimed and jump flags of SYNC n are copied into the record
flags. A record is released to the builder only after its CRC-32 has
been checked, and the record header (port, flags, length) is written last,
over a word that was reserved when the fragment started.

A fragment is broken by a code error, by a K27.7 or K28.2 before its K29.7,
or by a K29.7 less than 12 bytes after its K27.7. A broken fragment gets the
CRC error flag, and its header is not compared because the fragment was cut
short. A code error is an undecodable character, a disparity error or a
control character other than K28.5, K28.6, K27.7, K29.7 and K28.2. It takes
the place of one byte, so an error at payload byte k leaves k bytes, an error
in the header leaves none and an error in the CRC-32 leaves the whole payload.
A fragment ended by K27.7 or K28.2 has its last four bytes taken as the
CRC-32.

Deadline and missing records
----------------------------

The fragment for timeslot n must be complete at the port by::

    deadline(n) = D(n) + RT(p) + (SLOT_CHARS + DEADLINE_MARGIN_CHARS) x 10 bits

that is one timeslot (``SLOT_CHARS``, 2,048 characters at full length) after
the SYNC that released it, plus the port's round trip and
``DEADLINE_MARGIN_CHARS`` (64 characters). The margin covers the
endpoint's own pipeline. It is shorter than the 80 characters before the next
fragment may start, so a fragment on time never overlaps the deadline of the
next one.

At the deadline, a port that holds no complete record for timeslot n writes an
empty record flagged missing. A fragment still arriving at that moment is
discarded when its K29.7 arrives. A late fragment is discarded and counted,
and the next record carries the late flag. A fragment is late when it is
still arriving at the deadline, or when its K27.7 arrives outside the window
of every timeslot still waiting for its record. A port that is down writes a
missing record at every deadline, so its stream keeps going.

Port buffer
-----------

The requirement asks for two timeslots at the full decoded rate of 320 Mb/s,
which is 2 x 2,048 bytes. The port buffer holds 4,096 bytes in two EBR
(4,096 x 9). The largest record is 1,924 bytes (4-byte record header and
1,920 payload bytes), so two full records always fit. Payload never takes the
last eight words, which are kept for record headers. A fragment on time that
finds the buffer full still gets its record, with the payload that fitted
(possibly none) and the truncated flag, and it is not counted as late. The
fragment payload limit is below 2,048 bytes because the window and fragment
framing use part of the timeslot:

.. list-table::
   :header-rows: 1

   * - Characters per timeslot
     - Count
   * - timeslot
     - 2,048
   * - before the fragment may start (SYNC, gap, window)
     - 80
   * - K27.7, header, CRC-32, K29.7
     - 14
   * - one REG_RSP and one STATUS message
     - 16
   * - payload limit, rounded down to a multiple of 128
     - 1,920

The other two EBR of a port hold the record descriptor queue, 512 entries of
timeslot number, flags and length. The port holds at most one relayed request
in registers, so the relay needs no queue memory.

Timeslot builder
----------------

Each builder serves eight ports. It starts timeslot n when every one of its
ports has a record for n at the head of its queue. The deadline makes this
happen at most one timeslot plus the largest round trip after SYNC n. The
builder then writes the timeslot to its store at 32 bits per clk_lane cycle
(400 MB/s, above the 320 MB/s of eight full-rate ports). It writes three slot
words followed by the eight records in port order, so every port is served
once per timeslot. The word layouts of the records, the head descriptor and
the slot words are given in the data path words chapter.

The builder takes as n the earliest timeslot number among the eight heads
that is later than the last timeslot it built, comparing the low 16 bits of
the numbers. A head record for a later timeslot than n, which can follow a
retrain, is left in place. The builder inserts a missing record for that port
in timeslot n and sets the mismatch flag. A head record for the last built or
an earlier timeslot is discarded word by word and counted, and the builder
then waits for new heads. A head record with the jump or the mismatch flag is
never discarded this way, because either flag marks a timeslot counter loaded
from the master, whose number can lie anywhere relative to the last one. Such
a head starts the new numbering.

The timeslot store holds 16 KiB in eight EBR, enough for one
full-rate timeslot of 15,404 bytes with its slot words.

UDP framer and MAC
------------------

The framer reads a timeslot from the store and cuts its slot data at every
1,440-byte boundary, so a record may continue in the next datagram. Each
datagram gets the Ethernet, IPv4 and UDP headers and the 32-byte timeslot
header of the interface chapter, and it is written whole to the 16 KiB packet
buffer (eight EBR) before the MAC may start it, so the MAC never runs out of
data in a frame. The packet buffer carries the clock crossing from clk_lane
to clk_eth_tx. While the Ethernet link is down, the framer discards whole
timeslots and counts them, and the next datagram carries the loss flag. The
framer, the MAC and their counters are described in the Ethernet chapter.

Ethernet bandwidth
------------------

.. list-table:: One datagram of 1,440 data bytes on the wire
   :header-rows: 1

   * - Part
     - Bytes
   * - preamble and SFD
     - 8
   * - Ethernet header
     - 14
   * - IPv4 and UDP headers
     - 28
   * - timeslot header
     - 32
   * - slot data
     - 1,440
   * - FCS
     - 4
   * - inter-frame gap
     - 12
   * - total
     - 1,538

A gigabit port moves 6,400 bytes per timeslot. Full datagrams give a slot data
capacity of 1,440/1,538 x 1,000 = 936 Mb/s.

At 100 Mb/s per endpoint, a port sends 640 payload bytes per timeslot. A
stream's slot data is 8 x (640 + 4) = 5,152 bytes per timeslot (805 Mb/s).
It needs four datagrams and 5,544 bytes on the wire, which is 87 % of the
port's capacity. The remaining 856 bytes per timeslot (134 Mb/s) is the
surplus that clears a backlog.

The same budget gives the highest rate that all sixteen ports can send at
once. Eight records of P payload bytes, each padded to a multiple of four
bytes, are 8 x (4 + P) bytes of slot data. Four datagrams carry at most
5,760 bytes, and five leave 6,400 - 5 x 98 = 5,910 bytes for slot data, so P
can be at most 732 bytes per timeslot. This is 114.375 Mb/s per port and
6,378 wire bytes per timeslot, 22 bytes below the capacity. At 733 bytes the
padded records need 6,410 bytes, and the backlog grows by 10 bytes in every
timeslot.

Absorbing one full-rate timeslot
--------------------------------

In the worst case all eight ports of a stream send a 1,920-byte fragment in
the same timeslot while the other timeslots carry 100 Mb/s per endpoint. That
timeslot is 15,392 bytes of slot data, 11 datagrams and 16,470 bytes on the
wire, or 2.57 timeslots of the port.

The builder can start a timeslot only when its last fragment is complete.
A 1,920-byte fragment ends 80 + 14 + 1,920 = 2,014 characters (50.35 µs)
after its SYNC, and a 640-byte fragment ends after 734 characters
(18.35 µs). The full-rate timeslot then occupies the port for 131.76 µs, and
a timeslot at 100 Mb/s for 44.35 µs. The timeslot after the full-rate one
therefore finishes 50.35 + 131.76 + 44.35 - 51.2 - (18.35 + 44.35) =
112.56 µs later than usual, a backlog of 14,070 wire bytes. The surplus of
856 bytes per timeslot (6.85 µs) removes it in 16.4 timeslots, so the 17
timeslots after the full-rate one leave late, the 17th by 3.0 µs, and the 18th
leaves on time. The pipeline delay is the same in every timeslot and drops
out.

The flow model in the table below is a cycle-level model of the path that is
not part of the repository. It streams each fragment into its port at
40 MB/s from character 80, moves 4 bytes per cycle in the builder and the
framer, and drains the MAC at 125 MB/s. The RTL column is the high-water mark
sampled from the pointers in the ``sustain_0`` run of ``make sim-full`` at
80379e2 (runs/sim-full), with the master at 0 ppm. That run also measured the
17 late timeslots derived above.

.. list-table:: Peak occupancy while absorbing one full-rate timeslot
   :header-rows: 1

   * - Buffer
     - Size (bytes)
     - Flow model (bytes)
     - RTL (bytes)
     - Note
   * - port buffer
     - 4,096
     - 2,568
     - 2,568
     - one full record and most of the next
   * - timeslot store
     - 16,384
     - 1,498
     - 256
     - the framer drains it as it is written
   * - packet buffer
     - 16,384
     - 16,384
     - 16,384
     - full while the backlog is sent

The packet buffer is the point where back-pressure starts, and the timeslot
store and the port buffers absorb what it holds back. No record is truncated
and no datagram is lost. The same model with two consecutive full-rate
timeslots peaks at 3,148 bytes per port buffer and 11,154 bytes in the
timeslot store, also without loss.
