Top with scripted clock trunks
==============================

The top of the frozen RTL on the views of the partition of run record r13, with each clock
carried from its gate to the four partitions' clock pins on a trunk that
``flow/pdr_top/trunk.tcl`` builds (doc/specification.rst, Clock trunks). The tree builder
built only the top's local trees, and delay cells ahead of each tap replaced the up to 20
``sg13g2_buf_16`` that had delayed whole divided trees. Six top runs were started on four
threads, and five went to GDS. Sign-off's slack and clocks groups and the project's clock and
flat timing checks ran on the third, the fifth and the sixth, which is the branch's state.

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
     - Third run
     - Sixth run
   * - ``clk_core``, func, slow
     - 2.614 to 3.091
     - 1.729 to 1.736
     - 1.717 to 1.725
   * - ``clk_half``, func, slow
     - 3.127 to 3.543
     - 1.632 to 1.651
     - 1.645 to 1.686
   * - ``clk_quarter``, func, slow
     - 3.377 to 3.777
     - 1.671 to 1.702
     - 1.696 to 1.706
   * - every clock, shift, slow
     - 3.177 to 4.340
     - 1.741 to 1.846
     - 1.755 to 1.834
   * - every clock, func, fast
     - 1.181 to 1.712
     - 0.760 to 0.816
     - 0.766 to 0.811

Project checks
--------------

``make -k clock-tree flat-timing`` ran on the sixth run, with the top's netlist and
extraction from ``signoff run signoff/pdr_top.toml --only parasitics,slack,clocks`` and the
partition's of r13 (``CHECKS_SIGNOFF_TOP`` and ``CHECKS_SIGNOFF_EGRESS`` on the command line).

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - r15, func slow
     - func slow
     - func fast
     - shift slow
   * - Insertion, core / half / quarter (5.1 ns)
     - 5.987 / 6.437 / 5.997 ns
     - 4.549 / 4.201 / 3.880 ns
     - 2.040 / 1.839 / 1.847 ns
     - 4.660 ns
   * - Skew across the partitions (0.7 ns)
     - 1.460 / 0.535 / 1.119 ns
     - 1.039 / 0.140 / 0.728 ns
     - 0.450 / 0.085 / 0.403 ns
     - 1.252 ns
   * - ``clk_core`` to ``clk_half``, to ``clk_quarter`` (0.5 ns)
     - 1.183 / 1.153 ns
     - 0.511 / 1.140 ns
     - 0.266 / 0.477 ns
     - -
   * - Flat setup
     - -1.328 ns
     - -1.022 ns
     - +2.197 ns
     - +1.005 ns
   * - Flat hold
     - -0.890 ns
     - -0.129 ns
     - -0.070 ns
     - -0.155 ns

Every figure that is still over its limit lies inside a partition. Its pins see each clock
within 0.05 ns, while each partition's ``clk_core`` registers spread from 3.36 to 4.40 ns
inside it (finding 2), and the worst ``clk_core`` to divided pairs are registers of one
partition (``u_egress_1/u_registers.cfg_quantum[5]``, a link of ``u_egress_2``). On the third
run the worst ``clk_core`` to ``clk_half`` pair had been at the top (0.956 ns), and on the fifth
it still was (0.562 ns, ``u_axi_slave.request_write`` with ``u_route_table.read_pending``).
The flat setup and hold misses in func lie inside the partitions, and the shift hold miss is
on the input ``scan_in[16]`` into ``u_route_table.access_hold[45]``.

Sign-off's groups on the sixth run:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 42 s
   OPEN  slack        27 of 30 items passed, 42 s
           fail output_hold/shift/slow_1p08V_125C: -0.46272 ns (at least 0),
             u_egress_2/egress_data[49] to egress_data[305]; 460 of 618 endpoints miss
   PASS  clocks       13 of 13 items passed, 66 s

Setup and hold pass in ``func`` and ``shift`` at every corner but for that output hold. In
shift the egress outputs count from the mean arrival of ``scan_clk`` at the top's own
registers, now pin plus the ``clk_core`` insertion, while the link registers run on
``clk_quarter``, whose view gives 0.43 ns less, so the miss grew from -0.085 ns in r15. The
fifth run had also failed clocks with 388 ps of clock slew at typical on
``u_reg_master.reg_valid[3]``, whose band registers had been hung on the root tap and reached
by a 1.6 mm wire. The sixth hangs every band register beside its nearest pin.

ORFS's final timing of the sixth run read setup +0.316 ns and hold +0.220 ns at slow, and
hold +0.136 ns at typical. A top run takes about 18 minutes on four threads from synthesis
(the tree step 1.5 minutes, global routing 2, detailed routing 5), as before.

What went unchecked
-------------------

The whole sign-off was not run; only parasitics, slack and clocks. The partition's views are
those of r13, and the share of the trunks was not tried at another outline, since it is met:
the pins see each clock 1.65 to 1.83 ns after the port at slow in both modes, under the
2.3 ns share. A narrower, taller partition would shorten the trunks further. One 800 um wide
and 2,070 um tall, of the same area, gives a top of about 3,390 x 2,520 um, where each pin
is about 0.29 mm of run and 1.26 mm of line from its gate, 1.4 mm less than now, which would
save about 0.45 ns at 0.32 ns/mm.

The egress output hold in shift is left to the constraints (finding 4). The three trunks
differ a little in load at the leaves, since ``clk_core`` has a tap beside every pin and
``clk_half`` beside three, and ``clk_half``'s pins spread over 0.04 ns against 0.01 for the
other two. The estimate that times the taps was fitted on this top's own extraction, and it
placed the top's ``clk_core`` registers 0.15 ns after their target on the final layout.
