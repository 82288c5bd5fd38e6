Partition ECO with moved clock pins, stronger drivers and cross-clock margins (r23)
==================================================================================

Run r23 takes the routed partition of run record r21, as it stood before r21's ECO round, through
a new ECO round, and then through ``make signoff`` (``SIGNOFF_RUN=r23``, commit ad12d13 with
the pending rows of the fixed misses taken out). Place, tree and routing were not run again:
the ECO stamp now keeps the routed database from before the round and restores it when the
ECO's scripts, margins or settings change.

Changes to the round
--------------------

Three faults of r21 called for them.

- r21's worst path ended in an ``sg13g2_o21ai_1`` that drove 107 fF at 1.61 ns of slew after an
  ``sg13g2_a22oi_1`` that drove 89 fF, and the resizer stopped on such nets (``RSZ-0062``,
  ``RSZ-0074``). Each pass now finds the drivers on the worst path of every endpoint within
  0.1 ns of failing whose slew is over 0.6 ns at slow. A fanout buffer becomes an
  ``sg13g2_buf_4``, and any other cell gets an ``sg13g2_buf_4`` beside it that takes its net.
- r21's clock splits put a buffer ahead of every register pin over 0.16 ns of clock slew at
  slow. That made a link output register 0.643 ns late against the scan clock's port skew limit
  of 0.6 ns, and left the quarter reset synchronizer, which hung 1,138 um from its driver, the
  latest ``clk_quarter`` and ``scan_clk`` register. A pin over 0.15 ns now moves to the nearest
  leaf net of its own tree (same clock, same root or gate, every load a sink, at most 8 loads)
  whose driver stands within 150 um. Only pins that find none and stand over 0.18 ns are split.
  Sign-off holds clock pins to 150 ps at the typical corner, and the pins between 0.16 and
  0.18 ns at slow read at most 0.131 ns at typical.
- Flat timing on r21 and r22 read cross-clock paths inside the partitions 0.33 ns worse at slow
  and 0.13 ns worse at fast than the partition alone, because each clock reaches the pins on a
  trunk of its own that the derates time late on one side and early on the other. The round
  reads ``flow/constraints/pdr_egress_eco.sdc``, which adds 0.25 ns to the setup uncertainty of
  every pair of different clocks, and sets the hold uncertainty to 0.15 ns from ``clk_core``
  into the divided clocks and 0.10 ns for the other pairs. The partition's sign-off keeps its
  own constraints.

A first try with hold margins of 0.30 and 0.15 ns put 1,267 hold buffers into the first pass,
and incremental global routing stopped on congestion (``GRT-0232``). The margins were halved,
and incremental global routing now reports congestion and leaves it to the detailed router.

The moves of the round, from its log:

.. code-block:: text

   ECO split 2 clock pins off clknet_leaf_15_clk_core
   ECO moved gen_link[2].u_link.egress_data[6]$_DFFE_PN0P_/CLK from clknet_3_5_0__30593_ to clknet_3_4_0__30593_, whose driver stands 30 um away
   ECO moved u_dequeue.ident[6]$_DFFE_PP_/CLK from clknet_3_1_0__30607_ to clknet_3_0_0__30607_, whose driver stands 20 um away
   ECO moved u_reset_quarter.sync1$_DFF_P_/CLK from clknet_3_6_0_clk_quarter_regs to clknet_3_7_0_clk_quarter_regs, whose driver stands 64 um away

Thirteen pins moved, 6 to 105 um from their new drivers. At slow, on the round's last
extraction, the three registers above are clocked 0.151, 0.146 and 0.117 ns earlier than before
the round (2.458, 2.224 and 2.511 ns from the pin), with clock slews of 0.037 to 0.051 ns.

ECO round
---------

The round took 58 minutes on eight threads, from sign-off's extraction to the GDS. Figures
below include the cross-clock margins.

.. list-table:: Slow setup and fast hold, timed on each pass's own extraction
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Nets changed
   * - before the round (sign-off's extraction)
     - -0.58
     - -56.03
     - -0.35
     - -
   * - after pass 1 (722 hold buffers, 76 weak drivers)
     - -1.78
     - -22.00
     - -0.04
     - 1,714
   * - after pass 2 (48 hold buffers, 19 weak drivers)
     - -0.39
     - -1.65
     - +0.05
     - 184
   * - after pass 3 (7 weak drivers)
     - -0.01
     - -0.01
     - +0.05
     - 16
   * - after pass 4
     - +0.01
     - 0.00
     - +0.05
     - 2

Pass 1's extraction read -1.78 ns. At the start of pass 2 the worst endpoint was a link output
register's data pin (``gen_link[1].u_link.egress_data[8]``, from ``clk_core`` into
``clk_quarter``), which six resizes took to -0.45 ns. The hold buffers of pass 1 on those paths
are the likely cause; that was not traced further. Without the margins, the last extraction
reads +0.02 ns at slow in ``func``.

First sign-off and the final pass
---------------------------------

``make signoff`` judged the round's result first. Slack passed (36 of 36 items), and so did
lvs, grid, crossings, electrical, constrained and exceptions, but clocks failed:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 184.66 ps (at most 150), u_dequeue.ident[21]$_DFFE_PP_/CLK; 2 of 5370 pins over

The two registers (``u_dequeue.ident[20]`` and ``[21]``) had stayed on their net, from which
the round moved two others away, and the round then routed the net again. On sign-off's slow
extraction their pins read 0.235 and 0.232 ns. That run was stopped there. ``make
egress-closed`` now ends with one more pass of the same script on the round's result, from
sign-off's extraction of it, kept by a stamp of its own. That pass split the two pins off
their net, changed 2 nets, found no weak driver and no hold miss, and read setup +0.01 ns (with
the margins) and hold +0.05 ns on its extraction, in 16 minutes.

Sign-off
--------

``make signoff`` (commit 1de6297) then judged the result of the round and its final pass.
``signoff run signoff/pdr_egress.toml`` ended in ``SIGNOFF PASS pdr_egress: 29 passed`` (log in
``runs/signoff/r23_pdr_egress.log``, figures in ``runs/signoff.csv``).

.. list-table:: Sign-off figures of r23 against r21
   :header-rows: 1

   * - Figure
     - r21
     - r23
   * - setup slack, slow, func
     - -0.094 ns on 6 endpoints
     - +0.026 ns
   * - hold slack
     - +0.030 ns
     - +0.052 ns
   * - clock-pin slew at typical (150 ps allowed)
     - 116.6 ps
     - 111.1 ps
   * - port skew (0.6 ns allowed)
     - 0.643 ns (``scan_clk``, one link register)
     - 0.464 ns
   * - drc faults (kit's deck)
     - 45,127
     - 0
   * - IR drop
     - 0.115%
     - 0.1145% (1.37 mV)
   * - power at typical, workload
     - -
     - 39.71 mW
   * - mutants, all and control
     - 86.7% and 100%
     - 86.7% and 100%
   * - lines and branches
     - 100% and 100%
     - 100% and 100%

The partition keeps 28,198 logic cells and 5,370 registers (size check), and the whole run of
the partition took 66 minutes on eight jobs while the top was built beside it.

Not done
--------

The round's margins were set from the flat-timing figures of r21 and r22 and not swept. With
them, flat timing of r23 inside the top of r24 still misses hold by 0.004 ns at fast on one
scan input (``signoff/pending``, flat_timing). The partition's ``clk_core`` tree still spreads
over 0.52 ns at slow, which the round does not touch.
