# Egress partition, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The top feeds scan_clk to all three clock ports while test_mode is high.
create_clock -name scan_clk -period 20.0 [get_ports {clk_core clk_half clk_quarter}]

set_clock_uncertainty -setup 0.6 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SRAM read data
# The kit's Liberty gives A_DOUT a load limit of 6.4e-14 pF, which no load meets. The 64 fF
# that was meant, the last load of its tables, is stated here for both payload banks and the
# descriptor SRAM.
set_max_capacitance 0.064 [get_pins {u_payload_0.u_macro/A_DOUT[*] u_payload_1.u_macro/A_DOUT[*] u_queue_engine.u_desc_store.u_desc_sram.u_macro/A_DOUT[*]}]

# Test controls
# Test mode holds the reset synchronizers inactive, and scan enable selects the chains.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Port budgets
# Every data port, the functional ones included, gives half of the shift period to the top.
set scan [at_mean_arrival scan_clk]

set data_in [get_ports {scan_in[*] bc_valid bc_first bc_last bc_data[*] bc_dest[*] bc_prio[*] bc_ident[*] bc_deadline[*] net_time_grid[*] reg_valid reg_write reg_addr[*] reg_wdata[*] egress_ready[*]}]
set data_out [get_ports {scan_out[*] bc_ready reg_ack reg_rdata[*] egress_data[*] egress_valid[*] egress_last[*] egress_abort[*]}]
set_input_delay {*}$scan -max 10.0 $data_in
set_input_delay {*}$scan -min 0.0 $data_in
set_output_delay {*}$scan -max 10.0 $data_out
set_output_delay {*}$scan -min 0.0 $data_out

# Resets
# Each reset pin is sampled only by the first stage of its own synchronizer.
# The wire to that stage is bounded, and hold is not checked on an asynchronous pin.
set resets [get_ports {rst_core_n rst_half_n rst_quarter_n}]
set_max_delay 3.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
