# jaleo-pdr

jaleo-pdr is the PDU routing engine of a zonal gateway SoC, built in IHP SG13G2 with a 140 MHz
core clock. PDUs of up to 64 bytes enter on one 64-bit stream. The top level `pdr_top` looks
each PDU up in a 512-entry routing table (two 256x64 SRAMs) and broadcasts it to four copies of
the hardened egress partition `pdr_egress`. Each partition queues the PDU for up to four of its
buses in linked-list queues (two 256x64 payload banks and a 256x48 descriptor SRAM), schedules
each bus by deficit round-robin or time slots with CAN arbitration on the lowest identifier,
drops PDUs past their deadline, rewrites the header and sends the PDU on a 32-bit link at 35 MHz.

![Placed top level](runs/pictures/pdr_top_placed.png)

The picture shows the placed top (3,820 x 2,388 um, 1.6:1, north up): the four partitions in a
row on the south edge, the two table SRAMs at the north edge, and the TopMetal1 and TopMetal2
straps. It was drawn by `scripts/layout_picture.py` from the top's placement on the placed
partition's views. `runs/pictures/pdr_egress_placed.png` shows one placed partition.

**Status: not signed off.** Both levels are placed, and the partition has clock trees and a
clean global route, but neither level has a detailed route, a GDS or a whole `signoff run`. RTL freeze has not been declared. The open items are listed below.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 140 MHz (7.142857 ns), slow corner, 5% OCV, 3% setup uncertainty | partition WNS -0.55 ns placed, 0.000 ns after the tree with hold met; top +0.282 ns placed (stand-in partition views) | runs r03, r04, r05 |
| Sustained throughput | at most 8.0 core cycles per 64-byte PDU | 8.0 | `signoff --only bench`, commit "Catch the surviving mutants" |
| Enqueue latency | at most 10 core cycles, last word to eligible, empty queue | 7 | same |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 30 of 30, 19 of 20 | `signoff --only mutants`, same commit |
| Coverage | 90% of lines and branches | passed | `signoff --only coverage`, commit "Set four queues per bus" |
| Partition size | 18,000 cells planned, 36,000 ceiling | 23,886 standard cells at 4 queues per bus | run r01 |
| Top size | 11,000 cells of its own planned | 2,913 | run r01 |
| Partition utilization | 54% routed | 60.4% after the clock tree | run r05 |
| Global routing | no overflow | partition 0 gcells after the west channel (1,307 before) | runs r04, r05 |
| Insertion delay | at most 5.1 ns | clk_core 5.227 ns, placement-estimated parasitics (`make clock-tree`) | trees of run r04 and the top's trial |
| Skew across partitions | at most 0.7 ns | 0.978 ns (same estimate) | same |
| Skew between clk_core and a divided clock | at most 0.5 ns | 1.571 ns to clk_half, 1.236 ns to clk_quarter (same estimate) | same |
| Scan shift, four-state reset | every chain shifts, no unknown control output | 18 chains pass; 11 outputs known after reset (tree databases) | `make scan-shift`, `make reset-outputs` |
| TopMetal2 spacing | 5 um where a line over 5 um wide runs beside another for over 50 um | least 5.34 um | `make topmetal2-spacing` on the top's tree database |
| IR drop, DRC, LVS, antennas, sign-off timing | the locked limits | not run: no routed layout | |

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
| `make help` | every target |

The test command is `bash .ci/run`. It prints one line per step and closes with
`N passed, N failed`.

## Documents

- `doc/specification.rst`: the design, clocking, resets, floorplan and budgets.
- `doc/interface.rst`: ports and registers, with every figure that verification needs.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and what covers them.
- `runs/index.rst`: the runs table and one record per run that decided something.

## Open items

Each miss stands in `signoff/pending` with its figure, and each is still run. The main ones:

- No level has been detail-routed, streamed to GDS or run through the whole `signoff run`. The
  partition's global route is clean since run r05, and the first full pass is the next work.
- Clock insertion and skews, flat hold at the partition boundary and the partition's
  utilization miss their targets on the trees built so far (placement-estimated figures).
- One review case (S5 in the design review) is over the latency bound by reasoning, and two
  reset cases leave a PDU without a closing beat or uncounted.
- The partition has 23,886 cells at four queues per bus against a plan of 18,000, and the top
  2,913 of its own against 11,000. Neither was padded or cut.

The checks that the project writes itself, because `signoff` does not make them, are the scan
shift simulation, the four-state reset simulation, the clock insertion, skew and slew script,
flat timing across the hierarchy, the TopMetal2 spacing check, the routed utilization, the
flow check and the floorplan and scan targets check. Each has a make target and a bad input
under `tests/cases/` on which it was seen to fail.
