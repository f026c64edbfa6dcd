# Pin cases: the defective design and the mended one

Each case of tests/cases/pin_cases.txt drives `concentrator_top` at its pins
at 256-character timeslots, seed 1 or 2, and checks a rule of the reference
manual that the design of 92e1e9e broke. The cases were run on a branch with
the RTL of 92e1e9e (0e45784, whose RTL is the same) and then with `make
pin-cases` on the mended RTL in the release run of f87ee90 (runs/release-3). The "before" column quotes the first failing
check of each run on the old RTL.

| Run | Rule (chapter) | Before, RTL of 92e1e9e | After, f87ee90 |
|---|---|---|---|
| `fast_burst` | every FAST_CMD of the master reaches every endpoint (faults) | `fast_cmd_burst` 0 passed, 16 failed: port 0 received 3 of the 6 | passes, 67 s |
| `eth-fast-queue` | 16 queued `FAST_COMMAND` writes are broadcast once (registers) | `fast_command_queue`: every port received 14 of the 16 | passes, 81 s |
| `eye_56` | ports train on a 56-tap eye (links) | `link_up`: port 8 not up after 1,380 µs; ports 7 and 9 retrained; records missing | passes, 101 s |
| `eye_64` | as above, 64 taps, cable offset 1,730 ps | `link_up`: port 12 not up after 1,380 µs | passes, 91 s |
| `overload` | a full port buffer gives a truncated record (data path) | `overload_record` 358 failed: flags 0x41, length 0, for a fragment sent whole and on time; late count of `PORT_MISSING` 0 to 19 | passes, 253 s |
| `code_error` | a code error keeps the payload before it (data path) | `code_error_record` 0 passed, 41 failed: flags 0x06, length k - 4 | passes, 108 s |
| `retrain_register` | no endpoint decodes a control character that was not sent, the output delay moves one tap per µs (links) | `output_delay_rate`: port 1 moved by 1,225 ps at once; `downstream_control` failed on ports 0, 6, 7, 9 and 15 | passes, 122 s |
| `eth-assign-resets` | one assignment per ADDR_ASSIGN across resets, headers with the map in force (control, clock and reset) | `assign_header_base`: base 0x20000100 after a refused range, 0 after the transmit reset; `assign_registers`: `ASSIGN_SIZE` 0x318 after the lane reset, 0x40000000 and 0x31A after the board reset | passes, 198 s |
| `eth-reset-reply` | the reply leaves before the reset of `CONTROL` bit 2 (control) | `control_reset_reply`: no reply before the retry, in 4 of 4 rounds | passes, 96 s |
| `eth-relay-loss` | `LATE_RESPONSES` counts only stale answers (registers) | `relay_loss_late`: `LATE_RESPONSES` rose by one on each of ports 4, 11 and 14 | passes, 156 s |
| `eth-boot-erase` | an unerasable boot count sector gives `BOOT` 0x0001_FFFF (control) | `boot_count_failed`: `BOOT` 0x0000_0001 after power-up and after the board reset | passes, 684 s |
| `eth-address-change` | a frame under way keeps the old addresses and a right checksum (Ethernet) | `address_change_frame`: 10 of 28 writes gave a frame with a wrong IPv4 checksum; `host_change_frame` 9 of 28; `ipv4_checksum` failed 42 times | passes, 131 s |

The mended RTL first failed `eth-assign-resets` at 5068e9b: two endpoints
decoded a K28.6 while up at the lane reset, because the port now loaded its
output delay to tap 0 in the first cycle of reset, while the last
characters were still leaving the gearbox. From 7750d7d the delay is loaded
after eight cycles of reset. `eth-boot-erase` also failed there, because the
case gave the board less time to answer than the control chapter allows when
the boot count starts again (one sector erase and a second read of the
sector), and was corrected in the same commit.

Not run: other seeds, full-length timeslots, and the cases on the netlist.
The 64-tap case uses a cable offset found by trial; at it the old design
failed on one port that came up late, which is narrower than the defect
seen at that eye width. The address-change case runs with the master
present.
