rtl/common/concentrator_pkg.sv
rtl/common/enc8b10b.sv
rtl/common/dec8b10b.sv
rtl/port/port_decoder.sv
rtl/common/crc8.sv
rtl/common/crc32_byte.sv
rtl/common/rx_aligner.sv
rtl/common/tx_gearbox.sv
rtl/port/port_compensation.sv
rtl/port/port_link.sv
rtl/port/port_tx.sv
rtl/port/port_upstream.sv
rtl/port/port_records.sv
rtl/port/port_relay.sv
rtl/common/reset_copy.sv
rtl/port/downstream_port.sv
rtl/sync/sync_gen.sv
rtl/top/side_stage.sv
tests/unit/port/tb_endpoint.sv
tests/unit/port/tb_port.sv
