name,figure,value
pdr_egress,bench_cycles_per_pdu,8
pdr_egress,bench_enqueue_latency_bound_cycles,10
pdr_egress,bench_enqueue_latency_cycles,7
pdr_egress,cell_area_um2,701198
pdr_egress,core_area_um2,1.56303e+06
pdr_egress,die_area_um2,1.65529e+06
pdr_egress,excepted_endpoints,12
pdr_egress,exceptions,8
pdr_egress,hold_slack_ns,-0.3819
pdr_egress,max_delays_ns,3
pdr_egress,period_ns,7.1428
pdr_egress,power_mw,39.7499
pdr_egress,setup_slack_ns,-1.62827
pdr_egress,synth_cells,34926
pdr_egress,timed_endpoints,25880
pdr_egress,wire_length_um,2.90389e+06
