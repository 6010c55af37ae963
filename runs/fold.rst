ECO 2 folded into the RTL
=========================

After release 1.3 (commit 25e2668), ECO 2's RTL and testbench patches
were applied to rtl/ and tb/ and left the head. The RTL change is three
modules (cte_regs, cte_record_queue and the top), the bench change the
reference model, the stop cases at the end of test=collisions and the
register test. The code is the same as the patched copies that release
1.3 signed off, so the patches' own lines became the files' lines. The
record queue's unit bench ties the new inputs low (stop_on_fail,
stop_cancel), and its 176 checks pass as before (``make units``); its bad
case still fails 16 of them (``make unit-bad-cases``).

Proof against release 1.3
-------------------------

``make fold-proof`` takes release 1.2's RTL and eco2/rtl.patch from commit
25e2668 by git, applies the patch, and runs the project's equivalence flow
both ways: the head's synthesized netlist against release 1.3's RTL, and
release 1.3's synthesized netlist against the head's RTL. The scan outputs
leave the netlist (scripts/strip_scan_out.py) as the flow takes them off
the reference. Run q1, 4 threads, 70 s:

.. code-block:: text

   fold: rtl/ equals release 1.3's patched RTL as text
   proof_head:    Verdict: EQUIVALENT (exit 0) ... with registers free (not paired one to one),
                  assuming inputs held at constants: scan_en=0 ... boxes, compared at their pins alone: 10
   proof_release: Verdict: EQUIVALENT (exit 0)
   PASS fold proof: the head's netlist equals release 1.3's RTL, and release 1.3's netlist the head's RTL

Each proof compared 162 outputs and 1,460 SRAM pins with 10,782
registers free, and found 0 differences. Both netlists have 44,334 cells
and 10,756 registers, as ECO 2's synthesis had.

Run q2 (``make fold-proof-bad-case``) proves release 1.3's netlist against
a copy of the head's RTL whose stop comes three cycles after its trigger
(tests/cases/stop_after_three.patch). The proof fails as it should:

.. code-block:: text

   Verdict: NOT-EQUIVALENT (exit 1)
   Found difference for PO: res_record[62] (index 0)
   PASS bad case stop_after_three: the proof rejects it

strip_scan_out.py fails on a netlist that has no scan_out port, such as
its own output.

Bench bad cases
---------------

The two bench cases of ECO 2 now apply to rtl/ and run in CI
(``make bench-bad-cases``, run bb1 in the simulator of tools/, test=collisions):

.. code-block:: text

   ERROR cycle 3384: G1 earlier flit: no DATA_MISMATCH record for the S2M flit of cycle 3330 (seq 3264)
   PASS bad case stop_after_three: test=collisions fails, BENCH FAIL: 84 errors
   ERROR cycle 8294: CONTROL reads 0x00000000, CHECK_EN expected 1
   PASS bad case control_write_keeps_stop: test=collisions fails, BENCH FAIL: 34 errors

Runs bc1 and bc2 of ECO 2 counted 83 and 35 errors with the sign-off's
simulator; the first error of each is the same.

Function checks on the head
---------------------------

Run fn1 is ``make function THREADS=7``, the sign-off's lock, design,
bench, coverage and mutant checks with alfreton_cte.toml on the head's RTL
(16 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 20 (all): bit 4 of a constant inverted in 'memwr_v2', in the logic of u_dram_model.bank_pre
         note: survivor 27 (all): rtl/cte_dram_model.sv:351: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_dram_model.bank_col

The bench ran all 12 tests, ECO 2's stop cases among them, at a flit rate
of 100% and a record latency of 11 cycles (the limit is 14). Coverage is
99.25% of lines and 97.94% of branches, as ECO 2's copies had. The draw
over every module killed 28 of 30 mutants and 20 of 20 in control logic,
against bars of 26 and 14. Its two survivors are the DRAM model's, the
same changes as survivors 20 and 26 of release 1.2's draw (runs/mutants.rst):
the draw numbers its mutants afresh, and 26 is now 27. The DRAM model did
not change, and ``make proofs`` proves both equivalent as before. ECO 2's
survivor 22, the output clock gate's test enable, is not in this draw; the
record queue's unit bench kills it (``make units``, 176 checks, and its
bad case fails 16).

The head's layout
-----------------

Run v6 is ``make final THREADS=8`` on commit e7f69aa with the folded RTL,
from synthesis to the GDS in 10.5 minutes, with the flow, floorplan and
frozen start of release 1.2. Synthesis gave 44,334 cells and 10,756
registers; utilization at the floorplan is 53.41% (53.35% in release
1.2), in the same outline with the SRAMs in the same row. 10,884 flops are
stitched into 16 chains with 8 spare flops each, and the 64 spare groups
stand where release 1.2 has them. Global routing ended with 104 gcell
edges over the adjusted capacity, all with free tracks (83 in release
1.2), and detailed routing with 0 violations. The post-route ECO stage
added 37 hold cells and resized 2 cells.

runs/alfreton_cte_final.png, runs/alfreton_cte_hold_cells.png and
runs/alfreton_cte_spares.png (``make picture-final``) are now the pictures
of this layout; release 1.2's stand at c6cd1b1.

Quick timing of both layouts (``make final-timing``, each mode and corner
in a session of its own, with each layout's own SPEF and without the
flow's ECO margin), in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - head setup WNS
     - release 1.2 setup WNS
     - head hold WNS
     - release 1.2 hold WNS
   * - func SS
     - +22.3
     - +17.5
     - +35.1
     - +33.3
   * - func TT
     - +239.5
     - +251.2
     - +20.0
     - +20.8
   * - func FF
     - +308.0
     - +312.1
     - +12.8
     - +13.2
   * - shift SS
     - +862.6
     - +863.4
     - +29.5
     - +19.6
   * - shift TT
     - +889.4
     - +889.1
     - +18.4
     - +13.8
   * - shift FF
     - +903.6
     - +902.7
     - +9.6
     - +7.3

No endpoint fails in either layout. The worst paths of the head:

.. code-block:: text

   func SS setup   u_regs.t_rcd[1] to u_dram_model.rcd_lo_ccd_m1[11]
   func TT setup   u_expect_store.u_data_ram6 rdata_out[36] to u_compare.compared_crc_part[6][8]
   func FF setup   u_expect_store.u_data_ram7 rdata_out[4] to u_compare.compared_crc_part[7][9]
   func hold       spare_g29_flop_1 QN to scan_lockup_15_0 D (SS, TT and FF)
   shift setup     cap_rst_n to u_cap_reset_sync.first_stage (SS, TT and FF)
   shift hold      SS u_tag_tracker.entry_start[12] to u_record_queue.g_hold[4].held_body[36] SI,
                   TT u_tag_tracker.tag_age[28][0] to tag_age[28][1] SI,
                   FF u_s2m_rx.g_assembly[2].stored_chunk[89] to u_s2m_rx.line_data[455] SI

Release 1.2's worst func SS path is the DRAM model's bank_act[1][8] to
bus_count[0], which the sign-off also gives (+26.4 ps). The quick timing
reads release 1.2's func SS 8.9 ps below the sign-off's figure.

ECO margin on the head's final layout (``make eco-margin``): holding
registers +91.4 ps, settings +70.7, counters +70.7, against +98.6, +109.1
and +64.6 in release 1.2; every group is above the plan's aim of 50 ps.

Dry-run ECO
-----------

The metal-only ECO scripts stay at the head. Run dr1 made
tests/cases/eco_dry_run.patch (ID 0xC7E0_0003 and a sixth pending-stop
stage, no release's function) on the head's layout with
``make eco-layout ECO_RTL_PATCH=tests/cases/eco_dry_run.patch THREADS=6``
(5.5 minutes):

.. code-block:: text

   Changed points: 2 of 12430 proved different, 1 new registers
   spares used: 15 in 4 groups (g07, g09, g10, g59)
   PASS ECO patch proof: 3 points (1 on spare flops) equal after 42 connections
   ECO connect: cells 0 added, 0 removed, 0 resized, 0 moved
   ECO route: 35 nets with changed pins, 59842 other nets held, 35 nets rerouted, 0 of them neighbours
   ECO route: 0 routing violations, 0 wiring faults, 0 changed nets without a wire
   PASS changed layers: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7; cells and the power-only layers V7 M8 V8 M9 unchanged

Its first attempt stopped in the patch's net timing at a full adder whose
SN output is open, a pin whose net reads NULL; release 1.2's layout had
none. eco/net_timing.tcl now skips such a pin (commit a271bff).

Run dr2, ``make eco-bad-cases`` on dr1's layout, ran every bad case of
the ECO scripts: the connect stage refuses a change list with 9 faults,
the changed-layers list rejects a moved M8 strap, a moved spare and an
unreadable DEF, the patch proof rejects a spare NOR2 input moved to its
tie net, the 12 own-check bad cases fail on the ECO layout (a used spare
left on its tie net and a free spare wired to a patch net among them),
and a spare hold cell put ahead of the new stage's D counts as a used
hold cell. 5 of 5 steps passed. The dry run was not signed off.
