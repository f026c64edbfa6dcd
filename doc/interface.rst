Interface
=========

This chapter defines what is seen at the pins, on the links, in the Ethernet
datagrams and in the registers of the concentrator. Multi-byte fields are sent
most significant byte first unless a field says otherwise. Bit 0 is the least
significant bit.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Standard
     - Function
   * - ``clk_osc``
     - in
     - LVCMOS25
     - 50 MHz board oscillator
   * - ``rst_board_n``
     - in
     - LVCMOS33
     - board reset, active low, asynchronous
   * - ``master_rx``
     - in
     - LVDS
     - timing stream from the master, 400 Mb/s 8b/10b
   * - ``master_tx``
     - out
     - LVDS
     - upstream to the master (echo replies and status)
   * - ``port_rx[15:0]``
     - in
     - LVDS
     - upstream from the endpoints
   * - ``port_tx[15:0]``
     - out
     - LVDS
     - downstream to the endpoints
   * - ``char_clk_out``
     - out
     - LVCMOS25
     - recovered 40 MHz character clock
   * - ``ethN_txc``, ``ethN_tx_ctl``, ``ethN_txd[3:0]``
     - out
     - LVCMOS25
     - RGMII transmit, N = 0, 1
   * - ``ethN_rxc``, ``ethN_rx_ctl``, ``ethN_rxd[3:0]``
     - in
     - LVCMOS25
     - RGMII receive
   * - ``ethN_mdc``, ``ethN_mdio``
     - out, inout
     - LVCMOS25
     - PHY management
   * - ``ethN_rst_n``, ``ethN_int_n``
     - out, in
     - LVCMOS25
     - PHY reset and interrupt
   * - ``flash_cs_n``, ``flash_dq[3:0]``
     - out, inout
     - LVCMOS33
     - configuration flash, clock through the dedicated MCLK pin
   * - ``reboot_n``
     - out
     - LVCMOS33
     - reboot request, wired to PROGRAMN on the board
   * - ``led[3:0]``
     - out
     - LVCMOS33
     - status LEDs

``led[0]`` is high while PLL_LANE is locked and the grid check has passed,
``led[1]`` while the master is locked, ``led[2]`` in holdover and ``led[3]``
while both Ethernet links are up. ``reboot_n`` is an open-drain output.

Link layer
----------

Every link, downstream and upstream, carries 8b/10b characters at 400 Mb/s,
one character per 25 ns. Characters are sent least significant code bit
first (bit ``a`` of the 10-bit code first), as in the usual 8b/10b convention.
The running disparity rules of the code apply across message boundaries.

.. list-table:: Control characters
   :header-rows: 1

   * - Character
     - Code
     - Use
   * - K28.5
     - 0xBC
     - idle, comma for word alignment
   * - K28.1
     - 0x3C
     - start of SYNC, whose first bit marks the timing instant
   * - K28.2
     - 0x5C
     - start of a message
   * - K28.6
     - 0xDC
     - echo request (downstream) and echo reply (upstream)
   * - K27.7
     - 0xFB
     - start of fragment (upstream)
   * - K29.7
     - 0xFD
     - end of fragment (upstream)

Any other control character is a code error. D21.5 (0xB5) is used in the
training pattern.

Timeslot
~~~~~~~~

A timeslot is 2,048 characters (51.2 µs). Character 0 of a timeslot is the
K28.1 of its SYNC. Characters 16 to 79 after the K28.1 form the eye-tracking
window, in which the sender transmits K28.5 only. The window is counted from
the K28.1 that the sender transmitted (downstream) or received (upstream).

SYNC
~~~~

.. list-table::
   :header-rows: 1

   * - Character
     - Content
   * - 0
     - K28.1
   * - 1
     - flags: bit 0 untimed, bit 1 jump, bit 2 mismatch, other bits 0
   * - 2 to 5
     - timeslot number, 32 bits
   * - 6
     - CRC-8 over characters 1 to 5

The untimed flag is set by a concentrator in holdover and copied by every
concentrator below it. A concentrator also sets it from power-up, and from a
relock, until it forwards the first SYNC of the master, because until then
the number and time of its SYNCs come from its own counter. The jump flag
marks the timeslot in which the timing reference was realigned after a loss
of the master. The mismatch flag marks a
timeslot whose number was taken from the concentrator's own counter because
the received number disagreed with it. Every flag received from the master is
copied into the forwarded SYNC.

The CRC-8 uses the polynomial x^8 + x^2 + x + 1, an initial value of 0xFF and
no final inversion, with bytes entered most significant bit first.

Messages
~~~~~~~~

A message is K28.2, a type character, a payload whose length is fixed by the
type, and a CRC-8 over the type and payload. A message is never sent inside
the eye-tracking window and never interrupts a SYNC or a fragment.

.. list-table:: Downstream messages
   :header-rows: 1

   * - Type
     - Name
     - Payload
   * - 0x01
     - FAST_CMD
     - command (1)
   * - 0x02
     - REG_REQ
     - tag (1), operation (1: 0x01 read, 0x02 write), address (4), data (4)
   * - 0x03
     - ADDR_ASSIGN
     - base address (4), size as log2 of bytes (1)
   * - 0x04
     - LINK_UP
     - port number (1)
   * - 0x05
     - TRAIN
     - reserved, 0 (1)

.. list-table:: Upstream messages
   :header-rows: 1

   * - Type
     - Name
     - Payload
   * - 0x81
     - REG_RSP
     - tag (1), status (1), data (4)
   * - 0x82
     - STATUS
     - status word (4)

A REG_RSP carries the tag of the REG_REQ it answers. The concentrator holds at
most one request per port and discards a REG_RSP whose tag is not that of the
outstanding request. The status byte of a REG_RSP and of a relayed result in
a control reply is one of these:

.. list-table:: Register status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0x00
     - REG_OK
     - done, data valid for a read
   * - 0x01
     - REG_UNMAPPED
     - no register at the address
   * - 0x02
     - REG_TIMEOUT
     - no matching response by the fourth SYNC after the request
   * - 0x03
     - REG_LINK_DOWN
     - the port was not up, or went down while the request was outstanding
   * - 0x04
     - REG_REFUSED
     - the target was in reset, or the operation is not allowed

An endpoint returns only REG_OK or REG_UNMAPPED. The other codes are produced
by the concentrator.

.. list-table:: STATUS word, sent upstream by a concentrator once per timeslot
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0
     - master locked
   * - 1
     - holdover
   * - 2
     - grid check failed
   * - 3
     - untimed flag of the last forwarded SYNC
   * - 7 to 4
     - reserved, 0
   * - 23 to 8
     - ports up, bit 8 + p for port p
   * - 31 to 24
     - reserved, 0

A concentrator whose grid check has failed holds its lanes in reset, so it
sends no STATUS message, and bit 2 is seen only in the board's own
``STATUS`` register.

An echo request is a single K28.6 sent downstream outside every message. The
receiver answers with a single K28.6 whose first bit leaves exactly 100 bits
after the first bit of the request arrived. The concentrator sends echo
requests only while the link is training, when the upstream carries no
fragment, and only at character 1024 (half of ``SLOT_CHARS``) of the port's
timeslot. A concentrator answers its own master's echo requests on its
upstream by the same rule, but only while its master receiver is locked.

Training
~~~~~~~~

An endpoint that has not received LINK_UP sends the training pattern,
K28.5 followed by D21.5, repeated. On receiving LINK_UP it sends idles and
starts sending fragments with the next SYNC. On receiving TRAIN, or when it
loses word alignment on the downstream, it returns to the training pattern.
The endpoint recovers its bit clock from the downstream and transmits upstream
on that clock, so the upstream follows every phase step of the concentrator.

Fragment
~~~~~~~~

An endpoint sends one fragment for each SYNC it receives, tagged with that
SYNC's timeslot number, starting no earlier than character 80 after the K28.1
arrived. The fragment must reach the concentrator by one timeslot plus 64
characters after the SYNC left it, plus the round trip. At the full timeslot
length a fragment of the largest size ends by character 2014, so only a
shortened timeslot needs the pause in the eye-tracking window allowed below.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - K27.7
     - start
   * - 4
     - timeslot number
   * - 1
     - endpoint number
   * - 1
     - flags, reserved, 0
   * - 2
     - payload length in bytes, 0 to 1,920
   * - length
     - payload
   * - 4
     - CRC-32 over the header and payload, least significant byte first
   * - K29.7
     - end

The CRC-32 is the Ethernet FCS polynomial, reflected, with an initial value
of 0xFFFFFFFF and a final inversion. A fragment may be interrupted by idles
only inside the eye-tracking window and by echo replies never.

Timeslot data stream
--------------------

Each Ethernet port carries one stream, stream 0 for ports 0 to 7 and stream 1
for ports 8 to 15. Every timeslot of a stream is sent as one or more UDP
datagrams, in timeslot order. A datagram's UDP payload is a 32-byte timeslot
header followed by at most 1,440 bytes of slot data. The slot data of a
timeslot is cut at every 1,440-byte boundary, so a timeslot of n bytes of slot
data takes ceil(n / 1,440) datagrams, and every datagram but the last carries
1,440 bytes. A record may continue from one datagram into the next. The IPv4
total length is 60 plus the slot data bytes of the datagram.

Frame and datagram headers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Ethernet II with type 0x0800, IPv4 without options (version 4, IHL 5,
DSCP 0, total length, an identification that counts per stream, DF set,
TTL 64, protocol 17, header checksum), and UDP with a checksum of 0. The
source is the board's MAC address and IPv4 address, the source UDP port is
0x5350 plus the stream number, and the destination is the host MAC, host IPv4
address and host UDP port of the stream, all set by registers.

Timeslot header
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 2
     - magic, 0x5343
   * - 2
     - 1
     - version, 1
   * - 3
     - 1
     - flags: bit 0 untimed, bit 1 jump, bit 2 first datagram of the slot,
       bit 3 last datagram of the slot, bit 4 loss (data discarded since the
       previous datagram of this stream), bit 5 correction logged,
       bit 6 timeslot number mismatch (mismatch flag of the SYNC, or a port
       whose head record was for another timeslot and was replaced by a
       missing record)
   * - 4
     - 4
     - timeslot number
   * - 8
     - 2
     - datagram index within the slot, from 0
   * - 10
     - 1
     - stream
   * - 11
     - 1
     - record count, 8
   * - 12
     - 1
     - missing mask, bit k for port 8 x stream + k
   * - 13
     - 1
     - CRC error mask
   * - 14
     - 1
     - header error mask
   * - 15
     - 1
     - reserved, 0
   * - 16
     - 4
     - slot data length in bytes
   * - 20
     - 4
     - offset of this datagram's slot data within the slot
   * - 24
     - 4
     - board base address in force (``ASSIGN_BASE``), 0 when none was
       assigned
   * - 28
     - 4
     - correction log, 0 in release one

Every datagram of a timeslot repeats the same header except for the flags
first, last and loss, the datagram index and the offset. The loss flag is
also set on the first datagram after every flush of the framer's packet
buffer, which includes the first datagram after power-up and after a reset
of either side of the buffer. The correction flag and the correction log are
0 in release one. The IPv4 identification
starts at 0 after a reset of the Ethernet transmit domain and counts every
datagram of the stream.

Slot data
~~~~~~~~~

The slot data is eight records, one per port of the stream, in port order.
A record is a 4-byte header and the payload, padded with zero bytes to a
multiple of four. The header is the port number (1), the record flags (1)
and the payload length in bytes (2).

.. list-table:: Record flags
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - missing: no fragment completed by the deadline, length 0
   * - 1
     - CRC error
   * - 2
     - header error: the fragment's timeslot number or length disagreed with
       the port's own schedule or byte count, in a fragment that was not
       broken (data path chapter)
   * - 3
     - truncated: the fragment exceeded the port buffer or 1,920 bytes
   * - 4
     - untimed
   * - 5
     - jump
   * - 6
     - a late fragment was discarded on this port since its previous record

Control datagrams
-----------------

Control datagrams are UDP datagrams to port 0x5343 of the board's IPv4
address on Ethernet port 0. The reply goes to the source MAC, IPv4 address
and UDP port of the request.

.. list-table:: Request and reply header
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 2
     - magic, 0x5343
   * - 2
     - 1
     - version, 1
   * - 3
     - 1
     - kind: 0x01 request, 0x02 reply
   * - 4
     - 2
     - session
   * - 6
     - 2
     - sequence
   * - 8
     - 2
     - boot number
   * - 10
     - 1
     - operation count, 0 to 32
   * - 11
     - 1
     - request flags (bit 0 open session); reply status

Operations follow the header, 12 bytes each: code (1: 0x01 read, 0x02
write), flags (1: bit 0 local offset), reserved (2), address (4) and data (4).
A reply carries one 12-byte result per executed operation, with the same
layout and the operation status in the reserved bytes (first byte). The reply
status is 0x00 DONE, 0x01 RESTARTED, 0x02 NO_SESSION or 0x03 BAD_SEQUENCE. A
reply with any status but DONE carries no results.
The session, sequence, boot number and replay rules are given in the
control chapter of the specification.

Board identity
--------------

Both Ethernet ports use the same board MAC and IPv4 address. The board takes
them after every clk_ctrl reset from the identity record in its flash (flash
chapter), or from the flash unique ID while the record is blank or rejected.
The record is 20 bytes at the start of the identity sector, and the rest of
its page is 0xFF.

.. list-table:: Identity record
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 4
     - magic, 0x53434944 (``SCID``)
   * - 4
     - 2
     - version, 1
   * - 6
     - 6
     - MAC address, first octet first
   * - 12
     - 4
     - IPv4 address
   * - 16
     - 4
     - CRC-32 over bytes 0 to 15, least significant byte first

The CRC-32 is that of the fragment. A record is rejected when its magic,
version or CRC-32 is wrong, or when its MAC address is zero or has the group
bit (bit 0 of the first octet) set. For example, MAC 06:1d:2e:3f:40:51 and
IPv4 192.168.10.51 give the record
``534349440001061d2e3f4051c0a80a3360fd8d89``.

The default addresses are derived from the 64-bit unique ID U. Let F be bits
45 to 0 of U with bits 63 to 46 of U added modulo 2 into its low 18 bits. The
first octet of the default MAC is bits 45 to 40 of F followed by the bits 1
and 0 (locally administered, unicast), and the other five octets are bits 39
to 0 of F. The default IPv4 address is the link-local 169.254.a.b, where b is
the last octet of the MAC and a the fifth, with an a of 0 replaced by 1 and
of 255 by 254. b is used as it is, because RFC 3927, section 2.1, reserves
only the first and last 256 addresses of 169.254/16. The unique ID 0xD1A35C07E24B9F60 gives 72:07:e2:48:d9:ed and
169.254.217.237. Boards whose IDs differ only in bits 45 to 0 get different
MAC addresses, and their IPv4 addresses differ unless the last two MAC octets
agree.

A board with default addresses is found in either of two ways. Its timeslot
datagrams carry its MAC and IPv4 address as source and go to the broadcast
MAC address while ``HOST_MAC`` has its reset value, so a capture on the link
shows them once the master runs. Alternatively, the unique ID read from
``UNIQUE_ID_HI`` and ``UNIQUE_ID_LO`` at production gives both addresses by
the rule above, and a host with a link-local address on the same link then
reaches the board. Storing a record is described in the flash chapter.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of four.
The local window is reached with the local-offset flag, or at the board base
address when the master has assigned one. The register map, with reset values
and access types, is given in the register chapter, and the control packet
rules in the control chapter.
