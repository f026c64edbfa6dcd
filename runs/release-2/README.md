# Release run 2: `make all-results` from a clean checkout of bd9287e

The release run cloned commit bd9287e into a new folder with an empty build
folder and ran `make all-results`, which runs every full-size target in five
lanes side by side (scripts/all_results.sh). It started at 04:41 UTC on a
15-core machine that also ran a few single simulations. An earlier start on
744f57b was stopped after 20 minutes, because `make ci` failed on the
constraint unit test (its planted region overlap edited a row that the new
region table had changed) and a direct place and route of the same netlist
had missed clk_lane on the eye probe (`runs/pnr-16-probe-width`). Both were
fixed in f4c71eb.

15 of 18 steps passed and three failed, in 4,633 s of wall clock. The
summary names the commit "bd9287e, with uncommitted changes", because the
`ooc` step rewrites the table in runs/ooc of the checkout; nothing else in
it changed.

| Lane | Step | Seconds | Result |
|---|---|---|---|
| 1 | `bitstream` | 2 | passed |
| 1 | `flash-check` | 64 | passed |
| 1 | `ooc` | 129 | passed |
| 1 | `plant-checks` | 1,651 | passed: four planted faults caught, three clean twins pass |
| 1 | `pnr-seeds` | 2,489 | passed: every seed meets every clock, hold and crossing bound |
| 2 | `release-link` | 2,346 | failed: 41 of 48 runs pass; the four `eye_ends_47` lines (README known issue 4) and `master_eye_56u-5`, `40u-6` and `47u-10` (known issue 6) fail, and with them the latency repeat over the `eye_ends` runs (port 9 of `eye_ends_47u-2`, 325.7 ps) |
| 2 | `sim-full` | 2,287 | passed, 9 of 9 runs |
| 3 | `ci` | 959 | passed, 7 of 7 steps |
| 3 | `coverage` | 1,731 | passed, 94.5 %, 24 of 24 runs |
| 3 | `fourstate-resets` | 867 | passed |
| 4 | `tree` | 3,061 | failed: `control` and `master_loss` pass; `resets` fails `clock_phase_repeat` at the second board (2,532.2 ps) |
| 5 | `fourstate` | 36 | passed |
| 5 | `fourstate-plant` | 79 | passed |
| 5 | `gatesim` | 1,337 | failed: no timed SYNC within 3,000 µs from ports without endpoints, which the links chapter now requires; check corrected after the run |
| 5 | `gatesim-eth` | 1,021 | passed |
| 5 | `model` | 183 | passed |
| 5 | `port-retime` | 77 | passed |
| 5 | `power-cycles` | 297 | passed |

## Place and route

```
clock                    target MHz       seed_1       seed_2       seed_3       seed_4
clk_char                      40.34   1154.73 ok   1154.73 ok   1154.73 ok   1154.73 ok
clk_ctrl                      50.00     87.49 ok     84.87 ok     90.42 ok     86.18 ok
clk_eth_tx                   125.00    147.82 ok    140.92 ok    151.15 ok    147.15 ok
clk_lane                     102.13    115.86 ok    113.55 ok    112.38 ok    113.51 ok
eth0_rxc                     125.00    158.30 ok    152.93 ok    152.95 ok    152.11 ok
eth1_rxc                     125.00    168.24 ok    178.03 ok    176.52 ok    166.33 ok

hold slack ns             endpoints       seed_1       seed_2       seed_3       seed_4
clk_lane                      95193     0.349 ok     0.349 ok     0.349 ok     0.349 ok
(every other clock 0.349 ns, clk_char 0.459 ns, on every seed)

resource                  available       seed_1       seed_2       seed_3       seed_4
TRELLIS_COMB                  83640        56926        56926        56926        56926
TRELLIS_FF                    83640        42355        42355        42355        42355
DP16KD                          208          101          101          101          101
MULT18X18D                      156            3            3            3            3

crossings: seed_1 passes, seed_2 passes, seed_3 passes, seed_4 passes
```

Every seed meets every clock, hold and the 54 crossing bounds, with the
netlist of bd9287e (52,948 LUT4, 42,355 FF, 101 EBR, 3 MULT18). clk_lane has
10.0 % to 13.4 % of margin, clk_eth_tx 12.7 % to 20.9 %. The worst clk_lane
paths start at the lane reset of the clock core (seeds 1 and 2) and at the
builders' port selection (seeds 3 and 4).

![placement of the release run, seed 1](placement.png)

## Simulation figures

| Step | Figures |
|---|---|
| `ci` | 7 of 7 steps: lint 15 s, unit tests 148 s, constraints 2 s, `sim-short` 745 s, synthesis (already done by lane 1), pack 12 s, planted faults 37 s (8 of 8 caught) |
| `sim-full` | 9 of 9 runs: 100.000 Mb/s on every port with steady high-water marks (port buffer 644 of 4,096 bytes, builder store 32 of 16,384); 114.353 Mb/s flagged as loss; the full-rate timeslot peaked at 2,568 of 4,096 bytes in a port buffer and cleared in 17 timeslots; holdover -0.124 ppm; ten resets in one run within 131.5 ps |
| `power-cycles` | six power-ups, latency of every port within 48.0 ps, `char_clk_out` phase within 17.5 ps (limit 260 ps each) |
| `coverage` | 94.5 % of the lines of rtl/ (5,589 of 5,914), 24 of 24 runs pass, 41 uncovered blocks each with a reason |
| `model` | 7,188,704 and 9,418 states |
| `gatesim-eth` | passes on the netlist |
| `tree` | `control` and `master_loss` pass on both boards; `resets` fails `clock_phase_repeat` at the second board only |
| `release-link` | 41 of 48 runs pass; the master locks on 40-tap and 47-tap eyes with sharp edges (`master_eye_40-3`, `40-4`, `47-7`, `47-8`); `eye_ends` seeds 1 to 3 at the default eye pass |
| `plant-checks` | `holdover_clock`, `sustained_bytes`, `burst_no_loss` and `input_wrap` each fail on their planted fault, and the clean twins pass |
| `fourstate-resets` | no X or Z in 13 windows |

## Tree

The tree came up after the power-up in 1,287.9 µs, after the reset of the
first board in 1,635.0 µs, of the second in 1,346.7 µs and of both in
1,685.4 µs. Port 6 set its compensation once after each. In `resets` every
check of the first board passed, and at the second board every check but
one, with `downstream_code` (10,211) and `sync_sequence` (10,011) among
them. The second board's `char_clk_out` sat at 5,163.4 and 5,334.7 ps after
the master character in the first two epochs and at 7,606.8 and 7,695.6 ps
in the last two, a range of 2,532.2 ps against 260 ps, because the board
keeps the word boundary class that port 6's advance gives it (design review
DR-41, no fix). In `master_loss` the second board copied the first board's
untimed flag in 82 judged ticks (`tree_leaf_untimed_copied`), and the first
board held over at 0.38 ppm.

## Run again after the release run

The smoke test's check was corrected in b854dbe: it now reads the master
lock from `led[1]` and then requires SYNC characters from all sixteen ports
without code errors. `make gatesim` at b854dbe passed (lock at 622.0 µs),
and with `GATESIM_PLUSARGS=+master_held` it failed as it must ("master not
locked (led[1]) within 3000 us"). `.ci/run` in a clean clone of b854dbe with
an empty HOME passed, 8 steps and 0 failures in 742 s. The whole release
run was not repeated.
