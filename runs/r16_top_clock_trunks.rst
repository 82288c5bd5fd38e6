Top with scripted clock trunks
==============================

The top of the frozen RTL on the views of the partition of run record r13, with each clock
carried from its gate to the four partitions' clock pins on a trunk that
``flow/pdr_top/trunk.tcl`` builds (doc/specification.rst, Clock trunks). The tree builder
built only the top's local trees, and delay cells ahead of each tap replaced the up to 20
``sg13g2_buf_16`` that had delayed whole divided trees. Five top runs were started on four
threads. The fifth went to GDS; sign-off's timing groups and the project's clock and flat
timing checks ran on the third and the fifth.

Cause and fix
-------------

The stock tree builder balanced each clock on its own from the gate, with no notion of the
four partitions' pins as one level, so the pins of r15 saw ``clk_core`` between 2.61 and
3.09 ns at the slow corner and the divided clocks up to 3.78 ns, 0.40 to 0.48 ns apart.
Each trunk now has seven ``sg13g2_buf_16`` from gate to pin at mirrored positions, equal
segments on Metal4 and Metal5 at twice the minimum width and spacing, and the same shape for
the three clocks.

The first run timed the trunks without their wires. Each trunk net had its buffer's name,
and the parasitics file names a net's nodes NET:INDEX, as it names an instance's pins:

.. code-block:: text

   [WARNING STA-1652] .../6_final.spef line 294283, pin trunk_core_root:39 not found.

The nets are now named after their buffer with ``_net``. The second run delayed the top's
``clk_half`` registers by too little: the tree step estimated clock wires at 1.75 ohm/um, and
the tap wire to the AXI4-Lite registers took 0.80 ns there against 0.34 ns extracted, so the
table SRAMs missed hold by 0.43 ns. The tree step now estimates clock wires at 0.65 ohm/um and
0.12 fF/um, which the trunks and the long local wires of that run were extracted at.

On the third run the flat check read 0.956 ns between the top's ``clk_half`` and
``clk_core`` registers, because each of the top's clocks had been timed to its own partition
tree (2.361 against 2.061 ns in the r13 view), and because the registers behind the top's
clock gates came up to 0.5 ns after the free ones of the same tree. Every tap is now timed to
the partitions' ``clk_core`` registers, each clock gate has a tap of its own, and the tree
builder cuts long local wires again (a 568 ps clock slew at typical on a ``u_reg_master``
register). The fourth run stopped in global routing, where a held trunk net refused the
antenna diode at a partition's clock pin (ODB-0373), and the trunk nets are freed after the
tree step now.

Trunks
------

Delay along the trunks, from the extraction of the third run at the slow corner in ``func``
(``make top-trunk TRUNK_STAGE=6_final``): the run from the root to the centre, 1,388 um,
takes 0.46 ns, and the centre to the leaf buffers, 1,714 um, 0.55 to 0.57 ns, about
0.32 ns/mm. At the fast corner the same stretches take 0.21 and 0.28 ns, about 0.16 ns/mm.

.. list-table:: Clock arrival at the partitions' pins, ns after the clock port (ORFS extraction)
   :header-rows: 1

   * - Clock, mode, corner
     - r15
     - This record, third run
     - This record, fifth run
   * - ``clk_core``, func, slow
     - 2.614 to 3.091
     - 1.729 to 1.736
     - 1.713 to 1.742
   * - ``clk_half``, func, slow
     - 3.127 to 3.543
     - 1.632 to 1.651
     - 1.663 to 1.668
   * - ``clk_quarter``, func, slow
     - 3.377 to 3.777
     - 1.671 to 1.702
     - 1.684 to 1.690
   * - every clock, shift, slow
     - 3.177 to 4.340
     - 1.741 to 1.846
     - 1.772 to 1.852
   * - every clock, func, fast
     - 1.181 to 1.712
     - 0.760 to 0.816
     - 0.777 to 0.825

Project checks
--------------

``make -k clock-tree flat-timing`` ran on the fifth run, with the top's netlist and
extraction from ``signoff run signoff/pdr_top.toml --only parasitics`` and the partition's of
r13 (``CHECKS_SIGNOFF_TOP`` and ``CHECKS_SIGNOFF_EGRESS`` on the command line).

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - r15, func slow
     - Fifth run, func slow
     - Fifth run, func fast
     - Fifth run, shift slow
   * - Insertion, core / half / quarter (5.1 ns)
     - 5.987 / 6.437 / 5.997 ns
     - 4.515 / 4.440 / 3.868 ns
     - 2.024 / 2.034 / 1.850 ns
     - 4.626 ns
   * - Skew across the partitions (0.7 ns)
     - 1.460 / 0.535 / 1.119 ns
     - 1.062 / 0.100 / 0.732 ns
     - 0.469 / 0.050 / 0.407 ns
     - 1.286 ns
   * - ``clk_core`` to ``clk_half``, to ``clk_quarter`` (0.5 ns)
     - 1.183 / 1.153 ns
     - 0.562 / 1.176 ns
     - 0.277 / 0.492 ns
     - -
   * - Flat setup
     - -1.328 ns
     - -1.022 ns
     - +2.181 ns
     - +0.963 ns
   * - Flat hold
     - -0.890 ns
     - -0.118 ns
     - -0.078 ns
     - -0.126 ns

The skews across the partitions are now the partition's own: its pins see each clock within
0.03 ns, and each partition's ``clk_core`` registers spread from 3.36 to 4.42 ns inside it
(finding 2). The ``clk_core`` to ``clk_quarter`` figure is between two registers of one link in
``u_egress_0``. The ``clk_core`` to ``clk_half`` figure, 0.562 ns, is at the top, between
``u_axi_slave.request_write`` and ``u_route_table.read_pending``: the top's ``clk_core``
registers came out 0.15 ns after their target and spread over 0.43 ns. The flat setup and
hold misses at slow lie inside the partitions, and the shift hold miss is on the input
``scan_in[16]``.

Sign-off's slack and clocks groups (``--only slack,clocks``) passed setup and hold in
``func`` and ``shift`` at every corner except output hold in shift:

.. code-block:: text

   fail output_hold/shift/slow_1p08V_125C: -0.46654 ns (at least 0),
     u_egress_0/egress_data[49] to egress_data[49]; 460 of 618 endpoints miss
   fail slew/func/typ_1p20V_25C: 388.18 ps (at most 150), u_reg_master.reg_valid[3]$_SDFF_PN0_/CLK; 2 of 1419 pins over

In shift the egress outputs count from the mean arrival of ``scan_clk`` at the top's own
registers, now pin plus the ``clk_core`` insertion, while the link registers run on
``clk_quarter``, whose view gives 0.43 ns less, so the miss grew from -0.085 ns in r15. The
slew came from four ``clk_half`` registers of ``u_reg_master`` in the band, one or two beside
each partition, which were hung on the root tap and reached by a 1.6 mm wire. Every band
register now hangs beside its nearest pin, and a sixth run was built with that.

ORFS's final timing of the fifth run read setup +0.310 ns and hold +0.252 ns at slow. A top
run takes about 18 minutes on four threads from synthesis (the tree step 1.5 minutes, global
routing 2, detailed routing 5), the same as before.

What went unchecked
-------------------

The whole sign-off was not run; only parasitics, slack and clocks. The partition's views are
those of r13, and the share of the trunks was not tried at another outline, since it is met:
the pins see each clock 1.71 to 1.85 ns after the port at slow in both modes, under the
2.3 ns share. For the estimate that the issue asks of a narrower, taller partition, each pin
is about 1.39 mm of run plus 1.5 partition pitches of line from its gate, so at 0.32 ns/mm a
partition 800 um wide (2,070 um tall, for the same area) would save about 0.45 ns.
