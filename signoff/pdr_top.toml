# Top-level sign-off
include = "signoff/pdr_top.limits.toml"
design = "design.json"

[files]
synth = "build/orfs/results/ihp-sg13g2/pdr_top/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/pdr_top/base/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/pdr_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pdr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pdr_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "pdr_egress"
lef = "build/views/pdr_egress.lef"
gds = "build/orfs/results/ihp-sg13g2/pdr_egress/base/6_final.gds"
lib = { slow = "build/views/pdr_egress_slow.lib", typical = "build/views/pdr_egress_typ.lib", fast = "build/views/pdr_egress_fast.lib" }

# phase outputs to the interconnect and the bus controllers, sampled on clk_core
[[timing.port]]
name = ["half_phase", "quarter_phase"]
modes = ["func"]
output_ns = [0.0, 3.2]

# resets are sampled by each domain's own two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_half_n", "rst_quarter_n"]
modes = ["func"]
reason = "asynchronous reset pins, sampled by pdr_reset_ctrl in each domain"

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
