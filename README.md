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
of run record r37. `runs/pictures/pdr_egress_routed.png` shows the routed partition of the same
run.

**Status: the design of this commit is signed off at both levels on run r37, and it is release
1.2.** Run r37 (`runs/r37_clean_clone.rst`) is `make signoff` from a clean clone of commit
4fb1d50 on an empty build folder: the partition ends in `SIGNOFF PASS` (28 checks, setup
+0.027 ns, hold +0.052 ns), the top in `SIGNOFF PASS` (29 checks, setup +0.108 ns, hold
+0.017 ns), and every project check passes. `make handoff` built the hand-off views from the
databases that it judged, and `signoff run --release` ends in `SIGNOFF PASS` at the partition
(29 checks) and at the top (30 checks). In these runs `signoff`'s `lock` check had no locked
limits beside the clone to compare and stood as not applicable; `signoff run --only lock` from
the same clone with them in place passed at both levels.

**RTL freeze** was declared at commit 636c3c8 ("Copy a lone head's successor from the write
buffer; measure the S5 latency"). After it, the RTL changed only for the two reset cases of
design review finding P5 (commits up to 5b972b5, "Withdraw any data beat that a core reset
finds waiting") and for the reset repairs of commit fa11b72, each change naming the bench miss
that called for it. The outlines that the
54% utilization gave are 1,103.04 x 1,500.66 um for the partition and about 4,602 x 2,876 um
for the top.

**Compact variant, toward release 2.0.** `VARIANT=compact` builds a second flow beside the
default one in `build/compact`, with its own settings (`flow/pdr_egress/compact`, `flow/pdr_top/compact`)
and sign-off configurations (`signoff/pdr_egress_compact.toml`, `signoff/pdr_top_compact.toml`),
which add goals on power and the top's die area. Its clock trees have no `sg13g2_buf_16` and
no dummy load, and its partition is narrower and taller, to shrink the top below 10 mm2
(specification, Clock trees of the compact variant and Compact outline). It is not signed off:
run records r30 to r35 give what it reached. Its partition (900.00 x 1,742.58 um) routes with no
overflow, and the top placed on it is 3,790.00 x 2,368.75 um (8.98 mm2). r32's compact
partition, judged again with the record in r34, ends `SIGNOFF PASS` (29 checks, its power
goals included), with 28.99 mW on sign-off's workload, 10.67 mW of it in the clock network,
against release 1.1's 39.71 and 21.38 mW, and setup +0.013 ns. Its trees miss the
specification's 0.7 ns of `clk_core` skew across the partitions (1.086 ns, in a flat clock check
that then stopped on an error), and the top's lvs on it found an open in a clock trunk net
(r34). The flow now adds port buffers, sizing by load and padding of early subtrees after the
tree builder (r35: `clk_core` spread 0.304 ns at the tree step, against 0.602 ns), which no
routed partition has yet. It reads the same RTL and constraints as the default flow, but its
runs r30 to r35 were made on the RTL before the reset repairs. Without `VARIANT`, every target
builds and judges the default flow, that of releases 1.1 and 1.2.

## Targets and results

The table gives the figures of the design of this commit. Every figure comes from run record r37
(`make signoff` from a clean clone; summary in `runs/signoff/r37_summary.txt`), unless the row
names another run. Release 1.1's figures are those of r29 (`runs/signoff/r29_summary.txt`), and
release 1.0's those of r27 (`runs/signoff/r27_summary.txt`).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 140 MHz (7.142857 ns), slow corner, 5% OCV, 3% setup uncertainty | partition setup +0.027 ns; top setup +0.108 ns (func, slow) | r37 |
| Hold | met at every corner | partition +0.052 ns; top +0.017 ns (fast) | r37 |
| Sustained throughput | at most 8.0 core cycles per 64-byte PDU | 8.0 | r23 (`bench`); sign-off's bench on r37 reads 8.0 |
| Enqueue latency | at most 10 core cycles, last word to eligible | 7 with an empty queue, 10 when the head ahead leaves in cycle 7 (review case S5) | r23 (`bench`, `+test=short`); sign-off's bench on r37 reads 7 to 10 |
| Mutants | 85% of 30 over all modules, 70% of 20 in control logic | partition 86.7% and 100%; top 100% and 95% | r37 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 99.7% | r37 |
| Partition size | 18,000 cells planned, 36,000 ceiling | 36,302 synthesized; 28,198 logic cells and 5,370 registers after the ECO; passed the size check | r37 |
| Partition utilization | 54% routed | 55.44% (`make utilization`) | r37 |
| Global routing | no overflow | 0 at both levels | r37 |
| DRC, LVS, antennas | the kit's decks | partition: 0 drc faults, lvs and antennas pass; top: 0 drc faults, lvs (with the partition inside) and antennas pass; `--release` passes at both levels | r37 |
| IR drop | 1% of the supply at the top, 2% in a partition | partition 0.1145% (1.37 mV); top 0.135% (1.62 mV) | r37 |
| Clock-pin slew, port skew | 150 ps at typical; registers on port paths within 3% of the period of the mean | partition 112.19 ps and 0.468 ns; top 76.28 ps and 0.180 ns | r37 |
| Insertion delay, skews | at most 5.1 ns; 0.7 ns across partitions; 0.5 ns between clk_core and a divided clock | insertion up to 4.258 ns (func) and 4.373 ns (shift) at slow; across partitions at most 0.551 ns (scan_clk, slow); clk_core to clk_half 0.363 ns, to clk_quarter 0.429 ns at slow, fast within budget (`make clock-tree`) | r37 |
| Flat timing across the hierarchy | no negative slack | setup +0.040 ns (func, slow); hold +0.025 ns (func and shift) at fast (`make flat-timing`) | r37 |
| Scan shift | every chain shifts | all 4 partition chains and all 18 top chains shift | `make scan-shift`, r37 |
| Reset outputs | no control output unknown after reset | 11 control outputs known in the 64 core cycles after reset | `make reset-outputs`, r37 |
| TopMetal2 spacing | 5 um where a line over 5 um wide runs beside another for over 50 um | every line beside a wide one keeps 5.0 um | `make topmetal2-spacing`, r37 |

## Using it

The tools are the ones installed on the build machine: OpenROAD-flow-scripts with the IHP
SG13G2 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed
off.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the landing checks: lock, bench, coverage and mutants, the partition through global placement with its flow and floorplan checks, and `signoff run --early` at both levels |
| `make ci-flow` | the partition through global placement, with the flow checks |
| `make egress-final`, `make top-final` | each level to GDS |
| `make egress-eco` | one timing ECO round on the routed partition, from sign-off's extraction |
| `make checks` | the project's own checks on sign-off's final netlists and parasitics |
| `make formal-mutants` | proofs of the surviving mutants that no bench run can catch, with `make formal-mutants-bad` failing on a bad case |
| `make signoff` | `signoff run` on the partition and then the top, then every project check in both modes at both corners, with one summary in `build/summary/summary.txt` |
| `make handoff` | the hand-off views of both levels from the databases that `make signoff` judged, checked against them, with their manifest in `doc/integration.rst` |
| `make clock-census`, `make clock-gate-activity` | clock cells, nets, gating, latency and a power estimate of one database, and the clock gates' enable duty in the bench's workload |
| `make signoff VARIANT=compact` | the same flow and sign-off for the compact variant, in `build/compact` |
| `make help` | every target |

The test command is `bash .ci/run`. It prints one line per step and closes with
`N passed, N failed`. Both levels' bench, coverage and mutants run in the background beside the
flow, and their logs are kept in `build/ci/`. The run holds itself to 14 processors, and
`CI_THREADS` sets another count.

## Documents

- `doc/specification.rst`: the design, clocking, resets, floorplan and budgets.
- `doc/interface.rst`: ports and registers, with every figure that verification needs.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and what covers them.
- `runs/index.rst`: the runs table and one record per run that decided something, with the
  sign-off logs of the full runs under `runs/signoff/`.

## Hand-off

The hand-off views of this commit come from the layouts of run record r37, built from a clean
clone of commit 4fb1d50 (design, flows and constraints of commit 74be5f3; the commits after it
change records, documents and pending rows only):

| Item | Where |
| --- | --- |
| Hand-off views of both levels: GDS (the top's merged with the partitions and table SRAMs), LEF with antenna areas, Liberty at slow, typical and fast, Verilog with and without supplies, SPEF at each corner, SDC of `func` and `shift` | built by `make handoff`; each file, its generator and its SHA-256 are in the manifest of `doc/integration.rst` |
| Sign-off | `runs/signoff/r37_pdr_egress.log`, `r37_pdr_top.log`, `r37_release_pdr_egress.log`, `r37_release_pdr_top.log` (all `SIGNOFF PASS`) |
| Project checks | `runs/signoff/r37_summary.txt` (`make signoff: PASS`) |
| Integration notes, interface, specification | `doc/integration.rst`, `doc/interface.rst`, `doc/specification.rst` |

To rebuild it, clone the repository with `build` an empty folder, run `make signoff-build
NUM_CORES=8`, then `make signoff NUM_CORES=8 SIGNOFF_JOBS=8` and `make handoff`. In r37 the
partition took 155 minutes and `make signoff` 184 (the top's build included) on eight threads,
beside the release runs. Then run `signoff run --release signoff/pdr_egress.toml --out
build/release/pdr_egress` and, once it has passed, the same for `signoff/pdr_top.toml` with
`--out build/release/pdr_top`: the top takes the partition as a black box only on a passed
release report of the partition's own, and checks its inside otherwise. On r37 they took 80 and
73 minutes on six jobs each. At both levels the release's drc notes that the kit's extra rules
were not run (a release of over 10,000 cells) and that density was not checked.

No ECO script or metal patch is kept apart from the flow: the partition's ECO round, final pass
and hold pass and the top's trunk trim are stages of the flow, which each build runs on its own
layout, and no earlier layout's script or patch has been removed from the tree.

## Releases

- Release 1.2 is the design of this commit, on the layouts of run record r37 (a clean clone of
  commit 4fb1d50, with the design, flows and constraints of commit 74be5f3). The status above
  and `runs/r37_clean_clone.rst` give its figures.
- Release 1.1 is commit ffe98be, on the layouts of run record r29 (design, flows and constraints
  of commit f900c94), made from a clean clone by the commands above (302 minutes on eight
  threads, then `signoff run --release` in 61 and 49 minutes on six jobs each). Partition:
  `SIGNOFF PASS` (29 checks), setup +0.028 ns, hold +0.052 ns. Top: `SIGNOFF PASS` (30
  checks), setup +0.169 ns, hold +0.032 ns, clock-pin slew 138.83 ps. Every project check
  passes (flat setup +0.040 ns at slow, flat hold +0.029 ns at fast, `clk_core` to
  `clk_quarter` 0.448 ns), and `signoff run --release` passes at both levels (30 and 31
  checks). Its README, manifest and logs (`runs/signoff/r29_*`) stay as they were at that
  commit; check that commit out to rebuild it.
- Release 1.0 is commit f67847e, on the layouts of run record r27 (design and flows of commit
  1cf73c9), kept in the same way (`runs/signoff/r27_*`). Both levels end in `SIGNOFF PASS` and
  pass `signoff run --release`, but two project checks miss on it: flat hold by 0.014 ns on one
  scan input inside a partition, and 0.521 ns against 0.5 between `clk_core` and `clk_quarter`
  inside one partition.

## Open items

Each miss stands in `signoff/pending` with its figure, and each is still run. What is open:

- Partition survivor 8 of the sign-off's mutant draw is neither killed nor proved equivalent.
  The head length invariant that its proof assumes (`make formal-invariant-head_length`) times
  out after an hour, which counts as a failure. Two inductions on the flat partition with
  invariants of bus 3's linked lists did not converge either, and neither did pdr after ABC's
  sequential simplification, on a tighter cut set or with cuts per instance that keep only
  bus 3's queues, the descriptor store and what feeds bus 3's refills, 2,177 latches against
  6,326 (`signoff/pending` gives the figures). Top
  survivor 98 (design review F6; survivor 99 of r37's draw) is proved equivalent: `make formal-mutant-link_count_zero`
  proves by induction, with its auxiliary invariants, that no start without a take finds the
  link's count at zero (134 to 143 s). Top survivor 95 of r27's draw is proved equivalent on
  the partition under the top's header spacing (`make formal-mutant-free_slot_low`, 1,323 s on
  one thread).
- Inside a partition `clk_quarter` reaches its latest register 2.414 ns after the pin at slow
  (r37's view; 2.409 ns on r29's and r36's), over the 2.3 ns that the closure plan gives a partition; the whole
  insertion of `clk_quarter` is at most 4.144 ns (r37), within the specification's 5.1 ns. The tree step
  delays `clk_quarter` to `clk_core`'s mean latency (run record r17), and the link registers
  then spread over about 0.34 ns behind it.
- Each partition clocks its `clk_core` registers within 0.520 ns of each other (r37; 0.519 ns on r29 and r36),
  against the about 0.3 ns that the closure plan aims at (design review P2, partly closed). On
  r28's partition, read alone at slow, most registers arrive between 1.9 and 2.1 ns after the
  pin and about 380 (dequeue, counters, link and read-data registers) up to 0.33 ns later.
  Two changes have narrowed it from about 1 ns on r13: the clock gates placed at their
  registers' centroid with the link FIFO kept clear of a payload SRAM (r17), and the ECO's
  moves of slow clock pins to near leaf nets (r23). The skews that the specification limits
  pass.

The compact variant (toward release 2.0) is open as a whole: no run has yet taken both its
levels through `make signoff`, and its partition has not been rebuilt with the clock steps of
run record r35. Before those steps, r32's partition clocks its `clk_core` registers 1.759 to
2.767 ns after the pin at slow (r35), and the flat clock check fails `clk_core`'s skew across
the partitions at 1.086 ns against 0.7 ns. At the tree step with them, `clk_core` arrives 1.954
to 2.258 ns, `clk_half` 2.064 to 2.185 ns and `clk_quarter` 2.027 to 2.387 ns, still over the
plan's 2.3 ns. The divided clocks are still brought to `clk_core` by delay stages
(`sg13g2_buf_8`) rather than by the tree's structure. The top's lvs on r32's layouts found an
open in the clock trunk net `trunk_core_pair_1_net` (r34), not yet looked into.

The checks that the project writes itself, because `signoff` does not make them, are the scan
shift simulation, the four-state reset simulation, the clock insertion, skew and slew script,
flat timing across the hierarchy, the TopMetal2 spacing check, the routed utilization, the
flow check, the floorplan and scan targets check, the antenna areas of the partition's abstract
and the hand-off views' check. Each has a make target and a bad input
under `tests/cases/` on which it was seen to fail. The static IR drop that the first full pass
called for is measured by `signoff`'s own `ir` check, so the project has no script of its own
for it.
