# Top level, functional mode

source /opt/signoff/sdc.tcl

# Clock source
# The port clock reaches only the scan multiplexer and the three clock gates. The registers
# run on the clocks generated at the gate outputs. The period has four decimals, because the
# flow copies the SDC with four, and the divided periods are then exact multiples of it, as in
# the partition.
create_clock -name clk_root -period 7.1428 [get_ports clk_core]

# Generated clocks
# Each gate passes a whole core pulse, so the divided clocks rise with clk_core and stay high
# for half a core period: clk_half passes one core edge in two, clk_quarter one in four.
# The gate cell has no arc from its enable to its output, so a clock's insertion is traced
# from the port through the multiplexer and its own gate alone, before and after the tree.
create_generated_clock -name clk_core -source [get_ports clk_core] -combinational [get_pins u_clock_gen.u_gate_core.u_gate/GCLK]
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} [get_pins u_clock_gen.u_gate_half.u_gate/GCLK]
create_generated_clock -name clk_quarter -source [get_ports clk_core] -edges {1 2 9} [get_pins u_clock_gen.u_gate_quarter.u_gate/GCLK]

set_clock_uncertainty -setup 0.2143 [get_clocks {clk_root clk_core}]
set_clock_uncertainty -setup 0.4286 [get_clocks clk_half]
set_clock_uncertainty -setup 0.8572 [get_clocks clk_quarter]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Test mode selects clk_core at the clock multiplexer, and scan shift is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Table SRAM read data
# The kit's Liberty gives A_DOUT a load limit of 6.4e-14 pF, which no load meets. The 64 fF
# that was meant, the last load of its tables, is stated here.
set_max_capacitance 0.064 [get_pins {u_route_table.u_table_0.u_macro/A_DOUT[*] u_route_table.u_table_1.u_macro/A_DOUT[*]}]

# Port budgets
source [file join [file dirname [info script]] pdr_top_links.sdc]
set core [top_registers clk_core]
set half [top_registers clk_half]

# Ingress stream and network time
set ingress_in [get_ports {ingress_data[*] ingress_valid ingress_last net_time[*]}]
set_input_delay {*}$core -max 3.2 $ingress_in
set_input_delay {*}$core -min 0.0 $ingress_in
set_output_delay {*}$core -max 3.2 [get_ports ingress_ready]
set_output_delay {*}$core -min 0.0 [get_ports ingress_ready]

# Divider sync
set_input_delay {*}$core -max 2.9 [get_ports div_sync]
set_input_delay {*}$core -min 0.0 [get_ports div_sync]

# Phase outputs
set phases [get_ports {half_phase quarter_phase}]
set_output_delay {*}$core -max 3.2 $phases
set_output_delay {*}$core -min 0.0 $phases

# AXI4-Lite
set axi_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$half -max 7.9 $axi_in
set_input_delay {*}$half -min 0.0 $axi_in
set_output_delay {*}$half -max 7.9 $axi_out
set_output_delay {*}$half -min 0.0 $axi_out

# Egress links
# The links' registers are the partitions' own, so the links count from their mean clock
# arrival, as every other port counts from its registers: each partition's clk_quarter pin
# plus the insertion that the partition's view gives for that pin, the midpoint of its two
# clock tree arcs (1.608 ns at slow and 0.865 ns at fast in the views of run record r13).
# Counted from the pin alone, the links' output hold left out that insertion. Output setup
# and input hold still count from the pin, as sign-off requires (set_link_budgets).
foreach partition {0 1 2 3} {
  set_link_budgets clk_quarter clk_quarter $partition 14.3 0.0
}

# Scan ports
# Scan data carries nothing in this mode. A partition gives half the core period (3.6 ns) to
# the top on each side of its scan ports, and up to 3.8 mm of wire from the east edge takes
# about 2.5 ns of that, so the top's scan ports keep 1.0 ns outside.
set_input_delay {*}$core -max 1.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Resets
# Each reset pin is sampled only by the first stage of a synchronizer on its own clock, at this
# level and in each partition. The wire to that stage is bounded, and hold is not checked on an
# asynchronous pin.
set resets [get_ports {rst_core_n rst_half_n rst_quarter_n}]
set_max_delay 3.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
