# Place and route 13: master region widened, tree fixes placed

The tree fixes grew the master receiver to 2,849 LUT4, which filled the
master region to 76.8 % as synthesized, over the 75 % rule. The master
region was widened from columns 2-17 to 2-19 (5b83422). Ports 0 and 1 moved
two columns to the right, the SYNC generator now takes columns 48 to 57 from
row 2 to row 32, and the central region gives up columns 46 to 57 of rows
25 to 32. The master region is then 68.2 % full (75.0 % with the upgrade's
tenth), and the central region keeps its 54 EBR sites.

The netlist of 70b119c, the first with the tree fixes, was placed and
routed with this table by `make pnr-seeds` (seeds 1 to 4, static placer, no
allow-fail or allow-unconstrained option, hold and crossing checks after
routing).

```
clock                    target MHz       seed_1       seed_2       seed_3       seed_4
clk_char                      40.34   1154.73 ok   1154.73 ok   1154.73 ok   1154.73 ok
clk_ctrl                      50.00     86.63 ok     79.94 ok     85.60 ok     85.45 ok
clk_eth_tx                   125.00    148.41 ok    156.18 ok    155.11 ok    151.19 ok
clk_lane                     102.13    103.79 ok    109.95 ok    103.91 ok     98.99 NO
eth0_rxc                     125.00    145.77 ok    145.37 ok    152.77 ok    133.21 ok
eth1_rxc                     125.00    186.95 ok    187.09 ok    191.02 ok    177.62 ok

seed_4: misses a clock, fails hold or has no report
```

Hold (0.349 ns) and the 54 crossing bounds were met on every seed. Seed 4
missed clk_lane, and on all four seeds the worst clk_lane path was the same,
inside the master region: the moved-comma detection added for a parent
port's gearbox advance (design review DR-33). From the comma history it ran
through the comma search, a carry-chain adder for the frame position, two
conditional subtractions, the class compares and the candidate logic to the
clock enable of `moved_class`, eleven cells with 7.17 ns of routing in
10.10 ns:

```
Info:   clk-to-q  0.40  0.40 Source u_master_rx.u_aligner.history_TRELLIS_FF_Q.Q
Info:      logic  0.35  4.36 Source u_master_rx.comma_start_CCU2C_A1$CCU2_COMB0.FCO
Info:      logic  0.18  8.62 Source u_master_rx.moved_confirmed_TRELLIS_FF_Q_DI_LUT4_Z.F
Info:      setup  0.00  10.10 Source u_master_rx.moved_class_TRELLIS_FF_Q_3.CE
Info: 2.93 ns logic, 7.17 ns routing
```

The unit timing table (`runs/ooc`) was made before the tree fixes and did
not see this path.

## Fix

Each of the four comma start positions now gets its class from the frame
phase alone, a function of three register bits, and is compared with the
word class and the moved class in parallel with the comma search; the first
hit then selects the results (067b7b1). Yosys `equiv_simple -seq 8` and
`equiv_induct -seq 8` prove every register of `master_rx` equal to the
version of 70b119c (2,282 equiv cells, all proven), so no simulation was
repeated for it. The result is in `runs/pnr-14-comma-class`.

![placement of run 13, seed 4](placement.png)
