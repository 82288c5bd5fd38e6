Specification
=============

jaleo-pdr is the PDU routing engine of a zonal gateway SoC, built in IHP SG13G2 with a 140 MHz
core clock. Routed PDUs of up to 64 bytes arrive on one 64-bit stream. The top level
``pdr_top`` looks up each PDU ID in a 512-entry routing table and broadcasts the PDU, with the
fields of its entry, to four copies of the egress partition ``pdr_egress``. Each partition serves
four egress buses with ``QUEUES_PER_BUS`` priority queues apiece. It schedules every bus by
deficit round-robin or time slots followed by a CAN arbitration model, drops PDUs that are past
their deadline, rewrites the header and sends the PDU on a 32-bit link to the bus controller
cluster.

The interface specification is the contract at the ports and registers. This document explains
how the design meets it, and it refers to the interface specification for every port list,
field layout and register.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Synthesized cells
     - SRAMs
   * - top
     - ``pdr_top``
     - 1
     - 11,000 of its own
     - 3,222 of its own (run record r15)
     - 2 x RM_IHPSG13_1P_256x64_c2_bm_bist (routing table)
   * - partition
     - ``pdr_egress``
     - 4, ``u_egress_0`` to ``u_egress_3`` from west to east
     - 18,000 each
     - 34,926 each at ``QUEUES_PER_BUS = 4`` (run record r13)
     - 2 x RM_IHPSG13_1P_256x64_c2_bm_bist (payload), 1 x RM_IHPSG13_1P_256x48_c2_bm_bist
       (descriptors)

The block holds 14 SRAMs. It was planned at about 83,000 placed cells, and synthesis gives
3,222 + 4 x 34,926 = 142,926 cells, 1.72 times that. `Sizes and margins`_ sets these and the
other main figures against the plan. Partition ``p`` serves buses ``4p``
to ``4p+3``. The four copies are identical, because the top hands each copy only its own four
bits of the destination bitmap. Each level is hardened on its own, and the top places four
copies of the one partition layout.

Data flow
---------

A PDU is one to eight 64-bit words. Word 0 is the header, with the creation time in bits 63:16
and the PDU ID in bits 15:0. The top accepts at most one PDU in each slot of eight core cycles.
The ingress register captures every word at the north pins, together with bits 27:10 of the
network time. For a header, bit 8 of the PDU ID selects one of the two table SRAMs and bits 7:0
address it. The entry register captures the outputs of both SRAMs at their pins. The broadcast
register then selects the entry, adds its deadline budget to the creation time on the 1,024 ns
grid, writes the entry's rewrite field over the PDU ID in bits 15:0 of the header and packs the
per-PDU fields (bitmap, priority, identifier, deadline). A PDU whose entry is invalid or has an
empty bitmap stops there and is counted. The payload words follow their header through the same
registers, so the broadcast keeps the stream's order. One repeater stage (``u_repeater_0`` to
``u_repeater_3``) stands above each partition and hands it the words with its own four bitmap
bits.

The broadcast path has no back-pressure. A partition takes one word in every cycle, and
``bc_ready`` only closes the ingress, never the path behind it.

In the partition, the input registers take the broadcast at the north pins. The enqueue keeps a
copy for every bus whose bitmap bit is set and whose reference count is below its cap, takes a
free payload slot and writes the words into the payload store as they arrive. On the last word
it builds one 48-bit descriptor for each bus that kept the copy and links it into the queue that
the priority selects. One scheduler for each bus chooses among the heads of its queues and
registers its choice as an offer. The dequeue takes the offer, reads the PDU's words from the
payload store, rewrites word 0 and writes the words into the bus's egress FIFO, which carries
them from ``clk_core`` to ``clk_quarter``. The link sends each word as two 32-bit beats.

Pipeline and latency
--------------------

The table counts core cycles from the edge at which a one-word PDU is accepted at the ingress
pins, which is edge 0. Cycle ``n`` is the core cycle that follows edge ``n``. Payload words
follow their header by one cycle each, so for a longer PDU the figures count from the edge at
which its last word is accepted.

.. list-table:: Pipeline of a one-word PDU to an empty queue on an idle link
   :header-rows: 1

   * - Cycle
     - Stage
     - Level
     - Work
   * - 0
     - ingress register
     - top
     - word and network time captured at the north pins. A header addresses its table SRAM.
   * - 1
     - table read
     - top
     - the SRAM clocked at edge 1 drives its data 5.2 ns later (slow corner)
   * - 2
     - entry register
     - top
     - both SRAM outputs captured at their pins
   * - 3
     - broadcast register
     - top
     - entry selected, deadline sum, rewrite field into word 0, invalid PDUs dropped
   * - 4
     - repeater registers
     - top
     - one copy above each partition with its four bitmap bits
   * - 5
     - input registers
     - partition
     - broadcast and ``net_time_grid`` captured at the north pins. The enqueue decides on the
       copies and, on the last word, builds the descriptors.
   * - 6
     - head register
     - partition
     - the descriptor stands in the empty queue's head register. The payload word is written
       at edge 7.
   * - 7
     - eligible
     - partition
     - the scheduler's eligible register holds the new head
   * - 8
     - offer
     - partition
     - the choice is registered as the bus's offer, and the dequeue takes it
   * - 9
     - payload read
     - partition
     - the read of word 0 is issued, and the bank clocks it at edge 10
   * - 10
     - read in flight
     - partition
     - the remaining lifetime is computed for the rewrite
   * - 11
     - rewrite
     - partition
     - word 0, registered at the payload pins, is rewritten and written into the egress FIFO
       at edge 12
   * - 12 and later
     - link
     - partition
     - ``egress_valid`` rises at the first ``clk_quarter`` edge at or after core edge 13

The customer's bound from the last ingress word accepted to the descriptor being eligible at the
scheduler is 10 core cycles. For an empty queue the design reaches eligibility in cycle 7, which
leaves 3 cycles. The bound also holds for a PDU behind another, because no PDU waits inside the
top once it has been accepted (see `Ingress slots`_). A descriptor that joins a queue behind one
other descriptor becomes eligible three cycles after that one is taken or dropped, whether its own
write is still waiting in the write buffer or has reached the SRAM. The bound therefore holds
whenever the descriptor ahead leaves by cycle 7, the cycle in which the new descriptor would be
eligible in an empty queue (see `Queues and descriptor store`_).

Eligibility cannot be seen at the ports, so a testbench measures it from the first beat. The
dequeue side has a fixed delay K = 6 core edges from eligibility to the ``clk_quarter`` edge at
which ``egress_valid`` can rise. If the eligible register is set at core edge E, the offer is
registered at E+1, word 0 is read at E+3, captured at the payload pins at E+4 and written into
the FIFO at E+5, and ``egress_valid`` rises at the first ``clk_quarter`` edge at or after core
edge E+6. This holds on an idle link whose FIFO is empty, when the dequeue is idle and no
enqueue writes the same payload bank in the read's cycle. Because the quarter edge can fall up to
three core cycles after E+6, one measurement overstates the latency by up to 3. Placing the last
ingress word in each of the four core cycles of a ``clk_quarter`` period and taking the least
result gives the exact figure.

Ingress slots
-------------

The top starts at most one PDU every eight core cycles, and a PDU of fewer than eight words still
takes a whole slot. This bounds every per-PDU resource to one table read, one payload slot and
four descriptor writes in each partition in each slot. The flop that drives ``ingress_ready`` is
fed straight from the ``ingress_valid`` and ``ingress_last`` pins. Ready therefore falls in the
cycle after a last word is accepted and rises when the slot ends, so a short PDU behind another
waits at the source and not inside the top. The exact rule is in the interface specification,
Ingress stream. Ready also falls while the core domain sees its own reset coming or any
partition holds ``bc_ready`` low, and a new slot waits while the half domain's reset is coming.

No skid entry stands behind ``ingress_ready``. A partition drops ``bc_ready`` when it sees a core
reset coming, 16 core cycles before its logic resets, and the five-cycle broadcast path delivers
every word accepted before ready fell well inside that window.

The routing table is written from AXI4-Lite in the cycles of a slot that carry no lookup, so
table writes never stall the ingress. A lookup reads the SRAM only at the edge that ends the
header's cycle 0. A 64-bit entry is written as two 32-bit words. The low word fills a staging
register, and the high word commits the whole entry in one SRAM write, so a lookup never sees
half an entry. No reset clears the table, so the ingress stays closed until software sets
``CTRL.INGRESS_EN``, and an entry whose valid bit is clear drops its PDU.

Formats
-------

The ingress header word, the 64-bit routing entry and the outgoing header are given in the
interface specification (Ingress stream, Routing and Egress links). The descriptor is internal to
the partition. It fills one 48-bit word of the descriptor SRAM, and a copy of it stands in the
head register of each queue.

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - flag, written as zero and not read
   * - 46:29
     - deadline, ``D mod 2^18`` in units of 1,024 ns
   * - 28:23
     - next entry of the queue's list within the bus's 64 entries
   * - 22:12
     - egress identifier
   * - 11:6
     - length in bytes minus one
   * - 5:0
     - payload slot

The broadcast carries the fields that the partitions need beside the data word. These are the
four bitmap bits of the partition, the priority, the identifier and the low 18 bits of the
deadline, all valid with the header (``bc_dest``, ``bc_prio``, ``bc_ident`` and
``bc_deadline``). The rewrite field travels in bits 15:0 of the header word itself, because the
PDU ID is no longer needed after the lookup and the payload slot has no room for anything else.

Queues and descriptor store
---------------------------

Each bus owns 64 entries of the 256 x 48 descriptor SRAM (entry address ``{bus, index}``) and a
64-bit free list. Each queue is a linked list through its bus's entries and always owns one empty
entry at its tail, so queue ``q`` starts out owning entry ``q``. An enqueue into a non-empty
queue writes the descriptor, with the lowest free entry as its next pointer, into the tail entry
in one SRAM write, and the new entry becomes the tail. An enqueue into an empty queue loads the
descriptor straight into the queue's head register and takes a new tail entry, but writes
nothing to the SRAM. A pop frees the head's entry, and if the queue holds more, one SRAM read of
the head's next entry refills the head register. An enqueue and a refill therefore cost one port
access each, whatever the number of queues.

A queue that holds ``n`` descriptors owns ``n + 1`` entries, so a bus can hold at most
``64 - QUEUES_PER_BUS`` queued copies (56 at 8 queues). A copy that finds no free entry on its bus
is dropped at the header and counted in ``CAP_DROPS``, as a copy over the cap is. With a cap of
at most ``64 - QUEUES_PER_BUS`` this never happens, and the reset cap of 16 is far below it.

Count, head entry, tail entry and deficit of every queue are held in flops, together with the
head register and its present bit. An enqueue, a dequeue and a deadline drop can meet on one
queue in one cycle. All three take effect, and the scheduler's next choice sees the updated
state. This one-cycle loop is closed in flops, with the scheduler reading the state that the
update has just written.

Up to four descriptor writes arrive in each eight-cycle slot, one for each bus. The SRAM has a
single port, which also serves the refills, on average up to four in each slot when all four
links are busy. A write buffer of eight slots, used as a ring, holds the writes until the port is
free. Refills take the port first, one in each cycle, with the buses served in turn, unless two
or more writes are waiting. A refill whose entry is still in the buffer takes the descriptor from
the buffer and does not use the port, so a refill never waits for a pending write and never reads
a stale entry. The SRAM's clock-to-output is 5.3 ns at the slow corner, so its read data is
registered at the SRAM pins. Without contention for the port, a head refilled from the SRAM is
missing for four cycles after its pop, and a head that a refill takes from the buffer for two.

The descriptor behind a lone head does not go through a refill. An enqueue into a queue that holds
exactly one descriptor writes the entry that the head's next pointer names, and the queue records
the buffer slot of that write. The slot keeps the descriptor after the write has reached the SRAM,
until a later write reuses it. A cycle's writes go only to the four slots from the write pointer on,
so a slot among the four written last cannot change at the next edge. The queue keeps its record
while its slot is one of those four, and drops it once later writes move the pointer on. When the
head is taken or dropped while the record is kept, the head register is loaded from the slot at the
end of the next cycle, so the head is missing for one cycle. The copy waits for that cycle because a
take or a drop is decided late in its cycle, and a write made in the cycle of the pop reaches its
slot only at the edge. No refill will read the entry, so its write is removed from the buffer if it
is still waiting, and the entry can be reused without two writes of one address in the buffer. Each
bus reads its own slot, so all four buses can load a head in the same cycle. Other refills keep the
timing above.

The following case sets the enqueue latency. A 64-byte PDU A and a one-word PDU B are accepted
back to back and go to all four buses of one partition, into queues that hold one descriptor X
each. The cycles count from the edge at which B's last word is accepted, as in `Pipeline and
latency`_.

* A's enqueue in cycle 4 puts four descriptor writes into the buffer at edge 5, and B's enqueue
  in cycle 5 puts its four behind them at edge 6. The port can write B's descriptors in cycles
  9 to 12 at the earliest. Each of B's queues records the slot of its write at edge 6. B's slots
  are the four written last, and no later PDU reaches the enqueue before cycle 13, so the records
  are kept past cycle 8.
* If X leaves in cycle 4 or earlier, B's queue is empty in cycle 5, and B is loaded straight
  into the head register at edge 6. It is eligible in cycle 7.
* If X is taken or dropped in cycle ``p`` of 5 or later, B is loaded from its slot at edge
  ``p + 2``, and its write is removed from the buffer in cycle ``p + 1`` if it is still waiting.
  The eligible register sees the new head at edge ``p + 3``, so B is eligible in cycle ``p + 3``.
  This holds whether B's write is still waiting or already in the SRAM, and a pop in cycle 7
  gives cycle 10.

The copy flag and the slot number come from registers, and they select the descriptor through an
8-to-1 multiplexer for each bus. The copy therefore adds no path from the take, the drop or the
buffer's insertion to the head registers. Loading in the pop's own cycle would save one cycle, but
it would hang the head registers of every queue on the take and drop signals, which arrive late in
the cycle.

A popped queue that needs a refill has no head until the refill arrives. To keep the order of
the CAN arbitration model, a bus makes no offer while any of its non-empty queues has a head that
has not been present for a full cycle, since a higher identifier could otherwise win.

Each bus may hold at most ``CONFIG.CAP`` payload references (reset value 16), counted from the
header of a PDU until the read of its last word has been issued or its head is dropped. A copy that
would pass the cap is dropped at the header and counted. With the four caps of a partition summing
to 64 and no bus holding more references than its cap, the number of payload slots in use cannot
reach 64 while some bus is below its cap. References held above a lowered cap stay until they drain,
and meanwhile they can take the slots of the other buses. A PDU for that bus therefore always finds
a free slot, so a stalled link never starves the other buses, and ``bc_ready`` never falls for want
of space.

Scheduling
----------

Each bus has its own scheduler. It first decides which queues are eligible, and then chooses,
among the eligible queues, the head with the lowest egress identifier. Equal identifiers go to
the lower queue number. This is the CAN arbitration model: on a CAN bus the frame with the lowest
identifier wins arbitration, so the bus sends its PDUs in the order in which the controller will
win them. The choice is made in groups of four queues and then among the groups, and it is
registered as the bus's offer.

A bus registers no new offer in the cycle of a take, while any of its heads is late, or while a
non-empty queue waits for its head. A bus that is sending a PDU takes its next offer when the
last word of the current PDU has been read from the payload store, so the offer that it takes
was chosen in the cycle of that read.

The priority in the routing entry selects the queue as ``(priority x QUEUES_PER_BUS) / 16``, so
the 16 priority levels spread evenly over the queues.

In deficit round-robin mode each queue keeps a deficit in bytes. A non-empty queue is eligible
while its deficit is at least its head's length, and sending a PDU takes the length from the
deficit. When no non-empty queue is eligible, every non-empty queue adds its quantum in the same
cycle, provided that every non-empty queue has its head present and no head is late. An empty
queue's deficit is zero. The add only happens below 64 bytes and a quantum is at most 255, so the
deficit needs 9 bits. A queue whose quantum is zero is never served in this mode. The quanta set
the share of each queue over time, and the identifier decides the order among the queues that
are eligible at once.

In time-slot mode a counter steps through four slots of ``SLOT_CYCLES`` core cycles each, and a
non-empty queue is eligible while the current slot's mask has its bit set. The counter runs in
both modes. The reset values make every queue eligible in every slot.

A head that is not yet present or is late is never eligible in either mode.

Deadline drop
-------------

The deadline is kept on the 1,024 ns grid of the network time. The broadcast register rounds the
header's creation time ``T`` up to the grid and adds the budget, ``D = ceil(T / 1024) + budget``.
A PDU is past its deadline once bits 47:10 of the network time reach ``D``. Rounding up means
that the grid never adds to a PDU's lifetime. Only ``D mod 2^18`` leaves the top, so the
broadcast register builds only the low 18 bits of the sum, from creation-time bits 27:10, the
budget and a carry that is set when bits 9:0 are not all zero.

Every present head of every queue is compared with the network time in every cycle, whatever its
eligibility and whatever the state of its link. A late head is not eligible. Each bus drops at
most one late head in each cycle, the one with the lowest queue number that is not on offer,
counts it in ``DEADLINE_DROPS`` and releases its payload reference. A PDU that the dequeue has
already taken when it turns late is still sent.

The partitions see the network time through the same registers as the broadcast, five core
cycles after the pins. If the network time sampled at the pins at core edge X is the first to
reach a head's deadline, the head is late and no longer eligible in cycle X+5, and it is dropped
in cycle X+6. The drop acts on the heads that were late in the cycle before.

The descriptor keeps only ``D mod 2^18`` (network-time bits 27:10), and the partition compares
modulo ``2^18``. A head is late while ``(net_time[27:10] - D) mod 2^18`` is below ``2^17``. This
gives the same answer as the full comparison while the network time lies within ``2^17`` units
(134 ms) of ``D``. That holds for every descriptor, for two reasons.

* Before the deadline, ``D`` lies at most ``budget + 1`` units ahead of the network time, which
  is at most ``2^16`` units (67.1 ms), as long as the creation time is not ahead of the network
  time.
* After the deadline, a descriptor is dropped in the cycle after the first one in which it is
  late at the head of its queue. It reaches the head within one largest budget of its arrival,
  because every descriptor ahead of it arrived earlier and leaves by its own deadline at the
  latest, being checked in every cycle once it is the head. When it reaches the head it is
  therefore at most ``2^16`` units past its deadline, plus the age that the PDU already had at
  the ingress.

The remaining ``2^16`` units of the window (67.1 ms) cover that age at the ingress. The rule does
not depend on the link, so a link held off for longer than the largest budget cannot make a
stale head look early.

Header rewrite
--------------

The dequeue rewrites word 0 on its way from the payload store to the egress FIFO. Bits 15:0
already hold the entry's rewrite field, which the top wrote there. The dequeue adds the
descriptor's identifier and length and the remaining lifetime ``(D - net_time[27:10])`` in units
of 1,024 ns, computed in the cycle after the read of word 0 is issued. The outgoing layout is in
the interface specification, Egress links. The field has 17 bits, and in normal operation the
remaining lifetime is at most ``2^16 + 1``, so it fits. A PDU that turns late between its take and
the read of word 0 goes out with the difference taken modulo ``2^17``. That is zero in the unit in
which the deadline is reached and ``2^17 - k`` when word 0 is read ``k`` units later, which
happens when the link holds off a PDU that was already taken. The creation time is not sent.

Payload store and bank interleave
---------------------------------

The payload store holds 64 slots of eight words in two 256 x 64 banks. Word ``w`` of a PDU goes
to bank ``w mod 2`` at address ``{slot, w[2:1]}``, so each bank holds four words of every slot.
A partition writes at most one word and reads at most one word in each core cycle. A burst of
consecutive words alternates between the banks at both ends. When the enqueue and the dequeue
want the same bank in one cycle, the enqueue writes and the dequeue waits one cycle, after which
the two run in opposite phases. The read data of both banks is registered at their pins, because
the read takes 5.2 ns at the slow corner.

The four buses share the read port. A bus asks for a read only while its dequeue slot is active
and its egress FIFO has room, and the lowest asking bus is served. A link takes one word every
eight core cycles and the FIFO holds two, so each bus asks at most about once in eight cycles,
and no bus can starve another.

The enqueue takes the lowest free slot when the header arrives, and only if at least one bus of
the partition keeps the copy. Each slot keeps a four-bit mask of the buses that still hold it. A
bus releases its bit in the cycle after the read of the PDU's last word has been issued, when its
head is dropped at its deadline, or when it abandons a PDU because its link went down. The slot
is free once the mask is zero. A multicast PDU is therefore stored once for all the buses of a
partition.

Egress links
------------

Each bus has an egress FIFO of two 64-bit words from ``clk_core`` to ``clk_quarter``, written by
the dequeue and read by the link. The count that decides whether the dequeue may read includes
the words already requested from the payload store. The clocks are synchronous and timed
together, so the crossing is register to register and needs neither Gray code nor synchronizer.
The link splits each 64-bit word into two 32-bit beats, bits 31:0 first, and marks the last beat
with ``egress_last``. ``egress_valid`` may fall between beats when the FIFO runs empty.

A PDU that a reset cuts on a link is closed with one beat that has ``egress_last`` and
``egress_abort`` high and carries zero data. The flag that a PDU is open on the link is kept in
the quarter domain and copied into the core domain, where the copy is frozen one quarter edge
after the quarter domain goes down. Each domain can therefore close the PDU when the other one is
reset (see `Resets`_). The core copy and the closing beat that it owes are cleared only while the
core and half domains are both down, so they also survive a core reset that overlaps the quarter
reset. Every PDU that leaves whole is counted in ``SENT`` and every closing beat in ``CUT``. Each
link also counts the PDUs taken for it whose first beat has not been taken, and a quarter reset
drops these into ``RESET_DROPS``.

Throughput
----------

A partition writes one payload word and reads one payload word in each core cycle, so a 64-byte
PDU takes eight cycles at each end, the same as the ingress slot. A link carries 32 bits in each
``clk_quarter`` cycle, which is one 64-bit word every eight core cycles. The four links of a
partition therefore drain half a word per core cycle, half the dequeue rate, and the sixteen
links of the block drain two words per core cycle.

The ingress sustains eight cycles per 64-byte PDU only while the traffic stays within the links.
That means at most two copies per PDU on average over the block, and at most one PDU in eight
slots on any one bus. Above that, queues fill and the reference caps drop the excess, counted in
``CAP_DROPS``. The sustained workload of the testbench is 64-byte unicast PDUs spread evenly over
all sixteen buses. Each bus then receives one PDU in sixteen slots, which loads each link to
about half, and the testbench reports ``FIGURE cycles_per_pdu`` with the goal of at most 8.0.

The descriptor SRAM sees at most four writes in a slot, and at most four refills in a slot on
average, because the four links of a partition send at most four PDUs in eight cycles (a one-word
PDU takes two beats). Its single port can carry both, and the write buffer absorbs the bursts.

``QUEUES_PER_BUS`` moves the cell count and nothing else in this section. Every integer from 4 to
16 keeps the throughput, the burst capacity and the latency above, because the descriptors live
in linked lists whose size does not depend on the number of queues.

Clocking
--------

``clk_core`` comes from the SoC clock generator at 140 MHz. The clock generator ``u_clock_gen``
stands at the clock pins on the north edge. Its multiplexer ``u_clock_mux`` selects ``scan_clk``
when ``test_mode`` is high. Behind it, three ``sg13g2_slgcp_1`` clock gates of the same size give
the three clocks. ``u_gate_core`` has its enable tied high, and ``u_gate_half`` and
``u_gate_quarter`` pass one core edge in two and one in four. Every flop of the top, the phase
counter included, is clocked from one of the gate outputs. No flop lies in any clock path, so the
three trees start from matched cells at both corners. A toggle-flop divider would put a
clock-to-output delay into the divided trees that ``clk_core`` does not have. That offset changes
between the corners, so that setup and hold between the clocks would pull in opposite directions
under the insertion-delay cap. The gates avoid it.

A two-bit phase counter drives the gate enables. ``clk_quarter`` passes the core edge that ends
phase 3, and ``clk_half`` the edges that end phases 1 and 3. The enables are registered, and
each gate latches its enable while its clock is low, so the enable has a whole core period to
settle. A divided clock is high for half a core period after each edge that it passes. Only
rising edges are used, so this duty cycle has no effect on timing.

``div_sync`` is registered at the pin, and only its first high cycle counts. Let S be the core
edge that first samples it high. The counter is reloaded so that both divided clocks rise at
S+3 and then keep the new phase. A re-phase may only stretch a divided cycle, never shorten it.
When the last quarter edge came at S or S+1, the edge at S+3 would come too early, so both
divided clocks are held off until S+7. After one pulse the longest divided cycle is therefore
seven core cycles. A second pulse that comes four core cycles after the first can hold a
quarter edge off once more, to eight core cycles, and the quarter cycle lies between four and
eight core cycles in every case (``formal/invariants/clock_period.sv``, proved with the link
count invariant).
The interface specification, Clocks and phases, gives the full rule and the registered
``half_phase`` and ``quarter_phase`` outputs, which are copies of the gate enables and are high in
the core cycles that end with a divided edge. The counter has no reset, because any state is a
legal phase, and it keeps running while any domain is in reset.

Data between the clocks moves register to register. Every divided edge is a core edge, so a
transfer from ``clk_core`` into a divided domain and a transfer back are each timed in one core
period. The design uses no multicycle exception, no false path and no clock group between the
functional clocks. Hold at the crossings is then a matter of skew alone, and the three trees are
built to one target latency to keep that skew within 0.5 ns.

.. list-table:: Clock budgets
   :header-rows: 1

   * - Figure
     - Budget
     - Plan
   * - insertion delay from the clock port to any flop or SRAM clock pin, divided clocks
       included, slow corner
     - 5.1 ns
     - about 2 ns in the top (multiplexer, gate and H-tree trunk) and 1.5 ns in a partition,
       which leaves 1.6 ns
   * - skew of one clock across all four partitions
     - 0.7 ns
     - one symmetric H-tree trunk for each clock from the clock generator to the four
       partitions' clock pins, and identical partition trees
   * - skew between ``clk_core`` and a divided clock at registers that exchange data
     - 0.5 ns
     - the three trees built alike from matched gates, to one target latency

The measured figures, which miss these budgets, are under `Sizes and margins`_.

In ``shift`` mode ``test_mode`` is high, the multiplexer selects ``scan_clk`` and the gates' test
enable is held high, so every flop and every clock port of the partitions sees ``scan_clk``.
``scan_clk`` therefore reaches the partitions through the same gates and trunks as the
functional clocks.

Clock trunks
~~~~~~~~~~~~

Each of the three clocks runs from its gate to the four partitions' clock pins on a trunk of its
own, which ``flow/pdr_top/trunk.tcl`` builds before the tree builder runs. The multiplexer and
the gates stand under the clock ports on the north edge. From its gate a trunk runs down, east
of the table SRAMs, to a line 40 um above the partitions, and along that line to its centre,
halfway between the outer partitions' pins. There it splits twice, first into the centres of
the west and east pairs of partitions (1,142.88 um each way) and then into the four pins
(571.44 um each way). A clock pin stands at the same place in every partition, so every pin
is 3,143 um of trunk from its gate and the branches of one level have equal length and load.

.. list-table:: Trunk of one clock
   :header-rows: 1

   * - Level
     - Buffers
     - Wire after each buffer
   * - root, beside the gate, and those on the run down
     - 4, 3 and 2 (``clk_core``, ``clk_half``, ``clk_quarter``)
     - 347, 463 and 694 um, 1,388 um in all
   * - centre of the line
     - 1
     - 571.44 um to each side
   * - middle of each side, one row above the line
     - 2
     - 571.44 um
   * - centre of each pair
     - 2
     - 571.44 um to each side
   * - above each partition's pin
     - 4
     - 40 um down to the pin

Every trunk buffer is an ``sg13g2_buf_16``, placed at its mirrored position and fixed there.
Trunk wires take a rule of 0.4 um width and 0.42 um spacing on Metal4 (vertical) and Metal5
(horizontal), twice the minimum, and global routing keeps clock nets on those two layers. The
three trunks are copies of one another, shifted by the offset of their pins from ``clk_core``'s
(4.80 and 10.08 um) and three rows (11.34 um) apart in height. Only the number of buffers on
the run down differs. The partition clocks its divided clocks' registers later than
``clk_core``'s (medians at slow 2.055, 2.218 and 2.323 ns from the pins in run record r21), so
``clk_core``'s run has one buffer more and ``clk_quarter``'s one fewer than ``clk_half``'s. Run
record r24 gives the probes that chose the offsets.

A buffer of this size every 450 to 570 um of wire gives about 0.32 ns/mm at the slow corner
and 0.16 ns/mm at the fast corner on the extracted trunk. The multiplexer and the gate take
about 0.5 ns at the slow corner, so the pins see each clock 1.65 to 1.83 ns after the port
in both modes, under the 2.3 ns that the budget gives the top, and within 0.05 ns of each
other (run record r18).

The top's own registers hang on the trunks behind tap buffers, and the tree builder builds
only their local trees, from the taps' nets. Where at least eight registers of one clock stand
in the band up to 250 um above the partitions, they take their tap beside the nearest pin's
buffer. The others take a tap beside the root, and each of the top's own clock gates takes a
tap of its own there, because the tree builder does not balance a gated branch against the
free ones. Delay cells ahead of each tap bring the mean arrival of its registers to that of the
partitions' ``clk_core`` registers, that is, to the pins' arrival plus the ``clk_core``
insertion that the partition's view gives (``flow/pdr_top/align.tcl``). All three clocks take
that one target, as the partition's three trees are to. This is the only step that depends on
the partition's insertion, and it shrinks as the partition's trees approach their target. The
table SRAMs hang on the local tree of ``clk_core``'s root tap, one buffer ahead of the
registers around them.

Clock trees of the compact variant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 builds every clock tree of the partition from ``sg13g2_buf_16`` alone. At its tree
step the partition holds 1,762 tree buffers, 65 latency buffers and 18 delay stages of that
size, and 379 dummy loads, for 5,370 registers and 100 clock gates, and the clock network draws
more than half of the partition's power. The compact variant (``VARIANT=compact``) builds the
trees to the following plan. Each figure is a placement estimate at the slow corner, measured at
the tree step on the compact outline (run record r30).

.. list-table:: Tree plan of the compact variant
   :header-rows: 1

   * - Part
     - Rule
     - Reason
   * - leaf
     - at most 8 sinks within a diameter of 60 um, on an ``sg13g2_buf_8``
     - the cells' fanout limit is 8, and a leaf net of up to 100 um reads 0.165 ns a stage
       and 0.064 ns of slew at most. Leaves of ``sg13g2_buf_4`` put the mean register 0.13 ns
       later and doubled the late tail.
   * - branch
     - ``sg13g2_buf_8``, one every 400 um of tree wire
     - a stage of this buffer reads 0.25 ns and 0.11 ns of slew at its loads over 340 um,
       and 0.29 ns and 0.17 ns over 490 um, against the clock-pin slew limit of 150 ps at the
       typical corner
   * - wide branch point
     - a copy of the buffer on the same input for each further 8 branches
     - the tree builder splits a root into up to 16 branches, and the copies keep every
       register at the same number of stages
   * - dummy loads
     - none
     - they only balance the tree builder's own estimate
   * - gated branch
     - the tree builder's latency buffers ahead of the gate
     - 62 ``sg13g2_buf_8`` bring the gates' registers to the free ones
   * - divided clocks
     - ``sg13g2_buf_8`` delay stages after the pin, until the mean arrival meets
       ``clk_core``'s
     - the divided trees are shallower (mean 1.17 and 1.88 ns against 2.17 ns). A match by
       the tree's own structure is not yet built.
   * - port buffers
     - an ``sg13g2_buf_16`` beside each clock pin, driving the root net; a divided clock's
       delay stages go between the pin and it
     - the pins on the north edge reach their trees' roots in the middle of the partition over
       about 900 um; on r32's routed partition the ``clk_core`` root's output came 0.69 ns
       after the pin
   * - sizing by load
     - a tree buffer whose estimated load (its pins, and 0.2 fF per um of the net's half
       perimeter) exceeds 0.12 pF becomes an ``sg13g2_buf_16``
     - those are the long branches of the upper levels; with the port buffer, the latest
       ``clk_core`` register moved from 2.50 to 2.19 ns at the tree step (run record r35)
   * - padding of early subtrees
     - from the port down, one ``sg13g2_buf_2`` ahead of the highest cell whose whole subtree
       lies more than half a stage below a floor 0.2 ns under the 99.5% point of ``clk_core``'s
       arrivals, with a stage of room under that point; repeated on the new arrivals until
       nothing is added
     - the gated and free branches end 0.6 ns apart at the tree step; padding high in the tree
       closes that with 14 buffers, where padding each leaf took 1,405 and overshot
       (run record r35)

On the compact outline the plan gives 322 leaf buffers, 951 branch buffers with 9 copies, 62
latency buffers and 15 delay stages (11 for ``clk_half``, 4 for ``clk_quarter``), all
``sg13g2_buf_8``, and no dummy load. At the tree step ``clk_core`` reaches its registers between
1.92 and 2.47 ns after the pin (5% to 95% between 2.08 and 2.31 ns). OpenSTA's estimate of the
clock network's power at the typical corner with the default data activity falls from 26.5 mW
on release 1.1's tree to 13.9 mW. On the routed partition of run record r32, before its ECO,
sign-off's own workload gives the clock network 10.67 mW, against 21.38 mW on release 1.1's
layouts (r29), and the ``clk_core`` registers arrive 1.75 to 2.82 ns after the pin at slow.
The ECO still splits slow clock pins onto ``sg13g2_buf_16`` (8 splits on r32). The top's local
trees take the same leaf, branch and dummy-load rules.

The last three rows (``flow/pdr_egress/compact/balance.tcl``) came after run record r32 and are
judged so far only at the tree step of run record r35 (trial b3), where ``clk_core`` reaches
its registers 1.954 to 2.258 ns after the pin at slow (spread 0.304 ns, against 0.602 ns
without them), ``clk_half`` 2.064 to 2.185 ns and ``clk_quarter`` 2.027 to 2.387 ns, and
OpenSTA's clock-power estimate rises from 13.3 to 13.9 mW. ``clk_quarter``'s late end, the link
registers on the south edge behind their gates, is still over the 2.3 ns budget. The same steps
without the divided clocks' port buffers (trial b2) routed globally with no overflow; no routed
partition has been built with these rows yet.

Resets
------

Each clock domain has its own active-low reset pin (``rst_core_n``, ``rst_half_n`` and
``rst_quarter_n``). In each domain, at each level, a reset sequencer (``pdr_reset_ctrl``) samples
the pin on the domain's own clock through two flops. Assertion is therefore as synchronous as
release. The top sequences its core and half domains, and each partition sequences its own three
domains from the same pins. The partition's flops take the sequencer's reset asynchronously. The
top's flops take it synchronously, so the top's sequencers assert it one edge early, and at both
levels the logic takes its reset values at the edge at which the domain enters reset.

The first flop samples the pin and the second retimes it, and one edge later the sequencer
raises the domain's ``down`` signal. Every domain that exchanges data with it receives ``down`` through a two-stage
synchronizer on its own clock. From then on it accepts no transfer from that domain and starts
none into it. The domain's logic enters reset a fixed number of its own cycles after ``down``
rises (the quiesce period of 16 cycles for ``clk_core``, 4 for ``clk_half`` and 2 for
``clk_quarter``). It stays in reset for as many of its cycles as the pin was sampled low, and
``down`` falls at the edge that ends the reset.

.. list-table:: Notice of a reset against the quiesce period
   :header-rows: 1

   * - Domain in reset
     - Receiver
     - Notice after ``down``, in core cycles
     - Quiesce period, in core cycles
   * - top ``clk_core``
     - top ``clk_half`` (AXI4-Lite, table access)
     - 4, or 9 during a re-phase
     - 16
   * - partition ``clk_core``
     - partition ``clk_quarter`` (egress links)
     - 8, or 11 during a re-phase
     - 16
   * - top ``clk_half``
     - top ``clk_core`` (ingress, table access)
     - 2
     - 8
   * - partition ``clk_quarter``
     - partition ``clk_core`` (dequeue, FIFO write side)
     - 2
     - 8

The partition's half domain holds only settings and reads counter values, so no neighbour needs
notice of its reset. Its ``down`` goes only to the links, which clear their copy of the open-PDU
flag and an owed closing beat while the core and half domains are both down. In ``shift`` mode
``test_mode`` holds every ``down`` low and every domain out of reset. The phase counter runs
through every reset, so the divided clocks keep their phase.

The interface specification, Resets, gives what each reset does at the ports. Inside the design,
a reset of one domain alone acts on traffic in flight as follows.

* ``rst_core_n``. ``ingress_ready`` falls one cycle after the top's core ``down`` rises, and every
  partition drops ``bc_ready``. Words already accepted leave the five-stage pipeline and reach the
  partitions, which keep running through their quiesce period. The reset then clears every queue,
  the free lists, the payload references and the core-domain counters. A PDU open at the ingress
  when ready fell is recorded on ``clk_half``. After the release the top discards ingress words up
  to and including the first ``ingress_last``, counts the PDU in ``INGRESS_CUT`` and clears the
  record. The record has no reset of its own, so a half reset alone keeps it. It is dropped at a
  ``clk_half`` edge at which the half domain and the core domain are both down, and it stays dropped
  until the core reset ends, so a reset of both domains together discards nothing. The record
  samples the core domain's ``down`` directly at ``clk_half`` edges, since ``clk_half`` rises with
  ``clk_core``. The dequeue takes no new PDU once ``down`` is up. On each link the quarter domain,
  seeing the core domain down, reads nothing more from the FIFO, and if a PDU is open it sends one
  closing beat, counted in ``CUT``. While the half domain sees the core domain down, the AXI4-Lite
  slave holds ``AWREADY`` and ``ARREADY`` low for the counters, the routing table and the
  partitions, and answers only the registers that live on ``clk_half``.
* ``rst_half_n``. The AXI4-Lite slave, the register bus and every register return to their reset
  values. The staging register has no reset, and the cut record is kept. The slave's readies and a
  pending response fall at the edge at which the half domain enters reset, and it raises no ready
  once the half domain's ``down`` is up. The
  top's core domain, seeing the half domain down, serves no table access and starts no new slot, so
  a request cut by the reset never reaches the table. Traffic goes on. Queued PDUs are sent under
  the reset scheduler settings, and ``CTRL.INGRESS_EN`` is clear after the reset, so the ingress
  stays closed until software sets it again.
* ``rst_quarter_n``. The links hold ``egress_valid`` low. The core domain, seeing the quarter
  domain down, clears the FIFO's write side, abandons the PDU that each bus was reading and
  releases its payload slot, and takes no PDU for a link that is down. Queued PDUs wait, still
  subject to their deadlines. The PDUs taken for a link and not yet started on it are counted in
  ``RESET_DROPS``. After the reset the frozen core copy of the open-PDU flag queues one closing
  beat into the FIFO once the core domain is up too, and the link sends it, counted in ``CUT``.

Every reset pin must stay low for at least 12 ``clk_core`` cycles. This length only has to make
sure that every domain samples the pin, because once a sequencer has sampled it, the quiesce, the
neighbours' notice, the reset and the release run from the sequencer and not from the pin. The
slowest sampling clock is ``clk_quarter``, whose edges are 4 core cycles apart and at most 7
during a re-phase. The pin is asynchronous, so an edge close to either end of the pulse may
sample it either way. A pulse of 7 + 4 + 1 = 12 core cycles contains at least two ``clk_quarter``
edges with a full core cycle of margin to both ends, whatever its phase. One such sample starts
the whole sequence, and the second is margin. The length also exceeds the bound of two quarter
cycles plus two core cycles that a reset with asynchronous assertion would need for its
synchronizers.

Floorplan
---------

The partition's height is set by its three SRAMs and its width by the cell area at 54%
utilization. An RM_IHPSG13_1P_256x64 is 784.48 x 118.78 um and an RM_IHPSG13_1P_256x48 is
596.48 x 118.78 um. Each has its signal pins spread along the whole of one long edge (the bottom
edge in R0) and its supply pins as Metal4 stripes across its full height. All three SRAMs stand
against the west edge of the core, and the logic fills the core east of them and between them.

From north to south the partition holds:

* the control region (input registers, enqueue, queue state, head registers, schedulers and the
  register slice), next to the north pins that feed it,
* the descriptor SRAM, mirrored with its pins up toward the control region,
* payload bank 0 with its pins down,
* the payload channel (write and read registers, header rewrite and the egress FIFOs),
* payload bank 1, mirrored with its pins up into the channel,
* a strip of rows for the link registers next to the south pins.

Every SRAM pin edge faces the logic that uses it, and no bus crosses an SRAM. The descriptor SRAM
is 188 um narrower than a payload bank, and that room east of it joins the control region.

No signal can cross an SRAM vertically, because its layout obstructs Metal1 and Metal3 over the
whole macro and leaves no Metal2 or Metal4 track clear over its height. Nets between the regions
therefore pass the banks east of them or in a channel of 45.6 um without rows between the die's
west edge and the core, past the west end of every SRAM. The core east of payload bank 0 has no
rows either, so that it carries only wires between the control region and the payload channel.

The three SRAMs take 3 x 118.78 = 356.3 um of the height and 257,211 um\ :sup:`2` of area. The
utilization, standard-cell area over core area less the SRAM footprints after routing, is 54%.
The core is 393 rows (1,485.54 um) tall, and its width ``W`` follows from the routed cell area
``A`` as ``W = (A / 0.54 + 257,211 um^2) / 1,485.54 um``. The first routed partition held
655,100 um\ :sup:`2` of cells, and with the refill copy of the write buffer and the repair
margins about 705,000 um\ :sup:`2` were expected, which gives a core of 1,052.16 um (2,192
sites). With the west channel and a margin of 5.28 um on the east, the partition's outline is
1,103.04 x 1,500.66 um. The partition of run record r13 holds 708,173 um\ :sup:`2` of cells
after routing, which fills this core to 54.23%. Exactly 54% would have needed a core 3.8 um (8
sites) wider. The RTL was frozen at commit 636c3c8, the refill copy of review case
S5, and this outline and the top's below hold from then on. A later RTL change needs a reason
from a report, a review or a failing test, and names it.

The top's outline is about 1.6:1. Its width is set by the row of four partitions on the south
edge, four outlines of 1,103.04 um with three plain channels of 40 um, and a strip of 35 um on
the west and east edges for the AXI4-Lite and scan pins and the core margin. That gives
4 x 1,103.04 + 3 x 40 + 2 x 35 = 4,602.16 um of width and 4,602.16 / 1.6 = 2,876.35 um of height. A
strip of rows between the partitions and the south edge holds the egress port buffers, and the
egress ports leave in bus order from west to east, each bus below its own partition. Above the
partitions runs the broadcast band with the four repeater stages, each just above its partition's
north pins.

The two table SRAMs face each other across the lookup channel at the die's centre line. SRAM 0
(``u_route_table.u_table_0``) stands at the north edge with its pins down, and SRAM 1 below it is
mirrored with its pins up, so bit ``i`` of both SRAMs lies at the same x and the entry registers
in the channel take bit ``i`` from either one over the same short distance. The ingress,
network-time and clock pins sit on the north edge next to SRAM 0, where the clock generator and
the root of the H-tree stand. AXI4-Lite enters on the west edge.

With partitions 1,500.66 um tall, about 1,300 um remain above them for the table SRAMs
(2 x 118.78 um), the lookup channel, the broadcast band and the top's own cells. The top
is sparse, because its outline is set by the partitions and the aspect ratio rather than by its
own logic. The longest broadcast wire runs from the broadcast register at the centre to the
repeater stage above ``u_egress_0`` or ``u_egress_3``, across about half the die's width, and it
has a whole core cycle.

Compact outline
~~~~~~~~~~~~~~~

The compact variant narrows the partition, since its width sets the top's width and the 1.6:1
outline then sets the top's height. Its smaller trees take about 54,000 um\ :sup:`2` less
than release 1.1's 723,956 um\ :sup:`2` of cells (1,845 ``sg13g2_buf_16`` of 45.4 um\ :sup:`2`
and 379 dummy loads, against about 1,360 ``sg13g2_buf_8`` of 23.6 um\ :sup:`2`), which leaves
about 669,000 um\ :sup:`2`. At 54% beside the SRAMs the core then needs
669,000 / 0.54 + 257,211 = 1,496,000 um\ :sup:`2`. The SRAMs keep their places against the
west channel, so the core's width less the payload banks' 784.48 um and their 10 um keep-out
is the east channel beside bank 0. The top's width is four partitions, three 40 um channels and
two 35 um strips, and its height the larger of 1.6:1 and the stack of the south strip, the
partition, the broadcast band, the two table SRAMs and the lookup channel (447.56 um with the
margins).

.. list-table:: Partition shapes at the same area
   :header-rows: 1

   * - Partition die width
     - Core
     - East channel at bank 0
     - Top
     - Top area
   * - 1,103.04 um (release 1.1)
     - 1,052.16 x 1,422 um
     - 258 um
     - 4,602 x 2,876 um, set by 1.6:1
     - 13.24 mm\ :sup:`2`
   * - 1,000 um
     - 949.12 x 1,576 um
     - 155 um
     - 4,190 x 2,619 um, set by 1.6:1
     - 10.97 mm\ :sup:`2`
   * - 900 um (chosen)
     - 849.12 x 1,727.46 um
     - 55 um
     - 3,790 x 2,369 um, set by 1.6:1
     - 8.98 mm\ :sup:`2`
   * - 850 um
     - 799.12 x 1,872 um
     - 5 um
     - 3,590 x 2,335 um, set by the stack
     - 8.38 mm\ :sup:`2`

A partition 1,000 um wide leaves the top above the 10 mm\ :sup:`2` goal. At 850 um the east
channel closes, and every net between the control region and the payload channel would have to
pass bank 0 in the west channel alone, which overflowed at release 1.1's first floorplan (run
record r04). The compact partition is therefore 900.00 x 1,742.58 um, with a core of 1,769
sites (849.12 um) and 457 rows (1,727.46 um) that starts 45.60 um in from the west edge, as
before. The data flow keeps release 1.1's order from north to south. The control region is
1,038 um tall, next to the north pins that bring the broadcast in, and the payload channel
between the banks is 218 um tall. With a control region of 1,000 um the channel was 259 um,
placement filled it with control logic as well, 363 nets crossed bank 0 against 208 on release
1.1, and global routing overflowed beside bank 0. At 218 um 180 nets cross it, and global
routing has no overflow (run records r31 and r32). The SRAMs' pin edges face their logic, and
the link strip of 98.28 um lies along the south pins, which leave in bus order. The channel of
55 um east of bank 0 has no rows, as before.

Power grid
----------

A partition has Metal1 rails, Metal5 straps and TopMetal1 straps, with its supply pins on
TopMetal1. Metal5 runs horizontally, so its straps cross the vertical Metal4 supply pins of each
SRAM. The top has TopMetal1 and TopMetal2 straps, joins each partition from TopMetal2 and carries
power on Metal5 only over its table SRAMs. Signals route on Metal1 to Metal5 at both levels.

Where a TopMetal2 line is wider than 5 um and runs beside another for more than 50 um, the two
keep 5 um apart (the kit's TM2.bR), in straps and rings alike.

The static IR drop is at most 3% on each rail. The drops of the two levels add, so the budget is
shared as 2% in a partition and 1% in the top, 24 mV and 12 mV of the 1.2 V supply. The top's
share is carried by the thick top metals from the feeds to each partition's pins, where wide
straps keep the drop small. The partition's share covers the thinner Metal5 and Metal1 down to
the cells, where most of the resistance lies. `Sizes and margins`_ gives the measured drops.

Timing budgets across the boundary
----------------------------------

Port budgets count from the mean clock arrival at the port registers, and every port is driven
by ``sg13g2_buf_4`` and loaded with 10 fF. The top's budgets are the customer's.

.. list-table:: Top-level port budgets, slow corner
   :header-rows: 1

   * - Interface
     - Clock
     - Period
     - Outside
     - Inside, after setup uncertainty
   * - ingress stream, ``net_time``
     - clk_core
     - 7.143 ns
     - 3.2 ns
     - 3.73 ns
   * - ``div_sync``
     - clk_core
     - 7.143 ns
     - 2.9 ns
     - 4.03 ns
   * - ``half_phase``, ``quarter_phase``
     - clk_core
     - 7.143 ns
     - 3.2 ns
     - 3.73 ns
   * - AXI4-Lite
     - clk_half
     - 14.286 ns
     - 7.9 ns
     - 5.96 ns
   * - egress links
     - clk_quarter
     - 28.571 ns
     - 14.3 ns
     - 13.41 ns

Behind an ingress or network-time pin stands a flop and nothing more, except the few gates that
feed ``ingress_ready`` from ``ingress_valid`` and ``ingress_last``, which the 3.73 ns covers.

A partition's budgets are the share of each cycle that the top uses outside it.

.. list-table:: Partition port budgets, slow corner
   :header-rows: 1

   * - Ports
     - Clock
     - Top's share
     - Partition's share, after setup uncertainty
     - Path in the top
   * - ``bc_*``, ``net_time_grid``
     - clk_core
     - 3.6 ns
     - 3.33 ns
     - repeater register just above the north pins, about 1.7 ns with the clock offset between
       the levels, given half the period
   * - ``bc_ready``
     - clk_core
     - 4.3 ns
     - 2.63 ns
     - up to 2.5 mm to the ingress at the north edge
   * - ``reg_*``
     - clk_half
     - 7.1 ns
     - 6.76 ns
     - up to 3.5 mm from the AXI4-Lite slave on the west edge, half the period each way
   * - ``egress_*``
     - clk_quarter
     - 16.3 ns
     - 11.41 ns
     - 14.3 ns outside the top plus about 1.3 ns for the port buffer and the south strip,
       rounded up to 2.0 ns

Inside each level the tightest fixed paths leave an SRAM. The table and payload SRAMs drive their
data 5.2 ns after the clock and the descriptor SRAM 5.3 ns after it, which leaves 1.7 ns and 1.6
ns of the core period, after uncertainty, for the wire to the capturing flop. Every SRAM output
is therefore captured by a register at its pins, with nothing in front of it.

Scan
----

Every flop is a scan flop. There are 18 chains: partition ``p`` holds chains ``4p`` to ``4p+3``,
and the top's own logic holds chains 16 and 17. The SRAMs' BIST ports are tied off, and the clock
gates are ``sg13g2_slgcp_1`` cells with their test enable on ``test_mode``. No chain ends on the
first stage of a synchronizer.

Queues per bus
--------------

``QUEUES_PER_BUS`` is set in the package ``pdr_pkg``. The plan is 8, and any integer from 4 to 16
is accepted. It is set once, after the first synthesis, to bring the partition nearest 18,000
cells. The ``ID`` and ``PART_ID`` registers report it.

It is 4. At the first synthesis (run record r01) the partition gave 49,102 cells at 8 queues
and 26,275 at 4, because the head registers, the deadline compare of every head and the deficit
logic grow with the number of queues. Four is the value nearest the plan, and the partition
stays above the plan at every accepted value.

Sizes and margins
-----------------

The plan's sizes came from the customer's estimates and from the requirements. This section
sets them against the latest whole runs, run record r23 for the partition and r24 for the top on
that partition, and gives the margin that each leaves. A figure that was not measured again on
them names the run before (r13 or r15). The figures are those of ``signoff``
(``runs/signoff.csv`` and the logs in ``runs/signoff/``) unless a make target is named. A figure
that no run measured is marked as such.

.. list-table:: Cells
   :header-rows: 1

   * - Level
     - Plan
     - Measured
     - Run
     - Against the plan
   * - top's own logic
     - 11,000
     - 3,222 synthesized
     - r15
     - 0.29 times
   * - partition, ``QUEUES_PER_BUS = 4``
     - 18,000
     - 36,302 synthesized; 28,198 logic cells and 5,370 registers after the ECO, buffers and
       ties aside
     - r21, r23
     - 2.02 times synthesized
   * - block, top and four partitions
     - 83,000 placed
     - 142,926 synthesized. The placed count of the final layouts was not recorded.
     - r13, r15
     - 1.72 times, synthesized

The top's own logic needs no more than the function listed under `Data flow`_, so its
difference from the plan stands. The partition is larger because of its queue engine (see
`Queues per bus`_). It gave 26,854 synthesized cells at run record r07, 34,926 at r13 and 36,302 at r21, after
the link reset fixes of design review finding P5. The
refill copy of review case S5, added between the two runs, was estimated at 4.9% more cells,
and the rest of that rise was not traced. Neither level was padded or cut to meet the plan, and
both pass the size check of ``signoff``. Placement adds tie cells, buffers, clock trees and hold
cells to the synthesized count. The only placed count on record is the top's own logic at run
record r06, 10,059 standard cells. The placed standard cells of the final layouts cover
212,379 um\ :sup:`2` at the top (r15) and 708,173 um\ :sup:`2` in each partition (r13),
3.05 mm\ :sup:`2` in all.

.. list-table:: Outlines and utilization
   :header-rows: 1

   * - Figure
     - Requirement or plan
     - Measured
     - Run
     - Margin
   * - partition outline
     - 54% utilization beside the three SRAMs, at most 1.66 mm\ :sup:`2` (die-area goal)
     - 1,103.04 x 1,500.66 um, 1.655 mm\ :sup:`2`
     - r13
     - 0.3% below the goal
   * - partition utilization, routed
     - 54%
     - 55.41% (``make utilization``)
     - r23
     - 1.41 points above, within the check's 2 points
   * - top outline
     - about 1.6:1, four partitions, three 40 um channels and two 35 um edge strips wide, at
       most 13.3 mm\ :sup:`2` (die-area goal)
     - 4,602.16 x 2,876.35 um, 1.60:1, 13.24 mm\ :sup:`2`
     - r15
     - 0.5% below the goal
   * - top's own cells
     - outline set by the partitions and the aspect ratio
     - 212,379 um\ :sup:`2`, 3.4% of the top's core outside the partitions and table SRAMs
     - r15
     - the top is sparse, so its cells set no size

The top's figure of 3.4% is derived from the core area of r15 (13.08 mm\ :sup:`2`) less four
partition outlines and the two table SRAMs.

The measured clock figures come from ``make clock-tree`` on the final layouts of r23 and r24,
with sign-off's extraction of both levels.

.. list-table:: Clock budgets, slow corner, func
   :header-rows: 1

   * - Figure
     - Budget
     - Measured (clk_core, clk_half, clk_quarter)
     - Margin
   * - insertion delay, clock port to any flop or SRAM clock pin
     - 5.1 ns
     - 4.423, 4.014, 4.182 ns
     - +0.68, +1.09, +0.92 ns
   * - skew of one clock across the four partitions
     - 0.7 ns
     - 0.556, 0.176, 0.380 ns
     - +0.14, +0.52, +0.32 ns
   * - skew between clk_core and a divided clock
     - 0.5 ns
     - 0.439 ns to clk_half, 0.501 ns to clk_quarter
     - +0.06, -0.001 ns

A partition clocks its registers within 0.519 ns of each other on ``clk_core``, 0.112 ns on
``clk_half`` and 0.344 ns on ``clk_quarter`` (r23 in r24, slow), against the plan's 0.3 ns. The
skew across the partitions is mostly that spread. The one miss, 1 ps over the budget, is
between the quarter reset synchronizer's output register and a ``clk_core`` register of the
enqueue unit, and stands in ``signoff/pending``. At typical and fast every clock budget is met,
and in ``shift`` the ``scan_clk`` insertion is 4.542 ns at slow and its spread across the
partitions 0.652 ns.

The port budgets under `Timing budgets across the boundary`_ follow from the requirements
alone: each is the period less the outside delay and 3% setup uncertainty, and a partition's
share is the period less the part that the top uses outside it. The partition's worst setup
path in r23 is met. Inside the partition, the clocks' separate trunks cost cross-clock paths
0.33 ns at slow and 0.13 ns at fast against the partition's own sign-off, because the derates
time one trunk late and the other early. The partition's timing ECO therefore repairs
cross-clock paths with 0.25 ns more setup and 0.10 to 0.15 ns more hold uncertainty
(``flow/constraints/pdr_egress_eco.sdc``), which its own sign-off does not read. Flat timing
across the hierarchy (``make flat-timing``, r23 and r24) then meets setup with +0.018 ns at
slow and misses hold by 0.004 ns at fast, on one scan input from a ``clk_quarter`` register into
a ``clk_half`` register, listed in ``signoff/pending``.

.. list-table:: Static IR drop, 3% of the 1.2 V supply in all
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - top
     - 1% (12 mV)
     - 0.093% (1.11 mV)
     - r24
   * - partition
     - 2% (24 mV)
     - 0.1145% (1.37 mV)
     - r23

The drops of the two levels add, so the block's worst drop is the partition's plus at most
0.093% from the top. ``signoff`` measures each level with ideal supplies at its own pins
(TopMetal2 at the top, TopMetal1 in the partition).
