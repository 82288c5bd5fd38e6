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
of run record r22. `runs/pictures/pdr_egress_routed.png` shows the routed partition of run
record r21.

**Status: not signed off.** The latest whole run is `make signoff` of run records r21
(partition) and r22 (top, on r21's views), at commit 72d0703, from an empty build folder.
Both levels end in `SIGNOFF FAIL`, and every miss stands in `signoff/pending`. The
partition's timing ECO lost the router's minimum-area patches, which gave 45,127 DRC faults;
the fix, extracting each ECO pass in a session of its own, gave the same timing and a clean
routing check on the same routed database (r21, variant `ecofix`), but has not been through a
whole run. The partition misses setup by 0.094 ns on 6 endpoints. At the top, setup and
hold are met (the slack group failed only on a pending row that the run had closed), and
clocks, electrical, routing and antennas pass; the trunk buffers' supply pins were left
unconnected (grid, IR drop), which a flow fix closes on the same database, and LVS cannot
judge the partition inside it until the partition passes its own run. The project's clock
and flat-timing checks now pass insertion everywhere and still miss several skews by up to
0.59 ns and flat setup and hold by up to 0.231 ns.

**RTL freeze** was declared at commit 636c3c8 ("Copy a lone head's successor from the write
buffer; measure the S5 latency"). After it, the RTL changed only for the two reset cases of
design review finding P5 (commits up to 5b972b5, "Withdraw any data beat that a core reset
finds waiting"), each change naming the bench miss that called for it. The outlines that the
54% utilization gave are 1,103.04 x 1,500.66 um for the partition and about 4,602 x 2,876 um
for the top.

## Targets and results

Every figure comes from run records r21 and r22 (`make signoff` at commit 72d0703) unless the
row names another run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 140 MHz (7.142857 ns), slow corner, 5% OCV, 3% setup uncertainty | partition setup -0.094 ns on 6 of 11,039 endpoints (TNS -0.262 ns); top setup +0.124 ns (func, slow) ns | r21, r22 |
| Hold | met at every corner | partition +0.030 ns (shift, fast); top +0.008 ns (func, fast) ns | r21, r22 |
| Sustained throughput | at most 8.0 core cycles per 64-byte PDU | 8.0 | r21 (`bench`) |
| Enqueue latency | at most 10 core cycles, last word to eligible | 7 with an empty queue, 10 when the head ahead leaves in cycle 7 (review case S5) | r21 (`bench`, `+test=short`) |
| Mutants | 85% of 30 over all modules, 70% of 20 in control logic | partition 86.7% and 100%; top 100% and 85% on r22's bench; with the bench of commit 9fbda94, 30 of 30 and 19 of 20 | r21, r22 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top passed | r21, r22 |
| Partition size | 18,000 cells planned, 36,000 ceiling | 36,302 synthesized, 38,856 placed; passed the size check | r21 |
| Partition utilization | 54% routed | 55.10% (`make utilization`) | r21 |
| Global routing | no overflow | 0 at both levels | r21, r22 |
| DRC, LVS, antennas | the kit's decks | partition: drc fails on 45,127 minimum-area faults from lost patches (see above), lvs and antennas pass; top: drc not judged, since the kernel killed one klayout process for lack of memory while other runs shared the machine, antennas pass, lvs stops on the partition | r21, r22 |
| IR drop | 1% of the supply at the top, 2% in a partition | partition 0.115% (1.37 mV); top stopped on the trunk buffers' supply pins | r21, r22 |
| Clock-pin slew, port skew | 150 ps at typical; registers on port paths within 3% of the period of the mean | partition slew 116.6 ps, port skew of `scan_clk` 0.643 ns against 0.6 at one link register; top passes | r21, r22 |
| Insertion delay, skews | at most 5.1 ns; 0.7 ns across partitions; 0.5 ns between clk_core and a divided clock | insertion up to 4.645 ns (func) and 4.757 ns (shift) at slow; across partitions clk_core 0.709 ns, clk_quarter 0.764 ns, scan_clk 1.238 ns; clk_core to clk_half 0.531 ns, to clk_quarter 1.088 ns (`make clock-tree`, slow) | r21, r22 |
| Flat timing across the hierarchy | no negative slack | setup -0.231 ns (func, slow), hold -0.084 ns (func and shift, fast) (`make flat-timing`) | r21, r22 |
| Scan shift | every chain shifts | all 4 partition chains and all 18 top chains shift (1,543 cycles) | `make scan-shift`, r21 and r22 netlists |
| Reset outputs | no control output unknown after reset | 11 control outputs known in the 64 core cycles after reset | `make reset-outputs`, r21 and r22 netlists |
| TopMetal2 spacing | 5 um where a line over 5 um wide runs beside another for over 50 um | least 5.34 um | `make topmetal2-spacing`, r22 |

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

- The partition's GDS of r21 carries 45,127 minimum-area faults, because the timing ECO
  extracted its passes in the session that wrote the database, which drops the router's
  patches. The ECO now extracts in a session of its own; on r21's routed database it gave the
  same timing and passed sign-off's routing and drc groups, but it has not been through a whole
  run.
- The partition misses setup by 0.094 ns on 6 endpoints after its four-pass ECO round. The
  worst path ends in an `sg13g2_o21ai_1` driving 107 fF at 1.6 ns of slew, which the resizer
  left in place. One link register misses the port skew of `scan_clk` by 0.043 ns behind a
  clock split of the ECO.
- At the top, the 36 clock trunk buffers were left off the supply nets in the database (grid,
  and IR drop could not run). The flow now ties them; on r22's database tied that way, grid and
  IR drop (0.090%) pass. LVS cannot judge the partition inside the top until the partition
  passes its own run, and the top's drc must be run again, alone, after a klayout process was
  killed for lack of memory.
- The clock targets: insertion is within 5.1 ns everywhere, but at slow `clk_core` and
  `clk_quarter` spread 0.709 and 0.764 ns across the partitions, `clk_quarter` stands 1.088 ns
  from `clk_core` at the quarter reset synchronizer, which an ECO clock split delays, and
  `clk_half` 0.531 ns. Flat timing misses setup by 0.231 ns (`clk_half` into `clk_core` inside
  each partition) and hold by 0.084 ns, because the top's trunks give the divided clocks a
  later pin arrival than the partition alone assumes.
- Two mutants are neither killed nor proved equivalent: partition survivor 8 and top survivor
  98 (design review F6).

The checks that the project writes itself, because `signoff` does not make them, are the scan
shift simulation, the four-state reset simulation, the clock insertion, skew and slew script,
flat timing across the hierarchy, the TopMetal2 spacing check, the routed utilization, the
flow check, the floorplan and scan targets check, the antenna areas of the partition's abstract
and the hand-off views' check. Each has a make target and a bad input
under `tests/cases/` on which it was seen to fail. The static IR drop that the first full pass
called for is measured by `signoff`'s own `ir` check, so the project has no script of its own
for it.
