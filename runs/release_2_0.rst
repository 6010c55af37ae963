Release 2.0
===========

Release 2.0 is commit ef8f4c7. Its release run f11 is ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of that commit inside the
project's parent folder, so the sign-off compared the project with the
locked limits and testbench, and with an empty build folder. make built
the layout once at 1200 MHz (synthesis to GDS in about 4 minutes), then
signed it off by signoff/alfreton_cte_1200.toml and
signoff/alfreton_cte.toml side by side at 7 threads each, and ran the own
checks on the same database (43 minutes in all)::

   build/signoff/full_1200:
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS alfreton_cte_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   build/signoff/full:
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS alfreton_cte: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: 7 passed, 0 failed

The final DEF equals that of layout v13 byte for byte (sha256
0e56be54...), so the figures of the record runs sg7 and sg8 on v13 and
of its own checks oc12 are release 2.0's, and each record check passed
18 of 18 items against runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - alfreton_cte_1200 (0.833 ns)
     - alfreton_cte (0.941 ns)
   * - setup func SS, TT, FF (ps)
     - +20.7, +187.9, +249.4
     - +128.7, +276.2, +309.2
   * - setup shift SS, TT, FF (ps)
     - +745.1, +777.0, +793.0
     - +853.1, +885.0, +901.0
   * - hold SS, TT, FF, both modes (ps)
     - +23.3, +14.6, +8.4
     - +23.3, +14.6, +8.4
   * - core_clk port skew at SS (ps)
     - 19.9 (limit 41.65)
     - 19.9 (limit 47.05)
   * - static IR drop, VDD and VSS
     - 1.18%, 1.32%
     - 1.05%, 1.17%
   * - power, workload at TT
     - 140.9 mW
     - 125.0 mW
   * - record latency, flit rate
     - 10 cycles, 100%
     - 11 cycles, 100%
   * - coverage, lines and branches
     - 99.3%, 98.7%
     - the same
   * - mutants, all and control
     - 30 of 30, 20 of 20 (3 proved equivalent in each)
     - the same

The worst setup path at 0.833 ns runs in the compare unit
(u_compare.compared_tag_match to u_compare.reduced_first[0]); the worst
hold path at FF is a scan input (u_s2m_rx.line_data[171] to SI of
u_compare.read_line[149]). The own checks gave insertion 220.0 ps and
skew 44.2 ps at SS, hold cells 6.58% of the functional area, SLVT 9.4%,
utilization 53.69% at the floorplan, the spare check (960 cells, reach
14.1 um), the scan shift through 16 chains and the reset simulation,
each as in oc12.

What the release did not cover: the DRC deck's 40 of 200 windows, the
184 SRAM write-data compare points of the RTL check left to random
simulation, the SRAM figures on its typical view (estimates), and the
tests outside the sign-off (``make grade-tests``, ``make proofs``,
``make model``), which ran on the same RTL in runs gt5 to gt8, pr7, md1
and md2 rather than in this run.

CI run c16 on a clean clone of 6abea7b (documents and records after the
release commit) with an empty HOME passed 12 of 12 steps in 15 minutes.
