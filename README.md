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
of run record r26. `runs/pictures/pdr_egress_routed.png` shows the routed partition of run
record r23.

**Status: release 1.0.** Both levels are signed off and pass `signoff run --release`; two
project checks and two mutants are still open. The release record is run r27
(`runs/r27_release_clean_clone.rst`): `make signoff` and `make handoff` from a clean clone at
commit 1cf73c9, on an empty build folder. The partition `pdr_egress` ends in `SIGNOFF PASS` (29
checks passed, setup +0.028 ns, hold +0.052 ns, no drc fault), and the top `pdr_top`, built on
its views, ends in `SIGNOFF PASS` (30 checks passed, setup +0.173 ns, hold +0.068 ns, clock-pin
slew 138.12 ps, no drc fault). `signoff run --release` on the same layouts ends in `SIGNOFF
PASS` at the partition (30 checks) and at the top (31 checks). The project's flat-timing check
misses hold by 0.014 ns on one scan input inside a partition, and its clock-tree check reads
0.521 ns against 0.5 between `clk_core` and `clk_quarter` inside one partition, so `make
signoff` as a whole fails; one partition survivor and one top survivor of the mutant draws are
neither caught nor proved. Every miss stands in `signoff/pending`.

**After the release.** Commit f67847e is release 1.0. The commits on main after it change the
partition's ECO (a hold pass for the scan hops out of `clk_quarter`) and the top's flow (a trim
buffer on the `clk_core` trunk, more hold margin into the table SRAMs) to close the two
project-check misses; their run, r28, is not yet recorded, and the figures above are r27's.
Top survivor 98 has since been proved equivalent by induction (`make
formal-mutant-link_count_zero`), which leaves partition survivor 8 as the one open mutant.

**RTL freeze** was declared at commit 636c3c8 ("Copy a lone head's successor from the write
buffer; measure the S5 latency"). After it, the RTL changed only for the two reset cases of
design review finding P5 (commits up to 5b972b5, "Withdraw any data beat that a core reset
finds waiting"), each change naming the bench miss that called for it. The outlines that the
54% utilization gave are 1,103.04 x 1,500.66 um for the partition and about 4,602 x 2,876 um
for the top.

## Targets and results

Every figure comes from run record r27 (`make signoff` from a clean clone at commit 1cf73c9;
summary in `runs/signoff/r27_summary.txt`), unless the row names another run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 140 MHz (7.142857 ns), slow corner, 5% OCV, 3% setup uncertainty | partition setup +0.028 ns; top setup +0.173 ns (func, slow) | r27 |
| Hold | met at every corner | partition +0.052 ns; top +0.068 ns (fast) | r27 |
| Sustained throughput | at most 8.0 core cycles per 64-byte PDU | 8.0 | r23 (`bench`) |
| Enqueue latency | at most 10 core cycles, last word to eligible | 7 with an empty queue, 10 when the head ahead leaves in cycle 7 (review case S5) | r23 (`bench`, `+test=short`) |
| Mutants | 85% of 30 over all modules, 70% of 20 in control logic | partition 86.7% and 100%; top 100% and 90% | r27 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 99.7% | r27 |
| Partition size | 18,000 cells planned, 36,000 ceiling | 36,302 synthesized; 28,198 logic cells and 5,370 registers after the ECO; passed the size check | r23 |
| Partition utilization | 54% routed | 55.41% (`make utilization`) | r27 |
| Global routing | no overflow | 0 at both levels | r27 |
| DRC, LVS, antennas | the kit's decks | partition: 0 drc faults, lvs and antennas pass; top: 0 drc faults, lvs (with the partition inside) and antennas pass | r27 |
| IR drop | 1% of the supply at the top, 2% in a partition | partition 0.1145% (1.37 mV); top 0.093% (1.11 mV) | r27 |
| Clock-pin slew, port skew | 150 ps at typical; registers on port paths within 3% of the period of the mean | partition 111.1 ps and 0.464 ns; top 138.12 ps and 0.197 ns (r24 read 232.98 ps at one routing-table register) | r27 |
| Insertion delay, skews | at most 5.1 ns; 0.7 ns across partitions; 0.5 ns between clk_core and a divided clock | insertion up to 4.426 ns (func) and 4.545 ns (shift) at slow; across partitions at most 0.546 ns (clk_core, slow); clk_core to clk_half 0.455 ns, to clk_quarter 0.521 ns at slow (fails), fast within budget (`make clock-tree`) | r27 |
| Flat timing across the hierarchy | no negative slack | setup +0.003 ns (func, slow); hold -0.014 ns at fast in func and shift on one scan input (`make flat-timing`) | r27 |
| Scan shift | every chain shifts | all 4 partition chains and all 18 top chains shift | `make scan-shift`, r27 |
| Reset outputs | no control output unknown after reset | 11 control outputs known in the 64 core cycles after reset | `make reset-outputs`, r27 |
| TopMetal2 spacing | 5 um where a line over 5 um wide runs beside another for over 50 um | every line beside a wide one keeps 5.0 um (least 5.34 um on r26) | `make topmetal2-spacing`, r27 |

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
| `make formal-mutants` | proofs of the surviving mutants that no bench run can catch, with `make formal-mutants-bad` failing on a bad case |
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

## Release 1.0

Release 1.0 is the commit whose README says so. It holds the design, flows and constraints of
commit 1cf73c9 (later commits up to the release change records, documents, pending rows and
the proof of top survivor 95, not the design or its flows) and the layouts of run record r27:

| Item | Where |
| --- | --- |
| Hand-off views of both levels: GDS (the top's merged with the partitions and table SRAMs), LEF with antenna areas, Liberty at slow, typical and fast, Verilog with and without supplies, SPEF at each corner, SDC of `func` and `shift` | built by `make handoff`; each file, its generator and its SHA-256 are in the manifest of `doc/integration.rst` |
| Sign-off | `runs/signoff/r27_pdr_egress.log`, `r27_pdr_top.log`, `r27_release_pdr_egress.log`, `r27_release_pdr_top_rerun.log` (all `SIGNOFF PASS`) |
| Project checks | `runs/signoff/r27_summary.txt` |
| Integration notes, interface, specification | `doc/integration.rst`, `doc/interface.rst`, `doc/specification.rst` |

To rebuild it, clone the repository with `build` an empty folder, run `make signoff-build
NUM_CORES=8`, then `make signoff NUM_CORES=8 SIGNOFF_JOBS=8` and `make handoff`; in r27 this took
400 minutes on eight threads. Then run `signoff run --release signoff/pdr_egress.toml --out
build/release/pdr_egress` and, once it has passed, the same for `signoff/pdr_top.toml` with
`--out build/release/pdr_top`: the top takes the partition as a black box only on a passed
release report of the partition's own, and checks its inside otherwise.

## Open items

Each miss stands in `signoff/pending` with its figure, and each is still run. The main ones:

- Flat timing across the hierarchy misses hold by 0.014 ns at fast (r27; 0.006 ns on r26) on
  the scan input of one `clk_half` register fed from a `clk_quarter` register in partition 2
  (`make flat-timing`), and `clk_core` to `clk_quarter` reads 0.521 ns (r27; 0.516 ns on r26)
  against 0.5 at slow between two registers of partition 1, whose `clk_core` tree spreads
  about 0.52 ns from its pin (`make clock-tree`). Both lie inside the partition, whose tree and
  ECO were not changed after r23.
- Two mutants, partition survivor 8 and top survivor 98 (design review F6), were neither
  killed nor proved equivalent at the release. The head length invariant that survivor 8's
  proof assumes (`make formal-invariant-head_length`) times out after an hour, which counts as
  a failure. Top survivor 98 is now proved equivalent: `make formal-mutant-link_count_zero`
  proves by induction, with its auxiliary invariants, that no start without a take finds the
  link's count at zero (143 s, 160 s of processor time). Top survivor 95 of r27's draw, which
  r26's draw did not leave, is proved equivalent on the partition under the top's header
  spacing (`make formal-mutant-free_slot_low`, 1,323 s on one thread).
The checks that the project writes itself, because `signoff` does not make them, are the scan
shift simulation, the four-state reset simulation, the clock insertion, skew and slew script,
flat timing across the hierarchy, the TopMetal2 spacing check, the routed utilization, the
flow check, the floorplan and scan targets check, the antenna areas of the partition's abstract
and the hand-off views' check. Each has a make target and a bad input
under `tests/cases/` on which it was seen to fail. The static IR drop that the first full pass
called for is measured by `signoff`'s own `ir` check, so the project has no script of its own
for it.
