include = ["signoff/hfu.limits.toml", "signoff/hfu_bumps.toml"]
design = "design.json"
# clk_cfg is divided from the core PLL and edge-aligned with clk_core at the pins
related_clocks = [["clk_core", "clk_cfg"]]
# The constraint audit of the routed block (139,000 instances with extracted parasitics) traces
# each of 4,059 ports twice, at about 35 ports a minute in run full_95a6302, so one mode takes
# about four hours; five times the default 60-minute time-out gives it five. No limit of any
# check changes with it.
patience = 5

[files]
synth = "build/synth/hfu.v"
def = "build/flow/final/hfu.def"
gds = "build/views/hfu.gds"

[[mode]]
name = "func"
sdc = ["constraints/hfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hfu_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# Scan is stitched by the layout flow after a first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched after global placement"

[power]
workload = "test=workload"

# The registers are 32-bit words, so the byte offset of each address is not read.
# Bit 2 of each owner nibble is reserved and reads as zero, and no other register
# has a field at bits 6, 10, 14, 18, 22, 26 or 30 (bit 2 is the ERROR bit of head 2).
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]", "cfg_wdata[6]", "cfg_wdata[10]", "cfg_wdata[14]", "cfg_wdata[18]", "cfg_wdata[22]", "cfg_wdata[26]", "cfg_wdata[30]"]
reason = "word-aligned register addresses and reserved bits of the owner words"

# Crossings between clk_mem and the other clocks
# Gray pointers of the three FIFOs, the flush handshakes of a memory or core reset and the
# media drop state each pass a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_media.drop_ack", "u_media.drop_request", "u_media.dropping", "u_media.u_read_fifo.pop_ack", "u_media.u_read_fifo.pop_request", "u_media.u_read_fifo.push_ack", "u_media.u_read_fifo.push_request", "u_media.u_read_fifo.read_gray", "u_media.u_read_fifo.write_gray", "u_media.u_response_fifo.pop_ack", "u_media.u_response_fifo.pop_request", "u_media.u_response_fifo.push_ack", "u_media.u_response_fifo.push_request", "u_media.u_response_fifo.read_gray", "u_media.u_response_fifo.write_gray", "u_media.u_write_fifo.pop_ack", "u_media.u_write_fifo.pop_request", "u_media.u_write_fifo.push_ack", "u_media.u_write_fifo.push_request", "u_media.u_write_fifo.read_gray", "u_media.u_write_fifo.write_gray"]
reason = "Gray-coded FIFO pointers and level handshakes, each held until the other side acknowledges"

# The far side reads a FIFO word only after the write pointer that covers it has
# passed its synchronizer, so each word is stable while it is read.
[[crossing]]
scheme = "qualified"
from = ["u_media.u_write_fifo.storage[*].data"]
to = ["u_media.mem_wr_addr", "u_media.mem_wr_data", "u_media.mem_wr_poison"]
reason = "write queue words, read by clk_mem behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_media.u_read_fifo.storage[*].data"]
to = ["u_media.mem_rd_addr", "u_media.mem_rd_tag"]
reason = "read queue words, read by clk_mem behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_media.u_response_fifo.storage[*].data"]
reason = "response words, read by clk_core behind the synchronized write pointer"

# Each asynchronous reset pin reaches only the first stage of its domain's reset synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.u_sync.first"]
modes = ["func"]
reason = "core reset pin"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset_sync.u_sync.first"]
modes = ["func"]
reason = "configuration reset pin"

[[crossing]]
scheme = "reset"
from = ["rst_mem_n"]
to = ["u_mem_reset_sync.u_sync.first"]
modes = ["func"]
reason = "memory reset pin"
