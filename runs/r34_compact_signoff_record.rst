Compact variant: r32's layouts judged again with the record (r34)
================================================================

Run r34 judges r32's compact layouts as they are, with the record that r32's ``RECORD=0``
left out: ``make signoff VARIANT=compact SIGNOFF_BUILD= SIGNOFF_RUN=r34 SIGNOFF_JOBS=6
NUM_CORES=6`` at commit 3a2f29c, on the partition that r32 routed and closed by its ECO and
the top that r32 routed on a 100 um lookup channel. Nothing was rebuilt.

Partition
---------

``signoff run`` of the partition ended ``SIGNOFF PASS pdr_egress_compact: 29 passed`` in 4,314 s
on six processes beside the trials of run record r35 (log excerpt in
``runs/signoff/r34_pdr_egress_compact.log``). Its record added the rows of
``pdr_egress_compact`` to ``runs/signoff.csv``; the variant's configuration names its own
design there, so release 1.1's rows are unchanged.

.. list-table:: Partition figures of r34 (equal to r32's)
   :header-rows: 1

   * - Figure
     - Release 1.1 (r29, r33)
     - Compact, r34
     - Goal
   * - power, all groups
     - 39.71 mW
     - 28.99 mW
     - at most 33.5 mW, passed
   * - clock network
     - 21.38 mW
     - 10.67 mW
     - at most 12.8 mW, passed
   * - sequential, combinational, macro
     - 13.65, 1.47, 3.19 mW
     - 13.47, 1.66, 3.19 mW
     - -
   * - cell area
     - 723,956 um2
     - 665,088 um2
     - -
   * - die area
     - 1,655,300 um2
     - 1,568,320 um2
     - -
   * - setup, hold (slow, fast)
     - +0.028, +0.052 ns
     - +0.013, +0.050 ns
     - -
   * - wire length
     - 2.905 m
     - 2.765 m
     - -

The mutant draw left survivors 8, 10, 11 and 19, as on r32.

Top
---

The top's ``signoff run`` of ``make signoff`` starts only once the partition's run has ended, so
a second run of the top's configuration was started beside it into a folder of its own
(``signoff run -j 4 signoff/pdr_top_compact.toml --out ...``, on the same databases and the
partition's views). Its lvs item failed::

   fail opens: 1 opens: trunk_core_pair_1_net is in 2 pieces, the smallest with trunk_core_leaf_2/A (2247.12, 1823.85)
   error inside/pdr_egress: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The second line follows from the order of the two runs: the partition's report was not yet
written when the top's lvs looked. The first is an open in one of the top's clock trunk nets,
of the kind that release 1.1's top met after an antenna repair in a session of its own (run
record r26); the compact top has not been looked into for its cause.

When the session ended, the top run had passed lock, size, design, structure, equiv, antenna, placement and grid, and had not yet reached routing, parasitics, slack, power, drc or the goals, so the top's power (goal 160 mW) and die area (goal 10 mm2) were not judged. The top step of `make signoff` itself, started after the partition's run, had passed grid, placement and crossings.

What was not run
----------------

The project's checks ran on none of r34's results. ``make clock-tree VARIANT=compact`` on r32's
partition netlist (run record r35) failed ``clk_core``'s skew across the partitions, 1.086 ns
against the specification's 0.7 ns, and stopped on an OpenSTA error before the other modes
and corners. Since r34's layouts predate the clock steps of r35, they are not a candidate for
release 2.0.
