Partition first full pass
=========================

The first partition taken through detailed routing, fill and GDS, and then through a whole
``signoff run signoff/pdr_egress.toml`` (output folder ``build/signoff/egress_r07``). The RTL is
that of commit f6b4ce3, before the S5 refill copy. The die was 1,000.32 x 1,500.66 um, 90.24 um
wider than in record r05, and design repair built the ``scan_en`` and ``scan_mode`` trees that
the functional case analysis had hidden.

Flow
----

The antenna repair of record r05, which had run for over an hour, took two minutes once
``scan_en`` was buffered: the checker had spent its time on the 5,234-pin net. Global routing
used adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, which moved the long runs
up with no overflow::

    Metal2   104334   61629   59.07%   0 / 0 / 0
    Metal3   190952   98680   51.68%   0 / 0 / 0
    Metal4   256051  100083   39.09%   0 / 0 / 0
    Metal5   321624   59602   18.53%   0 / 0 / 0

Without the repair that follows global routing, the global-route estimate read -1.20 ns of
setup, on nets such as ``u_dequeue.lifetime[16]`` (an ``xnor2_1`` driving 0.23 pF, 2.9 ns of
slew), so the stage was run again with that repair switched back on. It met setup at +0.002
ns, then spent 22 of its 27 minutes on hold, at 506 endpoints that the tree's repair (988
hold buffers) had met on estimated wires. Detailed routing took 30 minutes to 0 violations, and its antenna repair left 0.

Sign-off
--------

``SIGNOFF FAIL``: 23 checks passed, among them drc, lvs, antenna, routing, equiv, rtl,
gatesim (24 runs), bench (17 runs), coverage, crossings, ir and power (38.3 mW). The failures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -1.534 ns at slow (552 of 10,569 endpoints), recovery -0.687 ns, hold -0.171 ns at
       fast (55 endpoints), output hold -0.308 ns on ``reg_rdata`` in shift
   * - electrical
     - 273 pins over the slew limit at slow (worst 4.39 ns against 2.507), 39 over capacitance
       (worst 515 fF against 300), 7 scan ports without a buffer
   * - clocks
     - clock-pin slew 288 ps against 150 at typical (51 of 5,137 pins), port skew 0.734 ns
       against 0.6 on ``scan_clk`` in shift
   * - structure
     - ``bc_prio[1:0]`` unread, which four queues per bus leave unused
   * - mutants
     - 24 of 30 caught over the partition's own modules (80%, bar 85%)
   * - record
     - no row in ``runs/signoff.csv`` yet

The worst setup path ends on ``u_dequeue.issue_ident[8]``: an ``a22oi_1`` drives 290 fF with
3.7 ns of slew, 2.95 ns in one stage. The recovery path is the ``clk_core`` reset, whose
fanout was built from ``buf_1`` cells, one of them driving 454 fF. The clock-slew misses sit
behind leaf buffers of the write buffer's gated tree that legalization had put up to 400 um
from their registers, on the far side of the descriptor SRAM. The project's utilization
script read 56.81% (655,105 um2 of cells), above the 54% target.

What followed
-------------

The next run takes the S5 RTL and these flow changes: repair margins of 40% slew, 30%
capacitance and 0.1 ns setup, a buffer at each scan port, stray leaf buffers moved back to
their registers after the tree, and a die of 1,103.04 um for the larger cell area. A scripted
timing ECO on the routed database (``make egress-eco``) repairs what sign-off still finds.
