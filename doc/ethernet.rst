Ethernet
========

Each Ethernet port has one UDP framer (``udp_framer``) and one gigabit MAC
(``eth_mac``). The framer reads the timeslot stream of its builder on
clk_lane, cuts it into datagrams and hands complete Ethernet frames to the MAC
on clk_eth_tx. The MAC adds preamble, padding and FCS, sends the frames on
RGMII, answers ARP requests and carries control datagrams between the wire
and the control unit on clk_ctrl. Ethernet port 0 carries stream 0 and the
control traffic, Ethernet port 1 carries stream 1.

UDP framer
----------

The builder sends three slot words (timeslot number, flags and masks, slot
data length) followed by the slot data, with ``ts_first`` on the first word and
``ts_last`` on the last. The framer cuts the slot data at every 1,440-byte
boundary and writes each datagram to the packet buffer as six timeslot header
words followed by its slot data words. A descriptor with the datagram's data
length is written one cycle after the last word. The output side starts a
frame only when it holds a descriptor, so the whole datagram is already in the
buffer and the IPv4 length is known before the first byte leaves. The output
side inserts the board base address and the correction log (bytes 24 to 31 of
the timeslot header) itself, because both are on clk_eth_tx.

.. list-table:: Data frame as handed to the MAC (without preamble and FCS)
   :header-rows: 1

   * - Offset
     - Size
     - Content
   * - 0
     - 6
     - destination: ``host_mac``
   * - 6
     - 6
     - source: ``board_mac``
   * - 12
     - 2
     - 0x0800
   * - 14
     - 20
     - IPv4: 0x45, 0x00, total length, identification, 0x4000 (DF), TTL 64,
       protocol 17, header checksum, ``board_ip``, ``host_ip``
   * - 34
     - 8
     - UDP: source port 0x5350 + stream, ``host_port``, length, checksum 0
   * - 42
     - 32
     - timeslot header of the interface chapter
   * - 74
     - up to 1,440
     - slot data from offset 1,440 x datagram index

The IPv4 identification counts every datagram that the output side starts,
including one that is aborted, and restarts from 0 after a reset of
clk_eth_tx. The header flags untimed, jump, correction and mismatch are taken
from bits 24 + n of the builder's second slot word, where n is the flag's bit
in the timeslot header. First, last and loss are set by the framer. Bytes 11
to 15 of the timeslot header carry the record count 8, the three masks from
bits 23 to 0 of the same slot word, and a zero byte.

.. list-table:: Packet buffer
   :header-rows: 1

   * - Queue
     - Width
     - Depth
     - Memory
   * - datagram words
     - 32
     - 4,096
     - 8 EBR
   * - descriptors (data length in bytes)
     - 11
     - 16
     - distributed RAM

A full datagram occupies 366 words of the buffer, so the buffer holds eleven
full datagrams, which is one full-rate timeslot of 15,392 bytes with its
headers (3,914 words). The output side reads one word every four bytes, so
the MAC sees an unbroken frame at 125 MB/s and a new frame after each
inter-frame gap. ``stat_fill_words`` is the buffer fill in words as seen from
clk_lane.

While ``link_ok`` is low at the third slot word, the whole timeslot is read
and discarded, ``stat_discarded_slots`` is incremented and the next datagram
carries the loss flag. The loss flag is also set on the first datagram after
a flush of the packet buffer, which includes the first datagram after every
reset of either side.

MAC transmitter
---------------

The transmitter takes frames from two sources, the reply source ahead of the
data frames. The reply source sends a waiting ARP reply before a waiting
control reply, so the order of priority is ARP replies, control replies, data
frames. The choice is made only when the transmitter is idle after an
inter-frame gap, so a frame is never interrupted by another. A source offers
a whole frame without gaps. Each frame is sent as seven bytes of 0x55, the
SFD 0xD5, the frame, zero padding up to 60 bytes and the FCS, followed by at
least 12 byte times of idle. After a reset the
transmitter waits a full gap before its first preamble, because the reset may
have cut a frame.

A data frame that ends with ``data_abort``, a control reply cut by a flush,
and a frame whose source stops offering bytes are all closed with the
complement of the correct FCS and with TX_ER asserted during the FCS bytes. A
stalled source is then drained up to its last byte.

Control replies are built from the UDP payload written on clk_ctrl. The
destination MAC, IPv4 address and UDP port are sampled with ``ctrl_tx_last``.
``ctrl_tx_ready`` is low while clk_eth_tx is in reset or the reply crossing
is held. When such a hold cuts a reply, ``ctrl_tx_ready`` stays low until
``ctrl_tx_valid`` falls, so the rest of that reply is never sent as a reply of
its own. The control unit gives a refused reply up after its time-out and
counts it (control chapter).
The payload and a descriptor cross to clk_eth_tx in two FIFOs, and the
descriptor is written after the payload, so a reply is sent only once it is
complete. The frame carries the same Ethernet, IPv4 and UDP header layout as a
data frame, with source port 0x5343 and its own identification counter.
A reply whose ``ctrl_tx_notify`` is high with ``ctrl_tx_last`` carries a mark in
its descriptor. When the frame of a marked reply ends on the wire, the MAC
sets ``ctrl_tx_sent`` on clk_ctrl, and the flag stays set until the next
transmit reset. The control unit waits for it before a reboot or a transmit
reset (control chapter).

An ARP reply is built by the same header generator as a control reply and is
42 bytes before padding: the requester's MAC as destination,
``board_mac`` as source, type 0x0806, hardware type 1, protocol type 0x0800,
lengths 6 and 4, operation 2, ``board_mac`` and ``board_ip`` as sender, and the
requester's MAC and IPv4 address as target. It leaves on the port that
received the request.

Board addresses
---------------

Both MACs and both framers use ``board_mac`` and ``board_ip`` from the control
unit, which loads them from the identity record or its default after every
clk_ctrl reset (interface chapter). The clk_eth_tx copies of the board and
host addresses and ports are staged when ``cfg_update`` toggles, which the
identity load and every write of the addressing registers do, and once after
every clk_eth_tx reset. A header generator reads them from its start until
its last header byte, and the IPv4 checksum is summed in the first eight
cycles. The staged copy is therefore applied only in cycles in which neither
framer nor either MAC reply path is building a header (``header_busy``). A
frame already in the transmitter when the addresses change leaves whole with
the old ones and a correct checksum, and the next frame uses the new ones.
The receivers take the applied copies through a two-flop synchronizer, so a
frame that arrives within a few RXC cycles of a change may be dropped,
because the address bits do not all change in the same cycle.

The board base address in the timeslot header is the base of the address map
in force in clk_ctrl (``ASSIGN_BASE``), 0 when no assignment was taken. Its
clk_eth_tx copy is taken when ``map_update`` toggles, which every accepted
assignment does, and once after every clk_eth_tx reset. A refused assignment
and a lane reset leave it unchanged.

MAC receiver
------------

The receiver runs on the PHY's RXC (clk_rxN). Its reset is ``rst_eth_tx``,
synchronized to RXC, and it is also held in reset while the in-band status
does not report the link up at 1000 Mb/s. A frame starts at an SFD after
preamble bytes. A frame is accepted when all of the following hold:

* the destination is ``board_mac`` or the broadcast address,
* the FCS is correct and RX_ER was never asserted inside the frame,
* the frame is 64 to 1,522 bytes long including the FCS.

An accepted frame is an ARP request for the board when its type is 0x0806,
its fixed fields are hardware type 1, protocol type 0x0800, lengths 6 and 4
and operation 1, and its target protocol address is ``board_ip``. The request
is held for the transmitter until its reply has been taken, and a request
arriving while one is held is ignored.

An accepted frame is a control datagram when it is IPv4 with IHL 5, not
fragmented, protocol 17, addressed to ``board_ip`` and UDP port 0x5343, with a
correct header checksum, a UDP length of 9 to 1,480 bytes equal to the IPv4
length less 20, and a correct UDP checksum or a UDP checksum of 0. Only
Ethernet port 0 forwards control datagrams, and only its MAC is built with
the control paths and their buffers. Port 1 drops them, as does port 0
when its receive buffer (2,048 bytes) or descriptor queue (4 entries) has no
room when the UDP header has been received.

The UDP payload is written to the receive buffer as it arrives. A descriptor
with the source MAC, IPv4 address, UDP port, byte count and the result of the
checks is written after the FCS. The clk_ctrl side waits for the descriptor,
so only complete datagrams are delivered. A datagram that failed a check is
removed from the buffer without being delivered. A delivered datagram is
presented on ``ctrl_rx_byte`` with ``ctrl_rx_src_mac``, ``ctrl_rx_src_ip`` and
``ctrl_rx_src_port`` stable from its first byte to its last, and with
``ctrl_rx_good`` asserted with ``ctrl_rx_last``.

.. list-table:: MAC counters (clk_eth_tx)
   :header-rows: 1

   * - Counter
     - Counts
   * - ``stat_rx_frames``
     - accepted frames, addressed to the board or broadcast
   * - ``stat_rx_fcs_errors``
     - frames with a bad FCS, RX_ER or a length outside 64 to 1,522 bytes
   * - ``stat_rx_dropped``
     - frames to the control port with a correct FCS that were not forwarded
       (port 1, no room, or a failed IPv4 checksum or length check)
   * - ``stat_tx_frames``
     - frames sent with a correct FCS
   * - ``stat_arp_replies``
     - ARP replies sent

The receive events cross to clk_eth_tx through ``pulse_sync``, so every MAC
counter is on clk_eth_tx, as is the framer's ``stat_datagrams``. None of them
is in the register map in release one, because ``concentrator_top`` does not
connect them to it. The framer's ``stat_discarded_slots`` is
on clk_lane and is read as ``FRAMERn_DISCARDED`` in the lane window.

Link status
-----------

Between frames (RX_DV and RX_ER low) the PHY reports its status in RXD: bit 0
link up, bits 2 to 1 speed (0b10 for 1000 Mb/s), bit 3 full duplex.
``link_speed`` is the reported speed code. ``link_ok`` is asserted only when
the link is up at 1000 Mb/s and RXC is running. A lower speed counts as link
down. RXC is watched from clk_eth_tx with a toggle from the receive domain
every 16 RXC cycles, and 255 clk_eth_tx cycles (2.04 µs) without a toggle
take ``link_ok`` low.

Clock crossings and resets
--------------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - clk_lane
     - clk_eth_tx
     - datagram words and descriptors
     - ``async_fifo``, 4,096 x 32 in EBR and 16 x 11
   * - clk_eth_tx
     - clk_lane
     - ``link_ok``
     - two-flop synchronizer
   * - clk_rxN
     - clk_ctrl
     - control payload and descriptors
     - ``async_fifo``, 2,048 x 8 in EBR and 4 x 108
   * - clk_ctrl
     - clk_eth_tx
     - reply payload and descriptors
     - ``async_fifo``, 2,048 x 9 in EBR and 4 x 108
   * - clk_eth_tx
     - clk_ctrl
     - reply sent (``ctrl_tx_sent``)
     - two-flop synchronizer
   * - clk_rxN
     - clk_eth_tx
     - ARP request
     - toggle with held data, acknowledged back
   * - clk_rxN
     - clk_eth_tx
     - in-band status, RXC toggle
     - two-flop synchronizer
   * - clk_rxN
     - clk_eth_tx
     - receive counter events
     - ``pulse_sync``, at most one event per frame
   * - clk_eth_tx
     - clk_rxN
     - ``board_mac``, ``board_ip``, reset
     - two-flop synchronizer (quasi-static data)

Every FIFO crossing follows the flush rule of the clock and reset chapter.
Each reader that is inside a frame or datagram when its FIFO is flushed sees
its data disappear and ends the unit at once. The framer's output side and the
control reply path close the frame with ``frame_abort`` (bad FCS), and the
control side of the receive path closes the datagram with ``ctrl_rx_last`` and
``ctrl_rx_good`` low. Each writer that sees a flush inside a unit drops the
rest of that unit. The framer then discards the rest of the open timeslot and
counts it, the receiver writes no descriptor, and the control side refuses
the rest of the reply. Old buffer contents are therefore never sent or
delivered after a reset of either side. Every ready output (``ts_ready``,
``data_ready``, ``ctrl_tx_ready``) is low during its domain's reset and in the
first cycle after it, and ``ctrl_tx_ready`` also while clk_eth_tx is in
reset.

RGMII timing
------------

The timing budget is in the I/O timing chapter. The implementation relies on
these assumptions:

* The PHY runs in RGMII-ID mode and delays TXC and RXC internally (assumed).
* The PHY sends the RGMII in-band status between frames (assumed). Without
  it the receiver stays in reset and ``link_ok`` stays low.
* TXC is forwarded by an ODDRX1F driven with D0 = 1 and D1 = 0, so TXC and the
  data leave edge-aligned from identical output registers.
* The low nibble and TX_EN are sent on the rising half, the high nibble and
  TX_EN xor TX_ER on the falling half.
* IDDRX1F presents on Q0 the sample taken at the rising edge of RXC (low
  nibble, RX_DV) and on Q1 the sample of the falling edge after it (high
  nibble, RX_DV xor RX_ER).

Each receive data pin and RX_CTL pass a DELAYG of 39 taps before the
IDDRX1F, which moves the data behind the insertion delay of RXC (design
review DR-25). The I/O timing chapter budgets the receive window with it.

Resources and timing
--------------------

Each unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and
routed alone with ``nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context`` on seeds 1 to 4, with the clocks constrained by
``ctx.addClock`` in a pre-pack script at about a third above their
frequency. For the MAC run the ODDRX1F and IDDRX1F cells were replaced by
fabric registers, because nextpnr accepts them only at top-level pads, so the
I/O registers themselves are not in these figures.

.. list-table:: Resources (one instance)
   :header-rows: 1

   * - Unit
     - Logic cells
     - Flip-flops
     - RAM blocks (16 x 4)
     - EBR
     - Estimate (LUTs, EBR)
   * - ``udp_framer``
     - 1,262
     - 654
     - 3
     - 8
     - 1,500, 8
   * - ``eth_mac``, port 0
     - 2,380
     - 2,118
     - 54
     - 2
     - 2,000, 4
   * - ``eth_mac``, port 1
     - 1,236
     - 953
     - 0
     - 0
     - 2,000, 4

.. list-table:: Maximum frequency after routing, seeds 1 to 4 (MHz)
   :header-rows: 1

   * - Unit
     - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``udp_framer``
     - clk_lane
     - 136
     - 160.1
     - 161.1
     - 156.8
     - 160.1
   * -
     - clk_eth_tx
     - 166
     - 169.5
     - 167.8
     - 178.5
     - 172.5
   * - ``eth_mac``, port 0
     - clk_eth_tx
     - 166
     - 173.8
     - 178.2
     - 168.8
     - 168.6
   * -
     - RXC (``rgmii_rxc``)
     - 166
     - 182.3
     - 178.0
     - 174.7
     - 169.8
   * -
     - clk_ctrl
     - 67
     - 186.2
     - 165.3
     - 161.8
     - 141.6

Every clock meets its target on all four seeds. The port 1 MAC, which has no
control paths, was routed on seeds 1 and 2 only, at 201.1 and 210.4 MHz
on clk_eth_tx and 219.8 and 228.1 MHz on RXC.

The port 0 MAC exceeds its LUT estimate by about a fifth, and the two MACs
together stay below the estimate for two. The receive path checks the IPv4
and UDP checksums, and both control paths are store-and-forward with
descriptors of 108 bits in distributed RAM. The framer's slowest
clk_eth_tx paths are the EBR outputs of the packet buffer into the two
fabric word registers, the read enable of the eight EBR inside
``async_fifo``, and the framer's own state update, all within 0.3 ns of
each other.

Unit tests
----------

``scripts/unit_test.sh framer`` and ``scripts/unit_test.sh mac`` run the two
self-checking testbenches. Every frame on the wire or at the framer output is
parsed byte by byte and checked against its own CRC-32, IPv4 checksum and
lengths.

.. list-table::
   :header-rows: 1

   * - Test
     - Case
     - Result
   * - framer
     - slots of 32, 1,440, 1,444, 3,000 and 15,392 bytes with random stalls:
       every header field, identification, flags, offsets and data
     - pass
   * - framer
     - link down for two slots: both discarded and counted, loss flag on the
       next datagram
     - pass
   * - framer
     - two full-rate slots behind a MAC-like reader: 21 datagrams at 100 %
       of line rate (1,538 byte times each)
     - pass
   * - framer
     - clk_eth_tx reset in mid-frame with the lane side blocked on a full
       buffer: frame cut, slot counted, no stale datagram, loss flag
     - pass
   * - framer
     - clk_lane reset in mid-frame and in a frame header: frame aborted,
       ``ts_ready`` low in the first cycle, slot offered in that cycle
       delivered whole
     - pass
   * - mac
     - in-band status at 1000 and 100 Mb/s, RXC stopped
     - pass
   * - mac
     - data frames of 20, 60, 70, 100 and 1,514 bytes (padding, FCS, gap),
       one ended with ``data_abort``
     - pass
   * - mac
     - ARP requests on both ports, for another address, as an ARP reply and
       with a bad FCS
     - pass
   * - mac
     - control request and replies of 12 and 396 bytes, payloads of 31
       lengths from 1 to 1,472 bytes, datagram on port 1 counted and dropped
     - pass
   * - mac
     - bad IPv4 and UDP checksums, other MAC, IPv4 address and UDP port,
       a fragment, bad FCS, RX_ER
     - pass
   * - mac
     - ARP reply and control reply between back-to-back data frames, and an
       ARP request and a control reply both waiting behind a long reply
     - pass
   * - mac
     - clk_ctrl reset during a reply on the wire and during a datagram
       arriving, clk_eth_tx reset during a data frame with a reply waiting,
       a reply offered and a datagram being delivered, and a transfer
       offered in the first cycle after each reset
     - pass
   * - mac
     - marked reply behind a data frame and an ARP reply: ``ctrl_tx_sent``
       rises only after the third frame has left the pins, stays through a
       plain reply and clears with the transmit reset; a marked reply lost in
       a transmit reset is never reported
     - pass

Every check was seen to fail once on a planted fault in a copy of the RTL
(FCS not inverted, checksum and address checks removed, priority reversed,
abort and flush handling removed, padding removed, speed check removed, a
marked reply reported at the first frame end after its descriptor).
