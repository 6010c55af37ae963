Alfreton-CTE plan
=================

Alfreton-CTE is the CXL.mem test engine of one x16 port of the
memory-module tester. It sits beside the link layer and watches both flit
streams: M2S requests from the host side and S2M responses from the module
under test. For every read it predicts from a timing model of the
module's DRAM when the data should come back, and when it does, it checks
the latency and the data. Failures leave as 128-bit records to capture
memory. The chip has two engines, one per port.

This plan is the specification of the design. What is visible at the pins
(ports, flit format, message rules, DRAM model, records, registers and
resets) is in the interface specification, which this plan does not
repeat. The plan covers how the engine is built: clocks, pipeline, units,
memories, floorplan, power, clock trees and scan, with the sizes and
margins that follow from them.

The block is implemented flat as one level, ``alfreton_cte``. At about
44,000 cells and ten SRAMs a layout takes minutes, so a partition would
add abstracts and a second sign-off without saving anything, and the
block is itself the hardened unit at chip level.

The block comes in two speed grades, core_clk at 1.0625 GHz (releases 1.0
to 1.3) and at 1200 MHz (releases 2.0 and 2.1). Each of releases 2.0 and
2.1 is one layout, built at 1200 MHz and signed off at both grades, so
the chip team can integrate either grade from one GDS (see Release 2.0
and Release 2.1).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period at 1.0625 GHz
     - period at 1200 MHz
     - source
     - clocks
   * - core_clk
     - 0.941 ns
     - 0.833 ns
     - port core_clk
     - everything but the two below
   * - cap_clk
     - 1.882 ns
     - 1.666 ns
     - port cap_clk
     - result port and the read side of the record queue
   * - cfg_clk
     - 10 ns
     - 10 ns
     - port cfg_clk
     - register port shell
   * - scan_clk
     - 10 ns
     - 10 ns
     - port scan_clk
     - every flop, in shift mode only

1.0625 GHz is 0.94118 ns and 1200 MHz is 0.83333 ns. We round both down,
to 0.941 and 0.833 ns, so that the constraints are never looser than the
requirement, and cap_clk is exactly twice core_clk in each grade. With
1.667 ns the timer would find no common period of the two clocks and
would time the paths between them against a window of 1 ps. core_clk and
cap_clk come from one PLL and are edge-aligned at our pins, so paths
between them are timed as ordinary synchronous paths. cfg_clk is
asynchronous to both.

In the ``func`` mode scan_mode and scan_en are 0. In the ``shift`` mode
both are 1, and a clock mux at the root of each functional tree selects
scan_clk, so every flop shifts on scan_clk. ASAP7 has no mux cell, so the
mux wrapper is an AO22 with an inverted select, which is glitch-free here
because scan_mode is static. Clock gates are the kit's ICG cells behind a
wrapper, with their test enable on scan_en.

Resets
------

Each domain has its own active-low reset pin, asynchronous at the pin. It
passes a two-flop synchronizer in its own domain and then acts
synchronously, because ASAP7's scan flops have no asynchronous reset. In
shift mode the synchronized resets are held inactive by scan_mode.

The core reset is stretched by one more flop, so that a pulse of one core
cycle at the pin still gives two cycles of synchronized reset. The cap_clk
logic samples core's reset only at every second core edge, and without
the stretch a one-cycle reset could clear the record queue's write pointer
and not its read pointer.

The settings live in core_clk but are reset by cfg_rst_n, synchronized
into core_clk, so that a core reset alone keeps software's settings. The
store's valid bits are cleared by either reset. core and cap see each
other's synchronized reset directly, because their clocks are
synchronous, and the record queue's pointers and output register are
cleared while either is asserted. The interface specification's Resets
section gives the outcome at the pins.

Pipeline
--------

A request goes from the M2S input register (cycle 0) to the parsed header
(1) and through the DRAM model (2). The model reads the bank's state,
computes the window and writes the bank's new state in that one cycle, so
a request to the same bank in the next cycle sees it. The window and the
line address are written into the tracker SRAM at the tag's address (3),
and the tag's valid bit is set. A MemWr's line is written into the store
with its line address and CRC once its fourth chunk has arrived.

A response goes from the S2M input register (0) to the parsed header (1)
and reads the tracker (the SRAM samples at 2 and its data is there in
cycle 2). The entry is registered and the latency judged at 3, and the
tag's valid bit is cleared. A Cmp then goes straight to record assembly.
A MemData's context (tag, line address, verdict) waits in a two-entry
in-order queue until its line is complete. The store's line tag and data
are read one cycle after both the context and the line are ready, and the
pattern is computed meanwhile. The next cycles compare the data, reduce
the per-byte mismatches, build the record and enqueue it. The cap side
loads the output register at the next cap_clk edge, and the record
transfers at the cap_clk edge after that.

A response is looked up at its cycle 2, and the interface specification
matches it only when its header comes two or more cycles after the
request's. The window leaves the DRAM model in a register, so the
tracker's SRAM write lands at the edge after cycle 3, the same edge as the
read of a response two cycles behind. A one-entry bypass of the last
written tracker word covers that case; no other bypass is needed. Three
compares and one priority are needed as well: in response cycle 2 a tag
that request cycle 3 writes at the coming edge counts as not outstanding;
a response whose tag is reported as timed out in the same cycle is
unexpected; the duplicate check ignores a tag reported in the same cycle;
and a request's set of a valid bit wins over both clears at one edge. The
protocol models document shows each with its counterexample.

The stages as built, with cycle 0 at the flit's port register and C the
cycle in which a MemData's line is complete:

.. list-table::
   :header-rows: 1

   * - unit
     - cycle
     - work
   * - cte_flit_rx
     - 0
     - port register, CRC-16 in one stage (455 ps at SS), header range
       checks
   * - cte_flit_rx
     - 1
     - parsed header; chunks assigned through one 4-to-1 crossbar
   * - cte_flit_rx
     - 2
     - completed line; the M2S line CRC, so that the nine store SRAMs are
       written together at the next edge
   * - cte_dram_model
     - 1
     - bank decode; open-row check and the bank's ACT, column and
       precharge countdowns registered, each with a bypass from the
       request ahead
   * - cte_dram_model
     - 2
     - one-cycle bank and rank update from the registered countdowns;
       window start and waits registered
   * - cte_tag_tracker
     - 3
     - tracker SRAM write, valid bit, age and start epoch, duplicate
       check
   * - cte_tag_tracker
     - 1 and 2 (response)
     - SRAM read address, sampled at edge 2; match against valid bit and
       kind; valid bit cleared; MemData context pushed
   * - cte_tag_tracker
     - 3 (response)
     - latency judged; EARLY, LATE and UNEXPECTED_TAG records
   * - cte_compare
     - C+2 to C+5
     - store read, byte compare against store and pattern, stored-line
       CRC, mismatch count and first byte, record
   * - cte_record_queue
     - C+6 to C+9
     - holding register, queue entry, output register at a cap edge
   * - cte_record_queue
     - C+10 or C+11
     - transfer

The DRAM model selects the request's bank in cycle 1, a cycle ahead of
its update. The open-row check and the bank's three countdowns are
registered there, and cycle 2 computes the hit, miss and conflict sums
side by side from those registers and picks one by the bank state. This
keeps the 32-way select, about 200 ps of the loop at SS, out of the
one-cycle update. A copy of the sums in every bank would also avoid the
select but costs far more area.

A request must see its bank's countdowns as they stand in its update
cycle, cycle 2. In cycle 1 the select registers (selected_act,
selected_col and selected_pre) therefore take the bank's countdowns less
one, stopping at 0, which is what the bank holds in cycle 2 when nothing
writes it in between. When the request directly ahead, now in its cycle
2, goes to the same bank, it writes the bank at the coming edge, and the
registers take its new countdowns as the bank will store them, with no
further decrement. A request two cycles ahead has written the bank
before cycle 1, so only the request directly ahead needs the bypass.

The stage registers load in every cycle from bits 65:32 of the M2S
flit, whether it carries a header or not, so the bypass and the open-row
forwarding both check stage_valid. A core reset clears stage_valid, and
a request in its cycle 1 during the reset is dropped, so the select
registers need no reset of their own.

The ACT-spacing compare of a conflict needs tRP plus the precharge
countdown, and that sum is registered in cycle 1 as well
(selected_rp_pre). It adds the model's own copy of tRP (rp) as it
stands in cycle 1, which is the copy that the new spacing
(rp_rrd_m1) is built from in cycle 2. T_CL and BASE_LAT sit in no
countdown and no select register, so a write of either, or a cfg reset,
cannot leave an old value in the select.

Each max() of the model compares with the same copy of a setting as the
value that it picks: a MemWr hit's write recovery compares col + wr_m1
with pre, a MemRd hit's bus compare takes a second copy of BASE_LAT +
T_CL (base_cl_late) beside lo_ccd_m1, and the conflict's ACT-spacing
compare takes rp as above. When a setting rises between two copies, a
compare on the newer copy could pick the term built from the older one,
and the countdown would fall below both outcomes.

The terms of one window do not take their settings in one cycle. For a
request whose header is in cycle h, the hit start takes BASE_LAT + T_CL
as the settings registers hold them in cycle h, the miss and conflict
starts and a hit's bus compare and bus countdown those of h - 1, the tRP
terms those of h - 1 and h, and a MemWr hit's write recovery T_WR of
h + 1. A request whose header comes in the cycle
of a DRAM setting's write or in the cycle after can therefore get a
window that mixes old and new values, which the interface specification
allows (Registers). From the second cycle after the write every term has
the new value.

The window register and every stage after it stay where they were in
release 1.3, so each window is the one the interface specification
gives, cycle for cycle. The Murphi model of the select checks these
rules (protocol models document, DRAM select model).

For a request A in the flit of cycle n (model cycles n + 1 and n + 2),
these are the cases that meet the changed stages:

.. list-table::
   :header-rows: 1

   * - case
     - in the changed stages
     - outcome
   * - request B to A's bank at n + 1
     - B's cycle 1 is A's cycle 2, so B takes A's new countdowns through
       the bypass
     - B sees the bank as A left it
   * - request B to A's bank at n + 2 or later
     - A's countdowns are in the bank, and B takes them less one
     - B sees the bank as A left it, counted down
   * - request B to another bank at n + 1
     - no bypass. B reads the rank countdowns that A left, in B's cycle
       2 as before
     - B sees the rank as A left it
   * - request B with A's tag at n + 1 or later
     - the model sees no tags, so B is one of the rows above by its bank
     - DUPLICATE_TAG due at B's cycle 3, and B replaces A
   * - response with A's tag at n or n + 1
     - none. The response's stages are in the tag tracker
     - UNEXPECTED_TAG, and A stays outstanding
   * - response with A's tag at n + 2
     - its read in cycle n + 3 meets A's tracker write, and the last-word
       bypass gives it A's window, loaded into the window register at the
       end of n + 2 as before
     - judged against A's window
   * - response with A's tag at n + 3 or later
     - none. The tracker SRAM holds A's window from the end of n + 3
     - judged against A's window
   * - a timeout of an older request with A's tag, reported from n to
       n + 3
     - none. The valid bit, the age and the duplicate check stay at A's
       cycle 3
     - TIMEOUT for the older request, no DUPLICATE_TAG, and A is
       outstanding
   * - A's own timeout
     - none. A's age starts at n + 4
     - reported 2P + 5 to 3P + 4 cycles after n, as before
   * - a write of T_RP, T_CL or BASE_LAT near A
     - tRP in the registered sum is the model's rp of A's cycle 1,
       the copy that A's new ACT spacing takes. T_CL and BASE_LAT are
       not in the registers
     - A's window may mix old and new values when the write is in cycle
       n or n - 1, and takes the new values when it is earlier
   * - a core reset near A
     - the reset clears the stage valid and the banks. The select
       registers need no reset, because the stage valid qualifies the
       bypass and a request after the reset selects the cleared banks
     - as the interface specification's Resets section gives
   * - a cfg reset with timings other than the defaults
     - the settings return to their defaults and reach the model two
       cycles later, and the bank state stays
     - each window takes the defaults from that cycle on

In the record queue, the oldest entry is the one with the largest age,
and equal ages go to the lowest entry. A holding register that empties in
a cycle may take a new record in that cycle.

The tightest case for the 14-cycle record latency is a MemData whose last
chunk arrives in the flit after its header: its record enters the queue
about 8 cycles after the header flit and transfers at core cycle 11 or
12, which is 10 or 11 cycles after the flit that completes the response.
That leaves three cycles for stages that timing closure may add.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - flit unit, one per direction
     - cte_flit_rx
     - input register, CRC-16, slot split, line assembly, owed-chunk
       resynchronization, flit sequence number
   * - DRAM model
     - cte_dram_model
     - per-bank open row and countdowns, rank-wide bus and ACT spacing,
       the window of each request
   * - tag tracker
     - cte_tag_tracker
     - one entry per tag in SRAM; valid bits, ages and start epochs in
       flops; timeouts; tag errors
   * - expected-data store
     - cte_expect_store
     - 128 lines, direct-mapped, with line tags and line CRCs
   * - pattern generator
     - cte_pattern_gen
     - the address-seeded 512-bit pattern
   * - compare unit
     - cte_compare
     - data check, mismatch count and first byte, record assembly
   * - record queue
     - cte_record_queue
     - holding registers, round-robin arbiter, four-entry queue with age,
       core to cap transfer, result port
   * - register port
     - cte_reg_port
     - cfg_clk shell of the four-phase handshake and its synchronizers
   * - registers
     - cte_regs
     - settings, counters and the register map, in core_clk
   * - wrappers
     - cte_sram_1r1w, cte_clock_gate, cte_clock_mux, cte_sync,
       cte_reset_sync
     - cells and macros

The DRAM model is the hardest unit. To fit its one-cycle update into
0.833 ns at the slow corner, the request's bank is selected a cycle
early, and the hit, miss and conflict delays are computed side by side
from the selected countdowns. The rank-wide countdowns are updated in
the same cycle, because requests to different banks in consecutive
cycles must also see each other. The window's start depends on the bank's own countdowns
only, because the module may serve banks in any order. Shared waits
(data bus, ACT spacing and one refresh) widen only its end.

The bank count is the sizing parameter NUM_BANKS, from 16 to 32. Bank
index is an address field reduced modulo NUM_BANKS, and the throughput
does not depend on it.

The record queue's drop counters (hold_drop_total, drops_pending and
dropped_inc) add up the holding-register drops of each cycle, and those
settle late, behind every source's record valid and kind. Their next
values are therefore formed from registers for each count of drops, 0 to
6, and the count only picks one. The four early sources (compare,
timeout, M2S and S2M) give their count as a thermometer code, which
drives a tree of multiplexers down to three candidates, and the count of
the tag tracker's duplicate and response sources, which settle last,
picks among those. The queue discards are added to drops_pending by the
cap_clk phase ahead of the pick (drops_base), and each candidate's over-7
test is a range test on drops_base, so no test waits for a sum. No
register was added for this, and every register holds the same value in
every cycle as before the change (see Verification of release 2.0).

Memories
--------

All ten SRAMs are ``fakeregfile_128x64`` (1R1W, 128 words of 64 bits,
8.36 x 33.6 um, every pin on the west edge in M4), behind
``cte_sram_1r1w``. The platform ships no GDS for it, only a typical
Liberty view and a model with the wrong ports, so we write our own model
with the LEF's pins, derate the macro by 10% and mark the figures that
rest on it as estimates. Write masks are tied high, because every write
is a whole word. A read and a write of one address in one cycle return the
old word.

.. list-table::
   :header-rows: 1

   * - instance
     - word
   * - u_tracker_ram
     - kind (1), line address (34), window start bits 13 to 0 (14),
       window width (14): 63 of 64 bits
   * - u_line_tag_ram
     - line address bits 33 to 7 (27), line CRC-16 (16): 43 bits
   * - u_data_ram0 to u_data_ram7
     - bytes 8j to 8j+7 of the line in RAM j

The store index is line address bits 6 to 0, so any 128 consecutive lines
fit without conflict. Every MemWr replaces the line at its index. A write
never reads the old tag, because the single read port of the line tag
SRAM serves the read side at full rate.

Timeouts come from a two-bit age per tag in flops, advanced on a tick of
half the timeout, because the tracker SRAM's read port is busy with
responses. The SRAM keeps bits 14 to 0 of the window's start stamp (bit
14 in its spare bit 63). Beside the ages, each tag keeps in three flops
the number of 32,768-cycle epochs from its start's epoch to the judging
stamp's, -1 to 3, stopping at far, where any response is over 65,535
cycles late. The count steps on every epoch, with or without a timeout,
and never touches the ages. From the count and the 15 stamp bits the
offset of a response from its window is exact however long the tag has
been outstanding, which matters with TIMEOUT = 0, and the cycles outside
stop at 65,535. For example, a read whose window starts at stamp 0x7F00,
in epoch 0, and whose response comes 10,000 cycles later, at stamp
0xA610 in epoch 1, reads a distance of 1, and its offset is 32,768 +
0x2610 - 0x7F00 = 10,000. The count is kept in a Johnson code (000, 001, 011, 111, 110, then 100 for
far), so that a step is a shift.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - 1.0625 GHz
     - 1200 MHz
   * - setup uncertainty, core_clk
     - 30 ps
     - 30 ps
   * - setup uncertainty, cap_clk (3%)
     - 56.5 ps
     - 50 ps
   * - setup uncertainty, cfg_clk and scan_clk
     - 300 ps
     - 300 ps
   * - hold uncertainty, every clock
     - 10 ps
     - 10 ps
   * - crossings and reset pins
     - set_max_delay 0.941 ns
     - set_max_delay 0.833 ns

Every other budget is the same at both grades:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - flit inputs
     - 400 ps max, 40 ps min input delay (core_clk)
   * - result port
     - 750 ps output delay, 800 ps input delay on res_ready (cap_clk)
   * - register port
     - 4.5 ns each way (cfg_clk)
   * - crossings and reset pins
     - set_max_delay of one core period, no hold check
   * - derates
     - 5% early and late on cells and nets, 10% on the SRAM
   * - corners
     - setup at SS (0.63 V, 100 C); hold at SS, TT and FF in both modes
   * - skew
     - 80 ps within each clock and between core_clk and cap_clk sinks
   * - insertion delay
     - at most 350 ps
   * - hold buffers
     - under 8% of standard-cell area
   * - Vt
     - SLVT at most 35% of cells, LVT free

Port delays count from the clock edge at our clock pins, with no credit
for the insertion delay L of our own trees. Nothing at chip level
promises that the link layer, capture memory or register master launch
as late as our registers are clocked, and a reference pin inside the
block is not something that integration can see. Setup at the inputs
gains L, and the outputs launch L late. With T the core_clk period, each
budget leaves this much inside the block, before the registers' setup
and clock-to-Q times and the derates:

.. list-table::
   :header-rows: 1

   * - path
     - time inside the block
     - at 0.941 ns (ps)
     - at 0.833 ns (ps)
   * - flit input to its register
     - T + L - 400 - 30
     - 511 + L
     - 403 + L
   * - res_ready to a cap_clk register
     - 2T + L - 800 - cap uncertainty
     - 1,025.5 + L
     - 816 + L
   * - cap_clk register to res_valid or res_record
     - 2T - L - 750 - cap uncertainty
     - 1,075.5 - L
     - 866 - L
   * - register port input
     - 10,000 + L - 4,500 - 300
     - 5,200 + L
     - 5,200 + L
   * - register port output
     - 10,000 - L - 4,500 - 300
     - 5,200 - L
     - 5,200 - L

Less the register's setup time and the derates, a flit input has over
600 ps at SS at 0.941 ns and over 500 ps at 0.833 ns, for one register
level behind the pin. A result output at 0.833 ns with L near 230 ps
keeps over 600 ps for one register and a wire, so no port budget needs
changing for the faster grade.

The crossings between cfg_clk and core_clk and the reset pins are bounded
by set_max_delay of one core period of the grade, counted without clock
latency and with no hold check. Each ends at a synchronizer's first flop
or at handshake data that is held stable while the synchronized request
is seen, so the bound only keeps the path short.

The SRAM's typical view is derated by 10%. Its read data leave 218 ps
after the clock, 240 ps derated, and every input has 50 ps of setup and
50 ps of hold. With the SRAM clocked within the skew limit of the
registers around it, a read path keeps T - 30 - 240 ps for its logic and
the capturing register's setup, 671 ps at 0.941 ns and 563 ps at 0.833
ns. A write path keeps T - 30 - 50 ps from the launching register's
clock pin, 861 and 753 ps. In the trial at 0.833 ns no path of the worst
20 started at an SRAM output, and the one path into an SRAM that fell
short, the line-tag SRAM's write data from the line CRC, was 10 ps short
at ideal clocks (runs/trial_1_2ghz.rst).

Hold is then the binding side at every input. A flit bit may change 40 ps
after the core_clk edge at our pin. Its register samples at L,
late-derated by 5%, plus 10 ps of uncertainty and its hold time t_h
(about -12 ps for SDFHx1). With the data early-derated by 5%, the delay d
from the pin to the register must meet

.. code-block:: text

   40 + 0.95 d >= 1.05 L + 10 + t_h

res_ready and the 42 register inputs have a 0 ps minimum and need 40 ps
more. The port registers are the first cells that the pins see, so the
hold cells between pin and register are the only delay on these paths.

The kit's hold cells give the most delay for their area. The platform
bars every xp cell, so the flow allows HB1xp67 to HB4xp67 in the hold
repair steps only, and bars them again afterwards. One stage of a chain,
driving the next stage, takes:

.. list-table::
   :header-rows: 1

   * - cell
     - area (um2)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - HB4xp67
     - 0.102
     - 105
     - 68
     - 47
   * - HB1xp67
     - 0.058
     - 27
     - 18
     - 12
   * - BUFx2
     - 0.073
     - 28
     - 18
     - 13

The hold cells slow down 2.2 times from FF to SS, the tree about 1.6
times, so a chain sized at SS falls short at TT and FF. Every repair step
therefore sees all three corners. With the SLVT clock tree of run t4, the
flit port registers are clocked as follows, and FF binds:

.. list-table::
   :header-rows: 1

   * - corner
     - L at the flit port registers, mean and latest (ps)
     - d needed (ps)
     - HB4xp67 stages per bit
   * - SS
     - 182, 193
     - 169
     - 1.6
   * - TT
     - 139, 147
     - 118
     - 1.7
   * - FF
     - 116, 124
     - 93
     - 2.0

So each flit bit needs two HB4xp67, 0.204 um2, and 222 um2 for the 1,090
bits. In BUFx2, about seven stages a bit at FF would cost 557 um2 for the
flit inputs alone.

The budget is 8% of the standard-cell area, about 680 um2 at 8,500 um2.
On run t4 the SRAM, scan, crossing and register paths took 129 um2 in
hold cells, and res_ready and the register inputs need about 13 um2 at
three HB4xp67 a bit, which leaves about 540 um2 for the flit inputs. The
repair does not build the minimum chain: it adds cells in several passes
and sizes, with 10 ps of margin at each corner, and used about four cells
and 0.34 um2 a bit (366 um2) on run t4, or about 270 ps of delay at FF per
um2.

That sets the insertion-delay target of the port registers. The 170 um2
left would buy each flit bit about 40 ps more at FF, and each ps of L
needs 1.05 / 0.95 = 1.1 ps of delay, so the latest port register may be
clocked at up to about 160 ps at FF (about 250 ps at SS) before the hold
cells reach 8%. The tree is built well inside that, as short as its sinks
allow, with SLVT clock buffers. No band of early port registers is used:
each port register is copied into a parsed register with no logic
between, so a band would move the hold check there.

Hold does not depend on the grade. Every hold check in either mode
compares a launch and a capture at one edge, between core_clk and
cap_clk too, because cap_clk's edges fall on every second core_clk edge
at both grades, and the crossings and reset pins have no hold check. The
budget by cause is therefore the same in ps at 0.833 ns as at 0.941 ns,
and only the clock trees move it:

.. list-table::
   :header-rows: 1

   * - cause
     - hold delay needed
     - set by
   * - flit inputs, 1,090 bits
     - d >= (1.05 L + t_h - 30) / 0.95 on each bit
     - L at the flit port registers
   * - res_ready and the 42 register inputs
     - d >= (1.05 L + t_h + 10) / 0.95 on each bit
     - L at their registers
   * - SRAM inputs
     - data held 50 ps plus 10 ps of uncertainty after the SRAM's clock
     - the SRAM's clock against its launching registers
   * - register to register, core_clk to cap_clk
     - skew beyond the path's own delay
     - skew, at most 80 ps
   * - scan, shift mode
     - skew between the three trees on scan_clk
     - the trees' latencies, with lockup latches between trees

Each picosecond that the tree takes off L at the port registers saves
1.05 / 0.95 = 1.1 ps on each of the 1,133 port inputs, about 1,250 ps of
hold delay. Release 2.0 takes the spare clock gates out of the tree for
that reason (see Spare cells, and Release 2.0, Clock trees and hold
cells). Its plan is an insertion delay of about 230 ps at SS and hold
cells at most 7.0% of the final standard-cell area, against the 8%
limit, with the table above reported by cause for the 2.0 layout beside
release 1.3's.

Floorplan
---------

The outline is 2:1 and sized for 53% utilization, standard cells and
macros over the core. The macros take 10 x 8.36 x 33.6 = 2,809 um2. With
the first estimate of 10,000 um2 of placed cells that gave about
24,000 um2, or 220 x 110 um. RTL freeze fixes the outline from the frozen
design's synthesis (commit 2ece94f, run c2 in runs/): 43,685 cells of
6,673.9 um2 and the SRAMs' 2,809 um2 give 9,482.9 um2, and at 53% a core
of 17,892 um2. A 2:1 core of that area, rounded to the row and track
grid, is 190.08 x 93.96 um (17,860 um2, 53.1%). With a margin of 1.08 um
on each side the die is 192.24 x 96.12 um, 18,478 um2.

Later netlists are placed in that same outline, whose die height of
96.12 um is kept as CTE_DIE_HEIGHT in flow/config.mk. Without it the
outline would be sized again from each synthesis, and the netlist of
release 1.1's function would size a larger die. The own utilization
check (``make utilization``, on the final layout) and the floorplan
check of CI hold what RTL freeze fixed: CTE_UTILIZATION is 53,
CTE_DIE_HEIGHT is the die that the frozen synthesis gives at that
utilization, and the die and core are the 2:1 outline of those settings.
A later netlist's utilization in the outline is printed as a figure and
not judged. The synthesized netlist of
release 1.2 (6,719.6 um2 of cells) and the SRAMs' 2,809.0 um2 fill the
core to 53.35% before the spare cells are added.

The design is about 13% under the planned 50,000 cells with NUM_BANKS at
32, the top of its range. The bank state is only about 4,000 cells, and
the rest (flit units, store and compare datapaths, record queue) does not
depend on the bank count, so the planned size was an overestimate; the
design is neither padded nor cut to meet it.

The data flow sets the plan. The flit input registers sit in a band along
the south edge under their pins, M2S and S2M interleaved as the pins are.
The CRC trees and slot parsers sit above them. The ten SRAMs stand in one
row flush with the north edge, in five back-to-back pairs (D0 and D1, D2
and D3, line tag and tracker, D4 and D5, D6 and D7). The west SRAM of each
pair is placed R0 and the east one mirrored (MY), so each pair shows pins
on both outer edges. Five pairs take 5 x 16.72 = 83.6 um of the 190.08 um
core, which leaves six channels of (190.08 - 83.6) / 6 = 17.7 um, less
the keep-outs. Those rows are wide enough for taps (rows under 14 um
beside a macro get none) and for the hold buffers at the SRAM inputs. Ten
single SRAMs would leave eleven channels of 9.7 um.

Each data SRAM heads a vertical slice that holds its 64 bits of write
data, received data, pattern and compare. The DRAM model and the tag
tracker sit in the middle under the tracker and line tag SRAMs, the
register block at the north centre, and the record queue and cap_clk logic
in the south-east corner beside the result port. The clock entry and its
muxes are at the south centre.

The spare cells are placed and fixed after the power grid and before
global placement, in the SRAM channels and on a grid between the port
band and the SRAM row (see Spare cells). The placer and fill then work
around them.

Pins
~~~~

Signal pins use M5 and M7 only. The south edge carries, from the west,
m2s_valid and s2m_valid, then the flit bytes interleaved (m2s byte 0, s2m
byte 0, m2s byte 1 and so on, 68 bytes each), with the clock and core and
cap reset pins at the middle of the edge, and then the result port at the
east end. That is 2 + 1,088 + 6 + 130 = 1,226 pins, one every 0.155 um on
the 190 um core edge, alternating between M5 and M7, so each layer has a
pin every 0.31 um. The register port, cfg_rst_n and the scan pins go on
the north edge. A script writes the pin-order file from this order.

The pin order follows the link layer's lane map, not our SRAM columns, so
every flit bit fans out from one dense row to slices spread across the
block (a 4-to-1 chunk crossbar per direction). That crossbar and the
channels at the SRAM pin edges are the known pressure points.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry power. The grid is the M1 and
M2 followpin rails, M8 and M9 straps over the whole core with via stacks
down to the rails, and a macro grid that joins the SRAMs' M4 supply pins.
The block's supply pins are its M9 straps. Static drop must stay under
2.5% per rail with 4.0 mW per SRAM at 1.0625 GHz and 4.52 mW per SRAM at
1200 MHz, which is 4.0 mW scaled by the clock (4.0 x 0.941 / 0.833), or
45.2 mW for the ten. Chip integration adds its own drop, so the 2.5% is
the block's share.

Clock trees
-----------

Each clock tree is rooted at its mux at the south centre. Insertion delay
is at most 350 ps, and skew is at most 80 ps within each clock and
between core_clk and cap_clk sinks, so the cap_clk and cfg_clk trees are
built to the core_clk tree's latency. In shift mode scan_clk reaches every
flop through all three trees and must meet the same 80 ps. The SRAM clock
pins hang on the register tree rather than on a macro tree of their own,
and may be clocked a little early to ease hold at their inputs, within
the skew limit. The port registers on the flit buses must see their clock
within 5% of the period of the mean (47 ps at 0.941 ns, 42 ps at 0.833
ns), which needs a balanced band along the south edge.

The spare flops add 128 sinks (124 on core_clk, 4 on cap_clk). Each
flop's clock pin is connected to the output of its domain's clock mux
before the tree is built, so the tree builder hangs it on an ungated leaf
like any other register. The skew limit holds for them as for the
registers, because a register that an ECO builds on a spare flop must time
against the registers around it. Releases 1.2 and 1.3 clocked the spare
flops through a spare clock gate in each group, and release 2.0 removes
those gates (see Spare cells).

Scan
----

Every functional flop is a scan flop (SDFH, which has only QN, so chains
invert), in 16 chains of about equal length, stitched by placement. A
lockup latch sits wherever a chain passes from one clock tree to another,
and no chain ends on a synchronizer's first stage. Shift-mode hold sees
the full mismatch between the three trees at FF, which the lockup latches
absorb. The spare flops of release 1.2 join the chains as described under
Spare cells (Spare flops in the chains).

Spare cells
-----------

Release 1.2 is a new layout of release 1.1's function, with RECORD_MASK
now in the RTL, and it carries spare cells for later metal-only ECOs. Such
an ECO changes only metal and via layers. It can add no cell, resize none
and cannot build the clock tree again, so whatever it needs must already
be placed: a clocked register, delay for hold and drive for distance.
Every layout since carries them. The spares come in 64 identical groups
of 15 cells. Releases 1.2 and 1.3 had 16, with a clock gate for the
group's flops, which release 2.0 removes (see Spare flops).

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells
     - 64 groups of 15, 960 cells (1,024 with the gates)
   * - area
     - 112.0 um2, 1.32% of release 1.1's final standard-cell area of
       8,491 um2 (128.8 um2 with the gates)
   * - utilization
     - 0.63% of the core, since the spares count like any other cell.
       The release 2.1 layout (v15) fills the core to 54.26% at the
       floorplan and 54.89% with the spares

Contents of a group
~~~~~~~~~~~~~~~~~~~

The mix follows the cells that ECO 1 added and the three kinds of change
that this block gets. ECO 1 added 437 cells:

.. list-table::
   :header-rows: 1

   * - cells added by ECO 1
     - count
     - share
   * - inverters
     - 92
     - 21%
   * - two-input AND, NAND, OR and NOR
     - 60
     - 14%
   * - AND-OR and OR-AND gates (AO, OA, AOI, OAI) of 3 to 8 inputs
     - 207
     - 47%
   * - wide AND and OR (AND3 to AND5, OR3, OR4)
     - 39
     - 9%
   * - XOR and XNOR
     - 18
     - 4%
   * - MAJ
     - 8
     - 2%
   * - scan flops
     - 9
     - 2%
   * - buffers
     - 4
     - 1%

The complex gates come from synthesis of the changed logic. A metal-only
ECO builds the same functions from AOI22, OAI22 and inverters, and the
wide gates from two-input gates, so the group holds no complex or wide
cell. The three kinds of change need these cells:

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - a register bit with its decode and read-back
     - a flop, NAND2 or NOR2 decode, an AOI22 in the read mux and an
       inverter
   * - a gate on a record valid
     - a NAND2 or NOR2, or an AOI22 with an inverter
   * - a counter bit
     - an XOR2, a NAND2 for the carry and a flop

Each group therefore holds the following cells, all LVT
(``_ASAP7_75t_L``) to keep the most setup slack on the paths that an ECO
lengthens. The areas are for one cell, and a group takes 1.750 um2 by the
kit's unrounded areas.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - area (um2)
     - use
   * - INVx1
     - 2
     - 0.044
     - inversion, and complex gates with the AOI22 and OAI22
   * - NAND2x1
     - 2
     - 0.087
     - decode, carry, gate on a valid
   * - NOR2x1
     - 1
     - 0.087
     - decode, gate on a valid
   * - AOI22xp5
     - 1
     - 0.087
     - read mux, AND-OR functions
   * - OAI22xp5
     - 1
     - 0.087
     - OR-AND functions
   * - XOR2xp5
     - 1
     - 0.131
     - counter bit
   * - BUFx4
     - 1
     - 0.102
     - drive over distance
   * - HB4xp67
     - 1
     - 0.102
     - hold delay
   * - HB2xp67
     - 1
     - 0.073
     - hold delay
   * - SDFHx1
     - 2
     - 0.365
     - register bits (the design's scan flop)
   * - TIEHIx1
     - 1
     - 0.044
     - tie-high
   * - TIELOx1
     - 1
     - 0.044
     - tie-low

An idle spare hold cell is not a hold cell in the 8% budget. It counts
only once an ECO connects it. The own checks give the hold-cell and SLVT
shares over the functional cells as well as over all cells, because the
idle spares would otherwise dilute both.

Placement
~~~~~~~~~

Eighteen groups sit in the six SRAM channels (the west end, the four gaps
between pairs and the east end), three to a channel on its centre line at
1/6, 1/2 and 5/6 of the SRAM height. The channels hold the hold buffers at
the SRAM inputs and the logic beside each slice's SRAM, and a grid over
the core would leave them empty.

The other 46 groups sit south of the SRAMs on a grid of four rows of 12,
11, 12 and 11 columns, so that the columns of one row fall between those
of the next. The rows are evenly spaced from one cell row above the south
port band to 7.5 um below the SRAM row. Each group takes two cell rows
at its site, half of its width in each.

No group sits in the port band, which holds the flit and result registers
under their pins together with their hold cells. The band's height comes
from the netlist. It is twice the area of the registers on the south
pins, spread over the core width at the placement density of 0.62 and
rounded up to whole rows. The factor of two leaves about as much area
again for hold cells, as release 1.1's port hold cells took. With 1,203
flit and result registers the band is 7.56 um high.

The two grid groups over the result port pins (x from 171.07 to
191.07 um) in the two lowest rows take cap_clk, for the registers of the
record queue's cap side. All other groups take core_clk. The register
port gets no group, because its cfg_clk logic is small.

The reach is the largest Manhattan distance from a point of a
standard-cell row to the nearest spare cell, and we aim for 15 um. The
spare-cell check measures it on the final layout's spare list. It is
13.9 um in run f7 (runs/release_1_2.rst), inside the aim, although the
groups' sites alone would reach about 16 um, because each group spreads
over about 4 um of two rows.

Tie-offs
~~~~~~~~

Each group has its own tie cells, and every input of an unused spare is on
one of them. Outputs are left open, so the spare gates never switch. A tie
cell may drive at most 16 pins.

.. list-table::
   :header-rows: 1

   * - tie net
     - driver
     - loads
   * - ``spare_<group>_low``
     - TIELOx1
     - D of both flops, both inverters, the NOR2, the XOR2, the BUFx4 and
       both hold cells (11 pins)
   * - ``spare_<group>_high``
     - TIEHIx1
     - both NAND2, the AOI22 and the OAI22 (12 pins)

Spare flops
~~~~~~~~~~~

A spare flop hung on the nearest leaf of the tree would often sit behind
one of the design's clock gates, and a register built on it would run only
while that gate is open. Each spare flop's CLK is therefore connected to
the ungated root of its domain, the output of the domain's clock mux,
before the clock tree is built, so the tree builder takes it as an
ordinary sink and hangs it on an ungated leaf. D is tied low and SE is on
scan_en. In functional mode the flops load 0 every cycle, so their
outputs never switch and only their clock pins do, and the sign-off's
equivalence check pairs each with a constant. In shift mode they shift
with their chains.

Releases 1.2 and 1.3 clocked a group's two flops through a spare clock
gate (ICGx1) on the ungated root. Its enable was first tied low, and a
flop behind a shut gate keeps whatever it powered up with, so the
sign-off's equivalence check left 100 of the 128 spare flops undecided
(run s2). Tied high, the gate only passed the clock, and ECO 2 showed
that its enable could not serve as a register's load either, because the
group's other flop would then keep its power-up value until the first
load (review row G2). As a sink of the tree builder the gate still cost
its delay: the builder balanced every branch against it, so every
register was clocked about one gate later and the port inputs needed
more hold delay. Runs sc1 and sc2 compare the two arrangements at the
tree stage at 0.833 ns (see Release 2.0, Clock trees and hold cells), and
layouts w1 and w2 on final layouts (runs/speed_grade_1200.rst).

Spare flops in the chains
~~~~~~~~~~~~~~~~~~~~~~~~~

The scan stitch sorts the 128 spare flops from west to east and gives 8 to
each of the 16 chains, the westernmost 8 to chain 0, which also takes the
westernmost columns of functional flops. Each spare flop goes into its
chain after the member nearest to it. The spare flops invert like every
SDFH, and the integration notes give the chain lengths and polarities
(Scan chains).

Names
~~~~~

ECO scripts and the sign-off's frozen check find the spares by name.

.. list-table::
   :header-rows: 1

   * - object
     - name
   * - group
     - g00 to g63, the channel groups first (west to east, and bottom to
       top within a channel), then the grid rows south to north, each
       west to east
   * - cell
     - ``spare_<group>_<cell>_<n>``, where cell is inv, nand2, nor2,
       aoi22, oai22, xor2, buf, hb4, hb2, flop, tiehi or tielo and n
       counts from 0
   * - tie nets
     - ``spare_<group>_high`` and ``spare_<group>_low``
   * - flop outputs
     - ``spare_<group>_flop_<n>_qn``

Protection
~~~~~~~~~~

The spare stage (``make spares``) places every spare cell and fixes it
(FIRM), so the placer and fill go around the groups.

dont_touch is set on the 832 logic, hold, buffer and tie instances and on
the 128 tie nets. The flops carry none, because dont_touch on an instance
forbids any change to its pins' connections, and the scan stitch, the tree
builder and hold repair must make such changes there. With dont_touch on
a spare flop, the router stops with ODB-0370 when the stitch reconnects
its scan input. The fixed places and the chains keep the flops from being
moved or removed, and the read-back of the spare list checks their
masters.

ECO setup margin
~~~~~~~~~~~~~~~~

A metal-only ECO puts a spare stage and up to 30 um of wire into a path,
about 50 ps at SS, and cannot resize the cells around it. The changes that
the spares serve end at the holding registers, the settings and the
counters, so the flow's constraints ask these registers for 50 ps more
setup slack than the specification. They do it as a core_clk setup
uncertainty of 80 ps at the registers' clock pins. Sign-off times them
with the specification's uncertainty. The margins of the first placed run
and of the final layout are in runs/release_1_2.rst.

The margin is the same 50 ps at 0.833 ns, where it takes a larger share
of the period. Before release 2.0 the drop counters' next values came
after the holding-register drops, which come out of the tag tracker's
latency judgement at about 480 to 525 ps, followed by a six-input count, the add
of the pending drops and the queue discards, the over-7 compare and the
subtraction of 7, about ten levels and 280 ps. Release 2.0 forms them for
each count of drops (see Units). At the trial placement at 833 ps
(runs/ecomargin_1200.rst) the worst endpoint of each counter moved as
follows:

.. list-table::
   :header-rows: 1

   * - endpoints
     - before, trial tr4 (ps)
     - release 2.0, trial tr5 (ps)
   * - drops_pending
     - +7.6
     - +64.1
   * - hold_drop_total
     - +23.1
     - +77.0
   * - dropped_inc
     - +31.9
     - +83.6

The change costs 961 cells after synthesis (43,593 to 44,554) and no
register (10,813 in both). On the release 2.0 layout (v13), built from
this RTL with the committed constraints, ``make eco-margin`` at SS in
func mode at 1200 MHz gives the holding registers 79.6 ps, the settings
112.3 ps and the counters 74.0 ps.

The two parsed_good registers of the flit units were the only failing
endpoints of tr5 (-8.9 ps on S2M, -7.8 ps on M2S), and they were left as
they are. With the flit unit's RTL unchanged, synthesis maps the CRC tree
differently from run to run, and S2M parsed_good moved between -86.6 and
-8.9 ps over the trials. On the final layouts it is not among the worst
paths, and tr5's worst is inside the 10 ps that a placement may miss
by, so a restructure would only chase that noise.

Using a group
~~~~~~~~~~~~~

The spare list (``make spare-list``), which goes out with the hand-off,
gives the instance, master, location, group and clock net of every spare
cell. An ECO takes what it needs from the groups nearest to the change,
and only metal and via layers change:

#. A spare's inputs are disconnected from the tie net and connected to
   the new signals, and its output is connected to its loads.
#. A new register takes a spare flop. Its D carries the data, with any
   load condition and synchronous reset built in front of it from the
   group's gates. For a register that loads on a write, D = NOR2(reset,
   AOI22(write, data, INV(write), Q)) with Q = INV(QN), which is 2 INV,
   1 AOI22 and 1 NOR2 from one group. The flop's clock is the ungated
   root net of its domain, already balanced in the tree, and the flop is
   already in a chain, so neither changes.
#. A path that needs hold delay takes an HB4xp67 or HB2xp67, and a long
   wire takes the BUFx4.

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 must sit where release 1.1 stood at chip level. The sign-off's
frozen check compares the final layout with a reduced view of release
1.1's final layout: its die, rows and pins, and its ten SRAMs as placed
components, with no standard cells, nets or wiring.
``make release-pins`` builds release 1.1 from its commit c66c622 in a
clone and writes that view, signoff/release_1.1_pins_macros.def, with
flow/pins_macros_def.py, which finds the macros by their LEF class and
fails unless there are ten. The check keeps the ports, the placement of
the start's cells (the SRAMs), the pin shapes, the pin order and the
outline. The SRAMs are in the view because the check builds a netlist
from its start and cannot compare from one without cells. The hand-off's
LEF pin comparison reads the same file.

Verification
------------

The specification and a reference model come first. The reference model
is a cycle-level SystemVerilog model of the engine that the self-checking
top-level testbench uses as its scoreboard, and the testbench is written
from the specification, not from the RTL. Tag matching and the tracker
pipeline are the block's main job, so both were model-checked in Murphi
before the tracker's RTL was written; the models and what they found are
described in the protocol models document.

Release 2.0 adds its own tests, model and proof (see Release 2.0,
Verification of release 2.0).

ECO 1: record-kind mask
-----------------------

This section records how release 1.1 was made. Release 1.2 has RECORD_MASK
in its RTL, and the ECO's patches, scripts and make targets named below
stand at commit c66c622, from which release 1.1 is rebuilt.

Release 1.1 adds RECORD_MASK (see the interface specification, Record-kind
mask) as a functional ECO on the routed database of release 1.0, whose RTL,
constraints and flow scripts stay as they are. The RTL change lives in
eco/rtl.patch and touches three modules: the settings (the register and its
read-back), the record queue (each source's valid is narrowed by the mask
bit of the record's own kind, where the holding register loads, beside
CHECK_EN) and the top. The testbench change lives in eco/tb.patch. make
applies both to copies under build/eco/src.

The ECO is built from the 1.0 database in these steps, each a make target:

#. ``eco-synth``: the patched RTL through the block's own synthesis script.
#. ``eco-patch``: the changed points, found by proving the 1.0 synthesized
   netlist against the patched one at every register, clock-gate enable,
   SRAM input and port, with registers as cut points (a SAT sweep of one
   miter of all points, then one SAT call for each point that the sweep
   leaves). From each changed point the patched netlist's logic is walked
   back to nets that are proved equal to nets of the 1.0 routed netlist.
   A 1.0 net whose arrival at SS leaves too little time for the logic
   behind it is passed, and the walk goes further back. The copied logic is
   then synthesized again as a module of its own, for the arrival of each
   input and a required time at the changed points, and the 1.0 gates left
   without loads are removed. The change list, the cells added and removed
   and the nets to reroute are written before any layout run.
#. ``eco-layout``: an edit pass on a copy of the 1.0 final database applies
   the change list, places new cells beside the cells they meet with every
   other cell locked, stitches the mask flops into the chain at the nearest
   settings register (taking its clock leaf and scan enable), repairs
   setup and hold at SS, TT and FF with the flow's hold cells, and routes
   the changed nets incrementally. A repair pass then mends timing with the
   edit's own extracted parasitics. Each pass ends in the flow's fill, final
   report and GDS stages.
#. ``eco-frozen``: the cells added, removed, resized and moved, from the
   1.0 and ECO final DEFs, for the frozen check of the ECO's sign-off.

.. list-table::
   :header-rows: 1

   * - budget
     - figure
   * - new registers
     - 9 mask flops, scan flops in core_clk
   * - changed points
     - by proof: 58 (52 registers and 6 clock-gate enables)
   * - cells added and removed, derived before the layout
     - 433 added (424 gates, 9 scan flops), 227 removed, 1,220 nets to
       reroute; goals of the ECO's sign-off allow a fifth more for repair
   * - utilization
     - 53.1% to about 53.3%, inside the 1.0 outline
   * - scan
     - one chain grows by 9 flops and changes polarity
   * - hold cells
     - under 8% of standard-cell area, by cause as before

ECO 2: stop on first failure
----------------------------

This section records how release 1.3 was made. The head's RTL has
STOP_ON_FAIL, and ECO 2's patches, sign-off configuration, goals and make
targets named below stand at commit 25e2668, from which release 1.3 is
rebuilt. The scripts stay at the head for the next metal-only ECO (see
Metal-only ECOs at the head).

Release 1.3 adds STOP_ON_FAIL (CONTROL bit 1) and changes ID to
0xC7E0_0002 (see the interface specification, Stop on first failure). It
is the first metal-only ECO: it is made on release 1.2's routed database,
changes only metal and via layers, and takes every cell it needs from the
spare groups that release 1.2 placed. rtl/ and tb/ stayed release 1.2's, so
``make`` still rebuilt that database. The RTL change is eco2/rtl.patch,
the testbench and reference-model change eco2/tb.patch, and
``make eco2-sources`` applies both, in that order, to copies under
build/eco2/src. ``make eco2-synth`` synthesizes the patched copy with the
block's own script and constraints, and ``make eco2-function`` runs the
sign-off's design, bench, coverage and mutant checks on it with the
configuration alfreton_cte_eco2.

The change
~~~~~~~~~~

The patch touches three modules.

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - cte_regs
     - ID_VALUE 0xC7E0_0002. STOP_ON_FAIL is a new setting, loaded by a
       CONTROL write and cleared by the settings reset (cfg_rst_n brought
       into core_clk), like RECORD_MASK. CHECK_EN gains a clear term,
       stop_due, below the CONTROL write in priority. The read map
       returns STOP_ON_FAIL in bit 1 of CONTROL. The CONTROL write strobe
       goes out as control_write
   * - cte_record_queue
     - the trigger, check_en and stop_on_fail and any source_kept, and
       the pending stops, five registers in a line whose last stage is
       stop_due. control_write or the core reset clears the line
   * - alfreton_cte
     - the three new nets between them

The trigger uses source_kept, the source's valid narrowed by the mask,
and not the holding registers' load. A record is due when CHECK_EN and
its mask bit say it is written, whether it loads its holding register or
is dropped there, and the load also waits for the round-robin grant. So
the trigger sees exactly the records that the interface specification
calls due, and it adds no logic behind the grant.

Stop delay
~~~~~~~~~~

The records reach the queue at different ages after the flit they name,
because each source has its own pipeline. The ages are read from the RTL,
where each source gives its record's age to the queue with the record:

.. list-table::
   :header-rows: 1

   * - source
     - record
     - age
     - where it comes from
   * - tag tracker
     - TIMEOUT
     - 0
     - reported in the cycle that the expired tag is picked
   * - flit units
     - CRC_ERROR
     - 1
     - judged in the parsed stage, one cycle after the port register
   * - flit units
     - LOST_MESSAGE
     - 2, 3
     - one a cycle after the bad flit's own record, later behind further
       bad flits
   * - tag tracker
     - UNEXPECTED_TAG, EARLY, LATE, DUPLICATE_TAG
     - 3
     - response and request pipelines, cycle 3
   * - compare unit
     - DATA_MISMATCH, STORE_CORRUPT
     - 5
     - line valid (2), store read (3), compare (4), reduce (5)

If CHECK_EN cleared in the cycle after the trigger, a failure of an
earlier flit from a slower source would be lost. The review case G1 is
an S2M flit with wrong data followed by one with a bad CRC: the
CRC_ERROR is due 3 cycles before the DATA_MISMATCH. The stop therefore
waits one cycle more than the spread of the ages, 5, so D = 6: CHECK_EN
is 0 from cycle t + 6, and every record of the triggering flit and of
the flits before it is due by cycle t + 5. A TIMEOUT counts from its
report, so a timeout that triggers still lets the data check of the S2M
flit of the same cycle through. A LOST_MESSAGE held back by three or more
bad flits in a row is the one record that can be later than that, and
the specification says so.

A stop is pending in cycles t + 1 to t + 5, and the pending stops are a
delay line of D - 1 = 5 registers. Stage 1 loads the trigger, each stage
loads the one before it, and stage 5, high in cycle t + 5, clears
CHECK_EN at the end of that cycle. A
CONTROL write or a core reset clears every stage, so a write cancels a
stop triggered in its own cycle or in any of the five before, and the
last write stands. A stop triggered while another is pending runs down
the line behind it, which only clears an already cleared CHECK_EN.

A three-bit counter would need three registers instead of five, but also
an incrementer with a load and a cancel, about ten gates with the XOR2
that each group has only one of. Each stage of the line is one spare
flop and one two-input gate, D = NOR2(QN of the stage before, cancel),
and spare flops are the cheaper resource: 128 are placed against 64 XOR2.

A cfg reset clears CHECK_EN and STOP_ON_FAIL but leaves the line. A stop
still pending then has no effect, because CHECK_EN can only be set again
by a CONTROL write, which clears the line.

Spare cells
~~~~~~~~~~~

A metal-only ECO uses only the cells that are placed, so the patch is
written for what a group holds. Every register resets synchronously,
since the spare flops have no reset pin. No clock gate is added or moved.
Every spare clock gate keeps its enable tied high, because its two flops
share it: a flop behind a gate that opens only on a write keeps its
power-up value until then, and the sign-off's equivalence cannot pair it
(review row G2). A register that loads only on a write, STOP_ON_FAIL here,
therefore has its load and reset in front of D. With the flop's QN, Q is
INV(QN) and D = NOR2(reset, AOI22(write, data, INV(write), Q)), which is
2 INV, 1 AOI22 and 1 NOR2 from one group. The pending stops load every
cycle and need no load term.

.. list-table::
   :header-rows: 1

   * - logic
     - registers
     - gates by reasoning
   * - STOP_ON_FAIL with load and reset in D
     - 1
     - 4
   * - trigger over six sources with CHECK_EN and STOP_ON_FAIL
     -
     - 8 to 10
   * - pending stops with the cancel (CONTROL write or core reset)
     - 5
     - 7
   * - CHECK_EN's clear term
     -
     - 2
   * - read-back of bit 1, ID bits 0 and 1
     -
     - 3 to 6
   * - total
     - 6
     - 24 to 29

The six registers are spare flops of core_clk groups, STOP_ON_FAIL in a
group near the register block and the delay line in groups near the
record queue. Their clock and scan connections stay as placed, so the
clock tree and the chains do not change. The gates come from the groups'
INVx1, NAND2x1, NOR2x1, AOI22xp5, OAI22xp5 and XOR2xp5, with a BUFx4
where a wire is long and the HB4xp67 and HB2xp67 where a changed path
needs hold delay at TT or FF. The inputs that a used spare leaves free
stay on its group's tie nets.

The exact cells come from the patch derivation, not from this count. As
in ECO 1, the changed points are found by proving the 1.2 synthesized
netlist against the patched one, and the new logic is cut at nets proved
equal to 1.2 nets. It is then synthesized with the spare masters alone,
and each patch cell is given a free spare of its master near the pins it
connects. By reasoning the changed points are check_en, the six new
registers and access_rdata bits 0 and 1. Synthesized whole, the patched
RTL gives 44,344 cells and 10,756 registers (``make eco2-synth``)
against 43,770 and 10,750 for release 1.2 (``make synth``). The difference in gates comes from the synthesis
of the whole design and says nothing about the patch, whose size is
derived before the layout run.

The derivation found the changed points that reasoning gave, and wrote
the patch over 27 nets of release 1.2 as 42 cells. On the spares it takes
53 cells in 12 groups: 6 SDFHx1, 11 NAND2x1, 9 INVx1, 8 NOR2x1, 8
AOI22xp5, 6 OAI22xp5 and 5 BUFx4, a NOR2 or an inverter taking an AOI22,
an OAI22, a NAND2 or a NOR2 where a group has run out. Two BUFx4 drive
the long access_valid net and three drive spare gates' outputs whose
estimated slew at SS exceeds 150 ps. No hold cell is needed. 148 pins
change nets, and 99 nets (47 new, 32 of release 1.2 and 20 spare tie
nets) are the bound on the nets rerouted (runs/eco2_patch.rst, run ep2).

Layout
~~~~~~

No cell is added, removed, resized or moved, and fill stays. The wires
of every net whose pins change, the spare tie nets included, are
removed, and the changed nets are routed again by incremental global
routing and detailed routing. A moved input that kept its old wire would
short its new net to the tie net. Setup on the changed paths is met by
the choice of spares and, where needed, a spare BUFx4, and hold by the
groups' hold cells. No repair that adds or resizes a cell is run.

Signal wires use M1 to M7, and the layers that carry only power (V7, M8,
V8 and M9) keep every shape. The changed layers, which are the masks to
make again, are listed for the chip team from the ECO's layout.

The ECO has its own sign-off configuration, alfreton_cte_eco2, with the
block's locked limits. Its frozen start is release 1.2's final database,
and its goals are 0 cells added, removed, resized and moved and a bound
on the nets rerouted that is derived from the patch. The spares used are
counted by master by the project's spare-cell check against the spare
list.

After release 1.3
-----------------

ECO 2's RTL and testbench changes are part of rtl/ and tb/, so the head's
RTL is release 1.3's function written as ordinary RTL, and the next full
implementation starts from it. The function is unchanged, and
``make fold-proof`` shows it: the head's synthesized netlist is proved
against release 1.3's RTL (release 1.2's files with eco2/rtl.patch, taken
from commit 25e2668 by git), and release 1.3's synthesized netlist against
the head's RTL, each by the project's equivalence flow. A copy of the
head's RTL whose stop comes three cycles after its trigger must fail that
proof (``make fold-proof-bad-case``).

Until release 2.0, the head's ``make signoff`` signed off the head's own
layout with alfreton_cte.toml, whose frozen start is still release 1.1's
pins, pin order, outline and SRAM places. The spare groups stay in the
layout, so a later release can again be made in metal alone.

On the first layout after release 1.3 the spare clock gates, hung on the
built tree as release 1.2 does, put twelve gates on one net above the
leaves and missed the 80 ps skew limit (97.2 ps at SS). The flow then
gave the gates to the tree builder as sinks again, which cost about
20 ps of insertion and brought the hold cells to 7.88% of the area, and
the post-route ECO stage took a second round for the slew limit
(runs/fold.rst). Release 2.0 removes the spare gates, and with them the
flow's choice between the two arrangements (see Spare flops).

Metal-only ECOs at the head
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scripts that made ECO 2 stay at the head, named for any ECO. An ECO
is given as an RTL change, ECO_RTL_PATCH (and ECO_TB_PATCH for the
testbench), against the RTL that built the final layout, and as a
sign-off configuration, ECO_CONFIG, with its frozen start and goals like
ECO 2's. The patch is timed at the period and with the mode constraints
of the grade being built, GRADE (1200 by default, at 833 ps, or 941).
The net timing that the patch derivation reads records its period, and
the cut stops when that is not the grade's. The spare flops of the
core_clk groups are found by the root of their clock. The steps are
those of ECO 2:

.. list-table::
   :header-rows: 1

   * - target
     - step
   * - ``eco-sources``, ``eco-synth``
     - patched copies under build/eco/src, and their synthesis
   * - ``eco-function``
     - design, bench, coverage and mutants of the copies
   * - ``eco-patch``
     - changed points by proof, the patch over nets of the final layout,
       its cells on spares, the change list and its proof
   * - ``eco-layout``
     - connect, unwire and route on a copy of the final database, then
       the final report and GDS as the flow variant eco
   * - ``eco-layers``
     - the changed layers against the final layout
   * - ``signoff-eco``, ``hand-off-eco``
     - the ECO's sign-off with its own checks, and its hand-off views

The connect stage and the changed-layers list have bad cases that need
only the final layout (``eco-connect-bad-case``,
``eco-layers-bad-cases``), and ``eco-grade-bad-case`` gives the cut net
timing taken at 1,000 ps, which it must refuse. The patch proof's bad
case and the spare
check's bad cases on used and free spares need an ECO's change list and
layout. tests/cases/eco_dry_run.patch is such an ECO, for the scripts
alone: ID 0xC7E0_0003 and one more pending-stop stage, which no release
carries. ``make eco-bad-cases`` runs every bad case of the scripts on
it. On the head's layout at 0.941 ns the dry run took 15 spares in 4
groups and rerouted 35 nets with no cell changed (runs/fold.rst). At 833
ps, on a layout with the gate-less groups (runs/spare_clocking.rst), it
gave these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - dry-run ECO at 833 ps
   * - spares used
     - 19 in 6 groups (run sc4)
   * - cells added, removed, resized and moved
     - 0
   * - nets rerouted
     - 45, with 0 routing violations
   * - changed layers
     - M1 to M7 and V1 to V6
   * - patch proof
     - PASS
   * - ``make eco-bad-cases``
     - 6 of 6 steps pass (run sc5)

Trial at 1.2 GHz
~~~~~~~~~~~~~~~~

A faster speed grade would run core_clk at 1.2 GHz. ``make trial`` places
the head's RTL at other periods, given on the command line
(TRIAL_CORE_PERIOD and TRIAL_CAP_PERIOD in ps), from run-time copies of
the constraints in build/trial, and reports setup at SS and hold at TT
and FF on the placed database, the worst paths with a cause each, and the
failing endpoints by unit. The trial predates the grade's own
constraint files (see Release 2.0). The copies keep cap_clk at exactly
twice core_clk, because with periods that are not a multiple of each
other the timer finds no common period and times the crossings between
the two clocks against a window of a few picoseconds.

At 833 ps (runs/trial_1_2ghz.rst, run tr1) the placement misses setup by
34 ps on 14 endpoints: 13 in the DRAM model's one-cycle update loop, from
the bank select through the bus compare to bus_count, and 1 into the tag
SRAM's write data. The first needs the compare restructured and the bank
select moved a cycle earlier with a bypass, one more cycle of record
latency (12 of 14), and the second sizing or Vt.

Release 2.0 moved the select a cycle earlier with a bypass inside the
existing stages, so it added no cycle (see Pipeline).

Release 2.0
-----------

Release 2.0 runs core_clk at 1200 MHz with release 1.3's function and
with its ports, pins, pin order, outline and SRAM places, so the chip
team can place it where release 1.1 stood. It is one new layout of the
head's RTL, built and closed at 0.833 ns and signed off at both grades.
Three changes make it fit. The DRAM model selects the request's bank a
cycle early (see Pipeline), the spare flops are clocked from the ungated
root of their domain with no spare clock gate (see Spare flops), and the
record queue forms its drop counters for each count of drops, which
keeps the ECO margin (see Units and ECO setup margin).
Each grade's clocks and budgets, with what they leave inside the block,
are in Clocks and modes and Timing budgets.

Function and latency
~~~~~~~~~~~~~~~~~~~~

Everything that the ports and registers show stays as the interface
specification gives it, cycle for cycle, except the cycle in which a
record leaves the result port, which may move within 14 cycles. ECO 2's
stop counts from the cycle in which a record is due, so no record kind
may change its age when due, and keeping their spread is not enough
(review row H2). No kind's age changes in release 2.0, so the stop delay
stays D = 6. Had a stage been needed, it would have gone after the
holding registers, where it moves only the leave time, with the queue's
drop age lowered to match.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0625 GHz
     - 1200 MHz
   * - stages added since release 1.3
     - none
     - none
   * - largest record latency
     - 11 cycles
     - 11 cycles
   * - record latency limit
     - 14 cycles
     - 14 cycles

Both grades reach the later of the 10 or 11 cycles after the completing
flit that the stage table gives. The select adds 57 registers to the
DRAM model, the three 14-bit countdowns and the 15-bit sum of tRP and
the precharge countdown.

Constraints and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

Constraints are kept by mode and grade. A grade file sets the figures
that differ between the grades (the core_clk and cap_clk periods,
cap_clk's setup uncertainty and the one-period bound of the crossings
and reset pins), and every mode file of that grade sources it.

.. list-table::
   :header-rows: 1

   * - file
     - 1.0625 GHz
     - 1200 MHz
   * - grade
     - constraints/grade_941.sdc
     - constraints/grade_1200.sdc
   * - func mode
     - constraints/func.sdc
     - constraints/func_1200.sdc
   * - shift mode
     - constraints/shift.sdc
     - constraints/shift_1200.sdc
   * - flow, both modes
     - constraints/flow.sdc
     - constraints/flow_1200.sdc
   * - design file
     - design.json
     - design_1200.json
   * - sign-off configuration
     - signoff/alfreton_cte.toml
     - signoff/alfreton_cte_1200.toml
   * - locked limits
     - signoff/alfreton_cte.limits.toml
     - signoff/alfreton_cte_1200.limits.toml

The layout is built with flow_1200.sdc. Each design file gives its
grade's periods, so the testbench runs at that period, and the locked
testbench must pass unchanged at both. The two configurations sign off
the same layout, each with its own grade's constraints, and
``make signoff`` builds the layout at 1200 MHz and runs both side by
side. At 0.941 ns every setup path of that layout has at least 100 ps
more than at 0.833 ns and every hold check is the same, so the second
sign-off mainly guards the hand-off of both grades' constraints.
Metal-only ECOs of release 2.0 are signed off at both grades, and the
dry-run ECO on the 2.0 layout is timed at 0.833 ns. Release 1.3 stays
buildable at its commit.

.. list-table::
   :header-rows: 1

   * - budget at 1200 MHz
     - figure
   * - setup at SS, func
     - WNS at least 0 after routing with the post-route ECO stage, and
       no worse than -10 ps at placement
   * - ECO margin at SS
     - about 50 ps on the registers that metal-only ECOs change
   * - hold cells
     - under 8% of the standard-cell area, planned at most 7.0%
   * - insertion and skew at SS
     - at most 350 and 80 ps, planned about 230 ps and under 60 ps
   * - SLVT
     - at most 35% of cells
   * - IR drop
     - under 2.5% per rail at 4.52 mW per SRAM
   * - cells
     - within the locked ceiling of 100,000

Clock trees and hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs sc1 and sc2 (runs/spare_clocking.rst) build the clock trees and the
first hold repair of the same RTL twice, with run-time constraints at 833
and 1,666 ps: sc1 at 827c334 with a spare clock gate in every group
among the tree builder's sinks, and sc2 at 2a3315b with the gate-less
groups. The figures are from the tree stage, with parasitics estimated
from placement.

.. list-table::
   :header-rows: 1

   * - figure at the tree stage
     - sc1, spare gates among the sinks
     - sc2, no spare gate
   * - spare cells
     - 1,024
     - 960
   * - insertion and skew, func SS (ps)
     - 261.0, 55.2
     - 224.4, 52.9
   * - insertion and skew, func FF (ps)
     - 169.3, 44.3
     - 149.8, 41.4
   * - hold cells, share of functional area
     - 5,884, 5.75%
     - 4,869, 4.87%
   * - hold cells on cross-domain, SRAM, scan and port paths
     - 4, 567, 1,157, 4,127
     - 2, 484, 902, 3,388

Without the gate in the spare flops' branches the builder no longer
balances the whole tree about one gate late. Insertion at SS falls by
36.6 ps, skew stays about the same, and the port paths, whose hold delay
is set by the insertion delay at the port registers, give up 739 of the
1,015 hold cells saved. The gate's delay has thus left the balance, and
the hold budget needs no fallback: it stays under 8%, planned at most
7.0%.

On the release 2.0 layout (v13, see below) the hold cells take 566.67
um2 of a functional standard-cell area of 8,617 um2, 6.58% (6,954 cells,
6.62% with the idle spare hold cells), against 6.72% in release 1.3.
That leaves a later ECO about 36 um2 of hold cells, some 350 HB4xp67,
before the 7.0% aim, and about 123 um2 before the 8% limit. Insertion at
SS in func mode is 220.0 ps with 44.2 ps of skew, against 229.2 ps and
62.8 ps in release 1.3. The core_clk port registers, though, are
clocked at a mean of 200.6 ps at SS, as in release 1.3 (200.3 ps), so
the final layout does not keep the tree stage's 36 ps at the port
registers, and why its port hold cells still fell by 231 was not
traced.

Layout of release 2.0
~~~~~~~~~~~~~~~~~~~~~

The layout of release 2.0 is v13, built from the RTL with the record
queue change and the committed constraints (``make final THREADS=8``,
about 3 minutes from placement to the final stage). Two scan-stitch
faults came first: on v11 a synchronizer's first stage fed a lockup
latch, which the crossing check failed, and on v12 the fix left chains
of 683 to 685 flops, which the floorplan check failed. Each first stage
now joins the chain of the flop that it feeds and trades places with the
nearest ordinary flop there (runs/layout_1200.rst). The figures below
are the flow's, the quick timing of ``make final-timing`` and the own
checks (run oc12).

.. list-table::
   :header-rows: 1

   * - figure
     - layout v13
   * - cells and registers after synthesis
     - 44,554 and 10,813
   * - global routing overflow, detailed routing violations
     - 95 and 0
   * - post-route ECO stage
     - setup +10.4 ps and hold -16.1 ps after routing, then one round
       (47 cells added, 8 resized, 96 nets) to setup +10.8 ps and hold
       +10.0 ps
   * - utilization
     - 53.69% at the floorplan, 54.32% with the spares, 65.05% in the
       layout
   * - SLVT
     - 9.4% of functional cells
   * - insertion and skew, func SS, TT and FF (ps)
     - 220.0 and 44.2, 170.1 and 39.1, 143.3 and 39.5
   * - insertion and skew, shift SS (ps)
     - 240.7, 44.3
   * - hold cells by cause (functional share)
     - port 4,951 (5.10%), scan 1,350 (0.94%), SRAM 612 (0.51%),
       register 32, cross-domain 8, untimed 1; 6,954 cells, 6.58%
   * - spare-cell check
     - PASS, 960 cells, tie fan-out at most 12
   * - dry-run ECO at 0.833 ns (runs dr4, dr5)
     - 19 spares in 6 groups, 47 nets routed with 0 violations, M1 to
       M7; +83.1 ps of setup through the changed nets; bad cases 6 of 6

Quick timing of layout v13, WNS in ps (shift setup is the worst of the
three corners):

.. list-table::
   :header-rows: 1

   * - mode, grade
     - setup SS, TT, FF
     - hold SS, TT, FF
   * - func, 1200 MHz
     - +15.4, +182.9, +244.6
     - +23.8, +16.6, +11.5
   * - shift, 1200 MHz
     - +743.9
     - +23.5, +14.9, +8.7
   * - func, 1.0625 GHz
     - +123.4, +290.9, +352.6
     - +23.8, +16.6, +11.5
   * - shift, 1.0625 GHz
     - +851.9
     - +23.5, +14.9, +8.7

Verification of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked testbench stays as it was at the fold, and tests of the new
select go into files of their own. The runs named below are in the run
records in runs/.

.. list-table::
   :header-rows: 1

   * - target
     - what it covers
     - run and result
   * - ``make grade-tests``
     - tb/cte_grade_tb.sv at both grades: T_CL and BASE_LAT written
       while column countdowns run, a cfg reset with timings other than
       the defaults, responses two and three cycles behind their request,
       120 named same-bank bypass cases of the select, and the Murphi
       model's counterexamples as the named cases of select_traces.
       late_without_timeout checks exact late judgement with TIMEOUT at
       0. Responses from 1 to 200,000 cycles past hi must give LATE, with
       the cycles outside stopping at 65,535, and windows are judged
       exactly after the core's cycle count has wrapped.
       countdown_in_flight is for the in-flight max() rule. It writes
       T_WR, BASE_LAT, T_CL or T_RP while a group of requests, swept
       through the register access, writes the countdowns that the
       setting reaches, and it accepts the windows seen only when the old
       or the new value, term by term and countdown by countdown, gives
       them. No countdown may therefore fall below the value that it
       had. The select's unit
       bench (tb/cte_dram_select_tb.sv, ``make dram-select-unit``) adds
       the two counterexamples that the ports cannot reach, a one-cycle
       core reset and a T_RP change between a conflict's request and
       update cycles, and sweeps the same four setting changes over every
       cycle around the request
     - gt9: 16 of 16 runs pass at 0.833 and 0.941 ns, and the unit bench
       6 of 6 cases (runs/grade_tests.rst)
   * - ``make grade-tests-bad-case``
     - the same tests on seven broken selects (tests/cases/dram_*.patch:
       no bypass, no decrement for the cycle between, a decremented
       bypass, a bypass without stage_valid, no open-row forwarding, the
       stage kept across a reset, T_RP of the request cycle in the
       ACT-spacing compare alone), the other two max() compares on a
       newer copy of their setting, and release 2.0's tracker with its
       16-bit offset, which they must reject
     - gt10: the tracker and the three compares are rejected at both
       grades and each compare by the unit bench as well; of the select's
       faults the five that the ports can reach are rejected at both
       grades, the reset one by the unit bench alone (gt6, gt7)
   * - ``make model``
     - the Murphi model of the DRAM select (protocol models document,
       DRAM select model) beside the two protocol models.
       ``make -C model model-fault`` runs the broken variants of all
       three, each of which must give its own error
     - md3: dram_select 490,392 states in 103 s with no error (the two
       protocol models passed in md1 and are unchanged). md4: 16 of 16
       variants, seven of them the select's, report their own error
       (runs/dram_select_model.rst)
   * - ``make proof-record-queue``
     - the record queue with the drop counters formed for each count,
       proved equal to the queue before the change (2a3315b) from a start
       of zeros with both clocks free
       (tests/proofs/record_queue_miter.sv). ``make
       proof-bad-record-queue`` gives a queue that reports a drop count
       over 7 as 6, which must give a counterexample
     - pr2: proved by ABC's dprove in about 5 s, and the bad case gives
       its counterexample (runs/ecomargin_1200.rst)
   * - ``make proofs``
     - the DRAM model's reset proofs, the closed-bank check written for
       the request-cycle select, and proof-select: the new model proved
       against release 1.3's (tests/proofs/dram_select_miter.sv, with
       tests/proofs/cte_dram_model_previous.sv) by one induction step
       with invariants on the select registers. Each proof has a bad
       case, and a time-out of 900 s fails
     - pr7: every target passes in 863 s, proof-select proved in 241 s
       on the full model (32 banks, 14-bit countdowns)
       (runs/dram_select_proof.rst)
   * - ``make signoff``
     - the layout at 1200 MHz, signed off by both configurations, with
       the locked testbench at each grade's period
     - sg7 and sg8 on layout v13: SIGNOFF PASS alfreton_cte_1200 and
       alfreton_cte, 29 checks passed each, with the locked testbench 18
       of 18 at each grade (runs/layout_1200.rst)

Release 2.1
-----------

Release 2.1 mends two faults of release 2.0 in the RTL and is a new
layout of the mended design at 1200 MHz, with release 2.0's pins,
outline, SRAM places, constraints and flow. It is commit fa60e08, signed
off at both grades by its release run f14 with every own check passing
(below). No stage
is added and no record age changes, so the record latency stays at most
11 core cycles at both grades and ECO 2's stop delay stays 6.

The tag tracker judges latency exactly with timeouts off (see Memories
and tag state above). Release 2.0 kept the two upper bits of a 16-bit
start stamp in flops and took the offset in 16 bits, which is exact only
while a timeout bounds a tag's life. The epochs cost 384 flops in place
of 256, with their step logic and a third read mux, about 102 um2 of
synthesis area.

In the DRAM model each max() compares with the copy of a setting that
its value is built from (Pipeline, above). Release 2.0's MemWr hit
compared with T_WR of the update cycle and wrote from wr_m1, its MemRd
hit compared with base_cl and wrote from lo_ccd_m1, and its conflict
compared with T_RP of the request cycle and wrote from rp_rrd_m1, each
a cycle older. The compare then picked the request's own term when the
setting rose, and the older, smaller value was written. The mends add
one register level, base_cl_late (11 flops).

The layout is v15 (commit 2b7f4f4's RTL, ``make final THREADS=8``, 3
minutes). Its netlist fills the frozen outline to 54.26% at the
floorplan, against 53.69% for release 2.0's: the third flop of each tag
cannot go into the tracker SRAM, whose word is full (runs/release_2_1.rst).
The own floorplan check now follows a scan stitch through up to 16 buffers and
inverters, since v15's repair put one SI behind seven.

.. list-table::
   :header-rows: 1

   * - figure
     - layout v15
   * - cells and registers after synthesis
     - 45,055 and 10,955 (45,045 cells in the sign-off's count)
   * - global routing overflow, detailed routing violations
     - 66 and 0
   * - utilization
     - 54.26% at the floorplan, 54.89% with the spares, 65.62% in the
       layout
   * - setup func SS, TT, FF at 0.833 ns and 0.941 ns (ps)
     - +28.8, +180.0, +240.0 and +136.8, +288.0, +323.3
   * - hold SS, TT, FF (ps), both modes and grades
     - +26.1, +15.3, +7.7
   * - insertion and skew, func SS (ps)
     - 212.4 and 37.5, with the core_clk port registers at a mean of
       191.3
   * - hold cells by cause (functional share)
     - port 4,713 (4.76%), scan 1,520 (1.03%), SRAM 548 (0.42%),
       register 104, cross-domain 9, untimed 1; 6,895 cells, 6.28%
   * - SLVT
     - 8.2% of functional cells
   * - ECO margin at 0.833 ns SS
     - holding 67.3, settings 79.1, counters 70.7 ps

The worst setup path at 0.833 ns is the request cycle's precharge term
of a conflict (u_regs.t_ras[0] to stage_rp_act_to_pre_m1[8]).

.. list-table::
   :header-rows: 1

   * - target
     - run and result
   * - ``make grade-tests`` with late_without_timeout and
       countdown_in_flight, and the select's unit bench
     - gt9: 16 of 16 runs at both grades, unit bench 6 of 6 cases
   * - ``make grade-tests-bad-case`` with release 2.0's tracker and
       three compares
     - gt10: 11 of 11 entries rejected at both grades, the unit bench's
       6 of 6
   * - ``make proofs``, proof-select against release 1.3's model with
       the same mends
     - pr9: every target passes in 13 minutes, proof-select proved in
       223 s
   * - ``make model``, the select model with a third copy of T_RP
     - md3: no error in 490,392 states; md4: 16 of 16 variants
   * - ``make signoff`` on v15
     - sg9 and sg10: SIGNOFF PASS alfreton_cte_1200 and alfreton_cte,
       29 passed each; release run f14 at commit fa60e08: SIGNOFF PASS
       at both grades, own checks 7 of 7 (runs/release_2_1.rst)

