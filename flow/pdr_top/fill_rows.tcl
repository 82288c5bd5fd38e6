# Rows for the fill: only where the top's cells stand
#
# The top's own cells cover about 3% of its core, and filling every row put 1.65 million
# filler cells into the top (run record r10). The kit's deck reads the layout flat, its time
# follows the filled area, and one part of it had not finished after 180 minutes on that
# layout (run record r08). Each standard cell of the kit carries its own well and substrate
# ties, so a row is needed only where cells stand. Before the fill, each row is cut to the
# stretches within FILL_ROW_MARGIN um of a placed cell, counted over FILL_ROW_PAIRS pairs of
# rows above and below. Both rows of a pair, which share one n-well, keep the same stretches,
# and the stretches are rounded out to FILL_ROW_GRID sites, so that no two of them stand
# closer than that grid.

proc fill_rows_trim {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($::env(FILL_ROW_MARGIN) * $dbu)}]
  set reach $::env(FILL_ROW_PAIRS)
  set grid_sites $::env(FILL_ROW_GRID)

  # Rows in pairs that share an n-well: an R0 row and the MX row above it
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0] $row]
  }
  set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
  set ys [lsort -integer -unique [lmap r $rows {lindex $r 0}]]
  set pair_of {}
  set pair 0
  set open 0
  foreach y $ys {
    set orient [[lindex [lsearch -inline -index 0 -integer $rows $y] 2] getOrient]
    if {$open && $orient eq "MX"} {
      set open 0
    } else {
      incr pair
      set open [expr {$orient eq "R0"}]
    }
    dict set pair_of $y $pair
  }
  set pairs $pair

  # Stretches of placed cells in each pair of rows
  set cells {}
  set placed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCoreAutoPlaceable] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $pair_of $y]} {
      puts "FILL_ROWS: [$inst getName] at y [expr {$y / double($dbu)}] is on no row"
      error "a placed cell stands on no row"
    }
    dict lappend cells [dict get $pair_of $y] [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    incr placed
  }

  # Cut each row to the stretches of its pair and of the pairs within reach
  set sites_before 0
  set sites_after 0
  set count 0
  foreach entry $rows {
    lassign $entry y x0 row
    set p [dict get $pair_of $y]
    set site [$row getSite]
    set width [$site getWidth]
    set step [$row getSpacing]
    set sites [$row getSiteCount]
    set x1 [expr {$x0 + $sites * $step}]
    set spans {}
    for {set q [expr {$p - $reach}]} {$q <= $p + $reach} {incr q} {
      if {[dict exists $cells $q]} {
        lappend spans {*}[dict get $cells $q]
      }
    }
    # Round each stretch out to the grid of sites, counted from the row's origin
    set grid [expr {$grid_sites * $step}]
    set snapped {}
    foreach span $spans {
      lassign $span a b
      set a [expr {max($x0, $x0 + (($a - $x0) / $grid) * $grid)}]
      set b [expr {min($x1, $x0 + (($b - $x0 + $grid - 1) / $grid) * $grid)}]
      if {$b > $a} {
        lappend snapped [list $a $b]
      }
    }
    # Merge stretches that meet or overlap
    set merged {}
    foreach span [lsort -integer -index 0 $snapped] {
      lassign $span a b
      if {[llength $merged] > 0 && $a <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($b, [lindex $merged end 1])}]
      } else {
        lappend merged [list $a $b]
      }
    }
    incr sites_before $sites
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    if {[llength $merged] == 1 && [lindex $merged 0] eq [list $x0 $x1]} {
      incr sites_after $sites
      continue
    }
    odb::dbRow_destroy $row
    set part 0
    foreach span $merged {
      lassign $span a b
      set n [expr {($b - $a) / $step}]
      odb::dbRow_create $block ${name}_$part $site $a $y $orient $direction $n $step
      incr sites_after $n
      incr part
    }
    incr count
  }
  puts [format "FILL_ROWS: %d placed cells in %d pairs of rows; %d rows cut; %d of %d sites kept (%.1f%%)" \
    $placed $pairs $count $sites_after $sites_before [expr {100.0 * $sites_after / $sites_before}]]
}

fill_rows_trim
