ECO 1: record-kind mask
=======================

ECO 1 adds RECORD_MASK to the routed database of release 1.0. Runs e1 to
e6 are ``make eco-layout`` in the working tree, each from the 1.0 final
database that ``make final`` rebuilds; e6 is the layout of release 1.1,
and run f5 is its sign-off with ``--record``: every check but those of the
testbench on e6 at commit 36ea540, and the testbench's checks on the
patched copies, whose figures the final testbench patch (e54e3a8) gives
again. Timing figures are the sign-off's (extracted
parasitics, 5% OCV, 10% on the SRAM) unless a line says otherwise.

Changed points and the derived patch
------------------------------------

The proof of the 1.0 synthesized netlist against the patched one compared
12,415 points (registers, clock-gate enables, SRAM inputs and ports) and
found 58 different, besides the 9 new mask registers:

.. list-table::
   :header-rows: 1

   * - changed point
     - count
   * - access_rdata bits 9 to 1
     - 9
   * - hold_full, one per holding register
     - 6
   * - hold_age, four bits per holding register
     - 24
   * - hold_drop_total
     - 5
   * - drops_pending
     - 5
   * - dropped_inc
     - 3
   * - the holding registers' clock-gate enables
     - 6

The patched synthesis keeps no net equal to a 1.0 source valid, because
the mask joins each valid inside the logic that forms it. The walk from
the changed points therefore stops at 484 nets proved equal to 1.0 nets
(register outputs of the tag tracker, the settings and counters, the
holding registers, and gates of the source logic), not at the source
valids that the plan named. Derived before the layout of e6, from the
patch alone:

.. code-block:: text

   changed points: 58 (52 registers, 6 clock-gate enables), new registers: 9
   cut nets: 484 layout nets, 1 constants
   cells added: 433 (9 scan flops)
   cells removed: 227
   nets to reroute: 1220 (433 new, 787 of 1.0), before scan stitching and repair

Closing the timing
------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells added / removed / resized
     - setup WNS, func SS
     - verdict
   * - e1
     - the patched netlist's gates copied as they are, back to the first
       1.0 net of equal function
     - 431 / 227 / 21
     - -114.4 ps, judge_stamp to drops_pending (13 endpoints)
     - rejected
   * - e2
     - as e1, the router's repair allowed 30 times the default area for
       slack, at high effort
     - 981 / 227 / 1,084 in the edit pass
     - -80 ps by the router's own timing
     - rejected: repair touched 1.0 paths all over the block
   * - e3
     - cuts passed where the 1.0 arrival is too late for the copied
       logic behind them (budget 1,000 ps), gates copied as they are
     - 1,074 / 312 / 44
     - -174 ps by the router's own timing
     - rejected
   * - e4
     - cuts as e3 but with a budget of 1,150 ps, and the copied logic
       synthesized again for the arrivals at its inputs (required 990 ps)
     - 537 / 227 / 28
     - +1.8 ps by the router's own timing
     - rejected: hold margin 2 ps padded 124 1.0 endpoints
   * - e5, e6
     - required 970 ps, hold margin -0.5 ps; e6 also keeps the new
       registers' brackets escaped in the database
     - 437 / 227 / 16
     - +13.7 ps, taken to drops_pending
     - kept (e6)

In e1 the copied tail after the cut took 480 ps over 12 gates, sized for
the patched netlist's own logic, from a 1.0 net that arrives at 734 ps
because no 1.0 path from it was critical. Synthesis of the copied logic as
a module of its own, with each input's arrival from the 1.0 layout, put
the late inputs last and met the required time within 21 ps by its own
estimate; the layout then met it. The router's repair, at its default
price of area, made only the final touches: four buffers and 16 resized
cells.

Worst setup path before and after
---------------------------------

The path that bound 1.0 is the judge's: judge_stamp to a response holding
register's body. ECO 1 adds four loads on judge_stamp outputs, which the
copied logic needs. By the sign-off (func, SS):

.. list-table::
   :header-rows: 1

   * - path
     - 1.0 (run f3)
     - ECO 1 (run e6)
   * - worst setup path
     - +27.1 ps, judge_stamp to held_body
     - +13.7 ps, taken[2] to drops_pending[3]
   * - judge_stamp to held_body[77] of the response holding register,
       by the router's own timing without derates
     - +20.2 ps
     - +19.8 ps

Setup and hold
--------------

By the sign-off on e6 against release 1.0 (run f3), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.0
     - setup, ECO 1
     - hold, 1.0
     - hold, ECO 1
   * - func, SS
     - +27.1
     - +13.7
     - +23.8
     - +28.5
   * - func, TT
     - +241.3
     - +241.2
     - +15.5
     - +16.9
   * - func, FF
     - +304.9
     - +304.5
     - +8.2
     - +8.2
   * - shift, SS
     - +865.0
     - +865.0
     - +24.8
     - +28.5
   * - shift, TT
     - +890.0
     - +890.0
     - +16.2
     - +16.9
   * - shift, FF
     - +903.8
     - +903.8
     - +8.2
     - +8.2

Hold cells by cause (own check, both modes at SS, TT and FF): 6,786 cells, 537.86 um2, 6.33% of the standard-cell area (limit under 8%), the same cells as in release 1.0.
The ECO added no hold cell: with the ECO's hold margin just under 0, hold
repair found no violation, and it does not pad the 1.0 endpoints that meet
hold narrowly.

Frozen check
------------

The frozen table keeps ports, pins, pin order, outline, placement and
clock tree against the 1.0 final DEF. Its exceptions are written from the
two DEFs by ``make eco-frozen``: the 9 mask flops (new core_clk sinks),
the 227 removed 1.0 gates and 1 cell that legalization moved. Added and
resized cells change neither the start cells' placement nor the tree. The
sign-off's figures on e6: cells_added 437, cells_removed 227, cells_resized 16, cells_moved 1, nets_rerouted 1,528.

Scan
----

The mask flops joined chain 9 after u_regs.row_lsb[4] and before
u_regs.row_lsb[3], on the clock leaf of those settings registers. Chain 9
grew from 672 to 681 flops, and its end-to-end polarity changed from
non-inverting to inverting, since nine more flops invert. The scan shift
simulation passes through all 16 chains at their new lengths.

Hand-off of release 1.1
-----------------------

``make hand-off`` on e6 built the views of release 1.1 from the ECO
database, and every read-back passed:

.. code-block:: text

   netlist: PASS 56291 instances, 1336 port bits in 24 ports (8 buses), linked with no warning
   lef: PASS 1336 pins match the netlist's ports in name and direction, every one tied in the top
   lef_release_pins: PASS 1338 pins and the outline equal those of build/handoff/logs/release_1.0.lef
   gds: PASS top cell alfreton_cte, 192.24 x 96.12 um as the LEF, 273 cells, empty only fakeregfile_128x64

The SPEF, both SDCs, the three Liberty models and the pin order passed as
for release 1.0, and ``make check-handoff-bad-cases`` rejected all nine
spoiled views, among them a LEF with res_valid moved by one nanometre.
The LEF's 1,338 pins are the 1,336 signal pins and the two supplies.

What failed or went unchecked
-----------------------------

- The plan expected about 100 cells added by a cut at the source valids;
  the derived patch has 433, because no 1.0 net carries a source valid.
  A search for 1.0 nets that take a mask gate (the clock-gate enables,
  found for all six holding registers, and the drop terms, found for three)
  settled only 20 of the 58 changed points, so it was not used.
- The first goal for rerouted nets, a fifth over the derived 1,220, was
  missed at 1,528, because the detailed router rips up neighbours of the
  changed nets; the goal allows half again.
- The DRC deck ran on 40 of the die's 200 windows, as for release 1.0;
  markers lie only in the 16 rules that stock blocks break too.
- In run f5 the sign-off's RTL check rests 184 of its 33,873 compare
  points (write-data pins of the SRAMs) on random simulation, not proof.
- Two mutants of the ECO's draw survive (runs/mutants.rst).
- Two of the 6,786 hold cells now lie on no timed hold path in any mode
  or corner; the hold-cell check counts them as untimed.
- The proof of the changed points holds registers as cut points, so it
  compares next-state functions; the sign-off's equivalence and RTL checks
  of the ECO layout are the proof of the whole design.
