// Record queue against its form before the drop counters took their counts as thermometer codes

module record_queue_miter #(
  parameter int SOURCES = 6
) (
  input  logic                      core_clk,
  input  logic                      cap_clk,
  input  logic                      core_rst,
  input  logic                      cap_rst,
  input  logic                      test_enable,
  input  logic                      check_en,
  input  logic [9:1]                record_mask,
  input  logic                      stop_on_fail,
  input  logic                      stop_cancel,
  input  logic [SOURCES-1:0]        source_valid,
  input  logic [SOURCES-1:0][127:0] source_record,
  input  logic [SOURCES-1:0][3:0]   source_age,
  input  logic                      res_ready
);

  logic         stop_due_model;
  logic         stop_due_copy;
  logic         res_valid_model;
  logic         res_valid_copy;
  logic [127:0] res_record_model;
  logic [127:0] res_record_copy;
  logic [2:0]   queued_inc_model;
  logic [2:0]   queued_inc_copy;
  logic [2:0]   dropped_inc_model;
  logic [2:0]   dropped_inc_copy;

  cte_record_queue #(.SOURCES(SOURCES)) model (
    .core_clk, .cap_clk, .core_rst, .cap_rst, .test_enable, .check_en, .record_mask, .stop_on_fail,
    .stop_cancel, .source_valid, .source_record, .source_age, .res_ready,
    .stop_due    (stop_due_model),
    .res_valid   (res_valid_model),
    .res_record  (res_record_model),
    .queued_inc  (queued_inc_model),
    .dropped_inc (dropped_inc_model)
  );

  cte_record_queue_previous #(.SOURCES(SOURCES)) copy (
    .core_clk, .cap_clk, .core_rst, .cap_rst, .test_enable, .check_en, .record_mask, .stop_on_fail,
    .stop_cancel, .source_valid, .source_record, .source_age, .res_ready,
    .stop_due    (stop_due_copy),
    .res_valid   (res_valid_copy),
    .res_record  (res_record_copy),
    .queued_inc  (queued_inc_copy),
    .dropped_inc (dropped_inc_copy)
  );

  always_comb begin
    assert (stop_due_model == stop_due_copy);
    assert (res_valid_model == res_valid_copy);
    assert (res_record_model == res_record_copy);
    assert (queued_inc_model == queued_inc_copy);
    assert (dropped_inc_model == dropped_inc_copy);
  end

endmodule
