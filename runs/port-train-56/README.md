# Port training on 56-tap and 64-tap eyes, and the output delay at a retrain

On an upstream eye of 56 taps with evenly jittered edges the transition zone
is 44 taps wide. Taps near the ends of a zone pass at random, so the first
run of failing taps that the sweep of 0e45784 took as the zone was often a
piece of it, and a zone that did not fit inside the delay line left no
bounded run at all (design review DR-55). A port centred half a bit from the
middle of such a piece came up well off the eye centre. That is what records
of 0 bytes with the CRC and header error flags on a trained port point to: a
centre within reach of a jittered edge once a phase-step transient moves the
eye, not a centre one bit off, which would decode cleanly. Separately, a
retrain loaded the output DELAYF to tap 0 at once while the endpoint was
still up (DR-57).

In cf097e3 a retrain returns the output delay to tap 0 at one tap per
microsecond, or one per SYNC toward a concentrator below, and the sweep waits
for it. In 49539d1 failing taps separated by fewer than seven passing taps
form one zone, a zone counts only with seven passing taps on each side, and
without such a zone the port centres on the passing run that has a failing
tap on each side (links chapter, port training).

## Port unit test

`tests/unit/port` gained two ports whose upstream edges move evenly within
±550 ps and ±450 ps. Each retrains 100 times with its upstream one tap later
each time and must come up within 4 taps of the eye centre, with every
record intact and no code error while up. The output tap of every endpoint
model must move by one tap at a time, at least 1 µs apart.

| port_link of | test of | result |
|---|---|---|
| 0e45784 | 49539d1 | fails: port 2 output delay jumps from tap 84 to 0 (link drop, 1,354 µs) |
| cf097e3 | 49539d1 | fails: port 3, 56-tap eye, drift 25 ps: centre 68 lies -20 taps from the eye centre |
| cf097e3 | cf097e3 | passes |
| 49539d1 | 49539d1 | passes: 56-tap and 64-tap eyes at 100 phases each, centre at most 2 taps from the eye centre |

A 47-tap eye (±662 ps) was run once in place of the 64-tap port, outside the
committed test: 100 phases, centre at most 2 taps from the eye centre. One
training there took about 2.7 ms, because the port had decoded a STATUS from
the random samples of its sweep and then moved its output delay by one tap
per SYNC.

## Out of context, seed 1

Figures from `build/ooc/synth/UNIT/stat.txt` and the nextpnr log, target
136.17 MHz.

| Unit | LUT4 | CCU2C | FF | clk_lane, MHz |
|---|---|---|---|---|
| downstream_port_0, 0e45784 | 1,747 | 251 | 1,819 | 170.91 |
| downstream_port_0, b59029e | 1,787 | 251 | 1,824 | 163.83 |
| downstream_port_15, 0e45784 | 1,761 | 251 | 1,819 | 154.11 |
| downstream_port_15, b59029e | 1,803 | 251 | 1,824 | 155.67 |

```
Info: Max frequency for clock 'clk_lane': 163.83 MHz (PASS at 136.18 MHz)
Info: 1.48 ns logic, 4.63 ns routing
Info:      setup  0.00  6.10 Source link.in_target_TRELLIS_FF_Q_3.CE
```

`port_link` synthesized alone grows from 553 to 561 LUT4. Inside the port
the mapping moves by more than that, so the 40 and 42 LUT4 above are the
figures to count.

## Top-level runs, RTL of 49539d1

| Run | Result |
|---|---|
| `eye_ends` seed 1 | passes |
| `retrain` seed 1 | passes |
| `eye_ends` seed 1, `+endpoint_eye_taps=56 +endpoint_jitter_uniform` | fails `port_code_errors` only |

In the 56-tap run every port trained once and stayed up, with no CRC error
and a SYNC spread of at most 61 ps. The two drifting ports counted code
errors while up, port 2 ten and port 6 three, one at a time and at changing
sampling taps:

```
[1020171250] port 2: 3492 code errors, 0 CRC errors, tap 98
[1168432175] check port_code_errors failed: port 2 counted 10 code or disparity errors while up on a clean line
```

This matches the edge-visit samples of DR-53, which a phase-step transient
can move across an edge of a narrow eye, but it was not traced. The
pin-level case of the 16-port cable set, the other seeds, the release list
and place and route of the image were not run.
