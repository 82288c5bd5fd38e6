Compact variant, first full run, stopped at global routing (r31)
===============================================================

Run r31 was ``make signoff VARIANT=compact NUM_CORES=8 SIGNOFF_JOBS=8 RECORD=0`` at commit
5e3e7b0, on an empty ``build/compact``: the 900.00 x 1,742.58 um partition with the tree plan
of the specification (t12 of run record r30). Synthesis, floorplan, placement and the tree step
passed. It was stopped in global routing after 40 minutes, in the second series of 30 extra
iterations, because the overflow did not fall.

Cause
-----

The overflow stood in two places: in the columns of the two channels beside payload bank 0,
and over bank 0 itself, where nets had been forced across the SRAM on gcells of no capacity.
The router's report after 25 iterations (``congestion-25.rpt``) held 2,378 gcells and 12,787
tracks of overflow:

.. code-block:: text

   violation type: Vertical congestion
   	srcs: net:clknet_0__30619_ net:net3713
   	comment: capacity:0 usage:201 overflow:201
   	bbox = (187.2000, 540.0000) - (194.4000, 547.2000) on Layer -

.. list-table:: Overflow by 50 um bin, after 25 iterations
   :header-rows: 1

   * - Bin (x, y in um)
     - Overflow
     - Where
   * - 150, 450 to 600
     - 6,480
     - over bank 0
   * - 350, 450 to 600
     - 3,232
     - over bank 0
   * - 0 and 50, 500 to 600
     - 287
     - west channel
   * - 800 and 850, 500 to 600
     - 290
     - east channel

The two channels beside bank 0 are the only way between the control region and the payload
channel. On the compact outline the east one is 54.64 um wide, against 258 um on release 1.1,
and with the west channel they hold about 100 um of vertical tracks. 392 nets have pins both
north and south of bank 0 on the compact tree-step database, against 239 on release 1.1's: the
payload channel is 259 um tall here, against 176 um, and placement filled it with control
logic as well.

Fix
---

Two outlines were tried next at global routing (run record r32): the 900 um partition with the
payload channel cut to 218 um (``CONTROL_HEIGHT = 1038``), and a 950 um partition, each with
the rowless channels opened to long wires in global routing.

What was not run
----------------

Detailed routing, the ECO, the views, the top and sign-off did not run.
