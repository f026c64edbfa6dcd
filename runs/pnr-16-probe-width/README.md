# Place and route 16: the master eye probe's width arithmetic

After the narrow-eye port training was withdrawn (run 15), the netlist of
4e287ec (52,930 LUT4, the RTL of the release candidate 744f57b) was placed
and routed with the region table of c61e472 by nextpnr-ecp5 directly, with
the flags of `make pnr-seeds` but without the hold and crossing checks, to
see early whether the release run would close. The static placer left its
solver after 541 to 557 iterations on seeds 1 to 3. Seeds 1 and 2 routed
and missed clk_lane:

| Clock, MHz | target | seed 1 | seed 2 |
|---|---|---|---|
| clk_lane | 102.13 | 90.80 | 88.93 |
| clk_eth_tx | 125.00 | 160.54 | 140.04 |
| clk_ctrl | 50.00 | 83.49 | 82.77 |
| eth0_rxc | 125.00 | 146.54 | 149.52 |
| eth1_rxc | 125.00 | 178.06 | 171.29 |

Seed 3 was stopped during routing, seed 4 before placement, when the cause
was clear. On both routed seeds the worst path was inside the master eye
probe, 11.0 ns with 4.43 ns of logic: from `measured` through the owed-step
correction `edge_fixed`, the span between the two edges, the rounded width
`width_seen` and its compare with `width` to the clock enable of `width`.
The width tracking of design review DR-51 had added it, and the unit
timing table had not been run again after that change.

```
Info:   clk-to-q  0.40  0.40 Source u_master_rx.u_probe.measured_TRELLIS_FF_Q_1.Q
Info:      logic  0.35  1.85 Source u_master_rx.u_probe.edge_fixed_CCU2C_S1_4$CCU2_COMB1.FCO
Info:      logic  0.18  10.35 Source u_master_rx.u_probe.width_pair_LUT4_B.F
Info:      setup  0.00  11.01 Source u_master_rx.u_probe.width_TRELLIS_FF_Q_7.CE
Info: 4.43 ns logic, 6.59 ns routing
```

## Fix

In f4c71eb the corrected edge is held for one cycle, the span and the
width are computed from it in the next cycle and registered, and the width
is updated in the cycle after. The span reads only the other side's held
edge, which the visit does not change, and the width is next used at the
following visit, so the probe's results are unchanged apart from the two
cycles. `master_rx` placed alone reached 125.28 MHz with one register and
146.01 MHz with both, against its target of 136.18 MHz. The master unit
test passes. The release run that followed was started on bd9287e, and its
place and route is the record of this fix (`runs/release-2`).

No placement picture was written, because these runs were made without
`--write`.
