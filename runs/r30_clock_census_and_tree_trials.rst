Clock census of release 1.1 and tree trials on the compact outline (r30)
=======================================================================

Run r30 measures release 1.1's clock trees at the tree step and tries tree settings for the
compact variant on its 900 um outline, each from the same placed partition. It built nothing
past the tree step. The routed figures and power groups of release 1.1 come from the rebuild that r33 records.

Release 1.1 at the tree step
----------------------------

``make egress-cts`` on commit 1fd1d07's flow, from an empty build folder, gave the partition's
``4_cts.odb`` in 13 minutes on eight threads. ``make clock-census`` read it with placement
parasitics at the slow corner (``build/census/4_cts/pdr_egress/census.txt``):

.. list-table:: Clock network of release 1.1 at the tree step
   :header-rows: 1

   * - Clock
     - Tree and latency buffers
     - Delay stages
     - Dummy loads
     - Gates
     - Clock cells, area
     - Levels
     - Nets, wire, capacitance
     - Registers, behind a gate
   * - ``clk_core``
     - 1,429 and 50, all ``sg13g2_buf_16``
     - none
     - 366
     - 72
     - 1,917, 73,545 um2
     - 0 to 14
     - 1,552, 194.2 mm, 82.63 pF
     - 4,502 and 3 SRAMs, 2,635 (58.5%)
   * - ``clk_half``
     - 210 and 8
     - 11
     - 4
     - 20
     - 253, 11,066 um2
     - 0 to 20
     - 250, 19.8 mm, 9.77 pF
     - 563, 480 (85.3%)
   * - ``clk_quarter``
     - 123 and 7
     - 7
     - 9
     - 8
     - 154, 6,510 um2
     - 0 to 18
     - 146, 20.0 mm, 7.36 pF
     - 305, 264 (86.6%)

Wire lengths are half-perimeters, since the tree step has no routes. ``clk_core``'s registers
arrive 2.036 to 2.424 ns after the pin (mean 2.203 ns). OpenSTA's power estimate with the
default data activity gives the clock network 20.7 mW of 81.2 mW, an estimate for comparing
trees and not sign-off's workload.

``make clock-gate-activity`` ran the bench's workload on the synthesized netlist of the same
build. Over the bench's own window (9,216 core cycles, PDUs 64 to 1,216) the gates pass their
clock in the following share of their clock's edges:

.. list-table:: Clock-gate enables in the workload (u_egress_0)
   :header-rows: 1

   * - Gates
     - Count
     - Registers each
     - Enable duty
   * - scheduler deficit
     - 16
     - 9
     - 0.97 to 1.00
   * - enqueue
     - 1
     - 38
     - 0.125
   * - link write side, ``clk_core``
     - 8
     - 66
     - 0.031
   * - queues, dequeue, sent counters
     - one per bus
     - 37 to 47
     - 0.0078 or 0
   * - descriptor store
     - 10
     - 10 to 53
     - 0
   * - drop counters
     - 13
     - 32
     - 0
   * - ``clk_half`` registers
     - 20
     - 8 to 32
     - 0
   * - link, ``clk_quarter``
     - 4
     - 34
     - about 0.50
   * - link cut counts, ``clk_quarter``
     - 4
     - 32
     - 0

Weighted by registers, the gated registers see 6.4% of ``clk_core``'s edges and 25.8% of
``clk_quarter``'s. The ungated 1,867 ``clk_core`` registers see every edge.

Tree trials on the compact outline
----------------------------------

Each trial ran the tree step on the same placed compact partition (900 x 1,742.58 um) with one
change, and was read with the same scripts at the slow corner with placement parasitics.

.. list-table:: Tree-step trials, ``clk_core`` arrival after the pin (ns)
   :header-rows: 1

   * - Trial
     - Change
     - Min
     - Median
     - Mean
     - 95%
     - Max
     - Clock power estimate (mW, typical)
     - Clock buffers
   * - release 1.1
     - ``sg13g2_buf_16``, 100 um, dummy loads
     - 2.036
     - 2.184
     - 2.203
     - 2.352
     - 2.424
     - 26.5
     - 1,845 and 379 dummy loads
   * - t0
     - ``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` branches every 400 um, 60 um leaves, no dummy
       loads
     - 1.998
     - 2.273
     - 2.302
     - 2.474
     - 2.658
     - 11.9
     - 1,341
   * - t1
     - t0 without latency buffers (``-delay_buffer_derate 0``)
     - 1.998
     - 2.273
     - 2.302
     - 2.474
     - 2.658
     - 11.9
     - the same database
   * - t2
     - t0 with an ``sg13g2_buf_16`` root
     - 1.999
     - 2.311
     - 2.324
     - 2.505
     - 2.684
     - 15.3
     - 1,338
   * - t3
     - t2 with leaves of 100 um
     - 2.027
     - 2.312
     - 2.326
     - 2.505
     - 2.684
     - 15.1
     - 1,292
   * - t4
     - t0 with an ``sg13g2_buf_16`` at each clock pin
     - 2.070
     - 2.411
     - 2.423
     - 2.691
     - 2.822
     - 12.2
     - 1,366
   * - t5
     - t4 with ``sg13g2_buf_16`` branches
     - 1.971
     - 2.268
     - 2.314
     - 2.504
     - 2.632
     - 16.1
     - 1,356
   * - t7, t8
     - own trunk of ``sg13g2_buf_16`` to 16 or 32 taps, tree builder below
     - 1.631
     - 2.061
     - 2.177
     - 2.613
     - 2.774
     - 15.7
     - 1,439
   * - t9
     - t0 with ``sg13g2_buf_8`` leaves
     - 1.917
     - 2.149
     - 2.174
     - 2.311
     - 2.550
     - 13.7
     - 1,335
   * - t12
     - t9 with copies at wide branch points and ``sg13g2_buf_8`` delay stages (the variant's
       setting)
     - 1.917
     - 2.146
     - 2.170
     - 2.311
     - 2.470
     - 13.9
     - 1,359

t6 (t4 without ``-balance_levels``) gave t4's database exactly, and t10 (``sg13g2_buf_8``
alone) t9's. The tree builder treats the 72 ``clk_core`` gates and the three SRAMs as one
macro tree and balances it with latency buffers ahead of the gates, and in every trial the
latest registers are behind a gate. A clock gate with 32 registers gets a root buffer and eight
leaves of four, whatever the leaf diameter, so the gated branches hold 822 of the buffers. The
own trunk brought the earliest registers 0.3 ns earlier but spread the gated ones further,
since the tree builder does not balance listed nets against each other, and it was not kept.
The clock pin's net runs about 930 um to the tree's root at the middle of the core in every
trial, release 1.1 included, and a buffer at the pin only added a stage.

The divided trees of t12 reach a mean of 1.17 ns (``clk_half``) and 1.88 ns (``clk_quarter``)
before their delay stages, against 2.17 ns for ``clk_core``. Eleven and four
``sg13g2_buf_8`` stages bring them to 2.20 and 2.13 ns.

``make clock-census`` of t12 (``build/compact/census/4_cts_t12/pdr_egress/census.txt``):

.. list-table:: Clock network at the tree step, release 1.1 against the compact variant (t12)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Compact, t12
   * - clock cells (``clk_core``, ``clk_half``, ``clk_quarter``)
     - 1,917, 253, 154
     - 1,146, 206, 107
   * - clock cell area
     - 91,121 um2
     - 35,139 um2
   * - ``sg13g2_buf_16`` in the trees
     - 1,845
     - 0
   * - dummy loads
     - 379
     - 0
   * - clock wire (half-perimeter)
     - 234.1 mm
     - 209.1 mm
   * - clock net capacitance
     - 99.76 pF
     - 76.26 pF
   * - ``clk_core`` arrival, min to max
     - 2.036 to 2.424 ns
     - 1.917 to 2.470 ns
   * - clock network, OpenSTA estimate at slow, default data activity
     - 20.7 mW
     - 10.9 mW

What was not measured
---------------------

The trials are placement estimates at one corner. The top's trees were not built in r30.
Sign-off's power groups of release 1.1 need its routed layouts, which r33 rebuilds.
