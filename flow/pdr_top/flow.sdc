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

