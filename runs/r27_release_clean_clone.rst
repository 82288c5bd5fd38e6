Both levels from a clean clone (r27, release record)
===================================================

Run r27 builds and judges both levels from a clean clone of the repository on an empty build
folder, on eight threads, as the release asks: ``make signoff`` and then ``make handoff``.

How it was run
--------------

* The clone was made from main at commit 14a5592, with ``build`` a link to an empty folder, and
  ``make signoff-build NUM_CORES=8`` built the partition from synthesis through its ECO and
  views (21:28 to 00:17 UTC, 169 minutes). The partition's flow, constraints and ECO did not
  change between that commit and the one below.
* The clone was then fast-forwarded to commit 1cf73c9, whose changes after 14a5592 are the top's
  flow (the buffers for registers on inner clock nets and the antenna repair in the fill
  step's session, run record r26) and the pending rows, and ``make signoff NUM_CORES=8
  SIGNOFF_JOBS=8 SIGNOFF_RUN=r27`` ran from 00:17 UTC. Its partition build found nothing to
  redo, it built the top from synthesis while the partition was judged, and then judged the
  top and ran the project's checks.
* ``signoff run --release`` ran at both levels on the same databases, beside ``make signoff``
  (four jobs each, ``--out build/release/LEVEL``).

Partition
---------

The flow gave the same routed database as r21 (the ORFS log's checksum of ``5_2_route.odb``,
54bfc7cd34e8, is the one of the kept build), and the ECO round met setup and hold on its own
extraction after its fourth pass (+0.01 ns and +0.05 ns), as in r23; its final pass kept them.
``signoff run signoff/pdr_egress.toml`` ended:

.. code-block:: text

   SIGNOFF PASS pdr_egress: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.028 ns, hold +0.052 ns, 723,500 um2 of cells and 39.71 mW (log in
``runs/signoff/r27_pdr_egress.log``).

Top
---

The top built from synthesis in the clean clone took the same steps as r26's: 9 registers split
off inner clock nets, no antenna violation after one round of repair in the fill step's
session (non-default rule taken off 104 routed nets), setup +0.225 ns at slow and hold +0.070 ns
at fast in the flow's final report. ``signoff run signoff/pdr_top.toml`` ended:

.. code-block:: text

   SIGNOFF PASS pdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.173 ns (func, slow), hold +0.068 ns (fast), clock-pin slew 138.12 ps at typical
(``u_reset_half.sync1``, 0 of 1,419 pins over 150), port skew at most 0.197 ns, drc with no
fault, lvs with the partition inside, IR drop 0.093% (1.11 mV), mutants 100% and 90%, coverage
100% of lines and 99.7% of branches, 183.87 mW and 204,512 um2 of cells (log in
``runs/signoff/r27_pdr_top.log``).

The top's control draw caught 18 of 20 mutants here and 19 of 20 in r26. Its second survivor,
95, inverts the enqueue free-slot search's node 9 of the first level (``gen_level[1].gen_node[9]
.gen_pair.low_found`` in ``rtl/pdr_lowest_one.sv``, line 29) in ``u_egress_1``; r26 counted two
mutants proved equivalent and r27 one. It looks like partition survivor 10, which ``make
formal-mutant-free_slot_tree`` proves equivalent under the header spacing that ``make
formal-headers`` proves of the top, but that was not checked further in this run, and the
survivor is listed in ``signoff/pending``. The ``--release`` run of the top below, on the same
databases, left only survivor 98.

Project checks
--------------

``make signoff`` then ran the project's checks on both levels' sign-off netlists and extraction
(summary in ``runs/signoff/r27_summary.txt``). It ended in 13,795 s (230 minutes, from 00:17
to 04:07 UTC, with the two ``--release`` runs beside it):

.. code-block:: text

   make signoff: FAIL, over target or not run: clock_tree_func_slow, flat_timing_func_fast, flat_timing_shift_fast

``clk_core`` to ``clk_quarter`` reads 0.521 ns against 0.5 at slow (the same pair inside
``u_egress_1`` as on r26, 0.516 ns there), and flat hold reads -0.014 ns at fast in func and
shift on the same scan input inside ``u_egress_2`` (-0.006 ns on r26). Flat setup is +0.003 ns
at slow. Scan shift (4 and 18 chains), reset outputs, TopMetal2 spacing, utilization (55.41%)
and the abstract's antenna areas pass, and the judged files were unchanged during the runs.
The partition's ECO result differs from r23's database by content (its sign-off figures agree
within 2 ps), and the top was built on its views; which of the two moved these figures was not
checked.

Hand-off views
--------------

``make handoff`` then built the 24 views of both levels from the judged databases and checked
them against the record of judged files in 33 seconds (``handoff: check passed``); its manifest
is in ``doc/integration.rst``. The whole clean-clone run, from the empty build folder to the
checked views, took 400 minutes of wall time (169 for the partition's build, 230 for ``make
signoff`` and 1 for ``make handoff``).

Release runs
------------

``signoff run --release signoff/pdr_egress.toml`` on r27's partition ended (log in
``runs/signoff/r27_release_pdr_egress.log``):

.. code-block:: text

   SIGNOFF PASS pdr_egress: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run --release signoff/pdr_top.toml`` ended at 04:32 UTC (log in
``runs/signoff/r27_release_pdr_top.log``):

.. code-block:: text

   SIGNOFF FAIL pdr_top (not signed off): 29 passed; failed: drc, lvs; not applicable: frozen, rebuilt, faults

Its ``lvs`` stopped with an error (``inside/pdr_egress: nothing shows that this macro is clean:
give its SPICE as netlist, or give its gds and sign that off first``; the partition's release
run had not ended when it looked), and ``drc`` failed on 11,264 Metal1 pin shapes off the 5 nm
grid, which lie inside the kit's ``RM_IHPSG13_1P_256x48_c2_bm_bist`` descriptor SRAM of
partition 3 (read from the partition's database at the first marker, 4098.08, 659.14 um); with
no clean report of the partition, the release bar checked the partition's inside.

The top's ``--release`` run was made again on the same databases and views, on eight jobs, once
the partition's release run had passed (it ended at 06:59 UTC after 71 minutes;
log in ``runs/signoff/r27_release_pdr_top_rerun.log``):

.. code-block:: text

   SIGNOFF PASS pdr_top: 31 passed; not applicable: frozen, rebuilt, faults

Its ``drc`` and ``lvs`` passed with the partition as a black box, noted as ``passed in
.../release/pdr_egress/report.json``, and the kit's table SRAM as a black box; ``drc`` notes
that the kit's extra rules (a release of over 10,000 cells) and density were not run. Its mutant draw left only survivor 98. Both
levels therefore pass ``signoff run --release`` on r27's layouts, and release 1.0 is made on
this record, with the project checks' two misses above and two mutants listed as open.
