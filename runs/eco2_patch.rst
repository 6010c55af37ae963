ECO 2: the patch on the spare cells
===================================

ECO 2 adds STOP_ON_FAIL and the new ID to release 1.2's routed database
in metal alone, so every gate and register of the change must be a spare
that release 1.2 placed. ``make eco2-patch`` derives that patch before any
layout run and hands the layout stages a change list. Run ep1 is ``make
eco2-patch THREADS=3`` at commit 8decf07, on the release 1.2 final
database in build/flow and the patched netlist of ``make eco2-synth``
(eco2/rtl.patch of 4e19b5f). It took 10 minutes, most of it the search
for the trigger's nets. Every figure below is from ep1.

Changed points
--------------

The 1.2 synthesized netlist was proved against the patched one at 12,424
points (every register's next state, clock-gate enable, SRAM input and
output port). Three differ, and six registers are new. This is the set
that the plan named by reasoning.

.. list-table::
   :header-rows: 1

   * - point
     - kind
     - why
   * - u_regs.access_rdata[0]
     - changed
     - ID bit 0 reads 0
   * - u_regs.access_rdata[1]
     - changed
     - ID bit 1 reads 1, CONTROL bit 1 reads STOP_ON_FAIL
   * - u_regs.check_en
     - changed
     - clear term from the last pending stop
   * - u_regs.stop_on_fail
     - new
     - the setting, load and reset in D
   * - u_record_queue.stop_pending[1] to [5]
     - new
     - the delay line, stage 1 loads the trigger

No clock-gate enable, SRAM input or port changed, so no spare clock gate
is used and every one keeps ENA on its tie-high net.

How the patch logic is found
----------------------------

ECO 1 copied the patched netlist's gates back to the first nets that
equal 1.2 nets. In development trials that copied some 250 gates, because
the patched synthesis folds the record-kind mask into the trigger and no
1.2 net equals any source's kept record. The spares could
not hold that, so ep1 writes each changed point anew over 1.2 nets, from
the top of its function down:

#. a 1.2 net of equal function (or its complement) that arrives in time;
#. else a cover over a few 1.2 nets, found by simulation and proved by
   SAT. An OR of nets that each imply the function is tried first, with
   nets early enough for four gate levels before later ones;
#. else the AND of the node's two inputs, each written in turn. The
   second input need only be right where the first one, as written, is
   1, and the first where the second is 1.

The third step is what finds the trigger. It is an AND of CHECK_EN,
STOP_ON_FAIL and no cancel with an OR over the six sources. No 1.2 net
gives "some source has a record due", but where CHECK_EN is 1 it is the
OR of seven nets of the holding registers' load and drop logic (the load
strobes and a bit of the drop count). check_en and access_rdata each keep
their old D net as an input: check_en's new D is the old one with the
stop term, and each read data bit is the old one corrected at addresses 0
and 1.

The result has 33 inputs (27 1.2 nets and the QN of the six new
registers) and 20 gates and covers. Synthesis with only the seven logic
masters of a spare group allowed made 42 cells of it.

.. list-table::
   :header-rows: 1

   * - patch cells from synthesis
     - count
   * - INVx1
     - 11
   * - NAND2x1
     - 10
   * - NOR2x1
     - 14
   * - OAI22xp5
     - 5
   * - AOI22xp5
     - 2
   * - total
     - 42

Spares chosen
-------------

Each patch cell and each new register is placed at the mean of the pins
it meets and then given the nearest free spare of its master. Swaps and
moves follow as long as the total wire falls. A group holds one NOR2, so
a NOR2 may also take an AOI22 (A2 and B2 stay on tie-high) or an OAI22
(A1 and A2 stay on tie-high). An inverter may take a NAND2 (B on
tie-high) or a NOR2 (B on tie-low). In ep1 six NOR2 sit on AOI22 spares,
one on an OAI22, and one inverter each on a NAND2 and a NOR2. The new
registers take SDFHx1 spares of core_clk groups (62 of the 64 groups,
found by tracing each group's clock gate to the clock root of the
changed registers). Their D carries the next state and their QN feeds
the patch, so the inversion of the SDFHx1 is the one the patched netlist
already has. Their clock and scan pins are not touched.

.. list-table::
   :header-rows: 1

   * - spare master
     - used
   * - SDFHx1
     - 6
   * - NAND2x1
     - 11
   * - INVx1
     - 9
   * - NOR2x1
     - 8
   * - AOI22xp5
     - 8
   * - OAI22xp5
     - 6
   * - BUFx4
     - 2
   * - HB2xp67, HB4xp67
     - 0
   * - total
     - 50, in 12 groups

The delay line and STOP_ON_FAIL sit in the channel groups g09 to g13.
The trigger's OR sits in the grid groups g37, g38 and g48, beside the
drivers of the nets it reads. assignment.txt gives each
cell's spare with the distance to every pin it meets.

Timing before routing
---------------------

Arrivals of every 1.2 net come from the routed database and its SPEF at
SS, TT and FF in the func mode (eco2/net_timing.tcl). Each patch cell is
timed with its spare's own tables, and each wire as an Elmore delay over
its Manhattan length at the platform's signal RC. A 1.2 net that gains
loads also gains the delay of that load on its driver. A spare flop's
requirement is its clock arrival plus the offset of a plain core_clk
register of the design.

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS
     - worst hold at TT and FF
   * - access_rdata[0]
     - -49.5 ps
     - +38.3 ps
   * - access_rdata[1]
     - -34.3 ps
     - +39.0 ps
   * - check_en
     - +109.6 ps
     - +50.2 ps
   * - stop_pending[1] (trigger)
     - +65.7 ps
     - +56.8 ps
   * - stop_pending[2] to [5]
     - +179.1 ps or more
     - +23.1 ps or more
   * - stop_on_fail
     - +440.0 ps
     - +31.2 ps

No changed path needs hold delay, so no HB2xp67 or HB4xp67 is used. The
worst hold is +23.1 ps at FF on stop_pending[4]. The rule was to put a
BUFx4 beside the driver of a 1.2 net whose new loads would cost its own
paths more than their setup slack less 10 ps. No tapped net came to
that. The largest added load is 70.1 ps on _016355_, which has more slack
than that. Two BUFx4 went in for setup, in a chain on the access_valid net
(net3564), which reaches patch cells 70 um apart. The read data bits
still miss by the estimate. Their requirement is the register port's
908 ps, not the core_clk period, and some of their cells sit in the grid
groups g58 and g59, 34 to 51 um from pins they meet.

Derived figures
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - ep1
   * - pins connected (lines of changes.txt)
     - 142
   * - nets whose pins change, the bound for nets rerouted
     - 96: 44 new (eco2_*), 32 of 1.2, 20 spare tie nets
   * - spare inputs left on their tie nets
     - 16
   * - cells added, removed, resized or moved
     - 0

The change list was applied to the 1.2 routed netlist and proved against
the patched netlist at all nine points, the new registers through their
spare flops: ``PASS ECO 2 patch proof: 9 points (6 on spare flops)
equal after 142 connections``. ``make eco2-patch-bad-case`` moves the
first input of a spare NOR2 onto its tie-high net, and the proof rejects
it: ``differs: state:u_regs.check_en$_DFFE_PP_``.

Slew buffers, run ep2
---------------------

The whole sign-off of the ECO layout made from ep1 (run es1, runs/eco2.rst)
failed the slew limit of 320 ps at SS at three pins of one patch net,
eco2_6, which runs 59 um from spare_g58_aoi22_0 (an AOI22xp5 that serves
as a NOR2) to OAI22 spares in g07 and g59:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst spare_g07_oai22_0/B1 0.3238 ns (at most 0.32), spare_g59_oai22_0/A2 0.3235 ns (at most 0.32)

The estimate had no slew rule. It now writes each patch net's slew at SS
to timing.txt, and a spare gate whose output net reads more than 150 ps
gets a BUFx4 beside it. The estimate has no wire resistance, so the limit
sits well under 320 ps: the net above reads 267 ps by it. Run ep2 (commit
16c98c5, in the clean clone of run es2) put three more BUFx4 in, on
nets of 267, 208 and 168 ps, and found the same changed points, patch
cells and other spares as ep1:

.. list-table::
   :header-rows: 1

   * - figure
     - ep1
     - ep2
   * - spares used
     - 50 in 12 groups, 2 BUFx4
     - 53 in 12 groups, 5 BUFx4
   * - pins connected
     - 142
     - 148
   * - nets whose pins change
     - 96: 44 new, 32 of 1.2, 20 tie nets
     - 99: 47 new, 32 of 1.2, 20 tie nets
   * - setup estimate, access_rdata[0] and [1]
     - -49.5, -34.3 ps
     - +61.5, -1.7 ps

The proof of the change list passed again: ``PASS ECO 2 patch proof: 9
points (6 on spare flops) equal after 148 connections``. The sign-off's
slack check on es1's routed layout had already met setup at the read data
registers, with extracted parasitics, so the estimate's misses there were
its own pessimism.

Open
----

- The setup estimate still reads -1.7 ps at access_rdata[1] in ep2. The
  sign-off's timing of the routed layout decides, and met it in es1. The
  buffer step for setup takes the longest patch net, not the failing
  path's.
- The estimate has no crosstalk and no detailed route. A spare flop's
  setup and hold offsets are those of the design's SDFHx1 R and x4
  registers, not of the LVT spare.
- The search for the trigger's nets takes most of the 10 minutes, and
  its result depends on the simulation seeds. Another RTL form of the
  trigger can give another set of nets. The proof checks whatever it
  gives.
