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

The partition routed with no overflow and reached ``6_final.odb`` before its ECO. Read before
the ECO, it holds 1,141 ``clk_core``, 206 ``clk_half`` and 107 ``clk_quarter`` clock cells
and no ``sg13g2_buf_16`` (``make clock-census`` on sign-off's slow extraction):

.. list-table:: Routed partition before the ECO, release 1.1 (rebuild of r33) against r32
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Compact, r32
   * - clock cells (``clk_core``, ``clk_half``, ``clk_quarter``)
     - 1,918, 253, 157
     - 1,141, 206, 107
   * - routed clock wire
     - 300.9 mm
     - 282.3 mm
   * - clock net capacitance, slow extraction
     - 105.64 pF
     - 76.77 pF
   * - ``clk_core`` arrival after the pin, slow
     - 1.910 to 2.370 ns
     - 1.750 to 2.821 ns
   * - partition die
     - 1,103.04 x 1,500.66 um, 1.655 mm2
     - 900.00 x 1,742.58 um, 1.568 mm2

``signoff run signoff/pdr_egress_compact.toml --only power,goals`` on that layout
(``runs/signoff/r32_power_before_eco.txt``, 2,040 s on two jobs) measured:

.. code-block:: text

   PASS  power        5 of 5 items passed, 2040 s
   groups (mW): power_mw=28.878, clock_power_mw=10.674, sequential_power_mw=13.466,
     combinational_power_mw=1.543, macro_power_mw=3.195

.. list-table:: Partition power on sign-off's workload (mW)
   :header-rows: 1

   * - Group
     - Release 1.1 (r29)
     - Compact, r32 before the ECO
     - Goal
   * - clock network
     - 21.38
     - 10.67
     - at most 12.8
   * - sequential
     - 13.65
     - 13.47
     -
   * - macro
     - 3.19
     - 3.19
     -
   * - combinational
     - 1.47
     - 1.54
     -
   * - total
     - 39.71
     - 28.88
     - at most 33.5

The goals check failed in that run only because a run of power alone measures no die area,
whose goal the limits hold. Both power goals are within their bounds there. Release 1.1's
groups were measured again on the rebuild of run record r33, with the same total as r29.

The latest ``clk_core`` registers arrive 2.821 ns after the pin at slow, 0.35 ns later than the
tree step's estimate. The latest is a dequeue identifier register behind a clock gate (``u_dequeue.ident[11]``), and
the earliest a scheduler register (``offer_deadline[5]`` of bus 3); the path between them was
not traced. The ECO, the top and sign-off were still running when this record was written.

The top's build beside the partition's sign-off stopped in global routing. After five extra
iterations 641 tracks overflowed beside table SRAM 1 (x 1,100 to 1,700 um, y 2,000 to
2,200 um), where the entry registers take its data, and the router then stopped on a signal
net:

.. code-block:: text

   [ERROR GRT-0183] Net _0372_: heap underflow during 3D maze routing.

The compact top is 507 um shorter than release 1.1's, and its lookup channel stayed 60 um. The
variant's top now takes a 100 um lookup channel, which the 1.6:1 outline leaves room for, and
the top was built again from synthesis (``make top-final VARIANT=compact``).

With the 100 um lookup channel the top's global routing ended with no overflow
(``Total 1760468 188820 10.73% 0 / 0 / 0``) and detailed routing started.

The partition's own sign-off, run by ``make signoff`` on the routed partition after its ECO
(log in ``runs/signoff/r32_pdr_egress_compact.log``), ended:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pdr_egress_compact: run once with --record, and commit it
   figures: ... die_area_um2=1.5683e+06 ... cell_area_um2=6.6509e+05 wire_length_um=2.7649e+06
     power_mw=28.99 ... setup_slack_ns=0.012579 hold_slack_ns=0.049546
   SIGNOFF FAIL pdr_egress_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the design passed, the goals included (3 of 3: die area, clock-network power
and power). The record check failed because the run was started with ``RECORD=0``, so
``runs/signoff.csv`` has no row for the variant. The next whole run must write it. The mutant
draw left survivors 8, 10, 11 and 19, as on release 1.1.

.. list-table:: Partition after the ECO, release 1.1 (r29) against the compact variant (r32)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Compact
   * - power, clock network
     - 39.71 mW, 21.38 mW
     - 28.99 mW, 10.67 mW
   * - sequential, combinational, macro
     - 13.65, 1.47, 3.19 mW
     - 13.47, 1.66, 3.19 mW
   * - setup, hold
     - +0.028 ns, +0.052 ns
     - +0.013 ns, +0.050 ns
   * - cell area, utilization
     - 723,956 um2, 55.44%
     - 665,090 um2, 54.98% (computed from sign-off's figures; ``make utilization`` not run)
   * - die area
     - 1,655,288 um2
     - 1,568,322 um2
   * - signal wire
     - 2.905 m
     - 2.765 m

The top was built again with the 100 um lookup channel (``make top-final VARIANT=compact``, 11
minutes on four threads). It routed, and its diode check passed at 720 partition inputs and 712
driven gates. Its final timing read +0.134 ns of setup and +0.176 ns of hold at slow, and
+0.105 ns of hold at fast, on the partition's views. Its picture is
``runs/pictures/pdr_top_compact_routed.png``. The top's sign-off, the project's checks (flat
timing, clock tree, scan shift, reset outputs, TopMetal2 spacing, utilization) and the top's
power against its 160 mW goal had not run when this record was written.
