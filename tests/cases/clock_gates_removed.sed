# Netlist without its clock gates: each gate cell takes a name that no library has
s/^\( *\)sg13g2_slgcp_1 /\1clock_gate_removed /
