include = ["signoff/hfu.limits.toml", "signoff/hfu_bumps.toml"]
design = "design.json"
# clk_cfg is divided from the core PLL and edge-aligned with clk_core at the pins
related_clocks = [["clk_core", "clk_cfg"]]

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
