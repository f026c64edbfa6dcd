Design review
=============

The architecture was reviewed against the requirements by working concrete
cases through it. Each row gives a case that failed on the plan as first
written, its severity, the fix now in the specification or the reason for
none, and the test or run that covers it. DR-01 to DR-12 come from the review
of the first architecture, DR-13 to DR-17 from a second review of the plan,
and DR-18 to DR-21 were found while the specification was written. DR-22 to
DR-26 were found by reading the RTL against this specification, DR-27 to
DR-30 by the place-and-route runs and the top-level testbench, DR-31 came
with the board identity, and DR-32 to DR-41 and DR-44 to DR-46 were found
with two boards in a tree. DR-48 to DR-51 were found by running the master
receiver on the eye that the I/O timing budget leaves, DR-52 to DR-54 by the
coverage and link-side release runs, DR-55 to DR-57 by running the
downstream ports on that eye, and DR-58 by the place-and-route runs of the
release.

A test named here exists in the repository. Top-level testbench cases are
named as ``tests/tb/run.sh SCENARIO``, unit tests as ``tests/unit/NAME``
(run with ``scripts/unit_test.sh NAME``), and the Ethernet scenarios of
``tests/cases/eth_scenarios.txt`` by the ``make coverage`` run that includes
them. A row names its test, not a result. Results are kept in ``runs/`` and in
the README.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - 2x oversampling of the master on a 400 MHz edge clock sits at the
       IDDRX2F limit, a 156 ps advancing step shortens one cycle to 2.34 ns,
       and an 800 MHz VCO leaves its range at +50 ppm.
     - One sample per bit on the 200 MHz lane edge clock with its own DELAYF.
       Frequency from the interval between comma slips, phase from the
       windowed edge probe. VCO 600 MHz, step 208.3 ps, clk_lane constrained
       at 102.13 MHz.
     - ``tests/tb/run.sh ppm_plus`` and ``ppm_minus``, ``tests/unit/master``.
       Routed clk_lane: ``make pnr-seeds`` (``runs/pnr-11-run8-table``).
   * - DR-02
     - medium
     - The SYNC budget summed one port's errors, but the requirement bounds
       the spread. +1.1 ns asymmetry on port 3 and -1.1 ns on port 12 give
       2.56 ns while the sum passes. Left-right skew is not seen by the round
       trip.
     - Spread = skew + 2 x (dither + tap + asymmetry + endpoint phase),
       derived to 1,592 ps with the same-side output skew. Both sides
       clocked from one ECLKBRIDGECS output and one ECLKSYNCB.
     - ``sync_spread`` check of ``tests/tb/run.sh smoke`` and ``resets`` with
       unequal cables. Edge-clock bound: I/O timing chapter, "Edge-clock
       skew" (left-right skew assumed, routed skew not measured).
   * - DR-03
     - medium
     - Builders, framers and MACs need 40 EBR (44 after the upgrade) but the
       upper centre from column 42 to 83 holds 36. A region 90 % full reaches
       99 % after the upgrade.
     - Central region over the block RAM rows 22, 46 and 70 (57 EBR). Every
       region at most 75 % full in release one, by estimate and as
       synthesized (floorplan chapter).
     - ``make constraints`` (estimates), the region table of ``make synth``
       (synthesized units), ``runs/pnr-01-regions`` (the first floorplan
       over capacity).
   * - DR-04
     - medium
     - A planted constraint fault (clk_lane at 50 MHz, or a LOCATE moved to
       another legal pair) passes lint, testbench, synthesis and packing.
     - LPF and pre-place script generated from the tables, and CI checks
       every LOCATE, IO_TYPE and FREQUENCY against them.
     - ``make constraints`` (``tests/unit/constraints``), and ``make faults``
       with the constraint rows of ``tests/faults/table.csv``.
   * - DR-05
     - medium
     - MDC, MDIO, PHY reset and interrupt on the 3.3 V bank 4 drive 3.3 V into
       a PHY whose I/O supply is 2.5 V.
     - Each PHY's management pins are in its own 2.5 V RGMII bank.
     - ``make constraints`` bank check.
   * - DR-06
     - high
     - ecpmulti writes no fallback jump and PROGRAMN reloads from the running
       image's boot address, so a power loss during the primary erase bricks
       the board and a completed update reboots into golden.
     - Primary at 0, golden at a 64 KiB boundary, jump in the last page, packed
       by a project script, boot address 0 in every image, guard on golden and
       the top sector.
     - ``tests/unit/flash_layout``, guard cases of ``tests/unit/control``,
       and ``make coverage`` with the Ethernet scenarios ``flash_interrupt``
       and ``flash_corrupt``.
   * - DR-07
     - high
     - A clk_lane reset between the two pulses of a step group leaves the
       outputs one step apart, and latency moves by a step per such reset.
     - Sequencer and per-output counters on clk_ctrl outside lane resets. A
       lane reset waits for the group, and outputs are evened out before the
       lanes are released. Feedback from the unstepped CLKOS3.
     - ``tests/tb/run.sh lane_reset``, ``tests/unit/clock_core``.
   * - DR-08
     - high
     - With the master cable pulled, the open input shows about 32 commas and
       4 SYNC codes per SYNC period, so loss is never declared and false
       SYNCs are forwarded.
     - Loss on 4 code or disparity errors or missed SYNCs in 256 characters,
       or two missed SYNCs in a row. SYNC accepted only 20,480 bits after the
       previous one. Restore after 8 good SYNCs. Holdover frequency from
       before the first error.
     - ``tests/tb/run.sh master_loss`` (held line and noise),
       ``tests/unit/master`` (noise for 30 timeslots).
   * - DR-09
     - medium
     - Replay keyed on the sequence number alone repeats a reboot after every
       retry, returns stale replies to a restarted host and runs an
       in-progress retry twice.
     - Session and boot numbers, restarted status for a stale boot number,
       in-progress retries wait, reboot only after its reply.
     - ``runs/model`` (both Murphi models, run by
       ``scripts/run_models.sh``), and ``tests/unit/control``, which replays
       the counterexamples of ``tests/cases/control_cases.md``.
   * - DR-10
     - medium
     - A CRC-failed fragment queued by its own header: timeslot 0x1234 read as
       0x1334 stalls the queue, and length 2,688 instead of 640 swallows the
       next fragment.
     - The record takes its timeslot from the port's SYNC schedule and its
       length from the bytes received. A disagreeing header is flagged.
     - ``tests/tb/run.sh endpoint_faults`` and ``smoke``,
       ``tests/unit/port``.
   * - DR-11
     - high
     - Programming the output delay moves the upstream eye that training has
       just centred. About half of all cables then retrain and re-measure with
       the delay applied, so C(p) changes after each retrain.
     - Round trip measured with the output delay at zero, then programmed,
       then the input re-centred and realigned before LINK_UP. Bits-and-taps
       split chosen for the most headroom.
     - ``tests/tb/run.sh retrain``.
   * - DR-12
     - medium
     - A live correction across a bit boundary needs a 2.5 ns gearbox jump and
       about 96 tap moves, which cannot happen at one character boundary.
     - Output and input taps move together, a wrap is announced, done in one
       flagged timeslot and followed by re-centring. Headroom between wraps
       is at least 14 taps.
     - Upgrade testbench with a drifting cable: not yet written (field
       upgrade).
   * - DR-13
     - high
     - A port's upstream phase is set by its cable. With eye centres at taps
       12 and 112, only the edge at 62 is reachable, a port taking the range
       end as an edge samples 450 ps off centre, and drift can push the centre
       past tap 127.
     - Centre computed from a transition zone and the bit period in taps,
       chosen in 14 to 114. Near either end the tap moves by one bit inside
       one window (LOADN to 64, then at most 60 moves) and word alignment
       shifts by one bit.
     - ``tests/unit/port`` (an upstream drifting through an input wrap),
       ``tests/tb/run.sh eye_ends`` (cables that put the centres of two ports
       at taps 5 and 120, then drift each through an input wrap).
   * - DR-14
     - high
     - A concentrator below one in holdover receives flywheel SYNCs with valid
       codes and exact spacing, so it marks 10 s of data as timed, ending
       1 µs from master time at 0.1 ppm.
     - Untimed flag in the SYNC, set in holdover and copied by every
       concentrator below into its headers and SYNCs.
     - ``untimed_copied`` check of ``tests/tb/run.sh sync_error``. Two
       cascaded concentrators with master loss: ``untimed_in_holdover``,
       ``tree_leaf_header_untimed`` and ``tree_leaf_untimed_copied`` (every
       SYNC of the second board while the first is in holdover comes from a
       locked second board and carries the flag) at the second board in
       ``tests/tb/run_tree.sh master_loss``.
   * - DR-15
     - high
     - One bit error turns timeslot number 50 (D18.1) into 47 (D15.1). The
       spacing is exact and one disparity error is below the loss threshold,
       so the board labels its data 47 without a flag.
     - CRC-8 in the SYNC, every number compared with the local counter, the
       counter's value sent on a mismatch with the mismatch flag set, a new
       sequence accepted after four consistent SYNCs.
     - ``tests/tb/run.sh sync_error``.
   * - DR-16
     - high
     - An endpoint lost during a relayed read leaves the access open. Control
       executes in order, so retries and a later reboot wait behind it until
       a power cycle, and a plain timeout lets a late response answer the
       next read.
     - Tag per relayed request, timeout of four SYNCs (204.8 µs), error
       status on timeout or link loss, responses with another tag discarded.
     - ``tests/tb/run.sh endpoint_faults`` (response late and never),
       ``tests/unit/control`` (late response).
   * - DR-17
     - high
     - A lane reset clears the framer's write pointer while the Ethernet side
       runs, so the reader sees unequal pointers and sends stale words with a
       correct FCS. A reset of clk_eth_tx alone replays old contents too.
     - Every FIFO crossing is held by either reset, which clears both
       pointers, ends an open frame with a bad FCS and restarts only after
       both resets have ended.
     - ``tests/unit/async_fifo``, ``tests/unit/framer``, ``tests/unit/mac``,
       and ``make coverage`` with the Ethernet scenarios ``reset_lane``,
       ``reset_eth``, ``reset_ctrl`` and ``reset_rx``.
   * - DR-18
     - medium
     - At one DELAYF tap per 20 ns, the 64-character window allows about 33
       taps out and back. An eye wider than 66 taps puts both master edges
       out of reach of a probe that visits both in one window.
     - The master probe visits one edge per window, in turn, walking out one
       tap every two cycles until the pattern breaks (57 taps on either side
       within 140 cycles), and centres between the edges with a tracked eye
       width. Ports visit one edge per window and keep at least 24 taps.
     - ``tests/unit/master`` (phase error at most 2 taps while locked, full
       eye), ``tests/tb/run.sh master_eye`` with ``+master_eye_taps=56`` and
       ``40`` (tracked width and phase error).
   * - DR-19
     - medium
     - Port departures span up to 255 bits. At 100 ppm a step group starts
       every 2.08 µs, so a step can fall between the SYNCs of two ports and
       add 208 ps to the spread.
     - No step group starts from ten characters before the expected K28.1 to
       frame 41 after it, which contains every departure. In holdover this
       interval is not timed, and the extra 208 ps stays within the budget.
     - ``sync_spread`` and ``step_quiet`` checks of every top-level scenario
       (no group starts in the interval, no step between the first and the
       last SYNC departure).
   * - DR-20
     - medium
     - A concentrator's upstream to its parent must keep the parent's eye
       window and a 100-bit echo turnaround, but ``master_tx`` received
       neither the SYNC timing nor the echo's bit position.
     - ``master_tx`` takes ``slot_tick`` and ``frame_phase``, and
       ``master_rx`` gives ``echo_seen`` at the frame phase of the request.
     - ``master_echo_turnaround`` check of the top-level scenarios,
       ``tests/unit/master`` (turnaround 100.17 bits).
   * - DR-21
     - medium
     - A register access to the lane window while the lanes are held in reset
       by a failed grid check is never acknowledged, which blocks control as
       in DR-16.
     - The control unit completes the access at once with ``REG_REFUSED``
       while ``lane_held`` is set, and ``reg_bridge`` answers a request that
       meets a destination reset with zero.
     - ``tests/unit/control`` (lane window access during a lane reset),
       ``tests/unit/reg_bridge``.
   * - DR-22
     - medium
     - ``frame_phase`` starts at the release of ``rst_lane``, and the grid
       check fixes only clk_lane against clk_char. The phase of clk_char to
       the master characters can therefore differ by a multiple of 5 ns
       after each lane reset, although the architecture requires the same
       phase after every power cycle.
     - ``rst_lane`` leaves reset on the clk_lane edge that coincides with a
       rising edge of clk_char, which ``grid_check`` finds as the middle of
       three equal samples of the divided clk_char. ``frame_phase`` starts
       there, so clk_char rises 5.14 bits after the first bit of every master
       character.
     - ``tests/unit/clock_core`` (release edge against clk_char after every
       lane release), ``tests/unit/master`` (phase of clk_char to the master
       characters after a relock, four lane resets and at -100 ppm), the
       ``clock_phase_repeat`` check of ``tests/tb/run.sh resets`` and
       ``lane_reset`` (phase of ``char_clk_out`` to the master characters,
       the same in every lock epoch within 260 ps).
   * - DR-23
     - high
     - The step sequencer starts a new group about 0.56 µs after the last
       one, not 1.2 µs. During acquisition ``master_rx`` moves six steps at
       once and whole bits of 12 steps, up to 60 in a row, also when ports
       are up, for example after the master is restored. The upstream eye of
       every up port then lags by more than its 28-tap margin, and endpoints
       see steps faster than the link chapter allows.
     - ``master_step_engine`` raises its requests at least 124 clk_lane
       cycles (1.24 µs) apart, so CLKOP steps are at least 1.22 µs apart in
       every state, the half-bit and whole-bit moves of acquisition
       included. Lock takes up to about 0.14 ms longer, and with 256-character
       timeslots the loop follows at most 107 ppm.
     - ``tests/unit/master`` (shortest interval between CLKOP pulses over
       acquisition, tracking, holdover, relock, four lane resets and both
       offsets).
   * - DR-24
     - low
     - ``ctrl_tx_ready`` stays high while clk_eth_tx is in reset, and whole
       control replies are taken and dropped, so a port accepts transfers
       while the logic behind it is in reset.
     - Fixed. ``ctrl_tx_ready`` is low while the synchronized transmit reset
       or the reply crossing hold is asserted, and the rest of a reply cut by
       the hold is refused. The control unit gives a reply up after 8,192
       cycles without progress and counts it in ``REPLY_DROPS``.
     - ``tests/unit/mac`` (reply offered during a clk_eth_tx reset, in the
       first cycle after it, and cut by it), ``tests/unit/control`` (reply
       refused past the time-out, retry taken in its first cycle).
   * - DR-25
     - medium
     - ``rgmii_rx`` samples RXD and RX_CTL in IDDRX1F without the input delay
       that the receive budget relies on, so the receive hold figure of the
       I/O timing chapter does not hold.
     - A DELAYG of 39 taps, the SCLK_CENTERED value of nextpnr-ecp5, on
       RX_CTL and every RXD input, so the data is delayed like RXC in the
       primary clock tree. The receive budget
       of the I/O timing chapter is redone with it and leaves 500 ps of setup
       and hold on assumed figures.
     - ``tests/unit/mac`` (every receive input reaches its IDDRX1F 975 ps
       after the pad), ``tests/unit/ecp5_models`` (DELAYG model). The
       device's setup and hold: not measured.
   * - DR-26
     - medium
     - The step counters are cleared only by ``rst_ctrl``. If PLL_LANE loses
       and regains lock without a board reset and restarts its output
       dividers in phase, the counters no longer describe the outputs, and
       the evening step after the lane reset puts them apart.
     - A loss of lock after the first lock resets PLL_LANE for 1,024
       clk_ctrl cycles once no group is in progress, and both counters are
       cleared while RST is held, so counters and outputs start again from
       the static phase whatever the PLL does at relock. That RST restarts
       the dividers at their static phase is assumed.
     - ``tests/unit/clock_core`` (two losses of lock, the second with a PLL
       model that restarts its dividers at relock by itself, counters
       compared with the steps the model applied).
   * - DR-27
     - high
     - The synthesized units do not fit the floorplan: at the first place
       and route the control region (3,360 LUT4) held 3,820 LUT4 and the
       left ports 25,925 LUT4 against 20,192, so the regions could not be
       used and the placer spread the ports to the die centre.
     - The ports were reduced and the regions widened. The control region
       runs from column 42 to 83 (7,056 LUT4) and the left ports gain
       columns 42 to 51 in rows 48 to 71 (21,952 LUT4), both still clear of
       the SYNC generator and the right ports. Each region is checked against
       the 75 % rule at every synthesis.
     - ``make synth`` (region table), ``make constraints``, runs/pnr-04.
   * - DR-28
     - high
     - Nets that converge from all sixteen ports meet at the die centre in
       one cycle: ``rst_lane`` to about 28,000 flip-flops, the lane register
       multiplexer (about 140 status bits per port), the SYNC generator's
       broadcast feeding port logic directly, and the relay hub's sixteen-way
       answer selection. Router2 stalled on this patch (runs/pnr-03).
     - Every port takes ``rst_lane`` and the broadcast inputs through
       registers of its own (the latency chapter takes the cycle off
       ``latency_bits``), selects its own status word, and the relay hub and
       lane registers select each side into a register before merging.
     - ``tests/unit/port``, ``tests/unit/lane_regs``, ``tests/unit/control``,
       ``tests/tb/run.sh smoke``, runs/pnr-04.
   * - DR-29
     - high
     - A change of a port's gearbox delay at the SYNC cut bits out of the
       idles or repeated some, wherever the frame phase put it. In 58 of 360
       cases of old delay, step and cut position the word across the cut, at
       the endpoint's old alignment, decodes as a control character (K28.1,
       K28.2, K28.6). With a latency four bits shorter, ports 13 and 14 of the
       smoke scenario answered an echo request that was never sent.
     - The new delay is taken in the first cycle, from the due SYNC to three
       cycles after it, whose cut falls within one bit of an old character
       boundary, at least 12 bits before the K28.1.
     - ``tests/unit/port`` (every latency residue of the frame, advances 0 to
       19 and back), ``tests/tb/run.sh smoke``.
   * - DR-30
     - high
     - nextpnr does not legalise the widened floorplan. The static placer
       solves without regions and searched for region sites for over 50
       minutes. HeAP stopped on a MAC cell that the packer can pair with a
       control-unit cell in one slice, and without regions took 583 s per
       iteration. Without regions every port stretched across the die
       between its pins and its builder, and clk_lane reached 81.53 MHz.
     - One rectangle per port, one for the master receiver and clocking
       beside PLL_LANE, the central units under the RGMII banks. The
       pre-place script binds every unit's block RAMs and multipliers near
       its anchor before placement, and leaves free only a packer cluster
       whose cells belong to two regions, so that every path between two
       regions leaves and enters them at registers (floorplan chapter).
     - ``make pnr-seeds`` (``runs/pnr-05-side-stages`` without the fix,
       ``runs/pnr-06-anchors`` to ``runs/pnr-11-run8-table`` with
       it).
   * - DR-31
     - medium
     - Every board started with MAC 02:53:43:00:00:00 and IPv4
       192.168.10.100. Two boards on one link answered ARP for the same
       address, and a host's replies and datagrams went to whichever answered
       last. An identity kept in a sector that an update erases, or in the
       block that holds the boot count and the jump, would be lost or would
       open those sectors to register commands.
     - A 20-byte record with a CRC-32 in its own sector at 0xFFD000, outside
       every block that an update erases. The guard admits sector erase and
       page program there and nothing else above the golden base. A blank or
       rejected record gives a locally administered MAC from the flash unique
       ID and a link-local IPv4 address from that MAC.
     - ``tests/unit/control`` (record accepted, bad CRC, bad stored CRC,
       version, group MAC, unique ID of all ones, guard),
       ``tests/tb/run.sh smoke`` with ``+eth_scenario=identity``.
   * - DR-32
     - high
     - A second board released together with the first measured F while the
       first was still acquiring and kept an estimate 20.6 ppm off. The
       sampling point reached a bit edge every 61 µs, the step dither
       reversed each slip, and the slip detector, restarted by every
       reversal, never saw two slips in one direction. The board stayed in
       acquire for the 1.65 ms of the run.
     - Acquire returns to qualify with F cleared when 98,304 cycles pass
       after its last change of F without a quiet period (phase loop
       chapter).
     - ``tests/tb/run_tree.sh resets`` (reset of the first board and of
       both) and ``tests/tb/run_tree.sh control`` with ``+together``.
   * - DR-33
     - high
     - The parent port's gearbox advance moved the second board's input by
       bits after the board had locked. Word alignment was off outside
       qualify, acquire and align, so the board decoded code errors, went to
       holdover 26 µs after its lock and never stayed locked.
     - While tracking or locked, a comma seen twice at one new position
       realigns the word, a loss for code errors waits for such a
       candidate, and a SYNC with a good CRC-8 and the expected number off
       the spacing becomes the new anchor, so the flywheel realigns with one
       jump timeslot. The eye probe takes the K28.5 pair at any rotation
       (links and phase loop chapters).
     - ``tests/unit/master`` (input moved by 55 amounts from -250 to 300
       bits before a SYNC), ``tests/tb/run_tree.sh control``.
   * - DR-34
     - high
     - A board that follows a moved input keeps its word boundary off frame
       bit 0, and echo requests were answered only at frame positions 0 and
       10. With the input moved by 17 bits the master unit test saw no
       reply. In the tree, port 6 retrained, which drops its advance, reached
       its echo step twice without a reply and waited again each time.
     - ``master_tx`` delays its whole upstream by the boundary class and the
       receiver answers a request at any position, so the reply leaves
       100 bits after it, as an endpoint's would (links chapter, master
       link).
     - ``tests/unit/master`` (echo turnaround after every move),
       ``tests/tb/run_tree.sh resets``.
   * - DR-35
     - high
     - Port 6 forwarded timed SYNCs while it was still training with no
       compensation. The second board's 144 SYNCs to its endpoints in that
       time were 40.8 ns late and marked timed.
     - A port that has not sent LINK_UP sets the untimed flag in every SYNC
       it sends. Its records keep the flags of the slot tick (links
       chapter).
     - ``sync_latency`` and ``latency_repeat`` at the second board in
       ``tests/tb/run_tree.sh control`` and ``resets``.
   * - DR-36
     - high
     - Port 6 came up while the second board was in holdover. The board
       drops ADDR_ASSIGN while not locked, and the port sent it only on a
       change and after LINK_UP, so the second board never got its range and
       the relay answered REG_UNMAPPED.
     - A port also sends ADDR_ASSIGN when the STATUS of the concentrator
       below first shows the master locked (control chapter).
     - ``tree_leaf_range``, ``tree_leaf_windows`` and ``tree_leaf_relay`` in
       ``tests/tb/run_tree.sh control`` and ``resets``.
   * - DR-37
     - high
     - Port 6 moved its output taps by 67 at one tap per microsecond. The
       second board's loop, updated once per timeslot, lagged the ramp,
       wound F about 6 ppm low and then pulled its phase in, so its upstream
       moved about 1.8 taps per microsecond during the port's second sweep.
       The sweep found bit boundaries 75 taps apart, and the port never came
       up.
     - A port that has decoded a STATUS message since it started training
       moves its output taps by one per SYNC, which the loop below follows
       within a few taps (links chapter, port training).
     - ``tree_up`` and ``tree_parent_once`` in ``tests/tb/run_tree.sh
       control`` and ``master_loss``, ``make port-retime`` with the same
       change applied to the earlier version.
   * - DR-38
     - medium
     - A retrain of port 6 drops its output taps and, one timeslot later,
       its advance, so the second board's input moves in two consecutive
       timeslots. The second realignment came late, kept its tick and gave
       the endpoints the number of the jump timeslot (711fe4ec) twice.
     - The SYNC generator drops the tick of a realignment whose number the
       jump timeslot already carried (fixed-latency chapter). The jump
       timeslot then exceeds two timeslots (DR-44).
     - ``tests/unit/sync`` (input moved three frames early and then one
       frame late in the next timeslot), ``sync_sequence`` at the second
       board in ``tests/tb/run_tree.sh control``.
   * - DR-39
     - medium
     - Each move of the second board's input realigns its flywheel by a
       number of bits that is not a multiple of ten, so its ports change
       their gearbox delay while their endpoints are up. The endpoints
       decoded code errors across the cut, and eight of them lost their link
       two to four times in one run.
     - An up port retrains at a slot tick that carries both the jump and
       the untimed flag, so its endpoint is training when the gearbox
       changes at the end of that timeslot. A root board sends an untimed
       jump only when it locks to a master that marks its SYNCs untimed
       (links chapter, port training).
     - ``downstream_code`` at the second board in ``tests/tb/run_tree.sh
       control``, ``tests/unit/port`` (timed and untimed jump).
   * - DR-40
     - medium
     - With the output taps paced, port 6 ended its second alignment check
       at once and retrained, which dropped its compensation and moved the
       second board's input again. The check takes 16 characters with no
       control character but K28.5, and the STATUS message that the
       concentrator below sends in every timeslot falls into it in about one
       training in eleven at 256-character timeslots, by the lengths of the
       two.
     - A port that has decoded a STATUS message since it started training
       accepts K28.2 in the check (links chapter, port training).
     - ``tree_parent_once`` in ``tests/tb/run_tree.sh control``.
   * - DR-41
     - medium
     - A board below a parent port keeps its word boundary at the class that
       the parent's advance sets (DR-33), so its clk_char no longer rises at
       a fixed bit of the master character. In ``resets`` the reset of the
       second board redrew its cable, the advance of port 6 went from 17 to
       18 bits, and the mean phase of its ``char_clk_out`` moved from
       5,230 ps to 7,686 ps, while its SYNC latency repeated within 103 ps.
     - None yet. The board could move its clock by the class with phase
       steps after the parent port is up, as the align state does.
     - ``clock_phase_repeat`` at the second board in ``tests/tb/run_tree.sh
       resets``.
   * - DR-44
     - medium
     - With the fix of DR-38, a retrain of port 6 moved the second board's
       input one bit early and then 16 bits late in the next timeslot. The
       jump timeslot took the next number, the realigned tick was dropped,
       and the timeslot lasted two timeslots and 16 bits (5,136 bits at 256
       characters). At 2,048 characters that is 4,097.6, where an endpoint
       accepts up to 4,095.
     - None yet. Once the jump timeslot has taken the next number, only a
       repeated number or a longer timeslot is left. The two moves go away
       when the port trains once (DR-37), otherwise the endpoint
       obligation must allow two timeslots and two frames.
     - ``sync_spacing`` at the second board in ``tests/tb/run_tree.sh
       control``.
   * - DR-45
     - high
     - After a reset of both boards the second board locked 100 ns before
       its first SYNC reached the SYNC generator, and its flywheel ticked in
       that cycle. The tick was marked timed, because the generator took
       the untimed flag of the last SYNC it had seen, zero after the reset,
       so 16 endpoints received 000000eb, the flywheel's count since the
       reset, as timed and 82.2 ns early. The epoch mean of six SYNCs moved
       by 14 ns and failed the latency repeat.
     - Every tick is untimed from a loss of lock, or a reset, until the
       first SYNC after the lock has reached the SYNC generator
       (fixed-latency chapter), the change of DR-52.
     - ``tests/unit/sync`` (tick between the lock and its first SYNC),
       ``sync_ts_match`` and ``latency_repeat`` at the second board in
       ``tests/tb/run_tree.sh resets``.
   * - DR-46
     - high
     - The second board follows a move of its input by realigning its word
       and keeps its clock, so ``char_clk_out`` sits c bits off the master
       character, c being its word class. The moves come from port 6 and
       differ between resets. In ``resets`` the class was 1 after the
       power-up and 2 after the later resets, and the clock phase moved by
       2,533 ps, far outside the 260 ps of the clock phase repeat.
     - None yet. The board must move its clock by whole bits after a move
       while locked, which needs the parent port to wait for it (DR-39).
       DR-41 is the same fault after a reset of the second board.
     - ``clock_phase_repeat`` at the second board in
       ``tests/tb/run_tree.sh resets``.
   * - DR-48
     - high
     - The I/O budget leaves a master eye of 47 taps. With sharp edges a slip
       is confirmed where the sampling point leaves the edge zone, 587 ps
       from the eye centre, and the half-bit move after it went 1,250 ps on
       into the far edge zone. Acquisition then ended there, track anchored
       no SYNC and the receiver went back to qualify (seed 7, sampling point
       726 ps from the centre when align began).
     - The move after a new F or a reversal is three steps on in the
       direction of the slip, which reaches the middle of a 47-tap eye. A
       slip needs eight consecutive clean idles at the new class, so that it
       is confirmed at the zone end and not anywhere in a 1,500 ps zone,
       which left F 10.8 ppm off at 40 taps with the three-step move alone.
     - ``tests/tb/run.sh master_eye`` with ``+master_eye_taps=47`` and
       ``40`` (release list).
   * - DR-49
     - high
     - Qualify moved the phase only after a window of 1,023 characters with
       at least 128 clean idles. A sampling point in a sharp edge zone gave
       32 to 57 at 40 and 47 taps, so the receiver stayed in the zone for the
       rest of the run.
     - The moves need 64 commas at the word position in the window. The
       edge zone gave 240 to 273, noise 14 to 21 and a held line none.
     - ``tests/tb/run.sh master_eye`` with ``+master_eye_taps=40``,
       ``tests/tb/run.sh master_loss`` (``holdover_frequency``).
   * - DR-50
     - high
     - The loop filter ran only after a timeslot without code errors. A
       track that began with the sampling point at the edge of a 40-tap or
       47-tap eye with even edges had errors in every timeslot, so the loop
       never moved it in and track ended after three timeslots without an
       anchored SYNC.
     - In track every valid probe result goes to the filter. The held
       value for holdover is still taken from clean timeslots only.
     - ``tests/tb/run.sh master_eye`` with ``+master_jitter_uniform``.
   * - DR-51
     - medium
     - The probe width W started at 100 taps and moved one tap per
       timeslot, so the first errors on a 40-tap eye were off by 30 taps
       and the kicks put the sampling point into the edge zone. Its edges
       were the first mismatch at eight bits per tap, which with even edges
       lay four taps past the error-free part on either side (64 taps for a
       56-tap eye), and pairs of edges from two timeslots differed by the
       steps made in between.
     - The walk turns back after its first mismatch and holds each tap
       inward until it fails. Edges are compared less the owed steps, W is
       taken from the first pair, no error is passed on before that, and W
       then follows the lower part of the pairs.
     - ``tests/tb/run.sh master_eye`` (``master_eye_width``,
       ``master_phase_error``), ``tests/unit/master``.
   * - DR-52
     - high
     - After the reboot of the ``control`` scenario (``smoke`` seed 10) the
       master receiver locked 100 ns before a tick of the SYNC generator's
       flywheel, which had run since the lane reset 570 µs earlier. The
       first SYNC of the master was forwarded only after that tick, so the
       tick went to every endpoint unflagged, with the counter's number
       (0x59) and 124.9 ns early. The window is the 120 ns from the lock to
       the first forwarded SYNC, so about one relock in 50 hits it at
       timeslots of 256 characters, depending on when the reset ended.
     - The SYNC generator sets the untimed flag from the lock until it has
       taken the first SYNC of the master (interface chapter, "SYNC").
     - ``tests/unit/sync`` (a tick between the lock and the first SYNC, at
       power-up and at a relock), ``sync_ts_match`` and ``latency_repeat``
       in the ``make coverage`` run of ``smoke`` seed 10 with ``control``.
   * - DR-53
     - low
     - In ``eye_ends`` seed 1 port 6 counted two code errors on a clean
       line, at 956.23 and 1,097.01 µs. Each time an upper edge visit had
       the tap 18 or 19 taps above the sampling tap while the edge stood
       about 25 taps above it, and a PLL step group had started 88 and
       143 ns before. The step's transient moved the upstream eye across
       those samples for two cycles, and a sample is held only from 21
       taps out, so a broken K28.5 was counted. The tracking keeps only
       24 taps to an edge and a transient may take 17 (links chapter), so
       every visit sample from 7 taps out can fail.
     - Not in release one. Made in 21aeacf and withdrawn with DR-55: code
       and disparity errors are left out of ``stat_code_errors`` and the
       loss count from the start of a visit to four characters after its
       tap has returned, as the master receiver does for its probe. Holding from 7 taps out instead would
       take most of the late-window margin of the links chapter.
     - ``port_code_errors`` in ``tests/tb/run.sh eye_ends`` seed 1.
   * - DR-54
     - low
     - ``master_loss`` seed 7 fails ``master_echo_turnaround`` since the
       tree fixes. Noise on the master line decoded as K28.6 at
       1,058.31 µs, while the receiver was still locked, and the board
       replied 50 ns later. The receiver went to qualify 330 ns after that.
       The testbench judged the reply against the master's last request,
       12.1 µs earlier, because the board's last STATUS still showed the
       lock.
     - The master model sends no request while it sends noise or holds
       its line, so the testbench counts a reply in that time and does not
       judge it. A reply to noise before the loss is detected cannot be
       avoided by the board unless the links chapter fixes the position of
       the master's request and the receiver answers only there.
     - ``master_echo_turnaround`` in ``tests/tb/run.sh master_loss`` seed 7
       and the ``make coverage`` run.
   * - DR-55
     - high
     - With a 47-tap upstream eye, ports whose eye centre lay at taps 55 to
       69 never trained (4 and 14 of ``eye_ends`` seed 1, 0, 4 and 14 of
       seed 2). The 53-tap transition zone does not fit inside taps 1 to 126
       for a centre between taps 50 and 77, so the sweep found no bounded
       zone and started again every 16 timeslots. On a 56-tap eye with
       evenly jittered edges single taps near the ends of a zone pass, and
       the first run of failing taps was often a piece of a zone. In the
       port unit test a port came up 20 taps from the eye centre.
     - Failing taps separated by fewer than seven passing taps form one
       zone, and a zone counts only with seven passing taps on each side.
       Without such a zone the port centres on the middle of the passing
       run that has a failing tap on each side (links chapter, port
       training). An earlier fix centred on the widest such run in every
       sweep (21aeacf) and was withdrawn because every port grew by about
       125 LUT4 and the image no longer placed
       (``runs/pnr-15-placement-stall``).
     - ``tests/unit/port`` (eye phases over a whole bit at 56 and 64 taps
       with evenly jittered edges), the pin cases ``eye_56`` and
       ``eye_64``, ``tests/tb/run.sh eye_ends`` with
       ``+endpoint_eye_taps=47`` (release list).
   * - DR-56
     - high
     - With a 47-tap upstream eye, ports that were up lost their link on 64
       code errors in a timeslot (1 and 8 of ``eye_ends`` seed 1 at
       294.2 µs). In an edge visit at 289.9 µs, 95 ns after a PLL phase
       step, the comma aligner had taken a comma from samples 19 and 20
       taps above the sampling tap, which the transient had moved by a bit.
       Every character after the visit failed.
     - Not in release one. A port that is up realigns to commas anywhere in
       a visit where the stream is not held. Realigning only within 6 taps
       of the sampling tap, where no transient reaches an edge of a 47-tap
       eye, was made in 21aeacf and withdrawn with the first fix of DR-55.
     - ``tests/tb/run.sh eye_ends`` with ``+endpoint_eye_taps=47``
       (release list).
   * - DR-57
     - medium
     - A port that retrains after its compensation was programmed sets its
       output delay to tap 0 at once while the endpoint still follows the
       old phase. In ``eye_ends`` with ``+endpoint_eye_taps=47`` the
       endpoint model then judged a K28.6 about 25 ns later against its old
       recovered clock and found the turnaround 872 to 887 ps short, which
       is the output delay of about 35 taps dropped (port 5 of
       ``+endpoint_jitter_uniform`` seed 1). After a link loss the same
       drop moved the downstream of an endpoint that was still up by
       1,075 ps (``downstream_phase``).
     - A retrain sends TRAIN at once and returns the output delay to tap 0
       at the pace of settling, one tap per microsecond or one per SYNC
       toward a concentrator below (DR-37). The sweep starts only once the
       delay is at tap 0 (links chapter, port training). LOADN is pulled low
       only in a lane reset, from its eighth cycle, once zeros have left the
       gearbox, because a load in the first cycle made two endpoints decode
       a false K28.6 under the last characters. Where the K28.6 of the
       first case came from was not traced.
     - ``tests/unit/port`` (the output tap of every endpoint model moves by
       one tap at a time, at least 1 µs apart, through every retrain),
       ``endpoint_echo_model`` and ``downstream_phase`` in
       ``tests/tb/run.sh eye_ends`` with ``+endpoint_eye_taps=47``, and the
       pin cases ``retrain_register`` and ``eth-assign-resets``.
   * - DR-58
     - high
     - nextpnr's annealing refinement after the static placer never ends on
       some seeds: seed 3 of the release netlist of f87ee90, seeds 2 and 3
       of an earlier netlist, seven of eight seeds of a table that anchored
       the builders in row 46. The refinement draws a cell's new site from a
       window around its position clamped into the bounding box of its
       region and draws again until the site is in the region. A cell that
       swaps carried into a hole of that bounding box farther than the window
       never finds one. The central region was an L around the SYNC
       generator's rectangle.
     - Regions whose bounding box has no tile more than one tile from a
       logic site of their own (floorplan chapter, region shapes); block RAM
       sites outside that box are bound before placement and not given to
       nextpnr as part of the region. The SYNC generator shares the central
       region.
     - ``tests/unit/constraints`` (the region table of f87ee90 is refused),
       ``make constraints``, ``runs/pnr-19-region-window``, ``make
       pnr-seeds``.
