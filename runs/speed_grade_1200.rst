Release 2.0 at 1200 MHz: first runs
====================================

Release 2.0 builds one layout of the folded RTL with core_clk at 833 ps
and cap_clk at 1,666 ps, and signs it off at both grades. These runs
decided the DRAM model's change and the spare clocking. The layouts below
were built with run-time copies of the constraints at 833 ps (the ones
that ``make trial TRIAL_CORE_PERIOD=833 TRIAL_CAP_PERIOD=1666`` writes to
build/trial/constraints, passed as ``FLOW_SDC``), since the grade's own
constraint files are not yet committed. No layout here rebuilds from
committed files alone, and none is a release.

DRAM model
----------

Trial tr1 missed by 34.3 ps on the DRAM model's update loop, from the
32-way bank select through the bus compare into bus_count. The select of
the ACT, column and precharge countdowns now happens in the request
cycle, into registers. When the request ahead, in its update cycle, goes
to the same bank, the registers take its new countdowns, and otherwise
the bank's countdowns less one for the cycle in between. No stage was
added, so the window registers, the tag tracker and every record's age
are as before (record latency 11).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - setup WNS at SS (ps)
     - failing endpoints
     - worst paths
   * - tr1
     - folded RTL (e7f69aa)
     - -34.3
     - 14
     - DRAM model bank select to bus_count (13), expected store into the line-tag SRAM (1)
   * - tr2
     - select in the request cycle only
     - -45.2
     - 3
     - s2m parsed_good -45.2, DRAM act_space_count loop -45.0, m2s parsed_good -15.9
   * - tr3
     - 827c334 (tRP plus the precharge countdown also registered)
     - +15.8
     - 0
     - u_compare reduced_count +15.8, expected store +28.7, DRAM bus loop +29.4, drops_pending +32.5

In tr2 the ACT-spacing compare of a conflict (countdown less tRP less the
precharge countdown, three operands) became the longest loop. tr3 takes
tRP plus the selected precharge countdown from a register of the request
cycle, with tRP as the settings register will hold it in the update
cycle, so the window is unchanged. The parsers' parsed_good moved between
tr2 and tr3 with no change to them (synthesis maps them differently from
run to run), and the drop counters stay about 18 ps short of the 50 ps
ECO margin at 833 ps. tr3 has 43,593 cells, 10,813 registers and 5.0%
SLVT after synthesis; hold at FF before repair is -2.7 ps on 14
endpoints.

The locked top-level testbench passes unchanged on 827c334 at 0.941 ns
(18 of 18, flit rate 100%, record latency 11), and run fn2
(``make function THREADS=4`` on 6fe6fa6) passes lock, design, bench,
coverage (99.26% lines, 97.97% branches) and mutants (30 of 30 and 20 of
20 caught, 3 more proved equivalent in each draw).

Proofs. Run pr1 (``make proofs`` on 827c334): pre_bank9 proved, the bad
case act_bank9 gives its counterexample, open_bank proved by induction of
depth 4 in 4 s, the bad case hit_closed_bank gives its counterexample.
proof-col-bank1 and the open-bank bench runs did not finish: the run was
stopped from outside. A miter of the new model against release 1.3's
(tests/proofs/dram_select_miter.sv, which also asserts that the selected
countdowns are the staged bank's own in the update cycle) ran by
k-induction of depth 2 and by ABC's scorr and PDR. Neither had an answer
after 30 minutes, when both were stopped, so the equivalence of the two
models is not proved. The miter is committed without a make target.

Spare clocking
--------------

w1 keeps release 1.3's arrangement, each spare group's two flops clocked
through a spare clock gate that is a sink of the tree builder. w2
(6fe6fa6) clocks the spare flops from the ungated root of their domain as
ordinary sinks, with no spare clock gate (960 spare cells in 64 groups in
place of 1,024). Both are ``make final THREADS=8`` on the same RTL and
constraints. The comparison is on the final layouts, not at the tree
stage.

.. list-table::
   :header-rows: 1

   * - figure
     - w1 (gates in the tree)
     - w2 (no spare gate)
   * - insertion, skew func SS (ps)
     - 246.7, 50.8
     - 216.6, 52.6
   * - port registers' mean arrival, core_clk SS (ps)
     - 221.1
     - 189.5
   * - hold cells, share of functional area
     - 8,153, 7.63%
     - 6,755, 6.33%
   * - by cause: port, scan, SRAM, register, cross-domain
     - 5,778, 1,644, 609, 110, 10
     - 4,577, 1,450, 564, 159, 3
   * - post-route ECO rounds
     - 2 (flow's setup -13.1 ps with the ECO margin)
     - 1 (+7.5 ps)
   * - quick timing func SS setup (ps)
     - 0.0 (s2m_flit[257], four hold buffers on the input)
     - +16.9 (DRAM row_hit to bus_count)
   * - quick timing func FF hold (ps)
     - +11.8
     - +8.4

The gate's delay left the balance with the gates: every register is about
30 ps earlier, and 1,398 fewer hold cells were needed, 1,201 of them on
port inputs, where the budget of 40 ps of hold against the insertion
delay sets the count. In w1 those buffers, fast at FF, took the flit
inputs' setup at SS to exactly zero.

``make spare-cells`` on w2 fails with 192 problems, the first
spare_g00_icg_0 missing from the netlist: the own spare check, the spare
list and the ECO scripts' stock still expect a gate in every group.

Sign-off at 833 ps
------------------

Run sg1: ``signoff run`` of a run-time configuration that is
signoff/alfreton_cte.toml with the 1200 MHz limits, the design file at
0.833 and 1.666 ns and the run-time constraints, ``--only
slack,electrical,clocks`` on w1 (4 threads):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.833 setup_slack_ns=0.010224 hold_slack_ns=0.007704

Setup func SS/TT/FF +10.2/+170.3/+225.1 ps, shift +751.0/+780.2/+794.2;
hold SS/TT/FF +11.0/+11.0/+7.7; skew 45.9 ps, port skew 18.3 ps.

Run sg2: the same run-time configuration, every check, on w2 (7 threads,
about 55 minutes):

.. code-block:: text

   SIGNOFF FAIL tmp_1200 (not signed off): 29 passed; failed: record;
     not applicable: antenna, rebuilt, levels, faults
   figures: bench_record_latency_cycles=10 synth_cells=43583 cell_area_um2=8729.7
     power_mw=141.69 period_ns=0.833 setup_slack_ns=0.023678 hold_slack_ns=0.006316

Every check but record passes at 833 ps: setup func SS/TT/FF
+23.7/+168.1/+211.5 ps, shift SS +753.7; hold SS/TT/FF +24.9/+15.0/+6.3;
clock latency 210.4 ps, skew 31.5 ps, port skew 20.1 ps; IR drop 1.34%
at 4.52 mW per SRAM; power 141.7 mW; DRC 0; the locked testbench 18 of
18 at 0.833 ns with a record latency of 10. Record fails only because
runs/signoff.csv has no row under the run-time configuration's name.

Not yet run: the configuration signoff/alfreton_cte_1200.toml and the
grade's constraint files, a layout from committed files at 833 ps, the
full sign-off of that layout at both grades, the own checks on it, the
dry-run ECO and the release run.
