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
