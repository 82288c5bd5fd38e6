Top placed with stand-in partition views
========================================

The top was taken through synthesis, floorplan, power grid and global placement with the four
partitions as black boxes. The partition's own views did not exist yet, so a stand-in LEF and
Liberty of the eight-queue outline were used, with clock arcs of 1.5 ns (slow) and 0.7 ns (fast)
in place of the 6.8 ns that an untreed abstract gives. Slack on paths into partition pins is
therefore an estimate. The die was 3,820.32 x 2,420.72 um (1.58:1), set by the 1,973 um
partition of that outline.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ns)
   * - clk_core
     - +0.282
   * - clk_half
     - +1.399
   * - clk_quarter
     - +7.210

The worst paths run from the table-select flop of the broadcast register through the 64-bit
entry multiplexer into the 18-bit deadline sum::

    Startpoint: u_broadcast.entry_word[8]
    Endpoint: bc_deadline[15..17] of the repeaters
     0.282   slack (MET)

The top's own logic placed as 6,164 cells (118,959 um2), of which 1,482 are tie cells and 1,955
buffers. Both scan chains of the top (533 and 532 flops) traced unbroken. The closest pair of
TopMetal2 straps was 5.34 um apart. No clock tree, hold, shift-mode timing or routing was run.
