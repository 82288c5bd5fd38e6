# Egress partition sign-off
include = "signoff/pdr_egress.limits.toml"
design = "designs/pdr_egress.json"

# the three clocks leave matched gates on one root, so every divided edge is a core edge
related_clocks = [["clk_core", "clk_half", "clk_quarter"]]

[files]
synth = "build/orfs/results/ihp-sg13g2/pdr_egress/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/pdr_egress/base/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/pdr_egress/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pdr_egress_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pdr_egress_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# drive and load of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# resets are sampled by each domain's own two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_half_n", "rst_quarter_n"]
modes = ["func"]
reason = "asynchronous reset pins, sampled by pdr_reset_ctrl in each domain"

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
