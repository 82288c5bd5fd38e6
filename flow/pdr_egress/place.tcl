# Egress partition timing repair after placement

# Buffer the test controls
# The functional constraints hold scan_en and scan_mode at 0, so the flow's design repair
# leaves their nets alone: scan_en alone reached 5,234 pins and 32.8 pF at the partition's
# input (run record r06). They are freed for one more round of design repair, which builds
# their buffer trees, and held again for the functional timing repair that follows.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set scan_en_net [[ord::get_db_block] findNet scan_en]
puts "scan_en now drives [llength [$scan_en_net getITerms]] pins"

# Repair setup before legalization
# Global placement is not timing driven here, so the resizer works on the placed netlist.
# Only the worst path is repaired, which keeps the step within minutes. The stages after
# the clock trees repair the rest.
repair_timing_helper -setup -repair_tns 0 -skip_last_gasp

# Connect the supplies of the cells that placement added
global_connect
