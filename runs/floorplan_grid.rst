Floorplan: power grid and SRAM pairs
====================================

Two floorplan runs failed before the first placement.

Power grid. M8 straps 0.48 um and 0.16 um wide failed with PDN-0179: each
strap cut the nearby M1 and M2 rails off from their via stacks to M9.
The core's M8 straps are now at the minimum width (0.04 um), halfway
between rails, and the SRAM grid uses 0.8 um M8 straps over the macros.
check_power_grid is clean on both supplies after the change.

SRAM pairs. Snapping each SRAM to the site grid broke the abutment of
each back-to-back pair, because 8.36 um is not a whole number of sites,
and the macro placer stopped with MPL-0041 (overlap). Only the west SRAM
of each pair is snapped now, and its mirrored partner abuts it exactly.

The floorplan check then read 56.9% utilization, because it ran on the
floorplan after the scan swap (scan flops are about 25% larger). The swap
moved to the macro placement step, and the check reads the floorplan
before it: 52.9%.

Not checked at this stage: DRC of the grid's via stacks (the cut pitches
follow the machine notes for asap7) and static IR drop, which needs the
routed design.
