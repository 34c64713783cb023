rtl/bsdet_pkg.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/regs_port.sv
rtl/regs_core.sv
rtl/regs.sv
tb/unit/regs/regs_tb.sv
