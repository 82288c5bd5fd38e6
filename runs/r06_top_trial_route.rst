Top routed on views of the partition's clock-tree database
==========================================================

The routed partition did not exist yet, so the top was taken through clock trees, routing and
extraction in a trial variant whose partition views were written from the partition's
clock-tree database, one session a corner. The figures below rest on those views, not on a
routed partition, and the trial's top-flow settings were not the committed ones in every file.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS / TNS (ns)
     - Slow hold (ns)
     - Fast hold (ns)
     - Other
   * - Placement, ideal clocks
     - +0.134 / 0
     - -
     - -
     -
   * - After the tree
     - +0.125 / 0
     - +0.299
     - +0.076
     - 553 hold buffers
   * - Global route
     - -
     - -
     - -
     - overflow 0
   * - Detailed route
     - -
     - -
     - -
     - 0 router violations, 0 antenna violations, 5.6 minutes
   * - Final, extracted
     - +0.014 / 0
     - +0.191
     - +0.025
     - typical corner +1.414 / +0.098

At the slow corner the top's clk_core registers were clocked at 3.90 to 4.15 ns, the table SRAMs
at 3.96 ns and the clk_half registers at 3.88 to 4.25 ns. The top's own logic placed as 10,059
standard cells (196,133 um2) in a die of 3,820.32 x 2,387.70 um. The project's TopMetal2 check
passed with 5.34 um between the closest lines, and every antenna diode stood within 34.5 um of
its pin.

Two faults showed at the boundary. The partition's ``scan_en`` input is unbuffered inside the
partition (32.8 pF at its pin), so the top's four drivers of it break the slew and capacitance
limits. The partition flow needs a buffer inserted there, since ``buffer_ports`` skips inputs
under case analysis. ORFS's own final report, with two corners in one session, mixed them on
clock latency and showed a setup miss of -0.43 ns that single-corner sessions do not show. The
GDS merge with the partition, sign-off and the flat clock checks were not run on this layout.
