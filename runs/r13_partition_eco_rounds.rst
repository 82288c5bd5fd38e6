Partition ECO rounds and third whole run
========================================

The partition of run record r09 taken through three more rounds of ``make egress-eco``, each
starting from sign-off's extraction of the round before, and then through a whole ``signoff
run --record signoff/pdr_egress.toml`` (eight cores). The RTL is the frozen one.

Rounds
------

Each round's repair reads the extraction for the nets that it leaves alone, but the nets that
it changes have none, so its own closing figure was always better than the next round's
extraction. The second round was the ECO of r09 run again. The third also put ten
``sg13g2_buf_16`` between the ``clk_half`` port and its tree, because the ``clk_half``
registers were clocked at about 1.2 ns and the ``clk_core`` registers at 2.0 to 2.3 ns (slow
corner). That moved the ``clk_half`` registers to 2.19 to 2.25 ns. The fourth split 18
register clock pins on 9 nets off their leaf nets behind a buffer at their middle, since up to
263 ps of slew at typical came from registers up to 1,140 um from their leaf buffer. Its first
attempt stopped in ``repair_timing -setup`` on ``RSZ-0074`` (a net that incremental global
routing reached only in part), and the ECO now goes on with what a stopped repair had done.

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Repair's own setup figure (ns)
     - Setup at the next extraction (ns)
     - TNS (ns)
     - Hold (ns)
   * - 2
     - 3 buffers for slew, 40 hold buffers, 264 cells resized, 497 nets routed again
     - -0.488
     - -1.50
     - -98.0
     - +0.04
   * - 3
     - 10 clock buffers on ``clk_half``, 83 hold buffers, 81 resized, 327 nets
     - -0.348
     - -1.12
     - -17.0
     - 0.00
   * - 4
     - 9 clock splits, 85 hold buffers, 20 resized, 232 nets
     - -0.414
     - -1.023 (sign-off)
     - -16.2
     - -0.018 (fast)

Each round took about 25 minutes on six threads, with detailed routing of the changed nets
and antenna repair ending with 0 violations.

Sign-off
--------

``SIGNOFF FAIL`` with 25 checks passing, drc, lvs, routing, antenna, ir, gatesim, mutants and
coverage among them. The clocks group passed every item, and failed only on its pending row,
which this run showed to be stale: the clock-pin slew and the scan ports' skew in shift now
meet their limits. The output hold of ``reg_rdata`` in shift passed too. Routed utilization is
54.23% (``make utilization``).

.. code-block:: text

   OPEN  slack        33 of 36 items passed, 681 s
           fail setup/func/slow_1p08V_125C: -1.0227 ns (at least 0),
             u_queue_engine.u_enqueue.pdu_keep$_DFFE_PN0P_/Q to u_dequeue.issue_ident[7]$_DFF_P_/D;
             140 of 10729 endpoints miss, by 16.19 ns in all
           fail hold/func/fast_1p32V_m40C: -0.017824 ns (at least 0),
             gen_link[2].u_link.entry_data[64]$_DFFE_PP_/Q to gen_link[1].u_link.entry_data[91]$_DFFE_PP_/SCD
   OPEN  electrical   15 of 19 items passed, 680 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst wire3765/A 2.575 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 5 pins over; worst
             u_queue_engine.u_enqueue.pdu_slot[4]$_DFFE_PN0P_/Q 319.1 fF (at most 300)
   FAIL  clocks       16 of 17 items passed, 1404 s
           fail pending/*: nothing fails under the pending row pdr_egress:clocks: remove the row
   SIGNOFF FAIL pdr_egress (not signed off): 25 passed; failed: clocks; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - r09
     - This run
   * - Setup, func, slow
     - -1.628 ns, 879 endpoints, TNS -401 ns
     - -1.023 ns, 140 endpoints, TNS -16.2 ns
   * - Hold
     - met in func; output hold -0.382 ns on ``reg_rdata`` in shift
     - -0.018 ns at fast on 2 scan inputs; ``reg_rdata`` met
   * - Slew and capacitance, slow
     - 4 and 4 pins
     - 4 and 5 pins (worst 2.575 ns and 319 fF)
   * - Clock-pin slew, typical
     - 265 ps on 11 pins
     - met
   * - Port skew, shift
     - 0.817 ns
     - met (at most 0.6)
   * - Routed utilization
     - 53.70%
     - 54.23%

The worst setup path ends in two weak cells driving long wires that the fourth round had
made: ``_37909_`` (``sg13g2_nor2_2``) into 230 fF with 1.49 ns of slew, and ``_37912_``
(``sg13g2_a22oi_1``) into 116 fF, 2.86 ns of the path together. The log is
``runs/signoff/r13_pdr_egress.log``.

What went unchecked
-------------------

A fifth round stopped twice on ``RSZ-0074`` inside its repairs. Run again with each repair
allowed to stop, its setup repair reached -0.687 ns in its own figure before it stopped, after
9 resized cells. A second repair on placement estimates of every net, meant to see the changed
nets at their length, read +0.06 ns on a database that extraction read at -1.02 ns, so it could
not see the long wires, and it was taken out of the ECO. That round was stopped before its
routing and is not part of this run.
