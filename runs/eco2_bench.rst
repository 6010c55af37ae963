ECO 2 testbench
===============

ECO 2 adds STOP_ON_FAIL, and eco2/tb.patch teaches the testbench and
its reference model the stop (interface specification, Stop on first
failure). The model gives every expected record the cycle in which it is
due, from its source's age, and keeps for each stretch between two
CONTROL writes or resets the cycle from which CHECK_EN is 0. While
records that may or may not be written are about (near a register write,
say), it knows that cycle as a range. A record due before it must arrive,
one due from it on must not, and a read of CONTROL is judged against the
same cycle. With STOP_ON_FAIL clear the model works as before.

Cases
-----

The bench cases are built from the interface specification's worked
example and its table of requests that meet a stop. They run as the
phases "Stop: ..." at the end of test=collisions, because the sign-off
takes at most twelve runs and release 1.2 already has twelve. The
plusarg test=stop_on_fail runs them alone. Most cases place a probe
record due in cycle t + 5, which must be written, and one due in t + 6,
which must not, so they check that CHECK_EN clears exactly six cycles
after the trigger.

.. list-table::
   :header-rows: 1

   * - phase
     - what is checked
   * - DATA_MISMATCH of flit n, CRC_ERROR of flit n + 1 (G1)
     - both written, the CRC_ERROR first, with probes from a second
       source (M2S CRC_ERROR, then UNEXPECTED_TAG) at t + 5 and t + 6.
       RECORDS_QUEUED equals the records received, and CONTROL reads 2
   * - TIMEOUT as the trigger
     - with TIMEOUT = 2 the report is exactly 7 cycles after the header.
       The mismatch of the S2M flit of the report's cycle is written and
       carries the TIMEOUT's seq
   * - five and six sources in one cycle
     - received plus dropped equals the records due before the clear (6
       and 8, the duplicate's own TIMEOUT at t + 4 included), one stop
   * - CONTROL write of 3, 1, 0 and 2 in the window (G3)
     - unexpected Cmps due in every cycle from t. The count written
       (received plus RECORDS_DROPPED) and reg_rdata place the write's
       cycle, which must fall inside its access. Writes of 3 and 0 must
       be seen in every cycle from t - 1 to t + 6
   * - RECORD_MASK write in the window
     - the stop stays: a CRC_ERROR due at t + 8 is not written
   * - masked kind, STOP_ON_FAIL with CHECK_EN at 0
     - no record and no stop, and then the first unmasked record stops it
   * - res_ready low (G4, G5)
     - the trigger, queued behind the record that waits at the port, is
       dropped and counted. RECORDS_DROPPED rises by 7 by t + 30 and then
       stays, and the first record after the block is armed again reports
       7 dropped
   * - trigger at a full holding register
     - unexpected Cmps in every cycle through the arming write with
       res_ready low. The last record written is due 6 cycles after the
       write, and CONTROL reads 2
   * - core, cap and cfg reset alone in mid-traffic
     - each during the window, with an access in the first cycle after
       it, which reads CONTROL as 2, 2 and 0. The block then arms and
       stops again
   * - test=registers
     - ID 0xC7E0_0002, CONTROL keeps bits 1 and 0 and reads 0 in 31:2,
       a core reset leaves STOP_ON_FAIL and a cfg reset clears it

The window sweep places the stream against the falling cfg_clk edge at
which reg_req rises. In simulation the write acts 8 or 9 core cycles
after that edge, so a single pass left some cycles of the window
unvisited, and a second pass moves the edge by 5 core cycles.

Runs
----

Run eco2_fn1 is ``signoff run signoff/alfreton_cte_eco2.toml -j 4 --only
design,bench,coverage,mutants --out build/h3/function`` after ``make
eco2-sources`` with the patch of commit 728ef6d. Run eco2_fn2 is the same
command with the mutant configuration below.

.. list-table::
   :header-rows: 1

   * - check
     - run eco2_fn1
     - run eco2_fn2
   * - design
     - 14 of 14
     - 14 of 14
   * - bench
     - 18 of 18, the 12 runs in 13.7 s (test=collisions 3.7 s)
     - 18 of 18, the 12 runs in 9.7 s (test=collisions 2.2 s)
   * - coverage
     - lines 99.25 %, branches 97.94 %
     - lines 99.25 % (795 of 801), branches 97.94 % (285 of 291)
   * - mutants, all modules
     - 29 of 30 caught
     - 29 of 30 caught, the same draw
   * - mutants, control logic
     - 20 of 20 caught
     - 20 of 20 caught
   * - verdict of the four checks
     - FAIL (two keep entries)
     - PARTIAL, all four pass

The bench times differ between the two runs with the load of the machine.
The six lines and six branches left uncovered are release 1.2 code in the
flit units, the DRAM model and the drop count, none of them on the ECO's
lines. The workload run gives a flit rate of 100 % and a largest record
latency of 11 cycles, as in release 1.2. In run eco2_fn1 test=collisions
received 593 records, none missing or unexpected, with a largest latency
of 14 cycles.

Mutants
-------

ECO 2 changes cte_regs, cte_record_queue and the top, so its
configuration keeps every other module as written and the sign-off draws
its 30 and 20 mutants from those three, as ECO 1 did. Run eco2_fn1 failed
on two of the keep entries, cte_sram_1r1w and cte_crc16, which have no
instance in the design as the sign-off reads it:

.. code-block:: text

   fail keep/cte_sram_1r1w: the design has 0 instances of this module
   fail keep/cte_crc16: the design has 0 instances of this module

They were taken out for run eco2_fn2. Three mutants of eco2_fn1 sit on
the ECO's own lines: STOP_ON_FAIL stuck at 1, the clear of the pending
stops stuck off, and CHECK_EN loaded with 1 by every CONTROL write. All
three were caught, the second by test=collisions alone, which is where
the stop cases run. The one survivor is survivor 22, the test enable of
the output register's clock gate tied to 0, which is ECO 1's survivor 21
again and shows only while scan_en is high (runs/mutants.rst, Output
register clock gate). The unit bench of the record queue's clock gates
(``make units``) answers it. Run in the simulator on the ECO copy's record
queue it passes 176 of 176 checks, and with the survivor's change it
fails 16 of them. The sign-off does not count that bench.

Bad cases
---------

Two cases in tests/cases break the stop in the ECO copy. Each was
applied to a copy of build/eco2/src (``patch -p1``) and run with
test=collisions, in runs bc1 and bc2:

.. list-table::
   :header-rows: 1

   * - case
     - change
     - result
   * - eco2_stop_after_three.patch
     - CHECK_EN clears three cycles after the trigger
     - run bc1: BENCH FAIL, 83 errors, first "G1 earlier flit: no DATA_MISMATCH
       record"
   * - eco2_write_keeps_stop.patch
     - a CONTROL write leaves the pending stops
     - run bc2: BENCH FAIL, 35 errors, first "CONTROL reads 0x00000000, CHECK_EN
       expected 1"

Runs bc1 and bc2, and run d1 below, used development builds of the bench
in build/h3 with the sign-off's Verilator options and the C++ compiled
without optimisation. On the loaded machine such a build took about 6
minutes, against about 30 with the usual optimisation.

Model fix
---------

The first run of the cfg reset phase (development run d1) failed in the
model:

.. code-block:: text

   ERROR cycle 42486: unexpected record at cycle 42461: UNEXPECTED_TAG dir=1 tag=6 seq=1073 ...

The unexpected Cmp came 12 cycles after cfg_rst_n fell and was written.
That is right: the pin is synchronized into cfg_clk and then into core_clk,
so CHECK_EN clears up to three cfg_clk cycles and three core cycles after
the pin, about 35 core cycles. The release 1.2 model took the settings
as cleared 8 core cycles after the pin, which no earlier case had put a
failure into. It now leaves CHECK_EN, RECORD_MASK and the DRAM settings
open for 40 cycles, and the phase passes.

Open points
-----------

- Survivor 22 is answered only by the unit bench, outside the sign-off's
  count.
- The full holding register is aimed at from the write's timing in
  simulation; the bench sees that the block stops and what was written,
  not the holding register itself.
- The ECO's netlist was not simulated here: the gate-level check belongs
  to the sign-off of the ECO layout.
- The review table's rows G1, G3, G4 and G5 name the testbench but no
  run. Their cases are the phases of test=collisions above.
