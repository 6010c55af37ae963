Mutants
=======

History
-------

The first draw on the full testbench caught 25 of 30 mutants over all
modules and 18 of 20 in control logic. Three phases were then added from
the specification's outcomes (commit f8c84f5): row hits 1 to 10 cycles
after a row opens in every bank (dram), bad S2M flits during a record
flood (overload), and idle cycles inside an M2S discard phase (resync).
Run m2 then caught 28 of 30 and 20 of 20. ECO 1's draw over the settings,
the record queue and the top also caught 28 of 30 and 20 of 20, with two
survivors in the record queue.

Release 1.2 draw
----------------

Run mutants_h1 is ``signoff run signoff/alfreton_cte.toml -j 4 --only
lock,design,bench,coverage,mutants`` on the release 1.1 RTL (ECO 1 folded
in) with the overload phase below. Every check passed in 15 min 48 s of
wall time.

=========================  ==========================================
Figure                     Run mutants_h1
=========================  ==========================================
Mutants, all modules       28 of 30 caught, 1 more proved equivalent
Mutants, control logic     20 of 20 caught, 1 more proved equivalent
Line coverage              99.24 % (783 of 789)
Branch coverage            97.89 % (279 of 285)
Bench simulation           7.7 s for the 12 runs
Largest record latency     11 cycles in the workload run
=========================  ==========================================

A run on the bench without the new phase drew the same mutants, with the
same result. The draw keeps the two DRAM model survivors of the earlier
draws, which our own proofs below show to be equivalent (the sign-off
still counts them as survivors, because it looks for a proof on the whole
design):

- survivor 20: bit 4 of the address of a write into ``bank_pre`` inverted,
  so a core reset clears bank 25's precharge countdown in place of bank
  9's, and bank 9 keeps its old value;
- survivor 26: bit 0 of a constant inverted in the reset branch at
  ``rtl/cte_dram_model.sv`` line 351. In the mutated netlist it enables
  bank 1's countdown write during a reset, so the reset counts bank 1's
  column countdown down by one instead of clearing it.

The two record queue survivors of ECO 1's draw are not drawn by this
configuration, which draws over all modules. They were rebuilt by hand on
copies of the RTL and answered below.

=================================  ==============  ======================================
Mutant                             Draw            Answer
=================================  ==============  ======================================
DRAM model, bank 9 precharge       h1, 20          proof, equivalent
DRAM model, bank 1 column          h1, 26          proof, equivalent
Record queue, holding age bit 0    ECO 1, 6        overload phase, caught
Record queue, output gate SE       ECO 1, 21       unit bench, caught
=================================  ==============  ======================================

DRAM model countdowns after a core reset
----------------------------------------

Both survivors change only what a core reset writes into a bank's column
or precharge countdown. The same reset clears every open flag, so the
first request to a bank after it is a miss. A miss reads the ACT
countdown alone and writes both the column and the precharge countdown.
The stale values are never read into a window that the tag tracker takes.

Note that the window outputs themselves do differ. In the cycle after a
reset the request stage may still hold a hit or a conflict from before
it, so ``window_start`` is computed from the stale countdown. The tracker
takes the window only in its request3 stage, two cycles after a request
that was not cut off by reset, so a proof over every cycle of the outputs
fails, and a comparison at the top level was left undecided by the
sign-off.

We proved it on the module. ``tests/proofs/dram_reset_miter.sv`` holds
the DRAM model and a patched copy with shared inputs, and two flops that
follow the tracker's request2 and request3 valid bits. The main assertion
is that both copies give the same window start and width whenever the
tracker takes a window. The others state the correspondence that makes
it hold: every register is equal in both copies, except the column and
precharge countdowns of a closed bank, and the window registers outside
the cycles in which the tracker takes them. Every setting, address and
reset is a free input in every cycle, and both copies start from zeros.
``dram_pre_bank9.patch`` and ``dram_col_bank1.patch`` are survivors 20
and 26 as the mutated netlist has them.

``make proof-pre-bank9`` builds the miter with Yosys and writes it as
AIGER. ABC first looks 6 cycles deep for a counterexample,
then matches the registers of the two copies by 3-step induction
(``scorr -F 3``) and closes the rest with PDR. Only ABC's status
line decides the verdict, so an undecided proof or a time-out fails the
target. A proof by k-induction alone, with SymbiYosys and Yices, did not
finish a single induction step in 30 minutes, because the solver must
show that two copies of the same arithmetic agree.

===========================================  ==============================
Case                                         Result
===========================================  ==============================
``dram_pre_bank9.patch``                     proved, 11 min 51 s
``dram_col_bank1.patch``                     undecided after 30 min
``tests/cases/proof_dram_act_bank9.patch``   counterexample, 24 s
===========================================  ==============================

Survivor 20 is proved equivalent. On this route survivor 26 was
undecided after 30 minutes, and so was a copy whose reset writes free
values into every bank's column and precharge countdowns, which would
have covered both survivors. Survivor 26 is proved in the next section.

The bad case sets bank 9's ACT countdown to 1 at a reset, as survivor 26
does to a column countdown. The first miss reads that countdown, so the
window moves, and the proof must fail. It fails one cycle after the
reset, where the ACT countdowns of the two copies first differ.

Survivor 26 and the closed-bank check
-------------------------------------

The argument above rests on one property of the model, which the
register matching leaves for PDR to find: a row hit is the only case
that reads a bank's column countdown, and a hit is only ever classified
for an open bank. ``tb/cte_dram_open_bank_check.sv`` states it as an
assertion on the model's own registers (whenever stage_valid and row_hit
are high, every bank in stage_bank is open) and binds it into every
cte_dram_model.

The check holds in every state that has a predecessor. row_hit and
stage_bank are loaded from the same request, at the same edge, as the
open flags they depend on, and a reset clears stage_valid with the
flags. It is therefore proved by k-induction on the model alone, in
seconds: ``make proof-open-bank`` runs SymbiYosys with Yices on
``tests/proofs/dram_open_bank.sby`` (depth 4, every register starting at
zero).

The same check runs in every run of the bench. ``make open-bank-bench``
runs the 12 runs of design.json in the simulator with the check bound
in, and a run passes only on exit 0 with BENCH PASS. The sign-off's own
bench cannot carry the check, because a bench that binds into the design
fails the sign-off's design check. With the file added to the bench's
list in a scratch clone, ``signoff run signoff/alfreton_cte.toml --only
design`` (run k13) reported:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design:
   tb/cte_dram_open_bank_check.sv:24 bind cte_dram_model

design.json therefore does not list it, and ``make function`` is
unchanged. Its lock, design, bench, coverage and mutants checks all pass
with the new files in tb/ (run k14, 20 min with three jobs), and its draw
keeps survivors 20 and 26.

The bad case ``tests/cases/dram_hit_on_closed_bank.patch`` drops the open
flag from the hit, so a request to a closed bank whose stale row matches
is taken as a hit and reads the bank's column countdown. The proof finds
a counterexample two cycles from the start, and the check fails in three
bench runs. Of those three, the bench alone fails only reset_core.

With the check in hand, ``tests/proofs/dram_col_miter.sv`` compares the
model with survivor 26's copy. Its correspondence is inductive in one
step once the check holds: every register is equal in both copies except
the column countdown of a closed bank, the window registers are equal in
the cycles in which the tracker takes them, and the miter's copy of the
tracker's request2_valid equals the model's stage_valid. Unlike the first
miter, the precharge countdowns are equal in every bank, since survivor
26 never touches them. The check stays bound into the model as an
assertion, so the induction proves it again beside the correspondence
and the miter assumes nothing. ``make proof-col-bank1`` runs it after
``proof-open-bank``.

=====  ================================  ==================================
Run    Command                           Result
=====  ================================  ==================================
k1     ``make proof-open-bank``          proved, depth 4, 7 s
k2     ``make proof-bad-hit-closed-      counterexample at step 2, 7 s
       bank``
k3     ``make open-bank-bench``          12 of 12 runs pass, no
                                         closed-bank error
k4     ``make open-bank-bench-bad``      3 runs fail on the check:
                                         reset_core (27 errors), resync
                                         (23), record_mask (23)
k5     ``make proof-col-bank1``          proved, depth 2, 24 min 12 s
k15    k1, k2 and k5 again on            the same verdicts, k5 in 22 min
       commit 04df721                    7 s
=====  ================================  ==================================

Runs k3 and k4 took 36 s together. Survivor 26 is proved equivalent.
Nearly all of k5's time goes into the last induction step, where the
solver must show that the next states of the two copies agree. The
miter took about that long in every form that closed, and the forms that
took the check as an assumption did not close at all:

=====  ==============================================  ====================
Run    Miter and engine                                Result
=====  ==============================================  ====================
k6     check asserted, depth 2 (as committed)          proved, 22 min 25 s
k7     as k6, only bank 1's column may differ          proved, 21 min 14 s
k8     as k6, depth 3                                  proved, 24 min 15 s
k9     check assumed, depth 2                          undecided, 60 min
k10    check assumed, depth 1                          undecided, 50 min
k11    k7's miter in ABC, PDR, check as a constraint   stopped in frame 2
                                                       after 25 min
k12    k7's miter in ABC, scorr, check as a            stopped after 25
       constraint                                      min, 5,097 classes
                                                       left
=====  ==============================================  ====================

Holding register age in the record queue
----------------------------------------

ECO 1's survivor 6 sticks bit 0 of a holding register's age at 0 where
the age is advanced (``older()`` at ``rtl/cte_record_queue.sv`` line 53,
called at line 110). A record that waits there stops ageing, so it
reaches the queue younger than it is. It shows only when such a record
is later loaded into the output register after it should have expired,
which takes an old record, a full queue and a cap_clk edge at the
14-cycle limit together. The draw does not say which of the six holding
registers was mutated, so we built the mutant once for each source.
Sources 1, 2 and 5 (responses, data checks and the S2M flit unit) were
already caught by the bench. Sources 0, 3 and 4 (duplicate tags,
timeouts and the M2S flit unit) fire rarely and survived every run.

The overload run gains a phase from the specification's latency and drop
rules (interface specification, Result records, Latency and drops).
While every read is early and wrong, so that the queue stays full, each
of 28 rounds sends a duplicate tag and a bad M2S flit, and the first 16
also withhold a read. With TIMEOUT = 400 a withheld read is reported 405
to 604 cycles after its header, while the flood still runs. Every record
that transfers with res_ready high must do so within 14 cycles, or be
counted as dropped.

A TIMEOUT record's latency runs from its report, which the port shows
only through its seq field, the S2M sequence number at the report. The
S2M sender keeps a flit on the bus in every cycle, so the phase logs the
cycle of each S2M sequence number and judges every TIMEOUT record from
it. A phase with no TIMEOUT record to judge fails.

The table gives the records over 14 cycles in the overload run, with the
bench's default seed and seeds 2 to 6. The real RTL passes every seed,
and its largest TIMEOUT latency from the report is 14 cycles.

=========================  ===========  ==========================
Mutated holding register   Default      Seeds 2, 3, 4, 5, 6
=========================  ===========  ==========================
0, duplicate tags          5            5, 6, 7, 5, 6
3, timeouts                1            3, 4, 1, 3, 2
4, M2S flit unit           6            4, 8, 8, 4, 6
=========================  ===========  ==========================

The timeout source is the weakest case. A TIMEOUT record is caught only
when it waits long enough behind the flood, which happened once with the
default seed.

Output register clock gate
--------------------------

ECO 1's survivor 21 ties the test enable of the output register's clock
gate (``u_out_gate``, ``rtl/cte_record_queue.sv`` line 283) to 0. It
changes the design only while scan_en is high.

The interface specification allows scan_en high only in shift mode. In
functional mode scan_mode and scan_en must be 0, and no outcome is given
for scan_en high there. The chains exist only in the stitched netlist,
and the RTL ties scan_out to 0, so no pin of the RTL shows a shift. A
phase of the top-level bench that raised scan_en in functional mode would
test a case that the specification rules out, so the bench has none.

The rule itself is in the plan (Clocks and modes): the clock gates take
their test enable from scan_en, so that scan_clk reaches every flop
while the chains shift. We test it on the record queue alone.
``tb/cte_record_queue_gate_tb.sv`` puts the module where shift mode
leaves it: scan_clk on both core_clk and cap_clk, and both resets low
after one functional reset. check_en and every source_valid stay 0, so
the queue stays empty and the functional enables of all eleven gates
(six holding registers, four queue entries and the output register) stay
low. In each of 8 rounds the bench offers a new random record on every
source and raises test_enable for 4 edges. Every gated register must
then hold the new value: each holding register its own source's record,
each queue entry holding register 0's body, and res_record the body of
entry 0 with a dropped field of 0. It then offers other records with
test_enable low for 4 edges, and every gated register must keep its
value. The holding registers and queue entries are read by hierarchical
reference, which this bench may do because the sign-off does not run it.

``make units`` runs it in the simulator (run u1: 176 checks, 0 errors,
0.2 s).
``make unit-bad-cases`` applies ``tests/cases/record_queue_out_gate_te.patch``,
which is survivor 21, to a copy of the RTL. The bench then fails (run
u2), because the output register never loads: res_record stays unknown
and all 16 checks of it fail. The same tie on the test enable of the
holding register gates and of the queue entry gates, made by hand on
copies, failed 176 and 80 checks (runs u3 and u4).

=====  ==============================  =======================================
Run    Case                            Result
=====  ==============================  =======================================
u1     ``rtl/``                        176 checks, 0 errors, BENCH PASS
u2     Output gate test enable at 0    16 errors (output register), BENCH FAIL
u3     Holding gates test enable at 0  176 errors, BENCH FAIL
u4     Entry gates test enable at 0    80 errors, BENCH FAIL
=====  ==============================  =======================================

The bench covers exactly this: each of the record queue's eleven gates
passes the clock while its test enable is high and its enable is low, and
stops it when both are low. It does not cover the functional enables,
which the top-level bench exercises, the clock gates of other modules, or
the gates in the netlist. On the layout, the scan shift simulation
(``make scan-sim``, integration notes, Scan chains) shifts a pattern
through every chain, and a flop behind a gate whose test enable is stuck
low breaks its chain. The bad case ``tests/cases/stuck_scan_enable.tcl``
shows that check failing. The sign-off sets aside a mutant that shows
only when a clock gate's test pin rises, because ``[[inserted]]`` holds
scan_en at 0, and ``make units`` is not part of its run or of CI.

Open points
-----------

- The record queue mutants are not in this draw, so the sign-off does
  not count them. Survivor 6 was checked by hand in the simulator on
  copies under the build folder. Survivor 21 is a bad case of ``make
  unit-bad-cases``, which no CI run calls.
- The proofs of survivors 20 and 26 take 12 and 24 minutes and run only
  through ``make proofs``, which no CI run calls. The closed-bank check
  runs in the simulator through the same target, not in the sign-off's
  bench.
- The DRAM proofs start from zeros rather than from any state. Both
  copies are equal until the first reset, because the mutants change
  only the reset branch.
