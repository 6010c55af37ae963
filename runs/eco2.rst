ECO 2: stop on first failure and the revision ID (release 1.3)
==============================================================

ECO 2 adds STOP_ON_FAIL (CONTROL bit 1) and ID 0xC7E0_0002 to release
1.2 in metal and vias alone, on release 1.2's routed database and with
the spare cells that release 1.2 placed. The RTL and testbench changes
are patches (eco2/rtl.patch, eco2/tb.patch) that make applies to copies,
since rtl/ and tb/ stay release 1.2's. The plan's section ECO 2 gives
the design, and the interface specification's section Stop on first
failure the behaviour. The detail of each step is in its own record:
runs/eco2_bench.rst (function), runs/eco2_patch.rst (the patch on the
spares) and runs/eco2_layout.rst (layout, own checks and hand-off).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it decided
   * - eb1
     - design, bench (18 of 18), coverage (99.25% of lines, 97.94% of
       branches) and mutants (29 of 30, 20 of 20) on the patched copies,
       with the stop cases from the specification in test=collisions
   * - ep1
     - changed points by proof (3 changed, 6 new registers), the patch
       over 1.2 nets, 42 cells on 50 spares, 96 nets whose pins change
   * - l1, l2
     - the route must hold every other wire: 188 nets rerouted in l1, 96
       in l2
   * - h6
     - own checks on the ECO layout (7 of 7) and release 1.3's hand-off
       (14 read-backs), on ep1's change list
   * - es1
     - whole sign-off of the ECO layout on a clean clone: the slew limit
       failed at three pins of one patch net, so the patch got slew
       buffers (ep2: 53 spares, 99 nets)
   * - es2
     - whole sign-off of the ECO layout on ep2's change list, on a clean
       clone: SIGNOFF PASS, own checks 7 of 7, changed layers pass
   * - c9, c10
     - CI on clean clones with an empty HOME at 0bce319 and 8fe03fb: 8
       passed, 0 failed, in 16 and 14 minutes
   * - h7
     - ``make hand-off`` and ``make check-handoff-bad-cases`` in es2's
       clone, on its layout: 14 read-backs pass (LEF pins equal release
       1.2's, spare list with 53 used and 971 free, changed layers equal
       the GDS's), 11 of 11 spoiled views rejected; ``make picture-eco2``
       drew runs/alfreton_cte_eco2.png from it

Derived against measured
------------------------

The patch derivation gives its figures before any layout run; the
layout, the sign-off's frozen check and the own spare-cell check measure
them afterwards.

.. list-table::
   :header-rows: 1

   * - figure
     - derived (ep2)
     - measured
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0 (frozen check of es2, and the route stage)
   * - nets rerouted
     - at most 99: 47 new, 32 of release 1.2, 20 spare tie nets
     - 99, none of them a neighbour (frozen check of es2)
   * - pins connected
     - 148
     - 148 (connect stage)
   * - spares used, by master
     - 53: AOI22 8, BUFx4 5, INV 9, NAND2 11, NOR2 8, OAI22 6, SDFHx1 6
     - the same, 971 free (own spare-cell check of es2)
   * - spare inputs left on their tie nets
     - 16
     - 16 (own spare-cell check)
   * - hold cells used
     - none, worst estimated hold +23.1 ps at FF
     - none; hold met at every corner
   * - layers changed
     - signal metal and vias only
     - M1 to M7 and V1 to V6; cells, fill and V7, M8, V8, M9 unchanged
       (``make eco2-layers``)

The changed paths' slack at SS, against the 50 ps of ECO margin that
release 1.2 aimed at on such endpoints: by the quick timing of layout l2,
the worst setup path through a changed net has +65.5 ps (judge_stamp[0]
to drops_pending[3], a 1.2 path whose net gained a patch load), and the
trigger into the pending-stop line +65.7 ps by the estimate. Release 1.2
left +98.6 ps on the holding registers, +109.1 on the settings and +64.6
on the counters (run f7).

Sign-off
--------

Run es2 is ``make signoff-eco2 SIGNOFF_ARGS=--record`` (8 threads) on a
clean clone of 16c98c5: release 1.2 built from its RTL, the patched RTL
synthesized, the patch derived (ep2), the layout stages run, then the
whole sign-off of the ECO layout against release 1.2's final DEF, the
own checks on the ECO layout and its changed layers. The sign-off took
81 minutes. It wrote the 16 figures of alfreton_cte_eco2 to
runs/signoff.csv.

.. code-block:: text

   es2: SIGNOFF PASS alfreton_cte_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
        own-checks: 7 passed, 0 failed
        PASS changed layers: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7; cells and the power-only layers V7 M8 V8 M9 unchanged

The frozen check kept ports, base layers, pins, pin order, outline, clock
tree and every shape of V7, M8, V8 and M9 (10 of 10 items, 0 changes).
Equivalence proved all 10,855 registers' next states and 162 outputs
against the patched netlist, the six new registers on spare flops
included, and the RTL and gate-level checks passed on the patched RTL and
bench. Mutants over the changed modules: 29 of 30 and 20 of 20.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 2 (es2)
     - release 1.2 (f7, f9)
   * - setup WNS func SS, TT, FF (ps)
     - +26.4, +258.6, +317.5
     - +26.4, +259.7, +318.2
   * - setup WNS shift SS, TT, FF (ps)
     - +864.4, +889.6, +903.4
     - +864.3, +889.6, +903.4
   * - hold WNS SS, TT, FF, both modes (ps)
     - +19.8, +14.3, +7.4
     - +19.8, +14.3, +7.4
   * - insertion, skew func SS (ps)
     - 229.5, 63.1
     - 229.2, 62.8
   * - hold cells, functional share
     - 7,006 cells, 576.07 um2, 6.72%
     - the same
   * - SLVT share, functional and all cells
     - 8.9%, 8.7%
     - 8.9%, 8.7%
   * - IR drop VDD, VSS
     - 1.11%, 1.18%
     - 1.11%, 1.18%
   * - power at TT
     - 125.1 mW
     - 125.1 mW
   * - synthesized cells
     - 44,334 (the patched RTL synthesized alone)
     - 43,760

Insertion and skew rose by 0.3 ps at SS with no clock cell or clock wire
changed. The worst setup path at SS is release 1.2's own, in the DRAM
model.

Insertion delay after the ECO
-----------------------------

The 0.3 ps comes from coupling. Every one of the 481 clock nets of the
four clocks has the same wires, pins and resistance in both layouts, but
some of the 99 rerouted nets now run on the next track to a clock wire, at
the layer's minimum spacing (24 nm on M4, 32 nm on M7). The extraction
gives 127 clock nets a different capacitance, from -0.024 to +0.553 fF,
and no other change. ``scripts/clock_parasitics.py`` compares the two
final SPEFs net by net (127 of 481 clock nets differ, 15 s). It fails on a
SPEF cut short inside a net (tests/cases/clock_parasitics_truncated.sed).

The check was repeated on both layouts (``make clock-tree-func-SS``, one
thread): 229.2/62.8 ps on release 1.2 and 229.5/63.1 ps on ECO 2, as
recorded. The latest sink is the same in both,
u_tag_tracker.bypass_word[1], and arrives 0.243 ps later (229.221 to
229.464 ps, which rounds to 0.3). Of that, 0.213 ps is
clknet_leaf_10__011392_, the leaf net that drives the tag tracker's bypass
gate: the new patch net eco2_5 (spare_g10_buf_0 to six spare inputs in
groups 7, 10, 11, 58 and 59) runs 5.3 um beside it on M4, x 96.3 to 101.7
um at y 53.87 um, and adds 0.54 fF of coupling. The earliest sink, the
write clock of u_expect_store.u_line_tag_ram, moves by 0.022 ps, so skew
grows by 0.220 ps.

.. list-table::
   :header-rows: 1

   * - clock net
     - capacitance (fF), 1.2 to ECO 2
     - stage delay (ps)
     - rerouted net beside it
   * - _011400_ (record queue holding gate 1)
     - 7.71 to 8.26
     - +0.410
     - _015542_, net7521
   * - clknet_leaf_10__011392_
     - 29.73 to 30.06
     - +0.218
     - eco2_5
   * - clknet_leaf_42__011392_
     - 9.02 to 9.33
     - +0.175
     - _016339_, eco2_5
   * - clknet_leaf_77__011392_
     - 7.50 to 7.74
     - +0.119
     - _017151_
   * - clknet_3_1__f__011392_
     - 10.88 to 11.12
     - +0.146
     - net7521
   * - clknet_leaf_4__011404_
     - 4.59 to 4.81
     - +0.130
     - _015321_
   * - clknet_leaf_36__011392_
     - 7.61 to 7.81
     - +0.148
     - _015527_
   * - clknet_leaf_1__011396_
     - 5.36 to 5.55
     - +0.123
     - _015532_
   * - spare_g48_clock, spare_g59_clock
     - 0.42 to 0.53, 0.60 to 0.70
     - +0.643, +0.568
     - their groups' tie-low nets, rerouted

The spare clock nets move most because their gates are ICGx1 and drive
only two flops; their sinks arrive up to 0.835 ps later and are not the
latest. Of the 10,678 core_clk sinks 1,371 move by 0.1 ps or more; no
cap_clk or cfg_clk sink moves by that much (largest +0.022 and +0.079
ps). The SPEF lists coupling only from 0.1 fF, so smaller changes appear
as ground capacitance, and the rerouted nets behind them were found by
measuring the wires in both DEFs. The flow's double spacing for clock
wires (48 nm on M4, 64 nm on M7) is not kept everywhere in either layout:
1.94 mm of clock wire runs closer than that in release 1.2 and 2.01 mm in
ECO 2. Only func mode at SS was traced; TT, FF and shift were not.

What failed or went unchecked
-----------------------------

- Run es1 (ep1's change list) failed the slew limit, as above. It was
  stopped after 15 checks once the cause was known.
- Survivor 22 of the ECO's mutants (the output clock gate's test enable)
  is caught only by the unit bench (``make units``), which the sign-off
  does not count.
- As for release 1.2: the DRC deck on 40 of 200 windows, the RTL check's
  SRAM write-data points on random simulation, and the SRAM figures on
  its typical view.
