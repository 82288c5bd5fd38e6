# Egress partition, functional mode

source /opt/signoff/sdc.tcl

# Clocks
# The divided clocks pass one core pulse in two or in four, so they rise with clk_core and stay
# high for half a core period. Periods have four decimals in exact ratios, because the flow
# copies the SDC with four decimals, and OpenSTA finds no common period for 7.1429 and 14.2857
# and then times crossings from the launch edge to the same edge.
create_clock -name clk_core -period 7.1428 [get_ports clk_core]
create_clock -name clk_half -period 14.2856 -waveform {0 3.5714} [get_ports clk_half]
create_clock -name clk_quarter -period 28.5712 -waveform {0 3.5714} [get_ports clk_quarter]

set_clock_uncertainty -setup 0.2143 [get_clocks clk_core]
set_clock_uncertainty -setup 0.4286 [get_clocks clk_half]
set_clock_uncertainty -setup 0.8572 [get_clocks clk_quarter]
set_clock_uncertainty -hold 0.05 [all_clocks]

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
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port budgets
# The budgets are the share of each cycle that the top uses outside the partition.
# Broadcast and network time come from the top's repeater registers, which stand above the
# north pins, and end on the partition's input registers at those pins. The top needs about
# 1.7 ns (clock to output 0.6, 100 um of wire and a buffer 0.4, clock offset between the levels
# 0.7), so half the core period, 3.6 ns, is given to it. The partition keeps 3.3 ns after
# uncertainty for a port buffer and a register.
# bc_ready crosses up to 2.5 mm of the top to the ingress logic at the north edge, so the top
# gets 4.3 ns and the partition 2.6 ns for a register next to the pin.
# The register bus crosses up to 3.5 mm of the top from the AXI4-Lite slave on the west edge,
# so each side gets half of the clk_half period (7.1 ns).
# The egress links leave the top with 14.3 ns outside it. The top adds a port buffer and the
# wire across the strip under the partitions, about 1.3 ns with the clock offset, which is
# rounded up to 2.0 ns, so 16.3 ns lie outside the partition.
# Scan data is unused in this mode, so the scan ports take half the core period on each side.
set core [at_mean_arrival clk_core]
set half [at_mean_arrival clk_half]
set quarter [at_mean_arrival clk_quarter]

# Broadcast and network time
set broadcast [get_ports {bc_valid bc_first bc_last bc_data[*] bc_dest[*] bc_prio[*] bc_ident[*] bc_deadline[*] net_time_grid[*]}]
set_input_delay {*}$core -max 3.6 $broadcast
set_input_delay {*}$core -min 0.0 $broadcast
set_output_delay {*}$core -max 4.3 [get_ports bc_ready]
set_output_delay {*}$core -min 0.0 [get_ports bc_ready]

# Register bus
set register_in [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$half -max 7.1 $register_in
set_input_delay {*}$half -min 0.0 $register_in
set_output_delay {*}$half -max 7.1 $register_out
set_output_delay {*}$half -min 0.0 $register_out

# Egress links
set link_out [get_ports {egress_data[*] egress_valid[*] egress_last[*] egress_abort[*]}]
set_input_delay {*}$quarter -max 16.3 [get_ports {egress_ready[*]}]
set_input_delay {*}$quarter -min 0.0 [get_ports {egress_ready[*]}]
set_output_delay {*}$quarter -max 16.3 $link_out
set_output_delay {*}$quarter -min 0.0 $link_out

# Scan ports
set_input_delay {*}$core -max 3.6 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3.6 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Resets
# Each reset pin is sampled only by the first stage of its own synchronizer, on its own clock.
# The wire to that stage is bounded, and hold is not checked on an asynchronous pin.
set resets [get_ports {rst_core_n rst_half_n rst_quarter_n}]
set_max_delay 3.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
