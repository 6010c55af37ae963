First synthesis and the bank count
==================================

The first full RTL (commit 30d6140) was synthesized at the slow corner
with all three Vt flavours, registers kept under their RTL names, and
every flop mapped to one with a scan twin. The sizing parameter NUM_BANKS
was then set from the count.

.. list-table::
   :header-rows: 1

   * - NUM_BANKS
     - cells
     - registers
     - estimated period (941 ps clock)
   * - 32
     - 44,896
     - 10,495
     - 788 ps
   * - 16
     - 41,187
     - 9,503
     - 798 ps

Each bank holds an open flag, an 18-bit row and three 14-bit countdowns,
so the bank state is about 4,000 cells of the 45,000. The rest is the
flit units (CRC trees, crossbars and line registers), the store and
compare datapaths and the record queue, which do not depend on the bank
count. NUM_BANKS stays at 32, the count nearest the planned 50,000 cells.
The design is about 10% under the planned size with its sizing parameter
at the top of its range. We neither pad it nor change its function, and
the plan's estimate is corrected accordingly.

The first report (estimated period, not placed) showed weak drivers on
the SRAM address nets, which fan out to nine macros. The placer's repair
takes care of these (see first_placement.rst).
