diff -ru a/tb/alfreton_cte_tb.sv b/tb/alfreton_cte_tb.sv
--- a/tb/alfreton_cte_tb.sv
+++ b/tb/alfreton_cte_tb.sv
@@ -855,6 +855,7 @@
 
   task automatic read_all_settings();
     reg_read_only(REG_CONTROL);
+    reg_read_only(REG_RECORD_MASK);
     for (int addr = int'(REG_T_CL); addr <= int'(REG_SEED); addr++)
       reg_read_only(8'(addr));
   endtask
@@ -1419,9 +1420,10 @@
 
     all.push_back(REG_ID);
     all.push_back(REG_CONTROL);
+    writable.push_back(REG_RECORD_MASK);
     for (int addr = int'(REG_T_CL); addr <= int'(REG_SEED); addr++)
       writable.push_back(8'(addr));
-    unmapped = '{8'h02, 8'h03, 8'h11, 8'h1F, 8'h27, 8'h40, 8'h81, 8'hFF};
+    unmapped = '{8'h03, 8'h11, 8'h1F, 8'h27, 8'h40, 8'h81, 8'hFF};
 
     phase("Reset values");
     foreach (all[k])
@@ -1451,6 +1453,13 @@
     reg_write_value(REG_CONTROL, 32'h0);
     reg_read_only(REG_CONTROL);
 
+    phase("RECORD_MASK keeps bits 9 to 1, and its bits 0 and 31 to 10 read 0");
+    write_mask(32'hFFFF_FFFF);
+    write_mask(32'hFFFF_FC01);
+    write_mask(32'h0000_02AA);
+    write_mask(32'h0000_0155);
+    write_mask(32'h0);
+
     phase("Read-only and unmapped words ignore writes");
     reg_write_value(REG_ID, 32'h0);
     reg_read_only(REG_ID);
@@ -1480,6 +1489,7 @@
     read_all_settings();
 
     phase("core reset leaves the settings and clears CHECK_EN");
+    reg_write_value(REG_RECORD_MASK, 32'h0000_0154);
     reg_write_value(REG_T_CL, 32'd9);
     reg_write_value(REG_T_RCD, 32'd11);
     reg_write_value(REG_SLACK, 32'd77);
@@ -2265,6 +2275,619 @@
     read_counters();
   endtask
 
+  // Record-kind mask
+
+  function automatic int received_index(int count);
+    return count - (u_model.records_received - u_model.received_log.size());
+  endfunction
+
+  // Whether a record of this kind and tag arrived since the given record count
+  function automatic bit received_since(int count, int kind, int tag);
+    for (int k = received_index(count); k < u_model.received_log.size(); k++)
+      if (k >= 0 && record_kind(u_model.received_log[k]) == kind && record_tag(u_model.received_log[k]) == tag)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic read_record_counters(output logic [31:0] queued, output logic [31:0] dropped);
+    reg_read_value(REG_RECORDS_QUEUED, queued);
+    reg_read_value(REG_RECORDS_DROPPED, dropped);
+  endtask
+
+  task automatic write_mask(logic [31:0] value);
+    logic [31:0] readback;
+    reg_write_value(REG_RECORD_MASK, value);
+    reg_read_value(REG_RECORD_MASK, readback);
+    if (readback != (value & 32'h0000_03FE))
+      fail($sformatf("RECORD_MASK reads 0x%08h after 0x%08h was written", readback, value));
+  endtask
+
+  // RECORDS_QUEUED counts what entered the queue: every record received, and at most those dropped besides
+  function automatic void check_queued(string where, logic [31:0] queued [2], logic [31:0] dropped [2], int received);
+    int unsigned queued_delta;
+    int unsigned dropped_delta;
+    queued_delta = queued[1] - queued[0];
+    dropped_delta = dropped[1] - dropped[0];
+    if (queued_delta < received || queued_delta > received + dropped_delta)
+      fail($sformatf("%s: RECORDS_QUEUED rose by %0d with %0d records received and %0d dropped", where, queued_delta,
+                     received, dropped_delta));
+  endfunction
+
+  // Every kind in mid-traffic under one mask: the masked kinds, and only they, are missing
+  task automatic mask_round(logic [31:0] mask_value, int round);
+    int          baseline [16];
+    int          least [16];
+    int          id;
+    int          tag;
+    int          timeout_tag;
+    int          first;
+    int          second;
+    int          response;
+    int          fault_count;
+    int          received;
+    int          guard;
+    longint      both;
+    longint      sent;
+    line_addr_t  corrupt_line;
+    logic [31:0] queued [2];
+    logic [31:0] dropped [2];
+    string       counts;
+
+    phase($sformatf("Every kind in mid-traffic with RECORD_MASK 0x%08h", mask_value));
+    write_mask(mask_value);
+    corrupt_line = directed_line(99, 200 + round);
+    write_line(corrupt_line, random_line(), RESPOND_WINDOW, 8, id);
+    settle();
+    read_record_counters(queued[0], dropped[0]);
+    received = records_so_far();
+    for (int k = 0; k < 16; k++) begin
+      baseline[k] = kind_count(k);
+      least[k] = 0;
+    end
+    traffic_on = 1'b1;
+    wait_cycles(80);
+
+    // A read that is never answered, for TIMEOUT
+    read_line(directed_line(98, 200 + round), RESPOND_NONE, 0, '0, id);
+    wait_request_taken(id);
+    timeout_tag = requests[id].tag;
+    tag_reserved[timeout_tag] = 1'b1;
+    least[KIND_TIMEOUT] = 1;
+
+    // Two data mismatches and a corrupt store line between them, all from the compare unit
+    sram_fault_pkg::fault_target = "u_data_ram3";
+    sram_fault_pkg::fault_addr = 99;
+    sram_fault_pkg::fault_flip = 64'h0000_0100_0000_0001;
+    u_model.set_store_fault(99, 3, 64'h0000_0100_0000_0001);
+    traffic_read(RESPOND_WINDOW, 8, byte_mask(5), id);
+    wait_cycles(8);
+    read_line(corrupt_line, RESPOND_WINDOW, 8, '0, id);
+    wait_cycles(8);
+    traffic_read(RESPOND_WINDOW, 8, byte_mask(40, 41), id);
+    least[KIND_DATA_MISMATCH] = 2;
+    least[KIND_STORE_CORRUPT] = 1;
+    wait_cycles(30);
+
+    // EARLY, LATE for a MemData and a Cmp, UNEXPECTED_TAG and DUPLICATE_TAG, apart. The early and late
+    // responses are planned a few cycles outside the window, because another exact response may hold
+    // theirs back a cycle or two in mid-traffic.
+    traffic_read(RESPOND_LO, -4, '0, id);
+    least[KIND_EARLY] = 1;
+    wait_cycles(30);
+    traffic_read(RESPOND_HI, 2, '0, id);
+    wait_cycles(12);
+    traffic_write(RESPOND_HI, 2, id);
+    least[KIND_LATE] = 2;
+    wait_cycles(30);
+    unexpected_cmp();
+    least[KIND_UNEXPECTED_TAG] = 1;
+    wait_cycles(30);
+    reserve_tag(tag);
+    void'(issue(1'b0, tag, directed_line(97, 200 + round), '0, RESPOND_NONE, 0, '0, 0));
+    void'(issue(1'b0, tag, directed_line(96, 200 + round), '0, RESPOND_WINDOW, 8, '0, 0));
+    unreserve_tag(tag);
+    least[KIND_DUPLICATE_TAG] = 1;
+    wait_cycles(40);
+
+    // A bad S2M flit while two read responses owe data: CRC_ERROR and LOST_MESSAGE records from one source
+    read_line(directed_line(95, 200 + round), RESPOND_MANUAL, 0, '0, first);
+    read_line(directed_line(94, 200 + round), RESPOND_MANUAL, 0, '0, second);
+    wait_request_taken(first);
+    wait_request_taken(second);
+    both = requests[first].sent + u_model.tags[requests[first].tag].lo;
+    if (requests[second].sent + u_model.tags[requests[second].tag].lo > both)
+      both = requests[second].sent + u_model.tags[requests[second].tag].lo;
+    if (both < now() + 4)
+      both = now() + 4;
+    s2m_sender.chunk_limit = 1;
+    void'(send_response(OP_MEM_DATA, requests[first].tag, memory_line(requests[first].addr), both + 2));
+    response = send_response(OP_MEM_DATA, requests[second].tag, memory_line(requests[second].addr), both + 2);
+    wait_sent(s2m_sender, response, sent);
+    fault_count = s2m_sender.faults_done;
+    s2m_sender.arm_fault(FAULT_CRC, ON_DATA_ONLY);
+    wait_fault(s2m_sender, fault_count);
+    s2m_sender.chunk_limit = 4;
+    wait_cycles(40);
+
+    // The same on M2S, while two writes owe data
+    m2s_sender.chunk_limit = 1;
+    write_line(directed_line(93, 200 + round), random_line(), RESPOND_WINDOW, 8, first);
+    write_line(directed_line(92, 200 + round), random_line(), RESPOND_WINDOW, 8, second);
+    wait_sent(m2s_sender, second, sent);
+    fault_count = m2s_sender.faults_done;
+    m2s_sender.arm_fault(FAULT_CRC, ON_DATA_ONLY);
+    wait_fault(m2s_sender, fault_count);
+    poison_lost_writes(m2s_sender);
+    m2s_sender.chunk_limit = 4;
+    least[KIND_CRC_ERROR] = 2;
+    least[KIND_LOST_MESSAGE] = 3;
+
+    guard = 0;
+    while (u_model.tag_outstanding(timeout_tag) && guard < 3000) begin
+      @(driver_done);
+      guard++;
+    end
+    tag_reserved[timeout_tag] = 1'b0;
+    traffic_on = 1'b0;
+    settle();
+    sram_fault_pkg::fault_target = "";
+    u_model.clear_store_fault();
+    read_record_counters(queued[1], dropped[1]);
+    received = records_so_far() - received;
+    check_queued($sformatf("RECORD_MASK 0x%08h", mask_value), queued, dropped, received);
+
+    counts = "";
+    for (int kind = KIND_DATA_MISMATCH; kind <= KIND_STORE_CORRUPT; kind++) begin
+      int seen;
+      seen = kind_count(kind) - baseline[kind];
+      counts = {counts, $sformatf(" %0d", seen)};
+      if (mask_value[kind] && seen != 0)
+        fail($sformatf("RECORD_MASK 0x%08h: %0d %s records, whose kind is masked", mask_value, seen, kind_name(kind)));
+      if (!mask_value[kind] && seen < least[kind])
+        fail($sformatf("RECORD_MASK 0x%08h: %0d %s records, at least %0d expected", mask_value, seen,
+                       kind_name(kind), least[kind]));
+    end
+    $display("RECORD_MASK 0x%08h: records of kinds 1 to 9:%s; RECORDS_QUEUED +%0d, RECORDS_DROPPED +%0d", mask_value,
+             counts, queued[1] - queued[0], dropped[1] - dropped[0]);
+  endtask
+
+  // Ten unexpected Cmps and ten late Cmps, one each core cycle, all from the response source, while
+  // res_ready is low: the first waits at the port, the queue and the holding register fill, and the rest
+  // are due while the holding register is full
+  task automatic full_hold_burst(input logic [31:0] mask_value, input int variant, output int received,
+                                 output int dropped_count);
+    int          writes [10];
+    int          write_tags [10];
+    int          spare [10];
+    int          first_received;
+    longint      at;
+    logic [31:0] queued [2];
+    logic [31:0] dropped [2];
+    record_t     last;
+
+    write_mask(mask_value);
+    read_record_counters(queued[0], dropped[0]);
+    first_received = records_so_far();
+    for (int k = 0; k < 10; k++) begin
+      reserve_tag(write_tags[k]);
+      writes[k] = issue(1'b1, write_tags[k], directed_line(70 + k, 300 + variant), random_line(), RESPOND_MANUAL, 0,
+                        '0, 0);
+    end
+    for (int k = 0; k < 10; k++)
+      reserve_tag(spare[k]);
+    wait_request_taken(writes[9]);
+    at = now() + 30;
+    for (int k = 0; k < 10; k++)
+      if (requests[writes[k]].sent + u_model.tags[write_tags[k]].hi + 2 > at)
+        at = requests[writes[k]].sent + u_model.tags[write_tags[k]].hi + 2;
+    ready_mode = 1;
+    for (int k = 0; k < 10; k++) begin
+      void'(send_response(OP_CMP, spare[k], '0, at + 2 * k));
+      void'(send_response(OP_CMP, write_tags[k], '0, at + 2 * k + 1));
+    end
+    wait_until(at + 60);
+    ready_mode = 0;
+    wait_cycles(40);
+    received = records_so_far() - first_received;
+    for (int k = 0; k < 10; k++) begin
+      unreserve_tag(write_tags[k]);
+      unreserve_tag(spare[k]);
+    end
+
+    // The next record carries the count of those dropped
+    read_line(directed_line(80, 300 + variant), RESPOND_LO, -4, '0, writes[0]);
+    settle();
+    read_record_counters(queued[1], dropped[1]);
+    dropped_count = dropped[1] - dropped[0];
+    last = u_model.received_log[u_model.received_log.size() - 1];
+    if (record_kind(last) != KIND_EARLY || record_dropped(last) != dropped_count)
+      fail($sformatf("RECORD_MASK 0x%08h: the record after the burst is %s, with RECORDS_DROPPED up by %0d", mask_value,
+                     record_text(last), dropped_count));
+    check_queued($sformatf("burst at a full holding register, RECORD_MASK 0x%08h", mask_value), queued, dropped,
+                 records_so_far() - first_received);
+    u_model.check_drop_accounting(dropped[1], 1'b1);
+    $display("burst at a full holding register, RECORD_MASK 0x%08h: %0d received, %0d dropped", mask_value, received,
+             dropped_count);
+  endtask
+
+  // The response source gives an unexpected Cmp's record on even cycles and a late Cmp's on odd ones, so
+  // that a record is due in every cycle, and the write moves the mask from one kind to the other. The
+  // records written must be those of the old kind up to one cycle and of the new kind after it.
+  task automatic mask_switch_in_stream(logic [31:0] from_value, logic [31:0] to_value, int trial);
+    localparam int PAIRS = 36;
+    int          writes [PAIRS];
+    int          write_tags [PAIRS];
+    int          spare [PAIRS];
+    bit          got_unexpected [PAIRS];
+    bit          got_late [PAIRS];
+    int          unexpected_written;
+    int          late_from;
+    int          first_received;
+    longint      at;
+    longint      request_cycle;
+    longint      ack_cycle;
+    bit          unexpected_first;
+    string       pattern;
+
+    write_mask(from_value);
+    unexpected_first = from_value[KIND_LATE];
+    for (int k = 0; k < PAIRS; k++) begin
+      reserve_tag(write_tags[k]);
+      writes[k] = issue(1'b1, write_tags[k], directed_line(k, 400 + trial), random_line(), RESPOND_MANUAL, 0, '0, 0);
+    end
+    for (int k = 0; k < PAIRS; k++)
+      reserve_tag(spare[k]);
+    wait_request_taken(writes[PAIRS - 1]);
+    at = now() + 20;
+    for (int k = 0; k < PAIRS; k++)
+      if (requests[writes[k]].sent + u_model.tags[write_tags[k]].hi + 2 > at)
+        at = requests[writes[k]].sent + u_model.tags[write_tags[k]].hi + 2;
+    first_received = records_so_far();
+    for (int k = 0; k < PAIRS; k++) begin
+      void'(send_response(OP_CMP, spare[k], '0, at + 2 * k));
+      void'(send_response(OP_CMP, write_tags[k], '0, at + 2 * k + 1));
+    end
+    wait_until(at + 6 + trial);
+    request_cycle = now();
+    reg_write_value(REG_RECORD_MASK, to_value);
+    ack_cycle = now();
+    wait_until(at + 2 * PAIRS + 30);
+    settle();
+    for (int k = 0; k < PAIRS; k++) begin
+      got_unexpected[k] = received_since(first_received, KIND_UNEXPECTED_TAG, spare[k]);
+      got_late[k] = received_since(first_received, KIND_LATE, write_tags[k]);
+      unreserve_tag(write_tags[k]);
+      unreserve_tag(spare[k]);
+    end
+
+    // Written unexpected Cmps must be a prefix (or suffix) of the stream, late ones the rest, meeting at one cycle
+    pattern = "";
+    for (int k = 0; k < PAIRS; k++)
+      pattern = {pattern, got_unexpected[k] ? "U" : "-", got_late[k] ? "L" : "-"};
+    if (unexpected_first) begin
+      unexpected_written = 0;
+      while (unexpected_written < PAIRS && got_unexpected[unexpected_written])
+        unexpected_written++;
+      late_from = PAIRS;
+      while (late_from > 0 && got_late[late_from - 1])
+        late_from--;
+    end else begin
+      unexpected_written = PAIRS;
+      while (unexpected_written > 0 && got_unexpected[unexpected_written - 1])
+        unexpected_written--;
+      late_from = 0;
+      while (late_from < PAIRS && got_late[late_from])
+        late_from++;
+    end
+    begin
+      int  unexpected_count;
+      int  late_count;
+      bit  switch_ok;
+      longint switch_cycle;
+      unexpected_count = 0;
+      late_count = 0;
+      for (int k = 0; k < PAIRS; k++) begin
+        unexpected_count += got_unexpected[k];
+        late_count += got_late[k];
+      end
+      if (unexpected_first) begin
+        // Unexpected records 0 .. u-1 written, late ones from l on, with l = u - 1 or u
+        switch_ok = unexpected_count == unexpected_written && late_count == PAIRS - late_from &&
+                    (late_from == unexpected_written || late_from == unexpected_written - 1) &&
+                    unexpected_written > 0 && unexpected_written < PAIRS;
+        switch_cycle = at + 2 * unexpected_written;
+      end else begin
+        // Late records 0 .. l-1 written, unexpected ones from u on, with u = l or l + 1
+        switch_ok = late_count == late_from && unexpected_count == PAIRS - unexpected_written &&
+                    (unexpected_written == late_from || unexpected_written == late_from + 1) &&
+                    late_from > 0 && late_from < PAIRS;
+        switch_cycle = at + 2 * late_from + 1;
+      end
+      if (!switch_ok)
+        fail($sformatf("RECORD_MASK 0x%03h to 0x%03h written in a stream: records %s are not one kind up to a cycle and the other after it",
+                       from_value, to_value, pattern));
+      else if (switch_cycle < request_cycle - 2 || switch_cycle > ack_cycle + 2)
+        fail($sformatf("RECORD_MASK 0x%03h to 0x%03h: the records change kind at cycle %0d, outside the write from %0d to %0d",
+                       from_value, to_value, switch_cycle, request_cycle, ack_cycle));
+      $display("RECORD_MASK 0x%03h to 0x%03h written from cycle %0d to %0d, stream from %0d: %s", from_value, to_value,
+               request_cycle, ack_cycle, at, pattern);
+    end
+  endtask
+
+  // Records already written wait at the port and in the queue while RECORD_MASK changes: res_ready rises
+  // some cycles after the write starts, and what leaves and what is dropped must not depend on the bit
+  // that the write sets. The records come one per core cycle and all before the request goes up, which
+  // is at the third falling cfg_clk edge, about 32 core cycles on.
+  task automatic mask_write_while_waiting(input logic [31:0] value, input int ready_delay, output int received,
+                                          output int dropped_count);
+    int          spare [6];
+    int          first_received;
+    int          order [$];
+    longint      base;
+    logic [31:0] queued [2];
+    logic [31:0] dropped [2];
+    logic [31:0] unused;
+
+    write_mask(32'h0);
+    read_record_counters(queued[0], dropped[0]);
+    for (int k = 0; k < 6; k++)
+      reserve_tag(spare[k]);
+    first_received = records_so_far();
+    ready_mode = 1;
+    @(negedge cfg_clk);
+    base = now();
+    base = base + (base % 2);
+    for (int k = 0; k < 6; k++)
+      void'(send_response(OP_CMP, spare[k], '0, base + 25 + k));
+    fork
+      begin
+        repeat (3) @(negedge cfg_clk);
+        reg_access(1'b1, REG_RECORD_MASK, value, unused, 1'b1);
+      end
+      begin
+        wait_until(base + 30 + ready_delay);
+        ready_mode = 0;
+      end
+    join
+    wait_cycles(40);
+    received = records_so_far() - first_received;
+
+    // Oldest first, starting with the record that waited at the port
+    for (int k = received_index(first_received); k < u_model.received_log.size(); k++)
+      for (int j = 0; j < 6; j++)
+        if (k >= 0 && record_kind(u_model.received_log[k]) == KIND_UNEXPECTED_TAG &&
+            record_tag(u_model.received_log[k]) == spare[j])
+          order.push_back(j);
+    if (order.size() != received || received == 0 || order[0] != 0)
+      fail($sformatf("records held at the port: %p of six left, the first of them first", order));
+    for (int k = 1; k < order.size(); k++)
+      if (order[k] <= order[k - 1])
+        fail($sformatf("records held at the port left as %p, not oldest first", order));
+    for (int k = 0; k < 6; k++)
+      unreserve_tag(spare[k]);
+    write_mask(32'h0);
+    unexpected_cmp();
+    wait_cycles(40);
+    read_record_counters(queued[1], dropped[1]);
+    dropped_count = dropped[1] - dropped[0];
+    begin
+      int reported;
+      reported = 0;
+      for (int k = received_index(first_received); k < u_model.received_log.size(); k++)
+        if (k >= 0)
+          reported += record_dropped(u_model.received_log[k]);
+      if (reported != dropped_count)
+        fail($sformatf("RECORDS_DROPPED rose by %0d, the dropped fields add up to %0d", dropped_count, reported));
+    end
+    check_queued("records waiting through a write of RECORD_MASK", queued, dropped, records_so_far() - first_received);
+  endtask
+
+  task automatic test_record_mask();
+    int          baseline [16];
+    int          id;
+    int          received [2];
+    int          dropped_count [2];
+    int          first;
+    logic [31:0] value;
+    logic [31:0] queued [2];
+    logic [31:0] dropped [2];
+    int          delays [7];
+
+    reg_write_value(REG_T_RFC, 32'd0);
+    reg_write_value(REG_SLACK, 32'd60);
+    reg_write_value(REG_TIMEOUT, 32'd600);
+    set_checking(1'b1);
+    index_reserved[99] = 1'b1;
+    traffic_write_percent = 30;
+    traffic_spread = 8;
+    read_rate_quarters = 1;
+    request_rate_quarters = 2;
+
+    mask_round(32'h0, 0);
+    for (int kind = KIND_DATA_MISMATCH; kind <= KIND_STORE_CORRUPT; kind++)
+      mask_round(32'h1 << kind, kind);
+    mask_round(32'h0000_0001, 10);
+    mask_round(32'hFFFF_FFFF, 11);
+
+    phase("A flood of LATE responses with LATE unmasked: the port cannot keep up and records are dropped");
+    write_mask(32'h0);
+    u_model.allow_drops = 1'b1;
+    read_record_counters(queued[0], dropped[0]);
+    first = records_so_far();
+    traffic_policy = RESPOND_HI;
+    traffic_spread = 1;
+    read_rate_quarters = 2;
+    request_rate_quarters = 3;
+    traffic_on = 1'b1;
+    wait_cycles(600);
+    traffic_on = 1'b0;
+    settle();
+    unexpected_cmp();
+    wait_cycles(40);
+    read_record_counters(queued[1], dropped[1]);
+    if (dropped[1] == dropped[0])
+      fail("an unmasked flood of LATE responses dropped no record");
+    check_queued("unmasked LATE flood", queued, dropped, records_so_far() - first);
+    u_model.check_drop_accounting(dropped[1], 1'b1);
+    $display("unmasked LATE flood: %0d records received, RECORDS_DROPPED +%0d", records_so_far() - first,
+             dropped[1] - dropped[0]);
+    u_model.allow_drops = 1'b0;
+
+    phase("The same flood with LATE masked: every other record arrives, and nothing is dropped");
+    write_mask(32'h0000_0008);
+    read_record_counters(queued[0], dropped[0]);
+    first = records_so_far();
+    for (int k = 0; k < 16; k++)
+      baseline[k] = kind_count(k);
+    traffic_on = 1'b1;
+    wait_cycles(60);
+    for (int round = 0; round < 4; round++) begin
+      int tag;
+      unexpected_cmp();
+      wait_cycles(30);
+      traffic_read(RESPOND_LO, -4, '0, id);
+      wait_cycles(30);
+      traffic_read(RESPOND_WINDOW, 8, byte_mask(round + 1), id);
+      wait_cycles(30);
+      reserve_tag(tag);
+      void'(issue(1'b0, tag, directed_line(90, 500 + 2 * round), '0, RESPOND_NONE, 0, '0, 0));
+      void'(issue(1'b0, tag, directed_line(91, 501 + 2 * round), '0, RESPOND_WINDOW, 8, '0, 0));
+      unreserve_tag(tag);
+      wait_cycles(30);
+    end
+    traffic_on = 1'b0;
+    settle();
+    read_record_counters(queued[1], dropped[1]);
+    if (dropped[1] != dropped[0])
+      fail($sformatf("a LATE flood with LATE masked: RECORDS_DROPPED rose by %0d", dropped[1] - dropped[0]));
+    check_queued("masked LATE flood", queued, dropped, records_so_far() - first);
+    for (int k = received_index(first); k < u_model.received_log.size(); k++)
+      if (k >= 0 && record_dropped(u_model.received_log[k]) != 0)
+        fail($sformatf("a LATE flood with LATE masked: %s", record_text(u_model.received_log[k])));
+    require_kind(KIND_LATE, baseline[KIND_LATE], 0, "LATE flood with LATE masked");
+    require_kind(KIND_UNEXPECTED_TAG, baseline[KIND_UNEXPECTED_TAG], 4, "LATE flood with LATE masked");
+    require_kind(KIND_EARLY, baseline[KIND_EARLY], 4, "LATE flood with LATE masked");
+    require_kind(KIND_DATA_MISMATCH, baseline[KIND_DATA_MISMATCH], 4, "LATE flood with LATE masked");
+    require_kind(KIND_DUPLICATE_TAG, baseline[KIND_DUPLICATE_TAG], 4, "LATE flood with LATE masked");
+    $display("masked LATE flood: %0d records received, RECORDS_QUEUED +%0d, RECORDS_DROPPED +%0d",
+             records_so_far() - first, queued[1] - queued[0], dropped[1] - dropped[0]);
+    traffic_policy = RESPOND_WINDOW;
+    traffic_spread = 8;
+    read_rate_quarters = 1;
+    request_rate_quarters = 2;
+
+    // The record that carries a count of drops comes long after res_ready was low
+    phase("Records due at a full holding register while res_ready is low, with LATE unmasked and then masked");
+    u_model.allow_drops = 1'b1;
+    full_hold_burst(32'h0, 0, received[0], dropped_count[0]);
+    full_hold_burst(32'h0000_0008, 1, received[1], dropped_count[1]);
+    if (received[0] != 1 || dropped_count[0] != 19)
+      fail($sformatf("twenty records at a held port: %0d received and %0d dropped, not 1 and 19", received[0],
+                     dropped_count[0]));
+    if (received[1] != 1 || dropped_count[1] != 9)
+      fail($sformatf("ten records and ten masked ones at a held port: %0d received and %0d dropped, not 1 and 9",
+                     received[1], dropped_count[1]));
+
+    u_model.allow_drops = 1'b0;
+
+    phase("RECORD_MASK moved between LATE and UNEXPECTED_TAG while one of them is due in every cycle");
+    for (int trial = 0; trial < 4; trial++) begin
+      mask_switch_in_stream(32'h0000_0008, 32'h0000_0010, trial);
+      mask_switch_in_stream(32'h0000_0010, 32'h0000_0008, trial);
+    end
+
+    phase("RECORD_MASK written while records wait at the port and in the queue with res_ready low");
+    u_model.allow_drops = 1'b1;
+    delays = '{2, 4, 6, 8, 10, 12, 70};
+    foreach (delays[k]) begin
+      mask_write_while_waiting(32'h0000_0200, delays[k], received[0], dropped_count[0]);
+      mask_write_while_waiting(32'h0000_0010, delays[k], received[1], dropped_count[1]);
+      $display("res_ready high %0d cycles after the write starts: %0d received and %0d dropped with STORE_CORRUPT masked, %0d and %0d with UNEXPECTED_TAG masked",
+               delays[k], received[0], dropped_count[0], received[1], dropped_count[1]);
+      if (received[0] < 1)
+        fail("the record waiting at the port was lost");
+      if (received[1] != received[0] || dropped_count[1] != dropped_count[0])
+        fail($sformatf("records written before RECORD_MASK masked their kind: %0d received and %0d dropped, not %0d and %0d",
+                       received[1], dropped_count[1], received[0], dropped_count[0]));
+    end
+
+    u_model.allow_drops = 1'b0;
+
+    phase("cfg reset alone in mid-traffic clears RECORD_MASK, and a read in the first cfg_clk cycle after it gives 0");
+    write_mask(32'h0000_0014);
+    traffic_write_percent = 0;
+    traffic_on = 1'b1;
+    wait_cycles(100);
+    for (int k = 0; k < 16; k++)
+      baseline[k] = kind_count(k);
+    unexpected_cmp();
+    traffic_read(RESPOND_LO, -4, '0, id);
+    wait_cycles(200);
+    require_kind(KIND_UNEXPECTED_TAG, baseline[KIND_UNEXPECTED_TAG], 0, "UNEXPECTED_TAG masked before a cfg reset");
+    require_kind(KIND_EARLY, baseline[KIND_EARLY], 0, "EARLY masked before a cfg reset");
+    cfg_reset(5);
+    reg_access(1'b0, REG_RECORD_MASK, '0, value, 1'b1);
+    if (value != 32'h0)
+      fail($sformatf("RECORD_MASK reads 0x%08h in the first cycle after a cfg reset", value));
+    read_all_settings();
+    reg_write_value(REG_T_RFC, 32'd0);
+    reg_write_value(REG_SLACK, 32'd60);
+    reg_write_value(REG_TIMEOUT, 32'd600);
+    set_checking(1'b1);
+    wait_cycles(200);
+    unexpected_cmp();
+    traffic_read(RESPOND_LO, -4, '0, id);
+    wait_cycles(200);
+    require_kind(KIND_UNEXPECTED_TAG, baseline[KIND_UNEXPECTED_TAG], 1, "UNEXPECTED_TAG after a cfg reset");
+    require_kind(KIND_EARLY, baseline[KIND_EARLY], 1, "EARLY after a cfg reset");
+    traffic_on = 1'b0;
+    settle();
+
+    phase("core reset alone in mid-traffic leaves RECORD_MASK, and a read in the first cfg_clk cycle after it gives it back");
+    write_mask(32'h0000_0014);
+    traffic_on = 1'b1;
+    wait_cycles(150);
+    traffic_on = 1'b0;
+    core_reset(6);
+    reg_access(1'b0, REG_RECORD_MASK, '0, value, 1'b1);
+    if (value != 32'h0000_0014)
+      fail($sformatf("RECORD_MASK reads 0x%08h in the first cycle after a core reset", value));
+    traffic_on = 1'b1;
+    set_checking(1'b1);
+    wait_cycles(100);
+    for (int k = 0; k < 16; k++)
+      baseline[k] = kind_count(k);
+    unexpected_cmp();
+    traffic_read(RESPOND_LO, -4, '0, id);
+    traffic_read(RESPOND_HI, 2, '0, id);
+    wait_kind(KIND_LATE, baseline[KIND_LATE], 1000);
+    wait_cycles(40);
+    require_kind(KIND_UNEXPECTED_TAG, baseline[KIND_UNEXPECTED_TAG], 0, "UNEXPECTED_TAG masked after a core reset");
+    require_kind(KIND_EARLY, baseline[KIND_EARLY], 0, "EARLY masked after a core reset");
+    require_kind(KIND_LATE, baseline[KIND_LATE], 1, "LATE after a core reset");
+
+    phase("cap reset alone in mid-traffic leaves RECORD_MASK");
+    cap_reset(20);
+    reg_access(1'b0, REG_RECORD_MASK, '0, value, 1'b1);
+    if (value != 32'h0000_0014)
+      fail($sformatf("RECORD_MASK reads 0x%08h after a cap reset", value));
+    wait_cycles(20);
+    for (int k = 0; k < 16; k++)
+      baseline[k] = kind_count(k);
+    unexpected_cmp();
+    traffic_read(RESPOND_LO, -4, '0, id);
+    traffic_read(RESPOND_HI, 2, '0, id);
+    wait_kind(KIND_LATE, baseline[KIND_LATE], 1000);
+    wait_cycles(40);
+    require_kind(KIND_UNEXPECTED_TAG, baseline[KIND_UNEXPECTED_TAG], 0, "UNEXPECTED_TAG masked after a cap reset");
+    require_kind(KIND_EARLY, baseline[KIND_EARLY], 0, "EARLY masked after a cap reset");
+    require_kind(KIND_LATE, baseline[KIND_LATE], 1, "LATE after a cap reset");
+    traffic_on = 1'b0;
+    drain();
+    write_mask(32'h0);
+    read_counters();
+  endtask
+
   // Tests by name
 
   task automatic run_test(string name);
@@ -2280,6 +2903,7 @@
       "dram":          test_dram();
       "store":         test_store();
       "collisions":    test_collisions();
+      "record_mask":   test_record_mask();
       default:         fail($sformatf("no test named %s", name));
     endcase
   endtask
diff -ru a/tb/cte_ref_model.sv b/tb/cte_ref_model.sv
--- a/tb/cte_ref_model.sv
+++ b/tb/cte_ref_model.sv
@@ -62,6 +62,13 @@
   longint check_settle_cycle = NEVER;
   int     check_settle_state = 0;
 
+  // RECORD_MASK as the model knows it. A kind whose bit may be either, while a write is under way
+  // or after a cfg reset, is changing, and so is an event that came before its bit settled.
+  logic [15:0] mask_changing = '0;
+  bit          mask_write_pending = 1'b0;
+  longint      mask_settle_cycle = -1;
+  longint      mask_settled [16];
+
   // Requests made while a setting changes get a window that the model cannot know
   bit     settings_write_pending = 1'b0;
   longint settings_fuzzy_until = -1;
@@ -100,6 +107,25 @@
     check_settle_cycle = NEVER;
   endfunction
 
+  // 0: a record of this kind is not written, 1: it is written, 2: it may be written
+  function automatic int kind_gate(int kind, longint flit_cycle);
+    if (kind < KIND_DATA_MISMATCH || kind > KIND_STORE_CORRUPT)
+      return 1;
+    if (mask_changing[kind] || flit_cycle < mask_settled[kind])
+      return 2;
+    return settings[REG_RECORD_MASK][kind] ? 0 : 1;
+  endfunction
+
+  function automatic void settle_mask();
+    if (mask_changing == '0 || mask_write_pending || cycle < mask_settle_cycle)
+      return;
+    for (int kind = 0; kind < 16; kind++)
+      if (mask_changing[kind])
+        mask_settled[kind] = cycle;
+    mask_changing = '0;
+    trace($sformatf("RECORD_MASK settled at 0x%03h", settings[REG_RECORD_MASK]));
+  endfunction
+
   function automatic bit dram_settings_differ_from_defaults();
     for (int addr = int'(REG_T_CL); addr <= int'(REG_MAP); addr++)
       if (settings[addr] != setting_reset_value(8'(addr)))
@@ -381,6 +407,8 @@
     int      count;
     record_t record [4];
     record_t mask [4];
+    bit      masked_kind [4];
+    bit      masked;
     bit      absent_ok;
     bit      may_drop;
     bit      timed;
@@ -396,6 +424,7 @@
     record_t record;
     longint  cycle;
     longint  ready_low;
+    bit      prompt;
   } received_t;
 
   expected_t expected [$];
@@ -435,7 +464,9 @@
     for (int k = 0; k < 4; k++) begin
       item.record[k] = '0;
       item.mask[k] = '0;
+      item.masked_kind[k] = 1'b0;
     end
+    item.masked = 1'b0;
     item.absent_ok = 1'b0;
     item.may_drop = 1'b0;
     item.timed = 1'b1;
@@ -472,6 +503,73 @@
     return text;
   endfunction
 
+  // Outcomes of a masked kind stay in the table, so that a record of that kind is caught as soon as
+  // it arrives, but are never waited for. An item whose outcomes are all masked is no record at all.
+  function automatic void apply_mask(inout expected_t item);
+    int written;
+    written = 0;
+    for (int k = 0; k < item.count; k++) begin
+      int gate;
+      gate = kind_gate(record_kind(item.record[k]), item.flit_cycle);
+      item.masked_kind[k] = gate == 0;
+      if (gate == 2)
+        item.absent_ok = 1'b1;
+      if (gate != 0)
+        written++;
+    end
+    if (written == 0)
+      item.masked = 1'b1;
+    else if (written < item.count)
+      item.absent_ok = 1'b1;
+  endfunction
+
+  // Another outcome for an item already waiting, judged by the mask as it stands now
+  function automatic void extend_expected(int index, record_t record, record_t mask);
+    int place;
+    int gate;
+    place = expected[index].count;
+    add_alternative(expected[index], record, mask);
+    if (expected[index].count == place)
+      return;
+    gate = kind_gate(record_kind(record), cycle);
+    expected[index].masked_kind[place] = gate == 0;
+    if (gate != 1 || expected[index].masked)
+      expected[index].absent_ok = 1'b1;
+    if (gate != 0 && expected[index].masked) begin
+      expected[index].masked = 1'b0;
+      written_max++;
+    end
+  endfunction
+
+  // The first outcome alone remains, and must come unless its kind is masked or changing
+  function automatic void keep_first_alternative(int index);
+    expected[index].count = 1;
+    expected[index].absent_ok = kind_gate(record_kind(expected[index].record[0]), cycle) == 2;
+    if (expected[index].masked_kind[0])
+      expected[index].masked = 1'b1;
+  endfunction
+
+  // A mask bit starts to change: records of that kind that may still be loaded may or may not come.
+  // A TIMEOUT is loaded when it is reported, which may be long after its item was made.
+  function automatic void start_mask_change(logic [15:0] kinds);
+    mask_changing |= kinds;
+    foreach (expected[j])
+      for (int k = 0; k < expected[j].count; k++) begin
+        int kind;
+        kind = record_kind(expected[j].record[k]);
+        if (kinds[kind] && (kind == KIND_TIMEOUT || expected[j].flit_cycle >= cycle - 16)) begin
+          expected[j].absent_ok = 1'b1;
+          expected[j].may_drop = 1'b1;
+          expected[j].masked_kind[k] = 1'b0;
+          if (expected[j].masked) begin
+            expected[j].masked = 1'b0;
+            written_max++;
+          end
+        end
+      end
+    trace($sformatf("RECORD_MASK changing for kinds 0x%04h", kinds));
+  endfunction
+
   // 0: no record is written, 1: it is written, 2: it may be written
   function automatic int record_gate(int epoch_at_event);
     if (!core_active)
@@ -500,6 +598,16 @@
       return 0;
     if (gate == 2)
       item.absent_ok = 1'b1;
+    apply_mask(item);
+    if (item.masked) begin
+      if (item.deadline < cycle)
+        item.deadline = cycle;
+      item.id = next_expected_id++;
+      trace($sformatf("masked %s", expected_text(item)));
+      expected.push_back(item);
+      try_match();
+      return item.id;
+    end
     if (cap_disturbed()) begin
       item.absent_ok = 1'b1;
       item.timed = 1'b0;
@@ -557,6 +665,8 @@
   endfunction
 
   function automatic bit alternative_matches(expected_t item, int k, record_t record);
+    if (item.masked_kind[k])
+      return 1'b0;
     if (((record ^ item.record[k]) & item.mask[k]) != '0)
       return 1'b0;
     if (record_kind(item.record[k]) == KIND_TIMEOUT)
@@ -572,10 +682,9 @@
     if (index < 0)
       return;
     if (kind == KIND_TIMEOUT) begin
-      expected[index].absent_ok = 1'b0;
+      expected[index].absent_ok = kind_gate(record_kind(expected[index].record[0]), cycle) == 2;
     end else if (kind == KIND_UNEXPECTED_TAG) begin
-      expected[index].count = 1;
-      expected[index].absent_ok = 1'b0;
+      keep_first_alternative(index);
     end else begin
       expected.delete(index);
     end
@@ -601,7 +710,7 @@
         tags[tag].outstanding = 1'b0;
         tags[tag].expiring = 1'b0;
       end
-    end else if (item.timed && steady) begin
+    end else if (item.timed && (steady || got.prompt)) begin
       if (latency > LATENCY_LIMIT)
         fail($sformatf("record latency %0d cycles over %0d: %s", latency, LATENCY_LIMIT, record_text(got.record)));
       if (latency > max_latency)
@@ -610,6 +719,14 @@
     trace($sformatf("matched %s latency %0d", record_text(got.record), latency));
   endfunction
 
+  function automatic int masked_twin(record_t record);
+    foreach (expected[j])
+      for (int k = 0; k < expected[j].count; k++)
+        if (expected[j].masked_kind[k] && ((record ^ expected[j].record[k]) & expected[j].mask[k]) == '0)
+          return j;
+    return -1;
+  endfunction
+
   function automatic void try_match();
     int i;
     i = 0;
@@ -624,6 +741,11 @@
         accept(expected[found], unmatched[i]);
         expected.delete(found);
         unmatched.delete(i);
+      end else if (masked_twin(unmatched[i].record) >= 0) begin
+        unexpected_records++;
+        fail($sformatf("record of a kind masked in RECORD_MASK: %s", record_text(unmatched[i].record)));
+        expected.delete(masked_twin(unmatched[i].record));
+        unmatched.delete(i);
       end else begin
         i++;
       end
@@ -635,7 +757,9 @@
            cycle < core_reset_cycle + 80 || last_crowd >= cycle - 80;
   endfunction
 
-  function automatic void receive(record_t record);
+  // A record that transfers at the first cap_clk edge after it was loaded into the output register
+  // is prompt, and was loaded only because it could still make the latency limit
+  function automatic void receive(record_t record, bit prompt);
     received_t got;
     int dropped;
     records_received++;
@@ -660,6 +784,7 @@
     got.record = record;
     got.cycle = cycle;
     got.ready_low = last_ready_low;
+    got.prompt = prompt;
     unmatched.push_back(got);
     try_match();
   endfunction
@@ -689,7 +814,9 @@
     int i;
     j = 0;
     while (j < expected.size()) begin
-      if (cycle > expected[j].deadline + 2) begin
+      if (cycle > expected[j].deadline + 2 && expected[j].masked) begin
+        expected.delete(j);
+      end else if (cycle > expected[j].deadline + 2) begin
         int twin;
         twin = -1;
         foreach (unmatched[i])
@@ -850,11 +977,10 @@
       index = tags[tag].expiring ? find_expected(tags[tag].timeout_id) : -1;
       if (index >= 0 && cycle >= tags[tag].reported_by - 3) begin
         // In the report's cycle or the three before it: TIMEOUT for the old request alone
-        expected[index].count = 1;
-        expected[index].absent_ok = 1'b0;
+        keep_first_alternative(index);
       end else if (index >= 0) begin
         // TIMEOUT for the old request, or DUPLICATE_TAG if the report is further off
-        add_alternative(expected[index], duplicate, RECORD_COMPARE_MASK);
+        extend_expected(index, duplicate, RECORD_COMPARE_MASK);
       end else begin
         expected_t item;
         item = new_expected("duplicate", cycle);
@@ -913,10 +1039,8 @@
         // Two cycles or less before the report: the TIMEOUT, and then UNEXPECTED_TAG for the response
         int index;
         index = find_expected(state.timeout_id);
-        if (index >= 0) begin
-          expected[index].count = 1;
-          expected[index].absent_ok = 1'b0;
-        end
+        if (index >= 0)
+          keep_first_alternative(index);
         expect_record(make_record(KIND_UNEXPECTED_TAG, 1'b1, tag, seq, '0, {50'd0, opcode}), cycle,
                       "response at its tag's timeout");
         message.check = 1'b0;
@@ -935,7 +1059,7 @@
         if (index >= 0) begin
           expected[index].partner = partner;
           if (kind != 0)
-            add_alternative(expected[index], judged, RECORD_COMPARE_MASK);
+            extend_expected(index, judged, RECORD_COMPARE_MASK);
           else
             expected[index].absent_ok = 1'b1;
         end else if (kind != 0) begin
@@ -1336,6 +1460,10 @@
           make_recent_optional(cycle - 16);
         set_check_state(2);
       end
+    end else if (addr == REG_RECORD_MASK) begin
+      mask_write_pending = 1'b1;
+      if (16'((data & mask) ^ settings[addr]) != '0)
+        start_mask_change(16'((data & mask) ^ settings[addr]));
     end else if (mask != 0 && (data & mask) != settings[addr]) begin
       settings_write_pending = 1'b1;
     end
@@ -1355,6 +1483,10 @@
       if (addr == REG_CONTROL)
         set_check_state(int'(data[0]));
     end
+    if (addr == REG_RECORD_MASK) begin
+      mask_write_pending = 1'b0;
+      settle_mask();
+    end
     if (settings_write_pending) begin
       settings_write_pending = 1'b0;
       settings_fuzzy_until = cycle + 4;
@@ -1531,6 +1663,10 @@
     was_on = check_state != 0;
     if (dram_settings_differ_from_defaults())
       settings_fuzzy_until = cycle + 8;
+    if (settings[REG_RECORD_MASK] != '0) begin
+      start_mask_change(16'(settings[REG_RECORD_MASK]));
+      mask_settle_cycle = cycle + 8;
+    end
     settings_defaults();
     settings_write_pending = 1'b0;
     if (was_on) begin
@@ -1634,7 +1770,7 @@
         if ($isunknown(res_record))
           fail("res_record has unknown bits at a transfer");
         else
-          receive(res_record);
+          receive(res_record, !(port_valid_q && !port_ready_q));
       end
     end
     port_valid_q = res_valid === 1'b1;
@@ -1653,6 +1789,7 @@
 
     if (check_state == 2 && cycle >= check_settle_cycle)
       set_check_state(check_settle_state);
+    settle_mask();
 
     if (core_active) begin
       dram_tick();
@@ -1695,8 +1832,8 @@
 
   function automatic void report_pending();
     foreach (expected[j])
-      $display("  pending (%s, flit cycle %0d, deadline %0d): %s", expected[j].what, expected[j].flit_cycle,
-               expected[j].deadline, expected_text(expected[j]));
+      $display("  pending (%s, flit cycle %0d, deadline %0d): %s%s", expected[j].what, expected[j].flit_cycle,
+               expected[j].deadline, expected_text(expected[j]), expected[j].masked ? ", masked" : "");
     foreach (unmatched[i])
       $display("  received, not yet matched: %s", record_text(unmatched[i].record));
   endfunction
@@ -1712,6 +1849,7 @@
     for (int k = 0; k < 16; k++) begin
       received_by_kind[k] = 0;
       expected_by_kind[k] = 0;
+      mask_settled[k] = -1000;
     end
     for (int k = 0; k < HISTORY; k++)
       history[k].cycle = -1;
diff -ru a/tb/cte_tb_pkg.sv b/tb/cte_tb_pkg.sv
--- a/tb/cte_tb_pkg.sv
+++ b/tb/cte_tb_pkg.sv
@@ -34,6 +34,7 @@
   // Register map
   localparam logic [7:0] REG_ID              = 8'h00;
   localparam logic [7:0] REG_CONTROL         = 8'h01;
+  localparam logic [7:0] REG_RECORD_MASK     = 8'h02;
   localparam logic [7:0] REG_T_CL            = 8'h04;
   localparam logic [7:0] REG_T_RCD           = 8'h05;
   localparam logic [7:0] REG_T_RP            = 8'h06;
@@ -61,6 +62,7 @@
   function automatic logic [31:0] setting_mask(logic [7:0] addr);
     case (addr)
       REG_CONTROL:  return 32'h0000_0001;
+      REG_RECORD_MASK: return 32'h0000_03FE;
       REG_T_CL:     return 32'h0000_00FF;
       REG_T_RCD:    return 32'h0000_00FF;
       REG_T_RP:     return 32'h0000_00FF;
@@ -105,6 +107,7 @@
     case (addr)
       REG_ID:              return "ID";
       REG_CONTROL:         return "CONTROL";
+      REG_RECORD_MASK:     return "RECORD_MASK";
       REG_T_CL:            return "T_CL";
       REG_T_RCD:           return "T_RCD";
       REG_T_RP:            return "T_RP";
