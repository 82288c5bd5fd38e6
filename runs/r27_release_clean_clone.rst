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

At the time of this commit (02:45 UTC) the top's ``signoff run`` of r27 had passed lock, size,
design, equiv, structure, crossings, placement, grid, antenna, parasitics, electrical, slack,
corners, lvs, routing, clocks (13 of 13 items), constrained, exceptions and sdc, and was still
running; the project's checks, ``make handoff`` and the ``--release`` runs had not ended. This
record is completed when they end.
