Spare clocking at the tree stage
================================

Since 6fe6fa6 the two spare flops of each of the 64 spare groups hang on
the ungated root of their domain, the output of the core_clk or cap_clk
mux, and the tree builder takes them as ordinary sinks. Each group has 15
cells and no spare clock gate (960 cells, 112.0 um2). Runs w1 and w2
compared that with release 1.3's arrangement on final layouts
(runs/speed_grade_1200.rst). The runs here compare the two at the tree
stage, where the tree and the first hold repair are built, and bring the
own spare check, the spare list and the ECO scripts to the gate-less
groups.

Every run uses the RTL of 827c334, which 6fe6fa6 leaves as it is, and
the run-time constraints at core_clk 833 ps and cap_clk 1,666 ps that
``make trial-constraints TRIAL_CORE_PERIOD=833 TRIAL_CAP_PERIOD=1666``
writes to build/trial/constraints. They reach the build as
``FLOW_SDC=build/trial/constraints/flow.sdc``. Synthesis read them
("the clock of 833 ps is missed by 46 ps", FLOW-040), and the tree
stage's own SDC (4_cts.sdc) has core_clk at 833 ps and cap_clk at 1,666
ps. Both tree-stage builds ran one after the other at four threads.

Tree stage
----------

sc1 is ``make cts THREADS=4 FLOW_SDC=build/trial/constraints/flow.sdc``
in a checkout of 827c334 of its own, with a spare clock gate in every
group among the tree builder's sinks (CTE_SPARE_GATES_AFTER_TREE = 0),
the arrangement of run w1 and of the head before 6fe6fa6. sc2 is the
same command at 2a3315b. Both trees were measured with the checks of
4f10289 on the tree stage's database, with parasitics estimated from
placement and the same run-time constraints, which a MODE_SDC variable
gave the checks at the time (the head takes them from the grade's
constraint files by GRADE)::

   make clock-tree-func-SS clock-tree-func-FF hold-buffers FINAL_ODB=.../4_cts.odb FINAL_SPEF= \
     MODE_SDC=build/trial/constraints/%.sdc

.. list-table::
   :header-rows: 1

   * - figure at the tree stage
     - sc1 (spare gates in the tree)
     - sc2 (no spare gate)
   * - spare cells
     - 1,024, 128.8 um2
     - 960, 112.0 um2
   * - insertion, skew func SS (ps)
     - 261.0, 55.2
     - 224.4, 52.9
   * - insertion, skew func FF (ps)
     - 169.3, 44.3
     - 149.8, 41.4
   * - core_clk port registers' mean arrival at SS (ps)
     - 229.2
     - 193.3
   * - hold cells, share of functional area
     - 5,884, 5.75%
     - 4,869, 4.87%
   * - cross-domain
     - 4, 0.00%
     - 2, 0.00%
   * - SRAM
     - 567, 0.46%
     - 484, 0.39%
   * - scan
     - 1,157, 0.81%
     - 902, 0.64%
   * - port
     - 4,127, 4.45%
     - 3,388, 3.77%
   * - register
     - 28, 0.02%
     - 92, 0.06%

The tree stage shows what the final layouts showed. Without the gate's
delay in the spare flops' branches, the builder no longer balances the
whole tree some 30 ps late: insertion falls by 36.6 ps at SS and the
port registers are clocked 35.9 ps earlier. The flit inputs' 40 ps hold
budget is then met with fewer cells, and the port cause takes 739 of the
1,015 hold cells saved. Skew is about the same (55.2 and 52.9 ps, limit
80). The register cause rises from 28 to 92 cells, which we have not
traced.

The head's checks do not know the spare gate, so in sc1 they count the
64 idle gates (16.8 um2) as used spares, that is as functional cells.
Left out, sc1's share is 5.76% instead of 5.75%. The head's spare check
rejects sc1's tree-stage netlist, as it should: 320 problems, the first
spare_g00_icg_0 being no cell of the groups.

Final layout
------------

sc3 continues sc2 with ``make final THREADS=4
FLOW_SDC=build/trial/constraints/flow.sdc`` and gives w2's layout figure
for figure: one post-route ECO round, 0 routing violations, 509,951 um of
wire. Quick timing is ``make final-timing`` with
``MODE_SDC=build/trial/constraints/%.sdc``.

.. list-table::
   :header-rows: 1

   * - figure of sc3
     - value
   * - insertion, skew func SS (ps)
     - 216.6, 52.6
   * - hold cells, share of functional area
     - 6,755, 6.33% (port 4,577, scan 1,450, SRAM 564, register 159, cross-domain 3)
   * - quick timing func SS setup (ps)
     - +16.9 (u_dram_model.row_hit to bus_count[0])
   * - quick timing hold FF (ps)
     - +8.4 func, +6.4 shift
   * - spare cells
     - PASS, 960 in 64 groups, tie fan-out at most 12, 124 spare flops to core_clk and 4 to cap_clk, reach 14.149 um
   * - spare list
     - 960 cells in 64 groups, 0 unplaced

.. code-block:: text

   Spare groups: 64 expected, 15 cells each, 960 in all
   Spare flop clocks traced to the ungated domain roots, through buffers alone: 4 to cap_clk, 124 to core_clk
   PASS spare cells: 960 cells in 64 groups match the list and the DEF, tie fan-out at most 12 (limit 16),
     spare flops on the ungated domain roots

``make check-bad-cases`` on sc3 passed 10 of 10. The clock-tree check
now asks every spare flop to be a sink of a clock of the mode, and its
bad case takes spare_g00_flop_0's clock pin off its leaf net ("1 of 128
spare flops reached by no clock of the func mode"). The spare check
rejects a spare flop moved onto the output of the design's clock gate
u_compare.u_compared_gate.u_icg, because its clock no longer comes from a
core_clk or cap_clk mux through buffers alone.

Dry-run ECO at 833 ps
---------------------

The ECO scripts now take the period and the mode constraints from the
grade being built. GRADE is 1200 unless given (941 is the other grade),
which sets core_clk to 833 ps. The grade's own constraint files serve
where they exist (constraints/func_1200.sdc and the others); until they
are committed, the 1200 MHz grade uses the run-time copies in
build/trial/constraints. The patch's net timing writes the period that it
was timed with, and the cut stops when that is not the grade's. The spare
flops of core_clk groups are found by their clock's root, 62 of 64
groups.

sc4 is ``make eco-layout ECO_RTL_PATCH=tests/cases/eco_dry_run.patch
THREADS=4 FLOW_SDC=build/trial/constraints/flow.sdc`` on sc3's layout, the
same dry-run change as dr1 (runs/fold.rst). Its first attempt stopped in
the cut after 6 minutes::

   FAIL ECO patch: SAT solver ran out of its 120 s on a pair of 1249 nodes

Fourteen of the 12,487 points were left over by the SAT sweep, ten of them
with cones of 1,100 to 1,450 nodes on about 250 inputs. These were points
that the patch does not change, but which synthesis at 833 ps built in a
different shape in the base and the patched netlists. Taken one at a
time, rewritten (``&syn2``) and swept again, each of the ten came to
constant 0 in a tenth of a second, and the largest leftover (7,463 nodes
after rewriting) was proved equal by SAT in 71 s. The sweep now does this
for every output that it leaves. The second attempt took 5.5 minutes:

.. code-block:: text

   Changed points: 2 of 12487 proved different, 1 new registers
   Spare groups on core_clk: 62 of 64
   Timing as mapped: worst setup -54.6 ps, worst hold +31.4 ps
   spares used: 19 in 6 groups (g07, g09, g10, g11, g48, g59)
   PASS ECO patch proof: 3 points (1 on spare flops) equal after 53 connections
   ECO connect: cells 0 added, 0 removed, 0 resized, 0 moved
   ECO route: 45 nets with changed pins, 59157 other nets held, 45 nets rerouted, 0 of them neighbours
   ECO route: 0 routing violations, 0 wiring faults, 0 changed nets without a wire
   PASS changed layers: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7; cells and the power-only layers V7 M8 V8 M9 unchanged

The estimate before routing misses setup at SS by 54.6 ps on
u_regs.access_rdata[0], 12.3 ps on check_en and 14.2 ps on the new
stop_pending[6]. The routed ECO, timed by ``make eco-timing`` with the
833 ps constraints, has +116.5 ps on the worst path through a changed
net and +16.9 ps over the whole design (the base's figure). The
estimate for access_rdata[0] was thus at least 171 ps too pessimistic,
and we have not traced why. The other figures of the routed ECO are in the table below.

.. list-table::
   :header-rows: 1

   * - figure of sc4
     - base (sc3)
     - ECO
   * - func SS setup WNS, through the changed nets (ps)
     - +16.9, +145.9
     - +16.9, +116.5
   * - func FF hold WNS, through the changed nets (ps)
     - +8.4, +45.0
     - +8.4, +32.2
   * - shift FF hold through the changed nets (ps)
     - +11.6
     - +17.7
   * - spare cells with the change list
     - 960 free
     - PASS, 19 used, 941 free and tied, 19 derived and 19 counted
   * - spare list with the change list
     -
     - 960 cells, 19 used and 941 free

``make eco-margin`` on sc3 by the 833 ps constraints gives the holding
registers +69.3 ps, the settings +120.4 ps and the counters +65.8 ps,
each above the 50 ps aim (worst of the design +16.9 ps).

Bad cases of the ECO scripts
----------------------------

sc5 is ``make eco-bad-cases THREADS=4
FLOW_SDC=build/trial/constraints/flow.sdc
ECO_RTL_PATCH=tests/cases/eco_dry_run.patch`` on sc4's layout, 2.4
minutes. Six of six steps passed. The connect stage refuses the change list
with nine faults, the changed-layers check rejects a moved M8 strap, a
moved spare and an unreadable DEF, the patch proof rejects a NOR2 input
moved to its tie net, the new grade case refuses net timing taken at
1,000 ps, the twelve own-check bad cases fail on the ECO layout, and the
spare hold cell put ahead of spare_g59_flop_1's D counts as a used hold
cell.

.. code-block:: text

   FAIL ECO patch: build/eco/patch/grade_bad_case/timing_SS.txt is timed with core_clk at 1000 ps, the grade's period is 833 ps
   PASS bad case: the cut refuses net timing at another period than the grade's 833 ps
   check-bad-cases: 12 passed, 0 failed
   eco-bad-cases: 6 passed, 0 failed

The dry run uses other spares than dr1, so two bad cases name new ones.
The used spare left on its tie net is now spare_g10_oai22_0 (A1, eco_8 in
the change list), and the hand-off's spare-list case marks
spare_g07_buf_0 free in place of spare_g07_inv_0.

Not checked
-----------

No hand-off of the ECO layout was built. The hand-off's spare-list case
ran alone (``make handoff-bad-spare_list_use``) on a folder holding sc4's
netlist and its spare list with the change list, and was rejected as
intended ("spare_g07_buf_0 is listed as free, but the change list names
it"); the other hand-off cases were not run. The ECO's sign-off design
file (eco/design.json) still gives core_clk at 0.941 ns, so a sign-off of
an ECO at 1200 MHz needs a design file of its own. Neither sc3 nor sc4 was
signed off, and sc1 was not taken past the tree stage.
