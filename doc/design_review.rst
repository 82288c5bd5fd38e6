Design review
=============

The plan was reviewed before design work against the customer requirements alone, by working
concrete cases through it and recomputing its budgets. Each finding below is a fault shown by
such a case. Findings R1 to R10 come from the review of the architecture and S1 to S5 from a
second review of the plan. F6 comes from reading the mutants of the first full sign-off pass.
The table gives the failing case, its severity, the change made to the design and the testbench
run (``+test=NAME``) or other check that covers it. Every bench run named here passes on the
RTL in the sign-off bench check. A cover marked "not yet run" is planned or written but has no
result yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - One-word PDUs A and B are sent back to back. With a registered ``ingress_ready`` that is
       already high, B is accepted in cycle 1 and waits inside the top until A's slot ends, so
       it becomes eligible 14 cycles after its last word against the bound of 10.
     - high
     - The ``ingress_ready`` flop is fed from the ``ingress_valid`` and ``ingress_last`` pins,
       so ready falls in the cycle after a last word and no PDU waits inside the top.
     - ``+test=short`` (one-word PDU behind PDUs of one to eight words) and ``+test=workload``,
       both reporting ``enqueue_latency_cycles``, 7 cycles
   * - R2
     - 64-byte PDUs sent round-robin to the four buses of one partition fill its queues within
       about 600 cycles, because four links drain only half a word per core cycle. The ingress
       then falls to 16 cycles per PDU or drops half.
     - medium
     - Eight cycles per PDU is specified only within the links' capacity, the sustained
       workload is 64-byte unicast spread over all sixteen buses, and the excess is dropped at
       the reference caps and counted.
     - ``+test=workload`` (``cycles_per_pdu``, 8.0) and ``+test=overload`` (drop counters
       against the model)
   * - R3
     - Fixed descriptor rings of ``256 / (4 x QUEUES_PER_BUS)`` entries hold only 4 descriptors
       at 16 queues, so a burst of seven PDUs to one queue overflows with 60 payload slots free.
       At 7 queues a ring of 9.14 entries cannot be built.
     - medium
     - Each bus's 64 descriptor entries form linked lists with a pre-allocated tail entry and a
       free list. An enqueue is one write and a refill one read, for any value from 4 to 16.
     - ``+test=multicast`` (burst of 16 PDUs to one queue). The bench also passed with the
       package set to 4 and to 16 queues in a build outside the sign-off runs.
   * - R4
     - With ``egress_ready[0]`` held low under uniform traffic, bus 0 holds all 64 payload slots
       of partition 0 after about 8,200 cycles. Buses 1 to 3 then lose every PDU, or all sixteen
       buses stop if the partition drops ``bc_ready``.
     - high
     - Each bus holds at most ``CONFIG.CAP`` payload references (reset 16). A copy past the cap
       is dropped and counted, so a bus below its cap always finds a slot and ``bc_ready`` falls
       only in a reset.
     - ``+test=backpressure`` (other buses keep delivering, cap drops counted)
   * - R5
     - No reset clears the table SRAMs. A PDU with ID 5 accepted before software writes entry 5
       leaves on whatever buses the power-up contents name, and the four-state simulation shows
       unknown egress outputs.
     - high
     - ``CTRL.INGRESS_EN`` (reset 0) keeps ``ingress_ready`` low until software has loaded the
       table, and an entry with its valid bit clear or an empty bitmap drops its PDU, counted in
       ``INGRESS_INVALID``.
     - ``+test=axi`` (PDUs offered before the enable, invalid entries). ``make
       reset-outputs``, a four-state simulation of the final netlists of both levels with the
       kit's SRAM models, finds the top's 11 control outputs known in the 64 core cycles after
       reset, ``ingress_ready`` and the egress links' valid, last and abort among them (run
       record r28).
   * - R6
     - ``rst_core_n`` alone during a routing-table write lets the AXI4-Lite slave complete the
       write with OKAY while the entry is lost. A core reset in the middle of a PDU on bus 3
       clears only the FIFO's write side, so the link replays stale words or stops without
       ``egress_last`` and the controller joins two PDUs.
     - high
     - Every domain that exchanges data with a domain in reset receives its ``down`` signal.
       The AXI4-Lite slave holds ``AWREADY`` and ``ARREADY`` low for addresses whose logic is in
       reset, and a PDU cut on a link ends with a closing beat, counted in ``CUT``.
     - ``+test=reset`` (each reset alone in mid-traffic, an AXI4-Lite access during a core reset
       and in the first cycle after each reset)
   * - R7
     - Entry 300's budget changes from 0x0FFF to 0x1000 across the 32-bit boundary. Between the
       two AXI4-Lite writes, lookups of PDU 300 see 0x0000 or 0x1FFF, and the bitmap tears
       against the identifier the same way.
     - medium
     - The low word fills a staging register and the high word commits the whole entry in one
       SRAM write. A read of the low word captures the whole entry for the read of the high
       word.
     - ``+test=axi`` (an entry rewritten while its PDU ID streams, checked against the model)
   * - R8
     - The descriptor kept bits 33:10 of a 48-bit sum, so a PDU could leave up to 1,023 ns late.
       A head waiting 10 s behind a link held off read as 7.2 s early after the modulo wrap and
       was sent late without being counted.
     - medium
     - The top rounds the creation time up to the 1,024 ns grid before adding the budget. Every
       head is checked in every cycle, whatever its link or eligibility, so the 18-bit stored
       deadline is exact within ``2^17`` units.
     - ``+test=deadline`` (grid edge, remaining lifetime, wrap of the stored field, link held off
       past the largest budget)
   * - R9
     - The descriptor SRAM reads in 5.3 ns, so a popped queue has no head for a cycle or more.
       With queue 0 holding identifiers 0x010 and 0x011 and queue 1 holding 0x100, the bus sends
       0x010, then 0x100 ahead of 0x011. A refill ahead of a pending multicast write to the same
       entry reads a stale descriptor.
     - high
     - A bus makes no offer while any non-empty queue waits for its head. A refill of an entry
       that is still in the write buffer takes the descriptor from the buffer (see S5).
     - ``+test=sched`` (refilled head with the lowest identifier) and ``+test=multicast``
       (multicast into a queue holding one descriptor), both against the model's order
   * - R10
     - The entry had 17 bits of rewrite fields, but the payload slot holds exactly 64 bytes and
       the 48-bit descriptor was full, so a queued PDU reached the dequeue without them.
     - high
     - The broadcast register writes the 16-bit rewrite field over the spent PDU ID in word 0,
       and the dequeue builds the header from it, the descriptor's identifier and the remaining
       lifetime. A 256x64 descriptor SRAM was not taken, because the requirements fix a 256x48.
     - Every run, whose scoreboard checks each outgoing header against the model
   * - S1
     - An egress FIFO is empty with both pointers at 5 when ``rst_core_n`` alone falls just
       before a ``clk_quarter`` edge. The pointer clears asynchronously, the quarter flops
       capture a mix of old and new bits, and the link sends stale words before the
       synchronized notice arrives. Table address flops clearing in the SRAM's setup window can
       corrupt an entry that no reset restores.
     - high
     - Each domain samples its reset pin on its own clock, so assertion is synchronous. Its
       neighbours see ``down`` and stop every transfer with it during a quiesce period of 16, 4
       or 2 of its cycles before its logic resets. The minimum reset length is 12 core cycles.
     - ``+test=reset_min`` (minimum-length resets alone and together, from a random start, in
       each core cycle of a quarter period) and ``+test=reset``
   * - S2
     - The AXI4-Lite interconnect divides its own 70 MHz clock, one core edge after the block's.
       Its data arrives 7.14 + 7.9 = 15.04 ns after the block's edge, which captures at 14.29
       ns, so handshakes are missed or doubled. The egress links fail the same way.
     - high
     - The ``half_phase`` and ``quarter_phase`` outputs mark the core cycles that end with a
       divided edge, beside their interfaces, with a 3.2 ns output budget. The divided clocks
       rise exactly three core edges after the edge that samples ``div_sync``.
     - ``+test=div_sync`` (pulses in and out of phase, with the phase outputs checked against the
       rule in every cycle)
   * - S3
     - Words 0 to 2 of a 64-byte PDU have been sent when ``rst_core_n`` alone is asserted. After
       the reset, word 3 is taken as a header, its payload bits index the routing table, and
       words 3 to 7 leave as a PDU on the wrong buses.
     - high
     - A PDU open at the ingress when a core reset closes it is recorded on ``clk_half``. After
       the release the top discards words up to and including the first ``ingress_last`` and
       counts the PDU in ``INGRESS_CUT``. A half reset alone keeps the record, and only a reset
       of both domains together drops it.
     - ``+test=reset`` (core reset cutting an ingress PDU, and one between PDUs),
       ``+test=reset_min`` and ``+reset_half`` after ``+test=reset,reset_cut`` (half resets
       after, with and inside the core reset)
   * - S4
     - The controller has accepted 15 of the 16 beats of a 64-byte PDU when a core reset clears
       the FIFO. The closing ``egress_last`` lands on beat 16, so the length matches the header
       and the PDU is forwarded as good with its last four bytes wrong.
     - high
     - Each link has ``egress_abort``, which is high only on the closing beat of a cut PDU. The
       open-PDU flag is kept in both the core and the quarter domain, so either can close the
       PDU when the other is reset. The core copy and the owed closing beat are cleared only
       while the core and half domains are both down, so a core reset that overlaps a quarter
       reset keeps them, and a closing beat loaded from the FIFO holds the link open until it
       is taken. Each link counts the PDUs taken for it and not yet started, and a quarter
       reset drops them into ``RESET_DROPS(b)``. A data beat still offered when the link sees a
       core reset is withdrawn, and an open PDU then gets its closing beat: a first beat taken
       after the reset joined its PDU to the next one (a directed simulation of one partition),
       and a last beat taken after it closed a cut PDU as whole (``+test=reset_cut``). The
       interface specification, Resets of an egress link, gives what the controller sees.
     - ``+test=reset,reset_cut``, after ``+test=reset`` in one run: PDUs of 8, 1 and 8 words on
       all sixteen links are cut at every beat from 0 to 18 with the controllers holding ready
       low, and at beats 1 to 28 with the links running, under each reset alone, each pair and
       all three. It checks each controller's beats, the time of the closing beat, ``CUT``,
       ``RESET_DROPS`` and that a quarter reset counts every PDU once. The quarter reset alone
       or with the half reset and the joint core and quarter reset pass since the first fix. A
       core reset alone or with the half reset failed at a first beat and at a held last beat
       until those beats were withdrawn, and passes since. ``+test=reset_min`` also ends every
       cut PDU with an abort beat.
   * - S5
     - 64-byte PDU A and one-word PDU B go to all four buses of one partition, and each target
       queue holds one PDU. Queued behind A's four descriptor writes, B's writes end in cycle
       12, so the refill of the queue that empties in cycle 7 reads in cycle 13 and B becomes
       eligible in cycle 14 against the bound of 10.
     - high
     - A write buffer of eight entries holds descriptor writes. When a PDU is queued behind a
       lone descriptor, its queue notes the buffer slot of its write, and when that head leaves
       the next one is copied from the slot. It is eligible three cycles after the pop, so a
       head that leaves by cycle 7 gives cycle 10.
     - ``+test=short``: the head ahead of B is dropped on its deadline while B's write waits,
       swept over cycles 3 to 8 after B's last word on all four buses and four clock phases,
       with B measured from its first beat on an idle link (at most 10 up to cycle 7). Every
       copy that nothing else delays is also held to 10 cycles in the workload and short runs.
       On the RTL before the copy, the sweep read 11 to 16 cycles.
   * - F6
     - Five mutants survived every bench run of the first full pass: the link's ``space`` flag and
       the queue engine's ``ev_enqueued`` never reset, an inverted node of the enqueue's
       free-slot search, bit 1 of a deficit sum stuck at 1 in bus 3's comparison after a
       quantum (partition survivors 6, 11, 10 and 8, run record r13), and a link that zeroes
       its data while the quarter domain goes down (top survivor 96, r15). Each was argued
       equivalent or unseen, and none was tested or proved. On the RTL with the links' reset
       fix, the top's draw left two more in the link's count of PDUs taken and not started: a
       take in the cycle of a start counted as a take alone (top survivor 97), and the count
       stepped down from zero on a start with no take (top survivor 98).
     - low
     - No design change. The interface specification states that the link outputs change
       only with a beat or when the quarter logic enters reset, and the bench checks that on
       every link in every run. Survivors 6, 10 and 11 are proved equivalent on the partition's
       RTL by induction (``make formal-mutants``): 6 and 11 are registers whose readers are reset
       with them, and 10 changes a slot choice that only a header in the next cycle would use,
       which the top never sends (proved on the top's RTL: headers at least 8 cycles apart).
       Top survivor 95 of run record r27 inverts only the low input of that node's found bit,
       in ``u_egress_1``, and is proved the same way on the partition.
       Survivor 8 changes the comparison only for a head length whose low bits are not binary
       11. Every descriptor is written with 111 there, so it is equivalent unless a queue names
       an entry that no descriptor was written to, which no proof yet excludes. Survivor 98
       changes the count only if a link's controller takes the first beat of a PDU that the
       link never counted, which no test can cause if the count is right.
     - ``+test=backpressure,link_hold`` catches survivors 96 and 97. It resets the whole design
       with a PDU open on buses 7 and 15 in each quarter phase, takes a PDU for every link as
       the controller takes the first beat of the one ahead, and then requires that a quarter
       reset with every link idle leaves ``RESET_DROPS`` unchanged. ``make formal-mutants``
       proves 6, 10, 11, top survivor 95 and top survivor 98, and ``make formal-mutants-bad``
       fails on a counter that is never reset, on a header gap of 9 cycles, on survivor 8's
       proof without its assumption and on a wrong claim of each invariant named next. ``make
       formal-mutant-link_count_zero`` proves 98 equivalent by induction: after a reset of all
       three domains, no start without a take finds the count at zero. Survivor 8 stays open in
       ``signoff/pending``, because ``make formal-mutant-deficit_bit`` proves it only under a
       head length invariant that ``make formal-invariant-head_length`` has not proved within
       its hour. It stayed undecided with ABC's sequential simplification ahead of pdr, with a
       tighter cut set, with cuts per instance that leave bus 3's queues and the descriptor
       store (2,177 latches, frame 29 of pdr in the hour on commit 90a0b0f), and in an
       induction over ghost lists of bus 3's entries. On commit
       9fbda94 the sign-off mutant check scores the partition's draw 26 of 30 and 20 of 20 in
       control logic, with 8, 10, 11 and the ``space`` flag (now numbered 19) left, and the
       top's draw 30 of 30 and 19 of 20, with 98 left. Run record r29 scores the same, with
       partition survivors 8, 10, 11 and 19 and top survivor 98 left.

Findings from the first full pass
---------------------------------

Findings P1 to P7 come from reading the first full pass, run records r13 (partition) and r15
(top). They are covered by a run or a check on the layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - The top's clocks were built by the stock tree builder, which cut wires at 500 um and
       delayed whole divided trees with up to 20 ``sg13g2_buf_16``. At the slow corner in
       ``func`` the insertion reached 6.437 ns against 5.1 ns, one clock spread 1.460 ns across
       the partitions against 0.7 ns, and ``clk_core`` and a divided clock stood 1.183 ns apart
       against 0.5 ns (r13, r15).
     - high
     - ``flow/pdr_top/trunk.tcl`` builds one trunk per clock from its gate to the four
       partitions' pins, with seven ``sg13g2_buf_16`` at mirrored positions and equal segments
       on Metal4 and Metal5 at twice the minimum width and spacing (specification, Clock
       trunks). The tree builder builds only the top's local trees, and delay cells ahead of
       each tap replace the whole-tree delay buffers.
     - ``make top-trunk`` read the pins at 1.65 to 1.83 ns at slow, within 0.041 ns of each
       other for one clock (r18). The runs down to the centre now carry one buffer more for
       ``clk_core`` and one fewer for ``clk_quarter``, because the partition clocks its
       divided clocks' registers later than ``clk_core``'s (run record r24). ``make
       clock-tree`` on r23 and r24 passes insertion (at most 4.542 ns) and every skew at slow,
       typical and fast in both modes but one: ``clk_core`` to ``clk_quarter`` read 0.501 ns
       at slow in ``func`` (0.521 ns on r27). A trim buffer after ``clk_core``'s gate now moves
       that clock 0.1 ns later at slow, and ``make clock-tree`` on r28 passes every figure in
       both modes at slow and fast: insertion at most 4.637 ns, skew across partitions at most
       0.579 ns, ``clk_core`` to ``clk_half`` 0.384 ns and to ``clk_quarter`` 0.449 ns.
   * - P2
     - The partition's ``clk_core`` tree spread by about 1 ns, from the control region to the
       link registers, with leaf buffers up to 1,140 um from their registers, and its three
       trees reached the pin at 2.36, 2.06 and 1.93 ns (r13).
     - high
     - The link FIFO entries are kept south of payload bank 1, so that only the write bus
       passes the SRAM, the clock gates are placed at their registers' centroid before the
       tree, and the tree step delays ``clk_half`` and ``clk_quarter`` to ``clk_core``'s mean
       latency (run record r17, experiments e3 and e4).
     - Partly closed. The ECO of run record r23 moves clock pins over 0.15 ns of slew at slow
       to a near leaf net of their own tree instead of splitting them, which took the quarter
       reset synchronizer's first stage from 1,138 um to 64 um of its driver and the latest
       ``clk_core``, ``clk_quarter`` and link output registers 0.12 to 0.15 ns earlier. On r23
       and r24 at slow in ``func`` each partition clocks its registers within 0.519 ns
       (``clk_core``), 0.112 ns (``clk_half``) and 0.344 ns (``clk_quarter``), and the skew of
       one clock across the partitions is at most 0.556 ns (``make clock-tree``). The
       ``clk_core`` tree still spreads more than the 0.3 ns aimed at.
   * - P3
     - The partition missed setup by 1.023 ns on 140 endpoints (r13), where the tree's
       database had read about zero. Placement and global-route estimates read 0.6 to 1.5 ns
       better than extraction, and each ECO round repaired nets that it could not see routed.
     - high
     - ``flow/lib/wire_rc.tcl`` gives the estimates the resistance and capacitance that
       sign-off's extraction has per layer and cut (run record r16). The ECO times each of up
       to four passes on an extraction of its own routed result, made as sign-off makes it.
     - Closed at the partition's sign-off (r23: slack 36 of 36 items, clocks 16 of 16). The
       round now gives every weak driver of a slow net on a near-failing path a stronger drive,
       and repairs cross-clock paths with 0.25 ns more setup and 0.10 to 0.15 ns more hold
       margin for the top's trunks; a final pass on the round's result mends what the round
       routed again. Flat timing across the hierarchy met setup (+0.018 ns at slow) and missed
       hold by 0.004 ns at fast on one scan input (r23 and r24, ``make flat-timing``; -0.014 ns
       on r27). A hold pass after the final pass now repairs the scan hops out of
       ``clk_quarter`` with 0.10 ns more margin, and on r28 flat timing meets setup (+0.040 ns
       at slow) and hold (+0.031 ns at fast) in both modes at both corners.
   * - P4
     - The egress links' budgets at the top counted from each partition's ``clk_quarter`` pin,
       not from the link registers' arrival as every other port does, which hid the
       partition's insertion from the outputs' hold. 82 egress outputs missed hold in
       ``shift`` by 0.085 ns (r15).
     - medium
     - ``flow/constraints/pdr_top_links.sdc`` takes the reference of each egress port from the
       link register nearest the registers' mean arrival, read through the partition's view.
       The integration notes, Port timing, state that reference.
     - Sign-off of the top on r22 (slack group, ``func`` and ``shift`` at both corners).
   * - P5
     - A quarter reset alone, and a core and a quarter reset together, left a PDU open on its
       link without a closing beat or a PDU taken for the link uncounted.
     - high
     - See S4. The interface specification, Resets of an egress link, gives what the
       controller sees, and the RTL follows it since commit 5b972b5.
     - ``+test=reset,reset_cut`` cuts a PDU at every beat, the one before the last among them,
       under each reset and each pair of resets (S4).
   * - P6
     - Four partition mutants and one top mutant survived the bench, with an argument in place
       of a test.
     - medium
     - Tests for the survivors that a bench run can kill, and proofs by induction for those
       that are equivalent (F6).
     - See F6.
   * - P7
     - The partition's LEF abstract carries no antenna values. The top's antenna check in r15
       skipped every one of the 180 partition inputs, so a top-level wire into a partition
       could break the kit's ratio with no check reporting it.
     - medium
     - ``make egress-views`` adds to each pin of the abstract the gate area that its net
       reaches inside the partition and the diffusion area of its drivers and diodes, read
       from the cells' LEF on the routed layout. For the r13 layout the 180 inputs reach
       32.29 um2 of gate in all. Two inputs (``bc_prio[1:0]``) reach no gate and state 0.
     - ``make egress-antennas`` compares every signal pin of the abstract with the layout, and
       ``make egress-antennas-bad`` shows it failing on an abstract without the gate area of
       ``bc_valid``. With these areas put into the r15 top's database, ``check_antennas``
       judges 712 partition input pins (the 178 that reach a gate in each partition) and finds
       no violation. The top of run record r28 is built on an abstract with these areas, and
       sign-off's antenna check there finds no violation and no longer notes the partition's
       inputs as not checked for want of gate area, as it did on r15.
