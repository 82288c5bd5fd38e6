Partition clock spread (experiments e1 to e4)
=============================================

The routed partition of run record r13 clocks its registers from 1.91 to 2.92 ns on
``clk_core`` at the slow corner, read from sign-off's extraction. The four experiments below
start from r13's placed database (``3_place.odb``), run the tree step and global routing in
flow variants of their own (``do-4_1_cts do-4_cts do-5_1_grt``), and read the register clock
arrivals with global-route estimates. The scripts lived in the build folder and are not
committed. Their fixes went into the flow (``flow/pdr_egress/scan.tcl``, ``gates.tcl`` and
``clock.tcl``) for run record r18.

Cause
-----

Grouped by region, r13's extraction reads:

.. list-table::
   :header-rows: 1

   * - ``clk_core`` registers
     - Count
     - Earliest (ns)
     - Median (ns)
     - Latest (ns)
   * - control region
     - 3,370
     - 1.917
     - 2.139
     - 2.449
   * - payload channel
     - 617
     - 1.910
     - 2.194
     - 2.904
   * - link strip
     - 370
     - 2.166
     - 2.434
     - 2.915

The late registers are the FIFO entries of the links. Each entry has a clock gate and 66
registers, which global placement split between the link strip and the payload channel, on
either side of payload bank 1. The gated trees of link 0 ran around the SRAM, and its two
``sg13g2_slgcp_1`` gates drove their subtree roots over 300 um of wire, 0.7 to 0.9 ns in the
gate alone. The tree builder saw none of it: with the platform's wire values it estimated
1.30 to 1.60 ns for the whole tree at placement. The fitted values of run record r16 raise
the estimate to about 2.1 ns, close to the routed figure. The three trees also reached the
pin at different times (clk_half 1.30 ns, clk_quarter 1.76 ns, clk_core 2.11 ns on the same
placement), which the ECO of r13 met with ten buffers on clk_half after routing.

Experiments
-----------

.. list-table:: Register clock arrival at global route, slow corner, fitted wire values
   :header-rows: 1

   * - Run
     - Change on r13's placement
     - ``clk_core`` (ns)
     - ``clk_half`` (ns)
     - ``clk_quarter`` (ns)
     - Overflow
   * - r13
     - none (its own global route)
     - 1.944 to 3.295
     - 1.201 to 1.296
     - 1.652 to 2.235
     - 0
   * - e1, e2
     - FIFO entries moved north of bank 1, gates at their registers (e2 also clock nets on
       Metal4 and Metal5)
     - stopped
     - stopped
     - stopped
     - global route still removing overflow after 180 iterations
   * - e3
     - gates at their registers, fitted wire values, divided trees delayed to clk_core
     - 1.945 to 3.342
     - 2.043 to 2.134
     - 2.008 to 2.642
     - 0
   * - e4
     - as e3, and the FIFO entries moved south of bank 1
     - 2.111 to 2.654
     - 2.238 to 2.325
     - 2.257 to 2.836
     - 0

In e1 and e2, 741 FIFO cells moved into the payload channel, and every link's 130 entry
outputs then had to pass bank 1 to reach the link strip. e3 shows that the gate move alone
does not help a split group: the middle of registers on both sides of the SRAM lies on it, so
the legalizer put link 0's gates north of the SRAM, and they drove 0.9 ns again. In e4 only
the shared 64-bit write bus passes the SRAM, and the spread of clk_core fell from 1.35 to
0.54 ns. The tree step's new latency match gave clk_half 11 and clk_quarter 7 stages of
``sg13g2_buf_16`` and brought both within 0.03 ns of clk_core's mean.

Setup after global route's repair on r13's placement read +0.060 ns in e3 and -0.229 ns in
e4 (with the repair's 0.1 ns margin), so the placement, which was repaired with the platform's
wire values, still has to be redone with the fitted ones.

What is still open
------------------

The latest register in e4 sits at 2.65 ns on clk_core and 2.84 ns on clk_quarter, over the
2.3 ns share that the closure issue gives a partition, and no experiment shortened the tree's
path from the pin on the north edge to the link strip, 1,485 um south. Sign-off's extraction
was not run on any of these variants.
