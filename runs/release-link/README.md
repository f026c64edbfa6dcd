# Link-side release list

The release list runs every link-side scenario of the top-level testbench on
three seeds, and the eye and frequency cases on more, at `SLOT` = 256. It is
`tests/cases/release_link.txt`, run by `make release-link` through
`scripts/sim_short.sh`, which fails a run on a non-zero exit, a missing log or
`PASS` line, a `FAIL` line, or a required check that never passed or failed
once. `scripts/log_figures.sh` reads the figures from the logs.

## Run

`make release-link` at commit a7b9360, 40 runs, three at a time, 3,485 s on
a machine with a load average of about 23 on 15 cores. The build was already
up to date. Every run included the `step_quiet` check and the echo
judgement under stepping. 31 runs passed and 9 failed.

The spread is the worst SYNC spread over all sixteen endpoints, the latency
offset the mean arrival against L (device constant -20,275 ps), the repeat
the widest range of a port's mean latency over the epochs of the run and the
clock range that of the `char_clk_out` phase. The step figures are the
nearest step group start before and after the quiet interval.

| Run | Seed | Result | Wall time (s) | Spread (ps) | Latency offset (ps) | Repeat (ps) | Clock range (ps) | Other figures |
|---|---|---|---|---|---|---|---|---|
| resets-1 | 1 | pass | 1027 | 43.0 | -20,205.2 | 164.0 | 55.2 | step groups 162.1/18.0 ns outside; echo 704 judged, 0 near a step, worst 0.0 ps |
| resets-2 | 2 | pass | 1010 | 51.0 | -20,209.6 | 160.5 | 49.8 | step groups 82.1/17.9 ns outside; echo 704 judged, 0 near a step, worst 0.0 ps |
| resets-3 | 3 | pass | 998 | 41.0 | -20,192.6 | 161.0 | 49.2 | step groups 242.0/18.0 ns outside; echo 704 judged, 0 near a step, worst 0.0 ps |
| lane_reset-1 | 1 | pass | 565 | 43.0 | -20,183.7 | 84.2 | 41.4 | step groups 647.0/42.9 ns outside; echo 384 judged, 0 near a step, worst 0.0 ps |
| lane_reset-2 | 2 | pass | 524 | 51.0 | -20,190.9 | 74.7 | 39.8 | step groups 417.0/43.0 ns outside; echo 384 judged, 0 near a step, worst 0.0 ps |
| lane_reset-3 | 3 | pass | 541 | 41.0 | -20,195.9 | 103.2 | 34.3 | step groups 107.1/42.9 ns outside; echo 384 judged, 0 near a step, worst 0.0 ps |
| master_loss-1 | 1 | pass | 225 | 43.0 | -20,194.6 | 56.0 | 26.5 | step groups 427.0/42.8 ns outside; echo 64 judged, 0 near a step, worst 0.0 ps; 32 holdover spans, -0.19 to 0.38 ppm |
| master_loss-2 | 2 | pass | 205 | 51.0 | -20,195.7 | 100.7 | 23.3 | step groups 177.0/42.9 ns outside; echo 64 judged, 0 near a step, worst 0.0 ps; 32 holdover spans, -0.19 to 0.38 ppm |
| master_loss-3 | 3 | pass | 224 | 41.0 | -20,204.6 | 100.5 | 25.7 | step groups 17.1/43.0 ns outside; echo 64 judged, 0 near a step, worst 0.0 ps; 32 holdover spans, -0.19 to 0.38 ppm |
| eye_ends-1 | 1 | FAIL (port_code_errors: port 6 counted 2 code or disparity errors while up on a clean line) | 222 | 43.0 | -20,206.7 | - | - | step groups 97.1/42.9 ns outside; echo 64 judged, 0 near a step, worst 0.0 ps; port 2 wrapped 1, port 6 wrapped 1 |
| eye_ends-2 | 2 | pass | 204 | 49.0 | -20,205.3 | - | - | step groups 57.1/42.9 ns outside; echo 64 judged, 0 near a step, worst 0.0 ps; port 2 wrapped 1, port 6 wrapped 1 |
| eye_ends-3 | 3 | pass | 197 | 41.0 | -20,205.3 | - | - | step groups 107.1/42.9 ns outside; echo 64 judged, 0 near a step, worst 0.0 ps; port 2 wrapped 1, port 6 wrapped 1 |
| master_eye_56-1 | 1 | FAIL (link_up: port 0 not up with timed SYNCs 1380 us after power-up) | 331 | - | - | - | - | step groups none/none ns outside; echo 64 judged, 0 near a step, worst 0.0 ps; master eye: 56 taps, tracked width 100 taps |
| master_eye_56-2 | 2 | FAIL (link_up: port 0 not up with timed SYNCs 1380 us after power-up) | 276 | 51.0 | -20,197.3 | - | - | step groups 127.0/42.9 ns outside; echo 64 judged, 0 near a step, worst 0.0 ps; master eye: 56 taps, tracked width 56 taps |
| master_eye_40-3 | 3 | FAIL (link_up: port 0 not up with timed SYNCs 1380 us after power-up) | 323 | - | - | - | - | step groups none/none ns outside; echo 64 judged, 0 near a step, worst 0.0 ps; master eye: 40 taps, tracked width 100 taps |
| master_eye_40-4 | 4 | FAIL (link_up: port 0 not up with timed SYNCs 1380 us after power-up) | 364 | - | - | - | - | step groups none/none ns outside; echo 64 judged, 0 near a step, worst 0.0 ps; master eye: 40 taps, tracked width 100 taps |
| master_eye_56u-5 | 5 | FAIL (master_eye_width: tracked eye width 64 taps, eye of 56 taps) | 245 | 56.0 | -20,203.4 | - | - | step groups 167.0/42.9 ns outside; echo 64 judged, 0 near a step, worst 0.0 ps; master eye: 56 taps, tracked width 66 taps |
| master_eye_40u-6 | 6 | FAIL (link_up: port 0 not up with timed SYNCs 1380 us after power-up) | 401 | - | - | - | - | step groups none/none ns outside; echo 64 judged, 0 near a step, worst 0.0 ps; master eye: 40 taps, tracked width 100 taps |
| retrain-1 | 1 | pass | 269 | 43.0 | -20,206.0 | 91.0 | - | step groups 47.1/42.9 ns outside; echo 224 judged, 24 near a step, worst 73.5 ps |
| retrain-2 | 2 | pass | 243 | 63.0 | -20,205.0 | 71.5 | - | step groups 57.1/42.9 ns outside; echo 224 judged, 32 near a step, worst 69.0 ps |
| retrain-3 | 3 | pass | 233 | 41.0 | -20,206.8 | 71.2 | - | step groups 107.1/42.9 ns outside; echo 224 judged, 32 near a step, worst 45.0 ps |
| sync_error-1 | 1 | pass | 117 | 43.0 | -20,198.2 | - | - | step groups 257.1/42.9 ns outside; echo 64 judged, 0 near a step, worst 0.0 ps |
| sync_error-2 | 2 | FAIL (step_quiet: step group started 652.9 ns after the expected K28.1 of e9edf868) | 117 | 51.0 | -20,202.5 | - | - | step groups 187.1/43.0 ns outside; echo 64 judged, 0 near a step, worst 0.0 ps |
| sync_error-3 | 3 | FAIL (step_quiet: step group started 652.9 ns after the expected K28.1 of 9b1f1a03) | 112 | 41.0 | -20,204.2 | - | - | step groups 277.0/42.9 ns outside; echo 64 judged, 0 near a step, worst 0.0 ps |
| endpoint_faults-1 | 1 | pass | 113 | 43.0 | -20,205.1 | 29.1 | - | step groups 177.0/42.9 ns outside; echo 72 judged, 2 near a step, worst 52.4 ps |
| endpoint_faults-2 | 2 | pass | 100 | 51.0 | -20,201.2 | 55.3 | - | step groups 57.1/43.0 ns outside; echo 72 judged, 0 near a step, worst 0.0 ps |
| endpoint_faults-3 | 3 | pass | 120 | 41.0 | -20,202.2 | 36.0 | - | step groups 287.0/42.9 ns outside; echo 72 judged, 0 near a step, worst 0.0 ps |
| smoke-1 | 1 | pass | 80 | 43.0 | -20,198.0 | - | - | step groups 427.0/43.0 ns outside; echo 64 judged, 0 near a step, worst 0.0 ps |
| smoke-2 | 2 | pass | 66 | 51.0 | -20,174.7 | - | - | step groups 597.0/43.0 ns outside; echo 64 judged, 0 near a step, worst 0.0 ps |
| smoke-3 | 3 | pass | 68 | 41.0 | -20,183.7 | - | - | step groups 697.0/43.0 ns outside; echo 64 judged, 0 near a step, worst 0.0 ps |
| ppm_plus-1 | 1 | pass | 71 | 43.0 | -20,096.9 | - | - | step groups 77.0/43.0 ns outside; echo 64 judged, 32 near a step, worst 7.0 ps |
| ppm_plus-2 | 2 | pass | 64 | 51.0 | -20,091.8 | - | - | step groups 67.0/43.0 ns outside; echo 64 judged, 16 near a step, worst 11.3 ps |
| ppm_plus-3 | 3 | pass | 71 | 41.0 | -20,089.4 | - | - | step groups 87.0/43.0 ns outside; echo 64 judged, 64 near a step, worst 68.8 ps |
| ppm_plus-4 | 4 | pass | 73 | 45.0 | -20,087.1 | - | - | step groups 27.0/43.0 ns outside; echo 64 judged, 16 near a step, worst 69.1 ps |
| ppm_plus-5 | 5 | pass | 70 | 56.0 | -20,073.5 | - | - | step groups 27.0/43.0 ns outside; echo 64 judged, 32 near a step, worst 4.6 ps |
| ppm_minus-1 | 1 | pass | 84 | 43.0 | -20,453.7 | - | - | step groups 167.3/42.5 ns outside; echo 64 judged, 0 near a step, worst 1.0 ps |
| ppm_minus-2 | 2 | pass | 84 | 51.0 | -20,459.9 | - | - | step groups 77.3/42.5 ns outside; echo 64 judged, 16 near a step, worst 3.2 ps |
| ppm_minus-3 | 3 | pass | 96 | 41.0 | -20,468.4 | - | - | step groups 77.3/42.5 ns outside; echo 64 judged, 16 near a step, worst 7.7 ps |
| ppm_minus-4 | 4 | pass | 78 | 45.0 | -20,468.8 | - | - | step groups 77.3/42.5 ns outside; echo 64 judged, 32 near a step, worst 4.9 ps |
| ppm_minus-5 | 5 | pass | 90 | 56.0 | -20,452.6 | - | - | step groups 77.3/42.5 ns outside; echo 64 judged, 32 near a step, worst 19.3 ps |

## Failures

`eye_ends` seed 1 fails `port_code_errors`. Both drifting ports chose the
sampling tap that the design review asks for (105 for the centre at tap 5, 20
for the centre at 120), wrapped once (port 6 from tap 3 to 103, port 2 from
124 to 24), stayed up without a retrain and counted no CRC error, on all three
seeds. On seed 1, port 6 counted two code or disparity errors before its
wrap, at 956.2 and 1,097.0 µs, each in the cycle in which an upper edge visit
had moved the input delay 21 taps from the sampling tap, one cycle before
`rx_hold` follows. The wrap itself added none. A run of the same seed with
port 6's eye moved by 50 taps (`+eye_tap_zero_ps=3130`, a47a1a4) counted one
error at the same 956.2 µs, again 21 taps out, although its sampling tap was
70 instead of 20 and far from either edge. The errors are therefore tied to
the visit and not to the eye edge. The cause was not traced, and the running
disparity of the port decoder, which goes on through held characters, is one
candidate. A possible fix, not tried, is to leave code and disparity errors
of the eye-tracking window and the four characters after it out of
`stat_code_errors` and the loss count, as the master receiver does.

`master_eye` with a two-valued jitter (sharp eye edges) never locked within
the 1,380 µs limit at 56 taps on seed 1 and at 40 taps on seeds 3 and 4, and
seed 2 at 56 taps locked only after the limit. With `+master_trace` (56 taps,
seed 1, testbench of f11f172) the receiver went from acquire through align
to track at 494 µs, back to qualify 260 ns later, and stayed in qualify for
the remaining 2 ms:

```
[493671458] master receiver state 2, tracked width 100, phase error 0, frequency word 7627587
[493681458] master receiver state 3, tracked width 100, phase error 0, frequency word 7627587
[493941458] master receiver state 0, tracked width 100, phase error 0, frequency word 7627587
```

Two RTL causes were found by reading `master_rx`. First, `too_many_errors`
and the missing-SYNC loss apply in track as well as in locked, and the
block error count is not cleared on entering track, although the phase loop
chapter lets track end only when no SYNC has been anchored for three
timeslots. Errors of a sampling point in the jittered edge zone, before the
first probe can centre it, end track at once. Second, F keeps the master's
frequency in qualify, so the sampling point stands still, and if it stands in
the edge zone the 256 clean characters of qualify never come. The same would
hold after a master loss. Proposed fixes: apply the loss conditions in locked
only and clear `block_errors` on entry to track, and in qualify move the
phase by six steps (half a bit) after every 1,023 characters without
qualifying, as acquire does after a slip reversal. At 68, 80 and 92 taps the
receiver locked, tracked the width to within 1 tap and held the phase error
within 2 taps (68 taps at f11f172, 80 and 92 taps from the same sources
before the uniform option was added).

With the jitter spread evenly (`+master_jitter_uniform`) the receiver locked
at 56 taps (seed 5), but the probe found 63 to 66 taps, because a tap near
the edge of the error-free part fails only now and then, and the phase error
reached 9 half taps. The width check expects the error-free width, which
holds for the two-valued model only, so this run is a miss of the check's
expectation, not shown to be a design fault. At 40 taps (seed 6) it did not
lock.

`sync_error` seeds 2 and 3 fail `step_quiet` once each: a step group started
652.9 ns after the expected K28.1 of a timed timeslot, inside the quiet
interval, while 28 other timeslots passed. 652.9 ns is 13 frames, and
`master_rx` ends its hold 12 frames after the expected K28.1 when the SYNC is
missing, because a SYNC that fails its CRC-8 leaves `quiet_armed` low and
`anchor_age` restarts at 12. This is read from the RTL and not traced in the
run. The steps of that group landed before the first departure, so the
spread was not affected. Proposed fix: hold steps while
`anchor_age < QUIET_FRAMES` after an anchored or assumed SYNC, in place of
`quiet_armed && sync_age < QUIET_FRAMES`.

## Echo judgement

Before, an endpoint judged an echo only after a microsecond without a large
phase error of its clock recovery, and at +100 ppm no echo of `ppm_plus`
seed 3 qualified, so `endpoint_echo_model` never ran and the run failed. Every
echo is now judged, against 50 ps plus one phase step when the recovered
clock was following a step in the microsecond before the reply.

| Runs | Echoes judged | Near a step | Worst deviation (ps) |
|---|---|---|---|
| `ppm_plus` seeds 1 to 5 | 320 | 160 | 69.1 |
| `ppm_minus` seeds 1 to 5 | 320 | 96 | 19.3 |
| `ppm_plus` seed 3 | 64 | 64 | 68.8 |

The largest deviation in the whole list was 73.5 ps (`retrain` seed 1), against
the wider bound of 258.3 ps.

## Checks seen to fail

`step_quiet` failed on every one of 19 timeslots of `ppm_plus` seed 1 with
`+step_quiet_fault_ps=3200000`, which moves the interval by half a timeslot
(f11f172). `endpoint_echo_model` failed on 48 of 64 echoes of `ppm_plus`
seed 3 with `+echo_fault_ps=300` (worst 357.8 ps against 258.3 ps), and the
same run without it passed (a47a1a4). `eye_end_centre` failed on both ports
of `eye_ends` seed 1 with `+eye_tap_zero_ps=3130` (taps 55 and 70 against 105
and 20, a47a1a4). `master_eye_width` failed in a first run whose jitter was
drawn only once, because of a static variable in the master model, so the
eye stayed at 100 taps. `port_code_errors` failed in the runs above.
`input_wrap` has not been seen to fail.

## Not run

The full-length versions of these scenarios, the Ethernet side, random jitter
of a given rms, a master eye between 56 and 68 taps, drift on other ports or
through more than one wrap, and the `resets` and `lane_reset` scenarios with
the PLL at a random start phase.

## Master eye of the I/O budget

The I/O timing chapter leaves a master eye of 47 taps at the sampler, so four
`master_eye` lines at 47 taps were added to the list (seeds 7 and 8 with sharp
edges, 9 and 10 with `+master_jitter_uniform`). They and the 40-tap lines
were first run at commit 70b119c with `+master_trace`, which now also prints
the sampling point against the master's bit grid without jitter, the error
of F, the clean idles and commas of every qualify window, the slips and every
probe result. The logs are in `build/tb/dut-256/master_eye-SEED-e*.log`.

With sharp edges a slip was confirmed where the sampling point left the edge
zone, 578 ps from the bit centre at 47 taps (half of the error-free part is
587 ps), and the half-bit move after the estimate of F went on into the far
edge zone. Align and track started there, no SYNC was anchored, and qualify
then saw 35 to 57 clean idles per window (32 to 49 at 40 taps) against the
128 needed for a move (seed 7):

```
[165745000] slip down to class 9, sampling -579 ps
[493801667] master receiver state 2, tracked width 100, phase error 0, frequency word 7630975, F error 0.02 ppm, sampling 726 ps
[575656250] master receiver state 0, tracked width 100, phase error 0, frequency word 7630975, F error 0.02 ppm, sampling 838 ps
[647793542] qualify window: 57 clean idles, clean run 0, sampling 799 ps, F error 0.02 ppm
```

At 40 taps (seed 4) track began 443 ps from the centre, and the first probe
error, taken with the starting width of 100 taps, was 35 half taps and kicked
the sampling point to 638 ps, into the zone. With even edges (seeds 10 and
6) track began 614 and 508 ps from the centre, every timeslot had code
errors, and the loop filter, which ran on clean timeslots only, never moved
the sampling point, so the receiver went back to qualify four times. A run
with the half-bit move replaced (40 taps, seed 3) left acquisition with F
10.76 ppm off, because a slip confirmed in the middle of the 1,500 ps zone
had started a quiet period that ran out before the next slip. The fixes are
DR-48 to DR-51 of the design review. The probe changes also remove most of
the width error with even edges, which had been 8 taps (64 for 56).

A run of `master_loss` seed 1 with the trace gave 14 to 21 commas at the word
position per qualify window in noise and none on a held line, against 240 to
273 for a sampling point in the sharp edge zone at 47 taps (seeds 7 and 8)
and about 900 on a clean eye, so 64 commas are the qualify condition.

| Line | Before (70b119c) | After |
|---|---|---|
| master_eye_56-1 | FAIL upstream_status_crc at 501 µs in track, lock 1,095 µs after one return to qualify | pass, lock 608 µs, width 55 |
| master_eye_56-2 | FAIL upstream_status_crc at 501 µs in track, lock 1,101 µs after one return to qualify | pass, lock 672 µs, width 54 to 56 |
| master_eye_40-3 | FAIL link_up, back to qualify at 1,027 µs | pass, lock 569 µs, width 38 to 40 |
| master_eye_40-4 | FAIL link_up, back to qualify at 896 µs | pass, lock 678 µs, width 39 to 40 |
| master_eye_56u-5 | FAIL master_eye_width, 64 taps | FAIL master_phase_error, 5 half taps in 1 of 16 timeslots, width 57 to 58 |
| master_eye_40u-6 | FAIL link_up, four returns to qualify | FAIL master_eye_width, 43 taps in 1 of 16 timeslots, lock 633 µs |
| master_eye_47-7 | FAIL link_up, back to qualify at 576 µs | pass, lock 697 µs, width 46 to 47 |
| master_eye_47-8 | FAIL link_up, back to qualify at 1,412 µs | pass, lock 729 µs, width 46 to 47 |
| master_eye_47u-9 | FAIL master_eye_width, 50 taps | pass, lock 550 µs, width 48 to 49 |
| master_eye_47u-10 | FAIL link_up, four returns to qualify | FAIL master_eye_width, 50 taps in 2 of 16 timeslots, lock 749 µs |
| master_loss-1 | pass (a7b9360) | pass, holdover -0.21 to 0.34 ppm |
| master_loss-2 | pass (a7b9360) | pass, holdover -0.19 to 0.38 ppm |

The after column is the run of these twelve lines through `scripts/sim_short.sh`
with a list cut from `tests/cases/release_link.txt` (556 s, two jobs), at
f86d481. The before column of the 56-tap lines comes from runs at 70b119c
in a tree exported with `git archive`, with the testbench of that commit. Both
sharp 56-tap runs failed `upstream_status_crc` once, in a first track (1 to
7 µs after it began) that ended in qualify 25 µs later. That failure was not
traced, and it did not occur after the change, where track was entered once. The rest of the list was not
run.

With even edges the width stays one to three taps above the error-free part,
because a tap just outside it fails at less than one transition in a hundred
and the probe does not always see that within one window. The check allows
two taps, so 40u-6 and 47u-10 stay in the list as misses, and 56u-5 as a miss
of the phase-error bound by one half tap.

### Downstream ports on the budget's eye

`eye_ends` was run with `+endpoint_eye_taps=47`, which gives every upstream
eye at the ports the sharp-edged 47-tap eye of the master model, on seeds 1
and 2 at f86d481 (logs `build/tb/dut-256/eye_ends-SEED-p47.log`), and on seed
1 with `+endpoint_jitter_uniform` as well (even edges). All three failed
`link_up`:

| Seed | Ports never up in 1,380 µs | Ports down and up again | Other failures |
|---|---|---|---|
| 1 | 4, 12, 14 | 1, 3, 8, 11, 13 | `echo_only_in_training` and `endpoint_echo_model` on ports 3 and 13 (turnaround 881 and 887 ps short) |
| 2 | 0, 3, 4, 14 | 3, 11, 12 | the same on port 3, `port_code_errors` on port 6 (one error, as in seed 1 before) |
| 1, even edges | 4, 14 | 7 | `endpoint_echo_model` on port 5 (872 ps short), `port_code_errors` on ports 2 and 6 (9 and 8 errors over the drift) |

Ports 2 and 6 found the centres that the design review asks for (105 and
20), wrapped once and kept their link, and apart from the wraps no port moved
its sampling tap by more than five taps while up. Five of the six ports that never came
up with sharp edges (4 and 14 of seed 1, 0, 4 and 14 of seed 2), and both
of the run with even edges, have their upstream eye
centre at taps 55 to 69. A 47-tap eye leaves a 53-tap transition zone, and
with the centre anywhere from tap 50 to 77 neither zone lies wholly inside
taps 1 to 126, so the training sweep finds no bounded run of failing taps
and starts again every 16 timeslots. Port 12 of seed 1 (centre at tap 27),
the ports that went down, the short echo turnarounds and the code errors of
ports 2 and 6 with even edges were not traced. A possible change, not made
because the port RTL is pinned by its retime proof, is to centre on the
middle of a bounded run of passing taps when the sweep finds no bounded
zone. With a 47-tap eye one of the two kinds of run lies inside the range
for every eye position.

## Release run of bd9287e

`make release-link` in the release run (`runs/release-2`, clean checkout of
bd9287e, three jobs) ran 48 lines in 2,346 s. 41 passed. The narrow-eye
port training had been withdrawn before the run, so the four `eye_ends`
lines at 47 taps failed as they did before it (`echo_only_in_training` on
port 3 in the sharp-edge lines, `endpoint_echo_model` on port 5 and
`input_wrap` on port 2 with even edges), and with them the latency repeat
over the `eye_ends` runs, port 9 of `eye_ends_47u-2` at 325.7 ps. The master
eye lines with sharp edges at 40, 47 and 56 taps passed. With even edges
`master_eye_40u-6` (tracked width 43 taps) and `master_eye_47u-10` (50 taps)
failed `master_eye_width`, and `master_eye_56u-5` failed
`master_phase_error` (5 half taps), as at f86d481. `eye_ends` seeds 1 to 3
at the default eye passed, seed 1 without the code errors of DR-53 this time.
