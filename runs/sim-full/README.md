# Full-length runs at 2,048-character timeslots

`make sim-full` runs `scripts/sim_full.sh`, which takes its runs from
`tests/cases/sim_full.txt`. Both testbench variants are built first, then the
runs start in list order, at most `SIM_FULL_JOBS` (4) at a time, each on one
core. A run fails on a non-zero exit, a time-out, a missing log, a missing
`PASS` line, a `FAIL` line, a required check that is absent, never passed or
failed once, or a listed figure that the log does not print. Every run stays
in `build/sim_full/results.txt` whatever its result, and
`build/sim_full/figures.txt` collects the figures of every log, or says that
the summary could not be read. `SIM_FULL_OUT` moves the output folder and
arguments name a subset of the runs.

| Run | Scenario, seed | Ethernet side | Content |
|---|---|---|---|
| `resets` | `resets_full` 1 | no | power-up and ten board resets in one run, master moved by a random fraction of a bit at each |
| `smoke` | `smoke_full` 1 | `check` | power-up at +37 ppm, CRC, timeslot and length errors, ADDR_ASSIGN, FAST_CMD |
| `sustain_0`, `sustain_plus`, `sustain_minus` | `sustain_full` 1, 2, 3 | `check` | master at 0, +100 and -100 ppm, 100 Mb/s on all sixteen ports, a window of 40 timeslots; `sustain_0` then one timeslot at the full fragment length and 30 timeslots to drain |
| `headroom_below` | `sustain_full` 4 | `check` | +100 ppm, 732 bytes per port and timeslot (114.375 Mb/s) |
| `headroom_above` | `sustain_full` 5 | `check` | +100 ppm, 733 bytes (114.531 Mb/s), then eight full-rate timeslots and 30 at 100 Mb/s |
| `holdover` | `holdover_full` 1 | `check` | master held for 20 timeslots, relock, noise for 20, relock |
| `faults_relay` | `faults_relay_full` 3 | `check` | the `endpoint_faults` sequence, then a relayed read of port 14 while its link drops |

The `sustain` scenario judges a window by loss, not by a measured rate: every
payload byte sent whole for a SYNC in the window must be delivered, and no
loss flag, discarded timeslot or missing record may appear. The fill of the
sixteen port buffers, the two builder stores and the two packet buffers is
sampled every 10 ns from their pointers, and the peak of every timeslot is
kept. The last 10 timeslots of the window must not raise the high-water mark
of the 30 before them. With `+expect_growth` the packet buffer marks must rise
instead. In the overload that follows in `headroom_above`, the scoreboard
accepts a record only whole, or truncated and flagged with its payload a
prefix of the fragment, or missing and flagged. Every fragment must still be
accounted for by the completeness sweep.

## Results at 80379e2

Run on the shared 15-core machine with 4 jobs, 1,342 s in all. The logs are
in `build/sim_full/` and are not kept here.

| Run | Result | Wall time (s) | Simulated |
|---|---|---|---|
| `resets` | pass | 1,111 | 12 ms |
| `smoke` | pass | 168 | 2 ms |
| `sustain_0` | FAIL: `master_echo_turnaround`, 1 of 25 (see below); every data path check passed | 599 | 5.4 ms |
| `sustain_plus` | pass | 434 | 4 ms |
| `sustain_minus` | pass | 448 | 4 ms |
| `headroom_below` | pass | 461 | 4 ms |
| `headroom_above` | pass | 668 | 6 ms |
| `holdover` | pass | 664 | 6 ms |
| `faults_relay` | pass | 430 | 4 ms |

### Sustained rate and headroom

| Run | Payload per port in the window | Bytes delivered | SYNC to last datagram, first and last timeslot | Port buffer | Builder store | Packet buffer |
|---|---|---|---|---|---|---|
| `sustain_0` | 100.000 Mb/s | 409,600 of 409,600 | 66.873 and 66.873 µs | 644 of 4,096 | 32 of 16,384 | 4,108 of 16,384 |
| `sustain_plus` | 100.010 Mb/s | 409,600 of 409,600 | 66.869 and 66.868 µs | 644 | 32 | 4,108 |
| `sustain_minus` | 99.990 Mb/s | 409,600 of 409,600 | 66.871 and 66.872 µs | 644 | 32 | 4,108 |
| `headroom_below` | 114.386 Mb/s | 468,480 of 468,480 | 75.791 and 75.790 µs | 736 | 32 | 4,628 |
| `headroom_above` | 114.353 Mb/s | no loss in the window | 77.259 and 80.579 µs | 740 | 32 | 5,200, rising |

The high-water marks are in bytes, the highest of the sixteen ports and of
the two streams. In the first four runs the marks of the last 10 timeslots
equal those of the 30 before them, and no loss flag, discarded timeslot or
missing record appeared in any window. The rates differ from 100 Mb/s only by
the master offset, because the endpoints send a fixed number of bytes per
timeslot.

The data path chapter derives the headroom as 732 payload bytes per port and
timeslot (114.375 Mb/s), 22 wire bytes below the port's 6,400 per timeslot.
`headroom_below` sends exactly that with the master at +100 ppm and holds
steady. At 733 bytes the padded records need 10 bytes per timeslot more than
the port carries. `headroom_above` shows the delay to the last datagram
growing by 3.32 µs over 39 timeslots (415 wire bytes, 10.6 per timeslot, as
derived with the offset) and the packet buffer mark rising in the last 10
timeslots, so `occupancy_settled` would fail there. At that rate the 64 KiB
of buffering per stream would last about 6,000 timeslots, far beyond a
simulation, so the run adds eight full-rate timeslots to overflow it. Then
each stream lost 8 records truncated and 12 missing (27,744 payload bytes),
all of them flagged, and every truncated record was a prefix of its fragment.

### One full-rate timeslot

`sustain_0` sent one timeslot of 1,920-byte fragments on all sixteen ports
between timeslots at 100 Mb/s. All 317,440 payload bytes sent for the SYNCs from
one timeslot before it to 27 after it were delivered, with no loss flag and no
missing record.

| Figure | `sustain_0` | Data path chapter |
|---|---|---|
| port buffer peak | 2,568 of 4,096 bytes | 2,568 (flow model) |
| builder store peak | 256 of 16,384 bytes | 1,498 (flow model) |
| packet buffer peak | 16,384 of 16,384 bytes | 16,384 (flow model) |
| SYNC to last datagram of the full-rate timeslot | 186.185 and 186.209 µs | 50.35 + 131.76 µs plus the pipeline |
| timeslots after it that leave more than 1 µs late | 17 on both streams | 17 |

The chapter gave 12 timeslots before this run, because it counted the port as
busy with the full-rate timeslot from its SYNC, while the builder can start
it only when its last fragment ends 2,014 characters later. The derivation
now follows the run.

### Holdover and relock

The held and the noisy master each lasted 20 timeslots. Measured from the
fourth timeslot of each loss to its end (32,768 edges), `char_clk_out` ran
0.130 and 0.132 ppm fast of the master, and the SYNC period at every endpoint
was 0.130 ppm short in all 32 untimed spans. Every SYNC forwarded in
holdover was untimed (544 checks), every endpoint saw one jump flag per
restore, and the mean latency of every port agreed within 61.2 ps over the
three epochs (power-up and two relocks), against 260 ps.

### Resets, faults and relay

`resets` held the mean latency of every port within 109.5 ps over the
power-up and ten resets, the `char_clk_out` phase between 12,848.6 and
12,858.7 ps in all 11 epochs, and the SYNC spread at most 64 ps.
`faults_relay` read port 14 while its link dropped and got `REG_LINK_DOWN`,
read port 13 at once after it, and read port 14 again after the restore, all
with the expected status and data.

## Earlier runs

The scenarios that existed before the list were run at 4a78a5d with
`tests/tb/run.sh`, five at a time.

| Run | Result | Wall time (s) |
|---|---|---|
| `smoke_full` 1, Ethernet `check` | FAIL: `datagram_repeat`, fixed by 3354143 | 233 |
| `ppm_plus_full` 2, Ethernet `full_rate` | pass, 100.010 Mb/s on every port over 39 timeslots | 850 |
| `endpoint_faults_full` 3 | pass | 390 |
| `resets_full` 1, ten resets | pass | 1,607 |
| `master_loss_full` 1, 12 timeslots each | pass, holdover -0.13 ppm | 523 |

## Causes and fixes

The first list run at 9078634 printed every high-water mark as 0 and still
passed `occupancy_settled`. Verilator drops the logic behind the unconnected
`stat_fill_words` outputs, so a reference to them reads zero, and an array of
queues in the scoreboard was pushed onto a copy. 8bee706 samples the
pointers and keeps one row per timeslot, and `fill_sampled` now fails a
buffer whose mark never rises above zero. It failed 40 of 40 at `SLOT` 256
before the fix.

The early `smoke_full` run with the Ethernet side at 4a78a5d failed
`datagram_repeat`: ADDR_ASSIGN arrived while timeslot 0x11 was sent, and
datagram 3 carried base 0x40000000 where datagram 0 had 0. 3354143 takes the
base once per timeslot in `framer_sender`.

The run at 8bee706 failed `headroom_above` with
`truncated record byte 212 is 4a, expected 1c` on ports 0, 5, 8 and 13. Once
the builder freed room, the port buffer stored the rest of a fragment after
a gap. d31be8f stops storing at the first refused byte. The same run judged
records lost after the overload against the 100 Mb/s prediction, and
787da6a accepts flagged loss to the end of the run.

| Run | 8bee706 | 80379e2 |
|---|---|---|
| `headroom_above` | FAIL: `record_payload` on 4 truncated records, `scoreboard_complete` 22 | pass, 40 flagged records, all prefixes |
| other runs | as at 80379e2 | 8 pass, `sustain_0` fails as below |

With both RTL fixes, `make lint`, `scripts/unit_test.sh framer`,
`scripts/unit_test.sh port` and `make sim-short` (at 37c87f5, 447 s with 4
jobs) pass.

## Planted faults

`make plant-checks` runs `tests/cases/plant_checks.txt` through
`scripts/sim_full.sh`, two runs at a time, and follows `release-link` in the
release run. A `fails` line names the checks
that a planted run must fail. Such a run is accepted only if the testbench
ends in a failure without a `PASS` line or a time-out, and each named check
prints its own `check ... failed` line and counts at least one failure in the
summary table. A planted run that passes, or that fails only on other checks,
fails the list. Every planted run has a clean twin with the same plusargs
apart from the fault, judged like a run of `make sim-full`. The sustain runs
use a window of 12 timeslots (`+sustain_slots=12 +settle_slots=4`) and the
holdover runs losses of 12 timeslots (`+hold_slots=12`), which the checks
judge by the same rules as the full lengths. `eye_ends` runs at `SLOT` 256
with seed 2, because seed 1 fails `port_code_errors` (README known issue 8).

| Plusarg | Planted fault | Check that must fail |
|---|---|---|
| `+holdover_fault_ppm=20` | the reference period of the holdover clock measurement is 20 ppm long | `holdover_clock` |
| `+short_fault_port=5` | endpoint 5 leaves the last payload byte of every fragment in the window off the line, with a header length and CRC that match, while the fragment log keeps the whole fragment | `sustained_bytes` |
| `+burst_drop_fault_port=9` | endpoint 9 drops its link for the full-rate timeslot | `burst_no_loss` |
| `+wrap_fault_ps=200` | the drift of `eye_ends` stops at 200 ps, short of the wrap | `input_wrap` |

### Results

`make plant-checks` at 68d8e69, on the shared 15-core machine with 2 jobs,
took 1,758 s and passed: every planted run was caught and every clean twin
passed. The logs are in `build/plant_checks/` and are not kept here.

| Run | Fault | Result | Wall time (s) | Own FAIL line |
|---|---|---|---|---|
| `holdover_clean` | none | pass, `char_clk_out` 0.130 ppm fast in both losses | 572 | |
| `holdover_detuned` | `+holdover_fault_ppm=20` | caught | 574 | `check holdover_clock failed: char_clk_out 20.130 ppm from the master over 16384 edges` |
| `sustain_clean` | none | pass, 122,880 of 122,880 bytes in the window and 317,440 of 317,440 after the full-rate timeslot, cleared after 17 timeslots | 437 | |
| `sustain_short` | `+short_fault_port=5` | caught | 452 | `check sustained_bytes failed: port 5: 0 of 7680 payload bytes delivered` |
| `burst_drop` | `+burst_drop_fault_port=9` | caught | 432 | `check burst_no_loss failed: stream 1: 0 loss flags, 0 timeslots discarded, 10 missing records` |
| `eye_ends_clean` | none | pass, one wrap on ports 2 and 6 | 111 | |
| `eye_ends_no_wrap` | `+wrap_fault_ps=200` | caught | 60 | `check input_wrap failed: port 2 after -200 ps of drift: 0 wraps, tap 105, 0 link downs, 0 retrains, 0 code and 0 CRC errors` |

In `sustain_short` the board delivered every short fragment as it received
it, with no flag, so `sustained_no_loss` passed. Only the byte count and
`record_length` compare the records with the fragment log. After the first
length mismatch in a timeslot the scoreboard stops reading that timeslot's
records, so ports 6 and 7, which follow port 5 in stream 0, were counted as
undelivered as well: `sustained_bytes` names three ports, and
`scoreboard_complete` failed 36 times for 12 short fragments.

The first plant for `burst_no_loss`, four full-rate timeslots in a row
(`+burst_slots=4` at a1be4ca), was not caught, and the list failed on it with
`planted fault not caught by burst_no_loss`. The four timeslots overflowed
nothing: the port buffer peak was 3,368 of 4,096 bytes and the builder store
16,252 of 16,384. The backlog was still draining after 30 timeslots
(`burst_bytes` 389,120 of 409,600 bytes delivered, `burst_cleared` failed),
but no record had been lost, so the check was right to pass. The plusarg was
replaced by the link drop, which loses records that the board must flag.

In `burst_drop` no other check failed. The records of port 9 were flagged
missing while its link trained again, and `burst_bytes` counts only fragments
that the endpoint sent whole, so it passed.

A list whose `fails` line also named `port_code_errors` for
`eye_ends_no_wrap`, a check that the fault leaves passing, failed with
`planted fault not caught by port_code_errors`.

With the plusargs in the testbench, `SIM_SHORT_JOBS=2 make sim-short` passes
at 68d8e69 (599 s), and the tree testbench still elaborates in Verilator
(lint only, not run). The RTL is unchanged, and `make lint` passes.

The plants for `holdover_clock` and `input_wrap` act on the measurement and
the stimulus. They show that the checks can fail, not that they catch a
particular fault of the RTL, and no RTL copy was planted for them.

## Open

`sustain_0` fails `master_echo_turnaround` on the first echo reply, at
384.3 µs, 1,323 ps late against a tolerance of 1,250 ps. The links were up
only at 826.7 µs, so the reply left while the board was still acquiring and
its master eye was not yet centred. The other 24 replies passed. The check
judges every reply from power-up, and the fixed-latency chapter derives the
turnaround for a centred eye only. Either the check waits for the lock or
the board must meet the turnaround before it. The other eight runs, at +37 and
±100 ppm, did not show it.

Not checked: the 64 KiB overflow at 733 bytes per port was not run, only its
onset. The link models have no jitter, so the phase of the
Ethernet clock against the timeslot drifts only with the offsets.
`scripts/sim_full.sh` was seen failing on a run limited to 30 s (time-out, no
summary table, required check and figure missing), on a list line it could
not parse and on a missing list.
