# Two concentrators in a tree

The tree testbench (`tests/tb/run_tree.sh`, `make tree`) puts a second
`concentrator_top` on port 6 of the first, with the master model on the
first board and endpoint models on the other 31 ports (testbench README,
"Two boards in a tree"). Every run used seed 1 unless stated, `SLOT` = 256,
the master at +37 ppm and the oscillators at 0 and -20 ppm, so the second
board sees its master 57 ppm fast. The runs were made on the shared build machine, with at
most four simulations of this record at a time. Logs are in
`build/tb/tree-256/` and are not kept.

## Release run of bd9287e

`make tree` in the release run (`runs/release-2`, clean checkout of
bd9287e, seed 1) ran `control`, `master_loss` and `resets` in 3,061 s.
`control` and `master_loss` passed on both boards. `resets` passed every
check of the first board and every check of the second but
`clock_phase_repeat`:

```
[1827300000] power-up:     all up after 1287.9 us
[3497658881] reset of the first board:     all up after 1635.0 us
[4880047371] reset of the second board:     all up after 1346.7 us
[6588705512] reset of both boards:     all up after 1685.4 us
epoch 0 clock: phase 5163.4 ps of 24999.1 ps after the master character
epoch 1 clock: phase 5334.7 ps of 24999.1 ps after the master character
epoch 2 clock: phase 7606.8 ps of 24999.1 ps after the master character
epoch 3 clock: phase 7695.6 ps of 24999.1 ps after the master character
FAIL: board 2: clock_phase_repeat: char_clk_out mean phase ranges over 2532.2 ps in 4 epochs
```

The timed SYNCs with the first board's own count after the reset of both
boards, seen at fd172f3 and 0465bde, no longer occur since the untimed flag
is held from a lock to its first SYNC (DR-45, DR-52). The phase of the
second board's clock follows its word class (DR-41, DR-46), which is not
fixed. In `master_loss` the second board passed `tree_leaf_untimed_copied`
(82 ticks), `downstream_code` (3,463) and `sync_sequence` (3,381), and the
first board held over at 0.38 ppm.

## Pacing, the alignment check and the untimed jump

Three changes at 91380c4 and 0465bde bring `control` and `master_loss`
through at the second board. Design review DR-37, DR-39 and DR-40 give the
failing cases.

| Fault | Change | Commit |
|---|---|---|
| loop below lags the output tap ramp of port 6 (DR-37) | a port that has decoded a STATUS message since it started training moves its output taps by one per SYNC | 91380c4 |
| second alignment check of port 6 ends on a control character, the port retrains and drops its compensation (DR-40, found here) | such a port accepts K28.2 in the check | 91380c4 |
| gearbox change at up endpoints of the second board (DR-39) | an up port retrains at a slot tick with both the jump and the untimed flag | 0465bde |

The tree testbench now prints every training step of port 6 and adds
`tree_parent_once` (compensation set once, up once, never down). In the
`control` run at 0465bde, port 6 counted seven failed tries before the
second board locked, all with its compensation at zero: three sweeps
without a bit boundary before the second board left reset, and four echo
steps without a reply while it acquired. It then set its compensation once
(67 taps, 17 bits), moved the taps for 438 µs and came up:

```
[1221300001] port 6 of the first board: state 7, output taps 0, advance 0 bits, retrains 7, concentrator below
[1659100001] port 6 of the first board: state 1, output taps 67, advance 17 bits, retrains 7, concentrator below
[1691000001] port 6 of the first board: state 9, output taps 67, advance 17 bits, retrains 7, concentrator below
[1872100000] power-up:     all up after 1364.7 us
```

The second board's endpoints first came up at 632 µs, during its
acquisition, and retrained at its lock and at the advance of port 6, so each
came up three times (48 LINK_UP messages at the second board). Both
scenarios pass on both boards.

| Check at the second board | fd172f3 | 0465bde, `control` | 0465bde, `master_loss` |
|---|---|---|---|
| `tree_up` | pass, 1,723.1 µs, port 6 trained several times | pass, 1,364.7 µs | pass, 1,364.7 µs |
| `tree_parent_once` (first board) | | 1 pass | 1 pass |
| `downstream_code` | 65 failures in either scenario | 2,407 pass | 3,527 pass |
| `sync_sequence` | 17 failures in either scenario | 2,357 pass | 3,445 pass |
| `scoreboard_slot`, `record_payload`, `scoreboard_complete` | 4, 4 and 32 failures (`control`) | 462, 2,373 and 1,831 pass | 600, 3,477 and 2,869 pass |
| `sync_latency`, `sync_spread` | 641 pass, 26 slots at 51.0 ps (`control`) | 455 pass, 23 slots at 51.0 ps | 391 pass, 19 slots at 51.0 ps |
| `tree_leaf_range`, `tree_leaf_relay`, `relay_status` | pass (`control`) | pass | |
| `untimed_in_holdover`, `holdover_frequency`, `relock` | 144, 16 and 1 pass, holdover -4.04 ppm (`master_loss`) | | 144, 16 and 1 pass, holdover 0.03 ppm |
| `tree_leaf_header_untimed`, `tree_leaf_jump` | 18 and 16 pass (`master_loss`) | | 18 and 16 pass |

The first board passes every check in both runs, with its holdover at
0.37 ppm under `master_loss`. `control` with seed 2 at 0465bde also passes
on both boards: port 6 moved 101 taps in 101 timeslots, set an advance of
18 bits, and the tree was up after 1,415.9 µs. The DR-38 repeat of a timeslot number did not
occur, because the second board's input moved in no two consecutive
timeslots.

Runs with faults, all `control`, seed 1:

| Run | RTL | Result |
|---|---|---|
| `+tree_fault=once,range,parent_missing,upstream` | 0465bde | FAIL as planted: `tree_parent_once` (1 and 1, expected 2 and 2), `tree_leaf_range`, `tree_parent_missing` (276 failures), `tree_leaf_upstream`, and with the shifted range `relay_status`, `tree_leaf_relay`, `datagram_base` |
| `+tree_fault=jump_retrain_off` | 0465bde | FAIL: `downstream_code` at the second board, 16 failures at 1,667 µs, one per endpoint at the advance of port 6 |
| K28.2 not accepted in the check, otherwise 0465bde | copy outside the repository | stopped by hand after the second check of port 6 ended at 1,687.2 µs ("alignment check ends on a control character") |
| `+tree_fault=pace_off` | 0465bde | PASS. Port 6 moved its taps at one per microsecond, its second sweep passed and the tree was up after 1,006.3 µs |
| `+tree_fault=pace_off`, seed 2 | 0465bde | PASS, 101 taps and 18 bits, tree up after 871.9 µs |

The `pace_off` runs did not fail, so these seeds do not show that the pacing
is needed once K28.2 is accepted in the alignment check. The failure at
fd172f3 that DR-37 describes (boundaries 75 taps apart in the second sweep)
was not reproduced. The pacing stays, because a loop updated once per
timeslot lags a ramp of one tap per microsecond by tens of taps by the loop
equation, and more so at 2,048-character timeslots, where the whole ramp
takes about one timeslot.

`resets` at 0465bde (7.54 ms simulated, 2,890 s) fails at the
second board. The tree was up again 1,295.8 µs after the reset of the first
board and 1,378.7 µs after the reset of the second, port 6 set its
compensation once after each, and the second board passed `downstream_code`
(12,596), `sync_sequence`, the scoreboard and `latency_repeat` (16 ports,
port 0 within 103 ps over four epochs). It failed in three ways:

* After the reset of both boards its endpoints received SYNCs numbered
  00000141, the first board's own count, marked timed and 132 ns early
  (`sync_latency` and `sync_ts_match`, 16 each), and the tree was not up
  within 2,760 µs (`tree_up`). This is the case seen at fd172f3 below, still
  not analysed.
* `clock_phase_repeat`: the mean phase of its `char_clk_out` was 5,283.9,
  5,229.9, 7,686.1 and 7,558.3 ps in the four epochs. The redrawn cable
  moved the advance of port 6 from 17 to 18 bits, and the board keeps its
  word boundary at the class that the advance sets (design review DR-41).
* `upstream_status` once after the power-up (STATUS 00ffff0a, holdover with
  every port up), as at fd172f3.

Also run at 0465bde: `scripts/unit_test.sh port` (pass; it fails with the
untimed-jump retrain removed), `make port-retime` (pass, with the planted
fault on the new line rejected; without `port_link.patch` the proof stops),
`make lint` and `SIM_SHORT_JOBS=3 make sim-short` (all nine runs pass, mean
latency of 14 epochs per port within 160.5 ps). Not run: `make tree`,
`+together`, seeds other than 1 and 2. A parent port
that retrains while the endpoints below are up, as after a reset of the first
board alone, sends untimed jumps as well, so the same rule should apply, but
no run has shown it.

## Repeated number, reset of both boards and copied untimed flag

Three points left open by the runs at fd172f3 below were taken up: the
repeated number after two moves (DR-38), the timed SYNCs with the wrong
number after the reset of both boards, and whether the second board copies
the untimed flag of a parent in holdover (DR-14). The causes were found with
display statements added to copies of the tree testbench, and the runs in
the tables were made without them, from clean copies of the commits named.

| Fault | Change | Commit |
|---|---|---|
| number of the jump timeslot given twice when the input moves early and then late in the next timeslot | `sync_gen` drops the tick of a realignment whose number the jump timeslot already carried | 5e33e19 |
| flywheel tick between a lock and its first SYNC sent timed | `sync_gen` keeps every tick untimed from a loss of lock until the first SYNC after the lock | 0872992 |
| copy of the untimed flag not judged | `tree_leaf_untimed_copied` in `master_loss` | 84ec6ff |

### Repeated number (DR-38)

The unit case added to `tests/unit/sync` sends one SYNC three frames early
and the next one frame late with the number that the jump timeslot already
took. Before the change it failed with the number given twice
(`- tick 00000204 flags 02`, then `- tick 00000204 flags 00` after 325
cycles), after it the next tick is 00000205 after 645 cycles, one frame
more than two timeslots.

In `control` the second board no longer repeats a number, and the
scoreboard failures that came from the repeated timeslot are gone. The
retrains of port 6 (DR-37) still move the input twice, and the jump
timeslot now lasts two timeslots and 16 bits, which `sync_spacing` reports:

```
[1436927496] board 2 check sync_spacing failed: port 0 jump timeslot of 5136 bits
```

No numbering avoids this once the jump timeslot has taken the next number
(design review DR-44, open). It goes away when port 6 trains once.

| Check at the second board, `control` | fd172f3 | 0872992 |
|---|---|---|
| `sync_sequence` | 17 failures | 3,306 pass, 0 fail |
| `record_payload`, `scoreboard_slot`, `scoreboard_complete` | 4, 4 and 32 failures | 0, 0 and 0 failures |
| `sync_spacing` | pass | 17 failures, jump timeslot of 5,136 bits |
| `downstream_code` (DR-39) | 65 failures | 65 failures |
| `sync_latency` | 641 pass | 368 pass |
| `sync_spread` | 26 full timeslots, worst 51.0 ps | 23 full timeslots, worst 51.0 ps |
| power-up, every endpoint up | 1,723.1 us | 1,627.1 us |

`control` at 84ec6ff (the first change alone) gave the same figures for the
second board. Both repeats in the trace at 70b119c were of this kind
(711fe4ec at 1,429 us and 711fe540 at 1,967 us), so as far as the retrains let
it be judged, no number is repeated now.

### Reset of both boards

A run of `resets` on the sources of 7fdfbb4 (its build stamp matches) went
on to its end at 7.57 ms, past the 7.24 ms at which the run below was
stopped. Its final checks failed: `latency_repeat` on all 16 ports of the
second board (14,178 ps) and `clock_phase_repeat` (3,335.5 ps). A trace of
the same scenario at 70b119c shows where the SYNC numbered 000000eb came
from. The second board locked 100 ns before its first SYNC reached
`sync_gen`, and its flywheel, counting since the reset, ticked in that
cycle:

```
DBG leaf 7240013967 rx state 4 holdover 0 locked 1 F 11729542
DBG leaf 7240113969 sync_valid ts 711fe878 flags 01 bit 10 slot_frame 0 adjust 19 skip 1 jumpflag 0 slot_ts 000000eb hold 0
DBG leaf 7240113969 tick ts 000000eb flags 00 adjust 19 locked 1
[7241394607] board 2 check sync_ts_match failed: port 7 SYNC 000000eb, master sent 711fe878
```

`sync_gen` marked a tick timed when the lock was up and the last SYNC it
had taken was timed, and after a reset the flag it keeps for that SYNC starts
at zero. The tick went out timed with the free-running number and phase. It
was one of the six SYNCs of the last epoch at the second board's endpoints,
and the 82.2 ns of that one SYNC moved the epoch mean by 14 ns. A tick now
stays untimed from a loss of lock, or a reset, until the first SYNC after
the lock has reached `sync_gen` (design review DR-45). The sync unit test
checks a tick between the lock and its first SYNC, and fails without the
change.

`resets` at 0872992 ran to its end (8.40 ms simulated, 3,035 s) and judged
every check. The first board passes all of them, with the mean latency of
its fifteen endpoints within 4.6 ps and the phase of `char_clk_out` within
1.1 ps over the four epochs. The second board:

| Check at the second board, `resets` | 7fdfbb4 | 0872992 |
|---|---|---|
| `sync_ts_match`, `sync_latency` | 16 failures each, SYNC 000000eb | 798 pass, 0 fail |
| `latency_repeat` | 16 failures, range 14,178 ps | 16 failures, range 545 ps |
| `clock_phase_repeat` | fail, 3,335.5 ps | fail, 3,068.5 ps |
| `tree_up` after the reset of the first board | 2,620.6 us | not up within 2,760 us |
| `tree_up` after the reset of the second board | 783.4 us | 971.9 us |
| `tree_up` after the reset of both | 1,811.5 us | 2,152.7 us |
| `tree_leaf_windows` | pass | 1 failure, after the reset of the first board |
| `sync_sequence` | 27 failures | pass |
| `sync_spacing` (DR-44) | pass | 49 failures |
| `downstream_code` (DR-39) | 147 failures | 186 failures |

| Epoch at the second board, 0872992 | Mean latency, port 0 | `char_clk_out` phase |
|---|---|---|
| 0, power-up | 1,579,907.4 ps over 6 SYNCs | 10,551.8 ps |
| 1, reset of the first board | 1,579,636.7 ps over 30 SYNCs | 10,251.3 ps |
| 2, reset of the second board | 1,579,362.5 ps over 35 SYNCs | 7,483.3 ps |
| 3, reset of both | 1,579,545.1 ps over 6 SYNCs | 7,676.3 ps |

Both repeat checks still fail, for two causes that remain open.

* The phase of `char_clk_out` moves by about one bit between epochs 1 and 2.
  The second board follows a moved input by realigning its word and keeps
  its clock, so its character clock sits c bits off the master character,
  where c is its word class (links chapter). The moves come from port 6, and
  c differs from one epoch to the next. A trace of this run with display
  statements added (same RTL and seed, same event times) shows class 1 in
  epochs 0 and 1 and class 2 in epoch 2, where the phase fell by 2,768 ps.
  At 70b119c the class was 1 in the power-up epoch and 2 in the three
  others, and the phase fell by 2,533 ps between the first two epochs
  (design review DR-46). Moving the clock by whole bits instead, the second
  option of DR-39, would remove it.
* The mean latency of the second board's endpoints ranges over 545 ps,
  against 260 ps allowed. It falls by about 270 ps from epoch 0 to 1 and
  from 1 to 2 and rises by 183 ps in epoch 3, and every endpoint of one
  epoch moves with the others, so it most likely lies in the path through
  port 6 and the second board's receiver rather than in its ports. Epochs 0
  and 3 have only six timed SYNCs per port. The cause was not found.

After the reset of the first board the second board stayed in acquisition
from 2,183.7 us to 3,708.5 us, started again and locked at 4,225.7 us.
Port 6 then went through training again about every 150 us and reached
LINK_UP at 5,018.9 us, 2,850 us after the reset, where 2,760 us are
allowed. `resets` at 84ec6ff, without the change for DR-45, missed the
limit in the same way at the same time and gave the same reset of the
second board (971.9 us), so that change is not the cause. The run at
7fdfbb4 differs from the first double move on, where the numbering
changed, and came up 140 us inside the limit, so the start after a reset
of the first board has little margin while port 6 retrains (DR-37).

### Copied untimed flag (DR-14)

The record below took the holdover spans of the second board at -4.04 ppm
for a holdover of its own. A trace of `master_loss` at 70b119c shows that
the second board stays locked from 1,057.8 us to the end of the run, and
that its ticks carry the untimed flag from the first board's first tick in
holdover:

```
DBG leaf 1057841365 rx state 4 holdover 0 locked 1 F 11737555
DBG root 2271086250 rx state 0 holdover 1 locked 0 F 7641294
DBG root 2272396042 tick ts 711fe570 flags 01 adjust 19 locked 0
DBG leaf 2273973396 tick ts 711fe570 flags 01 adjust 18 locked 1
```

Nothing in the second board lost its parent, so no RTL was changed for this.
The -4.04 ppm is explained by the measurement. `holdover_frequency` takes
the first and last untimed SYNC of a span of about eleven timeslots, and a
trace of the tick times of both boards at 84ec6ff shows the second board's
tick moving against the first board's in a sawtooth of about 0.34 ns over
four timeslots, from the step dither of the two loops. Over 70 us that is
4.4 ppm, added to the first board's 0.38 ppm. The single-board tolerance of
10 ppm covers it.

The new check `tree_leaf_untimed_copied` judges every tick of the second
board that follows a tick the first board made in holdover. Such a tick must
come from a locked second board and carry the untimed flag.

| `master_loss` | 0872992 | 0872992, `+tree_fault=untimed` |
|---|---|---|
| `tree_leaf_untimed_copied` | 74 pass | 62 pass, 12 fail |
| `untimed_in_holdover` (second board) | 144 pass | 0 pass, 144 fail |
| `tree_leaf_header_untimed` | 18 pass | 0 pass, 18 fail |
| `holdover_frequency` (second board) | 16 pass, -4.04 ppm | |
| `relock`, `tree_leaf_jump` | 1 and 16 pass | |
| first board | passes every check, holdover 0.38 ppm | |

The planted fault forces the flags that the second board receives to zero
for the twelve timeslots of the loss, and the check fails on each of them:

```
board 2 check tree_leaf_untimed_copied failed: SYNC 711fe561 of the second board with flags 00, locked 1, holdover 0, while the first board is in holdover
```

The run fails as a whole on the `downstream_code` (DR-39) and `sync_spacing`
(DR-44) failures of `control`, which come before the loss.

### Not run

Not run at these commits: `make tree` as one target (the scenarios were
started one by one with `tests/tb/run_tree.sh`), `control` with
`+together`, the planted faults `range`, `parent_missing` and `upstream`,
`+latency_fault_ps` and `+clock_phase_fault_ps`, and seeds other than 1.
`resets` at 84ec6ff, without the change for DR-45, gave exactly the
figures of 0872992, both repeat checks included (545 ps and 3,068.5 ps).
In that trajectory no lock met a flywheel tick, so the tree runs show the
fault of DR-45 only at 7fdfbb4, and the sync unit test shows it failing
without the change.

## After the fixes

Five changes were made for the four faults found at 4a78a5d (below) and for
one found on the way. Design review DR-32 to DR-36 gives each failing case,
and DR-37 to DR-39 the faults that are still open.

| Fault | Change | Commit |
|---|---|---|
| wrong first estimate of F while the parent acquires | acquire returns to qualify with F cleared 98,304 cycles after its last change of F without a quiet period | f7b21cb |
| child loses lock at the parent's compensation | word realigned on a comma seen twice at one new position while tracking or locked, moved SYNC taken as the new anchor, one jump timeslot | fd172f3 |
| no echo reply at a boundary off frame bit 0, found with the change above | `master_tx` delays its upstream by the boundary class, echo answered at any position | fd172f3 |
| timed SYNCs from an uncompensated port | untimed flag in every SYNC scheduled before LINK_UP | 17df563 |
| ADDR_ASSIGN lost by a child that was not locked | port resends ADDR_ASSIGN when the child's STATUS first shows its lock | 1d2d377 |

`control` at fd172f3 now brings the tree up. Port 6 needed several
trainings (first item below), and every endpoint of both boards was up with
timed SYNCs 1,723 µs after the power-up:

```
[2230500000] power-up:     all up after 1723.1 us
[2273300000] second board after ADDR_ASSIGN: ASSIGN_BASE 40380000, ASSIGN_SIZE 00000113
first board, port 6 to the second board: 369 timeslots checked, 369 with the record missing
second board upstream: 289 STATUS, 12 echo replies, 0 fragments, 0 training pairs, 2 other, 13 code errors
```

| Check at the second board, `control` | 4a78a5d | fd172f3 |
|---|---|---|
| `tree_up` | fail | pass |
| `tree_leaf_windows`, `tree_leaf_range` | fail | pass |
| `tree_leaf_relay` (4 accesses), `relay_status` | fail, status 0x01 | pass |
| `sync_latency` | 144 failures, 40.8 ns late | 641 pass, 0 fail |
| `sync_spread` | not reached | 26 full timeslots, worst 51.0 ps |
| `downstream_code` | | 65 failures |
| `sync_sequence` | | 17 failures |
| `scoreboard_slot`, `record_payload`, `scoreboard_complete` | | 4, 4 and 32 failures |
| `step_quiet` (both boards) | | fail, no step group seen |

The run still fails, for three reasons.

* The second board's loop follows the parent port's output taps (67 taps at
  one tap per microsecond) only slowly. A run with a monitor added to the
  testbench showed F 6 ppm low after the ramp and the upstream moving about
  1.8 taps per microsecond during the port's second sweep, which found bit
  boundaries 75 taps apart and failed. Port 6 retrains, drops its
  compensation and tries again, and each try moves the second board's input
  twice (DR-37, no fix yet).
* Every such move realigns the second board's flywheel, so its ports change
  their gearbox delay while their endpoints are up. The endpoints realign,
  but decode code errors across the cut (`downstream_code`), and eight of
  them lost their link two to four times (DR-39).
* When the input moves in two consecutive timeslots, as a retrain of port 6
  does (its output taps drop first, its advance one timeslot later), the
  SYNC generator gives the number of the jump timeslot twice. These lines
  come from display statements added to a copy of the RTL of fd172f3
  without the echo change, which behaves the same up to this point:

```
leaf sync_gen 1422799706 tick ts 711fe4ec flags 03 adjust 16
leaf sync_gen 1429099624 sync_valid ts 711fe4ec flags 01 bit 19 slot_frame 126 adjust 16 in_phase 0 skip 0 jump_flag 1
leaf sync_gen 1429199626 tick ts 711fe4ec flags 01 adjust 0
```

  The realignment that follows a jump timeslot drops its tick only when the
  SYNC comes early, so a second move that comes late repeats the number.
  `sync_gen` is outside the fixed units, and this is left open (DR-38). The
  scoreboard failures are the records of that repeated number.

`step_quiet` failed on both boards because the tree testbench did not pass
the step groups to its checks. The testbench now does (d22be8c), and the
runs below, made with it on the RTL of fd172f3, judged 286 to 287 timeslots
of the first board and 34 to 35 of the second, all passing.

`master_loss` gives the same power-up and the same failures of the second
board (`downstream_code` 65, `sync_sequence` 17, scoreboard). The first
board passes every check. Of the checks aimed at the loss, the second board
passes all:

| Check | First board | Second board |
|---|---|---|
| `untimed_in_holdover` | 135 | 144 |
| `holdover_frequency` | 15, holdover 0.38 ppm | 16, holdover -4.04 ppm |
| `relock` | 1 | 1 |
| `tree_leaf_header_untimed` | | 18 |
| `tree_leaf_jump` | | 16, one jump at every endpoint |
| `tree_parent_missing` | 436 | |

The holdover spans of the second board ran at -4.04 ppm, not at the first
board's 0.38 ppm, so the second board was most likely in holdover itself and
marked its timeslots untimed for that reason. That it copies the flag of a
parent in holdover (DR-14) is therefore still not shown.

`control` with `+tree_fault=range,parent_missing,upstream` failed as
planted: `tree_leaf_range` (expected 40400000), `tree_parent_missing`
(record of port 7 not flagged missing), `tree_leaf_upstream` (0 of 1), and
with the shifted range `tree_leaf_relay`, `relay_status` and
`datagram_base`. The other failures are those of `control`.

`resets` was started at the same RTL and stopped by hand after 7.24 ms
simulated (about 50 minutes), during the reset of both boards, so its final
checks (`latency_repeat`, `clock_phase_repeat`) were never made. It reached
the power-up at the same time as `control`, and the second board reported
holdover in its STATUS 39 µs later:

```
[2230500000] power-up:     all up after 1723.1 us
[2269602267] board 2 check upstream_status failed: STATUS 00ffff0a with ports up ffff
[4886458881] reset of the first board:     all up after 2620.6 us
[5705547371] reset of the second board:     all up after 783.4 us
[7241394621] board 2 check sync_latency failed: port 4 latency 1497461.1 ps, expected 1579660.8 ps
```

After the reset of the first board the tree was up again within the 2,760 µs
allowed, and after the reset of the second board within 783 µs, where the
runs at 4a78a5d never came up. In the reset of both boards the second
board's endpoints received SYNCs numbered 000000eb, the first board's own
count, marked timed and 82.2 ns early. This was not analysed. Up to the stop
the second board also had the `downstream_code`, `sync_sequence` and
scoreboard failures of `control`, and three `downstream_window` failures of
one character each.

Not run at fd172f3: `make tree` as one target (the three scenarios were
started one by one with `tests/tb/run_tree.sh`, default lock time-out),
`control` with `+together`, the planted faults `untimed`, `+latency_fault_ps`
and `+clock_phase_fault_ps`, and seeds other than 1. The fix for a wrong
first estimate of F (f7b21cb) is therefore exercised only by the resets of
the first board, if at all, and no check has been seen to fail without it.

## Runs at 4a78a5d

The tree does not come up. The second board locks for about 25 µs at a
time, loses its master each time port 6 programs its compensation, and
never stays locked. Every check that needs a locked second board therefore fails or
passes only in a way that proves nothing. Four faults were found, each
with its failing case below.

| Run | Testbench commit | Result | Simulated, wall time |
|---|---|---|---|
| `control`, both boards released together (what `+together` now does) | a0170c3 before `+together` existed | stopped by hand, second board still acquiring | 1.65 ms, about 20 min |
| `control` | a91670f | FAIL: range, relay and windows of the second board, its SYNC latency. The first board passes every check | 1.54 ms, 516 s |
| `master_loss` | a91670f | FAIL: second board never relocks, no jump flag. The first board passes every check | 2.81 ms, 984 s |
| `resets` with `+resets_both=1 +lock_timeout_us=1200` | bad6630 | FAIL: second board not up after the resets of the first board and of both, its latency and clock phase differ by 2.2 ns between its two timed epochs. The first board passes every check | 5.34 ms, 1,934 s |
| `control` with `+tree_fault=parent_missing,upstream +lock_timeout_us=100 +timeout_us=1000` | a91670f | FAIL as planted: `tree_parent_missing` 88 failures on port 7, `tree_leaf_upstream` (104 STATUS counted as fragments), `tree_up` | 0.99 ms, 278 s |

The `control` run at 203c8a4 gave the same figures for the second board.
The planted run also fails the range and relay checks, as every run of this
RTL does.

### Acquisition on a parent that is still acquiring

With both boards released together, the first board locked at 545.6 µs
with F = 7,628,716 (37.0 ppm). The second board measured F = 7,511,967
(36.4 ppm) at 100 µs, while the first board was still acquiring, and kept
it for the rest of the run. Its true offset is 57 ppm, so the residual of
20.6 ppm brings the sampling point to a bit edge every 61 µs. At the edge
the step dither of both boards makes the comma slip back and forth, the
reversal moves the phase half a bit, and the next slip comes 61 µs later
again. The slip detector needs two slips in one direction to measure a new
interval, so F is never corrected and the quiet period of 32,768 cycles is
never reached. The `quiet` counter, sampled every 50 µs, restarted with a
period of about 62 µs from 100 µs to 1.65 ms:

```
[1000000001] ... second board receiver state 1 quiet 3128 F 7511967 (first board 7638149) locked 0
[1200000001] ... second board receiver state 1 quiet 5434 F 7511967 (first board 7638149) locked 0
[1600000001] ... second board receiver state 1 quiet 2621 F 7511967 (first board 7641294) locked 0
```

Proposed fix in `master_rx`: leave the acquire state for qualify, with the
slip detector cleared, when no quiet period has been reached within a set
time (for example eight quiet periods), so a wrong first estimate is
measured again. The testbench now releases the second board once the first
reports its lock, so the other faults can be reached. A parent that resets
while its child runs gives the child the same start, so the fix is needed
for the `resets` scenario as well.

### The child does not survive the parent port's compensation

Released after the first board's lock (507.4 µs), the second board measured
F = 11,737,555 (56.9 ppm) at 650 µs, aligned at about 1.05 ms and locked
at 1,097.6 µs. Port 6 then measured the round trip and programmed its
advance and output taps. The second board's receiver lost the stream, went
to holdover at 1,123.2 µs and back to acquisition, where its F wandered
between 7,811,838 and the limit of 30,923,769. Port 6 reached LINK_UP at
1,166.3 µs on the idles of the second board in holdover, and lost the link
at 1,227.8 µs when the second board's acquisition moved its upstream by
whole bits. Each new training of port 6 starts by dropping its
compensation, which cuts bits from the second board's input again. In a
longer `control` run at a0170c3, stopped by hand at 3.0 ms, the second
board locked once more at about 2.2 ms for less than 50 µs.

The links chapter asks every concentrator on the upstream of its parent to
meet the endpoint obligations, among them realignment within 16 characters
after a gearbox advance change during training and following an output
delay change of one tap per microsecond. `master_rx` enables word
alignment only in its qualify, acquire and align states, so in track and
locked a shifted comma gives code errors, the loss of the master and a new
acquisition. Proposed fix: let the locked receiver take a comma seen twice
at one new position, as an endpoint does, keep the loop running across it,
and accept the one timeslot of changed length that follows, flagged jump.

### Timed SYNCs from an uncompensated port

Between its lock and the loss, the second board forwarded 144 timed SYNCs
to its endpoints. All of them failed `sync_latency` by 40.8 ns:

```
[1072141639] board 2 check sync_latency failed: port 7 latency 1620436.1 ps, expected 1579646.8 ps
```

Port 6 was still training with no compensation, so its SYNCs left the first
board at the uncompensated time, and nothing in the SYNC told the second
board so. Proposed fix in the links chapter and `port_tx`: a port sets the
untimed flag in every SYNC it sends while it is not up, so a child marks
those timeslots untimed.

### ADDR_ASSIGN lost by a child that is not locked

`master_rx` passes ADDR_ASSIGN on only while locked, and a port sends it
only when the assignment changes and after each LINK_UP. Port 6 reached
LINK_UP while the second board was in holdover, so the second board never
took its range. In the `control` run, 40 timeslots after the first board's
ADDR_ASSIGN no endpoint of the second board had a window, and the control
datagrams to the second board read:

```
[1458300000] second board after ADDR_ASSIGN: ASSIGN_BASE 00000000, ASSIGN_SIZE 00000000
[1465200000] board 2 check relay_status failed: after ADDR_ASSIGN, write: port 3 register 8 status 01, expected 00
```

The session opened and the relay answered REG_UNMAPPED (status 0x01) for
all eight accesses, so the control path works and only the range is
missing. The same happens after every reset of the child. Proposed fix: a
port also sends ADDR_ASSIGN when the STATUS it receives from a child first
shows the locked bit, or `master_rx` takes a CRC-checked ADDR_ASSIGN while
aligned. The order in which a parent port comes up and its child locks is
not fixed by the specification, so it should state the rule.

### Resets

The `resets` run reset the first board at 1,448.9 µs, the second board alone
at 2,933.7 µs and both at 3,854.2 µs. The first board's fifteen endpoints
kept their mean latency within 5 ps and the phase of `char_clk_out` within
1.1 ps (12,868.1 to 12,869.2 ps) over the power-up and the three resets, so
the first board is not disturbed by the second.

| After | Second board up within 1,200 µs | Mean latency at its port 0 |
|---|---|---|
| power-up | yes, 658.9 µs | 1,620,966.0 ps, 9 timed SYNCs before the loss |
| reset of the first board | no | |
| reset of the second board, cable to port 6 redrawn | yes, 643.7 µs | 1,623,149.0 ps, 16 timed SYNCs before the loss |
| reset of both | no | |

After a reset of the first board the second board sees its parent acquire,
as at a joint power-up, and did not lock within 1,200 µs. After its own
reset it locked on a settled parent and lost the lock again at the
compensation of port 6. Its two timed epochs differ by 2,183 ps, which is
the change of the cable's one-way delay (2,129 ps) plus 54 ps, because the
SYNCs it forwarded as timed were sent by an uncompensated port.
`latency_repeat` (16 ports) and `clock_phase_repeat` (2,146.4 ps) fail on
this, and every one of the 400 timed SYNCs at the second board's endpoints
failed `sync_latency`. The repeat over resets at random phase is therefore
not shown for the second board.

### What passed

| Check | Board | `control` | `master_loss` |
|---|---|---|---|
| `tree_parent_missing` (port 6 flagged missing in every timeslot) | first | 236 of 236 | 435 of 435 |
| first board scoreboard, including port 6 predicted missing | first | 473 timeslots, no failure | passes |
| `tree_leaf_upstream` (no fragment, no training pattern) | second | 159 STATUS, 4 echo replies, 0 fragments, 0 training pairs, 0 other characters | 358 STATUS, 4 echo replies, 0 fragments, 0 training pairs |
| `tree_leaf_session`, control replies from the second board | second | passes | |
| `untimed_in_holdover`, `holdover_frequency`, `relock` | first | | 135, 15 and 1 pass, holdover 0.38 ppm |
| `untimed_in_holdover`, `tree_leaf_header_untimed` | second | | 144 and 18 pass |

The passes of the second board under `master_loss` do not show that it
copies the first board's untimed flag (design review DR-14), because the
second board was in holdover itself from 1,123 µs on and marked its own
timeslots untimed. Its holdover spans ran at -8.12 ppm, the error of the F
it kept, inside the 10 ppm limit. `relock` and `tree_leaf_jump` failed on
all 16 endpoints, because the second board never locked again.

### Not shown

The latency repeat over resets at random phase at the second board was
judged only on uncompensated epochs, which are expected to differ. The planted faults
`+latency_fault_ps`, `+tree_fault=untimed` and `+tree_fault=range` were
not run, because the checks they aim at already fail or cannot run on this
RTL.
`make tree`, which runs the three scenarios with the default lock time-out
of 2,760 µs, was not run. The runs above were started with
`tests/tb/run_tree.sh` and `+lock_timeout_us=1200` to keep them short.
