# Top-level sign-off
include = "signoff/pdr_top.limits.toml"
design = "design.json"

# the kit's deck reads the top flat, four partitions and all; one of its parts needs more than
# the stock time-out on a die of 13 mm2 (run record r08)
patience = 4

# the partition's views, and the flow's results of both levels; an early run points the views
# at those of the placed partition, and make signoff can point the results at other databases
[vars]
egress_views = "build/views"
egress_results = "build/orfs/results/ihp-sg13g2/pdr_egress/base"
top_results = "build/orfs/results/ihp-sg13g2/pdr_top/base"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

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
gds = "$egress_results/6_final.gds"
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

# the partitions' reset pins lead to their own synchronizers
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_half_n", "rst_quarter_n"]
to = ["u_egress_0.rst_core_n", "u_egress_1.rst_core_n", "u_egress_2.rst_core_n", "u_egress_3.rst_core_n", "u_egress_0.rst_half_n", "u_egress_1.rst_half_n", "u_egress_2.rst_half_n", "u_egress_3.rst_half_n", "u_egress_0.rst_quarter_n", "u_egress_1.rst_quarter_n", "u_egress_2.rst_quarter_n", "u_egress_3.rst_quarter_n"]
modes = ["func"]
reason = "each partition samples its reset pins in its own pdr_reset_ctrl, whose synchronizers the partition's own crossings check judges"

# resets are sampled by each domain's own two-stage synchronizer
# The top's own logic takes the core and half resets; the quarter reset goes only to the
# partitions, whose entry is above.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_half_n"]
modes = ["func"]
reason = "asynchronous reset pins, sampled by pdr_reset_ctrl in each domain"

# Inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["net_time[0]", "net_time[1]", "net_time[2]", "net_time[3]", "net_time[4]", "net_time[5]", "net_time[6]", "net_time[7]", "net_time[8]", "net_time[9]"]
reason = "deadlines are kept on the 1,024 ns grid, so the network time below bit 10 is never compared"

[[allow]]
what = "unread_input"
names = ["net_time[28]", "net_time[29]", "net_time[30]", "net_time[31]", "net_time[32]", "net_time[33]", "net_time[34]", "net_time[35]", "net_time[36]", "net_time[37]", "net_time[38]", "net_time[39]", "net_time[40]", "net_time[41]", "net_time[42]", "net_time[43]", "net_time[44]", "net_time[45]", "net_time[46]", "net_time[47]"]
reason = "the deadline test compares bits 27:10 modulo 2^18, which is exact because every descriptor reaches its head within one budget of at most 2^16 grid units"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word selects nothing"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb[0]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the interface specification has every write store the whole word and ignore WSTRB"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "every access gets OKAY, as the interface specification states"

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
