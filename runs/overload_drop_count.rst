Overload run: dropped count
===========================

The testbench's overload run (every read fails at full rate) failed on
the RTL of commit 9a62a4e:

.. code-block:: text

   ERROR cycle 1447: dropped fields add up to 720, over RECORDS_DROPPED 214
   ERROR cycle 2478: dropped fields add up to 3406, over RECORDS_DROPPED 620
   RECORDS_DROPPED 214, records missing 214

The counter agreed with the records that went missing, so the dropped
field in the records was wrong, and some records carried 255 where only
one or two had been dropped. The record queue keeps a five-bit running
count of holding-register drops in core_clk, and the cap side takes the
difference from the count it saw at its last edge. That difference was
taken after widening both operands to ten bits, so once the running count
wrapped, the difference came out near 1,000 and the field saturated at
255.

The fix (commit 2ece94f) takes the difference in five bits and widens it
afterwards. All eleven runs then passed, the overload run with 853
records and a largest latency of 14 cycles.
