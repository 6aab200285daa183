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

# Completion bits that the engine ignores
[[allow]]
what = "unread_input"
names = [
  "nvme_cpl_data[16]", "nvme_cpl_data[32]", "nvme_cpl_data[33]", "nvme_cpl_data[34]", "nvme_cpl_data[35]", "nvme_cpl_data[36]",
  "nvme_cpl_data[37]", "nvme_cpl_data[38]", "nvme_cpl_data[39]", "nvme_cpl_data[40]", "nvme_cpl_data[41]", "nvme_cpl_data[42]",
  "nvme_cpl_data[43]", "nvme_cpl_data[44]", "nvme_cpl_data[45]", "nvme_cpl_data[46]", "nvme_cpl_data[47]", "nvme_cpl_data[48]",
  "nvme_cpl_data[49]", "nvme_cpl_data[50]", "nvme_cpl_data[51]", "nvme_cpl_data[52]", "nvme_cpl_data[53]", "nvme_cpl_data[54]",
  "nvme_cpl_data[55]", "nvme_cpl_data[56]", "nvme_cpl_data[57]", "nvme_cpl_data[58]", "nvme_cpl_data[59]", "nvme_cpl_data[60]",
  "nvme_cpl_data[61]", "nvme_cpl_data[62]", "nvme_cpl_data[63]",
]
reason = "the NVMe completion's phase bit (16) and its upper word (63:32) carry nothing the engine uses, as the interface specification states"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.release_stage"]
modes = ["func"]
reason = "rst_n is asynchronous. rst_sync releases it through two flops on clk and asserts the logic reset through two more."

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_rst_sync.release_stage"]
modes = ["func"]
reason = "cfg_rst_n is asynchronous. rst_sync releases it through two flops on cfg_clk and asserts the logic reset through two more."

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "In shift, scan_mode bypasses the reset synchronizers, so rst_n and cfg_rst_n drive the logic resets directly. The tester holds both steady through shift and capture, so neither is ever captured."
