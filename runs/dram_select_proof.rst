DRAM model proofs after the request-cycle select
================================================

Commit 827c334 moved the DRAM model's select of the ACT, column and
precharge countdowns into the request cycle, into the registers
selected_act, selected_col, selected_pre and selected_rp_pre, with a
bypass from the request ahead when it goes to the same bank. The proofs
of ``make proofs`` were written for release 1.3's model, which selected
the bank in the update cycle. These runs bring them to the new
internals and prove the new model against release 1.3's.

Why two targets did not finish
------------------------------

Run pr5 ran each target of ``make proofs`` alone on the head (2a3315b).
The open-bank bench did not hang. Its 12 runs take 10 s, and the bad
case 11 s. In run pr1 it never started, because ``make proofs`` runs it
after proof-col-bank1, which was stopped.

proof-col-bank1 is the miter of the model against survivor 26's copy.
It asserted nothing about the selected registers, so the induction step
started from free values in both copies and had to rebuild them from the
cycle before, through the 32-way select and the bypass. Yices had no
answer after 1,090 s, when we stopped it. The miter now asserts that the
ACT and precharge registers, and tRP plus the precharge countdown, are
equal in both copies. The column register must be equal whenever a valid
hit uses it. The miter also states the closed-bank check on the current
cycle, because the bound check samples its inputs at the clock edge and
so speaks of the cycle before. With these, one step of induction is
enough, and z3 proves it in 27 to 46 s.

The closed-bank check
---------------------

The check asserted that the staged bank of a valid hit is open in the
update cycle. With the new select, the hit uses a column countdown read
a cycle earlier, so the open flag alone no longer says which countdown
was used. Without the bypass (tests/cases/dram_no_bypass.patch), a hit
that follows a request to its bank uses the countdown from before that
request's update. The bank is open by then, and the old check was still
proved on that model (depth 4, run pr6). The check now also asserts that
the selected column countdown equals the staged bank's own in the update
cycle. On the model without the bypass, the proof fails in step 3 and
the bench reports the error in 11 of 12 runs. The bench by itself fails
only 5 of them.

.. code-block:: text

   bad_stale_col: counterexample in 1 s (failed assertion ... cte_dram_open_bank_check.sv:32.7-34.47 step 3)
   ERROR: tb/cte_dram_open_bank_check.sv:33: DRAM model: row hit with a stale column countdown (stage_bank 00040000, selected 0)

The select miter
----------------

tests/proofs/dram_select_miter.sv holds the new model and release 1.3's
(tests/proofs/cte_dram_model_previous.sv, the file at 827c334^ with its
module renamed), with every input free in every cycle and both models
starting from zeros. The committed form asserted the correspondence of
the two models and that the selected registers are current, and ran at
depth 2, where the step must derive the rest from the cycle before. It
had no answer after 30 minutes. The miter now asserts every invariant
that the step needs, and none is assumed, so one step of induction
proves them all together.

.. list-table::
   :header-rows: 1

   * - invariant
     - reason
   * - settings, request stage, bank and rank registers equal in both models
     - the registers that the two models share
   * - window_taken_next equals stage_valid
     - a window is taken two cycles after a request that no reset cut
       off, so it comes from a valid update
   * - stage_bank names at most one bank while stage_valid
     - release 1.3's select is an OR over stage_bank
   * - selected registers equal the staged bank's countdowns (tRP plus
       the precharge countdown for selected_rp_pre) while stage_valid
     - between the request and the update the bank counts down once, or
       the request ahead writes it and the bypass takes that value
   * - release 1.3's select equals the selected registers while
       stage_valid
     - follows from the two above, but spares the solver a case split
       over the 32 banks
   * - window registers and outputs equal when the tracker takes them
     - the property itself

Every row below is on the full model, 32 banks and 14-bit countdowns,
but the one at 4 banks, which only guided the search. No part of the
model is reduced or cut out in the committed proof.

.. list-table::
   :header-rows: 1

   * - miter and engine
     - result
   * - as committed, depth 2, yices (speed_grade_1200.rst)
     - no answer after 30 min
   * - window link and one-bank invariant added, depth 1, yices (pr6)
     - no answer after 4 min, stopped
   * - as above, z3 (pr6)
     - no answer after 13 min, stopped
   * - as above, 4 banks, z3 (pr6)
     - proved in 31 s
   * - all invariants, depth 1, z3 (pr6)
     - proved in 201 s
   * - all invariants without select_same, z3 (pr6)
     - no answer after 15 min, stopped
   * - all invariants, yices (pr6)
     - no answer after 15 min, stopped
   * - ``make proof-select`` (pr7)
     - proved in 241 s

The bad case drops the bypass. The search from zeros goes 8 cycles and
carries on past the first failure. The invariants fail in step 2 and the
windows of the two models in step 3, and ``make proof-select-bad-case``
passes only when the windows differ.

Run pr7 is ``make proofs`` on 3c8eb03, one target at a time.

.. list-table::
   :header-rows: 1

   * - target
     - before (pr1, pr5)
     - after (pr7)
   * - proof-pre-bank9
     - proved, 487 s
     - proved, 481 s
   * - proof-bad-act-bank9
     - counterexample, 12 s
     - counterexample in frame 1, 11 s
   * - proof-open-bank
     - proved, depth 4, 4 s
     - proved, depth 4, 3 s
   * - proof-bad-hit-closed-bank
     - counterexample at step 2, 3 s
     - counterexample at step 2, 2 s
   * - proof-bad-stale-col (new)
     - the old check proved on the bad model
     - counterexample at step 3, 1 s
   * - proof-col-bank1
     - no answer after 1,090 s, stopped
     - proved, depth 1, 23 s
   * - proof-col-bad-case (new)
     -
     - counterexample at step 1, 5 s
   * - open-bank-bench
     - 12 of 12 pass, 10 s
     - 12 of 12 pass, 10 s
   * - open-bank-bench-bad
     - 4 runs fail the check, 11 s
     - 4 runs fail the check; without the bypass 11 runs, 17 s
   * - proof-select (new)
     - no answer after 30 min (speed_grade_1200.rst)
     - proved, depth 1, 241 s
   * - proof-select-bad-case (new)
     -
     - counterexample at step 2, windows differ at step 3, 68 s
   * - make proofs, whole
     - stopped from outside
     - every target passes, 863 s

Not checked
-----------

The bad cases are searched for 6 or 8 cycles from zeros, which is enough
for those patches but says nothing of longer traces. Like the earlier
miters, both models start from zeros, so other power-up states are not
covered. The select proof relies on z3 and on select_same, without
either of which it had no answer in 15 minutes. The sign-off's bench
still runs without the closed-bank check, since a bench that binds into
the design fails its design check.
