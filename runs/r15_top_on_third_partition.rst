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

Project checks
--------------

The project's scripts ran on the final netlists and extractions of this top and the partition
of r13, in both modes at both corners (``make -k clock-tree flat-timing``). Before they could
run in func, the top's functional constraints had to stop naming the partitions' hierarchical
``clk_quarter`` pins when the partitions are read as netlists, where sta had stopped with a
segmentation fault. All 18 scan chains shift (``make scan-shift``), and every partition diode
stands within 15.6 um of its pin.

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - func, slow
     - func, fast
     - shift, slow
   * - Insertion (5.1 ns)
     - 5.987 / 6.437 / 5.997 ns (core, half, quarter)
     - 2.671 / 2.810 / 2.772 ns
     - 7.070 ns
   * - Skew across the partitions (0.7 ns)
     - 1.460 / 0.535 / 1.119 ns
     - 0.609 / 0.239 / 0.578 ns
     - 1.673 ns
   * - clk_core to clk_half, to clk_quarter (0.5 ns)
     - 1.183 / 1.153 ns
     - 0.499 / 0.578 ns
     - -
   * - Flat setup
     - -1.328 ns
     - +2.182 ns
     - +1.496 ns
   * - Flat hold
     - -0.890 ns
     - -0.512 ns
     - -0.890 ns

The worst flat hold runs inside ``u_egress_0`` from a core register into a link register's
scan input, and the worst flat setup inside ``u_egress_3`` from a ``clk_half`` configuration
register into a queue register. Both cross between the partition's own trees, whose
``clk_core`` registers spread by about 1 ns.

What went unchecked
-------------------

The four-state reset simulation (``make reset-outputs``) ran on these netlists: 11 control
outputs known in the 64 core cycles after reset. The clock and flat-timing scripts were run,
not repaired: no flow change for their misses was made in this run.
