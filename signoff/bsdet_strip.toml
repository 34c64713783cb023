include = ["signoff/bsdet.limits.toml", "signoff/bsdet_strip.feed.toml"]
design = "design.json"

# The strip revision starts from the base's signed-off netlist, so the
# equivalence check compares it with that.
[files]
synth = "build/layout/final.v"
def = "build/bsdet_strip/layout/final.def"
gds = "build/bsdet_strip/layout/bsdet.gds"

# only buffering and sizing may change the base's logic, and every pin keeps
# its edge and order
[frozen]
start = "build/layout/final.def"
keep = ["logic", "pin_order"]
reason = "the strip revision keeps the signed-off netlist of the base and its pin order, and moves the north pins with the edge"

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
stage = "synthesis"
reason = "scan chains were stitched in the base's layout, whose netlist this revision starts from, so the equivalence check compares them too"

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
reason = "selection words written only at a load header, which comes only once the stream side can no longer act on the request, and kept through a core reset, so they hold while the synchronized offer request stands"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.access_wdata", "u_regs.u_port.access_write", "u_regs.u_port.access_addr"]
reason = "register access words held while the synchronized access request stands"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.access_rdata"]
to = ["u_regs.u_port.reg_rdata"]
reason = "read data written only at the core edge that raises done, and done held high through a core reset while the request stands, so the word holds while the synchronized done level stands"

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
