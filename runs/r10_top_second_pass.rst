Top second full pass
====================

The top of the frozen RTL on the partition views of run record r09 (written from the ECO'd
final database, one session a corner), taken to a GDS merged with that partition, and run
through ``signoff run signoff/pdr_top.toml`` with every check but drc (output folder
``build/signoff/pdr_top``, eight cores). drc was left out because the kit's deck had not ended
on the first top's GDS after more than two and a half hours (run record r08).

Flow
----

With partitions of 1,103.04 um and edge strips of 20 um, the east strip fell between two
TopMetal1 straps and the power grid stopped (``PDN-0179 Unable to repair all channels``, on
Metal1 from 4,564.32 to 4,582.08 um). Floorplans with strips of 25, 30 and 40 um all built
their grids, and the top now uses 25 um. The die is 4,602.16 x 2,876.35 um. The flow took 22
minutes, 9 of them in detailed routing, which ended with 0 violations, and its antenna repair
with 0. Fill placed 1,652,826 filler cells.

The project's diode check failed on one pin: ``u_egress_1/bc_data[53] has no diode within 50
um``, since legalization moved that diode further from its pin.

Sign-off
--------

``SIGNOFF FAIL`` with drc and record not run. lock, size, design, equiv, structure, bench (16
runs), rtl, placement, coverage, gatesim (24 runs), mutants, antenna, grid, parasitics,
corners, power (186.4 mW), constrained, exceptions, sdc, macros, routing, lvs and goals
passed. ORFS's single-corner sessions had read setup -0.112 ns and hold +0.025 ns at the slow
corner. The failures:

.. list-table::
   :header-rows: 1

   * - Check
     - First pass (r08)
     - This run
   * - slack, func setup at slow
     - -1.042 ns, 15 endpoints
     - -0.673 ns, 2 endpoints (``u_axi_slave.request_address[11]`` to
       ``u_route_table.access_hold[29]``)
   * - slack, shift setup at slow
     - -2.263 ns
     - -1.358 ns, 14 endpoints (``egress_ready[15]`` into ``u_egress_3``)
   * - slack, output hold
     - -0.145 ns, 217 endpoints in shift
     - -0.050 ns on ``scan_out[13]`` in func, one endpoint
   * - electrical
     - 14 slew, 2 capacitance
     - 2 slew (3.19 ns on the same AXI path)
   * - clocks
     - 309 ps on 2 pins
     - 223 ps against 150 on one ``u_reg_master`` clock pin
   * - ir
     - 1.21% VDD, 1.50% VSS
     - 1.54% VDD, 1.10% VSS against 1%
   * - crossings
     - reset pins into the partitions
     - the quarter reset, which reaches only the partitions, was still named in the top's own
       reset entry
   * - levels
     - -
     - the partition's own run (r09) failed

The crossings entry now names the core and half resets alone, and a rerun of that check
alone (``signoff run signoff/pdr_top.toml --only crossings``) passed 4 of 4 items.

The project's scripts on the final layouts of both levels, func at the slow corner: clock
insertion 4.093 to 5.869 ns for clk_core, up to 5.806 ns for clk_half and 5.793 ns for
clk_quarter, against 5.1; clk_core's skew across the partitions 1.632 ns against 0.7 (clk_half
0.327, clk_quarter 0.523); clk_core to clk_half 1.154 ns and to clk_quarter 1.571 ns against
0.5. Flat timing read setup -1.834 ns, into a clock gate's enable in ``u_egress_0``, and hold
-1.298 ns, into a link register's scan input. The scan shift passed on all 18 chains, the
TopMetal2 spacing at 5.34 um, and the four-state reset simulation could not run, since its
netlist preparation wrote no ``pdr_top`` module with ports.

What went unchecked
-------------------

drc was not run on this GDS. The clock and flat-timing scripts stop at their first failing mode
and corner, so only func at the slow corner was measured.
