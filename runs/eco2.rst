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
changed. The cause was not traced; the new wires' coupling to the clock
nets, one of them closer than the clock's own spacing rule at one place
(runs/eco2_layout.rst), is the likely one. The worst setup path at SS is
release 1.2's own, in the DRAM model.

What failed or went unchecked
-----------------------------

- The release run of 1.3, ``make signoff SIGNOFF_ARGS=--release`` on a
  clean checkout, which signs off release 1.2 and ECO 2 side by side, has
  not been made. Release 1.3 is therefore not released, and the README
  and integration notes say so.
- Run es1 (ep1's change list) failed the slew limit, as above. It was
  stopped after 15 checks once the cause was known.
- Survivor 22 of the ECO's mutants (the output clock gate's test enable)
  is caught only by the unit bench (``make units``), which the sign-off
  does not count.
- As for release 1.2: the DRC deck on 40 of 200 windows, the RTL check's
  SRAM write-data points on random simulation, and the SRAM figures on
  its typical view.
