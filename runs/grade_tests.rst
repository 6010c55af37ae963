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

Run gt1 is ``make grade-tests`` on 74ad83e, 10 runs in 6 s. Run gt2 is
``make grade-tests-bad-case`` on 74ad83e. It copies rtl/ into build/grade
and applies tests/cases/dram_no_bypass.patch (the same-bank bypass
removed) or dram_no_decrement.patch (the selected countdowns taken without
the decrement for the cycle between), 14 s. Run gt3 is
``make grade-tests-verilator`` on 74ad83e, a 4.5-minute build followed by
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
