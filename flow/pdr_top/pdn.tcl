# Power grid of the top

# Connect cells, SRAMs and partitions to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails, TopMetal1 and TopMetal2 straps
# TopMetal2 straps wider than 5 um must keep 5 um apart where they run side by side for more
# than 50 um (TM2.bR). These are 8 um wide and cross the whole die, so the two straps of a
# pair are set 8 um apart, and pairs stand a pitch apart.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -spacing 8.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join each partition's TopMetal1 supply pins from the TopMetal2 straps above them
# The abstract blocks TopMetal1 over the whole partition, and a 5 um halo at its west and
# east edges keeps the core grid's TopMetal1 straps and via stacks clear of them, where
# pdngen would otherwise leave a strap that overlaps the partition by less than its width.
# The north and south edges have none: with 5 um there too, the TopMetal1 straps ended 13 um
# above the partitions, the rails of the three rows next to their north edge had no via up,
# and the static drop reached 1.54% there against 0.1% anywhere else (run record r10).
define_pdn_grid -name partition -macro -cells pdr_egress -grid_over_pg_pins -halo {5 0}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Cross the table SRAMs' Metal4 supply pins with Metal5 straps, the top's only Metal5 power
define_pdn_grid -name table -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid table -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid table -layers {Metal4 Metal5}
add_pdn_connect -grid table -layers {Metal5 TopMetal1}
