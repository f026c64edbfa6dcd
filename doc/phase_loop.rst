Phase loop
==========

The master lane is sampled once per bit through its own DELAYF and an IDDRX2F
on the lane edge clock, four bits per clk_lane cycle. The master receiver
(``master_rx``) recovers the master's frequency and phase with a digital loop
that moves CLKOP and CLKOS2 of PLL_LANE together in phase steps of 208.3 ps
(1/12 of a bit). The PLL itself never sees the master. The step groups and
their handshake with the step sequencer are described in the clock chapter.

.. list-table:: Parts of the master receiver
   :header-rows: 1

   * - Module
     - Function
   * - ``master_rx``
     - input register, ``rx_aligner`` and ``dec8b10b``, state machine, lock,
       loss, holdover, timeslot number check, quiet interval
   * - ``master_slip_detect``
     - class of the character boundary (frame position modulo 10), slips and
       their direction, frequency from the interval between two slips
   * - ``master_eye_probe``
     - input DELAYF control, one eye edge per master eye window, phase error
       and tracked eye width
   * - ``master_loop_filter``
     - PI filter on two MULT18, frequency word, value held for holdover
   * - ``master_step_engine``
     - step accumulator, proportional kicks and alignment steps, one step
       group at a time
   * - ``master_msg_decode``
     - SYNC with its CRC-8, FAST_CMD, ADDR_ASSIGN, K28.6, mask of the eye
       window
   * - ``master_tx``
     - upstream to the master (link chapter)

Frequency word and step accumulator
-----------------------------------

The frequency word F is a signed 32-bit number in units of 2^-32 steps per
clk_lane cycle, so 1 ppm is 206,158 and 100 ppm is 20,615,846. It is limited
to ±150 ppm (±30,923,769), and only its upper 17 bits are compared with the
limit, so a word up to 150.04 ppm passes. A positive F means that the master
is faster than the oscillator and gives advancing steps.

The step accumulator has a 32-bit fraction. Every clk_lane cycle it adds F,
except in the cycle of a proportional kick, which adds the kick in 1/4096
step instead. The one missed frequency word per timeslot is below 0.01 step
and is left to the integral term. Whole steps go to a signed count of owed
steps, and alignment steps are added to the same count. One step group is
requested whenever the count is not zero, ``step_busy`` is low, no quiet
interval is running and at least 124 clk_lane cycles (1.24 µs) have passed
since the previous request. F is reported as ``stat_freq_word``.

The spacing keeps every up port and endpoint within the one group per 1.2 µs
of the link chapter, and it limits the step rate to 806,000 steps per second.
One ppm of offset needs 4,800 steps per second (1 µs per second over 208.3 ps).
Quiet intervals take 46 frames of every timeslot, 4.5 % at 2,048 characters,
which leaves 770,000 steps per second or 160 ppm, above the ±150 ppm limit of
F. With the 256-character timeslots of the top-level testbench they take
36 %, which leaves 516,000 steps per second or 107 ppm, so shortened
timeslots must not be run at offsets much above 100 ppm.

No step group starts in a quiet interval. A quiet interval runs from five
frames (ten characters) before the expected K28.1 to frame 41 after it, for
31 cycles after a K28.6, and while the eye probe runs. It covers the master
SYNC, the probe and the SYNC departure of every port, so the reference
instant and every departure are free of step dither. Steps that fall due
inside it are made afterwards, one group after the other.

The quiet interval is timed from the last anchored SYNC, so it also covers
the expected place of a SYNC that fails its CRC-8 or is missing. While
locked, such a SYNC is replaced by an assumed one at its expected place, and
the next interval is timed from that. In track only the interval of the first
missing SYNC is kept, because nothing is forwarded yet. In holdover
``master_rx`` has no SYNC to time it from, so steps can fall between the SYNC
departures of two ports. Such a step adds at most 208 ps to the spread of that
timeslot, which stays within the budget of the fixed-latency chapter
(1,592 + 208 = 1,800 ps).

Acquisition
-----------

Acquisition runs through the states below after every start, lane reset and
loss of the master. The input delay stays at tap 64 except during a probe.

.. list-table::
   :header-rows: 1

   * - State
     - Action
     - Exit
   * - qualify
     - comma alignment on, input delay at tap 64. The phase is moved five
       steps after every 1,023 characters without an exit that held at
       least 64 commas at the word position.
     - 256 consecutive characters without a code or disparity error and
       without a realignment
   * - acquire
     - a slip is a change of the boundary class by one, confirmed by eight
       clean idles. Two slips in the same direction Δ cycles apart (Δ at
       least 256) change F by ±12 x 2^32 / Δ, computed by a 36-cycle divider.
       After each change, and after two slips in opposite directions, the
       phase is moved three steps on in the direction of the last slip
       (3.7 µs at the step spacing) and the detector rests for 2,047 cycles.
     - 32,768 cycles without a slip and a stable class, or back to qualify
       after 1,023 characters without a clean idle, or back to qualify with
       F cleared after 98,304 cycles without a change of F and without
       such an exit
   * - align
     - whole bits of 12 steps, at most five per attempt, until the boundary
       class is 0
     - class 0 and stable, checked 64 idles after each move, or back to
       qualify after seven moves
   * - track
     - eye probe in every master eye window, loop filter once per timeslot,
       word realigned to a moved comma (link chapter, master link)
     - lock, or back to qualify when no SYNC has been anchored for three
       timeslots. Code and disparity errors do not end it.
   * - locked
     - as track, SYNCs, messages and echo replies forwarded
     - loss

A bit of drift gives one slip, so 32,768 cycles without a slip bound the
residual to 2.5 ns in 328 µs, or 7.6 ppm. At 100 ppm two slips are 2,500
cycles apart, and the slip time is known to one character (2.5 cycles), so the
first estimate is within 0.1 ppm when the eye edges are sharp and the edge
zone is narrow. A slip is confirmed once eight consecutive clean idles have
been read at the new class, which happens where the sampling point leaves the edge zone
for the error-free part of the next bit. There the step dither of the
accumulator makes the comma slip back and forth. Without a move, acquisition
at -100 ppm stayed in this state for several milliseconds.

The move after a slip goes on in the direction of the slip, into the bit that
was just entered. From the edge of the error-free part, three steps (625 ps)
reach the middle of the 47-tap eye of the I/O timing chapter and leave
625 ps to the edge behind in a wide eye. The half-bit move used before
reached the middle of a 100-tap eye only, and for every eye narrower than
50 taps it ended in the far edge zone, where the quiet period then ran out
and track began without a clean SYNC. In a wide edge zone (40 taps) a slip is
sometimes confirmed before the zone ends, so the move can still end in the
zone. The reversals that follow there bring further moves until a quiet
period passes.

An alignment attempt moves at most five bits, 60 steps. At one step per
1.24 µs they take 74 µs when F makes no steps of its own, and up to 184 µs at
100 ppm when the steps of F go the same way, because F then uses 480,000 of
the 806,000 steps per second.

Qualify keeps F, from acquisition or from the held value after a loss, so
the sampling point stands still against the master. Acquire and align do not
look at the error rate, and with a narrow eye they can end with the sampling
point in the jittered edge zone. Track then anchors few SYNCs, its probe
seldom captures a clean reference, and it returns to qualify, where the
256-character run would never come. The five-step moves take the sampling
point out of the edge zone, and a clean run that overlaps a move is not
counted. The moves are made only for a master, which is recognized by the
commas found at the word position (a comma whose first bit falls at the class
of the current word alignment). Per window of 1,023 characters a sampling
point in the sharp edge zone of a 47-tap eye gave 240 to 273 such commas but
only 33 to 50 clean idles, a clean eye about 900 commas, noise 14 to 21 and a
held line none (top-level testbench at commit f86d481, ``master_eye`` seeds 7
and 8 and ``master_loss`` seed 1 with ``+master_trace``). Noise gives one
comma at a given class in about 64 characters. The 64-comma condition
therefore keeps the phase still in holdover, which would otherwise drift by
five steps per 25.6 µs (41 ppm). Five and twelve have no
common factor, so twelve moves visit every step position of the bit. An error-free part of the eye
wider than two steps (17 taps), one for the spacing of these positions and
one for the sawtooth that the steps of F make, is therefore found within
twelve moves (0.31 ms). Errors are counted towards a loss only while locked,
because in track the probe needs several timeslots to centre the sampling
point, and until then a narrow eye gives errors that say nothing about the
master. For the same reason echo requests are answered only while locked,
since a K28.6 decoded from a corrupted stream would give the master a false
round trip.

A concentrator whose parent is still acquiring sees its master move by
whole steps and drift at the parent's oscillator offset. Its first estimate
of F can then be off by tens of ppm once the parent has locked. Such a
residual brings the sampling point to a bit edge again long before the quiet
period ends, the dither makes the comma slip back and forth there, and every
reversal restarts the slip detector, so two slips in one direction never
come and F is never measured again. A second board with a residual of
20.6 ppm stayed in acquire for more than 1.5 ms this way. Acquire therefore
gives up 98,304 cycles (983 µs, three quiet periods) after its last change of
F, clears F to zero and starts again from qualify, as after a start. With
a residual below 1.8 ppm the three-step move keeps the sampling point in a
47-tap eye for a whole quiet period, so a good estimate leaves acquire well
before this limit.

Frequency is measured from the interval between two slips, not by counting
slips over a fixed time, because one interval gives the rate to 0.1 ppm within
a few hundred microseconds. The shortest accepted interval of 256 cycles
corresponds to about 980 ppm, so the capture range is set by the ±150 ppm
limit of F.

Eye probe
---------

The probe measures one edge of the master eye in every master eye window
(characters 16 to 79) and centres the sampling point between the two edges.
It starts at frame F0 + 9, where F0 is the frame that holds the first bit of
the K28.1, takes the 20 bits of that frame as its reference and goes on only
if they are a K28.5 pair at any of the 20 rotations, because a parent port can
move the word boundary away from frame bit 0 (link chapter, master link). It then walks the input delay out from tap 64, one
tap every two clk_lane cycles (a MOVE pulse of one cycle high and one low),
toward the edge it visits, and compares every 4-bit sample with the
reference. Each tap is held for eight bits, and every eight bits of the K28.5
pair hold a transition, so a sample taken past the edge always differs. A
mismatch is charged to the tap set two cycles earlier (the DELAYF and IDDRX2F
latency). The walk goes out until the first mismatch, 12 taps past the edge
found last time, or 140 cycles. The left and the right edge are visited in
turn. The walk reaches 57 taps on either side of tap 64, so an eye centred on
tap 64 may be up to 114 taps wide.

Eight bits per tap find a sharp edge at once, but a tap that fails only now
and then is passed. With edges spread evenly over the jitter, the first
mismatch of a 56-tap eye came about four taps past the error-free part on
either side. After the first mismatch the walk therefore turns back, holds
the next tap inward until it fails or the 140 cycles are over, and on a
failure moves one more tap inward. A walk that reaches the zone end without a
mismatch holds that tap in the same way. The edge is the innermost tap that
failed, and the zone end is reported only if it never failed. LOADN then puts
the delay back on tap 64 at once. A 47-tap eye leaves about 70 cycles
(280 bits) for the turn back, and the 100-tap eye of a clean line about 20.

The phase error in half taps is

* 2 x edge + (W + 1) - 128 after a visit to the left edge,
* 2 x edge - (W + 1) - 128 after a visit to the right edge,

where W is the width of the error-free part of the eye in taps, the taps
between the two edges. Two consecutive visits that both found their edge give
a width. Their edges are compared less the owed steps at the moment each was
found (below), because the steps and kicks between the two timeslots move
the sampling point by up to a step (8.3 taps). W is taken from the first such
pair, and until then no error is passed to the loop, because a width far from
the eye's would kick the sampling point of a narrow eye into its edge zone.
After that W goes one tap down after two narrower pairs in a row and one tap
up after three wider pairs without a narrower one. A visit can miss a tap
that fails only now and then, but it never finds a failure inside the
error-free part, so W is held in the lower part of the pairs. The error is
reported as ``stat_phase_error``.

The measured error still contains the steps that the accumulator owes at the
moment of the edge. These will be made anyway, so the owed steps (count plus
fraction, less half a step) are multiplied by 50/3 half taps per step on the
third MULT18 and subtracted before the filter. Without this correction the
step dither reached the integral term and the loop swung by ±15 half taps.

Loop filter
-----------

The filter runs once per timeslot after the probe. While locked it runs only
when the timeslot had no code, disparity or missing-SYNC error. In track it
takes every probe result, because a sampling point near the edge of a narrow
eye gives code errors in every timeslot until the loop has moved it in. The
proportional term is a kick of Kp x e into the step accumulator. The integral term adds
Ki x e x K to F, where K = 2^32 x 0.024 / SLOT is the change of F that removes
one half tap per timeslot. The gains are therefore the same for every
timeslot length.

With one update per timeslot, the phase error obeys
e[n+1] = e[n] + f0 - F[n+1] - Kp e[n], where f0 is the master's offset per
timeslot, so the characteristic polynomial is z^2 - (2 - Kp - Ki) z + (1 - Kp).
The gain is changed in gears, counted in filter updates since the loop
entered track.

.. list-table::
   :header-rows: 1

   * - Gear
     - Updates
     - Kp
     - Ki
     - Poles
   * - 0
     - 0 to 7
     - 1/2
     - 0
     - 1 and 0.50
   * - 1
     - 8 to 23
     - 1/2
     - 1/32
     - 0.93 and 0.54
   * - 2
     - 24 on
     - 1/4
     - 1/128
     - 0.96 and 0.78

Gear 0 pulls the phase in with F left at the value from acquisition, so a
large start offset does not wind up the integral. Kp is 123 and 61 in 1/4096
step per half tap. With SLOT = 2,048, K is 50,331, and Ki x K is 1,572 in
gear 1 and 393 in gear 2. All poles are real and inside the unit circle.

Lock
----

The receiver locks when all of these hold at a SYNC:

* at least eight filter updates, and a last phase error of at most 12 taps,
* eight consecutive SYNCs, each 20,480 bits (``SLOT_CHARS`` characters) after
  the previous one, with a correct CRC-8 and consecutive numbers,
* no code, disparity or missing-SYNC error in the timeslot.

The SYNC that completes the lock is forwarded, and the SYNC generator moves
its flywheel to it.

While locked, a K28.1 is used only at exactly 20,480 bits after the previous
accepted one. A SYNC with a good CRC-8 elsewhere is rejected and counted in
``stat_sync_rejects``. A SYNC with a bad CRC-8 is treated as absent, and the
flywheel supplies that timeslot.

Every accepted number is compared with the next value of the local timeslot
counter. On a mismatch, the counter's value is forwarded with the mismatch
flag (``sync_flags`` bit 2) and the SYNC is counted in ``stat_sync_rejects``.
A new sequence is loaded from the fourth of four consecutive SYNCs whose
numbers follow each other and disagree with the counter, and that SYNC also
carries the mismatch flag.

Loss and holdover
-----------------

The master is lost when, while locked, either of these occurs:

* four code or disparity errors or missing SYNCs within one block of 256
  characters (the eye window and the four characters after it are not
  counted, because the probe corrupts them),
* two consecutive SYNC positions without an accepted SYNC.

The block count starts from zero when the receiver locks. A noisy or open
input meets the first condition within one block (6.4 µs). A
comma found at another bit position is not a loss condition of its own,
because it shows as code errors within a few characters.

At every filter update in a clean timeslot F is copied to a held value. On
loss, F is loaded from the held value, so the holdover frequency is the one
from before the first error. The receiver returns to
qualify, the accumulator keeps running at the held F without a proportional
term, and the SYNC generator runs on its flywheel with the untimed flag set.
No received SYNC is forwarded. Noise never qualifies, so F does not move in
holdover.

Restore
-------

The master is restored when the receiver locks again. The SYNC generator then
moves its flywheel to the master SYNC. The timeslot that absorbs the
difference is made longer, never shorter, by less than one timeslot, and it
carries the jump flag. Two moves of the input in consecutive timeslots, as
below a parent port that retrains, can make it longer by up to two
timeslots (design review DR-44). The timeslot counter is loaded from the master's
number. From the next timeslot every port departs at the same latency as
before the loss (fixed-latency chapter).

Recovered clock
---------------

In the align state both stepped outputs are moved by whole bits (12 steps
per bit, both outputs in every group) until the first bit of every master
character sits at frame position 0 or 10 of the 20-bit frame grid. clk_char
is stepped together with clk_lane from then on, so it has the master's
frequency.

``rst_lane`` is released on the clk_lane edge that coincides with a rising
edge of clk_char (clock chapter), so clk_char rises where ``frame_phase`` 0
starts and half-way through ``frame_phase`` 2, at frame positions 0 and 10.
A master character that starts at one of these positions has its first bit
sampled at the eye centre one gearbox cycle before that edge. clk_char
therefore rises

    t_c + D_in + Tb/2 + G = t_c + 0.64 + 0.5 + 4 = t_c + 5.14 bits

after the first bit t_c of every master character reaches the ``master_rx``
pin, with the terms of the receive pipeline of the fixed-latency chapter.
In the device the difference between the clock-tree insertion delays of
clk_char and clk_lane adds to this, and it is constant. The phase of clk_char,
and of ``char_clk_out`` behind it, is therefore the same after every power
cycle, reset and relock, within the step dither of the loop. The top-level
testbench holds the mean phase of ``char_clk_out`` in every lock epoch within
260 ps of that of every other epoch: one phase step (208 ps) of dither and
two input taps (50 ps) of the master eye centring, rounded up.

Without the aligned release, ``frame_phase`` 0 could start on any of the five
clk_lane edges of a common period, and clk_char would move by a multiple of
5 ns against the master characters from one lane reset to the next.

Acquisition time
----------------

The figures below were measured by ``tests/unit/master`` (``tb_master``) on
``clock_core`` with the primitive models, the master model at the given
offset with a random start phase and the oscillator at the opposite offset,
seed 1 unless stated.

.. list-table::
   :header-rows: 1

   * - Case
     - SLOT
     - Result
   * - lock at +100 ppm from reset
     - 512
     - 621 µs, F = 100.07 ppm
   * - lock at -100 ppm after a reset
     - 512
     - 599 µs, F = -100.07 ppm
   * - lock at +100 ppm from reset
     - 2,048
     - 967 µs, F = 100.02 ppm
   * - lock at -100 ppm after a reset
     - 2,048
     - 920 µs, F = -100.03 ppm
   * - relock after 30 timeslots of noise
     - 2,048
     - 768 µs, phase error at most 2 taps
   * - phase error while locked, 40 timeslots
     - 512
     - at most 2 taps
   * - cable replaced by noise for 30 timeslots
     - 512
     - lock lost, 30 of 30 timeslots untimed, no SYNC forwarded, F equal to
       the held value
   * - relock after the noise
     - 512
     - 461 µs, latency as before within 0.01 bit
   * - seeds 1 to 8, all cases
     - 512
     - all pass, lock in 481 to 621 µs at +100 ppm and 586 to 599 µs at
       -100 ppm
   * - shortest interval between two CLKOP steps, seeds 1 to 8
     - 512
     - 1.220 µs
   * - clk_char after the first bit of a master character, seeds 1 to 8,
       every lock
     - 512
     - 5.107 to 5.175 bits

Acquisition takes about 0.6 ms with shortened timeslots and about 1.0 ms at
full length, most of it in the 32,768-cycle quiet period and the eight SYNCs
of the lock criterion. The step spacing added up to 0.15 ms against the
figures measured without it (481 and 509 µs, 813 and 817 µs), mostly in the
align state. Offsets other than ±100 ppm were not run.

The seed 1 rows were measured again at commit 1821429, with the five-step
moves of qualify, and the rows of seeds 1 to 8 are from before them. Lock
from reset and the relock at 2,048 characters did not change. The relock
after noise at 512 characters took 461 µs against 448 µs before. The cause of the difference was not traced.
A qualify move in the first window after the master returns is one
candidate.

At commit f86d481, with the changes of DR-48 to DR-51, seed 1 locked at
+100 ppm from reset in 634 µs, at -100 ppm after a reset in 688 µs and again
after the noise in 563 µs, all at 512 characters. clk_char rose 5.114 to
5.175 bits after the first bit of a master character, and the phase error
while locked stayed within 2 taps. The slower relocks were not traced. The
2,048-character rows and seeds 2 to 8 were not run again.

Narrow master eyes
------------------

The I/O timing chapter leaves an eye of 47 taps at the sampler, below the
56 taps that the links chapter asks for, so the receiver must acquire, lock
and track on 47 taps. The figures below are from the top-level testbench
(``tests/tb/run.sh master_eye`` with ``+master_eye_taps``, the ``master_eye``
lines of the link-side release list) at 256-character timeslots, with the
master at 37 ppm. With sharp edges every bit boundary of the master moves
early or late by half the jitter, so a sampling point anywhere in the edge
zone reads the wrong bit at half of the transitions. With even edges the move
is spread evenly over the jitter. W and the phase error are given as their
range over the 16 timeslots that the testbench judges.

.. list-table::
   :header-rows: 1

   * - Eye
     - Seed
     - Error of F after acquisition (ppm)
     - Lock (µs)
     - W (taps)
     - Phase error (half taps)
   * - 56 taps, sharp edges
     - 1
     - 0.00
     - 608
     - 55
     - -2 to 1
   * - 56 taps, sharp edges
     - 2
     - 0.00
     - 672
     - 54 to 56
     - -3 to 3
   * - 47 taps, sharp edges
     - 7
     - 0.02
     - 697
     - 46 to 47
     - -2 to 3
   * - 47 taps, sharp edges
     - 8
     - 0.00
     - 729
     - 46 to 47
     - -3 to 1
   * - 40 taps, sharp edges
     - 3
     - 0.02
     - 569
     - 38 to 40
     - -1 to 2
   * - 40 taps, sharp edges
     - 4
     - -0.03
     - 678
     - 39 to 40
     - -3 to 2
   * - 56 taps, even edges
     - 5
     - -0.19
     - 557
     - 57 to 58
     - -3 to 5
   * - 47 taps, even edges
     - 9
     - 0.95
     - 550
     - 48 to 49
     - -2 to 4
   * - 47 taps, even edges
     - 10
     - -0.46
     - 749
     - 48 to 50
     - -4 to 4
   * - 40 taps, even edges
     - 6
     - -0.25
     - 633
     - 40 to 43
     - -5 to 3

Every run locked on its first pass through track, without a return to
qualify. The runs were made at commit f86d481, and the release record gives
the runs before the changes of DR-48 to DR-51. Four faults had kept the
receiver from locking on narrow eyes. The half-bit move after a slip ended in
the far edge zone of every eye narrower than 50 taps. A slip confirmed in the
middle of a wide zone put the first estimate of F 10.6 ppm out (47 taps,
seed 8), and in a run with the three-step move alone acquisition ended
10.8 ppm out (40 taps, seed 3).
In qualify a sampling point in a sharp edge zone read 32 to 57 clean idles
per window, below the 128 then needed for a move, so it stayed in the zone.
With even edges track began near an eye edge, no timeslot was free of code
errors, and the loop filter, which then ran on clean timeslots only, never
moved the sampling point in. A W that started at 100 taps gave errors of up
to 35 half taps on a 40-tap eye, and the kick moved the sampling point into
the zone.

With even edges W stays one to three taps above the error-free width,
because a tap just outside it fails at less than one transition in a hundred
and is not always seen within a window. The check of the testbench allows
two taps, and it failed in 2 of the 16 timeslots judged at 47 taps (seed 10)
and in 1 at 40 taps (seed 6). The phase error reached 5 half taps once at
56 taps (seed 5), against a bound of 4. Offsets other than 37 ppm, the
full timeslot length and random jitter of a given rms were not run.

Resources and timing
--------------------

Each unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and
routed out of context with ``nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --freq 136`` on seeds 1, 2 and 3.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - FF
     - EBR
     - MULT18
     - fmax, seeds 1 to 3 (MHz)
   * - ``master_rx``
     - 2,024
     - 1,192
     - 0
     - 3
     - 152.0, 144.8, 152.8
   * - ``master_tx``
     - 242
     - 137
     - 0
     - 0
     - 149.8, 157.4, 155.4
   * - ``sync_gen``
     - 284
     - 178
     - 0
     - 0
     - 186.4, 185.3, 186.6

The ``master_rx`` row is from the run with the step spacing, which added
24 LUT4 and 7 FF to the 2,000 LUT4 and 1,185 FF of the same synthesis
without it. The master receiver and phase loop use 2,266 LUT4 against the
estimate of 2,500, no EBR against 2 and three MULT18 against 4. ``sync_gen`` keeps its
fast-control queues in distributed RAM.

The changes of DR-48 to DR-51 were synthesized only with ``synth_ecp5
-nowidelut`` on ``master_rx`` with its default SLOT, before and after
(commits 70b119c and f86d481). They add 77 LUT4, 57 CCU2C and 28 FF to
1,558 LUT4, 363 CCU2C and 1,240 FF, and no MULT18. The table above was not
measured again, and the changes were not placed and routed.
