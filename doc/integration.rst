Integration notes
=================

Alfreton-CTE is delivered as one hardened block, ``alfreton_cte``, and
the chip holds two copies, one per x16 port. This page is for the chip
team that places them: what the block hands over, what it assumes at its
pins and what is still open. The interface specification gives the
behaviour at the pins, and the plan gives the design. Release 2.1 is
release 2.0 with two faults mended in the RTL and a new layout at 1200
MHz that serves both grades (next section). It is commit fa60e08, and
the release to integrate, because it mends two faults that release 2.0
has at its ports. Its release run f14 built the layout from an empty
build folder and signed it off at both grades, with every own check
passing (runs/release_2_1.rst). Release 2.0,
commit ef8f4c7, was the first layout of the 1200 MHz grade, signed off
by its release run f11 with every own check passing
(runs/release_2_0.rst). Release 1.3, commit 25e2668, is release 1.2's layout with
ECO 2 made in metal and vias alone, signed off by its release run f10,
which rebuilt release 1.2 and ECO 2 from an empty build folder and gave
SIGNOFF PASS for both. Release 1.2 is a new layout of release 1.1's
function with spare cells for metal-only ECOs.
Figures of release 1.2 are from run f7, the whole sign-off of the same
layout from a clean clone, and its own checks; f8, f9 and f10 rebuilt that
layout to the byte and gave the same figures (see runs/README.rst,
runs/release_1_2.rst and runs/release_1_3.rst).

Release 2.1
-----------

Release 2.1 (commit fa60e08) has release 2.0's ports, pins, pin order,
outline, SRAM places, register map, ID (0xC7E0_0002, so software cannot
tell 2.0 and 2.1 apart by it), constraints and port budgets. It changes
two behaviours at the ports, both to what the interface specification
gives:

- With TIMEOUT = 0, a response is judged against its window exactly
  however late it comes, and the cycles outside stop at 65,535. Release
  2.0 judged it modulo 65,536 cycles, so a response 32,768 cycles late
  gave EARLY and one 65,535 cycles late gave no record.
- A request in the cycle of a write of T_WR, BASE_LAT, T_CL or T_RP, or
  in the next, leaves each bank and rank countdown at its value with the
  old or the new setting. Release 2.0 could leave pre, the bus countdown
  or the ACT spacing below both, so that later requests were judged
  against windows that started or ended too early.

The chip team must take the new views of release 2.1 (GDS, netlist,
SPEF, Liberty, spare list and hold table). Every cell moved, the block
has 142 more flops (128 of them for the tags' start epochs and 11 for a
second copy of BASE_LAT + T_CL in the DRAM model), and the scan chains
now hold 692 or 693 flops (Scan chains). The pins and
the Liberty's arcs are release 2.0's, and the record latency stays at
most 11 core cycles at both grades (limit 14).
The outline is the one that RTL freeze sized at 53% utilization; release
2.1's netlist fills it to 54.26% at the floorplan, 54.89% with the spare
cells and 65.62% in the layout.

Release 2.0
-----------

Release 2.0 (commit ef8f4c7) runs core_clk at 1200 MHz (0.833 ns,
cap_clk 1.666 ns) with release 1.3's function. It is one layout, built and closed at 1200 MHz
and signed off at both grades, so the chip can run it at 1200 MHz or at
1.0625 GHz (0.941 ns) from the same GDS. cfg_clk and scan_clk stay at
10 ns.

These are unchanged from release 1.3:

- the ports, pins, pin order and outline. The LEF's pins, layers, shapes
  and outline are release 1.1's, which the hand-off's read-back checks
  against release 1.1's pins-and-macros view, so the block goes where
  release 1.1 stood;
- the register map and the behaviour at every port, cycle for cycle,
  except the cycle in which a record leaves the result port. ID still
  reads 0xC7E0_0002;
- the port budgets in ns (Port timing), and the one-period bound of the
  crossings and reset pins, which is 0.833 ns at 1200 MHz and 0.941 ns at
  1.0625 GHz.

A record leaves the result port at most 11 core cycles after the flit
that completes it at both grades, within the limit of 14. Software that
times records by cycle must allow the 14.

The chip team must take:

- the new views of release 2.0 (GDS, netlist, SPEF, Liberty). The
  Liberty models are timed with the constraints of 1200 MHz;
- the constraints of the grade that the chip uses: alfreton_cte_func.sdc
  and alfreton_cte_shift.sdc at 0.941 ns, alfreton_cte_func_1200.sdc and
  alfreton_cte_shift_1200.sdc at 0.833 ns;
- the spare list, spare_cells.txt, now 960 cells with no clock gates
  (Spare cells). The release 1.3 list does not apply to this layout;
- the new scan chain lengths and polarities for test patterns. Every
  cell moved, and the DRAM model has 57 more registers.

Release 1.3 (ECO 2)
-------------------

Release 1.3 is release 1.2's routed layout with ECO 2 made in metal and
vias alone. It adds STOP_ON_FAIL, bit 1 of CONTROL, which clears
CHECK_EN six core cycles after the first failure so that a test program
gets the first failure and little after it, and ID reads 0xC7E0_0002
(0xC7E0_0001 up to release 1.2), so that software can tell the two apart.
The interface specification gives the behaviour in the section Stop on
first failure. Software that arms the stop writes 3 to CONTROL, and reads
RECORDS_DROPPED before it arms it again. The ECO layout passed its
whole sign-off in runs es2 and f10, with setup and hold within 1.1 ps of
release 1.2's at every mode and corner (runs/eco2.rst,
runs/release_1_3.rst).

No cell is added, removed, resized or moved, and the fill stays. The
change uses 53 of release 1.2's spare cells in 12 groups, six of them
spare flops that become the STOP_ON_FAIL register and the five-stage
pending-stop line. Their clocks and scan connections are as before, so
the clock tree and the scan chains keep their cells, lengths and
polarities (Scan chains). The six flops now capture functional data in
capture cycles, where they captured 0 before, so test patterns must be
generated again for them.

The chip team must take:

- the masks of the layers that changed, the signal metal and vias M1 to
  M7 and V1 to V6 (changed_layers.txt in the hand-off). Every base layer
  and the power-only layers V7, M8, V8 and M9 are those of release 1.2;
- the new views of release 1.3 (GDS, netlist, SPEF, Liberty, SDC). The
  LEF's pins, layers, shapes and outline equal release 1.2's, which the
  hand-off's read-back checks;
- the spare-cell list with a column that tells used spares from free
  ones, for the next metal-only ECO;
- the new ID and CONTROL bit in the test program's register map.

Release 1.2
-----------

Release 1.2 has the same function as release 1.1. RECORD_MASK, which
release 1.1 added as an ECO, is now part of the RTL, and the block was
implemented again from the RTL with 64 groups of spare cells for
metal-only ECOs (see the plan, Spare cells).

Nothing changes at the pins. The LEF's pins, layers, shapes and outline
equal those of release 1.1, which the hand-off's read-back checks against
a view of release 1.1's pins, outline and SRAMs
(signoff/release_1.1_pins_macros.def), and
the port budgets and their constraints are unchanged. The chip team must
take:

- the new views of release 1.2 (GDS, netlist, SPEF, Liberty, SDC). Every
  cell moved, so the Liberty arcs and the insertion delays below are new;
- the spare-cell list, spare_cells.txt, which a later metal-only ECO of
  this block will use;
- the new scan chain lengths and polarities for test patterns (see Scan
  chains). Every chain now holds 8 spare flops.

Timing of release 1.2 by the sign-off (run f7), with extracted parasitics,
5% OCV and 10% on the SRAM, against release 1.1 (run f5):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, 1.2 (1.1), ps
     - hold WNS, 1.2 (1.1), ps
   * - func, SS
     - +26.4 (+13.7)
     - +19.8 (+28.5)
   * - func, TT
     - +259.7 (+241.2)
     - +14.3 (+16.9)
   * - func, FF
     - +318.2 (+304.5)
     - +7.4 (+8.2)
   * - shift, SS
     - +864.3 (+865.0)
     - +19.8 (+28.5)
   * - shift, TT
     - +889.6 (+890.0)
     - +14.3 (+16.9)
   * - shift, FF
     - +903.4 (+903.8)
     - +7.4 (+8.2)

The worst setup path of release 1.2 runs inside the DRAM model, from a
bank's ACT countdown to the bus counter. The worst hold path at FF runs
from a spare flop to the scan input of the next flop in its chain, with
7.4 ps to spare.

Insertion delay at SS in func mode is 229.2 ps, against 215.0 ps in
release 1.1, and the port registers of core_clk are clocked at a mean of
200.3 ps, against 181.6 ps. The inputs timed from our pins need hold
cells in proportion to that mean, so the hold cells take 6.72% of the
functional standard-cell area, against 6.33% (Hold cells). Utilization at
the floorplan is 53.35% for the synthesized netlist and 54.07% with the
spares, and 64.88% in the layout.

Release 1.1
-----------

Release 1.1 adds one register, RECORD_MASK at 0x02 (bits 9:1, one per
record kind, cleared by cfg_rst_n), which stops the records of chosen kinds
before they reach the record queue. The interface specification gives its
behaviour in the section Record-kind mask.

Nothing changes at the pins. The LEF's pins, layers, shapes and outline
equal those of release 1.0, which the hand-off's read-back checks, and the
port budgets and their constraints are unchanged. The chip team must take:

- the new views of release 1.1 (GDS, netlist, SPEF, Liberty, SDC); the
  Liberty arcs differ from 1.0's by a few ps at most, and the LEF is the
  same;
- the new register in the test program's register map;
- scan chain 9 at its new length and polarity for test patterns (see Scan
  chains).

Timing of the ECO layout e6 by the sign-off, with extracted parasitics,
5% OCV and 10% on the SRAM, against release 1.0 (f3):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, 1.1 (1.0), ps
     - hold WNS, 1.1 (1.0), ps
   * - func, SS
     - +13.7 (+27.1)
     - +28.5 (+23.8)
   * - func, TT
     - +241.2 (+241.3)
     - +16.9 (+15.5)
   * - func, FF
     - +304.5 (+304.9)
     - +8.2 (+8.2)
   * - shift, SS
     - +865.0 (+865.0)
     - +28.5 (+24.8)
   * - shift, TT
     - +890.0 (+890.0)
     - +16.9 (+16.2)
   * - shift, FF
     - +903.8 (+903.8)
     - +8.2 (+8.2)

The worst setup path of release 1.1 runs from the queue's taken bits to
the drop counters, through logic that the ECO copied. Insertion delay and
skew are those of release 1.0 within 0.5 ps (func SS: 215.0 ps, skew
50.5 ps), and the ECO added no hold cell (6,786 cells, 6.33% of the
standard-cell area). Utilization of the patched netlist at the floorplan
is 53.35%, and 63.72% in the layout.

Hand-off views
--------------

``make hand-off`` builds every view of the final layout into
build/handoff, and then reads each one back with the open tools
(``make check-handoff``). For release 2.0 it writes the constraints of
both modes at both grades and times the Liberty models at 1200 MHz. At
release 1.3's commit, 25e2668, it builds the views of release 1.3 from
the ECO 2 layout, and at release 1.2's commit, c6cd1b1, those of release
1.2. Nothing in build/handoff is committed. Release 1.3's views add the
spare list with used and free spares and the changed layers, and their
LEF pins are compared with release 1.2's final DEF.

.. list-table::
   :header-rows: 1

   * - file
     - contents and how it is made
   * - alfreton_cte.gds
     - the routed layout merged with the platform's cells. The ten SRAMs
       (fakeregfile_128x64) are empty cells, because the platform has no
       layout for them.
   * - alfreton_cte.lef
     - the abstract: signal pins on M5 and M7 along the south and north
       edges, VDD and VSS on the M9 straps, obstructions over the block
   * - alfreton_cte_SS.lib, _TT.lib, _FF.lib
     - one timing model per corner, each written in a session with that
       corner's libraries alone, from the routed layout and its SPEF,
       with the func constraints less their set_driving_cell line (from
       release 2.0 those of 1200 MHz)
   * - alfreton_cte.v
     - the routed netlist, with scan chains, clock trees and hold cells
   * - alfreton_cte.spef
     - parasitics of the final layout. The platform has one set of
       extraction rules, so this one file serves SS, TT and FF.
   * - alfreton_cte_func.sdc, alfreton_cte_shift.sdc
     - the constraints of each mode at 1.0625 GHz, written out flat on
       the final layout, so they need no other file
   * - alfreton_cte_func_1200.sdc, alfreton_cte_shift_1200.sdc
     - the same at 1200 MHz, from release 2.0
   * - pin_order.txt
     - the pin order, written by its generator (flow/pin_order.tcl) from
       the link layer's lane order
   * - hold_buffers.txt
     - the hold-cell table below, written by scripts/hold_table.py
   * - spare_cells.txt
     - the spare cells: instance, master, location of the lower-left
       corner in um, group and clock net, written by flow/spare_list.tcl
       from the final database
   * - readback.log
     - what each read-back found, a verdict line per view

The read-back links the netlist with the kit's LEFs and the block's LEF
as a top would, compares each Liberty model's pins, directions and bus
widths with the LEF and the netlist, reads each SDC against the netlist
and fails on any name that matches nothing, checks the pin order against
the LEF's pin positions, checks the GDS's outline and pin labels
against the LEF, compares the LEF's pins and outline with the
pins of release 1.1's pins-and-macros view, and reads the spare list back
against the netlist (every spare in both, its master, and each spare
flop's clock traced through buffers alone to an ungated clock mux). ``make check-handoff-bad-cases``
shows that each of these read-backs rejects a view spoiled on purpose.

Clocks
------

All four clocks enter at the middle of the south edge. Each passes a
clock mux that scan_mode selects, placed just inside its pin, and then a
tree of SLVT buffers.

.. list-table::
   :header-rows: 1

   * - pin
     - period at 1.0625 GHz
     - period at 1200 MHz
     - mode
     - reaches
   * - core_clk
     - 0.941 ns
     - 0.833 ns
     - func
     - everything except the result and register ports
   * - cap_clk
     - 1.882 ns
     - 1.666 ns
     - func
     - the result port side of the record queue
   * - cfg_clk
     - 10 ns
     - 10 ns
     - func
     - the register port
   * - scan_clk
     - 10 ns
     - 10 ns
     - shift
     - every flop and SRAM, through the three muxes

core_clk and cap_clk must come from one PLL with their rising edges
aligned at our pins, because the paths between them are timed as
synchronous paths with no exception. cfg_clk is asynchronous to both.

The insertion delay below is from each clock pin to the registers'
clock pins, without derates, from the own clock-tree check on the final
layout (run oc13). The chip's clock tree does not need to match it, because the
port budgets count from the pins (next section). It is published so that
the chip team can place the link layer's and capture memory's clocks
knowingly.

.. list-table::
   :header-rows: 1

   * - clock, mode
     - SS, earliest to latest (ps)
     - TT (ps)
     - FF (ps)
   * - core_clk, func
     - 174.9 to 212.4
     - 133.5 to 162.0
     - 110.0 to 135.0
   * - core_clk port registers, mean
     - 191.3
     - 145.3
     - 120.5
   * - cap_clk, func
     - 184.0 to 197.2
     - 134.6 to 144.6
     - 106.9 to 115.4
   * - cfg_clk, func
     - 186.5 to 196.5
     - 136.8 to 144.3
     - 109.1 to 115.3
   * - scan_clk, shift
     - 195.4 to 232.9
     - 149.1 to 177.5
     - 119.9 to 147.6

These are release 2.1's (layout v15). Release 2.0 had core_clk at 175.8
to 220.0 ps at SS, with its port registers at a mean of 200.6 ps, and
release 1.3 166.4 to 229.2 ps, with a mean of 200.3 ps.
The spare flops are among the core_clk and cap_clk registers above, and
the SRAM clock pins among the core_clk sinks.

Port timing
-----------

In the func mode every port budget counts from the clock edge at our
clock pin, with no credit for our insertion delay. The block meets hold at every input by
its own hold cells, placed between the pin and the port register, so the
chip needs no latency balancing between the link layer, capture memory or
register master and our trees.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, min and max
     - output delay, min and max
   * - m2s_valid, m2s_flit, s2m_valid, s2m_flit
     - core_clk
     - 40 ps, 400 ps
     -
   * - res_ready
     - cap_clk
     - 0, 800 ps
     -
   * - res_valid, res_record
     - cap_clk
     -
     - 0, 750 ps
   * - reg_req, reg_write, reg_addr, reg_wdata
     - cfg_clk
     - 0, 4.5 ns
     -
   * - reg_ack, reg_rdata
     - cfg_clk
     -
     - 0, 4.5 ns

In the shift mode the pins change at mid-period of scan_clk, and the
constraints count those 5 ns from the mean arrival of scan_clk at our
registers, which 5 ns of margin makes immaterial at chip level.

The three reset pins are asynchronous. Each is bounded to one core
period and has no hold check.

The timing assumes that a BUFx4_ASAP7_75t_R drives every input and that
every output sees 2 fF, one abutted pin and a short wire, because the
link layer and capture memory abut the block. The Liberty models leave
the driving cell out, so the chip's own drivers time correctly. They also
leave out the bounds between cfg_clk and core_clk inside the block.

Resets and modes
----------------

Each domain's reset is active low at its pin and synchronized inside. The
interface specification's Resets section gives what each one clears.

In the func mode scan_mode and scan_en must be low. Every scan_out pin is
then 0, since each leaves through a gate that scan_mode holds, and
scan_in must be held steady.

In the shift mode scan_mode and scan_en are high and scan_clk clocks
every flop. The tester must drive every input, scan_in and scan_en
included, at mid-period of scan_clk, and strobe every output before the
next rising edge, because the shift constraints time the pins so. The
functional inputs must be held steady.

Scan chains
-----------

There are 16 chains, scan_in[15:0] to scan_out[15:0], 11,083 flops in
all in release 2.1, stitched by placement: the 10,955 functional flops
and 128 spare flops, 8 in each chain. Every flop is an SDFH, which has
only an inverted output, so each flop inverts the bit it passes on. A
chain of odd length inverts from end to end.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - end to end
   * - 0, 3, 6, 9 and 12
     - 692
     - does not invert
   * - 1, 2, 4, 5, 7, 8, 10, 11 and 13 to 15
     - 693
     - inverts

Ten lockup latches sit where a chain passes from one clock tree to
another, and each synchronizer's first stage stands in the chain of the
flop that it feeds. Release 2.0 had 10,941 flops in chains of 683 and
684 flops with nine lockup latches. Release 1.3 had 10,878 flops in chains of 679 and
680 flops with ten lockup latches, and in release 1.1 the chains held
671 to 681 flops and 12 of them inverted. The own scan-shift simulation of the routed netlist
(``make scan-sim``) shifts patterns through every chain, the spare flops
included.

Spare cells
-----------

The block carries 64 groups of 15 spare cells (960 cells, 112.0 um2)
for metal-only ECOs, named ``spare_<group>_<cell>_<n>``. spare_cells.txt
in the hand-off lists each one with its master, location, group and clock
net. An idle spare has its inputs on its group's tie cells and its
outputs open, so it never switches, and the spare flops load a constant
0 on every clock edge. The spare flops are ordinary sinks of the clock
tree, clocked from the ungated root of core_clk (cap_clk for the two
groups over the result port) in func mode and from scan_clk in shift
mode. Releases 1.2 and 1.3 had 16 cells a group (1,024 cells,
128.8 um2), with a clock gate in front of the group's two flops. Their leakage is in
the power figure. A metal-only ECO of this block rewires only metal and
via layers among these cells, so the chip's base layers stay as they are.

Power
-----

The supplies are VDD and VSS on the block's M9 straps, which lie 5.4 um
apart. M8 straps join them to the followpin rails on M1 and M2, and a
macro grid joins each SRAM's M4 pins. Signals use M1 to M7.

The static drop limit of 2.5% per rail is the block's share of the chip's
budget, with 4 mW assumed per SRAM, since the SRAM has no power view. The
drop is computed with the supply fed at every M9 strap, so the chip's own
grid and bumps add their drop on top.

SRAM model
----------

The SRAM, fakeregfile_128x64, has a typical Liberty view only. The same
view serves every corner, derated by 10% early and late. So every timing
figure on a path that starts or ends at an SRAM, the power and the static
drop are estimates.

Hold cells
----------

Hold repair uses the kit's hold cells (HB1xp67 to HB4xp67) besides
buffers. Each hold cell is counted under the cause of its worst hold path
over both modes and SS, TT and FF. The table is the hand-off's
hold_buffers.txt for the final layout. The idle spare hold cells (an
HB4xp67 and an HB2xp67 in each group) count as hold cells only once an
ECO connects them, so the functional share leaves them and the other
spares out of both the cells and the area, and the share over all cells
takes both in.

.. list-table::
   :header-rows: 1

   * - cause
     - cells
     - area (um2)
     - share of functional area
   * - port paths
     - 4,713
     - 414.57
     - 4.76%
   * - scan
     - 1,520
     - 89.45
     - 1.03%
   * - SRAM
     - 548
     - 36.39
     - 0.42%
   * - register to register, one clock
     - 104
     - 6.23
     - 0.07%
   * - cross-domain
     - 9
     - 0.61
     - 0.01%
   * - on no timed hold path
     - 1
     - 0.06
     - 0.00%
   * - functional total
     - 6,895
     - 547.30
     - 6.28% (limit under 8%)
   * - with the 128 idle spare hold cells, over all cells
     - 7,023
     - 558.50
     - 6.33% (limit under 8%)

These are release 2.1's (layout v15, run oc13). The functional
standard-cell area is 8,717.9 um2, and 8,829.9 um2 with the spares. The
port paths are the flit, res_ready and register inputs, which need 1.05
times the port registers' insertion delay less about 25 ps, since their
budgets count from the pins. Release 2.0 had 6,954 hold cells, 6.58%
(port paths 4,951, with its port registers 9.3 ps later at SS), release
1.3 had 7,006, 6.72%
(port paths 5,182, scan 1,344, SRAM 378), and release 1.1 had 6,786,
6.33%, with the port registers clocked 18.7 ps earlier.

Open items
----------

The figures of earlier releases in these notes are marked as such; the
others are release 2.1's (commit fa60e08, layout v15).

The figures that rest on the SRAM's typical view are estimates, as said
above.
