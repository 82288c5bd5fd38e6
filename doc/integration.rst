Integration notes
=================

jaleo-pdr is delivered as one hardened block, ``pdr_top``, which contains four placed copies of
the hardened egress partition ``pdr_egress``. You place it in the zonal gateway SoC between the
ingress source, the SoC clock generator and clock controller, the AXI4-Lite interconnect and the
bus controller cluster. The ports, the register map and the behaviour at the ports are given in
the interface specification, and the design behind them in the specification.

Placement
---------

The block's outline is about 1.6:1, roughly 3,800 um wide, and its pins are grouped by interface
on four sides.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour
   * - north, near the centre line
     - ``clk_core``, ``scan_clk``, the three reset pins, ``div_sync``, ``ingress_*``,
       ``net_time``
     - SoC clock generator and clock controller, ingress source, network-time counter
   * - west
     - ``s_axi_*``, ``half_phase``
     - AXI4-Lite interconnect
   * - south, bus 0 at the west end
     - ``egress_*`` in bus order, ``quarter_phase``
     - bus controller cluster
   * - east
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - test controller

Place the block with its south edge facing the bus controller cluster. The four partitions stand
in a row along that edge, partition ``p`` above the pins of buses ``4p`` to ``4p+3``, so each
link leaves next to the partition that drives it. Put the ingress source and the clock generator
north of the block, close to the middle of its north edge, where the block's clock root and
routing table stand. The AXI4-Lite interconnect belongs on the west side.

The block routes signals on Metal1 to Metal5 and its power grid on TopMetal1 and TopMetal2, with
its supply pins on TopMetal2. Treat the outline as blocked on every layer that its LEF obstructs.
A TopMetal2 line of yours that is wider than 5 um and runs beside one of the block's for more
than 50 um must keep 5 um from it (the kit's TM2.bR).

The block's static IR drop is at most 3% of the supply, counted from its own supply pins. The
drop of the SoC grid down to those pins adds to it, so budget your grid separately.

Clocks and phases
-----------------

``clk_core`` at 140 MHz is the only functional clock that you supply. The block makes
``clk_half`` (70 MHz) and ``clk_quarter`` (35 MHz) inside by gating single core edges, so every
divided edge is a ``clk_core`` edge. ``scan_clk`` (50 MHz) is used only in scan shift, while
``test_mode`` is high.

The AXI4-Lite port is on ``clk_half`` and the egress links are on ``clk_quarter``. Your side of
those interfaces must launch and capture on the same core edges as the block. Two means are
provided, and a system should use both.

* Drive ``div_sync`` from the SoC clock controller with the same pulse that re-phases every
  other divider in the zone, arriving at the same core edge everywhere. The block's divided
  clocks rise three core edges after the edge that samples the pulse, so a divider of yours that
  follows the same rule stays in phase with the block. The exact rule, including how an
  out-of-phase pulse stretches a cycle, is in the interface specification, Clocks and phases.
* ``half_phase`` (west) and ``quarter_phase`` (south) are registered on ``clk_core`` and are high
  in the core cycles that end with a divided edge. A neighbour that runs on ``clk_core`` can use
  them as clock enables, and a neighbour with its own divider can check its phase against them.

Send one ``div_sync`` pulse after power-up, before you release the resets. The phase counter has
no reset and keeps running through every reset, so the pulse is what brings the block into the
zone's phase. Without it the phase is arbitrary, and in a four-state simulation it stays unknown.

The insertion delay from the clock port to any flop or SRAM clock pin is at most 5.1 ns at the
slow corner, the divided clocks included. Build the clocks of the AXI4-Lite interconnect and the
bus controller cluster to the same delay, because the port budgets below count from the mean
clock arrival at the block's port registers.

Resets
------

The three reset pins are active low and have no timing relation to any clock or to each other.
Each is sampled by its own domain's clock inside the block, and the block has no asynchronous
reset path, so the clocks must run while a reset is applied, power-up included. Hold a reset pin
low for at least 12 ``clk_core`` cycles. Any low level that a domain samples starts a whole reset
sequence in it, so drive the pins free of glitches. The sequence, with its quiesce period before
the logic resets, is described in the specification, Resets.

You can reset each domain alone. The block closes the affected ports first, so no port accepts a
transfer while the logic behind it is in reset. The interface specification, Resets, gives what
each reset does to traffic at the ports. In short:

* A core reset loses every queued PDU and closes the ingress. A PDU cut at the ingress has its
  remaining words discarded after the release, and a PDU cut on a link ends with one beat that
  has ``egress_last`` and ``egress_abort`` high.
* A half reset returns every register to its reset value. ``CTRL.INGRESS_EN`` clears with it, so
  software must set it again.
* A quarter reset stops the links. A PDU cut on a link ends with an abort beat after the reset.

The routing table and the payload store are not cleared by any reset. After power-up, pulse
``div_sync``, reset all three domains, load the routing table over AXI4-Lite and then set
``CTRL.INGRESS_EN``. The bus controllers must reject every PDU that ends with ``egress_abort``
high.

In test mode (``test_mode`` high) every domain is held out of reset.

Port timing
-----------

Every port is constrained with an ``sg13g2_buf_4`` driver and a 10 fF load. Budgets are the
delay outside the block, counted from the mean clock arrival at its port registers, at the slow
corner. Hold is checked against a minimum outside delay of zero, at the fast corner as well.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``ingress_data``, ``ingress_valid``, ``ingress_last``, ``ingress_ready``, ``net_time``
     - clk_core
     - 3.2 ns
     - 3.2 ns
   * - ``div_sync``
     - clk_core
     - 2.9 ns
     -
   * - ``half_phase``, ``quarter_phase``
     - clk_core
     -
     - 3.2 ns
   * - ``s_axi_*``
     - clk_half
     - 7.9 ns
     - 7.9 ns
   * - ``egress_data``, ``egress_valid``, ``egress_last``, ``egress_abort``, ``egress_ready``
     - clk_quarter
     - 14.3 ns
     - 14.3 ns
   * - ``rst_core_n``, ``rst_half_n``, ``rst_quarter_n``
     - asynchronous
     -
     -
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - scan_clk in ``shift``
     -
     -

A transfer on ``clk_half`` or ``clk_quarter`` is launched and captured on divided edges, so your
side has the full divided period less the block's share. This only holds when both sides agree
on the edges. An AXI4-Lite master whose 70 MHz edge comes one core edge after the block's
delivers its data 7.14 + 7.9 = 15.04 ns after the block's edge, later than the block's capture at
14.29 ns.

The block uses only bits 27:10 of ``net_time``, the network time in units of 1,024 ns modulo
``2^18``. The other bits have no function inside, and neither have ``s_axi_wstrb`` and the two
low address bits of AXI4-Lite.

Hand-off views
--------------

The block is handed over with the following views, taken from the signed-off layout of each
level. Liberty and SPEF come for each corner, and the constraints for each mode.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the top with the four partitions and the SRAMs in place
   * - LEF
     - the abstract of ``pdr_top``, with its pins on their edges and its obstructions
   * - Liberty
     - timing models of ``pdr_top`` at the slow (1.08 V, 125 C), typical and fast corners, each
       written in a session of its own
   * - netlist
     - the gate-level netlist of the top, with the partitions as instances of ``pdr_egress``,
       and the partition's own netlist
   * - SPEF
     - parasitics of the top and of the partition, one file for each corner
   * - SDC
     - the constraints of ``func`` and ``shift``, as used for sign-off

.. manifest-start

``make handoff`` writes the manifest of the views here, once ``make signoff`` has judged the
final databases.

.. manifest-end

Scan
----

The block has 18 scan chains on ``scan_in[17:0]`` and ``scan_out[17:0]``, shifted by ``scan_clk``
with ``scan_en`` high. ``test_mode`` must be high in scan and low in functional mode, and it is
static in either. The SRAMs' BIST ports are tied off inside the block, so the SRAMs are not
tested through these ports.
