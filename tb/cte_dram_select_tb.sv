// Bank select of the DRAM model on one-cycle events that the block's ports cannot place

module cte_dram_select_tb;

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

  initial begin
    void'($value$plusargs("case=%s", case_wanted));
    reset_settings();
    repeat (4) @(negedge clk);
    case_reset_drops_request();
    case_rp_change_before_conflict();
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
