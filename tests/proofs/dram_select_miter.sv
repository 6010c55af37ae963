// DRAM model against its release 1.3 form, which selected the bank in the update cycle, both from zeros

module dram_select_miter #(
  parameter int NUM_BANKS = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  t_cl,
  input  logic [7:0]  t_rcd,
  input  logic [7:0]  t_rp,
  input  logic [7:0]  t_ras,
  input  logic [3:0]  t_ccd,
  input  logic [5:0]  t_rrd,
  input  logic [7:0]  t_wr,
  input  logic [9:0]  t_rfc,
  input  logic [9:0]  base_lat,
  input  logic [9:0]  slack,
  input  logic [4:0]  bank_lsb,
  input  logic [4:0]  row_lsb,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [33:0] request_addr,
  input  logic [15:0] request_stamp
);

  logic [15:0] start_model;
  logic [15:0] start_copy;
  logic [13:0] width_model;
  logic [13:0] width_copy;

  cte_dram_model #(.NUM_BANKS(NUM_BANKS)) model (
    .clk, .rst, .t_cl, .t_rcd, .t_rp, .t_ras, .t_ccd, .t_rrd, .t_wr, .t_rfc, .base_lat, .slack,
    .bank_lsb, .row_lsb, .request_valid, .request_write, .request_addr, .request_stamp,
    .window_start (start_model),
    .window_width (width_model)
  );

  cte_dram_model_previous #(.NUM_BANKS(NUM_BANKS)) copy (
    .clk, .rst, .t_cl, .t_rcd, .t_rp, .t_ras, .t_ccd, .t_rrd, .t_wr, .t_rfc, .base_lat, .slack,
    .bank_lsb, .row_lsb, .request_valid, .request_write, .request_addr, .request_stamp,
    .window_start (start_copy),
    .window_width (width_copy)
  );

  // The tag tracker takes the window two cycles after the request, in its request3 stage, and
  // ignores it in every other cycle. These two flops follow its request2_valid and request3_valid.
  logic window_taken_next;
  logic window_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_taken_next <= 1'b0;
      window_taken <= 1'b0;
    end else begin
      window_taken_next <= request_valid;
      window_taken <= window_taken_next;
    end
  end

  // Settings and request stage
  logic settings_equal;
  logic stage_equal;

  assign settings_equal =
      model.base_cl == copy.base_cl && model.rp_rcd == copy.rp_rcd && model.ras_rp == copy.ras_rp
   && model.ccd_m1 == copy.ccd_m1 && model.wr_m1 == copy.wr_m1 && model.rrd_m1 == copy.rrd_m1
   && model.rp == copy.rp && model.write_recovery == copy.write_recovery && model.slack_rfc == copy.slack_rfc
   && model.rcd_ccd_m1 == copy.rcd_ccd_m1 && model.rp_rcd_ccd_m1 == copy.rp_rcd_ccd_m1
   && model.ras_rp_m1 == copy.ras_rp_m1 && model.rp_ras_rp_m1 == copy.rp_ras_rp_m1
   && model.lo_ccd_m1 == copy.lo_ccd_m1 && model.rcd_lo_ccd_m1 == copy.rcd_lo_ccd_m1
   && model.rp_rcd_lo_ccd_m1 == copy.rp_rcd_lo_ccd_m1 && model.rcd_base_cl == copy.rcd_base_cl
   && model.rp_rcd_base_cl == copy.rp_rcd_base_cl && model.rp_rrd_m1 == copy.rp_rrd_m1
   && model.base_cl_late == copy.base_cl_late;

  assign stage_equal =
      model.stage_valid == copy.stage_valid && model.stage_write == copy.stage_write
   && model.stage_row == copy.stage_row && model.stage_bank == copy.stage_bank
   && model.row_hit == copy.row_hit && model.row_miss == copy.row_miss
   && model.stage_act_to_pre_m1 == copy.stage_act_to_pre_m1
   && model.stage_rp_act_to_pre_m1 == copy.stage_rp_act_to_pre_m1
   && model.stage_start_hit == copy.stage_start_hit && model.stage_start_miss == copy.stage_start_miss
   && model.stage_start_conflict == copy.stage_start_conflict;

  // Bank state
  logic [NUM_BANKS-1:0] bank_equal;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    assign bank_equal[bank] = model.bank_act[bank] == copy.bank_act[bank]
                           && model.bank_row[bank] == copy.bank_row[bank]
                           && model.bank_col[bank] == copy.bank_col[bank]
                           && model.bank_pre[bank] == copy.bank_pre[bank];
  end

  logic rank_equal;

  assign rank_equal = model.bank_open == copy.bank_open && model.bus_count == copy.bus_count
                   && model.act_space_count == copy.act_space_count;

  // Window registers, which matter only when the tracker takes them
  logic held_same;

  assign held_same = model.window_start == copy.window_start && model.bus_wait_held == copy.bus_wait_held
                  && model.act_wait_held == copy.act_wait_held;

  // The countdowns selected in the request cycle are the staged bank's own in the update cycle:
  // the bank counts down once in between, or the request ahead writes it and the bypass takes the
  // written value. A request that names no bank (possible below 16 banks) selects zeros.
  logic selected_current;

  always_comb begin
    selected_current = 1'b1;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (model.stage_bank[bank]
          && (model.selected_act != model.bank_act[bank] || model.selected_col != model.bank_col[bank]
              || model.selected_pre != model.bank_pre[bank]
              || model.selected_rp_pre != 15'(copy.rp_late) + 15'(model.bank_pre[bank]))) begin
        selected_current = 1'b0;
      end
    end
    if (model.stage_bank == '0
        && (model.selected_act != '0 || model.selected_col != '0 || model.selected_pre != '0
            || model.selected_rp_pre != 15'(copy.rp_late))) begin
      selected_current = 1'b0;
    end
  end

  // The same countdowns as release 1.3 reads them. Its select is an OR over stage_bank, so it
  // gives the staged bank's countdowns only while stage_bank names at most one bank.
  logic select_one_bank;
  logic select_same;

  assign select_one_bank = (model.stage_bank & (model.stage_bank - 1'b1)) == '0;
  assign select_same = copy.selected_act == model.selected_act && copy.selected_col == model.selected_col
                    && copy.selected_pre == model.selected_pre
                    && 15'(copy.rp_late) + 15'(copy.selected_pre) == model.selected_rp_pre;

  // Every invariant is asserted and none assumed, so one step of induction proves them together.
  // select_same follows from the others, but it spares the solver a case split over the banks.
  always_comb begin
    assert (window_taken_next == model.stage_valid);
    assert (settings_equal);
    assert (stage_equal);
    assert (rank_equal);
    assert (bank_equal == '1);
    if (model.stage_valid) begin
      assert (select_one_bank);
      assert (selected_current);
      assert (select_same);
    end
    if (window_taken) begin
      assert (held_same);
      assert (start_model == start_copy && width_model == width_copy);
    end
  end

endmodule
