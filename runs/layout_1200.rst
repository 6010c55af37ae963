Release 2.0 layout at 1200 MHz
==============================

The layout of release 2.0 is built with the committed constraints of the
1200 MHz grade (constraints/flow_1200.sdc, ``make final`` with GRADE at
its default of 1200) and judged by both grades' constraints. Four builds
led to it. Each ran from synthesis to the final database in three to
four minutes, so each idea was judged on a final layout rather than at
placement.

Builds
------

v10 is the head before the record queue's change (the RTL of 2a3315b)
with the constraint files by grade, ``make final THREADS=4``. It repeats
run w2 of runs/speed_grade_1200.rst figure for figure (insertion 216.6
ps, skew 52.6 ps, hold cells 6.33%, setup +16.9 ps), so the committed
constraints time the layout exactly as w2's run-time copies did. The own
spare check failed on it with 192 problems, as before the checks
followed the gate-less groups.

v11 adds the record queue's drop counters picked by the count of drops
(runs/ecomargin_1200.rst), ``make final THREADS=8``. The ECO margin on
the final layout rose to 81.0 ps on the holding registers and the
counters (aim 50 ps), setup to +20.9 ps and the hold cells fell to
5.98%. Its sign-off at 1200 MHz (run sg3, stopped once the verdicts of
interest were in) failed one check::

   FAIL  crossings    6 of 7 items passed, 357 s
           fail reset/core_rst_n: cap_rst_n to u_cap_reset_sync.first_stage: stage 1 of 2
           (u_cap_reset_sync.first_stage) must feed one flip-flop of its own clock and nothing else,
           and feeds scan_lockup_7_2, u_cap_reset_sync.second_stage

The scan stitch puts first stages of synchronizers at the head of their
domain's run in each chain, but the placement of v11 gave chain 7 a
cap_clk run of one flop, u_cap_reset_sync.first_stage, whose second
stage had fallen into chain 8, so the first stage fed the run's lockup
latch. The stitch now moves each first stage into the chain of the flop
that it feeds in its own domain (b10cec3). On v12 the first stage stands
in chain 8, directly ahead of its second stage, and the crossing check
passes 7 of 7 at both grades (runs sg5 and sg6).

The first form of that move kept the chains' lengths uneven: on v12
they ran from 683 to 685 flops, which the floorplan check of CI run c15
failed ("chain lengths differ by more than one flop"). The moved first
stage now trades places with the nearest ordinary flop of its new chain,
of its own domain where there is one (1f6865c), and v13's chains hold
683 or 684 flops. v12's sign-off runs at both grades (sg5 and sg6) had
passed 24 and 23 checks with none failing when they were stopped for
v13.

v13 is the layout of release 2.0. Its figures, with release 1.3's
layout beside them (release 1.2's cells and trees, runs/release_1_2.rst)::

   make final THREADS=8; make final-timing eco-margin; make own-checks (run oc12)

.. list-table::
   :header-rows: 1

   * - figure
     - v10
     - v11
     - v12
     - v13
     - release 1.3 (0.941 ns)
   * - cells after synthesis
     - 43,593
     - 44,554
     - 44,554
     - 44,554
     - 43,760
   * - setup func SS at 0.833 ns (ps)
     - +16.9
     - +20.9
     - +26.6
     - +15.4
     - (+26.4 at 0.941 ns)
   * - setup func SS at 0.941 ns (ps)
     - +124.9
     - +128.9
     - +134.6
     - +123.4
     - +26.4
   * - hold func SS, TT, FF (ps)
     - +33.0, +18.5, +8.4
     - +21.5, +15.3, +10.2
     - +25.6, +16.5, +9.5
     - +23.8, +16.6, +11.5
     - +19.8, +14.3, +7.4
   * - hold shift FF (ps)
     - +6.4
     - +9.3
     - +8.9
     - +8.7
     - +7.4
   * - insertion, skew func SS (ps)
     - 216.6, 52.6
     - 221.7, 58.4
     - 233.7, 56.5
     - 220.0, 44.2
     - 229.2, 62.8
   * - hold cells, functional share
     - 6,755, 6.33%
     - 6,244, 5.98%
     - 6,995, 6.56%
     - 6,954, 6.58%
     - 7,006, 6.72%
   * - SLVT share of functional cells
     - 11.6%
     - 7.7%
     - 10.2%
     - 9.4%
     - 8.9%
   * - ECO margin: holding, settings, counters (ps)
     - 69.3, 120.4, 65.8
     - 81.0, 93.9, 81.0
     - 86.1, 79.6, 79.6
     - 79.6, 112.3, 74.0
     - not measured at 0.833 ns
   * - post-route ECO, cells added
     - 49
     - 46
     - 59
     - 47
     -

Setup at 0.941 ns is the same layout timed by constraints/func.sdc, and
every hold check is the same at both grades, since no hold path depends
on the period. The worst setup path at 0.833 ns moves from build to
build: on v12 it ran into the line-tag SRAM's write data
(u_expect_store.u_line_tag_ram wdata_in[35], +26.6 ps), the check-code
tree of the trial placements, and on v13 it ends at the compare unit's
u_compare.reduced_first[0] (+15.4 ps). The DRAM model's update loop is
no longer the worst on any of them. v13's global routing ended with a
total overflow of 95 and detailed routing with 0 violations; the
post-route ECO added 47 cells, resized 8 and routed 96 nets again, from
setup +10.4 ps and hold -16.1 ps after routing to +10.8 and +10.0 ps.
Utilization is 53.69% at the floorplan, 54.32% with the spares and
65.05% at the layout.

Hold cells by cause
-------------------

The own hold-buffer check on v13 (run oc12), counted by the cause of
each cell's worst hold path over func and shift at SS, TT and FF, beside
release 1.3's layout (release 1.2's cells, which ECO 2 left as they
were):

.. list-table::
   :header-rows: 1

   * - cause
     - release 2.0 (v13)
     - release 1.3
   * - port
     - 4,951, 5.10%
     - 5,182, 5.43%
   * - scan
     - 1,350, 0.94%
     - 1,344, 0.95%
   * - SRAM
     - 612, 0.51%
     - 378, 0.27%
   * - register to register, one clock
     - 32, 0.02%
     - 88, 0.06%
   * - cross-domain
     - 8, 0.01%
     - 13, 0.01%
   * - on no timed hold path
     - 1
     - 1
   * - functional total (limit under 8%)
     - 6,954, 566.67 um2, 6.58%
     - 7,006, 576.07 um2, 6.72%

The port paths lost 231 cells against release 1.3 and the SRAM paths
gained 234; neither change was traced to its cause. At the tree stage
the spare gates' leaving the balance moved the core_clk port registers'
mean arrival 36 ps earlier (runs sc1 and sc2), but on the final layout
their mean at SS is 200.6 ps, as in release 1.3 (200.3 ps), so the
final layout does not keep that gain at the port registers. The functional
area is 8,617.3 um2 (8,729.3 um2 with the idle spares). A later ECO has
about 36 um2 of hold cells before the 7.0% aim and about 123 um2 before
the 8% limit.

Pictures
--------

runs/alfreton_cte_final.png, runs/alfreton_cte_hold_cells.png and
runs/alfreton_cte_spares.png are drawn from v13 by ``make
picture-final``. The hold cells gather along the south edge, at the
flit inputs' port registers, as in every earlier layout.

Hand-off views
--------------

``make hand-off THREADS=2`` on v13 (run h9) wrote and read back every
view: the netlist (57,905 instances), the SPEF, the four constraint
files (func and shift at 0.941 ns, func_1200 and shift_1200 at 0.833
ns, every name found), the LEF (1,336 pins, and its 1,338 pins and
outline equal release 1.1's), the Liberty at SS, TT and FF timed with
func_1200 (clock to output of res_valid 396.5, 277.1 and 208.7 ps), the
GDS, the pin order, the spare list (960 cells) and the hold-buffer table
above: 12 of 12 read-backs PASS, and ``make check-handoff-bad-cases``
rejects 9 of 9 bad cases.

Dry-run ECO
-----------

On v12, ``make eco-layout ECO_RTL_PATCH=tests/cases/eco_dry_run.patch
THREADS=4`` (run dr3) derived the patch at 833 ps (15 spares in 5 groups,
g08, g09, g10, g59 and g60; patch proof PASS at 3 points after 44
connections), connected it (38 nets with changed pins, 14 new) and
removed 24 old wires, but the route stage failed::

   ECO route: 38 nets with changed pins, 60006 other nets held, 38 nets rerouted, 0 of them neighbours
   ECO route: 3 routing violations, 0 wiring faults, 0 changed nets without a wire
   violation type: Lef58EolKeepOut   srcs: net:eco_7 net:eco_11   (113.549, 54.144) on M2

eco_7 and eco_11 both reach spare_g59_oai22_0, on its neighbouring pins
A1 and A2, and the router left one end-of-line fault between them after
34 rounds with every other wire held. Three second routes were tried by
hand and taken back, because none cleared it: the later net of the pair
routed again, the same with the 72 nets on the cells around the fault
left free, and both nets routed again.

On v13 the same command (run dr4) chose 19 spares in 6 groups (g08,
g09, g10, g48, g59 and g60), proved the patch at 3 points after 55
connections, and routed the 47 changed nets with 0 violations, 0 wiring
faults and no cell added, removed, resized or moved; the changed layers
are M1 to M7 and V1 to V6. Timed at 0.833 ns (``make eco-timing``), the
worst setup through a changed net is +83.1 ps at SS in func mode
(u_reg_port.hold_addr[0] to u_regs.access_rdata[0]) and the worst hold
+27.5 ps at FF in shift mode; the layout's WNS stays +15.4 ps. Run dr5,
``make eco-bad-cases``, passes 6 of 6 steps, with three bad cases
renamed to this run's spares (4326c9e). So the spares serve on the
release 2.0 layout, but whether a given ECO routes depends on the spares
it lands on: dr3's fault shows that two new nets on neighbouring pins of
one spare can be more than the router clears with every other wire held.

Older releases against the 2.0 lock
-----------------------------------

Run lk1 is ``signoff run signoff/alfreton_cte.toml -j 1 --only lock`` in
a clean clone of 25e2668 (release 1.3) inside the project's parent
folder::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 4 of 6 locked files are missing or changed: signoff/alfreton_cte_1200.limits.toml,
           tb/alfreton_cte_tb.sv, tb/cte_ref_model.sv, tb/cte_tb_pkg.sv

So a release run of release 1.3 or older inside the project's parent
folder fails its lock check, and the README says where they are rebuilt.

Outside the project's parent folder there is no lock to compare. Run
lk2 is the same command in a clean clone of 25e2668 under /tmp, and the
sign-off reports the lock check as N/A, with nothing compared.

A whole release run of release 1.3 there was not made, so it is not
shown that ``--release`` accepts a lock check that is not applicable.
