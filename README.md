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
of run record r28. `runs/pictures/pdr_egress_routed.png` shows the routed partition of the same
run.

**Status: release 1.0 is made on run r27, and run r28 after it passes `make signoff` as a
whole.** In release 1.0 both levels are signed off and pass `signoff run --release`, and two
project checks and two mutants were open. The release record is run r27
(`runs/r27_release_clean_clone.rst`): `make signoff` and `make handoff` from a clean clone at
commit 1cf73c9, on an empty build folder. The partition `pdr_egress` ends in `SIGNOFF PASS` (29
checks passed, setup +0.028 ns, hold +0.052 ns, no drc fault), and the top `pdr_top`, built on
its views, ends in `SIGNOFF PASS` (30 checks passed, setup +0.173 ns, hold +0.068 ns, clock-pin
slew 138.12 ps, no drc fault). `signoff run --release` on the same layouts ends in `SIGNOFF
PASS` at the partition (30 checks) and at the top (31 checks). On r27 the project's
flat-timing check missed hold by 0.014 ns on one scan input inside a partition, and its
clock-tree check read 0.521 ns against 0.5 between `clk_core` and `clk_quarter` inside one
partition, so `make signoff` as a whole failed; one partition survivor and one top survivor of
the mutant draws were neither caught nor proved.

**After the release: closure.** Commit f67847e is release 1.0. The commits on main after it
add a hold pass to the partition's ECO (for the scan hops out of `clk_quarter`) and give the
top's `clk_core` trunk a trim buffer and the table SRAMs more hold margin in the flow. Run
record r28 (`runs/r28_closure_hold_pass.rst`) is `make signoff` at commit 6cd6121, on r27's
partition build with the hold pass added: both levels end in `SIGNOFF PASS` (partition setup
+0.028 ns and hold +0.052 ns, top setup +0.169 ns and hold +0.032 ns), and every project check
passes, so `make signoff` passes as a whole (flat hold +0.031 ns at fast, `clk_core` to
`clk_quarter` 0.449 ns). `make handoff` built and checked the 24 views of r28. r28 was not run
from a clean clone, so it is not a release; both its levels pass `signoff run --release` (30
and 31 checks). Top
survivors 95 and 98 have since been proved equivalent (`make formal-mutant-free_slot_low`, `make
formal-mutant-link_count_zero`), which leaves partition survivor 8 as the one open mutant.

**RTL freeze** was declared at commit 636c3c8 ("Copy a lone head's successor from the write
buffer; measure the S5 latency"). After it, the RTL changed only for the two reset cases of
design review finding P5 (commits up to 5b972b5, "Withdraw any data beat that a core reset
finds waiting"), each change naming the bench miss that called for it. The outlines that the
54% utilization gave are 1,103.04 x 1,500.66 um for the partition and about 4,602 x 2,876 um
for the top.

## Targets and results

Every figure comes from run record r28 (`make signoff` at commit 6cd6121; summary in
`runs/signoff/r28_summary.txt`), unless the row names another run. Release 1.0's figures are
those of r27 (`runs/signoff/r27_summary.txt`).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 140 MHz (7.142857 ns), slow corner, 5% OCV, 3% setup uncertainty | partition setup +0.028 ns; top setup +0.169 ns (func, slow) | r28 |
| Hold | met at every corner | partition +0.052 ns; top +0.032 ns (fast) | r28 |
| Sustained throughput | at most 8.0 core cycles per 64-byte PDU | 8.0 | r23 (`bench`) |
| Enqueue latency | at most 10 core cycles, last word to eligible | 7 with an empty queue, 10 when the head ahead leaves in cycle 7 (review case S5) | r23 (`bench`, `+test=short`) |
| Mutants | 85% of 30 over all modules, 70% of 20 in control logic | partition 86.7% and 100%; top 100% and 95% | r28 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 99.7% | r28 |
| Partition size | 18,000 cells planned, 36,000 ceiling | 36,302 synthesized; 28,198 logic cells and 5,370 registers after the ECO; passed the size check | r23 |
| Partition utilization | 54% routed | 55.44% (`make utilization`) | r28 |
| Global routing | no overflow | 0 at both levels | r28 |
| DRC, LVS, antennas | the kit's decks | partition: 0 drc faults, lvs and antennas pass; top: 0 drc faults, lvs (with the partition inside) and antennas pass; `--release` passes at both levels on r27 | r28 |
| IR drop | 1% of the supply at the top, 2% in a partition | partition 0.1145% (1.37 mV); top 0.095% (1.14 mV) | r28 |
| Clock-pin slew, port skew | 150 ps at typical; registers on port paths within 3% of the period of the mean | partition 111.0 ps and 0.464 ns; top 138.83 ps and 0.184 ns (r24 read 232.98 ps at one routing-table register) | r28 |
| Insertion delay, skews | at most 5.1 ns; 0.7 ns across partitions; 0.5 ns between clk_core and a divided clock | insertion up to 4.523 ns (func) and 4.637 ns (shift) at slow; across partitions at most 0.579 ns (scan_clk, slow); clk_core to clk_half 0.384 ns, to clk_quarter 0.449 ns at slow, fast within budget (`make clock-tree`; r27 read 0.521 ns to clk_quarter) | r28 |
| Flat timing across the hierarchy | no negative slack | setup +0.040 ns (func, slow); hold +0.031 ns (func) and +0.030 ns (shift) at fast (`make flat-timing`; r27 read -0.014 ns) | r28 |
| Scan shift | every chain shifts | all 4 partition chains and all 18 top chains shift | `make scan-shift`, r28 |
| Reset outputs | no control output unknown after reset | 11 control outputs known in the 64 core cycles after reset | `make reset-outputs`, r28 |
| TopMetal2 spacing | 5 um where a line over 5 um wide runs beside another for over 50 um | every line beside a wide one keeps 5.0 um (least 5.34 um on r26) | `make topmetal2-spacing`, r28 |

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

Release 1.0 is commit f67847e, whose README says so. It holds the design, flows and constraints of
commit 1cf73c9 (later commits up to the release change records, documents, pending rows and
the proof of top survivor 95, not the design or its flows) and the layouts of run record r27:

| Item | Where |
| --- | --- |
| Hand-off views of both levels: GDS (the top's merged with the partitions and table SRAMs), LEF with antenna areas, Liberty at slow, typical and fast, Verilog with and without supplies, SPEF at each corner, SDC of `func` and `shift` | built by `make handoff`; each file, its generator and its SHA-256 are in the manifest of `doc/integration.rst` at that commit (on main it now lists r28's views) |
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

Each miss stands in `signoff/pending` with its figure, and each is still run. What is open:

- Partition survivor 8 of the sign-off's mutant draw is neither killed nor proved equivalent.
  The head length invariant that its proof assumes (`make formal-invariant-head_length`) times
  out after an hour, which counts as a failure. Two inductions on the flat partition with
  invariants of bus 3's linked lists did not converge either, and neither did pdr after ABC's
  sequential simplification, on a tighter cut set or with cuts per instance that keep only
  bus 3's queues, the descriptor store and what feeds bus 3's refills, 2,177 latches against
  6,326 (`signoff/pending` gives the figures). Top
  survivor 98 (design review F6) is proved equivalent: `make formal-mutant-link_count_zero`
  proves by induction, with its auxiliary invariants, that no start without a take finds the
  link's count at zero (134 to 143 s). Top survivor 95 of r27's draw is proved equivalent on
  the partition under the top's header spacing (`make formal-mutant-free_slot_low`, 1,323 s on
  one thread).
- Run r28, which closes the two project-check misses of release 1.0 (flat hold -0.014 ns and
  0.521 ns from `clk_core` to `clk_quarter` on r27), is not a release: it started from r27's
  partition build. Both its levels pass `signoff run --release` (30 and 31 checks). A release
  of it needs `make signoff` and `make handoff` from a clean clone (400 minutes on r27).
- The latest top-level register sees `scan_clk` 4.637 ns after the port at slow on r28: within
  the specification's 5.1 ns, but over the 4.6 ns that the closure plan keeps as spare. Its
  local tree, not the trunk, sets the figure.
- Inside a partition `clk_quarter` reaches its latest register 2.409 ns after the pin at slow
  (r28's view), over the 2.3 ns that the closure plan gives a partition; the whole insertion
  of `clk_quarter` is at most 4.191 ns, within the specification's 5.1 ns.
- Each partition clocks its `clk_core` registers within about 0.52 ns of each other (r28),
  against the about 0.3 ns that the closure plan aims at (design review P2, partly closed). The
  skews that the specification limits pass.

The checks that the project writes itself, because `signoff` does not make them, are the scan
shift simulation, the four-state reset simulation, the clock insertion, skew and slew script,
flat timing across the hierarchy, the TopMetal2 spacing check, the routed utilization, the
flow check, the floorplan and scan targets check, the antenna areas of the partition's abstract
and the hand-off views' check. Each has a make target and a bad input
under `tests/cases/` on which it was seen to fail. The static IR drop that the first full pass
called for is measured by `signoff`'s own `ir` check, so the project has no script of its own
for it.
