// Bank select and in-flight settings of the DRAM model, at cycles that the block's ports cannot place

module cte_dram_select_tb;

  import cte_window_pkg::timing_t;
  import cte_window_pkg::window_request_t;
  import cte_window_pkg::windows_possible;
  import cte_window_pkg::seen_text;

  // Clock and cycle count

  logic   clk = 1'b0;
  longint cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Design under test

  logic        rst = 1'b1;
  logic [7:0]  t_cl;
  logic [7:0]  t_rcd;
  logic [7:0]  t_rp;
  logic [7:0]  t_ras;
  logic [3:0]  t_ccd;
  logic [5:0]  t_rrd;
  logic [7:0]  t_wr;
  logic [9:0]  t_rfc;
  logic [9:0]  base_lat;
  logic [9:0]  slack;
  logic [4:0]  bank_lsb = 5'd3;
  logic [4:0]  row_lsb = 5'd13;
  logic        request_valid = 1'b0;
  logic        request_write = 1'b0;
  logic [33:0] request_addr = '0;
  logic [15:0] request_stamp = '0;
  logic [15:0] window_start;
  logic [13:0] window_width;

  cte_dram_model #(
    .NUM_BANKS (32)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .t_cl          (t_cl),
    .t_rcd         (t_rcd),
    .t_rp          (t_rp),
    .t_ras         (t_ras),
    .t_ccd         (t_ccd),
    .t_rrd         (t_rrd),
    .t_wr          (t_wr),
    .t_rfc         (t_rfc),
    .base_lat      (base_lat),
    .slack         (slack),
    .bank_lsb      (bank_lsb),
    .row_lsb       (row_lsb),
    .request_valid (request_valid),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_stamp (request_stamp),
    .window_start  (window_start),
    .window_width  (window_width)
  );

  // Run control

  string case_wanted = "";
  int    errors = 0;
  int    cases_run = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [33:0] address(int bank, int row);
    return (34'(row) << row_lsb) | (34'(bank) << bank_lsb);
  endfunction

  // Inputs are driven at the falling edge, and the rising edge that follows ends the cycle. An
  // idle cycle names bank 9, which no case uses, so that no stale stage meets a case's bank.
  task automatic drive(bit valid, bit write, int bank, int row, bit reset);
    @(negedge clk);
    rst <= reset;
    request_valid <= valid;
    request_write <= write;
    request_addr <= valid ? address(bank, row) : address(9, 0);
    request_stamp <= 16'(cycle);
  endtask

  task automatic idle(int count = 1);
    repeat (count) drive(1'b0, 1'b0, 0, 0, 1'b0);
  endtask

  // Outputs by cycle. A request's window stands there two cycles after its request cycle, for
  // that cycle alone.
  logic [15:0] start_seen [longint];
  logic [13:0] width_seen [longint];

  always @(negedge clk) begin
    start_seen[cycle] = window_start;
    width_seen[cycle] = window_width;
  end

  // A start below 0 leaves the start unchecked
  task automatic expect_window(string name, string what, longint request_cycle, int start, int width);
    longint at;
    at = request_cycle + 2;
    while (!width_seen.exists(at))
      @(negedge clk);
    if (start >= 0 && start_seen[at] !== 16'(request_cycle + start))
      fail($sformatf("%s: %s window start is stamp + %0d, expected stamp + %0d", name, what,
                     int'(start_seen[at]) - int'(16'(request_cycle)), start));
    if (width_seen[at] !== 14'(width))
      fail($sformatf("%s: %s window width is %0d, expected %0d", name, what, width_seen[at], width));
  endtask

  function automatic bit wanted(string name);
    if (case_wanted != "" && case_wanted != name)
      return 1'b0;
    $display("cycle %0d: case %s", cycle, name);
    cases_run++;
    return 1'b1;
  endfunction

  // Settings at their reset values
  task automatic reset_settings();
    t_cl = 8'd17;
    t_rcd = 8'd17;
    t_rp = 8'd17;
    t_ras = 8'd34;
    t_ccd = 4'd2;
    t_rrd = 6'd4;
    t_wr = 8'd32;
    t_rfc = 10'd313;
    base_lat = 10'd40;
    slack = 10'd16;
  endtask

  // Six cycles of reset also let new settings through both levels of derived registers
  task automatic core_reset();
    repeat (6) drive(1'b0, 1'b0, 0, 0, 1'b1);
    idle(2);
  endtask

  // Reads A and B of bank 0 row 0 in consecutive cycles, with core reset in B's cycle alone. The
  // reset closes the bank and drops B, so a read of another row two cycles later is a miss of a
  // closed bank: lo = BASE_LAT + T_CL + T_RCD = 74 and the width SLACK + T_RFC = 329. Had B
  // survived, it would have opened row 0 again and the read would be a conflict.
  task automatic case_reset_drops_request();
    string  name;
    longint read_cycle;
    name = "reset_drops_request";
    if (!wanted(name))
      return;
    reset_settings();
    core_reset();
    drive(1'b1, 1'b0, 0, 0, 1'b0);
    drive(1'b1, 1'b0, 0, 0, 1'b1);
    idle();
    drive(1'b1, 1'b0, 0, 1, 1'b0);
    read_cycle = cycle;
    idle(3);
    expect_window(name, "read after the reset", read_cycle, 74, 329);
    idle(4);
  endtask

  // Settings of the select's model (BASE_LAT + T_CL 1, T_RCD 1, T_RAS 2, T_CCD 2, T_RRD 1, T_WR 2,
  // SLACK + T_RFC 1), with T_RP 1 and then 2 from cycle 3. Reads A bank 0 row 0, B bank 1 row 0
  // and C bank 1 row 1 in cycles 0 to 2, and a write D to bank 0 row 1 in cycle 3:
  //
  //   A  miss      a = 0, lo = 2, width 1; act spacing becomes 1, bus 4, pre[0] 2
  //   B  miss      a = 0, lo = 2, bus wait 3 - 2, width 2; act spacing 1, bus 5
  //   C  conflict  a = pre 1 + T_RP 1 = 2, lo = 4, width 1; act spacing 2 + T_RRD = 3
  //   D  conflict  a = pre 0 + T_RP 1 = 1, act spacing 2, wait 1, width 2
  //
  // D is a write, so it has no bus wait, and only its width is checked. The specification lets D
  // take either T_RP so soon after the change. The model compares the ACT spacing with the copy
  // of T_RP that also sets the new spacing, which is still 1 here. With a newer copy in the
  // compare alone, D's ACT would be at 2 and the width 1, and the spacing would be written from
  // the older copy, below both outcomes.
  task automatic case_rp_change_before_conflict();
    string  name;
    longint first;
    name = "rp_change_before_conflict";
    if (!wanted(name))
      return;
    t_cl = 8'd1;
    base_lat = 10'd0;
    t_rcd = 8'd1;
    t_rp = 8'd1;
    t_ras = 8'd2;
    t_ccd = 4'd2;
    t_rrd = 6'd1;
    t_wr = 8'd2;
    slack = 10'd0;
    t_rfc = 10'd1;
    core_reset();

    drive(1'b1, 1'b0, 0, 0, 1'b0);
    first = cycle;
    drive(1'b1, 1'b0, 1, 0, 1'b0);
    drive(1'b1, 1'b0, 1, 1, 1'b0);
    drive(1'b1, 1'b1, 0, 1, 1'b0);
    t_rp = 8'd2;
    idle(4);
    expect_window(name, "A", first, 2, 1);
    expect_window(name, "B", first + 1, 2, 2);
    expect_window(name, "C", first + 2, 4, 1);
    expect_window(name, "D", first + 3, -1, 2);
  endtask

  // Countdowns written by a request near a settings change. A case opens its banks, lets every
  // countdown run out and then sends a group of requests, with one setting changed at an offset
  // from the probed request. The offset runs over every cycle from a few before the change to a
  // few after the model's own copies of the setting have taken it. The model registers its
  // settings, so a request from two cycles before the change to three after it may take either
  // value in each term of its window and in each countdown that it writes. A run passes when one
  // such choice gives every window seen.

  typedef struct {
    string name;
    int    at;
    bit    write;
    int    bank;
    int    row;
  } planned_t;

  function automatic timing_t timing_inputs();
    timing_t timing;
    timing.t_cl = t_cl;
    timing.t_rcd = t_rcd;
    timing.t_rp = t_rp;
    timing.t_ras = t_ras;
    timing.t_ccd = t_ccd;
    timing.t_rrd = t_rrd;
    timing.t_wr = t_wr;
    timing.t_rfc = t_rfc;
    timing.base_lat = base_lat;
    timing.slack = slack;
    return timing;
  endfunction

  task automatic apply_timing(timing_t timing);
    t_cl = 8'(timing.t_cl);
    t_rcd = 8'(timing.t_rcd);
    t_rp = 8'(timing.t_rp);
    t_ras = 8'(timing.t_ras);
    t_ccd = 4'(timing.t_ccd);
    t_rrd = 6'(timing.t_rrd);
    t_wr = 8'(timing.t_wr);
    t_rfc = 10'(timing.t_rfc);
    base_lat = 10'(timing.base_lat);
    slack = 10'(timing.slack);
  endtask

  // Requests at their planned cycles, and with change set the new timing from planned cycle
  // change_at on
  task automatic send_plan(planned_t plan [$], bit change, timing_t changed, int change_at,
                           ref window_request_t sent [$]);
    int next;
    int from;
    int to;
    next = 0;
    to = plan.size() > 0 ? plan[plan.size() - 1].at : -1;
    from = change && change_at < 0 ? change_at : 0;
    if (change && change_at > to)
      to = change_at;
    for (int at = from; at <= to; at++) begin
      if (next < plan.size() && plan[next].at == at) begin
        window_request_t item;
        drive(1'b1, plan[next].write, plan[next].bank, plan[next].row, 1'b0);
        item.name = plan[next].name;
        item.at = cycle;
        item.bank = plan[next].bank;
        item.row = plan[next].row;
        item.is_write = plan[next].write;
        item.seen = 1'b1;
        item.lo = 0;
        item.width = 0;
        sent.push_back(item);
        next++;
      end else begin
        idle();
      end
      if (change && at == change_at)
        apply_timing(changed);
    end
  endtask

  task automatic read_windows(ref window_request_t sent [$]);
    idle(3);
    foreach (sent[k]) begin
      longint at;
      at = sent[k].at + 2;
      while (!width_seen.exists(at))
        @(negedge clk);
      sent[k].lo = int'(16'(start_seen[at] - 16'(sent[k].at)));
      sent[k].width = int'(width_seen[at]);
    end
  endtask

  // With settle set the group waits until every countdown of the openers has run out, and
  // otherwise follows them at once
  task automatic in_flight_case(string name, timing_t base, timing_t changed, planned_t openers [$], bit settle,
                                planned_t group [$], int probe);
    if (!wanted(name))
      return;
    for (int offset = -4; offset <= 6; offset++) begin
      window_request_t sent [$];
      string           scenario;
      string           scenarios [$];
      longint          change_cycle;
      int              found;

      apply_timing(base);
      core_reset();
      send_plan(openers, 1'b0, base, 0, sent);
      if (settle)
        idle(400);
      send_plan(group, 1'b1, changed, group[probe].at - offset, sent);
      read_windows(sent);

      // The change is at the edge that ends the cycle in which the inputs were applied
      change_cycle = sent[openers.size() + probe].at - offset;
      scenario = "";
      foreach (sent[k])
        scenario = {scenario, sent[k].at < change_cycle - 2 ? "0" : sent[k].at > change_cycle + 3 ? "1" : "2"};
      scenarios.push_back(scenario);
      if (!windows_possible(sent, base, changed, scenarios, openers.size() + probe, found))
        fail($sformatf("%s: %s at offset %0d from the change: no choice of values gives the windows seen,%s",
                       name, group[probe].name, offset, seen_text(sent)));
      $display("  %s at offset %0d: windows%s", group[probe].name, offset, seen_text(sent));
    end
  endtask

  task automatic case_t_wr_write_hit();
    timing_t  base;
    timing_t  changed;
    planned_t openers [$];
    planned_t group [$];
    reset_settings();
    t_ras = 8'd200;
    t_rcd = 8'd10;
    t_rp = 8'd10;
    t_wr = 8'd10;
    base = timing_inputs();
    changed = base;
    changed.t_wr = 255;
    openers = '{'{"opener", 0, 1'b0, 4, 1}};
    group = '{'{"write", 20, 1'b1, 4, 1}, '{"conflict", 24, 1'b0, 4, 2}};
    in_flight_case("t_wr_write_hit", base, changed, openers, 1'b0, group, 0);
  endtask

  // Row hits of X and Y around a BASE_LAT or T_CL rise of 100, after a miss of Z that sets
  // bus = 157. The hit of X writes bus = 167 or 172, which gives Y a bus wait of 8 or 13.
  task automatic case_read_hit(string name, bit t_cl_raised);
    timing_t  base;
    timing_t  changed;
    planned_t openers [$];
    planned_t group [$];
    reset_settings();
    t_ccd = 4'd15;
    t_rp = 8'd0;
    t_rcd = 8'd85;
    base = timing_inputs();
    changed = base;
    if (t_cl_raised)
      changed.t_cl = 117;
    else
      changed.base_lat = 140;
    openers = '{'{"opener X", 0, 1'b0, 1, 3}, '{"opener Y", 1, 1'b0, 2, 3}};
    group = '{'{"Z", 0, 1'b0, 3, 3}, '{"X", 5, 1'b0, 1, 3}, '{"Y", 7, 1'b0, 2, 3}};
    in_flight_case(name, base, changed, openers, 1'b1, group, 1);
  endtask

  // Conflicts of Z and X around a T_RP rise from 10 to 200, then a miss of F. The conflict of Z
  // sets actsp = 73, and that of X, with a = 10 or 200, sets 131 or 263, which F waits for.
  task automatic case_t_rp_conflict();
    timing_t  base;
    timing_t  changed;
    planned_t openers [$];
    planned_t group [$];
    reset_settings();
    t_rrd = 6'd63;
    t_rp = 8'd10;
    t_rcd = 8'd10;
    base = timing_inputs();
    changed = base;
    changed.t_rp = 200;
    openers = '{'{"opener X", 0, 1'b0, 5, 3}, '{"opener Z", 1, 1'b0, 6, 3}};
    group = '{'{"Z", 0, 1'b0, 6, 4}, '{"X", 5, 1'b0, 5, 4}, '{"F", 7, 1'b0, 7, 3}};
    in_flight_case("t_rp_conflict", base, changed, openers, 1'b1, group, 1);
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_wanted));
    reset_settings();
    repeat (4) @(negedge clk);
    case_reset_drops_request();
    case_rp_change_before_conflict();
    case_t_wr_write_hit();
    case_read_hit("base_lat_read_hit", 1'b0);
    case_read_hit("t_cl_read_hit", 1'b1);
    case_t_rp_conflict();
    $display("dram select: %0d cases", cases_run);
    if (cases_run == 0)
      fail($sformatf("no case named %s", case_wanted));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
