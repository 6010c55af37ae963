First placement
===============

Run p1 is the CI flow on commit 901fc2c: synthesis, floorplan, scan
swap, first placement, stitching and timing-driven global placement.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells after synthesis
     - 44,471 (10,741 registers)
   * - standard-cell area after synthesis
     - 6,748 um2, plus 2,809 um2 of SRAM
   * - SLVT share after synthesis
     - 6.6% of cells
   * - core
     - 191.16 x 94.50 um (2:1), die 193.32 x 96.66 um
   * - utilization
     - 52.9% at the floorplan, 59.7% after placement
   * - SRAM channels
     - 17.9 to 18.1 um
   * - scan
     - 16 chains of 671 or 672 flops, 10 lockup latches
   * - setup at SS, ideal clocks
     - WNS +16.7 ps, TNS 0
   * - hold at SS, ideal clocks
     - +16.5 ps

The placed netlist was proved equivalent to the RTL, and the early
sign-off passed its constraint, exception and tap checks.

The first stitched placement showed -368.3 ps on a path from a cap_clk
flop through a lockup latch to a cfg_clk flop, because the flow's
constraints timed those two clocks as synchronous (STA-1010). The
stitcher now puts the largest domain in the middle of each chain, so no
chain passes between cap_clk and cfg_clk, and the flow's constraints
state that no functional path joins those clocks. WNS was then -33.5 ps,
and +16.7 ps on the RTL of commit 901fc2c.

The channels are narrower than the plan's 22 um, because the synthesized
area gave a smaller core (191 um wide) than the plan's estimate (220 um).
They are still wider than the 14 um below which rows beside a macro lose
their taps, and the tap rule passes.

.. image:: alfreton_cte_placed.png
