Top on the third partition, whole sign-off run
==============================================

The top of the frozen RTL with every fix of run records r11 and r12, on the views of the
partition of run record r13, with its divided clocks aligned at the partitions' registers
again (run record r14), taken to GDS by ``make top-final`` (about 20 minutes on four threads)
and run through every check of ``signoff run --record signoff/pdr_top.toml`` (eight cores,
patience 4, 48 minutes).

Flow
----

The alignment put 7 buffers after the ``clk_half`` gate and 11 after the ``clk_quarter``
gate. Every partition diode stood within 15.6 um of its pin, and the diode check passed. The
TopMetal2 lines kept 5.0 um, and the fill placed 308,761 filler cells in 21.4% of the sites.
ORFS's final timing read setup +0.141 ns at slow and hold +0.037 ns at fast.

Sign-off
--------

``SIGNOFF FAIL`` with 28 checks passing, drc, lvs, ir, clocks, electrical, routing, antenna,
gatesim, mutants and coverage among them. Func setup and hold are met at every corner, and
shift setup too. The static drop is 0.077% on VDD and 0.082% on VSS, against 1.54% and 1.10%
in r11, now that the rows beside the partitions' north edges have vias up to TopMetal1. The
one failure is output hold in scan shift:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 625 s
           fail output_hold/shift/slow_1p08V_125C: -0.085369 ns (at least 0),
             u_egress_2/egress_data[49] to egress_data[305]; 82 of 618 endpoints miss
   PASS  drc          3 of 3 items passed, 2860 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL pdr_top (not signed off): 28 passed; failed: slack; open: levels

The pending rows of the top's slack, electrical, clocks and IR drop had been taken off this
run's copy of the list, on the figures of run record r12 and the grid change, so the output
hold miss, which had no row, made the verdict FAIL. It is listed now.

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - This run
   * - Setup, func, slow
     - -0.673 ns on 2 endpoints
     - +0.073 ns
   * - Setup, shift, slow
     - -1.358 ns on 14 endpoints
     - met
   * - Output hold
     - -0.050 ns on ``scan_out[13]``
     - -0.085 ns on 82 egress outputs, shift, slow
   * - Slew, capacitance
     - 2 pins over
     - met
   * - Clock-pin slew, typical
     - 223 ps
     - 84 ps at most
   * - IR drop
     - 1.54% VDD, 1.10% VSS
     - 0.077% VDD, 0.082% VSS
   * - drc
     - no marker
     - no marker

The egress outputs count from each partition's ``clk_quarter`` pin in func, where the flow
saw about 1.8 ns of hold, and from the mean arrival at the top's registers in shift. Asking the
flow for hold against the core clock's mean in func stopped its tree step with ``RSZ-0060``
after 1,633 buffers, so that was taken back, and the miss stays open. The log is
``runs/signoff/r15_pdr_top.log``.

What went unchecked
-------------------

The project's scripts on these layouts are in the record of the checks that follow it in
the runs table, and the four-state reset simulation was last run on the netlists of r11.
