Control
=======

The control unit runs on clk_ctrl (50 MHz) and keeps running when the master
is lost. It receives control datagrams from Ethernet port 0, executes their
register operations one packet at a time and in order, and sends one reply per
packet. Operations reach the local register file, the lane-domain registers
through ``reg_bridge``, or an endpoint through ``relay_hub`` and the port's
register relay. The datagram format is in the interface chapter and the
register map in the register chapter.

.. list-table:: Parts of the control unit
   :header-rows: 1

   * - Module
     - Function
   * - ``control_engine``
     - receiver, request buffer, session table, reply buffer with the stored
       reply, address decode, relay and lane access, reply transmitter
   * - ``control_regs``
     - local registers, board addresses and their defaults, address
       assignment, counters
   * - ``qspi_updater``
     - flash commands with the guard, page buffer, board identity read, boot
       counter
   * - ``mdio_master``
     - clause 22 access to both PHYs
   * - ``relay_hub``
     - request and response FIFOs between clk_ctrl and clk_lane, the hub's
       own answers

Packet handling
---------------

The engine owns one request buffer and one reply buffer of 512 bytes each,
which hold the largest request and reply of 396 bytes.
A datagram is written into the request buffer only if its first byte arrives
while the engine is idle. Every other datagram is read from the MAC and
discarded, so a datagram that arrives while a packet executes or while a reply
is sent is lost and counted in ``DISCARDS``. The host recovers it by its
retry.

A datagram is taken for execution when the MAC marks it good and its header
has magic 0x5343, version 1, kind 0x01, at most 32 operations and a length of
exactly 12 + 12 n bytes. Any other datagram is discarded without a reply.

The engine then checks the header against the session table, in the order of
the following table. The first row that applies decides the outcome.

.. list-table:: Header checks
   :header-rows: 1

   * - Condition
     - Outcome
     - Reply status
   * - boot number differs from ``BOOT``
     - not executed, reply carries the current boot number
     - 0x01 RESTARTED
   * - open flag set, and no session open or the session is newer than the
       open one
     - with sequence 1, session opened with last sequence 0, stored reply
       dropped and the packet executed. With any other sequence, nothing
       changes and nothing is executed.
     - 0x00 DONE, or 0x03 BAD_SEQUENCE if the sequence is not 1
   * - no session open, or another session
     - not executed
     - 0x02 NO_SESSION
   * - sequence equal to the last executed one, with a stored reply
     - stored reply sent again, nothing executed
     - 0x00 DONE, as stored
   * - sequence equal to the last executed one plus 1
     - executed, reply stored
     - 0x00 DONE
   * - any other sequence
     - not executed
     - 0x03 BAD_SEQUENCE

A session s is newer than the open session t when (s - t) mod 2^16 lies
between 1 and 32,767. Sequence numbers also count modulo 2^16. Replies with
status RESTARTED, NO_SESSION or BAD_SEQUENCE carry the session and sequence of
the request and no results, and they are not stored.

An executed packet runs its operations in order. Each operation is decoded
with the address map that was in force when the packet passed its header
checks, and writes a 12-byte result into the reply buffer. The result repeats
the code, flags, address and data of the operation, with the status in byte 2
and the read value in the data field. A read that does not end ``REG_OK`` has
a free data field (0 or the request's data). Once the last result is written, the
session table records the sequence as executed and the reply is sent and kept
as the stored reply. The stored reply is lost when the next packet starts
executing, because the reply buffer is rewritten from then on.

The MAC refuses reply bytes while its transmit side is in reset, and refuses
the rest of a reply that such a reset has cut. The engine gives a reply up
when ``tx_ready`` has stayed low for 8,192 cycles (163.8 µs) and counts it in
``REPLY_DROPS`` (offset 0x054, 16 bits, saturating, cleared by ``rst_ctrl``).
The packet stays executed, so the host's retry gets the stored reply. The
transmitter does not wait for the link, and a waiting reply leaves after at
most one data frame and the replies ahead of it (about 16 µs with the reply
descriptor FIFO full), so replies are given up only while the transmit side
is held. A reply that the MAC has taken whole is
lost if a transmit reset starts before it is sent, as a frame on the wire
would be, and it is not counted.

.. list-table:: Operation status
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0x00
     - REG_OK
     - done
   * - 0x01
     - REG_UNMAPPED
     - address not 4-byte aligned, outside the assigned range, in an unmapped
       window, in a local hole, or unmapped at the endpoint
   * - 0x02
     - REG_TIMEOUT
     - no relay answer, or a lane access not acknowledged within 409.6 µs
   * - 0x03
     - REG_LINK_DOWN
     - port down when the operation started or while it waited, or the lane
       side in reset
   * - 0x04
     - REG_REFUSED
     - operation code other than read or write, or a lane access during a lane
       reset

Rules for the host
------------------

The session rules protect only a host that follows these rules.

* The host sends the next sequence only after it has the reply to the
  previous one, and a retry repeats the datagram unchanged.
* A host opens a session with the open flag and sequence 1. It takes each new
  session number one above the last one it used, so a restarted host must
  keep or recover its last session number (from a clock, for example).
* After a RESTARTED reply the host takes the boot number from the reply and
  opens a new session. It must not reopen the old session number.
* A host that does not know the boot number sends 0, which the board never
  uses, and learns the number from the RESTARTED reply.
* A reply belongs to the outstanding request only if its session, sequence
  and, except for RESTARTED, boot number match those of the request.

Boot number
-----------

The boot number changes at every configuration of the device. It is kept in
the boot count sector of the flash (flash chapter), in which every boot clears
one more bit. At reset the updater first polls the flash status until the
flash is idle, because the reset may have cut an erase short and the flash
ignores reads until the erase has finished. It then reads the unique ID and the
identity record (flash chapter), and then the boot count sector up to the
first byte that is not 0x00. The boot number is 8 times that byte's offset plus the number of
its leading zero bits plus 1, and the next bit of that byte is cleared before
the board answers its first datagram. A sector that reads all 0x00 is erased,
read again in full, and counting starts again at 1, after 32,768 boots. If the
sector cannot be erased, ``BOOT`` reads 0xFFFF with its failure bit set, and
stale requests from an earlier boot are then no longer told apart. The sector
counts as not erased when any of its 4,096 bytes reads other than 0xFF after
the erase, or when the status poll after the erase times out, and nothing is
then programmed. The cleared bit is not read back, so a bit that the flash
fails to clear gives the same boot number again at the next boot.

Until the boot number is known, ``rx_ready`` stays low and datagrams wait in
the MAC. This takes at most about 1.5 ms, or up to the erase time of one
sector plus 1.3 ms for the second read when the count starts again.

Address map
-----------

The master assigns the board a range of 2^k bytes at a base address with an
ADDR_ASSIGN message (interface chapter). The range is divided into 32 windows
of 2^(k-5) bytes.

.. list-table:: Windows
   :header-rows: 1

   * - Window
     - Target
   * - 0
     - local registers, at offsets 0x0000 to 0x1FFF of the window
   * - 1 to 16
     - endpoint 0 to 15, the offset within the window is sent as the REG_REQ
       address
   * - 17 to 31
     - unmapped

The master receiver passes ADDR_ASSIGN on only while it is locked. A parent
port therefore sends the assignment of its window when it changes, after every
LINK_UP, and whenever the STATUS message of the concentrator below shows the
master-locked bit after one that did not, or as the first STATUS after
LINK_UP. This holds while the board has a range, and without one a parent
port sends no assignment. Endpoints send no STATUS, so their ports send
nothing more. A board
that locks after its parent port came up, or that relocks after a loss, thus
gets its range within about two timeslots of its lock.

An assignment is taken only if k lies between 18 and 32 and the base is a
multiple of 2^k. Otherwise the previous map stays in force and ``ASSIGN_SIZE``
bit 9 is set until the next valid assignment. The lane side applies the same
rule, so a refused assignment changes neither the endpoint windows of the
ports nor the assignments that they send down. Each assignment that the master
sends is judged once, whatever resets of clk_lane or clk_eth_tx come in
between, and only a clk_ctrl reset clears the map. With k = 18 each window is
8 KiB, which holds the local register space exactly. An operation with the
local-offset flag addresses the local window directly, whether or not a range
has been assigned, so a board without a master can still be configured and
updated over Ethernet port 0.

Relay to endpoints
------------------

An operation for an endpoint window becomes one REG_REQ with an 8-bit tag. The
tag counts up by one for every relayed operation from 1 after reset. An
operation for a port whose ``port_link_up`` is low is answered
``REG_LINK_DOWN`` by the control unit and uses no tag. The
engine waits for an answer from ``relay_hub`` whose port and tag both match
the outstanding request. The hub passes on only answers from the port of the
latest request, and the engine discards an answer with another tag as late
and counts it in ``LATE_RESPONSES``. An answer with the port and tag of the
latest relay that arrives after the engine has ended that operation is dropped
without a count. This is the case for the port's own REG_LINK_DOWN, which
follows a few cycles after the engine has seen ``port_link_up`` fall.

.. list-table:: Relay timing
   :header-rows: 1

   * - Limit
     - Value
     - Set by
   * - endpoint answer
     - within two timeslots (102.4 µs)
     - link chapter
   * - port timeout, answered REG_TIMEOUT
     - fourth SYNC after the request, 204.8 µs
     - port
   * - hub timeout, answered REG_TIMEOUT
     - 20,480 clk_ctrl cycles, 409.6 µs
     - ``relay_hub``
   * - engine guard
     - 40,960 clk_ctrl cycles, 819.2 µs
     - ``control_engine``
   * - request not taken by its port
     - dropped after 65,536 clk_lane cycles
     - ``relay_hub``

On the lane side the hub offers one request at a time to its port, from
registers. The port takes an offer once and reports the take with a
registered pulse, which the hub registers again before it withdraws the
offer, so the offer stays up for two clk_lane cycles after the take and the
next request is offered no earlier than the cycle after that. A port refuses
an offer only while it holds an earlier request or is in reset, and a request
that is refused at once because the link is down is answered once. None of
this is seen at the register interface, because operations run one at a time.

While the lane side is in reset or its crossing restarts (``lane_held``), the
hub answers every new and every outstanding request with REG_LINK_DOWN. The
engine also ends the operation with REG_LINK_DOWN when ``port_link_up`` of the
port goes low. A response and a timeout or link loss in the same cycle end the
operation with the response.

Because a late response is told apart only by its tag, a response must never
arrive more than 255 relayed operations after its request. The port's
timeout and the endpoint's two-timeslot limit bound this. An endpoint that
returns to training must also discard any response it has not sent, because
the tag counter starts again at 1 after a reboot.

Lane-domain registers
---------------------

Local offsets 0x1000 to 0x1FFF are passed to ``reg_bridge`` as a one-cycle
request with a 12-bit offset. The engine waits for the acknowledge for up to
20,480 cycles. While ``lane_held`` is set the engine refuses a lane access at
once with REG_REFUSED, and an access that ``reg_bridge`` answers while the
lane side is held, without effect, is reported REG_REFUSED as well. An access that times
out stays outstanding until its acknowledge arrives, and every lane access
until then ends at once with REG_TIMEOUT. This keeps a late acknowledge from
completing a later access.

Reboot and domain resets
------------------------

A write of 1 to ``CONTROL`` bit 0 requests a reboot. The reboot pin is asserted
only after that packet's reply has been sent, and only when the flash updater
is idle. The device then reconfigures from flash address 0. A retry of the
reboot packet after the reboot finds a new boot number and is answered
RESTARTED, so it never reboots the board again.

``CONTROL`` bit 2 resets the Ethernet transmit domain with a pulse of 16 cycles
after the reply has been sent, because a reset held by a register could never
be cleared over Ethernet. ``CONTROL`` bit 1 holds the lane domain in reset
for as long as it is set.

A reply counts as sent when its frame has left the MAC. The engine marks the
reply of a packet that requested a reboot or a transmit reset with
``tx_notify``. The MAC carries the mark with the reply's descriptor, and at the
end of that reply's frame on the wire (the fall of TX_EN, behind any data
frame or ARP reply queued ahead of it) it sets ``tx_sent``. This flag reaches
clk_ctrl through a two-flop synchronizer and stays set until the next transmit
reset. The engine waits for it for at most 8,192 cycles (163.8 µs) after the
last reply byte has been accepted, ten times the wait behind a full reply
queue. A reply that a transmit reset from another source (PLL_ETH loss of
lock) flushes is never reported, and the reboot or the pulse then follows
after that bound without a count. A reply given up before the MAC took it
whole (``REPLY_DROPS``) is followed by the reboot or the pulse at once.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two control packets
     - the one whose first byte arrives while the engine is idle is executed,
       the other is discarded and must be retried
   * - retry of the packet in progress
     - discarded, the reply is sent once when the packet completes
   * - retry of the last completed packet
     - stored reply, not executed again
   * - delayed open of an older session
     - NO_SESSION, not executed
   * - a relay and a local access
     - never concurrent, operations run one at a time in packet order
   * - a late relay response during a later relay
     - dropped by the hub if it comes from another port, otherwise discarded
       by tag and counted
   * - relay response and timeout in one cycle
     - response taken
   * - lane reset during a lane access or relay
     - REG_REFUSED or REG_LINK_DOWN, the packet continues
   * - port link lost during a relay
     - REG_LINK_DOWN, the packet continues
   * - master assignment during a packet
     - the whole packet uses the map sampled at its header check, the new map
       applies from the next packet
   * - flash command while the updater is busy
     - refused, ``FLASH_STATUS`` refused bit set and ``FLASH_REFUSED`` counted
   * - update and reboot
     - the reboot waits until the updater is idle, after the reply
   * - MDIO command while the previous one runs
     - ignored
   * - identity record stored while the board runs
     - the running addresses stay until the next clk_ctrl reset or reboot
   * - write to ``BOARD_MAC_HI``, ``BOARD_MAC_LO`` or ``BOARD_IP``
     - in use from the next frame, lost at the next clk_ctrl reset, and the
       identity record is unchanged
   * - clk_ctrl reset
     - packet in progress abandoned without reply, session table and stored
       reply cleared, board addresses read again, new boot number

Model check
-----------

The replay and relay rules were model-checked in Murphi before the RTL was
written (``model/control_protocol.m``), and so was the engine cycle by cycle
(``model/control_pipeline.m``). ``scripts/run_models.sh`` runs both and fails
on any error, time-out or missing tool. The results are in
``runs/model/README.md``.

The message model has one host that can restart once, one board that can be
power cycled once and rebooted once by request, two endpoint windows whose
links can drop once, and a network of two slots that loses, duplicates and
reorders datagrams. The host issues three requests of one operation each.
Endpoint responses can be delayed past any timeout. It checks that every
accepted reply and relay response belongs to its request, that a read returns
the last completed write, that operations execute at most once and in order,
and that the host can always finish. It leaves out packets of more than one
operation, tag wrap after 256 relays, sequence and session wrap, more than
three requests, and the second endpoint's writes.

The pipeline model has the receiver, request buffer, session table, reply
buffer, relay table and address map, with the one stall stated here (the
receiver accepts a datagram only while the engine is idle) and no bypass. It
checks the same properties for three packets of two operations.

The models settled these rules, each by a counterexample to the alternative:

* Replay is keyed on session and sequence. Keyed on the sequence alone, a
  restarted host's first request received the reply of an old one.
* An open is taken only for a newer session. Otherwise a delayed open of an
  old session executed again after the new session had started.
* A packet is checked only when the engine is idle. Checked during execution,
  a duplicate of the packet in progress executed twice.
* A host opens a new session after RESTARTED. Reopening the old one let a
  duplicated RESTARTED reply answer the new request.
* Responses are matched by tag. Without the tag, a response that arrived
  after its timeout answered the next request to the same endpoint.
* An endpoint discards unsent responses when it returns to training. A
  response held over a reboot matched the restarted tag counter.
* Tags are unique within their response time. With two tags, a late response
  matched a reused tag.
* The address map is sampled once per packet, the reply header is never
  shared with the receiver, and the reboot waits for the accepted last byte of
  the reply.
