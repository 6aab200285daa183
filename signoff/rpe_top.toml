# The bump feed points follow the power grid, so they are generated from the placed
# database by scripts/check_floorplan.py --sources (make sources).
include = ["signoff/rpe_top.limits.toml", "signoff/rpe_top_sources.toml"]
design = "design.json"
patience = 4

# The flow's work folder, as FLOW_DIR in the Makefile
[vars]
flow = "flow"

[files]
synth = "build/$flow/results/asap7/rpe_top/base/1_2_yosys.v"
odb = "build/$flow/results/asap7/rpe_top/base/6_final.odb"
gds = "build/$flow/results/asap7/rpe_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_top_shift.sdc"]

# Project models: the kit's 256-word models OR each write into the old word, and the 128x64 has none
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch joins the clk and cfg_clk parts of a scan chain; it is open only while its clock is low and passes the scan bit on to the next domain"
