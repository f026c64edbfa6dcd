# Place and route 14: comma classes compared per start position

Run 13 (`runs/pnr-13-master-region`) placed the tree fixes for the first
time and missed clk_lane on seed 4 at 98.99 MHz, with the moved-comma
detection of the master receiver as the worst path on every seed. In
067b7b1 each comma start position gets its class from the frame phase
alone and is compared before the first hit is chosen; Yosys proves every
register of `master_rx` equal to the version before. The master receiver
alone (`make build/ooc/seed_1/master_rx/report.json`) then reached
140.11 MHz against its out-of-context target of 136.18 MHz.

The netlist of 067b7b1 (52,502 LUT4, 42,254 FF, 101 EBR, 3 MULT18) was
placed and routed by `make pnr-seeds` on seeds 1 to 4 with the region table
of 5b83422, the static placer, no allow-fail or allow-unconstrained option,
and the hold and crossing checks after routing. Every seed took 33 to
44 minutes.

```
clock                    target MHz       seed_1       seed_2       seed_3       seed_4
clk_char                      40.34   1154.73 ok   1154.73 ok   1154.73 ok   1154.73 ok
clk_ctrl                      50.00     83.10 ok     83.02 ok     86.48 ok     84.27 ok
clk_eth_tx                   125.00    154.11 ok    152.42 ok    150.42 ok    150.13 ok
clk_lane                     102.13    117.97 ok    115.37 ok    119.67 ok    117.19 ok
eth0_rxc                     125.00    143.18 ok    143.70 ok    142.78 ok    159.85 ok
eth1_rxc                     125.00    186.22 ok    175.56 ok    175.93 ok    183.82 ok

hold slack ns             endpoints       seed_1       seed_2       seed_3       seed_4
clk_lane                      94960     0.349 ok     0.349 ok     0.349 ok     0.349 ok
(every other clock 0.349 ns, clk_char 0.459 ns, on every seed)

crossings: seed_1 passes, seed_2 passes, seed_3 passes, seed_4 passes
```

Every seed meets every clock, hold and the 54 crossing bounds. clk_lane has
13.0 % to 17.2 % of margin, against 1.6 % to -3.1 % in run 13 and 5.4 % to
13.6 % in run 12.

| clk_lane MHz, seeds 1/2/3/4 | run 12 (521ad57) | run 13 (70b119c) | run 14 (067b7b1) |
|---|---|---|---|
| | 107.67 / 113.38 / 116.01 / 109.97 | 103.79 / 109.95 / 103.91 / 98.99 | 117.97 / 115.37 / 119.67 / 117.19 |

The worst clk_lane paths are now spread over the design: the phase step
engine's pending count in the master region (seed 1, 8.48 ns, 2.69 ns of
logic), the lane-side register bridge address to `lane_regs` across the
centre (seed 2, 8.67 ns, 7.55 ns of routing), and the builders' port
selection (seeds 3 and 4).

The placer counted 3,166 logic cells in the master region's 4,176 sites
(75.8 %) and up to 2,436 of 3,024 in a port (port13, 80.6 %).

![placement of run 14, seed 1](placement.png)

## Not covered

The fixes for the tree, the master eye and the coverage failure that were
made at the same time are not in this netlist.
