# Top-level sign-off
include = "signoff/pdr_top.limits.toml"
design = "design.json"

# the partition's views; an early run points this at the views of the placed partition
[vars]
egress_views = "build/views"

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
lef = "$egress_views/pdr_egress.lef"
gds = "build/orfs/results/ihp-sg13g2/pdr_egress/base/6_final.gds"
lib = { slow = "$egress_views/pdr_egress_slow.lib", typical = "$egress_views/pdr_egress_typ.lib", fast = "$egress_views/pdr_egress_fast.lib" }

# the table SRAMs' read data: the kit's Liberty gives a load limit of 6.4e-14 in a library
# whose unit is 1 pF, so the SDCs state the 64 fF that its tables reach
[[timing.macro_pin]]
name = ["u_route_table.u_table_0.u_macro/A_DOUT[*]", "u_route_table.u_table_1.u_macro/A_DOUT[*]"]
reason = "the kit's A_DOUT max_capacitance of 6.4e-14 pF is 1,000 times below the last load of its own tables (64 fF), which the SDCs set instead"

# scan ports in functional mode: the partitions' scan budgets less the wire from the east edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# every data port in scan shift: half the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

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

# the worst enqueue latency over every bench run, not only the workload's
[[goal]]
figure = "bench_max_enqueue_latency_cycles"
max = 10
