Port budgets from the pins
==========================

The specification's limits now count every functional port budget from
the clock edge at our clock pins. Until run r6 the constraints counted
them from the mean clock arrival at the port registers, which credited
our own insertion delay to the link layer, capture memory and register
master (review case S3). This record follows the closure under the new
budgets, class by class, from the layout of run r6 to the final scripts
of run t4, which the release run f3 rebuilt.

Runs t1 to t5 are full layouts to the GDS (about seven minutes each on
8 threads). t2, t3 and t5 ran in scratch copies of the tree with one flow
variable changed on make's command line, so they have no commit of their
own. Hold-cell areas are from the own hold-cell check, which takes each
cell's cause from its worst hold path over both modes and SS, TT and FF.
Up to t4 it counted only the cells that the repair added (holdN); from
t4 on it also counts port and repair buffers that the repair sized to a
hold cell, which is the figure given for t4 in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk mean, SS and FF (ps)
     - hold cells, added (% of cell area)
   * - r6
     - mean-arrival budgets, BUFx2 and larger for hold
     - 221.7, not measured
     - 2.85
   * - t1
     - pin budgets, hold cells allowed in hold repair, TT in every repair
     - 221.5, 129.1
     - 6.25
   * - t2
     - t1 with SLVT clock buffers (BUFx12_ASAP7_75t_SL)
     - 190.0, 120.5
     - 6.01
   * - t3
     - t1 with BUFx12, BUFx16f and BUFx24, clusters of up to 64 sinks, a
       50 ps slew aim
     - 209.6, 128.7
     - 6.36
   * - t4
     - t2 on 8 threads, committed (8604230)
     - 190.0, 120.5
     - 6.01 (6.35 with sized cells)
   * - t5
     - t2 with HB4xp67 alone as hold cell
     - 190.0, 120.5
     - 6.47

1. Hold from the pins
---------------------

Timed from the pin edge, the layout of run r6 missed hold at every flit
input. The own hold-cell check's sessions on it, with the new
constraints, gave -167.4 ps at SS and -108.2 ps at FF in the func mode,
all of it on the port paths. A flit bit needs about 1.05 L - 25 ps from
its pin to its register, where L is the register's insertion delay, so
about 200 ps at SS with the old tree (plan, Timing budgets).

With BUFx2 alone that would cost about seven stages a bit at FF, over 8%
of the cell area for the flit inputs with the rest. Run t1 let the hold
repair use HB1xp67 to HB4xp67, which give two to three times the delay
of a BUFx2 for their area, and had every repair step see TT as well as
SS and FF. The layout routed with no router violation, and the
sign-off's slack and electrical checks passed.

.. list-table::
   :header-rows: 1

   * - worst hold from the input pins, func (ps)
     - SS
     - TT
     - FF
   * - r6 layout, new constraints
     - -167.4
     - not run
     - -108.2
   * - t4, flit inputs
     - +70.2
     - +45.0
     - +25.6
   * - t4, res_ready
     - +179.8
     - +95.4
     - +48.2
   * - t4, register inputs
     - +136.6
     - +76.9
     - +39.7

FF binds, as the plan foresaw, because the hold cells are 2.2 times
slower at SS than at FF and the tree only about 1.6 times. The repair
used about four cells and 0.34 um2 a flit bit, against two HB4xp67 and
0.204 um2 for the minimum chain, because it works in passes and sizes,
with 10 ps of margin at every corner. Run t5 allowed HB4xp67 alone, and
the small repairs of the SRAM and scan paths then took BUFx2 and BUFx4,
for 6.47% in all: the full set of hold cells stays.

The tree was then made shorter, since every ps of L costs about 1.1 ps
of hold delay on 1,133 inputs. Both tries kept the four buffer levels
below the clock mux. Larger buffers with larger clusters (t3) gave 12 ps at SS
and nothing at FF, where hold binds, and more hold cells. SLVT clock
buffers (t2, then t4) took 31 ps off at SS and 9 ps at FF:

.. code-block:: text

   core_clk ports  1090  165.3  193.1  27.7  mean 181.6 ps   (t4, func, SS)
   core_clk ports  1090  104.7  124.0  19.3  mean 116.4 ps   (t4, func, FF)

2. SRAM input and output hold
-----------------------------

The hold cells shrank the SRAM repair too, as the plan expected.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM cells
     - area (um2)
   * - r6
     - 992
     - 82.87
   * - t1
     - 502
     - 36.11
   * - t4
     - 628
     - 48.00

3. Scan-shift hold
------------------

Shift-mode hold binds at FF across the three trees. It was met on every
run here, with the lockup latches as before, and its repair also shrank.

.. list-table::
   :header-rows: 1

   * - run
     - scan cells
     - area (um2)
     - worst shift hold at FF (ps)
   * - r6
     - 1,333
     - 106.22
     - +8.4 (f2, on r5)
   * - t1
     - 1,391
     - 82.14
     - +6.7
   * - t4
     - 1,247
     - 74.27
     - +8.2

4. Setup at SS
--------------

The hold cells lengthen no path that setup binds on, because they sit
between the pins and the port registers, where a flit input has over
600 ps to spare. Setup at SS in the func mode was +22.0 ps on run f2 and
+27.1 ps on t4, where the worst path runs from
u_tag_tracker.judge_stamp[0] to a held record body of the record queue.

5. Skew and insertion
---------------------

.. list-table::
   :header-rows: 1

   * - run
     - core_clk latest, SS (ps)
     - skew, func SS (ps)
     - skew, shift SS (ps)
     - skew, func FF (ps)
   * - r6
     - 253.7
     - 58.8
     - 59.0
     - not run
   * - t1
     - 253.9
     - 59.5
     - 59.8
     - 35.6
   * - t4
     - 215.0
     - 50.8
     - 50.9
     - 37.6

The skew limit is 80 ps, and the insertion limit 350 ps. The pending row
for skew, left from run g1, was removed.

6. The whole sign-off
---------------------

Run f3 rebuilt the layout of t4 from a clean checkout and ran the whole
sign-off on it, and run f4 is the release run. See release.rst.

Not checked
-----------

The setup figure of t1 was not kept: its slack check passed, and the
run was stopped in the constraint audit once t4 replaced it. TT was not
timed on the r6 layout under the new constraints.
