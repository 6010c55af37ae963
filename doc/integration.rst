Integration notes
=================

Alfreton-CTE is delivered as one hardened block, ``alfreton_cte``, and
the chip holds two copies, one per x16 port. This page lists what chip
integration must provide and what it gets. The interface specification
gives the behaviour at the pins, and the plan gives the design.

Hand-off views
--------------

``make hand-off`` writes these into build/handoff from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - notes
   * - GDS
     - merged with the platform's cells; the ten SRAMs are black boxes
       (the platform ships no GDS for fakeregfile_128x64)
   * - LEF
     - abstract of the block: pins on M5 and M7, supply pins on M9
   * - Liberty
     - one per corner (SS, TT, FF), each written in a session with that
       corner alone, from constraints without a driving cell
   * - netlist
     - the routed netlist with scan chains and clock trees
   * - SPEF
     - parasitics of the final layout
   * - SDC
     - constraints/func.sdc and constraints/shift.sdc with the files they
       source
   * - pin order
     - flow/pin_order.txt, written by flow/pin_order.tcl

Clocks
------

core_clk (0.941 ns) and cap_clk (1.882 ns) must come from one PLL with
their rising edges aligned at our pins, because paths between them are
timed as synchronous paths with no exception. cfg_clk (10 ns) is
asynchronous to both. scan_clk (10 ns) is used in shift mode only.

Each clock enters at the middle of the south edge and passes a clock mux
that scan_mode selects. The three functional trees are built to the same
mean latency, so that scan_clk sees one balanced tree in shift mode.

Port timing
-----------

Port budgets count from the mean clock arrival at our port registers, as
the sign-off command times them. For the flit buses this assumes that the
link layer's launch registers are clocked from a point of the chip's
clock distribution balanced to that mean arrival. Counted from the clock
edge at our pin instead, the 40 ps minimum input delay would leave hold
about 300 ps short on every flit input, because our insertion delay is
above 200 ps. Chip integration must therefore balance the link layer's
launch clock to our port registers' mean arrival, within the 80 ps skew
budget, and the same holds for capture memory on the result port. This
item is open (review case S3).

In shift mode the tester must drive every input, scan_in and scan_en
included, at mid-period of scan_clk and strobe every output before the
next rising edge, because the shift-mode constraints time the pins that
way. In functional mode scan_in must be held steady, and every scan_out
pin is 0, since each leaves through a gate that scan_mode holds.

Resets and modes
----------------

Each domain's reset is asynchronous and active low at the pin, and is
synchronized inside. In functional mode scan_mode and scan_en must be
low. The interface specification's Resets section gives what each reset
clears.

Power
-----

The block's supplies are VDD and VSS on its M9 straps. The static drop
limit of 2.5% per rail is the block's share, with 4 mW assumed per SRAM;
the chip's grid and bumps add their own drop on top. Power and drop
figures rest on the SRAM's typical-only view and are estimates.
