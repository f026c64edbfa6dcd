# Release run 4: `make all-results` from a clean checkout of 3717584

The release run cloned commit 3717584 into a new folder with an empty build
folder and ran `make all-results`, which runs every full-size target in five
lanes side by side (scripts/all_results.sh). It started at 05:59 UTC on the
15-core machine, beside four place-and-route runs of runs/pnr-19 for the
first 60 minutes and a `.ci/run` in a clean clone for 19 minutes. The RTL is
that of f87ee90; the synthesized netlist is the same (hash 5243547b...).
What changed since release run 3 is the region table and the pre-place
script (runs/pnr-19-region-window): the SYNC generator shares the central
region, nextpnr gets only the rectangles of a region that hold logic sites,
and `make constraints` refuses a region with a far hole in its bounding box.

17 of 19 steps passed and two failed, in 5,724 s of wall clock.

| Lane | Step | Seconds | Result |
|---|---|---|---|
| 1 | `pnr-seeds` | 3,803 | passed: seeds 1 to 4 meet every clock, hold on every clock and the 55 crossing bounds |
| 1 | `bitstream` | 2 | passed |
| 1 | `flash-check` | 58 | passed |
| 1 | `ooc` | 141 | passed, every unit at 4/3 of its clocks |
| 1 | `plant-checks` | 1,720 | passed: four planted faults caught, three clean twins pass |
| 2 | `sim-full` | 2,692 | passed, 9 of 9 runs |
| 2 | `release-link` | 2,324 | failed: 43 of 48 runs pass; `eye_ends_47u-1` and `eye_ends_47u-2` (47-tap eye with even edges) and `master_eye_56u-5`, `40u-6` and `47u-10` fail, as in release run 3 |
| 3 | `ci` | 873 | passed, 7 of 7 steps |
| 3 | `coverage` | 2,620 | passed: 94.7 %, 24 of 24 runs pass, every uncovered block has a reason |
| 3 | `fourstate-resets` | 1,062 | passed, no X or Z in 13 windows |
| 4 | `tree` | 3,834 | failed: `control` and `master_loss` pass; `resets` fails only `clock_phase_repeat` at the second board (2,593.7 ps), as in release run 3 |
| 4 | `pin-cases` | 913 | passed, 12 of 12 runs |
| 5 | `model` | 107 | passed |
| 5 | `fourstate` | 20 | passed |
| 5 | `fourstate-plant` | 61 | passed |
| 5 | `power-cycles` | 299 | passed |
| 5 | `gatesim` | 1,004 | passed |
| 5 | `gatesim-eth` | 1,384 | passed |
| 5 | `port-retime` | 99 | passed |

## Place and route

```
clock                    target MHz       seed_1       seed_2       seed_3       seed_4
clk_char                      40.34   1154.73 ok   1154.73 ok   1154.73 ok   1154.73 ok
clk_ctrl                      50.00     91.67 ok     83.40 ok     82.82 ok     88.79 ok
clk_eth_tx                   125.00    139.86 ok    143.14 ok    149.81 ok    149.41 ok
clk_lane                     102.13    118.18 ok    113.80 ok    117.92 ok    116.32 ok
eth0_rxc                     125.00    151.65 ok    141.56 ok    150.67 ok    155.69 ok
eth1_rxc                     125.00    170.68 ok    162.36 ok    168.46 ok    170.44 ok

hold slack ns             endpoints       seed_1       seed_2       seed_3       seed_4
clk_lane                      95521     0.349 ok     0.349 ok     0.349 ok     0.349 ok
(clk_ctrl, clk_eth_tx, eth0_rxc and eth1_rxc 0.349 ns, clk_char 0.459 ns, on every seed)

resource                  available       seed_1       seed_2       seed_3       seed_4
TRELLIS_COMB                  83640        56984        56984        56984        56984
TRELLIS_FF                    83640        42601        42601        42601        42601
DP16KD                          208          101          101          101          101
MULT18X18D                      156            3            3            3            3

crossings: seed_1 passes, seed_2 passes, seed_3 passes, seed_4 passes
```

Every seed legalised, finished the annealing refinement and routed, and the
figures are identical to those of the same seeds in runs/pnr-19, run on the
same inputs. clk_lane has 11.4 % (seed 2) to 15.7 % of margin, against
4.5 % to 14.7 % on three seeds in release run 3. On every seed the worst
clk_lane path runs from the lane register bridge's address register
(`u_lane_bridge.dst_addr`) into the lane register multiplexer
(`u_lane_regs.global_word` or `side_word`), both unconstrained glue. The
router took 1,527 s (seed 3) to 2,974 s (seed 1) beside the other lanes.

![placement of the release run, seed 1](placement.png)

## Simulation figures

| Step | Figures |
|---|---|
| `ci` | 7 of 7 steps: lint 11 s, unit tests 128 s, constraints 1 s, `sim-short` 692 s, synthesis (done by lane 1), pack 12 s, planted faults 29 s (8 of 8 caught) |
| `pin-cases` | 12 of 12 runs pass (runs/pin-cases) |
| `sim-full` | 9 of 9 runs; 114.353 Mb/s flagged as loss; holdover -0.124 ppm; latency over ten resets in one run within 131.5 ps |
| `release-link` | as in release run 3: with even edges, `eye_ends_47u-1` counts 2 code errors at port 2 while up on a clean line, and `eye_ends_47u-2` counts 4 code errors and 1 CRC error at port 6 across an input wrap; `master_eye_56u-5` fails `master_phase_error` by half a tap, `master_eye_40u-6` and `master_eye_47u-10` fail `master_eye_width` (43 and 50 taps tracked) |
| `power-cycles` | six power-ups, latency of every port within 48.0 ps, `char_clk_out` phase within 17.5 ps (limit 260 ps each) |
| `coverage` | 94.7 % of the lines of rtl/ (5,623 of 5,936), 24 of 24 runs pass, 43 uncovered blocks, each with a reason (runs/verification/coverage_uncovered.md) |
| `model` | 7,188,704 and 9,418 states |

The simulation figures are those of release run 3, as the RTL and tests are
the same. Commits after 3717584 change run records, the README and the
reference manual only.
