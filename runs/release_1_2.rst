Release 1.2
===========

Release 1.2 is a new layout of release 1.1's function. RECORD_MASK is in
the RTL now, and 64 groups of spare cells are placed before global
placement, so that a later change can be made in metal alone. The runs
below are named as in runs/README.rst, and each one's commit is given
there.

Spare stage
-----------

``make spares`` (flow/spares.tcl) runs after the power grid and places
the groups from the floorplan it finds: the six SRAM channels from the
placed macros, the south port band from the registers on the south pins,
and the result port from its pins.

.. code-block:: text

   Spares: 64 groups, 1024 cells, 128.8 um2, 832 dont_touch, 18 in channels, 46 on the grid, 2 on cap_clk
   Spares: port band 7.56 um (1203 port registers), grid rows from 8.91 to 53.94 um, result port 171.07 to 191.07 um

The spare-cell check (``make spare-cells``) on the final layout reads the
list back against the netlist and the DEF:

.. code-block:: text

   Tie nets: 128, fan-out at most 13 (spare_g63_high), limit 16
   Spare ICG clocks traced ungated, through buffers and inverters alone: 2 to cap_clk, 62 to core_clk
   Reach: 13.879 um from row point (191.080, 30.915) to spare_g40_xor2_0 ... (aim at most 15 um, not judged)
   Scan chains: 16 chains walked, spare flops per chain 8 8 8 8 8 8 8 8 8 8 8 8 8 8 8 8

The reach is 13.9 um, inside the aim of 15 um, because it is measured to
the nearest spare cell and a group spreads over about 4 um of two rows.
The mix, the tie-offs and the reasons are in the plan (Spare cells).

Closure
-------

Each row is a layout from the RTL to the GDS, on the committed scripts of
its commit. Slacks are by the functional constraints at SS with
extracted parasitics; hold cells are the functional share.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - worst setup (ps)
     - ECO margin: holding, settings, counters (ps)
     - insertion, skew at SS (ps)
     - hold cells
   * - v1
     - spares, enable of the spare gates tied low
     - +18.6
     - +18.6, +55.2, +33.9
     - 243.7, 52.4 (without the gates)
     - 7.27%
   * - v2
     - ECO margin in the flow's constraints
     - +31.0
     - +86.5, +78.8, +78.8
     - 245.3, 75.7 (gates as sinks)
     - 6.74%
   * - v4
     - spare gates pass the clock; post-route ECO stage
     - +25.7
     - +109.9, +70.0, +70.0
     - 251.6, 60.7
     - 7.63%
   * - v5
     - spare gates join the built tree
     - +17.5
     - +98.6, +109.1, +64.6
     - 229.2, 62.8
     - 6.72%

v1 missed the ECO margin that the plan aims at. On the first placed run
the holding registers had +43.9 ps, the settings +58.8 ps and the
counters +25.0 ps (ideal clocks). After routing, the limiting paths were
judge_stamp to held_body[77] (+18.6 ps) and tag_valid to drops_pending
(+33.9 ps). v2 asks those registers for 50 ps more in the flow's
constraints, as an 80 ps setup uncertainty at their clock pins. Placement
and repair then gave +102.9, +109.5 and +70.7 ps at placement, and every
group stayed over 50 ps to the end, while the design's worst path rose
from +18.6 to +31.0 ps.

The whole sign-off s2 on v2 failed only equivalence, besides the frozen
check that the tool cannot run (below), among the checks that had ended
when it was stopped for v4 (all but clocks, sdc, constrained, exceptions,
goals and record). With the spare gates' enable tied
low, a spare flop only keeps its power-up value, and 100 of the 128 spare
flops were undecided:

.. code-block:: text

   ERROR equiv  5 of 6 items passed
           error registers: 100 of 10852 registers' next states are undecided: spare_g00_flop_0, ...

The same check on v2's DEF with every spare gate's enable moved to the
tie-high net passed (run x1, 6 of 6 items), so v4 ties the enable high.
The spare flops then load 0 on every edge and are clocked sinks in
both modes, like the registers behind the design's own gates, and the
gates' pins no longer count as sinks of the skew check. v3, between them,
had put delay buffers ahead of the spare gates, while the gates still
counted as sinks (skew 57.9 ps at SS). Four such trials with the enable
high, aiming the gates' pins or their flops at the registers' mean, gave
77.8 to 82.2 ps: either a channel group's flops came 25 to 35 ps later
than the placement estimate had them, or the gates' pins were the
earliest sinks. v4 has no delay buffers.

v4 closed every check, but its tree was about 30 ps later than release
1.1's, and the hold cells rose with it. The tree builder balances every
branch behind a clock gate against the rest of the tree, and it had hung
the scattered spare gates at leaves, so their flops came a gate's delay
after the registers. Its own report gave the difference:

.. code-block:: text

   v4:  CTS-0901  Latency 210.7 - 240.0 ps, skew 29.3 ps
   1.1: CTS-0901  Latency 181.3 - 203.9 ps, skew 22.7 ps
   v5:  CTS-0901  Latency 185.4 - 204.9 ps, skew 19.5 ps

In v5 the spare gates leave the clock net before the tree is built and
join it afterwards, as the SRAM clock pins do, at the nearest leaf's net
(22 gates) or the net above it (42), whichever brings their flops nearer
the mean. Insertion fell from 251.6 to 229.2 ps at SS and the hold cells
from 8,172 to 7,006.

The post-route ECO stage (``make route-eco``) repaired v5 after detailed
routing:

.. code-block:: text

   Route ECO: routed, setup 63.4 ps, hold -15.0 ps
   Route ECO: 75 cells added, 0 resized, 152 nets routed again
   Route ECO: repaired, setup -10.9 ps, hold 10.1 ps

These slacks are by the flow's constraints, which hold the ECO margin's
80 ps uncertainty and time shift paths with the functional clocks. The
hold misses were scan paths, which the sign-off's shift mode times with
scan_clk, and the negative setup figure is the ECO margin, not a
specification target. By the functional constraints the worst path is
+17.5 ps. A first version of the stage let the router's setup repair run
on the routed layout with nothing failing, and it resized 8,395 cells and
lost 65 ps, so setup repair now runs only where setup fails, and only on
the cells of failing paths.

ECO margin
----------

``make eco-margin-placed`` and ``make eco-margin`` (flow/eco_margin.tcl)
report the worst setup slack at SS into each group of registers that a
metal-only ECO changes, by the functional constraints. On the final
layout (v5):

.. code-block:: text

   ECO margin: holding     670 registers, worst    98.6 ps, u_tag_tracker.tag_age[84][0] to u_record_queue.hold_drop_total[3]
   ECO margin: settings    403 registers, worst   109.1 ps, u_regs.records_dropped[0] to u_regs.records_dropped[31]
   ECO margin: counters    248 registers, worst    64.6 ps, u_tag_tracker.tag_age[84][0] to u_record_queue.drops_pending[1]
   ECO margin: worst path of the design 17.5 ps; 0 of 3 groups under the aim of 50 ps

Every group has more than the 50 ps that the plan aims at. The design's
worst path (+17.5 ps) ends at none of these registers.

Sign-off
--------

Run f7 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
f71bd49 with an empty build folder: synthesis, the layout, the whole
sign-off and the own checks, in 79 minutes, 14 of them for synthesis and the layout.
Its layout is v5's to the byte (the same final DEF), and it renewed
runs/signoff.csv.

.. code-block:: text

   f7: SIGNOFF OPEN alfreton_cte (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
       own-checks: 8 passed, 0 failed

Every check passed but ``frozen``. The frozen check writes a netlist
from its start and stops when that holds no cell, and the start then was
a pins-and-outline DEF of release 1.1, with no cells or nets:

.. code-block:: text

   ERROR frozen  0 of 1 items passed
           error run: .../frozen/start.v holds no cell in alfreton_cte

The start was at fault, not the check. It is now a view of release 1.1's
final layout with its die, rows, pins and ten SRAMs as placed components
(signoff/release_1.1_pins_macros.def, from flow/pins_macros_def.py), and
[frozen] keeps ports, placement, pins, pin order and outline. On the f7
layout, ``signoff run ... --only frozen`` passed 5 of 5 items with
cells_removed 0 and cells_moved 0 (the ten SRAMs where release 1.1 has
them) and cells_added 57,452 (every standard cell). The tool row and the
own check pins-outline, which stood in for it, were removed. ``make
release-pins THREADS=4`` then rebuilt release 1.1 from c66c622 in a
clone (13 minutes) and wrote the view again, equal to the committed file
byte for byte.

Run f8 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
9e70e88 with an empty build folder, 91 minutes. Its final DEF equals
f7's byte for byte, and it wrote runs/signoff.csv with the same 16
figures:

.. code-block:: text

   f8: SIGNOFF PASS alfreton_cte: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
       own-checks: 7 passed, 0 failed

The lock check had nothing to compare in that clone, which stood outside
the project's working folder. The release run below ran where it could.

Run f9 is the release run, ``make signoff SIGNOFF_ARGS=--release`` in a
clean checkout of c6cd1b1 with an empty build folder, beside the
project's locked limits, 70 minutes. Its final DEF again equals f7's, and
its figures equal runs/signoff.csv (record, 18 of 18 items):

.. code-block:: text

   f9: SIGNOFF PASS alfreton_cte: 30 passed; not applicable: antenna, rebuilt, levels, faults
       own-checks: 7 passed, 0 failed

Release 1.2 is therefore commit c6cd1b1. The frozen check passed 5 of 5
items (ports, placement, pins, pin order and outline) with 0 cells
removed and 0 moved. The hand-off's read-back of the 1.2 views against
the new start also passed (lef_release_pins: 1,338 pins and the outline
equal those of signoff/release_1.1_pins_macros.def), and its bad cases
were rejected, 9 of 9.

Against release 1.1 (f5), by the sign-off and the own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (f7)
     - release 1.1 (f5)
   * - setup WNS func SS, TT, FF (ps)
     - +26.4, +259.7, +318.2
     - +13.7, +241.2, +304.5
   * - setup WNS shift SS, TT, FF (ps)
     - +864.3, +889.6, +903.4
     - +865.0, +890.0, +903.8
   * - hold WNS SS, TT, FF, both modes (ps)
     - +19.8, +14.3, +7.4
     - +28.5, +16.9, +8.2
   * - insertion, func SS (ps)
     - 229.2
     - 215.0
   * - skew SS, TT, FF, func (ps)
     - 62.8, 51.1, 51.5
     - 50.5, 41.7, 37.5
   * - skew SS, TT, FF, shift (ps)
     - 63.0, 51.0, 51.3
     - 50.7, 44.0, 44.1
   * - hold cells, functional share
     - 7,006 cells, 576.07 um2, 6.72%
     - 6,786 cells, 537.86 um2, 6.33%
   * - hold cells, over all cells
     - 7,134 cells, 587.27 um2, 6.75%
     -
   * - SLVT share, functional and all cells
     - 8.9%, 8.7%
     - 7.5%
   * - IR drop VDD, VSS
     - 1.11%, 1.18%
     - 0.97%, 1.21%
   * - power at TT
     - 125.1 mW, of which the spares 0.31 mW (leakage 1 uW)
     - 124.3 mW
   * - standard-cell area
     - 8,698.5 um2 (8,569.7 without the spares)
     - 8,491 um2
   * - utilization, floorplan and layout
     - 53.35% (54.07% with the spares), 64.88%
     - 53.35%, 63.72%
   * - wire length
     - 501,054 um
     - 501,479 um (1.0)

Hold cells by cause (functional share): port paths 5,182 (5.43%), scan
1,344 (0.95%), SRAM 378 (0.27%), register 88 (0.06%), cross-domain 13
(0.01%), on no timed hold path 1. The port paths grew by 389 cells,
because the port registers of core_clk are clocked at a mean of 200.3 ps,
against 181.6 ps in release 1.1. The spare flops' clock pins and their
clock gates draw 0.26 mW of internal power, since the gates pass the
clock.

The worst setup path runs inside the DRAM model (bank_act to bus_count,
+26.4 ps). The worst hold path at FF runs from spare_g32_flop_0 to the
scan input of the next flop of its chain, +7.4 ps, in both modes.

CI on a clean clone with an empty HOME passed at 4915c6c (run c7) and at
b1c959a (run c8, after the bench's new overload phase and the proofs): 6
passed, 0 failed in 17 and 16 minutes.

What failed or went unchecked: the DRC deck on 40 of the die's 200
windows; 184 of the RTL check's 33,975 compare points (SRAM write data)
on random simulation; mutant survivor 26 (runs/mutants.rst); SRAM
timing, power and drop on its typical view only.
