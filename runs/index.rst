Runs
====

Each row is one run of the flow that decided something. Slack is at slow_1p08V_125C in
``func`` on ``clk_core`` unless the record says otherwise. Placement slack uses ideal clocks
and estimated parasitics. The figures come from the reports that the record names, and a dash
means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`r01_first_synthesis`
     - partition, 8 queues
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 973,131
   * - :doc:`r01_first_synthesis`
     - partition, 4 queues
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 697,230
   * - :doc:`r02_partition_placed`
     - partition
     - global placement
     - -0.977
     - -301.9
     - -
     - -
     - -
     - 49.0% placed utilization
   * - :doc:`r03_top_placed`
     - top, stand-in partition views
     - global placement
     - +0.282
     - 0
     - -
     - -
     - -
     - 118,959
   * - :doc:`r04_partition_route_attempts`
     - partition, first run
     - global route (failed)
     - -0.253 after the tree
     - -
     - met
     - 1,059
     - -
     - -
   * - :doc:`r04_partition_route_attempts`
     - partition, free-entry register
     - global route (failed)
     - -0.033 after the tree (-0.55 placed)
     - -110.6 placed
     - met
     - 1,307
     - -
     - -
   * - :doc:`r05_partition_route_channels`
     - partition, west channel, rows cut beside bank 0
     - global route, clean
     - 0.000 after the tree
     - 0
     - met
     - 0
     - -
     - 52.4% placed utilization
   * - :doc:`r06_top_trial_route`
     - top, views of the partition's tree database
     - final, extracted
     - +0.014
     - 0
     - +0.025 (fast)
     - 0
     - 0 router violations
     - 196,133
   * - :doc:`r07_partition_first_pass`
     - partition, first full pass (RTL f6b4ce3)
     - GDS and whole sign-off, FAIL
     - -1.534 (sign-off)
     - -
     - -0.171 (fast)
     - 0
     - drc pass
     - 655,105 (56.8%)
   * - :doc:`r08_top_first_pass`
     - top, on r07's views
     - GDS and whole sign-off, FAIL
     - -1.042 (sign-off)
     - -
     - -0.016 (fast)
     - 0
     - drc timed out (one deck part)
     - -
   * - :doc:`r09_partition_second_pass`
     - partition, frozen RTL, after one ECO round
     - GDS and whole sign-off, FAIL
     - -1.628 (sign-off)
     - -401.1
     - met in func
     - 0
     - drc see record
     - 53.70% routed utilization
   * - :doc:`r10_top_second_pass`
     - top, on r09's views
     - GDS and sign-off without drc, FAIL
     - -0.673 (sign-off)
     - -
     - -0.050 (output hold)
     - 0
     - not run
     - 208,010
   * - :doc:`r11_top_fill_rows`
     - top of r10, fill rows cut, on r09's views
     - GDS and whole sign-off, FAIL (only on a stale pending row)
     - -0.673 (sign-off)
     - -
     - -0.050 (output hold)
     - 0
     - drc pass, no marker
     - 208,012
   * - :doc:`r12_top_timing_fixes`
     - top, on r09's views
     - GDS, sign-off timing, electrical and clocks only
     - 0.030 (sign-off)
     - -
     - 0.050 (shift, fast)
     - 0
     - not run
     - 211,203
   * - :doc:`r13_partition_eco_rounds`
     - partition of r09, three more ECO rounds
     - GDS and whole sign-off, FAIL (slack, electrical; clocks only on a stale pending row)
     - -1.023 (sign-off)
     - -16.2
     - -0.018 (fast)
     - 0
     - drc pass
     - 54.23% routed utilization
   * - :doc:`r14_top_pin_alignment`
     - top on r13's views, clocks aligned at the partitions' pins
     - GDS, sign-off stopped after its timing groups
     - +0.161 (flow); func met at sign-off
     - -
     - -0.416 (output hold in shift)
     - 0
     - not run
     - -
   * - :doc:`r15_top_on_third_partition`
     - top on r13's views, clocks aligned at the partitions' registers
     - GDS and whole sign-off, FAIL (shift output hold; levels open)
     - +0.073 (sign-off)
     - -
     - -0.085 (output hold in shift)
     - 0
     - drc pass, no marker
     - 212,379
   * - :doc:`r18_top_clock_trunks`
     - top on r13's views, scripted clock trunks
     - GDS, sign-off's slack and clocks groups only
     - +0.316 (flow); func met at sign-off
     - -
     - -0.463 (output hold in shift)
     - 0
     - not run
     - -
   * - :doc:`r19_partition_final_rtl`
     - partition, final RTL, clock fixes, ECO round of two passes
     - GDS; sign-off stopped with the machine
     - -0.08 (in-session extraction)
     - -0.31
     - +0.04 (fast)
     - 0
     - 0 after detailed routing
     - 55% placed utilization
   * - :doc:`r19_partition_final_rtl` (r20)
     - top on r19's views
     - stopped with the machine, no reports kept
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r21_partition_four_pass_eco`
     - partition of r19 from a clean build, ECO round of four passes
     - GDS and whole sign-off, FAIL (routing and drc on lost patches, slack, one port skew)
     - -0.094 (sign-off)
     - -0.262
     - +0.030 (shift, fast)
     - 0
     - 45,127 drc faults (minimum area)
     - 719,511
   * - :doc:`r21_partition_four_pass_eco` (ecofix)
     - r21's routed database, ECO passes extracted in a session of their own
     - GDS, sign-off's slack, routing and drc only
     - -0.094 (sign-off)
     - -0.262
     - +0.030 (shift, fast)
     - 0
     - routing clean; drc clean
     - -
   * - :doc:`r22_top_on_r21`
     - top on r21's views
     - GDS and whole sign-off, FAIL (grid, ir, lvs inside the partition, levels)
     - +0.124 (sign-off)
     - -
     - +0.008 (fast)
     - 0
     - drc not judged (klayout killed for lack of memory)
     - 203,059
   * - :doc:`r23_partition_eco_rewire`
     - partition: r21's routed database, new ECO round and a final pass
     - GDS and whole sign-off, PASS
     - +0.026 (sign-off)
     - 0
     - +0.052
     - 0
     - 0
     - 723,499
   * - :doc:`r24_top_on_r23`
     - top on r23's views, trunks offset per clock
     - GDS and whole sign-off, FAIL (one clock pin's slew)
     - +0.122 (sign-off)
     - 0
     - +0.045 (fast)
     - 0
     - 0
     - 203,844
   * - :doc:`r26_top_clock_split`
     - top on r23's views, a buffer for each register on an inner clock net, antenna repair in
       the fill step's session
     - GDS and top-level sign-off, FAIL on one item (the pending row of r24's closed miss)
     - +0.169 (sign-off)
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 204,510
   * - :doc:`r27_release_clean_clone`
     - both levels from a clean clone: make signoff and make handoff
     - GDS, whole sign-off PASS at both levels, project checks FAIL (two small misses), hand-off
       views built
     - +0.028 and +0.173 (sign-off)
     - 0
     - +0.052 and +0.068
     - 0
     - 0
     - 723,499 and 204,512
   * - :doc:`r28_closure_hold_pass`
     - partition: r27's ECO and a hold pass; top from synthesis with a ``clk_core`` trim buffer
       and more hold margin into the table SRAMs
     - GDS, whole sign-off PASS at both levels, every project check PASS, hand-off views built
     - +0.028 and +0.169 (sign-off)
     - 0
     - +0.052 and +0.032
     - 0
     - 0
     - 723,956 and 204,730
   * - :doc:`r29_release_1_1`
     - both levels from a clean clone at r28's flow: make signoff, make handoff and signoff run
       --release (release 1.1)
     - GDS, whole sign-off PASS at both levels, every project check PASS, hand-off views built,
       --release PASS at both levels
     - +0.028 and +0.169 (sign-off)
     - 0
     - +0.052 and +0.032
     - 0
     - 0
     - 723,956 and 204,730
   * - :doc:`r30_clock_census_and_tree_trials`
     - partition: clock census of release 1.1's tree step, and tree trials of the compact
       variant
     - tree step
     - -0.35 (compact, t12)
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r31_compact_first_route`
     - compact partition, 900 x 1,742.58 um, control region 1,000 um
     - global routing, stopped on overflow
     - -
     - -
     - -
     - 12,787
     - -
     - -
   * - :doc:`r32_compact_payload_channel`
     - compact partition with a 218 um payload channel, then make signoff
     - global routing (trials); the full run is in its record
     - +0.101 (global routing, A1)
     - -
     - -
     - 0
     - -
     - -
   * - :doc:`r33_release_1_1_power_groups`
     - release 1.1's partition rebuilt, power alone
     - GDS after the ECO, sign-off's power (39.706 mW, clock 21.383 mW)
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r35_compact_clock_balance`
     - compact partition, port buffers, sizing by load and padding of early subtrees
     - tree step (b0 to b4); global routing of b2
     - -0.27 (global routing, b2)
     - -1.50 (global routing, b2)
     - -
     - 0
     - -
     - -
   * - :doc:`r34_compact_signoff_record`
     - compact partition and top, r32's layouts judged again with the record
     - partition SIGNOFF PASS (29); the top's run had not ended (lvs: one open in a trunk net)
     - +0.013 (partition, sign-off)
     - -
     - +0.050 (partition, sign-off)
     - -
     - 0 (partition)
     - 665,088
   * - :doc:`r36_reset_repairs`
     - both levels, reset repairs
     - final, ECO and hold pass (partition); final (top); make signoff, make handoff and signoff --release PASS at both levels
     - +0.01 (partition, ECO extraction)
     - 0.00 (partition, ECO extraction)
     - +0.009 (top, flow, fast)
     - 0
     - -
     - -
   * - :doc:`r37_clean_clone`
     - both levels from a clean clone of the reset repairs: make signoff, make handoff and signoff
       run --release (release 1.2)
     - GDS, whole sign-off PASS at both levels, every project check PASS, hand-off views built,
       --release PASS at both levels
     - +0.027 and +0.108 (sign-off)
     - 0
     - +0.052 and +0.017
     - 0
     - 0
     - 723,956 and 207,313
