Release sign-off
================

Run f3 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit a18be43, from an empty build folder: synthesis, the layout (run
r7), the whole ``signoff run`` and the own checks. It renewed
runs/signoff.csv. Run f4 is the release run, ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of commit 5fba786, which adds
that record to a18be43 and changes nothing that the build reads. The
sign-off refuses ``--release`` and ``--record`` together, because a
release compares its figures with the record, so the record came first.

The layout of r7 equals that of run t4: the same routed wire length
(501,478 um), cell area and slack to the last digit.

Verdicts
--------

.. code-block:: text

   f3: SIGNOFF PASS alfreton_cte: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
       own-checks: 6 passed, 0 failed
   f4: SIGNOFF PASS alfreton_cte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
       own-checks: 6 passed, 0 failed

In f3 the lock check was not applicable where that clone stood, and the
record was written rather than compared. In f4 the lock check passed, and
the record check passed with every figure equal to f3's (setup +27.1 ps,
hold +8.2 ps, cell area 8,467.8 um2, 124.28 mW, 501,479 um of wire). The
sign-off took 78 minutes in f4. The sign-off took 87 minutes in f3, of which the constraint
audits of the func and shift modes at SS took about 80 on one thread
each.

Timing (f3)
-----------

Extracted parasitics, 5% OCV and 10% on the SRAM, port budgets from the
clock edge at our pins.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - +27.1
     - +23.8
   * - func
     - TT
     - +241.3
     - +15.5
   * - func
     - FF
     - +304.9
     - +8.2
   * - shift
     - SS
     - +865.0
     - +24.8
   * - shift
     - TT
     - +890.0
     - +16.2
   * - shift
     - FF
     - +903.8
     - +8.2

.. code-block:: text

   setup/func/SS | 0.027059 ns (at least 0), u_tag_tracker.judge_stamp[0]$_DFF_P_/QN to u_record_queue.g_hold[1].held_body[77]$_SDFF_PP0_/D
   hold/func/FF  | 0.008223 ns (at least 0), u_s2m_rx.line_data[118]$_DFF_P_/QN to u_compare.read_line[78]$_DFF_P_/SI
   port_skew/func/SS/core_clk | 0.015652 ns (at most 0.04705), ... mean 0.1847; 0 of 1098 port registers over

Main figures (f3)
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - f3
     - limit
   * - static drop
     - 0.97% VDD, 1.21% VSS (8.5 mV)
     - 2.5%
   * - power, workload at TT
     - 124.3 mW (estimate: the SRAM's typical view and 4 mW each)
     -
   * - clock slew at registers, TT
     - 28.8 ps
     - 60 ps
   * - port registers from their clock's mean, SS
     - 15.7 ps (core_clk)
     - 47 ps
   * - router violations, opens, shorts
     - 0, 0, 0
     - 0
   * - DRC markers beyond the stock rules
     - 0 (43,595 in 16 rules that stock blocks break)
     - 0
   * - LVS opens, shorts, missing labels
     - 0, 0, 0
     - 0
   * - coverage
     - 99.2% of lines, 97.9% of branches
     - 90%
   * - mutants
     - 28 of 30, 20 of 20 in control
     - 26 of 30, 14 of 20
   * - cells at synthesis
     - 43,675
     - 100,000
   * - die area
     - 18,478 um2 (192.24 x 96.12 um)
     - 18,478.2 um2

Own checks (f3)
---------------

.. code-block:: text

   PASS hold buffers: 6786 cells, 537.86 um2, 6.35% of standard-cell area (limit under 8%)
   PASS SLVT share: 7.4% of cells, 4166 of 56071 (limit at most 35%)
   PASS clock trees func SS: insertion 215.0 ps (limit 350), skew 50.8 ps (limit 80)
   PASS clock trees shift SS: insertion 235.6 ps (limit 350), skew 50.9 ps (limit 80)
   PASS clock trees func TT: insertion 166.7 ps (limit 350), skew 41.9 ps (limit 80)
   PASS clock trees shift TT: insertion 182.2 ps (limit 350), skew 43.6 ps (limit 80)
   PASS clock trees func FF: insertion 141.2 ps (limit 350), skew 37.6 ps (limit 80)
   PASS clock trees shift FF: insertion 153.7 ps (limit 350), skew 43.8 ps (limit 80)
   PASS utilization: floorplan 53.10% (target 53 +/- 1%), outline 2.000:1, layout 63.59%
   PASS control outputs: res_valid, reg_ack and scan_out known in all 637 samples over 600.0 ns after the resets acted
   PASS scan shift: 16 chains, 10741 flops, every pattern out intact after its chain's length, 1563 bits compared

Hold cells by cause, over both modes at SS, TT and FF:

.. code-block:: text

   cause           count   area_um2 share_pct
   cross-domain        4       0.25      0.00
   sram              628      48.00      0.57
   scan             1247      74.27      0.88
   port             4793     408.53      4.82
   register          112       6.68      0.08
   untimed             2       0.13      0.00
   total            6786     537.86      6.35  (limit under 8%)

Hand-off
--------

``make hand-off`` on the same layout (in the working tree, from run t4)
built every view and read each one back with no failure, and
``make check-handoff-bad-cases`` rejected all eight spoiled views.

Not checked
-----------

The DRC deck ran on 40 of the die's 200 windows of 10 um. By the places
of their markers, at least nine of them lie in the south band where most
hold cells are, and no marker there or elsewhere is outside the stock
rules. The flow's own KLayout deck on the whole die did not
finish in 90 minutes (one step held 17 GB) and was stopped, so the other
160 windows are unchecked. Two mutants survive, as on run m2 (see
mutants.rst). The power and drop rest on the SRAM's typical view.

Release 1.1
-----------

Release 1.1 is the layout of ECO 1 (runs/eco1.rst). Run f5 recorded its
figures: the sign-off of layout e6 with ``--record`` in the working tree,
all checks but the testbench's, and the testbench's checks on the patched
copies with ``--record`` in a clean clone. Its verdicts, without the
checks of the other part:

.. code-block:: text

   f5: alfreton_cte_eco1: 24 passed; not applicable: antenna, rebuilt, levels, faults, record;
       goals: 5 of 7, the two testbench goals not measured in that part
   f5: alfreton_cte_eco1, testbench part: design, bench, coverage, gatesim pass; mutants 28 of 30 and 20 of 20

Run f6 is the release run of release 1.1, ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of commit c66c622 from an empty
build folder. It synthesizes both netlists, rebuilds the 1.0 layout,
derives and applies ECO 1, and signs off both configurations side by
side, each with its own checks:

.. code-block:: text

   f6: SIGNOFF PASS alfreton_cte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
       own-checks: 6 passed, 0 failed
   f6: SIGNOFF PASS alfreton_cte_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
       own-checks: 6 passed, 0 failed

The lock and record checks passed for both, every recorded figure equal
to f3's and f5's, and the ECO layout came out byte for byte as e6 in the
working tree (the same final DEF). The run took 104 minutes, of which
the two sign-offs took about 85 in parallel, most of it in the
constraint audits.

Run c5 is CI (``.ci/run``) on a clean clone of commit e54e3a8 with an
empty HOME: 7 passed, 0 failed in 16 minutes, with ECO 1's design,
testbench, coverage and mutants on the patched copies beside release
1.0's. Run c6 repeated it on commit 9ecf143, whose later changes are to
documents and a hand-off bad case only: 7 passed, 0 failed in 17
minutes.
