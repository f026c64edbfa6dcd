# Release verification runs

The release runs are make targets in `mk/release.mk`: `fourstate`, `gatesim`,
`coverage` and `sim-full`. Each calls its script under `scripts/` and fails
when a tool, file or report section is missing. The runs below were made on
the shared build machine while other jobs were running, so the wall-clock
times are only a rough guide.

| Command | Result | Wall clock |
|---|---|---|
| `make fourstate` at 9710543 | PASS, no X or Z on 130 signals | 44 s |
| `make fourstate-plant` | both planted X reported | 91 s |
| `make gatesim` at 9710543 | PASS, netlist equal to the RTL at the pins, 396,066 characters | about 20 min from an empty build |
| `build/gatesim/obj/Vtb_gatesim +master_held +timeout_us=700` | FAIL as intended | 147 s |
| `COVERAGE_JOBS=3 make coverage`, all 22 lines of the list, RTL of 89e5955 | FAIL: 92.4 % (threshold 90 %), `ppm_plus` seed 3 fails `endpoint_echo_model` (not run) | 54 min |
| `make -f mk/release.mk sim-full` | not run | |
| `make fourstate` at 1f8b735 (RTL of 4a78a5d), with the implicit-net check | FAIL, Icarus makes implicit nets of `UDP_DATA_BASE` and `s` | 1 s |
| `FOURSTATE_RTL=build/rtl-fixed make fourstate` at 1f8b735, RTL of 4a78a5d with the proposed change | PASS, no X or Z on 152 signals | 35 s |
| `FOURSTATE_RTL=build/rtl-fixed make fourstate-plant` at 1f8b735 | all three planted X reported | 2 min 30 s |
| `FOURSTATE_RTL=build/rtl-fixed make fourstate-resets` at 1f8b735 | PASS, 13 windows after soft resets, relocks and a second board reset | 1,581 s |
| `make gatesim` at 67f85ff (RTL of 4a78a5d), without a block RAM model | FAIL, one frame with TX_ER on each Ethernet port | 143 s run |
| `make gatesim` at 7d6cbe1 (RTL of 4a78a5d), with `tests/gatesim/DP16KD.sv` | PASS, netlist equal to the RTL at the pins, 396,066 characters and 176 frames | about 11 min with the netlist kept |
| `make gatesim-eth` at 7d6cbe1 (RTL of 4a78a5d) | PASS, `smoke` seed 1 with `check`, 180 datagrams | 354 s build, 682 s run |
| the same build, `reset_eth` 6, `reset_lane` 7, `control` 10, `reset_rx` 9, `flash_corrupt` 12, `control_cases` 13 | PASS each | 17 to 38 min each |
| `COVERAGE_JOBS=2 make coverage` at 4a78a5d | FAIL: 92.4 % (threshold 90 %), only `ppm_plus` seed 3 fails | 51 min |
| `scripts/unit_test.sh ecp5_models` | PASS | 13 s |
| `scripts/unit_test.sh master` | PASS | 29 s |

## Stray control characters at a gearbox delay change

After 6b3c3b7 registered the broadcast inputs of every port and took four
bits off `latency_bits`, `tests/tb/run.sh smoke 1` failed: the endpoint
models of ports 13 and 14 reported "echo reply missed its bit" at 122.65 us
and 129.05 us, during training, while every SYNC latency check passed.
With the compensation set to zero, every echo check passed.

Port 13 was traced with probes that were not committed. It programmed an
advance of 23 bits at 118.6 us, and at the next SYNC its gearbox delay went
from 9 to 6 bits, cutting 3 bits out of the idles just before the K28.1.
Endpoint 13, still at its old character phase, decoded the word across the
cut as a K28.6, then a code error, realigned on the next comma, and its
answer to the echo request that was never sent missed its own character
grid. The cut landed 6 or 4 bits, less the old delay, past an old character
boundary, depending on the frame phase of the SYNC, so whether a port hits
it depends on the latency residue modulo the 20-bit frame and on its cable.

| Design | Run | Result |
|---|---|---|
| 707a6d2, before the change, `LATENCY_BITS` 636 | smoke 1 | fails like 6b3c3b7, ports 13 and 14 |
| 707a6d2, `LATENCY_BITS` 644, 648, 652 | smoke 1 | pass |
| e6a77f7, unfixed | smoke 2, smoke 3, retrain 1 | fail, port 13 after every retrain |
| 7e2e8f2, splice fix | smoke 1, 2, 3; retrain 1; resets 1 | pass (64, 64, 64, 200 and 704 echoes) |

Of 360 cases of cut size, cut position and idle disparity, 58 decode as a
control character and none do when the cut is within one bit of an old
character boundary. The fix (7e2e8f2, design review DR-29) takes the new
delay only in such a cycle, 12 to 41 bits before the K28.1. The unit test of
the port now steps a lone transmitter through all 20 latency residues and
advances 0 to 19 and back (801 SYNCs); it found 146 stray control characters
before the fix and none after. Not covered: the sweep's tick is always at
frame phase 0, and a REG_REQ that ends within 11 bits of the SYNC can still
be cut in the timeslot where a port leaves link-up.

## ODDRX2F model and the master unit test

The master unit test had stopped taking its upstream from the ODDRX2F model
because single bits went missing after a lane reset (seed 2, at 3622.8 us).
The old testbench was rebuilt and the failing point traced. The testbench had
connected the model's RST to `rst_lane`, which clock_core asserts
asynchronously when a lane reset starts. The model cleared its output at once,
in the middle of a K28.5, while the receiver's `locked`, which the upstream
check is gated with, fell only at the next clk_lane edge. The character was
cut short, not shifted.

```
MON 3622809.6840 eclk=1 clk=1 rst=0 q=0 word=0001 shift=0101 locked=1 soft=1
MON 3622811.1420 eclk=1 clk=1 rst=1 q=0 word=0000 shift=0000 locked=1 soft=1
FAIL: upstream code 0001111100 not valid (at 3622.815 us)
```

In the design, `lvds_tx_lane` resets its ODDRX2F with `rst_gear`, which the
lane sequence raises only after `rst_lane` and releases while the edge clock
is stopped. With RST on `rst_gear` the old testbench passes with the model in
the loop.

| Testbench RST | ODDRX2F model | Seeds | Result |
|---|---|---|---|
| `rst_lane` | before | 2 | FAIL at 3622.815 us |
| `rst_lane` | after | 2 | FAIL at 3622.815 us, same cause |
| `rst_gear` | before | 1 to 6 | PASS |
| `rst_gear` | after | 1 to 6 | PASS |

The model itself had an ordering hazard of its own. It loaded its shift
register from the SCLK-side word at the ECLK edge that coincides with the
SCLK edge, so the result depended on whether the simulator updated SCLK or
ECLK first in that time step. IDDRX2F had the same hazard in the other
direction. Both now hand the word across at the ECLK falling edge before the
SCLK edge, where SCLK and the word are stable. A phase step shortens one ECLK
low phase by 208 ps, and the bit driven in it is shorter by the same amount.
Every latched word still leaves exactly once, four bits per SCLK cycle.

The ecp5_models unit test gained two cases. One runs ODDRX2F and IDDRX2F on
the PLL model's CLKOP through ECLKBRIDGECS, ECLKSYNCB and CLKDIVF, with a
CLKOP step every 150 to 400 ns in either direction and twelve stop, reset and
restart sequences placed close to a step, and compares every pad bit with the
words latched. The other drives two identical pairs from clocks that differ
only in the order of the SCLK and ECLK updates.

| Case | Verilator, old models | Icarus, old models | Verilator, new | Icarus, new |
|---|---|---|---|---|
| stepped and restarted gearing (12 segments) | PASS | PASS | PASS | PASS |
| ODDRX2F update order | PASS | FAIL, 227 of 400 samples | PASS | PASS |
| IDDRX2F update order (new ODDRX2F) | PASS | FAIL, 383 of 400 samples | PASS | PASS |

Verilator happens to order these updates safely. Icarus, which the
four-state run uses, does not.

## Four-state run

`make fourstate` builds `tests/fourstate/tb_fourstate.sv` with the RTL and
the primitive models in Icarus 13 and runs it twice, with random bits and
with a held line on the master input. Endpoint lines are low, and the RGMII
receive clocks run with idle data. The check window opens 2 us after
`rst_ctrl`, `rst_lane`, `rst_gear`, `rst_eth_tx` and every local copy of
them (the side stages, the reset registers of every port and record pipe,
and the lane and transmit copies of each Ethernet stream) have been
released, and it lasts 10 us. Every signal of the watch list is sampled
every nanosecond in it.

The watch list has 130 entries, the 19 top-level outputs and 111 internal
signals (126 before the per-unit stream reset copies of 6f04b50, which passed
as well). The record stream redesign removed `rec_ready`, which had stopped
the bench from building, and the list now follows the present top level.

| Group | Signals |
|---|---|
| clocking and resets | the four domain resets, `soft_rst_lane`, `soft_rst_eth`, `step_req`, `step_advance`, `step_busy`, both PLL locks, `grid_ok`, `grid_fail`, `grid_fail_lane` |
| reset copies | `rst_port_lane` and the four reset copies inside every port, the builder, framer and MAC reset copies of both streams |
| master and SYNC generator | `sync_valid`, `master_fc_valid`, `assign_valid`, `echo_seen`, the four master states, `frame_phase`, `slot_tick`, `fc_valid`, `fc_reg_valid` |
| side stages | `side_rst`, `side_frame_phase`, `side_slot_tick`, `side_fc_valid` and `side_assign_valid` of both sides, and the registered `slot_tick`, `fc_valid` and `assign_valid` inside every port |
| ports | `port_assign_valid`, the relay handshakes, `port_link_up`, `port_retrain`, and the input and output delay controls of all sixteen lanes |
| record stream | `head_valid`, `rec_grant`, `rec_valid`, `rec_last` on the port side of `record_pipe` and the `queue_` copies on the builder side |
| builders, framers and MACs | the timeslot and frame handshakes, `rx_valid`, `tx_ready` and `link_ok` of both streams, `eth_link_ok` |
| control | the control packet and reply handshakes, the lane window and relay handshakes, `ctrl_assign_valid`, `cfg_update`, `phy_mdio_oe`, `qspi_dq_oe` |

`make fourstate-plant` copies the RTL once per planted fault, deletes one
reset assignment in the copy, runs both master modes on it, and passes only
when each run reports the expected signal.

| Run (commit 5385a60, RTL of 5c7224a) | Resets released | X or Z found | Wall clock |
|---|---|---|---|
| master noise | 7.241 us | none of 126 | 22 s |
| master held | 7.241 us | none of 126 | 21 s |
| planted, `grid_fail` reset removed in clock_core | 7.241 us | `grid_fail`, `grid_fail_lane` | 46 s for both |
| planted, `head_valid` reset removed in port_records | 7.241 us | `head_valid`, `queue_head_valid` (all 16 bits) | 43 s for both |

```
X: head_valid is xxxxxxxxxxxxxxxx at 9.241 us, 2.000 us after the resets were released
X: queue_head_valid is xxxxxxxxxxxxxxxx at 9.241 us, 2.000 us after the resets were released
2 of 126 watched signals had X or Z bits in the window
```

No unknown value was found on the design. The release moved from 7.181 us
to 7.241 us because the window now waits for the last reset copy.

A first attempt at the second planted fault removed the reset of the
descriptor read pointer in port_records instead, and the run passed. The
pointer stays X, but it reaches the head only through `if (desc_read)`, and
a simulator takes the else branch of an unknown condition, so `head_valid`
stays 0. The run therefore cannot show an unknown value that reaches a
control signal only through an `if` or `case` condition. Registers with an
initial value (the `sync_bit` stages and the toggles of `step_sequencer`,
`reg_bridge` and `grid_check`) start at that value in Icarus as in the
device, so a missing reset on them cannot be seen either, and a register
that reloads from a reset input every cycle is flushed before the window
opens. Only the board reset was run. The lane and Ethernet soft resets and
a relock of PLL_LANE after the window are not covered.

### Implicit nets in Icarus

The first run of `make fourstate-resets` on the RTL of 4a78a5d reported
`eth0_txd` and `eth1_txd` unknown in every window in which datagrams were
sent, and never in the windows in which the lanes were held in reset. The
RGMII frames decoded in a debug copy of the bench carried an unknown UDP
source port and so an unknown FCS. The bench of that run, before 1f8b735,
printed the value column empty:

```
X: eth0_txd is   at 433.579 us, 4.535 us after the resets were released (lock)
13 windows, 18 X or Z findings
```

The design is not at fault. Icarus 13 makes an implicit one-bit net of an
identifier that is named in a port connection expression when it is a package
constant imported in the module header or a genvar, so the four-state run
simulated another circuit. With `-Wimplicit` Icarus names both places:

```
rtl/framer/framer_sender.sv:69: warning: implicit definition of wire 'UDP_DATA_BASE'.
rtl/top/concentrator_top.sv:608: warning: implicit definition of wire 's'.
```

The first gives the X on the source port. The second makes `s == 0` unknown
in the `ctrl_rx_ready` and `ctrl_tx_valid` connections of both MACs, which the
bench does not exercise because it sends no control datagram. Verilator and
read_slang elaborate both as written. `scripts/fourstate.sh` now builds with
`-Wimplicit` and fails when Icarus reports an implicit net, so every mode of
the four-state run fails on the present RTL until it is changed. The change
proposed for the RTL, which was not made here, declares the two values as
local parameters before the instances:

| File | Proposed change |
|---|---|
| rtl/framer/framer_sender.sv | `localparam logic [15:0] SOURCE_PORT = UDP_DATA_BASE + 16'(STREAM);` and `.src_port (SOURCE_PORT)` |
| rtl/top/concentrator_top.sv | `localparam bit CONTROL = s == 0;` in the stream loop, and `CONTROL ?` in the two connections |

The runs below were made on a copy of the RTL of 4a78a5d with exactly this
change (`FOURSTATE_RTL=build/rtl-fixed`), which builds without a warning.

### Record buffer pointers

An unknown pointer that reaches control only through an `if` condition is
not seen at the handshakes, because the simulator takes the else branch. The
watch list therefore contains the record buffer pointers of every port
(`desc_read_ptr`, `desc_write_ptr`, `read_ptr`, `fetch_ptr`, `commit_ptr`,
`word_ptr`), the read enable `desc_read` and the reader states
(`head_loading`, `head_opening`, `read_valid`, `fetch_active`, `sending`),
and the pointers and `fetch` of both builders, which use the same pattern.
It also watches the receive resets of both MACs. The bench now sends the
in-band status of a link at 1000 Mb/s while the PHY is out of reset, so the
MAC receivers leave reset, and the window waits for them. The list has 152
entries.

`make fourstate-plant` gained a third fault, the reset of the descriptor read
pointer removed. On the corrected copy all three are reported in both master
modes, 2 min 30 s in all:

| Planted fault | Reported |
|---|---|
| `grid_fail` reset removed in clock_core | `grid_fail`, `grid_fail_lane` |
| `head_valid` reset removed in port_records | `head_valid`, `queue_head_valid` |
| `desc_read_ptr` reset removed in port_records | `desc_read_ptr`, `desc_read`, `read_valid` of all 16 ports |

`make fourstate` on the corrected copy passes in both modes with no X or Z on
the 152 signals, 18 s and 17 s.

### Soft resets and relock

`make fourstate-resets` builds the bench at `SLOT` 256 and sends SYNC and idle
characters from a small master transmitter in the bench
(`tests/fourstate/fourstate_master.sv`, 0 ppm, flags 0, rising numbers). After
the board reset it waits for the master lock and then applies each reset in
turn. Each step checks that the reset took effect, waits for every reset to
end, settles 2 us and samples the whole watch list every nanosecond for 5 us.

| Step | How it is applied | Check that it took effect |
|---|---|---|
| Ethernet transmit (CONTROL bit 2) | `soft_rst_eth` forced at the clock core for 320 ns | `rst_eth_tx` asserted |
| PHY 0 and PHY 1 (CONTROL bits 3 and 4) | `phy_reset_bits` forced for 2 us, so the bench drops the in-band link of that port | receive reset of that MAC asserted |
| port retrain (PORT_CONTROL bit 0) | `port_retrain` forced on all 16 ports for 10 ns | `retrain` seen by port 0 |
| lane (CONTROL bit 1) | `soft_rst_lane` forced at the clock core for 2 us | `rst_lane` asserted, master not locked |
| master relock | line held low for 12 timeslots, then back | `master_holdover` asserted |
| PLL_LANE loss of lock | the PLL model's lock forced low for 200 ns | `rst_lane` asserted 1 us later |
| board reset (clk_ctrl) | `rst_board_n` low for 1 us with the master running | |

Windows are taken after the board reset, after the first lock, after each
reset, after the lock that follows the lane reset, in holdover, after the
master relock, after the PLL_LANE loss and its relock, and after the second
board reset.

| Run (1f8b735, RTL of 4a78a5d with the change above) | Result | Wall clock |
|---|---|---|
| `FOURSTATE_RTL=build/rtl-fixed make fourstate-resets` at 1f8b735 | PASS, 13 windows, no X or Z on 152 signals | 1,581 s for 1,820 us |
| `make fourstate-resets` on the RTL of 4a78a5d as committed, before the implicit-net check | FAIL, `eth0_txd` and `eth1_txd` in 9 of 13 windows | 1,859 s |

The master locked 415 us after the board reset, 385 us after the lane reset,
389 us after it came back and 414 us after the PLL_LANE loss.

The Ethernet and lane resets are forced at the clock core's inputs, as the
top-level testbench does, and not written through a control packet, so the
path from the register write through the control engine's reply-then-reset
pulse is not in the four-state run (it is not covered by the line coverage
either). The clk_ctrl domain has no reset of its own, and the second board
reset stands for it. Only one master phase and 0 ppm were run.

## Netlist smoke test

`make gatesim` synthesizes the design as the synth target does (`read_slang`,
units kept as modules, `synth_ecp5 -nowidelut`) with `SLOT` set to the
testbench's 256 characters, writes `build/gatesim/netlist.v` with
`write_verilog -noattr`, and simulates it in Verilator with yosys's
`cells_sim.v` and `simcells.v` (for the six `$_TBUF_` cells), the project's
models of the primitives that `cells_sim.v` lacks, and a combinational
MULT18X18D model (`tests/gatesim/MULT18X18D.sv`, the only mode the netlist
uses). The testbench in `tests/gatesim/` drives the master model of the
top-level testbench on a direct link, leaves the endpoint lines low and the
RGMII receivers idle, and decodes all sixteen port outputs and the upstream.
A run passes when at least one port has sent three timed SYNCs whose numbers
the master sent, the count keeps rising over the next two timeslots, those
two timeslots of upstream carry at least 128 idles and no code error, and no
port has sent a code error after its own first timed SYNC.

The same testbench is then built on the RTL with every primitive model and
run twice, once from each start value of the grid check's clk_char divider.
Both RTL runs must pass, and every character decoded at the sixteen port
pins and the upstream, with its time to the picosecond, must be the same in
the netlist run as in one of them. Both traces are sorted by time and line
first, because the two simulations write characters that end in the same
time step in either order.

| Step | Result | Wall clock |
|---|---|---|
| synthesis | 39,544 LUT4, 41,473 TRELLIS_FF, 5,397 CCU2C, 101 DP16KD, 96 TRELLIS_DPR16X4, 3 MULT18X18D | 353 s |
| Verilator build of the netlist, `-O0`, three jobs | 714 MB of netlist source, 132 C++ files | 390 s |
| netlist run, 591 us | PASS | 118 s (5.0 us/s) |
| RTL build and two runs | PASS, divider at zero and at one | 22 s, build kept |
| comparison | netlist equals the RTL with the divider at one, 396,066 characters | |

The RTL is that of 5c7224a throughout. The netlist was synthesized by the
first run of the target, its testbench was built by the run at 4771d2d, and
the run at ffc33b0 reused both and took 142 s.

```
[578.0 us] 16 ports sent 3 timed SYNCs
port  0: 90 SYNC characters, 5 timed, 2 code errors, 0 after the first timed SYNC
upstream: 512 characters, 497 idles, 0 code errors in the last two timeslots
netlist equals the RTL with the divider starting at one, 396066 characters
PASS: gatesim
```

All sixteen ports behave alike. Their two code errors fall at 15.72 us in
the first characters after the lanes start, and the first timed SYNC of
every port is decoded at 564.931 us.

| Figure | Record of 3fa75d7 | 5c7224a |
|---|---|---|
| LUT4 | 45,836 | 39,544 |
| TRELLIS_FF | 37,521 | 41,473 |
| CCU2C | 8,018 | 5,397 |
| DP16KD | 101 | 101 |
| three timed SYNCs on a port | 540 us | 578 us |
| code errors per port, all before the first timed SYNC | 3 | 2 |
| comparison with the RTL | not made | equal |

The testbench needed no change for the side stages and the reset copies,
which keep their own modules in the netlist. The Verilator build was moved
from four jobs to three.

### Netlist against RTL

The first comparison, with one RTL run from the divider's value in the
source (zero), failed from the first character. The lanes of the netlist
left reset 1.075 us later (`rst_lane` released at 8.245 us instead of
7.170 us), so the RTL trace began with 731 characters, 43 on each line,
that the netlist trace lacked.

```
1,731d0
< 7306251 upstream Kbc
< 7318751 port0 Kbc
```

Probes that were not committed showed the cause. In the netlist, the first
grid check judged clk_lane not canonical, and the sequencer slipped it by
one edge clock and checked again. `grid_check` divides clk_char by two in a
flip-flop on the falling edge (`char_toggle`), and in the netlist simulation
that flip-flop toggles at time 0 without any clk_char edge, so it starts at
1 where the RTL starts at 0. An RTL copy with `char_toggle` starting at 1
reproduced all 396,066 characters of the netlist exactly. The same
inverted-clock cell alone does not toggle at time 0 in Verilator, so the
mechanism inside the netlist simulation was not traced further. The
testbench now sets the start value by `force` in the RTL runs and accepts
either, because on the device the value at the grid check depends on the
number of clk_char edges since configuration.

The two RTL runs show that the grid check accepts either clk_lane phase,
depending on the divider's polarity. The lanes end one edge clock (5 ns)
apart, and the loop's phase steps fall 5 ns apart. The SYNC characters at
the port pins and the echo replies on the upstream are at the same times in
both, so the port latency did not change. The upstream status message
(K28.2) leaves one character earlier with the divider at one. The clocks
chapter reads two ones per window as the canonical alignment and three as
clk_lane one edge clock late. Which count a clk_lane phase gives depends on
the divider's polarity, and clk_lane rises with clk_char at one of its five
edges in either phase, as the same chapter notes.

### Checks seen to fail

| Bad input | Result |
|---|---|
| `+master_held` on the netlist, 700 us, 147 s | FAIL, 108 SYNC characters and none timed on every port |
| one bit inverted on the port 5 line at 570 us, in an uncommitted copy of the testbench on the RTL | FAIL, 1 port sent code errors after its first timed SYNC |
| `LATENCY_BITS` 644 instead of 640 in a copy of the RTL, divider at zero | its own smoke run passes, and its trace leaves the RTL's at 14.666 us on every port |
| RTL with the divider at zero against the netlist | differs from the first character, as above |

Not covered: the full timeslot length of 2,048 characters, because the lock
takes tens of timeslots and so milliseconds of simulated time, the Ethernet
side, the endpoints' upstream, and resets after the first. Verilator has two
states, so the netlist run cannot show an unknown value, and the four-state
run is made on the RTL only. A run of the RTL testbench with Verilator's
random initial values failed because `master_flags` in the testbench
package has no initial value, so the master model sent untimed SYNCs. A
random start state of the design alone was not run.

### Block RAM model

The netlist simulation had no block RAM. The `DP16KD` module of the
installed `cells_sim.v` (yosys 0.69) declares the ports and parameters and
nothing else, so all 101 block RAMs of the netlist read zero, the port
decoders' table ROMs included. The cell check of the script accepted it,
because it only looked for a module of that name, and the earlier netlist
runs passed because nothing they checked reads a block RAM: the endpoint
lines were low and the RGMII receivers were held in reset by the in-band
status, so no datagram was sent.

The bench now sends the in-band status of a link at 1000 Mb/s, decodes the
RGMII transmit pins of both Ethernet ports into frames, writes every frame
with its start time to the same trace as the link characters, and fails when
a port sends no frame or a frame with TX_ER. On the stub the netlist sent one
frame on each port in 590 us, with TX_ER, a length of 32 payload bytes
instead of 64 and zero data, and then none:

```
24256000 eth0 87 error 55555555555555d5ffffffffffff025343000000080045... (payload 00)
eth0: 1 frames, 1 with TX_ER
FAIL: 1 frames with TX_ER on Ethernet 0
```

`tests/gatesim/DP16KD.sv` models the modes that the netlist uses (4, 9 and
18 bits on both ports, and 36 bits written on port A and read on port B,
without the output register, read before write), loads INITVAL at 18 bits,
and stops the run at time 0 on any other mode. `scripts/gatesim.sh` leaves every
module without an always or assign statement out of a copy of `cells_sim.v`,
prints their names, and takes the project's model for them. The model was
checked by a bench that is not committed (4,096 words of 4 bits written and
read back, no error) and by the comparison below.

| Run (7d6cbe1, netlist and RTL of 4a78a5d) | Result | Wall clock |
|---|---|---|
| synthesis | 39,593 LUT4, 41,573 TRELLIS_FF, 5,397 CCU2C, 101 DP16KD, 96 TRELLIS_DPR16X4, 3 MULT18X18D | 414 s |
| Verilator build of the netlist, three jobs | | 445 s |
| netlist run, 591 us | PASS, 88 frames on each Ethernet port, none with TX_ER | 148 s |
| RTL build and two runs | PASS, divider at zero and at one | 51 s |
| comparison | netlist equals the RTL with the divider at one, 396,242 lines (396,066 characters and 176 frames) | |

### Ethernet side on the netlist

`make gatesim-eth` (`scripts/gatesim.sh --eth`) builds the top-level
testbench with the Ethernet, host and flash models (as `TB_ETH=1` does) on a
copy of the netlist that declares a `SLOT` parameter for the testbench's
instance, and runs `smoke` with the Ethernet scenario `check`, seed 1. The
scoreboard compares every datagram with the reference model, and the
endpoints, their upstream and the relayed control traffic are in the loop.

It fits easily in memory and time. The Verilator build at `-O0` with three
jobs took 354 s with a largest process of 3.6 GB, and the run took 682 s for
603 us of simulated time (0.89 us/s) with 32 MB resident. The same scenario
on the RTL (`TB_ETH=1 tests/tb/run.sh smoke 1` with `+eth_scenario=check`)
took 62 s.

| Figure (`smoke` seed 1, `check`, 7d6cbe1 with the RTL of 4a78a5d) | RTL | netlist |
|---|---|---|
| result | PASS | PASS |
| datagrams compared with the reference model | 182 | 180 |
| records present, stream 0 and 1 | 527, 536 | 519, 528 |
| endpoint echo checks, endpoint windows | 64, 136 | 64, 136 |
| SYNC latency checks, SYNCs matched | 176, 1,095 | 176, 1,079 |
| upstream STATUS messages | 9 | 8 |

The netlist's lanes leave reset 1.075 us later, as above, so within the same
603 us it completes one timeslot less on each stream.

More Ethernet scenarios were run on the same build, by starting
`build/gatesim/eth/obj/Vtb_top +scenario=smoke +seed=N +verilator+seed+N
+eth_scenario=NAME` directly, as the list of Ethernet scenarios pairs them:

| Scenario, seed | Result | Datagrams | Simulated | Wall clock |
|---|---|---|---|---|
| `reset_eth`, 6 | PASS, `eth_reset_loss_flag` and `eth_reset_identification` passed | 258 | 859 us | 1,034 s |
| `reset_lane`, 7 | PASS | 340 | 1.0 ms | 1,338 s |
| `control`, 10 | PASS, 32 control replies, 20 relay checks and 10 flash commands judged | 572 | 2.0 ms | 2,280 s |
| `reset_rx`, 9 | PASS, `rx_reset_once` 12 and `rx_reset_reply` 11 times | 305 | 1.0 ms | 1,163 s |
| `flash_corrupt`, 12 | PASS, `flash_corrupt_reported` and `flash_golden_unchanged` passed | 354 | 1.2 ms | 1,336 s |
| `control_cases`, 13 | PASS, all 15 checks of the Murphi counterexample cases | 534 | 2.0 ms | 1,998 s |

The first three ran at the same time on the build of 7d6cbe1 and the others
on that of 4323f6d, which has the same netlist and testbench. `make
gatesim-eth` at 4323f6d built once more in 359 s, passed `check` again in
659 s, and on a second call found its build up to date. On the stub block RAM
the same run failed from the first datagram with `eth_tx_error` and `eth_fcs`
on both ports (1,965 s until it was stopped).

Not covered on the netlist: the other Ethernet scenarios (errors, endpoint
and link loss, the control reset, the interrupted flash update), other
seeds, the full timeslot length, and a comparison of the netlist with the RTL
at the pins in this testbench, which writes no trace. Only the scoreboard's
comparison with the reference model judges it.

## Line coverage

`make coverage` builds the top-level testbench as `tests/tb/run.sh` does at
`SLOT` 256, with `--coverage-line` and a main loop in which `$fatal` and a
wall-clock time-out end the run without aborting, so every run writes its
coverage. It runs the scenarios of `tests/tb/coverage_scenarios.txt`, merges
them with `verilator_coverage`, and counts the lines under `rtl/` that carry
a line-coverage point (statements and branch arms) in
`build/coverage/summary.txt`. The target fails below the threshold in the
list (90 %) and when any scenario fails.

The list holds nine link-side scenarios and thirteen with the Ethernet, host
and flash models. It was run with `COVERAGE_JOBS=3` on the RTL of commit
89e5955, in 54 minutes of wall-clock time including two builds of about
110 s each.

| Unit | Lines | Hit | Coverage |
|---|---|---|---|
| builder | 202 | 176 | 87.1 % |
| clocking | 224 | 198 | 88.4 % |
| common | 388 | 355 | 91.5 % |
| control | 876 | 744 | 84.9 % |
| framer | 261 | 245 | 93.9 % |
| mac | 703 | 619 | 88.1 % |
| master | 670 | 651 | 97.2 % |
| port | 2,110 | 2,043 | 96.8 % |
| sync | 96 | 86 | 89.6 % |
| top | 120 | 102 | 85.0 % |
| total | 5,650 | 5,219 | 92.4 % |

```
threshold 90.0%, 21 of 22 scenario runs passed
total line coverage of rtl/: 92.4 %
FAIL: coverage: 1 scenario runs failed
```

The coverage passes its threshold, but the target fails, because `ppm_plus`
seed 3 ends with `FAIL: required check endpoint_echo_model did not run`. The
same run fails the same way on the RTL of 4ae3bf7 without coverage. The
endpoint model judges an echo turnaround only when its clock recovery has
had no large phase error for a microsecond, and at +100 ppm the PLL steps
of this seed left no echo outside that interval, so the check is never
judged. Every other check of the run passes. The testbench was not changed.

An earlier run on the working tree of commit 2362733 had only the link-side
scenarios, because the Ethernet variant did not finish compiling, and gave
72.2 %.

### Run at 4a78a5d

`make coverage` was run again on the RTL of 4a78a5d, with `COVERAGE_JOBS=2`
and `TB_BUILD_JOBS=3` (the Verilator build jobs now come from `TB_BUILD_JOBS`
instead of a fixed four). It took 51 minutes of wall-clock time, including
the two builds of 133 s and 141 s. The list and the testbench were not
changed.

| Unit | Lines | Hit | Coverage |
|---|---|---|---|
| builder | 202 | 176 | 87.1 % |
| clocking | 224 | 198 | 88.4 % |
| common | 388 | 355 | 91.5 % |
| control | 876 | 744 | 84.9 % |
| framer | 261 | 245 | 93.9 % |
| mac | 703 | 619 | 88.1 % |
| master | 670 | 651 | 97.2 % |
| port | 2,111 | 2,044 | 96.8 % |
| sync | 96 | 86 | 89.6 % |
| top | 120 | 102 | 85.0 % |
| total | 5,651 | 5,220 | 92.4 % |

```
threshold 90.0%, 21 of 22 scenario runs passed
total line coverage of rtl/: 92.4 %
FAIL: coverage: 1 scenario runs failed
```

The only failed run is again `ppm_plus` seed 3, with
`FAIL: required check endpoint_echo_model did not run` after 94 s, so the
target still fails only on that run. Every other figure equals the run on
89e5955 except one more line in the port, which the receive register added.

### Run at 9d76e3c

`COVERAGE_JOBS=2 TB_BUILD_JOBS=2 make coverage` was run at 9d76e3c with no
change under `rtl/` or `tests/`, on the list of 23 runs. It took 40 minutes
of wall-clock time, with builds of 115 s and 300 s. `smoke` seed 10 with
`control` passes, and the line coverage is 93.1 %.

| Unit | Lines | Hit | Coverage |
|---|---|---|---|
| builder | 229 | 203 | 88.6 % |
| clocking | 224 | 198 | 88.4 % |
| common | 388 | 355 | 91.5 % |
| control | 949 | 817 | 86.1 % |
| framer | 255 | 239 | 93.7 % |
| mac | 703 | 669 | 95.2 % |
| master | 760 | 716 | 94.2 % |
| port | 2,114 | 2,048 | 96.9 % |
| sync | 99 | 89 | 89.9 % |
| top | 127 | 109 | 85.8 % |
| total | 5,848 | 5,443 | 93.1 % |

```
threshold 90.0%, 22 of 23 scenario runs passed
total line coverage of rtl/: 93.1 %
FAIL: coverage: 1 scenario runs failed
45 uncovered blocks, 166 points, 0 without a reason, 11 reasons unused
```

The target still fails, now on `master_loss` seed 7:

```
[1058494849] check master_echo_turnaround failed: turnaround 12099855.7 ps, expected 249990.8 ps
```

`tests/tb/run.sh master_loss 7` fails with the same line at 70b119c, before
the SYNC generator change, and at 9d76e3c, so the change did not cause it.
The run passed in the coverage run at 521ad57, before the tree fixes changed
the master receiver. A probe on the receiver's echo path at 9d76e3c, not committed,
shows a K28.6 decoded from the noise of the second loss while the receiver
was still locked, and the reply that followed:

```
[1046460417] MR echo_valid locked 1 pos 0 age 1      (the master's last request)
[1058310000] MR echo_valid locked 1 pos 0 age 1      (noise on the line)
[1058360000] MR echo_seen
[1058494849] check master_echo_turnaround failed: turnaround 12099855.7 ps, expected 249990.8 ps
[1058640000] MR state 0
```

The master model sends no request while its line is noisy, so the check
judged a reply to noise against the request of 12.1 µs before (design review
DR-54). The testbench was not changed. The eleven unused reasons are
those of ARP, which the `identity` scenario now sends, and one relay wait.

### Early SYNC after the reboot of `control`

The coverage run at 521ad57 failed on `smoke` seed 10 with `control`, the
only failed run of 23. The same run passes at dc24f2d and fails at 75e6bc5,
which registered the relay handshake and the builder's record word. The
board's epoch after the reboot held 11 SYNCs at every port, one of them
124.9 ns early with the number 0x59, so its mean was 11.4 ns low and
`latency_repeat` failed on all sixteen ports.

The run was repeated at 70b119c with a probe bound to `sync_gen` that was
not committed. The reboot is the CONTROL write of bit 0. The testbench
answers the falling `reboot_n` with a clk_ctrl reset at 1,240.16 µs, and the
lane reset that follows ends at 1,248.32 µs, so the flywheel restarts from
that instant. The master receiver locked again 570 µs later, and a flywheel
tick fell 100 ns after the lock, before the first SYNC of the master was
forwarded:

```
[1248315000] TR rst_lane 0
[1817786875] TR locked 1 holdover 0 frame 126
[1817886875] TR tick ts 00000059 flags 00 adj 19
[1819167486] check sync_ts_match failed: port 8 SYNC 00000059, master sent 4ac4b129
[1824286667] TR tick ts 4ac4b12a flags 02 adj 19
```

`sync_gen` set the untimed flag from `locked` alone, so that tick left with
the counter's number and its own time, flagged timed. At power-up the first
forwarded SYNC followed the lock by 120 ns, so only a lock that falls in the
120 ns before a tick gives the fault, about one relock in 50 at 256
characters per timeslot. The relay and builder registers moved the reboot
reply and with it the end of the reset, which put this seed's lock into that
window. The merge did not cause the fault, and neither did the relay.

The RTL is at fault, not the testbench: a SYNC whose number and time come
from the counter must not be marked timed, because an endpoint takes a timed
SYNC as the master's. Since 9d76e3c `sync_gen` keeps the untimed flag from
the lock until it has taken the first SYNC of the master (design review
DR-52, interface chapter). The sync unit test gained a tick between the lock
and the first SYNC, at power-up and after a relock. Before the change it
fails with `flywheel tick between the lock and its first SYNC is timed`,
and after it passes.

| Run | Commit | Epoch after the reboot, port 0 | Result |
|---|---|---|---|
| `tests/tb/run.sh smoke 10`, `control` | 75e6bc5 (earlier build) | 11 SYNCs, mean 1,568,353.9 ps | FAIL, `sync_ts_match`, `sync_latency`, `latency_repeat` |
| the same, with the probe | 70b119c | 11 SYNCs, one of them 0x59 | FAIL, the same checks |
| the same | 9d76e3c | 10 SYNCs, mean 1,579,713.5 ps | PASS |
| `scripts/unit_test.sh sync` | 70b119c RTL, new test | | FAIL |
| `scripts/unit_test.sh sync` | 9d76e3c | | PASS |

### Uncovered blocks

`scripts/coverage_uncovered.py` reads `build/coverage/merged.info` and lists
every uncovered block of the control unit, the flash updater and the MACs,
where a block is a run of uncovered line points with no covered point between
them. Each block takes its reason from `tests/tb/coverage_reasons.txt`, in
which a line gives a file, a pattern searched in the block's source text and
the reason. The script fails when a block has no reason, and `make coverage`
runs it after every coverage run and fails with it. `make coverage-uncovered`
writes the committed list, `runs/verification/coverage_uncovered.md`, which
says that it is generated. With one reason line removed, the script reported
`1 uncovered blocks have no reason` and failed, and it fails when the
coverage data are missing.

At 4a78a5d these units have 1,579 lines with a coverage point, of which 216
in 56 blocks are not hit. The reasons were found by reading each block
against the scenarios of the list. They were not confirmed by a run that
enters the block. They fall into a few groups:

| Group | Examples |
|---|---|
| request never sent by a scenario | ARP requests, MDIO commands, lane-domain register accesses (0x1000 to 0x1FFF), writes of the board and host addresses, CONTROL bit 2, the flash read command, reads of the page buffer |
| malformed or foreign input never received | frames for another MAC, IPv4 address or port, RX_ER, a damaged preamble, a frame over 1,522 bytes, unknown operation codes, bad sequence numbers, a flash command while busy |
| time-out or fault that never happens | flash status poll limit, relay and reply time-outs, a control datagram cut in delivery, a transmitter underrun or abort |
| boot count cases | a full boot count sector, a failed boot count |
| default arms of complete cases | unreachable |

Two of them are gaps worth closing: no control packet reaches a lane-domain
register, so the register window across `reg_bridge` and `lane_regs` is
exercised only by its unit test, and CONTROL bit 2 is never written, because
`reset_eth` forces `soft_rst_eth` at the clock core.

Since c55edb2 the `registers` Ethernet scenario closes three of these gaps.
It reads `MASTER_STATUS`, `SLOT_NUMBER` and `SLOT_COUNT` through control
packets, writes the read-only `SLOT_NUMBER`, reads `PORT_STATUS` and
`PORT_ROUND_TRIP` of all sixteen ports, writes `FAST_COMMAND`, runs an MDIO
read and write on each PHY, and writes `CONTROL` bit 2. Each result is
checked against the register chapter (`lane_register`, `lane_port_status`,
`lane_fast_command`, `mdio_command`, `control_eth_reset`). No PHY model
drives MDIO, so a read returns the pull-up's 0xFFFF and the PHY side of the
frame is not checked. ARP was already sent by the `identity` scenario, so
its reasons in `tests/tb/coverage_reasons.txt` were unused in the run at
9d76e3c and were removed.

| Run | Commit | Result |
|---|---|---|
| `TB_ETH=1 TB_PLUSARGS=+eth_scenario=registers tests/tb/run.sh smoke 15` | c55edb2 | PASS |
| the same on a copy with five planted faults: `SLOT_NUMBER` plus 3, port word bit 0 inverted, `FAST_COMMAND` never issued, MDIO read data inverted, `CONTROL` bit 2 ignored | c55edb2 | FAIL, each of the five checks fails (2, 16, 16, 2 and 2 failures) |
| `scripts/coverage.sh` on a list of this run alone, then merged with the 23 runs at 9d76e3c | c55edb2 | the run passes; 94.6 % of 5,848 lines merged (control 90.9 %, common 97.7 %, top 95.3 %) |

The full `make coverage` was not repeated with the new line. The merged
figure comes from `verilator_coverage` over the 24 coverage files and the
summary code of `scripts/coverage.sh`. The committed list of uncovered
blocks is written from that merge, with the reasons of the blocks that the
scenario now reaches removed and two new ones added, for the refusal of a
lane access during a lane reset and the read of `FLASH_IDENTITY`.

## Code errors at an edge visit

`eye_ends` seed 1 fails `port_code_errors`, because port 6 counts two code
or disparity errors while up (runs/release-link). It was run again at
70b119c and at 9d76e3c (`eye_ends` does not depend on the SYNC generator
change) with probes bound to port 6 and to the clock core's step sequencer,
which were not committed. Both runs counted the errors at the same times.

```
[956105000] ST phase_step rise
[956193542] PT tap 38 ctr 20 ... bits 1101          (1010 expected)
[956203542] PT tap 39 ctr 20 ... bits 0011          (0001 expected)
[956233542] PT tap 40 ctr 20 ... rv 1 k 1 d 9c ce 0 de 1 cnt 133
[956243542] PT tap 41 ctr 20 far 1 hold 0 ... cnt 134
[1096865000] ST phase_step rise
[1097008333] PT tap 32 ctr 13 far 0 hold 0 ... rv 1 k 1 d 7c ce 0 de 1 cnt 134
```

Each error is a K28.5 of the eye-tracking window decoded as K28.4 or K28.3
with a disparity error. It was sampled during an upper edge visit 18 or 19
taps above the sampling tap, 88 and 143 ns after the first step of a PLL
step group, and the raw bits were wrong for two cycles only. The same visit
put the upper edge about 25 taps above the sampling tap, because its probes
failed at 32 and 28 taps and passed at 24 taps. The step's transient therefore moved the upstream eye across
samples 6 to 8 taps inside the edge. Those samples are not held, because the
port holds the decoded stream only while the tap is more than 20 taps from
the sampling tap, so the broken characters were counted.

The cause is in the port and not in the testbench or the eye end. The links
chapter lets a port keep as little as 24 taps between its sampling tap and
an edge and a step transient move the eye by up to 17 taps, so any visit
sample from 7 taps out can fail on a clean line. The earlier run with the
eye moved by 50 taps counted its error at the same 956.2 µs for the same
reason. `port_link.sv` and `downstream_port.sv` were not changed (design
review DR-53). Two changes are possible.

| Change | Effect |
|---|---|
| leave code and disparity errors out of `stat_code_errors` and out of the error budget of `S_UP` from the start of a visit to four characters after its tap is back, as the master receiver does for its probe | the counted errors go, the window's hold and its timing margin stay as they are |
| hold from 7 taps out instead of 21 | every visit sample at risk is held, but the hold then runs from about cycle 14 to cycle 156 of the visit against a window in cycles 2 to 161, which leaves about 5 cycles of the 40 that the links chapter gives a late window |

The first is proposed. It was tried on a copy of 63b6ac5 that is not
committed: `port_link` raises a quiet flag while a visit is active or the
tap is off the sampling tap and for 23 cycles after, and both the error
budget and `stat_code_errors` skip errors under it. On that copy
`tests/tb/run.sh eye_ends 1` passes with `port_code_errors` 2 of 2, and
`eye_ends` seed 2 and `retrain` seed 1 pass. At 256 characters per
timeslot the quiet flag covers about a quarter of the time, at the full
length about a thirtieth, in which real line errors are not counted either.
The repository is unchanged, so `eye_ends` seed 1 still fails.
A broken K28.5 that happens to decode as another valid control character
would not be flagged by either change, and the port's upstream parser sees
it today as well.

## Full-length scenarios

`make sim-full` runs `smoke_full` with the Ethernet check, `ppm_plus_full`
with `full_rate`, and `endpoint_faults_full` through `tests/tb/run.sh`, and
prints from the summaries the fragments per port and, per Ethernet stream,
the datagrams, timeslots, records present, missing records, loss flags and
discarded timeslots. The testbench counts records but not bytes, so the
rate is given as the share of the expected records that arrived. A payload
byte count per stream in the scoreboard would give the rate in Mb/s.

It was not run. At the testbench's speed of a few microseconds of simulated
time per second, a full-length run needs hours. Its summary parser was
checked on an earlier `ppm_plus` and `full_rate` log.

## Ethernet-side scenarios

The list `tests/cases/eth_scenarios.txt` pairs every Ethernet scenario of the
top-level testbench with a link-side scenario and a seed.
`tests/tb/run_list.sh` runs it at `SLOT` 256 with three jobs, and every
datagram of every run is compared with the reference model. Only the `check`
line had passed before in a recorded run.

### First run

The list was run on 2c85b43. The last four DUT lines of it were built again
after the builder fix below had been committed, so they ran on e0b054e with
testbench edits that were committed later.

| Link side | Ethernet | Seed | Result | Datagrams | Build (s) | Run (s) | Failure in the summary |
|---|---|---|---|---|---|---|---|
| smoke | check | 1 | FAIL | 162 | 93 | 223 | `eth_stream_alive`, both streams silent |
| ppm_plus | full_rate | 2 | FAIL | 134 | 91 | 254 | `eth_stream_alive`, both streams silent |
| smoke | errors | 3 | PASS | 250 | 89 | 171 | |
| smoke | endpoint_loss | 4 | FAIL | 146 | 0 | 266 | `eth_stream_alive`, both streams silent |
| smoke | link_down | 5 | PASS | 262 | 0 | 172 | |
| smoke | reset_eth | 6 | PASS | 260 | 0 | 165 | |
| smoke | reset_lane | 7 | PASS | 340 | 0 | 199 | |
| smoke | reset_ctrl | 8 | FAIL | 1,136 | 0 | 922 | `endpoint_windows` |
| smoke | reset_rx | 9 | FAIL | 154 | 0 | 301 | `endpoint_windows` |
| smoke | control | 10 | FAIL | 326 | 0 | 545 | `endpoint_windows` |
| smoke | control_cases | 13 | FAIL | 550 | 89 | 331 | `endpoint_windows` |
| smoke | flash_interrupt | 11 | FAIL | 566 | 89 | 399 | `endpoint_windows` |
| smoke | flash_corrupt | 12 | FAIL | 396 | 67 | 290 | `endpoint_windows` |
| models | check | 1 | PASS | 14 | 115 | 7 | |
| models | control | 2 | PASS | 219 | 0 | 74 | |

Two faults of the design account for every failure.

### Stream stopped at the first lock

In seeds 1, 2, 4, 8, 9 and 10 both streams stopped sending datagrams about
530 us into the run, at the first timeslot after the board locked to the
master:

```
[729572983] check scoreboard_complete failed: port 0 fragment for 711fe460 (SYNC at 532071283) never appeared in stream 0
[846598106] check eth_stream_alive failed: stream 0: 0 of 2 timeslots checked after power-up
```

Probes on the builder of stream 0, which were not committed, showed the
cause. Before the lock the board numbers its timeslots from its own counter
(0x51 was the last one built). At the lock the counter is loaded from the
master, and every port's head record carried 0x711fe460 with the jump flag.
The builder orders timeslot numbers by their low 16 bits, and 0xe460 lies in
the half before 0x0051, so every head was discarded as stale, timeslot after
timeslot:

```
[536579167] B0 0 -> 1 port 0 hv 11111111 slot 00000051 last 0051 match 11111111 stale 00000000 tsready 1 tsvalid 0
   head 0 ts 711fe460 flags 20 len 80
[536669167] B0 1 -> 2 port 0 hv 11111111 slot 00000051 last 0051 match 00000000 stale 11111111 tsready 1 tsvalid 0
```

Whether a seed fails depends only on the master's random start number, and
six of the ten seeds run on 2c85b43 were affected (in seeds 8, 9 and 10 the
summary names `endpoint_windows`, which failed later). In e0b054e a head
whose record carries the jump flag or the SYNC's mismatch flag is never taken
as stale, because either flag marks a counter loaded from the master, whose
number may lie anywhere. The builder unit test now renumbers into that half once with the
jump flag and once with the mismatch flag. Without the fix it fails with
"renumbered slots: no word for 20,000 cycles, 300 words still expected", and
with it all 40 timeslots pass at both pipe depths. The data path chapter does
not yet state this exception to the stale-head rule.

### Messages at character 80

Every control and flash line failed `endpoint_windows`, and every relayed
access that followed was refused as unmapped. The master receiver masks
characters 16 to 83 (`MASK_LAST` in `master_msg_decode` is the end of the eye
window plus three), so a message that starts at character 80 is never parsed,
although the link chapter allows messages from character 80 on. In the traced
run (control_cases, seed 13) the ADDR_ASSIGN sent at the lock started there,
and the board never raised `assign_valid`:

```
[539579777] P3 master message started at position 80, 7 characters left
[539779769] P3 master message started at position 88, 3 characters left
```

The master receiver was not changed. A debug build with the mask ending at
character 79 decoded the same ADDR_ASSIGN at 539.85 us and passed
control_cases seed 13, but that is one run, and whether the eye probe can
disturb characters 80 to 83 was not examined. The alternative is to move the
first message character of the link chapter to 84. The failing lines stay in
the list. Six more lines run the same scenarios with `+master_message_gap=4`,
which makes the master model hold a message that would start in characters
80 to 83, so the control path behind the assignment is exercised as well.

The link-side `smoke` scenario sends ADDR_ASSIGN but did not require the
window check, so a run in which no endpoint got a window passed. Since
9ecadbd it requires `endpoint_window`, and every line built on `smoke`, the
short CI simulation included, fails until the master receiver is fixed.

### Sustained payload

The data path chapter asks for 100 Mb/s of payload per port on all sixteen
ports at once. In `full_rate` every endpoint sends 80 bytes per timeslot of
256 characters, and the scoreboard measures a window of 40 timeslots before
the full-rate timeslot. The window runs from the last datagram of its first
timeslot to that of its last, so the payload of the other 39 timeslots is
counted over whole timeslot periods, and a stream that falls behind makes the
span longer. `sustained_rate` fails below 100 Mb/s on any port. The figures
of `ppm_plus` seed 2 on d56b82f:

| Stream | Timeslots | Span (us) | SYNC to last datagram (us) | Payload per port (bytes) | Rate per port (Mb/s) |
|---|---|---|---|---|---|
| 0 (ports 0 to 7) | 39 | 249.576 | 14.574 to 14.582 | 3,120 | 100.010 on every port |
| 1 (ports 8 to 15) | 39 | 249.576 | 14.594 to 14.602 | 3,120 | 100.010 on every port |

The same scenario with `+endpoint_mbps=99.9`, on a build of the same sources
with passive probes added, failed `sustained_rate` on all sixteen ports at
99.907 Mb/s (stream 0) and 99.904 Mb/s (stream 1). Seed 5 on that build gave
100.010 Mb/s on every port as well. The margin is small. The master runs at
+100 ppm, so the endpoints offer 100.010 Mb/s, and the delay jitter of 8 ns
over the 249.6 us span is 0.003 %. At the nominal master rate the check would
be decided by that jitter. The full-rate timeslot that follows was absorbed
without a loss flag or a discarded timeslot. Only the shortened timeslot was
run, where one datagram of 782 bytes on the wire carries a timeslot, which is
98 % of the port, against 87 % at full length.

### Final run

The list was run on 9ecadbd, with the builder fix, the rate window and the
six lines with the message gap. The failed checks are taken from each
summary as `run_list.sh` now lists them (5f531d6), and the first failure is
the earliest failed check of the log.

| Link side | Ethernet | Seed | Master gap | Result | Datagrams | Build (s) | Run (s) | Failed checks | First failure |
|---|---|---|---|---|---|---|---|---|---|
| smoke | check | 1 | | FAIL | 182 | 95 | 122 | `endpoint_window` | no endpoint got a window |
| ppm_plus | full_rate | 2 | | PASS | 308 | 93 | 208 | | |
| smoke | errors | 3 | | FAIL | 250 | 91 | 167 | `endpoint_window` | no endpoint got a window |
| smoke | endpoint_loss | 4 | | FAIL | 290 | 0 | 183 | `endpoint_window` | no endpoint got a window |
| smoke | link_down | 5 | | FAIL | 262 | 0 | 173 | `endpoint_window` | no endpoint got a window |
| smoke | reset_eth | 6 | | FAIL | 260 | 0 | 178 | `endpoint_window` | no endpoint got a window |
| smoke | reset_lane | 7 | | FAIL | 340 | 0 | 201 | `endpoint_window` | no endpoint got a window |
| smoke | reset_ctrl | 8 | | FAIL | 1,392 | 0 | 812 | `endpoint_windows`, `ctrl_reset_once`, `relay_status`, `endpoint_window` | `endpoint_windows` at 737.8 us |
| smoke | reset_rx | 9 | | FAIL | 347 | 0 | 202 | `endpoint_windows`, `rx_reset_once`, `endpoint_window` | `endpoint_windows` at 705.8 us |
| smoke | control | 10 | | FAIL | 594 | 0 | 341 | `endpoint_windows` and seven relay and replay checks | `endpoint_windows` at 731.4 us |
| smoke | control_cases | 13 | | FAIL | 550 | 0 | 312 | `endpoint_windows`, `c3_once`, `c3_one_reply`, `c9_old_map`, `relay_status` | `endpoint_windows` at 737.8 us |
| smoke | flash_interrupt | 11 | | FAIL | 566 | 0 | 305 | `endpoint_windows`, `endpoint_window` | `endpoint_windows` at 718.6 us |
| smoke | flash_corrupt | 12 | | FAIL | 396 | 0 | 212 | `endpoint_windows`, `endpoint_window` | `endpoint_windows` at 699.4 us |
| smoke | control | 20 | 4 | PASS | 554 | 0 | 291 | | |
| smoke | control_cases | 23 | 4 | PASS | 538 | 0 | 280 | | |
| smoke | reset_ctrl | 28 | 4 | PASS | 1,284 | 0 | 656 | | |
| smoke | reset_rx | 29 | 4 | PASS | 301 | 0 | 141 | | |
| smoke | flash_interrupt | 21 | 4 | PASS | 510 | 0 | 262 | | |
| smoke | flash_corrupt | 22 | 4 | PASS | 356 | 0 | 183 | | |
| models | check | 1 | | PASS | 14 | 79 | 5 | | |
| models | control | 2 | | PASS | 219 | 42 | 61 | | |

Every failure of the final run comes from the message mask of the master
receiver. The six smoke lines without control traffic pass every Ethernet
check and fail only because their ADDR_ASSIGN reached no endpoint. The run
on d56b82f, before `smoke` required the window check, gave the same results
with those six lines passing. The remaining failed checks of the control and
flash lines follow from the missing windows, because every relayed access is
answered as unmapped. With the gap every control and flash scenario passes.
The whole list took 32 minutes of wall-clock time at three jobs.

### Second set of seeds

Because the builder fault showed only for some start numbers, every scenario
was run once more on 9ecadbd with seeds 101 to 113, from a list that is not
committed, and with the message gap on every smoke line. All 15 lines passed
in 17 minutes at three jobs, with 5,696 datagrams compared. `full_rate` seed
102 gave 100.010 Mb/s on all sixteen ports, with the delay from SYNC to the
last datagram between 14.574 and 14.602 us.

### After the master receiver fix

Commit 89e5955 ends the receiver's message mask at character 79, the last
character of the eye window, so a message may start at character 80 as the
link chapter allows. The eye probe finishes inside the window by the link
chapter's budget (152 of 160 cycles), and the mask had no other use. The
whole list then passed on 89e5955, 21 of 21 lines with 9,251 datagrams
compared, in about 30 minutes at three jobs:

| Link side | Ethernet | Seed | Plusargs | Result | Datagrams | Run (s) |
|---|---|---|---|---|---|---|
| smoke | check | 1 | - | PASS | 182 | 77 |
| ppm_plus | full_rate | 2 | - | PASS | 308 | 134 |
| smoke | errors | 3 | - | PASS | 250 | 111 |
| smoke | endpoint_loss | 4 | - | PASS | 290 | 133 |
| smoke | link_down | 5 | - | PASS | 262 | 123 |
| smoke | reset_eth | 6 | - | PASS | 260 | 121 |
| smoke | reset_lane | 7 | - | PASS | 340 | 166 |
| smoke | reset_ctrl | 8 | - | PASS | 1296 | 640 |
| smoke | reset_rx | 9 | - | PASS | 307 | 161 |
| smoke | control | 10 | - | PASS | 576 | 260 |
| smoke | control_cases | 13 | - | PASS | 536 | 244 |
| smoke | flash_interrupt | 11 | - | PASS | 512 | 234 |
| smoke | flash_corrupt | 12 | - | PASS | 356 | 173 |
| smoke | control | 20 | +master_message_gap=4 | PASS | 554 | 242 |
| smoke | control_cases | 23 | +master_message_gap=4 | PASS | 538 | 248 |
| smoke | reset_ctrl | 28 | +master_message_gap=4 | PASS | 1284 | 579 |
| smoke | reset_rx | 29 | +master_message_gap=4 | PASS | 301 | 146 |
| smoke | flash_interrupt | 21 | +master_message_gap=4 | PASS | 510 | 238 |
| smoke | flash_corrupt | 22 | +master_message_gap=4 | PASS | 356 | 153 |
| models | check | 1 | - | PASS | 14 | 4 |
| models | control | 2 | - | PASS | 219 | 53 |

### Not covered

- Only the shortened timeslot of 256 characters was run, and each scenario
  with two seeds at most.
- The sustained rate has a margin of 0.010 % from the master's +100 ppm,
  against 0.003 % of delay jitter in the window.
- The `models` lines run the ideal board and check the testbench, not the
  design.
- No run was made to show separately that the eye probe leaves characters 80
  to 83 undisturbed; the lines without the message gap exercise it only as
  far as their own messages fall there.
