Top timing and layout fixes
===========================

The top of the frozen RTL on r09's partition views, built twice from synthesis with
``make top-final`` on four threads and timed each time with ``signoff run -j 4
signoff/pdr_top.toml --only timing,electrical,clocks`` in a folder of its own. The first run
carried the fixes for the five failures of run record r10. Its sign-off timing left one new
miss, scan shift hold at the fast corner on ``ingress_last``, and the second run added a
margin for that. Each run took about 17 minutes to the GDS, and detailed routing ended with
0 violations in both. The figures below are from the second run unless a column says
otherwise.

Causes and fixes
----------------

The 3.19 ns slew and the -0.673 ns setup miss on ``u_axi_slave.request_address[11]`` to
``u_route_table.access_hold[29]`` came from nets that run around the table SRAM
``u_table_1`` on Metal5. The net from ``_2408_/Y`` to the register was 28 fF by placement,
113 fF at global routing and 214 fF at sign-off. The platform's Metal5 capacitance of
0.086 fF/um is less than half of what a fit over the 3,039 routed nets of 100 um and more in
r10's extraction by the flow gives (0.21 fF/um), so global routing's repairs worked on about
half the load of such nets and left them. Global routing now estimates Metal5 at 0.21 fF/um
(``layers.tcl``).

The 14 shift setup misses ended at the partitions' ``egress_ready`` pins, behind eight or nine
delay cells that the flow had put on each of these inputs (6.0 ns at slow on
``egress_ready[15]``). The top has no register on ``clk_quarter``, so ``at_mean_arrival`` gave
the egress links the bare clock, whose edge is taken at the clock gate's output, 1.2 ns (fast)
ahead of the partitions' clock pins::

    0.3994    0.3994   clock network delay (propagated)
    ...
    0.0785    1.6699 ^ u_egress_1/clk_quarter (pdr_egress)

Each link now counts from its own partition's ``clk_quarter`` pin once the tree is built
(``pdr_top_func.sdc``). The flow puts three delay cells on each of these inputs.

The clock pin of ``u_reg_master.reg_valid[3]`` hung on a 1.4 mm wire from ``wire4397``, since
the tree builder cuts clock wires at about 1.5 mm. ``clock.tcl`` now cuts them at 500 um.

Output hold of ``scan_out[13]`` was +0.025 ns in the flow's own final timing at slow and
-0.050 ns at sign-off. The flow now asks 0.15 ns more hold of the scan outputs
(``flow.sdc``). In the first run the ingress inputs had 0.09 ns less hold slack at the fast
corner in shift than in func, and ``ingress_last`` missed by 0.021 ns, so the flow asks
0.1 ns more of them too.

Legalization took the diode of ``u_egress_1/bc_data[53]`` to the free site nearest where it
was put, more than 50 um from its pin. ``antennas.tcl`` now puts the diode of each partition
input on the nearest row site outside the partition and fixes it while the cells around it
are legalized. The 101 diodes of gates that still stand more than 20 um away go to the
nearest free site, and the step stops if any diode stands more than 40 um from its pin. On r10's
database, an earlier version that only moved the diodes after legalization stopped on that
check with 3 diodes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - r10
     - First run
     - Second run
   * - func setup at slow
     - -0.673 ns
     - +0.147 ns
     - +0.030 ns
   * - ``access_hold[29]`` setup at slow
     - -0.673 ns
     - +1.914 ns
     - +2.384 ns
   * - shift setup at slow, ``egress_ready``
     - -1.358 ns
     - +2.183 ns
     - +2.183 ns
   * - output hold at slow, ``scan_out[13]``
     - -0.050 ns
     - +1.036 ns
     - +1.003 ns
   * - shift hold at fast
     - -0.003 ns
     - -0.021 ns
     - +0.050 ns
   * - pins over the slew limit
     - 2
     - 0
     - 0
   * - clock-pin slew at typical
     - 223 ps
     - 75 ps
     - 82 ps
   * - diode check (``make top-checks``)
     - fails on one pin
     - passes, at most 28.1 um
     - passes, at most 28.1 um

Sign-off's verdict on the second run was FAIL only because nothing failed any more under the
pending rows of slack, electrical and clocks, and a rerun of the same groups on the same
layout, with those rows taken off, passed every item. The rows stay in the pending list, with
this run's figures beside the last whole run's, until a whole run of the top passes them. In the second
run the worst func hold was +0.070 ns at fast, the worst port skew 0.469 ns against 0.6
(``scan_clk``, shift, slow), and ORFS's own final timing read setup +0.190 ns and hold +0.068
ns. The standard cells cover 211,203 um2, with 976 delay cells for hold (921 in r10). The hold
slack of ``scan_out[13]`` rose by 1.05 ns, far more than its 0.15 ns margin, and the runs do
not show how much of that the margin gave.

What went unchecked
-------------------

Only the timing, electrical and clocks groups were run. The static drop, which failed in
r10, drc, lvs, antenna and every check before layout were not run on these layouts. The
project's clock-tree and flat-timing scripts were not run either. The Metal5 value was fitted
on r10's extraction alone.
