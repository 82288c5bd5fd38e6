Compact partition: port buffers, sizing by load and padding of early subtrees (r35)
==================================================================================

Run r35 is a set of tree-step trials on the compact partition, aimed at two clock budgets of
the release 2.0 plan that r32's layout misses: at most 2.3 ns of insertion inside the
partition for each clock, and at most 0.3 ns of ``clk_core`` spread, both at slow. It also
answers the specification's own limit of 0.7 ns of ``clk_core`` skew across the partitions,
which the flat clock check fails on r32's layouts (below).

What r32's layout shows
-----------------------

A script of this run read r32's routed partition (``6_final.odb``) with sign-off's slow
extraction of the views step: ``clk_core`` reaches its registers 1.759 to 2.767 ns after the
pin (5% to 95%: 1.925 to 2.367 ns), ``clk_half`` 2.155 to 2.293 ns and ``clk_quarter`` 1.973
to 2.634 ns. The latest ``clk_core`` register, ``u_dequeue.ident[11]``, sits behind a clock
gate and two of the ECO's ``sg13g2_buf_16`` clock splits. Every path starts the same way: the
pin on the north edge drives about 900 um to the root buffer in the middle of the partition,
whose output switches 0.69 ns after the pin.

``make clock-tree VARIANT=compact``, on r32's partition netlist and a top netlist that a
sign-off run lost at the end of the last session had left in the build folder, printed in func
at slow::

   FAIL: clk_core skew across the partitions 1.086 ns, from u_egress_2 to u_egress_3, over 0.7 ns
   pass: clk_half skew across the partitions 0.151 ns, from u_egress_0 to u_egress_3
   pass: clk_quarter skew across the partitions 0.677 ns, from u_egress_0 to u_egress_2

and then stopped with an OpenSTA error (``Error 2204: ... is not an object``). That check is
therefore not a result of a complete run, but it shows that the compact partition's spread is
a miss against the specification's own limit and not only against the plan's budget.

Trials
------

Each trial ran the tree step (``do-4_1_cts``, four threads) from r32's placed partition, with
the flow's timing repair after the tree. The arrivals are placement estimates with the
partition's fitted wire parasitics at slow; the clock power is OpenSTA's estimate at the
typical corner with its default data activity, which only compares trials.

.. list-table:: Tree-step trials (clk_core registers unless named)
   :header-rows: 1

   * - Trial
     - Change
     - clk_core (ns)
     - clk_half (ns)
     - clk_quarter (ns)
     - Clock power estimate
   * - b0
     - r32's settings
     - 1.901 to 2.504 (0.602)
     - 2.179 to 2.300
     - 2.020 to 2.429
     - 13.3 mW
   * - b1
     - ``clk_core`` port buffer, sizing by load (96 buffers to ``sg13g2_buf_16``), then
       padding each early leaf with ``sg13g2_buf_2``, the window moved each round
     - 2.053 to 2.882 (0.829)
     - 2.175 to 2.296
     - 2.089 to 2.448
     - 16.4 mW
   * - b2
     - as b1, but padding the highest early subtree, one stage a round, in a window fixed
       before padding
     - 1.955 to 2.259 (0.304)
     - 2.069 to 2.190
     - 2.089 to 2.448
     - 13.9 mW
   * - b3
     - as b2, with port buffers on the divided clocks too
     - 1.954 to 2.258 (0.304)
     - 2.064 to 2.185
     - 2.027 to 2.387
     - 13.9 mW
   * - b4
     - as b3, with the sizing threshold at 0.08 pF (222 buffers to ``sg13g2_buf_16``), aimed at
       the gated subtree roots on ``clk_quarter``'s late path
     - 1.916 to 2.268 (0.352)
     - 2.056 to 2.186
     - 2.025 to 2.380
     - 14.6 mW

The port buffer and the sizing alone moved the latest ``clk_core`` register from 2.504 to
2.191 ns (b1 and b2 log this before padding, ``FLW-0152``). Padding each leaf (b1) took 1,405
buffers: each round's window followed the leaves it had just padded, which overshot, so the
late end climbed from 2.130 to 2.304 ns in three rounds. Padding high in the tree with a fixed
window (b2) took 14 buffers in three rounds.

b2 at global routing (``do-5_1_grt`` from its tree step, four threads, 354 s) has no overflow,
3.582 m of wire against 3.558 m on r32, no antenna violation, and worst setup slack -0.27 ns
(-1.50 ns total) after the stage's repair, against -0.16 ns (-0.36 ns) on r32's global routing.
The arrivals there equal the tree step's. ``clk_quarter``'s late end is the link registers on
the south edge behind their gates: its first delay stage at the pin drives 850 um to the root
(0.49 ns), the root 780 um south (0.37 ns), the gate 0.33 ns. b3 gives the divided clocks the
same port buffer, which took ``clk_quarter``'s mean before its delay stages from 1.702 to
1.616 ns and its latest register from 2.448 to 2.387 ns, still 0.087 ns over the budget.
``clk_half`` needs nine delay stages and ``clk_quarter`` five on b3 (ten and six on b2).

Budgets after r35
-----------------

.. list-table:: Against the release 2.0 plan, tree-step estimates of b3
   :header-rows: 1

   * - Budget
     - Target
     - b3
   * - insertion inside a partition, each clock, slow
     - at most 2.3 ns
     - clk_core 2.258, clk_half 2.185, clk_quarter 2.387 ns (missed by 0.087 ns)
   * - clk_core spread inside a partition, slow
     - at most 0.3 ns
     - 0.304 ns (missed by 0.004 ns before routing and the ECO)

b4 moved ``clk_quarter``'s latest register by 7 ps only, widened ``clk_core``'s spread after the
stage's repair and raised the clock-power estimate, so the flow keeps b3's threshold of
0.12 pF.

These are one attempt, the second after r30's tree plan, and only estimates. The next step
named by the figures is ``clk_quarter``'s late end: matching the divided clocks by their late
end rather than by their mean, or a stronger first stage under the gates of the link
registers.

What was not run
----------------

No trial was routed in detail or judged by sign-off, and the ECO's effect on the new trees is
not known. The flow now builds the compact variant with b3's steps
(``CLOCK_BALANCE = 1``, ``CLOCK_PORT_BUFFERS`` on all three clocks; specification, Clock trees
of the compact variant); its next full run rebuilds the partition from the tree step. b3 was
not globally routed.
