# Place and route 17: why the static placer stalled in run 15

Run 15 left the cause of the stall open. Both netlists were placed again
with the flags of `make pnr-seeds`, seed 1, and stopped once the placer had
printed its set-up, to compare what it sees. The netlist of 77306cf is the
one that stalled on five of six seeds; 0e45784 has the RTL of the release
run (92e1e9e).

| Netlist | TRELLIS_COMB | Pre-spacer utilisation | COMB spacers inserted | Run 15/16 outcome |
|---|---|---|---|---|
| 0e45784, 52,948 LUT4 | 56,926 of 83,640 | 68.06 % | 1,621 | solver left at 17 % overlap near iteration 540 |
| 77306cf, 54,417 LUT4 | 58,647 of 83,640 | 70.12 % | none | overlap held at 22 to 25 % for over 4,000 iterations |

```
0e45784: Info: ⌁   group COMB pre-spacer utilisation 68.06% (target 70.00%)
0e45784: Info: ⌁   group COMB inserted a total of 1621 spacers
77306cf: Info: ⌁   group COMB pre-spacer utilisation 70.12% (target 70.00%)
77306cf: Info: ⌁   group FF pre-spacer utilisation 51.45% (target 70.00%)
```

The static placer fills each cell group with spacer cells up to a fixed
70 % of its bel area before its electrostatic solve, and inserts none when
the logic alone is above that. The netlist that stalled was the only one
above it, by 0.12 %. No placer setting changes the target, so the logic
cells of the image must stay below 58,547 TRELLIS_COMB (70 % of the
device), with some margin because no netlist between 68.06 % and 70.12 %
has been placed.

## Change

`make pack` now fails when the packed design reaches the spacer target
(scripts/placer_fill.py reads the pack log), so an oversize netlist stops
before four seeds are started. The constraint unit test feeds it a log at
the target and one without the utilisation line and sees both fail. The
release netlist has a margin of 1,621 logic cells.

The default placer (HeAP) was tried once on the netlist of 77306cf, seed 1,
with the same constraints. Its analytic placement legalised in 239 s, but the
annealing refinement after it reached iteration 10 at 23:43 and printed
nothing more in the three hours until it was stopped (the stall of
`runs/pnr-18-refinement-stall`), so whether that netlist routes and meets
timing with it is not known.
