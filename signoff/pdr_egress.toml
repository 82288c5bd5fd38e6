# Egress partition sign-off
include = "signoff/pdr_egress.limits.toml"
design = "designs/pdr_egress.json"

# the three clocks leave matched gates on one root, so every divided edge is a core edge
related_clocks = [["clk_core", "clk_half", "clk_quarter"]]

# the flow's results; make signoff can point this at other databases
[vars]
egress_results = "build/orfs/results/ihp-sg13g2/pdr_egress/base"

[files]
synth = "$egress_results/1_2_yosys.v"
odb = "$egress_results/6_final.odb"
gds = "$egress_results/6_final.gds"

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

# the SRAMs' read data: the kit's Liberty gives a load limit of 6.4e-14 in a library whose
# unit is 1 pF, which no load meets
[[timing.macro_pin]]
name = ["u_payload_0.u_macro/A_DOUT[*]", "u_payload_1.u_macro/A_DOUT[*]", "u_queue_engine.u_desc_store.u_desc_sram.u_macro/A_DOUT[*]"]
reason = "the kit's A_DOUT max_capacitance of 6.4e-14 pF is 1,000 times below the last load of its own tables (64 fF)"

# port budgets, derived from the top's in the functional SDC
# broadcast and network time from the top's repeater registers, bc_ready back to the ingress
[[timing.port]]
name = ["bc_*", "net_time_grid*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.3]

# register bus from the top's register master on clk_half
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]

# egress links through the top to its ports
[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 16.3]
output_ns = [0.0, 16.3]

# scan data, unused in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# every data port in scan shift: half the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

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

# Priority bits below the queue index
[[allow]]
what = "unread_input"
names = ["bc_prio[0]", "bc_prio[1]"]
reason = "at four queues per bus the queue is the top two bits of the 4-bit priority, so the two low bits select nothing; they stay in the port for the 8 and 16 queue builds"

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
