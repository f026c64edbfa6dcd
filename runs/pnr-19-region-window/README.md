# Place and route 19: the refinement stall traced to a hole in the central region

Seed 3 of the release netlist of f87ee90 (netlist hash 5243547b...) stalled in
nextpnr's annealing refinement at iteration 10 in release run 3 and again
alone (runs/pnr-18-refinement-stall, runs/release-3). This run record traces
the stall, the region change made for it, and the placement of the same
netlist with the new region table on eight seeds.

## Where the placer stalls

The seed was run once more, alone, with the flow of f87ee90 (`--placer
static`, the pre-place script of f87ee90, seed 3). It reached the same line
as before after about 6 minutes and then wrote nothing more:

```
Info:   at iteration #10: temp = 0.000000, timing cost = 1656, wirelen = 448020
```

The installed nextpnr-ecp5 (0.11.1) has no symbols, so the stalled process
was read with gdb at the instruction level. Its main thread ran a loop that
draws pseudo-random numbers (the xorshift multiplier 0x2545F4914F6CDD1D in a
register), picks a tile at a random offset from a base position, and looks
the chosen site up in a hash set. That matches the routine of nextpnr's
annealing placer that draws a new site for a cell (`random_bel_for_cell`,
read in the public nextpnr source): it draws a tile in a window of
`diameter` tiles each way around the cell's position, with the position
clamped into the bounding box of the cell's region, and draws again, with no
bound on the number of draws, until the site is in the region. The values in
the loop were:

```
r13 = 3, r12 = 3                 window widths 2*dx+1, 2*dy+1: diameter 1
[rsp+0x28] = 49                  x base, max(x - dx, 0): position x = 50
[rsp+0xb8] = 31, [rsp+0x44] = 1  position y = 31, dy = 1
```

The window is columns 49 to 51, rows 30 to 32. That lies inside the SYNC
generator's rectangle (columns 48 to 57, rows 2 to 32) and inside the
bounding box of the central region of f87ee90 (columns 46 to 85, rows 2 to
93), whose nearest logic is two rows below, at row 33 of its strip of
columns 46 to 57. No other region's bounding box holds that window without
holding a site of its own in it. A central cell at column 50, row 31 finds
no site in a one-tile window, and the draw never ends. The refinement starts
with a window of 3 and narrows it once the wirelength stops falling by 5 %,
which fits a stall after some iterations rather than at once.

A cell gets there by swaps: when an unconstrained cell moves onto a
constrained cell's site, the constrained cell takes the other's old site,
wherever that is. `scripts/region_escapes.py` counts such cells in the routed
seeds of release run 3:

```
seed 1: 96,425 constrained fabric cells, 100 outside their region
seed 2: 96,425 constrained fabric cells,  66 outside their region
seed 4: 96,425 constrained fabric cells,  88 outside their region
```

The farthest was five tiles out, beside a rectangle, where the clamp puts
the window back on the rectangle's edge. A hole in the bounding box has no
such edge.

## Change, first form

`make constraints` now fails a region whose logic rectangles leave a tile of
their bounding box more than one tile from a logic site of the region
(scripts/check_constraints.py); it reports 1,043 such tiles for the central
region of f87ee90, and 921 for the table of run 9, which stalled on seven of
eight seeds. The pre-place script gives nextpnr only the rectangles of a
region that hold logic sites and binds block RAMs and multipliers to sites
of all the region's rectangles without a region constraint.

The first table that passed cut the central region's logic to columns 58 to
85 (rows 2 to 70), left the strip of columns 46 to 57 to no region, and kept
its block RAM sites as rectangles of sites alone. On the same netlist with
`make pnr-seeds` (seeds 1 to 4) and seeds 5 to 8 beside it, the static
placer's legalisation (`Strict legalising 67724 cells...`) had not finished
after 25 minutes on seeds 1, 2, 3, 5, 6, 7 and 8. Seed 4 legalised, with

```
Info: HPWL after legalise: 641967.000000 (delta: 220672.468750)
```

against a delta of 112,224 for seed 4 of release run 3, and its router took
912 s to iteration 159,000 against 208 s. The runs were stopped. The solver
places without regard to regions; in seed 1 of f87ee90 that strip held
2,985 cells, among them 922 LUTs and 322 flip-flops of the builders and 733
flip-flops of the record pipes, which now had to find sites past column 57.

## Change, second form

The SYNC generator gives up its rectangle and shares the central region,
whose logic is columns 48 to 85 of rows 2 to 70 and column 47 of rows 33 to
70; block RAM sites alone add column 46 of rows 46 and 70 and row 82 at
columns 69 to 75 and 78 to 85 (58 sites against 42 by estimate). The only
holes of its bounding box are column 47 of rows 2 to 32, each next to
column 48. The control region loses a rectangle of two tiles in row 82 that
held no site (the check reports such a rectangle too). Nothing else changed:
the netlist is that of f87ee90.

## Result

The netlist of f87ee90 with the second table (commit 4bcf013) was placed and
routed by `make pnr-seeds` (seeds 1 to 4) and, beside it, by `make
pnr-seeds SEED=5` in a build folder of its own (seeds 5 to 8), eight
nextpnr processes on the 15-core machine. Every seed legalised within
seconds, finished the refinement (230 to 281 s on seeds 1 to 4) and routed.
Every seed meets every clock, hold on every clock and the 55 crossing
bounds.

```
clock       target MHz  seed_1  seed_2  seed_3  seed_4  seed_5  seed_6  seed_7  seed_8
clk_ctrl         50.00   91.67   83.40   82.82   88.79   85.77   88.32   85.69   91.02
clk_eth_tx      125.00  139.86  143.14  149.81  149.41  151.35  145.41  154.23  138.56
clk_lane        102.13  118.18  113.80  117.92  116.32  114.50  113.61  117.07  112.15
eth0_rxc        125.00  151.65  141.56  150.67  155.69  140.13  145.22  155.01  145.45
eth1_rxc        125.00  170.68  162.36  168.46  170.44  169.41  168.21  156.94  171.79
hold, worst (ns)          0.349 on every clock of every seed (95,521 clk_lane endpoints)
crossings                 55 of 55 within their bounds on every seed
HPWL added by legalisation: 116,312 to 126,385 on the eight seeds
```

Against release run 3 (seeds 1, 2, 4 at 115.01, 106.68 and 117.11 MHz on
clk_lane), clk_lane is at 112.15 MHz or more on all eight seeds. The routed
seeds 1 to 4 still place 58 to 75 constrained cells outside their regions
(`scripts/region_escapes.py`), now only beside rectangles. The placement of
seed 3 is `placement.png` (central units in greens, the SYNC generator in
yellow at the upper left of the central region).

The netlist of 5ce6a77, whose seeds 2 and 3 stalled in run 18 at
iterations 10 and 15, was synthesized again in a worktree of 5ce6a77
(netlist hash 1cd43cdb...) and placed on seeds 2 and 3 with the pre-place
script of this table. Both finished the refinement, after 33 and 28
iterations (239 s and 201 s), and were stopped in the router, which was not
needed for the question. The table of runs 9 and 10 is refused by the check
and was not run again.

The figures of the release run of this table are in runs/release-4.
