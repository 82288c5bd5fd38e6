# Egress partition synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Elaborate and flatten
set adders "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$adders
synth -top $::env(DESIGN_NAME) -run fine: {*}$adders
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Gate register banks that share an enable
# A gate's test enable follows scan_en, so that every register shifts while scan_en is high.
set gate_size $::env(CLOCK_GATE_MIN_REGISTERS)
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $gate_size
foreach gate [tee -q -s result.string select -list t:sg13g2_slgcp_1 n:*clockgate* %i] {
  connect -port [lindex [split $gate /] 1] SCE scan_en
}

# Map registers and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
