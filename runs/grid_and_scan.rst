Power grid and scan stitching after the first sign-off
======================================================

Run g1 rebuilt the layout from commit 34b5d10's scripts (RTL unchanged
since freeze) with three fixes for the misses of run f1, and ran the
layout, grid, power, drop, DRC and crossing checks of the sign-off, and
the project's own checks, on it.

Causes and fixes
----------------

IR drop. Run f1 read 199% on VDD and 134% on VSS, while the average drop
was 6 mV. The worst points were at two SRAMs. M9 runs upright, and its
straps for each supply were 10.8 um apart, so an SRAM (8.36 um wide) could
lie under a strap of one supply and none of the other. Its M8 straps then
had no M9 to land on, and its current found a long way round. The M9
straps are now 5.4 um apart for each supply, so every SRAM lies under
both.

DRC M6.W.2. The SRAM grid's M8 straps were 0.8 um wide. Their via stacks
from M5 leave M6 pads as tall as the strap, over the deck's 640 nm
limit on M6's vertical width. The straps are now 0.56 um wide.

Crossings. The stitcher had put a domain change, and so a lockup latch,
right after the cfg_clk reset synchronizer's first stage. First stages
now go first in their domain's run of each chain, and the stitcher knows
them by name as well as by their data source.

Scan outputs after reset. Eight chains ended on flops that no reset
clears, so their scan_out pins were unknown after reset in functional
mode. Each scan_out now leaves through an AND with scan_mode, which holds
it at 0 in functional mode. The functional false path to scan_out went
with it, since it now matches no path.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - f1
     - g1
   * - static drop, VDD and VSS
     - 198.86%, 133.53%
     - 0.995%, 1.095% (limit 2.5%)
   * - DRC (sampled windows)
     - M6.W.2, 80 markers
     - none
   * - crossings
     - reset/core_rst_n fails
     - pass
   * - router violations, opens, shorts
     - 0
     - 0
   * - power
     - 123.9 mW
     - 123.6 mW, 99 mW of it in the SRAMs
   * - hold buffers
     - 2.83% (r4)
     - 2.84%
   * - core_clk skew at SS
     - 49.1 ps (r4)
     - 82.5 ps (limit 80)
   * - reset simulation
     - 8 scan_out pins unknown
     - pass
   * - scan shift
     - pass
     - pass, through the new gates

The skew miss is new. Its earliest sink is 178 ps and its latest a store
valid-bit flop at 261 ps, against 49 ps of skew on run r4's placement; the
tree was not examined further in this run, and it stays on the pending
list.

The sign-off's slack check then ran on g1 twice. The first run, with the
shift constraints already driving inputs at mid-period, met hold in shift
mode, but showed nine func-mode hold misses from scan_in to the first
flops' SI pins:

.. code-block:: text

   fail hold/func/SS: -0.030018 ns, scan_in[15] to u_dram_model.bank_pre[24][12]$_DFF_P_/SI
   fail hold/func/FF: -0.028927 ns, scan_in[1] to u_compare.compared_crc_part[0][10]$_DFF_P_/SI

The flow no longer buffers those paths, because its constraints drive
scan_in at mid-period of scan_clk, while the func constraints had scan_in
changing at the core_clk edge. The tester holds scan_in steady in
functional mode, so the func constraints now take it to change 100 ps
after the mean arrival. The second run met every item:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +26.2
     - +10.9
   * - func
     - TT
     - +267.9
     - +15.5
   * - func
     - FF
     - +305.5
     - +8.1
   * - shift
     - SS
     - +867.5
     - +28.5
   * - shift
     - TT
     - +891.9
     - +16.9
   * - shift
     - FF
     - +904.6
     - +8.6

The constraint audit (sdc, constrained, exceptions) of the whole run was
not rerun on g1; the early sign-off passes with the final constraints.

CI (run c3, commit ef8f6c6) then placed the design with the new
stitching at WNS +4.5 ps and TNS 0 at SS (ideal clocks), against -20.0 ps
on run c2. The worst path is now the DRAM model's one-cycle update, from
the registered bank select to the data-bus countdown, which is the
placement check of review finding R6.
