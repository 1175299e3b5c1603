rtl/sync_2ff.sv
rtl/ring_serial.sv
rtl/ring_regs.sv
tb/unit/ring_tb.sv
