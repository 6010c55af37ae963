Second whole sign-off
=====================

Run r5 rebuilt the layout from commit fb83734, with the grid, scan and
shift-mode constraint changes of run g1 and the SRAM clocks of run r4,
and run f2 is the whole ``signoff run`` on it (``make signoff``), with
the own checks after it. Run r6 then chose each SRAM's clock level by
measurement (commit a0cc3b1) and was checked for slack, limits and the
own layout checks only.

Layout (r5)
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (8 threads)
     - result
   * - legalization and detailed placement
     - 5 s and 4 s
     -
   * - clock trees and repair
     - 151 s
     - 1,689 hold buffers, estimated WNS +18.9 ps
   * - global routing and repair
     - 22 s
     - overflow 44 tracks first and 78 last over the reserve, all with free
       tracks; 1,138 hold buffers, estimated WNS +12.7 ps
   * - detailed routing
     - 20 s
     - 0 violations, 496 mm of wire
   * - fillers, final report, GDS merge
     - 3 s, 9 s, 17 s
     -

The clock trees took 77 s on an idle machine in run r3; r5 shared the
cores with another sign-off.

Sign-off (f2)
-------------

.. code-block:: text

   SIGNOFF PASS alfreton_cte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-checks: 6 passed, 0 failed

The run took 106 minutes. The constraint audits of the func and shift
modes at SS ran for about 100 minutes on one thread each, so the rest of
the run was done after 35 minutes. Its main figures are in
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - f2
     - limit
   * - mean clock arrival, shift at SS
     - 240 ps
     -
   * - clock skew at registers (sign-off's measure)
     - 37.8 ps
     -
   * - port registers from their clock's mean
     - 26.0 ps
     - 47 ps
   * - clock slew at registers
     - 28.9 ps
     - 60 ps
   * - static drop
     - 1.07% (7.5 mV)
     - 2.5%
   * - router violations, DRC markers
     - 0, 0
     - 0
   * - power
     - 123.7 mW, 98.9 mW of it in the SRAMs
     -
   * - hold buffers (own check)
     - 2,819 cells, 225.3 um2, 2.75%
     - under 8%
   * - SLVT (own check)
     - 7.5% of 52,410 cells
     - at most 35%

Timing (f2)
-----------

Extracted parasitics, 5% OCV and 10% on the SRAM.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS
     - hold WNS (ps)
   * - func
     - SS
     - +22.0
     - 0
     - +19.2
   * - func
     - TT
     - +237.9
     - 0
     - +16.8
   * - func
     - FF
     - +308.9
     - 0
     - +8.4
   * - shift
     - SS
     - +864.9
     - 0
     - +25.0
   * - shift
     - TT
     - +889.8
     - 0
     - +16.8
   * - shift
     - FF
     - +903.7
     - 0
     - +8.4

The worst setup path at SS runs inside the DRAM model
(u_dram_model.bank_act[17][0] to u_dram_model.bus_count[0]). The worst
hold at FF is a scan path, u_compare.compared_seq[3] to the SI pin of
u_s2m_rx.seq_count[1], in both modes.

Clock trees (own check, SS)
---------------------------

.. list-table::
   :header-rows: 1

   * - run
     - core_clk
     - cap_clk
     - cfg_clk
     - core and cap
     - scan_clk (shift)
   * - r5, latest and skew (ps)
     - 253.3, 68.6
     - 222.1, 18.2
     - 233.1, 13.2
     - 253.3, 68.6
     - 277.1, 68.8
   * - r6, latest and skew (ps)
     - 253.7, 58.8
     -
     -
     - 253.7, 58.8
     - 277.5, 59.0

In r5 the earliest sink was an SRAM clocked two levels above its leaf,
about 38 ps before the registers' mean once extracted, and the latest a
DRAM-model register. Run g1 had reached 82.5 ps the same way. A fixed
level cannot suit every SRAM, because each level moves the clock by about
35 ps, so r6 moves each SRAM's buffer up the tree only while that brings
its clock nearer the registers' mean. Eight SRAMs stayed two levels up and
two came back to one, and the skew fell by 10 ps on the same placement.

.. code-block:: text

   CTS repair: u_expect_store.u_data_ram4.u_macro clocked at 239.7 ps, 1 levels above its leaf, core_clk mean 221.7 ps
   CTS repair: u_expect_store.u_data_ram5.u_macro clocked at 202.2 ps, 2 levels above its leaf, core_clk mean 221.7 ps

Run r6 met every slack item (setup +32.7 ps at SS, hold +7.9 ps at FF)
and every electrical item, with 2,882 hold buffers (2.85% of the
standard-cell area) and 8.3% SLVT cells.

Not checked
-----------

The DRC deck ran on 40 of the die's 200 windows. Run r6 has had no whole
sign-off; its layout differs from r5 in the SRAM clock buffers, their
hold repair and the routes around them.
