diff -ru a/rtl/alfreton_cte.sv b/rtl/alfreton_cte.sv
--- a/rtl/alfreton_cte.sv
+++ b/rtl/alfreton_cte.sv
@@ -112,6 +112,7 @@
   logic        access_done;
   logic [31:0] access_rdata;
   logic        check_en;
+  logic [9:1]  record_mask;
   logic [7:0]  t_cl;
   logic [7:0]  t_rcd;
   logic [7:0]  t_rp;
@@ -387,6 +388,7 @@
     .cap_rst       (cap_rst),
     .test_enable   (scan_en),
     .check_en      (check_en),
+    .record_mask   (record_mask),
     .source_valid  ({s2m_record_valid, m2s_record_valid, timeout_valid,
                      compare_record_valid, response_record_valid, duplicate_valid}),
     .source_record ({s2m_record, m2s_record, timeout_record,
@@ -411,6 +413,7 @@
     .access_done        (access_done),
     .access_rdata       (access_rdata),
     .check_en           (check_en),
+    .record_mask        (record_mask),
     .t_cl               (t_cl),
     .t_rcd              (t_rcd),
     .t_rp               (t_rp),
diff -ru a/rtl/cte_record_queue.sv b/rtl/cte_record_queue.sv
--- a/rtl/cte_record_queue.sv
+++ b/rtl/cte_record_queue.sv
@@ -6,6 +6,12 @@
 // that can no longer transfer within 14 core cycles and loads the oldest of the
 // others into the output register. An entry is full while its core-side written
 // bit differs from its cap-side taken bit, so each clock only toggles its own bits.
+//
+// A record whose kind has its bit set in the record-kind mask (release 1.1) is not
+// written, exactly as with check_en low: it is neither queued nor dropped. The mask
+// is read where the record would load its holding register, and the bit is chosen by
+// the record's own kind field, so a source that emits several kinds is masked kind
+// by kind.
 
 module cte_record_queue #(
   parameter int SOURCES = 6
@@ -16,6 +22,7 @@
   input  logic                      cap_rst,
   input  logic                      test_enable,
   input  logic                      check_en,
+  input  logic [9:1]                record_mask,
 
   input  logic [SOURCES-1:0]        source_valid,
   // The sources leave the dropped field and detail bits 127 to 112 at 0
@@ -55,13 +62,19 @@
   logic [SOURCES-1:0] hold_load;
   logic [SOURCES-1:0] hold_drop;
   logic [SOURCES-1:0] grant;
+  logic [SOURCES-1:0] source_kept;
+  logic [15:0]        kind_masked;
   body_t              hold_body [SOURCES];
   logic [3:0]         hold_age [SOURCES];
 
+  // Kinds 1 to 9 have a mask bit; kind 0 and kinds 10 to 15 are never masked
+  assign kind_masked = {6'd0, record_mask, 1'b0};
+
   always_comb begin
     for (int source = 0; source < SOURCES; source++) begin
-      hold_load[source] = check_en && source_valid[source] && (!hold_full[source] || grant[source]);
-      hold_drop[source] = check_en && source_valid[source] && hold_full[source] && !grant[source];
+      source_kept[source] = source_valid[source] && !kind_masked[source_record[source][3:0]];
+      hold_load[source] = check_en && source_kept[source] && (!hold_full[source] || grant[source]);
+      hold_drop[source] = check_en && source_kept[source] && hold_full[source] && !grant[source];
     end
   end
 
diff -ru a/rtl/cte_regs.sv b/rtl/cte_regs.sv
--- a/rtl/cte_regs.sv
+++ b/rtl/cte_regs.sv
@@ -2,6 +2,7 @@
 // one-cycle pulse: a write updates its register at that edge, a read registers the addressed
 // word, and access_done follows one cycle later. The settings are cleared by the cfg reset
 // brought into core_clk, the counters by the core reset, and CHECK_EN by either.
+// RECORD_MASK (release 1.1) is a setting: one bit per record kind, 9 to 1.
 
 module cte_regs (
   input  logic        clk,
@@ -16,6 +17,7 @@
   output logic [31:0] access_rdata,
 
   output logic        check_en,
+  output logic [9:1]  record_mask,
   output logic [7:0]  t_cl,
   output logic [7:0]  t_rcd,
   output logic [7:0]  t_rp,
@@ -45,6 +47,7 @@
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CONTROL = 8'h01;
+  localparam logic [7:0] ADDR_RECORD_MASK = 8'h02;
   localparam logic [7:0] ADDR_T_CL = 8'h04;
   localparam logic [7:0] ADDR_T_RCD = 8'h05;
   localparam logic [7:0] ADDR_T_RP = 8'h06;
@@ -73,6 +76,7 @@
   logic [4:0]  write_bank_lsb;
   logic [4:0]  write_row_lsb;
   logic [31:0] read_value;
+  logic [31:0] mask_value;
 
   logic [31:0] flits_m2s;
   logic [31:0] flits_s2m;
@@ -95,6 +99,16 @@
     end
   end
 
+  // Record-kind mask, a setting
+
+  always_ff @(posedge clk) begin
+    if (settings_rst) begin
+      record_mask <= '0;
+    end else if (write_strobe && access_addr == ADDR_RECORD_MASK) begin
+      record_mask <= access_wdata[9:1];
+    end
+  end
+
   // Settings
 
   // Out-of-range shifts are stored reduced, so the DRAM model gets a plain register
@@ -194,6 +208,9 @@
     endcase
   end
 
+  // RECORD_MASK joins the read map beside it, so the map of release 1.0 stays as it was
+  assign mask_value = (access_addr == ADDR_RECORD_MASK) ? {22'd0, record_mask, 1'b0} : '0;
+
   // Access response
 
   always_ff @(posedge clk) begin
@@ -207,7 +224,7 @@
   // No reset, so the word stays stable while the cfg_clk side may be sampling it
   always_ff @(posedge clk) begin
     if (access_valid) begin
-      access_rdata <= read_value;
+      access_rdata <= read_value | mask_value;
     end
   end
 
