Fixed latency
=============

Every SYNC that the concentrator forwards leaves each port a fixed number of
bits after the master's SYNC arrived, less the port's own compensation. The
compensation is half the port's measured round trip, so the SYNC reaches
every endpoint at the same time. The figures are in bits of 2.5 ns unless a
unit is given.

Departure rule
--------------

Port p sends the first bit of its own K28.1 at

    t_m + L - C(p) + 0.14 bit

where t_m is the time at which the first bit of the master's K28.1 reaches
the ``master_rx`` pin, L is the fixed latency and C(p) is the compensation
that the port has realised. C(p) = g(p) - o(p)/B bits, where g(p) is the
advance of the port's 10-to-4 gearbox in whole bits, o(p) is the setting of
the port's output DELAYF and B is the bit period measured in taps (about
100). The 0.14 bit is a device constant that is the same for every port and
after every lock. The pin-to-pin latency therefore depends on nothing else,
and it is the same after every power cycle, reset and relock. L is a constant
of this specification and is never changed by a register.

.. list-table:: Constants in ``concentrator_pkg``
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``LATENCY_BITS``
     - 640
     - L, 1.6 µs, equal to 64 characters
   * - ``COMP_MAX_BITS``
     - 255
     - largest gearbox advance g(p)
   * - ``TAPS_PER_BIT``
     - 100
     - nominal B, used until B has been measured
   * - ``DELAY_TAPS``
     - 128
     - DELAYF range, taps 0 to 127
   * - ``ECHO_TURN_BITS``
     - 100
     - endpoint echo turnaround

Reference instant
-----------------

The departure is scheduled from a reference instant R on the lane grid. A bit
of ``rx_bits`` in a cycle with ``frame_phase`` f sits at position 4f + k of
the 20-bit frame, with ``rx_bits[0]`` the earliest. After every lock the
phase loop has put the first bit of every master character at frame position
0 or 10 and holds the centre of the master eye on input tap 64 (phase loop
chapter). Let b be the frame position of the K28.1's first bit
(``sync_bit``, 0 or 10) and F0 the frame that holds it at the ``master_rx``
input. ``master_rx`` asserts ``sync_valid`` at ``frame_phase`` 0 of frame
F0 + 7, and ``sync_gen`` asserts ``slot_tick`` at ``frame_phase`` 0 of frame
F0 + 9. R is the rising edge of clk_lane that starts the ``slot_tick`` cycle.
``sync_gen`` outputs ``slot_adjust_bits`` = 19 - b, so that

    R - t_m = P_rx + slot_adjust_bits

where P_rx is a constant of the receive pipeline.

.. list-table:: Receive pipeline
   :header-rows: 1

   * - Term
     - Bits
     - Source
   * - input delay at the centre tap, D_in
     - 0.64
     - DELAYF model, 64 taps of 25 ps, no intrinsic delay
   * - sampling point at the eye centre
     - 0.5
     - phase loop, half a bit after the bit's start
   * - sample to the clk_lane edge that presents it, G
     - 4
     - IDDRX2F model with the CLKDIVF model, one clk_lane cycle
   * - frame F0 to frame F0 + 9, less the 19 bits held in ``slot_adjust_bits``
     - 161
     - ``master_rx`` and ``sync_gen``, 180 - 19
   * - P_rx
     - 166.14
     -

The sample of frame position q of frame F0 is taken at E + q Tb - G, where E
is the clk_lane edge that starts frame F0 and Tb is one bit. At lock this
sample is the eye centre of the K28.1's first bit, t_m + D_in + Tb/2, so
E = t_m + D_in + Tb/2 + G - b Tb. With R = E + 180 Tb and b = 19 -
``slot_adjust_bits`` this gives the table. ``sync_gen`` holds the integer
part, ``P_RX_BITS`` = 166. The remaining 0.14 bit (350 ps) is the device
constant of the departure rule. When the primitive models or the master
input delay change, P_rx and ``P_RX_BITS`` must be derived again.

Port departure
--------------

The lane reset, ``slot_tick`` and the other broadcast timing inputs pass
one register per side in the top level (``side_stage``) and one more on entry
to every port, so each port runs two clk_lane cycles (8 bits) behind the grid
of ``sync_gen`` as a whole, its own lane-grid time included. ``sync_gen``
outputs ``latency_bits`` = L - P_RX_BITS - 8 = 640 - 166 - 8 = 466. A port
starts its SYNC at

    R + 8 + latency_bits - slot_adjust_bits - g(p) - P_tx

where P_tx is the port's own transmit pipeline from that instant to its pin.
The port counts down from the ``slot_tick`` cycle. Its first character is
chosen 36 to 44 bits before it departs, depending on ``frame_phase`` at the
tick, so the countdown must start at least 44 bits before the departure. At
the largest advance and the largest ``slot_adjust_bits`` this leaves
466 - 19 - 255 - 44 = 148 bits of margin, so every port can still meet its
departure. Any further register stage between ``sync_gen`` and the ports
must be subtracted from this margin and from ``latency_bits``.

Substituting R gives the pin departure of the departure rule. In holdover
``sync_gen`` keeps ``slot_tick`` on its flywheel every ``SLOT_CHARS``
characters with the last ``slot_adjust_bits``, so the ports keep their
relative timing. After a relock the flywheel is moved to the master SYNC
again and R - t_m returns to the same value, within the dither below.

Flywheel realignment
--------------------

``sync_gen`` realigns its flywheel when a forwarded SYNC disagrees with it,
after a relock or when a parent port moves the input (links chapter). The
realignment waits for a timeslot whose tick carried the jump flag, and that
timeslot absorbs the difference, so it is made longer and never shorter.

A SYNC is early when it reaches ``sync_gen`` before the frame in which the
flywheel expects it, or in that frame with a larger ``slot_adjust_bits``.
An early SYNC gives the next tick the jump flag and its own number plus one,
and the realigned tick that follows the next SYNC is dropped, so the jump
timeslot lasts nearly two timeslots. A late SYNC gives the next tick the jump
flag and its own number, and the realigned tick is sent, so the jump timeslot
is longer by the delay of the SYNC, at most two frames.

The input can move twice in consecutive timeslots, as a retrain of the parent
port does, first early and then late. The realigning SYNC then carries the
number that the jump timeslot already has, and its tick is dropped as well,
so that no number is given twice (design review DR-38). The jump timeslot
then lasts two timeslots plus the late move, which exceeds the 4,095
characters that an endpoint accepts at the production timeslot length
(DR-44).

``master_rx`` reports a lock a few frames before it forwards the first SYNC
of that lock, and a tick in between still has the free-running phase and
number of the flywheel. ``sync_gen`` therefore marks every tick untimed from
a loss of lock until the first SYNC after the lock has reached it (DR-45).

Round-trip measurement
----------------------

The round trip RT(p) is measured during port training, with g(p) = 0 and
o(p) = 0. The port sends an echo request (K28.6) at character 1024 of its
timeslot, and the endpoint returns K28.6 with a turnaround of 100 bits. RT(p)
is the lane-grid bit position of the reply's first bit, taken behind the
port's input register, less that of the request's first bit, less 100, less
c/B, where c is the eye-centre tap of the port's input DELAYF. No other
constant is subtracted, so RT(p) contains the port's own transmit and receive
pipeline, which is the same for every port.

Four echoes are sent in four consecutive timeslots. The four results must
agree to the bit and c must not move between them, otherwise training starts
again. A PLL step during an echo's flight moves the reply by at most 208 ps
against a sample taken at the eye centre, so the result in bits does not
change. A step transient during the training sweep can move the centre found
by up to half a step, which the spread budget counts.

Compensation
------------

C(p) is RT(p)/2. The port sets g(p) = ceil(C(p)) and o(p) = (g(p) - C(p)) B,
rounded to the nearest tap. When o(p) + B is at most 127, the port may instead
use g(p) + 1 and o(p) + B. It takes the setting whose smaller distance to
either end of the tap range (min(o, 127 - o)) is larger, because that distance
is the drift the port can follow without a wrap. With B = 100 this headroom is
at least 14 taps (about 0.35 ns) for every round trip.

A port whose g(p) would exceed 255 is not brought up and reports the round
trip out of range. This allows a round trip of about 508 bits. Less the 16.5
bits of port pipeline (below), that is a one-way cable delay of about 246 bits
(615 ns), roughly 110 m.

Arrival at the endpoint
-----------------------

Because RT(p) contains the port's own pipeline, C(p) is longer than the
one-way cable delay by half of that pipeline. The input delay at the centre
tap is taken off as c/B, which leaves these terms.

.. list-table:: Port pipeline in RT(p)
   :header-rows: 1

   * - Term
     - Bits
     - Source
   * - ``tx_bits`` to the pin
     - 8
     - ODDRX2F model
   * - input delay output to the eye centre
     - 0.5
     - sampling point half a bit after the bit's start
   * - sample to the clk_lane edge that presents it
     - 4
     - IDDRX2F model with the CLKDIVF model
   * - input register of the port
     - 4
     - ``downstream_port``, one clk_lane cycle
   * - total
     - 16.5
     -

Every endpoint therefore receives the first bit of its K28.1 at

    t_m + L + 0.14 - 8.25 bit = t_m + L - 8.11 bit

that is 20,275 ps before L. The offset is the same on every port and after
every lock, so the spread across the sixteen endpoints is unaffected. The
top-level testbench takes this figure as its default device constant. The
measured offset was -20,198 ps in the ``smoke`` scenario and between -20,454
and -20,097 ps over the nine link scenarios of ``tests/tb/run.sh`` at
-100 to +100 ppm (seed 1, RTL of commit 81bb386). Removing the port pipeline
from RT(p) would move the arrival to L + 0.14 bit without changing the
spread.

Measurement order
-----------------

The endpoint transmits on the bit clock it recovers from our downstream, so
every change of our output delay moves the upstream eye by the same amount.
Training therefore runs in this order:

#. Set g(p) = 0 and return o(p) to 0 at the pace of step 4. Sweep the input
   delay, centre it and align to the comma.
#. Measure RT(p) from four echoes.
#. Compute C(p) and choose the setting.
#. Move the output DELAYF to o(p) at one tap per microsecond, or one tap
   per SYNC toward a concentrator below (links chapter), and set the
   gearbox advance to g(p).
#. Sweep the input delay again, centre it and realign to the comma.
#. Send LINK_UP. The port is up from the next SYNC.

The round trip is never measured with a non-zero output delay in release one.
The field upgrade measures it live and subtracts g(p) and o(p) from the
result.

SYNC spread budget
------------------

The requirement bounds the spread of SYNC arrival across the sixteen
endpoints. Errors that are the same for every port, such as the device
constant, the master input delay or the phase of the recovered clock, do not
enter it. Each term below bounds the error of one port relative to the
common arrival time, so two ports can differ by twice the term. The left-right
skew of the edge clocks and the output skew between two ports of one side
are not seen by the round trip, because each port's transmitter and receiver
share one edge clock. They enter once.

.. list-table::
   :header-rows: 1

   * - Term
     - Bound (ps)
     - Derivation
   * - left-right edge-clock skew
     - 250
     - assumed until replaced by the routed skew of the two edge-clock trees
   * - output skew between two ports of one side
     - 320
     - I/O timing chapter, "Edge-clock skew"
   * - phase-loop dither
     - 102
     - no step group starts while a port sends its SYNC (quiet interval of
       the phase loop chapter), so only PLL output jitter remains (assumed
       50 ps peak). A step transient can move the centre found by the
       training sweep by half a step (104 ps), which enters C(p) by half
       (52 ps).
   * - tap
     - 184
     - output quantization 12.5, input centre quantization 12.5, and the scale
       error of up to 127 output taps (B known to 2 %, input and output taps
       matched to 3 %, assumed) 159
   * - link asymmetry
     - 175
     - half the difference of downstream and upstream delay: cable pair skew
       100 ps (assumed) gives 50, board trace mismatch 50 ps (assumed) gives
       25, FPGA pin variation 100 ps (assumed) gives 50, endpoint variation
       100 ps (assumed) gives 50
   * - endpoint sampling phase
     - 50
     - static CDR phase offset of the endpoint, 100 ps (assumed), enters the
       round trip once and C(p) by half

The spread is at most 250 + 320 + 2 x (102 + 184 + 175 + 50) = 1,592 ps,
below the 2,500 ps of one bit period. The margin of 908 ps covers a
left-right skew up to 1,158 ps. In holdover the quiet interval is not timed,
and one step between two departures can add 208 ps, which gives 1,800 ps.

Echo turnaround of the concentrator
-----------------------------------

``master_rx`` asserts ``echo_seen`` two frames after the frame of the K28.6,
at ``frame_phase`` 0 when the K28.6 started at frame position 0 and at
``frame_phase`` 2 when it started at position 10. ``master_tx`` puts its
K28.6 into the same character position of the frame one frame later, and its
10-to-4 gearbox runs with a fixed advance of ``ECHO_DELAY_BITS`` = 3.

.. list-table:: Echo turnaround
   :header-rows: 1

   * - Term
     - Bits
   * - request pin to its frame start, D_in + Tb/2 + G
     - 5.14
   * - frame of the request to the frame of the reply
     - 60
   * - gearbox, six cycles plus the advance
     - 27
   * - ODDRX2F model, ``tx_bits`` to pin
     - 8
   * - total, first bit of request to first bit of reply
     - 100.14

The 0.14 bit above 100 comes from the sampling point and cannot be removed in
whole bits. It is constant, so a master that calibrates its round trip once
sees no change between locks.

Repeatability
-------------

The master loop centres the master eye on input tap 64 after every lock, so
R - t_m returns to the same value within the step dither, and L fixes the rest
in whole bits. The figures below were measured by ``tests/unit/master``
(``tb_master``, SLOT = 512), which runs ``master_rx``, ``master_tx`` and
``sync_gen`` on ``clock_core`` with the EHXPLLL, ECLKBRIDGECS, ECLKSYNCB,
CLKDIVF, DELAYF, IDDRX2F and ODDRX2F models. A reset is a lane reset through
``soft_rst_lane`` with the master moved by a random part of a bit. R - t_m -
``slot_adjust_bits`` is taken at every ``slot_tick`` against the master
model's pin time, in bits of the master clock.

.. list-table:: R - t_m - slot_adjust_bits
   :header-rows: 1

   * - Case
     - Mean (bits)
     - Spread over the case (bits)
   * - +100 ppm, first lock, 40 timeslots
     - 166.166
     - 0.074
   * - after 30 timeslots of noise and relock, 10 timeslots
     - 166.167
     - 0.072
   * - four lane resets at random phase, 6 timeslots each
     - 166.156 to 166.172
     - 0.072 or less
   * - -100 ppm after a reset, 40 timeslots
     - 166.112
     - 0.076
   * - echo turnaround
     - 100.171
     -

The spread within a case is the step dither of the loop (one step is 0.083
bit). The means at +100 ppm and -100 ppm differ by 0.05 bit (135 ps), which is
a bias of the loop with the sign of the frequency offset. A system runs at one
offset, so the latency does not move between locks, but two systems with
opposite offsets differ by this amount.

The forwarded 40 MHz clock keeps its phase to the master characters in the
same way (phase loop chapter, "Recovered clock").
