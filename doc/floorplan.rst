Floorplan
=========

The floorplan keeps each unit next to its pins and leaves room for the field
upgrade. The master receiver, the phase loop and the clocking sit in the
upper left corner, next to PLL_LANE (X1/Y4) and the master link pins (rows 11
and 35 of bank 7). Every downstream port has a rectangle of its own, and the
ports fill the rest of both die edges, beside banks 7 and 2. The builders,
framers, MACs and the SYNC generator share the centre under the RGMII banks 0
and 1, and the control unit sits below them, toward the flash pins.

Regions are defined in ``constraints/regions.csv`` and applied by the
generated nextpnr pre-place script. Coordinates are nextpnr grid positions
(x is the column, y the row, both inclusive). A region can be made of
several rectangles.

Device grid
-----------

The capacities below were counted from the Trellis database of the
LFE5U-85F. Every PLC2 tile holds four slices (eight LUT4). Block RAMs lie in
rows 22, 46, 70 and 82, four to each group of nine columns, at columns 4, 6,
8, 10, 13 and so on up to 64 on the left of the centre spine and from 69 to
120 on the right. Multipliers lie in rows 10, 34 and 58. The totals agree with
nextpnr's bel list for the device: 83,640 LUT4, 208 DP16KD and 156
MULT18X18D.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Rectangles (x0-x1, y0-y1)
     - LUT4
     - EBR
     - MULT18
     - Units
   * - master
     - 2-19, 2-32
     - 4,176
     - 8
     - 8
     - ``master_rx``, ``master_tx``, ``clock_core``
   * - port0
     - 20-33, 2-32
     - 3,248
     - 6
     - 6
     - port 0
   * - port1
     - 34-47, 2-32
     - 3,248
     - 6
     - 6
     - port 1
   * - port2
     - 2-23, 33-52
     - 3,168
     - 9
     - 10
     - port 2
   * - port3
     - 24-45, 33-52
     - 3,168
     - 10
     - 10
     - port 3
   * - port4
     - 2-23, 53-73
     - 3,344
     - 9
     - 10
     - port 4
   * - port5
     - 24-45, 53-73
     - 3,344
     - 10
     - 10
     - port 5
   * - port6
     - 2-23, 74-93
     - 3,344
     - 9
     - 0
     - port 6
   * - port7
     - 24-44, 74-93
     - 3,192
     - 10
     - 0
     - port 7
   * - port8
     - 105-124, 2-24
     - 3,360
     - 8
     - 8
     - port 8
   * - port9
     - 86-104, 2-24
     - 3,192
     - 8
     - 8
     - port 9
   * - port10
     - 105-124, 25-48
     - 3,520
     - 8
     - 8
     - port 10
   * - port11
     - 86-104, 25-48
     - 3,344
     - 8
     - 8
     - port 11
   * - port12
     - 105-124, 49-71
     - 3,360
     - 8
     - 8
     - port 12
   * - port13
     - 86-104, 49-71
     - 3,192
     - 8
     - 8
     - port 13
   * - port14
     - 105-124, 72-93
     - 3,360
     - 8
     - 0
     - port 14
   * - port15
     - 86-104, 72-93
     - 3,192
     - 8
     - 0
     - port 15
   * - central
     - 48-85, 2-70; 47, 33-70; block RAM sites 46, 46; 46, 70; 78-85, 82; 69-75, 82
     - 19,424
     - 58
     - 48
     - both builders, framers and MACs, the 16 record pipes, ``sync_gen``
   * - control
     - 46-77, 71-81; 46-68, 82; 46-77, 83-93; 45, 74-93
     - 5,784
     - 9
     - 0
     - ``control_unit``, ``relay_hub``

The left edge holds the master region and eight ports in 46 columns. The top
band (rows 2 to 32) is split three ways, so that the master region reaches
both PLL_LANE and the master transmit pin, and ports 0 and 1 take the rest of
the band. Ports 2 to 7 take three bands of two below it. The right edge holds
four bands of two ports in 39 columns, even ports at the die edge. Every port
rectangle contains one block RAM row, which gives it 6 to 10 EBR against the
4 that a port needs.

Ports 0 to 7 have their pins in bank 7 at rows 14 to 38 and ports 8 to 15 in
bank 2 at the same rows. The rectangles of the lowest bands are the farthest
from their pins, about 55 tiles, which a wire crosses in about 9.6 ns. Every
port therefore registers its receive word on entry, inside its rectangle, so
that wire ends in a flip-flop (``runs/pnr-07-receive-register``).

The central region must hold 42 EBR by estimate (40 for the builders,
framers and MACs, 2 for the SYNC generator), 56 at the 75 % rule. Its main
rectangle spans the block RAM rows 22, 46 and 70 from column 48 to 85 (48
sites), column 47 adds logic beside ports 3 and 5, and four rectangles of
block RAM sites alone add the sites of column 46 in rows 46 and 70 and the
eight sites of row 82 at columns 69 to 75 and 78 to 85, a row without logic,
which the control region leaves out. The block RAMs are bound nearest the
anchor first, so the row 82 sites are used last. The logic of column 46 in
rows 33 to 70 and of columns 78 to 85 in rows 71 to 93 belongs to no region.
The SYNC generator shares the central region's upper left part with the
central units; ``frame_phase`` and the SYNC fields run between it and the
master receiver in both directions every cycle, and the placer keeps it
next to the master region without a rectangle of its own.

Region shapes
-------------

nextpnr's static placer ends with an annealing refinement. For every cell of
a region it draws a new site from a window of at least one tile each way
around the cell's position, with the position first clamped into the
bounding box of the region's sites, and draws again, without bound, until
the site lies in the region. A swap with an unconstrained cell can leave a
constrained cell outside its region; in every routed seed of the release
run of f87ee90, 66 to 100 constrained cells ended up to five tiles outside
their regions (``scripts/region_escapes.py``). Outside a rectangle, the clamp
puts the window on the rectangle's edge and the cell finds its way back. A
region with a hole in its bounding box has no such protection: once the
window has shrunk to one tile, a cell that swaps have carried more than one
tile into the hole never finds a site and the placer never ends. The central
region of f87ee90 was an L around a rectangle of the SYNC generator's own
and the control region, and its bounding box (columns 46 to 85, rows 2 to
93) held 1,043 tiles more than one tile from its own logic. Seed 3 of that
netlist stalled in this search with the window at columns 49 to 51, rows 30
to 32, inside the SYNC generator's rectangle and two rows above the central
region's strip of columns 46 to 57 (``runs/pnr-19-region-window``).

Therefore the pre-place script gives nextpnr only the rectangles of a region
that hold logic sites, and binds the block RAMs and multipliers to sites of
all its rectangles without a region constraint. ``make constraints`` fails a
region whose logic rectangles leave a tile of their bounding box more than
one tile from a logic site of the region, and a rectangle with no logic,
block RAM or multiplier site. The check was seen to fail on the central
region of f87ee90 and on a planted empty rectangle (``tests/unit/constraints``).
Every region passes: the ports and the master region are single rectangles;
the holes of the central region's bounding box are column 47 in rows 2 to
32, next to column 48; and those of the control region are row 82, which
has no logic, and column 45 in rows 71 to 73, next to column 46.

The SYNC generator lost its own rectangle for this. With the central
region's logic cut to columns 58 to 85 and the strip of columns 46 to 57
left to no region, the static placer's legalisation did not finish within
25 minutes on seven of eight seeds, and on the eighth it added 220,672 to
the wirelength, against 116,312 to 126,385 on eight seeds of the present
table, and the router took four times as long
(``runs/pnr-19-region-window``). The solver places without regard to
regions, and in seed 1 of f87ee90 that strip held 2,985 cells, among them
922 LUTs and 322 flip-flops of the builders and 733 flip-flops of the record
pipes.

Anchors
-------

nextpnr's static placer solves the whole design without regard to regions and
then searches outward from each cell's solved position for a legal site in
its region. With the regions alone, the solver left every port stretched
between its pins and its builder and the search did not finish in 50 minutes
(``runs/pnr-05-side-stages``). The pre-place script therefore binds the block
RAMs and multipliers of every region first, each to the free site of its
rectangles nearest the region's anchor point, before placement starts. The
solver then places each unit around its own block RAMs, and legalisation
takes seconds. Each row of the regions table gives the anchor point of the
units that it lists, and a row without one takes the centre of the region's
first rectangle. The central region is anchored at (65, 12), under the RGMII
pins, and the control region at (57, 85), toward the flash pins. Within a
region the block RAMs are bound in the order of the cell names. In the
release run of 3717584, builder 0 and framer 0 took the 16 sites of row 22
next to the anchor; MAC 0, builder 1 and seven block RAMs of framer 1 took
row 46, one of them at column 46; and the last of framer 1 took row 70.

A table that anchored the builders in row 46 and the framers in row 22, with
the SYNC generator between rows 25 and 47, stalled nextpnr's annealing
refinement on seven of eight seeds (``runs/pnr-09-builder-anchors``,
``runs/pnr-10-builder-slice``) and was withdrawn. Its central region
reached around the SYNC generator's rectangle, and the region shape check
fails on that table too (921 tiles of the central region's bounding box more
than one tile from its logic). Those runs were not repeated.

Boundary cells
--------------

The packer keeps some cells together in one slice or run of slices: a carry
chain, a LUT with the flip-flop that it feeds on DI, and the write port of a
distributed RAM with its LUTs. Such a cluster that contains cells of two
regions, or of a region and the unconstrained glue, is left free, because no
placement inside both regions satisfies it. Every other fabric cell is
constrained to its unit's region, also when it drives or reads a net of
another region. A path between two regions therefore leaves one region and
enters the other at the cells that the RTL puts there, which is a register
on every path listed below. Chain ends that the packer adds without a
hierarchy name follow the rest of their chain. Cells with a fixed bel, such
as the I/O logic, are not constrained.

Before ``runs/pnr-08-every-unit`` the pre-place script freed every cell that
shared a net of up to 32 users with another region, about 9 % of a port. The
placer then moved a port's relay logic and the builders' port selection
toward the other end of their nets, which turned single crossings into paths
from a port to the centre and back (``runs/pnr-07-receive-register``).

Fill
----

Every region must be at most 75 % full in release one, in LUTs and in EBR,
by estimate and as synthesized (design review DR-03). The field upgrade grows
every unit by a tenth at most and keeps this region table unchanged, so after
the upgrade every region must be at most 82.5 % full, which is 1.1 times the
release-one limit. A region that meets the 75 % rule therefore meets the
upgrade's limit, and the table shows the margin. ``make constraints`` checks
the estimates against the regions. ``make pack`` checks the synthesized units
against both limits and fails on a region above either, with the tenth taken
as a whole number of LUT4 below one tenth of the unit, and ``make synth``
prints the same fill table. The measured figures are from
the synthesis in the release run of commit 3717584 (``runs/release-4``),
whose netlist is that of f87ee90.

.. list-table::
   :header-rows: 1

   * - Region
     - LUT estimate, fill, +10 %
     - LUT4 synthesized, fill, +10 %
     - EBR estimate, fill, +10 %
     - EBR synthesized, fill, +10 %
   * - master
     - 2,500, 59.9 %, 65.9 %
     - 3,070, 73.5 %, 80.9 %
     - 2, 25.0 %, 27.5 %
     - 0, 0.0 %, 0.0 %
   * - port0
     - 1,800, 55.4 %, 61.0 %
     - 2,288, 70.4 %, 77.5 %
     - 4, 66.7 %, 73.3 %
     - 4, 66.7 %, 73.3 %
   * - port1
     - 1,800, 55.4 %, 61.0 %
     - 2,251, 69.3 %, 76.2 %
     - 4, 66.7 %, 73.3 %
     - 4, 66.7 %, 73.3 %
   * - port2
     - 1,800, 56.8 %, 62.5 %
     - 2,265, 71.5 %, 78.6 %
     - 4, 44.4 %, 48.9 %
     - 4, 44.4 %, 48.9 %
   * - port3
     - 1,800, 56.8 %, 62.5 %
     - 2,255, 71.2 %, 78.3 %
     - 4, 40.0 %, 44.0 %
     - 4, 40.0 %, 44.0 %
   * - port4
     - 1,800, 53.8 %, 59.2 %
     - 2,287, 68.4 %, 75.2 %
     - 4, 44.4 %, 48.9 %
     - 4, 44.4 %, 48.9 %
   * - port5
     - 1,800, 53.8 %, 59.2 %
     - 2,262, 67.6 %, 74.4 %
     - 4, 40.0 %, 44.0 %
     - 4, 40.0 %, 44.0 %
   * - port6
     - 1,800, 53.8 %, 59.2 %
     - 2,266, 67.8 %, 74.5 %
     - 4, 44.4 %, 48.9 %
     - 4, 44.4 %, 48.9 %
   * - port7
     - 1,800, 56.4 %, 62.0 %
     - 2,259, 70.8 %, 77.8 %
     - 4, 40.0 %, 44.0 %
     - 4, 40.0 %, 44.0 %
   * - port8
     - 1,800, 53.6 %, 58.9 %
     - 2,262, 67.3 %, 74.1 %
     - 4, 50.0 %, 55.0 %
     - 4, 50.0 %, 55.0 %
   * - port9
     - 1,800, 56.4 %, 62.0 %
     - 2,252, 70.6 %, 77.6 %
     - 4, 50.0 %, 55.0 %
     - 4, 50.0 %, 55.0 %
   * - port10
     - 1,800, 51.1 %, 56.2 %
     - 2,254, 64.0 %, 70.4 %
     - 4, 50.0 %, 55.0 %
     - 4, 50.0 %, 55.0 %
   * - port11
     - 1,800, 53.8 %, 59.2 %
     - 2,257, 67.5 %, 74.2 %
     - 4, 50.0 %, 55.0 %
     - 4, 50.0 %, 55.0 %
   * - port12
     - 1,800, 53.6 %, 58.9 %
     - 2,269, 67.5 %, 74.3 %
     - 4, 50.0 %, 55.0 %
     - 4, 50.0 %, 55.0 %
   * - port13
     - 1,800, 56.4 %, 62.0 %
     - 2,259, 70.8 %, 77.8 %
     - 4, 50.0 %, 55.0 %
     - 4, 50.0 %, 55.0 %
   * - port14
     - 1,800, 53.6 %, 58.9 %
     - 2,263, 67.4 %, 74.1 %
     - 4, 50.0 %, 55.0 %
     - 4, 50.0 %, 55.0 %
   * - port15
     - 1,800, 56.4 %, 62.0 %
     - 2,258, 70.7 %, 77.8 %
     - 4, 50.0 %, 55.0 %
     - 4, 50.0 %, 55.0 %
   * - central
     - 11,500, 59.2 %, 65.1 %
     - 8,545, 44.0 %, 48.4 %
     - 42, 72.4 %, 79.7 %
     - 34, 58.6 %, 64.5 %
   * - control
     - 2,500, 43.2 %, 47.5 %
     - 4,227, 73.1 %, 80.4 %
     - 4, 44.4 %, 48.9 %
     - 3, 33.3 %, 36.7 %

The right-hand ports take three columns from the central region (columns 86
to 88) and the four row-82 block RAM sites of columns 69 to 75 from the
control region, so that the central region keeps the block RAM sites it needs. The room is
for the narrow-eye training of the ports, which added about 125 LUT4 to every
port and filled the earlier right-hand rectangles to 78.1 %. That version was
withdrawn (``runs/pnr-15-placement-stall``), and the training rule of release
one adds about 40 LUT4 to every port (``runs/port-train-56``). The master
region is the fullest as synthesized, at 73.5 % and 80.9 % after the
upgrade's tenth, and the control region follows at 73.1 %, after the board
identity added about 500 LUT4 to the control unit. The control region takes column 45
of the rows of port 7 and column 77 from the central region for this. The
master region was widened by two
columns when the tree fixes grew the master receiver to 2,849 LUT4, which
had filled its earlier rectangle (columns 2 to 17) to 76.8 %. A block RAM is
not divisible, so a unit that grows by a tenth keeps its block RAM count
when it has fewer than ten. The ``reg_bridge`` instances, the side stages,
the reset copies and the crossing logic are small and are left
unconstrained.

The placer counts logic cells, which include the carry entry cells that the
packer adds, not LUT4 positions. In ``runs/pnr-14-comma-class`` the master
region held 3,166 logic cells in 4,176 (75.8 %), the control region 4,551 in
5,784 (78.7 %) and the ports up to 2,436 in 3,024 (80.6 %, port13). No run
has placed a region at the upgrade's 82.5 %. Over the whole device the image
of f87ee90 packs into 56,984 logic cells of 83,640 (68.1 %). nextpnr's static
placer fills each cell type with spacers up to 70 % of its sites and did not
converge on a netlist above that (``runs/pnr-17-spacer-target``), so the
upgrade's tenth on every unit, about 62,700 logic cells, cannot be placed by
it as the flow stands.

Paths across regions
--------------------

The ports of both sides converge on the centre at clk_lane. No path may run
from a port to the centre and back in one cycle, because such a path crosses
the die twice. Every handshake and selection between a port and a central
unit was checked for this, with the result below.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers between the regions
   * - relay request and take
     - The hub offers a request from registers. The port takes an offer once
       and reports the take with a registered pulse, which the hub registers
       again before it withdraws the offer (control chapter).
   * - relay response
     - Port registers to the hub's per-side selection registers.
   * - record queues and the builders' round-robin selection
     - ``record_pipe`` registers every head, word and grant between a port and
       its builder, one stage each way, and is placed in the central region.
       A builder selects among the pipe registers and grants from a register
       of its own (datapath words chapter).
   * - timing broadcast, window assignment and lane reset
     - One register per side (``side_stage``) and one on entry to every port,
       in one direction only.
   * - fast commands and the ports' room
     - Commands take the registers of the timing broadcast. Every port returns
       its room flag from a register, ``side_stage`` registers the AND of its
       eight ports, and ``sync_gen`` reads the two side registers.
   * - stream and port resets
     - Every port keeps four reset registers, every record pipe a reset copy,
       and every builder, framer and MAC copies of its own.
   * - status reads
     - ``stat_field`` passes the side register and one in the port, and the
       port returns its word from a register, which ``lane_regs`` registers
       per side.
   * - link state, retrain and the master status word
     - One direction each, from a register.

A further register stage on the timing broadcast must be added equally on
both sides and subtracted from the scheduling margin of the fixed-latency
chapter.

Earlier floorplans
------------------

The first floorplan had one region per side for the ports. At the first place
and route the synthesized units did not fit it (design review DR-27), and
after it was widened nextpnr could not legalise it (DR-30): the static
placer did not finish its search, the HeAP placer stopped with an unplaceable
cell on the central region's boundary and took 583 s for each iteration
without regions, and the annealing placer did not finish its initial
placement. Without regions the ports stretched across the die and clk_lane
reached 81.53 MHz.

Up to ``runs/pnr-07-receive-register`` the master receiver, the phase loop
and the clocking had no region, because the left ports filled both columns
of the left edge in four bands of two, and the placer put them near the
centre. The present partition gives the master region the upper left corner
and moves the central region four columns to the right, which the right-hand
ports give up (``runs/pnr-08-every-unit``).
