Unit timing
===========

Every unit is also placed and routed on its own, out of context, with each of
its clocks constrained a third faster than in the image. A unit that closes
with this margin alone leaves the rest of the period to the routes between
regions and to the congestion of the full image, where ``clk_lane`` closes
with 5.4 % to 13.6 % to spare (``runs/pnr-12-framer-slice``).

Flow
----

``make ooc`` runs the flow outside CI, three units at a time
(``OOC_JOBS``). The whole design is read and elaborated as in the top-level
synthesis, with the units kept as separate modules, and then one unit is
made the top and mapped with ``synth_ecp5 -nowidelut``. Its netlist is
therefore the one that the image contains. nextpnr-ecp5 places and routes it
on the LFE5U-85F-8BG756 with ``--out-of-context``, the static placer, the
committed seed and ``--ignore-rel-clk``, without ``--timing-allow-fail``.
``OOC_SEED`` selects another seed. The seeds share the synthesis stage,
so only one ``make ooc`` may run at a time in a build folder. The clock constraints are given by a
script that nextpnr runs before packing, because with an LPF nextpnr asks
for a pin on every port of the top module.

.. list-table::
   :header-rows: 1

   * - Clock
     - Constraint in the image
     - Target alone
     - Units
   * - ``clk_lane``
     - 102.13 MHz
     - 136.17 MHz
     - ``master_rx``, ``master_tx``, ``clock_core``, ``downstream_port``,
       ``timeslot_builder``, ``udp_framer``, ``sync_gen``, ``relay_hub``
   * - ``clk_eth_tx``
     - 125 MHz
     - 166.67 MHz
     - ``clock_core``, ``udp_framer``, ``eth_mac``
   * - ``rgmii_rxc`` (PHY receive clock)
     - 125 MHz
     - 166.67 MHz
     - ``eth_mac``
   * - ``clk_ctrl`` (``clk_osc`` in ``clock_core``)
     - 50 MHz
     - 66.67 MHz
     - ``clock_core``, ``eth_mac`` of port 0, ``control_unit``,
       ``relay_hub``
   * - ``clk_char``
     - 40.34 MHz
     - 53.79 MHz
     - ``clock_core``

Ports 0 and 15 stand for the sixteen downstream ports, which differ only
in the constant ``PORT_INDEX``. Both builders, both framers and both MACs are
run, because the MAC of port 0 alone carries the control path. The MAC of
port 1 has no ``clk_ctrl`` logic left after synthesis.

``scripts/ooc.py`` writes ``runs/ooc/units.csv`` and ``runs/ooc/README.md``
with the achieved frequency, the LUT4, FF and EBR count and the limiting path
of every unit clock. The target fails when a clock misses its target and has
no entry in ``runs/ooc/waivers.tsv``, and also in these cases:

* a report, log or netlist is missing or cannot be parsed;
* a clock of the unit has no result or no critical path in the report;
* a clock was constrained to another frequency than its target;
* the report times a clock that the unit has no target for;
* nextpnr reports any other error, for example a hold violation;
* on the committed seed, a waiver names a clock that met its target.

Every waiver gives the limiting path and the reason it cannot be made faster,
or the fix.

What is not timed
-----------------

The unit ports have no pins, so paths from and to them are not timed. They
are timed in the image run. Clock crossings are not timed here either,
because ``--ignore-rel-clk`` is given as in the image run. The DELAYG, IDDRX1F and ODDRX1F cells
of the RGMII interface are removed after mapping because nextpnr places them
only beside a pin. Their budget is in the I/O timing chapter. The clocks are
routed in the fabric except where a clock source forces the global network,
as for ``clk_lane`` in ``clock_core``, so the clock skew seen alone differs
from that of the image. Hold is reported by nextpnr and fails the unit, but
the routed design is not checked again with the project's hold check.

Results
-------

On the RTL of bd9287e (the release run, ``runs/release-2``) and the
committed seed, every unit clock meets its target, and
``runs/ooc/waivers.tsv`` lists no unit. The lowest margins against
136.17 MHz are those of ``sync_gen`` (139.10 MHz) and ``master_rx``
(146.01 MHz). The tree fixes had added a moved-comma detection to the master
receiver whose class arithmetic limited the whole image
(``runs/pnr-13-master-region``), and the narrow-eye work a width computation
in its eye probe (``runs/pnr-16-probe-width``); both were split into shorter
steps. On the RTL of 4a78a5d builder 1 had reached
130.31 MHz, on the free-space comparison of state ``B_ROOM``. The record
register of the builder, added for the full image
(``runs/pnr-09-builder-anchors``), took that comparison off the path. The
figures of every unit and the paths are in ``runs/ooc``.

Downstream port
---------------

With the RTL of 3c60dc0, port 15 missed its target on seeds 2 and 4, in
the edge visit of the eye tracking and in the SYNC departure time. Three
changes to ``port_tx`` and ``port_link`` removed these paths:

* the SYNC and the echo departure each have their own adder, and
  ``sync_now`` or ``echo_now`` only loads the sum;
* every tap step of the sweep and the edge visits has its own adder, and
  the visit step chooses among the sums;
* the window comparison of each reference shift is registered a cycle
  early from the next history, except the newest bit of shift 1.

Every output and every register of the earlier RTL takes the same value
in every cycle as before, so the SYNC departure and the fixed latency are
unchanged. ``make port-retime`` (``tests/equiv/port_retime``) proves both
modules equal to those of 3c60dc0 with the equivalence passes of Yosys and rejects seven planted
faults. The changes cost about 50 LUT4 per port, which fills the region
of port 0 to 74.1 % of its LUT4 as synthesized.

.. list-table:: ``clk_lane`` of the ports alone in MHz, target 136.17 MHz
   :header-rows: 1

   * - Seed
     - Port 0, 3c60dc0
     - Port 0, f311c6b
     - Port 15, 3c60dc0
     - Port 15, f311c6b
   * - 1
     - 152.37
     - 159.92
     - 151.95
     - 157.46
   * - 2
     - 145.39
     - 151.56
     - 135.45
     - 156.18
   * - 3
     - 139.80
     - 164.66
     - 146.69
     - 168.78
   * - 4
     - 147.30
     - 158.43
     - 133.12
     - 162.28
