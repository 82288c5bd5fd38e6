# Top level, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# Test mode selects scan_clk at the clock multiplexer, and the gates' test enable opens all
# three gates, so every register and every partition clock pin runs on scan_clk.
create_clock -name scan_clk -period 20.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.6 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Test mode also holds the reset synchronizers inactive, and scan enable selects the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Table SRAM read data
# The kit's Liberty gives A_DOUT a load limit of 6.4e-14 pF, which no load meets. The 64 fF
# that was meant, the last load of its tables, is stated here.
set_max_capacitance 0.064 [get_pins {u_route_table.u_table_0.u_macro/A_DOUT[*] u_route_table.u_table_1.u_macro/A_DOUT[*]}]

# Port budgets
# Every data port, the functional ones included, gives half of the shift period to the outside,
# counted from the mean arrival at the top's registers. The egress links count from there too,
# not from their registers in the partitions as in the functional mode: sign-off judges every
# shift budget against that mean, which the trunk puts up to 0.42 ns (slow) after the link
# registers of partitions 1 and 2 (run record r15), so a budget counted from them would read as
# a hold budget 0.42 ns short.
source [file join [file dirname [info script]] pdr_top_links.sdc]
set scan [top_registers scan_clk]

set data_in [get_ports {scan_in[*] ingress_data[*] ingress_valid ingress_last net_time[*] div_sync s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready egress_ready[*]}]
set data_out [get_ports {scan_out[*] ingress_ready half_phase quarter_phase s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid egress_data[*] egress_valid[*] egress_last[*] egress_abort[*]}]
set_input_delay {*}$scan -max 10.0 $data_in
set_input_delay {*}$scan -min 0.0 $data_in
set_output_delay {*}$scan -max 10.0 $data_out
set_output_delay {*}$scan -min 0.0 $data_out

# Resets
# Each reset pin is sampled only by the first stage of a synchronizer, at this level and in each
# partition. The wire to that stage is bounded, and hold is not checked on an asynchronous pin.
set resets [get_ports {rst_core_n rst_half_n rst_quarter_n}]
set_max_delay 3.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
