Clocks and resets
=================

All lane logic runs on one 100 MHz clock that follows the master. It is made
by PLL_LANE from the board oscillator and steered by PLL phase steps, so the
PLL itself never sees the master. The Ethernet and control clocks come from
the oscillator alone. The crossings between these groups are asynchronous.
The clocks, the step sequencer, the lane reset sequence and the grid check
are in ``clock_core``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Constraint
   * - ``clk_osc``, ``clk_ctrl``
     - 50 MHz
     - board oscillator (±50 ppm, assumed) on ULC_GPLL0T_IN
     - 50 MHz
   * - ``eclk_left``, ``eclk_right``
     - 200 MHz
     - PLL_LANE CLKOP /3, through ECLKBRIDGECS and one ECLKSYNCB
     - 208.7 MHz (4.79 ns)
   * - ``clk_lane``
     - 100 MHz
     - CLKDIVF /2 of the edge clock
     - 102.13 MHz (9.79 ns)
   * - ``clk_char``
     - 40 MHz
     - PLL_LANE CLKOS2 /15
     - 40.34 MHz (24.79 ns)
   * - ``clk_eth_tx``
     - 125 MHz
     - PLL_ETH CLKOP from ``clk_osc``
     - 125 MHz
   * - ``clk_rx0``, ``clk_rx1``
     - 125 MHz
     - PHY RXC on PCLKT0_0 and PCLKT1_0
     - 125 MHz

PLL_LANE takes the 50 MHz oscillator with CLKI_DIV 1 and feeds back from
CLKOS3 /12 with CLKFB_DIV 1, so its VCO runs at 600 MHz. The VCO stays inside
its range with both oscillators at their tolerance. CLKOS3 is never stepped,
so the loop filter of the PLL never sees a phase step. PLL_ETH uses CLKI_DIV 2,
CLKFB_DIV 5 and CLKOP /5 with feedback from CLKOP (VCO 625 MHz). Both PLLs are
held in reset by ``rst_ctrl``.

A dynamic phase step of EHXPLLL moves one output by 1/8 of the VCO period,
208.3 ps, which is 1/12 of a bit. An advancing step shortens one cycle of every
stepped clock by that amount. The lane clocks are constrained one step short of
their period for this reason, and clk_char has no fabric paths that depend on
it.

One ECLKBRIDGECS, one ECLKSYNCB and one CLKDIVF serve the gearboxes of banks
7, 6, 2 and 3. ``eclk_left`` and ``eclk_right`` are the same net, the output of
the ECLKSYNCB, so the two sides share one edge clock and one clk_lane, and no
second divider needs to be kept in step. Whether the router can reach the
IDDRX2F and ODDRX2F cells of all four banks from one ECLKSYNCB has not yet
been shown by a routed run of the whole design.

Every gearbox receives both the edge clock and clk_lane at its ports, and every
lane unit that works on the 20-bit frame grid receives ``frame_phase`` (0 to 4,
five clk_lane cycles per two characters) from the SYNC generator. The grid
starts at ``frame_phase`` 0 when ``rst_lane`` is released, and the release is
placed on the clk_lane edge that coincides with a rising edge of clk_char
(lane reset sequence below). clk_char therefore rises at frame positions 0
and 10 after every reset.

Phase steps
-----------

EHXPLLL steps one output per PHASESTEP pulse, so a common step of the lane
clocks is a group of two pulses, CLKOP first and CLKOS2 second. The step
sequencer and one 16-bit step counter per stepped output (``step_count_op``,
``step_count_os2``) run on clk_ctrl. They are cleared whenever PLL_LANE is
reset, by ``rst_ctrl`` or by the restart after a loss of lock, and never by a
lane reset.

.. list-table:: Step handshake
   :header-rows: 1

   * - Signal
     - Domain
     - Rule
   * - ``step_req``
     - clk_lane
     - raised by the phase loop with ``step_advance`` valid while
       ``step_busy`` is low, held until ``step_busy`` is seen high
   * - ``step_busy``
     - clk_lane
     - high from the clock edge that takes the request until the group has
       finished and its completion has passed a two-flop synchronizer

The request and completion cross as toggles without a reset, so a lane reset
neither loses nor invents a group. For each pulse the sequencer sets
PHASESEL and PHASEDIR, waits one cycle, raises PHASESTEP for one clk_ctrl
cycle (20 ns) and then waits eight cycles. The PLL applies the step at the
falling edge of PHASESTEP. A group takes 23 clk_ctrl cycles (460 ns), and with
the two synchronizers the sequencer could start a new group about 0.56 µs
after the previous one. The groups are spaced by the phase loop instead, which
raises its requests at least 124 clk_lane cycles (1.24 µs) apart (phase loop
chapter). The CLKOP pulse of a group falls four or five clk_ctrl cycles after
the request reaches clk_ctrl, so consecutive CLKOP steps are at least 1.22 µs
apart, inside the one group per 1.2 µs that the link chapter allows. Spacing
in the sequencer would hold a request back for up to 1.2 µs, and such a
request could then start its group inside a quiet interval. A counter counts
down for an advancing step (PHASEDIR 1) and up for a retarding one, and the
counters are compared as signed numbers.

Lane reset sequence
-------------------

A lane reset is requested by ``soft_rst_lane`` (``CONTROL`` bit 1) or by loss
of lock of PLL_LANE. The sequencer, on clk_ctrl, then:

#. asserts ``rst_lane`` at once and waits until any step group in progress
   has finished,
#. holds ``rst_gear`` and the CLKDIVF reset until the request has gone and no
   group is pending,
#. stops the edge clock at the ECLKSYNCB, releases the CLKDIVF and
   ``rst_gear`` while it is stopped, and restarts it,
#. runs the grid check, which waits up to 63 clk_ctrl cycles for its result,
#. on success, steps the output whose counter is lower (a retarding step, one
   pulse at a time) until both counters are equal,
#. releases ``rst_lane``, which passes a two-flop synchronizer on clk_lane and
   then leaves reset on the next clk_lane edge that coincides with a rising
   edge of clk_char.

A lane reset therefore never splits a step group, and the two stepped outputs
always leave a reset with equal counts.

The grid check samples clk_char, divided by two at its falling edges, on
clk_lane in windows of five cycles (one common period of 50 ns) over eight
windows. Two ones per window is the canonical alignment, in which clk_lane
rises with clk_char. Three ones mean that clk_lane is one edge-clock cycle
late, and the sequencer then pulses ALIGNWD of the CLKDIVF to move clk_lane
by one edge-clock cycle, holds the gearboxes again and repeats steps 3 and 4.
Any other result, or no result in time, is retried the same way without the
ALIGNWD pulse. After four failed attempts ``grid_fail`` is set and the lanes
stay in reset until ``soft_rst_lane`` is written or PLL_LANE loses and
regains lock. ``grid_ok`` is set on success and drives ``led[0]`` with the PLL
lock.

Of the five clk_lane edges in one common period, exactly one coincides with a
rising edge of clk_char, at either alignment. The divided clk_char toggles
2.5 ns away from every clk_lane edge, and only that edge has equal samples on
the edges before and after it. ``grid_check`` finds it as the middle of three
equal samples, which does not depend on the polarity of the divider, and
keeps a count of the edges from it (``char_phase``). The last register of
``rst_lane`` is cleared only in the cycle before that edge.

Whether EHXPLLL keeps the phase of its outputs through a loss of lock or
restarts its output dividers at their static phase when it regains lock is
not known. Either way would be harmless alone, but the counters must describe
the outputs, or the evening step puts them apart. A loss of lock of PLL_LANE
after its first lock therefore resets the PLL. The sequence waits until no
step group is in progress, holds RST for 1,024 clk_ctrl cycles (20 µs,
assumed to exceed the minimum RST pulse) and clears both counters while RST
is held. After RST the outputs start at their static phase (assumed), so the
counters and the outputs agree again. The lanes are held throughout, and the
sequence above starts once the PLL has locked.

Clock crossings
---------------

Every crossing is synchronized at the receiver. Bulk data passes through
``async_fifo``, whose pointers cross in Gray code. Single events cross as
toggles into a two-flop synchronizer, and a toggle can announce held data,
which the source keeps unchanged until it is answered and the destination
takes only after the toggle has passed its synchronizer. Quasi-static status
passes a two-flop synchronizer per bit. A reset is asserted asynchronously in
the other domain and released through a synchronizer there.

A toggle that counts events, and the data that it announces, carry no reset.
The receiver compares the synchronized toggle with its own previous sample
and takes no event in reset, so a reset of either side alone neither invents
an event nor loses one. This holds for the register window, the phase steps,
the receive counts and the master assignment. ``cfg_update`` and
``map_update`` announce copies of registers rather than events, and
clk_eth_tx takes both copies again after every transmit reset, so an extra
toggle only repeats a copy. The ARP request toggle and its answer are both
cleared by the transmit reset, which reaches the receive side on RXC.

``constraints/crossings.csv`` lists every crossing with its clocks, its kind,
the name patterns of its source registers and of its first destination
registers, and the number of destination inputs in the netlist. The table
below is made from it with ``python3 scripts/crossing_check.py doc --write``,
and ``make constraints`` fails when the two differ. The clock names are those
of the netlist, so the PHY receive clocks appear as ``eth0_rxc`` and
``eth1_rxc``.

.. list-table:: Clock crossings
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Kind
     - Inputs
     - Signals
   * - ``framer_write_pointer``
     - clk_lane
     - clk_eth_tx
     - gray
     - 36
     - framer packet buffer and descriptor write pointers
   * - ``framer_read_pointer``
     - clk_eth_tx
     - clk_lane
     - gray
     - 36
     - framer packet buffer and descriptor read pointers
   * - ``relay_pointer_to_lane``
     - clk_ctrl
     - clk_lane
     - gray
     - 10
     - relay request write pointer and response read pointer
   * - ``relay_pointer_to_ctrl``
     - clk_lane
     - clk_ctrl
     - gray
     - 10
     - relay request read pointer and response write pointer
   * - ``reply_pointer_to_tx``
     - clk_ctrl
     - clk_eth_tx
     - gray
     - 15
     - control reply descriptor and payload write pointers
   * - ``reply_pointer_to_ctrl``
     - clk_eth_tx
     - clk_ctrl
     - gray
     - 15
     - control reply descriptor and payload read pointers
   * - ``request_pointer_to_ctrl``
     - eth0_rxc
     - clk_ctrl
     - gray
     - 15
     - control datagram header and payload write pointers
   * - ``request_pointer_to_rx``
     - clk_ctrl
     - eth0_rxc
     - gray
     - 15
     - control datagram header and payload read pointers
   * - ``step_request``
     - clk_lane
     - clk_ctrl
     - toggle
     - 1
     - phase step request
   * - ``step_done``
     - clk_ctrl
     - clk_lane
     - toggle
     - 1
     - phase step group completion
   * - ``window_request``
     - clk_ctrl
     - clk_lane
     - toggle
     - 1
     - register window request
   * - ``window_answer``
     - clk_lane
     - clk_ctrl
     - toggle
     - 1
     - register window answer
   * - ``assign_toggle_to_ctrl``
     - clk_lane
     - clk_ctrl
     - toggle
     - 1
     - master address assignment
   * - ``addressing_update``
     - clk_ctrl
     - clk_eth_tx
     - toggle
     - 1
     - addressing update (cfg_update)
   * - ``map_update``
     - clk_ctrl
     - clk_eth_tx
     - toggle
     - 1
     - address map update (map_update)
   * - ``arp_request_0``
     - eth0_rxc
     - clk_eth_tx
     - toggle
     - 1
     - ARP request
   * - ``arp_answer_0``
     - clk_eth_tx
     - eth0_rxc
     - toggle
     - 1
     - ARP request taken
   * - ``receive_counts_0``
     - eth0_rxc
     - clk_eth_tx
     - toggle
     - 3
     - receive frame, error and drop events
   * - ``receive_counts_seen_0``
     - clk_eth_tx
     - eth0_rxc
     - toggle
     - 3
     - receive events taken
   * - ``arp_request_1``
     - eth1_rxc
     - clk_eth_tx
     - toggle
     - 1
     - ARP request
   * - ``arp_answer_1``
     - clk_eth_tx
     - eth1_rxc
     - toggle
     - 1
     - ARP request taken
   * - ``receive_counts_1``
     - eth1_rxc
     - clk_eth_tx
     - toggle
     - 3
     - receive frame, error and drop events
   * - ``receive_counts_seen_1``
     - clk_eth_tx
     - eth1_rxc
     - toggle
     - 3
     - receive events taken
   * - ``step_direction``
     - clk_lane
     - clk_ctrl
     - held
     - 1
     - phase step direction
   * - ``window_request_data``
     - clk_ctrl
     - clk_lane
     - held
     - 21
     - register window address and write data
   * - ``window_answer_data``
     - clk_lane
     - clk_ctrl
     - held
     - 32
     - register window read data
   * - ``assign_data_to_ctrl``
     - clk_lane
     - clk_ctrl
     - held
     - 40
     - master address assignment
   * - ``addressing``
     - clk_ctrl
     - clk_eth_tx
     - held
     - 192
     - addressing registers
   * - ``map_base``
     - clk_ctrl
     - clk_eth_tx
     - held
     - 32
     - base of the address map in force
   * - ``arp_peer_0``
     - eth0_rxc
     - clk_eth_tx
     - held
     - 80
     - ARP peer address
   * - ``arp_peer_1``
     - eth1_rxc
     - clk_eth_tx
     - held
     - 80
     - ARP peer address
   * - ``lane_status``
     - clk_lane
     - clk_ctrl
     - sync
     - 19
     - locked, holdover, untimed flag, port_link_up
   * - ``grid_result``
     - clk_lane
     - clk_ctrl
     - sync
     - 3
     - grid check result
   * - ``grid_fail``
     - clk_ctrl
     - clk_lane
     - sync
     - 1
     - grid_fail
   * - ``link_to_ctrl``
     - clk_eth_tx
     - clk_ctrl
     - sync
     - 2
     - Ethernet link_ok
   * - ``link_to_lane``
     - clk_eth_tx
     - clk_lane
     - sync
     - 2
     - Ethernet link_ok
   * - ``reply_sent``
     - clk_eth_tx
     - clk_ctrl
     - sync
     - 1
     - control reply sent (tx_sent)
   * - ``receive_status_0``
     - eth0_rxc
     - clk_eth_tx
     - sync
     - 4
     - in-band link status and receive clock heartbeat
   * - ``receive_address_0``
     - clk_eth_tx
     - eth0_rxc
     - sync
     - 80
     - board MAC and IP address
   * - ``receive_status_1``
     - eth1_rxc
     - clk_eth_tx
     - sync
     - 4
     - in-band link status and receive clock heartbeat
   * - ``receive_address_1``
     - clk_eth_tx
     - eth1_rxc
     - sync
     - 80
     - board MAC and IP address
   * - ``lane_reset``
     - clk_ctrl
     - clk_lane
     - reset
     - 3
     - lane reset
   * - ``gear_reset``
     - clk_ctrl
     - clk_lane
     - reset
     - 36
     - rst_gear, released while the edge clock is stopped
   * - ``transmit_reset``
     - clk_ctrl
     - clk_eth_tx
     - reset
     - 2
     - rst_eth_tx
   * - ``relay_hold_to_lane``
     - clk_ctrl
     - clk_lane
     - reset
     - 2
     - relay FIFO hold
   * - ``relay_hold_to_ctrl``
     - clk_lane
     - clk_ctrl
     - reset
     - 2
     - relay FIFO hold
   * - ``framer_hold_to_tx``
     - clk_lane
     - clk_eth_tx
     - reset
     - 4
     - framer FIFO hold
   * - ``framer_hold_to_lane``
     - clk_eth_tx
     - clk_lane
     - reset
     - 4
     - framer FIFO hold
   * - ``reply_hold_to_tx``
     - clk_ctrl
     - clk_eth_tx
     - reset
     - 2
     - control reply FIFO hold
   * - ``reply_hold_to_ctrl``
     - clk_eth_tx
     - clk_ctrl
     - reset
     - 4
     - control reply FIFO hold and transmit reset
   * - ``request_hold_to_rx``
     - clk_ctrl
     - eth0_rxc
     - reset
     - 2
     - control datagram FIFO hold
   * - ``request_hold_to_ctrl``
     - eth0_rxc
     - clk_ctrl
     - reset
     - 2
     - control datagram FIFO hold
   * - ``receive_reset_0``
     - clk_eth_tx
     - eth0_rxc
     - reset
     - 2
     - receive reset
   * - ``receive_reset_1``
     - clk_eth_tx
     - eth1_rxc
     - reset
     - 2
     - receive reset
   * - ``grid_sample``
     - clk_char
     - clk_lane
     - phase
     - 1
     - clk_char divided by two, sampled by the grid check

Routed crossing delays
~~~~~~~~~~~~~~~~~~~~~~

PLL_LANE and PLL_ETH share their input, so the place and route run uses
``--ignore-rel-clk`` to keep the timer from treating their outputs as related
clocks. With that option nextpnr times no path between two different clocks,
so every seed is checked by ``scripts/crossing_check.py``. nextpnr runs it with
``--run`` on the routed design of the seed, with the SDF and the net aliases
of the same run, and it reads the routed and cell delays as the hold check
does. The result is ``crossing.json`` and ``crossing.txt`` beside the seed's
``hold.json``, and ``make pnr`` and ``make pnr-seeds`` print a table of them
per seed and fail on any seed whose check fails or is missing.

The data delay of a path is the clock to output delay of its source
register and the routed delays and the delays of any logic on the way, all
at their maximum. The slack is the bound less the data delay and the setup
time of the destination input. The periods are
those of the FREQUENCY constraints (9.79 ns for clk_lane, 20 ns for
clk_ctrl, 8 ns for clk_eth_tx and the receive clocks).

.. list-table:: Crossing rules
   :header-rows: 1

   * - Kind
     - Bound
   * - gray
     - one destination period for each bit, and one period of the faster
       clock for the skew of the bits of one pointer
   * - toggle, sync, held
     - one destination period
   * - reset
     - one destination period, from the source register to the reset input
   * - phase
     - the phase window, for setup and for hold

Held data are taken at least two destination edges after the first stage of
their toggle has seen it. With the toggle delay taken as zero, a data delay
below one destination period leaves a whole period for the synchronizer to
settle. The bit skew of a pointer is taken from the earliest and latest
arrival of each bit relative to the clock of its own first stage::

   early = launch clock (min) + data delay (min) - capture clock (max)
   late  = launch clock (max) + data delay (max) - capture clock (min)
   skew  = latest late - earliest early, over the bits of one pointer

The check fails on any of the following:

* a path over its bound, or a pointer over its skew bound,
* a path from a register on one clock net to a clocked input on another,
  through any logic, that no row of the table matches, or that two rows
  match,
* a row that matches no path, or a different number of destination inputs
  than the table gives,
* a first stage of a gray, toggle or sync crossing that drives anything
  other than the M input of a flip-flop on its own clock, which would put
  logic before the second stage,
* two clocks with one source but different nets (none in this design),
* a clock of a crossing without a FREQUENCY period, an unparsed line in the
  table, the constraints or the SDF, an unrouted net, or any other error
  while it runs.

clk_lane and clk_char
~~~~~~~~~~~~~~~~~~~~~

clk_lane and clk_char both come from PLL_LANE, and their phase is set by the
grid check. The only path between them is the grid check's sample of
clk_char divided by two (``grid_sample``). The lane reset release uses
``char_phase``, which is counted on clk_lane, and has no path from clk_char.
The divided clock toggles at a falling edge of clk_char, 2.5 ns from the
nearest clk_lane edge at either alignment, so the sample is timed as a
related pair against that window less one phase step (2.292 ns). The step is
taken off because a step group moves CLKOP first and CLKOS2 eleven clk_ctrl
cycles (220 ns) later, and in between the two clocks are one step apart. The
slacks are::

   setup slack = window - (launch clock (max) + data delay (max) + setup - capture clock (min))
   hold slack  = window + launch clock (min) + data delay (min) - hold - capture clock (max)

The clock arrivals are those that nextpnr gives, which carry no delay for the
global network, ECLKSYNCB and CLKDIVF. The offset between the two clocks at
their registers is therefore not covered by this figure, and any such offset
larger than the slack would move a sample across a toggle.

Results
~~~~~~~

The four seeds of ``runs/pnr-07-receive-register`` (netlist of 4ae3bf7)
were checked with the check and table of commit 3e796b1
(``runs/crossings-01``). Each seed has 919 crossing paths into 916
destination inputs, every one of them matched by exactly one row, and every
seed passes. The worst slack of each kind is as follows.

.. list-table:: Worst crossing slack (ns) of run 7
   :header-rows: 1

   * - Kind
     - Crossings
     - Inputs
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - gray
     - 8
     - 152
     - 6.419
     - 6.187
     - 6.464
     - 6.579
   * - toggle
     - 15
     - 23
     - 6.510
     - 6.384
     - 6.081
     - 6.252
   * - held
     - 8
     - 478
     - 5.866
     - 6.002
     - 5.924
     - 5.642
   * - sync
     - 9
     - 195
     - 5.084
     - 5.340
     - 5.346
     - 4.839
   * - reset
     - 13
     - 67
     - 3.194
     - 2.844
     - 2.495
     - 2.676
   * - phase
     - 1
     - 1
     - 1.691
     - 1.724
     - 1.695
     - 1.710

The tightest reset is ``reply_hold_to_tx``, the high-fanout ``rst_ctrl`` into
the hold of the reply descriptor FIFO on clk_eth_tx (5.218 ns against 8 ns on
seed 3). The largest pointer skew is 1.102 ns, on the control datagram
payload read pointer of seed 1, against 8 ns. For ``grid_sample`` the hold
slack is at least 2.464 ns and the setup slack sets the figure above, with
nextpnr's clock arrivals of 0.27 ns at clk_char and 0.63 ns at clk_lane.

The four seeds of ``runs/pnr-12-framer-slice`` (netlist of 521ad57) pass
with the same table. The slack of ``grid_sample`` is 1.709 ns at least,
and the largest pointer skew is 1.408 ns.

The following is not covered.

* The storage of ``async_fifo`` (block RAM, and distributed RAM for the
  small FIFOs) is written on one clock and read on the other. nextpnr has no
  timing arc from the write clock to the read data, so they are not paths in
  the routed design. A word is written on the same edge that advances the
  write pointer, and the reader sees the pointer at least two of its own
  edges later.
* The delays are nextpnr's, at its one corner, and the clock network has the
  gaps listed under the hold analysis.
* No metastability settling time is computed. The bounds leave at least one
  destination period less the data delay.
* ``gear_reset`` is released while the edge clock is stopped, five clk_ctrl
  cycles before it restarts. It is held to one clk_lane period like any
  other reset.

Hold analysis
-------------

nextpnr-ecp5 0.11.1 reports setup figures only. Its timer keeps a hold slack
for its own use and lists violations in its log, but it gives no slack,
takes the longest routed delay of every data arc, takes no routed delay on
the global clock network, and relates two clocks joined through logic by the
cell delays alone. Every place and route seed is therefore checked for hold
by ``scripts/hold_check.py``. The place and route run calls it with
``--post-route`` to save the net aliases, because ``--write`` keeps none, and
writes the routed design (``--write``) and an SDF (``--sdf``). nextpnr then
loads the routed design again and runs the check with ``--run``. The result
is ``hold.json`` and ``hold.txt`` beside the seed's ``report.json``, and
``scripts/pnr_report.py`` fails a seed whose hold report is missing or fails.

Every clocked input that has a hold time in nextpnr's cell data is an
endpoint (flip-flop DI, M, CE and LSR, block RAM inputs, distributed RAM
write inputs, and IOLOGIC inputs on their fabric clock). The multipliers have
no registers in use and are timed as logic. For each register that reaches
it, the hold slack is::

   slack = launch clock arrival (min) + clock to output (min)
         + routed and cell delays of the data path (min)
         - capture clock arrival (max) - hold time (max)
         + common clock credit

and it must be at least the margin (``HOLD_MARGIN_NS``, 0 by default). The
routed delay of an arc is the sum of the minimum delays of its pips, read
through nextpnr's Python interface. The clock to output, cell and hold
figures are taken from the SDF of the same run, because the Python interface
has no cell delays. For every arc off the global network the sum of the pip
maxima must equal nextpnr's own routed delay, or the check stops, so a delay
that the pips do not carry cannot be missed.

A clock arrival is followed from the clock pin back along the routed clock
net, through DCCA, DCSC, ECLKSYNCB, ECLKBRIDGECS, TRELLIS_ECLKBUF, CLKDIVF and
any LUT with one driven input, to its source, which is a PLL output, a pad or
an undriven net. When launch and capture are on one clock net, the way from
the source to the driver of that net is common to both, and the difference
of its maximum and minimum delay is given back as the common clock credit.
The paths are grouped as follows.

.. list-table::
   :header-rows: 1

   * - Group
     - Launch and capture clocks
     - Treatment
   * - same clock
     - the same net
     - timed, listed per clock
   * - related clocks
     - different nets from the same source (edge clock and clk_lane through
       CLKDIVF)
     - timed, listed per launch and capture pair, no common clock credit
   * - unrelated clocks
     - different sources, such as two PLL outputs
     - counted per pair, not timed, because every such path ends in a
       synchronizer (clock crossings above)
   * - no register launch
     - data from a pad or a constant
     - counted, not timed (I/O timing chapter)

Each FREQUENCY clock of the LPF is found in the routed design, directly or
through a saved alias, and followed forward through the buffers that keep
its frequency (pad, DCCA, DCSC, ECLKSYNCB, ECLKBRIDGECS, TRELLIS_ECLKBUF).
``hold.json`` names the timed clocks that it reaches and the clock pins
without hold figures that it drives.

The check fails on any of the following:

* a hold slack below the margin,
* a clock that captures at a clocked input but has no register-to-register
  endpoint,
* an LPF clock that is not in the routed design, or that reaches no clock
  pin,
* a related pair with a clock cell without a delay figure on only one of its
  two clock paths,
* a line of the SDF that it cannot read, an unrouted net, a combinational
  loop, or any other error while it runs.

``hold.json`` gives per clock and per related pair the number of endpoints,
the number failing, the worst slack and the ten worst paths with their start,
end, clocks, slack and the terms of the slack. It also gives the unrelated
pairs and the inputs without a register launch with their counts.

The following is not covered.

* The global router binds the centre multiplexer, spine and row wires of a
  clock without pips, and nextpnr has no delay figure for them. Only the pips
  from the row branch to the clock pin are counted, so skew between spines
  and rows is not seen, and the pips shared by two sinks of one clock net are
  not credited.
* The edge clocks drive only the ECLK pins of IDDRX2F and ODDRX2F and the
  CLKDIVF. nextpnr has no timing for the ECLK side of the gearboxes, so no
  edge-clock path is timed. Their fabric side is timed on clk_lane, where
  nextpnr gives the IOLOGIC round figures (0.5 ns clock to output, 0.1 ns
  setup, zero hold) rather than characterized ones.
* Clock cells without a delay figure in the SDF (CLKDIVF, ECLKSYNCB,
  TRELLIS_ECLKBUF) are taken as zero and listed in ``hold.json``.
* Launch and capture edges are taken as coincident, also for a path from a
  rising to a falling edge, which is pessimistic by half a period.
* nextpnr's cell data give the flip-flop DI and CE inputs a setup time of
  zero and a hold time of 0.21 to 0.23 ns. These figures are used as they
  are.
* Hold at the package pins is budgeted in the I/O timing chapter.

.. list-table:: Hold of the whole design, netlist of commit 4ae3bf7, seed 1 of
   ``runs/pnr-07-receive-register`` (the other three seeds give the same
   slacks)
   :header-rows: 1

   * - Clock
     - Endpoints
     - Failing
     - Worst slack (ns)
   * - clk_lane
     - 94,119
     - 0
     - 0.349
   * - clk_ctrl
     - 7,385
     - 0
     - 0.349
   * - clk_eth_tx
     - 5,650
     - 0
     - 0.349
   * - eth0_rxc
     - 2,635
     - 0
     - 0.349
   * - eth1_rxc
     - 1,077
     - 0
     - 0.349
   * - clk_char
     - 1
     - 0
     - 0.459

The run found no related pair of clocks and 312,626 routed arcs, 42,234 of
them on the global network. The paths between unrelated clocks are the clock
crossings, which the hold check counts and the crossing check bounds (clock
crossings above).

The unit test ``hold_check`` places and routes a small design twice, once
with its capture register on the launch clock and once with the capture
clock taken through a chain of sixteen LUTs. At commit f07eaef the first
passes with a worst slack of 0.459 ns on six endpoints and fails with a
margin of 100 ns. The second fails with a slack of -6.249 ns on the related
pair, for which nextpnr itself reports no violation.

Reset domains
-------------

Every reset is asserted asynchronously and released synchronously in its own
domain through a two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Sources
     - Domain contents
   * - ``rst_ctrl``
     - ``rst_board_n``
     - control unit, register file, flash updater, both PLLs, step sequencer
       and its counters, clk_ctrl sides of ``relay_hub``, ``reg_bridge`` and
       the MAC control paths
   * - ``rst_gear``
     - lane reset sequence
     - every IDDRX2F and ODDRX2F, released while the edge clock is stopped
   * - ``rst_lane``
     - lane reset sequence
     - every clk_lane unit; each downstream port takes it through a
       register of its own and leaves reset one cycle later
   * - ``rst_eth_tx``
     - ``rst_ctrl``, ``soft_rst_eth`` (16 clk_ctrl cycles), PLL_ETH loss of
       lock
     - MAC transmitters, framer output side, MAC control reply path
   * - receive reset N
     - ``rst_eth_tx``, in-band link not up at 1000 Mb/s on port N
     - MAC receiver N

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Inside the domain
     - What the neighbours see
   * - clk_ctrl
     - control packet in progress abandoned without reply, session table
       cleared, registers at reset values, QSPI transaction ended with CS
       high, both PLLs and the lane sequence restarted
     - everything else restarts with it, because ``rst_ctrl`` also resets
       both PLLs
   * - clk_lane
     - master receiver and loop restart acquisition, SYNC generator restarts
       untimed with its first SYNC numbered 1, every port retrains, builders and framer input
       are emptied
     - the framer's open frame is ended with a bad FCS, relays are answered
       ``REG_LINK_DOWN``, register window accesses are refused, endpoints
       lose alignment and return to training, the address map stays in force
   * - clk_eth_tx
     - RGMII transmit goes idle at once, a frame on the wire is cut short and
       fails its FCS at the receiver, the addresses and the header base are
       copied again from clk_ctrl
     - the framer discards whole timeslots and counts them until the restart,
       the next datagram carries the loss flag, control replies are refused
       until the control unit gives them up after its reply time-out, and a
       reboot or ``CONTROL`` bit 2 pulse that waits for a flushed reply
       follows after that time-out
   * - clk_rxN
     - frame in progress dropped
     - an open control datagram is ended with ``ctrl_rx_last`` and
       ``ctrl_rx_good`` low and is discarded by the control unit

The only reset of clk_ctrl alone is ``rst_board_n``, and it resets the PLLs
too, so a clk_ctrl reset is in effect a board reset. After a lane reset, the
same latency L applies once the master is locked again, so a lane reset does
not change the SYNC timing seen by the endpoints.

FIFO crossings under reset
--------------------------

Every FIFO crossing (``async_fifo``) is held by the OR of the resets of both
sides. The hold is asserted asynchronously on both sides at once and released
on each side two cycles of its own clock after both resets have ended, and
both pointers are cleared while it is held. A reset pulse of any length is
therefore seen by the other side, and stale words between two cleared
pointers can never be read as data. While held, each side shows its hold
flag, the writing side stops accepting (ready low) and the reading side
presents nothing. A reader in the middle of an Ethernet frame ends it at once
with the complement of the correct FCS, and a reader in the middle of a
received datagram ends it with the good flag low.

Register window and relay under reset
-------------------------------------

While the lane side is in reset or the relay crossing is held (``lane_held``),
the control unit completes a register window access at once with
``REG_REFUSED``, and ``relay_hub`` answers every outstanding and every new
relay with ``REG_LINK_DOWN``. A request that ``reg_bridge`` has already passed
on when the lane reset starts is answered with zero and never executed. No
control operation therefore waits on a domain that is held in reset.

First cycle after a reset
-------------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - State in the first cycle
   * - clk_ctrl
     - control unit reading the boot count, ``rx_ready`` low, flash idle with
       CS high
   * - clk_lane
     - ``frame_phase`` 0, ``slot_tick`` low, master receiver qualifying,
       every port training, ``ts_ready`` low
   * - clk_eth_tx
     - RGMII idle, the transmitter waiting a full inter-frame gap,
       ``data_ready`` low
   * - clk_rxN
     - receiver waiting for a preamble

A frame or datagram that starts in the first cycle after a reset is dropped
whole if it reaches a crossing before the crossing restarts, and taken whole
otherwise. It is never cut.

The control reply port is on clk_ctrl, but the logic behind it is on
clk_eth_tx, so ``ctrl_tx_ready`` is held low while the transmit reset,
synchronized to clk_ctrl, or the hold of the reply crossing is asserted. The
control unit does not wait on it for longer than its reply time-out (control
chapter). A reply that is offered when the transmit side leaves reset is taken
from the first cycle in which both are clear, and is sent whole.
