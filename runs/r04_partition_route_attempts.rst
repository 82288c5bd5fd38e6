Partition clock trees and global routing
========================================

Two runs took the partition past placement. The first used the RTL and floorplan of record r02.
Its clock trees built, and the repair after the tree left a setup WNS of -0.253 ns and met hold
with 509 buffers. Global routing then stopped::

    Metal2          185832        100084           53.86%             0 /  1 / 527
    Metal4          187484         57234           30.53%             0 /  2 / 527
    Total           835090        301837           36.14%             2 /  3 / 1059
    [ERROR GRT-0116] Global routing finished with congestion.

Most overflowing gcells lay in the 13-row link strip and at the two ends of payload bank 1,
with the egress nets among their sources. A continuation with congestion allowed spent over 20
minutes in the incremental global route after repair without ending, and was stopped.

The second run carried three changes: each bus's next free descriptor entry is kept in a
register (the free-list search had been the worst placed path), the link strip grew to 26 rows,
and the placement density target went from 0.72 to 0.66.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Placed setup WNS, clk_core (ns)
     - -0.977
     - -0.55
   * - Placed setup TNS (ns)
     - -301.9
     - -110.6
   * - Setup WNS after the tree and repair (ns)
     - -0.253
     - -0.033
   * - Hold after repair
     - met, 509 buffers
     - met, 443 buffers
   * - Global-route overflow (gcells)
     - 1,059
     - 1,307

The new worst placed path ends at the descriptor SRAM's inputs from the write buffer, at
-0.42 ns. The overflow grew and is almost all vertical: in the band 100 to 200 um above the
south edge, which is the top of the link strip under payload bank 1, and in the band 400 to 500
um at bank 0's pin edge. The widened strip did not remove it, so the strip's height was not the
cause. Detailed routing, the final stages and every sign-off check after placement were not run
on either database.
