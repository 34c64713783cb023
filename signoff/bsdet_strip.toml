include = ["signoff/bsdet.limits.toml", "signoff/bsdet_strip.feed.toml"]
design = "design.json"

# The released strip revision is release 1.2's strip with the metal-only
# change, judged against the resynthesized RTL like the base.
[files]
synth = "build/synth/bsdet.v"
def = "build/bsdet_strip/eco/final.def"
gds = "build/bsdet_strip/eco/bsdet.gds"

# every cell, pin and held layer of release 1.2's strip stays
[frozen]
start = "build/release-1.2/bsdet_strip/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.3 changes release 1.2's routed database in metal alone, on M1 to M4 and the vias below V4, so every cell, pin shape and the outline stay, and so do the wires and vias from V4 up, the clock trunk's among them"

[[mode]]
name = "func"
sdc = ["constraints/bsdet_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsdet_shift.sdc"]

# the kit ships no usable model of these macros
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement, after synthesis"

# register bits that no field implements
[[allow]]
what = "unread_input"
names = ["reg_wdata[7]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port carries 32-bit words, and a write ignores the bits that no field of the register table implements"

# clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset.capture1", "u_core_reset.capture2"]
reason = "reset pin, caught by the asynchronous-clear stages of its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_stream_n"]
to = ["u_stream_reset.capture1", "u_stream_reset.capture2"]
reason = "reset pin, caught by the asynchronous-clear stages of its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_reg_reset.capture1", "u_reg_reset.capture2"]
reason = "reset pin, caught by the asynchronous-clear stages of its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_stream_reset.assert3"]
reason = "the stream domain's reset level, synchronized into the core for the FIFO reset region"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_core.read_pointer", "u_ingest.u_pack.write_pointer", "u_ingest.u_port.select_ack", "u_ingest.u_port.select_kept", "u_ingest.u_region.core_hold", "u_ingest.u_region.core_region_q", "u_ingest.u_region.stream_region_n", "u_loader.select_req", "u_regs.u_core.access_done", "u_regs.u_port.access_req"]
reason = "Gray-coded FIFO pointers, the FIFO reset region's levels, the selection offer's request, acknowledge and kept flag, and the register access's request and done levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_pack.kinds"]
to = ["u_ingest.u_core.issue_kind"]
reason = "word kinds written beside the FIFO before the Gray write pointer shows the word"

[[crossing]]
scheme = "qualified"
from = ["u_loader.select_mask", "u_loader.select_valid", "u_loader.select_slot"]
reason = "selection words held while the synchronized offer request stands"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.access_wdata", "u_regs.u_port.access_write", "u_regs.u_port.access_addr"]
reason = "register access words held while the synchronized access request stands"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.access_rdata"]
to = ["u_regs.u_port.reg_rdata"]
reason = "read data held in the core while the synchronized done level stands"

# the workload run's window across the slot boundary gives the activity
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# the base's width and 39 rows less height, 413.64 um by 196.29 um
[[goal]]
figure = "die_height_um"
min = 196.28
max = 196.30

[[goal]]
figure = "die_area_um2"
min = 81192.0
max = 81194.0

# the committed hand-off views, held equal to those just built
[[rebuilt]]
committed = "handoff/bsdet_strip/*.lef"
built = "build/bsdet_strip/views/*.lef"

[[rebuilt]]
committed = "handoff/bsdet_strip/*.lib"
built = "build/bsdet_strip/views/*.lib"

[[rebuilt]]
committed = "handoff/bsdet_strip/*.csv"
built = "build/bsdet_strip/views/*.csv"

[[rebuilt]]
committed = "handoff/bsdet_strip/*.sdc"
built = "build/bsdet_strip/views/*.sdc"
