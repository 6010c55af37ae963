Trial placement at 1.2 GHz
==========================

A faster speed grade would run core_clk at 1.2 GHz. Run tr1 placed the
head's RTL (release 1.3's function) with core_clk at 833 ps and cap_clk at
1,666 ps, to list what such a grade must fix. Nothing else changed: the
same flow, floorplan, frozen pins and SRAM places, scan flops, clock gates
and spares, and no RTL or flow change was made for the trial. The
committed constraints keep 1.0625 GHz.

Run
---

``make trial TRIAL_CORE_PERIOD=833 TRIAL_CAP_PERIOD=1666 THREADS=8`` on
commit e7f69aa (90 s). flow/trial_constraints.py writes run-time copies of
constraints/ into build/trial/constraints with the periods changed. The
specification's other figures stay as they are: 30 ps setup uncertainty
on core_clk, 3% of the period elsewhere (50 ps on cap_clk, 300 ps on
cfg_clk), OCV derates of 5% and 10% on the SRAMs, the flit input budgets
of 400 and 40 ps, the result port's 750 ps out and 800 ps on res_ready,
and 4.5 ns on the register port. The one-core-period bounds on the reset
pins and the cfg/core crossings become 833 ps. Synthesis, floorplan,
spares and timing-driven placement then ran on the copies in
build/trial, and flow/trial_report.tcl timed the placed database
(3_3_place_gp) in the func mode, setup at SS and hold at TT and FF, each
in a session of its own, with placement parasitics and ideal clocks.

cap_clk is 1,666 ps, not the 1,667 ps that 1.2 GHz rounds to, so that it
stays exactly twice core_clk. With 833 and 1,667 the timer finds no common
period and times the core-to-cap crossing against a 1 ps window
(-774.5 ps at u_record_queue.out_record[93] on a probe) and the
cap-to-core crossing against 333 ps. The constraint script refuses
periods that are not 1:2.

Synthesis at 833 ps estimated the clock missed by 69 ps, on the DRAM
model's path from stage_bank to bus_count, with 44,650 cells (44,334 at
941 ps) and 6.1% SLVT.

Results
-------

.. code-block:: text

   Setup at SS by capture clock
   clock     WNS (ps)  TNS (ps)  failing endpoints
   core_clk  -34.3     -196.2    14
   cap_clk   123.1     0.0       0
   cfg_clk   651.4     0.0       0

   Hold by capture clock, before hold repair
   TT  core_clk +12.5, cap_clk +22.3, cfg_clk +26.3, no failing endpoint
   FF  core_clk -3.8 (TNS -57.4, 36 endpoints), cap_clk +10.1, cfg_clk +14.2

The same report on the head's own placement at 941 ps (committed
constraints) gives setup +5.3 ps with no failing endpoint and hold at FF
-3.1 ps on 30 endpoints. That layout ended at +22.3 ps setup at SS by the
quick timing of the routed layout (run v6), so the flow's repair after
placement gained about 17 ps there. Hold at FF is repaired after the
clock trees in both cases, and its misses at placement are of the same
size at both periods.

The worst 20 paths, one per endpoint (slack at SS in ps, levels are the
cells between launch and capture, wire share of the data-path delay):

.. list-table::
   :header-rows: 1

   * - rank
     - slack
     - unit
     - levels
     - wire
     - fan-out
     - start to end
     - cause
   * - 1 to 4, 6 to 9, 11 to 16
     - -34.2 to +0.8
     - u_dram_model
     - 28 to 32
     - 3 to 4%
     - 28, 29
     - stage_bank[18], [19] to bus_count[0] to [13]
     - logic depth
   * - 5, 17
     - -15.2, +1.3
     - u_dram_model
     - 29
     - 4%
     - 28
     - stage_bank[18] to window_start[15], [14]
     - logic depth
   * - 18
     - +2.8
     - u_dram_model
     - 27
     - 4%
     - 28
     - stage_bank[18] to act_space_count[0]
     - logic depth
   * - 10
     - -10.2
     - u_expect_store
     - 10
     - 1%
     - 4
     - u_m2s_rx.line_data[474] to u_line_tag_ram wdata_in[34]
     - logic depth (into an SRAM input)
   * - 19
     - +2.9
     - u_s2m_rx
     - 15
     - 2%
     - 8
     - port_flit[193] to parsed_good
     - logic depth
   * - 20
     - +5.3
     - u_record_queue
     - 25
     - 1%
     - 8
     - u_tag_tracker.tag_age[40][1] to drops_pending[1]
     - logic depth

The report's rule gives the cause: SRAM access where a path starts at an
SRAM output, port budget where it starts or ends at a port, fan-out where
one net above a fan-out of 16 carries 20% of the delay, wire above a 30%
wire share, and logic depth otherwise. No path of the 20 starts at a
port or an SRAM output, and wires carry at most 4% of any, since the
placement is dense and the estimate has no detour.

By unit, the failing endpoints are:

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - WNS, TNS (ps)
     - cause
   * - u_dram_model
     - 13
     - -34.2, -186.1
     - logic depth
   * - u_expect_store
     - 1
     - -10.2, -10.2
     - logic depth

What each group needs
---------------------

DRAM model (13 endpoints, 34 ps). The path is the model's per-access
update, a loop that closes in one cycle: the one-hot stage_bank (fan-out
28 and 29 after the placer's buffer) selects the bank's three countdowns
by an AND-OR over 32 banks (about 200 ps on the worst path), then
bus_count less base_cl less the column countdown is compared with 0 (a
full-adder row and a carry chain, about 380 ps), and the next bus
countdown is chosen and written (about 250 ps).
The path is SLVT already but for one OA222, so a change of Vt gains
little. Two changes would close it. The three-operand compare can be
written as bus_count > base_cl + col, with base_cl + col kept per bank in
the countdown registers (one carry chain less, about 100 ps). The bank
selection can move a cycle earlier, with the countdowns selected from the
next values and a bypass when two accesses in a row go to one bank. That
adds one cycle to the DRAM model stage, and the record latency would go
from 11 to 12 cycles of the 14 allowed. A pipeline stage inside the
update loop itself is not possible without changing the model, because
the next access reads what this one wrote.

Expected-data store (1 endpoint, 10 ps). The path is the check-code XOR
tree over a line's data into the tag SRAM's write data, in LVT and RVT
cells with slews of 110 to 140 ps at placement (an SDFHx1 driving four
loads). Sizing and Vt serve here: the flow's repair after placement
upsizes such drivers, and SLVT on the ten cells of the tree gains more
than 10 ps. Computing the check code one cycle earlier, in the M2S unit's line
register stage, would also close it, at one more cycle before the store's
write; whether the store's read-after-write timing allows that was not
analysed.

Near-critical paths (within 6 ps of the period): the S2M parser's
parsed_good (15 levels) and the record queue's drop counters (25 levels,
from the tag tracker's ages). Both are logic depth, and both were within
the margin of the repair after placement at 941 ps.

Hold. At TT nothing fails. At FF 36 core_clk endpoints miss by up to
3.8 ps before repair, against 30 at 941 ps. Hold does not depend on the
period, and the flow's hold repair after the clock trees mends these at
both periods.

What was not run
----------------

The trial stopped at placement, as planned: no clock tree, repair,
routing or sign-off at 833 ps, so the figures have no skew, insertion
delay or extracted wires. At 941 ps the same stage read 17 ps worse than
the routed layout. Only the func mode was timed, and the shift mode's
periods are unchanged.
