Partition from a clean build, with a four-pass ECO round (r21)
==============================================================

Run r21 is the partition of run record r19 built again by ``make signoff`` on a new machine,
from an empty build folder, on eight threads, with the ECO round allowed up to four passes.
The flow gave the same figures as r19 up to the ECO: setup -0.16 ns (TNS -2.03 ns) in the
flow's final report, and -0.58 ns on sign-off's extraction. Sign-off then judged the result,
and the top of run r22 was built on its views.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 7 min
     - 35,084 cells placed, 54.4% utilization after repair
   * - tree
     - 5 min
     -
   * - global route and repair
     - 6 min
     - no overflow, setup -0.48 ns after the repair (global-route estimates)
   * - detailed route
     - 70 min
     - 0 violations after 18 iterations. One Metal2 spacing fault between a signal and a
       clock net stood from the 8th to the 17th iteration, which took 5.5 minutes each.
   * - ECO round, four passes
     - 62 min
     - see below
   * - views and sign-off's extraction
     - 10 min
     -

The global route's repair stopped at -0.48 ns, where r19 had read +0.080 ns, although the
final figures match r19's exactly. Its worst path runs through a chain of ``sg13g2_buf_1``
and ``sg13g2_buf_2`` fanout buffers after ``u_queues.copy[1]``, one of which drives 0.30 pF at
0.96 ns of slew.

ECO round
---------

.. list-table:: Slow setup and fast hold, timed on each pass's own extraction
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Nets changed
   * - before the round (sign-off's extraction)
     - -0.58
     - -51.43
     - -0.25
     - -
   * - after pass 1
     - -0.36
     - -14.34
     - -0.19
     - 1,160
   * - after pass 2
     - -0.10
     - -0.30
     - +0.05
     - 156
   * - after pass 3
     - -0.08
     - -0.29
     - +0.05
     - 16
   * - after pass 4
     - -0.09
     - -0.26
     - +0.05
     - 2

Passes 3 and 4 gained nothing. In pass 3 the resizer read -0.033 ns on the estimate of the
last pass's wires and stopped with ``RSZ-0062`` (unable to repair all setup violations), and
``repair_design`` stopped on ``RSZ-0074`` (a net that incremental global routing reaches only
in part).

Sign-off
--------

``signoff run signoff/pdr_egress.toml`` judged the database of the round (log in
``runs/signoff/r21_pdr_egress.log``).

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.094131 ns (at least 0), u_queue_engine.gen_bus[1].u_queues.head_ident[13]$_DFFE_PN0P_/Q to u_queue_engine.gen_bus[1].u_scheduler.offer_ident[1]$_DFF_PN0_/D; 6 of 11039 endpoint
   fail port_skew/shift/slow_1p08V_125C/scan_clk: 0.64339 ns (at most 0.6), gen_link[2].u_link.egress_data[6]$_DFFE_PN0P_/CLK at 2.647, mean 2.004; 1 of 370 port registers over

The worst setup path ends in an ``sg13g2_o21ai_1`` that drives 107 fF at 1.61 ns of slew
into the endpoint (1.37 ns of delay, and 0.64 ns of setup time at that slew), after an
``sg13g2_a22oi_1`` that drives 89 fF (0.99 ns). Both are weak cells on long wires that the
resizer left in place. The scan clock's port skew comes from the link registers that the
ECO's clock splits put behind a buffer of their own. The electrical group passes, where r13
had 4 slew and 5 capacitance misses.

The lost patches
----------------

The routing and drc groups failed on the database that the ECO wrote:

.. code-block:: text

   fail rules/Min_Area/Metal2: 7710 in .../routing/violations.txt
   fail rule/M2.d: 34141 of 'Min. Metal2 area (µm²) = 0.144' at (871.25, 750.37) in pdr_egress, ...
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO timed each pass on an extraction made in its own session, and ``extract_parasitics``
removes the router's minimum-area patches from the database that it reads. The round wrote
its database after the last extraction, so every patch was gone: 7,710 Metal2, 1,415 Metal3
and 390 Metal4 faults in the router's check, 45,127 in the kit's deck, and 3 Metal2 spacing
faults. Run r19 had the same fault, unseen because its sign-off never finished.

Each pass now writes the database and extracts it in a session of its own
(``flow/lib/eco_extract.tcl``). The round was run again with it on the same routed database
(flow variant ``ecofix``). Each pass gave the same figures as before, sign-off's slack group
gave the same -0.094131 ns, and sign-off's routing group (6 of 6) and drc group (3 of 3) passed
on it (``signoff run --only routing,slack`` and ``--only drc``). The ecofix database has not
been through a whole run, and the top was not built on it.

Not done
--------

No further ECO round was run. A second round on a database that has been through one stopped
in r19 (``DRT-1010``), and that was not investigated.
