DRAM window tests at both speed grades
======================================

Release 2.0 selects the request's bank a cycle early, with a bypass from
the request ahead, so we wanted tests that drive the windows through the
cases that select could get wrong. tb/cte_grade_tb.sv is a second bench
beside the locked one. It drives only the block's ports, uses the locked
reference model as its scoreboard, and keeps its own DRAM model written
from the interface specification, so every window is computed twice and
compared when the model takes the request. Each case also counts the
EARLY, LATE, UNEXPECTED_TAG and DUPLICATE_TAG records it expects and
prints ``CASE PASS`` or ``CASE FAIL`` with its name. A run ends with
``BENCH PASS``, or with ``BENCH FAIL`` and a non-zero exit. The core
period comes from ``+period_ns`` in the same way as in the locked bench.

The core cycle in which a register write lands is known only to within
the 4 or 5 cfg_clk cycles of the handshake, which is 50 to 70 core
cycles. Requests made in that time only go to banks set aside for them,
as row-hit writes, because those leave the rank state alone. They are
answered, but their windows are not judged. Every other request is
judged exactly. To keep the column countdowns running across a write,
the settings tests use T_RCD 220 and T_RAS 250, so the literal case in
the review (T_CL changed ten cycles after a miss) cannot be placed from
the ports. A hit made after the write still has about 90 cycles of its
countdown left.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - what it drives
     - cases
     - requests (0.833 ns)
   * - t_cl_in_flight
     - T_CL 17 -> 27 -> 5 -> 17, each written while misses in ten banks
       are outstanding and their countdowns run. Afterwards come hits,
       two hits back to back, conflicts, new misses and hits whose
       countdown has run out, answered at lo - 1, lo, hi and hi + 1
     - 3
     - 141 (51 not judged)
   * - base_lat_in_flight
     - as above with BASE_LAT 40 -> 55 -> 20 -> 40
     - 3
     - 141 (51 not judged)
   * - cfg_reset_in_flight
     - ten timings away from their reset values, with misses outstanding
       in eight banks. Then a cfg reset, and hits, conflicts and misses
       while CONTROL is written again, all judged against the reset
       values and the countdowns and rank state from before the reset.
       The ten timings are read back as their reset values at the end
     - 1
     - 44 (19 not judged)
   * - response_two_behind
     - windows mostly of 0 to 4 cycles (BASE_LAT, T_CL, SLACK and T_RFC 0), so
       that responses 2 and 3 cycles behind their request land on the
       edges. Covers back-to-back requests, responses 0 and 1 behind
       (UNEXPECTED_TAG) followed by a matched one, tags reused between
       long and short windows, and a duplicate tag answered 1 and 2 behind
     - 9
     - 66
   * - bank_bypass
     - a first request (miss, hit or conflict, read or write) and a second
       one (hit or conflict, read or write) to the same bank in the next
       cycle, with one request between, with one or two idle cycles
       between, or to another bank in the next cycle. Each case runs
       four times, the second request answered at lo - 1, lo, hi and
       hi + 1 and the first at the next edge
     - 120
     - 1,472

A single case runs alone with ``+test=bank_bypass +case=NAME``, for
example ``bypass_one_between_conflict_wr_hit_rd``. Later cases, such as
counterexamples from the proofs, go in the same way as named step lists.

Runs
----

Run gt1 is ``make grade-tests`` on c625c44, 10 runs in 6 s. Run gt2 is
``make grade-tests-bad-case`` on c625c44. It copies rtl/ into build/grade
and applies tests/cases/dram_no_bypass.patch (the same-bank bypass
removed) or dram_no_decrement.patch (the selected countdowns taken without
the decrement for the cycle between), 14 s. Run gt3 is
``make grade-tests-verilator`` on c625c44, a 4.5-minute build followed by
the same 10 runs, with the same edge and record counts as gt1. Run gt4 is
the locked bench's dram test on both patched copies (poppy by hand,
``+test=dram``).

.. list-table::
   :header-rows: 1

   * - test
     - gt1 0.833 ns
     - gt1 0.941 ns
     - gt3 (both)
     - gt2 no bypass
     - gt2 no decrement
   * - t_cl_in_flight
     - pass
     - pass
     - pass
     - 3 of 3 cases fail
     - 3 of 3 fail
   * - base_lat_in_flight
     - pass
     - pass
     - pass
     - 3 of 3 fail
     - 3 of 3 fail
   * - cfg_reset_in_flight
     - pass
     - pass
     - pass
     - passes
     - 1 of 1 fails
   * - response_two_behind
     - pass
     - pass
     - pass
     - 4 of 9 fail
     - 6 of 9 fail
   * - bank_bypass
     - pass
     - pass
     - pass
     - 22 of 120 fail
     - 112 of 120 fail

The bad-case results are the same at both grades. The make target
requires bank_bypass to fail at each grade on a record (missing,
unexpected or with other details) and with no bench error, and it does::

   PASS bad case dram_no_bypass: bank_bypass fails at 0.833 ns, ERROR cycle 1069:
     missing record (latency, flit cycle 1052): EARLY dir=1 tag=65 ... outside=1 width=5
   PASS bad case dram_no_decrement: bank_bypass fails at 0.833 ns, ERROR cycle 4567:
     record detail differs (latency, flit cycle 4550): received EARLY ... outside=2 width=5,
     predicted EARLY ... outside=1 width=5

Without the bypass, the only cases that fail are those with the second
request in the next cycle to the same bank, 22 of 24. The two that pass
(a read hit followed by a conflict) are expected to pass, because a read
hit leaves the precharge countdown as it was. Without the decrement,
every layout fails except the eight next-cycle cases whose first request
is a miss, since a fresh bank's countdowns are at 0. In gt4 the locked
bench's dram test also fails both patched copies (71 and 198 errors) but
still exits 0, so make has to read its last line.

Not checked
-----------

No RTL with the merged base_cl and column sum was built, so the settings
tests are seen to fail only on the two select bad cases and not on the
fault they were written for. A T_RP write lands between the select and
the update cycle only within the handshake's uncertain cycles, so it is
not tested from the ports. cfg_reset_in_flight does not catch the missing
bypass. It has one same-bank pair in consecutive cycles, and that pair's
second response is at hi, which the bus wait carried across the reset
sets whatever the column countdown.

Counterexamples of the select model
-----------------------------------

The seven counterexamples of ``model/dram_select.m`` are now tests. The
five that can be placed at the ports are the cases of a sixth grade test,
select_traces, at the reset settings with the banks closed. Each step
carries the window that we worked out by hand from the DRAM model section
of the interface specification, and the bench fails with a bench error
when its own model gives another. All five agreed with the figures in the
model's run record.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - windows
     - fault that it catches
   * - same_bank_next_early
     - MemRd bank 0 row 0 at c and c + 1, the second answered at 74
     - [74, 403], [75, 404], one EARLY (outside 1, width 329)
     - no bypass (lo 57), bypass one lower (lo 74), no open-row
       forwarding (lo 124)
   * - same_bank_next_on_time
     - as above, the second answered at 75
     - as above, no record
     - no open-row forwarding
   * - same_bank_idle_between
     - MemRd at c and c + 2, the idle cycle naming bank 9
     - [74, 403] twice, no record
     - no decrement for the cycle between (lo 75)
   * - same_bank_other_between
     - as above with a MemRd to bank 1 at c + 1
     - [74, 403], [74, 407], [74, 405], no record
     - no decrement
   * - stale_stage_bank
     - header-less flits naming bank 9 at c - 2 and bank 0 at c - 1,
       MemRd bank 0 row 0 at c answered at 74
     - [74, 403], no record
     - bypass without stage_valid

A header-less cycle carries a valid M2S flit with its slots at 0, which
names bank 0, so the bench writes the address into bits 65:32 of that
flit and seals it again. The idle cycle of same_bank_idle_between names
bank 9 for the same reason.

The core reset of one cycle and the T_RP change between a conflict's
request and update cycles cannot be placed from the ports, so they are
cases of a unit bench of cte_dram_model, tb/cte_dram_select_tb.sv, which
drives the model's ports and checks window_start and window_width two
cycles after each request. ``make dram-select-unit`` runs it, and
``make grade-tests`` runs it after the grade tests.

- reset_drops_request: reads of bank 0 row 0 in cycles 0 and 1 with rst
  in cycle 1 alone, then a read of row 1 in cycle 3. The last read is a
  miss of a closed bank, start stamp + 74 and width 329.
- rp_change_before_conflict: the model's settings, reads A bank 0 row 0,
  B bank 1 row 0, C bank 1 row 1 in cycles 0 to 2, T_RP from 1 to 2 at
  the edge after cycle 2, and D a write to bank 0 row 1 in cycle 3.
  Windows A stamp + 2 width 1, B stamp + 2 width 2, C stamp + 4 width 1,
  D width 1. D is a write because a read gets a bus wait that depends on
  its start, and its start takes T_RP from older derived settings.

The model's run record gives D as a read of width 1 against 2. At the
real countdown widths the data bus adds a wait of 1 to a read there, so
the case uses a write.

Five new RTL bad cases in tests/cases join the two existing ones:
dram_bypass_decremented, dram_bypass_without_valid and
dram_no_open_row_forward for select_traces, and dram_reset_keeps_stage
(stage_valid without reset) and dram_rp_of_request_cycle (rp in place of
t_rp in selected_rp_pre) for the unit bench, which
``make dram-select-unit-bad-cases`` runs. ``make grade-tests-bad-case``
now runs each bad case on its own test alone, and then the unit bench's
bad cases.

Runs gt5, gt6 and gt8 are on 88dec7f. Run gt7 is the grade-bad-case-runs
target by hand with all six tests on the two unit-only bad cases, and
the unit bench on the other five.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - gt5
     - ``make grade-tests``
     - 12 of 12 runs pass, select_traces 5 of 5 cases at both grades,
       dram_select 2 of 2 cases, 9 s
   * - gt6
     - ``make grade-tests-bad-case``
     - 7 of 7 grade bad cases caught at both grades, 2 of 2 unit bad
       cases caught, 17 s
   * - gt7
     - by hand
     - dram_reset_keeps_stage and dram_rp_of_request_cycle pass all 12
       grade runs. The unit bench fails dram_no_bypass and
       dram_bypass_decremented (C starts at stamp + 3) and passes the
       other three
   * - gt8
     - ``make grade-tests-verilator``
     - 12 of 12 runs pass in Verilator, select_traces 5 of 5 cases at
       both grades

In gt6 the select_traces cases fail as intended, with the same cases at
both grades:

.. list-table::
   :header-rows: 1

   * - bad case
     - select_traces cases that fail
   * - dram_no_bypass
     - same_bank_next_early
   * - dram_bypass_decremented
     - same_bank_next_early
   * - dram_no_open_row_forward
     - same_bank_next_early, same_bank_next_on_time
   * - dram_no_decrement
     - same_bank_idle_between, same_bank_other_between
   * - dram_bypass_without_valid
     - same_bank_next_early, stale_stage_bank

From gt6::

   PASS bad case dram_no_open_row_forward: select_traces fails at 0.833 ns, ERROR cycle 272:
     record detail differs (latency, flit cycle 255): received EARLY ... outside=50 width=329,
     predicted EARLY ... outside=1 width=329
   PASS bad case dram_reset_keeps_stage: reset_drops_request fails, ERROR cycle 19:
     reset_drops_request: read after the reset window start is stamp + 122, expected stamp + 74
   PASS bad case dram_rp_of_request_cycle: rp_change_before_conflict fails, ERROR cycle 20:
     rp_change_before_conflict: D window width is 2, expected 1

Two faults stay misses at the block's ports (gt7), because the core reset
synchronizer holds reset for at least two cycles and a T_RP write cannot
be placed on one core cycle through the register port. Only the unit
bench catches them.

The bypass without stage_valid also breaks same_bank_next_early, because
every idle flit at the top names bank 0 and the first read takes the
stale stage's countdowns. In stale_stage_bank run alone on that bad case,
the DUT gives an EARLY that the case does not expect, but the reference
model reports neither a missing nor an unexpected record (``records: 1
received, 0 missing, 0 unexpected``). Only the case's record count
catches it (``stale_stage_bank: 1 EARLY records, expected 0 to 0``). We
did not find which expected record of the reference model took it. The
make target asks only that the test as a whole fails on a record, which
same_bank_next_early gives.

Exact late judgement and the in-flight max() rule (gt9, gt10)
-------------------------------------------------------------

Two grade tests and four unit-bench cases were added for release 2.1's
mends. late_without_timeout sets TIMEOUT to 0 and answers MemRds to
closed banks (window [74, 403]) from 1 to 200,000 cycles past hi, and
Cmps at 32,768 and 65,537, each of which must give LATE with the cycles
outside stopping at 65,535. It also judges the window's edges once the
core's cycle count has wrapped three times. countdown_in_flight writes
T_WR, BASE_LAT, T_CL or T_RP while a group of requests, swept through the
register access, writes the countdowns that the setting reaches, and
accepts the windows seen only when some choice of the old or the new
value, term by term and countdown by countdown, gives them
(tb/cte_window_pkg.sv). The unit bench sweeps the same four changes over
every cycle from four before to six after the probed request.

Run gt9 is ``make grade-tests`` on release 2.1's RTL: 16 of 16 runs pass
at 0.833 and 0.941 ns (late_without_timeout 1 case, countdown_in_flight
211 and 183 cases), and the unit bench 6 of 6 cases. The grade tests take
about 26 s, against 7 s before.

Run gt10 is ``make grade-tests-bad-case`` with release 2.0's forms as
bad cases: the tracker's 16-bit offset (tracker_offset_modulo, the whole
tracker of release 2.0) and the three compares on a newer copy of a
setting than their values (dram_wr_compare_newer, dram_bus_compare_newer,
dram_rp_compare_newer). Each fails its test at both grades, and the unit
bench catches each in its own case::

   PASS bad case tracker_offset_modulo: late_without_timeout fails at 0.833 ns, ERROR cycle 33622:
     missing record (latency, flit cycle 33605): LATE dir=1 tag=66 ... outside=32767 width=329
   PASS bad case dram_bus_compare_newer: countdown_in_flight fails at 0.941 ns, ERROR cycle 20404:
     base_lat_read_hit lead 14: no choice of old and new BASE_LAT gives the windows seen, ...
   PASS bad case dram_rp_compare_newer: countdown_in_flight fails at 0.941 ns, ERROR cycle 61319:
     t_rp_conflict lead 14: no choice of old and new T_RP gives the windows seen, ...
   PASS bad case dram_wr_compare_newer: t_wr_write_hit fails, ERROR cycle 152:
     t_wr_write_hit: write at offset -1 from the change: no choice of values gives the windows seen, ...

On release 2.0's RTL as a whole, late_without_timeout gave EARLY with
32,439 outside for X = 32,768, no record for 65,535 and 65,536, and LATE
with 1 outside for 65,537, and countdown_in_flight failed the one run of
each case whose request lands in the write's cycle. The bad case
dram_rp_of_request_cycle became dram_rp_compare_newer, since rp in the
select is now the design, and rp_change_before_conflict expects the older
T_RP (width 2).

The grade test's check of the requests that it sweeps holds some
guards on the bench itself (sweep coverage, request timing, and that the
old and the new value give different windows). They have not been seen
to fail, since no RTL reaches them.
