Top with a buffer for each register on an inner clock net (r26)
================================================================

Run r26 is the top built again on the views of run r23's partition (flow variant ``ms``), to
close the one miss of run r24: the clock pin of ``u_route_table.entry_0[38]`` read 232.98 ps
of slew at typical against sign-off's 150 ps.

Cause
-----

Read from r24's database and sign-off's typical extraction (``report_net`` and the SPEF), the
register hangs on ``clknet_4_5_0_tap_core_centre_net``, a level-4 net of the centre tap's local
tree. Its driver stands at (1874, 2550) um, and its loads are five leaf buffers, a dummy load,
the register and table SRAM ``u_table_0``'s clock pin, most of them 150 um further north. The
net carries 0.203 pF of wire and about 700 ohm from the driver to its far end, and every load
at the far end reads 240 to 332 ps of slew; the register is the only one that a limit judges.
The tree builder hangs a few registers on such inner nets, which span the leaf buffers'
region, and the placement estimate reads them well within the limit (the split step of probe
r25, driven by that estimate, missed this pin).

Fix
---

``flow/pdr_top/clock.tcl`` now gives each register on a clock net that also drives the tree's
own buffers a ``sg13g2_buf_8`` of its own beside it, after the local trees are aligned and
before timing repair. The rule follows the tree's structure, not an estimate. A leaf net that
drives only the tree's dummy load cells is not inner; a first version that counted those split
339 registers and was stopped. The fixed rule split 9 registers off 5 level-4 nets, among them
``entry_0[38]`` and ``u_clock_gen.half_phase``.

Antenna repair after routing
----------------------------

The top built so stopped in the stock antenna repair after detailed routing: detailed routing
left 14 nets over the Metal3 cumulative ratio (up to 208.98 against 200; the repair at global
routing keeps 30% spare), and the repair inserted 23 diodes and then stopped with ``GRT-0183``
(heap underflow in the 3D maze router, net ``entry_0[46]``). A second build with 50% spare at
global routing found the same violations there, inserted the same diodes and stopped in the
same way.

The same repair, run on the routed database in a new session, inserted the same 23 diodes and
ended with no antenna violation. The flow then skipped the repair in the routing session and
made it in the fill step's session (``flow/pdr_top/route_antennas.tcl``, commit 3dfd082). A
top-only ``signoff run`` of that layout (stopped after 18 minutes) passed lock, size, design,
structure, equiv, placement, antenna, grid, electrical, slack, corners, crossings, exceptions
and sdc, and failed ``parasitics``:

.. code-block:: text

   fail slow_1p08V_125C: 7 of 10117 loaded nets have no or partial parasitics (unrouted or open?): trunk_core_leaf_0_net, trunk_core_leaf_1_net, trunk_core_leaf_3_net, trunk_quarter_centre_net, trunk_quarter_leaf_0_net and 2 more

An extraction of the routed database before the repair has all seven trunk nets whole; after
detailed routing in the new session each of them is in two pieces. Detailed routing alone in a
new session, without the repair, did the same. With the trunks' non-default rule taken off
every net first (the wires keep their width and spacing), the repair and detailed routing in a
new session left no split net, no routing violation and no antenna violation. That is the step
that the flow now runs.

Results
-------

The top of the final flow, built from an empty variant, and its sign-off are below.

.. list-table:: Top of variant ms, from an empty variant at commit 3d54cd2 (flow figures)
   :header-rows: 1

   * - Step
     - Result
   * - local trees
     - 9 registers split off 5 inner nets
   * - global routing
     - no overflow; 20 and 3 diodes from the antenna repairs there
   * - detailed routing
     - 0 violations; 14 nets over the antenna rule, left to the next step
   * - antenna repair in the fill step's session
     - non-default rule taken off 104 routed nets; 23 diodes, one round of detailed routing, no
       antenna violation after it
   * - final report (the flow's extraction, one corner a session)
     - setup +0.221 ns at slow, hold +0.069 ns at fast

``signoff run signoff/pdr_top.toml -D top_results=build/orfs/results/ihp-sg13g2/pdr_top/ms``
(log in ``runs/signoff/r26_pdr_top.log``) took 111 minutes on eight jobs beside the clean-clone
run of the partition, and ended:

.. code-block:: text

   SIGNOFF FAIL pdr_top (not signed off): 30 passed; failed: clocks; not applicable: frozen, rebuilt, faults

Every clock item passed: the clock-pin slew is 138.12 ps at typical at
``u_reset_half.sync1`` (0 of 1,419 pins over 150 ps), and the largest port skew is 0.196 ns
(``scan_clk``, shift, slow). The one failed item is the pending row of r24's miss, which was
still listed during the run:

.. code-block:: text

   fail pending/*: nothing fails under the pending row pdr_top:clocks: remove the row

The row was removed (commit 1cf73c9), so this run is not a sign-off of the top; the clean-clone
``make signoff`` of run record r27 judges the top again with the row gone. The other figures:
setup +0.169 ns (func, slow), hold +0.068 ns (fast), drc with no fault, lvs with the partition
inside, IR drop 0.093% (1.12 mV), mutants 100% and 95%, coverage 100% of lines and 99.7% of
branches, power 183.89 mW, cell area 204,510 um2.

The project's checks on this top and r23's partition (``make clock-tree flat-timing`` at slow
and fast, lines in ``runs/signoff/r26_checks.txt``) pass but for two small misses inside the
partitions, which the top's change does not reach:

.. list-table::
   :header-rows: 1

   * - Check
     - r23 and r24
     - r23 and r26
   * - clk_core to clk_quarter, func, slow
     - 0.501 ns (u_egress_2)
     - 0.516 ns (u_egress_1), against 0.5
   * - flat hold, fast, func and shift
     - -0.004 ns
     - -0.006 ns, the same scan input in u_egress_2
   * - flat setup, slow
     - +0.018 ns
     - +0.012 ns
   * - insertion, func, slow
     - at most 4.423 ns
     - at most 4.424 ns

The ``clk_core`` to ``clk_quarter`` pair is the quarter reset synchronizer's output register and
an enqueue register of one partition; that partition's ``clk_core`` tree spreads 0.52 ns from
its pin (3.538 to 4.058 ns in u_egress_1), which is the partition's own spread and not the
top's. Not run on this layout: ``make scan-shift``, ``make reset-outputs`` and the typical
corner of the two checks; the clean-clone run of r27 runs all of them.
