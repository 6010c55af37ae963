First whole sign-off
====================

Run f1 is the whole ``signoff run`` on the routed layout and GDS of run
r3 (commit 8342dd1), and run o1 the project's own checks on the same
layout. Run r4 (commit 048d1bb) moved each SRAM's clock one tree level
above its nearest leaf.

Sign-off report (f1)
--------------------

.. code-block:: text

   PASS  placement, grid, size, structure, design, lvs, parasitics, corners,
         macros, bench, equiv, rtl, power, routing, coverage, gatesim
   FAIL  slack        33 of 36 items passed
         fail hold/shift/SS: -0.24881 ns, m2s_flit[399] to u_m2s_rx.port_flit[399]
              1179 of 22052 endpoints miss
         fail hold/shift/TT: -0.18981 ns; hold/shift/FF: -0.15775 ns
   FAIL  crossings    6 of 7 items passed
         fail reset/core_rst_n: cfg_rst_n to u_cfg_reset_sync.first_stage: stage 1
              of 2 must feed one flip-flop of its own clock and nothing else, and
              feeds scan_lockup_6_0, u_cfg_reset_sync.second_stage
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 198.86 % (at most 2.5) at u_expect_store.u_line_tag_ram.u_macro
         fail drop/VSS: 133.53 % (at most 2.5) at u_expect_store.u_data_ram6.u_macro
   FAIL  drc          3 of 4 items passed
         fail rule/M6.W.2: 80 of 'Max. vertical width of M6 : 640nm'
   FAIL  mutants      25 of 30 caught (bar 26)

The timing, constraint and clock audits of the run were still going after
more than an hour on one thread each, so their items (clocks, sdc,
constrained, exceptions) are not read here.

Diagnosis and what followed:

- Hold in shift mode. The shift constraints drove the functional inputs
  at the scan_clk edge with no delay, so every flit pin had a hold check
  against port registers clocked about 250 ps later. The tester drives
  them at mid-period, so the constraints now say that (commit 59d8706);
  the layout has not been rerun with them.
- Crossings. The stitcher put a domain change, and so a lockup latch,
  right after the cfg_clk reset synchronizer's first stage. The stitcher
  must keep first stages away from chain ends and domain changes; open.
- IR drop. The drop is worst at the SRAMs, over half the supply, so their
  macro grid reaches the M8 and M9 straps through far too much
  resistance, and the core's M8 straps are at minimum width. The grid
  needs redesigning; open.
- DRC. The markers lie in one column of the grid's via stacks; open.
- Mutants. Better tests followed (see mutants.rst).

Own checks (o1)
---------------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
     - result
   * - hold buffers
     - 3,057 cells, 249.2 um2, 3.00% (cross-domain 0.01, SRAM 1.16, scan
       1.39, port 0.39, other 0.05)
     - under 8%
     - pass
   * - Vt mix
     - SLVT 8.3%, LVT 12.2%, RVT 79.5% of 53,554 cells
     - SLVT at most 35%
     - pass
   * - clock trees
     - worst insertion 261.3 ps, worst skew 73.2 ps (SS, core_clk, set by
       the tracker SRAM's wclk)
     - 350 ps, 80 ps
     - pass at SS, TT, FF in both modes
   * - utilization
     - 52.91% at the floorplan, 2.000:1, 61.94% placed
     - 53 +/- 1%, 2:1
     - pass
   * - reset simulation
     - res_valid and reg_ack known; 8 scan_out pins unknown
     - no control output unknown
     - fail
   * - scan shift
     - 16 chains, 10,741 flops, 9 lockup latches, 1,563 bits intact
     - intact
     - pass

The eight scan_out pins that stay unknown end their chains on flops that
no reset clears (line data, compare registers, bank rows). The stitcher
can end each chain on a flop that a reset clears; open.

Run r4 clocked each SRAM one tree level above its nearest leaf, a few ps
before the registers' mean: hold buffers fell from 3,874 to 2,930 (3.7%
to 2.8% of cell area) and core_clk skew from 59.5 to 49.1 ps at SS.
