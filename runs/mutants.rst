Mutants
=======

The first draw on the full testbench caught 25 of 30 mutants over all
modules (bar 26) and 18 of 20 in control logic (bar 14). The survivors
were the DRAM model's column and precharge countdown writes, the holding
registers' ageing in the record queue, and the M2S flit unit's discard
count.

Three phases were added to existing runs, from the specification's
outcomes at the pins (commit f8c84f5):

- dram: with T_RCD at 200 and T_CCD at 15, every bank opens a row and
  takes a hit 1, 2, 3 or 10 cycles later, answered at lo - 1 or lo, and
  exactly 64 EARLY records must come;
- overload: bad S2M flits during the record flood, so records wait in a
  holding register behind a full queue and must still leave within 14
  cycles or be counted as dropped;
- resync: a write lost to a bad M2S flit, a second write during the
  discard phase, idle cycles with random bus bits, and the second line
  read back with no mismatch.

Run m2 (``--only bench,mutants``) then caught 28 of 30 and 20 of 20.

Two survivors remain, and we found no test at the pins that can catch
them. Both change only what a core reset writes: one clears bank 25's
precharge countdown in place of bank 9's, the other resets one bank's
column countdown to 1. The same reset closes every bank, so the first
request to a bank is a miss, which reads only the ACT countdown and
writes new column and precharge countdowns. The stale values are never
read. The sign-off's proof did not settle either within its time limit,
so they count as survivors.

The new phases depend on chance in two places: the resync phase catches
the discard-count mutant only when an idle cycle falls inside a discard,
about half the time in each of its eight rounds, and the overload phase
needs an S2M record to wait long enough in its holding register. Both
fire with the committed seeds.

ECO 1
-----

The ECO's configuration draws its mutants from the modules that ECO 1
changes (the settings, the record queue and the top), on the patched
copies, and keeps the others as written, since release 1.0's draw covers
them. Run ``--only mutants`` on commit 0a60708 with the patched testbench
caught 28 of 30 and 20 of 20. Two survivors remain, both listed as misses:

- survivor 6, record queue line 53: bit 0 of a holding register's age
  stuck at 0 where it is advanced, so a record's age stops at 1 while it
  waits in its holding register. A record that waits there for several
  cycles then reaches the queue younger than it is, which shows only if it
  would have expired in the queue: an old record, a full queue and a
  cap_clk edge at the 14-cycle limit together. No entry of the testbench
  brings those together; a directed case for it is still to write.
- survivor 21, record queue line 283: the output register's clock-gate
  test enable stuck at 0. It shows only when scan_en rises, which the
  functional testbench never does; the scan shift simulation of the
  layout exercises that pin. The sign-off's proof did not set it aside
  within its time limit.
