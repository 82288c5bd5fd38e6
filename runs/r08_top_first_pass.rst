Top first full pass
===================

The first top taken through routing, fill and a GDS merged with the routed partition of record
r07, and then through a whole ``signoff run signoff/pdr_top.toml`` (output folder
``build/signoff/top_r08``, four cores). The partition views were written from r07's final
database, one session a corner. The RTL is that of commit f6b4ce3.

Flow
----

The die was 4,181.28 x 2,613.30 um, set by four partitions of 1,000.32 um. The whole top flow
took 13 minutes on four threads, 6 of them in detailed routing, which ended with 0 violations,
and its antenna repair with 0. Fill placed 1,189,983 filler cells in the sparse rows, which
made the GDS 138 MB and the sign-off run long. ORFS's single-corner timing sessions read
setup -0.514 ns and hold -0.082 ns at the slow corner, hold -0.035 ns at the fast one.

Sign-off
--------

``SIGNOFF FAIL``. lock, size, design, equiv, bench (16 runs), coverage, rtl, lvs, placement,
antenna, grid, parasitics, corners, routing, power, constrained, exceptions, sdc, macros and
gatesim (24 runs) passed. The failures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - func setup -1.042 ns at slow, from ``u_axi_slave.request_address[11]`` to
       ``u_route_table.access_hold[35]`` (15 endpoints); shift setup -2.263 ns from
       ``egress_ready[1]`` to ``u_egress_0``; output hold -0.145 ns on ``egress_data`` in shift
       (217 of 618) and -0.039 ns on ``scan_out[12]`` in func; hold -0.016 ns on two counter
       scan paths
   * - electrical
     - 14 pins over the slew limit at slow (worst 3.32 ns on the same AXI path), 2 over
       capacitance (worst 323 fF)
   * - clocks
     - clock-pin slew 309 ps against 150 at typical on two ``u_reg_master`` registers
   * - ir
     - static drop 1.21% on VDD and 1.50% on VSS against 1%, at clock buffers near the
       partitions' north edge
   * - structure
     - unread network-time, AXI address and WSTRB bits and the constant OKAY responses, all
       unused by the interface's definition but not yet listed
   * - crossings
     - the three reset pins reach the partitions' reset pins, which the reset scheme does not
       take as synchronizers

mutants passed. drc ended in an error after 12,917 s: two of its three items passed, and
one part of the kit's deck (``extra4``) had not finished after 180 minutes, the time-out at
patience 3, so the top's GDS has no DRC verdict. The structure and crossings entries are now
listed in the top's sign-off configuration, with their reasons.
