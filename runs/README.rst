Runs
====

One row per run that decided something. Figures are from the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 10% on the SRAM, ideal clocks before
the clock tree, unless a record says otherwise. WNS and TNS are setup,
hold is the worst hold slack, area is standard cells without the SRAMs.
From run t1 on, overflow is the total of the global router's final
congestion report, and hold is over SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - s1
     - 30d6140
     - synthesis
     - +153 (estimated period 788 ps)
     -
     -
     -
     -
     - not recorded
     - first_synthesis.rst
   * - p1
     - 901fc2c
     - global placement
     - +16.7
     - 0
     - +16.5
     -
     -
     - 6,748 at synthesis
     - first_placement.rst
   * - c2
     - 41f40f3
     - global placement (CI)
     - -20.0
     - -23.2
     - +21.8
     -
     -
     - 6,674 at synthesis
     - ci_frozen_rtl.rst
   * - c3
     - ef8f6c6
     - global placement (CI)
     - +4.5
     - 0
     - +23.4
     -
     -
     - 6,674 at synthesis
     - grid_and_scan.rst
   * - r1
     - 02fac1b
     - detailed route
     - +12.7 (flow)
     -
     -
     - 713, 336
     - 1,772, unrouted nets
     -
     - first_route.rst
   * - r2
     - 02fac1b
     - final
     - +15.0 (flow)
     -
     -
     - 218, 137
     - 0
     -
     - first_route.rst
   * - r3
     - 8342dd1
     - final, GDS
     - +15.4 (flow)
     -
     -
     - 183, 181
     - 0
     -
     - first_route.rst
   * - f1
     - 8342dd1
     - whole sign-off on r3
     - met
     -
     - -249 (shift, SS)
     -
     - M6.W.2: 80
     - 8,311 placed
     - first_signoff.rst
   * - o1
     - 8342dd1
     - own checks on r3
     -
     -
     -
     -
     -
     -
     - first_signoff.rst
   * - r4
     - 048d1bb
     - final, GDS
     -
     -
     -
     -
     - 0
     -
     - first_signoff.rst
   * - g1
     - 34b5d10
     - final, GDS; layout, grid, power, drop, DRC, crossings
     -
     -
     -
     -
     - 0
     -
     - grid_and_scan.rst
   * - m2
     - f8c84f5
     - mutants on the RTL
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - r5
     - fb83734
     - final, GDS
     - +12.7 (flow)
     -
     -
     - 44, 78
     - 0
     - 8,195
     - second_signoff.rst
   * - f2
     - fb83734
     - whole sign-off on r5: PASS
     - +22.0
     - 0
     - +8.4 (FF)
     -
     - 0
     - 8,195
     - second_signoff.rst
   * - r6
     - a0cc3b1
     - final, GDS; slack, limits, own layout checks
     - +32.7
     - 0
     - +7.9 (FF)
     - 107, 95
     - 0
     - 8,203
     - second_signoff.rst
   * - t1
     - a6fdb71
     - final, GDS; slack, electrical, own checks
     - met
     - 0
     - +6.7 (shift, FF)
     - 58
     - 0
     - 8,493
     - pin_budgets.rst
   * - t2
     - scratch
     - final, GDS; own measures
     -
     -
     -
     -
     - 0
     - 8,468
     - pin_budgets.rst
   * - t3
     - scratch
     - final, GDS; own measures
     -
     -
     -
     -
     - 0
     -
     - pin_budgets.rst
   * - t4
     - 8604230
     - final, GDS; slack, electrical, own checks
     - +27.1
     - 0
     - +8.2 (FF)
     - 96
     - 0
     - 8,468
     - pin_budgets.rst
   * - t5
     - scratch
     - final, GDS; own measures
     -
     -
     -
     -
     - 0
     - 8,520
     - pin_budgets.rst
   * - c4
     - a18be43
     - global placement (CI, clean clone, empty HOME)
     - +4.5
     - 0
     - +23.4
     -
     -
     - 6,674 at synthesis
     - release.rst
   * - r7
     - a18be43
     - final, GDS (clean clone)
     - +27.1
     - 0
     - +8.2 (FF)
     - 96
     - 0
     - 8,468
     - release.rst
   * - f3
     - a18be43
     - whole sign-off on r7: PASS, own checks pass
     - +27.1
     - 0
     - +8.2 (FF)
     -
     - 0
     - 8,468
     - release.rst
   * - f4
     - 5fba786
     - release run: layout, whole sign-off with the release bars: PASS, own checks pass
     - +27.1
     - 0
     - +8.2 (FF)
     -
     - 0
     - 8,468
     - release.rst
   * - e1
     - working tree on 734122b
     - ECO 1, the patched gates copied as they are: setup missed by 13 endpoints
     - -114.4
     -
     - +9.5 (FF)
     -
     -
     -
     - eco1.rst
   * - e4
     - working tree on 734122b
     - ECO 1, copied logic synthesized again for its arrivals: setup met, 124 1.0 endpoints padded for hold
     - +1.8 (router's timing)
     -
     - +10.4 (router's timing)
     -
     -
     -
     - eco1.rst
   * - e6
     - 36ea540
     - ECO 1, required 970 ps, hold margin under 0, escaped register names: layout of release 1.1
     - +13.7
     - 0
     - +8.2 (FF)
     -
     - 0
     - 8,491
     - eco1.rst
   * - f5
     - 36ea540, e54e3a8
     - sign-off of e6 with --record, the testbench's checks on the patched copies: every check passes
     - +13.7
     - 0
     - +8.2 (FF)
     -
     - 0
     - 8,491
     - eco1.rst
   * - f6
     - c66c622
     - release run of 1.1: both layouts, both sign-offs with the release bars: PASS, own checks pass on both
     - +13.7 (1.0: +27.1)
     - 0
     - +8.2 (FF)
     -
     - 0
     - 8,491 (1.0: 8,468)
     - release.rst
   * - c5
     - e54e3a8
     - CI on a clean clone with an empty HOME: 7 passed, 0 failed in 16 minutes
     -
     -
     -
     -
     -
     -
     - release.rst
   * - c6
     - 9ecf143
     - CI on a clean clone with an empty HOME: 7 passed, 0 failed in 17 minutes
     -
     -
     -
     -
     -
     -
     - release.rst
   * - v1
     - ff2e7b6
     - release 1.2, first layout with spares (gate enables tied low), final, GDS
     - +18.6
     - 0
     -
     -
     - 0
     - hold cells 7.27%
     - release_1_2.rst
   * - v2
     - 39e1978
     - ECO margin in the flow's constraints, final, GDS
     - +31.0
     - 0
     -
     -
     - 0
     - 8,686 (hold cells 6.74%)
     - release_1_2.rst
   * - s2
     - 39e1978
     - whole sign-off on v2, stopped before the clock and constraint checks: equivalence fails (100 spare flops undecided)
     - met
     -
     - met
     -
     - none (40 of 200 windows)
     -
     - release_1_2.rst
   * - x1
     - 39e1978
     - equivalence alone on v2's DEF with the spare gates' enables tied high: passes
     -
     -
     -
     -
     -
     -
     - release_1_2.rst
   * - v3
     - 40f70a3
     - post-route ECO stage, delay buffers ahead of the spare gates (skew 57.9 ps with the gates as sinks)
     - +25.0
     - 0
     -
     -
     - 0
     -
     - release_1_2.rst
   * - v4
     - b667c58
     - spare gates pass the clock, their flops clock-tree sinks, final, GDS
     - +25.7
     - 0
     - +10.1 (flow)
     -
     - 0
     - 8,769 (hold cells 7.63%)
     - release_1_2.rst
   * - s3
     - b667c58
     - whole sign-off on v4, own checks 8 of 8
     - met
     -
     - met
     -
     - none (40 of 200 windows)
     -
     - release_1_2.rst
   * - v5
     - f71bd49
     - spare gates join the built tree, final, GDS; own checks 8 of 8
     - +17.5
     - 0
     - +10.1 (flow)
     -
     - 0
     - 8,698 (hold cells 6.72%)
     - release_1_2.rst
   * - c7
     - 4915c6c
     - CI on a clean clone with an empty HOME: 6 passed, 0 failed in 17 minutes
     -
     -
     -
     -
     -
     -
     - release_1_2.rst
   * - mutants_h1
     - 968aa70
     - lock, design, bench, coverage and mutants: 28 of 30 and 20 of 20, one more proved equivalent
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - f7
     - f71bd49
     - make signoff --record from a clean clone: OPEN (frozen, tool row), 28 passed; own checks 8 of 8
     - +26.4
     - 0
     - +7.4 (FF)
     -
     - 0
     - 8,698 (hold cells 6.72%)
     - release_1_2.rst
   * - c8
     - b1c959a
     - CI on a clean clone with an empty HOME: 6 passed, 0 failed in 16 minutes
     -
     -
     -
     -
     -
     -
     - release_1_2.rst
   * - f8
     - 9e70e88
     - make signoff --record from a clean clone, frozen start with release 1.1's SRAMs: PASS, 28 passed (lock N/A outside the project's folder); own checks 7 of 7; layout equals f7's
     - +26.4
     - 0
     - +7.4 (FF)
     -
     - 0
     - 8,698 (hold cells 6.72%)
     - release_1_2.rst
   * - f9
     - c6cd1b1
     - make signoff --release from a clean checkout: PASS, 30 passed; own checks 7 of 7; release 1.2
     - +26.4
     - 0
     - +7.4 (FF)
     -
     - 0
     - 8,698 (hold cells 6.72%)
     - release_1_2.rst
   * - l1
     - 8decf07
     - ECO 2 layout to GDS: 96 nets changed, 188 rerouted (92 neighbours)
     -
     -
     -
     -
     - 0
     - 8,698 (no cell changed)
     - eco2_layout.rst
   * - l2
     - 0ec064f
     - ECO 2 layout to GDS, other wires held: 96 nets changed, 96 rerouted
     - +17.6 (own SPEF, not the sign-off's)
     - 0
     - +7.3 (shift FF)
     -
     - 0
     - 8,698 (no cell changed)
     - eco2_layout.rst
   * - k5
     - 04df721
     - proof of mutant survivor 26 by k-induction with the closed-bank assertion: proved in 24 min (k15 again: 22 min)
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - u1
     - e0bc820
     - unit bench of the record queue clock gates in shift mode: 176 checks pass; the survivor-21 change fails 16 (u2)
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - ep1
     - 8decf07
     - ECO 2 patch on the spares: 3 changed points, 6 new registers, 42 cells on 50 spares, 96 nets change; proof of the change list passes
     -
     -
     -
     -
     -
     -
     - eco2_patch.rst
   * - eb1
     - debbc1a
     - ECO 2 design, bench, coverage and mutants on the patched copies: 18 of 18 bench items, 99.25% lines, 97.94% branches, mutants 29 of 30 and 20 of 20
     -
     -
     -
     -
     -
     -
     - eco2_bench.rst
   * - h6
     - 0bce319
     - own checks on the ECO 2 layout, 7 of 7 (50 spares used, 974 free), and release 1.3 hand-off, 14 read-backs pass, bad cases 11 of 11
     -
     -
     -
     -
     -
     - 8,698 (hold cells 6.72%)
     - eco2_layout.rst
   * - c9
     - 0bce319
     - CI on a clean clone with an empty HOME: 8 passed, 0 failed in 16 minutes
     -
     -
     -
     -
     -
     -
     - eco2.rst
   * - es1
     - 898c1c1
     - make signoff-eco2 --record on a clean clone, stopped after 15 checks: electrical failed (slew 323.8 ps against 320 at three pins of one 59 um patch net), the other 14 passed, frozen 10 of 10
     -
     -
     -
     -
     -
     - 8,698 (no cell changed)
     - eco2.rst
   * - es2
     - 16c98c5
     - make signoff-eco2 --record on a clean clone, patch ep2 with slew buffers (53 spares, 99 nets): PASS alfreton_cte_eco2, 29 passed; own checks 7 of 7; changed layers M1 to M7, V1 to V6
     - +26.4
     - 0
     - +7.4 (FF)
     -
     - 0
     - 8,698 (no cell changed)
     - eco2.rst
   * - h7
     - 16c98c5
     - release 1.3 hand-off of es2's layout: 14 read-backs pass, 11 of 11 spoiled views rejected; picture with the 53 used spares
     -
     -
     -
     -
     -
     -
     - eco2.rst
   * - c10
     - 8fe03fb
     - CI on a clean clone with an empty HOME: 8 passed, 0 failed in 14 minutes
     -
     -
     -
     -
     -
     -
     - eco2.rst
   * - f10
     - 25e2668
     - release run of 1.3, make signoff --release on a clean checkout with an empty build folder: PASS alfreton_cte 30 passed and PASS alfreton_cte_eco2 30 passed, own checks 7 of 7 each, changed layers M1 to M7 and V1 to V6; both layouts equal es2's
     - +26.4
     - 0
     - +7.4 (FF)
     -
     - 0
     - 8,698 (ECO 2, no cell changed)
     - release_1_3.rst
   * - q1
     - 70ec349
     - make fold-proof: the head's synthesized netlist against release 1.3's patched RTL, and release 1.3's netlist against the head's RTL, both EQUIVALENT (162 outputs, 1,460 SRAM pins, 10,782 registers free); rtl/ equals the patched RTL as text
     -
     -
     -
     -
     -
     -
     - fold.rst
   * - q2
     - 70ec349
     - make fold-proof-bad-case: release 1.3's netlist against the head's RTL with the stop three cycles after its trigger, NOT-EQUIVALENT at res_record[62]
     -
     -
     -
     -
     -
     -
     - fold.rst
   * - bb1
     - 003a6f4
     - make bench-bad-cases: stop_after_three fails test=collisions with 84 errors, control_write_keeps_stop with 34
     -
     -
     -
     -
     -
     -
     - fold.rst
   * - fn1
     - e7f69aa
     - make function on the head's folded RTL: lock, design 14 of 14, bench 18 of 18, coverage 99.25% and 97.94%, mutants 28 of 30 and 20 of 20 (survivors 20 and 27, the DRAM model's two proved ones)
     -
     -
     -
     -
     -
     -
     - fold.rst
   * - v6
     - e7f69aa
     - make final on the folded RTL, 10.5 minutes; quick timing func SS setup +22.3, hold FF +12.8 (func) and +9.6 (shift); ECO margin +91.4, +70.7, +70.7
     - +22.3 (quick timing)
     - 0
     - +9.6 (FF)
     - 104
     - 0
     -
     - fold.rst
   * - tr1
     - e7f69aa
     - make trial at core_clk 833 ps and cap_clk 1,666 ps, placement: 14 failing endpoints, 13 in the DRAM model's update loop and 1 into the tag SRAM's write data; hold FF -3.8 before repair
     - -34.3
     - -196.2
     - -3.8 (FF, before repair)
     -
     -
     -
     - trial_1_2ghz.rst
   * - dr1
     - a271bff
     - dry-run ECO (tests/cases/eco_dry_run.patch) on v6's layout: 15 spares, 35 nets rerouted, 0 violations, 0 cells changed, patch proof PASS, changed layers M1 to M7
     -
     -
     -
     -
     - 0
     -
     - fold.rst
   * - dr2
     - 8efd672
     - make eco-bad-cases on dr1's layout: 5 of 5 steps pass (connect, changed layers 3 of 3, patch proof, own checks 12 of 12, spare hold case)
     -
     -
     -
     -
     -
     -
     - fold.rst
   * - s4
     - 772673d
     - make signoff --record on v6's layout: SIGNOFF PASS alfreton_cte, 29 passed; own checks 6 of 7, clock trees fail (skew 97.2 ps at SS, limit 80); runs/signoff.csv renewed for the head
     - +30.6
     - 0
     - +9.3 (FF)
     - 104
     - 0
     - 8,720
     - fold.rst
   * - v7
     - 772673d with three spare gates at most on a net above the leaves (taken back)
     - cts to final: skew 100.6 ps at SS, worse than v6
     - +19.7 (quick timing)
     - 0
     - +12.5 (FF, func)
     -
     -
     -
     - fold.rst
   * - c11
     - 772673d
     - CI on a clean clone with an empty HOME: 9 passed, 0 failed in 23 minutes (beside run s4)
     -
     -
     -
     -
     -
     -
     - fold.rst
   * - v8
     - 5aecc8f
     - spare gates among the tree builder's sinks, cts to final: skew 52.5/41.1/35.1 ps (func SS/TT/FF), insertion 250.6 ps, hold cells 7.88%
     - +20.9 (quick timing)
     - 0
     - +7.5 (FF, func)
     - 212
     - 0
     -
     - fold.rst
   * - s5
     - 5aecc8f
     - make signoff --record on v8, stopped: electrical fails, slew 484.3 ps at hold17664/Y (limit 320), a hold cell ahead of a far SRAM pin; the checks ended before it passed
     -
     -
     -
     -
     -
     -
     - fold.rst
   * - v9
     - b1cd892
     - post-route ECO in two rounds: the second resized 3 cells and rerouted 2 nets, no pin over its slew limit; quick timing as v8
     - +20.9 (quick timing)
     - 0
     - +7.5 (FF, func)
     - 212
     - 0
     -
     - fold.rst
   * - s6
     - b1cd892
     - make signoff --record on v9: SIGNOFF PASS alfreton_cte, 29 passed; own checks 7 of 7 (run oc9 on the same database); runs/signoff.csv renewed
     - +28.2
     - 0
     - +8.8 (FF)
     - 212
     - 0
     - 8,832
     - fold.rst
   * - c12
     - b1cd892
     - CI on a clean clone with an empty HOME: 9 passed, 0 failed in 27 minutes (beside run s6)
     -
     -
     -
     -
     -
     -
     - fold.rst
   * - tr2
     - 827c334 less tRP
     - make trial at 833/1666 ps with the bank select in the request cycle only: parsers' parsed_good and the DRAM ACT-spacing loop fail
     - -45.2
     - -106.1
     - -5.7 (FF, before repair)
     -
     -
     -
     - speed_grade_1200.rst
   * - tr3
     - 827c334
     - make trial at 833/1666 ps with tRP plus the precharge countdown also registered: no failing endpoint
     - +15.8
     - 0
     - -2.7 (FF, before repair)
     -
     -
     -
     - speed_grade_1200.rst
   * - pr1
     - 827c334
     - make proofs: pre_bank9 proved, open_bank proved, both bad cases give counterexamples; col_bank1 and the open-bank bench stopped from outside
     -
     -
     -
     -
     -
     -
     - speed_grade_1200.rst
   * - fn2
     - 6fe6fa6
     - make function THREADS=4: lock, design, bench, coverage, mutants pass; 30 of 30 and 20 of 20 caught
     -
     -
     -
     -
     -
     -
     - speed_grade_1200.rst
   * - w1
     - 827c334
     - make final at run-time constraints of 833 ps, spare gates in the tree: insertion 246.7 ps, hold cells 7.63%
     - 0.0 (quick timing)
     - 0
     - +11.8 (FF)
     -
     -
     -
     - speed_grade_1200.rst
   * - sg1
     - 827c334
     - signoff --only slack,electrical,clocks on w1 at 833 ps, run-time configuration: 3 passed
     - +10.2
     - 0
     - +7.7 (FF)
     -
     -
     -
     - speed_grade_1200.rst
   * - w2
     - 6fe6fa6
     - make final as w1 with the spare flops on the ungated root, no spare gate: insertion 216.6 ps, hold cells 6.33%
     - +16.9 (quick timing)
     - 0
     - +8.4 (FF)
     -
     -
     -
     - speed_grade_1200.rst
   * - sg2
     - 6fe6fa6
     - signoff, every check, on w2 at 833 ps, run-time configuration: 29 passed, record failed (no row for that name)
     - +23.7
     - 0
     - +6.3 (FF)
     -
     - 0
     -
     - speed_grade_1200.rst
   * - c14
     - bf20232
     - CI on a clean clone with an empty HOME: 9 passed, 0 failed
     -
     -
     -
     -
     -
     -
     - speed_grade_1200.rst
   * - gt1
     - c625c44
     - make grade-tests: 5 DRAM window tests at 0.833 and 0.941 ns, 10 of 10 runs pass (136 named cases each grade)
     -
     -
     -
     -
     -
     -
     - grade_tests.rst
   * - gt2
     - c625c44
     - make grade-tests-bad-case: dram_no_bypass fails 22 of 120 bypass cases, dram_no_decrement 112 of 120, at both grades; both caught
     -
     -
     -
     -
     -
     -
     - grade_tests.rst
   * - gt3
     - c625c44
     - make grade-tests-verilator: the same 10 runs in Verilator pass, with gt1's counts
     -
     -
     -
     -
     -
     -
     - grade_tests.rst
   * - gt4
     - 2a3315b
     - locked bench, test dram, on both bad-case copies at both grades: BENCH FAIL, 71 and 198 errors, exit 0
     -
     -
     -
     -
     -
     -
     - grade_tests.rst
   * - tr4
     - 2a3315b
     - make trial at 833/1666 ps on the head: s2m parsed_good -49.0, DRAM model 6 endpoints, compare 1; drops_pending +7.6, hold_drop_total +23.1
     - -49.0
     - -117.5
     - -2.5 (FF, before repair)
     -
     -
     -
     - ecomargin_1200.rst
   * - tr5
     - 32cde80
     - make trial at 833/1666 ps, drop counters picked by the count of drops: drops_pending +64.1, hold_drop_total +77.0, dropped_inc +83.6; both parsed_good fail (-8.9, -7.8)
     - -8.9
     - -16.7
     - -8.4 (FF, before repair)
     -
     -
     -
     - ecomargin_1200.rst
   * - pr2
     - 5884c12
     - make proof-record-queue: the queue proved equal to 2a3315b's; make proof-bad-record-queue gives its counterexample
     -
     -
     -
     -
     -
     -
     - ecomargin_1200.rst
   * - fn3
     - 5884c12
     - signoff --only lock,design,bench,coverage,mutants at 0.941 ns: 5 passed, bench 18 of 18 (record latency 11), mutants 30 of 30 and 20 of 20 caught
     -
     -
     -
     -
     -
     -
     - ecomargin_1200.rst
   * - fn4
     - 5884c12
     - signoff --only lock,design,bench at 0.833 ns, run-time configuration: 3 passed, bench 18 of 18 (flit rate 100%, record latency 10)
     -
     -
     -
     -
     -
     -
     - ecomargin_1200.rst
   * - md1
     - 1b41718
     - make -C model THREADS=1: tag_protocol, tracker_pipeline and dram_select pass; dram_select 257,364 states in 86 s
     -
     -
     -
     -
     -
     -
     - dram_select_model.rst
   * - md2
     - 1b41718
     - make -C model model-fault: 16 of 16 broken variants report their own error, 7 of them in the DRAM select
     -
     -
     -
     -
     -
     -
     - dram_select_model.rst
   * - sc1
     - 827c334
     - make cts at run-time constraints of 833 ps, spare gates among the tree builder's sinks: insertion 261.0 ps, skew 55.2 ps, hold cells 5,884, 5.75% (port 4,127)
     -
     -
     -
     -
     -
     -
     - spare_clocking.rst
   * - sc2
     - 2a3315b
     - make cts as sc1 with the spare flops on the ungated root, no spare gate: insertion 224.4 ps, skew 52.9 ps, hold cells 4,869, 4.87% (port 3,388)
     -
     -
     -
     -
     -
     -
     - spare_clocking.rst
   * - sc3
     - 2a3315b
     - make final from sc2: insertion 216.6 ps, hold cells 6.33%; spare check (4f10289) PASS 960 cells in 64 groups, spare list 960; check-bad-cases 10 of 10
     - +16.9 (quick timing)
     - 0
     - +6.4 (FF, shift)
     -
     - 0
     - 8,729.7
     - spare_clocking.rst
   * - sc4
     - 47ddff8
     - dry-run ECO (tests/cases/eco_dry_run.patch) on sc3 at 833 ps: 19 spares in 6 groups, 45 nets rerouted, 0 violations, 0 cells changed, patch proof PASS, changed layers M1 to M7
     - +16.9 (ECO timing)
     - 0
     - +6.4 (FF, shift)
     -
     - 0
     -
     - spare_clocking.rst
   * - sc5
     - 47ddff8
     - make eco-bad-cases on sc4's layout: 6 of 6 steps pass (connect, changed layers 3 of 3, patch proof, grade, own checks 12 of 12, spare hold case)
     -
     -
     -
     -
     -
     -
     - spare_clocking.rst
   * - gt5
     - 88dec7f
     - make grade-tests with select_traces and the select unit bench: 12 of 12 runs pass (select_traces 5 of 5 cases each grade), dram_select 2 of 2 cases
     -
     -
     -
     -
     -
     -
     - grade_tests.rst
   * - gt6
     - 88dec7f
     - make grade-tests-bad-case: 7 of 7 grade bad cases caught at both grades (3 new for select_traces), 2 of 2 unit bad cases (reset keeps stage, tRP a cycle early)
     -
     -
     -
     -
     -
     -
     - grade_tests.rst
   * - gt7
     - 88dec7f
     - by hand: the two unit-only select faults pass all 12 grade runs, so they are misses at the ports
     -
     -
     -
     -
     -
     -
     - grade_tests.rst
   * - gt8
     - 88dec7f
     - make grade-tests-verilator: 12 of 12 runs pass in Verilator, select_traces included
     -
     -
     -
     -
     -
     -
     - grade_tests.rst
   * - pr5
     - 2a3315b
     - make proofs, each target alone: pre_bank9 proved (487 s), open_bank proved, three bad cases rejected, open-bank bench 12 of 12 (10 s); col_bank1 no answer after 1,090 s, stopped
     -
     -
     -
     -
     -
     -
     - dram_select_proof.rst
   * - pr6
     - 2a3315b
     - trial forms of the select miter and the closed-bank check: all invariants asserted, depth 1, z3, proved in 201 s; without select_same or on yices no answer after 15 min; the former check proved on a model without the bypass
     -
     -
     -
     -
     -
     -
     - dram_select_proof.rst
   * - pr7
     - 3c8eb03
     - make proofs in 863 s, every target passes: pre_bank9 proved (481 s), open_bank proved (depth 4), col_bank1 proved (depth 1, 23 s), select proved against release 1.3's model (depth 1, 241 s); six bad-case targets reject their cases, open-bank bench 12 of 12
     -
     -
     -
     -
     -
     -
     - dram_select_proof.rst
   * - v10
     - d7c5312
     - final layout of 2a3315b's RTL with the committed 1200 MHz constraints (make final THREADS=4): repeats w2; own spare check 192 problems
     - +16.9 (quick timing, 0.833 ns)
     - 0
     - +6.4 (FF, shift)
     - 100
     - 0
     - 
     - layout_1200.rst
   * - v11
     - e4f6e43
     - final layout with the drop counters picked by the count of drops: ECO margin 81.0 ps, hold cells 5.98%, own checks 7 of 7 (run oc10)
     - +20.9 (quick timing, 0.833 ns)
     - 0
     - +9.3 (FF, shift)
     - 91
     - 0
     - 
     - layout_1200.rst
   * - sg3
     - e4f6e43
     - signoff run signoff/alfreton_cte_1200.toml on v11, stopped after 16 checks: crossings FAIL, u_cap_reset_sync.first_stage feeds scan_lockup_7_2
     - +20.9
     - 0
     - 
     - 
     - 
     - 
     - layout_1200.rst
   * - v12
     - b10cec3
     - final layout with each first stage stitched into its follower's chain: crossings pass; chains 683 to 685 flops; own checks 7 of 7 (run oc11); hand-off h8 12 of 12
     - +26.6 (quick timing, 0.833 ns)
     - 0
     - +8.9 (FF, shift)
     - 119
     - 0
     - 
     - layout_1200.rst
   * - dr3
     - b10cec3
     - dry-run ECO on v12: patch proof PASS, 15 spares; ECO route left 3 violations (M2 end of line between eco_7 and eco_11 at spare_g59_oai22_0), failed
     - 
     - 
     - 
     - 
     - 3
     - 
     - layout_1200.rst
   * - sg5, sg6
     - b10cec3
     - signoff run at 1200 MHz and 1.0625 GHz on v12 (--record), stopped for v13 after 24 and 23 checks passed, none failed
     - 
     - 
     - 
     - 
     - 
     - 
     - layout_1200.rst
   * - c15
     - 2ceaa7d
     - CI on a clean clone with an empty HOME: 11 passed, 1 failed (check-floorplan: chain lengths differ by more than one flop) in 14 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - layout_1200.rst
   * - v13
     - 1f6865c
     - release 2.0's layout: chains within one flop; insertion 220.0 ps, skew 44.2 ps, hold cells 6.58% (run oc12, own checks 7 of 7); hand-off h9 12 of 12, bad cases 9 of 9
     - +15.4 (quick timing, 0.833 ns)
     - 0
     - +8.7 (FF, shift)
     - 95
     - 0
     - 8,729 (std cells)
     - layout_1200.rst
   * - dr4, dr5
     - 1f6865c
     - dry-run ECO on v13: 19 spares in 6 groups, 47 nets, 0 violations, M1 to M7; at 0.833 ns +83.1 ps through the changed nets; eco-bad-cases 6 of 6
     - +15.4
     - 0
     - +8.7
     - 
     - 0
     - 
     - layout_1200.rst
   * - lk1
     - 25e2668
     - signoff run --only lock in a clean clone of release 1.3 inside the project's parent folder: FAIL, 4 of 6 locked files missing or changed
     - 
     - 
     - 
     - 
     - 
     - 
     - layout_1200.rst
   * - sg7
     - 1f6865c
     - signoff run signoff/alfreton_cte_1200.toml --record on v13 (7 threads): SIGNOFF PASS alfreton_cte_1200, 29 passed; setup func SS/TT/FF +20.7/+187.9/+249.4 ps, IR 1.18%/1.32%, power 140.9 mW; runs/signoff.csv rows written
     - +20.7
     - 0
     - +8.4 (FF)
     - 95
     - 0
     - 8,729
     - layout_1200.rst
   * - sg8
     - 1f6865c
     - signoff run signoff/alfreton_cte.toml --record on v13 beside sg7: SIGNOFF PASS alfreton_cte, 29 passed; setup func SS +128.7 ps, power 125.0 mW; runs/signoff.csv rows written
     - +128.7
     - 0
     - +8.4 (FF)
     - 95
     - 0
     - 8,729
     - layout_1200.rst
   * - oc12
     - 1f6865c
     - own checks on v13: 7 of 7 (hold cells 6.58%, insertion 220.0 ps, skew 44.2 ps, SLVT 9.4%, spare check, scan shift, reset)
     - 
     - 
     - 
     - 
     - 
     - 
     - layout_1200.rst
   * - lk2
     - 25e2668
     - signoff run --only lock in a clean clone of release 1.3 under /tmp: lock N/A, no lock folder to compare with
     -
     -
     -
     -
     -
     -
     - layout_1200.rst
   * - f11
     - ef8f4c7
     - release run of release 2.0, make signoff SIGNOFF_ARGS=--release on a clean clone inside the project's parent folder (43 minutes): SIGNOFF PASS alfreton_cte_1200 and alfreton_cte, 30 passed each; own checks 7 of 7; final DEF equal to v13's
     - +20.7 (0.833 ns), +128.7 (0.941 ns)
     - 0
     - +8.4 (FF)
     - 95
     - 0
     - 8,729
     - release_2_0.rst
   * - c16
     - 6abea7b
     - CI on a clean clone with an empty HOME: 12 passed, 0 failed in 15 minutes (function and the bench at 0.941 ns, the DRAM window tests and their bad cases, place, check-floorplan, equivalence, early)
     -
     -
     -
     -
     -
     -
     - release_2_0.rst
   * - v14
     - 1e98627
     - make final on the mended RTL (binary start-epoch count in the tag tracker, DRAM max() compares on one copy): 45,542 cells; floorplan utilization 54.58%, above the floorplan check's 54.5%; sign-off started and stopped
     - +13.6 (quick timing, 0.833 ns)
     - 0
     - +8.9 (FF, shift)
     -
     -
     -
     - release_2_1.rst
   * - pr8
     - fe4b65d
     - make proofs on the mended DRAM model and its release 1.3 copy with the same mends: proof-select proved in 201 s; pre_bank9 undecided (PDR on a remainder that scorr emptied), then proved with dprove; other targets pass
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - v15
     - 2b7f4f4
     - release 2.1's layout: Johnson start-epoch count and one over-the-end difference, 45,055 cells, floorplan utilization 54.26%; floorplan check first saw chain 6 cut at 447 flops (trace depth 6), passes at depth 16 (3869e25)
     - +22.6 (quick timing, 0.833 ns)
     - 0
     - +8.5 (FF, shift)
     - 66
     - 0
     - 8,830 (std cells)
     - release_2_1.rst
   * - sg9
     - 23a8764
     - signoff run signoff/alfreton_cte_1200.toml --record on v15 beside sg10, 6 threads each: SIGNOFF PASS alfreton_cte_1200, 29 passed; power 141.2 mW
     - +28.8
     - 0
     - +7.7 (FF)
     - 66
     - 0
     - 8,830
     - release_2_1.rst
   * - sg10
     - 23a8764
     - signoff run signoff/alfreton_cte.toml --record on v15 in a second clone: SIGNOFF PASS alfreton_cte, 29 passed; power 125.3 mW; rows merged into runs/signoff.csv
     - +136.8
     - 0
     - +7.7 (FF)
     - 66
     - 0
     - 8,830
     - release_2_1.rst
   * - oc13
     - 23a8764
     - make own-checks on v15: 6 of 7; utilization 54.26% against 53 +/- 1% fails (signoff/pending); hold cells 6.28%, insertion 212.4 ps, skew 37.5 ps; hand-off h10 15 of 15 read back; ECO margin 67.3, 79.1, 70.7 ps
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - md3, md4
     - 0726690
     - make -C model: dram_select with a third copy of T_RP, no error in 490,392 states (103 s); model-fault 16 of 16 broken variants give their errors
     -
     -
     -
     -
     -
     -
     - dram_select_model.rst
   * - pr9
     - fd445b0
     - make proofs on release 2.1's RTL, every target passes in 13 minutes: proof-select proved (223 s), pre_bank9 proved by dprove, open_bank, col_bank1 proved, bad cases rejected, open-bank bench 12 of 12
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - gt9, gt10
     - fd445b0
     - make grade-tests 16 of 16 runs and unit bench 6 of 6 cases on release 2.1's RTL; make grade-tests-bad-case rejects 11 of 11 entries at both grades, release 2.0's tracker and three max() compares among them, and the unit bench's 6
     -
     -
     -
     -
     -
     -
     - grade_tests.rst
   * - f12
     - 6a74eb5
     - release run of release 2.1, make signoff SIGNOFF_ARGS=--release on a clean clone inside the project's parent folder (36 minutes): SIGNOFF PASS alfreton_cte_1200 and alfreton_cte, 30 passed each; own checks 6 of 7 (utilization 54.26%); final DEF equal to v15's
     - +28.8 (0.833 ns), +136.8 (0.941 ns)
     - 0
     - +7.7 (FF)
     - 66
     - 0
     - 8,830
     - release_2_1.rst
   * - c17
     - 6a74eb5
     - CI on a clean clone with an empty HOME: 12 passed, 0 failed in 13 minutes (function and the bench at 0.941 ns, units, the DRAM window tests with late_without_timeout and countdown_in_flight and their 11 bad cases, place, check-floorplan, equivalence, early)
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - dr6, dr7
     - fbd7813
     - dry-run metal-only ECO on v15 (tests/cases/eco_dry_run.patch): patch proof PASS, 105 spares in 24 groups, 194 nets routed with 0 violations, no cell changed; eco-timing -341.7 ps at 0.833 ns SS through eco_19 (register read mux); make eco-bad-cases 4 of 6, then 6 of 6 with the bad cases on dr6's spares
     - -341.7 (through the changed nets)
     -
     -
     -
     - 0
     -
     - release_2_1.rst
   * - gt11
     - fbd7813
     - make grade-tests-verilator: 16 of 16 runs in Verilator at both grades
     -
     -
     -
     -
     -
     -
     - grade_tests.rst
   * - c18
     - 0ef914f
     - CI on a clean clone with an empty HOME after the ECO bad-case renames: 12 passed, 0 failed in 15 minutes
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - oc14, bc3
     - 273be9b
     - own utilization check and CI floorplan check holding the outline that RTL freeze fixed and its settings, on v15 rebuilt by make final THREADS=8 (final DEF equal to v15's): utilization PASS (floorplan 54.26%, 54.89% with the spares, layout 65.62%), check-floorplan pass (54.33%); make check-bad-cases 11 of 11 with outline_resized; make bad-cases passes
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - dr8, dr9
     - 273be9b
     - dry-run ECO on v15 at the release commit: patch proof PASS, 0 routing violations, eco-timing -341.7 ps at 0.833 ns SS through eco_19 as dr6; make eco-bad-cases 6 of 6 (own checks' bad cases 13 of 13 on the ECO layout)
     - -341.7 (through the changed nets)
     -
     -
     -
     - 0
     -
     - release_2_1.rst
   * - f13
     - 273be9b
     - release run of release 2.1, make signoff SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_THREADS=5 on a clean clone inside the project's parent folder (47 minutes): SIGNOFF PASS alfreton_cte_1200 and alfreton_cte, 30 passed each, record 18 of 18 each; own checks 7 of 7; final DEF equal to v15's
     - +28.8 (0.833 ns), +136.8 (0.941 ns)
     - 0
     - +7.7 (FF)
     - 66
     - 0
     - 8,830
     - release_2_1.rst
   * - c19
     - 273be9b
     - CI on a clean clone with an empty HOME: 12 passed, 0 failed in 15 minutes (floorplan check at 54.33% in the frozen outline)
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - dr10
     - fa60e08
     - make eco-bad-cases with tests/cases/eco_dry_run.patch on the dry-run ECO layout: 6 of 6 (own checks' bad cases 13 of 13)
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - f14
     - fa60e08
     - release run of release 2.1, make signoff SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_THREADS=7 on a clean clone inside the project's parent folder (36 minutes): SIGNOFF PASS alfreton_cte_1200 and alfreton_cte, 30 passed each, record 18 of 18 each; own checks 7 of 7; final DEF equal to v15's
     - +28.8 (0.833 ns), +136.8 (0.941 ns)
     - 0
     - +7.7 (FF)
     - 66
     - 0
     - 8,830
     - release_2_1.rst
   * - c21
     - 0a8a0e5
     - CI on a clean clone with an empty HOME, release 2.1's checks with its documents: 12 passed, 0 failed in 16 minutes
     -
     -
     -
     -
     -
     -
     - release_2_1.rst

Records
-------

- first_synthesis.rst: first cell count and the bank count
- floorplan_grid.rst: power grid straps and SRAM pair snapping
- first_placement.rst: placed timing, the lockup latch between cap_clk and
  cfg_clk, and the layout picture
- overload_drop_count.rst: the testbench run that found the record
  queue's drop count wrapping
- ci_frozen_rtl.rst: the CI run on the frozen RTL, and the outline
- first_route.rst: clock trees, global and detailed routing to the GDS
- first_signoff.rst: the whole sign-off on the routed layout, and the
  project's own checks
- mutants.rst: the mutant draw, its survivors and the tests that answer
  them
- grid_and_scan.rst: the grid, stitching and scan_out fixes after the
  first sign-off
- second_signoff.rst: the whole sign-off that passed, and the SRAM clock
  levels chosen by measurement
- pin_budgets.rst: closure with the port budgets counted from our pins,
  class by class, the hold cells and the shorter clock tree
- release.rst: the whole sign-off f3 that renewed the record, and the
  release run f4
- eco1.rst: ECO 1, the record-kind mask of release 1.1: the changed points,
  the derived patch, the runs e1 to e6 that closed its timing, the frozen
  check and the scan chain that grew
- release_1_2.rst: release 1.2: the spare stage, the reach, the closure
  runs v1 to v5, the ECO margin and the sign-off
- eco2.rst: ECO 2 (release 1.3) as a whole: what changed, the runs that
  decided it, derived against measured figures and what is open
- eco2_patch.rst: ECO 2's changed points, the patch logic over 1.2 nets,
  the spares chosen and the timing before routing (run ep1)
- eco2_bench.rst: ECO 2's reference model, bench cases, coverage and
  mutants on the patched copies
- release_1_3.rst: the release run f10 of release 1.3, and its figures
  against release 1.2's
- fold.rst: ECO 2 folded into the RTL, the proof against release 1.3, the
  head's function checks, its layout and the dry-run ECO
- trial_1_2ghz.rst: the trial placement at 1.2 GHz, its failing paths by
  unit and cause, and what each group needs
- speed_grade_1200.rst: release 2.0's first runs at 1200 MHz: the DRAM
  model's earlier bank select, the spare flops without spare gates, and
  the sign-off of that layout at 833 ps by a run-time configuration
- dram_select_proof.rst: the DRAM model's proofs on the request-cycle
  select: the closed-bank check rewritten, survivor 26's miter and the
  miter against release 1.3's proved by one step of induction
- eco2_layout.rst: ECO 2 in metal and vias, runs l1 and l2: the
  neighbours that the router moved and how the route holds them, the
  frozen check, the changed layers and quick timing
- release_2_1.rst: release 2.1, the tag tracker's exact judgement and the
  DRAM model's max() compares, layouts v14 and v15, the utilization trials
  and the checks that hold the frozen outline, the sign-off of v15 and
  the release runs f12, f13 and f14
- grade_tests.rst: the DRAM window tests at both speed grades, their bad
  cases of the bank select, the same tests in Verilator, and the select
  model's counterexamples as grade and unit bench cases
- ecomargin_1200.rst: the drop counters' next values picked by the count
  of drops, for the ECO margin at 833 ps, with the trial before and after
  and the proof against the previous queue
- dram_select_model.rst: the Murphi model of the DRAM model's bank select
  in the request cycle, runs md1 and md2, its counterexamples as
  testbench cases and the choices the specification should state
- spare_clocking.rst: release 1.3's spare clock gates against the
  gate-less groups at the tree stage at 833 ps, the spare check and the ECO
  scripts brought to the gate-less groups and the grade, and the dry-run
  ECO at 833 ps
- layout_1200.rst: release 2.0's layout at 1200 MHz, builds v10 to v13,
  the scan-chain fixes that the crossing and floorplan checks asked for,
  hold cells by cause beside release 1.3, the hand-off, the dry-run ECO
  and the lock check of release 1.3
- release_2_0.rst: the release run f11 of release 2.0 at both grades
