Top on r23, with trunks offset per clock (r24)
==============================================

Run r24 is the top built on the views of run r23's partition by ``make signoff`` (commit
1de6297), with the trunk fix of r22's grid miss (supply pins tied before the trunk buffers
are made do-not-touch) and one change to the trunks: ``clk_core``'s run down to the centre
has one buffer more than before, and ``clk_quarter``'s one fewer (``TRUNK_EXTRA_SEGMENTS``).

Why the trunks are offset
-------------------------

The partition's own trees clock the divided clocks' registers later than ``clk_core``'s. At
slow, on r21's partition, the medians from the pins were 2.055 ns (``clk_core``), 2.218 ns
(``clk_half``) and 2.323 ns (``clk_quarter``). With the three trunks equal, the top read
cross-clock paths inside the partitions 0.33 ns worse at slow than the partition alone, and
``make clock-tree`` read ``clk_core`` to ``clk_half`` at 0.531 ns (r21 and r22).

Each step was judged with ``make clock-tree`` and ``make flat-timing`` on sign-off's extraction
of both levels, before any sign-off run of the top.

.. list-table:: Probes at slow (func unless named)
   :header-rows: 1

   * - Top and partition
     - Flat setup (ns)
     - Flat hold, fast (ns)
     - clk_core to clk_half (ns)
     - clk_core to clk_quarter (ns)
     - scan_clk across partitions, shift (ns)
   * - equal trunks, r21 (r22)
     - -0.231
     - -0.084
     - 0.531
     - 1.088
     - 1.238
   * - clk_core +1, r21 (variant delta)
     - -0.147
     - -0.042
     - 0.442
     - 1.003
     - 1.192
   * - clk_core +1, r23 before its final pass
     - +0.029
     - +0.008
     - 0.447
     - 0.618
     - 0.765
   * - clk_core +1 and clk_quarter -1, r23 before its final pass (variant q2)
     - met
     - met
     - 0.521
     - 0.522
     - 0.665

The worst ``clk_core`` to ``clk_half`` pair in the last probe is the top's own, an AXI
register and a table SRAM, which the quarter trunk does not reach; the top's local trees
came out differently in that build. The last row's settings went into the flow.

Sign-off
--------

``signoff run signoff/pdr_top.toml`` in ``make signoff`` ended in ``SIGNOFF FAIL pdr_top (not
signed off): 29 passed; failed: clocks`` (log in ``runs/signoff/r24_pdr_top.log``). The one
miss is the slew at a single clock pin:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 232.98 ps (at most 150), u_route_table.entry_0[38]$_DFF_P_/CLK; 1 of 1419 pins over

Every other group passed: setup +0.122 ns (func, slow), hold +0.045 ns (fast), grid, IR drop
0.093% (1.11 mV), drc with no fault, lvs of the top with the partition's layout inside, levels
(the partition's report says PASS), antennas, electrical, crossings, bench, mutants (100% and
95%), coverage (100% of lines, 99.7% of branches) and gatesim. The trunk buffers' supply pins
are joined, which closes r22's grid and IR misses. The whole top run took 80 minutes on
eight jobs after the partition's.

``make signoff`` then ran the project's checks on both levels' sign-off netlists and
extraction. Its summary (``runs/signoff/r23_r24_summary.txt``) ends:

.. code-block:: text

   make signoff: FAIL, over target or not run: pdr_top signoff, clock_tree_func_slow, flat_timing_func_fast, flat_timing_shift_fast

These are the top's clock pin, ``clk_core`` to ``clk_quarter`` at 0.501 ns against 0.5, and flat
hold at -0.004 ns on one scan input at fast in both modes. Scan shift, reset outputs,
TopMetal2 spacing (least 5.34 um), utilization (55.41%) and the abstract's antenna areas pass,
and the judged files were unchanged during the runs.

The far register hangs on a local tree that the tree builder built from a trunk tap, and the
top's flow has no step that mends such a pin. A step that split register clock pins over
0.16 ns of estimated slew at slow after the local trees was tried (commit 3dcfc79, flow variant
cs) and judged by a top-only ``signoff run`` (probe r25, stopped after its timing groups). It
split 12 pins off 4 nets, but not this one, whose wire the placement estimate under-reads: the
clock check failed at the same register with 212.91 ps, and hold missed by 0.008 ns at one
table SRAM input. The step was taken out again. A fix from the routed layout, as the
partition's ECO does it, is still to be written.

Read from r24's database after the run, the register stands about 100 um from the driver of
its net, ``clknet_4_5_0_tap_core_centre_net``, a level-4 net of the centre tap's local tree.
The flow's step that hangs each table SRAM on the net feeding its nearest leaf buffer
(``flow/pdr_top/clock.tcl``) put table SRAM ``u_table_0``'s clock pin on the same net, about
400 um from the driver, so the whole net and the register on it see that branch. Not checked
further in this run: the SRAM pin's own slew and the fix (a buffer of its own for the SRAM's
branch).
