# jaleo-pdr

jaleo-pdr is the PDU routing engine of a zonal gateway SoC, built in IHP SG13G2 with a 140 MHz
core clock. PDUs of up to 64 bytes enter on one 64-bit stream. The top level `pdr_top` looks
each PDU up in a 512-entry routing table (two 256x64 SRAMs) and broadcasts it to four copies of
the hardened egress partition `pdr_egress`. Each partition queues the PDU for up to four of its
buses in linked-list queues (two 256x64 payload banks and a 256x48 descriptor SRAM), schedules
each bus by deficit round-robin or time slots with CAN arbitration on the lowest identifier,
drops PDUs past their deadline, rewrites the header and sends the PDU on a 32-bit link at 35 MHz.

![Routed top level](runs/pictures/pdr_top_routed.png)

The picture shows the routed top (4,602 x 2,876 um, north up): the four partitions in a row on
the south edge, the two table SRAMs at the north edge, the top's own logic around them, and the
TopMetal1 and TopMetal2 straps. It was drawn by `scripts/layout_picture.py` from the final DEF
of run record r15. `runs/pictures/pdr_egress_routed.png` shows the routed partition of run
record r13.

**Status: not signed off.** Both levels have been routed, streamed to GDS and run through
every check of `signoff`. The latest whole runs are r13 for the partition and r15 for the top,
on that partition. Both end in `SIGNOFF FAIL`, and every miss stands in `signoff/pending`. The
partition misses setup by 1.02 ns on 140 endpoints, after four rounds of timing ECO. At the
top, drc, lvs, IR drop, clocks and electrical pass, and one group of egress outputs misses
hold in scan shift by 0.085 ns.

**RTL freeze** was declared at commit 636c3c8 ("Copy a lone head's successor from the write
buffer; measure the S5 latency"). From then on, an RTL change needs a reason from a report, a
review or a failing test, and names it. No RTL change has been made since. The outlines that
the 54% utilization gave are 1,103.04 x 1,500.66 um for the partition and about 4,602 x
2,876 um for the top.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 140 MHz (7.142857 ns), slow corner, 5% OCV, 3% setup uncertainty | partition setup -1.023 ns on 140 endpoints (TNS -16.2 ns) after four ECO rounds; top met in func and shift | r13, r15 |
| Hold | met at every corner | partition -0.018 ns at fast on 2 link registers' scan inputs; top met in func, output hold -0.085 ns on 82 egress outputs in shift at slow | r13, r15 |
| Sustained throughput | at most 8.0 core cycles per 64-byte PDU | 8.0 | r13 (`bench`) |
| Enqueue latency | at most 10 core cycles, last word to eligible | 7 with an empty queue, 10 when the head ahead leaves in cycle 7 (review case S5) | r13 (`bench`, `+test=short`) |
| Mutants | 85% of 30 over all modules, 70% of 20 in control logic | partition 26 of 30 and 20 of 20; top 30 of 30 and 19 of 20 | r13, r15 |
| Coverage | 90% of lines and branches | passed at both levels | r13, r15 |
| Partition size | 18,000 cells planned, 36,000 ceiling | passed the size check | r13 |
| Partition utilization | 54% routed | 54.23% (`make utilization`) | r13 |
| Global routing | no overflow | 0 at both levels | r13, r15 |
| DRC, LVS, antennas | the kit's decks | pass at both levels; the top's drc takes the partition as a black box that passed its own run | r13, r15 |
| IR drop | 1% of the supply at the top, 2% in a partition | pass at both levels | r13, r15 |
| Clock-pin slew, port skew | 150 ps at typical; registers on port paths within 3% of the period of the mean | pass at both levels | r13, r15 |
| Insertion delay, skews | at most 5.1 ns; 0.7 ns across partitions; 0.5 ns between clk_core and a divided clock | func at slow: insertion up to 6.437 ns; clk_core across partitions 1.460 ns; clk_core to clk_half 1.183 ns, to clk_quarter 1.153 ns (`make clock-tree`) | r13, r15 |
| Flat timing across the hierarchy | no negative slack | setup -1.328 ns, hold -0.890 ns (`make flat-timing`, func, slow) | r13, r15 |
| Scan shift | every chain shifts | all 18 chains shift on the final netlists | `make scan-shift`, r13 and r15 netlists |
| Reset outputs | no control output unknown after reset | 11 control outputs known in the 64 core cycles after reset | `make reset-outputs`, r13 and r15 netlists |
| TopMetal2 spacing | 5 um where a line over 5 um wide runs beside another for over 50 um | least 5.0 um | `make topmetal2-spacing`, r15 |

## Using it

The tools are the ones installed on the build machine: OpenROAD-flow-scripts with the IHP
SG13G2 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed
off.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the landing checks: lock, bench and mutants, the partition through global placement with its flow and floorplan checks, and `signoff run --early` at both levels |
| `make ci-flow` | the partition through global placement, with the flow checks |
| `make egress-final`, `make top-final` | each level to GDS |
| `make egress-eco` | one timing ECO round on the routed partition, from sign-off's extraction |
| `make checks` | the project's own checks on sign-off's final netlists and parasitics |
| `make formal-mutants` | equivalence proofs of the partition's surviving mutants that no bench run can catch, with `make formal-mutants-bad` failing on a bad case |
| `make signoff` | `signoff run` on the partition and then the top, then every project check in both modes at both corners, with one summary in `build/summary/summary.txt` |
| `make handoff` | the hand-off views of both levels from the databases that `make signoff` judged, checked against them, with their manifest in `doc/integration.rst` |
| `make help` | every target |

The test command is `bash .ci/run`. It prints one line per step and closes with
`N passed, N failed`.

## Documents

- `doc/specification.rst`: the design, clocking, resets, floorplan and budgets.
- `doc/interface.rst`: ports and registers, with every figure that verification needs.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and what covers them.
- `runs/index.rst`: the runs table and one record per run that decided something, with the
  sign-off logs of the full runs under `runs/signoff/`.

## Open items

Each miss stands in `signoff/pending` with its figure, and each is still run. The main ones:

- Partition setup misses by 1.023 ns on 140 endpoints (TNS -16.2 ns) after four ECO rounds.
  Each round's repair reads the nets that it changes without their wires, so the next
  extraction finds long wires behind weak cells; the worst path now ends in two of them. From
  the fourth round on, the resizer also stops on nets that incremental global routing reaches
  only in part (`RSZ-0074`).
- The partition misses hold by 0.018 ns at fast on two scan inputs, and has 4 pins over the
  slew limit and 5 over capacitance at slow.
- At the top, 82 egress outputs miss output hold in scan shift by up to 0.085 ns at slow. The
  flow times the functional mode alone, where these ports count from the partitions'
  `clk_quarter` pins.
- The clock-tree targets are not met: the partition's own `clk_core` tree spreads by about
  1 ns, from the control region to the link registers at its south edge, and the top's trunk
  adds about 3 ns of insertion. Flat timing across the hierarchy misses setup and hold inside
  the partitions, where the top's clock offsets meet the partition's own spread.
- Two reset cases left a PDU without a closing beat or uncounted (a core and a quarter reset
  together, and a quarter reset alone). The RTL now closes both, with the new `RESET_DROPS`
  counters, and the bench run `+test=reset,reset_cut` shows them closed at every beat, under
  each reset, each pair of resets and all three.

The checks that the project writes itself, because `signoff` does not make them, are the scan
shift simulation, the four-state reset simulation, the clock insertion, skew and slew script,
flat timing across the hierarchy, the TopMetal2 spacing check, the routed utilization, the
flow check, the floorplan and scan targets check, the antenna areas of the partition's abstract
and the hand-off views' check. Each has a make target and a bad input
under `tests/cases/` on which it was seen to fail. The static IR drop that the first full pass
called for is measured by `signoff`'s own `ir` check, so the project has no script of its own
for it.
