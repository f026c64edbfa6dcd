rtl/common/concentrator_pkg.sv
rtl/control/control_regs.sv
rtl/top/address_crossing.sv
tests/unit/address_crossing/tb_address_crossing.sv
