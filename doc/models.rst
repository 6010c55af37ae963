Protocol models
===============

Tag matching and the tracker pipeline are the engine's main job, so we
check both in two small Murphi models before the tracker's RTL is final.
A third model checks the DRAM model's bank select of release 2.0. The
models live in ``model/`` and run under Rumur, which turns a model into
a C program that explores every reachable state. Each model is as small
as it can be while requests still collide: two tags, and for the
protocol two lines that share one store index, and two banks with two
rows for the select. ``make -C model`` runs the three models, and
``make -C model model-fault`` runs the broken variants that give the
counterexamples below. None runs in CI.

Tag protocol model
------------------

``tag_protocol.m`` follows MemRd, MemWr, MemData and Cmp one message at a
time between three parties. The host sends requests and waits for their
responses. The memory module takes requests in stream order, applies
writes to its own memory, and answers in any order with what its memory
holds. The engine's view is the one the interface specification gives:
one outstanding request per tag, DUPLICATE_TAG and UNEXPECTED_TAG as its
Message rules say, and a one-index store that every MemWr replaces.

The model compares the engine's outcome with what a correct module did.
Where they differ, the difference must come from an event for which the
specification gives that outcome, or the checker stops with an error. The
events are a duplicate tag from the host, a bad flit on either stream
(the receiver may or may not get the message through link retry), a
module that drops a request, answers after its TIMEOUT or sends a
response that nobody asked for, an eviction, and a read and a write of one
line in flight together. Lacking all of these, every response matches the
request it answers and every read is checked against the line's last
write, so a good module gets no record at all.

The checks are:

- Ownership: the engine tracks at most one live request per tag, and
  every response is matched to the request it answers, unless one of the
  events above explains the difference.
- Data: the line that a MemData is checked against is what the module
  served, with the same exceptions.
- Order: data goes, in stream order, to the oldest message that owes it,
  the store keeps the last write in that order, and the data check
  compares against it.
- Deadlock: from every state, every request can end and both streams can
  drain.

The model allows one fault per run. It has no cycles, so a TIMEOUT may
come at any time, and a read and write of one line in flight together may
be checked against either content for the whole time they overlap. It
leaves out the collision windows in cycles (the tracker model covers
those), the latency windows and with them EARLY and LATE, the 4-cycle
window of the store, chunk framing and the owed-count resynchronisation,
core resets and the record queue. With two faults in one run the search
passed 12 million states in three minutes without finishing, so we cut it
to one.

Tracker pipeline model
----------------------

``tracker_pipeline.m`` runs the tag tracker one core_clk cycle per rule,
as the plan's Pipeline section and the present ``cte_tag_tracker`` build
it. Cycle numbers count from the header flit's cycle 0.

.. list-table::
   :header-rows: 1

   * - stage
     - request
     - response
   * - 0 and 1
     - header registers
     - header registers, with the SRAM read address presented in cycle 1
   * - 2
     - window from the DRAM model
     - SRAM word sampled at the edge into cycle 2, or the last written word
       through the bypass, then valid bit and kind compared, and the valid
       bit cleared at the edge after cycle 2
   * - 3
     - duplicate check, then the SRAM write, valid bit set and age cleared
       at the edge after cycle 3
     - latency judged (not modelled)

The valid bits and two-bit ages are flops. A tick may come in any cycle,
which covers every TIMEOUT setting, and advances the age of every valid
tag. Each cycle the lowest tag with age 3 is reported and cleared. The
SRAM returns the old word when a read meets a write of its address. A
response of the other kind is a separate input, so entries carry no kind.

A reference runs beside the pipeline and applies the interface
specification's rules at each header cycle. Every request has an
identity, and the checker stops when a response is judged against another
request's entry, when a request ends twice (matched, timed out or
replaced) or is overwritten without an end, when a record appears that
the rules do not give, and when a valid bit and the live entry disagree.
From every state the tracker must be able to drain.

The model holds the plan's one bypass and four pieces of logic that the
plan does not state, each behind a switch:

.. list-table::
   :header-rows: 1

   * - switch
     - logic
   * - LAST_WORD_BYPASS
     - a response whose SRAM read meets the write of its tag takes the
       written word
   * - YOUNG_TAG_MISS
     - in response cycle 2, a tag that request stage 3 writes at the
       coming edge counts as not outstanding
   * - RESPONSE_YIELDS_TO_REPORT
     - a response is unexpected when its tag is reported in the same cycle
   * - DUPLICATE_YIELDS_TO_REPORT
     - the duplicate check ignores a tag that is reported in the same cycle
   * - SET_OVER_CLEAR
     - a request's set wins over a clear of the same tag at the same edge

Two constants give the cycles in which a TIMEOUT may take the place of a
DUPLICATE_TAG (after a request's header) or of a response's judgement
(after a response's header). The pipeline needs 3 and 2, and the rows as
the interface specification writes them allow 0.

The model leaves out the latency values, the DRAM model, the MemData
context queue and everything after it. With two tags it cannot bound the
wait behind other expired tags.

Results
-------

Both runs use four threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - tag_protocol
     - 1,056,885
     - 76 s
     - no error, every coverage point hit
   * - tracker_pipeline
     - 16,971
     - 15 s
     - no error, every coverage point hit
   * - nine broken variants
     - shortest trace each
     - 73 s
     - each reports its own error

Most of each run goes into the deadlock proof, about 60 s and 14 s, while
the search itself takes 16 s and 1 s.

Findings
--------

The tracker as planned and built holds every collision that the
interface specification states, with two exceptions in its timeout rows,
but only with logic that the plan does not mention.

1. The last-word bypass is needed, and it is enough for the read two
   cycles behind the write. Without it a response two cycles after its
   request is judged against the old word (case 1).

2. The plan says that no other bypass is needed. That holds for bypasses,
   but the four compares and the priority in the switch table are needed
   too, and each gives a counterexample when switched off. Without
   YOUNG_TAG_MISS, a response one cycle after a duplicate request is
   matched to the older request (case 2). Without the two yields, a
   response or a duplicate check and a TIMEOUT end the same request in
   one cycle (cases 3 and 4), and without SET_OVER_CLEAR the new request
   of case 4 is lost. cte_tag_tracker as it stands has all five.

3. A request whose header comes up to three cycles before the TIMEOUT of
   the older request of its tag gives that TIMEOUT and no DUPLICATE_TAG,
   because the duplicate check is in request cycle 3. The specification's
   row covers only the cycle of the report, and for the three cycles
   before it the rows give DUPLICATE_TAG and no TIMEOUT (case 4).

4. A response whose header comes one or two cycles before its tag's
   TIMEOUT is reported gives TIMEOUT and UNEXPECTED_TAG, because it is
   matched in its cycle 2. Its tag had not yet expired at its header, so
   the rows and the timeout paragraph give its own judgement (case 3).

5. A request's age starts at the edge after its cycle 3, and a tag is
   reported in the cycle after the tick that takes it to 3. With P the
   tick period (TIMEOUT bits 13 to 1), the TIMEOUT comes between 2P + 5
   and 3P + 4 cycles after the request's header, not between TIMEOUT and
   1.5 TIMEOUT. With P = 1 that is 7 cycles, as in the traces of cases 3
   and 4.

6. A response that comes after its request's TIMEOUT is matched to a
   newer request of its tag once the host has used the tag again, and the
   newer request's own response then gives UNEXPECTED_TAG. The
   specification gives UNEXPECTED_TAG for every response after a TIMEOUT
   (case 5).

7. A response whose header is lost in a bad flit leaves its request
   outstanding, so a host that takes the response and uses the tag again
   gets DUPLICATE_TAG (case 6). A MemWr whose data is lost at the engine
   but reaches the module makes every later read of the line fail until
   the line is written again (case 7). Both follow from the rules as they
   stand, and the model hits both.

By hand rather than by model: when P is 128 or more, at most 128 tags
expire at one tick and all are reported before the next, so the wait
behind other expired tags is at most 127 cycles. With a smaller P,
requests that are never answered can expire at one per cycle, and
lowest-first reporting can then hold the highest expired tag back for as
long as that goes on.

Decisions
---------

Writing the models forced these choices, and the testbench and the
specification should make the same ones.

- Cycle c of a flit is the core_clk edge that samples it, and a header in
  cycle c is judged in the order of the rules at that cycle. When a
  request and a response header of one tag come in the same cycle, the
  response goes first, as the specification's row on a response that
  frees a tag says.
- A tag has expired once its age register reads 3. It is reported at the
  earliest in that cycle, and cleared at the edge after.
- The response reads the valid bit in its cycle 2, beside the SRAM data,
  and its clear takes effect at the edge after cycle 2. The duplicate
  check reads the valid bit in request cycle 3, before the set.
- In the protocol model the host gives a request up only after the
  engine stops tracking it (after a TIMEOUT or a CRC_ERROR that the
  tester sees), and a TIMEOUT for a request that the module still holds
  counts as a late answer.
- A bad flit reaches the receiver or not, both being possible with link
  retry, and the engine skips the data of a header it did not see.

Testbench cases
---------------

Each counterexample is a case that a testbench run must cover. A cycle is
the core_clk edge that samples a flit. MemRd(t) at c is an M2S protocol
flit at c with a MemRd header of tag t in slot 0 and a good CRC, and
MemData(t) at c an S2M flit with a MemData header, its four chunks in
that flit and the next. CHECK_EN is set. TIMEOUT = 2 gives a tick in every
cycle.

.. list-table::
   :header-rows: 1
   :widths: 4 40 40

   * - case
     - stimulus
     - expected at the result port
   * - 1
     - MemRd(5) at c, MemData(5) at c+2
     - EARLY for tag 5 against that request's window, data checked against
       its address, and no UNEXPECTED_TAG
   * - 2
     - MemRd(5) at c, MemRd(5) at c+1, MemData(5) at c+2, and MemData(5)
       inside the second request's window
     - DUPLICATE_TAG for the M2S flit at c+1, UNEXPECTED_TAG for the S2M
       flit at c+2, nothing for the last MemData
   * - 3
     - TIMEOUT = 2. MemRd(5) at c and MemData(5) at c+d, one run for each d
       from 2 to 8
     - d up to 4: EARLY and no TIMEOUT. d from 5: TIMEOUT for tag 5,
       reported in cycle c+7, and UNEXPECTED_TAG for the MemData.
   * - 4
     - TIMEOUT = 2, no responses. MemRd(5) at c and MemRd(5) at c+d, one
       run for each d from 1 to 8
     - d up to 3: DUPLICATE_TAG and one TIMEOUT, in cycle c+d+7. d from 4
       to 7: TIMEOUT in cycle c+7, no DUPLICATE_TAG, and TIMEOUT again in
       cycle c+d+7. d = 8: as for 4 to 7.
   * - 5
     - MemRd(5) of line A with no response until its TIMEOUT, then
       MemRd(5) of line B, then MemData(5) with A's data and MemData(5)
       with B's data
     - the first MemData judged as the answer to the B request (its
       window, and DATA_MISMATCH where A and B differ), UNEXPECTED_TAG for
       the second
   * - 6
     - MemRd(5), its MemData(5) header in an S2M flit with a bad CRC, then
       MemRd(5) again before the first request's TIMEOUT
     - CRC_ERROR for S2M, DUPLICATE_TAG, no TIMEOUT for the first request,
       and the second request's response matched
   * - 7
     - MemWr of line X with data D1, then MemWr of X with D2 whose header
       flit is good and whose chunks follow in an M2S flit with a bad CRC,
       while the module takes D2, then MemRd of X returning D2
     - CRC_ERROR for M2S, LOST_MESSAGE for the second MemWr, DATA_MISMATCH
       for the read, checked against D1

DRAM select model
-----------------

Release 2.0 selects the request's bank countdowns in the request cycle
(selected_act, selected_col, selected_pre and selected_rp_pre), with a
same-bank bypass from the request ahead and otherwise the bank's
countdowns less one for the cycle between (plan, Pipeline).
``dram_select.m`` checks that select cycle by cycle. It is a model of its
own, because the select added no stage: the window still leaves the DRAM
model in request cycle 2, so the tracker pipeline and every record age
are as before, and ``tracker_pipeline.m`` is unchanged. The select shares
no state with the tracker, and a joint model would only multiply the two
state spaces.

Each rule firing is one core_clk cycle and the edge that ends it, the
update cycle of the staged request and the request cycle of the next. In
every cycle a read or a write may arrive at either of two banks with
either of two rows, giving hits, misses and conflicts, or the cycle is
idle, and a core reset or a write of T_RP may come in any cycle. A cfg
reset is modelled as a write of T_RP's reset value. The model keeps each
bank's open flag, row and three countdowns, the rank's bus and
ACT-spacing countdowns, T_RP and the model's copies of it one and two
cycles later (rp and rpLate), and the
request stage registers, whose contents are undefined while the stage is
empty.

Three invariants compare what the RTL computes from the stage registers
with what the interface specification's DRAM model section gives from
the bank state of the update cycle: the window's start, its end, and the
new bank and rank countdowns. The specification side is written from its
formulas, not copied from the RTL, so the hit, miss and conflict sums are
checked as well at the model's sizes.

Each choice in the select is a switch, and each gives a counterexample
when it is turned off:

.. list-table::
   :header-rows: 1

   * - switch
     - logic
   * - SAME_BANK_BYPASS
     - a request to the bank of the request ahead takes that request's
       new countdowns
   * - DECREMENT_BETWEEN
     - otherwise it takes the bank's countdowns less one, stopping at 0
   * - BYPASS_AS_STORED
     - the bypassed value is taken as the bank will store it, with no
       further decrement
   * - BYPASS_NEEDS_VALID
     - the bypass is qualified by stage_valid
   * - RESET_CLEARS_STAGE
     - a core reset clears stage_valid, so the request in its request
       cycle is dropped
   * - OPEN_ROW_FORWARD
     - the open-row check forwards the row of the request ahead
   * - RP_COPY_OF_SPACING
     - selected_rp_pre adds rp as it stands in the request cycle, the
       copy (rpLate in the update cycle) that the new ACT spacing is
       built from, so the compare and the value that it picks read one
       copy

The model is cut down to finish within the five-minute limit. The
countdowns stop at 4 in place of 16,383, since at 5 the run took 273 s.
The settings are fixed at small values, except T_RP, which takes 1 or 2.
It leaves out:

- T_CL and BASE_LAT and their writes, because no select register holds
  them;
- the ages of the other derived settings. The RTL takes the other tRP
  terms of a conflict from registers one and two cycles older than rp,
  and the model gives both sides rp. The two ACT-spacing terms of a
  conflict, the compare and the new spacing, take rpLate on both sides,
  and the specification side may take a copy of T_RP for them that is
  older than the rest, as the interface specification allows;
- T_WR and BASE_LAT + T_CL as they are written, so the max() of a
  MemWr hit's precharge and of a MemRd's bus countdown is checked only
  with fixed settings (the grade tests and the select's unit bench cover
  their writes);
- bank decode, NUM_BANKS, the stamps and the tracker.

Run md3 (``make -C model THREADS=2``) finds no error in 490,392 states
in 103 s and hits every coverage point of the select. In run md4
(``make -C model model-fault``) all 16 broken variants report their own
error, RP_COPY_OF_SPACING turned off (T_RP of the request cycle in the
compare alone) as a window end that does not match
(runs/dram_select_model.rst).

The select's counterexamples are short. Without the bypass, a hit in the
cycle after a request to its bank reads a column countdown of 0 where
the request ahead left 2. Without the decrement, a request after one idle
cycle reads the countdown as it stands in its request cycle. Without
stage_valid in the bypass, an idle cycle's address on the M2S bus is
taken for a request. Without the reset clearing the stage, a request
survives a core reset with countdowns selected before it. With T_RP of
the update cycle in selected_rp_pre, a conflict right after a T_RP write
gets an ACT-spacing wait that the specification does not give. The run
record gives every trace, and the traces go into the DRAM window tests
(tb/cte_grade_tb.sv) as named cases.

Running the models
------------------

``make -C model`` installs Rumur from the Debian package when it is
missing, compiles each model with ``-O2 -mcx16`` under ``build/model`` and
passes only on the verifier's clean exit, its "No error found" and a state
count. A run that takes more than five minutes fails. ``make -C model
model-fault`` edits a copy of a model for each broken variant (a switch
turned off, a window set to the rows as written, or an engine that keeps
the older request on a duplicate tag) and passes only when the checker
reports that variant's own error. The traces are in
``build/model/fault/*.log``, one rule firing per cycle or message.
