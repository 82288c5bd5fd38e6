Partition on the final RTL, with the clock fixes and the scripted ECO
=====================================================================

Run r19 took the partition from synthesis to GDS on the RTL of commit 5b972b5 (the link
withdraws a waiting data beat under a core reset), with the fitted wire values of run record
r16 and the clock fixes of run record r17 in the flow: clock gates placed at their registers'
centroid, the link FIFO entries kept south of payload bank 1, and the divided clocks delayed
to the core clock's latency in the tree step. One ECO round of two passes followed, each pass
timed on its own extraction. The machine was shut down while ``make signoff`` was judging the
result, so sign-off never reported on this database. Run r21 repeats it from a clean build.

An earlier attempt on the RTL before 5b972b5 was stopped in detailed routing, once that RTL
change was made. Its global route read ``clk_core`` at 1.97 to 2.62 ns.

Flow
----

Placement reached 55% utilization. The tree step built ``clk_half`` in 11 levels and
``clk_quarter`` in 7. Global routing ended with no overflow and setup at +0.080 ns after its
repair. Detailed routing took 59 minutes 45 seconds and ended with 0 violations. The flow's
final report read setup -0.16 ns (TNS -2.03 ns).

ECO round
---------

.. list-table:: Slow setup, fast hold, in-session extraction
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Hold WNS (ns)
     - TNS (ns)
     - Nets changed
   * - before the round (sign-off's extraction)
     - -0.58
     - -0.25
     - -51.43
     - -
   * - after pass 1 (523 hold buffers, 45 cells resized)
     - -0.36
     - -0.19
     - -14.34
     - 1,160
   * - after pass 2
     - -0.08
     - +0.04
     - -0.31
     - 156

The in-session extraction gave exactly sign-off's figures of run record r13 on that database,
so each pass is timed as sign-off times it. A second round, started on the first round's
database, stopped in detailed routing with DRT-1010 (a wire that is not orthogonal). The DEF of
the same database has none, and the cause was not found. The flow now makes up to four passes
in one round, which ends at the first pass that changes no net.

Clocks
------

Read from the extraction after the round, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Register arrival (ns)
   * - ``clk_core``
     - 1.91 to 2.59
   * - ``clk_half``
     - 2.15 to 2.26
   * - ``clk_quarter``
     - 2.26 to 3.00

The ``clk_quarter`` tail comes from the clock splits that the ECO's repair made;
``u_reset_quarter.sync1`` was the latest, at 2.995 ns. The slow view's clock tree arcs gave
1.54 to 2.19 ns (``clk_core``), 1.99 to 2.09 ns (``clk_half``) and 2.09 to 2.79 ns
(``clk_quarter``). The abstract carried antenna areas for 180 inputs, up to 29.76 um2 of
gate.

Not checked
-----------

Sign-off, the project's checks and the top on these views did not run. The top run that was
being built on them (r20) stopped with the machine, and none of its reports were kept.
