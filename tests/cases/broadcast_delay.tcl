# Delay on the broadcast valid input of partition 2

# Move the input's load behind sixteen delay cells
set inner [get_nets u_egress_2/bc_valid]
set load [lindex [get_pins -of_objects $inner -filter "direction == input"] 0]
disconnect_pin $inner $load
set previous $inner
for {set stage 0} {$stage < 16} {incr stage} {
  make_instance u_egress_2/late_$stage sg13g2_dlygate4sd3_1
  connect_pin $previous u_egress_2/late_$stage/A
  make_net u_egress_2/late_net_$stage
  connect_pin u_egress_2/late_net_$stage u_egress_2/late_$stage/X
  set previous u_egress_2/late_net_$stage
}
connect_pin $previous $load
puts "[get_full_name $load] now follows sixteen delay cells"
