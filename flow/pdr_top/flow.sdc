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
# missed by 0.021 ns (run record r11), so the flow asks 0.1 ns more of these ports.
set_input_delay {*}[at_mean_arrival clk_core] -min -0.1 [get_ports {ingress_data[*] ingress_valid ingress_last}]
