Compact variant on a shorter payload channel (r32)
=================================================

Run r32 takes up r31's overflow beside payload bank 0, and then runs the variant through
``make signoff`` on the outline that routed.

Outlines at global routing
--------------------------

Each trial was placed and taken through the tree step from synthesis on four threads, and
globally routed from its own ``4_cts.odb``. The crossing count is the number of nets with pins
both north and south of bank 0 on the placed partition.

.. list-table:: Outline trials
   :header-rows: 1

   * - Trial
     - Partition, payload channel
     - Nets across bank 0
     - Global routing
   * - release 1.1
     - 1,103.04 x 1,500.66 um, 176 um
     - 208
     - no overflow
   * - r31
     - 900.00 x 1,742.58 um, 259 um
     - 363
     - 12,787 after 25 iterations, stopped
   * - g1
     - r31's database, rowless channels at an adjustment of 0.1
     - 363
     - 38,505 after 20 iterations, stopped
   * - A2
     - 950.00 x 1,678.32 um, 206 um
     - 363
     - not routed
   * - A1
     - 900.00 x 1,742.58 um, 218 um (``CONTROL_HEIGHT = 1038``)
     - 180
     - no overflow after 9 extra iterations, 3.558 m of wire
   * - A1, gx
     - A1 with the rowless channels at an adjustment of 0.1
     - 180
     - still overflowing at iteration 27, stopped

A1's global routing repaired setup to +0.101 ns against its 0.1 ns margin at the slow corner
and found 149 antenna violations, which 63 jumpers mended. Opening the rowless channels to
long wires made the overflow worse in both trials, so the flow keeps its derating there. A2
crossed bank 0 with as many nets as r31, and was not taken further once A1 had routed. The
shorter payload channel holds the payload logic and leaves the control logic to the region
north of the SRAMs, which crossed bank 0 with fewer nets than release 1.1.

The top placed on A1's placed views (``make early-top VARIANT=compact``) is 3,790.00 x
2,368.75 um, 8.98 mm2, set by 1.6:1. Its early sign-off ended ``SIGNOFF PARTIAL`` with lock,
constrained, exceptions and sdc passed.

Full run
--------

``make signoff VARIANT=compact NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_RUN=r32 RECORD=0`` started at
commit 5d945a0 from A1's tree-step database, which was built with the same settings on four
threads, so its later stages do not repeat a clean run exactly.
