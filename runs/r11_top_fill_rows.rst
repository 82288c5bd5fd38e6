Top with cut fill rows, whole sign-off run
==========================================

The routed top of run record r10, on the partition of run record r09, filled again after its
rows were cut to where its cells stand, and run through every check of ``signoff run --record
signoff/pdr_top.toml`` (output folder ``build/signoff/top_r11``, eight cores, patience 4).

Fill
----

The top's own cells cover about 3% of its core, and the fill of run record r10 placed
1,652,826 filler cells. The kit's deck reads the die flat, and on the first top one part of it
had not finished after 180 minutes (run record r08). ``flow/pdr_top/fill_rows.tcl`` now runs
before the fill. It keeps each pair of rows that share an n-well only within 10 um of a placed
cell over two pairs above and below, on a grid of 20 sites. It kept 20.5% of the sites, and the
fill placed 294,202 filler cells with ``check_placement`` clean. Placement, routing and the
netlist are those of r10. The flow's own timing after the new fill read setup -0.112 ns and
hold +0.025 ns at slow, as on r10.

Sign-off
--------

``SIGNOFF FAIL`` with 24 checks passing, among them lvs, routing, antenna, placement, grid,
gatesim, mutants, coverage, bench and crossings. drc ran every item in 2,302 s and found no
marker. Its one failing item is the pending row that had stood for its time-out, which this
run showed to be stale. The partition was a black box to drc, since its own run (r09) passed
drc, and density was not checked.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2302 s
           fail pending/*: nothing fails under the pending row pdr_top:drc: remove the row
   OPEN  ir           0 of 2 items passed, 1597 s
           fail drop/VDD: 1.5417 % (at most 1), 18.5 mV at partition_diode_1329 (3947.28, 1549.8)
   OPEN  slack        24 of 30 items passed, 1161 s
           fail setup/func/slow_1p08V_125C: -0.67328 ns (at least 0),
             u_axi_slave.request_address[11]$_DFFE_PP_/Q to u_route_table.access_hold[29]$_DFFE_PP_/D
           fail setup/shift/slow_1p08V_125C: -1.3582 ns (at least 0), egress_ready[15] to
             u_egress_3/egress_ready[3]; 14 of 3697 endpoints miss
   SIGNOFF FAIL pdr_top (not signed off): 24 passed; failed: drc; open: ir, slack, clocks,
     electrical, levels

The open items are those of r10, with the same figures: setup -0.673 ns in func and -1.358 ns
in shift, output hold -0.050 ns on ``scan_out[13]`` (also -0.023 ns in shift), shift hold
-0.003 ns at fast from ``ingress_data[0]``, 2 pins over the slew limit on the AXI path, one
``u_reg_master`` clock pin at 223 ps, IR drop 1.54% on VDD and 1.10% on VSS, and levels, since
the partition has not passed. The log is ``runs/signoff/r11_pdr_top.log``.

The IR drop sits in the three rows next to the partitions' north edge, at 1.54% on VDD and
1.10% on VSS, while every other row stays under 0.1%. The core grid's TopMetal1 straps ended
13 um above the partitions, inside the partition grid's halo, so those rows' rails had no via
up. pdngen run on this floorplan with the halo at the west and east edges alone put vias on
them. That change is in ``flow/pdr_top/pdn.tcl`` for the next top.

Project checks
--------------

The four-state reset simulation ran on this top's final netlist and the partition's of r09,
once its netlist copies were given their own names: 11 control outputs known in the 64 core
cycles after reset, in 19 minutes. The diode check failed again on ``u_egress_1/bc_data[53]``.
The clock, flat-timing, scan and TopMetal2 scripts were not run again, since the netlist and
the wiring are those of r10.
