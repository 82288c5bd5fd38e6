Partition placed at 140 MHz
===========================

The partition outline was sized from the four-queue synthesis at 54% utilization: 910.08 x
1500.66 um, with the core from (5.28, 7.56) to (904.80, 1493.10) um. The derivation is in the
partition's flow settings. The run took the partition through floorplan, scan replacement,
power grid, global placement with scan stitching, repair and legalization, at the slow corner
with scan flops, clock gates, 5% derates and 3% setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ns)
     - TNS (ns)
   * - clk_core
     - -0.977
     - -301.9
   * - clk_half
     - +3.129
     -
   * - clk_quarter
     - +2.998
     -

The ten worst paths all start at a bit of one bus's descriptor free list and run through the
search for the lowest free entry and the write-buffer insertion of the descriptor store::

    Startpoint: u_queue_engine.gen_bus[1].u_queues.free[13]$_DFF_PN1_
    Endpoint: u_queue_engine.u_desc_store.buffer_entry[0]$_DFFE_PN0P_
      7.521   data arrival time
     -0.977   slack (VIOLATED)

The search is 64 bits wide and sits in the same cycle as the insertion. The fix that followed
keeps each bus's next free entry in a register computed one cycle ahead, as the enqueue already
does for payload slots. The next paths are the deadline check into the schedulers' eligibility
and the fan-out of the header flag to every head register.

Placed utilization was 49.0%, below the 54% target, because the outline allows 15% for the
clock trees and repair. The flow and floorplan checks passed on this database, and each failed
on its bad input. The clock tree stage was started once and stopped during setup repair. No
routing was run.
