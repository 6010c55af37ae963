ECO margin of the drop counters at 1200 MHz
===========================================

The drop counters of the record queue (hold_drop_total, drops_pending and
dropped_inc) are among the registers that metal-only ECOs change, so the
flow asks about 50 ps of setup slack at SS for them. At 833 ps they had
far less, because their next values were formed after the sources' record
valids and kinds settle: the holding-register drops came from the tag
tracker's latency judgement at about 480 to 525 ps, and a six-input
popcount, a five-bit add of the pending count and the queue discards, the
over-7 compare and the subtraction of 7 followed, about ten levels and
280 ps.

Trial tr4 repeats the trial placement on the head (2a3315b). Its figures
differ from tr3's on 827c334. The spare flops have since lost their
spare gates (6fe6fa6), and the placement moved with them:

.. code-block:: text

   1  -49.0  u_s2m_rx  16  u_s2m_rx.port_flit[150]  u_s2m_rx.parsed_good/D
   13   7.6  u_record_queue  26  u_tag_tracker.judge_stamp[0]  u_record_queue.drops_pending[3]/D
   ECO margin: holding   670 registers, worst 23.1 ps, ... to u_record_queue.hold_drop_total[4]/D
   ECO margin: counters  248 registers, worst  7.6 ps, ... to u_record_queue.drops_pending[3]/D

Change
------

We now form the counters' next values from registers for every count of
holding-register drops (0 to 6). The count then picks one of them, so the
late drops pass only through the pick. The four earlier sources (compare,
timeout, M2S and S2M) give their count as a thermometer code, merged from
two halves, and it drives a tree of multiplexers that picks three
candidates. The count of the tag tracker's duplicate and response
sources, which settle last, picks among those three. The phase-gated add
of the queue discards now sits beside its compare. Each candidate's
over-7 test is a range test on drops_base, so it no longer waits for a
sum. No register was added or changed, and no count moved to another
cycle.

Before the pick was a multiplexer tree, it was a one-hot AND-OR. Synthesis built
that as a chain of five AND-OR gates on the early pick, and
dropped_inc[0] kept only +5.2 ps. The multiplexer tree removed the chain.

Results
-------

Trial placement at core_clk 833 ps and cap_clk 1,666 ps
(``make trial THREADS=4 TRIAL_CORE_PERIOD=833 TRIAL_CAP_PERIOD=1666``),
setup at SS with the specification's 30 ps uncertainty. Slack is the worst
endpoint of each group. tr5 is the change on 32cde80:

.. list-table::
   :header-rows: 1

   * - endpoints
     - tr4, head (ps)
     - tr5, change (ps)
   * - drops_pending
     - +7.6
     - +64.1
   * - hold_drop_total
     - +23.1
     - +77.0
   * - dropped_inc
     - +31.9
     - +83.6
   * - drops_unreported (cap_clk)
     - +156.7
     - +266.6
   * - ECO group holding / settings / counters
     - +23.1 / +56.6 / +7.6
     - +77.0 / +77.1 / +64.1
   * - S2M parsed_good
     - -49.0
     - -8.9
   * - M2S parsed_good
     - +53.9
     - -7.8
   * - setup WNS, TNS, failing endpoints
     - -49.0, -117.5, 8
     - -8.9, -16.7, 2
   * - hold FF before repair
     - -2.5 on 11 endpoints
     - -8.4 on 21 endpoints
   * - cells, registers after synthesis
     - 43,593, 10,813
     - 44,554, 10,813

The worst counter path of tr5 ends in the pick:

.. code-block:: text

   11  6.6  32.7  39.9  624.5 v _055043_/Y (AND2x2_ASAP7_75t_SL)
    1  0.5  18.2  55.3  679.8 v _055146_/Y (AO332x1_ASAP7_75t_L)
    1  0.5  14.1  28.2  708.1 v _055147_/Y (AO221x1_ASAP7_75t_SL)
                            708.1 v u_record_queue.drops_pending[3]/D
                             64.1   slack (MET)

Every drop counter now has at least the 50 ps aim, and we added 961 cells
(2.2%) and no register. The parsers were not changed. Their parsed_good
moved between runs only because synthesis maps the CRC tree differently
from run to run (S2M -49.0, -86.6, -60.8, -31.2 and -8.9 ps over the
runs of this record on one flit unit RTL). The 2 failing endpoints of
tr5 are the two parsed_good registers. Hold before repair is worse at FF
(-8.4 ps on 21 endpoints), which the hold repair after the clock tree
must absorb.

Checks
------

``make proof-record-queue`` proves the changed queue equal to the head's,
with both clocks and all inputs free and every register from zero, by
ABC's dprove in about 5 s. The miter is tests/proofs/record_queue_miter.sv.
The bad case ``make proof-bad-record-queue``, in which a count over 7
reports 6, gives a counterexample at frame 7.

The locked testbench passes unchanged at both grades. At 0.941 ns (run
fn3, ``signoff run signoff/alfreton_cte.toml -j 3 --only
lock,design,bench,coverage,mutants``), every check passes: the bench
18 of 18 with a record latency of 11, coverage, and mutants 30 of 30 and
20 of 20 caught, 3 more proved equivalent in each draw. No mutant of
either draw fell in the new pick logic, which the proof covers. At 0.833 ns (run fn4) the run-time configuration of the sign-off
(signoff/alfreton_cte.toml with the 1200 MHz limits, the design file at
0.833 and 1.666 ns and the trial's constraints, ``--only
lock,design,bench``) passes 18 of 18, with a flit rate of 100% and a
record latency of 10. ``make units`` passes (176 checks of the record
queue's clock gates, 0 errors). ``make unit-bad-cases`` rejects the output
gate case. The four patches in tests/cases that edit the queue still
apply.
