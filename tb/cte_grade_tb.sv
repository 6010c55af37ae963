// Directed tests of the DRAM model's windows for the speed grades

module cte_grade_tb;

  import cte_tb_pkg::*;
  import cte_link_pkg::*;
  import cte_window_pkg::timing_t;
  import cte_window_pkg::window_request_t;
  import cte_window_pkg::windows_possible;
  import cte_window_pkg::windows_text;
  import cte_window_pkg::seen_text;

  // Clocks

  real  core_period_ns = 0.941;
  logic core_clk = 1'b0;
  logic cap_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;

  // cap_clk toggles at every core_clk rising edge, so its rising edges fall on every second one
  initial begin
    real high_ns;
    real low_ns;
    bit  cap_phase;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = core_period_ns - high_ns;
    cap_phase = 1'b0;
    #(2.0);
    forever begin
      cap_phase = !cap_phase;
      cap_clk = cap_phase;
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(low_ns);
    end
  end

  initial begin
    #(3.217);
    forever begin
      cfg_clk = 1'b1;
      #(5.0);
      cfg_clk = 1'b0;
      #(5.0);
    end
  end

  // Design under test and reference model

  logic         core_rst_n = 1'b0;
  logic         cap_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         m2s_valid = 1'b0;
  logic [543:0] m2s_flit = '0;
  logic         s2m_valid = 1'b0;
  logic [543:0] s2m_flit = '0;
  logic         res_valid;
  logic [127:0] res_record;
  logic         res_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  alfreton_cte dut (
    .core_clk   (core_clk),
    .cap_clk    (cap_clk),
    .cfg_clk    (cfg_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .cap_rst_n  (cap_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .m2s_valid  (m2s_valid),
    .m2s_flit   (m2s_flit),
    .s2m_valid  (s2m_valid),
    .s2m_flit   (s2m_flit),
    .res_valid  (res_valid),
    .res_record (res_record),
    .res_ready  (res_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  cte_ref_model u_model (
    .core_clk   (core_clk),
    .cap_clk    (cap_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cap_rst_n  (cap_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .m2s_valid  (m2s_valid),
    .m2s_flit   (m2s_flit),
    .s2m_valid  (s2m_valid),
    .s2m_flit   (s2m_flit),
    .res_valid  (res_valid),
    .res_record (res_record),
    .res_ready  (res_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // Run control

  string test_name = "bank_bypass";
  string case_wanted = "";
  real   watchdog_us = 2000.0;
  int    bench_errors = 0;

  function automatic void fail(string text);
    bench_errors++;
    u_model.fail(text);
  endfunction

  function automatic longint now();
    return u_model.cycle;
  endfunction

  function automatic int max_of(longint a, longint b);
    return int'(a > b ? a : b);
  endfunction

  function automatic int clamp(longint value);
    return value > COUNTDOWN_MAX ? COUNTDOWN_MAX : int'(value);
  endfunction

  // Settings as the block holds them once every write is done. A request made while one is
  // being written, or while a cfg reset may still be on its way, gets a window that the bench
  // cannot know, so it is kept away from the banks and rank state that exact cases use.

  int     setting_now [256];
  bit     setting_pending = 1'b0;
  longint settings_settle = -1;

  // CHECK_EN as the bench knows it: 0 off, 1 on, 2 changing
  int     check_state = 0;
  longint check_settle = -1;
  int     check_next = 0;

  function automatic void settings_to_defaults();
    for (int addr = 0; addr < 256; addr++)
      setting_now[addr] = int'(setting_reset_value(8'(addr)));
  endfunction

  function automatic int setting(logic [7:0] addr);
    return setting_now[addr];
  endfunction

  function automatic bit settings_unsure(longint at);
    return setting_pending || at <= settings_settle;
  endfunction

  function automatic int check_at(longint at);
    if (check_state == 2 && at > check_settle)
      return check_next;
    return check_state;
  endfunction

  // DRAM model of the specification. A countdown is kept as the value written and the cycle of
  // the write, and reads as that value less the cycles since, down to 0.

  typedef struct {
    bit          open;
    logic [17:0] row;
    int          act;
    int          col;
    int          pre;
    longint      act_at;
    longint      col_at;
    longint      pre_at;
    bit          unknown;
  } bank_t;

  bank_t  banks [NUM_BANKS];
  int     bus;
  longint bus_at;
  int     act_spacing;
  longint act_spacing_at;
  bit     rank_unknown;

  function automatic int left(int value, longint written, longint at);
    longint remaining;
    remaining = longint'(value) - (at - written);
    return remaining < 0 ? 0 : int'(remaining);
  endfunction

  function automatic void dram_clear();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      banks[bank].open = 1'b0;
      banks[bank].row = '0;
      banks[bank].act = 0;
      banks[bank].col = 0;
      banks[bank].pre = 0;
      banks[bank].act_at = 0;
      banks[bank].col_at = 0;
      banks[bank].pre_at = 0;
      banks[bank].unknown = 1'b0;
    end
    bus = 0;
    bus_at = 0;
    act_spacing = 0;
    act_spacing_at = 0;
    rank_unknown = 1'b0;
  endfunction

  function automatic int bank_of(line_addr_t addr);
    int lsb;
    lsb = setting(REG_MAP) & 31;
    lsb = lsb > 29 ? 29 : lsb;
    return int'((addr >> lsb) & 34'd31) % NUM_BANKS;
  endfunction

  function automatic logic [17:0] row_of(line_addr_t addr);
    int lsb;
    lsb = (setting(REG_MAP) >> 8) & 31;
    lsb = lsb > 16 ? 16 : lsb;
    return 18'((addr >> lsb) & 34'h3FFFF);
  endfunction

  // Window of a request taken in cycle at, and the bank and rank update that it makes
  function automatic void dram_request(input longint at, input line_addr_t addr, input bit is_write, input bit unsure,
                                       output int lo, output int hi, output string state);
    int          bank;
    logic [17:0] row;
    int          act;
    int          col;
    int          pre;
    int          bus_now;
    int          spacing_now;
    longint      column_at;
    longint      act_cmd;
    bit          needs_act;
    int          wait_bus;
    int          wait_act;
    longint      width;

    bank = bank_of(addr);
    row = row_of(addr);
    act = left(banks[bank].act, banks[bank].act_at, at);
    col = left(banks[bank].col, banks[bank].col_at, at);
    pre = left(banks[bank].pre, banks[bank].pre_at, at);
    bus_now = left(bus, bus_at, at);
    spacing_now = left(act_spacing, act_spacing_at, at);
    act_cmd = 0;

    if (banks[bank].open && banks[bank].row == row) begin
      state = "hit";
      column_at = col;
      needs_act = 1'b0;
    end else if (!banks[bank].open) begin
      state = "miss";
      column_at = act + setting(REG_T_RCD);
      act_cmd = act;
      needs_act = 1'b1;
    end else begin
      state = "conflict";
      column_at = pre + setting(REG_T_RP) + setting(REG_T_RCD);
      act_cmd = pre + setting(REG_T_RP);
      needs_act = 1'b1;
    end

    lo = int'(setting(REG_BASE_LAT) + column_at + setting(REG_T_CL));
    wait_bus = is_write ? 0 : max_of(bus_now - lo, 0);
    wait_act = needs_act ? max_of(spacing_now - act_cmd, 0) : 0;
    width = longint'(setting(REG_SLACK)) + wait_bus + wait_act + setting(REG_T_RFC);
    hi = lo + (width > COUNTDOWN_MAX ? COUNTDOWN_MAX : int'(width));

    if (!unsure && (banks[bank].unknown || (rank_unknown && (needs_act || !is_write))))
      fail($sformatf("bench: an exact request uses bank %0d after a request whose settings were unsure", bank));
    if (unsure) begin
      // Only row-hit writes may go while settings change: they leave the rank alone
      banks[bank].unknown = 1'b1;
      if (needs_act || !is_write)
        rank_unknown = 1'b1;
    end

    banks[bank].open = 1'b1;
    banks[bank].row = row;
    banks[bank].col = clamp(column_at + setting(REG_T_CCD));
    banks[bank].col_at = at;
    if (needs_act) begin
      banks[bank].act = clamp(act_cmd + setting(REG_T_RAS) + setting(REG_T_RP));
      banks[bank].act_at = at;
      banks[bank].pre = clamp(act_cmd + setting(REG_T_RAS));
      banks[bank].pre_at = at;
      act_spacing = clamp(max_of(spacing_now, act_cmd) + setting(REG_T_RRD));
      act_spacing_at = at;
    end
    if (!is_write) begin
      bus = clamp(max_of(bus_now, lo) + setting(REG_T_CCD));
      bus_at = at;
    end else begin
      int pre_now;
      pre_now = left(banks[bank].pre, banks[bank].pre_at, at);
      banks[bank].pre = clamp(max_of(pre_now, column_at + setting(REG_T_WR)));
      banks[bank].pre_at = at;
    end
  endfunction

  // Steps of a case: a request at a cycle offset and up to two responses, each at an edge of
  // the request's window or at a given latency

  typedef enum int {
    EDGE_NONE,
    EDGE_EARLY,
    EDGE_LO,
    EDGE_HI,
    EDGE_LATE,
    EDGE_LATENCY
  } edge_t;

  typedef struct {
    int          at;
    bit          is_write;
    int          bank;
    int          row;
    int          tag;
    edge_t       answer [2];
    int          value [2];
    int          expect_lo;
    int          expect_hi;
  } step_t;

  function automatic step_t step(int at, bit is_write, int bank, int row, edge_t answer, int value = 0, int tag = -1);
    step_t item;
    item.at = at;
    item.is_write = is_write;
    item.bank = bank;
    item.row = row;
    item.tag = tag;
    item.answer[0] = answer;
    item.value[0] = value;
    item.answer[1] = EDGE_NONE;
    item.value[1] = 0;
    item.expect_lo = -1;
    item.expect_hi = -1;
    return item;
  endfunction

  // A window worked out by hand, which the bench's own DRAM model must give as well
  function automatic step_t with_window(step_t item, int lo, int hi);
    item.expect_lo = lo;
    item.expect_hi = hi;
    return item;
  endfunction

  function automatic step_t answered_twice(step_t item, edge_t answer, int value = 0);
    item.answer[1] = answer;
    item.value[1] = value;
    return item;
  endfunction

  // Requests and responses on their way

  typedef struct {
    step_t       step;
    int          tag;
    line_addr_t  addr;
    longint      planned;
    longint      sent;
    int          lo;
    int          hi;
    bit          unsure;
    bit          model_unsure;
    string       state;
    int          remaining;
  } request_t;

  typedef struct {
    int     request;
    int     slot;
    longint planned;
  } response_t;

  request_t  requests [int];
  response_t responses [int];
  int        open_requests = 0;
  int        open_responses = 0;
  bit        s2m_planned [longint];
  int        window_checks [$];
  int        line_count = 0;
  int        next_tag = 64;
  bit        tag_held [128];

  // Bits 65:32 of the M2S bus in given cycles without a header, by flit cycle
  line_addr_t idle_m2s_addr [longint];

  cte_link_sender m2s_sender;
  cte_link_sender s2m_sender;

  // Tags as the specification tracks them
  typedef struct {
    bit     outstanding;
    bit     is_write;
    longint at;
    int     lo;
    int     hi;
    bit     unsure;
  } tag_state_t;

  tag_state_t tracker [128];

  // Records that the case expects, as a range per kind, and what its responses met
  int want_min [16];
  int want_max [16];
  int seen_base [16];
  int records_base = 0;
  int errors_base = 0;
  int moved_responses = 0;
  int edge_hits [5];
  int behind_hits [4][3];

  function automatic void want(int kind, bit sure);
    want_max[kind]++;
    if (sure)
      want_min[kind]++;
  endfunction

  function automatic line_addr_t step_line(int bank, int row);
    line_addr_t addr;
    int         n;
    n = line_count++;
    addr = {3'(n >> 8), 18'(row), 5'(n >> 3), 5'(bank), 3'(n)};
    if (bank_of(addr) != bank || row_of(addr) != 18'(row))
      fail("bench: line address outside the bank or row it was built for");
    return addr;
  endfunction

  function automatic int take_tag(int wanted);
    if (wanted >= 0)
      return wanted;
    for (int k = 0; k < 64; k++) begin
      int tag;
      tag = 64 + (next_tag - 64 + k) % 64;
      if (!tag_held[tag] && !tracker[tag].outstanding) begin
        next_tag = tag + 1;
        tag_held[tag] = 1'b1;
        return tag;
      end
    end
    fail("bench: no free tag");
    return 127;
  endfunction

  function automatic void plan_response(int id, int slot);
    response_t item;
    edge_t     answer;
    int        latency;
    int        shift;
    longint    at;
    int        response_id;
    request_t  request;
    request = requests[id];
    answer = request.step.answer[slot];
    case (answer)
      EDGE_EARLY:   latency = request.lo - 1;
      EDGE_LO:      latency = request.lo;
      EDGE_HI:      latency = request.hi;
      EDGE_LATE:    latency = request.hi + 1;
      default:      latency = request.step.value[slot];
    endcase
    if (latency < 0)
      latency = 0;
    // Two responses cannot share a flit: step away from the edge on the side that keeps its outcome
    shift = (answer == EDGE_EARLY || answer == EDGE_HI) ? -1 : 1;
    at = request.sent + latency;
    while (s2m_planned.exists(at) || at <= now()) begin
      if (at + shift <= now())
        shift = 1;
      at += shift;
    end
    if (at != request.sent + latency) begin
      moved_responses++;
      $display("note: response to tag %0d moved from latency %0d to %0d", request.tag, latency, at - request.sent);
    end
    s2m_planned[at] = 1'b1;
    response_id = s2m_sender.push(request.step.is_write ? OP_CMP : OP_MEM_DATA, request.tag, '0,
                                  request.step.is_write ? '0 : pattern_line(request.addr, 32'h5EED_0001),
                                  !request.step.is_write, at, 1'b1);
    requests[id].remaining++;
    item.request = id;
    item.slot = slot;
    item.planned = at;
    responses[response_id] = item;
    open_responses++;
  endfunction

  function automatic void judge_response(int response_id, longint at);
    response_t item;
    request_t  request;
    int        tag;
    bit        is_cmp;
    int        checking;
    item = responses[response_id];
    request = requests[item.request];
    tag = request.tag;
    is_cmp = request.step.is_write;
    checking = check_at(at);
    if (at != item.planned)
      $display("note: response to tag %0d left at cycle %0d, planned for %0d", tag, at, item.planned);
    if (tracker[tag].outstanding && tracker[tag].at <= at - 2 && tracker[tag].is_write == is_cmp) begin
      longint latency;
      int     kind;
      latency = at - tracker[tag].at;
      kind = 0;
      if (!is_cmp && latency < tracker[tag].lo)
        kind = KIND_EARLY;
      else if (latency > tracker[tag].hi)
        kind = KIND_LATE;
      if (checking != 0) begin
        if (tracker[tag].unsure) begin
          if (!is_cmp)
            want(KIND_EARLY, 1'b0);
          want(KIND_LATE, 1'b0);
        end else if (kind != 0) begin
          want(kind, checking == 1);
        end
      end
      if (!tracker[tag].unsure) begin
        if (latency == tracker[tag].lo - 1) edge_hits[0]++;
        if (latency == tracker[tag].lo)     edge_hits[1]++;
        if (latency == tracker[tag].hi)     edge_hits[2]++;
        if (latency == tracker[tag].hi + 1) edge_hits[3]++;
        if (latency == 2 || latency == 3)
          behind_hits[int'(latency)][kind == KIND_EARLY ? 0 : kind == KIND_LATE ? 2 : 1]++;
      end
      tracker[tag].outstanding = 1'b0;
    end else begin
      edge_hits[4]++;
      if (checking != 0)
        want(KIND_UNEXPECTED_TAG, checking == 1);
    end
    open_responses--;
    responses.delete(response_id);
    requests[item.request].remaining--;
    if (requests[item.request].remaining == 0)
      finish_request(item.request);
  endfunction

  function automatic void finish_request(int id);
    tag_held[requests[id].tag] = 1'b0;
    open_requests--;
  endfunction

  function automatic void take_request(int id, longint at);
    int tag;
    int checking;
    tag = requests[id].tag;
    checking = check_at(at);
    if (tracker[tag].outstanding && checking != 0)
      want(KIND_DUPLICATE_TAG, checking == 1);
    tracker[tag].outstanding = 1'b1;
    tracker[tag].is_write = requests[id].step.is_write;
    tracker[tag].at = at;
    tracker[tag].lo = requests[id].lo;
    tracker[tag].hi = requests[id].hi;
    tracker[tag].unsure = requests[id].unsure;
  endfunction

  // Flit drivers, one step per core cycle between the answers

  event driver_done;

  always @(negedge core_clk) begin
    longint cycle;
    bit     valid;
    flit_t  flit;
    int     header_id;
    int     request_id;

    cycle = now();
    if (check_state == 2 && cycle > check_settle)
      check_state = check_next;

    // The model took the requests of this cycle at the edge just passed. The queue is tested on its
    // own first, because Verilator reads requests[0] into being for an empty queue otherwise.
    while (window_checks.size() > 0) begin
      int       id;
      request_t request;
      if (requests[window_checks[0]].sent > cycle)
        break;
      id = window_checks.pop_front();
      request = requests[id];
      requests[id].model_unsure = u_model.tags[request.tag].fuzzy;
      if (u_model.tags[request.tag].req_cycle != request.sent)
        fail($sformatf("bench: the model did not take tag %0d at cycle %0d", request.tag, request.sent));
      else if (!request.unsure && u_model.tags[request.tag].fuzzy)
        fail($sformatf("bench: the model holds tag %0d's window as unsure", request.tag));
      else if (!request.unsure && (u_model.tags[request.tag].lo != request.lo ||
                                   u_model.tags[request.tag].hi != request.hi))
        fail($sformatf("bench: window of tag %0d is [%0d, %0d] by the specification, [%0d, %0d] in the model",
                       request.tag, request.lo, request.hi, u_model.tags[request.tag].lo,
                       u_model.tags[request.tag].hi));
    end

    request_id = -1;
    m2s_sender.build(cycle + 1, valid, flit, header_id);
    // A flit without header or chunks ignores its slots, so the address goes in and the CRC is made
    // again
    if (idle_m2s_addr.exists(cycle + 1)) begin
      if (valid && flit[4:0] != 5'd0)
        fail($sformatf("bench: cycle %0d was to have no M2S header or chunk", cycle + 1));
      flit[65:32] = idle_m2s_addr[cycle + 1];
      if (valid)
        flit = seal_flit(flit[15:0], flit[527:16]);
      idle_m2s_addr.delete(cycle + 1);
    end
    m2s_valid <= valid;
    m2s_flit <= flit;
    if (header_id > 0 && requests.exists(header_id)) begin
      request_t request;
      request_id = header_id;
      request = requests[header_id];
      request.sent = cycle + 1;
      if (request.sent != request.planned)
        fail($sformatf("bench: request of tag %0d left at cycle %0d, planned for %0d", request.tag, request.sent,
                       request.planned));
      request.unsure = settings_unsure(request.sent);
      dram_request(request.sent, request.addr, request.step.is_write, request.unsure, request.lo, request.hi,
                   request.state);
      if (request.step.expect_lo >= 0 &&
          (request.lo != request.step.expect_lo || request.hi != request.step.expect_hi))
        fail($sformatf("bench: window of tag %0d is [%0d, %0d] by the specification, [%0d, %0d] in the case",
                       request.tag, request.lo, request.hi, request.step.expect_lo, request.step.expect_hi));
      requests[header_id] = request;
      window_checks.push_back(header_id);
      for (int slot = 0; slot < 2; slot++)
        if (request.step.answer[slot] != EDGE_NONE)
          plan_response(header_id, slot);
      if (requests[header_id].remaining == 0)
        finish_request(header_id);
    end

    s2m_sender.build(cycle + 1, valid, flit, header_id);
    s2m_valid <= valid;
    s2m_flit <= flit;

    // A response frees its tag before a request of the same cycle takes it
    if (header_id > 0 && responses.exists(header_id))
      judge_response(header_id, cycle + 1);
    if (request_id > 0)
      take_request(request_id, cycle + 1);

    ->driver_done;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(driver_done);
  endtask

  // Register port

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] value);
    int guard;
    @(negedge cfg_clk);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    reg_req <= 1'b1;
    guard = 0;
    do begin
      @(posedge cfg_clk);
      guard++;
    end while (reg_ack !== 1'b1 && guard < 400);
    value = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for %s of %s", write ? "write" : "read", register_name(addr)));
    @(negedge cfg_clk);
    reg_req <= 1'b0;
    guard = 0;
    do begin
      @(posedge cfg_clk);
      guard++;
    end while (reg_ack !== 1'b0 && guard < 400);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after %s of %s", write ? "write" : "read", register_name(addr)));
  endtask

  task automatic write_setting(logic [7:0] addr, int value);
    logic [31:0] previous;
    if (addr == REG_CONTROL) begin
      check_state = 2;
      check_settle = 64'h3FFF_FFFF_FFFF_FFFF;
    end else begin
      setting_pending = 1'b1;
    end
    reg_access(1'b1, addr, 32'(value), previous);
    if (addr == REG_CONTROL) begin
      check_next = value & 1;
      check_settle = now() + 4;
    end else begin
      setting_now[addr] = value & int'(setting_mask(addr));
      setting_pending = 1'b0;
      settings_settle = now() + 4;
    end
  endtask

  task automatic expect_setting(logic [7:0] addr, int value);
    logic [31:0] read;
    reg_access(1'b0, addr, '0, read);
    if (read !== 32'(value))
      fail($sformatf("%s reads %0d, expected %0d", register_name(addr), read, value));
  endtask

  task automatic write_timings(int values [logic [7:0]]);
    foreach (values[addr])
      if (setting(addr) != values[addr])
        write_setting(addr, values[addr]);
  endtask

  // Resets

  task automatic power_on();
    wait_cycles(60);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    wait_cycles(2);
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // The core domain's DRAM state and tags start again, and checking is switched back on
  task automatic core_restart();
    if (open_requests != 0 || open_responses != 0)
      fail("bench: core reset with messages still on their way");
    core_rst_n = 1'b0;
    check_state = 0;
    wait_cycles(6);
    core_rst_n = 1'b1;
    wait_cycles(8);
    dram_clear();
    for (int tag = 0; tag < 128; tag++)
      tracker[tag].outstanding = 1'b0;
    write_setting(REG_CONTROL, 1);
    wait_cycles(6);
  endtask

  // Cases

  function automatic void case_start();
    for (int kind = 0; kind < 16; kind++) begin
      want_min[kind] = 0;
      want_max[kind] = 0;
      seen_base[kind] = u_model.received_by_kind[kind];
    end
    records_base = u_model.records_received;
    errors_base = u_model.errors;
  endfunction

  // Requests go at exact cycles from a start a few cycles ahead, and their responses follow them
  task automatic send_steps(input step_t steps [$], output longint start, input int lead = 6);
    start = now() + lead;
    foreach (steps[k]) begin
      request_t request;
      int       id;
      request.step = steps[k];
      request.tag = take_tag(steps[k].tag);
      if (steps[k].tag >= 0)
        tag_held[request.tag] = 1'b1;
      request.addr = step_line(steps[k].bank, steps[k].row);
      request.planned = start + steps[k].at;
      request.sent = -1;
      request.lo = 0;
      request.hi = 0;
      request.unsure = 1'b0;
      request.model_unsure = 1'b0;
      request.state = "";
      request.remaining = 0;
      id = m2s_sender.push(steps[k].is_write ? OP_MEM_WR : OP_MEM_RD, request.tag, request.addr,
                           steps[k].is_write ? pattern_line(request.addr, 32'h5EED_0001) : '0,
                           steps[k].is_write, request.planned, 1'b1);
      requests[id] = request;
      open_requests++;
    end
  endtask

  task automatic wait_quiet(int limit = 40000);
    int waited;
    waited = 0;
    while (waited < limit && !(open_requests == 0 && open_responses == 0 && m2s_sender.idle() && s2m_sender.idle()
                               && u_model.idle()))
    begin
      @(driver_done);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("bench: case did not finish in %0d cycles (%0d requests, %0d responses open)", limit,
                     open_requests, open_responses));
      u_model.report_pending();
    end
    wait_cycles(30);
  endtask

  function automatic void case_check(string name);
    int kinds [4];
    int total_min;
    int total_max;
    kinds = '{KIND_EARLY, KIND_LATE, KIND_UNEXPECTED_TAG, KIND_DUPLICATE_TAG};
    total_min = 0;
    total_max = 0;
    foreach (kinds[k]) begin
      int kind;
      int seen;
      kind = kinds[k];
      seen = u_model.received_by_kind[kind] - seen_base[kind];
      total_min += want_min[kind];
      total_max += want_max[kind];
      if (seen < want_min[kind] || seen > want_max[kind])
        fail($sformatf("%s: %0d %s records, expected %0d to %0d", name, seen, kind_name(kind), want_min[kind],
                       want_max[kind]));
    end
    if (u_model.records_received - records_base < total_min || u_model.records_received - records_base > total_max)
      fail($sformatf("%s: %0d records in all, expected %0d to %0d", name, u_model.records_received - records_base,
                     total_min, total_max));
    if (u_model.errors != errors_base)
      $display("CASE FAIL %s: %0d errors", name, u_model.errors - errors_base);
    else
      $display("CASE PASS %s", name);
    requests.delete();
  endfunction

  task automatic run_case(string name, step_t steps [$]);
    longint start;
    case_start();
    send_steps(steps, start);
    wait_quiet();
    show_requests();
    case_check(name);
  endtask

  function automatic void show_requests();
    foreach (requests[id])
      if (requests[id].sent >= 0)
        $display("  tag %3d %s bank %2d row %0d at %0d: %s, window [%0d, %0d]%s", requests[id].tag,
                 requests[id].step.is_write ? "MemWr" : "MemRd", requests[id].step.bank, requests[id].step.row,
                 requests[id].sent, requests[id].state, requests[id].lo, requests[id].hi,
                 requests[id].unsure ? ", unsure" : "");
  endfunction

  // Row-hit writes to banks opened for the purpose, every few cycles while settings are unsure
  task automatic unsure_traffic(int first_bank, int banks_count, int row);
    step_t  steps [$];
    longint start;
    int     k;
    k = 0;
    while (setting_pending || now() + 2 <= settings_settle) begin
      steps.delete();
      steps.push_back(step(0, 1'b1, first_bank + k % banks_count, row, EDGE_LATENCY, 20));
      send_steps(steps, start, 2);
      k++;
      wait_cycles(5);
    end
  endtask

  function automatic edge_t edge_of(int index);
    edge_t answers [4];
    answers = '{EDGE_EARLY, EDGE_LO, EDGE_HI, EDGE_LATE};
    return answers[index % 4];
  endfunction

  // Settings written while requests are in flight

  task automatic setting_in_flight(string name, logic [7:0] addr, int value);
    step_t  earlier [$];
    step_t  later [$];
    longint start;
    $display("cycle %0d: %s, %s %0d -> %0d with column countdowns running", now(), name, register_name(addr),
             setting(addr), value);
    core_restart();
    case_start();

    // Misses in eight banks, answered around the write, and banks opened for writes during it
    for (int bank = 0; bank < 8; bank++)
      earlier.push_back(step(3 * bank, bank % 3 == 2, bank, 10 + bank, edge_of(bank)));
    for (int bank = 12; bank < 14; bank++)
      earlier.push_back(step(25 + bank, 1'b0, bank, 30, edge_of(bank)));
    for (int bank = 28; bank < 32; bank++)
      earlier.push_back(step(3 * (bank - 28) + 1, 1'b1, bank, 5, EDGE_LO));
    send_steps(earlier, start);
    while (now() < start + 40)
      @(driver_done);

    fork
      write_setting(addr, value);
      begin
        wait_cycles(1);
        unsure_traffic(28, 4, 5);
      end
    join

    // Row hits and conflicts while the countdowns run, two hits back to back, fresh misses, and
    // hits after the countdowns have run out
    for (int bank = 0; bank < 4; bank++)
      later.push_back(step(4 * bank, bank % 2 == 1, bank, 10 + bank, edge_of(bank + 1)));
    later.push_back(step(1, 1'b0, 0, 10, edge_of(3)));
    for (int bank = 4; bank < 8; bank++)
      later.push_back(step(4 * bank, bank % 2 == 0, bank, 20 + bank, edge_of(bank + 2)));
    for (int bank = 8; bank < 11; bank++)
      later.push_back(step(4 * bank + 2, bank == 9, bank, 3, edge_of(bank)));
    later.push_back(step(160, 1'b0, 12, 30, EDGE_EARLY));
    later.push_back(step(163, 1'b0, 13, 30, EDGE_LO));
    later.push_back(step(166, 1'b0, 12, 30, EDGE_HI));
    later.push_back(step(169, 1'b1, 13, 30, EDGE_LATE));
    send_steps(later, start);
    wait_quiet();
    show_requests();
    case_check(name);
  endtask

  task automatic base_timings_for_flight();
    int values [logic [7:0]];
    values[REG_T_RCD] = 220;
    values[REG_T_RP] = 20;
    values[REG_T_RAS] = 250;
    values[REG_T_CCD] = 3;
    values[REG_T_RRD] = 4;
    values[REG_T_WR] = 25;
    values[REG_SLACK] = 3;
    values[REG_T_RFC] = 6;
    write_timings(values);
  endtask

  task automatic test_t_cl_in_flight();
    base_timings_for_flight();
    setting_in_flight("T_CL raised", REG_T_CL, 27);
    setting_in_flight("T_CL lowered", REG_T_CL, 5);
    setting_in_flight("T_CL back to its reset value", REG_T_CL, 17);
    if (edge_hits[0] == 0 || edge_hits[1] == 0 || edge_hits[2] == 0 || edge_hits[3] == 0)
      fail("bench: some window edge was never met");
  endtask

  task automatic test_base_lat_in_flight();
    base_timings_for_flight();
    setting_in_flight("BASE_LAT raised", REG_BASE_LAT, 55);
    setting_in_flight("BASE_LAT lowered", REG_BASE_LAT, 20);
    setting_in_flight("BASE_LAT back to its reset value", REG_BASE_LAT, 40);
    if (edge_hits[0] == 0 || edge_hits[1] == 0 || edge_hits[2] == 0 || edge_hits[3] == 0)
      fail("bench: some window edge was never met");
  endtask

  // A cfg reset in mid-traffic with timings other than the reset values

  task automatic test_cfg_reset_in_flight();
    int     values [logic [7:0]];
    step_t  earlier [$];
    step_t  later [$];
    longint start;
    logic [7:0] timings [10];

    values[REG_T_CL] = 30;
    values[REG_T_RCD] = 200;
    values[REG_T_RP] = 40;
    values[REG_T_RAS] = 230;
    values[REG_T_CCD] = 5;
    values[REG_T_RRD] = 9;
    values[REG_T_WR] = 45;
    values[REG_T_RFC] = 12;
    values[REG_BASE_LAT] = 70;
    values[REG_SLACK] = 4;
    write_timings(values);
    core_restart();
    $display("cycle %0d: cfg reset with requests in flight in ten banks", now());
    case_start();

    for (int bank = 0; bank < 8; bank++)
      earlier.push_back(step(3 * bank, bank >= 6, bank, 40 + bank, edge_of(bank)));
    for (int bank = 28; bank < 32; bank++)
      earlier.push_back(step(3 * (bank - 28) + 1, 1'b1, bank, 5, EDGE_LO));
    send_steps(earlier, start);
    while (now() < start + 30)
      @(driver_done);

    // After the reset: hits and conflicts in banks whose countdowns were written before it, fresh
    // misses, and the rank state carried across it
    for (int bank = 0; bank < 3; bank++)
      later.push_back(step(5 * bank, bank == 1, bank, 40 + bank, edge_of(bank + 1)));
    later.push_back(step(1, 1'b0, 0, 40, edge_of(2)));
    for (int bank = 3; bank < 8; bank++)
      later.push_back(step(5 * bank, bank == 4, bank, 50 + bank, edge_of(bank + 2)));
    for (int bank = 8; bank < 12; bank++)
      later.push_back(step(5 * bank + 2, bank == 10, bank, 7, edge_of(bank + 3)));

    // Settings are unsure from the fall until the reset has reached the core domain, and
    // CHECK_EN is off until it is written again. The requests after the reset go while CONTROL is
    // written, and their responses come after it.
    fork
      begin
        setting_pending = 1'b1;
        check_state = 2;
        check_settle = 64'h3FFF_FFFF_FFFF_FFFF;
        check_next = 0;
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        repeat (4) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        settings_to_defaults();
        repeat (3) @(negedge cfg_clk);
        setting_pending = 1'b0;
        settings_settle = now() + 10;
        fork
          write_setting(REG_CONTROL, 1);
          begin
            while (now() <= settings_settle)
              @(driver_done);
            send_steps(later, start);
          end
        join
      end
      begin
        wait_cycles(1);
        unsure_traffic(28, 4, 5);
      end
    join
    wait_quiet();
    show_requests();
    case_check("cfg reset in flight");

    timings = '{REG_T_CL, REG_T_RCD, REG_T_RP, REG_T_RAS, REG_T_CCD, REG_T_RRD, REG_T_WR, REG_T_RFC, REG_BASE_LAT,
                REG_SLACK};
    foreach (timings[k])
      expect_setting(timings[k], int'(setting_reset_value(timings[k])));
    expect_setting(REG_CONTROL, 1);
    if (edge_hits[0] == 0 || edge_hits[1] == 0 || edge_hits[2] == 0 || edge_hits[3] == 0)
      fail("bench: some window edge was never met");
  endtask

  // Responses two and three cycles behind their requests

  task automatic test_response_two_behind();
    int     values [logic [7:0]];
    step_t  steps [$];

    // Windows of a few cycles, so that a response two or three cycles behind falls on their answers
    values[REG_BASE_LAT] = 0;
    values[REG_T_CL] = 0;
    values[REG_T_RCD] = 2;
    values[REG_T_RP] = 1;
    values[REG_T_RAS] = 40;
    values[REG_T_CCD] = 2;
    values[REG_T_RRD] = 1;
    values[REG_T_WR] = 1;
    values[REG_SLACK] = 0;
    values[REG_T_RFC] = 0;
    write_timings(values);

    $display("cycle %0d: row hits 1 to 5 cycles after a miss, answered 2 and 3 cycles behind", now());
    for (int latency = 2; latency <= 3; latency++)
      for (int is_write = 0; is_write < 2; is_write++) begin
        core_restart();
        steps.delete();
        for (int gap = 1; gap <= 5; gap++) begin
          steps.push_back(step(12 * gap, is_write, gap, 3, EDGE_LO));
          steps.push_back(step(12 * gap + gap, is_write, gap, 3, EDGE_LATENCY, latency));
        end
        run_case($sformatf("hits answered %0d behind, %s", latency, is_write ? "writes" : "reads"), steps);
      end

    $display("cycle %0d: requests back to back, each answered 2 or 3 cycles behind", now());
    core_restart();
    steps.delete();
    steps.push_back(step(0, 1'b0, 1, 1, EDGE_LATENCY, 2));
    steps.push_back(step(1, 1'b0, 2, 1, EDGE_LATENCY, 2));
    steps.push_back(step(10, 1'b1, 3, 1, EDGE_LATENCY, 3));
    steps.push_back(step(11, 1'b0, 4, 1, EDGE_LATENCY, 3));
    steps.push_back(step(20, 1'b0, 5, 1, EDGE_LATENCY, 2));
    steps.push_back(step(21, 1'b1, 6, 1, EDGE_LATENCY, 4));
    steps.push_back(step(30, 1'b1, 7, 1, EDGE_LATENCY, 4));
    steps.push_back(step(31, 1'b1, 8, 1, EDGE_LATENCY, 2));
    steps.push_back(step(40, 1'b0, 9, 1, EDGE_LATENCY, 2));
    steps.push_back(step(41, 1'b0, 9, 1, EDGE_LATENCY, 3));
    steps.push_back(step(42, 1'b0, 9, 1, EDGE_LATENCY, 3));
    run_case("back to back, two and three behind", steps);

    $display("cycle %0d: responses at 0 and 1 cycles behind, then matched at 2 or 3", now());
    core_restart();
    steps.delete();
    steps.push_back(answered_twice(step(0, 1'b0, 1, 1, EDGE_LATENCY, 1), EDGE_LATENCY, 2));
    steps.push_back(answered_twice(step(10, 1'b0, 2, 1, EDGE_LATENCY, 0), EDGE_LATENCY, 3));
    steps.push_back(answered_twice(step(20, 1'b1, 3, 1, EDGE_LATENCY, 1), EDGE_LATENCY, 2));
    steps.push_back(answered_twice(step(30, 1'b1, 4, 1, EDGE_LATENCY, 0), EDGE_LATENCY, 3));
    run_case("answered too early, then two or three behind", steps);

    // A tag used before with a long window, then at once with a short one, and the reverse
    $display("cycle %0d: tags reused between long and short windows", now());
    core_restart();
    steps.delete();
    steps.push_back(step(0, 1'b0, 9, 1, EDGE_LATENCY, 2, 5));
    steps.push_back(step(1, 1'b0, 10, 1, EDGE_LATENCY, 2, 6));
    steps.push_back(step(10, 1'b0, 9, 2, EDGE_LO, 0, 5));
    steps.push_back(step(11, 1'b1, 10, 2, EDGE_HI, 0, 6));
    run_case("tags opened", steps);
    steps.delete();
    steps.push_back(step(0, 1'b0, 11, 1, EDGE_LATENCY, 2, 5));
    steps.push_back(step(2, 1'b0, 9, 1, EDGE_LATENCY, 2, 5));
    steps.push_back(step(4, 1'b0, 12, 1, EDGE_LATENCY, 3, 5));
    steps.push_back(step(7, 1'b1, 10, 1, EDGE_LATENCY, 2, 6));
    steps.push_back(step(9, 1'b1, 13, 1, EDGE_LATENCY, 2, 6));
    run_case("tags reused as soon as they are free", steps);

    // A newer request of an outstanding tag, answered one and then two cycles behind
    $display("cycle %0d: duplicate tag answered one and two cycles behind", now());
    steps.delete();
    steps.push_back(step(0, 1'b0, 14, 1, EDGE_NONE, 0, 7));
    steps.push_back(answered_twice(step(6, 1'b0, 15, 1, EDGE_LATENCY, 1, 7), EDGE_LATENCY, 2));
    run_case("duplicate answered behind", steps);

    $display("responses 2 behind: %0d early, %0d on time, %0d late; 3 behind: %0d early, %0d on time, %0d late",
             behind_hits[2][0], behind_hits[2][1], behind_hits[2][2], behind_hits[3][0], behind_hits[3][1],
             behind_hits[3][2]);
    for (int latency = 2; latency <= 3; latency++)
      for (int outcome = latency - 2; outcome < 3; outcome++)
        if (behind_hits[latency][outcome] == 0)
          fail($sformatf("bench: no response %0d behind with outcome %0d", latency, outcome));
  endtask

  // Same-bank bypass of the bank select. A case is named by its layout and the row state and
  // kind of each request, and is run once for each window edge.

  typedef struct {
    string name;
    int    gap;
    bit    between;
    bit    other_bank;
  } layout_t;

  function automatic layout_t layout_of(int index);
    layout_t item;
    item.between = 1'b0;
    item.other_bank = 1'b0;
    case (index)
      0: begin item.name = "next";          item.gap = 1; end
      1: begin item.name = "one_between";   item.gap = 2; item.between = 1'b1; end
      2: begin item.name = "one_idle";      item.gap = 2; end
      3: begin item.name = "two_idle";      item.gap = 3; end
      default: begin item.name = "other_bank"; item.gap = 1; item.other_bank = 1'b1; end
    endcase
    return item;
  endfunction

  function automatic string state_name(int state);
    return state == 0 ? "miss" : state == 1 ? "hit" : "conflict";
  endfunction

  function automatic string bypass_case_name(int layout, int first_state, bit first_write, int second_state,
                                             bit second_write);
    layout_t shape;
    shape = layout_of(layout);
    return $sformatf("bypass_%s_%s_%s_%s_%s", shape.name, state_name(first_state),
                     first_write ? "wr" : "rd", state_name(second_state), second_write ? "wr" : "rd");
  endfunction

  // Run e of a case uses banks of its own and answers the second request at edge e and the
  // first at the next edge
  function automatic void bypass_steps(int layout, int first_state, bit first_write, int second_state,
                                       bit second_write, int run, ref step_t steps [$]);
    layout_t shape;
    int      bank;
    int      neighbour;
    int      at;
    int      row;
    shape = layout_of(layout);
    bank = 1 + 7 * run;
    neighbour = bank + 3;
    at = 80 * run;
    row = 100 + run;

    // Openers, six cycles ahead, so that the first request finds its countdowns still running
    if (first_state != 0)
      steps.push_back(step(at, 1'b0, bank, first_state == 1 ? row : row + 50, EDGE_LO));
    if (shape.other_bank && second_state != 0)
      steps.push_back(step(at + 1, 1'b1, neighbour, second_state == 1 ? row : row + 50, EDGE_LO));

    steps.push_back(step(at + 6, first_write, bank, row, edge_of(run + 1)));
    if (shape.between)
      steps.push_back(step(at + 7, 1'b0, neighbour + 1, row, EDGE_LO));
    if (shape.other_bank)
      steps.push_back(step(at + 6 + shape.gap, second_write, neighbour, second_state == 1 ? row : row + 1,
                           edge_of(run)));
    else
      steps.push_back(step(at + 6 + shape.gap, second_write, bank, second_state == 1 ? row : row + 1,
                           edge_of(run)));
  endfunction

  task automatic bypass_case(int layout, int first_state, bit first_write, int second_state, bit second_write);
    step_t steps [$];
    string name;
    name = bypass_case_name(layout, first_state, first_write, second_state, second_write);
    $display("cycle %0d: case %s", now(), name);
    core_restart();
    for (int run = 0; run < 4; run++)
      bypass_steps(layout, first_state, first_write, second_state, second_write, run, steps);
    run_case(name, steps);
  endtask

  function automatic void bypass_timings(ref int values [logic [7:0]]);
    values[REG_T_CL] = 3;
    values[REG_BASE_LAT] = 6;
    values[REG_T_RCD] = 9;
    values[REG_T_RP] = 13;
    values[REG_T_RAS] = 21;
    values[REG_T_CCD] = 4;
    values[REG_T_RRD] = 5;
    values[REG_T_WR] = 19;
    values[REG_SLACK] = 2;
    values[REG_T_RFC] = 3;
  endfunction

  task automatic test_bank_bypass();
    int values [logic [7:0]];
    int cases_run;
    bypass_timings(values);
    write_timings(values);
    cases_run = 0;
    for (int layout = 0; layout < 5; layout++)
      for (int first_state = 0; first_state < 3; first_state++)
        for (int first_write = 0; first_write < 2; first_write++)
          for (int second_state = 1; second_state < 3; second_state++)
            for (int second_write = 0; second_write < 2; second_write++) begin
              string name;
              name = bypass_case_name(layout, first_state, first_write, second_state, second_write);
              if (case_wanted != "" && case_wanted != name)
                continue;
              bypass_case(layout, first_state, first_write, second_state, second_write);
              cases_run++;
            end
    $display("bank bypass: %0d cases, 4 runs each", cases_run);
    if (cases_run == 0)
      fail($sformatf("no case named %s", case_wanted));
    if (edge_hits[0] == 0 || edge_hits[1] == 0 || edge_hits[2] == 0 || edge_hits[3] == 0)
      fail("bench: some window edge was never met");
  endtask

  // Counterexamples of the bank select's model, at the reset settings with the banks closed. The
  // window figures are worked out by hand from the DRAM model section of the interface
  // specification.

  typedef struct {
    int offset;
    int bank;
  } idle_bus_t;

  int traces_run = 0;

  task automatic trace_case(string name, step_t steps [$], idle_bus_t idle [$] = {});
    longint start;
    if (case_wanted != "" && case_wanted != name)
      return;
    $display("cycle %0d: case %s", now(), name);
    core_restart();
    case_start();
    send_steps(steps, start);
    foreach (idle[k]) begin
      line_addr_t addr;
      addr = line_addr_t'(idle[k].bank) << (setting(REG_MAP) & 31);
      if (bank_of(addr) != idle[k].bank)
        fail("bench: idle bus address outside its bank");
      idle_m2s_addr[start + idle[k].offset] = addr;
    end
    wait_quiet();
    show_requests();
    case_check(name);
    traces_run++;
  endtask

  task automatic test_select_traces();
    step_t     steps [$];
    idle_bus_t idle [$];
    traces_run = 0;

    // Two reads of one row in consecutive cycles: the second is a hit whose column countdown
    // comes through the bypass, one lower than the first wrote it. Its answer at 74 is EARLY by
    // one cycle, and at 75 it is on time.
    steps = '{with_window(step(0, 1'b0, 0, 0, EDGE_LATENCY, 74), 74, 403),
              with_window(step(1, 1'b0, 0, 0, EDGE_LATENCY, 74), 75, 404)};
    trace_case("same_bank_next_early", steps);
    steps = '{with_window(step(0, 1'b0, 0, 0, EDGE_LATENCY, 74), 74, 403),
              with_window(step(1, 1'b0, 0, 0, EDGE_LATENCY, 75), 75, 404)};
    trace_case("same_bank_next_on_time", steps);

    // One cycle between them, idle or with a read of bank 1. An idle flit's slots are 0, which
    // names bank 0, so the idle cycle names bank 9 to leave only the decrement for the cycle
    // between at stake.
    steps = '{with_window(step(0, 1'b0, 0, 0, EDGE_LATENCY, 74), 74, 403),
              with_window(step(2, 1'b0, 0, 0, EDGE_LATENCY, 74), 74, 403)};
    idle = '{'{1, 9}};
    trace_case("same_bank_idle_between", steps, idle);
    steps = '{with_window(step(0, 1'b0, 0, 0, EDGE_LATENCY, 74), 74, 403),
              with_window(step(1, 1'b0, 1, 0, EDGE_LATENCY, 74), 74, 407),
              with_window(step(2, 1'b0, 0, 0, EDGE_LATENCY, 74), 74, 405)};
    trace_case("same_bank_other_between", steps);

    // The request stage loads the bus's address bits in a cycle without a header too. Bank 0 in
    // the cycle before the read must not reach the read through the bypass, and bank 9 the cycle
    // before that keeps a broken bypass to a single stale cycle.
    steps = '{with_window(step(0, 1'b0, 0, 0, EDGE_LATENCY, 74), 74, 403)};
    idle = '{'{-2, 9}, '{-1, 0}};
    trace_case("stale_stage_bank", steps, idle);

    $display("select traces: %0d cases", traces_run);
    if (traces_run == 0)
      fail($sformatf("no case named %s", case_wanted));
  endtask

  // Responses long after their window with timeouts off

  task automatic test_late_without_timeout();
    int     late [$];
    int     late_writes [$];
    int     wrapped;
    step_t  steps [$];
    longint start;

    write_setting(REG_TIMEOUT, 0);
    core_restart();
    $display("cycle %0d: reads and writes of closed banks answered far past their window", now());
    case_start();

    // Closed banks 80 cycles apart, so that every window is [74, 403] at the reset timings
    late = '{1, 16384, 32767, 32768, 65535, 65536, 65537, 131071, 131072, 131073, 200000};
    late_writes = '{32768, 65537};
    foreach (late[k])
      steps.push_back(with_window(step(80 * k, 1'b0, k, 1, EDGE_LATENCY, 403 + late[k], k == 3 ? 16 : -1), 74,
                                  403));
    foreach (late_writes[k])
      steps.push_back(with_window(step(80 * (late.size() + k), 1'b1, late.size() + k, 1, EDGE_LATENCY,
                                       403 + late_writes[k]), 74, 403));

    // Every window edge, and a read answered two cycles behind, once the core's cycle count has
    // wrapped three times
    wrapped = 3 * 65536 + 1000;
    for (int k = 0; k < 4; k++)
      steps.push_back(with_window(step(wrapped + 80 * k, 1'b0, 16 + k, 1, edge_of(k)), 74, 403));
    steps.push_back(with_window(step(wrapped + 320, 1'b0, 20, 1, EDGE_LATENCY, 2), 74, 403));

    send_steps(steps, start);
    wait_quiet(250000);
    show_requests();
    case_check("late without timeout");
    if (edge_hits[0] == 0 || edge_hits[1] == 0 || edge_hits[2] == 0 || edge_hits[3] == 0)
      fail("bench: some window edge was never met");
  endtask

  // Countdowns written by a request near a settings write. Each run of a case opens its banks and
  // then, while one setting is written, sends a group of requests at a lead from a cfg_clk falling
  // edge. Every read is answered two cycles behind, so its EARLY record gives lo and the width.
  // The lead steps through the register access, so that some run meets the cycle in which the
  // write takes effect. A run passes when one choice of old and new values, within what the
  // interface specification leaves open for requests in the write's cycle and the next, gives
  // every window seen.

  logic [127:0] early_records [int];

  always @(posedge cap_clk)
    if (res_valid === 1'b1 && res_ready === 1'b1 && int'(res_record[3:0]) == KIND_EARLY)
      early_records[int'(res_record[11:5])] = res_record;

  function automatic timing_t timing_now();
    timing_t timing;
    timing.t_cl = setting(REG_T_CL);
    timing.t_rcd = setting(REG_T_RCD);
    timing.t_rp = setting(REG_T_RP);
    timing.t_ras = setting(REG_T_RAS);
    timing.t_ccd = setting(REG_T_CCD);
    timing.t_rrd = setting(REG_T_RRD);
    timing.t_wr = setting(REG_T_WR);
    timing.t_rfc = setting(REG_T_RFC);
    timing.base_lat = setting(REG_BASE_LAT);
    timing.slack = setting(REG_SLACK);
    return timing;
  endfunction

  function automatic timing_t timing_with(timing_t timing, logic [7:0] addr, int value);
    case (addr)
      REG_T_CL:     timing.t_cl = value;
      REG_T_RCD:    timing.t_rcd = value;
      REG_T_RP:     timing.t_rp = value;
      REG_T_RAS:    timing.t_ras = value;
      REG_T_CCD:    timing.t_ccd = value;
      REG_T_RRD:    timing.t_rrd = value;
      REG_T_WR:     timing.t_wr = value;
      REG_T_RFC:    timing.t_rfc = value;
      REG_BASE_LAT: timing.base_lat = value;
      REG_SLACK:    timing.slack = value;
      default:      fail($sformatf("bench: %s is not a DRAM timing", register_name(addr)));
    endcase
    return timing;
  endfunction

  // Old values for the openers, and the given one for the group
  function automatic string group_scenario(string code, int openers, int group);
    string scenario;
    scenario = "";
    repeat (openers)
      scenario = {scenario, "0"};
    repeat (group)
      scenario = {scenario, code};
    return scenario;
  endfunction

  function automatic bit dram_settled(longint at);
    if (left(bus, bus_at, at) != 0 || left(act_spacing, act_spacing_at, at) != 0)
      return 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++)
      if (left(banks[bank].act, banks[bank].act_at, at) != 0 || left(banks[bank].col, banks[bank].col_at, at) != 0 ||
          left(banks[bank].pre, banks[bank].pre_at, at) != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // One run: openers, then the group at the lead while addr is written. With settle set, the
  // group waits until every countdown has run out.
  task automatic countdown_run(input string name, input int values [logic [7:0]], input logic [7:0] addr,
                               input int value, input bit settle, input step_t openers [$], input step_t group [$],
                               input string names [$], input int probe, input int lead, output int found);
    longint          start;
    longint          request_cycle;
    longint          ack_cycle;
    int              moved;
    timing_t         old_timing;
    timing_t         new_timing;
    window_request_t windows [$];
    string           scenarios [$];
    bit              scenario_seen [string];
    bit              tag_seen [int];
    bit              unsure_before;
    int              index;

    write_timings(values);
    core_restart();
    case_start();
    early_records.delete();
    moved = moved_responses;
    old_timing = timing_now();
    new_timing = timing_with(old_timing, addr, value);

    send_steps(openers, start);
    while (now() < start + openers[openers.size() - 1].at + 3)
      @(driver_done);
    while (settle && !dram_settled(now() + 1))
      @(driver_done);

    @(negedge cfg_clk);
    fork
      write_setting(addr, value);
      begin
        @(posedge reg_req);
        request_cycle = now();
        @(posedge reg_ack);
        ack_cycle = now();
      end
      send_steps(group, start, lead);
    join
    wait_quiet();
    show_requests();

    // Windows seen, in the order of the requests
    index = 0;
    unsure_before = 1'b0;
    foreach (requests[id]) begin
      window_request_t item;
      request_t        request;
      request = requests[id];
      if (request.sent < 0)
        continue;
      if (tag_seen.exists(request.tag))
        fail($sformatf("bench: %s: tag %0d taken twice in one run", name, request.tag));
      tag_seen[request.tag] = 1'b1;
      if (request.model_unsure)
        unsure_before = 1'b1;
      else if (unsure_before)
        fail($sformatf("bench: %s: the model judges %s exactly after a request that it leaves open", name,
                       names[index]));
      item.name = names[index];
      item.at = request.sent;
      item.bank = request.step.bank;
      item.row = request.step.row;
      item.is_write = request.step.is_write;
      item.seen = 1'b0;
      item.lo = 0;
      item.width = 0;
      if (!request.step.is_write) begin
        if (!early_records.exists(request.tag)) begin
          fail($sformatf("%s lead %0d: no EARLY record for %s (tag %0d)", name, lead, item.name, request.tag));
        end else begin
          item.seen = 1'b1;
          item.lo = int'(early_records[request.tag][85:70]) + 2;
          item.width = int'(early_records[request.tag][99:86]);
        end
      end
      windows.push_back(item);
      index++;
    end
    if (moved_responses != moved)
      fail($sformatf("bench: %s: a response was moved off two cycles behind its request", name));
    $display("  reg_req at %0d, reg_ack at %0d, windows%s", request_cycle, ack_cycle, seen_text(windows));

    // The write lands in a cycle from reg_req's rise to reg_ack's. Requests in that cycle and the
    // next may take either value in each term.
    for (longint write_cycle = request_cycle - 1; write_cycle <= ack_cycle; write_cycle++) begin
      string scenario;
      scenario = "";
      foreach (windows[k])
        scenario = {scenario, windows[k].at < write_cycle ? "0" : windows[k].at > write_cycle + 1 ? "1" : "2"};
      if (!scenario_seen.exists(scenario)) begin
        scenario_seen[scenario] = 1'b1;
        scenarios.push_back(scenario);
      end
    end
    if (!windows_possible(windows, old_timing, new_timing, scenarios, openers.size() + probe, found)) begin
      fail($sformatf("%s lead %0d: no choice of old and new %s gives the windows seen,%s", name, lead,
                     register_name(addr), seen_text(windows)));
      $display("  the group gives%s with the old value and%s with the new",
               windows_text(windows, old_timing, new_timing, group_scenario("0", openers.size(), group.size())),
               windows_text(windows, old_timing, new_timing, group_scenario("1", openers.size(), group.size())));
    end
    case_check($sformatf("%s lead %0d", name, lead));
  endtask

  int sweeps_run = 0;

  // The lead runs from two cycles after the falling edge, a cfg_clk cycle ahead of reg_req, until
  // the group ends 50 ns after that edge, ahead of the earliest reg_ack. A later group could
  // outlast the reference model's open windows.
  task automatic countdown_sweep(string name, int values [logic [7:0]], logic [7:0] addr, int value, bit settle,
                                 step_t openers [$], step_t group [$], string names [$], int probe);
    int last_lead;
    int found_all;
    if (case_wanted != "" && case_wanted != name)
      return;
    $display("cycle %0d: case %s, %s -> %0d", now(), name, register_name(addr), value);
    last_lead = int'($floor(50.0 / core_period_ns)) - group[group.size() - 1].at;
    found_all = 0;
    for (int lead = 2; lead <= last_lead; lead++) begin
      int found;
      countdown_run(name, values, addr, value, settle, openers, group, names, probe, lead, found);
      found_all |= found;
    end
    sweeps_run++;
    if (found_all != 3)
      fail($sformatf("bench: %s: the sweep never saw the %s taken", name,
                     found_all == 1 ? "new value" : found_all == 2 ? "old value" : "old or the new value"));
  endtask

  function automatic void reset_values(ref int values [logic [7:0]]);
    logic [7:0] timings [10];
    timings = '{REG_T_CL, REG_T_RCD, REG_T_RP, REG_T_RAS, REG_T_CCD, REG_T_RRD, REG_T_WR, REG_T_RFC, REG_BASE_LAT,
                REG_SLACK};
    foreach (timings[k])
      values[timings[k]] = int'(setting_reset_value(timings[k]));
  endfunction

  task automatic test_countdown_in_flight();
    int    values [logic [7:0]];
    step_t openers [$];
    step_t group [$];

    write_setting(REG_TIMEOUT, 0);

    // A row hit write while T_WR rises from 10 to 255. The opener leaves pre = 200, which has run
    // down to between 130 and 200 when the write comes, so pre stays as it is or becomes 255. A
    // read of another row four cycles later shows pre in its lo.
    reset_values(values);
    values[REG_T_RAS] = 200;
    values[REG_T_RCD] = 10;
    values[REG_T_RP] = 10;
    values[REG_T_WR] = 10;
    openers = '{step(0, 1'b0, 4, 1, EDGE_LATENCY, 2)};
    group = '{step(0, 1'b1, 4, 1, EDGE_LATENCY, 2), step(4, 1'b0, 4, 2, EDGE_LATENCY, 2)};
    countdown_sweep("t_wr_write_hit", values, REG_T_WR, 255, 1'b0, openers, group,
                    '{"opener", "write", "conflict"}, 0);

    // Row hits of X and Y around a BASE_LAT (or T_CL) rise of 100, after a miss of Z that sets
    // bus = 157. The hit of X writes bus = 167 or 172, which gives Y a bus wait of 8 or 13.
    reset_values(values);
    values[REG_T_CCD] = 15;
    values[REG_T_RP] = 0;
    values[REG_T_RCD] = 85;
    openers = '{step(0, 1'b0, 1, 3, EDGE_LATENCY, 2), step(1, 1'b0, 2, 3, EDGE_LATENCY, 2)};
    group = '{step(0, 1'b0, 3, 3, EDGE_LATENCY, 2), step(5, 1'b0, 1, 3, EDGE_LATENCY, 2),
              step(7, 1'b0, 2, 3, EDGE_LATENCY, 2)};
    countdown_sweep("base_lat_read_hit", values, REG_BASE_LAT, 140, 1'b1, openers, group,
                    '{"opener X", "opener Y", "Z", "X", "Y"}, 1);
    countdown_sweep("t_cl_read_hit", values, REG_T_CL, 117, 1'b1, openers, group,
                    '{"opener X", "opener Y", "Z", "X", "Y"}, 1);

    // Conflicts of Z and X around a T_RP rise from 10 to 200, then a miss of F. The conflict of Z
    // sets actsp = 73, and that of X, with a = 10 or 200, sets 131 or 263, which F waits for.
    reset_values(values);
    values[REG_T_RRD] = 63;
    values[REG_T_RP] = 10;
    values[REG_T_RCD] = 10;
    openers = '{step(0, 1'b0, 5, 3, EDGE_LATENCY, 2), step(1, 1'b0, 6, 3, EDGE_LATENCY, 2)};
    group = '{step(0, 1'b0, 6, 4, EDGE_LATENCY, 2), step(5, 1'b0, 5, 4, EDGE_LATENCY, 2),
              step(7, 1'b0, 7, 3, EDGE_LATENCY, 2)};
    countdown_sweep("t_rp_conflict", values, REG_T_RP, 200, 1'b1, openers, group,
                    '{"opener X", "opener Z", "Z", "X", "F"}, 1);

    $display("countdown in flight: %0d cases", sweeps_run);
    if (sweeps_run == 0)
      fail($sformatf("no case named %s", case_wanted));
  endtask

  task automatic run_test(string name);
    case (name)
      "t_cl_in_flight":      test_t_cl_in_flight();
      "base_lat_in_flight":  test_base_lat_in_flight();
      "cfg_reset_in_flight": test_cfg_reset_in_flight();
      "response_two_behind": test_response_two_behind();
      "bank_bypass":         test_bank_bypass();
      "select_traces":       test_select_traces();
      "late_without_timeout": test_late_without_timeout();
      "countdown_in_flight": test_countdown_in_flight();
      default:               fail($sformatf("no test named %s", name));
    endcase
  endtask

  // Run

  initial begin
    m2s_sender = new("M2S", 64'h9E37_79B9_7F4A_7C15);
    s2m_sender = new("S2M", 64'hBF58_476D_1CE4_E5B9);
    for (int tag = 0; tag < 128; tag++) begin
      tag_held[tag] = 1'b0;
      tracker[tag].outstanding = 1'b0;
    end
    for (int k = 0; k < 5; k++)
      edge_hits[k] = 0;
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < 3; j++)
        behind_hits[k][j] = 0;
    settings_to_defaults();
    dram_clear();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_wanted));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("test %s, core_clk %0.3f ns", test_name, core_period_ns);

    power_on();
    run_test(test_name);
    finish_run();
  end

  task automatic finish_run();
    $display("window edges met: lo-1 %0d, lo %0d, hi %0d, hi+1 %0d; responses unmatched %0d; moved %0d",
             edge_hits[0], edge_hits[1], edge_hits[2], edge_hits[3], edge_hits[4], moved_responses);
    $display("records: %0d received, %0d missing, %0d unexpected, %0d with another detail, largest latency %0d",
             u_model.records_received, u_model.missing_records, u_model.unexpected_records,
             u_model.detail_mismatches, u_model.max_latency);
    if (u_model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", u_model.errors);
      $error("%0d errors", u_model.errors);
    end
    $finish;
  endtask

  initial begin
    #(1.0);
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.1f us in test %s", watchdog_us, test_name);
    u_model.report_pending();
    $error("watchdog");
    $finish;
  end

endmodule
