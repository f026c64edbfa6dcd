# Place and route 15: the static placer stalls on the narrow-eye ports

The narrow-eye training of the downstream ports (21aeacf, design review
DR-55 to DR-57) added about 125 LUT4, 14 CCU2C and 44 FF to every port. The
merged netlist of 77306cf had 54,417 LUT4 and 43,035 FF, and the right-hand
port regions were 77.4 % to 78.1 % full. The right-hand ports were widened
(c61e472, see the floorplan chapter) and `make pnr-seeds` was started with
the usual flags.

nextpnr's static placer ends its analytic phase when the overlap of the
logic cells in its density bins falls below its threshold. On this netlist
it did not:

| Netlist | Seed | Solver iterations | COMB overlap at the end | Result |
|---|---|---|---|---|
| 77306cf, 54,417 LUT4 | 1 | 4,231 | 24.8 % | stopped by hand after 15 min |
| 77306cf | 2, 3 | about 4,100 | 24.8 % | stopped by hand |
| 77306cf | 4 | 551 | 19.9 % | legalised, routing, then stopped |
| 77306cf | 5, 6 | about 1,600 | 23.3 % to 23.5 % | stopped by hand |
| 4e287ec, 52,930 LUT4, same region table | 1, 2, 3 | 541 to 557 | 17.0 % to 17.1 % | legalised (run 16) |

```
Info: iter=4097 steplen=2.185311 a=2051.425781 penalty=[3669.14, 3669.14, 3669.14, 3669.14]
Info: overlap: COMB=24.8%, FF=2.6%, RAM=0.0%, MUL=0.0%
```

The overlap of the stalled seeds fell to about 22 % within 400 iterations
and then stayed between 22 % and 25 % while the density penalty grew by one
per iteration. In runs 13 and 14 every seed left the solver near iteration
525 at 17 % to 18 %. The solver ignores the regions, which act only in
legalisation, and the netlist without the port change converged on every
seed tried with the same region table. The stall therefore comes from the
larger netlist, not from the regions. The solver's cause was not analysed
further, and no placer setting was changed.

## Decision

The narrow-eye training was withdrawn from release one (95b9ad1). The
region table keeps the wider right-hand ports for it. Without it, ports
whose eye centre lies near the middle of the delay line do not train on the
47-tap eye that the I/O timing chapter derives, which stays a known issue
with its release-list lines. Bringing it back needs a smaller
implementation or a placement that converges at about 54,500 LUT4.

No placement picture exists for this run, because no stalled seed left the
solver.
