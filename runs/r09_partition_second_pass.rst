Partition second full pass and ECO
==================================

The partition of the frozen RTL (the S5 refill copy) on the 1,103.04 x 1,500.66 um outline,
with the repair margins, scan port buffers and leaf-buffer moves that record r07 called for,
taken to GDS, through one round of ``make egress-eco`` and through a whole
``signoff run --record signoff/pdr_egress.toml`` (output folder ``build/signoff/pdr_egress``).

Flow
----

Placement repair began at -3.84 ns and the tree's repair ended at -0.026 ns with 824 hold
buffers. After the tree, 141 leaf buffers stood over 100 um from their registers and were moved
back to them. The first global-route stage had run its hold repair for 15 minutes and fixed 33
of 999 endpoints, so it was stopped, and the stage now leaves hold to the ECO: it then took
eight minutes, with no overflow (Metal2 57%, Metal3 51%, Metal4 41%, Metal5 27%) and setup at
-0.065 ns with the 0.1 ns margin. Detailed routing took 63 minutes, 17 of them in stubborn-tile
rounds on 60 violations at four dense spots of the control region, and ended with 0.

The ECO read sign-off's extraction of that database, on which setup was -2.29 ns (TNS -808 ns)
and hold -0.42 ns. It inserted 12 buffers for slew and capacitance and 452 hold buffers,
resized 565 cells for setup, changed 1,776 nets and routed them in three rounds of detailed
routing and antenna repair (13 and then 2 nets), 36 minutes in all. Its own estimate after
routing, which gives the new nets no extracted parasitics, read +0.56 ns of setup.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Before the ECO (extraction of the routed database)
     - After the ECO (sign-off)
   * - Setup, func, slow
     - -2.29 ns, TNS -808 ns
     - -1.628 ns, 879 of 10,729 endpoints, TNS -401 ns
   * - Hold, func
     - -0.42 ns
     - met at every corner
   * - Output hold, ``reg_rdata`` in shift
     - -
     - -0.382 ns (33 of 178)
   * - Slew and capacitance, slow
     - -
     - 4 and 4 pins over (worst 2.562 ns and 311 fF)
   * - Routed utilization (project script)
     - 52.91%
     - 53.70%

The worst setup path runs from ``gen_bus[2].u_queues.copy[1]`` to ``head_ident[6]``, through the
copy of a lone head's successor from the write buffer: the buffer sits beside the descriptor
SRAM, the head registers of sixteen queues are spread over the control region, and each bus
reads the buffer through its own 8-to-1 multiplexer. The ECO round mended hold, the port
buffers and most of the electrical misses, but its setup repair trusted the estimate of the
nets that it had changed, and sign-off read 1.6 ns worse. The rest of the run's checks are in
the sign-off excerpts under ``runs/signoff``.

What went unchecked
-------------------

A second ECO round, which would start from this round's extraction, was not run for lack of
time. The copy path needs more than an ECO: a register stage or a placement bound for each
bus's multiplexer beside its head registers.
