# Top-level testbench, link side

The testbench drives `concentrator_top` from a timing master model and sixteen
endpoint models, each behind its own cable, and checks the timing and link
behaviour that the link, fixed-latency, phase-loop and fault chapters of the
specification define. The Ethernet side is left to the PHY, host and reference
models, which attach at the hook points described below.

Every model is written from the specification only. The 8b/10b code, the CRC-8
and the CRC-32 are implemented here independently of the RTL, and a self test
of known code words, running disparity, run length, comma placement and the
standard CRC check values runs at the start of every simulation.

## Running

```
tests/tb/run.sh SCENARIO [SEED]
```

The script builds with Verilator (`--binary --timing`, timescale 1 ps) under
`build/tb/<variant>/`, runs the scenario and exits non-zero on a FAIL line, a
missing PASS line, a simulator crash or a wall-clock time-out
(`TB_WALL_TIMEOUT`, 3,600 s by default). Extra plusargs can be passed in
`TB_PLUSARGS`. The log is `build/tb/<variant>/<scenario>-<seed>.log`, with the
Ethernet scenario appended when `TB_PLUSARGS` names one, and `TB_RUN_TAG`
appended when it is set, so that runs of one scenario and seed with different
plusargs keep their own logs. Parallel runs of one variant share its build,
and the first run builds it while the others wait. `TB_BUILD_JOBS` (4) sets
the C++ compile jobs, and `TB_BUILD_ONLY=1` stops after the build.

```
tests/tb/run_list.sh [LIST] [JOBS]
```

runs every line of a list such as `tests/cases/eth_scenarios.txt` with
`TB_ETH=1` and the line's own plusargs, if it has any, at most `JOBS` (3) at a
time, and writes one row per line to
`build/tb/lists/<list>/results.txt`: the result, the datagrams checked, the
build and run times, the checks that failed or did not run, and the earliest
failed check of the log.

The fast C++ files are compiled at `-O1` and the run-once files at `-O0`. With
the Ethernet models this builds in about 160 s and runs `smoke` with `check`
in about 150 s on a loaded machine, against 70 s and more than 400 s at
`-O0` throughout. A scenario name with the suffix `_full` runs at the full
timeslot length of 2,048 characters. Otherwise `SLOT` is 256 characters. The
DUT build compiles every file under `rtl/` and the primitive models in
`tests/models/ecp5/`, and it fails when those models are missing.

## Models

| File | Contents |
|---|---|
| `tb_link_pkg.sv` | 8b/10b encoder and decoder, CRC-8, CRC-32, comma aligner class, self test |
| `cdr_model.sv` | clock recovery from edge timing, sampling at the bit centre |
| `master_model.sv` | timing master with its own bit clock, SYNC, window, messages, echo requests, upstream receiver, fault modes, eye width |
| `endpoint_model.sv` | endpoint with CDR, training, echo turnaround, fragments, register responses, fault injection |
| `cable.sv` | transport delay per direction, a slow drift of the up direction, and a cut |
| `upstream_monitor.sv` | decodes an endpoint's upstream at the concentrator pin and compares every fragment with the log |
| `ideal_hub.sv` | stand-in for the concentrator in the `models` scenario |
| `tb_env_pkg.sv` | run settings, model controls, all checks and the summary |
| `fragment_log.sv` | record of every fragment an endpoint sent, for the scoreboard |
| `tb_top.sv` | clocks, reset, DUT, cables, endpoints, hook points, scenarios |

The master runs on its own bit clock with a settable offset (`+master_ppm`) and
a random start phase. It sends SYNC at character 0 of every timeslot with the
flags, the timeslot number and the CRC-8, K28.5 only in characters 16 to 79,
messages only where they end before the next window or SYNC (and not in the
first N characters after the window with `+master_message_gap=N`), and an echo
request at character `SLOT`/2 every fourth timeslot. It receives the
concentrator's upstream and measures the echo turnaround and decodes STATUS.
Its fault modes are a held line, random bits on its own bit clock, one bit
flipped in the code of the low byte of a SYNC's timeslot number so that the
character still decodes as data, and a single SYNC whose number is 256 ahead
with a valid CRC-8. The timeslot grid and number keep running
while the line is faulty.

An endpoint recovers the bit clock from the downstream with a first-order
phase loop plus a small integral term on the period. It follows a 208 ps step
with a time constant of about 16 edges (under 100 ns), well inside the 1.0 µs
that the link chapter allows. The upstream is sent on the recovered clock with
the character boundary on the received one, so the echo reply leaves exactly
100 recovered bits after the first bit of the request. The endpoint sends the
training pattern until LINK_UP, returns to it on TRAIN or on loss of
alignment, and sends one fragment per SYNC from character 80, pausing in the
upstream window. The payload length follows the programmed rate
(`rate x SLOT x 25 ns / 8` bytes per timeslot, 640 bytes at 100 Mb/s and full
length, 80 bytes at `SLOT` = 256) or the full rate, `min(1920, SLOT - 88)`
bytes, which leaves room for one REG_RSP per timeslot. Registers are 64 words
at offsets 0 to 0xFC of the window that ADDR_ASSIGN gives the endpoint, and
the REG_REQ address is that offset. An address outside them is answered
REG_UNMAPPED. REG_RSP carries the request's tag and leaves after a
programmable delay (`ep_response_delay_ps`), five timeslots late
(`RSP_LATE`, past the relay time-out of four SYNCs), or never (`RSP_NEVER`).
Every REG_REQ received is listed in `tb_env_pkg::reg_requests` for the host
model.

## Fragment log

Every fragment an endpoint sends, cuts or could not send is added to
`fragment_log_pkg::fragment_log`, one queue per port, in timeslot order. The
scoreboard takes records from it.

| Call | Result |
|---|---|
| `fragment_log::add(record)` | appends a record, used by the endpoints |
| `fragment_log::pop(port)` | removes and returns the oldest record of a port, `null` when empty |
| `fragment_log::find(port, ts)` | returns the record of a port for a timeslot and leaves it in the log |
| `fragment_log::retire(port, ts)` | removes every record of a port up to and including a timeslot |
| `fragment_log::pending(port)` | number of records held for a port |

A `fragment_record` holds the port, the timeslot number of the SYNC that
triggered it (`ts`), the header fields as sent (`header_ts`, `endpoint`,
`header_length`), the payload bytes, the CRC-32 as sent, the injected faults
(`crc_injected`, `ts_injected`, `length_injected`), the state (`FRAG_SENT`,
`FRAG_ABORTED`, `FRAG_NOT_SENT`) and the pin times of the SYNC, the K27.7 and
the end of the K29.7. `expected_flags()` returns the record flags the
concentrator must report:

| Fragment | Expected record flags |
|---|---|
| sent, no fault | none |
| CRC-32 altered | CRC error |
| bit error in the timeslot or length field | CRC error and header error, because the CRC covers the original header |
| cut by a link drop, or not sent while training | missing |
| payload byte k sent as an invalid code (`code_error_at`) | CRC error, and a record of k bytes (`delivered_length()`) |

A record is added when the K29.7 has been chosen for the line, so it is in the
log about 25 ns plus the cable delay before the fragment's end reaches the
concentrator. `FRAG_NOT_SENT` records are also written for SYNCs received while
training after the first LINK_UP, so the scoreboard can expect missing
records for them.

Every SYNC an endpoint receives is also kept in `tb_env_pkg::sync_arrivals[port]`
with its number, flags, pin time in ps, CRC result and the endpoint's link
state.

## Hook points

`tb_top` declares every RGMII, management, flash and board pin of the DUT.
Without further files, both PHY receive clocks run at 125 MHz with the receive
data idle, the interrupts are inactive, and MDIO and the flash data lines are
pulled up. With `TB_ETH=1` in the environment, `run.sh` defines
`TB_ETH_MODELS` and `TB_FLASH_MODEL`, adds the Ethernet, host, reference,
scoreboard and flash sources, and `tb_top` includes `eth_models.svh` and
`flash_models.svh` in place of these stubs. The hookup files instantiate their
models on the nets `ethN_txc`, `ethN_tx_ctl`, `ethN_txd`, `ethN_rxc`,
`ethN_rx_ctl`, `ethN_rxd`, `ethN_mdc`, `ethN_mdio`, `ethN_rst_n`,
`ethN_int_n`, `flash_cs_n`, `flash_dq`, `reboot_n` and `led`, and can read
`tb_env_pkg` and `fragment_log_pkg`.

## Checks

Every check counts passes and failures, and the summary lists all of them.
A scenario also names the checks it requires, and a required check that never
ran fails the run.

| Check | Rule |
|---|---|
| `sync_latency` | master pin to endpoint pin, for every timed SYNC at an up endpoint: L x master bit period + half the cable asymmetry + `device_constant_ps`, within `latency_tol_ps` (1,250 ps) |
| `sync_spread` | every timeslot with all sixteen endpoints up: latest minus earliest arrival below 2,500 ps |
| `latency_repeat` | per port, the mean latency of every epoch (board reset, clk_lane reset, master relock, retrain of the port) within `repeat_tol_ps` (260 ps, one PLL step and two taps) of every other |
| `clock_phase_repeat` | the mean phase of the `char_clk_out` rising edge after the first bit of a master character at the `master_rx` pin, modulo one character, in every epoch within `clock_phase_tol_ps` (260 ps) of every other |
| `sync_ts_match` | the number of every timed SYNC equals the master's number for the SYNC it was forwarded from |
| `sync_spacing` | 10 x `SLOT` recovered bits between SYNCs while up, and less than twice that after a jump-flagged SYNC |
| `sync_sequence` | consecutive numbers, except at jump or mismatch flags |
| `sync_crc`, `downstream_message_crc` | CRC-8 of every SYNC and message |
| `downstream_window` | K28.5 only in characters 16 to 79 of the downstream |
| `downstream_code` | no code or disparity error in a timeslot that an endpoint was up for, unless the concentrator was reset in it (the window and phase checks skip that timeslot too) |
| `link_up`, `link_up_port_number` | every expected endpoint up and receiving timed SYNCs within `lock_timeout_us`, and LINK_UP carries its port |
| `master_echo_turnaround` | reply at `master_tx` 100 master bits after the request at `master_rx`, within `echo_tol_ps` (1,250 ps), judged while the last STATUS reported the master locked |
| `upstream_status` | STATUS says locked, not in holdover, and the ports up, once nothing has changed for two timeslots |
| `untimed_in_holdover` | untimed flag on every SYNC forwarded more than three timeslots after the master was lost |
| `holdover_frequency` | slot period at an endpoint over an untimed span of at least four timeslots, within 10 ppm of the master's |
| `relock`, `jump_flag_after_restore` | timed SYNCs return after a restore, and each endpoint sees one jump flag per restore |
| `mismatch_flag`, `untimed_copied` | mismatch flag exactly on the timeslots whose number arrived wrong with a valid CRC-8 (a SYNC with a bit error fails its CRC-8 and may be replaced by the flywheel without the flag), untimed flag copied from the master |
| `fast_cmd_delivered`, `fast_cmd_order` | every FAST_CMD reaches, within four timeslots and in order, every endpoint that was up from the command to that deadline |
| `endpoint_window` | ADDR_ASSIGN windows of the endpoints inside the board range and disjoint |
| `endpoint_echo_model`, `upstream_fragment` | self checks of the endpoint model |
| `step_quiet` | every timed timeslot: no step group starts (`step_busy` rises) from 84 bits before the master's K28.1 at the `master_rx` pin to 820 bits after it, and no PLL step (falling edge of PHASESTEP) from 20 ns before the first SYNC departure at a port pin to the last |
| `eye_end_centre`, `input_wrap`, `port_code_errors` | `eye_ends` only: sampling tap at link up, one input wrap per drifting port without a link loss, retrain or CRC error, and no code or disparity error counted |
| `master_eye_width`, `master_phase_error` | `master_eye` only: tracked eye width within 2 taps of the modelled eye, and phase error within 4 half taps, once per timeslot over 16 timeslots |
| `fast_cmd_burst` | `fast_burst` only: every endpoint up across the burst receives all six commands, in the order sent |
| `eye_no_retrain` | `eye_jitter` only: every endpoint comes up exactly once and never goes down |
| `downstream_control` | while `control_watch` is set: every K28.1 and K28.2 that an up endpoint decodes opens a whole SYNC or message with a good CRC-8, and an up endpoint decodes no K28.6 |
| `output_delay_rate` | `retrain_register` only: every change of a port's output phase against `master_tx` is at most 35 ps and comes more than 0.9 µs after the previous one |

`step_quiet` holds the quiet interval of the phase loop chapter (ten
characters before the expected K28.1 to frame 41 after it) at the pin. The
receiver times the interval behind its input pipeline, and a request reaches
`step_busy` two clk_lane cycles after the decision, so the interval starts 16
bits late here. The check needs both nets, which `run.sh` takes from the clock
core (`TB_STEP_BUSY_PATH`, `TB_PHASE_STEP_PATH`), and fails when either is
missing or when no step group is seen in a run with timed timeslots. The
summary prints the nearest group start on either side of the interval.
`+step_quiet_fault_ps=N` moves the interval by N ps to see the check fail.

An endpoint judges every echo reply. The reply must leave 100 recovered bits
after the request within 50 ps. When the recovered clock was still following
a phase step in the microsecond before the reply, one step (208.3 ps) is added
to the bound, because a step that falls between request and reply moves the
recovered clock by up to that much and step groups are at least 1.2 µs apart.
The summary prints how many echoes were judged, how many with the wider bound,
and the largest deviation. `+echo_fault_ps=N` adds N ps to every measured
turnaround, to see the check fail.

The default `lock_timeout_us` is 200 timeslots plus 100 µs (1,380 µs at
`SLOT` = 256). It covers the specified acquisition (106 timeslots and 72 µs),
training (12 timeslots) and one training retry (16 timeslots), with margin.
The run time-out (`timeout_us`) is 80 µs per character of `SLOT`.

An edge of `char_clk_out` counts towards its epoch from one timeslot after
the first timed SYNC that follows the last reset or master restore, while the
master line is normal and timed SYNCs keep arriving, so acquisition and
holdover are left out. An epoch
needs 100 edges to be compared. The summary prints the mean phase of every
epoch and the range of its edges about that mean.

The latency is measured at the pins. The master's SYNC time is the drive time
of the first bit of its K28.1 plus the master cable. An endpoint's arrival time
is the time of the transition between the second and third bit of the K28.1
(present in both disparities) less two recovered bit periods, so it does not
depend on the CDR phase.

## Scenarios

| Scenario | Content |
|---|---|
| `smoke` | power-up at master +37 ppm, 100 Mb/s on all ports, one CRC, timeslot and length error, ADDR_ASSIGN, FAST_CMD, six timeslots, and `endpoint_window` required, so an assignment that reaches no endpoint fails |
| `resets` | ten board resets (`+resets`), each with the master moved by a random fraction of a bit |
| `ppm_plus`, `ppm_minus` | master at +100 and -100 ppm, twenty timeslots |
| `lane_reset` | five clk_lane resets (`+resets`), each started inside a PLL step group |
| `retrain` | the cables of the eight odd ports cut and restored five times (`+rounds`) |
| `master_loss` | master line held for twelve timeslots, restored, then noise for twelve, restored |
| `sync_error` | three SYNCs with one bit flipped in the timeslot number, three single SYNCs sent with a wrong number and a valid CRC-8, then three timeslots with the untimed flag from the master |
| `endpoint_faults` | CRC, timeslot and length errors on several ports, one timeslot at full rate, two endpoints dropped and restored, register response delays |
| `models` | the models against each other through `ideal_hub`, with the upstream monitor |
| `power_up` | power-up at master +37 ppm and six timeslots, the unit of `make power-cycles` |
| `eye_ends` | the upstream eye centres of ports 2 and 6 put at taps 5 and 120 by their cables, then both up cables drifting at 1.5 ps/µs in opposite directions until each port has wrapped its input delay once |
| `master_eye` | power-up with a master eye of `+master_eye_taps` passing taps, and 16 timeslots after the tracked eye width has arrived |
| `sustain` | every port at `+endpoint_mbps` (100) for `+sustain_slots` timeslots, judged on bytes delivered, loss flags and the high-water marks of the port buffers, builder stores and packet buffers; `+burst` adds one timeslot at the full decoded rate, `+overload_slots` and `+expect_growth` run above the headroom, where every loss must be flagged |
| `holdover` | master held for `+hold_slots` (20) timeslots, restored, then noise for as long, with the frequency of `char_clk_out` measured against the master in holdover |
| `faults_relay` | `endpoint_faults`, then a relayed read of an endpoint whose link drops, which must answer `REG_LINK_DOWN` and leave the next read served |
| `fast_burst` | six FAST_CMD messages from the master back to back, from character 100 of a timeslot |
| `eye_jitter` | upstream eyes of `+endpoint_eye_taps` with `+endpoint_jitter_uniform`, symmetric cables of 10 ns plus (x + 2,500 p / 16) ps modulo one bit for port p, x from the seed or `+eye_cable_offset_ps`, fragments of 16 bytes, 24 timeslots after the Ethernet scenario |
| `overload` | Ethernet side only: fragments of 171 + p mod 8 bytes on every port p for `+overload_slots` (140) timeslots, then 16 bytes until both streams have drained, with `PORT_MISSING` of every port read before and after |
| `code_error` | Ethernet side only: fragments of 48 bytes whose payload byte k is an invalid code, k from 0 to 40 on ports k mod 16 |
| `retrain_register` | Ethernet side only: one control packet writes `PORT_CONTROL` bit 0 of every port, with `downstream_control` and `output_delay_rate` judged until every port is up again |

`+reset_first=N` makes `resets` draw and discard the phases and hold times
of its first N resets, so a run with `+reset_first=4 +resets=3` repeats resets
5 to 7 of the ten-reset run after its own power-up, with the same cables and
master.

The oscillator offset is set with `+osc_ppm`, the master offset with
`+master_ppm`. Cable delays are drawn from the seed: port p gets about
4 ns + 2.6 ns x p one way, the up direction differs by at most ±40 ps
(`+asym_ps`), the one-way phases fall anywhere in the bit, and the round trip
of every fourth port (1, 5, 9, 13) is exactly a half bit past a whole number of
bits, that of ports 3, 7, 11 and 15 14 ps past it. The longest cable is about
46 ns one way, far below the 255-bit compensation limit. `+cable_extra_ps`
lengthens every cable by the same amount (500,000 ps is about 100 m).

`ep_fragment_length[p]` above 0 sets the payload of every fragment of port p
past the usual cap of `SLOT` - 88 bytes. A fragment of 178 bytes at `SLOT` =
256 ends at character 15 of the next timeslot, just before its upstream
window. `ep_inject_code[p]` = k + 1 sends payload byte k of the next fragment
as 111100 0100, or 000011 1011 at positive running disparity. Neither has a
valid decoding in either disparity, and the running disparity after it is
the one before it, so every other character of the fragment stays valid.

`overload` and `code_error` let the scoreboard judge their records. In
`overload`, a truncated or missing record is accepted as flagged loss, as in
`sustain`, but `overload_record` fails a missing record or a late flag for any
fragment sent whole and on time from the start of the overload, and
`overload_truncated` needs at least one truncated record. The backlog holds
records back for up to about 90 timeslots, so `overload` runs with
`+complete_slots=100`. `code_error_record`
holds every record of a fragment with a code error to its first k bytes with
the CRC error flag alone. `output_delay_rate` takes the phase of every edge
at a port pin against the last edge of `master_tx`, modulo one bit, so a
gearbox change by whole bits does not count, and a new phase counts once it
has held for 16 edges, which passes over the edges near a PLL step.

`eye_ends` gives ports 2 and 6 symmetric cables whose one-way delay puts the
eye centre at the wanted tap. The centre moves down one tap per 25 ps of
one-way delay, and a delay of 1,880 ps modulo the bit (`+eye_tap_zero_ps`)
puts it at tap 0, as read from the sampling taps of all sixteen ports of one
run. The drift is added to the up direction only, so the SYNC latency at the
endpoint does not change and the latency checks keep the cable figures of the
start.

The master eye is narrowed by moving every bit boundary of the master by half
the jitter, early or late at random, where the jitter is the bit period less
`+master_eye_taps` taps of 25 ps. The eye then has sharp edges, and a sample
outside it fails at one transition in two. `+master_jitter_uniform` spreads
the move evenly over the jitter instead. The master's records keep the
boundary without jitter. `+master_trace` prints every state change of the
master receiver with the tracked width, the phase error and the frequency
word.

The clk_lane reset is forced on `soft_rst_lane` at the input of the clock core
instance, because the register interface is reached only through control
datagrams, which the host model sends. The instance name is taken from
`concentrator_top.sv` by `run.sh`, and its `step_busy` output marks the step
group.

## Choices not fixed by the specification

The latency is checked against L plus the device constant of the latency
chapter (arrival at the endpoint), -20,275 ps, because the round trip that
sets C(p) contains the port's own pipeline. The summary prints the mean offset
from L, and `+device_constant_ps` overrides the constant. The repeat tolerance of 260 ps is the specification's
bound on the common phase after a lock (one PLL step and two taps). A drift of
one step per reset, as in the clk_lane reset case of the design review, adds
up over the five resets of `lane_reset` and is caught. The echo turnaround of
the concentrator and the absolute latency are judged to half a bit.

The phase of the recovered clock is specified only as the same after every
power cycle, reset and relock, within the step dither of the loop (phase loop
chapter, "Recovered clock"). Neither the fixed-latency nor the I/O timing
chapter gives a figure, so `clock_phase_repeat` uses the same 260 ps as
`latency_repeat`. The phase is taken at the pins of the simulation models,
which have no clock-tree insertion delay.

Cable asymmetry is kept within ±40 ps, inside the 100 ps of cable pair skew
that the spread budget assumes. A bit error in a fragment header is modelled
as a line error that still decodes as data, so the CRC-32 covers the original
header. The oscillator runs at 0 ppm unless `+osc_ppm` is given.

## Short runs in CI

`make sim-short` (`scripts/sim_short.sh [SEED]`) runs the lines of
`tests/cases/sim_short.txt`, or of the list named in `SIM_SHORT_LIST`. It
builds the link-side and the Ethernet variant side by side with half the jobs
each. The link-side runs start as soon as their build is done, on the cores
that the Ethernet build leaves free, and every run starts in list order once a
core is free. The number of jobs is `nproc`, at most six (`SIM_SHORT_JOBS`
overrides). A SEED argument replaces the seed of every line.

Each run has its own wall-clock limit from the list. A run fails on a non-zero
exit, a time-out, a missing log, a missing `PASS` line, a `FAIL` line, or a
check of the list's `base` and `require` lines that is absent from the summary
table, never passed or failed at least once. The script prints one line per
run with its result and time, and fails when any run fails or a build fails.

| Run | Scenario | Length in CI | Full length |
|---|---|---|---|
| `smoke` | `smoke`, Ethernet `check` | as the scenario | |
| `resets-a` to `resets-d` | `resets` | resets 1 to 3, 4 to 6, 7 to 9 and 10, each part after its own power-up | ten resets in one run |
| `lane_reset` | `lane_reset` | two clk_lane resets | five |
| `retrain` | `retrain` | three rounds | five |
| `ppm_minus`, `ppm_plus` | as named | as the scenario | |

Every line uses seed 1. A lock takes about 540 µs of simulated time at
`SLOT` = 256, and the testbench simulates 5 to 8 µs per second, so the
ten-reset run alone takes about 16 minutes. The four parts of `resets` share
their cables and master, and the power-up of each part is the same as that of
the ten-reset run. The script therefore also compares the mean latency of
every port and the `char_clk_out` phase of every epoch across the four logs,
against the tolerances that the summary prints, so the power-up and the ten
resets are held to 260 ps of each other as in one run. The split does not
repeat the history of one run, and a drift that builds up only over more than
three board resets would not be seen. The ten-reset run passed on its own at
commit 2c85b43 (latency repeat within 260 ps on every port, 15.5 minutes of
run time), before `clock_phase_repeat` existed. Two clk_lane resets are enough for the
drift of one PLL step per reset that the design review describes (416 ps
against 260 ps). The SYNC spread is checked in every run. `endpoint_faults`
is left out, because `smoke` carries the timeslot and length errors.

A clean `make sim-short` at commit d573e27 took 487 s on the 15-core build
machine, shared with other jobs (load average 10 to 14), with six jobs. The
two builds took 98 s and 126 s.

| Run | Result | Wall time (s) |
|---|---|---|
| `smoke` | FAIL: `eth_stream_alive` (0 of 2 timeslots checked after power-up), `scoreboard_complete` 992 failures | 221 |
| `resets-a`, `resets-b`, `resets-c` | pass | 347, 352, 357 |
| `resets-d` | pass | 186 |
| `resets` across the four logs | pass: 14 epochs, mean latency per port within 160.5 ps, `char_clk_out` phase within 46.9 ps | |
| `lane_reset` | pass | 259 |
| `retrain` | pass | 171 |
| `ppm_minus`, `ppm_plus` | pass | 103, 87 |

The `smoke` failure is the same with the testbench of commit 2c85b43. Each
stream carries 81 datagrams within 515 µs and then none in the 42 timeslots
that `eth_stream_alive` waits after the lock, and no fragment from the first
timed SYNC (timeslot 711fe460) on appears in its stream. This testbench fails in the same way on the RTL of cf0517d, where
`smoke` with the Ethernet side was last recorded as passing with the testbench
of that commit. The cause therefore lies in a testbench change since cf0517d,
or in the way the design responds to one, and not in a later RTL change. Earlier
clean runs with other splits of `resets` took 496 s and 573 s.

In the run at d573e27 the mean phase of `char_clk_out` was 12,850 to
12,897 ps after the first bit of a master character at the `master_rx` pin in
every epoch at +37 ppm (`resets`, `lane_reset`, `retrain`), against the
5.14 bits (12,850 ps) of the phase loop chapter. It was 12,745 ps at -100 ppm
and 12,934 ps at +100 ppm. Like the latency bias of the fixed-latency chapter,
this 189 ps follows the sign of the offset. Each offset ran one epoch only.
The edges of one epoch lie within 170 ps of its mean at +37 ppm
and within 274 ps at 100 ppm.

`SIM_SHORT_PLUSARGS` adds plusargs to every run and `SIM_SHORT_LIMIT` replaces
every limit. `+clock_phase_fault_ps=N` moves the measured phase of
`char_clk_out` by N ps in every epoch after the first, to see
`clock_phase_repeat` and the comparison across the `resets` logs fail. At
commit d7c6a56, a list of two `resets` parts and `ppm_plus`, with a required
check that does not exist for `ppm_plus`, run with
`SIM_SHORT_PLUSARGS=+clock_phase_fault_ps=300`, failed every line: both parts
on `clock_phase_repeat` (578.5 and 556.7 ps), `ppm_plus` on the missing
check, and the comparison across the logs (578.5 ps). `SIM_SHORT_LIMIT=30`
stopped `ppm_minus` with a time-out.

## Power cycles

`make power-cycles` (`scripts/power_cycles.sh [COUNT] [SEED]`) runs `power_up`
COUNT times (6) on the cables and master of SEED (1), three at a time
(`POWER_CYCLE_JOBS`). Every run gets `+verilator+rand+reset+2` and its own
`+verilator+seed` (1,000 x SEED + k), so every register of the design without
an initial value starts from its own random state, and the master from its own
random phase. `+EHXPLLL_RANDOM_PHASE` starts the PLL model's outputs together
at a random part of the feedback period, after every RST. The testbench gives
all of its own state initial values, so only the design and these phases
differ between the runs. `+EHXPLLL_RANDOM_DIVIDERS` would also start every
output divider on a random VCO cycle of its own. The clock chapter assumes the
opposite, so it is not used. The RTL assigns no X, so the build needs no
`--x-assign` option, and `--x-initial unique` is the default of Verilator.

`scripts/compare_epochs.sh LOG...` then holds the mean latency of every port
and the `char_clk_out` phase of every epoch of all logs to the tolerances that
the logs print (260 ps each), in the same way as the comparison across the
`resets` logs of `make sim-short`. It fails on a missing log, a log without a
clock phase epoch, a port without an epoch or a range above the tolerance.
The results are in `build/power_cycles/`.

## Link-side release list

`make release-link` runs the lines of `tests/cases/release_link.txt` through
`scripts/sim_short.sh` (`SIM_SHORT_LIST`, with `SIM_SHORT_OUT` set to
`build/release_link`), three at a time, with the same verdict per run.
`scripts/log_figures.sh LOG...` prints one table row per log with its
verdict, latency offset, worst spread, epochs, latency and clock phase range
and the step, echo, eye and holdover figures.

## Limits

Only the master model can add jitter, and only as a two-valued or an even
spread of the bit boundary, not as random jitter of a given rms. The cables
are pure delays, and only the up direction of a port drifts. The ideal hub has no phase loop, so `master_echo_turnaround`,
`upstream_status`, `link_up_port_number` and the holdover checks do not run in
the `models` scenario. Register requests reach the endpoints only from the
host model, so register responses are exercised only when that model runs.

## Ethernet side, reference model and scoreboard

Two RGMII PHY models (`eth_phy_model`) sit on the board's Ethernet ports. Each
samples the board's transmit 2,000 ps after every TXC edge, as a PHY with its
internal TXC delay does, and checks that TXD and TX_CTL are stable for
1,000 ps on both sides of that point. It checks the preamble and SFD, the FCS,
TX_ER, a gap of at least 12 bytes and the frame size, and hands every good
frame to the checker. Each model drives the board's receive from its own
125 MHz clock, at +37 and -53 ppm by default (`+eth_ppm0`, `+eth_ppm1`) and a
random phase, with RXC centred in the data. Between frames it sends the in-band
status (full duplex, 1000 Mb/s, link up or down), and it can cut a frame or
drop the link.

The checker (`eth_checker.sv`) takes Ethernet II with type 0x0800, IPv4
without options (0x45, DSCP 0, DF set, TTL 64, protocol 17, header checksum,
total length against the frame), and UDP with a checksum of 0 and its length.
A datagram from UDP port 0x5350 plus the stream is timeslot data and must
arrive on the Ethernet port of its stream. Its IPv4 identification follows the
previous datagram of the stream by one, plus one for each frame that the PHY
saw aborted, and is 0 after a reset of clk_eth_tx. The destination is the host
MAC, IPv4 address and UDP port of the stream from the registers. The expected
addressing starts at the reset values of the register chapter, follows the
host model's writes, and returns to the reset values after a clk_ctrl reset,
with the old values accepted for a few timeslots after each change.
`+eth_learn` takes it from the first datagram instead. A datagram from UDP
port 0x5343 is a control reply and goes to the host model.

The reference model (`ref_model.sv`) predicts each record of a timeslot from
the fragment log. A fragment that was sent whole gives its payload with the
CRC and header error flags of its injected errors. An aborted, unsent or late
fragment gives a missing record, and the record after a late one carries the
late flag. A record whose SYNC lies within two timeslots of a link change of
its port, or inside an excused window, may be present or missing. The untimed,
jump and mismatch flags of the header are predicted (clear, or mismatch for a
corrupted master SYNC number) only while the timing is settled, which needs
timed SYNCs at the endpoints for 16 timeslots and excludes every master fault
and clk_lane reset with 16 timeslots after it. The record untimed and jump
flags must equal those of the header.

The scoreboard (`scoreboard.sv`) assembles the datagrams of each timeslot. It
checks every header field and the cutting (offset, at most 1,440 bytes, first
and last flags, fields repeated in every datagram, board base address), then
compares every record byte by byte with the prediction, including the port
number, the padding, the three masks and the slot data length. The first
mismatch of each kind is printed with the datagram, slot offset, port and the
fragment it came from. Timeslot numbers must follow each other. A gap must
carry the loss flag, and a gap, a loss flag without a gap or a cut frame is
accepted only inside an excused window (link down, a reset of clk_eth_tx or
clk_lane). A change of numbering is accepted at a lock, a relock or a
timeslot with the jump or mismatch flag. Once per timeslot the scoreboard
sweeps the fragment log, and every fragment sent whole more than 30 timeslots
ago (`+complete_slots`) must have appeared in its stream unless it was excused.
A timeslot sent twice fails. Fragments younger than the horizon at the end of
the run are not checked.

At the end of the run the scoreboard prints per stream the datagrams, checked
timeslots, present and missing records, loss flags and discarded timeslots,
then the UDP payload bytes and the record payload bytes with their rates in
Mb/s, and the record payload bytes and rate of each port. A rate is the byte
count over the time from the first to the last datagram of the stream, so it
is an average over the whole run, start-up included.

The `full_rate` scenario also measures a window of the run. The window starts
at the last datagram of its first timeslot and ends at the last datagram of
its last one, and the payload of every timeslot after the first is counted
over that span, so the rate covers whole timeslot periods and a stream that
falls behind shows as a longer span. The summary gives the rate of each port
to 0.001 Mb/s and the delay from the master's SYNC to the last datagram of
each timeslot. The data path chapter asks for 100 Mb/s of payload per port on
all sixteen ports at once, and `sustained_rate` fails below it. The endpoints
send 80 bytes per timeslot of 256 characters, which is exactly 100 Mb/s at
the nominal character rate and 100.010 Mb/s with the master at +100 ppm, as
`ppm_plus` runs it. The margin is therefore small, and the check is decided by
the delay jitter if the master runs at its nominal rate. `+endpoint_mbps`
sets the rate of every endpoint for the scenario, so that a load below the
target can be shown to fail.

The host model (`host_model.sv`, class `host_model` in `host_model_pkg`) sends
control datagrams to Ethernet port 0,
from MAC 02:00:5e:10:00:01, IPv4 10.0.0.1 and UDP port 0xC350. It retries a
packet unchanged after five timeslots without a reply, learns the boot number
from a RESTARTED reply and then opens a new session, as the control chapter
asks of a host. Packet status codes are those of the control chapter.
Executions are counted from the REG_REQ messages that the endpoint models log.
Its register helpers (`endpoint_op`, `local_op`, `flash_command` and the
like) keep the values last written to the endpoint registers. The host is a
class because Verilator inlines every call of a module task, and the
scenarios call these tasks a few hundred times: as module tasks they made one
coroutine of about 380,000 lines (a 32 MB C++ file) that took more than
40 minutes to compile at `-Os`.

The flash model (`flash_model.sv`) is the assumed device of the flash chapter:
16 MiB, 4 KiB sectors, 64 KiB blocks, 256-byte pages, SPI mode 0 on DQ0 and
DQ1, with READ, FAST READ, PAGE PROGRAM, SECTOR ERASE, BLOCK ERASE, WRITE
ENABLE, WRITE DISABLE, READ STATUS and READ UNIQUE ID. Any other command fails
`flash_command`. Busy times are scaled down to 5 µs per page, 20 µs per
sector and 40 µs per block (`+flash_page_ps`, `+flash_sector_ps`,
`+flash_block_ps`). Every program and erase is recorded. One whose range
reaches the golden base (0x400000, `+flash_golden`) or above fails
`flash_guard`, except inside the boot count and identity sectors, even when
the device ignores it. The golden region is compared with its original contents after
every program and erase. The model is clocked from the pad clock of the
`USRMCLK` model. CS must rise on a byte boundary (`flash_protocol`), except
during a clk_ctrl reset, which ends the transaction wherever it is. A program
or erase cut there is ignored by the device and still recorded for the
guard.

`+flash_boot_count=XX` fills the boot count sector with the byte XX before
the run, and `+flash_erase_stuck=ADDRESS` makes a sector erase at that address
run its busy time and leave the bytes as they were, as a worn sector would.

The unique ID is 0xD1A35C07E24B9F60 unless `+flash_unique_id` gives another,
so a second board is a run with another ID. The identity sector is blank.
`+flash_identity_mac` with `+flash_identity_ip` preloads a valid record, and
`+flash_identity_crc_error` spoils its CRC-32. Unless `+board_mac` or
`+eth_learn` is given, the checker expects the board addresses that the
interface chapter derives from these settings, computed by the scenario
module independently of the RTL. The ideal board keeps its own fixed
addresses. When the `identity` scenario reboots the board with a stored
record, the previous board addresses stay accepted for eight timeslots,
because the clk_ctrl reset that stands in for the reconfiguration leaves the
data streams running until the record has been read.

### Scenarios

`+eth_scenario=NAME` runs alongside a link-side scenario. It starts once every
endpoint is up and, against the design, eight timeslots after the board has
reported its lock in STATUS, so that its resets do not meet the ADDR_ASSIGN
and FAST_CMD that the link-side scenario sends at the lock. After an endpoint
is restored, a scenario also waits for a STATUS that shows every port up,
because the board counts a port up only from the SYNC after its LINK_UP. The runs used so far are listed in
`tests/cases/eth_scenarios.txt`.

| Scenario | Action | Checked besides every datagram |
|---|---|---|
| `check` | none (default) | two timeslots per stream at least |
| `full_rate` | 40 timeslots at the scenario's rate (`+sustain_slots`), then one timeslot at the full fragment length on all 16 ports | payload of every port at least 100 Mb/s over those timeslots, then no loss flag and no discarded timeslot |
| `errors` | CRC errors on six ports, timeslot and length bit errors on four | flagged records, later fragments intact |
| `endpoint_loss` | ports 3 and 12 dropped for three timeslots | missing records, records after the restore |
| `link_down` | Ethernet 1 in-band link down for six timeslots | loss flag after the return, stream 0 unaffected |
| `reset_eth` | clk_eth_tx reset forced on the clock core's `soft_rst_eth` | cut frame only at the reset, identification from 0, loss flag |
| `reset_lane` | clk_lane reset forced on `soft_rst_lane` | datagrams resume once the ports are up |
| `reset_ctrl` | `rst_ctrl` forced for 2 µs while a relayed write arrives, at six offsets around the release | each write executed once, twice only when its first reply was lost with the packet, the relay usable after each reset |
| `reset_rx` | Ethernet 0 receive reset by in-band link down, with a request cut by the drop and one starting in each of the 12 cycles after the link returns | the cut request never executed, every other exactly once |
| `control` | session, replay and relay cases | below |
| `control_cases` | the cases of `tests/cases/control_cases.md`, C1 to C9, and its guard cases | the expected outcome of each case, with `DISCARDS`, `REPLAYS` and `LATE_RESPONSES` read from the board |
| `flash_interrupt` | block erase, clk_ctrl reset at 50 % of it (`+flash_power_fail` also cuts the erase) | new boot number, verify mismatch reported, a second update verifies clean, guard, golden unchanged |
| `flash_corrupt` | a page programmed with one bit wrong, then erase and program on the golden base, last golden sector, jump page, boot count sector, address above 16 MiB and an unaligned page | verify mismatch reported, every guarded command refused and counted with nothing sent to the flash, golden unchanged |
| `identity` | ARP on both ports for the start-up address and the address to be stored, block erase over the identity sector and erase of the sector below it, a record written, programmed and verified over control, reboot through `CONTROL` with a clk_ctrl reset standing in for the reconfiguration, ARP on both ports again | `IDENTITY`, `UNIQUE_ID` and the board address registers before and after, ARP replies with the expected MAC and IPv4 address in the Ethernet header and the ARP body, no reply for the address not in use, datagrams on both streams before and after with the expected source, guard, golden unchanged |
| `registers` | lane-domain registers over control (`MASTER_STATUS`, `SLOT_NUMBER`, `SLOT_COUNT`, a write to a read-only register, `PORT_STATUS` and `PORT_ROUND_TRIP` of every port, `FAST_COMMAND`), an MDIO read and write on each PHY, and `CONTROL` bit 2 | locked and not in holdover, the timeslot number within two of the master's last, the count following the elapsed timeslots, link bits equal to the endpoints', one FAST_CMD at every endpoint, MDIO idle with 0xFFFF from the pull-up, a clk_eth_tx reset after the reply with loss flags and identification 0 on both streams |

Each scenario below checks one rule of the reference manual at the pins. Their
runs are listed in `tests/cases/pin_cases.txt`.

| Scenario | Action | Checked |
|---|---|---|
| `fast_queue` | one packet of 16 `FAST_COMMAND` writes with different values | `fast_command_queue`: every endpoint receives all 16 in order |
| `assign_resets` | with only endpoints 1 and 9 sending: ADDR_ASSIGN 0x20000000 with k = 24, the same base + 0x100 (refused), `CONTROL` bit 2, the first range again, `CONTROL` bit 1 for 20 µs and a relock, 0x40000000 with k = 26, a board reset at `rst_board_n` for 1 µs and a relock with no new range | `assign_registers`: `ASSIGN_BASE` and `ASSIGN_SIZE` four timeslots after each step (`ASSIGN_SIZE` 0x118, 0x318, 0x318, 0x118, 0x118, 0x11A, 0), `assign_header_base`: the base of every datagram of the next three timeslots (0x20000000 up to the second range, then 0x40000000, then 0 after the board reset) |
| `reset_reply` | four packets of {write `CONTROL` = 4, read `CONTROL`} while every endpoint sends | `control_reset_reply`: the reply leaves whole before `rst_eth_tx` rises, `control_reset_pulse`: the reset follows |
| `relay_loss` | a read of an endpoint that never answers, then its upstream held low 0.5, 1.5 and 2.5 timeslots after the request (ports 4, 11 and 14) | `relay_status`: REG_LINK_DOWN, `relay_loss_late`: `LATE_RESPONSES` unchanged |
| `boot_erase_fail` | a flash with the boot count sector all 0x00 and an erase of it that leaves the bytes (`+flash_boot_count=00 +flash_erase_stuck=FFE000`), then a board reset | `boot_count_failed`: `BOOT` reads 0x0001FFFF after power-up and after the reset, `boot_count_erase`: an erase of the sector at every boot |
| `address_change` | with only endpoints 3 and 12 sending: packets writing `BOARD_MAC_HI`, `BOARD_MAC_LO` and `BOARD_IP`, then packets writing `HOST_IP`, each swapping between two sets and timed against the start of a data frame on Ethernet 0 | `address_change_frame`, `host_change_frame`: that frame has a right header checksum and the old addresses, the new ones, or those between two writes of the packet, `address_change_boundary`, `host_change_boundary`: the frame carried the change for the longest lead and not for the shortest |

In `address_change` a bisection of the lead between the packet and the
expected frame start finds the lead from which the frame carries the new
addresses, to 40 ns. Eighteen more packets then sweep the lead from 280 ns
below that point to 400 ns above it, so that the change lands before the
frame, inside its header and after it. The checker keeps the addresses,
header checksum and board base of every IPv4 frame in
`eth_env_pkg::frame_notes` for these scenarios. A board reset is applied at
the `rst_board_n` pin through the scenario's `reset_board` output.

Three planted inputs show that the supporting checks can fail.
`+reset_reply_control=0` writes 0 to `CONTROL` in
`reset_reply`, so `control_reset_pulse` fails. `+address_lead_max_ns=100`
limits the bisection in `address_change` to leads that are too short, so both
boundary checks fail. `boot_erase_fail` without the two flash plusargs fails
`boot_count_erase`, because a blank sector needs no erase.

The `control` scenario reads `ID`, `BOOT` and `ASSIGN_BASE` and an unmapped
offset, then relays writes and reads on both streams. It covers a repeated
sequence answered with the stored reply and not executed again, a lost reply
and a lost request retried, a retry of a packet in progress answered once, a
stale boot number answered RESTARTED and not executed, a sequence ahead of the
next refused, a restarted host executed afresh, a delayed open of the older
session refused and not executed, an endpoint that never answers
(REG_TIMEOUT), a late answer discarded, an endpoint lost during an access
(REG_LINK_DOWN) with the next packet served, a reboot request with the
`reboot_n` pin, and new host UDP ports followed by the data streams.

### Models against each other

With the ideal hub (`models` scenario), `eth_ideal_board` stands in for the
board's Ethernet side. It builds every timeslot from the fragment log,
answers control datagrams by the rules of the control chapter with its own
register copies and relay, and runs a short flash update of its own.
`+eth_fault=N` plants one fault in it from timeslot `+eth_fault_slot` on, and
each must fail the check named below.

| Fault | Planted | Check that fails |
|---|---|---|
| 1 | one payload byte flipped | `record_payload` |
| 2 | first datagram of a timeslot dropped | `slot_sequence`, `loss_flag`, `ip_identification` |
| 3 | identification skips one | `ip_identification` |
| 5 | one frame byte flipped after the FCS | `eth_fcs` |
| 6 | a frame repeated after 4 idle bytes | `eth_gap`, `slot_duplicate` |
| 7 | sector erase at the golden base | `flash_guard`, `flash_golden_unchanged` |

Case C6 uses a clk_ctrl reset in place of a power cycle, which also restarts
the tag counter with a new boot number. Case C10 is covered only as far as the
reply and the `reboot_n` pin, because a reboot is not followed by a
reconfiguration here.

### Limits

The clk_ctrl reset is forced on `rst_ctrl` itself, because the board reset is
its only source. It also resets clk_eth_tx, so each one opens an excused
window with cut frames until `rst_eth_tx` has ended, and the identification
is expected to start again at 0. The scenarios send ADDR_ASSIGN only after
the second STATUS with the locked bit that arrives after the request, because
the board parses master messages only while its receiver tracks the master. The ideal board does not implement the lane-domain, flash or
reboot registers, so those parts of the scenarios run only against the DUT.
The PHY model keeps RXC at 125 MHz while the link is down. A retry across a
reboot is not exercised.

## Two boards in a tree

`tb_tree.sv` runs two instances of `concentrator_top`, each with its own
oscillator (`+osc_ppm`, 0 ppm, and `+leaf_osc_ppm`, -20 ppm), Ethernet PHY
models, flash model and Ethernet scenario (`check`). The master model drives
the first board. Port 6 of the first board (`PARENT_PORT`) drives the second
board's `master_rx` through a cable, and the second board's `master_tx`
returns through the same cable to that port. The other fifteen ports of the
first board and all sixteen ports of the second have endpoint models.

```
tests/tb/run_tree.sh SCENARIO [SEED]
make tree
```

The packages of the single-board testbench hold the state of one board.
`run_tree.sh` therefore writes a copy of each file that carries board state
into `build/tb/tree-256/leaf/`, with every such package and module name given
the suffix `_leaf`, and the second board's models use the copies. The copies
are made at every run and never committed. Checks of the first board are
reported under `tb_env_pkg`, those of the second under `tb_env_pkg_leaf`, and
both summaries must pass. A process copies every master SYNC into the second
board's state, moved by one fixed latency and the device constant plus half
the asymmetry of the cable to port 6. The second board's latency, spread and
repeat checks therefore read as if a master sat at its own `master_rx` pin,
while every figure still derives from the master model's own SYNC times.
The STATUS messages of the second board are decoded at its `master_tx` pin.

The first board's port 6 has no endpoint model, so its link state is taken
from `port_link_up` of the board. Every change of its training state is
printed with its output taps, advance, bit period in taps and retrain count,
and so is the time at which the first endpoint of the second board comes up,
and the character that ends an alignment check of port 6. By default the
second board leaves reset once the first board reports its lock in STATUS. `+together` releases both
at once.

| Scenario | Content |
|---|---|
| `control` | power-up, ADDR_ASSIGN of 2^24 bytes at 0x40000000 to the first board, then control datagrams to the second board's Ethernet port 0: `ASSIGN_BASE` and `ASSIGN_SIZE`, and a write and a read back on four of its endpoints |
| `resets` | power-up, then resets of the first board, of the second board and of both, taken in turn (`+resets_first`, `+resets_second`, `+resets_both`, one each by default). A reset of the first board moves the master by a random fraction of a bit, and a reset of the second alone redraws the length of its cable to port 6 |
| `master_loss` | the master line held for twelve timeslots (`+hold_slots`), then restored |

| Check | Rule |
|---|---|
| `tree_up` | every endpoint of both boards up with timed SYNCs, and port 6 of the first board up, within twice the single-board `lock_timeout_us` |
| `tree_leaf_windows` | every endpoint of the second board receives an ADDR_ASSIGN window within 40 timeslots of the first board's ADDR_ASSIGN or of a reset |
| `tree_leaf_range` | `ASSIGN_BASE` and `ASSIGN_SIZE` of the second board are window 7 of the first board's range (base 0x40000000 + 7 x 2^19, k = 19) |
| `tree_leaf_relay` | each access to an endpoint of the second board reaches that endpoint model and reads back the written value |
| `tree_parent_missing` | every timeslot of the first board outside an excused window flags the record of port 6 missing |
| `tree_leaf_upstream` | the second board's upstream carries no K27.7 and no training pattern, and at least one STATUS |
| `tree_leaf_header_untimed` | every timeslot header of the second board whose master SYNC falls more than three timeslots into a master loss has the untimed flag |
| `tree_leaf_jump` | one jump flag at every endpoint of the second board after the master is restored |
| `tree_parent_once` | port 6 of the first board moves to its compensation exactly once, comes up exactly once and never goes down (`control` and `master_loss`) |
| `tree_leaf_untimed_copied` | every tick of the second board that follows a tick the first board made in holdover comes from a locked second board and has the untimed flag, and at least `hold_slots` - 3 are judged by the time the master is restored |

Besides these, the second board carries the single-board checks, among
them `sync_latency`, `sync_spread`, `latency_repeat`, `clock_phase_repeat`,
`untimed_in_holdover`, `holdover_frequency`, `endpoint_window` and the
scoreboard of its own Ethernet streams, whose `datagram_base` must equal the
second board's range once it has one.

A planted fault shows that a check can fail. `+tree_fault` takes a list
separated by commas: `range` expects the second board's range one window
higher, `parent_missing` watches the record of port 7 instead of port 6,
`upstream` counts every K28.2 of the second board's upstream as a fragment,
`untimed` forces the flags that the second board receives to zero for the
length of the master loss, and `once` expects port 6 to train and come up
twice. Two more act on the RTL: `pace_off` makes port 6 move its output taps
by one per microsecond, and `jump_retrain_off` keeps the second board's ports
up across a jump timeslot that is also untimed. `+latency_fault_ps=N` moves
the reference of the second board's latency by N ps in every epoch after the
first, and `+clock_phase_fault_ps` acts on its `clock_phase_repeat` as in the
single-board testbench.
`+root_assign_log2=22` sends a range from which the second board gets a
window of 2^17 bytes, which it must refuse.

The two boards simulate at 1 to 3 µs per second of wall time on a shared
machine, so the power-up of both (about 1.2 ms) takes 7 to 20 minutes.
Results are in `runs/tree`.
