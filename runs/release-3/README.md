# Release run 3: `make all-results` from a clean checkout of f87ee90

The release run cloned commit f87ee90 into a new folder with an empty build
folder and ran `make all-results`, which runs every full-size target in five
lanes side by side (scripts/all_results.sh). It started at 02:45 UTC on a
15-core machine that ran one other place and route beside it. The RTL is
that of 7750d7d, with the mends of this round: fast commands that wait for
room in every port, port training on jittered eyes and the output delay
walked back at a retrain, truncated records on a full port buffer, the
payload before a code error, the master assignment across resets, frame
addresses that change only between headers, the transmit reset and reboot
after the reply has left, the late-answer count, the unerased boot count
sector, and two MAC timing fixes.

15 of 19 steps passed and four failed, in 4,584 s of wall clock.

| Lane | Step | Seconds | Result |
|---|---|---|---|
| 1 | `pnr-seeds` | 2,141 | failed: seeds 1, 2 and 4 meet every clock, hold and crossing bound; seed 3 stalled in the annealing refinement and was stopped by hand after 21 minutes |
| 1 | `bitstream` | 4 | passed |
| 1 | `flash-check` | 74 | passed |
| 1 | `ooc` | 153 | passed, every unit at 4/3 of its clocks |
| 1 | `plant-checks` | 1,691 | passed: four planted faults caught, three clean twins pass |
| 2 | `sim-full` | 2,306 | passed, 9 of 9 runs |
| 2 | `release-link` | 2,278 | failed: 43 of 48 runs pass; `eye_ends_47u-1` and `eye_ends_47u-2` (47-tap eye with even edges) and `master_eye_56u-5`, `40u-6` and `47u-10` fail |
| 3 | `ci` | 807 | passed, 7 of 7 steps |
| 3 | `coverage` | 2,178 | failed: 94.7 %, 24 of 24 runs pass, but four uncovered blocks had no recorded reason |
| 3 | `fourstate-resets` | 1,024 | passed, no X or Z in 13 windows |
| 4 | `tree` | 3,452 | failed: `control` and `master_loss` pass; `resets` fails only `clock_phase_repeat` at the second board (2,593.7 ps) |
| 4 | `pin-cases` | 891 | passed, 12 of 12 runs |
| 5 | `model` | 97 | passed |
| 5 | `fourstate` | 20 | passed |
| 5 | `fourstate-plant` | 63 | passed |
| 5 | `power-cycles` | 307 | passed |
| 5 | `gatesim` | 805 | passed |
| 5 | `gatesim-eth` | 1,171 | passed |
| 5 | `port-retime` | 88 | passed |

## Place and route

```
clock                    target MHz       seed_1       seed_2       seed_3       seed_4
clk_char                      40.34   1154.73 ok   1154.73 ok            -   1154.73 ok
clk_ctrl                      50.00     85.32 ok     92.90 ok            -     90.22 ok
clk_eth_tx                   125.00    150.38 ok    155.01 ok            -    140.51 ok
clk_lane                     102.13    115.01 ok    106.68 ok            -    117.11 ok
eth0_rxc                     125.00    142.19 ok    136.02 ok            -    132.14 ok
eth1_rxc                     125.00    178.64 ok    177.37 ok            -    164.04 ok

hold slack ns             endpoints       seed_1       seed_2       seed_3       seed_4
clk_lane                      95521     0.349 ok     0.349 ok            -     0.349 ok
(every other clock 0.349 ns, clk_char 0.459 ns, on seeds 1, 2 and 4)

resource                  available       seed_1       seed_2       seed_3       seed_4
TRELLIS_COMB                  83640        56984        56984            -        56984
TRELLIS_FF                    83640        42601        42601            -        42601
DP16KD                          208          101          101            -          101
MULT18X18D                      156            3            3            -            3

crossings: seed_1 passes, seed_2 passes, seed_3 fails, seed_4 passes
```

The netlist of f87ee90 (53,054 LUT4, 42,601 FF, 101 EBR, 3 MULT18) packs
into 56,984 logic cells, 68.13 % of the device and 1,563 below the static
placer's spacer target (runs/pnr-17-spacer-target). The static placer left
its solver on every seed. On seeds 1, 2 and 4 the annealing refinement ended
after about 35 iterations, and every clock, hold and the 55 crossing bounds
were met. clk_lane has 4.5 % (seed 2) to 14.7 % of margin. The worst clk_lane
paths start at the builders' port selection (seeds 1 and 2) and at a port's
link timer (seed 4).

On seed 3 the refinement reached iteration 10 and made no further progress
for over five minutes, against about 7 s per iteration on the other seeds,
the stall of runs/pnr-18-refinement-stall. It was stopped by hand after 21
minutes so that the lane could go on. The same seed on the same netlist
(identical hash) was started again as a single seed at 03:32 and stalled at the same
iteration with the same costs (`timing cost = 1656, wirelen = 448020`);
at 04:22, 50 minutes after its start, it was still there, so the stall
repeats with the same figures. Its stack samples and a
profile fall in one short loop of the placer, but the installed binary has
no symbols and the cause was not found. Seed 3 is a miss of this release.

![placement of the release run, seed 1](placement.png)

## Simulation figures

| Step | Figures |
|---|---|
| `ci` | 7 of 7 steps: lint 14 s, unit tests 116 s, constraints 0 s, `sim-short` 645 s, synthesis (done by lane 1), pack 9 s, planted faults 23 s (8 of 8 caught) |
| `pin-cases` | 12 of 12 runs pass (runs/pin-cases) |
| `sim-full` | 9 of 9 runs; 114.353 Mb/s flagged as loss; holdover -0.124 ppm; latency over ten resets in one run within 131.5 ps |
| `release-link` | the 47-tap `eye_ends` lines with sharp edges now pass. With even edges, `eye_ends_47u-1` counts 2 code errors at port 2 while up on a clean line, and `eye_ends_47u-2` counts 4 code errors and 1 CRC error at port 6 across an input wrap. The master-eye lines fail as in release run 2 |
| `power-cycles` | six power-ups, latency of every port within 48.0 ps, `char_clk_out` phase within 17.5 ps (limit 260 ps each) |
| `coverage` | 94.7 % of the lines of rtl/ (5,623 of 5,936), 24 of 24 runs pass, 43 uncovered blocks |
| `model` | 7,188,704 and 9,418 states |

## After the run

The coverage step failed on its reason list, not on coverage: the late-answer
count, the refused assignment and the boot count erase are now reached only
by pin cases, which are outside the coverage run, and three reasons had
become unused. The list was corrected in 82c9e2c and
`scripts/coverage_uncovered.py` passes on the coverage data of this run
(runs/verification/coverage_uncovered.md). The whole release run was not
repeated after it.
