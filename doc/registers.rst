Registers
=========

Every register is 32 bits wide at a byte offset that is a multiple of four.
Offsets 0x0000 to 0x0FFF are the local registers on clk_ctrl. Offsets 0x1000
to 0x1FFF are the lane-domain registers, reached through ``reg_bridge``.
Offsets from 0x2000 up to the end of window 0 are unmapped. An unmapped offset
returns REG_UNMAPPED, a write to a read-only register is ignored and returns
REG_OK, and reserved bits read as 0. Access types are RO (read only), RW (read
and write), WO (write only, reads as 0) and W1 (a written 1 starts an action,
reads as 0).

Local registers
---------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5343_0001
     - board type
   * - 0x004
     - ``VERSION``
     - RO
     - 0x0001_0000
     - version 1.0, major number in bits 31:16, minor number in bits 15:0
   * - 0x008
     - ``STATUS``
     - RO
     - live
     - board status, below
   * - 0x00C
     - ``CONTROL``
     - RW, W1
     - 0x0000_0000
     - reboot and resets, below
   * - 0x010
     - ``BOOT``
     - RO
     - from flash
     - bits 15:0 boot number, bit 16 boot counter failed
   * - 0x014
     - ``ASSIGN_BASE``
     - RO
     - 0x0000_0000
     - base address from the master
   * - 0x018
     - ``ASSIGN_SIZE``
     - RO
     - 0x0000_0000
     - bits 5:0 k (range of 2^k bytes), bit 8 range assigned, bit 9 last
       assignment rejected
   * - 0x01C
     - ``LATENCY``
     - RO
     - 640
     - fixed latency L in bits
   * - 0x020
     - ``BOARD_MAC_HI``
     - RW
     - from flash
     - board MAC address bits 47:32 in bits 15:0
   * - 0x024
     - ``BOARD_MAC_LO``
     - RW
     - from flash
     - board MAC address bits 31:0
   * - 0x028
     - ``BOARD_IP``
     - RW
     - from flash
     - board IPv4 address
   * - 0x02C
     - ``HOST_MAC_HI``
     - RW
     - 0x0000_FFFF
     - host MAC address bits 47:32 in bits 15:0
   * - 0x030
     - ``HOST_MAC_LO``
     - RW
     - 0xFFFF_FFFF
     - host MAC address bits 31:0
   * - 0x034
     - ``HOST_IP``
     - RW
     - 0xC0A8_0A01
     - host IPv4 address (192.168.10.1)
   * - 0x038
     - ``HOST_PORT0``
     - RW
     - 0x0000_5350
     - host UDP port of stream 0 in bits 15:0
   * - 0x03C
     - ``HOST_PORT1``
     - RW
     - 0x0000_5351
     - host UDP port of stream 1 in bits 15:0
   * - 0x040
     - ``REQUESTS``
     - RO
     - 0
     - control packets executed, counted when the packet passes its header
       checks, so a read inside a packet includes it
   * - 0x044
     - ``REPLAYS``
     - RO
     - 0
     - stored replies sent again
   * - 0x048
     - ``DISCARDS``
     - RO
     - 0
     - control datagrams that reach the control unit and are discarded
       (engine busy, malformed, or cut by a receive reset)
   * - 0x04C
     - ``LATE_RESPONSES``
     - RO
     - 0
     - relay answers from the port of the outstanding request discarded by
       tag
   * - 0x050
     - ``TIMEOUTS``
     - RO
     - 0
     - lane accesses that timed out and relays ended by the control
       engine's own timer (a ``REG_TIMEOUT`` answered by a port or by
       ``relay_hub`` is not counted)
   * - 0x054
     - ``REPLY_DROPS``
     - RO
     - 0
     - control replies given up after the reply time-out
   * - 0x058
     - ``IDENTITY``
     - RO
     - 0 until read
     - source of the board addresses, below
   * - 0x05C
     - ``UNIQUE_ID_HI``
     - RO
     - 0 until read
     - flash unique ID bits 63:32
   * - 0x060
     - ``UNIQUE_ID_LO``
     - RO
     - 0 until read
     - flash unique ID bits 31:0
   * - 0x100
     - ``FLASH_CMD``
     - W1
     - 0
     - bits 2:0 updater command (flash chapter)
   * - 0x104
     - ``FLASH_ADDR``
     - RW
     - 0x0000_0000
     - flash byte address of the next command
   * - 0x108
     - ``FLASH_STATUS``
     - RO
     - 0x0000_0001 until the boot count is read
     - bit 0 busy, bit 1 done, bit 2 refused, bit 3 verify mismatch, bit 4
       status poll timed out
   * - 0x10C
     - ``FLASH_REFUSED``
     - RO
     - 0
     - commands refused since reset, bits 15:0
   * - 0x110
     - ``FLASH_GOLDEN``
     - RO
     - 0x0040_0000
     - start of the guarded region
   * - 0x114
     - ``FLASH_IDENTITY``
     - RO
     - 0x00FF_D000
     - start of the identity sector
   * - 0x120
     - ``MDIO_CMD``
     - W1
     - 0
     - bit 31 write, bit 28 PHY (0 for Ethernet port 0), bits 25:21 PHY
       address, bits 20:16 register, bits 15:0 write data
   * - 0x124
     - ``MDIO_STATUS``
     - RO
     - 0x0000_0000
     - bit 31 busy, bits 17:16 PHY interrupt active (``phy_int_n`` low), bits
       15:0 data of the last read
   * - 0x200 to 0x2FC
     - ``FLASH_PAGE``
     - RW
     - undefined
     - 256-byte page buffer, the byte at flash address a + 4i + j in bits
       31 - 8j to 24 - 8j of word i

The counters ``REQUESTS`` to ``REPLY_DROPS`` are 16 bits wide in bits 15:0,
saturate at 0xFFFF and are cleared by ``rst_ctrl``. A write to any offset from
0x020 to 0x03C toggles ``cfg_update`` so that the Ethernet side takes the new
addressing. The board addresses are loaded from the identity sector or its
default after every clk_ctrl reset (flash chapter), which toggles
``cfg_update`` as well. A write to them takes effect at once and is not
stored, so it is lost at the next reset. Offsets 0x000 to 0x0FFF that are not listed return REG_UNMAPPED. The
page buffer must not be accessed while ``FLASH_STATUS`` bit 0 is set, because
the updater owns its single port then.

.. list-table:: STATUS bits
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
   * - 4
     - Ethernet port 0 link up
   * - 5
     - Ethernet port 1 link up
   * - 6
     - PLL_LANE locked
   * - 7
     - PLL_ETH locked
   * - 23 to 8
     - port p up in bit 8 + p
   * - 31 to 24
     - reserved

Bits 3 to 0 and 23 to 8 match the STATUS message sent to the master.

.. list-table:: IDENTITY bits
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - board addresses loaded after the last clk_ctrl reset
   * - 1
     - addresses taken from the identity record
   * - 2
     - identity sector blank (magic reads 0xFFFFFFFF), default addresses in use
   * - 3
     - identity record present but rejected (magic, version, CRC-32 or MAC),
       default addresses in use
   * - 4
     - unique ID all zeros or all ones, so the default MAC is not unique

.. list-table:: CONTROL bits
   :header-rows: 1

   * - Bit
     - Access
     - Meaning
   * - 0
     - W1
     - reboot after the reply has been sent and the updater is idle
   * - 1
     - RW
     - hold the lane domain in reset while set
   * - 2
     - W1
     - reset the Ethernet transmit domain for 16 cycles after the reply
   * - 3
     - RW
     - hold PHY 0 in reset (``phy_rst_n[0]`` low)
   * - 4
     - RW
     - hold PHY 1 in reset

Lane-domain registers
---------------------

These registers are implemented by ``lane_regs`` on clk_lane behind
``reg_bridge``, which passes the low 12 bits of the offset. Each access is
acknowledged five clk_lane cycles after the request, with the read data, and
``reg_bridge`` holds the offset and write data until then. A write takes
effect in the cycle after the request. Each port selects its own status word
and the port words are multiplexed in two registered stages, because the
ports sit on both die edges. The statistics come from the units and are
cleared by a lane reset. During a lane reset
every access is refused (control chapter).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x1000
     - ``SLOT_NUMBER``
     - RO
     - 0
     - number of the current timeslot (``slot_ts``)
   * - 0x1004
     - ``SLOT_COUNT``
     - RO
     - 0
     - timeslots started since the lane reset, 32 bits, wraps
   * - 0x1008
     - ``SLOT_JUMPS``
     - RO
     - 0
     - bits 15:0 timeslots flagged jump, wraps
   * - 0x100C
     - ``MASTER_STATUS``
     - RO
     - 0
     - bit 0 locked, bit 1 holdover, bits 14:8 input delay tap of the master
       lane
   * - 0x1010
     - ``MASTER_FREQUENCY``
     - RO
     - 0
     - frequency word F of the phase loop, signed, 2^-32 steps per clk_lane
       cycle
   * - 0x1014
     - ``MASTER_ERRORS``
     - RO
     - 0
     - bits 15:0 code and disparity errors (saturating), bits 31:16 SYNCs
       rejected or renumbered (wraps)
   * - 0x1018
     - ``MASTER_PHASE``
     - RO
     - 0
     - bits 15:0 last phase error in half taps, signed
   * - 0x101C
     - ``FAST_COMMAND``
     - WO
     - 0
     - bits 7:0 fast-control command, queued in ``sync_gen`` and broadcast to
       every port once
   * - 0x1020
     - ``BUILDER0``
     - RO
     - 0
     - bits 15:0 timeslots built, bits 31:16 timeslot number mismatches and
       stale records discarded, for stream 0
   * - 0x1024
     - ``BUILDER1``
     - RO
     - 0
     - the same for stream 1
   * - 0x1028
     - ``FRAMER0_DISCARDED``
     - RO
     - 0
     - bits 15:0 timeslots discarded by framer 0
   * - 0x102C
     - ``FRAMER1_DISCARDED``
     - RO
     - 0
     - the same for framer 1
   * - 0x1100 + 0x20 p
     - port p
     - 
     - 
     - eight words per port, below, ports 0 to 15 up to 0x12FF

``SLOT_JUMPS``, the builder and framer counters and every port counter except
the code error count are 16 bits wide and wrap.

The ``FAST_COMMAND`` queue holds 16 commands and drops a command written while
it is full. The master's FAST_CMDs have a queue of 16 of their own, which is
served first and drops a FAST_CMD that arrives while it is full. A command is
broadcast at least 20 clk_lane cycles after the previous one, and only when
every port has sent the previous one. Each port holds one command and sends
it after any SYNC, eye-tracking window, echo or message under way, whether or
not its link is up, so a busy port delays commands but loses none.

.. list-table:: Registers of port p, at 0x1100 + 0x20 p
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``PORT_STATUS``
     - RO
     - 0
     - bit 0 link up, bits 7:4 port state, bits 14:8 input eye-centre tap
   * - 0x04
     - ``PORT_CONTROL``
     - W1
     - 0
     - bit 0 retrain the port
   * - 0x08
     - ``PORT_ROUND_TRIP``
     - RO
     - 0
     - measured round trip, bits 31:16 whole bits, bits 6:0 taps
   * - 0x0C
     - ``PORT_COMPENSATION``
     - RO
     - 0
     - C(p), bits 31:16 whole bits g(p), bits 6:0 output taps o(p)
   * - 0x10
     - ``PORT_ERRORS``
     - RO
     - 0
     - bits 15:0 CRC errors (wraps), bits 31:16 code errors (saturating)
   * - 0x14
     - ``PORT_MISSING``
     - RO
     - 0
     - bits 15:0 missing records (wraps), bits 31:16 late fragments (wraps)
   * - 0x18
     - ``PORT_RETRAINS``
     - RO
     - 0
     - bits 15:0 retrains (wraps)
   * - 0x1C
     - reserved
     - RO
     - 0
     - 

.. list-table:: Port states in PORT_STATUS bits 7:4
   :header-rows: 1

   * - Code
     - State
   * - 0
     - START
   * - 1
     - HOME, input delay loaded to tap 64
   * - 2
     - SWEEP of the input delay
   * - 3
     - CENTRE
   * - 4
     - ALIGN to the comma
   * - 5
     - ECHO, round trip measured
   * - 6
     - PROGRAM of g(p) and o(p)
   * - 7
     - SETTLE and re-centre
   * - 8
     - LINK_UP sent
   * - 9
     - UP
   * - 10
     - WAIT before a retrain
   * - 11
     - RANGE, input wrap in progress
   * - 12
     - FLUSH after a link loss

Offsets 0x1030 to 0x10FF and 0x1300 to 0x1FFF read as 0 and ignore writes, and
so do writes to every read-only lane register. None of them returns
REG_UNMAPPED. The Ethernet transmit and receive counters of the MACs
(clk_eth_tx) and the framers' datagram counters (clk_eth_tx) are not in this
map.
