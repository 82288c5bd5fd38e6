# Delay on the core clock of partition 2

# Move every load of the partition's clk_core pin behind eight delay cells
set inner [get_nets u_egress_2/clk_core]
set loads [get_pins -of_objects $inner -filter "direction == input"]
foreach load $loads {
  disconnect_pin $inner $load
}
set previous $inner
for {set stage 0} {$stage < 8} {incr stage} {
  make_instance u_egress_2/late_clock_$stage sg13g2_dlygate4sd3_1
  connect_pin $previous u_egress_2/late_clock_$stage/A
  make_net u_egress_2/late_clock_net_$stage
  connect_pin u_egress_2/late_clock_net_$stage u_egress_2/late_clock_$stage/X
  set previous u_egress_2/late_clock_net_$stage
}
foreach load $loads {
  connect_pin $previous $load
}
puts "[llength $loads] clock loads of u_egress_2 now follow eight delay cells"
