First routed layout
===================

Runs r1 to r4 take the placed block through legalization, the clock
trees, global and detailed routing to the final database and GDS
(``make final``). The figures are the flow's own, on estimated wires at
the slow corner unless a line says otherwise.

Clock trees
-----------

The tree builder gives each functional clock its own tree behind its
mux. The core_clk tree came out at 216 to 241 ps with 25 ps of skew, but
the two small trees at about 145 ps (cap_clk, 140 sinks) and 141 ps
(cfg_clk, 85 sinks). The builder then buffered scan_clk differently into
each mux to make up for it in shift mode, which left the trees apart in
functional mode. We now give scan_clk one buffer at its port, keep that
net as it is, and delay the cap_clk and cfg_clk trees behind their muxes
with BUFx2 cells until their mean arrival meets core_clk's.

.. code-block:: text

   CTS repair: cap_clk mean arrival 222.3 ps after 4 delay buffers, core_clk 223.2 ps
   CTS repair: cfg_clk mean arrival 231.9 ps after 5 delay buffers, core_clk 223.2 ps

The SRAM clock pins were first put straight onto the nearest register
leaf. Each pin loads the tree with 25 fF, as much as 50 registers, and
the SRAMs were then clocked at 265 to 307 ps against a mean of 223 ps.
Each SRAM then had a buffer of its own beside that leaf, which clocked
it at 235 to 260 ps, still the latest sinks of the tree. From run r4 the
buffer hangs one level higher, on the net that drives that leaf, and the
SRAMs are clocked at 208 to 221 ps, a little before the registers' mean
of 223 ps. That took the hold buffers at SRAM inputs from 1,987 to 880
and the core_clk skew at SS from 59.5 to 49.1 ps (own clock-tree check,
on extracted wires).

Global routing
--------------

With the platform's reserve of a quarter of every layer, global routing
ended 713 tracks over the reserved capacity, 654 of them on M6. The
congestion lay over the SRAM row, where M1 to M4 belong to the macros
and M5 runs upright, so every horizontal route across the row takes M6,
and along the south edge, where some flit inputs run up to 100 um to
their port registers. M6 and M7 carry no cell pins, so their reserve was
cut to a tenth. Every edge that is still over the reserved capacity has
free tracks.

Detailed routing
----------------

Run r1 ended after six rounds with 1,772 violations and unrouted nets,
all on M4 at the pin edges of five SRAMs.

.. list-table::
   :header-rows: 1

   * - violation
     - count
   * - metal spacing
     - 868
   * - end-of-line spacing
     - 301
   * - end-of-line keep-out
     - 283
   * - short
     - 147
   * - corner spacing
     - 135

The SRAM's signal pins are 24 nm squares at its edge, 24 nm short of its
M4 supply stripes. The five SRAMs with faults are those whose pin column
lies on an M5 track, where the router entered the pins through V4 vias
whose M4 enclosure reached the stripes. A V4 blockage over each pin
column (flow/sram_pin_access.tcl) makes the router enter every pin along
M4, and the route then closed with no violation. Keeping vias inside the
pins on M4 instead had left 1,754.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (first, last)
     - DRC
     - WNS (ps)
     - hold buffers inserted
   * - r1
     - trees balanced, SRAMs beside their leaves, stock reserve
     - 713, 336
     - 1,772, unrouted nets
     - +12.7
     - 3,066
   * - r2
     - M6 and M7 reserve 10%, V4 blocked at the SRAM pin columns
     - 218, 137
     - 0
     - +15.0
     - 3,085
   * - r3
     - scan_clk buffered at its port, RTL of the record queue changed
     - 183, 181
     - 0
     - +15.4
     - 4,101
   * - r4
     - SRAMs clocked one tree level higher, shift inputs at mid-period
     - 152, 130
     - 0
     - +13.8
     - 2,943

Run r3 took 77 s for the trees and repair, 25 s for global and 28 s for
detailed routing, and 8 s for the final report on 8 threads. Its RTL
gave 3,737 hold violations after the tree against 2,899 in r2, and the
hold buffers grew by a third.

Not checked here
----------------

The south-edge congestion comes from the placement, which puts many flit
port registers far from their pins. It routes, but the plan wants those
registers under their pins.
