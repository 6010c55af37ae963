CI on the frozen RTL
====================

Run c2 is .ci/run on a fresh clone of commit 41f40f3 (RTL frozen at
2ece94f), with an empty HOME.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells after synthesis
     - 43,685 (10,741 registers), SLVT 4.9%
   * - cells and SRAMs
     - 6,673.9 um2 and 2,809.0 um2
   * - core and die
     - 190.08 x 93.96 um and 192.24 x 96.12 um
   * - utilization
     - 53.09% at the floorplan, 60.03% after placement
   * - placed setup at SS, ideal clocks
     - WNS -20.0 ps, TNS -23.2 ps
   * - placed hold at SS
     - +21.8 ps

The worst path runs from an M2S port register through the 528-bit CRC
tree to the flit unit's parsed_good register, in one stage; the second
(-3.2 ps) from the M2S line register through the line CRC to the line tag
SRAM's write data. Both are inside the 5% of the period (47 ps) that the
placement stage allows, and the routed layouts met setup (see
first_route.rst), so the CRC stays in one stage.

Run p1 had +16.7 ps on the RTL before the record queue's fix. That
change is far from the CRC path, so the difference comes from a different
placement; we did not examine it further.
