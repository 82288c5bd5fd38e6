Both levels from a clean clone at r28's flow (r29, release record of 1.1)
=========================================================================

Run r29 builds and judges both levels from a clean clone on an empty build folder, on eight
threads, with the design and flows of run record r28: ``make signoff-build``, ``make signoff``
and ``make handoff``, then ``signoff run --release`` at both levels. It is the release record
of release 1.1.

How it was run
--------------

* The clone was made from main at commit f900c94, with ``build`` a link to an empty folder.
  The design, constraints and flows of that commit are those of commit 6cd6121, on which r28
  ran; the commits between them change records, documents, pending rows, a formal proof and a
  report without a verdict (``make flat-pairs``).
* ``make signoff-build NUM_CORES=8`` built the partition from synthesis through its ECO round,
  final pass, hold pass and views, from 13:28 to 16:12 UTC (9,853 s).
* ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_RUN=r29`` then built the top from synthesis
  (12 minutes) while the partition was judged, judged the top and ran the project's checks,
  from 16:12 to 18:29 UTC (8,219 s).
* ``make handoff NUM_CORES=8 SIGNOFF_RUN=r29`` built and checked the 24 views in 19 s. From the
  empty build folder to the checked views the run took 302 minutes.
* ``signoff run -j 6 --release signoff/pdr_egress.toml --out build/release/pdr_egress`` ran
  beside ``make signoff`` once the partition was built (16:16 to 17:17 UTC), and the top's, with
  ``--out build/release/pdr_top``, once the partition's had passed (17:17 to 18:06 UTC).

Partition
---------

The flow repeated r27's and r28's steps: the databases from synthesis to detailed routing
(``5_2_route.odb``) have the same SHA-256 as in both runs, and the hold pass again found 32
endpoints under its margins and inserted 28 hold buffers. The ECO's result differs from r28's
by content, and sign-off's slacks agree within 0.02 ps. ``signoff run
signoff/pdr_egress.toml`` ended:

.. code-block:: text

   SIGNOFF PASS pdr_egress: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.028 ns, hold +0.052 ns, 723,956 um2 of cells, 39.71 mW, clock-pin slew 110.96 ps
and IR drop 0.1145% (log in ``runs/signoff/r29_pdr_egress.log``).

Top
---

The top, built from synthesis on r29's partition views, ended in ``signoff run
signoff/pdr_top.toml``:

.. code-block:: text

   SIGNOFF PASS pdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.169 ns (func, slow), hold +0.032 ns (fast), clock-pin slew 138.83 ps at typical
(``u_reset_half.sync1``), port skew at most 0.184 ns, no drc fault, lvs with the partition
inside, IR drop 0.095% (1.14 mV), mutants 100% and 95% with survivor 98 left, coverage 100% of
lines and 99.7% of branches, 183.86 mW and 204,730 um2 of cells (log in
``runs/signoff/r29_pdr_top.log``). The partition's draw left survivors 8, 10, 11 and 19 (the link's
``space`` flag never reset), for 86.7% and 100%; ``make formal-mutants`` proves 10, 11, 19 and
top survivor 98 equivalent, and survivor 8 stays open.

Project checks
--------------

.. code-block:: text

   make signoff: PASS, both levels signed off and every project check within its target

.. list-table:: r28 against r29 (``make signoff``; summaries under ``runs/signoff/``)
   :header-rows: 1

   * - Figure
     - r28
     - r29
   * - partition setup, hold (sign-off)
     - +0.0276, +0.0520 ns
     - +0.0276, +0.0520 ns
   * - top setup, hold (sign-off)
     - +0.1694, +0.0319 ns
     - +0.1693, +0.0322 ns
   * - flat setup at slow (func)
     - +0.040 ns
     - +0.040 ns
   * - flat hold at fast (func, shift)
     - +0.031, +0.030 ns
     - +0.029, +0.029 ns
   * - ``clk_core`` to ``clk_quarter``, to ``clk_half`` at slow
     - 0.449, 0.384 ns
     - 0.448, 0.384 ns
   * - insertion at slow, func and shift
     - 4.523, 4.637 ns
     - 4.523, 4.637 ns
   * - skew across partitions at slow (``clk_core``, ``scan_clk``)
     - 0.534, 0.579 ns
     - 0.535, 0.579 ns
   * - partition utilization
     - 55.44%
     - 55.44%

Scan shift (4 and 18 chains), reset outputs, TopMetal2 spacing and the abstract's antenna
areas pass, and the judged files were unchanged during the runs. The worst flat setup is the
partition's own ``clk_core`` path from ``u_queues.copy[0]`` to ``u_desc_store.pending_hit[7]``,
now in ``u_egress_1``, and the worst flat hold the scan hop from ``cfg_quantum[384]`` into
``u_counters.sent[99]`` in ``u_egress_1`` (``runs/signoff/r29_worst_paths.txt``).

Release runs
------------

``signoff run --release`` ended at the partition after 61 minutes (log in
``runs/signoff/r29_release_pdr_egress.log``):

.. code-block:: text

   SIGNOFF PASS pdr_egress: 30 passed; not applicable: frozen, rebuilt, levels, faults

and at the top after 49 minutes (log in ``runs/signoff/r29_release_pdr_top.log``):

.. code-block:: text

   SIGNOFF PASS pdr_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's ``drc`` and ``lvs`` took the partition as a black box on its passed release report
and the kit's table SRAM as a black box. At both levels ``drc`` notes that the kit's extra
rules were not run, since the release holds over 10,000 cells, and that density was not
checked. The mutant draws left the same survivors as ``make signoff``.

After the run, ``make clock-tree CHECKS_CORNERS=typ`` read the same layouts at the typical
corner, which ``make signoff`` does not judge, for the integration notes' clock table: every
clock figure met in both modes, with insertion up to 2.964 ns (``clk_core``) and 3.033 ns
(``scan_clk``) and ``clk_core`` to ``clk_quarter`` 0.332 ns (logs
``runs/signoff/r29_clock_tree_func_typ.log`` and ``r29_clock_tree_shift_typ.log``).

What was not run
----------------

The three clock budgets of the closure plan that stay open (``signoff/pending``) were not
worked on in this run; it repeats r28's flow. The kit's extra DRC rules and density were not
run by either release run, as noted above.
