# jaleo-pdr

jaleo-pdr is the PDU routing engine of a zonal gateway SoC, built in IHP SG13G2 with a 140 MHz
core clock. PDUs of up to 64 bytes enter on one 64-bit stream. The top level `pdr_top` looks
each PDU up in a 512-entry routing table (two 256x64 SRAMs) and broadcasts it to four copies of
the hardened egress partition `pdr_egress`. Each partition queues the PDU for up to four of its
buses in linked-list queues (two 256x64 payload banks and a 256x48 descriptor SRAM), schedules
each bus by deficit round-robin or time slots with CAN arbitration on the lowest identifier,
drops PDUs past their deadline, rewrites the header and sends the PDU on a 32-bit link at 35 MHz.

![Placed egress partition](runs/pictures/pdr_egress_placed.png)

The picture shows the placed partition (910 x 1,501 um, north up): the control region, the
descriptor SRAM, payload bank 0, the payload channel, payload bank 1 and the link strip, with
the SRAMs against the west edge and the Metal5 and TopMetal1 straps. It was drawn by
`scripts/layout_picture.py` from the placement of record r02.

**Status: not signed off.** The design has reached placement at both levels and has not been
routed to a clean layout or run through the whole sign-off. RTL freeze has not been declared.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 140 MHz (7.142857 ns), slow corner, 5% OCV, 3% setup uncertainty | partition placed WNS -0.977 ns; top placed WNS +0.282 ns (stand-in partition views) | runs r02, r03 |
| Sustained throughput | at most 8.0 core cycles per 64-byte PDU | 8.0 | signoff bench, commit "Set four queues per bus" |
| Enqueue latency | at most 10 core cycles, last word to eligible | 7 | same |
| Partition size | 18,000 cells planned, 36,000 ceiling | 23,886 standard cells at 4 queues per bus | run r01 |
| Top size | 11,000 cells of its own planned | 2,913 | run r01 |
| Partition utilization | 54% | 49.0% placed (outline sized for 54% routed) | run r02 |
| Insertion delay, skews, IR drop, DRC, LVS | see the specification | not measured yet | |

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

Each miss stands in `signoff/pending` or `tb/pending` with its figure.
