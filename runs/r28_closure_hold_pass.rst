Partition hold pass and clk_core trim at the top (r28)
======================================================

Run r28 takes r27's two project misses on: flat hold at fast on scan hops inside the partitions,
and the skew between ``clk_core`` and ``clk_quarter`` registers at slow.

Cause
-----

Both misses lie inside the partitions, and both follow from the time at which the top's trunks
bring the three clocks to each partition's pins. On r27's layouts (sign-off's netlists and
extraction of both levels, flat, read with ``scripts/flat_read.tcl``), the worst slack of each
pair of clocks inside a partition read:

.. list-table:: Flat slack inside the partitions on r27, by launch and capture clock
   :header-rows: 1

   * - Check, corner
     - From, to
     - Worst path
     - u_egress_0
     - u_egress_1
     - u_egress_2
     - u_egress_3
   * - hold, fast
     - ``clk_quarter``, ``clk_half``
     - ``gen_link[2].u_link.cut_count[6]`` to ``cfg_slot_mask[134]/SCD``
     - +0.035
     - +0.054
     - -0.014
     - +0.013
   * - hold, fast
     - ``clk_quarter``, ``clk_core``
     - ``gen_link[2].u_link.cut_count[4]`` to ``u_dequeue.last_word[4]/SCD``
     - +0.014
     - +0.014
     - +0.008
     - +0.006
   * - hold, fast
     - ``clk_half``, ``clk_core``
     - ``cfg_quantum[384]`` to ``u_counters.sent[99]/SCD``
     - +0.095
     - +0.075
     - +0.133
     - +0.106
   * - setup, slow
     - ``clk_half``, ``clk_core``
     - ``cfg_cap[18]`` to ``u_desc_store.buffer_data[311]``
     - +0.057
     - +0.074
     - +0.003
     - +0.036

Each partition differs by where its pins sit on the trunks: at fast, ``clk_half`` reached
``u_egress_2`` 0.047 ns after ``u_egress_0``, and ``clk_quarter`` and ``clk_core`` reached
``u_egress_1`` about 0.03 and 0.02 ns after the others (``make top-trunk
TRUNK_STAGE=6_final``), because the detailed router took the trunks'
branches to those pins on different lengths of Metal4 (for example 140 um on
``trunk_core_pair_0_net`` against 8 um on ``trunk_core_pair_1_net``).

The clock-tree miss is a different pair. ``u_reset_quarter.rst_q`` (``clk_quarter``) fans out
to ``clk_core`` registers, and in ``u_egress_1`` it stood at 4.090 ns at slow against 3.569 ns
at ``u_enqueue.open_ident[0]``, 0.521 ns apart (0.518 ns in ``u_egress_0``, 0.510 ns in
``u_egress_2``). A link output register, ``gen_link[1].u_link.egress_data[8]``, stood 0.508 ns
from its ``clk_core`` sources, and every other pair was within 0.472 ns.

Moving ``clk_quarter`` later against ``clk_core`` at the top would mend the scan hops from
``clk_quarter`` into ``clk_core`` and widen the skew, and moving it earlier would do the opposite.
The slacks allow a window of a few picoseconds for the shift, so the top alone cannot close both.

Fix
---

* The partition's ECO gets a third step, a hold pass with one ECO pass on the final pass's
  result, whose constraints (``flow/constraints/pdr_egress_eco_hold.sdc``) raise the hold margin
  out of ``clk_quarter`` into ``clk_core`` and ``clk_half`` from 0.10 to 0.20 ns and from
  ``clk_half`` into ``clk_core`` from 0.10 to 0.12 ns. ``make egress-closed`` runs the round,
  the final pass and the hold pass in that order, each once.
* The top's ``clk_core`` trunk gets a trim buffer between its gate and its root
  (``TRUNK_TRIM``). At the tree step's estimate, ``sg13g2_buf_4`` moved the partitions'
  ``clk_core`` pins 0.045 ns later at slow and ``sg13g2_buf_1`` 0.098 ns (0.039 ns at fast); the
  flow takes ``sg13g2_buf_1``, which leaves room for the pins' spread after routing. The top's
  own registers follow, since their taps are aligned to the partitions' ``clk_core`` registers.

How it was run
--------------

The run used a clone of main at commit 205f4d3 whose partition build folder was copied from
r27's clean clone (the round and final pass of r27, at the same flow files), with the
checkout's files dated before the copied results so that nothing was rebuilt.
``make signoff-build NUM_CORES=8`` found the round and the final pass done and ran the hold pass
and the views (24 minutes). The clone was then fast-forwarded to commit 6cd6121 (the top's
trim buffer and flow SDC, a mutant proof and documents), and ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_RUN=r28``
found the partition's build done, built the top from synthesis while the partition was judged,
judged the top and ran the project's checks. r28 is therefore not a run from a clean clone.

The hold pass found 32 endpoints under its margins, inserted 28 hold buffers and changed 55
nets, and ended at +0.01 ns of setup and +0.05 ns of hold on its own extraction (the margins
included).

The top was built from synthesis in the same run. A first build, before the flow asked more
hold margin of the table SRAMs, came out of the flow with hold at -0.213 ns at fast on ten
inputs of ``u_table_0`` from the AXI4-Lite registers: the SRAM's clock pin arrived 0.106 ns
later than on r27 (0.04 ns from the trim, the rest from a longer wire with 0.384 ns of slew,
which raised its hold time from 0.557 to 0.607 ns), and the flow's repair, timing the pin on
its placement estimate, had added no delay there. That ``make signoff`` was stopped before
sign-off judged the top, the flow SDC gives both SRAMs' clock pins 0.35 ns of hold uncertainty
(commit 6cd6121), and ``make signoff`` was started again from the beginning at that commit. The
results below are from the second run, which took 12,800 s (213 minutes).

Results
-------

.. code-block:: text

   SIGNOFF PASS pdr_egress: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   make signoff: PASS, both levels signed off and every project check within its target

.. list-table:: r27 against r28 (``make signoff``; logs and summary under ``runs/signoff/``)
   :header-rows: 1

   * - Figure
     - r27
     - r28
   * - partition setup, hold (sign-off)
     - +0.028, +0.052 ns
     - +0.028, +0.052 ns
   * - top setup, hold (sign-off)
     - +0.173, +0.068 ns
     - +0.169, +0.032 ns
   * - top clock-pin slew at typical, port skew
     - 138.12 ps, 0.197 ns
     - 138.83 ps, 0.184 ns
   * - flat setup at slow (func)
     - +0.003 ns
     - +0.040 ns
   * - flat hold at fast (func, shift)
     - -0.014, -0.014 ns
     - +0.031, +0.030 ns
   * - ``clk_core`` to ``clk_quarter`` at slow
     - 0.521 ns (fails)
     - 0.449 ns
   * - ``clk_core`` to ``clk_half`` at slow
     - 0.455 ns
     - 0.384 ns
   * - insertion at slow, func and shift
     - 4.426, 4.545 ns
     - 4.523, 4.637 ns
   * - skew across partitions at slow (``clk_core``, ``scan_clk``)
     - 0.546, 0.663 ns
     - 0.534, 0.579 ns
   * - partition utilization
     - 55.41%
     - 55.44%

The two worst flat paths are copied in ``runs/signoff/r28_worst_paths.txt``. The worst flat
hold is now a scan hop from ``clk_half`` into ``clk_core`` inside ``u_egress_1``
(``cfg_quantum[384]`` into ``u_counters.sent[99]``), and the worst flat setup the partition's own
``clk_core`` path from ``u_queues.copy[0]`` to ``u_desc_store.pending_hit[7]``. By clock pair
(``make flat-pairs`` on r28), the scan hops out of ``clk_quarter`` read +0.063 to +0.145 ns into
``clk_half`` and +0.051 to +0.085 ns into ``clk_core`` at fast, and setup from ``clk_half`` into
``clk_core`` +0.109 ns at slow. In the same report the top's own worst hold is +0.041 ns at
fast, from ``u_broadcast.entry_word[22]`` into ``bc_data[22]``.

The trim moved the top's own ``clk_core`` registers with the partitions', so the latest
register, ``u_route_table.entry_1[20]``, now reads 4.637 ns in shift at slow. That is within
the specification's 5.1 ns, but over the 4.6 ns that the closure plan keeps as 0.5 ns spare
under it; the local tree of that register, not the trunk, sets the figure.

``make handoff`` then built and checked the 24 views from r28's judged databases in 27 s, and
wrote their manifest into the integration notes.

Release runs
------------

``signoff run -j 12 --release signoff/pdr_egress.toml --out build/release/pdr_egress`` on r28's
partition ended at 11:46 UTC after 77 minutes (log in
``runs/signoff/r28_release_pdr_egress.log``):

.. code-block:: text

   SIGNOFF PASS pdr_egress: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run -j 14 --release signoff/pdr_top.toml --out build/release/pdr_top`` on r28's
databases, started once the partition's had passed, ended (log in
``runs/signoff/r28_release_pdr_top.log``):

.. code-block:: text

   SIGNOFF PASS pdr_top: 31 passed; not applicable: frozen, rebuilt, faults

What was not run
----------------

Both levels pass ``signoff run --release`` on r28's layouts, but r28 is not a run from a clean
clone, so it cannot be a release record.
