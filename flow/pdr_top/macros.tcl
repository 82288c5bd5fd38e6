# Partitions and table SRAMs of the top

# Read the core outline
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set centre [expr {($core_left + $core_right) / 2.0}]

# Read the row grid
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]

# Snap a coordinate to a grid that starts at origin
proc on_grid {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# List the instances of the masters that match a pattern, in order of instance name
proc instances_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Find the partitions, west to east in instance order
set partitions [instances_of $block pdr_egress]
if {[llength $partitions] != 4} {
  utl::error FLW 201 "expected 4 partitions, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# Stand the partitions in a row on the south strip, centred on the die
# The pitch is rounded down to the site grid, so no channel is wider than PARTITION_CHANNEL.
set channel $::env(PARTITION_CHANNEL)
set row_width [expr {4 * $partition_width + 3 * $channel}]
set left [on_grid [expr {$centre - $row_width / 2.0}] $core_left $site_width]
set bottom [on_grid [expr {$core_bottom + $::env(SOUTH_STRIP)}] $core_bottom $row_height]
set pitch [expr {floor(($partition_width + $channel) / $site_width) * $site_width}]
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation R0
  puts "Placed partition [$inst getName] at $left $bottom"
  set left [expr {$left + $pitch}]
}
set partition_top [expr {$bottom + $partition_height}]

# Keep logic out of the channels between the partitions
# The blockages are soft, so that the repeaters of a wire along a channel (quarter_phase runs
# down the middle one) can still be legalized there.
set left [expr {[[[lindex $partitions 0] getBBox] xMax] / double($dbu)}]
foreach inst [lrange $partitions 1 end] {
  set right [expr {[[$inst getBBox] xMin] / double($dbu)}]
  create_blockage -region [list $left $bottom $right $partition_top] -soft
  set left [expr {[[$inst getBBox] xMax] / double($dbu)}]
}

# Find the table SRAMs
set tables [instances_of $block RM_IHPSG13_1P_*]
set table_0 ""
set table_1 ""
foreach inst $tables {
  switch -glob [$inst getName] {
    *u_table_0* { set table_0 $inst }
    *u_table_1* { set table_1 $inst }
  }
}
if {[llength $tables] != 2 || $table_0 eq "" || $table_1 eq ""} {
  utl::error FLW 202 "expected the table SRAMs u_table_0 and u_table_1, found [llength $tables] SRAMs"
}
set sram_master [$table_0 getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Face the SRAMs across the lookup channel at the north edge, just west of the centre line
# Table 0 has its pins down, and table 1 below it is mirrored with its pins up, so bit i of
# both lies at the same x. The clock and ingress pins and the clock generator stand at the
# centre line beside table 0.
set clearance $::env(CLOCK_CLEARANCE)
set sram_left [on_grid [expr {$centre - $clearance - $sram_width}] $core_left $site_width]
set top_0 [expr {$core_bottom + floor(($core_top - $core_bottom) / $row_height) * $row_height}]
set bottom_0 [on_grid [expr {$top_0 - $sram_height}] $core_bottom $row_height]
if {$bottom_0 + $sram_height > $core_top} {
  set bottom_0 [expr {$bottom_0 - $row_height}]
}
set bottom_1 [on_grid [expr {$bottom_0 - $::env(LOOKUP_CHANNEL) - $sram_height}] $core_bottom $row_height]
place_macro -macro_name [$table_0 getName] -location [list $sram_left $bottom_0] -orientation R0
place_macro -macro_name [$table_1 getName] -location [list $sram_left $bottom_1] -orientation MX
puts "Placed table SRAMs at x $sram_left, y $bottom_0 (R0) and $bottom_1 (MX)"

if {$bottom_1 < $partition_top + $::env(BROADCAST_BAND) / 2.0} {
  utl::error FLW 203 "the table SRAMs reach down to the partitions: the outline is too low"
}
