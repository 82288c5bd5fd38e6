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
of run record r10. `runs/pictures/pdr_egress_routed.png` shows the routed partition of run
record r09.

**Status: not signed off.** Both levels have been routed, streamed to GDS and run through
every check of `signoff`: the partition in run record r09 and the top in run record r11,
whose drc found no marker once the fill rows were cut to where the top's cells stand. Both
ended in `SIGNOFF FAIL`, and the misses stand in `signoff/pending`. The largest is a setup
miss of 1.6 ns in the partition on the copy path that the RTL's last change added.

**RTL freeze** was declared at commit 636c3c8 ("Copy a lone head's successor from the write
buffer; measure the S5 latency"). From then on, an RTL change needs a reason from a report, a
review or a failing test, and names it. The outlines that the 54% utilization gave are
1,103.04 x 1,500.66 um for the partition and about 4,602 x 2,876 um for the top.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 140 MHz (7.142857 ns), slow corner, 5% OCV, 3% setup uncertainty | partition setup -1.628 ns, 879 endpoints (sign-off, after one ECO round); top -0.673 ns on 2 endpoints | r09, r10 |
| Hold | met at every corner | partition met in func, output hold -0.382 ns on `reg_rdata` in shift; top output hold -0.050 ns on `scan_out[13]` | r09, r10 |
| Sustained throughput | at most 8.0 core cycles per 64-byte PDU | 8.0 | r09 (`bench`) |
| Enqueue latency | at most 10 core cycles, last word to eligible | 7 with an empty queue, 10 when the head ahead leaves in cycle 7 (review case S5) | r09 (`bench`, `+test=short`) |
| Mutants | 85% of 30 over all modules, 70% of 20 in control logic | partition 26 of 30 and 20 of 20; top 30 of 30 and 19 of 20 | `signoff --only mutants`, commit b853be4 |
| Coverage | 90% of lines and branches | passed at both levels | r09, r10 |
| Partition size | 18,000 cells planned, 36,000 ceiling | passed the size check (26,854 cells at the first pass) | r07, r09 |
| Partition utilization | 54% routed | 53.70% (`make utilization`) | r09 |
| Global routing | no overflow | 0 at both levels | r09, r10 |
| DRC, LVS, antennas | the kit's decks | partition drc, lvs and antenna pass; top drc (no marker, with the partition as a black box that passed its own run), lvs and antenna pass | r09, r11 |
| IR drop | 1% of the supply | partition passes; top 1.54% VDD, 1.10% VSS, in the three rows next to the partitions' north edge | r09, r11 |
| Insertion delay, skews | at most 5.1 ns; 0.7 ns across partitions; 0.5 ns between clk_core and a divided clock | clk_core 5.869 ns, clk_half 5.806 ns, clk_quarter 5.793 ns; clk_core across partitions 1.632 ns; clk_core to clk_half 1.154 ns, to clk_quarter 1.571 ns (`make clock-tree`, func, slow) | r09, r10 |
| Flat timing across the hierarchy | no negative slack | setup -1.834 ns, hold -1.298 ns (`make flat-timing`, func, slow) | r09, r10 |
| Scan shift | every chain shifts | all 18 chains shift on the final netlists | `make scan-shift`, r09 and r10 netlists |
| TopMetal2 spacing | 5 um where a line over 5 um wide runs beside another for over 50 um | least 5.34 um | `make topmetal2-spacing`, r10 |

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

- Partition setup misses by 1.628 ns on 879 endpoints after one ECO round. The worst paths
  run from the write buffer to the head registers through the copy that answers review case
  S5, and the ECO's setup repair trusted the estimate of the nets that it had changed.
- The partition's three clock trees are not built to one latency: the register bus's
  `clk_half` registers are clocked about 0.8 ns ahead of the mean, which breaks the port skew
  and output hold in shift mode. Eleven clock pins exceed 150 ps of slew.
- The top's IR drop is over 1% in the three rows next to the partitions' north edge, whose
  rails had no via up to TopMetal1 (fixed in the grid for the next top). On the final layouts, clock insertion reaches 5.87 ns against 5.1
  and clk_core's skew across the partitions 1.63 ns against 0.7, and flat timing misses setup
  by 1.83 ns and hold by 1.30 ns. One partition pin lost its diode to legalization.
- Two reset cases leave a PDU without a closing beat or uncounted.

The checks that the project writes itself, because `signoff` does not make them, are the scan
shift simulation, the four-state reset simulation, the clock insertion, skew and slew script,
flat timing across the hierarchy, the TopMetal2 spacing check, the routed utilization, the
flow check and the floorplan and scan targets check. Each has a make target and a bad input
under `tests/cases/` on which it was seen to fail. The static IR drop that the first full pass
called for is measured by `signoff`'s own `ir` check, so the project has no script of its own
for it.
