Wire estimates against extraction
=================================

The routed partition of run record r13 (``6_final.odb``) was read with three kinds of wire
parasitics: placement estimates (``estimate_parasitics -placement``), global-route estimates
(``estimate_parasitics -global_routing``) and sign-off's slow extraction
(``slow_1p08V_125C.spef``, read with ``read_spef``). The estimates were read first with the
platform's ``setRC.tcl`` and then with the partition's own values in ``flow/lib/wire_rc.tcl``.
No flow was run. ``make egress-wires`` repeats the measurement on any routed partition and its
extraction.

Each net's total resistance, total capacitance (coupling counted as grounded) and Elmore delay
from its driver to every sink were compared with the same net's extraction. A net is placed on
a layer when 60% or more of its routed length lies there (``mixed`` otherwise), and in a length
band by its routed length. Nets under 5 um are left out, which leaves 30,198 signal and 1,924
clock nets. Timing was read as sign-off reads it: slow Liberty, the committed func SDC with
``clock_tree_built`` set and propagated clocks. With the extraction, that session gave
-1.0227 ns, TNS -16.19 ns and 140 failing endpoints, the same as sign-off in r13.

Cause
-----

The extraction has 0.44 ohm/um on Metal2 to Metal5 and 20 ohms a cut on Via1 to Via4. A least
squares fit over all signal nets returns them within 1%. The platform sets 2.5, 1.5, 0.63
and 0.68 ohm/um on Metal2 to Metal5, and 2 ohms a cut, so its wires are too resistive and its
vias ten times too light. Its Metal5 capacitance (0.086 fF/um) is half of the extracted
0.18 fF/um. Global-route estimates therefore gave long nets 0.7 of their extracted capacitance
and delay over 300 um, and Metal5 nets 0.55. Placement estimates gave nets under 100 um about half their
delay. On the worst 100 endpoints, the global-route estimate read setup 0.63 ns better than
the extraction on the median, and the placement estimate 1.02 ns better. Repair before routing
could not see these misses.

Fix
---

``flow/lib/wire_rc.tcl`` reads the platform's file and then sets the values below. The
partition's ``config.mk`` names it in ``LAYER_PARASITICS_FILE``, which ORFS sources at every
stage in place of the platform's file, and the ECO (``flow/lib/eco.tcl``) sources it too.
Capacitance is fitted at the slow corner. At the fast corner it is scaled by 0.88/1.12, the
ratio of sign-off's fast and slow extractions, which differ only in their capacitance unit.

.. list-table::
   :header-rows: 1

   * - Setting
     - Platform
     - Partition
   * - Metal2, ohm/um and fF/um
     - 2.535, 0.169
     - 0.42, 0.139
   * - Metal3
     - 1.543, 0.183
     - 0.42, 0.194
   * - Metal4
     - 0.631, 0.166
     - 0.42, 0.198
   * - Metal5
     - 0.684, 0.086
     - 0.42, 0.205
   * - Via1 to Via4, ohms a cut
     - 2
     - 17
   * - Signal wire (placement), ohm/um and fF/um
     - 2.073, 0.173
     - 1.6, 0.215
   * - Clock wire (placement)
     - 2.486, 0.145
     - 1.9, 0.19

The metal is set 5% and the cuts 15% below the extraction because the global-route estimate
counts more cuts than the router makes. With 0.44 ohm/um and 20 ohms a cut, its resistance was
1.33 of the extraction's. The placement values follow nets over 100 um, where wire
delay counts.

Results
-------

Medians of estimate over extraction, resistance / capacitance / Elmore delay, for signal nets.
Global route uses the guides kept in the database.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Placement, platform
     - Placement, partition
     - Global route, platform
     - Global route, partition
   * - Metal2
     - 8,736
     - 0.45 / 0.96 / 0.52
     - 0.88 / 1.20 / 1.12
     - 0.85 / 1.19 / 1.11
     - 1.33 / 1.03 / 0.99
   * - Metal3
     - 7,923
     - 0.39 / 0.83 / 0.51
     - 0.64 / 1.03 / 0.99
     - 0.65 / 1.05 / 0.94
     - 1.25 / 1.04 / 1.12
   * - Metal4
     - 2,088
     - 0.78 / 0.81 / 0.91
     - 0.83 / 1.01 / 1.14
     - 0.57 / 0.87 / 0.62
     - 1.10 / 1.00 / 1.02
   * - Metal5
     - 738
     - 1.22 / 0.79 / 1.12
     - 1.07 / 0.98 / 1.32
     - 0.69 / 0.55 / 0.53
     - 1.00 / 1.02 / 1.22
   * - Mixed layers
     - 10,713
     - 0.47 / 0.82 / 0.55
     - 0.67 / 1.02 / 0.89
     - 0.65 / 0.96 / 0.76
     - 1.05 / 0.97 / 0.96
   * - Under 20 um
     - 13,321
     - 0.32 / 0.89 / 0.36
     - 0.63 / 1.10 / 0.98
     - 0.64 / 1.23 / 0.96
     - 1.30 / 1.12 / 1.18
   * - 20 to 100 um
     - 10,969
     - 0.51 / 0.86 / 0.52
     - 0.72 / 1.07 / 0.93
     - 0.71 / 1.01 / 0.86
     - 1.13 / 0.97 / 1.00
   * - 100 to 300 um
     - 3,865
     - 0.78 / 0.82 / 0.76
     - 0.82 / 1.02 / 1.01
     - 0.70 / 0.87 / 0.78
     - 1.03 / 0.94 / 0.93
   * - 300 um and over
     - 2,043
     - 1.16 / 0.74 / 0.93
     - 1.02 / 0.92 / 1.07
     - 0.79 / 0.71 / 0.67
     - 0.96 / 0.97 / 1.02
   * - All signal nets
     - 30,198
     - 0.46 / 0.86 / 0.56
     - 0.70 / 1.07 / 0.97
     - 0.69 / 1.03 / 0.83
     - 1.15 / 1.00 / 1.00

The same for clock nets:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Placement, platform
     - Placement, partition
     - Global route, platform
     - Global route, partition
   * - Metal2
     - 323
     - 0.52 / 1.02 / 0.58
     - 0.78 / 1.28 / 1.26
     - 0.83 / 1.18 / 1.17
     - 1.14 / 1.05 / 1.11
   * - Metal3
     - 467
     - 0.77 / 0.87 / 0.66
     - 0.88 / 1.10 / 1.06
     - 0.86 / 1.08 / 1.02
     - 1.14 / 1.08 / 1.01
   * - Metal4
     - 88
     - 1.17 / 0.74 / 0.87
     - 1.09 / 0.93 / 1.08
     - 0.67 / 0.84 / 0.62
     - 1.06 / 0.98 / 0.91
   * - Metal5
     - 81
     - 1.15 / 0.56 / 0.54
     - 0.98 / 0.72 / 0.65
     - 0.74 / 0.53 / 0.34
     - 1.01 / 0.95 / 0.94
   * - Mixed layers
     - 965
     - 0.83 / 0.85 / 0.62
     - 0.87 / 1.07 / 0.97
     - 0.77 / 0.98 / 0.81
     - 1.08 / 1.01 / 0.96
   * - 100 um and over
     - 859
     - 1.01 to 1.15 / 0.62 to 0.85 / 0.66 to 0.77
     - 0.99 to 1.01 / 0.80 to 1.07 / 0.81 to 1.05
     - 0.85 to 0.86 / 0.70 to 0.96 / 0.58 to 0.85
     - 1.02 to 1.06 / 0.96 to 1.00 / 0.91 to 0.94
   * - All clock nets
     - 1,924
     - 0.78 / 0.87 / 0.62
     - 0.87 / 1.10 / 1.02
     - 0.79 / 1.02 / 0.88
     - 1.09 / 1.03 / 0.99

The spread is wide for single nets: with the partition's values, 80% of the signal nets' global
route delays fall between 0.52 and 1.86 of the extraction, and of their capacitances between
0.74 and 1.55. The full table, with the tenth and ninetieth percentiles, is written by ``make
egress-wires``.

Worst 100 endpoints of the extraction (setup and recovery, -1.023 to -0.045 ns), each timed
from the same startpoint with the estimate. "Afresh" routes every net again in the session, with
the flow's layer adjustments, in place of the database's guides.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Path wire delay over extraction, median (10% to 90%)
     - Slack over extraction's, median (10% to 90%), ns
     - WNS, ns
     - TNS, ns
     - Failing endpoints
   * - Extraction
     - 1
     - 0
     - -1.023
     - -16.2
     - 140
   * - Placement, platform
     - 0.87 (0.48 to 0.97)
     - +1.02 (+0.77 to +1.62)
     - +0.057
     - 0
     - 0
   * - Global route, platform
     - 0.60 (0.52 to 0.83)
     - +0.63 (+0.38 to +0.98)
     - -0.236
     - -0.9
     - 8
   * - Global route afresh, platform
     - 0.56 (0.46 to 0.93)
     - +0.71 (+0.35 to +1.10)
     - -0.067
     - -0.2
     - 5
   * - Placement, partition
     - 0.89 (0.48 to 1.00)
     - +0.58 (+0.30 to +1.14)
     - -0.338
     - -8.9
     - 96
   * - Global route, partition
     - 0.77 (0.62 to 0.92)
     - +0.12 (-0.22 to +0.44)
     - -0.777
     - -29.5
     - 163
   * - Global route afresh, partition
     - 0.76 (0.71 to 1.20)
     - -0.07 (-0.32 to +0.17)
     - -0.907
     - -83.3
     - 350

The placement estimate stays 0.58 ns optimistic on the median because it cannot see detours.
Of the 404 nets over 20 um on the worst 100 paths, 46 are routed at more than 1.5 times their
Steiner length and 24 at more than twice. Across the partition, 435 of the 5,667 signal nets
over 100 um are routed at more than 1.5 times. The worst case is ``_20859_``, driven by
``_50596_`` (``sg13g2_o21ai_1``): 645 um routed against 182 um, 140 fF against 47 fF, and a cell
delay of 1.66 ns against 0.40 ns. Global routing sees these detours: with the partition's
values it gives that net 129 fF and 1.54 ns.

What is open
------------

- The fit comes from one routed partition and the slow extraction. The fast corner is scaled,
  not measured, and the top level keeps the platform's values.
- Global-route estimates now read short nets high (under 20 um: resistance 1.30, delay 1.18)
  and Metal5 nets' delay at 1.22, so a fresh global route fails 350 endpoints by 83 ns in all
  where the extraction fails 140 by 16 ns. Repair at global route will do more than sign-off
  needs. Placement estimates still read nets under 100 um at 0.63 to 0.72 of their resistance,
  which carries little delay.
- The worst paths' wires read about 0.77 of their extracted delay even after the fit. The
  difference sits on a few long, heavily loaded nets, for example ``rebuffer6663/X`` to
  ``_30337_/A`` (0.294 ns extracted, 0.160 ns estimated) and ``wire2425/X`` to
  ``fanout2423/A`` (0.364 ns, 0.167 ns afresh).
- The database's guides miss pins on 181 nets that the ECO rounds changed (``EST-0026``), which
  read no wire delay on such arcs. The afresh rows avoid that.
- The clock tree builder reads the clock wire values, so the partition's trees will change (the
  clock wire capacitance goes from 0.145 to 0.19 fF/um). The trees and the flow were not run with
  the new values.
- ORFS's detailed placement sources the platform's file after its hook, for its own report
  only. ``set_layer_rc -via`` also writes the cut resistance into the database, so the flow's own
  final extraction now uses 17 ohms a cut instead of 2.
- The Elmore delays count wire capacitance alone, over a spanning tree of each extracted network.
