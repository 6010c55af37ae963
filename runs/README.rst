Runs
====

One row per run that decided something. Figures are from the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 10% on the SRAM, ideal clocks before
the clock tree, unless a record says otherwise. WNS and TNS are setup,
hold is the worst hold slack, area is standard cells without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - s1
     - 30d6140
     - synthesis
     - +153 (estimated period 788 ps)
     -
     -
     -
     -
     - not recorded
     - first_synthesis.rst
   * - p1
     - 901fc2c
     - global placement
     - +16.7
     - 0
     - +16.5
     -
     -
     - 6,748 at synthesis
     - first_placement.rst

Records
-------

- first_synthesis.rst: first cell count and the bank count
- floorplan_grid.rst: power grid straps and SRAM pair snapping
- first_placement.rst: placed timing, the lockup latch between cap_clk and
  cfg_clk, and the layout picture
