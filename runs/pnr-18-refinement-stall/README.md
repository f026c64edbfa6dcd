# Place and route 18: annealing refinement stalls on two seeds

The netlist of 5ce6a77, with every RTL change of this round except the two
MAC timing fixes and the port's reset load of 7750d7d, was placed and routed
by `make pnr-seeds` to see early whether the layout would close. It packs
into 56,844 logic cells (67.96 %), below the static placer's spacer target.
The static placer left its solver on all four seeds at 16.7 % to 17.1 %
overlap near iteration 582, and legalised them.

```
clock                    target MHz       seed_1       seed_2       seed_3       seed_4
clk_ctrl                      50.00     86.79 ok            -            -     89.20 ok
clk_eth_tx                   125.00    149.43 ok            -            -    153.87 ok
clk_lane                     102.13    112.93 ok            -            -    112.31 ok
eth0_rxc                     125.00    150.94 ok            -            -    147.32 ok
eth1_rxc                     125.00    173.22 ok            -            -    159.08 ok
hold, every clock                        0.349 ok            -            -     0.349 ok
crossings: seed_1 passes, seed_2 fails, seed_3 fails, seed_4 passes
```

Seeds 1 and 4 routed in about 30 minutes and met every clock, hold and the
55 crossing bounds. On seeds 2 and 3 the annealing refinement that follows
the static placer ran 35 iterations in about 4 minutes on seed 1, but
reached only iteration 10 and 15 after 45 minutes, with the cost no longer
falling:

```
seed 2: Info:   at iteration #10: temp = 0.000000, timing cost = 1930, wirelen = 444446
seed 3: Info:   at iteration #15: temp = 0.000000, timing cost = 1677, wirelen = 444403
```

Both were stopped by hand after 50 minutes, so they have no report. Stack
samples of the stalled process showed it inside one routine of the placer
each time, but the installed binary carries no symbols, and the cause was not
found. The same slowdown was seen in runs 9 and 10 and in a trial of the
default placer on the netlist of run 15.

## Change

`make pnr` and `make pnr-seeds` now stop a seed after `PNR_TIMEOUT`
(5,400 s) and fail it with that reason, so a stalled seed is reported and
cannot hold a release run for ever (860007e). No placer setting was changed.
