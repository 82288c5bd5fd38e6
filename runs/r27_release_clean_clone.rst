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
survivor is listed in ``signoff/pending``.
