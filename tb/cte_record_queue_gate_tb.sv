// Record queue clock gates in shift mode: every gated register loads while test_enable is high
`timescale 1ns/1ps

module cte_record_queue_gate_tb;

  localparam int SOURCES = 6;
  localparam int ENTRIES = 4;
  localparam int ROUNDS = 8;
  localparam int EDGES_PER_PHASE = 4;
  localparam real SCAN_HALF_NS = 5.0;

  // In shift mode the root muxes put scan_clk on both functional trees
  logic scan_clk = 1'b0;

  always #(SCAN_HALF_NS) scan_clk = !scan_clk;

  logic                      core_rst = 1'b1;
  logic                      cap_rst = 1'b1;
  logic                      test_enable = 1'b0;
  logic [SOURCES-1:0]        source_valid = '0;
  logic [SOURCES-1:0][127:0] source_record = '0;
  logic [SOURCES-1:0][3:0]   source_age = '0;
  logic                      res_valid;
  logic [127:0]              res_record;
  logic [2:0]                queued_inc;
  logic [2:0]                dropped_inc;
  logic                      stop_due;

  cte_record_queue #(
    .SOURCES (SOURCES)
  ) dut (
    .core_clk      (scan_clk),
    .cap_clk       (scan_clk),
    .core_rst      (core_rst),
    .cap_rst       (cap_rst),
    .test_enable   (test_enable),
    .check_en      (1'b0),
    .record_mask   ('0),
    .stop_on_fail  (1'b0),
    .stop_cancel   (1'b0),
    .stop_due      (stop_due),
    .source_valid  (source_valid),
    .source_record (source_record),
    .source_age    (source_age),
    .res_valid     (res_valid),
    .res_record    (res_record),
    .res_ready     (1'b1),
    .queued_inc    (queued_inc),
    .dropped_inc   (dropped_inc)
  );

  // Registers behind the holding and entry gates. The output register is
  // read at the port.
  logic [103:0] held [SOURCES];
  logic [103:0] stored [ENTRIES];

  for (genvar source = 0; source < SOURCES; source++) begin : g_held
    assign held[source] = dut.g_hold[source].held_body;
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_stored
    assign stored[entry] = dut.g_entry[entry].stored_body;
  end

  int errors = 0;
  int checks = 0;

  function automatic logic [103:0] body_of(input logic [127:0] record);
    return {record[111:70], record[61:0]};
  endfunction

  // Queue empty, so the entries load holding register 0 and the output register
  // loads entry 0 with a dropped field of 0
  function automatic logic [127:0] port_record_of(input logic [127:0] record);
    return {16'd0, record[111:70], 8'd0, record[61:0]};
  endfunction

  task automatic expect_body(input string name, input logic [103:0] seen, input logic [103:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR %s: %h, expected %h", name, seen, wanted);
      end
    end
  endtask

  // Every register behind a gate holds the body loaded from `record` (or from
  // source `record`'s own record for the holding registers)
  task automatic expect_all(input string phase, input logic [SOURCES-1:0][127:0] records);
    for (int source = 0; source < SOURCES; source++) begin
      expect_body($sformatf("%s, holding register %0d", phase, source), held[source], body_of(records[source]));
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      expect_body($sformatf("%s, queue entry %0d", phase, entry), stored[entry], body_of(records[0]));
    end
    checks++;
    if (res_record !== port_record_of(records[0])) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR %s, output register: res_record %h, expected %h", phase, res_record, port_record_of(records[0]));
      end
    end
  endtask

  task automatic new_records(output logic [SOURCES-1:0][127:0] records);
    for (int source = 0; source < SOURCES; source++) begin
      records[source] = {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  logic [SOURCES-1:0][127:0] loaded;
  logic [SOURCES-1:0][127:0] offered;

  initial begin
    // Functional reset with the gates closed, so the queue is empty and every
    // functional enable stays low: check_en and source_valid are 0 throughout
    repeat (3) @(posedge scan_clk);
    @(negedge scan_clk);
    core_rst = 1'b0;
    cap_rst = 1'b0;

    for (int round = 0; round < ROUNDS; round++) begin
      // Test enable high: each gate must pass scan_clk
      new_records(loaded);
      source_record = loaded;
      test_enable = 1'b1;
      repeat (EDGES_PER_PHASE) @(negedge scan_clk);
      expect_all($sformatf("round %0d, test enable high", round), loaded);

      // Test enable low: the same gates must stay closed
      new_records(offered);
      source_record = offered;
      test_enable = 1'b0;
      repeat (EDGES_PER_PHASE) @(negedge scan_clk);
      expect_all($sformatf("round %0d, test enable low", round), loaded);
    end

    if (res_valid !== 1'b0 || queued_inc !== 3'd0 || dropped_inc !== 3'd0) begin
      errors++;
      $display("ERROR functional outputs moved: res_valid %b, queued_inc %0d, dropped_inc %0d", res_valid, queued_inc, dropped_inc);
    end

    $display("record queue gates: %0d checks of %0d holding registers, %0d entries and the output register, %0d errors",
             checks, SOURCES, ENTRIES, errors);
    if (errors == 0 && checks == ROUNDS * 2 * (SOURCES + ENTRIES + 1)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(20.0 * SCAN_HALF_NS * EDGES_PER_PHASE * ROUNDS + 1000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
