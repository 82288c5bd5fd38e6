# Egress partition timing repair after placement

# Repair setup before legalization
# Global placement is not timing driven here, so the resizer works on the placed netlist.
# Only the worst path is repaired, which keeps the step within minutes. The stages after
# the clock trees repair the rest.
estimate_parasitics -placement
repair_timing_helper -setup -repair_tns 0 -skip_last_gasp

# Connect the supplies of the cells that placement added
global_connect
