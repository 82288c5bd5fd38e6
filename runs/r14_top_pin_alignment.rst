Top on the third partition, clocks aligned at the pins
======================================================

The top of the frozen RTL with every fix of run records r11 and r12, on the views of the
partition of run record r13, with its divided clocks aligned at the partitions' pins rather
than at their registers. ``make top-final`` took about 20 minutes on four threads. A whole
``signoff run --record signoff/pdr_top.toml`` was started and stopped after its timing groups
had reported, since they called for another top.

Flow
----

The alignment put 4 buffers after the ``clk_half`` gate and 7 after the ``clk_quarter`` gate,
against 18 and 15 on r10's views. Every partition diode stood within 15.6 um of its pin, the
TopMetal2 lines kept 5.0 um, and the fill placed 310,301 filler cells in 21.5% of the sites.
ORFS's final timing read setup +0.161 ns at slow and hold +0.027 ns at typical.

Sign-off, up to the stop
------------------------

lock, size, design, equiv, structure, crossings, grid, routing, lvs, placement, antenna,
parasitics, electrical, corners, macros, bench, constrained, exceptions and sdc passed. Func
setup and hold passed at every corner. Two groups failed in scan shift:

.. code-block:: text

   FAIL  slack        27 of 30 items passed, 763 s
           fail output_hold/shift/slow_1p08V_125C: -0.41584 ns (at least 0),
             u_egress_2/egress_data[49] to egress_data[305]; 282 of 618 endpoints miss
   FAIL  clocks       12 of 13 items passed, 823 s
           fail port_skew/shift/slow_1p08V_125C/scan_clk: 0.66215 ns (at most 0.6),
             u_axi_slave.request_data[26]$_DFFE_PP_/CLK at 5.182, mean 5.844

With the pins aligned, the partitions' link registers and the top's ``clk_half`` registers
were clocked early against the mean of the top's port registers in shift. The partition's
view now gives 2.361, 2.061 and 1.930 ns of insertion for its three clocks, so aligning on
the registers again, as before r13, puts the divided pins only 0.3 to 0.4 ns after the core
pins. ``flow/pdr_top/align.tcl`` went back to that, and the next top (run record r15) was
built with it. The log up to the stop is ``runs/signoff/r14_pdr_top_stopped.log``.

What went unchecked
-------------------

drc, ir, gatesim, mutants, coverage, power and the project's scripts were not run on this
top.
