Alfreton-CTE interface
======================

Alfreton-CTE watches the two flit streams of one CXL.mem port between the
link layer and the rest of the tester. It never stalls the streams and
never changes them. It writes a 128-bit record to capture memory for every
failure that it sees, and software sets it up and reads its counters
through a small register port. This document gives everything that is
visible at the block's pins, exactly enough to build a testbench from.
The design that implements it is described in the plan.

All times are in core_clk cycles unless a unit is given. A "cycle" of a
flit is the core_clk rising edge at which the block samples it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - core_clk
     - in
     - 1
     -
     - the grade's core clock (see Speed grades), everything but the
       two ports below
   * - cap_clk
     - in
     - 1
     -
     - half of core_clk, same source, rising edges aligned with every
       second core_clk rising edge at the pins
   * - cfg_clk
     - in
     - 1
     -
     - 100 MHz, asynchronous to the others
   * - scan_clk
     - in
     - 1
     -
     - 100 MHz, shift mode only
   * - core_rst_n
     - in
     - 1
     - async
     - core domain reset, active low
   * - cap_rst_n
     - in
     - 1
     - async
     - result port reset, active low
   * - cfg_rst_n
     - in
     - 1
     - async
     - register port and settings reset, active low
   * - m2s_valid
     - in
     - 1
     - core_clk
     - an M2S flit is on m2s_flit in this cycle
   * - m2s_flit
     - in
     - 544
     - core_clk
     - M2S flit, byte i on bits 8i+7 to 8i
   * - s2m_valid
     - in
     - 1
     - core_clk
     - an S2M flit is on s2m_flit in this cycle
   * - s2m_flit
     - in
     - 544
     - core_clk
     - S2M flit, same layout
   * - res_valid
     - out
     - 1
     - cap_clk
     - res_record holds a record
   * - res_record
     - out
     - 128
     - cap_clk
     - result record
   * - res_ready
     - in
     - 1
     - cap_clk
     - capture memory takes the record in this cycle
   * - reg_req
     - in
     - 1
     - cfg_clk
     - four-phase request
   * - reg_write
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 8
     - cfg_clk
     - register word address
   * - reg_wdata
     - in
     - 32
     - cfg_clk
     - write data
   * - reg_ack
     - out
     - 1
     - cfg_clk
     - four-phase acknowledge
   * - reg_rdata
     - out
     - 32
     - cfg_clk
     - read data, valid while reg_ack is high
   * - scan_mode
     - in
     - 1
     - static
     - 0 in functional mode, 1 in shift mode
   * - scan_en
     - in
     - 1
     - scan_clk
     - 0 in functional mode, 1 while shifting
   * - scan_in
     - in
     - 16
     - scan_clk
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - scan chain outputs

In functional mode scan_mode and scan_en must be 0 and scan_clk may be
stopped. Both flit buses are valid-only: a flit is taken in every core_clk
cycle in which its valid is high, and there is no back-pressure.

Speed grades
~~~~~~~~~~~~

The block comes in two speed grades, which differ only in their clocks.
Releases 1.0 to 1.3 have the 1.0625 GHz grade, and release 2.0 is one
block signed off at both. Everything at the ports and registers is the same at both, cycle for
cycle, except the cycle in which a record leaves the result port, which
may differ within the latency limit (see Latency and drops). The
uncertainties are those that the block is signed off with, for setup and
for hold.

.. list-table::
   :header-rows: 1

   * - clock
     - 1.0625 GHz
     - 1200 MHz
   * - core_clk period
     - 0.941 ns
     - 0.833 ns
   * - cap_clk period
     - 1.882 ns
     - 1.666 ns
   * - cfg_clk period
     - 10 ns
     - 10 ns
   * - scan_clk period
     - 10 ns
     - 10 ns
   * - setup uncertainty, core_clk
     - 30 ps
     - 30 ps
   * - setup uncertainty, cap_clk
     - 56.5 ps
     - 50 ps
   * - setup uncertainty, cfg_clk and scan_clk
     - 300 ps
     - 300 ps
   * - hold uncertainty, every clock
     - 10 ps
     - 10 ps

cap_clk's period is exactly twice core_clk's at each grade.

Flit format
-----------

A flit is 68 bytes. Byte i of a flit is bits 8i+7 to 8i of the bus, and
multi-byte fields are little-endian (the lowest byte first).

.. list-table::
   :header-rows: 1

   * - bytes
     - content
   * - 0 and 1
     - flit header
   * - 2 to 17
     - slot 0
   * - 18 to 33
     - slot 1
   * - 34 to 49
     - slot 2
   * - 50 to 65
     - slot 3
   * - 66 and 67
     - CRC-16 over bytes 0 to 65

The flit header is bits 15 to 0 of the flit:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - all_data
     - 0 for a protocol flit, 1 for an all-data flit
   * - 1
     - has_header
     - protocol flit only: slot 0 holds a message header
   * - 4 to 2
     - chunks
     - number of data chunks in this flit (0 to 3 in a protocol flit, 0 to
       4 in an all-data flit)
   * - 8 to 5
     - owed
     - number of data chunks that messages whose headers came in earlier
       flits still owe at the start of this flit (0 to 8)
   * - 15 to 9
     - reserved
     - sent as 0, ignored

In a protocol flit the data chunks fill slots 1, 2 and 3 in that order,
and in an all-data flit slots 0 to 3. Unused slots are ignored. A data
chunk is 16 bytes, and a line is four chunks. Chunk k of a line holds the
line's bytes 16k to 16k+15, and line byte b is bits 8b+7 to 8b of the
512-bit line.

Data chunks belong, in order, to the oldest message that still owes data.
Within a protocol flit the chunks that earlier messages owe come first;
the message whose header is in slot 0 of the same flit takes the chunks
after them. A sender starts a message with data only while at most one
earlier message still owes data, so owed never exceeds 8 and each
direction carries at most one message header per flit.

A sender that starts a message with data while two messages still owe
data breaks that rule. The engine then judges the message's header, but
its data is not tracked, and which message later chunks go to is not
defined.

An all-data flit with has_header set has it ignored. A flit with chunks
out of range (over 3 in a protocol flit, over 4 in an all-data flit) or
owed over 8 is treated as a flit with a bad CRC.

Message header
~~~~~~~~~~~~~~

A message header fills slot 0 of a protocol flit:

.. list-table::
   :header-rows: 1

   * - slot bits
     - field
     - meaning
   * - 7 to 0
     - opcode
     - 1 MemRd, 2 MemWr (M2S); 3 MemData, 4 Cmp (S2M)
   * - 14 to 8
     - tag
     - 0 to 127
   * - 15
     - reserved
     - ignored
   * - 49 to 16
     - addr
     - line address (byte address bits 39 to 6), M2S only
   * - 127 to 50
     - reserved
     - ignored

MemWr and MemData carry four data chunks, MemRd and Cmp none. A header
whose opcode does not belong to its direction, or is unknown, is
discarded and counted in PROTOCOL_ERRORS. It carries no data.

CRC
~~~

The CRC is CRC-16 with the polynomial x^16 + x^12 + x^5 + 1 (0x1021),
an initial value of 0xFFFF and no final inversion. The 528 bits of
bytes 0 to 65 enter one at a time, flit bit 0 first and bit 527 last.
For each bit d the register c becomes ``(c << 1) & 0xFFFF`` and, when
``d ^ c[15]`` was 1, is then XORed with 0x1021. Bit i of the result is
flit bit 528 + i. The same CRC over the 512 bits of a line, line bit 0
first, is the line CRC that the expected-data store keeps.

A flit whose CRC does not match is a bad flit. Its contents are not used
at all.

Message rules
-------------

The block follows the messages in the order of their header flits and
predicts a completion window for every request.

Requests (M2S)
~~~~~~~~~~~~~~

A MemRd or MemWr makes its tag outstanding with a latency window
``[lo, hi]`` from the DRAM model (below). Latency is counted from the
request's header flit to the response's header flit.

A request whose tag is already outstanding gives a DUPLICATE_TAG record.
The new request then replaces the old one, which is no longer tracked.

A MemWr's line goes into the expected-data store when its fourth chunk
arrives. The store keeps 128 lines, indexed by line address bits 6 to 0.
Each MemWr replaces the line at its index, whatever was there. The
store keeps the line, its address and its line CRC, and marks the index
valid.

Responses (S2M)
~~~~~~~~~~~~~~~

A response is matched to an outstanding request of its tag. A MemData
must answer a MemRd and a Cmp a MemWr. A response whose tag is not
outstanding, or whose tag is outstanding for the other kind of request,
gives an UNEXPECTED_TAG record. A matched response ends the request, so
the tag is free again; an unexpected one changes nothing.

For a matched response with latency L (response header cycle minus
request header cycle):

- a MemData with L < lo gives an EARLY record, and one with L > hi a LATE
  record;
- a Cmp with L > hi gives a LATE record, and is never early.

When a MemData's fourth chunk arrives, its line is compared with the
expected line. If the store's index for the request's address is valid
and holds that line address, the expected line is the stored one, and its
stored line CRC must match the stored data: otherwise the record is
STORE_CORRUPT and no data comparison is made. In every other case the
expected line is the pattern for the address. A line that differs from
its expected line in any byte gives a DATA_MISMATCH record. A MemData
that was unexpected, or whose data was lost, has no data check.

Ordering and collisions
~~~~~~~~~~~~~~~~~~~~~~~

These cases meet on one tag, line, bank or resource. The outcome is given
for each, or the order is stated to be free.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests to one bank in consecutive cycles
     - the second sees the bank state that the first left (open row and
       timers), and any request sees the rank state that the one before it
       left
   * - response header in the same cycle as, or one cycle after, its
       request's header
     - too early to be matched: UNEXPECTED_TAG, and the request stays
       outstanding. From two cycles after the request on, it is matched
   * - request for a tag that a response frees in the same cycle
     - the response frees the old request first, so no DUPLICATE_TAG, and
       the new request is outstanding
   * - duplicate tag
     - DUPLICATE_TAG, the newer request replaces the older
   * - response after its tag's timeout was reported
     - UNEXPECTED_TAG while no newer request uses the tag. Once the host
       has sent a newer request with that tag, the late response is
       matched to it and judged against its window and address, and the
       newer request's own response gives UNEXPECTED_TAG. The tester must
       not reuse a timed-out tag while the module may still answer it
   * - response whose header comes at most two cycles before the cycle in
       which its tag's timeout is reported
     - TIMEOUT, then UNEXPECTED_TAG for the response. A response that
       comes earlier is judged, and its request is not reported
   * - request whose header comes in the cycle in which the older request
       of its tag is reported as timed out, or in the three cycles before
     - TIMEOUT for the older request, no DUPLICATE_TAG, and the new
       request is outstanding. A request that comes earlier gives
       DUPLICATE_TAG, and the older request is never reported
   * - response one cycle after a request of its tag while an older
       request of that tag is outstanding
     - UNEXPECTED_TAG for the response and DUPLICATE_TAG for the new
       request, which stays outstanding
   * - a MemRd and a MemWr of one line in flight together
     - must be avoided by the tester. If a MemWr's fourth chunk arrives
       within 4 cycles before, or at any time after, the S2M flit that
       completes a MemData of the same line, the order is free: the line is
       checked against either the old or the new content. Earlier writes
       are always seen
   * - a write to a store index that holds another line (eviction)
     - the new line replaces it. A later read of the old line is checked
       against the pattern, and its DATA_MISMATCH record names the line
       that held the index
   * - store read and write of one index in one cycle
     - as for a MemRd and MemWr of one line above
   * - several records in one cycle
     - each source has a holding register. The queue takes the waiting
       sources in round-robin order, one per cycle. A record whose holding
       register is still full is dropped and counted
   * - record queue full
     - records wait in their holding registers, and further records from
       that source are dropped and counted

Timeouts
~~~~~~~~

Each outstanding tag has an age of 0 to 3. A tick comes every P cycles,
where P is TIMEOUT/2 (TIMEOUT bits 13 to 1, at least 1), and advances the
age of every outstanding tag. A request's age starts at 0 in the fourth
cycle after its header. A tag that reaches age 3 has expired, and is
reported at the earliest in the cycle after that tick. Expired tags are
reported one per cycle, lowest tag first, each with a TIMEOUT record, and
are then free. A request that waits behind no other expired tag is
therefore reported between 2P + 5 and 3P + 4 cycles after its header.
When P is 128 or more, the wait behind other expired tags is at most 127
cycles; with a smaller P it has no bound while unanswered requests keep
expiring. A write to TIMEOUT keeps every age, and the next tick comes at
most the new P cycles after it. TIMEOUT = 0 turns timeouts off, and the
ages stay as they are while it is 0.

Latency is judged exactly for any response whose header comes more than
two cycles before its tag's timeout is reported. TIMEOUT is 14 bits, so
this holds up to about 24,600 cycles (23 us at 1.0625 GHz, 20 us at
1200 MHz).

Lost messages and resynchronisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bad flit gives a CRC_ERROR record for its direction, and ends every
message of that direction that still owes data: each gives one
LOST_MESSAGE record, oldest first, one per cycle. The message whose
header may have been in the bad flit is unknown and gives nothing.

After a bad flit, and after the core domain leaves reset, the flit unit
does not know which messages own the next chunks. It takes owed from the
next good flit and discards that many data chunks, starting with that
flit's first chunk, before it assigns chunks to messages again. A MemData
header that arrives in that state is judged as usual and its data is
checked once it arrives.

A lost MemWr leaves the store unchanged, so when the module did take its
data, every later read of the line gives DATA_MISMATCH until the line is
written again. A lost MemData's request has already been judged by its
header and is no longer outstanding. A response whose header is in a bad
flit leaves its request outstanding, so the request times out, and a
request that uses the tag again before that gives DUPLICATE_TAG.

DRAM model
----------

The model predicts, for each request, the window ``[lo, hi]`` of its
response latency. It keeps, for each bank, an open flag, the open row and
three countdowns (until an ACT, a column command and a precharge are
allowed), and for the rank a data-bus countdown and an ACT-spacing
countdown. Every countdown drops by one each cycle and stops at 0, and
holds 14 bits (it stops at 16,383).

The bank is ``((addr >> BANK_LSB) & 31) mod NUM_BANKS`` and the row is
``(addr >> ROW_LSB) & 0x3FFFF``. NUM_BANKS is a build parameter (32 in
this build; see the plan).

For a request at cycle t to bank b, with countdowns read as they stand
in that cycle (after the previous request's update):

.. list-table::
   :header-rows: 1

   * - bank state
     - column command at
     - ACT at
   * - open, same row (hit)
     - ``c = col[b]``
     - none
   * - closed (miss)
     - ``c = act[b] + T_RCD``
     - ``a = act[b]``
   * - open, other row (conflict)
     - ``c = pre[b] + T_RP + T_RCD``
     - ``a = pre[b] + T_RP``

Then ``lo = BASE_LAT + c + T_CL``. The start of the window depends on the
bank's own countdowns alone, because the module may serve requests to
other banks in any order. Waits for shared resources only widen the
window's end:

- ``wbus = max(bus - lo, 0)`` for a MemRd, 0 for a MemWr;
- ``wact = max(actsp - a, 0)`` when the request needs an ACT, else 0;
- ``hi = lo + min(SLACK + wbus + wact + T_RFC, 16383)``, so the window is
  at most 16,383 cycles wide.

T_RFC is added to every window because the link does not show when the
module refreshes. The bank and the rank are then updated in the same
cycle, so the next request sees them:

- every request: ``open[b] = 1``, ``row[b] = row``, ``col[b] = c + T_CCD``;
- with an ACT: ``act[b] = a + T_RAS + T_RP`` and ``pre[b] = a + T_RAS``,
  and ``actsp = max(actsp, a) + T_RRD``;
- a MemRd: ``bus = max(bus, lo) + T_CCD``;
- a MemWr: ``pre[b] = max(pre[b], c + T_WR)``, taken after the ACT
  update.

State is given as a request sees it in its own cycle. The values that a
request writes are those of its own cycle, so the next cycle sees each of
them one lower (and not below 0), just as it sees every countdown that was
not written. A written value above 16,383 is stored as 16,383. The sums
are wide enough not to wrap, and lo stays below 18,200. Banks start closed,
and every countdown starts at 0. The same model serves MemRd and MemWr. Note
that T_CCD also spaces the data of reads on the shared bus, so it must be
at least the time that one line takes on S2M (1.25 cycles, so 2).

Pattern
-------

A line that the store does not hold is checked against the pattern for
its line address A (34 bits) and the 32-bit SEED. Word j (0 to 7) of the
line is bytes 8j to 8j+7. It is computed from the 64-bit value
``v = {SEED ^ j, A[31:0]} ^ (A[33:32] << 62)`` (SEED XOR j in the upper
32 bits) by one xorshift step::

   v = v ^ (v << 13)
   v = v ^ (v >> 7)
   v = v ^ (v << 17)

with all shifts in 64 bits. The tester writes lines with the same
function, so a module that returns what was written passes.

Result records
--------------

Records leave on the result port, one per cap_clk cycle at most, and
are transferred on each cap_clk rising edge at which res_valid and
res_ready are both high. Once res_valid is high it stays high, with the
same record, until the transfer.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3 to 0
     - kind
     - see below
   * - 4
     - dir
     - 0 when the flit was M2S, 1 when S2M
   * - 11 to 5
     - tag
     - the message's tag, 0 where it has none
   * - 27 to 12
     - seq
     - flit sequence number of the flit that the record aligns to
   * - 61 to 28
     - addr
     - line address, 0 where it is not known
   * - 69 to 62
     - dropped
     - records dropped since the previous record was loaded into the
       output register, up to 255
   * - 127 to 70
     - detail
     - by kind, below; unused bits are 0

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - seq, tag and addr
     - detail
   * - 1
     - DATA_MISMATCH
     - S2M flit with the fourth chunk; tag; request's address
     - bits 76 to 70 mismatching bytes (1 to 64), 82 to 77 lowest
       mismatching byte, 83 set when checked against the pattern, 84 the
       store's index was valid, 111 to 85 the line address bits 33 to 7
       that the store held at that index (0 when bit 84 is 0)
   * - 2
     - EARLY
     - S2M header flit; tag; request's address
     - bits 85 to 70 cycles outside the window (lo - L for EARLY, L - hi
       for LATE), 99 to 86 the window's width hi - lo
   * - 3
     - LATE
     - as EARLY
     - as EARLY
   * - 4
     - UNEXPECTED_TAG
     - S2M header flit; tag; address 0
     - bits 77 to 70 opcode
   * - 5
     - DUPLICATE_TAG
     - M2S header flit; tag; the new request's address
     - none
   * - 6
     - TIMEOUT
     - dir 1 and the S2M sequence number at the report (the number of
       S2M flits taken so far); tag; address 0
     - none
   * - 7
     - CRC_ERROR
     - the bad flit, by dir
     - bits 85 to 70 CRC received, 101 to 86 CRC computed (equal when the
       flit was rejected for its header fields)
   * - 8
     - LOST_MESSAGE
     - the bad flit, by dir; tag of the lost message; address 0
     - bits 77 to 70 opcode
   * - 9
     - STORE_CORRUPT
     - as DATA_MISMATCH
     - bits 85 to 70 stored CRC, 101 to 86 CRC of the stored data

The flit sequence number of each direction counts the flits taken
(valid flits, good or bad) since the core domain left reset, starting at
0 and wrapping at 65,536. A flit's sequence number is the count before
it. The cycles outside the window stop at 65,535 in the record.

No record is written while CHECK_EN is 0, nor a record whose kind has
its bit set in RECORD_MASK (added in release 1.1; see Record-kind mask).
With STOP_ON_FAIL set (added in release 1.3), the block clears CHECK_EN
itself shortly after the first failure (see Stop on first failure).
Records are written for failures only: a module that behaves keeps the
port silent.

Latency and drops
~~~~~~~~~~~~~~~~~

A record's latency runs from the core_clk edge that samples the flit that
seq names to the cap_clk edge of its transfer, in core cycles. A TIMEOUT
record's runs from the cycle in which it is reported. While
res_ready stays high, every record transfers with a latency of at most 14.
The cycle within that limit is not specified, and it may differ between
releases and speed grades, so a testbench checks the limit and not an
exact cycle.
Behind the sources' holding registers sits a four-entry queue, and at each
cap_clk edge the oldest entry that can still transfer within 14 cycles is
loaded into the output register, and every entry that can no longer do
so is dropped. A module that fails every read therefore still gives one
timely record per cap_clk cycle. Drops are counted in RECORDS_DROPPED and
reported in the dropped field of the next record that leaves.

While res_ready is low the record in the output register waits, and
later records may then be dropped. The record waiting at the port is
never dropped.

Record-kind mask
~~~~~~~~~~~~~~~~

Added in release 1.1. RECORD_MASK (0x02) has one bit for each record
kind: bit k masks kind k, from bit 1 (DATA_MISMATCH) to bit 9
(STORE_CORRUPT). A test program sets a kind's bit once it has logged
enough records of that kind, so that a module failing one way no longer
fills the queue and the records of the other kinds still reach the port.

A record whose kind is masked is not written, exactly as while CHECK_EN
is 0: it is neither queued nor dropped, and RECORDS_QUEUED,
RECORDS_DROPPED and the dropped field do not count it. Nothing else
changes: the tag tracker, the DRAM model, the store and the other
counters work as before, and the tag of a masked LATE response is
released as that of a written one. The bit is chosen by the record's own
kind, so one event that gives records of several kinds is masked kind by
kind: a bad flit gives a CRC_ERROR record and one LOST_MESSAGE record for
each message it lost, and with bit 8 alone set only the CRC_ERROR record
is written; a response to a tag that is not outstanding is an
UNEXPECTED_TAG record, masked by bit 4 and by no other.

Where the mask meets a record:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a record is due to be written (loaded into its source's holding
       register) in a cycle
     - the mask is read in that cycle, beside CHECK_EN: the record is
       written when CHECK_EN is 1 and its kind's bit is 0
   * - a write to RECORD_MASK
     - takes effect in the cycle after the write, as every setting: a
       record due in the cycle of the write's core_clk edge is judged by
       the old mask, one due in the next cycle by the new mask
   * - a record already written, in its holding register, in the queue or
       in the output register, when its kind's bit is set
     - sent, or dropped by its age, as before; the mask never takes a
       record back
   * - a masked record due while its source's holding register is full
       and not granted
     - nothing happens: no drop is counted, and the held record stays
   * - a record of a masked kind and a record of an unmasked kind due from
       one source in one cycle
     - never happens: a source gives at most one record a cycle
   * - CHECK_EN and RECORD_MASK together
     - a record is written only when CHECK_EN is 1 and its kind's bit is
       0; setting a bit with CHECK_EN at 0 changes nothing that is seen
   * - cfg_rst_n alone
     - clears RECORD_MASK (and CHECK_EN, with the other settings); an
       access in the first cfg_clk cycle after the reset reads 0
   * - core_rst_n alone
     - leaves RECORD_MASK as it was (it clears CHECK_EN); once core is out
       of reset, an access reads the mask that was written before
   * - cap_rst_n alone
     - leaves RECORD_MASK as it was; records lost from the queue by the
       reset are not counted, as before

Stop on first failure
~~~~~~~~~~~~~~~~~~~~~

Added in release 1.3. A test program that screens a module wants the
first failure of a test, not the records that follow from it. Clearing
CHECK_EN through the register port takes over 40 cycles, while a record
can leave in every cap_clk cycle. With STOP_ON_FAIL (CONTROL bit 1) set,
the block therefore clears CHECK_EN itself a fixed D = 6 cycles after
the first failure. Software sets CHECK_EN and STOP_ON_FAIL together
(CONTROL = 3) to arm it, and after a stop reads CONTROL = 2. Software
that must run on releases 1.0 to 1.2 as well tells them apart by ID,
since there bit 1 of CONTROL is ignored and reads 0.

A record is due in the cycle whose CHECK_EN and RECORD_MASK decide
whether it is written, that is loaded into its source's holding
register, or dropped there and counted because the register is still
full and not granted. A record's age is the number of cycles from the
cycle of the flit that its seq names to the cycle in which it is due. A
TIMEOUT record's seq is the S2M count at its report, and its age counts
from the report.

.. list-table::
   :header-rows: 1

   * - source
     - kinds
     - age counted from
     - age when due
   * - M2S and S2M flit units
     - CRC_ERROR
     - the bad flit
     - 1
   * - M2S and S2M flit units
     - LOST_MESSAGE
     - the bad flit
     - 2 for the first message lost and 3 for the second, one more for
       each bad flit of the same direction in between (below)
   * - tag tracker, responses
     - UNEXPECTED_TAG, EARLY, LATE
     - the S2M header flit
     - 3
   * - tag tracker, duplicates
     - DUPLICATE_TAG
     - the M2S header flit
     - 3
   * - tag tracker, timeouts
     - TIMEOUT
     - the report
     - 0
   * - compare unit
     - DATA_MISMATCH, STORE_CORRUPT
     - the S2M flit with the fourth chunk
     - 5

A flit unit gives one record per cycle. The CRC_ERROR of a bad flit
sampled in cycle m is due in cycle m + 1 and goes before any
LOST_MESSAGE still waiting in that unit. A bad flit of cycle n, with no
earlier loss waiting, therefore gives its LOST_MESSAGE records in the
first one or two cycles from n + 2 on in which the unit has no
CRC_ERROR to give.

The rule. In a cycle t in which CHECK_EN and STOP_ON_FAIL are both 1
and a record of a kind that RECORD_MASK does not mask is due from any
source, a stop is triggered, and CHECK_EN is 0 from cycle t + 6 on.
Records due in cycles t to t + 5 are judged as usual. No record due from
cycle t + 6 on is written. The stop changes nothing else: records that
were written are sent or dropped as before, and the counters, the tag
tracker, the DRAM model and the store work on.

D is one more than the spread of the ages, 5 - 0. Take a triggering
record of age b for the flit of cycle g, so t = g + b, and any record of
age a for a flit of cycle f no later than g. It is due in cycle
f + a <= g + 5 <= t + 5, so it is written. Every failure of the
triggering flit and of the flits before it therefore reaches the
queue, and those of a few later flits may as well. Records carry the
sequence number of their flit, so software can put them in order. The
one exception is a LOST_MESSAGE whose age has grown past 5, which takes
three or more bad flits of its direction in the cycles straight after
its own.

A clear after fewer cycles would lose the first failure. The example is
an S2M MemData whose line has wrong data, followed by a flit with a bad
CRC:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - n
     - S2M flit with sequence number s is sampled. It carries the fourth
       chunk of the line, and the data is wrong
   * - n + 1
     - S2M flit s + 1 is sampled, and its CRC is bad
   * - n + 2
     - CRC_ERROR of flit s + 1 is due (age 1) and written. The stop is
       triggered, t = n + 2
   * - n + 5
     - DATA_MISMATCH of flit s is due (age 5) and written
   * - n + 7
     - last cycle with CHECK_EN at 1 (t + 5)
   * - n + 8
     - CHECK_EN is 0 (t + 6), and no later record is written

Both records leave, the CRC_ERROR first, and the sequence numbers show
that flit s failed first. Had CHECK_EN cleared at t + 2 (cycle n + 4),
the DATA_MISMATCH would never have been written, and the log would
blame flit s + 1. With a TIMEOUT reported in cycle t as the trigger, its
seq is the number of S2M flits taken before cycle t, and the
DATA_MISMATCH of an S2M flit sampled in cycle t, due in cycle t + 5, is
still written.

A write to CONTROL in cycle w cancels every stop pending at its
core_clk edge, one triggered in cycle w included, and CHECK_EN and
STOP_ON_FAIL take the written bits from cycle w + 1, as every setting
does. The last write therefore always stands. Records due while
CHECK_EN is 0, and records of masked kinds, never trigger a stop.

The dropped field keeps its definition across a stop. It counts the
records dropped since the previous record was loaded into the output
register, up to 255. Records written before the stop may still be
dropped after it, and the first record after software sets CHECK_EN
again carries every drop that no record has reported yet, those from
before the stop included. A core or cap reset clears that count.
RECORDS_DROPPED counts every drop as before. Without a reset, every record
written before the clear has left or been dropped and counted by cycle
t + 30, apart from the record that waits at the port while res_ready is
low. Software that wants to know whether the first failure was lost
reads RECORDS_DROPPED, and RECORDS_QUEUED, before it arms the stop again.

Where a stop meets other requests:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - records from several sources due in cycle t
     - each is written, or dropped at its holding register and counted,
       as without the stop. They trigger one stop
   * - a further failure due in cycles t + 1 to t + 5
     - written as usual. The stop that it triggers only clears CHECK_EN
       again, and the next CONTROL write cancels it with the first
   * - a record due in cycle t + 6 or later
     - not written and not counted, and it triggers nothing
   * - a CONTROL write in cycle w, for each w from t to t + 5
     - the stop is cancelled, and from cycle w + 1 CHECK_EN and
       STOP_ON_FAIL are the written bits. A write of 3 keeps the block
       armed, and the next unmasked record due from cycle w + 1 on
       triggers a new stop. A write of 1 keeps checking without a stop,
       and a write of 0 or 2 stops checking from cycle w + 1. A write in
       cycle t + 5 wins over the clear at that edge
   * - a CONTROL write in cycle t - 1
     - takes effect in cycle t, so the records due in cycle t are judged
       by the written bits and trigger a stop only if both are 1
   * - a CONTROL write in cycle t + 6 or later
     - the stop has acted. The write sets CHECK_EN and STOP_ON_FAIL as
       written, and arms the block again when it writes 3
   * - a RECORD_MASK write in the stop's window
     - the stop stays. Records due from the cycle after the write are
       judged by the new mask, as before
   * - a record of a masked kind due while the block is armed
     - not written, and no stop
   * - STOP_ON_FAIL at 1 with CHECK_EN at 0
     - nothing is written and nothing stops. STOP_ON_FAIL reads back 1
   * - the triggering record due while its holding register is full and
       not granted
     - dropped and counted in RECORDS_DROPPED and in the dropped field of
       the next record that leaves. The stop is triggered all the same
   * - result port stalled (res_ready low) in the window
     - the stop is not affected. The record waiting at the port is never
       dropped, and queued records that can no longer transfer within 14
       cycles are dropped and counted, which can take the triggering
       record
   * - a burst from every source, with the triggering record among them
     - the queue takes the holding registers in round-robin order, one a
       cycle while it has room, and drains one record per cap_clk cycle.
       The triggering record can wait behind the other sources until it
       can no longer transfer within 14 cycles, and is then dropped and
       counted while records of later flits are sent
   * - core_rst_n alone, in mid-traffic during the window
     - clears CHECK_EN and every pending stop, and leaves STOP_ON_FAIL.
       Records are lost as the Resets section says. An access in the
       first cycle after the reset reads CONTROL as 2 if STOP_ON_FAIL was
       set and 0 if not, and a CONTROL write then arms the block as usual
   * - cap_rst_n alone, in mid-traffic during the window
     - CONTROL and the stop are not affected, and CHECK_EN clears in
       cycle t + 6. Records in the queue and the output register are lost
       and not counted. Records in the holding registers wait and enter
       the queue after the reset, or are dropped by their age and
       counted. An access in the first cycle after the reset reads
       CONTROL as it stands
   * - cfg_rst_n alone, in mid-traffic during the window
     - clears CHECK_EN and STOP_ON_FAIL once the reset reaches the core
       domain, and records due until then are written as usual. A stop
       still pending has no effect, because only a CONTROL write can set
       CHECK_EN again and that write cancels it. An access in the first
       cfg_clk cycle after the reset reads CONTROL as 0
   * - reads of CONTROL around a stop
     - a read returns CHECK_EN as it stands in the cycle of the access:
       1 up to cycle t + 5 and 0 from cycle t + 6. A write returns the
       value from before the write, as every write does

Registers
---------

The register port is a four-phase handshake on cfg_clk. The requester
sets reg_write, reg_addr and reg_wdata and then raises reg_req, and holds
them until reg_ack rises. The block does the access and raises reg_ack,
with reg_rdata valid. For a write, reg_rdata holds the register's value
from before the write. The requester drops reg_req, and the block then
drops reg_ack. A new request may start once reg_ack is low. An access
takes 4 or 5 cfg_clk cycles from reg_req to reg_ack (5 when it starts in
the cycle after reg_ack fell), and one more in silicon when a synchronizer
resolves late, because the registers live in core_clk and the handshake
crosses twice. reg_req is sampled at rising edges of cfg_clk. A request
whose reg_req is sampled low before reg_ack rises is dropped, reg_ack
stays low, and the access may or may not have been done.

reg_ack does not rise while cfg is in reset, nor once the core domain has
been in reset for three cfg_clk cycles; an access that the core finished
just before its reset may still be acknowledged within those cycles. A
request that is held across a reset is served once both domains are out
of it, even when it was acknowledged before a cfg reset. No register has a
side effect on read or write, so serving a request twice is harmless.
reg_rdata is 0 after a cfg reset.

Addresses are word addresses. Unmapped addresses read 0, and writes to
them and to read-only registers are ignored. Settings take effect in the
cycle after the write. Fields that are not listed read 0.

A window takes the DRAM model's settings (T_CL to SLACK, 0x04 to 0x0D)
term by term, and the terms of one request need not read them in the
same cycle. For a request whose header flit comes in the cycle of a
write to one of these settings, or in the cycle after, each term of its
window, and each bank and rank countdown that it writes, is computed with
either the old or the new value. A request whose header comes two or
more cycles after the write uses the new values alone. A cfg reset acts
on these settings as a write does. A testbench must therefore not judge
such a request against one window.
The reference model leaves the window of every request up to four cycles
after a settings write open, and accepts EARLY, LATE or no record for
its response.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - bits
     - reset
     - cleared by
   * - 0x00
     - ID
     - RO
     - 31:0
     - 0xC7E0_0002 from release 1.3 (0xC7E0_0001 in releases 1.0 to 1.2)
     -
   * - 0x01
     - CONTROL
     - RW
     - 0 CHECK_EN, 1 STOP_ON_FAIL (release 1.3); 31:2 read 0
     - 0
     - CHECK_EN: cfg_rst_n, core_rst_n and a stop (see Stop on first
       failure); STOP_ON_FAIL: cfg_rst_n
   * - 0x02
     - RECORD_MASK (release 1.1)
     - RW
     - 9:1, bit k masks kind k (1 DATA_MISMATCH to 9 STORE_CORRUPT);
       bit 0 and 31:10 read 0
     - 0
     - cfg_rst_n
   * - 0x04
     - T_CL
     - RW
     - 7:0
     - 17
     - cfg_rst_n
   * - 0x05
     - T_RCD
     - RW
     - 7:0
     - 17
     - cfg_rst_n
   * - 0x06
     - T_RP
     - RW
     - 7:0
     - 17
     - cfg_rst_n
   * - 0x07
     - T_RAS
     - RW
     - 7:0
     - 34
     - cfg_rst_n
   * - 0x08
     - T_CCD
     - RW
     - 3:0
     - 2
     - cfg_rst_n
   * - 0x09
     - T_RRD
     - RW
     - 5:0
     - 4
     - cfg_rst_n
   * - 0x0A
     - T_WR
     - RW
     - 7:0
     - 32
     - cfg_rst_n
   * - 0x0B
     - T_RFC
     - RW
     - 9:0
     - 313
     - cfg_rst_n
   * - 0x0C
     - BASE_LAT
     - RW
     - 9:0
     - 40
     - cfg_rst_n
   * - 0x0D
     - SLACK
     - RW
     - 9:0
     - 16
     - cfg_rst_n
   * - 0x0E
     - TIMEOUT
     - RW
     - 13:0
     - 8000
     - cfg_rst_n
   * - 0x0F
     - MAP
     - RW
     - 4:0 BANK_LSB, 12:8 ROW_LSB
     - BANK_LSB 3, ROW_LSB 13
     - cfg_rst_n
   * - 0x10
     - SEED
     - RW
     - 31:0
     - 0x5EED_0001
     - cfg_rst_n
   * - 0x20
     - FLITS_M2S
     - RO
     - 31:0
     - 0
     - core_rst_n
   * - 0x21
     - FLITS_S2M
     - RO
     - 31:0
     - 0
     - core_rst_n
   * - 0x22
     - CRC_ERRORS
     - RO
     - 15:0 M2S, 31:16 S2M
     - 0
     - core_rst_n
   * - 0x23
     - RESPONSES
     - RO
     - 31:0
     - 0
     - core_rst_n
   * - 0x24
     - RECORDS_QUEUED
     - RO
     - 31:0
     - 0
     - core_rst_n
   * - 0x25
     - RECORDS_DROPPED
     - RO
     - 31:0
     - 0
     - core_rst_n
   * - 0x26
     - PROTOCOL_ERRORS
     - RO
     - 31:0
     - 0
     - core_rst_n

Counters wrap. FLITS_M2S and FLITS_S2M count the flits taken, good or bad.
RESPONSES counts responses matched to a request. RECORDS_QUEUED counts
records that entered the queue, and RECORDS_DROPPED those dropped from a
holding register or the queue. They count whether or not CHECK_EN is set,
except that a record that is not written, because CHECK_EN is 0 or its
kind is masked in RECORD_MASK, is neither queued nor dropped.

BANK_LSB above 29 and ROW_LSB above 16 are stored, and read back, as 29
and 16.

Resets
------

Each reset pin is asynchronous and active low, and may be asserted and
released at any time, alone or together with the others. Each is
synchronized into its own domain, so it acts within three cycles of that
domain's clock and its release is seen two to three cycles after the pin
rises. cfg_rst_n clears the settings and the store's valid bits, which
live in core_clk, within three cfg_clk cycles and three core_clk cycles
of the pin, and its release reaches them as late.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it leaves
   * - core_rst_n
     - flit units (open messages, sequence numbers), outstanding tags and
       ages, DRAM model state, the store's valid bits, record sources and
       the record queue, counters, CHECK_EN and pending stops
     - the other settings, STOP_ON_FAIL among them
   * - cap_rst_n
     - the record queue and the result port
     - everything else
   * - cfg_rst_n
     - the register port, every setting (CHECK_EN, STOP_ON_FAIL and
       RECORD_MASK too) and the store's valid bits
     - tags, DRAM model state and counters

While core is in reset, flits are ignored. A MemWr whose line completes
while the cfg reset holds the store is not kept. While core or cap is in
reset, res_valid is low and records in the queue are lost without being
counted.
Because the pin is synchronized first, res_valid falls at the first
cap_clk edge at which the synchronized reset is seen, so one transfer can
still happen at the edge before it.
While core or cfg is in reset, reg_ack does not rise (see Registers for
the cycles around a core reset).

A core reset alone clears CHECK_EN, so no record is written for traffic
that straddles it until software sets CHECK_EN again. It also clears the
store's valid bits, because a MemWr that the engine ignored during the
reset may have changed a stored line. Software must rewrite every line
that is to be checked against its data before reading it with CHECK_EN
set. A core reset of any length, down to one core cycle at the pin,
clears both sides of the record queue.

The core domain leaves reset three core cycles after core_rst_n rises: a
flit sampled at the fourth core_clk rising edge after the rise is taken
(in silicon, where the synchronizer may wait a cycle, the fourth or the
fifth), and flits at the first three edges are ignored. The flit unit
then resynchronizes from the owed count of the first good flit, as after
a bad flit. Flits sampled at the first three edges after core_rst_n
falls may or may not be taken, and records that they cause may be lost. In the first cycle after cap leaves reset, res_valid may rise if a
record is waiting. In the first cfg_clk cycle after cfg leaves reset, a
request may start.

Throughput
----------

Both flit buses may carry a flit in every core_clk cycle indefinitely,
and every message is checked. With at most one message header per flit in
each direction, the block judges one request and one response in every
cycle. Records leave at up to one per cap_clk cycle, which is half a
record per core cycle, so sustained failures above that rate are dropped
and counted. A flit of 68 bytes in every cycle is 72.3 GB/s in each
direction at 1.0625 GHz and 81.6 GB/s at 1200 MHz.
