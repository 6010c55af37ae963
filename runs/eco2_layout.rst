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
