Release 1.3
===========

Release 1.3 is release 1.2's routed layout with ECO 2 made in metal and
vias alone: STOP_ON_FAIL in CONTROL bit 1 and ID 0xC7E0_0002 (the
interface specification, Stop on first failure). runs/eco2.rst tells how
the ECO was made. This page records the release run. Runs are named as in
runs/README.rst.

Release run
-----------

Run f10 is ``make signoff SIGNOFF_ARGS=--release THREADS=8
SIGNOFF_THREADS=7`` in a clean checkout of 25e2668 with an empty build
folder, beside the project's locked limits. It synthesized release 1.2's
RTL, built its layout, derived ECO 2's patch, wired it into a copy of the
routed database and signed off both layouts side by side, each with the
project's own checks, in 82 minutes (flow, patch and ECO layout 22, the two sign-offs
and own checks 60):

.. code-block:: text

   f10: SIGNOFF PASS alfreton_cte: 30 passed; not applicable: antenna, rebuilt, levels, faults
        own-checks: 7 passed, 0 failed
   f10: SIGNOFF PASS alfreton_cte_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
        own-checks: 7 passed, 0 failed
        PASS changed layers: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7; cells and the power-only layers V7 M8 V8 M9 unchanged

Both layouts equal those of run es2 byte for byte (release 1.2's final
DEF, ECO 2's change list and ECO 2's final DEF), and the record check
passed 18 of 18 items for each against runs/signoff.csv. The lock check
passed for both (2 of 2 and 1 of 1 items), which es2's clone, outside the
project's folder, could not run. Release 1.3 is therefore commit 25e2668.

ECO 2's frozen check passed 10 of 10 items against release 1.2's final
DEF: 0 cells added, removed, resized or moved, 99 nets rerouted against
the 99 derived, and ports, base layers, pins, pin order, outline, clock
tree and the layers V7, M8, V8 and M9 unchanged. Its own spare check
counted 53 spares used on the nets of the change list and 971 free and
tied.

Against release 1.2
-------------------

By the sign-off and the own checks of run f10:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2
   * - setup WNS func SS, TT, FF (ps)
     - +26.4, +258.6, +317.5
     - +26.4, +259.7, +318.2
   * - setup WNS shift SS, TT, FF (ps)
     - +864.3, +889.6, +903.4
     - +864.3, +889.6, +903.4
   * - hold WNS SS, TT, FF, both modes (ps)
     - +19.8, +14.3, +7.4
     - +19.8, +14.3, +7.4
   * - insertion, skew func SS (ps)
     - 229.5, 63.1
     - 229.2, 62.8
   * - insertion, skew shift SS (ps)
     - 250.2, 63.2
     - 250.0, 63.0
   * - hold cells, functional share
     - 7,006 cells, 576.07 um2, 6.72%
     - the same
   * - IR drop (worst rail)
     - 1.18%
     - 1.18%
   * - power at TT
     - 125.10 mW
     - 125.09 mW
   * - mutants of the configuration's draw
     - 29 of 30, 20 of 20 (the changed modules)
     - 28 of 30, 20 of 20 (every module)
   * - timed endpoints
     - 44,726
     - 44,714

The 0.3 ps of insertion delay is coupling of rerouted nets to clock
wires, traced in runs/eco2.rst (Insertion delay after the ECO).

Rebuilding
----------

Each release is rebuilt and signed off from its own commit, in a clean
clone with an empty build folder, with ``make signoff
SIGNOFF_ARGS=--release``: 5fba786 (release 1.0), c66c622 (1.1, with 1.0
beside it), c6cd1b1 (1.2) and 25e2668 (1.3, with 1.2 beside it). At
25e2668, ``make hand-off`` builds release 1.3's views from the ECO layout.

What failed or went unchecked
-----------------------------

- Nothing failed in f10.
- As for release 1.2: the DRC deck on 40 of 200 windows, the RTL check's
  SRAM write-data points on random simulation, and the SRAM figures on
  its typical view. Survivor 22 of ECO 2's draw is caught by the unit
  bench alone (runs/eco2_bench.rst).
- The hand-off views were built and read back from es2's layout (run h7),
  which f10 rebuilt to the byte, and not again from f10's.
