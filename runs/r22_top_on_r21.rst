Top on the partition of r21 (r22)
=================================

Run r22 is the top of the frozen RTL with the scripted clock trunks of run record r18, built
by ``make signoff`` on the views of the partition of run record r21 while sign-off judged that
partition, and then judged itself. It took 20 minutes on four threads from synthesis to GDS:
detailed routing ended with 0 violations in 8 minutes 43 seconds, and the flow's final report
read setup +0.18 ns and hold +0.10 ns.

Sign-off
--------

``signoff run signoff/pdr_top.toml`` (log in ``runs/signoff/r22_pdr_top.log``) ends in ``SIGNOFF FAIL``
(failed: grid, ir, drc, lvs, slack; open: levels). It passes
clocks, electrical, routing, antennas, crossings, bench, coverage, mutants and the port budgets in
``func`` and ``shift`` at both corners. The output hold miss of r15 in ``shift`` (-0.085 ns on
82 egress outputs) is gone, now that the egress links count from the link registers' mean
arrival (design review finding P4). The pending row for it was stale and made the slack group
fail on this run.

.. code-block:: text

   fail pins: 72 supply pins are on no net of their kind (global_connect ties cells that were added late): trunk_core_root/VDD, trunk_core_root/VSS, trunk_core_run_1/VDD, trunk_core_run_1/VSS, trunk_core_run_2/VDD and 67 more
   error run: the current of trunk_core_root, trunk_core_run_1, trunk_core_run_2 and 33 more cannot be counted, since their supply pins are on no supply net
   error inside/pdr_egress: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The first two have one cause. ``flow/pdr_top/trunk.tcl`` created the 36 trunk buffers and
made them do-not-touch, so that the repairs leave the trunks alone, and ``global_connect``
skips a do-not-touch cell whenever the flow calls it later. The buffers sit in the rows and
touch the rails, so the layout is joined, but the database's supply pins are not. The trunk
step now ties them before it marks them. Tying them on r22's routed database (the do-not-touch
flag lifted for the call) left no supply pin open, and sign-off's grid group then passed
(``signoff run --only grid``, 7 of 7). The ``ir`` group on that database:
it passed as well, with a static drop of 0.090% (1.08 mV) (``signoff run --only ir``). The third follows from the partition's failed run (r21).

Project checks
--------------

.. list-table:: ``make clock-tree`` at slow, sign-off's extraction of both levels
   :header-rows: 1

   * - Figure
     - r13 and r15
     - r21 and r22
     - Target
   * - insertion, ``clk_core``, ``clk_half``, ``clk_quarter`` (ns)
     - 5.987, 6.437, 5.997
     - 4.116, 4.050, 4.645
     - 5.1
   * - skew across the partitions, same clocks (ns)
     - 1.460, 0.535, 1.119
     - 0.709, 0.176, 0.764
     - 0.7
   * - ``clk_core`` to ``clk_half`` and to ``clk_quarter`` (ns)
     - 1.183, 1.153
     - 0.531, 1.088
     - 0.5
   * - ``scan_clk`` insertion and skew across the partitions (ns)
     - 7.070, 1.673
     - 4.757, 1.238
     - 5.1, 0.7

At fast and typical only ``clk_core`` to ``clk_quarter`` fails in ``func`` (0.582 and
0.765 ns), and ``scan_clk`` across the partitions at typical (0.865 ns). In each partition the
latest ``clk_quarter`` and ``scan_clk`` register is ``u_reset_quarter.sync1``, which the ECO's
clock splits put behind a buffer of its own. The ``clk_core`` spread across the partitions is
mostly each partition's own spread (0.68 ns).

``make flat-timing`` misses setup by 0.231 ns at slow in ``func`` on paths from the
``clk_half`` registers of ``u_registers`` into ``clk_core`` registers of ``u_queue_engine``
(74 to 102 endpoints in each partition), and hold by 0.081 to 0.084 ns on the reverse paths
into the scan inputs of ``u_registers`` at both corners in both modes. Inside the flat layout
``clk_half`` reaches the partitions' registers later against ``clk_core`` than the partition's
own sign-off assumes, because the trunks give the pins of the divided clocks their own
arrival. The partition's sign-off reads both paths as met.

The other project checks pass on the same layouts: ``make scan-shift`` shifts all 4 chains of
the partition and all 18 of the top, ``make reset-outputs`` finds the 11 control outputs known
in the 64 core cycles after reset, ``make topmetal2-spacing`` reads at least 5.34 um and ``make
utilization`` 55.10% for the partition (within 2 points of 54%). These and the clock and flat
timing figures above were made by the same make targets that ``make signoff`` runs, with the
same databases and sign-off's extraction of them (``signoff run --only parasitics``), while the
top's sign-off was still running.

Not done
--------

The drc group did not judge the layout: ``klayout exited with -9``, the kernel having killed
one deck's process at 8.5 GB for lack of memory while the partition's ecofix checks and a CI run
shared the machine. It must be run again on its own. The mutants group passed (100% of all
mutants, 85% in control logic) on the bench before survivor 97's test joined it.

The top was not built again with the trunk fix, and the partition was not taken through a
whole run with the ECO fix (run record r21), so neither level has a passing run on record.
