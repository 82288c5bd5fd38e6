Interface specification
=======================

jaleo-pdr takes routed PDUs of up to 64 bytes on one 64-bit stream, looks each one up in a
512-entry routing table and sends a copy on every egress bus that the entry names. This
document gives what you see at the ports and registers of the top level ``pdr_top`` and of
the egress partition ``pdr_egress``, with every figure that a testbench needs. The
specification gives the internal structure.

Clocks and phases
-----------------

``clk_core`` runs at 140 MHz (7.142857 ns). The block divides it into ``clk_half`` (70 MHz)
and ``clk_quarter`` (35 MHz) by passing one core edge in two or in four, so every divided
rising edge is a ``clk_core`` rising edge. ``scan_clk`` replaces all three while
``test_mode`` is high.

The phase counter counts core cycles. ``clk_quarter`` rises on the core edge that ends phase
3, and ``clk_half`` on the edges that end phases 1 and 3. The outputs ``half_phase`` and
``quarter_phase`` are registered on ``clk_core`` and are high exactly in the core cycles that
end with a rising edge of ``clk_half`` or ``clk_quarter``. A receiver that samples them on
``clk_core`` knows which core edge carries each divided edge.

``div_sync`` is sampled on ``clk_core``. Let S be the core edge at which it is first seen
high. The divided clocks are then aligned so that ``clk_quarter`` and ``clk_half`` rise at
core edge S+3, and every fourth edge after it (``clk_half`` also two edges after each). A
re-phase never shortens a divided cycle. Where the edge at S+3 would come less than four core
cycles after the previous ``clk_quarter`` edge, both divided clocks are withheld until S+7.
Divided edges that the old phase would have placed at S+2 or later, and off the new grid,
are withheld. A pulse that is already in phase changes nothing. ``div_sync`` held high for
several cycles counts once, at its first edge.

Resets
------

Each clock domain has an active-low reset pin: ``rst_core_n``, ``rst_half_n`` and
``rst_quarter_n``. Each pin is sampled by its own domain's clock, so assertion as well as
release is synchronous. Two of its own edges after the pin is first sampled low, a domain
raises its reset notice, and its logic enters reset a fixed number of its own cycles later (16
for ``clk_core``, 4 for ``clk_half``, 2 for ``clk_quarter``). In
the meantime every domain that exchanges data with it has seen the reset coming, has stopped
accepting transfers from it and has stopped its own transfers into it. The logic stays in reset
for as many of its own cycles as the pin was sampled low, so a core reset ends 19 ``clk_core``
edges after the last edge that samples ``rst_core_n`` low.

Every reset pin must stay low for at least 12 ``clk_core`` cycles. A shorter pulse that is
sampled at all still runs the whole sequence, but it is not tested.

The phase counter runs in every reset. Table and payload SRAM contents are not cleared by
any reset.

.. list-table:: Effect of a reset of one domain alone
   :header-rows: 1

   * - Reset
     - Ingress and routing table
     - Queues and egress links
     - Registers
   * - ``rst_core_n``
     - If the pin is first sampled low at core edge n, words are still accepted at edges n
       to n+3, and ``ingress_ready`` is low from edge n+3 on. Words of a PDU accepted before
       it are lost. If the reset cut a PDU at the ingress (its header accepted and its last word
       not), the top accepts and discards ingress words after the release up to and
       including the first ``ingress_last``, and counts one PDU in ``INGRESS_CUT``. The
       discarded rest opens no slot and needs ``CTRL.INGRESS_EN`` like a new PDU.
       ``INGRESS_CUT`` counts when its ``ingress_last`` is accepted, and the next header can
       be accepted at the edge after it. A core reset between PDUs discards nothing.
       The record of the cut is kept on ``clk_half``. A half reset alone keeps it, and a
       reset of the core and half domains together drops it, so that such a reset discards
       nothing. The two domains are reset together when a ``clk_half`` edge samples both
       of their notices high. A domain raises its notice at the second of its own edges
       after its pin is first sampled low, so only a later edge samples it high, and drops
       it at the edge at which its reset ends. Once dropped, the record stays
       dropped until the core reset ends. A closing beat that a quarter reset leaves owed on
       a link is dropped in the same way, at a ``clk_core`` edge that finds both domains down
       (see `Resets of an egress link`_). If the core reset ends at core edge R,
       ``ingress_ready`` rises at R+3 at the earliest, so the first word after the reset can be
       accepted at R+4.
     - Every queued PDU is lost. A PDU that was being sent on a link ends with one closing
       beat that has ``egress_last`` and ``egress_abort`` high, and is counted in the bus's
       ``CUT`` counter. The link sees the core reset at the third ``clk_quarter`` edge after
       core edge n+2. A data beat that a link offers and you have not taken by that edge is
       withdrawn there. If its PDU was open on the link, the closing beat follows, and
       otherwise the PDU is lost with the others. If you take a data beat at that edge and its
       PDU stays open, the closing beat is offered at once, and otherwise at the third
       ``clk_quarter`` edge after the edge at which the core reset ends.
     - Core-domain counters clear. AXI4-Lite holds ``AWREADY`` and ``ARREADY`` low for the
       counters, the routing table and the partitions. The blocking and ``STATUS`` bit 0
       follow the half domain's view of the core reset and end at the second ``clk_half`` edge
       after the edge at which the core reset ends. A request that waits for them gets its
       ready at the next ``clk_half`` edge, so its handshake completes two ``clk_half`` cycles
       after they end.
   * - ``rst_half_n``
     - Traffic continues. If the pin is first sampled low at ``clk_half`` edge n, the half
       domain raises its notice at core edge n+4 and enters reset at n+12. A header can be
       accepted up to n+7, the third core edge after the notice, and none later. A PDU whose
       header was accepted is taken whole. The AXI4-Lite slave and every register return to
       reset values (see `AXI4-Lite port`_), so ``CTRL.INGRESS_EN`` clears and the ingress
       stays closed until you set it again. The record of a PDU cut at the ingress by a core
       reset is kept, and the rest of that PDU is still discarded.
     - Traffic already queued continues with reset scheduler settings.
     - All registers return to reset values.
   * - ``rst_quarter_n``
     - Traffic continues.
     - ``egress_valid`` is low during the reset. A PDU cut on a link ends, after the reset,
       with one closing beat that has ``egress_last`` and ``egress_abort`` high, counted in
       ``CUT``. PDUs already taken for a link and not yet started on it are dropped and
       counted in ``RESET_DROPS``. PDUs that the scheduler would send meanwhile wait in
       their queues, subject to their deadlines.
     - Unchanged.

Resets of an egress link
~~~~~~~~~~~~~~~~~~~~~~~~

A link is written on ``clk_core`` and sent on ``clk_quarter``, so both of these resets act on
it. The partition takes a PDU for a link from one of the bus's queues, reads it into the
link's FIFO and sends it as beats. A PDU is open on the link from the ``clk_quarter`` edge at
which you take its first beat up to the edge at which you take its beat with ``egress_last``.
A beat is taken at an edge where ``egress_valid`` and ``egress_ready`` are both high.

Let n be the first ``clk_quarter`` edge at which the partition samples ``rst_quarter_n`` low.
You can still take a beat at edges up to and including n+3. ``egress_valid`` is low from edge
n+3 on until the reset has ended, and a beat that was offered and not taken by then is
withdrawn. A PDU whose last beat you take at or before edge n+3 is sent whole.

.. list-table:: A link under a quarter reset, alone or with the core reset
   :header-rows: 1

   * - PDU
     - ``rst_quarter_n`` alone
     - ``rst_core_n`` and ``rst_quarter_n`` together
   * - Open on the link after edge n+3, at any beat, including when only its last beat is
       missing
     - Ends with one closing beat, the first beat that the link offers after the reset.
       ``CUT(b)`` counts it when you take it.
     - Ends with exactly one closing beat that you take. It is either offered before edge
       n+3, because the link stops sending a PDU when it sees the core reset, or it is the
       first beat that the link offers after both resets have ended. ``CUT(b)`` counts it
       when you take it.
   * - Taken for the link, with no beat taken by edge n+3 (its first beat may have been
       offered)
     - Dropped and counted in ``RESET_DROPS(b)``. There can be up to three such PDUs on a
       bus.
     - Discarded by the core reset.
   * - Waiting in a queue
     - Waits, subject to its deadline, and is sent after the reset.
     - Discarded by the core reset.

A closing beat carries zero data and has ``egress_last`` and ``egress_abort`` high, so you can
always reject the PDU that it ends. No beat of another PDU comes before it. Let h be the first
``clk_quarter`` edge that samples ``rst_quarter_n`` high again. The link offers the closing
beat by edge h+6. When the core reset takes part and ends later, the link offers it within four
``clk_quarter`` cycles after the core reset has ended, which is 18 ``clk_core`` edges after the
first edge that samples ``rst_core_n`` high again.

Under a quarter reset alone, every PDU that was queued for bus ``b`` when the reset came is
therefore counted exactly once: in ``SENT(b)`` if you take it whole, in ``DEADLINE_DROPS(b)``,
in ``RESET_DROPS(b)``, or in ``CUT(b)`` by its closing beat. ``RESET_DROPS(b)`` is counted on
``clk_core`` and has its final value before the quarter reset ends, so a read accepted after
``rst_quarter_n`` has risen again returns it. ``CUT(b)`` is counted on ``clk_quarter`` and
clears with the quarter reset, so it counts only the closing beats taken after the reset. A
closing beat that you take before edge n+3 is cleared with it.

When the core reset takes part, it discards every PDU held in the partition and clears the
core-domain counters, ``RESET_DROPS(b)`` among them, as it does alone. The discarded PDUs are
not counted. The two pulses may overlap in any way, and each must meet the minimum length
given above. A half reset at the same time as either of them changes nothing on the link. A
reset of all three domains together returns the link to its reset state with no closing beat,
so a controller must then discard a PDU that it holds open.

Top-level ports
---------------

Every port is timed against ``clk_core`` unless the table gives another clock. Input and
output delays are the specification's budgets.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 140 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - scan shift clock, 50 MHz
   * - ``rst_core_n``, ``rst_half_n``, ``rst_quarter_n``
     - in
     - 1
     - asynchronous
     - north
     - domain resets, active low
   * - ``div_sync``
     - in
     - 1
     - clk_core, 2.9 ns
     - north
     - divider re-phase pulse
   * - ``ingress_data``
     - in
     - 64
     - clk_core, 3.2 ns
     - north
     - PDU word
   * - ``ingress_valid``, ``ingress_last``
     - in
     - 1
     - clk_core, 3.2 ns
     - north
     - word valid, last word of the PDU
   * - ``ingress_ready``
     - out
     - 1
     - clk_core, 3.2 ns
     - north
     - word accepted when valid and ready are both high
   * - ``net_time``
     - in
     - 48
     - clk_core, 3.2 ns
     - north
     - network time in ns
   * - ``s_axi_*``
     - in/out
     - AXI4-Lite
     - clk_half, 7.9 ns
     - west
     - register port, 16-bit address, 32-bit data
   * - ``half_phase``
     - out
     - 1
     - clk_core, 3.2 ns
     - west
     - high in the core cycle that ends with a ``clk_half`` edge
   * - ``egress_data``
     - out
     - 512
     - clk_quarter, 14.3 ns
     - south
     - bus ``b`` at bits ``32b+31:32b``
   * - ``egress_valid``, ``egress_last``, ``egress_abort``
     - out
     - 16
     - clk_quarter, 14.3 ns
     - south
     - beat valid, last beat of the PDU, PDU cut by a reset
   * - ``egress_ready``
     - in
     - 16
     - clk_quarter, 14.3 ns
     - south
     - beat accepted when valid and ready are both high
   * - ``quarter_phase``
     - out
     - 1
     - clk_core, 3.2 ns
     - south
     - high in the core cycle that ends with a ``clk_quarter`` edge
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static, scan_clk
     - east
     - test mode, scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18
     - scan_clk
     - east
     - chains 0 to 15 in the partitions (``4p`` to ``4p+3`` in partition ``p``), 16 and 17 in the top

The AXI4-Lite port has ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr[15:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. It has no protection signals.

Ingress stream
--------------

A PDU is one to eight 64-bit words, the last marked by ``ingress_last``. Word 0 is the
header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:16
     - creation time, network time in ns
   * - 15:0
     - PDU ID. Bits 8:0 index the routing table, and bits 15:9 are ignored.

The length of a PDU counts whole words. A PDU of ``n`` words has a length of ``8n`` bytes.

``ingress_ready`` is a register. A new PDU can start only while ``CTRL.INGRESS_EN`` is set,
the core domain and every partition are out of reset and the slot of the previous PDU has
ended. If a header is accepted at core edge A and the word with ``ingress_last`` at edge L, the
next header can be accepted at edge A+8 or L+1, whichever is later, and is accepted there if it
is offered. ``ingress_ready`` is low in between, so a PDU takes a slot of at least eight core
cycles, however short it is. Gaps in ``ingress_valid`` within a PDU are allowed and lengthen
its slot. A word that has not been accepted may be changed or withdrawn.

A word after the eighth of one PDU is discarded with the rest of that PDU up to its
``ingress_last``, and the PDU counts in ``INGRESS_LONG``. Its first eight words are routed, and
its eighth word is its last word L in the rules of `Concurrent requests`_ (the enqueue at L+5,
``ENQUEUED``). Its slot still ends only after the word with ``ingress_last``.

Routing
-------

The routing entry is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:47
     - rewrite field, written into the PDU-ID field of word 0
   * - 46:36
     - egress identifier (CAN arbitration, lowest wins)
   * - 35:20
     - deadline budget in units of 1,024 ns
   * - 19:16
     - priority, 0 to 15. Queue ``q = (priority x QUEUES_PER_BUS) / 16`` on each bus.
   * - 15:0
     - destination bitmap, bit ``b`` for egress bus ``b``

A PDU whose entry has its valid bit clear, or a bitmap of zero, is dropped and counted in
``INGRESS_INVALID``.

The deadline is kept on the 1,024 ns grid. With ``T`` the header's creation time, the
deadline is ``D = ceil(T / 1024) + budget`` (a 38-bit sum, modulo ``2^38``). A queued PDU is
past its deadline once ``net_time[47:10]`` reaches ``D``. The partitions keep
``D mod 2^18`` and compare modulo ``2^18``: a PDU is late while
``(net_time[27:10] - D) mod 2^18`` is below ``2^17``. A late PDU at the head of a queue is
dropped and counted in the bus's ``DEADLINE_DROPS``. A PDU that is already on its way to the
link when it turns late is still sent.

Egress links
------------

Each bus sends 32 bits a beat on ``clk_quarter``. A 64-bit word goes out as two beats, bits
31:0 first. A PDU of ``n`` words takes ``2n`` beats, the last with ``egress_last`` high.
``egress_valid`` may fall between beats. PDUs on one bus leave in the scheduler's order, and
PDUs from one queue in arrival order.

``egress_data``, ``egress_last`` and ``egress_abort`` change only with a beat, at a
``clk_quarter`` edge after which ``egress_valid`` is high. While ``egress_valid`` is low they
keep the last beat, until the quarter domain's logic enters reset and clears them to zero.

Word 0 of every PDU leaves rewritten:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:50
     - zero
   * - 49:33
     - remaining lifetime, ``(D - net_time[27:10]) mod 2^17``, in units of 1,024 ns,
       sampled when word 0 is read from the payload store
   * - 32:27
     - length in bytes minus one
   * - 26:16
     - egress identifier
   * - 15:0
     - rewrite field of the routing entry

A closing beat (``egress_last`` and ``egress_abort`` high) carries zero data and ends a PDU
that a reset cut. It is the only beat with ``egress_abort`` high.

Scheduling
----------

Each bus has ``QUEUES_PER_BUS`` queues. Among the queues that are eligible and whose head
descriptor is present, the bus sends the head with the lowest egress identifier. Equal
identifiers go to the lower queue number. A bus makes no choice while any non-empty queue of
it waits for its head descriptor. A bus that is sending a PDU chooses the next one when the
last word of the current PDU has been read from the payload store.

In deficit round-robin mode (``CONFIG.MODE`` = 0), each queue has a deficit in bytes. A
non-empty queue is eligible while its deficit is at least the head's length. Sending a PDU
takes its length from the deficit. When every non-empty queue has its head present, none of
those heads is late and none is eligible, every non-empty queue adds its quantum in the same
cycle. The condition is judged in every cycle on that cycle's deficits, so the additions repeat
in consecutive cycles until a deficit covers its head's length. An empty queue's deficit is
zero.

In time-slot mode (``CONFIG.MODE`` = 1), a slot counter steps through four slots, spending
``SLOT_CYCLES`` core cycles in each. A non-empty queue is eligible while the current slot's
mask has its bit set.

Each bus holds at most ``CONFIG.CAP`` payload references (reset 16): PDUs queued or being
sent on that bus. A copy that would exceed the cap is dropped at the enqueue and counted in
``CAP_DROPS``. Because each queue always owns one empty descriptor entry, a bus can queue at
most ``64 - QUEUES_PER_BUS`` copies, and a copy that finds no free entry is also dropped and
counted in ``CAP_DROPS``. A cap above that number has no further effect. A PDU that finds
no free payload slot is dropped for every bus of the partition and counted in
``SLOT_DROPS``. A copy over its bus's cap, or without a free descriptor entry, is counted
in ``CAP_DROPS`` also when its PDU is dropped for want of a slot. With the four caps of a
partition summing to 64 or less, and no bus holding more references than its cap, no PDU is
dropped for want of a slot. References above a lowered cap can take the slots of the other
buses until they drain.

Register map
------------

The AXI4-Lite port addresses bytes. Registers are 32 bits at word addresses, and
``s_axi_wstrb`` is ignored. Every access gets ``OKAY``. Bits that a register does not name
read as zero and ignore writes, except that ``SLOT_MASK01`` and ``SLOT_MASK23`` keep all 32
bits. Reads of unused addresses return zero, and writes to them are ignored. An unused address
in a partition's window (0x2000 to 0x2FFF) is answered like a partition register and, like one,
waits for a core reset to end. Every other unused address is answered like ``ID``.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ID
     - RO
     - 0x5044_0000 + ``QUEUES_PER_BUS``
     - design identifier
   * - 0x0004
     - CTRL
     - RW
     - 0
     - bit 0 INGRESS_EN: accept ingress
   * - 0x0008
     - STATUS
     - RO
     -
     - bit 0 core domain in reset
   * - 0x0010
     - INGRESS_PDUS
     - RO
     - 0
     - PDUs accepted
   * - 0x0014
     - INGRESS_INVALID
     - RO
     - 0
     - PDUs dropped for an invalid entry or an empty bitmap
   * - 0x0018
     - INGRESS_CUT
     - RO
     - 0
     - PDUs discarded after a core reset
   * - 0x001C
     - INGRESS_LONG
     - RO
     - 0
     - PDUs of more than eight words
   * - 0x1000 + 8i
     - TABLE_LO(i)
     - RW
     -
     - bits 31:0 of entry ``i``, 0 to 511
   * - 0x1004 + 8i
     - TABLE_HI(i)
     - RW
     -
     - bits 63:32 of entry ``i``
   * - 0x2000 + 0x400p
     - partition ``p``
     -
     -
     - the partition map below

Writing ``TABLE_LO(i)`` fills a staging register. Writing ``TABLE_HI(i)`` writes the staging
register and the high word to entry ``i`` in one SRAM write. Reading ``TABLE_LO(i)`` reads
the whole entry and keeps its high word. Reading ``TABLE_HI(i)`` returns the kept high word
of the last ``TABLE_LO`` read, whatever ``i`` is.

Counters count core-domain events, clear on a core reset and wrap at ``2^32``.

.. list-table:: Partition registers, at offsets from the partition's base
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - PART_ID
     - RO
     - ``QUEUES_PER_BUS``
     - queues per bus
   * - 0x004
     - ENQUEUED
     - RO
     - 0
     - copies queued
   * - 0x008
     - SLOT_DROPS
     - RO
     - 0
     - PDUs dropped for want of a payload slot
   * - 0x100 + 0x40b
     - CONFIG(b)
     - RW
     - 0x0000_1000
     - bit 0 MODE, bits 14:8 CAP
   * - 0x104 + 0x40b
     - SLOT_CYCLES(b)
     - RW
     - 64
     - bits 15:0, core cycles in each time slot (0 counts as 1)
   * - 0x108 + 0x40b
     - SLOT_MASK01(b)
     - RW
     - 0xFFFF_FFFF
     - queue masks of slots 0 (bits 15:0) and 1 (bits 31:16)
   * - 0x10C + 0x40b
     - SLOT_MASK23(b)
     - RW
     - 0xFFFF_FFFF
     - queue masks of slots 2 and 3
   * - 0x110 + 0x40b + 4k
     - QUANTUM(b, k)
     - RW
     - 0x4040_4040
     - quanta in bytes of queues ``4k`` to ``4k+3``, a byte each, ``k`` from 0 to 3
   * - 0x120 + 0x40b
     - SENT(b)
     - RO
     - 0
     - PDUs sent whole
   * - 0x124 + 0x40b
     - DEADLINE_DROPS(b)
     - RO
     - 0
     - heads dropped past their deadline
   * - 0x128 + 0x40b
     - CAP_DROPS(b)
     - RO
     - 0
     - copies dropped at the reference cap or for want of a descriptor entry
   * - 0x12C + 0x40b
     - CUT(b)
     - RO
     - 0
     - PDUs ended by a closing beat. Counted on ``clk_quarter`` and cleared by a quarter
       reset, not by a core reset.
   * - 0x130 + 0x40b
     - REFS(b)
     - RO
     - 0
     - payload references held now
   * - 0x134 + 0x40b
     - RESET_DROPS(b)
     - RO
     - 0
     - PDUs taken for the link and dropped by a quarter reset before their first beat was
       taken

Here ``b`` is the bus within the partition, 0 to 3, so bus ``4p+b`` of the top.
Quanta of queues at or above ``QUEUES_PER_BUS`` are not stored and read as zero.

Egress partition ports
----------------------

``pdr_egress`` has no parameter that differs between copies. The top drives each copy with
its own four bits of the destination bitmap.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_core``, ``clk_half``, ``clk_quarter``
     - in
     - 1
     -
     - the three clocks, already divided
   * - ``rst_core_n``, ``rst_half_n``, ``rst_quarter_n``
     - in
     - 1
     - asynchronous
     - the top's reset pins, buffered
   * - ``bc_valid``, ``bc_first``, ``bc_last``
     - in
     - 1
     - clk_core
     - broadcast word valid, header word, last word
   * - ``bc_data``
     - in
     - 64
     - clk_core
     - word, with the rewrite field already in bits 15:0 of the header
   * - ``bc_dest``
     - in
     - 4
     - clk_core
     - this partition's bitmap bits, with the header
   * - ``bc_prio``, ``bc_ident``, ``bc_deadline``
     - in
     - 4, 11, 18
     - clk_core
     - priority, identifier and ``D mod 2^18``, with the header
   * - ``bc_ready``
     - out
     - 1
     - clk_core
     - low from when a core reset is seen until it ends
   * - ``net_time_grid``
     - in
     - 18
     - clk_core
     - ``net_time[27:10]``, delayed as the broadcast
   * - ``reg_valid``, ``reg_write``
     - in
     - 1
     - clk_half
     - register request for one half cycle, write or read
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 8, 32
     - clk_half
     - word address within the partition map, write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - clk_half
     - request done, two half cycles after ``reg_valid``, with read data
   * - ``egress_data``, ``egress_valid``, ``egress_last``, ``egress_abort``
     - out
     - 128, 4, 4, 4
     - clk_quarter
     - the four links, bus ``b`` at bits ``32b+31:32b``
   * - ``egress_ready``
     - in
     - 4
     - clk_quarter
     - link ready
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static
     - the top's ``test_mode`` and ``scan_en``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan_clk
     - chains ``4p`` to ``4p+3`` of the top

Every partition sees every word of every routed PDU. A partition whose four bitmap bits are
all zero ignores the PDU, as it ignores words that arrive without a header that it kept.

Concurrent requests
-------------------

Two requests meet when they reach one register, table entry, queue or memory port close enough
together that their order matters. This section gives the outcome of every such meeting in the
design, or states that the order is free, with the cycle rule that decides it. What a reset does
to a transfer in flight is given under `Resets`_, and for the register port under
`AXI4-Lite port`_.

The rules count rising edges of ``clk_core``. ``A`` is the core edge at which the header of a
PDU is accepted at the ingress (``ingress_valid`` and ``ingress_ready`` high), and ``L`` the
edge at which its last word is accepted, so ``L = A`` for a one-word PDU. ``H`` is the
``clk_half`` edge at which the AXI4-Lite address handshake of a transaction completes
(``AWVALID`` and ``AWREADY``, or ``ARVALID`` and ``ARREADY``, high). ``clk_half`` edges fall on
every second core edge, so ``H+2`` and ``H+4`` are the next two ``clk_half`` edges. A
``div_sync`` re-phase between ``H`` and the response stretches those half cycles. The rules of
the registers on ``clk_half`` then hold with every count of two core edges read as one
``clk_half`` cycle. The table accesses run on ``clk_core`` and keep their count in core edges.
The entry is read or written at the core edge after the first ``clk_half`` edge that follows
``H``, or one core edge later when a header is accepted at that ``clk_half`` edge. ``BVALID``
rises at the second ``clk_half`` edge after the write, and ``RVALID`` at the second ``clk_half``
edge after the core edge that follows the read by two.

AXI4-Lite port
~~~~~~~~~~~~~~

The port is synchronous to ``clk_half``. A handshake counts only at a ``clk_half`` edge, so a
master must hold each valid until a ``clk_half`` edge at which the matching ready is high,
although the ready is also high at the core edge in between. The slave serves one transaction at
a time, from its address handshake to the handshake of its response. It raises ``AWREADY`` and ``WREADY`` together, or ``ARREADY`` alone, for one
``clk_half`` cycle, beginning at the first ``clk_half`` edge at which it is idle and sees the
request, so the handshake completes at the next ``clk_half`` edge. The slave carries out the
request only if its valids (``AWVALID`` and ``WVALID`` for a write, ``ARVALID`` for a read) are
still high at that edge. Otherwise it lowers its readies there and returns to idle, with no
access and no response. After a response handshake, the ready of the next transaction rises at
the following ``clk_half`` edge at the earliest. A write is taken only when ``AWVALID`` and
``WVALID`` are both high.

``rst_half_n`` is the port's reset, and the master must drive ``AWVALID``, ``WVALID`` and
``ARVALID`` low while it is low. With n the first ``clk_half`` edge that samples ``rst_half_n``
low, as under `Resets`_, the slave raises no ready after the half domain's notice at n+4, so
the last address handshake can complete at n+6. ``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID``
and ``RVALID`` are low from edge n+12 on, where the half domain enters reset, and a response
that you have not taken by then is lost. A transaction whose address handshake
completed at ``H`` otherwise runs as given in the tables below, with two exceptions. A
``TABLE_HI`` write or a ``TABLE_LO`` read reaches the table only if ``H <= n+2``, because the
core domain serves no table access once it has seen the notice, and a later one gets no
response. A response due at n+12 or later is not offered. An entry written to the table stays,
and so does a low word staged by a ``TABLE_LO`` write, while the registers return to their
reset values with the reset.

.. list-table:: Order of requests that wait together
   :header-rows: 1

   * - Requests high at an edge at which the slave is idle
     - Served first
   * - ``AWVALID``, ``WVALID`` and ``ARVALID``
     - the write. The read is taken after the write's response handshake, unless another write
       is then waiting with ``AWVALID`` and ``WVALID``, which again goes first.
   * - ``AWVALID`` and ``ARVALID``, ``WVALID`` low
     - the read
   * - a write to an address blocked by a core reset, and a read that is not blocked
     - the read (see `Resets`_)
   * - any request while a transaction is in progress
     - the transaction in progress, up to its response handshake

.. list-table:: Timing of one transaction
   :header-rows: 1

   * - Access
     - Effect
     - ``BVALID`` or ``RVALID`` rises at
   * - write of ``CTRL``
     - the register changes at ``H+2``
     - ``H+4``
   * - read of ``ID``, ``CTRL``, ``STATUS``, a top counter or ``TABLE_HI``
     - the value is sampled at ``H+2``
     - ``H+4``
   * - write of ``TABLE_LO``
     - the staging register changes at ``H+2``
     - ``H+4``
   * - write of ``TABLE_HI``
     - the entry is written at ``H+3``, or at ``H+4`` when a header is accepted at ``H+2``
     - ``H+6``, or ``H+8``
   * - read of ``TABLE_LO``
     - the entry is read at ``H+3``, or at ``H+4`` when a header is accepted at ``H+2``
     - ``H+8``, or ``H+10``
   * - write of a partition register
     - the register changes at ``H+6``
     - ``H+8``
   * - read of a partition register
     - the value is sampled at ``H+6``
     - ``H+8``

A value sampled at edge ``E`` is the one that the register held just before ``E``. Because
transactions never overlap, a read of any read-write register returns the value of the last
write to it whose response handshake came first. That includes a read issued together with a
write, since the write goes first. The exceptions follow from the register map: a write to a
counter or to any other read-only register is ignored, and a read of ``TABLE_HI(i)`` returns the
high word kept by the last ``TABLE_LO`` read, not the word just written.

Routing table
~~~~~~~~~~~~~

The lookup of a header accepted at ``A`` reads the table at core edge ``A+1``. A ``TABLE_HI(i)``
write writes the whole entry ``i`` at one core edge and never in a lookup's cycle, so a PDU is
always routed by one whole version of its entry, old or new.

.. list-table:: Lookup of entry ``i`` against a write of ``TABLE_HI(i)`` with its handshake at ``H``
   :header-rows: 1

   * - Header of a PDU with ID ``i`` accepted at
     - Entry used for the PDU
   * - ``A <= H+2``
     - the entry as it was before the write
   * - ``A >= H+3``
     - the new entry

A header accepted at ``H+2``, for any entry, delays the write by one core cycle, which moves
``BVALID`` from ``H+6`` to ``H+8``. Ingress is never delayed by a table access.

Every ``TABLE_LO`` write fills the one staging register, whatever its index, and a write of
``TABLE_HI(i)`` writes entry ``i`` from the staging register as it stands. If you write
``TABLE_LO(j)`` and then ``TABLE_HI(i)``, entry ``i`` gets the low word meant for ``j``. No reset
clears the staging register, so write ``TABLE_LO`` before the first ``TABLE_HI``.

A ``TABLE_LO`` read and a lookup never disturb each other. The read returns the entry as it
stood at the edge at which it was read, and keeps it for ``TABLE_HI`` reads until the next
``TABLE_LO`` read.

Ingress enable
~~~~~~~~~~~~~~

``CTRL.INGRESS_EN`` written with its handshake at ``H`` changes at ``H+2``, and ``ingress_ready``
follows at ``H+3``.

* Set: ``ingress_ready`` rises at ``H+3`` if no slot, reset or partition holds it low, so the
  first header can be accepted at ``H+4``.
* Clear: a header accepted at ``H+3`` or earlier is routed. No header is accepted after ``H+3``.
  A PDU whose header was accepted is taken whole, up to and including its ``ingress_last``.

Counters
~~~~~~~~

No counter clears when it is read, and a read never changes one. A read samples all 32 bits at
one edge, so it never mixes two counts. ``ENQUEUED`` adds all the copies of one PDU at the same
edge, so a read sees all of them or none.

.. list-table:: Events counted by a read with its handshake at ``H``
   :header-rows: 1

   * - Counter
     - Event
     - Counted when
   * - ``INGRESS_PDUS``
     - header accepted at ``A``
     - ``A <= H``
   * - ``INGRESS_INVALID``
     - header accepted at ``A`` whose entry is invalid or has an empty bitmap
     - ``A <= H-3``
   * - ``INGRESS_LONG``
     - ninth word of a PDU accepted at ``N``
     - ``N <= H``
   * - ``INGRESS_CUT``
     - discarded ``ingress_last`` accepted at ``E``
     - ``E <= H``
   * - ``ENQUEUED``
     - last word of a kept PDU accepted at ``L``
     - ``L <= H-3``
   * - ``CAP_DROPS``, ``SLOT_DROPS``
     - header of the dropped copy or PDU accepted at ``A``
     - ``A <= H-3``
   * - ``DEADLINE_DROPS``
     - head dropped in cycle ``d`` (see `Queues`_)
     - ``d <= H+2``
   * - ``SENT``
     - last beat of a whole PDU accepted on the link at ``Q``
     - ``Q <= H+3``
   * - ``CUT``
     - closing beat accepted on the link at ``Q``
     - ``Q <= H+5``
   * - ``REFS``
     - reference taken by a header accepted at ``A``
     - ``A <= H-1``
   * - ``REFS``
     - reference released by a drop in cycle ``d``
     - ``d <= H+4``

``REFS`` also falls when the last word of a PDU has been read from the payload store for its
link, at least 10 core cycles before its last beat is accepted.

Scheduler settings
~~~~~~~~~~~~~~~~~~

The partition's settings are read by the core logic directly, so a write with its handshake at
``H`` takes effect at ``H+6`` while traffic flows, with no pause and without cutting or
reordering any PDU that the bus has already taken.

.. list-table:: Settings written while a bus is sending
   :header-rows: 1

   * - Setting
     - New value used
     - Outcome
   * - ``CONFIG.CAP``
     - for every header accepted at ``A >= H+2``. Headers at ``A <= H+1`` see the old cap.
     - References already held stay, even above a lowered cap. New copies are dropped until
       ``REFS`` is below the cap.
   * - ``CONFIG.MODE``, ``SLOT_MASK01``, ``SLOT_MASK23``
     - for every offer from ``H+8`` on
     - Deficits are kept across a change of mode. In time-slot mode a sent PDU still takes its
       length from its queue's deficit, down to zero, and no quantum is added.
   * - ``QUANTUM``
     - for every quantum added from ``H+6`` on
     - Deficits already built are kept.
   * - ``SLOT_CYCLES``
     - from ``H+6``
     - The running slot ends when its count reaches the new length, or at ``H+7`` if it has
       already run longer.

The bus takes a PDU, and so fixes it in its order, when the PDU's offer meets an idle dequeue.
It takes the next one as soon as the read of the current PDU's last word has been issued. While
``egress_ready`` of the bus is held low, it therefore takes PDUs until the two words of its
FIFO are filled and one more PDU waits for room. With a first beat waiting on the link, these
are the PDUs that hold the waiting word and the next two words of the bus's sequence, three
words in all. With a second beat waiting, whose word has left the FIFO (see Egress links
below), they hold four words, the waiting one and the next three. A setting written while the
link is held off acts only on the PDUs after those.

Queues
~~~~~~

In one core cycle a queue can receive a descriptor (the enqueue of a PDU whose last word was
accepted at ``L`` takes place in cycle ``L+5``), lose its head to the dequeue (a take) and lose
its head to the deadline check (a drop). A head that is present when ``net_time`` at the pins
first reaches its deadline, at edge ``X``, is dropped in cycle ``d = X+6``. A head that is
already late when it is loaded at edge ``h`` is dropped in cycle ``d = h+1``. All of them take
effect in that cycle, and the bus's next choice sees the result. Whatever meets, you see at the
ports:

* PDUs of one queue leave in their order of arrival, and every PDU of the queue is either sent
  whole once, counted in ``SENT``, or dropped once, counted in ``DEADLINE_DROPS``, unless a reset
  cuts it.
* A PDU enqueued in the cycle of a take or a drop on its queue is kept and becomes the queue's
  next head.
* A take and a drop never meet on one bus. The bus takes no PDU while any of its heads is late,
  drops the late heads first, one in each cycle and the lowest queue first, and then goes on.
* A PDU taken before it turns late is sent whole. Its remaining lifetime is sampled when its
  word 0 is read, so it is 0 when that read falls in the 1,024 ns unit in which the deadline is
  reached, and ``2^17 - k`` when it falls ``k`` units later, which can happen when the link is
  held off after the take.

.. list-table:: Cycle in which a new descriptor becomes eligible
   :header-rows: 1

   * - State of the queue at the enqueue in cycle ``L+5``
     - Eligible in cycle
   * - empty, or its only head taken or dropped by cycle ``L+4``
     - ``L+7``
   * - one head, taken or dropped in cycle ``p >= L+5``
     - ``p+3``, while at most ``4 + o - c`` descriptor writes of later PDUs have followed
       the new descriptor's own. Otherwise as in the next row.
   * - two or more descriptors ahead, the one before it popped in cycle ``p``
     - ``p+4`` from the write buffer, ``p+6`` from the SRAM at the earliest, later while
       writes or other buses' refills use the port

A descriptor write is a copy enqueued into a queue that already holds a descriptor. A copy
that reaches an empty queue goes straight to its head and writes nothing. The ``c`` descriptor
writes of one PDU are placed in bus order, and ``o`` of them belong to lower buses than the new
descriptor's own. For a unicast PDU ``4 + o - c`` is 3, and for a copy on the lowest of four
buses it is 0.

An eligible head on an idle bus is offered in the next cycle and taken in that cycle.
``egress_valid`` then rises at the first ``clk_quarter`` edge at or after core edge ``E+6``,
where ``E`` is the edge that begins the eligible cycle. This holds when the link's FIFO is
empty, no lower bus of the partition reads the payload store in the cycle of the read and no
enqueue writes the same payload bank in that cycle. A head that is not yet loaded
holds back every choice of its bus, so the bus never sends a higher identifier ahead of a lower
one that was only waiting for its refill.

Two cases show the meetings exactly at the ports:

* Enqueue against a take. An eight-word PDU P goes to an empty queue of an idle bus, and a
  one-word PDU B for the same queue is accepted at ``L_P + 3``. B is enqueued in cycle
  ``L_P + 8``, the cycle in which P is taken, and the link sends P and then B.
* Enqueue against a drop. P waits at the head of a queue without being eligible (in time-slot
  mode with its queue masked, for example), and ``net_time`` first reaches P's deadline at
  ``X = L_B - 1``, where ``L_B`` is the edge that accepts the last word of a PDU B for the same
  queue. P is dropped in the cycle in which B is enqueued and counted in ``DEADLINE_DROPS``. B
  stays queued and is sent once its queue is eligible.

Payload store
~~~~~~~~~~~~~

A partition writes one payload word and reads one in each core cycle, in two banks. When the
enqueue's write and a dequeue read want the same bank in one cycle, the write goes and the read
waits one cycle. You see no change in data or order, but the word reaches the link's FIFO one
core cycle later, which can move its first beat to the next ``clk_quarter`` edge. The four buses
share the read port, and the lowest bus that asks is served first. A link takes one word in
eight core cycles, so each bus still gets every word it asks for in time, and all four links
can send at the full rate together.

A payload slot is freed in the cycle after the read of the PDU's last word for its last bus,
and a header in the next cycle can take it. The new PDU's words are written only after that
read, so a PDU never leaves with another PDU's words.

Descriptor store
~~~~~~~~~~~~~~~~

Descriptors written behind a queue's tail and head refills share the descriptor SRAM's single
port. Writes wait in an eight-entry buffer, and a refill of an entry whose write is still in
the buffer takes the descriptor from the buffer. A refill therefore always gets the descriptor
as written. The order in which the port serves a write and a refill of different entries is
free, and you see it only in the timing of the table above. Every PDU leaves with its own
identifier and length in word 0, in queue order. Up to four writes come from one PDU, one for
each bus of the partition that keeps it, in the cycle of its enqueue.

A 64-byte PDU followed at once by a one-word PDU, both for all four buses of one partition and
for queues that hold one descriptor each, puts eight writes into the buffer within two cycles.
Each bus then sends the descriptor ahead, the 64-byte PDU and the one-word PDU in that order.

Egress links
~~~~~~~~~~~~

A beat stays on ``egress_data``, with ``egress_valid`` high, until it is accepted. The FIFO of a
link holds two words, and the dequeue reads a word for a link only when the FIFO has room for
it, so a link held off never loses or overwrites a word. A word leaves the FIFO when its second
beat is loaded onto ``egress_data``, so a second beat that waits to be accepted waits outside
the FIFO, which then has room for two more words. Each bus's link is independent of the
others.

Register bus of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the partition's own ports, ``reg_valid`` is high for one ``clk_half`` cycle. If the
partition samples it at ``clk_half`` edge ``R``, the write takes effect and a read samples at
the next ``clk_half`` edge, where ``reg_ack`` rises for one half cycle with ``reg_rdata``.
Requests may follow in every ``clk_half`` cycle and are served in order, so a read in the half
cycle after a write to the same register returns the new value. The top issues one request at a
time.

Divided clocks
~~~~~~~~~~~~~~

A ``div_sync`` pulse against the divided edges acts as given under `Clocks and phases`_.
Transactions on ``clk_half`` keep their order and outcome through a re-phase.
