# Timing repair of the top after placement

# Cut long wires
# The first repair leaves single wires of up to 3 mm from a repeater to a scan port on the
# east edge, which no cell limit catches, so wires are cut at 1 mm.
repair_design -max_wire_length 1000 -match_cell_footprint

# Repair setup before legalization
# Global placement is not timing driven here, so the resizer closes setup on the placed netlist.
estimate_parasitics -placement
repair_timing_helper -setup
