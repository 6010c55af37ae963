DRAM model bank select: Murphi model
====================================

Release 2.0 selects the request's bank countdowns in the request cycle
(registers selected_act, selected_col, selected_pre and selected_rp_pre),
with a same-bank bypass from the request ahead and otherwise the bank's
countdowns less one for the cycle between. We checked this select cycle by
cycle in a Murphi model of its own, ``model/dram_select.m``, which ``make
-C model`` runs beside the tag protocol and tracker pipeline models. No
stage was added, so the window still leaves the DRAM model in request
cycle 2 and the tracker pipeline and every record age are unchanged. The
select shares no state with the tracker, and a joint model would only
multiply the two state spaces, so the tracker model stays as it was.

Model
-----

Each rule firing is one core_clk cycle and the edge that ends it: the
update cycle of the staged request and the request cycle of the next. In
every cycle a read or write may arrive at either of two banks with either
of two rows (hit, miss or conflict by the bank's state), or the cycle is
idle, and a core reset and a T_RP write may come in any cycle. The model
keeps each bank's open flag, row and ACT, column and precharge countdowns,
the rank's bus and ACT-spacing countdowns, the T_RP settings register and
its one-cycle copy rp, and the request stage registers. The stage is
undefined while it is empty.

Three invariants compare what the RTL computes from the stage registers
with what the interface specification (DRAM model section) gives from the
bank state that stands in the update cycle: the window start, the window
end, and the new bank and rank countdowns. The specification side is
written from its formulas (c, a, lo, wbus, wact, the updates and the cap),
not copied from the RTL, so the model also checks the hit, miss and
conflict sums of the update cycle at the model's sizes.

Every choice in the select is a switch, and each gives a counterexample
when set to false:

.. list-table::
   :header-rows: 1

   * - switch
     - logic
   * - SAME_BANK_BYPASS
     - a request to the bank of the request ahead takes that request's new
       countdowns
   * - DECREMENT_BETWEEN
     - otherwise it takes the bank's countdowns less one (not below 0)
   * - BYPASS_AS_STORED
     - the bypassed value is taken as the bank will store it, with no
       further decrement
   * - BYPASS_NEEDS_VALID
     - the bypass is qualified by stage_valid
   * - RESET_CLEARS_STAGE
     - a core reset clears stage_valid, so the request in its request cycle
       is dropped
   * - RP_OF_UPDATE_CYCLE
     - selected_rp_pre adds T_RP as the settings register holds it in the
       request cycle, which is rp in the update cycle
   * - OPEN_ROW_FORWARD
     - the open-row check forwards the row of the request ahead (the plan's
       existing forwarding)

The model is cut down to run in under five minutes. Countdowns stop at 4
in place of 16,383 (at 5 the run took 273 s, and at 7 it had not finished
after 8.3 million states and 29 minutes, when we stopped it). The settings
are fixed at small values (T_CL + BASE_LAT 1, T_RCD 1, T_RAS 2, T_CCD 2,
T_RRD 1, T_WR 2, SLACK + T_RFC 1), except T_RP, which takes 1 or 2. It
leaves out T_CL and BASE_LAT writes, because no select register holds
them, and the ages of the derived settings: the RTL takes the other tRP
terms of a conflict from registers one and two cycles older than rp, and
the model gives them rp on both sides. Bank decode, NUM_BANKS, stamps and
the tracker are not modelled.

Runs
----

Both runs are on 1b41718 with one thread (``make -C model THREADS=1``
and ``make -C model model-fault``, which always uses one thread). The
figures of the two older models come from the same target's first run on
e1d4f8f, in which those models were as they are now.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - md1
     - ``make -C model THREADS=1``
     - tag_protocol 1,056,885 states in 96 s, tracker_pipeline 16,971 in
       17 s, dram_select 257,364 in 86 s, no error, every coverage point
       of dram_select hit
   * - md2
     - ``make -C model model-fault``
     - all 16 broken variants report their own error, the seven select
       variants each within 12,324 states, 54 s for the whole target in
       its first run

From md1 and md2::

    dram_select: no error, 257364 states in 86 s
    select-same-bank-bypass: found "window start from the select registers matches the bank state"
    select-decrement-between: found "window start from the select registers matches the bank state"
    select-bypass-as-stored: found "window start from the select registers matches the bank state"
    select-bypass-needs-valid: found "window start from the select registers matches the bank state"
    select-reset-clears-stage: found "window start from the select registers matches the bank state"
    select-rp-of-update-cycle: found "window end from the select registers matches the bank state"
    select-open-row-forward: found "window start from the select registers matches the bank state"

The select as the model follows it from 827c334 holds every invariant.
The selected countdowns are the staged bank's own in the update cycle for
requests in consecutive cycles, after idle cycles, with other banks in
between, across core resets and across T_RP writes in any cycle.

Counterexamples
---------------

The shortest traces, in DRAM model cycles from reset (cycle k is the
request cycle of the k-th firing, one cycle after the request's header
flit). Every request is a read unless stated, and the error is in the
update cycle of the last request.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - variant
     - trace
     - fault
   * - select-same-bank-bypass
     - A bank 0 row 0 at 0, B bank 0 row 0 at 1
     - B is a hit and selects column 0 where A left 2
   * - select-bypass-as-stored
     - as above
     - B selects column 1
   * - select-open-row-forward
     - as above
     - B is taken as a miss
   * - select-decrement-between
     - A bank 0 row 0 at 0, idle at 1, B bank 0 row 0 at 2
     - B selects the column countdown as it stands in its request cycle
       (2 for 1)
   * - select-bypass-needs-valid
     - the stage holds an idle cycle's address of bank 0, then A bank 0
       row 0 at 0
     - A takes the stale stage's new countdowns (ACT 2 for 0)
   * - select-reset-clears-stage
     - A bank 0 row 0 at 0, B bank 0 row 0 at 1 with core reset in cycle 1
     - B survives the reset with countdowns selected before it, and
       updates the cleared bank
   * - select-rp-of-update-cycle
     - A bank 0 row 0 at 0, B bank 1 row 0 at 1, C bank 1 row 1 at 2 with
       T_RP written from 1 to 2 at its edge, D bank 0 row 1 at 3
     - D, a conflict with ACT spacing 2 and precharge 0, compares against
       1 + 0 and gets an ACT-spacing wait of 1 where the specification
       gives 0

Testbench cases
---------------

Windows below are for the reset settings (BASE_LAT + T_CL 57, T_RCD 17,
T_RP 17, T_RAS 34, T_CCD 2, T_RRD 4, SLACK 16, T_RFC 313), computed with
the specification's formulas, and the broken variants' starts from a
short script that follows the select as the model does. MemRd(t) at c
is an M2S header flit at cycle c, bank 0 is closed before the first
request (after a core reset), and "latency L" is a MemData header L
cycles after its request's. Cases 1 to 3 run on the top-level testbench.
Cases 4 and 5 need a bench of cte_dram_model alone, because the core
reset synchronizer holds reset for at least two cycles and a T_RP write
cannot be placed on one core cycle through the register port.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - case
     - stimulus
     - expected
   * - 1
     - MemRd(1) and MemRd(2) to bank 0 row 0 at c and c + 1. MemData(2)
       at latency 74, and in a second run at 75
     - windows [74, 403] and [75, 404]. At 74 an EARLY for tag 2, one
       cycle outside, width 329; at 75 no record. Without the bypass lo is
       57, with the bypass decremented 74, without the forwarding 124
   * - 2
     - MemRd(1) to bank 0 row 0 at c, no M2S header at c + 1, MemRd(2) to
       bank 0 row 0 at c + 2, MemData(2) at latency 74. Repeat with a
       MemRd(3) to bank 1 at c + 1
     - both windows [74, 403] and no record (with the MemRd to bank 1 in
       between, tag 2 gets [74, 405]). Without the decrement lo is 75 and
       the MemData gives EARLY
   * - 3
     - M2S bus bits 65:32 set to an address of bank 0 (all zero will do)
       in a cycle without a header, MemRd(1) to bank 0 row 0 in the next
       cycle, MemData(1) at latency 74
     - window [74, 403] and no record. A bypass that ignores stage_valid
       gives lo 124, and 50 more for each earlier idle cycle on bank 0
   * - 4
     - unit bench: read A to bank 0 row 0 in cycle 0, read B to bank 0 row
       0 in cycle 1 with rst high in cycle 1 alone, then a read to bank 0
       row 1 in cycle 3
     - the last read is a miss of a closed bank, lo = BASE_LAT + T_CL +
       T_RCD from its stamp. If B survived the reset it would be a
       conflict. At the top level, requests in flight across a core reset
       followed by a request to their bank give the closed-bank window
   * - 5
     - unit bench with the model's settings: reads A bank 0 row 0, B bank
       1 row 0, C bank 1 row 1, D bank 0 row 1 in cycles 0 to 3, and t_rp
       changed from 1 to 2 at the edge after cycle 2
     - D's window width is 1 (no ACT-spacing wait); with tRP taken a cycle
       early it is 2. D's start depends on the older derived settings, so
       the case checks the width

Decisions
---------

Writing the model made these choices, and the specification should state
them:

- A request's bank countdowns are those that stand in its update cycle.
  When the request ahead goes to the same bank they are that request's
  written values as the bank stores them (already one lower), and
  otherwise the bank's countdowns one lower, stopping at 0. Only the
  request directly ahead needs the bypass, because a request two cycles
  ahead has written the bank before the request cycle.
- The request stage registers load every cycle from the header address
  register, which in a cycle without a header holds bits 65:32 of
  whatever the M2S bus carried. The bypass and the open-row forwarding
  must therefore use stage_valid.
- A core reset clears stage_valid, so a request in its request cycle
  during reset is dropped and the select registers need no reset. Core
  reset at the pins always lasts at least two cycles, which hides this
  decision from the top-level testbench.
- selected_rp_pre adds T_RP as the settings register holds it in the
  request cycle, equal to rp in the update cycle, as release 1.3's
  ACT-spacing compare did.
- T_CL and BASE_LAT are held in no select register, so a write of either
  or a cfg reset in mid-traffic cannot leave an old base_cl in a
  countdown (the case of the 2.0 review's first finding). A cfg reset
  leaves the DRAM model state, and the model treats it as a write of the
  reset values.
- From reading cte_dram_model, not from the model: a setting reaches the
  window's terms at different ages. For a request with its header in
  cycle h, the hit start takes BASE_LAT + T_CL of cycle h, the miss and
  conflict starts those of h - 1, a hit's bus compare those of h + 1, and
  the tRP terms those of h - 1 to h + 1. A request whose header comes in the
  cycle of a DRAM setting's write or the cycle after can therefore get a
  window that mixes old and new values. The specification says only that
  settings take effect in the cycle after the write. The locked
  reference model leaves the window of a request open up to four cycles
  after a settings write, which covers this.

Not checked
-----------

The countdowns at their real width, T_CL and BASE_LAT writes, the derived
settings' ages, bank decode and the tracker were not modelled. The
testbench cases above are written out but not yet run, and their window
figures come from hand calculation scripts, not from a simulation of the
RTL.

The max() mend (md3, md4)
-------------------------

The select took T_RP of the request cycle into selected_rp_pre, while
the conflict's new ACT spacing came from rp_rrd_m1, a cycle older. When
T_RP rose between the two copies, the compare chose the request's own
term and the older, smaller one was written, below both outcomes. The
RTL now adds rp, the copy that rp_rrd_m1 is built from. The model keeps
a third copy (rpLate, rp a cycle later) and gives both ACT-spacing
terms of a conflict rpLate on both sides. The switch RP_OF_UPDATE_CYCLE
became RP_COPY_OF_SPACING.

::

    md3: dram_select: no error, 490392 states in 103 s
    md4: select-rp-copy-of-spacing: found "window end from the select registers matches the bank state"

In md4 the other 15 variants report their own errors as in md2. The
state count nearly doubled with the third copy and the run stays within
the five-minute limit. T_WR and BASE_LAT + T_CL stay fixed in the model,
so the other two max() mends (a MemWr hit's precharge, a MemRd hit's
bus countdown) are covered by the grade tests and the select's unit
bench only.
