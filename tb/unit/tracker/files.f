rtl/ram_64x256.sv
sim/fakeram7_64x256.v
rtl/tracker_accumulate.sv
rtl/tracker_update.sv
rtl/tracker.sv
tb/unit/tracker/tracker_tb.sv
