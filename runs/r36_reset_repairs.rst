Reset repairs laid out on both levels (r36)
===========================================

Run r36 lays out the design of commit fa11b72, which mends three reset faults of the RTL and one
gap in the partition's constraints, with release 1.1's flows on eight threads.

Changes
-------

* ``pdr_cut_record``: the record of an ingress PDU cut by a core reset was cleared by the half
  domain's own reset, so a half reset after a core reset made the top route the rest of the cut
  PDU. The record is now dropped only at a ``clk_half`` edge that finds the core and half domains
  both down.
* ``pdr_axi_slave``: a request whose valids fell before the handshake edge (a master in reset)
  was still carried out and answered. The slave now returns to idle unless the valids are high
  at the edge at which its readies are high.
* ``pdr_reset_ctrl``: the top's synchronous-reset flops took their reset values one edge after
  the domain's entry into reset, so ``BVALID`` and ``RVALID`` stayed offered into a half reset.
  The top's sequencers now assert their reset one edge early (parameter ``SYNCHRONOUS``). The
  partition keeps the default, and its synthesized database has the same SHA-256 as before the
  change (``1_synth.odb``), with a netlist that differs only in source-line attributes.
* Both partition SDCs set ``max_capacitance 0.064`` on ``A_DOUT`` of both payload banks and the
  descriptor SRAM, the pins that sign-off's macro-pin waiver holds to the SDC's limit.

Bench
-----

``tb/reset_half_test.svh`` runs after ``+test=reset,reset_cut`` in the same bench run
(``+reset_half``), since sign-off allows at most 12 runs. The bench of commit 74be5f3, built with
Verilator as ``tb/concurrency.mk`` builds it, on the RTL before the repairs (commit 0f3fd4e) and on
the repaired RTL:

.. code-block:: text

   +test=reset,reset_cut +reset_half
     0f3fd4e: reset,reset_cut: 69889 cycles, 35 bench errors, 3 model errors  BENCH FAIL
       ERROR 1 cycle 65176: reset_half cut, half reset after the core reset: 10 egress beats
         after the rest of the cut PDU was sent, where it must be discarded
     repaired: reset,reset_cut: 69889 cycles, 0 bench errors, 0 model errors  BENCH PASS
   +test=reset_half_cut       0f3fd4e: 15 bench and 3 model errors    repaired: BENCH PASS
   +test=reset_half_request   0f3fd4e: 10 bench errors                repaired: BENCH PASS
   +test=reset_half_response  0f3fd4e: 10 bench errors                repaired: BENCH PASS

With one repair undone at a time, only that fault's test failed (a run of the bench on three such
copies of the RTL, outside the project).

The first chained form (commit 69d33f8) released resets that it had never asserted and read
``ingress_ready high before the ingress is enabled`` on the repaired RTL; commit 74be5f3
continues the run instead, as the cut cases do.

How it was run
--------------

* ``make signoff-build NUM_CORES=8`` built the partition from synthesis through its ECO round,
  final pass, hold pass and views, from 02:31 to 05:14 UTC. The ECO's passes read, on sign-off's
  extraction with the ECO's margins, worst setup -1.78, -0.39, -0.01 and +0.01 ns.
* ``make top-final`` (run by ``make signoff``, which was then stopped because its bench was the
  first chained form) built the top on the partition's views from 07:25 to about 07:45 UTC:
  setup +0.156 ns at slow and hold +0.009 ns at fast in ``func`` on the flow's estimate.
* ``make signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_RUN=r36 SIGNOFF_BUILD= SIGNOFF_TOP_BUILD=``
  judges both levels and runs the project's checks on these databases. The partition was not
  built again at the commits after fa11b72 because they change only the bench and documents,
  and ORFS would have started over from synthesis on the changed RTL files' dates.

Results
-------

The partition ended (log in ``runs/signoff/r36_pdr_egress.log``):

.. code-block:: text

   SIGNOFF PASS pdr_egress: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.0276 ns, hold +0.0520 ns, 723,960 um2 of cells, 39.71 mW and 2.905 m of wire, the
figures of r29 within 0.01 ps, since the partition's flow and design are those of r29. The
electrical check now holds the 176 ``A_DOUT`` pins to the SDCs' 64 fF and passes, so no pin
needed a repair. The mutant draw left survivors 8, 10, 11 and 19, as in r29.

The top, built on the partition's views, ended (log in ``runs/signoff/r36_pdr_top.log``):

.. code-block:: text

   SIGNOFF PASS pdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: r29 against r36 (sign-off)
   :header-rows: 1

   * - Figure
     - r29
     - r36
   * - partition setup, hold
     - +0.0276, +0.0520 ns
     - +0.0276, +0.0520 ns
   * - top setup, hold
     - +0.1693, +0.0322 ns
     - +0.0951, +0.0174 ns
   * - top cells after synthesis, cell area
     - 3,222, 204,730 um2
     - 3,188, 207,280 um2
   * - top power, wire
     - 183.86 mW, 1.789 m
     - 185.45 mW, 1.790 m
   * - top mutants
     - 100% and 95%, survivor 98
     - 100% and 95%, survivor 99

Top survivor 99 of r36's draw is the mutant that r29's draw numbered 98 (the link's ``waiting !=
2'd0`` stuck at 1 in ``u_egress_2.gen_link[1]``). ``make formal-mutant-link_count_zero`` proves
it equivalent again on this commit (induction passed in 95 s). The top is a new layout from
synthesis, so its slacks differ from r29's, and both stay positive.

``make signoff`` then ran every project check on sign-off's netlists and parasitics, from
07:46 to 09:57 UTC in all (summary in ``runs/signoff/r36_summary.txt``):

.. code-block:: text

   make signoff: PASS, both levels signed off and every project check within its target

.. list-table:: Project checks, r29 against r36
   :header-rows: 1

   * - Figure
     - r29
     - r36
   * - flat setup at slow (func), flat hold at fast (func, shift)
     - +0.040, +0.029 ns
     - +0.040, +0.025 ns
   * - ``clk_core`` to ``clk_quarter``, to ``clk_half`` at slow
     - 0.448, 0.384 ns
     - 0.422, 0.350 ns
   * - insertion at slow, func and shift
     - 4.523, 4.637 ns
     - 4.274, 4.390 ns
   * - skew across partitions at slow (``clk_core``, ``scan_clk``)
     - 0.535, 0.579 ns
     - 0.533, 0.540 ns
   * - partition utilization
     - 55.44%
     - 55.44%

Scan shift (all 4 partition chains and all 18 top chains), reset outputs (11 control outputs
known in the 64 core cycles after reset), TopMetal2 spacing and the abstract's antenna areas
pass, and the judged files were unchanged during the runs. The top's new layout brings its
latest register to 4.390 ns of ``scan_clk`` at slow, under the closure plan's 4.6 ns spare line
that r29 missed at 4.637 ns, so that pending row is closed on r36. The worst flat hold is now the
top's own ``u_broadcast.read_word[17]`` to ``entry_word[17]`` at fast.

Hand-off and release
--------------------

After the run, on the same databases (build folder unchanged, checked against
``judged.sha256``):

* ``make handoff NUM_CORES=8 SIGNOFF_RUN=r36`` built and checked the 24 views in 28 s and wrote
  their manifest (r36 at commit 74be5f3) into the integration notes.
* ``make clock-tree CHECKS_CORNERS=typ`` gave the typical rows of the integration notes' clock
  table (logs ``runs/signoff/r36_clock_tree_*_typ.log``): insertion 2.310 to 2.761 ns for
  ``clk_core`` and up to 2.832 ns for ``scan_clk``, ``clk_core`` to ``clk_quarter`` 0.311 ns,
  every figure met.
* ``signoff run -j 12 --release signoff/pdr_egress.toml --out build/release/pdr_egress`` ended
  after 58 minutes (log in ``runs/signoff/r36_release_pdr_egress.log``):

  .. code-block:: text

     SIGNOFF PASS pdr_egress: 30 passed; not applicable: frozen, rebuilt, levels, faults

* ``signoff run -j 12 --release signoff/pdr_top.toml --out build/release/pdr_top`` then ended
  after 50 minutes, taking the partition as a black box on that report (log in
  ``runs/signoff/r36_release_pdr_top.log``):

  .. code-block:: text

     SIGNOFF PASS pdr_top: 31 passed; not applicable: frozen, rebuilt, faults

  At both levels drc notes that the kit's extra rules were not run (a release of over 10,000
  cells) and that density was not checked, as in r29.
* ``bash .ci/run`` on a clean clone of commit d8f33eb, with an empty HOME: 9 passed, 0 failed,
  in 1,691 s.
* The layout pictures in ``runs/pictures/`` (``pdr_top_routed.png``, ``pdr_egress_routed.png``)
  were drawn again from r36's final DEFs by ``scripts/layout_picture.py``.

What was not run
----------------

r36 did not start from a clean clone, so it is not the ``make signoff`` from a clean checkout
that the requirements ask for before a design is called signed off, and not a numbered release;
its partition and top were built from synthesis in a working checkout on the committed inputs.
The make signoff line above is the command's own verdict on the databases it judged. Run record r37 is that run, made of the same design, flows and constraints. The partition's other
clock budgets were not worked on, since its layout repeats r29's.
