// Self-checking top-level testbench of Alfreton-CTE

module alfreton_cte_tb;

  import cte_tb_pkg::*;
  import cte_link_pkg::*;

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

  // cfg_clk is asynchronous, with an odd offset
  initial begin
    #(3.217);
    forever begin
      cfg_clk = 1'b1;
      #(5.0);
      cfg_clk = 1'b0;
      #(5.0);
    end
  end

  // Design under test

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
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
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

  string       test_name = "workload";
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;
  int          bench_errors = 0;
  real         watchdog_us = 150.0;

  function automatic void fail(string text);
    bench_errors++;
    u_model.fail(text);
  endfunction

  function automatic int pick(int range);
    if (range <= 1)
      return 0;
    return int'(next_random(random_state) % 64'(range));
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  function automatic line_t random_line();
    line_t line;
    for (int k = 0; k < 8; k++)
      line[64*k +: 64] = next_random(random_state);
    return line;
  endfunction

  function automatic longint now();
    return u_model.cycle;
  endfunction

  // Stimulus state

  localparam int RESPOND_WINDOW  = 0;
  localparam int RESPOND_LATENCY = 1;
  localparam int RESPOND_LO      = 2;
  localparam int RESPOND_HI      = 3;
  localparam int RESPOND_DRAM    = 4;
  localparam int RESPOND_NONE    = 5;
  localparam int RESPOND_MANUAL  = 6;

  typedef struct {
    int          tag;
    bit          is_write;
    line_addr_t  addr;
    int          policy;
    int          value;
    logic [63:0] flip;
    int          response_id;
    longint      sent;
    longint      answer;
    longint      answered;
    bit          lost;
    bit          done;
  } request_t;

  cte_link_sender m2s_sender;
  cte_link_sender s2m_sender;

  request_t requests [int];
  int       awaiting [$];
  int       response_owner [int];
  int       tag_owner [128];
  int       open_requests = 0;
  bit       tag_reserved [128];
  bit       index_reserved [128];
  line_t    memory [line_addr_t];
  bit       poisoned [line_addr_t];
  int       line_reads [line_addr_t];
  int       line_writes [line_addr_t];

  typedef struct {
    longint     at;
    line_addr_t addr;
    bit         is_write;
  } release_t;

  release_t releases [$];

  logic [31:0] seed_setting = 32'h5EED_0001;
  longint      offered [2];
  bit          driven_valid [2];
  int          slipped_responses = 0;

  // Ready pattern on the result port: 0 always high, 1 held low, 2 random
  int ready_mode = 0;

  // Random traffic
  bit     traffic_on = 1'b0;
  int     traffic_write_percent = 45;
  int     traffic_spread = 24;
  int     traffic_flip_percent = 0;
  int     traffic_early_percent = 0;
  int     traffic_policy = RESPOND_WINDOW;
  int     traffic_issued = 0;
  int     read_credit = 0;
  int     read_rate_quarters = 3;
  int     request_credit = 0;
  int     traffic_skip_bank = -1;
  int     tag_wanted = 0;
  int     request_rate_quarters = 4;
  logic [17:0] bank_rows [NUM_BANKS][2];

  event driver_done;

  function automatic line_t memory_line(line_addr_t addr);
    if (memory.exists(addr))
      return memory[addr];
    return pattern_line(addr, seed_setting);
  endfunction

  function automatic line_t flip_bytes(line_t line, logic [63:0] flip);
    for (int b = 0; b < 64; b++)
      if (flip[b])
        line[8*b +: 8] = line[8*b +: 8] ^ 8'h5A;
    return line;
  endfunction

  function automatic int free_tag();
    int start;
    start = pick(128);
    for (int k = 0; k < 128; k++) begin
      int tag;
      tag = (start + k) % 128;
      if (tag_owner[tag] == 0 && !tag_reserved[tag] && !u_model.tag_outstanding(tag))
        return tag;
    end
    return -1;
  endfunction

  function automatic int issue(bit is_write, int tag, line_addr_t addr, line_t line, int policy, int value,
                               logic [63:0] flip, longint not_before);
    request_t request;
    int       id;
    id = m2s_sender.push(is_write ? OP_MEM_WR : OP_MEM_RD, tag, addr, line, is_write, not_before);
    request.tag = tag;
    request.is_write = is_write;
    request.addr = addr;
    request.policy = policy;
    request.value = value;
    request.flip = flip;
    request.response_id = 0;
    request.sent = -1;
    request.answer = -1;
    request.answered = -1;
    request.lost = 1'b0;
    request.done = 1'b0;
    requests[id] = request;
    open_requests++;
    tag_owner[tag] = id;
    // The memory keeps data that differs from the pattern; pattern lines follow SEED
    if (is_write && line == pattern_line(addr, seed_setting))
      memory.delete(addr);
    else if (is_write)
      memory[addr] = line;
    if (is_write)
      line_writes[addr] = line_writes.exists(addr) ? line_writes[addr] + 1 : 1;
    else
      line_reads[addr] = line_reads.exists(addr) ? line_reads[addr] + 1 : 1;
    return id;
  endfunction

  function automatic void release_line(line_addr_t addr, bit is_write, longint at);
    release_t item;
    item.at = at;
    item.addr = addr;
    item.is_write = is_write;
    releases.push_back(item);
  endfunction

  function automatic void finish_request(int id, longint at);
    if (requests[id].done)
      return;
    open_requests--;
    requests[id].done = 1'b1;
    if (tag_owner[requests[id].tag] == id)
      tag_owner[requests[id].tag] = 0;
    release_line(requests[id].addr, requests[id].is_write, at);
  endfunction

  function automatic void schedule_response(int id);
    request_t request;
    int       lo;
    int       hi;
    longint   start;
    longint   latency;
    line_t    line;
    request = requests[id];
    lo = u_model.tags[request.tag].lo;
    hi = u_model.tags[request.tag].hi;
    start = u_model.tags[request.tag].req_cycle;
    case (request.policy)
      RESPOND_WINDOW: begin
        if (request.is_write)
          latency = 2 + pick(request.value + 1);
        else
          latency = lo + pick(request.value + 1);
        if (latency > hi - 6 && hi - 6 >= (request.is_write ? 2 : lo))
          latency = hi - 6;
      end
      RESPOND_LATENCY: latency = request.value;
      RESPOND_LO:      latency = lo + request.value;
      RESPOND_HI:      latency = hi + request.value;
      RESPOND_DRAM:    latency = lo + u_model.tags[request.tag].wait_bus + u_model.tags[request.tag].wait_act;
      default: begin
        finish_request(id, now());
        return;
      end
    endcase
    if (latency < 2 && request.policy != RESPOND_LATENCY)
      latency = 2;

    // Two exact responses cannot share a cycle: step away from the window's edge, keeping the outcome
    if (request.policy != RESPOND_WINDOW)
      for (int step = 0; step < 8 && s2m_sender.exact_taken(start + latency); step++) begin
        bit outward;
        outward = (request.policy == RESPOND_LO && request.value < 0) || (request.policy == RESPOND_HI && request.value > 0);
        if (request.policy == RESPOND_HI && !outward)
          latency--;
        else if (request.policy == RESPOND_LO && outward && latency > 2)
          latency--;
        else
          latency++;
      end
    line = request.is_write ? '0 : flip_bytes(memory_line(request.addr), request.flip);
    requests[id].answer = start + latency;
    requests[id].response_id = s2m_sender.push(request.is_write ? OP_CMP : OP_MEM_DATA, request.tag, '0, line,
                                               !request.is_write, start + latency,
                                               request.policy != RESPOND_WINDOW);
    response_owner[requests[id].response_id] = id;
  endfunction

  // Every response not yet started is withdrawn, as the memory module is reset with the engine
  function automatic void cancel_responses();
    int ids [$];
    foreach (requests[id])
      if (!requests[id].done && !requests[id].lost)
        ids.push_back(id);
    foreach (ids[k]) begin
      int id;
      id = ids[k];
      if (requests[id].response_id != 0)
        void'(s2m_sender.cancel(requests[id].response_id));
      requests[id].lost = 1'b1;
      finish_request(id, now());
    end
    awaiting.delete();
  endfunction

  // Random traffic

  function automatic void plan_rows();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_rows[bank][0] = 18'(next_random(random_state));
      bank_rows[bank][1] = 18'(next_random(random_state));
    end
  endfunction

  function automatic line_addr_t traffic_address();
    line_addr_t addr;
    int         bank;
    bank = pick(NUM_BANKS);
    if (bank == traffic_skip_bank)
      bank = (bank + 1) % NUM_BANKS;
    addr = 34'(next_random(random_state)) & 34'h0_7FFF_FFFF;
    addr = addr & ~(34'h3FFFF << u_model.row_lsb());
    // Mostly one open row per bank, so that the modelled banks keep up with a request per cycle
    addr = addr | (34'(bank_rows[bank][chance(85) ? 0 : 1]) << u_model.row_lsb());
    addr = addr & ~(34'd31 << u_model.bank_lsb());
    addr = addr | (34'(bank) << u_model.bank_lsb());
    return addr;
  endfunction

  function automatic bit line_hazard(line_addr_t addr, bit is_write);
    if (poisoned.exists(addr))
      return 1'b1;
    if (is_write && index_reserved[addr[6:0]])
      return 1'b1;
    if (is_write)
      return line_reads.exists(addr) && line_reads[addr] > 0;
    return line_writes.exists(addr) && line_writes[addr] > 0;
  endfunction

  function automatic void traffic_step();
    int         tag;
    bit         is_write;
    line_addr_t addr;
    int         policy;
    int         value;
    logic [63:0] flip;
    if (read_credit < 16)
      read_credit += read_rate_quarters;
    if (request_credit < 16)
      request_credit += request_rate_quarters;
    if (!traffic_on || m2s_sender.waiting.size() >= 2 || request_credit < 4 || tag_wanted > 0)
      return;
    is_write = chance(traffic_write_percent);
    if (!is_write && read_credit < 4)
      return;
    tag = free_tag();
    if (tag < 0)
      return;
    addr = traffic_address();
    for (int attempt = 0; attempt < 4 && line_hazard(addr, is_write); attempt++)
      addr = traffic_address();
    if (line_hazard(addr, is_write))
      return;
    policy = traffic_policy;
    value = traffic_spread;
    flip = '0;
    if (!is_write) begin
      read_credit -= 4;
      if (chance(traffic_flip_percent))
        flip[pick(64)] = 1'b1;
      if (chance(traffic_early_percent)) begin
        policy = RESPOND_LO;
        value = -1;
      end
    end
    void'(issue(is_write, tag, addr, is_write ? pattern_line(addr, seed_setting) : '0, policy, value, flip, 0));
    request_credit -= 4;
    traffic_issued++;
  endfunction

  // Flit drivers, one step per core cycle between the edges

  always @(negedge core_clk) begin
    longint cycle;
    bit     valid;
    flit_t  flit;
    int     header_id;

    cycle = now();

    // Flits driven for the edge just taken
    for (int dir = 0; dir < 2; dir++)
      if (driven_valid[dir] && u_model.core_active)
        offered[dir]++;

    while (releases.size() > 0 && releases[0].at <= cycle) begin
      release_t item;
      item = releases.pop_front();
      if (item.is_write)
        line_writes[item.addr]--;
      else
        line_reads[item.addr]--;
    end

    // Requests that the model has taken get their responses planned
    while (awaiting.size() > 0) begin
      int id;
      int tag;
      id = awaiting[0];
      if (requests[id].sent > cycle)
        break;
      void'(awaiting.pop_front());
      tag = requests[id].tag;
      if (u_model.tags[tag].outstanding && u_model.tags[tag].req_cycle == requests[id].sent) begin
        schedule_response(id);
      end else begin
        requests[id].lost = 1'b1;
        finish_request(id, cycle);
      end
    end

    traffic_step();

    case (ready_mode)
      0:       res_ready <= 1'b1;
      1:       res_ready <= 1'b0;
      default: res_ready <= chance(50);
    endcase

    m2s_sender.build(cycle + 1, valid, flit, header_id);
    m2s_valid <= valid;
    m2s_flit <= flit;
    driven_valid[0] = valid;
    if (header_id > 0 && requests.exists(header_id)) begin
      requests[header_id].sent = cycle + 1;
      awaiting.push_back(header_id);
    end

    s2m_sender.build(cycle + 1, valid, flit, header_id);
    s2m_valid <= valid;
    s2m_flit <= flit;
    driven_valid[1] = valid;
    if (header_id > 0 && response_owner.exists(header_id)) begin
      int id;
      id = response_owner[header_id];
      requests[id].answered = cycle + 1;
      if (requests[id].answer != cycle + 1 && requests[id].policy != RESPOND_WINDOW) begin
        slipped_responses++;
        if (slipped_responses <= 5)
          $display("note: response to tag %0d left at cycle %0d, planned for %0d", requests[id].tag, cycle + 1,
                   requests[id].answer);
      end
      finish_request(id, cycle + 12);
    end

    ->driver_done;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(driver_done);
  endtask

  task automatic wait_until(longint cycle);
    while (now() < cycle)
      @(driver_done);
  endtask

  task automatic wait_sent(cte_link_sender sender, int id, output longint cycle);
    int guard;
    guard = 0;
    while (!sender.is_sent(id) && guard < 20000) begin
      @(driver_done);
      guard++;
    end
    if (!sender.is_sent(id)) begin
      fail($sformatf("%s message %0d never went out", sender.name, id));
      cycle = -1;
    end else begin
      cycle = sender.sent_cycle[id];
    end
  endtask

  task automatic wait_request_taken(int id);
    int guard;
    guard = 0;
    while ((requests[id].sent < 0 || requests[id].sent >= now()) && guard < 20000) begin
      @(driver_done);
      guard++;
    end
  endtask

  function automatic bit stimulus_idle();
    return open_requests == 0 && m2s_sender.idle() && s2m_sender.idle() && awaiting.size() == 0;
  endfunction

  function automatic void report_stimulus();
    int shown;
    shown = 0;
    foreach (requests[id])
      if (!requests[id].done && !requests[id].lost && shown < 8) begin
        $display("  request %0d tag %0d %s line 0x%09h sent %0d answer %0d response %0d", id, requests[id].tag,
                 requests[id].is_write ? "write" : "read", requests[id].addr, requests[id].sent, requests[id].answer,
                 requests[id].response_id);
        shown++;
      end
    $display("  M2S: %0d waiting, %0d owing; S2M: %0d waiting, %0d owing; %0d awaiting windows",
             m2s_sender.waiting.size(), m2s_sender.owing.size(), s2m_sender.waiting.size(), s2m_sender.owing.size(),
             awaiting.size());
  endfunction

  // Everything answered, every record in, every timeout reported
  task automatic drain(int limit = 30000);
    int waited;
    waited = 0;
    while (waited < limit && !(stimulus_idle() && u_model.idle() && u_model.outstanding_count() == 0)) begin
      @(driver_done);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain in %0d cycles (%0d tags outstanding)", limit,
                     u_model.outstanding_count()));
      report_stimulus();
      u_model.report_pending();
    end
    wait_cycles(40);
  endtask

  // Quiet as far as the bench's own traffic goes; tags without a response may stay outstanding
  task automatic settle(int limit = 20000);
    int waited;
    waited = 0;
    while (waited < limit && !(stimulus_idle() && u_model.idle())) begin
      @(driver_done);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("bench did not settle in %0d cycles", limit));
      report_stimulus();
      u_model.report_pending();
    end
    wait_cycles(30);
  endtask

  // Register port

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] value, input bit at_once = 1'b0);
    int guard;
    if (!at_once)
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

  task automatic reg_write_value(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
    if (addr == REG_SEED)
      seed_setting = data;
  endtask

  task automatic reg_read_value(input logic [7:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, '0, value);
  endtask

  task automatic reg_read_only(logic [7:0] addr);
    logic [31:0] unused;
    reg_access(1'b0, addr, '0, unused);
  endtask

  task automatic read_counters();
    for (int addr = int'(REG_FLITS_M2S); addr <= int'(REG_PROTOCOL_ERRORS); addr++)
      reg_read_only(8'(addr));
  endtask

  task automatic set_checking(bit on);
    reg_write_value(REG_CONTROL, {31'd0, on});
  endtask

  // Resets

  task automatic power_on();
    core_rst_n = 1'b0;
    cap_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(60);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    wait_cycles(2);
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    offered[0] = 0;
    offered[1] = 0;
    wait_cycles(8);
  endtask

  // Low for the given number of core cycles, taken at the falling edge
  task automatic core_reset(int cycles);
    cancel_responses();
    core_rst_n = 1'b0;
    wait_cycles(cycles);
    core_rst_n = 1'b1;
    offered[0] = 0;
    offered[1] = 0;
  endtask

  task automatic cap_reset(int cap_cycles);
    @(negedge cap_clk);
    cap_rst_n = 1'b0;
    repeat (cap_cycles) @(negedge cap_clk);
    cap_rst_n = 1'b1;
  endtask

  task automatic cfg_reset(int cfg_cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (cfg_cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    seed_setting = 32'h5EED_0001;
  endtask

  // Directed messages

  function automatic line_addr_t directed_line(int index, int variant);
    return {3'b101, 24'(variant), 7'(index)};
  endfunction

  function automatic int send_response(logic [7:0] opcode, int tag, line_t line, longint at);
    return s2m_sender.push(opcode, tag, '0, line, opcode == OP_MEM_DATA, at, at > 0);
  endfunction

  // Random traffic waits while a directed case looks for a tag, so that it cannot take every free one
  task automatic reserve_tag(output int tag);
    tag = free_tag();
    tag_wanted++;
    while (tag < 0) begin
      @(driver_done);
      tag = free_tag();
    end
    tag_wanted--;
    tag_reserved[tag] = 1'b1;
  endtask

  task automatic unreserve_tag(int tag);
    tag_reserved[tag] = 1'b0;
  endtask

  // A response for a tag that nothing has requested
  task automatic unexpected_cmp(longint at = 0);
    int tag;
    int id;
    longint sent;
    reserve_tag(tag);
    id = send_response(OP_CMP, tag, '0, at);
    wait_sent(s2m_sender, id, sent);
    wait_cycles(3);
    unreserve_tag(tag);
  endtask

  task automatic read_line(input line_addr_t addr, input int policy, input int value, input logic [63:0] flip,
                           output int id);
    int tag;
    reserve_tag(tag);
    id = issue(1'b0, tag, addr, '0, policy, value, flip, 0);
    tag_reserved[tag] = 1'b0;
  endtask

  task automatic write_line(input line_addr_t addr, input line_t line, input int policy, input int value,
                            output int id);
    int tag;
    reserve_tag(tag);
    id = issue(1'b1, tag, addr, line, policy, value, '0, 0);
    tag_reserved[tag] = 1'b0;
  endtask

  function automatic void phase(string name);
    $display("cycle %0d: %s", now(), name);
  endfunction

  function automatic int kind_count(int kind);
    return u_model.received_by_kind[kind];
  endfunction

  function automatic void require_kind(int kind, int baseline, int count, string where);
    int seen;
    seen = u_model.received_by_kind[kind] - baseline;
    if (seen != count)
      fail($sformatf("%s: %0d %s records, expected %0d", where, seen, kind_name(kind), count));
  endfunction

  function automatic int records_so_far();
    return u_model.records_received;
  endfunction

  function automatic void require_no_records(int baseline, string where);
    if (u_model.records_received != baseline)
      fail($sformatf("%s: %0d records where none is expected", where, u_model.records_received - baseline));
  endfunction

  // Building blocks of directed cases

  function automatic logic [63:0] byte_mask(int first, int second = -1);
    logic [63:0] mask;
    mask = '0;
    mask[first] = 1'b1;
    if (second >= 0)
      mask[second] = 1'b1;
    return mask;
  endfunction

  function automatic line_addr_t bank_line(int bank, logic [17:0] row, int column);
    line_addr_t addr;
    addr = 34'(column) & 34'h7;
    addr = addr | (34'(row) << u_model.row_lsb());
    addr = addr & ~(34'd31 << u_model.bank_lsb());
    addr = addr | (34'(bank) << u_model.bank_lsb());
    return addr;
  endfunction

  task automatic wait_kind(int kind, int baseline, int limit);
    int waited;
    waited = 0;
    while (kind_count(kind) <= baseline && waited < limit) begin
      @(driver_done);
      waited++;
    end
  endtask

  task automatic traffic_read(input int policy, input int value, input logic [63:0] flip, output int id);
    line_addr_t addr;
    int         tag;
    addr = traffic_address();
    while (line_hazard(addr, 1'b0))
      addr = traffic_address();
    reserve_tag(tag);
    id = issue(1'b0, tag, addr, '0, policy, value, flip, 0);
    tag_reserved[tag] = 1'b0;
  endtask

  task automatic traffic_write(input int policy, input int value, output int id);
    line_addr_t addr;
    int         tag;
    addr = traffic_address();
    while (line_hazard(addr, 1'b1))
      addr = traffic_address();
    reserve_tag(tag);
    id = issue(1'b1, tag, addr, pattern_line(addr, seed_setting), policy, value, '0, 0);
    tag_reserved[tag] = 1'b0;
  endtask

  function automatic void poison_lost_writes(cte_link_sender sender);
    foreach (sender.fault_owing_ids[k])
      if (requests.exists(sender.fault_owing_ids[k]) && requests[sender.fault_owing_ids[k]].is_write)
        poisoned[requests[sender.fault_owing_ids[k]].addr] = 1'b1;
  endfunction

  task automatic wait_fault(cte_link_sender sender, int baseline);
    int waited;
    waited = 0;
    while (sender.faults_done == baseline && waited < 5000) begin
      @(driver_done);
      waited++;
    end
    if (sender.faults_done == baseline)
      fail($sformatf("%s fault was never placed", sender.name));
  endtask

  task automatic write_settings(logic [7:0] addrs [$], logic [31:0] values [$]);
    foreach (addrs[k])
      reg_write_value(addrs[k], values[k]);
  endtask

  task automatic read_all_settings();
    reg_read_only(REG_CONTROL);
    reg_read_only(REG_RECORD_MASK);
    for (int addr = int'(REG_T_CL); addr <= int'(REG_SEED); addr++)
      reg_read_only(8'(addr));
  endtask

  // Sustained workload

  task automatic test_workload();
    logic [31:0] flits_m2s;
    logic [31:0] flits_s2m;
    longint      offered_m2s;
    longint      offered_s2m;
    longint      start;
    int          baseline [16];
    int          id;
    int          fault_count;
    int          messages;
    int          mismatched;
    real         ratio;
    int          percent;
    line_addr_t  test_addr;

    reg_write_value(REG_TIMEOUT, 32'd2500);
    set_checking(1'b1);
    for (int k = 0; k < 16; k++)
      baseline[k] = kind_count(k);
    m2s_sender.noise_percent = 10;
    s2m_sender.noise_percent = 10;
    phase("Reads at half a line per cycle, the rate that T_CCD = 2 lets the modelled DRAM sustain");
    traffic_write_percent = 50;
    traffic_spread = 24;
    read_rate_quarters = 2;
    request_rate_quarters = 3;
    start = now();
    traffic_on = 1'b1;

    wait_cycles(300);
    fault_count = s2m_sender.faults_done;
    s2m_sender.arm_fault(FAULT_CRC, ON_HEADER_WITH_DATA);
    wait_fault(s2m_sender, fault_count);

    wait_until(start + 700);
    traffic_read(RESPOND_WINDOW, 24, byte_mask(17), id);

    wait_until(start + 1100);
    traffic_read(RESPOND_LO, -1, '0, id);

    wait_until(start + 1500);
    traffic_write(RESPOND_HI, 1, id);

    wait_until(start + 1900);
    traffic_read(RESPOND_HI, 1, '0, id);

    wait_until(start + 2300);
    unexpected_cmp();

    wait_until(start + 2700);
    fault_count = m2s_sender.faults_done;
    m2s_sender.arm_fault(FAULT_CRC, ON_DATA_ONLY);
    wait_fault(m2s_sender, fault_count);
    poison_lost_writes(m2s_sender);

    wait_until(start + 3100);
    test_addr = directed_line(121, 7);
    index_reserved[121] = 1'b1;
    write_line(test_addr, random_line(), RESPOND_WINDOW, 24, id);
    wait_cycles(200);
    read_line(test_addr, RESPOND_WINDOW, 24, '0, id);

    wait_until(start + 4200);
    traffic_on = 1'b0;
    drain();
    $display("FIGURE cycles %0d", now() - start);

    m2s_sender.continuous = 1'b0;
    s2m_sender.continuous = 1'b0;
    wait_cycles(10);
    offered_m2s = offered[0];
    offered_s2m = offered[1];
    reg_read_value(REG_FLITS_M2S, flits_m2s);
    reg_read_value(REG_FLITS_S2M, flits_s2m);
    read_counters();

    require_kind(KIND_CRC_ERROR, baseline[KIND_CRC_ERROR], 2, "workload");
    if (kind_count(KIND_LOST_MESSAGE) - baseline[KIND_LOST_MESSAGE] < 2)
      fail("workload: fewer than two LOST_MESSAGE records");
    if (kind_count(KIND_DATA_MISMATCH) - baseline[KIND_DATA_MISMATCH] < 1)
      fail("workload: no DATA_MISMATCH record");
    require_kind(KIND_EARLY, baseline[KIND_EARLY], 1, "workload");
    require_kind(KIND_LATE, baseline[KIND_LATE], 2, "workload");
    require_kind(KIND_TIMEOUT, baseline[KIND_TIMEOUT], 1, "workload");
    if (kind_count(KIND_UNEXPECTED_TAG) - baseline[KIND_UNEXPECTED_TAG] < 1)
      fail("workload: no UNEXPECTED_TAG record");

    phase("Checked flits per offered flit, the smaller of the two directions");
    ratio = 1.0;
    if (offered_m2s > 0 && real'(flits_m2s) / real'(offered_m2s) < ratio)
      ratio = real'(flits_m2s) / real'(offered_m2s);
    if (offered_s2m > 0 && real'(flits_s2m) / real'(offered_s2m) < ratio)
      ratio = real'(flits_s2m) / real'(offered_s2m);
    if (offered_m2s == 0 || offered_s2m == 0)
      ratio = 0.0;
    messages = 2 * traffic_issued;
    mismatched = u_model.unexpected_records + u_model.missing_records + u_model.detail_mismatches;
    if (mismatched > messages)
      mismatched = messages;
    if (messages > 0)
      ratio = ratio * real'(messages - mismatched) / real'(messages);
    percent = int'($floor(ratio * 100.0 + 1.0e-6));
    $display("offered %0d M2S and %0d S2M flits, counted %0d and %0d, %0d requests", offered_m2s, offered_s2m,
             flits_m2s, flits_s2m, traffic_issued);
    $display("FIGURE flit_rate_pct %0d", percent);
    $display("FIGURE record_latency_cycles %0d", u_model.max_latency);
    if (flits_m2s != offered_m2s || flits_s2m != offered_s2m)
      fail("flit counters differ from the flits offered");
  endtask

  // Every record kind, with every field checked by the model

  task automatic test_failures();
    int          baseline [16];
    int          id;
    int          tag;
    int          fault_count;
    longint      at;
    line_addr_t  addr;

    reg_write_value(REG_T_RFC, 32'd0);
    reg_write_value(REG_SLACK, 32'd60);
    reg_write_value(REG_TIMEOUT, 32'd300);
    set_checking(1'b1);
    for (int k = 0; k < 16; k++)
      baseline[k] = kind_count(k);

    phase("Mismatch against the stored line");
    addr = directed_line(5, 1);
    write_line(addr, random_line(), RESPOND_WINDOW, 8, id);
    settle();
    read_line(addr, RESPOND_WINDOW, 8, byte_mask(9, 33), id);
    settle();
    require_kind(KIND_DATA_MISMATCH, baseline[KIND_DATA_MISMATCH], 1, "mismatch against the store");

    phase("Mismatch against the pattern, at an index that holds nothing and at one that holds another line");
    read_line(directed_line(17, 2), RESPOND_WINDOW, 8, byte_mask(0), id);
    write_line(directed_line(40, 3), random_line(), RESPOND_WINDOW, 8, id);
    settle();
    read_line(directed_line(40, 4), RESPOND_WINDOW, 8, byte_mask(63), id);
    settle();
    require_kind(KIND_DATA_MISMATCH, baseline[KIND_DATA_MISMATCH], 3, "mismatch against the pattern");

    phase("Early and late, and the window's own edges on time");
    read_line(directed_line(50, 5), RESPOND_LO, -1, '0, id);
    read_line(directed_line(51, 6), RESPOND_HI, 1, '0, id);
    write_line(directed_line(52, 7), random_line(), RESPOND_HI, 1, id);
    settle();
    read_line(directed_line(53, 8), RESPOND_LO, 0, '0, id);
    read_line(directed_line(54, 9), RESPOND_HI, 0, '0, id);
    write_line(directed_line(55, 10), random_line(), RESPOND_HI, 0, id);
    write_line(directed_line(56, 11), random_line(), RESPOND_LATENCY, 2, id);
    settle();
    require_kind(KIND_EARLY, baseline[KIND_EARLY], 1, "early");
    require_kind(KIND_LATE, baseline[KIND_LATE], 2, "late");

    phase("Unexpected tags: nothing outstanding, and a MemData for a write");
    unexpected_cmp();
    write_line(directed_line(57, 12), random_line(), RESPOND_LATENCY, 90, id);
    wait_request_taken(id);
    void'(send_response(OP_MEM_DATA, requests[id].tag, random_line(), 0));
    settle();
    require_kind(KIND_UNEXPECTED_TAG, baseline[KIND_UNEXPECTED_TAG], 2, "unexpected tag");

    phase("A duplicate replaces the older request, whose window no longer counts");
    reserve_tag(tag);
    id = issue(1'b0, tag, directed_line(58, 13), '0, RESPOND_NONE, 0, '0, 0);
    void'(issue(1'b0, tag, directed_line(59, 14), '0, RESPOND_LO, -1, '0, 0));
    unreserve_tag(tag);
    settle();
    require_kind(KIND_DUPLICATE_TAG, baseline[KIND_DUPLICATE_TAG], 1, "duplicate");
    require_kind(KIND_EARLY, baseline[KIND_EARLY], 2, "early after a duplicate");

    phase("Timeout, and a response after it is unexpected");
    read_line(directed_line(60, 15), RESPOND_NONE, 0, '0, id);
    tag = requests[id].tag;
    tag_reserved[tag] = 1'b1;
    wait_kind(KIND_TIMEOUT, baseline[KIND_TIMEOUT], 1000);
    require_kind(KIND_TIMEOUT, baseline[KIND_TIMEOUT], 1, "timeout");
    wait_cycles(20);
    void'(send_response(OP_MEM_DATA, tag, memory_line(directed_line(60, 15)), 0));
    settle();
    unreserve_tag(tag);
    require_kind(KIND_UNEXPECTED_TAG, baseline[KIND_UNEXPECTED_TAG], 3, "response after a timeout");

    phase("Bad M2S flit while two writes owe data");
    m2s_sender.chunk_limit = 1;
    fault_count = m2s_sender.faults_done;
    m2s_sender.arm_fault(FAULT_CRC, ON_DATA_ONLY);
    write_line(directed_line(61, 16), random_line(), RESPOND_WINDOW, 8, id);
    write_line(directed_line(62, 17), random_line(), RESPOND_WINDOW, 8, id);
    wait_fault(m2s_sender, fault_count);
    poison_lost_writes(m2s_sender);
    settle();
    m2s_sender.chunk_limit = 4;
    require_kind(KIND_CRC_ERROR, baseline[KIND_CRC_ERROR], 1, "bad M2S flit");
    require_kind(KIND_LOST_MESSAGE, baseline[KIND_LOST_MESSAGE], 2, "writes lost in a bad flit");

    phase("Bad S2M flit while two read responses owe data");
    begin
      int     first;
      int     second;
      longint both;
      read_line(directed_line(63, 18), RESPOND_MANUAL, 0, '0, first);
      read_line(directed_line(64, 19), RESPOND_MANUAL, 0, '0, second);
      wait_request_taken(second);
      both = requests[first].sent + u_model.tags[requests[first].tag].lo;
      if (requests[second].sent + u_model.tags[requests[second].tag].lo > both)
        both = requests[second].sent + u_model.tags[requests[second].tag].lo;
      s2m_sender.chunk_limit = 1;
      fault_count = s2m_sender.faults_done;
      s2m_sender.arm_fault(FAULT_CRC, ON_DATA_ONLY);
      void'(send_response(OP_MEM_DATA, requests[first].tag, memory_line(requests[first].addr), both + 2));
      void'(send_response(OP_MEM_DATA, requests[second].tag, memory_line(requests[second].addr), both + 2));
      wait_fault(s2m_sender, fault_count);
      settle();
      s2m_sender.chunk_limit = 4;
    end
    require_kind(KIND_CRC_ERROR, baseline[KIND_CRC_ERROR], 2, "bad S2M flit");
    require_kind(KIND_LOST_MESSAGE, baseline[KIND_LOST_MESSAGE], 4, "responses lost in a bad flit");

    phase("Flits whose counts are out of range, and a header bit that an all-data flit ignores");
    fault_count = m2s_sender.faults_done;
    m2s_sender.arm_fault(FAULT_CHUNKS, ON_NEXT);
    wait_fault(m2s_sender, fault_count);
    fault_count = s2m_sender.faults_done;
    s2m_sender.arm_fault(FAULT_OWED, ON_NEXT);
    wait_fault(s2m_sender, fault_count);
    settle();
    m2s_sender.protocol_data_percent = 0;
    fault_count = m2s_sender.faults_done;
    m2s_sender.arm_fault(FAULT_CHUNKS, ON_DATA_ONLY);
    write_line(directed_line(65, 20), random_line(), RESPOND_WINDOW, 8, id);
    wait_fault(m2s_sender, fault_count);
    poison_lost_writes(m2s_sender);
    settle();
    fault_count = m2s_sender.faults_done;
    m2s_sender.arm_fault(FAULT_HEADER_IN_DATA, ON_DATA_ONLY);
    addr = directed_line(66, 21);
    write_line(addr, random_line(), RESPOND_WINDOW, 8, id);
    wait_fault(m2s_sender, fault_count);
    settle();
    m2s_sender.protocol_data_percent = 20;
    read_line(addr, RESPOND_WINDOW, 8, '0, id);
    settle();
    require_kind(KIND_CRC_ERROR, baseline[KIND_CRC_ERROR], 5, "flits with counts out of range");
    require_kind(KIND_LOST_MESSAGE, baseline[KIND_LOST_MESSAGE], 5, "write lost in a malformed flit");

    phase("A stored line whose data no longer agrees with its CRC");
    addr = directed_line(99, 22);
    write_line(addr, random_line(), RESPOND_WINDOW, 8, id);
    settle();
    sram_fault_pkg::fault_target = "u_data_ram3";
    sram_fault_pkg::fault_addr = 99;
    sram_fault_pkg::fault_flip = '1;
    u_model.set_store_fault(99, 3, '1);
    read_line(addr, RESPOND_WINDOW, 8, '0, id);
    settle();
    sram_fault_pkg::fault_target = "";
    u_model.clear_store_fault();
    require_kind(KIND_STORE_CORRUPT, baseline[KIND_STORE_CORRUPT], 1, "store corruption");

    phase("Opcodes of the wrong direction or unknown are counted and carry no data");
    void'(m2s_sender.push(OP_MEM_DATA, 3, directed_line(67, 23), '0, 1'b0, 0));
    void'(m2s_sender.push(8'd0, 4, directed_line(67, 24), '0, 1'b0, 0));
    void'(s2m_sender.push(OP_MEM_RD, 5, '0, '0, 1'b0, 0));
    void'(s2m_sender.push(8'd200, 6, '0, '0, 1'b0, 0));
    settle();

    phase("Several sources in one cycle");
    begin
      int     early;
      int     held;
      read_line(directed_line(68, 25), RESPOND_MANUAL, 0, '0, early);
      read_line(directed_line(69, 26), RESPOND_NONE, 0, '0, held);
      wait_request_taken(held);
      at = requests[early].sent + u_model.tags[requests[early].tag].lo - 1;
      if (at < now() + 4)
        fail("bench: the early response is due too soon");
      void'(send_response(OP_MEM_DATA, requests[early].tag, memory_line(requests[early].addr), at));
      tag = requests[held].tag;
      tag_reserved[tag] = 1'b1;
      void'(issue(1'b0, tag, directed_line(70, 27), '0, RESPOND_NONE, 0, '0, at));
      wait_until(at - 1);
      fault_count = s2m_sender.faults_done;
      wait_until(at);
      s2m_sender.arm_fault(FAULT_CRC, ON_NEXT);
      wait_fault(s2m_sender, fault_count);
      tag_reserved[tag] = 1'b0;
    end
    drain();
    require_kind(KIND_DUPLICATE_TAG, baseline[KIND_DUPLICATE_TAG], 2, "records in one cycle");
    require_kind(KIND_EARLY, baseline[KIND_EARLY], 3, "records in one cycle");
    require_kind(KIND_CRC_ERROR, baseline[KIND_CRC_ERROR], 6, "records in one cycle");
    read_counters();
  endtask

  // Core reset alone

  task automatic test_reset_core();
    int          baseline [16];
    int          id;
    int          first;
    int          tag;
    int          count;
    longint      released;
    line_addr_t  kept;
    line_t       kept_data;

    reg_write_value(REG_BASE_LAT, 32'd400);
    reg_write_value(REG_T_CL, 32'd20);
    reg_write_value(REG_SEED, 32'h1234_5678);
    set_checking(1'b1);
    for (int k = 0; k < 16; k++)
      baseline[k] = kind_count(k);

    kept = directed_line(122, 40);
    index_reserved[122] = 1'b1;
    kept_data = random_line();
    write_line(kept, kept_data, RESPOND_WINDOW, 8, id);
    phase("The row of the first read after the reset is opened before it, and the reset must close it");
    traffic_skip_bank = u_model.bank_of(directed_line(123, 41));
    read_line(directed_line(123, 43), RESPOND_WINDOW, 8, '0, id);
    settle();

    phase("Records waiting at the port when the reset comes in mid-traffic");
    traffic_write_percent = 40;
    traffic_on = 1'b1;
    wait_cycles(300);
    ready_mode = 1;
    repeat (3) unexpected_cmp();
    wait_cycles(20);
    traffic_on = 1'b0;
    core_reset(6);
    released = now();
    traffic_skip_bank = -1;

    phase("The first flit after the reset carries a read");
    reserve_tag(tag);
    first = issue(1'b0, tag, directed_line(123, 41), '0, RESPOND_LO, -1, '0, released + 4);
    unreserve_tag(tag);
    ready_mode = 0;
    wait_cycles(8);
    traffic_on = 1'b1;
    count = records_so_far();
    wait_cycles(20);
    unexpected_cmp();
    wait_cycles(80);
    require_no_records(count, "after a core reset, with checking off");
    if (requests[first].sent != released + 4)
      fail($sformatf("bench: the first read went at cycle %0d, not %0d", requests[first].sent, released + 4));

    set_checking(1'b1);
    read_all_settings();
    read_counters();

    phase("The stored line was forgotten");
    traffic_on = 1'b0;
    settle();
    memory[kept] = kept_data;
    read_line(kept, RESPOND_WINDOW, 8, '0, id);
    drain();
    require_kind(KIND_EARLY, baseline[KIND_EARLY], 1, "read in the first cycle after a core reset");
    require_kind(KIND_DATA_MISMATCH, baseline[KIND_DATA_MISMATCH], 1, "store after a core reset");

    phase("A one-cycle reset at the pin clears records queued on both sides");
    ready_mode = 1;
    repeat (3) unexpected_cmp();
    wait_cycles(20);
    core_reset(1);
    wait_cycles(10);
    count = records_so_far();
    ready_mode = 0;
    wait_cycles(60);
    require_no_records(count, "after a one-cycle core reset");
    set_checking(1'b1);
    unexpected_cmp();
    wait_cycles(40);
    require_kind(KIND_UNEXPECTED_TAG, baseline[KIND_UNEXPECTED_TAG], 1, "record after a one-cycle core reset");

    phase("A register request held across a core reset is served after it");
    fork
      reg_read_only(REG_T_CL);
      begin
        wait_cycles(3);
        core_reset(40);
      end
    join
    phase("A core reset that starts at each point of a register read holds reg_ack back");
    for (int delay = 2; delay <= 14; delay += 2) begin
      fork
        reg_read_only(REG_T_CL);
        begin
          repeat (delay) @(negedge cfg_clk);
          core_reset(120);
        end
      join
    end

    phase("A register request made during a long core reset waits for its end");
    released = 64'h7FFF_FFFF_FFFF_FFFF;
    fork
      begin
        cancel_responses();
        core_rst_n = 1'b0;
        wait_cycles(500);
        core_rst_n = 1'b1;
        released = now();
      end
      begin
        wait_cycles(20);
        reg_read_only(REG_SEED);
        if (now() < released)
          fail("a register read finished while the core domain was in reset");
      end
    join
    read_all_settings();
    read_counters();
  endtask

  // cap and cfg resets alone

  task automatic test_reset_cap_cfg();
    int          baseline [16];
    int          id;
    int          count;
    line_addr_t  kept;
    line_t       kept_data;
    logic [31:0] value;
    logic [31:0] flits_before;
    line_addr_t  open_line;
    int          held;

    reg_write_value(REG_SEED, 32'hABCD_0123);
    set_checking(1'b1);
    for (int k = 0; k < 16; k++)
      baseline[k] = kind_count(k);
    traffic_write_percent = 40;
    traffic_on = 1'b1;
    wait_cycles(200);

    phase("Records already delivered are not sent again");
    repeat (3) begin
      unexpected_cmp();
      wait_cycles(10);
    end
    wait_cycles(40);
    require_kind(KIND_UNEXPECTED_TAG, baseline[KIND_UNEXPECTED_TAG], 3, "records before a cap reset");
    count = records_so_far();
    cap_reset(20);
    wait_cycles(80);
    require_no_records(count, "after a cap reset");

    phase("Records waiting at the port are lost, and a record may leave in the first cycle after the reset");
    reg_read_value(REG_FLITS_M2S, flits_before);
    ready_mode = 1;
    repeat (3) unexpected_cmp();
    wait_cycles(20);
    fork
      cap_reset(20);
      begin
        wait_cycles(30);
        unexpected_cmp();
      end
    join
    ready_mode = 0;
    wait_cycles(12);
    count = records_so_far();
    unexpected_cmp();
    wait_cycles(60);
    if (records_so_far() - count != 1)
      fail($sformatf("after a cap reset: %0d records for one failure", records_so_far() - count));
    reg_read_only(REG_CONTROL);
    reg_read_value(REG_FLITS_M2S, value);
    if (value <= flits_before)
      fail("FLITS_M2S did not go on counting through a cap reset");
    read_counters();

    phase("cfg reset in mid-traffic, with only reads in flight so that no store write meets it");
    traffic_on = 1'b0;
    settle();
    kept = directed_line(124, 42);
    index_reserved[124] = 1'b1;
    kept_data = random_line();
    write_line(kept, kept_data, RESPOND_WINDOW, 8, id);
    settle();
    reg_write_value(REG_SLACK, 32'd30);
    reg_write_value(REG_T_RFC, 32'd100);
    phase("A read held across the cfg reset, and a row left open through it");
    open_line = bank_line(30, 18'd777, 1);
    traffic_skip_bank = 30;
    read_line(open_line, RESPOND_WINDOW, 8, '0, id);
    read_line(directed_line(126, 44), RESPOND_MANUAL, 0, '0, held);
    traffic_write_percent = 0;
    traffic_on = 1'b1;
    wait_cycles(200);
    count = records_so_far();
    cfg_reset(5);
    reg_access(1'b0, REG_SEED, '0, value, 1'b1);
    read_all_settings();
    reg_read_value(REG_FLITS_M2S, value);
    read_counters();

    phase("Store valid bits are gone");
    traffic_on = 1'b0;
    settle();
    require_no_records(count, "after a cfg reset, with checking off");
    set_checking(1'b1);
    if (now() - requests[held].sent > 7000)
      fail("bench: the read held across the cfg reset would time out");
    void'(send_response(OP_MEM_DATA, requests[held].tag, memory_line(requests[held].addr), now() + 4));
    memory[kept] = kept_data;
    read_line(kept, RESPOND_WINDOW, 8, '0, id);
    read_line(bank_line(30, 18'd777, 2), RESPOND_LO, 0, '0, id);
    read_line(bank_line(30, 18'd777, 3), RESPOND_LO, -1, '0, id);
    drain();
    traffic_skip_bank = -1;
    require_kind(KIND_DATA_MISMATCH, baseline[KIND_DATA_MISMATCH], 1, "store after a cfg reset");
    require_kind(KIND_LATE, baseline[KIND_LATE], 1, "read held across a cfg reset");
    require_kind(KIND_EARLY, baseline[KIND_EARLY], 1, "open row after a cfg reset");

    phase("A request acknowledged just before a cfg reset and still held is served again after it");
    @(negedge cfg_clk);
    reg_write <= 1'b0;
    reg_addr <= REG_SLACK;
    reg_req <= 1'b1;
    while (reg_ack !== 1'b1)
      @(negedge cfg_clk);
    cfg_reset(5);
    repeat (20) @(negedge cfg_clk);
    if (reg_ack !== 1'b1)
      fail("a request held across a cfg reset was not served again");
    reg_req <= 1'b0;
    while (reg_ack !== 1'b0)
      @(negedge cfg_clk);

    phase("A register request held across a cfg reset is served after it");
    fork
      reg_read_only(REG_ID);
      begin
        @(negedge cfg_clk);
        @(negedge cfg_clk);
        cfg_reset(6);
      end
    join
    read_all_settings();
    read_counters();
  endtask

  task automatic expect_control(logic [31:0] want, string where);
    logic [31:0] value;
    reg_read_value(REG_CONTROL, value);
    if (value != want)
      fail($sformatf("%s: CONTROL reads 0x%08h, expected 0x%08h", where, value, want));
  endtask

  // Register port

  task automatic test_registers();
    logic [7:0]  all [$];
    logic [7:0]  writable [$];
    logic [7:0]  unmapped [$];
    logic [31:0] control_values [6];

    all.push_back(REG_ID);
    all.push_back(REG_CONTROL);
    writable.push_back(REG_RECORD_MASK);
    for (int addr = int'(REG_T_CL); addr <= int'(REG_SEED); addr++)
      writable.push_back(8'(addr));
    unmapped = '{8'h03, 8'h11, 8'h1F, 8'h27, 8'h40, 8'h81, 8'hFF};
    control_values = '{32'hFFFF_FFFF, 32'hFFFF_FFFC, 32'h0000_0002, 32'h8000_0001, 32'h0000_0003, 32'h0};

    phase("Reset values");
    foreach (all[k])
      reg_read_only(all[k]);
    foreach (writable[k])
      reg_read_only(writable[k]);
    read_counters();
    foreach (unmapped[k])
      reg_read_only(unmapped[k]);

    phase("A different value in every setting, then all read back, so that no two words alias");
    foreach (writable[k])
      reg_write_value(writable[k], 32'(next_random(random_state)));
    reg_write_value(REG_CONTROL, 32'hFFFF_FFFF);
    foreach (all[k])
      reg_read_only(all[k]);
    foreach (writable[k])
      reg_read_only(writable[k]);

    phase("All ones and all zeros");
    foreach (writable[k]) begin
      reg_write_value(writable[k], 32'hFFFF_FFFF);
      reg_read_only(writable[k]);
      reg_write_value(writable[k], 32'h0);
      reg_read_only(writable[k]);
    end
    reg_write_value(REG_CONTROL, 32'h0);
    reg_read_only(REG_CONTROL);

    phase("CONTROL keeps STOP_ON_FAIL in bit 1 and CHECK_EN in bit 0, and its bits 31 to 2 read 0");
    foreach (control_values[k]) begin
      reg_write_value(REG_CONTROL, control_values[k]);
      expect_control(control_values[k] & 32'h3, "CONTROL read back");
    end

    phase("RECORD_MASK keeps bits 9 to 1, and its bits 0 and 31 to 10 read 0");
    write_mask(32'hFFFF_FFFF);
    write_mask(32'hFFFF_FC01);
    write_mask(32'h0000_02AA);
    write_mask(32'h0000_0155);
    write_mask(32'h0);

    phase("Read-only and unmapped words ignore writes");
    reg_write_value(REG_ID, 32'h0);
    reg_read_only(REG_ID);
    for (int addr = int'(REG_FLITS_M2S); addr <= int'(REG_PROTOCOL_ERRORS); addr++)
      reg_write_value(8'(addr), 32'hFFFF_FFFF);
    read_counters();
    foreach (unmapped[k])
      reg_write_value(unmapped[k], 32'hFFFF_FFFF);
    foreach (unmapped[k])
      reg_read_only(unmapped[k]);

    phase("A request withdrawn before reg_ack is dropped");
    @(negedge cfg_clk);
    reg_write <= 1'b0;
    reg_addr <= REG_ID;
    reg_req <= 1'b1;
    @(negedge cfg_clk);
    reg_req <= 1'b0;
    repeat (12) @(negedge cfg_clk);
    reg_read_only(REG_T_CL);

    phase("cfg reset brings every setting back, STOP_ON_FAIL and CHECK_EN included");
    foreach (writable[k])
      reg_write_value(writable[k], 32'(next_random(random_state)));
    reg_write_value(REG_CONTROL, 32'h3);
    cfg_reset(4);
    read_all_settings();
    expect_control(32'h0, "after a cfg reset");

    phase("core reset leaves the settings and clears CHECK_EN");
    reg_write_value(REG_RECORD_MASK, 32'h0000_0154);
    reg_write_value(REG_T_CL, 32'd9);
    reg_write_value(REG_T_RCD, 32'd11);
    reg_write_value(REG_SLACK, 32'd77);
    reg_write_value(REG_SEED, 32'h0BAD_F00D);
    reg_write_value(REG_MAP, 32'h0000_0A05);
    reg_write_value(REG_CONTROL, 32'h3);
    core_reset(6);
    wait_cycles(10);
    read_all_settings();
    expect_control(32'h2, "after a core reset");

    phase("Counters read while traffic runs, and once it has stopped");
    set_checking(1'b1);
    traffic_write_percent = 40;
    traffic_on = 1'b1;
    wait_cycles(100);
    read_counters();
    traffic_on = 1'b0;
    drain();
    read_counters();
  endtask

  // Resynchronisation after bad flits and a core reset (R1)

  task automatic test_resync();
    int baseline [16];
    int fault_count;

    reg_write_value(REG_TIMEOUT, 32'd600);
    set_checking(1'b1);
    for (int k = 0; k < 16; k++)
      baseline[k] = kind_count(k);
    traffic_write_percent = 0;
    traffic_spread = 8;
    read_rate_quarters = 3;
    traffic_on = 1'b1;
    wait_cycles(200);

    fault_count = s2m_sender.faults_done;
    s2m_sender.arm_fault(FAULT_CRC, ON_HEADER_WITH_DATA);
    wait_fault(s2m_sender, fault_count);
    wait_cycles(150);

    s2m_sender.protocol_data_percent = 0;
    fault_count = s2m_sender.faults_done;
    s2m_sender.arm_fault(FAULT_CRC, ON_DATA_ONLY);
    wait_fault(s2m_sender, fault_count);
    s2m_sender.protocol_data_percent = 20;
    wait_cycles(150);

    fault_count = m2s_sender.faults_done;
    m2s_sender.arm_fault(FAULT_CRC, ON_HEADER);
    wait_fault(m2s_sender, fault_count);

    phase("Lines after each event must still be assigned right, and the lost header's read times out");
    wait_kind(KIND_TIMEOUT, baseline[KIND_TIMEOUT], 1500);
    wait_cycles(100);
    require_kind(KIND_TIMEOUT, baseline[KIND_TIMEOUT], 1, "response header lost in a bad flit");
    require_kind(KIND_CRC_ERROR, baseline[KIND_CRC_ERROR], 3, "bad flits in a read stream");
    if (kind_count(KIND_LOST_MESSAGE) - baseline[KIND_LOST_MESSAGE] < 2)
      fail("read stream: fewer than two LOST_MESSAGE records");

    phase("Two bad flits in a row in a stream of writes, then every line read back");
    traffic_on = 1'b0;
    settle();
    begin
      line_addr_t written [$];
      int         id;
      int         lost [$];
      m2s_sender.protocol_data_percent = 0;
      m2s_sender.chunk_limit = 1;
      m2s_sender.gap_percent = 30;
      for (int k = 0; k < 40; k++) begin
        line_addr_t addr;
        addr = directed_line(k, 90);
        written.push_back(addr);
        write_line(addr, random_line(), RESPOND_WINDOW, 6, id);
        if (k == 8 || k == 9 || k == 24) begin
          fault_count = m2s_sender.faults_done;
          m2s_sender.arm_fault(FAULT_CRC, ON_NEXT);
          wait_fault(m2s_sender, fault_count);
          poison_lost_writes(m2s_sender);
        end
        // The next bad flit comes while the chunks owed before the last one are being discarded
        if (k == 25) begin
          wait_cycles(1);
          fault_count = m2s_sender.faults_done;
          m2s_sender.arm_fault(FAULT_CRC, ON_NEXT);
          wait_fault(m2s_sender, fault_count);
          poison_lost_writes(m2s_sender);
        end
      end
      m2s_sender.chunk_limit = 4;
      m2s_sender.gap_percent = 0;
      m2s_sender.protocol_data_percent = 20;
      settle();
      foreach (written[k])
        if (!poisoned.exists(written[k]))
          read_line(written[k], RESPOND_WINDOW, 6, '0, id);
      settle();
    end

    phase("Two bad flits in a row in a stream of read responses");
    traffic_on = 1'b1;
    wait_cycles(100);
    fault_count = s2m_sender.faults_done;
    s2m_sender.arm_fault(FAULT_CRC, ON_DATA_ONLY);
    wait_fault(s2m_sender, fault_count);
    s2m_sender.arm_fault(FAULT_CRC, ON_NEXT);
    wait_fault(s2m_sender, fault_count + 1);
    wait_cycles(100);
    s2m_sender.chunk_limit = 1;
    s2m_sender.gap_percent = 30;
    fault_count = s2m_sender.faults_done;
    s2m_sender.arm_fault(FAULT_CRC, ON_DATA_ONLY);
    wait_fault(s2m_sender, fault_count);
    wait_cycles(2);
    s2m_sender.arm_fault(FAULT_CRC, ON_NEXT);
    wait_fault(s2m_sender, fault_count + 1);
    wait_cycles(40);
    s2m_sender.gap_percent = 0;
    s2m_sender.chunk_limit = 4;
    wait_cycles(200);

    phase("Core reset in the middle of the stream");
    core_reset(3);
    wait_cycles(4);
    set_checking(1'b1);
    wait_cycles(400);
    traffic_on = 1'b0;
    drain();
    require_kind(KIND_DATA_MISMATCH, baseline[KIND_DATA_MISMATCH], 0, "read stream");
    if (kind_count(KIND_CRC_ERROR) - baseline[KIND_CRC_ERROR] != 11)
      fail($sformatf("read stream: %0d CRC_ERROR records for 11 bad flits",
                     kind_count(KIND_CRC_ERROR) - baseline[KIND_CRC_ERROR]));

    // The bus carries random bits while m2s_valid is low, which must not shorten the discard
    phase("A write starts right after a bad flit while chunks are still discarded, with idle cycles between");
    m2s_sender.protocol_data_percent = 0;
    m2s_sender.chunk_limit = 1;
    for (int round = 0; round < 8; round++) begin
      int         id;
      line_addr_t later;
      m2s_sender.gap_percent = 0;
      fault_count = m2s_sender.faults_done;
      m2s_sender.arm_fault(FAULT_CRC, ON_DATA_ONLY);
      write_line(directed_line(100 + round, 95), random_line(), RESPOND_WINDOW, 6, id);
      wait_fault(m2s_sender, fault_count);
      poison_lost_writes(m2s_sender);
      m2s_sender.gap_percent = 50;
      later = directed_line(110 + round, 96);
      write_line(later, random_line(), RESPOND_WINDOW, 6, id);
      settle();
      m2s_sender.gap_percent = 0;
      read_line(later, RESPOND_WINDOW, 6, '0, id);
      settle();
    end
    m2s_sender.chunk_limit = 4;
    m2s_sender.protocol_data_percent = 20;
    require_kind(KIND_DATA_MISMATCH, baseline[KIND_DATA_MISMATCH], 0, "writes that follow a bad flit");
    read_counters();
  endtask

  // Timeouts

  task automatic test_timeout();
    int          baseline [16];
    int          id;
    int          tags [4];
    int          count;
    int          order [$];
    longint      at;
    longint      spread_low;
    longint      spread_high;

    set_checking(1'b1);
    for (int k = 0; k < 16; k++)
      baseline[k] = kind_count(k);

    phase("One response withheld at full S2M rate (R4)");
    reg_write_value(REG_TIMEOUT, 32'd600);
    traffic_write_percent = 0;
    traffic_spread = 8;
    traffic_on = 1'b1;
    wait_cycles(100);
    traffic_read(RESPOND_NONE, 0, '0, id);
    wait_kind(KIND_TIMEOUT, baseline[KIND_TIMEOUT], 1200);
    wait_cycles(50);
    traffic_on = 1'b0;
    drain();
    require_kind(KIND_TIMEOUT, baseline[KIND_TIMEOUT], 1, "one response withheld");

    phase("Tags that expire together are reported lowest first");
    count = u_model.received_log.size();
    for (int k = 0; k < 4; k++)
      reserve_tag(tags[k]);
    tags.sort();
    void'(issue(1'b0, tags[2], directed_line(10, 50), '0, RESPOND_NONE, 0, '0, 0));
    void'(issue(1'b0, tags[0], directed_line(11, 51), '0, RESPOND_NONE, 0, '0, 0));
    void'(issue(1'b0, tags[3], directed_line(12, 52), '0, RESPOND_NONE, 0, '0, 0));
    void'(issue(1'b0, tags[1], directed_line(13, 53), '0, RESPOND_NONE, 0, '0, 0));
    for (int k = 0; k < 4; k++)
      unreserve_tag(tags[k]);
    drain();
    require_kind(KIND_TIMEOUT, baseline[KIND_TIMEOUT], 5, "four reads withheld");
    spread_low = -1;
    spread_high = -1;
    for (int k = count; k < u_model.received_log.size(); k++)
      if (record_kind(u_model.received_log[k]) == KIND_TIMEOUT) begin
        order.push_back(record_tag(u_model.received_log[k]));
        if (spread_low < 0)
          spread_low = u_model.received_cycles[k];
        spread_high = u_model.received_cycles[k];
      end
    if (order.size() == 4 && spread_high - spread_low <= 8)
      foreach (order[k])
        if (order[k] != tags[k])
          fail($sformatf("timeouts of one tick left in tag order %p, expected %p", order, tags));

    phase("Every tag times out once, one at a time");
    reg_write_value(REG_TIMEOUT, 32'd4);
    count = kind_count(KIND_TIMEOUT);
    for (int tag = 0; tag < 128; tag++) begin
      while (u_model.tag_outstanding(tag) || tag_owner[tag] != 0)
        @(driver_done);
      void'(issue(1'b0, tag, directed_line(tag, 56), '0, RESPOND_NONE, 0, '0, 0));
      wait_cycles(4);
    end
    drain();
    if (kind_count(KIND_TIMEOUT) - count != 128)
      fail($sformatf("%0d TIMEOUT records for 128 tags", kind_count(KIND_TIMEOUT) - count));

    phase("A request meets its tag's timeout report: TIMEOUT or DUPLICATE_TAG, never both");
    reg_write_value(REG_TIMEOUT, 32'd3);
    for (int gap = 1; gap <= 12; gap++) begin
      int tag;
      reserve_tag(tag);
      at = now() + 6;
      void'(issue(1'b0, tag, directed_line(16, 57), '0, RESPOND_NONE, 0, '0, at));
      void'(issue(1'b0, tag, directed_line(17, 58), '0, RESPOND_NONE, 0, '0, at + gap));
      unreserve_tag(tag);
      drain();
    end

    phase("A response meets its tag's timeout report: judged before, TIMEOUT and UNEXPECTED_TAG from two cycles before");
    for (int gap = 2; gap <= 10; gap++) begin
      int tag;
      reserve_tag(tag);
      at = now() + 6;
      void'(issue(1'b0, tag, directed_line(18, 59), '0, RESPOND_MANUAL, 0, '0, at));
      void'(send_response(OP_MEM_DATA, tag, memory_line(directed_line(18, 59)), at + gap));
      unreserve_tag(tag);
      drain();
    end

    phase("Timeouts off: a very late response is judged LATE");
    reg_write_value(REG_TIMEOUT, 32'd0);
    read_line(directed_line(14, 54), RESPOND_LATENCY, 1500, '0, id);
    drain();
    require_kind(KIND_LATE, baseline[KIND_LATE], 1, "late response with timeouts off");

    phase("The longest timeout: a response one stamp period late is still late");
    count = kind_count(KIND_LATE) + kind_count(KIND_TIMEOUT);
    reg_write_value(REG_TIMEOUT, 32'd16383);
    reg_write_value(REG_BASE_LAT, 32'd0);
    reg_write_value(REG_T_CL, 32'd0);
    reg_write_value(REG_T_RCD, 32'd0);
    reg_write_value(REG_T_RFC, 32'd0);
    read_line(directed_line(15, 55), RESPOND_MANUAL, 0, '0, id);
    wait_request_taken(id);
    begin
      int     lo;
      int     hi;
      longint at;
      lo = u_model.tags[requests[id].tag].lo;
      hi = u_model.tags[requests[id].tag].hi;
      at = requests[id].sent + 16384 + (lo + hi) / 2;
      void'(send_response(OP_MEM_DATA, requests[id].tag, memory_line(requests[id].addr), at));
    end
    drain(30000);
    if (kind_count(KIND_LATE) + kind_count(KIND_TIMEOUT) != count + 1)
      fail("a response one stamp period late was not reported");
    read_counters();
  endtask

  // Every read fails at full rate (R5)

  task automatic overload_phase(string name, int cycles);
    longint start;
    int  first;
    int  transfers;
    real rate;
    traffic_on = 1'b1;
    wait_cycles(60);
    first = records_so_far();
    start = now();
    // Another source fires now and then, so that its record waits in its holding register behind a full queue
    while (now() < start + cycles) begin
      wait_cycles(37);
      unexpected_cmp();
    end
    transfers = records_so_far() - first;
    traffic_on = 1'b0;
    rate = real'(transfers) / (real'(now() - start) / 2.0);
    $display("%s: %0d records left in %0d cap_clk cycles", name, transfers, (now() - start) / 2);
    if (ready_mode == 0 && rate < 0.9)
      fail($sformatf("%s: records left at %0.2f per cap_clk cycle", name, rate));
  endtask

  task automatic check_drops();
    logic [31:0] dropped;
    unexpected_cmp();
    wait_cycles(40);
    reg_read_value(REG_RECORDS_DROPPED, dropped);
    reg_read_only(REG_RECORDS_QUEUED);
    u_model.check_drop_accounting(dropped, 1'b1);
    $display("RECORDS_DROPPED %0d, records missing %0d", dropped, u_model.missing_dropped);
  endtask

  // A TIMEOUT record's seq is the S2M sequence number at its report. While S2M carries a flit in every cycle
  // that number names the report cycle, so the record's latency can be judged from the port.
  bit     s2m_seq_watch = 1'b0;
  longint s2m_seq_cycle [int];

  always @(negedge core_clk)
    if (s2m_seq_watch && s2m_valid === 1'b1 && u_model.core_active)
      s2m_seq_cycle[int'((u_model.flits[1] - 1) & 32'hFFFF)] = now();

  task automatic check_timeout_latency(longint since);
    int     count;
    int     worst;
    longint latency;
    count = 0;
    worst = 0;
    foreach (u_model.received_log[k]) begin
      if (u_model.received_cycles[k] < since || record_kind(u_model.received_log[k]) != KIND_TIMEOUT)
        continue;
      if (!s2m_seq_cycle.exists(record_seq(u_model.received_log[k]))) begin
        fail($sformatf("TIMEOUT record names no S2M flit of the phase: %s", record_text(u_model.received_log[k])));
        continue;
      end
      latency = u_model.received_cycles[k] - s2m_seq_cycle[record_seq(u_model.received_log[k])];
      count++;
      if (latency > worst)
        worst = int'(latency);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("TIMEOUT record latency %0d cycles over %0d from its report: %s", latency, LATENCY_LIMIT,
                       record_text(u_model.received_log[k])));
    end
    $display("TIMEOUT records: %0d, largest latency from the report %0d", count, worst);
    if (count == 0)
      fail("no TIMEOUT record to judge from its report");
    s2m_seq_cycle.delete();
  endtask

  task automatic test_overload();
    int     saturated;
    int     first;
    longint start;

    set_checking(1'b1);
    u_model.allow_drops = 1'b1;
    traffic_write_percent = 0;
    traffic_spread = 8;
    read_rate_quarters = 3;

    phase("Every read returns wrong data");
    traffic_flip_percent = 100;
    overload_phase("every read mismatched", 800);
    settle();
    check_drops();

    phase("Every read is early and wrong, two records each");
    traffic_early_percent = 100;
    overload_phase("every read early and mismatched", 600);
    settle();
    check_drops();

    phase("The port held low: the waiting record stays, and the dropped count stops at 255");
    ready_mode = 1;
    overload_phase("result port held", 700);
    first = u_model.received_log.size();
    ready_mode = 0;
    wait_cycles(40);
    saturated = 0;
    for (int k = first; k < first + 3 && k < u_model.received_log.size(); k++)
      if (record_dropped(u_model.received_log[k]) == 255)
        saturated++;
    if (saturated != 1)
      fail("the records after the port was held do not carry a dropped count of 255 once");
    settle();
    check_drops();

    // Duplicate tags, timeouts and bad M2S flits are rare sources, so each of their records waits in its own
    // holding register while the queue is full, and may reach the age limit there. TIMEOUT = 400 reports a
    // withheld read 405 to 604 cycles after its header, later than any traffic response.
    phase("Every read early and wrong, with duplicate tags, timeouts and bad M2S flits whose records wait behind the full queue");
    reg_write_value(REG_TIMEOUT, 32'd400);
    start = now();
    s2m_seq_watch = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(60);
    for (int k = 0; k < 28; k++) begin
      int fault_count;
      int tag;
      int withheld_id;
      int older_id;
      if (k < 16)
        traffic_read(RESPOND_NONE, 0, '0, withheld_id);
      reserve_tag(tag);
      older_id = issue(1'b0, tag, traffic_address(), '0, RESPOND_NONE, 0, '0, 0);
      wait_request_taken(older_id);
      wait_cycles(pick(4));
      void'(issue(1'b0, tag, traffic_address(), '0, RESPOND_LO, -1, '0, 0));
      unreserve_tag(tag);
      wait_cycles(8 + pick(16));
      fault_count = m2s_sender.faults_done;
      m2s_sender.arm_fault(FAULT_CRC, ON_NEXT);
      wait_fault(m2s_sender, fault_count);
      wait_cycles(8 + pick(16));
    end
    traffic_on = 1'b0;
    drain();
    s2m_seq_watch = 1'b0;
    check_timeout_latency(start);
    check_drops();
    reg_write_value(REG_TIMEOUT, 32'd8000);

    // The S2M flit unit is the last record source, so its records wait longest for their turn
    phase("Every read early and wrong, with bad S2M flits whose records wait behind the full queue");
    ready_mode = 0;
    traffic_on = 1'b1;
    wait_cycles(60);
    for (int k = 0; k < 12; k++) begin
      int fault_count;
      fault_count = s2m_sender.faults_done;
      s2m_sender.arm_fault(FAULT_CRC, k % 2 == 0 ? ON_DATA_ONLY : ON_NEXT);
      wait_fault(s2m_sender, fault_count);
      wait_cycles(30 + pick(20));
    end
    traffic_on = 1'b0;
    settle();
    check_drops();
    traffic_flip_percent = 0;
    traffic_early_percent = 0;
    drain();
    read_counters();
  endtask

  // DRAM model

  task automatic window_edges(string name, int requests_count, bit long_windows);
    line_addr_t pool [$];
    int         id;
    for (int bank = 0; bank < 12; bank++)
      for (int row = 0; row < 3; row++)
        pool.push_back(bank_line((bank * 11 + 3) % NUM_BANKS, 18'(row * 977 + bank), pick(8)));
    for (int k = 0; k < requests_count; k++) begin
      line_addr_t addr;
      int         tag;
      int         policy;
      int         value;
      bit         is_write;
      int         choice;
      // Records apart, so that none of them may be dropped
      while (u_model.expected.size() > 1)
        @(driver_done);
      addr = pool[pick(pool.size())];
      is_write = chance(35);
      if (line_hazard(addr, is_write))
        continue;
      // Both sides of each edge: on time at lo and hi, early at lo - 1, late at hi + 1
      choice = pick(20);
      policy = RESPOND_WINDOW;
      value = 4;
      if (is_write) begin
        if (choice < 6) begin
          policy = RESPOND_LATENCY;
          value = 2;
        end else if (choice < 13 && !long_windows) begin
          policy = RESPOND_HI;
          value = 0;
        end else if (!long_windows) begin
          policy = RESPOND_HI;
          value = 1;
        end
      end else if (choice < 5) begin
        policy = RESPOND_LO;
        value = 0;
      end else if (choice < 10) begin
        policy = RESPOND_LO;
        value = -1;
      end else if (choice < 13 && !long_windows) begin
        policy = RESPOND_HI;
        value = 0;
      end else if (choice < 16 && !long_windows) begin
        policy = RESPOND_HI;
        value = 1;
      end
      reserve_tag(tag);
      id = issue(is_write, tag, addr, is_write ? pattern_line(addr, seed_setting) : '0, policy, value, '0, 0);
      unreserve_tag(tag);
      wait_cycles(pick(3));
    end
    settle(40000);
    $display("window edges, %s: done", name);
  endtask

  task automatic test_dram();
    int         count;
    int         id;
    line_addr_t first;
    line_addr_t second;

    set_checking(1'b1);

    phase("128 reads back to back over every bank, answered when the DRAM would have the data (R6)");
    reg_write_value(REG_T_RFC, 32'd0);
    reg_write_value(REG_SLACK, 32'd2);
    count = records_so_far();
    slipped_responses = 0;
    for (int k = 0; k < 128; k++)
      void'(issue(1'b0, k, bank_line(k % NUM_BANKS, 18'(k / NUM_BANKS + 100), k), '0, RESPOND_DRAM, 0, '0, 0));
    settle();
    require_no_records(count, "128 reads answered as the DRAM would");
    if (slipped_responses != 0)
      fail($sformatf("bench: %0d responses could not leave when planned", slipped_responses));

    phase("Out of order: a read needing a precharge and an ACT, then a row hit in another bank");
    count = records_so_far();
    first = bank_line(5, 18'd300, 1);
    second = bank_line(9, 18'd301, 2);
    read_line(first, RESPOND_LO, 0, '0, id);
    read_line(second, RESPOND_LO, 0, '0, id);
    settle();
    void'(issue(1'b0, 20, bank_line(5, 18'd302, 3), '0, RESPOND_LO, 0, '0, 0));
    void'(issue(1'b0, 21, bank_line(9, 18'd301, 4), '0, RESPOND_LO, 0, '0, 0));
    settle();
    require_no_records(count, "out-of-order completion inside each window");

    phase("Window edges under several timings and address maps");
    reg_write_value(REG_T_RFC, 32'd313);
    reg_write_value(REG_SLACK, 32'd16);
    window_edges("reset timings", 40, 1'b0);

    reg_write_value(REG_T_CL, 32'd5);
    reg_write_value(REG_T_RCD, 32'd3);
    reg_write_value(REG_T_RP, 32'd7);
    reg_write_value(REG_T_RAS, 32'd11);
    reg_write_value(REG_T_CCD, 32'd3);
    reg_write_value(REG_T_RRD, 32'd6);
    reg_write_value(REG_T_WR, 32'd9);
    reg_write_value(REG_T_RFC, 32'd20);
    reg_write_value(REG_BASE_LAT, 32'd13);
    reg_write_value(REG_SLACK, 32'd5);
    window_edges("short timings", 50, 1'b0);

    reg_write_value(REG_MAP, 32'h0000_050C);
    window_edges("bank at bit 12, row at bit 5", 40, 1'b0);

    reg_write_value(REG_MAP, 32'h0000_1F1F);
    window_edges("both fields above their limits", 30, 1'b0);

    reg_write_value(REG_MAP, 32'h0000_0D03);
    reg_write_value(REG_T_CCD, 32'd15);
    phase("Row hits back to back in one bank and in its neighbours, each answered at its window's start");
    for (int round = 0; round < 3; round++) begin
      int tag;
      reserve_tag(tag);
      void'(issue(1'b0, tag, bank_line(4 + round * 8 + 1, 18'd40, 0), '0, RESPOND_WINDOW, 4, '0, 0));
      unreserve_tag(tag);
      settle();
      for (int k = 0; k < 6; k++) begin
        reserve_tag(tag);
        void'(issue(1'b0, tag, bank_line(4 + round * 8, 18'd40, k), '0, RESPOND_LO, -1, '0, 0));
        unreserve_tag(tag);
      end
      reserve_tag(tag);
      void'(issue(1'b0, tag, bank_line(4 + round * 8 + 1, 18'd40, 7), '0, RESPOND_LO, 0, '0, 0));
      unreserve_tag(tag);
      settle();
    end
    phase("Row hits two to six cycles apart, each answered one cycle early");
    for (int gap = 2; gap <= 6; gap += 2) begin
      int     tag;
      longint at;
      reserve_tag(tag);
      void'(issue(1'b0, tag, bank_line(7 + gap, 18'd60, 0), '0, RESPOND_WINDOW, 4, '0, 0));
      unreserve_tag(tag);
      settle();
      at = now() + 10;
      for (int k = 0; k < 3; k++) begin
        reserve_tag(tag);
        void'(issue(1'b0, tag, bank_line(7 + gap, 18'd60, k + 1), '0, RESPOND_LO, -1, '0, at + k * gap));
        unreserve_tag(tag);
      end
      settle();
    end

    phase("A write, then a conflicting read of its bank two to six cycles later");
    reg_write_value(REG_T_CCD, 32'd2);
    for (int gap = 2; gap <= 6; gap += 2) begin
      int     tag;
      longint at;
      line_addr_t written;
      written = bank_line(17 + gap, 18'd70, 0);
      at = now() + 10;
      reserve_tag(tag);
      void'(issue(1'b1, tag, written, pattern_line(written, seed_setting), RESPOND_LATENCY, 3, '0, at));
      unreserve_tag(tag);
      reserve_tag(tag);
      void'(issue(1'b0, tag, bank_line(17 + gap, 18'd71, 1), '0, RESPOND_LO, -1, '0, at + gap));
      unreserve_tag(tag);
      settle();
    end

    phase("Writes then conflicting reads in banks that differ in one bit");
    reg_write_value(REG_T_CCD, 32'd2);
    for (int bank = 0; bank < NUM_BANKS; bank += 5) begin
      int tag;
      reserve_tag(tag);
      void'(issue(1'b1, tag, bank_line(bank, 18'd50, 0), pattern_line(bank_line(bank, 18'd50, 0), seed_setting),
                  RESPOND_LATENCY, 3, '0, 0));
      unreserve_tag(tag);
      reserve_tag(tag);
      void'(issue(1'b0, tag, bank_line(bank, 18'd51, 1), '0, RESPOND_LO, -1, '0, 0));
      unreserve_tag(tag);
      reserve_tag(tag);
      void'(issue(1'b0, tag, bank_line(bank ^ 16, 18'd52, 2), '0, RESPOND_LO, 0, '0, 0));
      unreserve_tag(tag);
      settle();
    end
    reg_write_value(REG_T_CL, 32'd255);
    reg_write_value(REG_T_RCD, 32'd255);
    reg_write_value(REG_T_RP, 32'd255);
    reg_write_value(REG_T_RAS, 32'd255);
    reg_write_value(REG_T_CCD, 32'd15);
    reg_write_value(REG_T_RRD, 32'd63);
    reg_write_value(REG_T_WR, 32'd255);
    reg_write_value(REG_T_RFC, 32'd1023);
    reg_write_value(REG_BASE_LAT, 32'd1023);
    reg_write_value(REG_SLACK, 32'd1023);
    reg_write_value(REG_TIMEOUT, 32'd16383);
    window_edges("longest timings", 16, 1'b1);

    // A long T_RCD and T_CCD put the hit's column countdown far from every other bank's
    phase("In every bank, a row hit 1, 2, 3 and 10 cycles after a request that opens the row, answered at lo - 1 and lo");
    reg_write_value(REG_T_CL, 32'd5);
    reg_write_value(REG_T_RCD, 32'd200);
    reg_write_value(REG_T_RP, 32'd7);
    reg_write_value(REG_T_RAS, 32'd11);
    reg_write_value(REG_T_CCD, 32'd15);
    reg_write_value(REG_T_RRD, 32'd6);
    reg_write_value(REG_T_WR, 32'd9);
    reg_write_value(REG_T_RFC, 32'd20);
    reg_write_value(REG_BASE_LAT, 32'd13);
    reg_write_value(REG_SLACK, 32'd5);
    reg_write_value(REG_TIMEOUT, 32'd8000);
    count = kind_count(KIND_EARLY);
    begin
      int gaps [4];
      gaps = '{1, 2, 3, 10};
      foreach (gaps[g]) begin
        longint at;
        at = now() + 10;
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          int tag;
          reserve_tag(tag);
          void'(issue(1'b0, tag, bank_line(bank, 18'(200 + g), 0), '0, RESPOND_WINDOW, 4, '0, at + 14 * bank));
          unreserve_tag(tag);
          reserve_tag(tag);
          void'(issue(1'b0, tag, bank_line(bank, 18'(200 + g), 1), '0, RESPOND_LO, (bank + g) % 2 == 0 ? -1 : 0, '0,
                      at + 14 * bank + gaps[g]));
          unreserve_tag(tag);
        end
        settle();
      end
    end
    require_kind(KIND_EARLY, count, 2 * NUM_BANKS, "row hits soon after the row was opened");
    drain(40000);
    read_counters();
  endtask

  // Expected-data store (R7, R8)

  task automatic test_store();
    int         count;
    int         id;
    int         baseline [16];
    line_addr_t base;
    line_addr_t test_line;
    line_addr_t evicted;
    line_addr_t evicting;

    set_checking(1'b1);
    for (int k = 0; k < 16; k++)
      baseline[k] = kind_count(k);
    base = {3'b011, 24'h000100, 7'd0};
    count = records_so_far();

    phase("1,024 lines of pattern, one line of test data, all read back");
    for (int k = 0; k < 1024; k++) begin
      while (m2s_sender.waiting.size() >= 3)
        @(driver_done);
      write_line(base + 34'(k), pattern_line(base + 34'(k), seed_setting), RESPOND_WINDOW, 6, id);
    end
    settle();
    test_line = base + 34'd517;
    write_line(test_line, random_line(), RESPOND_WINDOW, 6, id);
    settle();
    for (int k = 0; k < 1024; k++) begin
      while (m2s_sender.waiting.size() >= 2 || s2m_sender.waiting.size() >= 24)
        @(driver_done);
      read_line(base + 34'(k), RESPOND_WINDOW, 8, '0, id);
      if (k % 3 == 2)
        @(driver_done);
    end
    settle();
    require_no_records(count, "1,024 lines of pattern read back");

    phase("A read of an evicted line names the line that took its index");
    evicted = directed_line(125, 60);
    evicting = directed_line(125, 61);
    write_line(evicted, random_line(), RESPOND_WINDOW, 6, id);
    settle();
    write_line(evicting, random_line(), RESPOND_WINDOW, 6, id);
    settle();
    read_line(evicted, RESPOND_WINDOW, 8, '0, id);
    read_line(evicting, RESPOND_WINDOW, 8, '0, id);
    settle();
    require_kind(KIND_DATA_MISMATCH, baseline[KIND_DATA_MISMATCH], 1, "evicted line");
    read_counters();
  endtask

  // Collisions on one tag, line or bank

  task automatic test_collisions();
    int          baseline [16];
    int          id;
    int          tag;
    longint      at;
    int          deltas [5];

    reg_write_value(REG_T_RFC, 32'd0);
    reg_write_value(REG_SLACK, 32'd40);
    set_checking(1'b1);
    for (int k = 0; k < 16; k++)
      baseline[k] = kind_count(k);

    phase("A MemRd and a MemWr of one line in flight, the write's last chunk placed around the read's");
    deltas = '{-8, -3, 0, 2, 20};
    foreach (deltas[k]) begin
      line_addr_t addr;
      line_t      old_data;
      line_t      new_data;
      int         count;
      longint     done;
      addr = directed_line(80 + k, 70 + k);
      old_data = random_line();
      new_data = random_line();
      write_line(addr, old_data, RESPOND_WINDOW, 6, id);
      settle();
      count = kind_count(KIND_DATA_MISMATCH);
      read_line(addr, RESPOND_MANUAL, 0, '0, id);
      wait_request_taken(id);
      at = requests[id].sent + u_model.tags[requests[id].tag].lo + 2;
      void'(send_response(OP_MEM_DATA, requests[id].tag, old_data, at));
      done = at + 1;
      reserve_tag(tag);
      void'(issue(1'b1, tag, addr, new_data, RESPOND_WINDOW, 6, '0, done + deltas[k] - 1));
      unreserve_tag(tag);
      settle();
      if (deltas[k] <= -5 && kind_count(KIND_DATA_MISMATCH) - count != 1)
        fail("a write completed five cycles before the read was not seen");
      if (deltas[k] >= 16 && kind_count(KIND_DATA_MISMATCH) != count)
        fail("a write completed long after the read was seen");
    end

    phase("Responses in the same cycle as their request and one cycle after are unexpected");
    reserve_tag(tag);
    at = now() + 10;
    id = issue(1'b1, tag, directed_line(90, 80), random_line(), RESPOND_LATENCY, 5, '0, at);
    void'(send_response(OP_CMP, tag, '0, at));
    void'(send_response(OP_CMP, tag, '0, at + 1));
    unreserve_tag(tag);
    settle();
    reserve_tag(tag);
    at = now() + 10;
    id = issue(1'b0, tag, directed_line(91, 81), '0, RESPOND_LO, 0, '0, at);
    void'(send_response(OP_MEM_DATA, tag, random_line(), at));
    void'(send_response(OP_MEM_DATA, tag, random_line(), at + 1));
    unreserve_tag(tag);
    settle();
    require_kind(KIND_UNEXPECTED_TAG, baseline[KIND_UNEXPECTED_TAG], 4, "responses too soon after their request");

    phase("A response frees a tag that a new request takes in the same cycle");
    read_line(directed_line(92, 82), RESPOND_MANUAL, 0, '0, id);
    wait_request_taken(id);
    tag = requests[id].tag;
    tag_reserved[tag] = 1'b1;
    at = requests[id].sent + u_model.tags[tag].lo + 1;
    void'(send_response(OP_MEM_DATA, tag, memory_line(requests[id].addr), at));
    id = issue(1'b0, tag, directed_line(93, 83), '0, RESPOND_LO, 0, '0, at);
    void'(send_response(OP_CMP, tag, '0, at + 1));
    tag_reserved[tag] = 1'b0;
    settle();
    require_kind(KIND_DUPLICATE_TAG, baseline[KIND_DUPLICATE_TAG], 0, "tag freed and taken in one cycle");
    require_kind(KIND_UNEXPECTED_TAG, baseline[KIND_UNEXPECTED_TAG], 5, "response one cycle after its request");

    phase("A MemData two cycles after its MemRd is matched, and judged early");
    reserve_tag(tag);
    at = now() + 10;
    id = issue(1'b0, tag, directed_line(96, 86), '0, RESPOND_MANUAL, 0, '0, at);
    void'(send_response(OP_MEM_DATA, tag, memory_line(directed_line(96, 86)), at + 2));
    unreserve_tag(tag);
    settle();
    require_kind(KIND_EARLY, baseline[KIND_EARLY], 1, "MemData two cycles after its MemRd");

    phase("MemRd, MemRd of the same tag a cycle later, MemData a cycle after that");
    reserve_tag(tag);
    at = now() + 10;
    void'(issue(1'b0, tag, directed_line(97, 87), '0, RESPOND_NONE, 0, '0, at));
    id = issue(1'b0, tag, directed_line(98, 88), '0, RESPOND_LO, 0, '0, at + 1);
    void'(send_response(OP_MEM_DATA, tag, random_line(), at + 2));
    unreserve_tag(tag);
    settle();
    require_kind(KIND_DUPLICATE_TAG, baseline[KIND_DUPLICATE_TAG], 1, "MemRd twice, MemData next");
    require_kind(KIND_UNEXPECTED_TAG, baseline[KIND_UNEXPECTED_TAG], 6, "MemRd twice, MemData next");

    phase("A response one cycle after a duplicate request is unexpected, and the duplicate stays outstanding");
    read_line(directed_line(94, 84), RESPOND_NONE, 0, '0, id);
    wait_request_taken(id);
    tag = requests[id].tag;
    tag_reserved[tag] = 1'b1;
    at = now() + 10;
    id = issue(1'b0, tag, directed_line(95, 85), '0, RESPOND_LO, 0, '0, at);
    void'(send_response(OP_MEM_DATA, tag, random_line(), at + 1));
    tag_reserved[tag] = 1'b0;
    settle();
    require_kind(KIND_DUPLICATE_TAG, baseline[KIND_DUPLICATE_TAG], 2, "duplicate request");
    require_kind(KIND_UNEXPECTED_TAG, baseline[KIND_UNEXPECTED_TAG], 7, "response one cycle after a duplicate");

    phase("Requests to one bank in consecutive cycles see each other");
    for (int round = 0; round < 2; round++) begin
      int value;
      value = round == 0 ? 0 : -1;
      for (int k = 0; k < 3; k++) begin
        reserve_tag(tag);
        void'(issue(1'b0, tag, bank_line(3, 18'(round * 10 + (k == 0 ? 1 : 2)), k), '0, RESPOND_LO, value, '0, 0));
        unreserve_tag(tag);
      end
      settle();
    end
    require_kind(KIND_EARLY, baseline[KIND_EARLY], 4, "requests to one bank in consecutive cycles");
    drain();
    read_counters();
  endtask

  // Record-kind mask

  function automatic int received_index(int count);
    return count - (u_model.records_received - u_model.received_log.size());
  endfunction

  // Whether a record of this kind and tag arrived since the given record count
  function automatic bit received_since(int count, int kind, int tag);
    for (int k = received_index(count); k < u_model.received_log.size(); k++)
      if (k >= 0 && record_kind(u_model.received_log[k]) == kind && record_tag(u_model.received_log[k]) == tag)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic read_record_counters(output logic [31:0] queued, output logic [31:0] dropped);
    reg_read_value(REG_RECORDS_QUEUED, queued);
    reg_read_value(REG_RECORDS_DROPPED, dropped);
  endtask

  task automatic write_mask(logic [31:0] value);
    logic [31:0] readback;
    reg_write_value(REG_RECORD_MASK, value);
    reg_read_value(REG_RECORD_MASK, readback);
    if (readback != (value & 32'h0000_03FE))
      fail($sformatf("RECORD_MASK reads 0x%08h after 0x%08h was written", readback, value));
  endtask

  // RECORDS_QUEUED counts what entered the queue: every record received, and at most those dropped besides
  function automatic void check_queued(string where, logic [31:0] queued [2], logic [31:0] dropped [2], int received);
    int unsigned queued_delta;
    int unsigned dropped_delta;
    queued_delta = queued[1] - queued[0];
    dropped_delta = dropped[1] - dropped[0];
    if (queued_delta < received || queued_delta > received + dropped_delta)
      fail($sformatf("%s: RECORDS_QUEUED rose by %0d with %0d records received and %0d dropped", where, queued_delta,
                     received, dropped_delta));
  endfunction

  // Every kind in mid-traffic under one mask: the masked kinds, and only they, are missing
  task automatic mask_round(logic [31:0] mask_value, int round);
    int          baseline [16];
    int          least [16];
    int          id;
    int          tag;
    int          timeout_tag;
    int          first;
    int          second;
    int          response;
    int          fault_count;
    int          received;
    int          guard;
    longint      both;
    longint      sent;
    line_addr_t  corrupt_line;
    logic [31:0] queued [2];
    logic [31:0] dropped [2];
    string       counts;

    phase($sformatf("Every kind in mid-traffic with RECORD_MASK 0x%08h", mask_value));
    write_mask(mask_value);
    corrupt_line = directed_line(99, 200 + round);
    write_line(corrupt_line, random_line(), RESPOND_WINDOW, 8, id);
    settle();
    read_record_counters(queued[0], dropped[0]);
    received = records_so_far();
    for (int k = 0; k < 16; k++) begin
      baseline[k] = kind_count(k);
      least[k] = 0;
    end
    traffic_on = 1'b1;
    wait_cycles(80);

    // A read that is never answered, for TIMEOUT
    read_line(directed_line(98, 200 + round), RESPOND_NONE, 0, '0, id);
    wait_request_taken(id);
    timeout_tag = requests[id].tag;
    tag_reserved[timeout_tag] = 1'b1;
    least[KIND_TIMEOUT] = 1;

    // Two data mismatches and a corrupt store line between them, all from the compare unit
    sram_fault_pkg::fault_target = "u_data_ram3";
    sram_fault_pkg::fault_addr = 99;
    sram_fault_pkg::fault_flip = 64'h0000_0100_0000_0001;
    u_model.set_store_fault(99, 3, 64'h0000_0100_0000_0001);
    traffic_read(RESPOND_WINDOW, 8, byte_mask(5), id);
    wait_cycles(8);
    read_line(corrupt_line, RESPOND_WINDOW, 8, '0, id);
    wait_cycles(8);
    traffic_read(RESPOND_WINDOW, 8, byte_mask(40, 41), id);
    least[KIND_DATA_MISMATCH] = 2;
    least[KIND_STORE_CORRUPT] = 1;
    wait_cycles(30);

    // EARLY, LATE for a MemData and a Cmp, UNEXPECTED_TAG and DUPLICATE_TAG, apart. The early and late
    // responses are planned a few cycles outside the window, because another exact response may hold
    // theirs back a cycle or two in mid-traffic.
    traffic_read(RESPOND_LO, -4, '0, id);
    least[KIND_EARLY] = 1;
    wait_cycles(30);
    traffic_read(RESPOND_HI, 2, '0, id);
    wait_cycles(12);
    traffic_write(RESPOND_HI, 2, id);
    least[KIND_LATE] = 2;
    wait_cycles(30);
    unexpected_cmp();
    least[KIND_UNEXPECTED_TAG] = 1;
    wait_cycles(30);
    reserve_tag(tag);
    void'(issue(1'b0, tag, directed_line(97, 200 + round), '0, RESPOND_NONE, 0, '0, 0));
    void'(issue(1'b0, tag, directed_line(96, 200 + round), '0, RESPOND_WINDOW, 8, '0, 0));
    unreserve_tag(tag);
    least[KIND_DUPLICATE_TAG] = 1;
    wait_cycles(40);

    // A bad S2M flit while two read responses owe data: CRC_ERROR and LOST_MESSAGE records from one source
    read_line(directed_line(95, 200 + round), RESPOND_MANUAL, 0, '0, first);
    read_line(directed_line(94, 200 + round), RESPOND_MANUAL, 0, '0, second);
    wait_request_taken(first);
    wait_request_taken(second);
    both = requests[first].sent + u_model.tags[requests[first].tag].lo;
    if (requests[second].sent + u_model.tags[requests[second].tag].lo > both)
      both = requests[second].sent + u_model.tags[requests[second].tag].lo;
    if (both < now() + 4)
      both = now() + 4;
    s2m_sender.chunk_limit = 1;
    void'(send_response(OP_MEM_DATA, requests[first].tag, memory_line(requests[first].addr), both + 2));
    response = send_response(OP_MEM_DATA, requests[second].tag, memory_line(requests[second].addr), both + 2);
    wait_sent(s2m_sender, response, sent);
    fault_count = s2m_sender.faults_done;
    s2m_sender.arm_fault(FAULT_CRC, ON_DATA_ONLY);
    wait_fault(s2m_sender, fault_count);
    s2m_sender.chunk_limit = 4;
    wait_cycles(40);

    // The same on M2S, while two writes owe data
    m2s_sender.chunk_limit = 1;
    write_line(directed_line(93, 200 + round), random_line(), RESPOND_WINDOW, 8, first);
    write_line(directed_line(92, 200 + round), random_line(), RESPOND_WINDOW, 8, second);
    wait_sent(m2s_sender, second, sent);
    fault_count = m2s_sender.faults_done;
    m2s_sender.arm_fault(FAULT_CRC, ON_DATA_ONLY);
    wait_fault(m2s_sender, fault_count);
    poison_lost_writes(m2s_sender);
    m2s_sender.chunk_limit = 4;
    least[KIND_CRC_ERROR] = 2;
    least[KIND_LOST_MESSAGE] = 3;

    guard = 0;
    while (u_model.tag_outstanding(timeout_tag) && guard < 3000) begin
      @(driver_done);
      guard++;
    end
    tag_reserved[timeout_tag] = 1'b0;
    traffic_on = 1'b0;
    settle();
    sram_fault_pkg::fault_target = "";
    u_model.clear_store_fault();
    read_record_counters(queued[1], dropped[1]);
    received = records_so_far() - received;
    check_queued($sformatf("RECORD_MASK 0x%08h", mask_value), queued, dropped, received);

    counts = "";
    for (int kind = KIND_DATA_MISMATCH; kind <= KIND_STORE_CORRUPT; kind++) begin
      int seen;
      seen = kind_count(kind) - baseline[kind];
      counts = {counts, $sformatf(" %0d", seen)};
      if (mask_value[kind] && seen != 0)
        fail($sformatf("RECORD_MASK 0x%08h: %0d %s records, whose kind is masked", mask_value, seen, kind_name(kind)));
      if (!mask_value[kind] && seen < least[kind])
        fail($sformatf("RECORD_MASK 0x%08h: %0d %s records, at least %0d expected", mask_value, seen,
                       kind_name(kind), least[kind]));
    end
    $display("RECORD_MASK 0x%08h: records of kinds 1 to 9:%s; RECORDS_QUEUED +%0d, RECORDS_DROPPED +%0d", mask_value,
             counts, queued[1] - queued[0], dropped[1] - dropped[0]);
  endtask

  // Ten unexpected Cmps and ten late Cmps, one each core cycle, all from the response source, while
  // res_ready is low: the first waits at the port, the queue and the holding register fill, and the rest
  // are due while the holding register is full
  task automatic full_hold_burst(input logic [31:0] mask_value, input int variant, output int received,
                                 output int dropped_count);
    int          writes [10];
    int          write_tags [10];
    int          spare [10];
    int          first_received;
    longint      at;
    logic [31:0] queued [2];
    logic [31:0] dropped [2];
    record_t     last;

    write_mask(mask_value);
    read_record_counters(queued[0], dropped[0]);
    first_received = records_so_far();
    for (int k = 0; k < 10; k++) begin
      reserve_tag(write_tags[k]);
      writes[k] = issue(1'b1, write_tags[k], directed_line(70 + k, 300 + variant), random_line(), RESPOND_MANUAL, 0,
                        '0, 0);
    end
    for (int k = 0; k < 10; k++)
      reserve_tag(spare[k]);
    wait_request_taken(writes[9]);
    at = now() + 30;
    for (int k = 0; k < 10; k++)
      if (requests[writes[k]].sent + u_model.tags[write_tags[k]].hi + 2 > at)
        at = requests[writes[k]].sent + u_model.tags[write_tags[k]].hi + 2;
    ready_mode = 1;
    for (int k = 0; k < 10; k++) begin
      void'(send_response(OP_CMP, spare[k], '0, at + 2 * k));
      void'(send_response(OP_CMP, write_tags[k], '0, at + 2 * k + 1));
    end
    wait_until(at + 60);
    ready_mode = 0;
    wait_cycles(40);
    received = records_so_far() - first_received;
    for (int k = 0; k < 10; k++) begin
      unreserve_tag(write_tags[k]);
      unreserve_tag(spare[k]);
    end

    // The next record carries the count of those dropped
    read_line(directed_line(80, 300 + variant), RESPOND_LO, -4, '0, writes[0]);
    settle();
    read_record_counters(queued[1], dropped[1]);
    dropped_count = dropped[1] - dropped[0];
    last = u_model.received_log[u_model.received_log.size() - 1];
    if (record_kind(last) != KIND_EARLY || record_dropped(last) != dropped_count)
      fail($sformatf("RECORD_MASK 0x%08h: the record after the burst is %s, with RECORDS_DROPPED up by %0d", mask_value,
                     record_text(last), dropped_count));
    check_queued($sformatf("burst at a full holding register, RECORD_MASK 0x%08h", mask_value), queued, dropped,
                 records_so_far() - first_received);
    u_model.check_drop_accounting(dropped[1], 1'b1);
    $display("burst at a full holding register, RECORD_MASK 0x%08h: %0d received, %0d dropped", mask_value, received,
             dropped_count);
  endtask

  // The response source gives an unexpected Cmp's record on even cycles and a late Cmp's on odd ones, so
  // that a record is due in every cycle, and the write moves the mask from one kind to the other. The
  // records written must be those of the old kind up to one cycle and of the new kind after it.
  task automatic mask_switch_in_stream(logic [31:0] from_value, logic [31:0] to_value, int trial);
    localparam int PAIRS = 36;
    int          writes [PAIRS];
    int          write_tags [PAIRS];
    int          spare [PAIRS];
    bit          got_unexpected [PAIRS];
    bit          got_late [PAIRS];
    int          unexpected_written;
    int          late_from;
    int          first_received;
    longint      at;
    longint      request_cycle;
    longint      ack_cycle;
    bit          unexpected_first;
    string       pattern;

    write_mask(from_value);
    unexpected_first = from_value[KIND_LATE];
    for (int k = 0; k < PAIRS; k++) begin
      reserve_tag(write_tags[k]);
      writes[k] = issue(1'b1, write_tags[k], directed_line(k, 400 + trial), random_line(), RESPOND_MANUAL, 0, '0, 0);
    end
    for (int k = 0; k < PAIRS; k++)
      reserve_tag(spare[k]);
    wait_request_taken(writes[PAIRS - 1]);
    at = now() + 20;
    for (int k = 0; k < PAIRS; k++)
      if (requests[writes[k]].sent + u_model.tags[write_tags[k]].hi + 2 > at)
        at = requests[writes[k]].sent + u_model.tags[write_tags[k]].hi + 2;
    first_received = records_so_far();
    for (int k = 0; k < PAIRS; k++) begin
      void'(send_response(OP_CMP, spare[k], '0, at + 2 * k));
      void'(send_response(OP_CMP, write_tags[k], '0, at + 2 * k + 1));
    end
    wait_until(at + 6 + trial);
    request_cycle = now();
    reg_write_value(REG_RECORD_MASK, to_value);
    ack_cycle = now();
    wait_until(at + 2 * PAIRS + 30);
    settle();
    for (int k = 0; k < PAIRS; k++) begin
      got_unexpected[k] = received_since(first_received, KIND_UNEXPECTED_TAG, spare[k]);
      got_late[k] = received_since(first_received, KIND_LATE, write_tags[k]);
      unreserve_tag(write_tags[k]);
      unreserve_tag(spare[k]);
    end

    // Written unexpected Cmps must be a prefix (or suffix) of the stream, late ones the rest, meeting at one cycle
    pattern = "";
    for (int k = 0; k < PAIRS; k++)
      pattern = {pattern, got_unexpected[k] ? "U" : "-", got_late[k] ? "L" : "-"};
    if (unexpected_first) begin
      unexpected_written = 0;
      while (unexpected_written < PAIRS && got_unexpected[unexpected_written])
        unexpected_written++;
      late_from = PAIRS;
      while (late_from > 0 && got_late[late_from - 1])
        late_from--;
    end else begin
      unexpected_written = PAIRS;
      while (unexpected_written > 0 && got_unexpected[unexpected_written - 1])
        unexpected_written--;
      late_from = 0;
      while (late_from < PAIRS && got_late[late_from])
        late_from++;
    end
    begin
      int  unexpected_count;
      int  late_count;
      bit  switch_ok;
      longint switch_cycle;
      unexpected_count = 0;
      late_count = 0;
      for (int k = 0; k < PAIRS; k++) begin
        unexpected_count += got_unexpected[k];
        late_count += got_late[k];
      end
      if (unexpected_first) begin
        // Unexpected records 0 .. u-1 written, late ones from l on, with l = u - 1 or u
        switch_ok = unexpected_count == unexpected_written && late_count == PAIRS - late_from &&
                    (late_from == unexpected_written || late_from == unexpected_written - 1) &&
                    unexpected_written > 0 && unexpected_written < PAIRS;
        switch_cycle = at + 2 * unexpected_written;
      end else begin
        // Late records 0 .. l-1 written, unexpected ones from u on, with u = l or l + 1
        switch_ok = late_count == late_from && unexpected_count == PAIRS - unexpected_written &&
                    (unexpected_written == late_from || unexpected_written == late_from + 1) &&
                    late_from > 0 && late_from < PAIRS;
        switch_cycle = at + 2 * late_from + 1;
      end
      if (!switch_ok)
        fail($sformatf("RECORD_MASK 0x%03h to 0x%03h written in a stream: records %s are not one kind up to a cycle and the other after it",
                       from_value, to_value, pattern));
      else if (switch_cycle < request_cycle - 2 || switch_cycle > ack_cycle + 2)
        fail($sformatf("RECORD_MASK 0x%03h to 0x%03h: the records change kind at cycle %0d, outside the write from %0d to %0d",
                       from_value, to_value, switch_cycle, request_cycle, ack_cycle));
      $display("RECORD_MASK 0x%03h to 0x%03h written from cycle %0d to %0d, stream from %0d: %s", from_value, to_value,
               request_cycle, ack_cycle, at, pattern);
    end
  endtask

  // Records already written wait at the port and in the queue while RECORD_MASK changes: res_ready rises
  // some cycles after the write starts, and what leaves and what is dropped must not depend on the bit
  // that the write sets. The records come one per core cycle and all before the request goes up, which
  // is at the third falling cfg_clk edge, about 32 core cycles on.
  task automatic mask_write_while_waiting(input logic [31:0] value, input int ready_delay, output int received,
                                          output int dropped_count);
    int          spare [6];
    int          first_received;
    int          order [$];
    longint      base;
    logic [31:0] queued [2];
    logic [31:0] dropped [2];
    logic [31:0] unused;

    write_mask(32'h0);
    read_record_counters(queued[0], dropped[0]);
    for (int k = 0; k < 6; k++)
      reserve_tag(spare[k]);
    first_received = records_so_far();
    ready_mode = 1;
    @(negedge cfg_clk);
    base = now();
    base = base + (base % 2);
    for (int k = 0; k < 6; k++)
      void'(send_response(OP_CMP, spare[k], '0, base + 25 + k));
    fork
      begin
        repeat (3) @(negedge cfg_clk);
        reg_access(1'b1, REG_RECORD_MASK, value, unused, 1'b1);
      end
      begin
        wait_until(base + 30 + ready_delay);
        ready_mode = 0;
      end
    join
    wait_cycles(40);
    received = records_so_far() - first_received;

    // Oldest first, starting with the record that waited at the port
    for (int k = received_index(first_received); k < u_model.received_log.size(); k++)
      for (int j = 0; j < 6; j++)
        if (k >= 0 && record_kind(u_model.received_log[k]) == KIND_UNEXPECTED_TAG &&
            record_tag(u_model.received_log[k]) == spare[j])
          order.push_back(j);
    if (order.size() != received || received == 0 || order[0] != 0)
      fail($sformatf("records held at the port: %p of six left, the first of them first", order));
    for (int k = 1; k < order.size(); k++)
      if (order[k] <= order[k - 1])
        fail($sformatf("records held at the port left as %p, not oldest first", order));
    for (int k = 0; k < 6; k++)
      unreserve_tag(spare[k]);
    write_mask(32'h0);
    unexpected_cmp();
    wait_cycles(40);
    read_record_counters(queued[1], dropped[1]);
    dropped_count = dropped[1] - dropped[0];
    begin
      int reported;
      reported = 0;
      for (int k = received_index(first_received); k < u_model.received_log.size(); k++)
        if (k >= 0)
          reported += record_dropped(u_model.received_log[k]);
      if (reported != dropped_count)
        fail($sformatf("RECORDS_DROPPED rose by %0d, the dropped fields add up to %0d", dropped_count, reported));
    end
    check_queued("records waiting through a write of RECORD_MASK", queued, dropped, records_so_far() - first_received);
  endtask

  task automatic test_record_mask();
    int          baseline [16];
    int          id;
    int          received [2];
    int          dropped_count [2];
    int          first;
    logic [31:0] value;
    logic [31:0] queued [2];
    logic [31:0] dropped [2];
    int          delays [7];

    reg_write_value(REG_T_RFC, 32'd0);
    reg_write_value(REG_SLACK, 32'd60);
    reg_write_value(REG_TIMEOUT, 32'd600);
    set_checking(1'b1);
    index_reserved[99] = 1'b1;
    traffic_write_percent = 30;
    traffic_spread = 8;
    read_rate_quarters = 1;
    request_rate_quarters = 2;

    mask_round(32'h0, 0);
    for (int kind = KIND_DATA_MISMATCH; kind <= KIND_STORE_CORRUPT; kind++)
      mask_round(32'h1 << kind, kind);
    mask_round(32'h0000_0001, 10);
    mask_round(32'hFFFF_FFFF, 11);

    phase("A flood of LATE responses with LATE unmasked: the port cannot keep up and records are dropped");
    write_mask(32'h0);
    u_model.allow_drops = 1'b1;
    read_record_counters(queued[0], dropped[0]);
    first = records_so_far();
    traffic_policy = RESPOND_HI;
    traffic_spread = 1;
    read_rate_quarters = 2;
    request_rate_quarters = 3;
    traffic_on = 1'b1;
    wait_cycles(600);
    traffic_on = 1'b0;
    settle();
    unexpected_cmp();
    wait_cycles(40);
    read_record_counters(queued[1], dropped[1]);
    if (dropped[1] == dropped[0])
      fail("an unmasked flood of LATE responses dropped no record");
    check_queued("unmasked LATE flood", queued, dropped, records_so_far() - first);
    u_model.check_drop_accounting(dropped[1], 1'b1);
    $display("unmasked LATE flood: %0d records received, RECORDS_DROPPED +%0d", records_so_far() - first,
             dropped[1] - dropped[0]);
    u_model.allow_drops = 1'b0;

    phase("The same flood with LATE masked: every other record arrives, and nothing is dropped");
    write_mask(32'h0000_0008);
    read_record_counters(queued[0], dropped[0]);
    first = records_so_far();
    for (int k = 0; k < 16; k++)
      baseline[k] = kind_count(k);
    traffic_on = 1'b1;
    wait_cycles(60);
    for (int round = 0; round < 4; round++) begin
      int tag;
      unexpected_cmp();
      wait_cycles(30);
      traffic_read(RESPOND_LO, -4, '0, id);
      wait_cycles(30);
      traffic_read(RESPOND_WINDOW, 8, byte_mask(round + 1), id);
      wait_cycles(30);
      reserve_tag(tag);
      void'(issue(1'b0, tag, directed_line(90, 500 + 2 * round), '0, RESPOND_NONE, 0, '0, 0));
      void'(issue(1'b0, tag, directed_line(91, 501 + 2 * round), '0, RESPOND_WINDOW, 8, '0, 0));
      unreserve_tag(tag);
      wait_cycles(30);
    end
    traffic_on = 1'b0;
    settle();
    read_record_counters(queued[1], dropped[1]);
    if (dropped[1] != dropped[0])
      fail($sformatf("a LATE flood with LATE masked: RECORDS_DROPPED rose by %0d", dropped[1] - dropped[0]));
    check_queued("masked LATE flood", queued, dropped, records_so_far() - first);
    for (int k = received_index(first); k < u_model.received_log.size(); k++)
      if (k >= 0 && record_dropped(u_model.received_log[k]) != 0)
        fail($sformatf("a LATE flood with LATE masked: %s", record_text(u_model.received_log[k])));
    require_kind(KIND_LATE, baseline[KIND_LATE], 0, "LATE flood with LATE masked");
    require_kind(KIND_UNEXPECTED_TAG, baseline[KIND_UNEXPECTED_TAG], 4, "LATE flood with LATE masked");
    require_kind(KIND_EARLY, baseline[KIND_EARLY], 4, "LATE flood with LATE masked");
    require_kind(KIND_DATA_MISMATCH, baseline[KIND_DATA_MISMATCH], 4, "LATE flood with LATE masked");
    require_kind(KIND_DUPLICATE_TAG, baseline[KIND_DUPLICATE_TAG], 4, "LATE flood with LATE masked");
    $display("masked LATE flood: %0d records received, RECORDS_QUEUED +%0d, RECORDS_DROPPED +%0d",
             records_so_far() - first, queued[1] - queued[0], dropped[1] - dropped[0]);
    traffic_policy = RESPOND_WINDOW;
    traffic_spread = 8;
    read_rate_quarters = 1;
    request_rate_quarters = 2;

    // The record that carries a count of drops comes long after res_ready was low
    phase("Records due at a full holding register while res_ready is low, with LATE unmasked and then masked");
    u_model.allow_drops = 1'b1;
    full_hold_burst(32'h0, 0, received[0], dropped_count[0]);
    full_hold_burst(32'h0000_0008, 1, received[1], dropped_count[1]);
    if (received[0] != 1 || dropped_count[0] != 19)
      fail($sformatf("twenty records at a held port: %0d received and %0d dropped, not 1 and 19", received[0],
                     dropped_count[0]));
    if (received[1] != 1 || dropped_count[1] != 9)
      fail($sformatf("ten records and ten masked ones at a held port: %0d received and %0d dropped, not 1 and 9",
                     received[1], dropped_count[1]));

    u_model.allow_drops = 1'b0;

    phase("RECORD_MASK moved between LATE and UNEXPECTED_TAG while one of them is due in every cycle");
    for (int trial = 0; trial < 4; trial++) begin
      mask_switch_in_stream(32'h0000_0008, 32'h0000_0010, trial);
      mask_switch_in_stream(32'h0000_0010, 32'h0000_0008, trial);
    end

    phase("RECORD_MASK written while records wait at the port and in the queue with res_ready low");
    u_model.allow_drops = 1'b1;
    delays = '{2, 4, 6, 8, 10, 12, 70};
    foreach (delays[k]) begin
      mask_write_while_waiting(32'h0000_0200, delays[k], received[0], dropped_count[0]);
      mask_write_while_waiting(32'h0000_0010, delays[k], received[1], dropped_count[1]);
      $display("res_ready high %0d cycles after the write starts: %0d received and %0d dropped with STORE_CORRUPT masked, %0d and %0d with UNEXPECTED_TAG masked",
               delays[k], received[0], dropped_count[0], received[1], dropped_count[1]);
      if (received[0] < 1)
        fail("the record waiting at the port was lost");
      if (received[1] != received[0] || dropped_count[1] != dropped_count[0])
        fail($sformatf("records written before RECORD_MASK masked their kind: %0d received and %0d dropped, not %0d and %0d",
                       received[1], dropped_count[1], received[0], dropped_count[0]));
    end

    u_model.allow_drops = 1'b0;

    phase("cfg reset alone in mid-traffic clears RECORD_MASK, and a read in the first cfg_clk cycle after it gives 0");
    write_mask(32'h0000_0014);
    traffic_write_percent = 0;
    traffic_on = 1'b1;
    wait_cycles(100);
    for (int k = 0; k < 16; k++)
      baseline[k] = kind_count(k);
    unexpected_cmp();
    traffic_read(RESPOND_LO, -4, '0, id);
    wait_cycles(200);
    require_kind(KIND_UNEXPECTED_TAG, baseline[KIND_UNEXPECTED_TAG], 0, "UNEXPECTED_TAG masked before a cfg reset");
    require_kind(KIND_EARLY, baseline[KIND_EARLY], 0, "EARLY masked before a cfg reset");
    cfg_reset(5);
    reg_access(1'b0, REG_RECORD_MASK, '0, value, 1'b1);
    if (value != 32'h0)
      fail($sformatf("RECORD_MASK reads 0x%08h in the first cycle after a cfg reset", value));
    read_all_settings();
    reg_write_value(REG_T_RFC, 32'd0);
    reg_write_value(REG_SLACK, 32'd60);
    reg_write_value(REG_TIMEOUT, 32'd600);
    set_checking(1'b1);
    wait_cycles(200);
    unexpected_cmp();
    traffic_read(RESPOND_LO, -4, '0, id);
    wait_cycles(200);
    require_kind(KIND_UNEXPECTED_TAG, baseline[KIND_UNEXPECTED_TAG], 1, "UNEXPECTED_TAG after a cfg reset");
    require_kind(KIND_EARLY, baseline[KIND_EARLY], 1, "EARLY after a cfg reset");
    traffic_on = 1'b0;
    settle();

    phase("core reset alone in mid-traffic leaves RECORD_MASK, and a read in the first cfg_clk cycle after it gives it back");
    write_mask(32'h0000_0014);
    traffic_on = 1'b1;
    wait_cycles(150);
    traffic_on = 1'b0;
    core_reset(6);
    reg_access(1'b0, REG_RECORD_MASK, '0, value, 1'b1);
    if (value != 32'h0000_0014)
      fail($sformatf("RECORD_MASK reads 0x%08h in the first cycle after a core reset", value));
    traffic_on = 1'b1;
    set_checking(1'b1);
    wait_cycles(100);
    for (int k = 0; k < 16; k++)
      baseline[k] = kind_count(k);
    unexpected_cmp();
    traffic_read(RESPOND_LO, -4, '0, id);
    traffic_read(RESPOND_HI, 2, '0, id);
    wait_kind(KIND_LATE, baseline[KIND_LATE], 1000);
    wait_cycles(40);
    require_kind(KIND_UNEXPECTED_TAG, baseline[KIND_UNEXPECTED_TAG], 0, "UNEXPECTED_TAG masked after a core reset");
    require_kind(KIND_EARLY, baseline[KIND_EARLY], 0, "EARLY masked after a core reset");
    require_kind(KIND_LATE, baseline[KIND_LATE], 1, "LATE after a core reset");

    phase("cap reset alone in mid-traffic leaves RECORD_MASK");
    cap_reset(20);
    reg_access(1'b0, REG_RECORD_MASK, '0, value, 1'b1);
    if (value != 32'h0000_0014)
      fail($sformatf("RECORD_MASK reads 0x%08h after a cap reset", value));
    wait_cycles(20);
    for (int k = 0; k < 16; k++)
      baseline[k] = kind_count(k);
    unexpected_cmp();
    traffic_read(RESPOND_LO, -4, '0, id);
    traffic_read(RESPOND_HI, 2, '0, id);
    wait_kind(KIND_LATE, baseline[KIND_LATE], 1000);
    wait_cycles(40);
    require_kind(KIND_UNEXPECTED_TAG, baseline[KIND_UNEXPECTED_TAG], 0, "UNEXPECTED_TAG masked after a cap reset");
    require_kind(KIND_EARLY, baseline[KIND_EARLY], 0, "EARLY masked after a cap reset");
    require_kind(KIND_LATE, baseline[KIND_LATE], 1, "LATE after a cap reset");
    traffic_on = 1'b0;
    drain();
    write_mask(32'h0);
    read_counters();
  endtask

  // Stop on first failure

  // Sequence number of the flit sampled in each cycle, by direction
  bit     flit_seq_watch = 1'b0;
  int     m2s_seq [longint];
  int     s2m_seq [longint];

  always @(negedge core_clk)
    if (flit_seq_watch && u_model.core_active) begin
      if (m2s_valid === 1'b1)
        m2s_seq[now()] = int'((u_model.flits[0] - 1) & 32'hFFFF);
      if (s2m_valid === 1'b1)
        s2m_seq[now()] = int'((u_model.flits[1] - 1) & 32'hFFFF);
    end

  function automatic int seq_at(bit dir, longint at);
    if (!dir)
      return m2s_seq.exists(at) ? m2s_seq[at] : -1;
    return s2m_seq.exists(at) ? s2m_seq[at] : -1;
  endfunction

  // Index in the received log of a record of this kind, direction and seq since the given count, or -1
  function automatic int find_received(int count, int kind, bit dir, int seq);
    for (int k = received_index(count); k < u_model.received_log.size(); k++)
      if (k >= 0 && record_kind(u_model.received_log[k]) == kind && record_dir(u_model.received_log[k]) == dir &&
          record_seq(u_model.received_log[k]) == seq)
        return k;
    return -1;
  endfunction

  // A record of the flit sampled in the given cycle must have arrived, or must not
  function automatic void require_record(int count, int kind, bit dir, longint flit_cycle, bit written, string where);
    int seq;
    seq = seq_at(dir, flit_cycle);
    if (seq < 0)
      fail($sformatf("%s: no %s flit was sampled in cycle %0d", where, dir ? "S2M" : "M2S", flit_cycle));
    else if (written && find_received(count, kind, dir, seq) < 0)
      fail($sformatf("%s: no %s record for the %s flit of cycle %0d (seq %0d)", where, kind_name(kind),
                     dir ? "S2M" : "M2S", flit_cycle, seq));
    else if (!written && find_received(count, kind, dir, seq) >= 0)
      fail($sformatf("%s: a %s record for the %s flit of cycle %0d (seq %0d), due after CHECK_EN cleared", where,
                     kind_name(kind), dir ? "S2M" : "M2S", flit_cycle, seq));
  endfunction

  // A flit with a bad CRC, sampled in the given cycle. The sender builds each flit at the falling edge
  // before it, and a fault armed now lands on the flit after the one already built.
  task automatic bad_flit_at(cte_link_sender sender, longint at);
    int fault_count;
    if (now() > at - 2)
      fail($sformatf("bench: a bad %s flit for cycle %0d is asked for too late", sender.name, at));
    wait_until(at - 2);
    fault_count = sender.faults_done;
    sender.arm_fault(FAULT_CRC, ON_NEXT);
    wait_fault(sender, fault_count);
  endtask

  // A MemRd whose MemData, with wrong data, has its header in cycle at - 1 and its fourth chunk in
  // cycle at. The read's bank must have no timer running, so that its window opens at once.
  task automatic mismatch_completing_at(input int index, input int variant, input longint at, output int id);
    int tag;
    line_addr_t addr;
    addr = directed_line(index, variant);
    reserve_tag(tag);
    id = issue(1'b0, tag, addr, '0, RESPOND_MANUAL, 0, '0, at - 4);
    unreserve_tag(tag);
    void'(send_response(OP_MEM_DATA, tag, flip_bytes(memory_line(addr), byte_mask(3, 40)), at - 1));
  endtask

  task automatic read_record_totals(output logic [31:0] totals [2]);
    reg_read_value(REG_RECORDS_QUEUED, totals[0]);
    reg_read_value(REG_RECORDS_DROPPED, totals[1]);
  endtask

  // Flit n carries the fourth chunk of a MemData with wrong data and flit n + 1 has a bad CRC, so the
  // CRC_ERROR (age 1) is due three cycles before the DATA_MISMATCH (age 5). Probes from another source
  // are due in the last cycle before the clear and in the first one after it.
  task automatic stop_after_two_failures(int round);
    int          id;
    int          first;
    int          crc_index;
    int          mismatch_index;
    longint      n;
    longint      t;
    logic [31:0] totals [2][2];

    read_record_totals(totals[0]);
    first = records_so_far();
    n = now() + 20;
    mismatch_completing_at(32 + round, 610, n, id);
    bad_flit_at(s2m_sender, n + 1);
    t = n + 2;
    if (round == 0) begin
      bad_flit_at(m2s_sender, t + STOP_DELAY - 2);
      bad_flit_at(m2s_sender, t + STOP_DELAY - 1);
    end else begin
      // Unexpected Cmps, age 3, due in cycles t + 5 and t + 6
      int tag;
      reserve_tag(tag);
      void'(send_response(OP_CMP, tag, '0, t + STOP_DELAY - 4));
      void'(send_response(OP_CMP, tag, '0, t + STOP_DELAY - 3));
      unreserve_tag(tag);
    end
    settle();
    if (requests[id].sent != n - 4)
      fail($sformatf("bench: the read for the mismatch went at cycle %0d, not %0d", requests[id].sent, n - 4));

    require_record(first, KIND_CRC_ERROR, 1'b1, n + 1, 1'b1, "G1 trigger");
    require_record(first, KIND_DATA_MISMATCH, 1'b1, n, 1'b1, "G1 earlier flit");
    if (round == 0) begin
      require_record(first, KIND_CRC_ERROR, 1'b0, t + STOP_DELAY - 2, 1'b1, "G1 record due in cycle t + 5");
      require_record(first, KIND_CRC_ERROR, 1'b0, t + STOP_DELAY - 1, 1'b0, "G1 record due in cycle t + 6");
    end else begin
      require_record(first, KIND_UNEXPECTED_TAG, 1'b1, t + STOP_DELAY - 4, 1'b1, "G1 record due in cycle t + 5");
      require_record(first, KIND_UNEXPECTED_TAG, 1'b1, t + STOP_DELAY - 3, 1'b0, "G1 record due in cycle t + 6");
    end
    crc_index = find_received(first, KIND_CRC_ERROR, 1'b1, seq_at(1'b1, n + 1));
    mismatch_index = find_received(first, KIND_DATA_MISMATCH, 1'b1, seq_at(1'b1, n));
    if (crc_index >= 0 && mismatch_index >= 0 && crc_index > mismatch_index)
      fail("G1: the DATA_MISMATCH left before the CRC_ERROR that was due three cycles earlier");
    expect_control(32'h2, "after a stop");
    read_record_totals(totals[1]);
    if (totals[1][1] != totals[0][1])
      fail($sformatf("G1: RECORDS_DROPPED rose by %0d", totals[1][1] - totals[0][1]));
    if (totals[1][0] - totals[0][0] != records_so_far() - first)
      fail($sformatf("G1: RECORDS_QUEUED rose by %0d for %0d records", totals[1][0] - totals[0][0],
                     records_so_far() - first));
  endtask

  // With TIMEOUT = 2 a tick comes every cycle, so a read that nothing answers is reported exactly
  // 7 cycles after its header. A second read is answered with wrong data whose fourth chunk comes in
  // the cycle of that report.
  task automatic stop_by_timeout();
    int          withheld;
    int          answered;
    int          tag;
    int          first;
    int          timeout_index;
    longint      r;
    longint      t;

    reg_write_value(REG_TIMEOUT, 32'd2);
    first = records_so_far();
    r = now() + 20;
    t = r + 7;
    reserve_tag(tag);
    withheld = issue(1'b0, tag, directed_line(36, 620), '0, RESPOND_NONE, 0, '0, r);
    mismatch_completing_at(37, 620, t, answered);
    bad_flit_at(m2s_sender, t + STOP_DELAY - 2);
    bad_flit_at(m2s_sender, t + STOP_DELAY - 1);
    settle();
    unreserve_tag(tag);
    if (requests[withheld].sent != r || requests[answered].sent != t - 4)
      fail($sformatf("bench: the reads went at cycles %0d and %0d, not %0d and %0d", requests[withheld].sent,
                     requests[answered].sent, r, t - 4));

    timeout_index = -1;
    for (int k = received_index(first); k < u_model.received_log.size(); k++)
      if (k >= 0 && record_kind(u_model.received_log[k]) == KIND_TIMEOUT && record_tag(u_model.received_log[k]) == tag)
        timeout_index = k;
    if (timeout_index < 0)
      fail("TIMEOUT trigger: no TIMEOUT record");
    else if (record_seq(u_model.received_log[timeout_index]) != seq_at(1'b1, t))
      fail($sformatf("TIMEOUT trigger: seq %0d, but %0d S2M flits were taken before cycle %0d",
                     record_seq(u_model.received_log[timeout_index]), seq_at(1'b1, t), t));
    require_record(first, KIND_DATA_MISMATCH, 1'b1, t, 1'b1, "TIMEOUT trigger, S2M flit of the report's cycle");
    require_record(first, KIND_CRC_ERROR, 1'b0, t + STOP_DELAY - 2, 1'b1, "TIMEOUT trigger, record due in cycle t + 5");
    require_record(first, KIND_CRC_ERROR, 1'b0, t + STOP_DELAY - 1, 1'b0, "TIMEOUT trigger, record due in cycle t + 6");
    expect_control(32'h2, "after a stop by TIMEOUT");
    reg_write_value(REG_TIMEOUT, 32'd600);
  endtask

  // Unexpected Cmps of one tag in every cycle, due from cycle t on, while a CONTROL write is under way.
  // Records are dropped at this rate, so the count written is what leaves plus what RECORDS_DROPPED
  // adds. It gives the write's cycle w whenever w falls in the stop's window, and reg_rdata, CHECK_EN
  // as it stood in cycle w, tells t + 5 from t + 6. The request goes up at a falling cfg_clk edge, 10 or
  // 11 core cycles after the one at which the stream is planned, so t - s is lead or lead - 1.
  localparam int WINDOW_STREAM = 16;

  int          window_seen [4][int];
  logic [31:0] window_totals [2];
  int          write_delays [$];

  task automatic control_write_in_window(input logic [31:0] value, input int lead, input int shift, output int offset);
    int          tag;
    int          first;
    int          written;
    bit          known;
    longint      t;
    longint      s;
    longint      a;
    logic [31:0] previous;
    logic [31:0] totals [2][2];

    write_control_settled(32'h3);
    totals[0] = window_totals;
    first = records_so_far();
    reserve_tag(tag);
    wait_cycles(shift);
    @(negedge cfg_clk);
    t = now() + 10 + lead;
    for (int k = 0; k < WINDOW_STREAM; k++)
      void'(send_response(OP_CMP, tag, '0, t - 3 + k));
    @(negedge cfg_clk);
    s = now();
    reg_access(1'b1, REG_CONTROL, value, previous, 1'b1);
    a = now();
    wait_until(t + WINDOW_STREAM + 20);
    settle();
    unreserve_tag(tag);
    read_record_totals(totals[1]);
    window_totals = totals[1];
    written = records_so_far() - first + int'(totals[1][1] - totals[0][1]);

    // The cycle of the write, where the count and the read value give it: -1 for a cycle before t,
    // 0 to 5 for t to t + 5, 6 for t + 6 or later, and -2 for any cycle up to t + 5
    case (value)
      32'h3: begin
        if (!previous[CONTROL_CHECK_EN]) begin
          offset = 6;
          known = written >= 6 && written <= 12;
        end else begin
          offset = written == 6 ? -1 : written - 7;
          known = offset >= -1 && offset <= 5;
        end
      end
      32'h1: begin
        offset = previous[CONTROL_CHECK_EN] ? -2 : 6;
        known = previous[CONTROL_CHECK_EN] ? written == WINDOW_STREAM : written >= 6 && written < WINDOW_STREAM;
      end
      default: begin
        if (!previous[CONTROL_CHECK_EN]) begin
          offset = 6;
          known = written == 6;
        end else begin
          offset = written - 1;
          known = offset >= -1 && offset <= 5;
        end
      end
    endcase
    if (!known)
      fail($sformatf("CONTROL 0x%0h written from cycle %0d to %0d, stream due from %0d: %0d records written with CHECK_EN %0d before the write fit no cycle of the write",
                     value, s, a, t, written, previous[CONTROL_CHECK_EN]));
    else if ((offset == -1 && t - 1 <= s) || (offset >= 0 && offset <= 5 && (t + offset <= s || t + offset > a)) ||
             (offset == 6 && t + 6 > a))
      fail($sformatf("CONTROL 0x%0h: %0d records written with CHECK_EN %0d before the write put it at t + %0d, outside its access from cycle %0d to %0d (t = %0d)",
                     value, written, previous[CONTROL_CHECK_EN], offset, s, a, t));
    $display("CONTROL 0x%0h written from cycle %0d to %0d, stream due from %0d: %0d written, 0x%0h before, write at t %s",
             value, s, a, t, written, previous,
             offset == -2 ? "+ 5 or before" : offset == -1 ? "- 1 or before" : offset == 6 ? "+ 6 or later" : $sformatf("+ %0d", offset));
    window_seen[value[1:0]][offset] = 1;
    if (offset >= 0 && offset <= 5)
      write_delays.push_back(int'(t + offset - s));
  endtask

  // A CONTROL write whose stop, if any, has acted, and no record still on its way
  task automatic write_control_settled(logic [31:0] value);
    reg_write_value(REG_CONTROL, value);
    wait_cycles(20);
  endtask

  task automatic test_stop_on_fail();
    int          offset;
    int          delay;
    int          landed;
    logic [31:0] window_values [4];

    restore_stop_settings();
    flit_seq_watch = 1'b1;

    phase("Stop: a DATA_MISMATCH of flit n, then a CRC_ERROR of flit n + 1 that triggers the stop (G1)");
    for (int round = 0; round < 2; round++) begin
      write_control_settled(32'h3);
      stop_after_two_failures(round);
    end

    phase("Stop: a TIMEOUT triggers, and the mismatch of the S2M flit of its cycle is written");
    drain();
    write_control_settled(32'h3);
    stop_by_timeout();

    phase("Stop: records of five sources due in one cycle trigger one stop");
    write_control_settled(32'h3);
    stop_by_burst(1'b0);

    phase("Stop: a burst from every source, the trigger among them");
    drain();
    write_control_settled(32'h3);
    u_model.allow_drops = 1'b1;
    stop_by_burst(1'b1);

    phase("Stop: a CONTROL write of 3, 1, 0 and 2 in each cycle around the stop's window (G3)");
    window_values = '{32'h3, 32'h1, 32'h0, 32'h2};
    read_record_totals(window_totals);
    // The write acts a whole number of core cycles after the request, which depends on where the falling
    // cfg_clk edge lies in its core cycle, so a second pass moves that edge by a few core cycles
    for (int lead = -1; lead <= 12; lead++)
      foreach (window_values[k])
        control_write_in_window(window_values[k], lead, 0, offset);
    for (int lead = 3; lead <= 10; lead++)
      for (int k = 0; k < 3; k++)
        control_write_in_window(window_values[k], lead, 5, offset);
    for (int w = -1; w <= 6; w++)
      if (!window_seen[3].exists(w) || !window_seen[0].exists(w))
        fail($sformatf("no CONTROL write of 3 and of 0 was seen in cycle t %s %0d", w < 0 ? "-" : "+", w < 0 ? -w : w));
    if (!window_seen[1].exists(-2) || !window_seen[1].exists(6))
      fail("no CONTROL write of 1 was seen on each side of the clear");
    write_delays.sort();
    delay = write_delays.size() > 0 ? write_delays[write_delays.size() / 2] : 10;
    $display("CONTROL writes act %0d to %0d cycles after reg_req rises",
             write_delays.size() > 0 ? write_delays[0] : -1, write_delays.size() > 0 ? write_delays[$] : -1);

    phase("Stop: a RECORD_MASK write in the window leaves the stop");
    landed = 0;
    for (int lead = 2; lead <= 10; lead += 2) begin
      mask_write_in_window(lead, offset);
      if (offset >= 0 && offset <= 5)
        landed++;
    end
    if (landed == 0)
      fail("no RECORD_MASK write landed in the window");
    u_model.allow_drops = 1'b0;

    test_stop_masks();

    phase("Stop: res_ready low through the window; the dropped field across the stop (G4, G5)");
    u_model.allow_drops = 1'b1;
    stop_with_port_stalled();

    phase("Stop: the first record of the armed block is due at a full holding register");
    stop_at_full_holding_register(delay + 4);
    u_model.allow_drops = 1'b0;

    test_stop_resets();
    flit_seq_watch = 1'b0;
    m2s_seq.delete();
    s2m_seq.delete();
    write_control_settled(32'h1);
  endtask

  // Five sources with records due in one cycle t (M2S and S2M CRC_ERROR, UNEXPECTED_TAG, DUPLICATE_TAG and
  // DATA_MISMATCH), and with every_source also a TIMEOUT reported in cycle t. With TIMEOUT = 2 every
  // request that is not answered within four cycles times out, so the duplicate's own TIMEOUT is due in
  // cycle t + 4, inside the window.
  task automatic stop_by_burst(bit every_source);
    int          first;
    int          written;
    int          tag;
    int          other_tag;
    int          older;
    int          withheld;
    int          answered;
    int          withheld_tag;
    longint      f;
    longint      t;
    logic [31:0] totals [2][2];

    if (every_source)
      reg_write_value(REG_TIMEOUT, 32'd2);
    read_record_totals(totals[0]);
    first = records_so_far();
    f = now() + 24;
    t = f + 1;
    reserve_tag(tag);
    reserve_tag(other_tag);
    // The duplicate comes more than three cycles before the older request could be reported
    older = issue(1'b0, tag, directed_line(40, 630 + every_source), '0, RESPOND_NONE, 0, '0, f - 5);
    if (every_source) begin
      reserve_tag(withheld_tag);
      withheld = issue(1'b0, withheld_tag, directed_line(41, 630 + every_source), '0, RESPOND_NONE, 0, '0, t - 7);
    end
    mismatch_completing_at(42, 630 + every_source, f - 4, answered);
    void'(issue(1'b0, tag, directed_line(43, 630 + every_source), '0, every_source ? RESPOND_NONE : RESPOND_WINDOW, 8,
                '0, f - 2));
    void'(send_response(OP_CMP, other_tag, '0, f - 2));
    fork
      bad_flit_at(m2s_sender, f);
      bad_flit_at(s2m_sender, f);
    join
    bad_flit_at(m2s_sender, t + STOP_DELAY - 2);
    bad_flit_at(m2s_sender, t + STOP_DELAY - 1);
    if (every_source)
      drain();
    settle();
    unreserve_tag(tag);
    unreserve_tag(other_tag);
    if (every_source)
      unreserve_tag(withheld_tag);
    read_record_totals(totals[1]);
    if (requests[older].sent != f - 5)
      fail($sformatf("bench: the older request went at cycle %0d, not %0d", requests[older].sent, f - 5));

    written = records_so_far() - first + int'(totals[1][1] - totals[0][1]);
    $display("%s due in cycle %0d: %0d records received, RECORDS_QUEUED +%0d, RECORDS_DROPPED +%0d",
             every_source ? "a burst from every source" : "five sources", t, records_so_far() - first,
             totals[1][0] - totals[0][0], totals[1][1] - totals[0][1]);
    // The five or six due in cycle t, the probe due in t + 5, and the duplicate's TIMEOUT in t + 4
    if (written != (every_source ? 8 : 6))
      fail($sformatf("%0d records written (received or dropped) for %0d due before the clear", written,
                     every_source ? 8 : 6));
    require_record(first, KIND_CRC_ERROR, 1'b0, t + STOP_DELAY - 1, 1'b0, "burst, record due in cycle t + 6");
    expect_control(32'h2, "after a burst");
    if (every_source)
      reg_write_value(REG_TIMEOUT, 32'd600);
  endtask

  // A RECORD_MASK write in the window leaves the stop. Unexpected Cmps are due in every cycle from t to
  // t + 5, and the write masks their kind, so the count written gives its cycle; a CRC_ERROR due in
  // cycle t + 8 must then not be written.
  task automatic mask_write_in_window(input int lead, output int offset);
    int          tag;
    int          first;
    int          before_kind;
    int          written;
    longint      t;
    longint      s;
    longint      a;
    logic [31:0] unused;
    logic [31:0] totals [2][2];

    write_control_settled(32'h3);
    read_record_totals(totals[0]);
    first = records_so_far();
    before_kind = kind_count(KIND_UNEXPECTED_TAG);
    reserve_tag(tag);
    @(negedge cfg_clk);
    t = now() + 10 + lead;
    for (int k = 0; k < STOP_DELAY; k++)
      void'(send_response(OP_CMP, tag, '0, t - 3 + k));
    @(negedge cfg_clk);
    s = now();
    fork
      reg_access(1'b1, REG_RECORD_MASK, 32'h0000_0010, unused, 1'b1);
      bad_flit_at(m2s_sender, t + 7);
    join
    a = now();
    wait_until(t + 40);
    settle();
    unreserve_tag(tag);
    read_record_totals(totals[1]);
    written = kind_count(KIND_UNEXPECTED_TAG) - before_kind + int'(totals[1][1] - totals[0][1]);
    offset = written - 1;
    if ((written == 0 && t - 1 <= s) || (written > 0 && written < STOP_DELAY && (t + offset <= s || t + offset > a)) ||
        (written == STOP_DELAY && t + offset > a))
      fail($sformatf("RECORD_MASK written from cycle %0d to %0d: %0d of the unexpected Cmps due from %0d written",
                     s, a, written, t));
    // Written before t, the mask leaves no trigger but the CRC_ERROR itself
    require_record(first, KIND_CRC_ERROR, 1'b0, t + 7, written == 0, "RECORD_MASK written in the window");
    expect_control(32'h2, "after a RECORD_MASK write in the window");
    write_mask(32'h0);
    $display("RECORD_MASK written from cycle %0d to %0d, unexpected Cmps due from %0d: %0d written, write at t %s",
             s, a, t, written, offset < 0 ? "- 1 or before" : offset == 5 ? "+ 5 or later" : $sformatf("+ %0d", offset));
  endtask

  task automatic test_stop_masks();
    int          first;
    int          tag;
    longint      c;

    phase("Stop: a masked kind is not written and does not trigger; an unmasked one then does");
    write_mask(32'h0000_0010);
    write_control_settled(32'h3);
    first = records_so_far();
    reserve_tag(tag);
    c = now() + 20;
    void'(send_response(OP_CMP, tag, '0, c));
    unreserve_tag(tag);
    bad_flit_at(m2s_sender, c + 10);
    bad_flit_at(m2s_sender, c + 10 + STOP_DELAY - 1);
    bad_flit_at(m2s_sender, c + 10 + STOP_DELAY);
    settle();
    if (find_received(first, KIND_UNEXPECTED_TAG, 1'b1, seq_at(1'b1, c)) >= 0)
      fail("a record of a masked kind was written while the block was armed");
    require_record(first, KIND_CRC_ERROR, 1'b0, c + 10, 1'b1, "first unmasked record");
    require_record(first, KIND_CRC_ERROR, 1'b0, c + 10 + STOP_DELAY - 1, 1'b1, "masked trigger, record due in t + 5");
    require_record(first, KIND_CRC_ERROR, 1'b0, c + 10 + STOP_DELAY, 1'b0, "masked trigger, record due in t + 6");
    expect_control(32'h2, "after an unmasked trigger");
    write_mask(32'h0);

    phase("Stop: STOP_ON_FAIL alone writes nothing and stops nothing");
    write_control_settled(32'h2);
    first = records_so_far();
    c = now() + 10;
    bad_flit_at(m2s_sender, c);
    bad_flit_at(m2s_sender, c + 20);
    settle();
    if (records_so_far() != first)
      fail($sformatf("%0d records written with CHECK_EN at 0", records_so_far() - first));
    expect_control(32'h2, "STOP_ON_FAIL with CHECK_EN at 0");
    write_control_settled(32'h3);
    first = records_so_far();
    c = now() + 10;
    bad_flit_at(m2s_sender, c);
    bad_flit_at(m2s_sender, c + STOP_DELAY);
    settle();
    require_record(first, KIND_CRC_ERROR, 1'b0, c, 1'b1, "first record once armed");
    require_record(first, KIND_CRC_ERROR, 1'b0, c + STOP_DELAY, 1'b0, "record due in t + 6 once armed");
    expect_control(32'h2, "after the first record once armed");
  endtask

  // The first record after the arming write finds its holding register full: unexpected Cmps come in
  // every cycle through the write while res_ready is low, so the port holds one, the queue four and the
  // holding register one, and the others are dropped. The block stops all the same.
  task automatic stop_at_full_holding_register(int lead);
    int          tag;
    int          first;
    int          written;
    int          stream;
    longint      t;
    longint      s;
    longint      a;
    logic [31:0] unused;
    logic [31:0] totals [2][2];

    write_control_settled(32'h1);
    read_record_totals(totals[0]);
    first = records_so_far();
    ready_mode = 1;
    reserve_tag(tag);
    t = now() + 40;
    stream = 30;
    for (int k = 0; k < stream; k++)
      void'(send_response(OP_CMP, tag, '0, t - 3 + k));
    while (now() < t + 12 - lead)
      @(negedge cfg_clk);
    s = now();
    reg_access(1'b1, REG_CONTROL, 32'h3, unused, 1'b1);
    a = now();
    wait_until(t + stream + 30);
    ready_mode = 0;
    wait_cycles(20);
    settle();
    unreserve_tag(tag);
    read_record_totals(totals[1]);
    written = records_so_far() - first + int'(totals[1][1] - totals[0][1]);
    $display("unexpected Cmps due in cycles %0d to %0d with res_ready low, CONTROL 3 written from %0d to %0d: %0d written, %0d received",
             t, t + stream - 1, s, a, written, records_so_far() - first);
    // Records due up to w + 6 are written, for w between s and a
    if (t + written - 1 < s + STOP_DELAY || t + written - 1 > a + STOP_DELAY || written >= stream)
      fail($sformatf("%0d records written, so the last was due in cycle %0d, not within %0d cycles of the write from %0d to %0d",
                     written, t + written - 1, STOP_DELAY, s, a));
    expect_control(32'h2, "after a trigger at a full holding register");
  endtask

  // The record waiting at the port is never dropped, the trigger that queues behind it is dropped by age,
  // and the first record after the block is armed again carries every drop, those before the stop included
  task automatic stop_with_port_stalled();
    int          tag;
    int          first;
    int          last;
    longint      c;
    longint      t;
    logic [31:0] totals [3][2];

    write_control_settled(32'h1);
    read_record_totals(totals[0]);
    first = records_so_far();
    ready_mode = 1;
    reserve_tag(tag);
    c = now() + 10;
    void'(send_response(OP_CMP, tag, '0, c));
    for (int k = 0; k < 6; k++)
      void'(send_response(OP_CMP, tag, '0, c + 10 + k));
    wait_until(c + 40);
    reg_write_value(REG_CONTROL, 32'h3);
    t = now() + 11;
    bad_flit_at(m2s_sender, t - 1);
    bad_flit_at(m2s_sender, t + STOP_DELAY);
    wait_until(t + 30);
    read_record_totals(totals[1]);
    if (records_so_far() != first)
      fail("a record left while res_ready was low");
    if (totals[1][1] - totals[0][1] != 7)
      fail($sformatf("res_ready low: RECORDS_DROPPED rose by %0d, not 7 (six records and the trigger)",
                     totals[1][1] - totals[0][1]));
    expect_control(32'h2, "after a stop with res_ready low");
    ready_mode = 0;
    wait_cycles(20);
    if (records_so_far() - first != 1 || record_dropped(u_model.received_log[u_model.received_log.size() - 1]) != 0)
      fail("the record that waited at the port did not leave alone with no drops in its dropped field");
    write_control_settled(32'h3);
    last = records_so_far();
    void'(send_response(OP_CMP, tag, '0, now() + 10));
    wait_cycles(40);
    settle();
    unreserve_tag(tag);
    if (records_so_far() - last != 1)
      fail($sformatf("%0d records after the block was armed again, not 1", records_so_far() - last));
    else if (record_dropped(u_model.received_log[u_model.received_log.size() - 1]) != 7)
      fail($sformatf("the first record after the block was armed again reports %0d dropped, not 7",
                     record_dropped(u_model.received_log[u_model.received_log.size() - 1])));
    read_record_totals(totals[2]);
    if (totals[2][1] != totals[1][1])
      fail("RECORDS_DROPPED moved after the stop had settled");
    u_model.check_drop_accounting(totals[2][1], 1'b1);
  endtask

  // Each reset alone in mid-traffic while a stop is pending, and an access in the first cycle after it
  task automatic test_stop_resets();
    int          tag;
    int          first;
    longint      c;
    logic [31:0] value;

    traffic_flip_percent = 0;
    traffic_early_percent = 0;
    traffic_policy = RESPOND_WINDOW;
    traffic_write_percent = 30;

    phase("Stop: core reset alone in mid-traffic during the window clears CHECK_EN and leaves STOP_ON_FAIL");
    write_control_settled(32'h3);
    traffic_on = 1'b1;
    wait_cycles(100);
    reserve_tag(tag);
    c = now() + 10;
    void'(send_response(OP_CMP, tag, '0, c));
    wait_until(c + 5);
    traffic_on = 1'b0;
    core_reset(6);
    reg_access(1'b0, REG_CONTROL, '0, value, 1'b1);
    if (value != 32'h2)
      fail($sformatf("CONTROL reads 0x%08h in the first cycle after a core reset with STOP_ON_FAIL set", value));
    traffic_on = 1'b1;
    wait_cycles(60);
    stop_in_traffic(tag, "after a core reset");

    phase("Stop: cap reset alone in mid-traffic during the window, and CHECK_EN clears all the same");
    write_control_settled(32'h3);
    first = records_so_far();
    c = now() + 20;
    void'(send_response(OP_CMP, tag, '0, c));
    void'(send_response(OP_CMP, tag, '0, c + STOP_DELAY + 1));
    wait_until(c + 3);
    cap_reset(20);
    reg_access(1'b0, REG_CONTROL, '0, value, 1'b1);
    if (value != 32'h2)
      fail($sformatf("CONTROL reads 0x%08h in the first cycle after a cap reset during the window", value));
    wait_cycles(60);
    require_record(first, KIND_UNEXPECTED_TAG, 1'b1, c + STOP_DELAY + 1, 1'b0, "cap reset in the window");
    stop_in_traffic(tag, "after a cap reset");

    phase("Stop: cfg reset alone in mid-traffic during the window clears STOP_ON_FAIL and CHECK_EN");
    traffic_on = 1'b0;
    settle();
    traffic_write_percent = 0;
    traffic_on = 1'b1;
    write_control_settled(32'h3);
    c = now() + 40;
    void'(send_response(OP_CMP, tag, '0, c));
    wait_until(c - 12);
    cfg_reset(3);
    reg_access(1'b0, REG_CONTROL, '0, value, 1'b1);
    if (value != 32'h0)
      fail($sformatf("CONTROL reads 0x%08h in the first cycle after a cfg reset", value));
    traffic_on = 1'b0;
    settle();
    restore_stop_settings();
    traffic_on = 1'b1;
    wait_cycles(60);
    stop_in_traffic(tag, "after a cfg reset");
    traffic_on = 1'b0;
    unreserve_tag(tag);
    drain();
  endtask

  // Armed again in traffic, an unexpected Cmp stops the block and one due six cycles later is not written
  task automatic stop_in_traffic(int tag, string where);
    int     first;
    longint c;
    write_control_settled(32'h3);
    first = records_so_far();
    c = now() + 10;
    void'(send_response(OP_CMP, tag, '0, c));
    void'(send_response(OP_CMP, tag, '0, c + STOP_DELAY));
    wait_until(c + 40);
    require_record(first, KIND_UNEXPECTED_TAG, 1'b1, c, 1'b1, $sformatf("armed again %s", where));
    require_record(first, KIND_UNEXPECTED_TAG, 1'b1, c + STOP_DELAY, 1'b0, $sformatf("armed again %s", where));
    expect_control(32'h2, $sformatf("stop %s", where));
  endtask

  task automatic restore_stop_settings();
    reg_write_value(REG_T_RFC, 32'd0);
    reg_write_value(REG_SLACK, 32'd60);
    reg_write_value(REG_TIMEOUT, 32'd600);
    reg_write_value(REG_BASE_LAT, 32'd0);
    reg_write_value(REG_T_CL, 32'd0);
    reg_write_value(REG_T_RCD, 32'd0);
    reg_write_value(REG_T_RP, 32'd0);
    reg_write_value(REG_T_RAS, 32'd0);
  endtask

  // Tests by name

  task automatic run_test(string name);
    case (name)
      "workload":      test_workload();
      "failures":      test_failures();
      "reset_core":    test_reset_core();
      "reset_cap_cfg": test_reset_cap_cfg();
      "registers":     test_registers();
      "resync":        test_resync();
      "timeout":       test_timeout();
      "overload":      test_overload();
      "dram":          test_dram();
      "store":         test_store();
      "collisions": begin
        test_collisions();
        test_stop_on_fail();
      end
      "stop_on_fail":  test_stop_on_fail();
      "record_mask":   test_record_mask();
      default:         fail($sformatf("no test named %s", name));
    endcase
  endtask

  // Run

  initial begin
    int     seed_value;
    m2s_sender = new("M2S", 64'h9E37_79B9_7F4A_7C15);
    s2m_sender = new("S2M", 64'hBF58_476D_1CE4_E5B9);
    for (int tag = 0; tag < 128; tag++) begin
      tag_owner[tag] = 0;
      tag_reserved[tag] = 1'b0;
      index_reserved[tag] = 1'b0;
    end
    offered[0] = 0;
    offered[1] = 0;
    driven_valid[0] = 1'b0;
    driven_valid[1] = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed_value))
      random_state = random_state ^ (64'(seed_value) * 64'h9E37_79B9_7F4A_7C15);
    foreach (test_name[k])
      random_state = (random_state ^ 64'(test_name[k])) * 64'h100_0000_01B3;
    if (random_state == 0)
      random_state = 64'h1;
    m2s_sender.random_state = next_random(random_state) | 64'h1;
    s2m_sender.random_state = next_random(random_state) | 64'h1;
    plan_rows();
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("test %s, core_clk %0.3f ns", test_name, core_period_ns);

    power_on();
    run_test(test_name);
    finish_run();
  end

  task automatic finish_run();
    int waited;
    waited = 0;
    while (!u_model.idle() && waited < 3000) begin
      @(driver_done);
      waited++;
    end
    if (!u_model.idle()) begin
      fail("records still pending at the end of the run");
      u_model.report_pending();
    end
    if (slipped_responses != 0)
      $display("note: %0d responses left later than planned", slipped_responses);
    if (u_model.accesses_done > 0)
      $display("register accesses: %0d, reg_ack %0d to %0d cfg_clk cycles after reg_req", u_model.accesses_done,
               u_model.access_cycles_min, u_model.access_cycles_max);
    $display("records: %0d received, %0d missing, %0d unexpected, %0d with another detail, largest latency %0d",
             u_model.records_received, u_model.missing_records, u_model.unexpected_records,
             u_model.detail_mismatches, u_model.max_latency);
    if (u_model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", u_model.errors);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #(1.0);
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.1f us in test %s", watchdog_us, test_name);
    u_model.report_pending();
    $finish;
  end

endmodule
