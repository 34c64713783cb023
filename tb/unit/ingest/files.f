rtl/bsdet_pkg.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/ram_128x64.sv
sim/fakeregfile_128x64.v
rtl/ingest_reset.sv
rtl/ingest_port.sv
rtl/ingest_pack.sv
rtl/ingest_core.sv
rtl/ingest.sv
tb/unit/ingest/ingest_tb.sv
