# Constraint faults for the flow checks

source flow/constraints/pdr_egress_func.sdc

# Name a port that the partition does not have
set_output_delay -clock clk_core -max 1.0 [get_ports egress_spare]
