make signoff from a clean clone of the reset repairs (r37, release record of 1.2)
================================================================================

Run r37 is the ``make signoff`` from a clean checkout that the requirements ask for before a
design is called signed off, made of the design with the reset repairs: it builds and judges
both levels from a clean clone on an empty build folder, on eight threads, then ``make
handoff`` and ``signoff run --release`` at both levels, as run r29 did for release 1.1.

How it was run
--------------

* The clone was made from main at commit 4fb1d50, with ``build`` a link to an empty folder. The
  design, constraints and flows of that commit are those of commit 74be5f3, on which run r36
  ran; the commits between them change records and documents only.
* ``make signoff-build NUM_CORES=8`` built the partition from synthesis through its ECO round,
  final pass, hold pass and views, from 19:45 to 22:20 UTC (2 h 35 min).
* ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_RUN=r37`` then built the top from synthesis
  while the partition was judged, judged the top and ran the project's checks, from 22:20 to
  01:24 UTC.
* ``make handoff NUM_CORES=8 SIGNOFF_RUN=r37`` built and checked the 24 views (23 s; 01:24 UTC; 339 minutes from the empty build folder to the checked views).
* ``signoff run -j 6 --release signoff/pdr_egress.toml --out build/release/pdr_egress`` ran
  beside ``make signoff`` once the partition was built (22:21 to 23:41 UTC), and the top's, with
  ``--out build/release/pdr_top``, once the partition's had passed (23:41 to 00:54 UTC).
* The clone's folder held no copy of the locked limits beside it, so in all four runs the
  ``lock`` check had nothing to compare and stood as not applicable. ``signoff run --only lock``
  at both levels, from the same clone with the locked limits put beside it after the runs,
  passed (``2 of 2 items passed``) at each level. The limits files of the clone are those that
  CI's and r36's lock checks passed on.

Partition
---------

The databases from synthesis to detailed routing and fill (``1_synth.odb`` to ``5_3_fillcell.odb``)
have the same SHA-256 as r36's, whose partition repeats r29's. The ECO's four passes ended "ECO
pass 4 meets setup and hold", and the hold pass again inserted 28 hold buffers. The final
database differs from r36's by content (the netlist's source attributes carry the clone's
path). ``signoff run signoff/pdr_egress.toml`` ended (log in ``runs/signoff/r37_pdr_egress.log``):

.. code-block:: text

   SIGNOFF PASS pdr_egress: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with setup +0.0267 ns, hold +0.0520 ns, 723,960 um2 of cells, 39.71 mW, clock-pin slew
112.19 ps at typical, port skew at most 0.468 ns (``scan_clk``, slow) and IR drop 0.1145%
(1.37 mV). The mutant draw left survivors 8, 10, 11 and 19 (86.7% and 100%), coverage is 100%
of lines and branches, and the release run ended (log in ``runs/signoff/r37_release_pdr_egress.log``):

.. code-block:: text

   SIGNOFF PASS pdr_egress: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Top
---

The top, built from synthesis on r37's partition views, ended in ``signoff run
signoff/pdr_top.toml`` (log in ``runs/signoff/r37_pdr_top.log``):

.. code-block:: text

   SIGNOFF PASS pdr_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

with setup +0.108 ns (func, slow), hold +0.017 ns (fast), clock-pin slew 76.28 ps at typical,
port skew at most 0.180 ns (``scan_clk``, slow), IR drop 0.135% (1.62 mV), no drc fault, lvs with
the partition inside, mutants 100% and 95% with survivor 99 left (r29's survivor 98, proved
equivalent by ``make formal-mutant-link_count_zero``), coverage 100% of lines and 99.7% of
branches, 185.45 mW and 207,310 um2 of cells. The release run, which took the partition as a
black box on its passed release report, ended (log in ``runs/signoff/r37_release_pdr_top.log``):

.. code-block:: text

   SIGNOFF PASS pdr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

At both levels the release's drc notes that the kit's extra rules were not run (a release of
over 10,000 cells) and that density was not checked, as in r29 and r36.

Project checks
--------------

.. code-block:: text

   make signoff: PASS, both levels signed off and every project check within its target

.. list-table:: Project checks, r36 against r37 (``make signoff``; summaries under ``runs/signoff/``)
   :header-rows: 1

   * - Figure
     - r36
     - r37
   * - flat setup at slow (func), flat hold at fast (func, shift)
     - +0.040, +0.025 ns
     - +0.040, +0.025 ns
   * - ``clk_core`` to ``clk_quarter``, to ``clk_half`` at slow
     - 0.422, 0.350 ns
     - 0.429, 0.363 ns
   * - insertion at slow, func and shift
     - 4.274, 4.390 ns
     - 4.258, 4.373 ns
   * - skew across partitions at slow (``clk_core``, ``scan_clk``)
     - 0.533, 0.540 ns
     - 0.535, 0.551 ns
   * - partition utilization
     - 55.44%
     - 55.44%

Scan shift (all 4 partition chains and all 18 top chains), reset outputs (11 control outputs
known in the 64 core cycles after reset), TopMetal2 spacing and the abstract's antenna areas
pass, and the judged files were unchanged during the runs. Global routing had no overflow at
either level. ``make clock-tree CHECKS_CORNERS=typ`` on the same layouts after the run gave the
typical rows of the integration notes' clock table (logs ``runs/signoff/r37_clock_tree_*_typ.log``),
every figure met. The layout pictures in ``runs/pictures/`` were drawn from r37's final DEFs by
``scripts/layout_picture.py``.

Against the limits of the closure plan that stay open: partition survivor 8 is still neither
caught nor proved; ``clk_quarter`` reaches its latest partition register 2.414 ns after the pin
in the partition's slow view (2.409 ns on r36); each partition clocks its ``clk_core`` registers
within 0.520 ns of each other (0.519 ns on r36).

CI
--

``bash .ci/run`` on a clean clone of commit e2e907e (this record's first commit), with an empty
HOME, ended 9 passed, 0 failed, in 1,470 s.

What was not run
----------------

``make formal-mutant-link_count_zero`` was not run again on r37; top survivor
99 is the same mutant of the same RTL that r36's run proved equivalent. The ``lock`` check had
nothing to compare in the four ``signoff`` runs of the clone and was run on its own afterwards,
as said above.
