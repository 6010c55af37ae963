ECO 2 layout: the change list in metal and vias
===============================================

ECO 2 is wired into release 1.2's routed database by ``make eco2-layout``:
the connect, unwire and route stages, then the final report and GDS of
the flow variant eco2. Runs l1 and l2 took the change list of ``make
eco2-patch`` (142 connections on 50 spares in 12 groups and 3 registers
of release 1.2, 96 nets whose pins change) and release 1.2's final
database as built in the working tree. Both ran with 4 threads and took
about a minute and a half each.

Neighbours moved by the router
------------------------------

In l1 the route stage routed the 96 changed nets clean, but the wires of
92 other nets changed too:

.. code-block:: text

   ECO 2 route: 96 nets with changed pins, 188 nets rerouted, 92 of them neighbours
   ECO 2 route: 0 routing violations, 0 wiring faults, 0 changed nets without a wire

The detailed router started from 77 violations and cleared them by
pushing loaded wires aside. One of them, _011106_, gained a detour of
M5, M6 and M7 near (137, 67) um around a new net. Each such net is a net
rerouted for the frozen check, so l1 was over the derived bound of 96.
Setting dont_touch on every other net, or giving those nets priority in
the router, left the same 188 nets rerouted. Routing without the
incremental global route was worse, with 343.

The fix holds the other wires: the route stage makes every other signal
net that has a wire special while the changed nets are routed, then
signal again, and checks the whole layout afterwards with
``drt::check_drc``. The router leaves special nets' wires as they are.
In l2 (commit 0ec064f, and again with that check in place of the
router's own, with the same figures):

.. list-table::
   :header-rows: 1

   * - figure
     - l1
     - l2
   * - nets with changed pins
     - 96
     - 96
   * - nets rerouted (route stage)
     - 188
     - 96
   * - neighbours among them
     - 92
     - 0
   * - routing violations, wiring faults
     - 0, 0
     - 0, 0
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0

The router warned once in l2 that a non-default rule's spacing is not
kept at one place beside the held wires. The clock nets are
the only ones with such a rule (CTS_NDR_0), so at that place a new wire
runs closer to a clock wire than the rule asks, though within the
kit's spacing.

Frozen check and goals
----------------------

``signoff run signoff/alfreton_cte_eco2.toml --only frozen,goals -D
start=build/flow/results/asap7/alfreton_cte/base/6_final.def`` on l2
passed all 10 frozen items (ports, base layers, pins, pin order, outline,
clock tree, and V7, M8, V8 and M9). Its figures meet every ECO goal:
cells added, removed, resized and moved 0, nets rerouted 96 against a
goal of 96. The goals on the bench and the die area had no figure in a
run of these two checks alone.

Changed layers
--------------

``make eco2-layers`` compares the final DEFs of release 1.2 and l2 and
lists the masks to make again:

.. list-table::
   :header-rows: 1

   * - layer
     - shapes gone
     - shapes new
     - nets
   * - M1, V1
     - 154
     - 196
     - 96
   * - M2
     - 610
     - 901
     - 96
   * - V2, M3
     - 157, 400
     - 325, 905
     - 79
   * - V3, M4
     - 77, 227
     - 234, 652
     - 60
   * - V4, M5
     - 56, 174
     - 175, 547
     - 44
   * - V5, M6
     - 34, 115
     - 111, 449
     - 26
   * - V6, M7
     - 41, 63
     - 184, 280
     - 18

The cells, V7, M8, V8 and M9 are unchanged. The check fails, as its bad
cases show, on a moved M8 strap, a moved cell and a DEF cut short.

Timing
------

``make eco2-timing`` times both layouts in both modes, one corner a
session, with each layout's own SPEF from the final report (not the
sign-off's extraction). In the func mode the scan flops' SI checks are
left out.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - l2
   * - setup WNS func SS, TT, FF (ps)
     - +17.5, +251.2, +312.1
     - +17.6, +251.1, +311.5
   * - hold WNS func SS, TT, FF (ps)
     - +33.3, +20.8, +13.2
     - +33.3, +20.8, +13.2
   * - hold WNS shift SS, TT, FF (ps)
     - +19.6, +13.8, +7.3
     - +19.5, +13.8, +7.3
   * - worst setup through the changed nets, func SS (ps)
     - +76.4
     - +65.5
   * - worst hold through the changed nets, func FF (ps)
     - +40.1
     - +14.9

The worst setup path through the changed nets in l2 runs from
u_tag_tracker.judge_stamp[0] to u_record_queue.drops_pending[3], 15.5 ps
over the 50 ps ECO margin aimed at. The worst hold path is the
pending-stop line itself, spare_g13_flop_1 to spare_g12_flop_1 at FF.

Not run
-------

The whole sign-off of the ECO layout (``make signoff-eco2``), with its
equivalence, DRC, LVS and timing, and the own checks on the ECO layout
were not run here.

Own checks and hand-off of release 1.3 (run h6)
-----------------------------------------------

Run h6 took the l2 layout as it stands in build/flow (variant eco2),
release 1.2's spare list, and the change list and derived figures of ep1,
with the scripts of commits a765012 to 1830814 and 3 threads. Nothing of
build/flow was rebuilt (``make -o`` on both final GDS files), and the
inputs had the same checksums before and after the run.

``make own-checks`` with ECO2_CHECK_VARS passed 7 of 7 in 1 min 38 s. We
ran the same command on release 1.2 beside it, and its figures equal
those of run f7 in the release 1.2 record.

.. list-table::
   :header-rows: 1

   * - own check
     - release 1.2
     - ECO 2 (l2)
   * - hold cells, functional share
     - 7,006 cells, 576.07 um2, 6.72%
     - 7,006 cells, 576.07 um2, 6.72%
   * - hold cells, over all cells
     - 7,134 cells, 587.27 um2, 6.75%
     - 7,134 cells, 587.27 um2, 6.75%
   * - functional standard-cell area
     - 8,569.72 um2
     - 8,575.39 um2 (50 used spares, 5.67 um2)
   * - SLVT share, functional and all cells
     - 8.9% (5,006 of 56,428), 8.7%
     - 8.9% (5,006 of 56,478), 8.7%
   * - insertion and skew, func SS (ps)
     - 229.2, 62.8
     - 229.5, 63.1
   * - skew func TT, FF and shift SS, TT, FF (ps)
     - 51.1, 51.5, 63.0, 51.0, 51.3
     - 51.0, 51.5, 63.2, 50.9, 51.3
   * - utilization at the floorplan
     - 53.35%, 54.07% with the spares
     - 53.41%, 54.13% (the ECO's synthesized netlist)
   * - reset and scan shift simulations
     - pass
     - pass, 16 chains, 10,878 flops
   * - spare cells
     - pass, every spare free and tied
     - pass, 50 used and 974 free

The spares that ECO 2 connected count as functional cells in the
hold-cell and Vt checks, so 974 idle spares are left out of the
functional figures instead of 1,024. None of them is a hold cell, since
the patch needed no hold delay. ``make spare-hold-case`` shows what
happens when one is used: spare_g09_hb4_0 wired ahead of the last
pending-stop flop is counted as a functional hold cell under its path's
cause (register). The clock tree is kept, as the frozen check of l2
says, so the 0.3 ps in insertion and skew come with the ECO's own SPEF.
We did not trace which wires cause it.

The spare check now reads the change list. A spare that the list names
is used, each pin that the list connects must be on the net it gives in
the final netlist, and its other inputs may stay on the group's tie nets
(an AOI22 that serves as a NOR2 keeps A2 and B2 on tie-high). The D
inputs of the three changed registers are read back the same way. Every
other spare must still have each input on its tie nets and its output
open. Release 1.2, with no change list, is checked as before.

.. list-table::
   :header-rows: 1

   * - spare master
     - used
     - free
   * - AOI22xp5
     - 8
     - 56
   * - BUFx4
     - 2
     - 62
   * - INVx1
     - 9
     - 119
   * - NAND2x1
     - 11
     - 117
   * - NOR2x1
     - 8
     - 56
   * - OAI22xp5
     - 6
     - 58
   * - SDFHx1
     - 6
     - 122
   * - HB2xp67, HB4xp67, ICGx1, XOR2xp5, TIEHIx1, TIELOx1
     - 0
     - 64 each
   * - total
     - 50, in 12 groups
     - 974

The used count of every master equals derived.txt, and so do the 16
inputs of used spares left on tie nets. ``make check-bad-cases`` with
ECO2_CHECK_VARS rejected 12 of 12, the two ECO cases among them:

.. code-block:: text

   Problem: A1 of used spare spare_g07_aoi22_0 is still on its tie net spare_g07_high, the change list puts it on eco2_0
   Problem: input A of spare_g00_nand2_0 is on eco2_0, not spare_g00_high or spare_g00_low, though it is a free spare, in no line of the change list

``make hand-off HANDOFF=build/handoff_13`` wrote release 1.3's views from
the l2 layout in 4 minutes, and every read-back passed, 14 of 14. The
lines that are new with this release:

.. code-block:: text

   lef_release_pins: PASS 1338 pins and the outline equal those of .../base/6_final.def
   spare_list: PASS spare cells: 1024 cells in 64 groups match the list and the DEF, ..., 50 used on the nets of the change list and 974 free and tied
   changed_layers: PASS the 13 listed layers (M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7) are the layers that differ from the GDS of the start, every cell instance is kept, and V7 M8 V8 M9 unchanged

The changed layers are read back from the GDS files of both releases.
The top cells differ by 519 via instances gone and 1,225 new, which are
the DEF comparison's counts of V1 to V6 summed, and otherwise by shapes
on M1 to M7 alone. ``make check-handoff-bad-cases`` rejected 11 of 11, among them a
used spare listed as free and the layer list without M7. The picture
runs/alfreton_cte_eco2.png (``make picture-eco2``) marks the used spares
in red and the 44 new nets in cyan.

The whole sign-off of the ECO layout (``make signoff-eco2``) was not run
in h6. The hand-off takes its hold-buffer table from these own checks.
