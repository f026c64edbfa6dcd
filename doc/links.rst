Links
=====

Every link is an LVDS pair at 400 Mb/s carrying 8b/10b characters, with the
character and message formats of the interface chapter. The master link and
the sixteen port links use the same receiver: an input DELAYF, an IDDRX2F on
the 200 MHz edge clock, a 4-bit word per clk_lane cycle and a comma aligner
that slips one bit at a time. Each transmitter has an 8b/10b encoder, a 10-to-4
gearbox with a bit-granular advance, an ODDRX2F and an output DELAYF. The
readout scheme follows "Hardware-agnostic framework for general-purpose data
acquisition systems" (Korcyl, Bakalarek, Moskal), sections 2.2 and 3.1.

Timeslot layout
---------------

Character positions count from the K28.1 that starts a timeslot. Downstream,
this is the K28.1 the sender transmitted. Upstream, it is the K28.1 the
endpoint received.

.. list-table::
   :header-rows: 1

   * - Characters
     - Downstream
     - Upstream
   * - 0 to 6
     - SYNC
     - idle or message
   * - 7 to 15
     - idle
     - idle or message
   * - 16 to 79
     - eye-tracking window, K28.5 only
     - eye-tracking window, K28.5 only
   * - 80 to 2047
     - messages, echo request at 1024 during training, idle
     - one fragment (ending by 2014 at the largest size), then messages and
       idle

A message or fragment never overlaps the window, a SYNC or an echo. A sender
holds a message that would not end before the next of these. The longest
downstream message (REG_REQ) is 13 characters.

Eye-tracking window
-------------------

The window gives every receiver a run of known characters in which it can move
its input delay away from the sampling tap and back without losing data.
Its length follows from the DELAYF move rate.

A DELAYF moves one tap per MOVE pulse. The pulse is driven from clk_lane, high
for one cycle and low for one, so the move rate is one tap per 20 ns (assumed
from the primitive's minimum pulse width, to be confirmed on hardware). A port
registers ``rx_bits`` once on entry before any logic uses it. After the last
move the port waits five cycles for the delay line, the gearbox pipeline and
this input register, then compares four cycles (16 bits) of samples with the
K28.5 pattern at the aligned bit position. One such probe costs nine cycles.

A visit to one eye edge moves out 32 taps, probes, moves back 4 taps, probes,
moves back 4 taps, probes and returns 24 taps to the sampling tap. That is 64
moves (128 cycles) and three probes (27 cycles), 155 cycles in all. The window
of 64 characters lasts 160 cycles, which leaves five cycles for starting on
the frame grid. The same window also fits an input wrap (below). A wrap
pulses LOADN 13 cycles after the window is due, once its reference has been
captured, then makes at most 60 moves and probes once, so it ends by cycle
144.

Only one edge can be visited per window, so every receiver visits its two
edges in turn from one timeslot to the next. The master receiver walks out
until the pattern breaks and centres its sampling point between the two edges
it found last (phase loop chapter). Its walk lasts at most 140 cycles and fits
the same window.

Port training
-------------

A port trains after reset, after link loss, after its retrain register is
written, after an untimed jump (below) and after an input wrap that fails.
It sends TRAIN and sets g(p) = 0 at once. The downstream carries SYNC, idle
and messages throughout. An output delay left from an earlier training
returns to tap 0 at the pace at which it was set (below), because an
endpoint that is still up follows our transmit phase only at that pace. A
jump of the delay would shift the bits at such an endpoint, which could then
decode a K28.1, K28.2 or K28.6 that was not sent (design review DR-57).
Only a lane reset loads the delay to tap 0 at once, from the eighth cycle
of the reset, after the last characters have left the gearbox, so the jump
moves a line that carries only zeros.

#. The port waits until the second SYNC at g(p) = 0 has been sent and the
   output delay is back at tap 0. The endpoint meanwhile sends the training
   pattern (K28.5 then D21.5, repeated) or idles, which are accepted in its
   place.
#. It sweeps the input delay from tap 0 to tap 127, probing at every tap. A
   tap passes when the probe sees the expected pattern at a constant bit
   position. Failing taps separated by fewer than seven passing taps form
   one transition zone, because jittered edges let single taps near the ends
   of a zone pass. A zone with seven passing taps on each side is bounded,
   and its midpoint is a bit boundary T.
#. The eye centre is T + B/2 or T - B/2 for the first bounded zone,
   whichever lies in 14 to 114 (with B = 100). Because the candidates are one
   bit apart and the range is 128 taps, one of them always does. When two
   bounded zones are seen, their distance is taken as B if it lies between
   80 and 120 taps. Otherwise the port keeps its last B, which is
   ``TAPS_PER_BIT`` (100) after a lane reset. Without a bounded zone, the
   centre is the middle of the last run of at least seven passing taps that
   has a failing tap on each side, which comes out half a tap to one tap
   low. The centre is never taken at the end of the tap range.
#. The port aligns to the comma at the centre tap and then checks 16
   characters, which must carry no code or disparity error and no control
   character but K28.5. A K28.2 of a concentrator below is allowed there,
   because its STATUS can fall into the check (design review DR-40).
#. It measures the round trip, programs the compensation and sweeps, centres
   and aligns again, in the order given in the fixed-latency chapter.
#. It sends LINK_UP with its port number and is up from the next SYNC.

A port that fails any step starts again at step 1 after 16 timeslots and
counts the retrain. Training normally completes within 12 timeslots of the
endpoint's first training pattern. At a retrain the return of the output
delay (at most 127 taps, and up to 1.3 µs before the first move) takes up
to 128 µs, so step 1 ends by the third SYNC instead of the second, and the
retrain takes at most one timeslot longer at 2,048 characters.

An eye of E taps leaves a transition zone of 100 - E taps at every bit
boundary. For the 56-tap eye of the phase-step budget (below) the zone is
44 taps wide, and it is bounded when its first failing tap lies at tap 7 to
77. When the eye centre lies at taps 49.5 to 77.5, neither zone next to it
is bounded, and the port centres on the passing run between them, which then
has a failing tap on each side. Every eye phase therefore gives a centre.
Seven passing taps inside a zone would split it. With evenly jittered edges
each of the about 28 transitions in the 40 compared bits fails with
probability 0.17 four taps inside the zone, so that tap passes a probe and
its retry only about once in 80, and such a gap does not occur.

The output delay is moved by one tap per microsecond. A port that has
decoded a STATUS message since it started training has a concentrator below
it, and moves its output delay by one tap per SYNC instead. The phase loop
of that concentrator takes its error once per timeslot, so at one tap per
microsecond it lagged the ramp by tens of taps, and its upstream was still
moving during the second sweep (design review DR-37). At one tap per
timeslot the loop equation of the phase loop chapter gives a lag of at most
3.4 taps with the gains of gear 2 and an overshoot of about 3 taps after the
ramp. Training toward a concentrator therefore takes up to 127 timeslots
more, 6.5 ms at 2,048 characters. A retrain returns the delay at one tap per
SYNC when the port had a concentrator below before the retrain or decodes a
STATUS meanwhile, which adds up to 127 timeslots more.

A port that is up retrains when a slot tick carries both the jump and the
untimed flag. A board sends such a timeslot when it follows a parent port
that is not up, at its first lock and at each change of that port's
compensation. The realignment at the end of the jump timeslot can change the
gearbox delay of every port by bits (master link, below), and an endpoint
realigns to that only while it trains. The TRAIN message leaves within the
jump timeslot, so the endpoint is training when the shift comes. The board's
timeslots are untimed in any case until the parent port is up, so the
retrain costs no timed data. A board at
the root of the tree moves its flywheel only when it locks to the master, so
it sends an untimed jump only if the master itself marks that SYNC untimed.

Eye tracking in a port
----------------------

While up, the port visits its upper edge and its lower edge in alternate
timeslots. A visit probes at 32, 28 and 24 taps from the sampling tap and
records the level of the edge (3 when 32 taps pass, 2 when 28 taps pass, 1
when 24 taps pass, 0 when all three fail). When one edge is at level 0 and
the other is not, the sampling tap moves one tap away from the failing edge.
Otherwise it stays where it is. An eye wider than 64 taps shows no edge within
reach, and an edge whose probe tap would lie outside the tap range is not
visited and counts as level 3. The port therefore keeps at least 24 taps
between the sampling tap and each edge when the eye allows it, and moves only
when one side has less.

The port expects the upstream window at the lane-grid departure of its own
SYNC plus the echo reply offset of training (round trip and turnaround) plus
16 characters. The round trip is measured behind the input register, so this
is the time at which the window leaves that register. The visit starts three
cycles before it, which is two cycles before the window reaches ``rx_bits``.
The estimate is not corrected afterwards. Re-centring after the compensation
is programmed moves the upstream by -1 to 2 whole bits against it, and every
input wrap by one more bit. The visit tolerates this, because its samples are
held only while the tap is more than 20 taps from the sampling tap, and
compared with the pattern only near the edge. Counted from the cycle in which
the visit is due, the port test saw the tap more than 20 taps from the
sampling tap in cycles 42 to 115 and comparisons in cycles 72 to 113 over 714
visits (commit 81bb386). The window reaches ``rx_bits`` in cycles 2 to 161 and
leaves the input register one cycle later. The window may therefore arrive
about 40 cycles (160 bits) later or 45 cycles earlier than expected before a
visit holds data outside it.

Input delay wrap
----------------

The cable sets the phase of a port's upstream, so the eye centre can lie
anywhere in a bit and can drift toward an end of the tap range. When the
sampling tap reaches 3 or less, or 124 or more, the port moves it by one bit
period, to c + B or c - B, and moves its comma alignment by one bit so that
the word boundary stays on the same bits. The wrap happens inside one eye-tracking window. The input
DELAYF is built with DEL_VALUE 64, so the port pulses LOADN to return to tap
64 and then moves at most 60 taps to the new tap. The window's own edge visit
is skipped. A wrap does not change the compensation, because the round trip
was measured at training. If the new tap would lie outside 4 to 123, the port
retrains instead.

Tolerance to phase steps
------------------------

A PLL phase step moves the sampling point of every lane by 208 ps (about 8
taps) at once. The endpoint follows our transmit phase after its own tracking
delay, so the upstream eye returns to its place one round trip plus that delay
later. With step groups at least 1.2 µs apart, a round trip of at most 1.3 µs
and an endpoint tracking delay of at most 1.0 µs, at most two steps are
outstanding, which moves the eye by at most 417 ps (17 taps). An input eye of
at least 56 taps (1.4 ns) gives 28 taps of margin on each side, more than this
transient.

The phase loop raises its step requests at least 1.24 µs apart, so the CLKOP
steps that reach the lanes are at least 1.22 µs apart in every state of the
loop (phase loop and clock chapters). The half-bit move of six steps and the
whole-bit alignments of up to 60 steps during acquisition are made at that
rate too, so a port that is up while the master is acquired, for example
after the master is restored, never has more than two steps outstanding.

Endpoint obligations
--------------------

An endpoint, and a concentrator on its upstream, must meet these rules.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - upstream bit clock
     - recovered from the downstream, never a local oscillator
   * - following a 208 ps step of the downstream
     - settled within 1.0 µs
   * - following step groups
     - up to one group per 1.2 µs, sustained
   * - following an output delay change during training or at a retrain
     - one tap (about 25 ps) per microsecond, and for a concentrator one tap
       per timeslot
   * - realignment after a gearbox advance change during training
     - within 16 characters, by comma alignment
   * - echo turnaround, first bit of request to first bit of reply
     - 100 bits of the recovered clock
   * - static phase of the recovered clock
     - within 100 ps of the eye centre
   * - upstream eye-tracking window
     - K28.5 only in characters 16 to 79
   * - fragment
     - one per SYNC, tagged with that SYNC's number, starting at character 80
       or later, payload at most 1,920 bytes, complete by the port's deadline
   * - register request
     - REG_RSP with the request's tag within two timeslots
   * - training
     - training pattern until LINK_UP, and again after TRAIN or loss of
       alignment
   * - SYNC spacing
     - a timeslot of up to 4,095 characters once, in the timeslot flagged jump

A gearbox advance change cuts bits out of the idles before a SYNC or repeats
some. The concentrator makes the change only where the cut falls within one
bit of a character boundary of the old alignment, between one cycle before
the SYNC is due and three cycles after it, so an endpoint still at the old
alignment never decodes a K28.1, K28.2 or K28.6 across the cut (design review
DR-29).

A concentrator on the upstream of its parent sends idles, echo replies and one
STATUS message per timeslot, and never sends the training pattern or a
fragment. A parent port accepts its idles in place of the training pattern and
records it as missing in every timeslot.

SYNC integrity
--------------

Every SYNC carries a CRC-8 over its flags and number. A SYNC whose CRC fails
is treated as absent. While locked, the master receiver accepts a K28.1 only at
20,480 bits after the previous accepted one, and compares the received number
with the next value of its own timeslot counter. A SYNC moved by a parent
port is the exception (master link, below).

On a mismatch, the concentrator sends its counter's value, not the received
number, and sets the mismatch flag in the SYNC it forwards and in that
timeslot's header. It accepts a new number sequence only after four
consecutive SYNCs whose numbers follow each other and disagree with the
counter in the same way. It then loads the counter from the fourth, and that
timeslot also carries the mismatch flag.

The flags of a received SYNC are copied into every forwarded SYNC and into
the timeslot headers. A concentrator in holdover sets the untimed flag
itself. A concentrator below it therefore marks its own timeslots untimed even
though its master link shows no fault. The jump flag is set by the
concentrator whose flywheel was realigned and is copied below it.

A port that has not yet sent LINK_UP sets the untimed flag in every SYNC it
sends, because until then its compensation is not in place and its SYNC
leaves at the wrong time. The flag is chosen when the port takes the slot
tick, up to 47 characters before the SYNC leaves. If LINK_UP is sent in
between, the first SYNC of the up port still carries the flag. The port's
records and the timeslot headers keep the flags of the slot tick, so the flag
reaches only a concentrator below, which then marks those timeslots untimed.

Register relay at the port
--------------------------

A port holds at most one relayed request. It sends REG_REQ with the tag it
received from the control unit and waits for a REG_RSP. The outcome is
returned to the control unit in every case.

.. list-table::
   :header-rows: 1

   * - Event
     - Status returned
   * - REG_RSP with the outstanding tag
     - the endpoint's status and data
   * - REG_RSP with any other tag, or with none outstanding
     - none, the response is discarded without a count
   * - port not up when the request arrives
     - ``REG_LINK_DOWN`` at once
   * - link lost while the request is outstanding
     - ``REG_LINK_DOWN``
   * - no matching response by the fourth SYNC after the request was sent
     - ``REG_TIMEOUT``, 204.8 µs

After a timeout or a link loss the tag is no longer outstanding, so a late
response is discarded and never answers a later request. The relay hub
answers ``REG_LINK_DOWN`` at once while the lane domain is in reset (clock and
reset chapter), and ``REG_TIMEOUT`` itself when a port has not answered within
409.6 µs (20,480 clk_ctrl cycles) for any other reason.

Master link
-----------

The concentrator's receiver on the master link behaves as a port receiver,
except that its clock is steered by the phase loop and its input delay stays
at tap 64 outside the window. The concentrator's upstream to the master
(``master_tx``) sends idles, an echo reply 100 bits after each echo request,
and a STATUS message once per timeslot (its word is defined in the interface
chapter). Echo requests are answered only while the master receiver is
locked, which the STATUS word reports, because before the lock the lane clock
does not yet follow the master and a false K28.6 could be answered.

``master_tx`` times its window and STATUS from ``slot_tick``, which comes 16
characters after a received K28.1 at frame position 0 and 15 characters after
one at position 10. It sends only idles for 66 characters from the tick,
which covers characters 16 to 79 in both cases, and starts its STATUS message
70 characters after the tick. An echo reply that falls inside a STATUS
message cuts the message short. In holdover the tick comes from the
flywheel, so the upstream window follows our own timeslot grid.

A concentrator below a parent must meet the endpoint obligations, so its
receiver follows a parent port that changes its gearbox advance or output
delay. While tracking or locked, a comma seen twice at one new bit position,
with no comma at the old position in between, realigns the word at once.
Commas are not watched while the eye probe runs and for 15 cycles after it,
because the probe moves the input delay across the bit edges. A loss for
code errors waits for such a candidate, and the error count starts again at
the realignment. The phase loop runs on, and the word boundary stays at the
class where the parent put it (class c, c bits after frame bit 0 or 10). The
eye probe accepts the K28.5 pair at any rotation.

A SYNC whose CRC-8 passes and whose number is the next of the count, or the
one before it, but which arrives off the expected spacing becomes the new
anchor and is forwarded. The SYNC generator then realigns its flywheel with
one jump timeslot, so the latency from the pin is kept, and the ports change
their gearbox delay in that timeslot. While the parent port is not up, the
jump timeslot is also untimed, and every up port retrains ahead of the change
(port training, design review DR-39). ``master_tx`` delays its whole upstream
by c bits, so an echo reply still leaves 100 bits after its request, and the
window and STATUS move with the tick. A change of c moves the upstream by bits
once, which the parent port meets only while it trains. The parent port moves
its output delay by one tap per timeslot, which the phase loop follows.
