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

# Repair hold into the table SRAMs with more margin
# The SRAMs take their clock from an inner net of the centre tap's tree, whose wire to the
# pin the placement estimate reads short. In run r28's first build, u_table_0's clock pin came
# out 0.15 ns later at fast than the flow had timed it, with 0.384 ns of slew and 0.607 ns of
# hold time, and ten of its inputs from the AXI4-Lite registers missed hold by up to 0.213 ns
# where the flow's repair had left them above its 0.1 ns margin. The flow asks 0.3 ns more of
# every input of both SRAMs.
set_clock_uncertainty -hold 0.35 [get_pins {u_route_table.u_table_0.u_macro/A_CLK u_route_table.u_table_1.u_macro/A_CLK}]

# Repair the egress outputs' hold for scan shift too
# In shift the egress outputs count from the mean arrival at the top's registers, which the
# trunk puts up to 0.32 ns (slow) after the link registers of partitions 1 and 2, and 82 of
# them missed hold by up to 0.085 ns at slow (run record r15). The flow cannot ask for that
# hold directly: with two corners loaded, a reference on another clock's tree takes the slow
# corner's latency up to the clock gates at the fast corner too, 0.76 ns late on r15, and the
# tree step's repair then stopped on RSZ-0060. In the flow these outputs' hold binds at fast,
# and the delay that its repair adds there comes out about twice as long at slow, so the flow
# asks 0.1 ns more of them at every corner.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set fastest [lindex [partition_insertions clk_quarter] 0]
  foreach partition {0 1 2 3} {
    set_output_delay -clock clk_quarter -reference_pin [get_pins u_egress_$partition/clk_quarter] \
      -min [expr {-$fastest - 0.1}] [link_ports $partition out]
  }
}
