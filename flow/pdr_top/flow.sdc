# Top level constraints for the flow

source $::env(FUNC_SDC)

# Free the test controls
# The flow buffers the scan enable and repairs hold on the chains only while both are free.
# Sign-off holds them in each mode by case analysis.
unset_case_analysis [get_ports {test_mode scan_en}]

# Repair the scan outputs' hold with more margin
# Between the flow's last repair and sign-off, the hold slack of scan_out[13] fell by 0.15 ns,
# to -0.05 ns at the slow corner (run record r10). The flow asks 0.15 ns more of these ports.
set_output_delay {*}[at_mean_arrival clk_core] -min -0.15 [get_ports {scan_out[*]}]

# Repair the ingress inputs' hold with more margin
# The flow times the functional mode alone. In scan shift, the same input paths came out with
# 0.09 ns less hold slack at the fast corner than in the functional mode, and ingress_last
# missed by 0.021 ns (run record r12), so the flow asks 0.1 ns more of these ports.
set_input_delay {*}[at_mean_arrival clk_core] -min -0.1 [get_ports {ingress_data[*] ingress_valid ingress_last}]

# Repair the egress outputs' hold against the core clock's mean arrival too
# Their functional budget counts from each partition's clk_quarter pin, which the link
# registers' data leaves about 2 ns after, so the flow saw ample hold. In scan shift every port
# counts from the mean arrival at the top's registers, and 82 egress outputs missed hold there
# by up to 0.085 ns at the slow corner (run record r15).
set_output_delay {*}[at_mean_arrival clk_core] -min -0.15 -add_delay \
  [get_ports {egress_data[*] egress_valid[*] egress_last[*] egress_abort[*]}]
