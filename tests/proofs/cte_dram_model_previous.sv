// Release 1.3's DRAM model, which selected the bank in the update cycle, renamed for the select miter,
// with its three max() compares on the same copies of T_WR, BASE_LAT + T_CL and T_RP as their values
// DRAM timing model: predicts the completion window of every request.
//
// Each bank keeps an open flag, its open row and countdowns until an ACT, a
// column command and a precharge, and the rank keeps a data-bus and an
// ACT-spacing countdown. A request reads its bank and the rank, computes its
// window and writes the new state in one cycle, so the next request sees it.
// To fit that cycle we check the bank's open row a cycle earlier, and work out
// the hit, miss and conflict results side by side before choosing one.

module cte_dram_model_previous #(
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
  input  logic [15:0] request_stamp,

  output logic [15:0] window_start,
  output logic [13:0] window_width
);

  localparam int COUNT_MAX = 16383;

  typedef logic signed [18:0] wide_t;

  function automatic logic [13:0] decrement(input logic [13:0] value);
    return (value == 14'd0) ? 14'd0 : value - 14'd1;
  endfunction

  // Stored value of a countdown written this cycle, given the written value
  // minus one. The next cycle sees it one lower, so a written value above the
  // limit lands on COUNT_MAX - 1.
  function automatic logic [13:0] next_count(input wide_t written_minus_one);
    if (written_minus_one < 0) begin
      return 14'd0;
    end
    if (written_minus_one > wide_t'(COUNT_MAX - 1)) begin
      return 14'(COUNT_MAX - 1);
    end
    return written_minus_one[13:0];
  endfunction

  // Derived settings, in two register levels to keep the adders short.
  // A new setting reaches the model two cycles after its write.
  logic [10:0] base_cl;
  logic [8:0] rp_rcd;
  logic [8:0] ras_rp;
  logic signed [4:0] ccd_m1;
  logic signed [8:0] wr_m1;
  logic signed [6:0] rrd_m1;
  logic [7:0] rp;
  logic [8:0] write_recovery;
  logic [10:0] slack_rfc;

  always_ff @(posedge clk) begin
    base_cl <= 11'(wide_t'(base_lat) + wide_t'(t_cl));
    rp_rcd <= 9'(wide_t'(t_rp) + wide_t'(t_rcd));
    ras_rp <= 9'(wide_t'(t_ras) + wide_t'(t_rp));
    ccd_m1 <= 5'(wide_t'(t_ccd) - 19'sd1);
    wr_m1 <= 9'(wide_t'(t_wr) - 19'sd1);
    rrd_m1 <= 7'(wide_t'(t_rrd) - 19'sd1);
    rp <= t_rp;
    write_recovery <= 9'(wide_t'(t_rcd) + wide_t'(t_wr));
    slack_rfc <= 11'(wide_t'(slack) + wide_t'(t_rfc));
  end

  logic signed [9:0] rcd_ccd_m1;
  logic signed [10:0] rp_rcd_ccd_m1;
  logic signed [9:0] ras_rp_m1;
  logic signed [10:0] rp_ras_rp_m1;
  logic signed [11:0] lo_ccd_m1;
  logic signed [11:0] rcd_lo_ccd_m1;
  logic signed [11:0] rp_rcd_lo_ccd_m1;
  logic [10:0] rcd_base_cl;
  logic [10:0] rp_rcd_base_cl;
  logic signed [9:0] rp_rrd_m1;
  logic [10:0] base_cl_late;
  logic [7:0] rp_late;

  always_ff @(posedge clk) begin
    base_cl_late <= base_cl;
    rp_late <= rp;
    rcd_ccd_m1 <= 10'(wide_t'(t_rcd) + wide_t'(ccd_m1));
    rp_rcd_ccd_m1 <= 11'(wide_t'(rp_rcd) + wide_t'(ccd_m1));
    ras_rp_m1 <= 10'(wide_t'(ras_rp) - 19'sd1);
    rp_ras_rp_m1 <= 11'(wide_t'(ras_rp) + wide_t'(rp) - 19'sd1);
    lo_ccd_m1 <= 12'(wide_t'(base_cl) + wide_t'(ccd_m1));
    rcd_lo_ccd_m1 <= 12'(wide_t'(base_cl) + wide_t'(t_rcd) + wide_t'(ccd_m1));
    rp_rcd_lo_ccd_m1 <= 12'(wide_t'(base_cl) + wide_t'(rp_rcd) + wide_t'(ccd_m1));
    rcd_base_cl <= 11'(wide_t'(base_cl) + wide_t'(t_rcd));
    rp_rcd_base_cl <= 11'(wide_t'(base_cl) + wide_t'(rp_rcd));
    rp_rrd_m1 <= 10'(wide_t'(rp) + wide_t'(rrd_m1));
  end

  // Precharge after an ACT, the larger of tRAS and a write's recovery
  logic signed [9:0] act_to_pre_m1;
  logic signed [10:0] rp_act_to_pre_m1;

  always_comb begin
    wide_t act_to_pre;

    act_to_pre = wide_t'(t_ras);
    if (request_write && (wide_t'(write_recovery) > act_to_pre)) begin
      act_to_pre = wide_t'(write_recovery);
    end
    act_to_pre_m1 = 10'(act_to_pre - 19'sd1);
    rp_act_to_pre_m1 = 11'(act_to_pre + wide_t'(rp) - 19'sd1);
  end

  // Bank and row of the request
  logic [4:0]  bank_field;
  logic [4:0]  bank_index;
  logic [17:0] row_field;

  assign bank_field = 5'(request_addr >> bank_lsb);
  assign row_field = 18'(request_addr >> row_lsb);

  always_comb begin
    bank_index = bank_field;
    if (32'(bank_field) >= NUM_BANKS) begin
      bank_index = 5'(32'(bank_field) - NUM_BANKS);
    end
  end

  // Bank and rank state
  logic [NUM_BANKS-1:0] bank_open;
  logic [17:0]          bank_row [NUM_BANKS];
  logic [13:0]          bank_act [NUM_BANKS];
  logic [13:0]          bank_col [NUM_BANKS];
  logic [13:0]          bank_pre [NUM_BANKS];
  logic [13:0]          bus_count;
  logic [13:0]          act_space_count;

  // Open row of the request's bank, classified a cycle early. The request
  // ahead, now in its update cycle, opens its own bank at the coming edge.
  logic                 stage_valid;
  logic [NUM_BANKS-1:0] stage_bank;
  logic [17:0]          stage_row;
  logic                 bank_now_open;
  logic [17:0]          bank_now_row;

  always_comb begin
    bank_now_open = 1'b0;
    bank_now_row = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (32'(bank_index) == bank) begin
        bank_now_open = bank_open[bank];
        bank_now_row = bank_row[bank];
        if (stage_valid && stage_bank[bank]) begin
          bank_now_open = 1'b1;
          bank_now_row = stage_row;
        end
      end
    end
  end

  // Request stage registers
  logic                 stage_write;
  logic                 row_hit;
  logic                 row_miss;
  logic [15:0]          stage_start_hit;
  logic [15:0]          stage_start_miss;
  logic [15:0]          stage_start_conflict;
  logic signed [9:0]    stage_act_to_pre_m1;
  logic signed [10:0]   stage_rp_act_to_pre_m1;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= request_valid;
    end
    stage_write <= request_write;
    stage_row <= row_field;
    row_hit <= bank_now_open && (bank_now_row == row_field);
    row_miss <= !bank_now_open;
    stage_act_to_pre_m1 <= act_to_pre_m1;
    stage_rp_act_to_pre_m1 <= rp_act_to_pre_m1;
    stage_start_hit <= request_stamp + 16'(wide_t'(base_cl));
    stage_start_miss <= request_stamp + 16'(wide_t'(rcd_base_cl));
    stage_start_conflict <= request_stamp + 16'(wide_t'(rp_rcd_base_cl));
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      stage_bank[bank] <= (32'(bank_index) == bank);
    end
  end

  // Selected bank
  logic [13:0] selected_act;
  logic [13:0] selected_col;
  logic [13:0] selected_pre;

  always_comb begin
    selected_act = '0;
    selected_col = '0;
    selected_pre = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      selected_act = selected_act | ({14{stage_bank[bank]}} & bank_act[bank]);
      selected_col = selected_col | ({14{stage_bank[bank]}} & bank_col[bank]);
      selected_pre = selected_pre | ({14{stage_bank[bank]}} & bank_pre[bank]);
    end
  end

  wide_t act_value;
  wide_t col_value;
  wide_t pre_value;
  wide_t bus_value;
  wide_t act_space_value;

  assign act_value = wide_t'(selected_act);
  assign col_value = wide_t'(selected_col);
  assign pre_value = wide_t'(selected_pre);
  assign bus_value = wide_t'(bus_count);
  assign act_space_value = wide_t'(act_space_count);

  // Column command delay, one result per bank state
  logic [13:0] col_next_hit;
  logic [13:0] col_next_miss;
  logic [13:0] col_next_conflict;
  logic [13:0] col_next;

  assign col_next_hit = next_count(col_value + wide_t'(ccd_m1));
  assign col_next_miss = next_count(act_value + wide_t'(rcd_ccd_m1));
  assign col_next_conflict = next_count(pre_value + wide_t'(rp_rcd_ccd_m1));

  // ACT delay
  logic [13:0] act_next_miss;
  logic [13:0] act_next_conflict;
  logic [13:0] act_next;

  assign act_next_miss = next_count(act_value + wide_t'(ras_rp_m1));
  assign act_next_conflict = next_count(pre_value + wide_t'(rp_ras_rp_m1));

  // Precharge delay
  logic        write_recovery_later;
  logic [13:0] pre_next_hit;
  logic [13:0] pre_next_miss;
  logic [13:0] pre_next_conflict;
  logic [13:0] pre_next;

  assign write_recovery_later = stage_write && (col_value + wide_t'(wr_m1) >= pre_value);
  assign pre_next_hit = write_recovery_later ? next_count(col_value + wide_t'(wr_m1)) : decrement(selected_pre);
  assign pre_next_miss = next_count(act_value + wide_t'(stage_act_to_pre_m1));
  assign pre_next_conflict = next_count(pre_value + wide_t'(stage_rp_act_to_pre_m1));

  // Data bus: compare the bus countdown with lo, less the constant part of lo
  wide_t       bus_over_hit;
  wide_t       bus_over_miss;
  wide_t       bus_over_conflict;
  wide_t       bus_over;
  logic [13:0] bus_next_hit;
  logic [13:0] bus_next_miss;
  logic [13:0] bus_next_conflict;
  logic [13:0] bus_next_own;
  logic [13:0] bus_next_shared;
  logic [13:0] bus_next;

  assign bus_over_hit = bus_value - wide_t'(base_cl_late) - col_value;
  assign bus_over_miss = bus_value - wide_t'(rcd_base_cl) - act_value;
  assign bus_over_conflict = bus_value - wide_t'(rp_rcd_base_cl) - pre_value;
  assign bus_next_hit = next_count(col_value + wide_t'(lo_ccd_m1));
  assign bus_next_miss = next_count(act_value + wide_t'(rcd_lo_ccd_m1));
  assign bus_next_conflict = next_count(pre_value + wide_t'(rp_rcd_lo_ccd_m1));
  assign bus_next_shared = next_count(bus_value + wide_t'(ccd_m1));

  // ACT spacing
  wide_t       act_space_over_miss;
  wide_t       act_space_over_conflict;
  wide_t       act_space_over;
  logic [13:0] act_space_next_miss;
  logic [13:0] act_space_next_conflict;
  logic [13:0] act_space_next_shared;
  logic [13:0] act_space_next;

  assign act_space_over_miss = act_space_value - act_value;
  assign act_space_over_conflict = act_space_value - wide_t'(rp_late) - pre_value;
  assign act_space_next_miss = next_count(act_value + wide_t'(rrd_m1));
  assign act_space_next_conflict = next_count(pre_value + wide_t'(rp_rrd_m1));
  assign act_space_next_shared = next_count(act_space_value + wide_t'(rrd_m1));

  // Window start stamp
  logic [15:0] start_hit;
  logic [15:0] start_miss;
  logic [15:0] start_conflict;
  logic [15:0] start_next;

  assign start_hit = stage_start_hit + 16'(selected_col);
  assign start_miss = stage_start_miss + 16'(selected_act);
  assign start_conflict = stage_start_conflict + 16'(selected_pre);

  // Choose by bank state
  always_comb begin
    if (row_hit) begin
      col_next = col_next_hit;
      act_next = decrement(selected_act);
      pre_next = pre_next_hit;
      bus_over = bus_over_hit;
      bus_next_own = bus_next_hit;
      act_space_over = 19'sd0;
      act_space_next = decrement(act_space_count);
      start_next = start_hit;
    end else if (row_miss) begin
      col_next = col_next_miss;
      act_next = act_next_miss;
      pre_next = pre_next_miss;
      bus_over = bus_over_miss;
      bus_next_own = bus_next_miss;
      act_space_over = act_space_over_miss;
      act_space_next = (act_space_over_miss > 0) ? act_space_next_shared : act_space_next_miss;
      start_next = start_miss;
    end else begin
      col_next = col_next_conflict;
      act_next = act_next_conflict;
      pre_next = pre_next_conflict;
      bus_over = bus_over_conflict;
      bus_next_own = bus_next_conflict;
      act_space_over = act_space_over_conflict;
      act_space_next = (act_space_over_conflict > 0) ? act_space_next_shared : act_space_next_conflict;
      start_next = start_conflict;
    end
  end

  // Rank-wide countdowns
  always_comb begin
    bus_next = decrement(bus_count);
    if (!stage_write) begin
      bus_next = (bus_over > 0) ? bus_next_shared : bus_next_own;
    end
  end

  // Waits for shared resources, added to slack and refresh in the next cycle
  logic [13:0] bus_wait;
  logic [13:0] act_wait;

  assign bus_wait = (!stage_write && (bus_over > 0)) ? bus_over[13:0] : 14'd0;
  assign act_wait = (act_space_over > 0) ? act_space_over[13:0] : 14'd0;

  // State update
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_open <= '0;
      bus_count <= '0;
      act_space_count <= '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        bank_act[bank] <= '0;
        bank_col[bank] <= '0;
        bank_pre[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (stage_valid && stage_bank[bank]) begin
          bank_open[bank] <= 1'b1;
          bank_act[bank] <= act_next;
          bank_col[bank] <= col_next;
          bank_pre[bank] <= pre_next;
        end else begin
          bank_act[bank] <= decrement(bank_act[bank]);
          bank_col[bank] <= decrement(bank_col[bank]);
          bank_pre[bank] <= decrement(bank_pre[bank]);
        end
      end
      if (stage_valid) begin
        bus_count <= bus_next;
        act_space_count <= act_space_next;
      end else begin
        bus_count <= decrement(bus_count);
        act_space_count <= decrement(act_space_count);
      end
    end
  end

  // Open rows need no reset, the open flags qualify them
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (stage_valid && stage_bank[bank]) begin
        bank_row[bank] <= stage_row;
      end
    end
  end

  // Window outputs
  logic [13:0] bus_wait_held;
  logic [13:0] act_wait_held;
  wide_t       width_sum;

  always_ff @(posedge clk) begin
    window_start <= start_next;
    bus_wait_held <= bus_wait;
    act_wait_held <= act_wait;
  end

  assign width_sum = wide_t'((slack_rfc)) + wide_t'(bus_wait_held) + wide_t'(act_wait_held);
  assign window_width = (width_sum > wide_t'(COUNT_MAX)) ? 14'(COUNT_MAX) : width_sum[13:0];

endmodule
