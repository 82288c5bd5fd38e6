name,figure,value
pdr_egress,bench_cycles_per_pdu,8
pdr_egress,bench_enqueue_latency_bound_cycles,10
pdr_egress,bench_enqueue_latency_cycles,7
pdr_egress,cell_area_um2,723956
pdr_egress,core_area_um2,1.56303e+06
pdr_egress,die_area_um2,1.65529e+06
pdr_egress,excepted_endpoints,12
pdr_egress,exceptions,8
pdr_egress,hold_slack_ns,0.051982
pdr_egress,max_delays_ns,3
pdr_egress,period_ns,7.1428
pdr_egress,power_mw,39.706
pdr_egress,setup_slack_ns,0.02665
pdr_egress,synth_cells,36302
pdr_egress,timed_endpoints,26640
pdr_egress,wire_length_um,2.90465e+06
pdr_egress_compact,bench_cycles_per_pdu,8
pdr_egress_compact,bench_enqueue_latency_bound_cycles,10
pdr_egress_compact,bench_enqueue_latency_cycles,7
pdr_egress_compact,cell_area_um2,665088
pdr_egress_compact,core_area_um2,1.46682e+06
pdr_egress_compact,die_area_um2,1.56832e+06
pdr_egress_compact,excepted_endpoints,12
pdr_egress_compact,exceptions,8
pdr_egress_compact,hold_slack_ns,0.049546
pdr_egress_compact,max_delays_ns,3
pdr_egress_compact,period_ns,7.1428
pdr_egress_compact,power_mw,28.9896
pdr_egress_compact,setup_slack_ns,0.012579
pdr_egress_compact,synth_cells,36302
pdr_egress_compact,timed_endpoints,26640
pdr_egress_compact,wire_length_um,2.76491e+06
pdr_top,bench_cycles_per_pdu,8
pdr_top,bench_enqueue_latency_bound_cycles,10
pdr_top,bench_enqueue_latency_cycles,7
pdr_top,cell_area_um2,207313
pdr_top,core_area_um2,1.30768e+07
pdr_top,die_area_um2,1.32374e+07
pdr_top,excepted_endpoints,104
pdr_top,exceptions,8
pdr_top,hold_slack_ns,0.016516
pdr_top,max_delays_ns,3
pdr_top,period_ns,7.1428
pdr_top,power_mw,185.447
pdr_top,setup_slack_ns,0.107704
pdr_top,synth_cells,3188
pdr_top,timed_endpoints,8634
pdr_top,wire_length_um,1.7907e+06
