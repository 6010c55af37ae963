Design review
=============

The plan was reviewed against the requirements before any design work,
and again when the specification was written. Each row gives a case that
failed on the plan as it then stood, its severity, the fix now in the
specification or the reason for none, and the testbench run or flow run
that covers it. A row is closed only when that run is in the project and
passes. Runs are the testbench's plusargs (``test=NAME``) or the flow's
stages; the results are in the README's table and in runs/.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - A core reset or a bad CRC drops part of a line. With no owner on
       data chunks, every later line of a full-rate read stream is built
       one chunk off.
     - high
     - The flit header carries the owed-chunk count. After a bad flit or
       a core reset the flit unit closes owed messages as lost and skips
       that many chunks of the next good flit.
     - test=resync: bad CRC on a header flit and on an all-data flit, and
       a core reset, in a full-rate read stream
   * - R2
     - A core reset alone cleared the DRAM parameters, seed and store
       valid bits, so every read after it failed until software
       reprogrammed.
     - high
     - Settings are reset by cfg_rst_n only. A core reset clears the
       pipelines, tags, bank state, queue, counters and CHECK_EN. (The
       store's valid bits are now cleared by either reset, see S5.)
     - test=reset_core
   * - R3
     - The queue's write pointer (core) and read pointer (cap) were
       cleared by different resets, so a cap reset resent records and a
       core reset sent stale ones.
     - high
     - Both pointers and the result register are cleared while either
       synchronized reset is asserted.
     - test=reset_cap_cfg, test=reset_core
   * - R4
     - Timeouts by sweeping the tracker SRAM never ran, because its read
       port serves a response every cycle at full rate.
     - medium
     - A two-bit age per tag in flops, advanced on a tick of half the
       timeout; expired tags are reported one per cycle.
     - test=timeout
   * - R5
     - With every read failing (0.8 records per core cycle against 0.5
       drained) a 16-entry queue sent records 15 or more cycles after
       their flit.
     - high
     - A four-entry queue whose entries carry their age; latency counted
       to the transfer edge; late records are dropped, counted and
       reported in the next record.
     - test=overload
   * - R6
     - With per-bank state only, 128 reads spread over the banks got
       windows one cycle apart while their data returns 1.25 cycles
       apart, so a good module was reported late.
     - high
     - Rank-wide countdowns for the data bus and ACT spacing, updated in
       the same cycle as the bank state. They now widen only the end of
       the window (S2).
     - test=dram; placed timing of the one-cycle update at SS
   * - R7
     - Every MemWr was stored and a store conflict recorded, so filling
       1,024 lines with the pattern gave 896 records.
     - high
     - No conflict records. Every MemWr replaces the line at its index;
       a read that misses is checked against the pattern and its record
       names the line that held the index.
     - test=store: pattern fill, one test line, read back; eviction
   * - R8
     - A write-side check of the old tag needs a second read port on the
       line tag SRAM at full duplex rate.
     - medium
     - Settled by R7: the write side never reads the old tag.
     - test=store
   * - R9
     - Ten SRAMs in a row, each with its own channel, left 13.6 um
       channels on a 220 um core; rows under 14 um beside a macro get no
       taps, so the SRAM input hold buffers could not be placed.
     - high
     - Five back-to-back pairs, the east one of each mirrored, leaving six
       channels of about 22 um.
     - the placed floorplan: the early sign-off run's tap rule and the
       floorplan check
   * - R10
     - In shift mode scan_clk reaches every flop through all three trees;
       a small cfg_clk tree gave about 150 ps of skew against 80.
     - medium
     - The cap_clk and cfg_clk trees are built to the core_clk tree's
       latency; lockup latches stay for hold.
     - the skew script in shift mode at SS, TT and FF, after the clock
       tree

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - S1
     - Under a sustained fault the cap side removed one head every cap
       cycle, sent or dropped. With four entries full, each head had
       expired by its turn, and its drop used the cap edge that a newer
       record needed, so no record left while the fault lasted.
     - high
     - At each cap_clk edge every expired entry is dropped at once and the
       oldest entry that can still transfer within 14 cycles is loaded.
     - test=overload: records keep leaving at about one per cap cycle
   * - S2
     - Shared waits (data bus, refresh) moved the start of a window, so a
       read to an open bank that the module correctly served ahead of a
       read needing precharge and ACT was reported early.
     - high
     - The start comes from the bank's own countdowns only. Bus and ACT
       spacing waits and one full tRFC widen only the end.
     - test=dram: out-of-order completion across banks
   * - S3
     - The flit input budget credits our clock insertion delay to the
       link layer's launch. Counted from the core_clk edge at our pin, a
       flit bit may change at 40 ps while its register samples at up to
       350 ps, so hold is about 300 ps short on 1,090 inputs.
     - high
     - Closed. Every functional port budget now counts from the clock
       edge at our clock pins, with no reference pin, and the hold repair
       places hold cells between each input pin and its port register
       (see the third review below).
     - whole sign-off f3: hold met from the pins at SS, TT and FF in both
       modes
   * - S4
     - The cap_clk logic samples core's synchronized reset only at every
       second core edge, so a one-cycle core reset cleared the write
       pointer and not the read pointer.
     - high
     - The synchronized core reset is stretched to at least two core
       cycles for all its users.
     - test=reset_core: one-cycle core reset at the pin with records
       queued
   * - S5
     - After a core reset alone the store kept lines whose MemWr the
       engine ignored during the reset, and later reads were checked
       against stale data.
     - high
     - A core reset clears the store's valid bits too, and the
       specification says that lines must be rewritten before they are
       read with checking enabled.
     - test=reset_core
   * - S6
     - 14-bit stamps wrap after 16,384 cycles, and no limit was set on the
       timeout, so a very late read could be judged on time or early.
     - high
     - The tracker SRAM keeps 15 bits of the window's start stamp, and
       each tag counts the 32,768-cycle epochs from its start's epoch,
       stopping where any response is over 65,535 cycles late, so every
       response is judged exactly however long its tag has been
       outstanding, with timeouts off too.
     - test=timeout: a read returned late with TIMEOUT at 16,383; grade
       test late_without_timeout: responses up to 200,000 cycles late
       with TIMEOUT at 0 (runs gt9, gt10)

Review of the clock tree and hold plan
--------------------------------------

Once the port budgets counted from our pins, the clock tree and hold plan
was reviewed against them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - P1
     - The platform's don't-use list bars every xp cell, the hold cells
       among them, so hold repair had BUFx2 and larger only. At about
       14 ps a stage at FF, each flit bit needs about seven BUFx2, and
       the hold buffers come to about 10% of cell area against 8%.
     - high
     - Hold repair may use HB1xp67 to HB4xp67, and only while it runs.
       A trial layout went through detailed routing with them.
     - whole sign-off f3: no router violation, slew and electrical
       items met, no DRC marker beyond the stock rules on the 40 windows
       checked (some in the south band of hold cells); own check: hold
       cells 6.35% of cell area
   * - P2
     - Clocking only the flit registers early moves the hold check to the
       parsed registers that copy them with no logic between (1,172
       endpoints), and their repair costs most of what the pins save.
     - high
     - No band of early registers is used. The whole tree is made short:
       SLVT clock buffers cut the insertion delay by 31 ps at SS and 9 ps
       at FF, and larger buffers with larger clusters saved no level.
     - runs t1 to t5 in runs/pin_budgets.rst: port and register rows
       of the hold-cell check before and after
   * - P3
     - "As early as the 80 ps skew allows" left no margin, because the
       latest sink moved by several ps from run to run.
     - medium
     - No band is used, so the skew is the tree's own.
     - own skew check at SS, TT and FF in both modes (run f3: 50.8 ps
       at SS in func mode, 50.9 ps in shift mode)
   * - P4
     - Sized at SS alone, the chains fall short at TT and FF, because the
       hold cells slow down about 2.2 times from FF to SS and the tree
       only about 1.6 times.
     - medium
     - The plan gives the insertion delay and the chain at all three
       corners, and every repair step sees SS, TT and FF.
     - whole sign-off f3: hold from the pins at SS, TT and FF

Protocol models
---------------

The two Murphi models (see the protocol models document) found these
cases in the plan as it stood before the tracker's RTL. Each is now in the
specification, and each counterexample is a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - M1
     - MemRd(5) at c, MemData(5) at c+2: with the window registered, the
       tracker write lands at the same edge as the response's read, which
       returned the old word.
     - high
     - A one-entry bypass of the last written tracker word.
     - models case 1, test=collisions
   * - M2
     - MemRd(5) at c, MemRd(5) at c+1, MemData(5) at c+2: the response saw
       the tag outstanding while request stage 3 was rewriting it.
     - high
     - A tag that request cycle 3 writes at the coming edge counts as not
       outstanding for a response in its cycle 2.
     - models case 2, test=collisions
   * - M3
     - A response or a new request in the cycles around its tag's TIMEOUT
       report gave both a judgement and a TIMEOUT, or a DUPLICATE_TAG and
       a TIMEOUT.
     - medium
     - A response yields to a TIMEOUT reported in the same cycle, the
       duplicate check ignores a tag reported in that cycle, and a set
       wins over a clear. The specification gives the windows in cycles.
     - models cases 3 and 4, test=timeout
   * - M4
     - The stated timeout bound (TIMEOUT to 1.5 TIMEOUT) did not match the
       pipeline: the report comes 2P + 5 to 3P + 4 cycles after the header.
     - low
     - The specification states the bound as built.
     - models case 3, test=timeout
   * - M5
     - A late response after its TIMEOUT, once the tag is reused, is
       matched to the newer request.
     - low
     - No fix: the tester must not reuse a timed-out tag while the module
       may still answer it. The specification says so.
     - models case 5
   * - M6
     - A response header lost in a bad flit leaves its request
       outstanding, and a lost MemWr that the module took makes later
       reads of its line fail.
     - low
     - No fix: the engine cannot know. The specification states both
       outcomes.
     - models cases 6 and 7, test=resync

Review of ECO 1
---------------

The plan of ECO 1, the record-kind mask of release 1.1, was reviewed
against the requirements, with the released RTL and the interface
specification for facts. Each case below was checked against the RTL
before the plan changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - E1
     - With only LATE masked (RECORD_MASK = 0x008), a response to a tag
       that is not outstanding has neither early nor late set, and a
       mask bit chosen between EARLY and LATE by early picks bit 3, so
       the UNEXPECTED_TAG record is lost.
     - high
     - The bit is chosen by the record's own kind field, so a response
       record is masked by bit 2, 3 or 4 as its kind says.
     - test=record_mask on the patched copies: each kind masked alone in
       mid-traffic, with UNEXPECTED_TAG, EARLY and LATE all present
   * - E2
     - The flit units give CRC_ERROR and LOST_MESSAGE records, and the
       compare unit DATA_MISMATCH and STORE_CORRUPT. One bit per source
       masks both kinds or neither.
     - high
     - As E1: every record is masked by the bit of its own kind, in
       every source.
     - test=record_mask: a bad S2M flit while two responses owe data
       (CRC_ERROR and LOST_MESSAGE from one source) and a corrupt store
       line beside data mismatches, each kind masked alone
   * - E3
     - A masked record that meets a full holding register would still
       count a drop in the 1.0 gates, and the holding registers' clock-gate
       enables are no register inputs, so an ECO that copies register cones
       never reaches them and equivalence fails.
     - high
     - The changed points come from a proof of the 1.0 synthesized
       netlist against the patched one at every register, clock-gate
       enable, SRAM input and port. It found 58 changed points: access_rdata bits 9 to 1, hold_full, hold_age, the drop totals, drops_pending and dropped_inc (52 registers) and the six holding registers' clock-gate enables, besides the nine new mask registers.
     - test=record_mask: records due at a full holding register with
       LATE masked count no drop; the proof's list in the ECO record;
       equivalence of the ECO layout in the sign-off of alfreton_cte_eco1
   * - E4
     - Copied back to registers, the cones of access_rdata, hold_full and
       the drop counters take in the read mux, the timeout search and the
       judge's subtractor, 300 to 1,000 cells with second loads on
       judge_stamp.
     - high
     - The new logic is copied back only to nets proved equal to nets of
       the 1.0 layout, and the 1.0 gates left without loads are removed.
       The synthesis of the patched RTL keeps no net equal to a 1.0
       source valid, so the proved cuts lie further back than the plan
       assumed, at 484 nets. A cut is also passed where its 1.0 arrival
       leaves too little time for the logic behind it, and the copied logic
       is synthesized again for the arrivals at its cuts (424 gates).
     - the ECO record (runs/eco1.rst): 58 changed points, 433 cells
       added and 227 removed by derivation against 437, 227, 16 resized
       and 1 moved on layout e6; the worst setup path before and after
   * - E5
     - A frozen check that excepts only the ECO's own cells fails on every
       swept gate and on every cell that repair resizes or legalization
       moves.
     - high
     - The exceptions are written from the 1.0 and ECO final DEFs, in
       groups of added, removed, resized and moved cells, and the
       configuration gives the reason for each group.
     - frozen check of the ECO's sign-off on layout e6, with 9 sinks,
       227 removed and 1 moved cell excepted
   * - E6
     - Carrying the masked valids a cycle ahead reads the mask a cycle
       early and adds flops.
     - low
     - Not done: the mask is read where the record loads its holding
       register, beside CHECK_EN.
     - test=record_mask: RECORD_MASK moved between LATE and
       UNEXPECTED_TAG while one of them is due in every cycle
   * - E7
     - The new scan flops invert, so the chain that takes them changes
       polarity, and the scan shift check and the integration notes must
       follow.
     - low
     - The scan shift simulation counts length and polarity from the
       netlist; the integration notes give the chain.
     - own scan shift simulation on layout e6 (chain 9: 681 flops, now
       inverting); integration notes, Scan chains
   * - E8
     - The 1.0 register test writes 0xFFFF_FFFF to 0x02 as an unmapped
       word and expects 0 back.
     - low
     - The testbench patch takes 0x02 out of the unmapped words and
       checks that bits 0 and 31:10 of RECORD_MASK read 0.
     - test=registers on the patched copies

Review of release 1.2
---------------------

The spare-cell plan of release 1.2 was reviewed against what a metal-only
ECO can and cannot change, with the spare stage, the scan stitch and the
flow's constraints for facts. Each case below failed on the plan as it
then stood. Figures of the runs that cover the rows are in the run record
runs/release_1_2.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - F1
     - Spare flops hung on the nearest leaf of the tree, which is often a
       gated one, so a register that an ECO builds on such a flop runs
       only while a functional clock gate is open. A spare flop must also
       be in the clock of the registers it joins, core_clk or cap_clk.
     - high
     - Each group has its own clock gate (ICGx1, LVT), whose CLK is on the
       ungated root of its domain before the tree is built, so it hangs on
       an ungated leaf. The two grid groups over the result port take
       cap_clk, the rest core_clk. The gate's enable is tied high, so the
       spare flops are clocked in both modes and load their tied-low D.
       With the enable tied low, as first planned, the sign-off's
       equivalence check left 100 of the 128 spare flops undecided (run
       s2), because a flop behind a shut gate only keeps its power-up
       value.
     - own check spare-cells (``make spare-cells``): the clock of every
       spare flop traced to its group's gate and each gate's clock traced
       ungated to the core_clk or cap_clk mux, with the bad case
       spares_gated_clock; own scan shift simulation (``make scan-sim``)
       through the spare flops; own skew check (``make clock-trees``) with
       the spare flops as sinks in both modes and every spare gate reached
       by its clock; equivalence in the whole sign-off
   * - F2
     - Nothing in a group could fix hold, so an ECO that makes a short
       path had no delay cell to put in it.
     - high
     - An HB4xp67 and an HB2xp67 in each group. An idle spare hold cell
       is not counted as a hold cell until an ECO connects it.
     - the group table in the plan (Spare cells); own hold-cell check
       (``make hold-buffers``), which reports idle spare hold cells apart
       from the functional ones
   * - F3
     - A regular grid over the core leaves the six SRAM channels without
       spares, and a change at an SRAM's inputs would need wire from the
       area south of the SRAM row.
     - medium
     - 18 groups in the channels, three on each channel's centre line,
       and 46 on the grid south of the SRAMs.
     - reach of the spare list in the own check spare-cells (aim 15 um),
       figure in runs/release_1_2.rst
   * - F4
     - The changes that the spares serve had no setup margin for the
       spare stage and the wire that an ECO adds, about 50 ps at SS, and
       the ECO cannot resize the cells around them.
     - high
     - The flow's constraints ask the holding registers, the settings and
       the counters for 50 ps more setup slack than the specification.
       Sign-off keeps the specification's uncertainty. The spares are LVT.
     - ECO-margin report of flow/eco_margin.tcl (``make eco-margin``) on
       the first placed run and on the final layout, figures in
       runs/release_1_2.rst
   * - F5
     - dont_touch on every spare would block the changes that the scan
       stitch, the tree builder and hold repair must make on the spare
       flops and clock gates, so their shift-mode hold could not be
       repaired.
     - high
     - dont_touch on the 832 logic, hold, buffer and tie instances and on
       the 128 tie nets only. The clock gates and flops have none, which
       also avoids ODB-0370 at the stitch. Their fixed places and their
       loads keep them, and the spare-cell check reads their masters back.
     - whole sign-off (``make signoff``): shift-mode hold at SS, TT and
       FF, in runs/release_1_2.rst
   * - F6
     - Minor findings. The 128 spare flops change the length of every
       chain. The area budget's share needs a fixed base to be checked
       against. Idle spares in the count would dilute the SLVT and
       hold-cell shares. One tie cell for all 24 tied pins of a group
       would exceed the fan-out limit of 16.
     - low
     - 8 spare flops in each chain, with the lengths and polarities in
       the integration notes. The budget is 1.52% of release 1.1's final
       standard-cell area. The SLVT and hold-cell shares are given over
       the functional cells as well as over all cells. Each group has a
       TIEHI of 13 pins and a TIELO of 11, against a limit of 16.
     - own scan shift simulation (``make scan-sim``) and the integration
       notes (Scan chains); own checks ``make utilization``,
       ``make vt-mix`` and ``make hold-buffers``; the tie fan-out line of
       the own check spare-cells
   * - F7
     - The frozen check's start was release 1.1's pins-and-outline DEF,
       with no cells or nets. The sign-off's frozen check builds a netlist
       from its start and stops when that holds no cell ("start.v holds
       no cell in alfreton_cte", run f7), so release 1.2 could not pass.
     - high
     - The start is a view of release 1.1's final layout with its die,
       rows, pins and the ten SRAMs as placed components, written by
       flow/pins_macros_def.py (``make release-pins``). [frozen] keeps
       ports, placement (the SRAMs), pins, pin order and outline. The own
       check pins-outline, which stood in, was removed.
     - frozen check in the whole sign-off of release 1.2 and its release
       run (runs/release_1_2.rst)

Review of ECO 2
---------------

The plan of ECO 2, stop on first failure and the revision ID of release
1.3 as a metal-only ECO, was reviewed against the requirements, with the
released RTL, the interface specification and the spare-cell plan for
facts. Each case below was checked against the RTL before the plan
changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - G1
     - The sources give their records at different ages after the flit
       they name (TIMEOUT 0, CRC_ERROR 1, LOST_MESSAGE 2 and 3, responses
       and duplicates 3, DATA_MISMATCH and STORE_CORRUPT 5). With CHECK_EN
       cleared two cycles after the trigger, an S2M flit n with wrong data
       (DATA_MISMATCH due at n + 5) followed by flit n + 1 with a bad CRC
       (CRC_ERROR due at n + 2, the trigger) clears CHECK_EN from n + 4,
       and the first failure is never written.
     - high
     - CHECK_EN is 0 from t + D, with D one more than the spread of the
       ages, D = 6 (interface specification, Stop on first failure). The
       pending stops are a delay line of five registers beside the record
       queue.
     - test=collisions on the patched copies (``make eco2-function``,
       stop phases at its end): this order of flits, and a TIMEOUT as the
       trigger, each with a probe record due at t + 5 that must be
       written and one due at t + 6 that must not; the bad case
       eco2_stop_after_three fails it (runs/eco2_bench.rst). The same
       runs on the ECO's netlist in the gate-level check of its sign-off
   * - G2
     - If STOP_ON_FAIL loads through its group's clock gate (enable =
       CONTROL write or reset), the group's other spare flop, D tied low,
       is clocked only on that enable, and its state depends on its
       power-up value until the first write. That is the case that left
       100 spare flops undecided in the equivalence check of run s2.
     - high
     - Every spare clock gate keeps its enable tied high. STOP_ON_FAIL
       has its load and reset in front of D, from one group's 2 INV,
       AOI22 and NOR2 with the flop's QN.
     - equivalence and RTL checks in the sign-off of the ECO layout
   * - G3
     - A CONTROL write in the cycle after a trigger was undone by the
       pending stop one cycle later, so software could not take the
       stop back.
     - medium
     - A CONTROL write cancels every stop pending at its edge, one
       triggered in the write's own cycle included, so the last write
       stands.
     - test=collisions: CONTROL writes of 3, 1, 0 and 2 in each cycle
       from t - 1 to t + 6; the bad case eco2_write_keeps_stop fails it
   * - G4
     - A cap reset or a stalled result port can lose the triggering
       record after CHECK_EN has cleared, and a burst from all six
       sources can age the first failure out in the round robin. The
       plan gave no outcome for either.
     - medium
     - The specification's table of requests that meet a stop gives each
       outcome. A record lost from the queue by age is counted in
       RECORDS_DROPPED, which software reads before it arms the stop
       again.
     - test=collisions: a cap reset, a core reset and a cfg reset each
       alone in mid-traffic with an access in the first cycle after it,
       res_ready held low over the window, and all six sources due in
       one cycle
   * - G5
     - The dropped field of the first record after software sets
       CHECK_EN again can carry drops from before the stop, which the
       plan did not define.
     - low
     - The field keeps its definition across a stop: drops since the
       previous record was loaded into the output register, those from
       before the stop included, cleared only by a core or cap reset.
     - test=collisions: the trigger dropped and counted with res_ready
       low, then the first record after the block is armed again carries
       the earlier drops
   * - G6
     - An ECO route that keeps the old wires of a net whose pins change
       leaves a moved input's stub on its spare tie net, which shorts the
       new net to the tie.
     - high
     - The plan removes the wires of every net whose pins change, the
       spare tie nets included, before the changed nets are routed.
     - routing and LVS in the sign-off of the ECO layout
   * - G7
     - Spares used by master is no figure that the sign-off measures, so
       a goal on it could not be judged.
     - low
     - The goals are on cells added, removed, resized and moved (0) and
       on nets rerouted, with a bound derived from the patch. The spares
       used are counted by master by the project's spare-cell check
       against the spare list.
     - goals in the sign-off of the ECO layout; own spare-cell check on
       the ECO layout

Review of release 2.0
---------------------

The plan of release 2.0, the 1200 MHz grade, was reviewed against the
requirements, with the trial placement's and the head's layout records,
the interface specification, the DRAM model, tag tracker and record
queue RTL and the draft limits for facts. Each case below was checked
against the RTL and records named before the plan changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - H1
     - base_cl folded into each bank's column countdown changes the
       windows. The countdown stops at 0, and a sum with base_cl would
       keep falling past base_cl: with the reset settings (base_cl 57) a
       row hit 100 cycles after its bank's last column command gets its
       window at its own stamp instead of lo = 57. The sum also keeps the
       base_cl of the cycle that wrote it. T_CL written from 17 to 27 ten
       cycles after a miss gives lo 66 where the specification gives 76,
       so a response at latency 70 passes where EARLY is due, and a cfg
       reset alone in mid-traffic does the same. The sum needs 15 bits,
       and the miss and conflict compares keep three operands, so the
       loop keeps its adder row.
     - high
     - No merged sum. The 32-way bank select, about 200 ps of the worst
       path, moves into the request cycle with a same-bank bypass and the
       decrement for the cycle between, and the ACT-spacing compare of a
       conflict takes tRP plus the precharge countdown from a register of
       that cycle (plan, Pipeline). No offset had to leave the loop, so
       the bus countdown keeps its meaning.
     - ``make grade-tests``: T_CL and BASE_LAT written while column
       countdowns run, a cfg reset with timings other than the defaults
       and the same-bank bypass cases, with ``make
       grade-tests-bad-case`` (runs gt1, gt2, gt5 and gt6); ``make
       model``, the Murphi model of the DRAM select (runs md3 and md4);
       ``make proofs`` with proof-select, the new model proved against
       release 1.3's (run pr7); the locked testbench unchanged at both
       grades in ``make signoff``
   * - H2
     - The stop counts from the cycle in which a record is due. With the
       duplicate check at request cycle 4, a duplicate of tag 9 sampled
       at n triggers at n + 4 instead of n + 3, so a DATA_MISMATCH due at
       n + 9 is written after the stop, and a stop triggered at t by a
       CRC_ERROR loses a duplicate from the flit of t + 2. A later
       valid-bit set shifts the timeout's report range (2P + 5 to
       3P + 4) by a cycle. Keeping the spread of the ages within 0 to 5
       is therefore not enough.
     - high
     - No record kind's age when due may change, so D stays 6. The
       select added no stage, so the tracker write, the valid-bit set,
       the age start and the duplicate check stay at request cycle 3 and
       no second bypass is needed. A stage, if one were needed, would go
       after the holding registers, with the queue's drop age lowered to
       match.
     - the locked testbench, whose reference model holds each kind's
       age, at both grades in ``make signoff``; ``make model``, the
       Murphi model of the DRAM select with its bypass and decrement,
       and its fault switches in ``make -C model model-fault``;
       ``make grade-tests``: responses two and three cycles behind their
       request
   * - H3
     - With the spare clock gates among the tree builder's sinks every
       layout came out about 20 ps later (release 1.2's v4 251.6 ps and
       8,172 hold cells, run v8 after release 1.3 250.6 ps and 8,292,
       7.88%), with the mux, gates and buffers sized in all of them. The
       plan then gave about 7.9% hold cells, some 10 um2 under the 8%
       limit, with no room for the 2.0 RTL's added registers or a later
       ECO.
     - high
     - The spare flops are clocked from the ungated root net of their
       domain as ordinary sinks of the tree builder, with no spare gate
       (15 cells a group, 960 in all). A spare gate's enable could not
       serve as a load anyway (G2), so each was tied open and only
       passed the clock. A register built on a spare flop takes its load
       and reset through D.
     - the tree-stage comparison of runs sc1 and sc2
       (runs/spare_clocking.rst): insertion, skew and hold cells by
       cause, 224.4 ps and 4.87% without the gates against 261.0 ps and
       5.75% with them; layouts w1 and w2 on final layouts
       (runs/speed_grade_1200.rst); own checks ``make clock-trees`` and
       ``make hold-buffers`` on the 2.0 layout; ``make spare-cells`` on
       the final layout, 960 cells with each spare flop's clock traced
       to its domain's ungated root (sc3); the dry-run ECO at 833 ps
       (sc4, sc5)
   * - H4
     - Minor findings. The ECO margin was not carried to 1200 MHz: the
       drop counters (tag ages to drops_pending) had +5.3 ps at the
       trial, so the flow's 50 ps ECO margin left them about 45 ps
       short. The draft sign-off configuration still named the 0.941 ns
       constraints, whose periods and bounds fail the 1200 MHz limits.
     - low
     - The 50 ps aim holds at 0.833 ns. The drop counters' next values
       are formed for each count of drops and picked by the count, with
       no register added (plan, Units). The dry-run ECO is timed at 0.833 ns, and
       later metal-only ECOs of 2.0 are signed off at both grades.
       Constraints are kept by mode and grade, each grade's with the
       crossing and reset-pin bounds of its own period.
     - ECO-margin report (``make eco-margin``) on the 2.0 layout at
       0.833 ns, after trials tr4 and tr5 (runs/ecomargin_1200.rst);
       ``make proof-record-queue`` (run pr2); the dry-run ECO timed at 0.833 ns; ``make signoff``
       with signoff/alfreton_cte_1200.toml and signoff/alfreton_cte.toml
       side by side
