Integration notes
=================

jaleo-pdr is delivered as one hardened block, ``pdr_top``, which contains four placed copies of
the hardened egress partition ``pdr_egress`` and the two SRAMs of the routing table. You place it
in the zonal gateway SoC between the ingress source, the SoC clock generator and clock
controller, the AXI4-Lite interconnect and the bus controller cluster. The ports, the register
map and the behaviour at the ports are given in the interface specification, and the design
behind them in the specification.

Each figure below names its run. The views in the manifest below and the clock figures are those
of run record r37, release 1.2: ``make signoff`` from a clean clone of commit 4fb1d50 passed on
it as a whole (both levels ``SIGNOFF PASS``, every project check within its target), ``make
handoff`` built the views from the databases that it judged, and ``signoff run --release``
passes at both levels on them. Release 1.1 (commit ffe98be) holds run record r29's layouts and
views. Figures that were not measured again quote the runs before, back to r13 and r15.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Block
     - Outline
     - Run
   * - ``pdr_top``
     - 4,602.16 x 2,876.35 um (13.24 mm2)
     - r15
   * - ``pdr_egress``, four copies inside ``pdr_top``
     - 1,103.04 x 1,500.66 um
     - r13

The block's pins sit on all four edges, grouped by interface. Positions are the pin centres
along the edge in um, counted from the south-west corner of the outline, as the abstract of
r15 gives them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position
     - Neighbour
   * - north
     - ``clk_core``, ``scan_clk``, ``rst_core_n``, ``rst_half_n``, ``rst_quarter_n``,
       ``div_sync``, ``ingress_valid``, ``ingress_last``, ``ingress_ready``,
       ``ingress_data[63:0]``, ``net_time[47:0]``, in this order from the west
     - Metal2
     - x = 2,301.08 to 2,603.48
     - SoC clock generator and clock controller, ingress source, network-time counter
   * - west
     - ``s_axi_*`` (114 pins), then ``half_phase``
     - Metal3
     - y = 2,064.39 to 2,351.68
     - AXI4-Lite interconnect
   * - south
     - ``egress_data``, ``egress_valid``, ``egress_last``, ``egress_abort`` and
       ``egress_ready`` of each bus, bus 0 at the west end, and ``quarter_phase``
     - Metal4, ``quarter_phase`` on Metal2
     - x = 44.64 to 4,557.12, ``quarter_phase`` at 2,301.08
     - bus controller cluster
   * - east
     - ``test_mode``, ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - Metal3
     - y = 2,161.41 to 2,254.65
     - test controller

Place the block with its south edge facing the bus controller cluster. The four partitions stand
in a row along that edge, partition ``p`` above the pins of buses ``4p`` to ``4p+3``, so each
link leaves next to the partition that drives it. Put the ingress source and the clock generator
north of the block, close to the middle of its north edge, where the block's clock root and
routing table stand. The AXI4-Lite interconnect belongs on the west side.

Power
-----

The block has one supply, ``VDD`` at 1.2 V, and one ground, ``VSS``. Its supply pins are the
horizontal TopMetal2 straps of its own grid, 8 um wide, which run across the block from x =
10.08 to 4,592.16 um. A ``VDD`` and a ``VSS`` strap form a pair 8 um apart, and the pairs repeat
at a pitch of 75.6 um, which gives 39 ``VDD`` and 38 ``VSS`` pins (r15). The block's TopMetal1
straps, 4 um wide at the same pitch, and its Metal1 rails hang from them. Inside, each partition
has its own TopMetal1 supply pins, which the top's TopMetal2 straps join.

Join the block from the west and east ends of its straps with TopMetal2 straps of the chip grid
at the same height and pitch, or with a TopMetal2 ring that touches every strap's ends. Your
TopMetal2 lines that are wider than 5 um must keep 5 um from the block's straps wherever they run
beside them for more than 50 um (the kit's TM2.bR).

The specification allows a static IR drop of 3% of the supply for the block, shared as 2% in a
partition and 1% in the top, counted from the block's own supply pins. Measured with ideal
supplies at those pins, the drop is 0.082% (0.98 mV) in the top at 188.6 mW (r15) and 0.149%
(1.79 mV) in a partition at 40.1 mW (r13). The drop of your grid down to the block's pins adds
to these, so budget it separately.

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

The specification caps the insertion delay from the clock port to any flop or SRAM clock pin at
5.1 ns at the slow corner, the divided clocks included. It also allows 0.7 ns of skew within one
clock across the four partitions, and 0.5 ns between ``clk_core`` and a divided clock at
registers that exchange data. Build the clocks of the AXI4-Lite interconnect and the bus
controller cluster to the same insertion, because the port budgets count from the block's
registers.

The table gives the insertion and skew that ``make clock-tree`` measured on the flat layout of
run record r37, with sign-off's extraction of both levels at the slow, typical and fast corners
(the typical rows by ``make clock-tree CHECKS_CORNERS=typ`` on the same layouts after the run,
logs ``runs/signoff/r37_clock_tree_*_typ.log``). The skew
across partitions is the spread of one clock over the registers of all four partitions, so it
holds each partition's own spread as well. The skew to ``clk_core`` is the largest difference
between a register of the divided clock and a ``clk_core`` register that it is joined to.

.. list-table:: Clock insertion and skew, r37
   :header-rows: 1

   * - Mode, corner
     - Clock
     - Insertion
     - Skew across partitions
     - Skew to ``clk_core``
   * - func, slow
     - ``clk_core``
     - 3.593 to 4.258 ns
     - 0.535 ns
     -
   * - func, slow
     - ``clk_half``
     - 3.805 to 4.080 ns
     - 0.175 ns
     - 0.363 ns
   * - func, slow
     - ``clk_quarter``
     - 3.791 to 4.144 ns
     - 0.353 ns
     - 0.429 ns
   * - func, typical
     - ``clk_core``
     - 2.310 to 2.747 ns
     - 0.395 ns
     -
   * - func, typical
     - ``clk_half``
     - 2.444 to 2.586 ns
     - 0.130 ns
     - 0.251 ns
   * - func, typical
     - ``clk_quarter``
     - 2.475 to 2.756 ns
     - 0.281 ns
     - 0.315 ns
   * - func, fast
     - ``clk_core``
     - 1.592 to 1.904 ns
     - 0.288 ns
     -
   * - func, fast
     - ``clk_half``
     - 1.677 to 1.788 ns
     - 0.111 ns
     - 0.183 ns
   * - func, fast
     - ``clk_quarter``
     - 1.721 to 1.947 ns
     - 0.225 ns
     - 0.254 ns
   * - shift, slow
     - ``scan_clk``
     - 3.709 to 4.373 ns
     - 0.551 ns
     -
   * - shift, typical
     - ``scan_clk``
     - 2.380 to 2.826 ns
     - 0.446 ns
     -
   * - shift, fast
     - ``scan_clk``
     - 1.640 to 1.994 ns
     - 0.354 ns
     -

The insertion is within 5.1 ns everywhere, and every skew is within its budget. The top's
trunks reach the partitions' pins with ``clk_core`` one trunk buffer and one trim buffer later,
and ``clk_quarter`` one trunk buffer earlier, than ``clk_half``, because each partition clocks
its divided clocks' registers later than ``clk_core``'s (specification, Clock trunks).

Sign-off's clock check reads 76.28 ps of slew at the clock pins of the top and 112.19 ps at
those of a partition (r37), against 150 ps at the typical corner.

Port timing
-----------

Every port is constrained with an ``sg13g2_buf_4`` driver and a 10 fF load. Budgets are the
delay outside the block at the slow corner. Hold is checked against a minimum outside delay of
zero, at the fast corner as well.

Each budget counts from the mean clock arrival at the registers that launch or capture the
port, at the corner being checked. For the ingress, phase and AXI4-Lite ports these are the
block's own top-level registers. The registers of the egress links sit inside the four egress
partitions, so each link counts from its own partition: the arrival of ``clk_quarter`` at that
partition's clock pin plus the partition's insertion on that clock, which is the midpoint of the
clock tree arcs in the partition's timing view (1.61 ns at the slow corner and 0.86 ns at the
fast corner). Output hold and ``egress_ready`` setup are checked against that arrival. Output
setup and ``egress_ready`` hold are checked against the clock pin itself, which is the stricter
of the two for them, so your capture and launch clock for the links can arrive anywhere between
a partition's ``clk_quarter`` pin and its link registers. In run record r15 the pins see
``clk_quarter`` 3.3 to 3.7 ns after the ``clk_core`` port at the slow corner. In scan shift every
port, the egress links included, counts from the mean arrival of ``scan_clk`` at the top-level
registers.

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
     - 10.0 ns
     - 10.0 ns

The Liberty views count their arcs from the clock pins, with the block's own clock trees
propagated and no source latency, so the block's insertion is inside every arc. Each view says
so in its library comment.

A transfer on ``clk_half`` or ``clk_quarter`` is launched and captured on divided edges, so your
side has the full divided period less the block's share. This only holds when both sides agree
on the edges. An AXI4-Lite master whose 70 MHz edge comes one core edge after the block's
delivers its data 7.14 + 7.9 = 15.04 ns after the block's edge, later than the block's capture at
14.29 ns.

The block uses only bits 27:10 of ``net_time``, the network time in units of 1,024 ns modulo
``2^18``. The other bits have no function inside, and neither have ``s_axi_wstrb`` and the two
low address bits of AXI4-Lite.

Resets
------

The three reset pins are active low and have no timing relation to any clock or to each other.
Each is sampled by its own domain's clock inside the block, and the block has no asynchronous
reset path, so the clocks must run while a reset is applied, power-up included. Hold a reset pin
low for at least 12 ``clk_core`` cycles, which makes sure that ``clk_quarter`` samples it even
during a re-phase. Any low level that a domain samples starts a whole reset sequence in it, so
drive the pins free of glitches.

Two of its own edges after a domain first samples its pin low, it gives notice to the domains it
exchanges data with, and its logic enters reset 16 ``clk_core``, 4 ``clk_half`` or 2
``clk_quarter`` cycles later. The neighbours close their side of every transfer in that time.

The interface specification, Resets, gives what each reset does to traffic at the ports. In
short:

* A core reset loses every queued PDU and closes the ingress. A PDU cut at the ingress has its
  remaining words discarded after the release, and a PDU cut on a link ends with one beat that
  has ``egress_last`` and ``egress_abort`` high.
* A half reset returns every register to its reset value. ``CTRL.INGRESS_EN`` clears with it, so
  software must set it again. ``rst_half_n`` is the AXI4-Lite port's reset: reset the port's
  master with it, so that it drives ``AWVALID``, ``WVALID`` and ``ARVALID`` low while the pin is
  low. A response not taken when the half domain enters reset is lost. The remaining words of
  a PDU cut at the ingress by a core reset are still discarded.
* A quarter reset stops the links. A PDU cut on a link ends with an abort beat after the reset.

The routing table and the payload store are not cleared by any reset. Bring the block up in
this order:

#. Run ``clk_core`` and hold all three reset pins low.
#. Pulse ``div_sync``.
#. Release the resets, each at least 12 ``clk_core`` cycles after it went low.
#. Load the routing table over AXI4-Lite.
#. Set ``CTRL.INGRESS_EN``.

The bus controllers must reject every PDU that ends with ``egress_abort`` high. In test mode
(``test_mode`` high) every domain is held out of reset.

Test mode and scan
------------------

The block has 18 scan chains on ``scan_in[17:0]`` and ``scan_out[17:0]``, shifted by ``scan_clk``
with ``scan_en`` high. ``test_mode`` must be high in scan and low in functional mode, and it is
static in either. In test mode ``scan_clk`` drives every clock tree of the block in place of
``clk_core``, the clock generator's gates pass every edge, and every reset synchronizer is held
inactive.

Chains 0 to 15 lie in the partitions, ``4p`` to ``4p+3`` in partition ``p``, and chains 16 and 17
in the top's own logic. The lengths below were traced on sign-off's netlists of r13 and r15 by
``make scan-shift``, which shifted a pattern through every chain. A full load takes 1,305
``scan_clk`` cycles, 26.1 us at 50 MHz.

.. list-table:: Scan chains, r13 and r15 netlists
   :header-rows: 1

   * - Chains
     - Flops each
   * - ``4p``, ``4p+1``, ``4p+2`` of partition ``p``
     - 1,304
   * - ``4p+3`` of partition ``p``
     - 1,305
   * - 16
     - 710
   * - 17
     - 709

The chains hold 22,287 scan flops in all.

SRAMs
-----

The block holds 14 single-port SRAMs of the kit: the two 256 x 64 routing-table SRAMs in the top
and, in each partition, two 256 x 64 payload banks and one 256 x 48 descriptor SRAM. Their BIST
ports are tied off inside the block, so the SRAMs are not tested through any port of the block.

.. list-table:: SRAM pins tied inside the block
   :header-rows: 1

   * - Pin
     - Tied to
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - all 0
   * - ``A_BM``
     - all 1, so every write stores the whole word
   * - ``A_DLY``
     - 1, as the SRAM's datasheet asks

Blockages and keep-outs
-----------------------

The abstract obstructs Metal1 to TopMetal2 over the whole outline, so route nothing of yours
across the block. Its signal pins touch the outline, so reach each from outside on its own
layer. Keep the TopMetal2 spacing above to the block's straps, and leave room at the west and
east edges for the straps or ring that join its supply pins.

Hand-off views
--------------

The block is handed over with the following views, taken from the layouts that ``make signoff``
judged at each level. Liberty and SPEF come for each corner, and the constraints for each mode.
``make handoff`` builds them and fails when a view is missing or differs from what was judged.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the top with the four partitions and the table SRAMs in place, and the partition with its
       SRAMs
   * - LEF
     - the abstracts of ``pdr_top`` and ``pdr_egress``, with their pins on their edges, their
       obstructions and each pin's antenna gate and diffusion area
   * - Liberty
     - timing models of ``pdr_top`` and ``pdr_egress`` at the slow (1.08 V, 125 C), typical
       (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, each written in a session that had only
       its own corner loaded
   * - Verilog
     - the gate-level netlists of the top, with the partitions as instances of ``pdr_egress``,
       and of the partition, each once without and once with supply pins
   * - SPEF
     - parasitics of the top and of the partition at each extraction corner
   * - SDC
     - the constraints of ``func`` and ``shift`` of each level, as signed off

.. manifest-start

The views below were built by ``make handoff`` from the databases that ``make signoff`` judged
(r37 at commit 4fb1d50), with the verdicts ``pdr_top`` PASS and ``pdr_egress`` PASS.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - SHA-256
   * - GDS
     - ``pdr_top.gds``
     - copied from the judged ``build/orfs/results/ihp-sg13g2/pdr_top/base/6_final.gds``
     - ``b9352d700af5be43fe6c77be25de3ca65a4cef98fb6176eed3370bdb2d7ea692``
   * - GDS
     - ``pdr_egress.gds``
     - copied from the judged ``build/orfs/results/ihp-sg13g2/pdr_egress/base/6_final.gds``
     - ``48b4ed388b665f1cf49149f8b15c64de9c8043bfc036f611ba6a9d3907b7f735``
   * - LEF
     - ``pdr_egress.lef``
     - copied from the judged ``build/views/pdr_egress.lef``
     - ``8fe11173f3c7133ece2ee9b9040015a1342ec2270354f4e9698fb69e6e98d150``
   * - LEF
     - ``pdr_top.lef``
     - ``make handoff``
     - ``14aee7423a3ff2b4177bcb75ad3c9004dfe0b23a4ba55c166e5d3da3e85dc4a7``
   * - Liberty
     - ``pdr_egress_slow.lib``
     - copied from the judged ``build/views/pdr_egress_slow.lib``
     - ``166e30f7ce6a621c352b0c5b0b0d0e68c1093905f164de2e1b443f2251eda4ca``
   * - Liberty
     - ``pdr_top_slow.lib``
     - ``make handoff``
     - ``d412c106d4a054e995ac5eb9430e28863747c9ad2c91987f798d99d57ba9c130``
   * - Liberty
     - ``pdr_egress_typ.lib``
     - copied from the judged ``build/views/pdr_egress_typ.lib``
     - ``1cad109c3026dcd3011d89c6d2ce569bede02a80d1edbb69afd58eb8449d7794``
   * - Liberty
     - ``pdr_top_typ.lib``
     - ``make handoff``
     - ``fe6bc92edf43d44fd6e9164509e25204ca815141c3500dbd90ba5f94adf22b7f``
   * - Liberty
     - ``pdr_egress_fast.lib``
     - copied from the judged ``build/views/pdr_egress_fast.lib``
     - ``f3b13d21beaecc04f42efe5d408b728b5281bb1386358e7a36c2edfa8366f52b``
   * - Liberty
     - ``pdr_top_fast.lib``
     - ``make handoff``
     - ``d1a464b52b6bebb2a8e28d247e1bd3ee920beb17c82150529af5f6c40dc8d053``
   * - Verilog
     - ``pdr_top.v``
     - copied from the judged ``build/signoff/pdr_top/layout/final.v``
     - ``c56dffe3c91e686bf881a3d1a6cc95bf03d67f44c024b67fc46891b5be3eadb4``
   * - Verilog with supplies
     - ``pdr_top.pg.v``
     - copied from the judged ``build/signoff/pdr_top/layout/final.pg.v``
     - ``bfeddef2a99314ad3bad419c51537b3a0198db4cdfc84f352932a26ff76369e1``
   * - SPEF
     - ``pdr_top_slow.spef``
     - copied from the judged ``build/signoff/pdr_top/parasitics/slow_1p08V_125C.spef``
     - ``269e7f99222941390faca023415677b7643dd0d3d41942b2772745a77d551c37``
   * - SPEF
     - ``pdr_top_typ.spef``
     - copied from the judged ``build/signoff/pdr_top/parasitics/typ_1p20V_25C.spef``
     - ``761a9284d98467475db8256edee5149f597ef98539096fdafc4cbe4bb86d12e9``
   * - SPEF
     - ``pdr_top_fast.spef``
     - copied from the judged ``build/signoff/pdr_top/parasitics/fast_1p32V_m40C.spef``
     - ``71553a68e8de096f4a4a6b990a06b36c44eb48c9174831872c2dc98188fa00d5``
   * - Verilog
     - ``pdr_egress.v``
     - copied from the judged ``build/signoff/pdr_egress/layout/final.v``
     - ``7f1e989387a2ebe134eb1508ba44d9828ab1c07cfd0af47be43c8a14b971f488``
   * - Verilog with supplies
     - ``pdr_egress.pg.v``
     - copied from the judged ``build/signoff/pdr_egress/layout/final.pg.v``
     - ``3833189b96863227f01315559ee69548bf2d4ba757944b7ec2b4486e5903db03``
   * - SPEF
     - ``pdr_egress_slow.spef``
     - copied from the judged ``build/signoff/pdr_egress/parasitics/slow_1p08V_125C.spef``
     - ``d16e6730add3e032fbedc6dff53d6dd860a0983247155485ad12f8b175e2f78b``
   * - SPEF
     - ``pdr_egress_typ.spef``
     - copied from the judged ``build/signoff/pdr_egress/parasitics/typ_1p20V_25C.spef``
     - ``cf545c705b5b31a9b7b68bbbb67e62c2b347e5100e1c34c0a56df84038a01eeb``
   * - SPEF
     - ``pdr_egress_fast.spef``
     - copied from the judged ``build/signoff/pdr_egress/parasitics/fast_1p32V_m40C.spef``
     - ``c57479751213932138ccd8d3b722b4de1a7b03248912defb9a3c190232cbbf3e``
   * - SDC
     - ``pdr_top_func.sdc``
     - copied from the judged ``flow/constraints/pdr_top_func.sdc``
     - ``52aeb10312551024956097d0deb4632e1b075a35f0ad03e468d77e8f2e2f9870``
   * - SDC
     - ``pdr_top_shift.sdc``
     - copied from the judged ``flow/constraints/pdr_top_shift.sdc``
     - ``902f58c70b4fe710e702327bae14bbedfeb0b0e764806db0cdcd3209186b339a``
   * - SDC
     - ``pdr_egress_func.sdc``
     - copied from the judged ``flow/constraints/pdr_egress_func.sdc``
     - ``9ba784ec4689db2465324fd69570dbfc2c737b06d89f7ba2ee03e5cc55e62a03``
   * - SDC
     - ``pdr_egress_shift.sdc``
     - copied from the judged ``flow/constraints/pdr_egress_shift.sdc``
     - ``68825cb050475fa6008bd6a12b8bfa5c63fca9574d5778f7f4b7efedc5edf3a3``

.. manifest-end

Open items
----------

Run r37, whose views are in the manifest, is signed off at both levels, passes every project
check and passes ``signoff run --release`` at both levels. ``signoff/pending`` lists what is
still open:

* Partition survivor 8 of the sign-off's mutant draw is neither caught nor proved equivalent,
  because the invariant proof that would close it does not end within its hour.
* Inside a partition ``clk_quarter`` reaches its latest register 2.414 ns after the pin at slow
  (r37's view), over the 2.3 ns that the closure plan gives a partition, and each partition
  clocks its ``clk_core`` registers within 0.520 ns of each other at slow (r37), against about
  0.3 ns aimed at.
* The figures that this document quotes from r13 and r15 were not measured again on r37.
