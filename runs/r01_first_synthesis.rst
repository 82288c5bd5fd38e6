First synthesis and the queue count
===================================

The partition was synthesized at the plan's eight queues per bus with the flow's Yosys script
(``ABC_AREA = 1``, ABC buffers removed before placement). It gave 49,102 cells, of which 11,120
were ABC buffers, so 37,979 standard cells with 6,444 flops and 131 clock gates, and 973,131 um2.
That is more than twice the planned 18,000 cells. Most of it is the queue engine, whose head
registers, per-head deadline compares and deficit logic scale with the number of queues.

The queue count was then set to four, the nearest to 18,000 within the accepted range of 4 to
16. The same synthesis gave 26,275 cells, of which 2,386 were ABC buffers, so 23,886 standard
cells with 5,109 flops and 96 clock gates (697,230 um2 with the buffers). The partition stays
about a third above the plan at four queues. The design was neither padded nor cut to reach
it.

.. list-table::
   :header-rows: 1

   * - Queues per bus
     - Cells
     - ABC buffers
     - Standard cells without them
     - Flops
   * - 8
     - 49,102
     - 11,120
     - 37,979
     - 6,444
   * - 4
     - 26,275
     - 2,386
     - 23,886
     - 5,109

The top's own logic gave 2,913 cells (1,065 flops), against a planned 11,000. The function
that the plan lists needs no more, so the difference stands.

The bench passes its twelve runs at four queues at both levels (``signoff run --only
lock,design,bench``), with 8.0 core cycles per PDU and an enqueue latency of 7 cycles.
