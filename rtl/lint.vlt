`verilator_config

// open outputs are statistics or flags that no register reads
lint_off -rule PINCONNECTEMPTY

// Ethernet port 1 is built without the control paths, so its control ports stay unused
lint_off -rule UNUSEDSIGNAL -file "*rtl/mac/eth_mac.sv"

// resets and crossing holds are asserted asynchronously and released in their own domain, and some flops of that domain clear on them synchronously
lint_off -rule SYNCASYNCNET

// package constants kept for the specification's figures
lint_off -rule UNUSEDPARAM -file "*rtl/common/concentrator_pkg.sv"

// the step counters, the aligned flag and the per-stream control hookup of port 1 have no reader yet
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/concentrator_top.sv" -match "*step_count_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/concentrator_top.sv" -match "*master_aligned*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/concentrator_top.sv" -match "*assign_seen*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/concentrator_top.sv" -match "*framer_datagrams*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/concentrator_top.sv" -match "*rx_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/concentrator_top.sv" -match "*tx_ready*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/concentrator_top.sv" -match "*tx_sent*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/lane_regs.sv"

// the delay range flags are not used, the ports count taps themselves
lint_off -rule UNUSEDSIGNAL -file "*rtl/port/downstream_port.sv" -match "*delay_cflag*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/port/port_tx.sv" -match "*latency_bits*"

// the CRC functions name their accumulator as the module output does
lint_off -rule VARHIDDEN -file "*rtl/common/crc*.sv"
