// Reference model of the engine, and scoreboard of its result and register ports

module cte_ref_model
  import cte_tb_pkg::*;
(
  input logic         core_clk,
  input logic         cap_clk,
  input logic         cfg_clk,
  input logic         core_rst_n,
  input logic         cap_rst_n,
  input logic         cfg_rst_n,
  input logic         m2s_valid,
  input logic [543:0] m2s_flit,
  input logic         s2m_valid,
  input logic [543:0] s2m_flit,
  input logic         res_valid,
  input logic [127:0] res_record,
  input logic         res_ready,
  input logic         reg_req,
  input logic         reg_write,
  input logic [7:0]   reg_addr,
  input logic [31:0]  reg_wdata,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata
);

  // A line is compared a few cycles after it completes, and a store write up to this many
  // cycles later may still be seen by that compare.
  localparam int CHECK_DELAY = 10;

  // A received record waits this long for the model to predict it before it counts as unexpected
  localparam int RECEIVE_GRACE = 24;

  localparam int HISTORY = 256;
  localparam int CFG_RESET_REACH = 40;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Reporting

  longint cycle = 0;
  int     errors = 0;
  int     error_limit = 40;
  bit     verbose = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void trace(string text);
    if (verbose)
      $display("cycle %0d: %s", cycle, text);
  endfunction

  // Settings

  logic [31:0] settings [256];

  // CHECK_EN as the model knows it: 0 off, 1 on, 2 changing
  int     check_state = 0;
  int     check_epoch = 0;
  longint check_settle_cycle = NEVER;
  int     check_settle_state = 0;

  // RECORD_MASK as the model knows it. A kind whose bit may be either, while a write is under way
  // or after a cfg reset, is changing, and so is an event that came before its bit settled.
  logic [15:0] mask_changing = '0;
  bit          mask_write_pending = 1'b0;
  longint      mask_settle_cycle = -1;
  longint      mask_settled [16];

  // Requests made while a setting changes get a window that the model cannot know
  bit     settings_write_pending = 1'b0;
  longint settings_fuzzy_until = -1;

  function automatic void settings_defaults();
    for (int addr = 0; addr < 256; addr++)
      settings[addr] = setting_reset_value(8'(addr));
  endfunction

  function automatic int setting(logic [7:0] addr);
    return int'(settings[addr] & setting_mask(addr));
  endfunction

  function automatic int bank_lsb();
    int value;
    value = int'(settings[REG_MAP][4:0]);
    return value > 29 ? 29 : value;
  endfunction

  function automatic int row_lsb();
    int value;
    value = int'(settings[REG_MAP][12:8]);
    return value > 16 ? 16 : value;
  endfunction

  function automatic logic [31:0] seed();
    return settings[REG_SEED];
  endfunction

  function automatic void set_check_state(int state);
    if (state != check_state) begin
      check_state = state;
      check_epoch++;
      trace($sformatf("CHECK_EN state %0d", state));
    end
    check_settle_cycle = NEVER;
  endfunction

  // 0: a record of this kind is not written, 1: it is written, 2: it may be written
  function automatic int kind_gate(int kind, longint flit_cycle);
    if (kind < KIND_DATA_MISMATCH || kind > KIND_STORE_CORRUPT)
      return 1;
    if (mask_changing[kind] || flit_cycle < mask_settled[kind])
      return 2;
    return settings[REG_RECORD_MASK][kind] ? 0 : 1;
  endfunction

  function automatic void settle_mask();
    if (mask_changing == '0 || mask_write_pending || cycle < mask_settle_cycle)
      return;
    for (int kind = 0; kind < 16; kind++)
      if (mask_changing[kind])
        mask_settled[kind] = cycle;
    mask_changing = '0;
    trace($sformatf("RECORD_MASK settled at 0x%03h", settings[REG_RECORD_MASK]));
  endfunction

  function automatic bit dram_settings_differ_from_defaults();
    for (int addr = int'(REG_T_CL); addr <= int'(REG_MAP); addr++)
      if (settings[addr] != setting_reset_value(8'(addr)))
        return 1'b1;
    return 1'b0;
  endfunction

  // Reset tracking

  int     core_low_edges = 0;
  int     core_high_edges = 0;
  int     core_last_low_run = 0;
  bit     core_active = 1'b0;
  bit     core_reset_seen = 1'b0;
  longint core_reset_cycle = 0;

  int     cap_low_edges = 0;
  int     cap_high_edges = 0;
  int     cap_last_low_run = 0;
  bit     cap_in_reset = 1'b0;
  longint cap_release_cycle = -1000;

  bit     cfg_in_reset = 1'b0;
  bit     cfg_reset_seen = 1'b0;
  int     cfg_low_edges = 0;
  int     cfg_high_edges = 0;
  int     cfg_last_low_run = 0;

  bit     port_checks_on = 1'b0;

  function automatic bit core_reset_sure();
    if (core_low_edges >= 6)
      return 1'b1;
    return core_low_edges == 0 && core_last_low_run >= 4 && core_high_edges <= 2;
  endfunction

  function automatic bit cap_reset_sure();
    if (cap_low_edges >= 4)
      return 1'b1;
    return cap_low_edges == 0 && cap_last_low_run >= 4 && cap_high_edges <= 1;
  endfunction

  function automatic bit cap_disturbed();
    return cap_in_reset || cycle < cap_release_cycle + 10;
  endfunction

  // Tags

  typedef struct {
    bit         outstanding;
    bit         is_write;
    line_addr_t addr;
    longint     req_cycle;
    int         lo;
    int         hi;
    int         wait_bus;
    int         wait_act;
    bit         fuzzy;
    bit         expiring;
    longint     expire_low;
    longint     expire_high;
    longint     expire_release;
    longint     reported_by;
    int         timeout_id;
    int         seq;
  } tag_state_t;

  tag_state_t tags [128];

  function automatic void clear_tags();
    for (int tag = 0; tag < 128; tag++) begin
      tags[tag].outstanding = 1'b0;
      tags[tag].expiring = 1'b0;
      tags[tag].timeout_id = 0;
      tags[tag].fuzzy = 1'b0;
    end
  endfunction

  function automatic void set_expiry(int tag, longint start);
    int timeout_value;
    int tick;
    timeout_value = setting(REG_TIMEOUT);
    tick = timeout_value >> 1;
    if (tick == 0)
      tick = 1;
    if (timeout_value == 0) begin
      tags[tag].expire_low = NEVER;
      tags[tag].expire_high = NEVER;
    end else begin
      tags[tag].expire_low = start + 2 * tick + 5;
      tags[tag].expire_high = start + 3 * tick + 4;
    end
  endfunction

  // DRAM model

  bit          bank_open [NUM_BANKS];
  logic [17:0] bank_row [NUM_BANKS];
  int          act_wait [NUM_BANKS];
  int          col_wait [NUM_BANKS];
  int          pre_wait [NUM_BANKS];
  int          bus_wait;
  int          act_spacing;

  function automatic int clamp_countdown(longint value);
    return value > COUNTDOWN_MAX ? COUNTDOWN_MAX : int'(value);
  endfunction

  function automatic int bank_of(line_addr_t addr);
    return int'((addr >> bank_lsb()) & 34'd31) % NUM_BANKS;
  endfunction

  function automatic void dram_clear();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_open[bank] = 1'b0;
      bank_row[bank] = '0;
      act_wait[bank] = 0;
      col_wait[bank] = 0;
      pre_wait[bank] = 0;
    end
    bus_wait = 0;
    act_spacing = 0;
  endfunction

  function automatic void dram_tick();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (act_wait[bank] > 0) act_wait[bank]--;
      if (col_wait[bank] > 0) col_wait[bank]--;
      if (pre_wait[bank] > 0) pre_wait[bank]--;
    end
    if (bus_wait > 0) bus_wait--;
    if (act_spacing > 0) act_spacing--;
  endfunction

  function automatic void dram_request(input line_addr_t addr, input bit is_write, output int lo, output int hi,
                                       output int wait_bus, output int wait_act);
    int          bank;
    logic [17:0] row;
    longint      column_at;
    longint      act_at;
    bit          needs_act;
    longint      width;

    bank = bank_of(addr);
    row = 18'((addr >> row_lsb()) & 34'h3FFFF);
    act_at = 0;

    if (bank_open[bank] && bank_row[bank] == row) begin
      column_at = col_wait[bank];
      needs_act = 1'b0;
    end else if (!bank_open[bank]) begin
      column_at = act_wait[bank] + setting(REG_T_RCD);
      act_at = act_wait[bank];
      needs_act = 1'b1;
    end else begin
      column_at = pre_wait[bank] + setting(REG_T_RP) + setting(REG_T_RCD);
      act_at = pre_wait[bank] + setting(REG_T_RP);
      needs_act = 1'b1;
    end

    lo = int'(setting(REG_BASE_LAT) + column_at + setting(REG_T_CL));
    wait_bus = (!is_write && bus_wait > lo) ? bus_wait - lo : 0;
    wait_act = (needs_act && act_spacing > act_at) ? int'(act_spacing - act_at) : 0;
    width = longint'(setting(REG_SLACK)) + wait_bus + wait_act + setting(REG_T_RFC);
    hi = lo + int'(width > COUNTDOWN_MAX ? COUNTDOWN_MAX : width);

    bank_open[bank] = 1'b1;
    bank_row[bank] = row;
    col_wait[bank] = clamp_countdown(column_at + setting(REG_T_CCD));
    if (needs_act) begin
      act_wait[bank] = clamp_countdown(act_at + setting(REG_T_RAS) + setting(REG_T_RP));
      pre_wait[bank] = clamp_countdown(act_at + setting(REG_T_RAS));
      act_spacing = clamp_countdown((act_spacing > act_at ? act_spacing : act_at) + setting(REG_T_RRD));
    end
    if (!is_write)
      bus_wait = clamp_countdown((bus_wait > lo ? bus_wait : lo) + setting(REG_T_CCD));
    else if (column_at + setting(REG_T_WR) > pre_wait[bank])
      pre_wait[bank] = clamp_countdown(column_at + setting(REG_T_WR));
  endfunction

  // Expected-data store

  typedef struct {
    bit          valid;
    bit          tag_known;
    logic [26:0] tag;
    line_t       data;
    logic [15:0] crc;
  } store_entry_t;

  typedef struct {
    longint       cycle;
    store_entry_t entry;
  } store_event_t;

  store_entry_t store_base [128];
  store_event_t store_events [128][$];

  // Read fault placed in one data SRAM word by the bench
  bit          fault_active = 1'b0;
  int          fault_index = 0;
  int          fault_word = 0;
  logic [63:0] fault_flip = '0;

  function automatic void store_clear_all();
    for (int index = 0; index < 128; index++) begin
      store_base[index].valid = 1'b0;
      store_base[index].tag_known = 1'b0;
      store_base[index].tag = '0;
      store_base[index].data = '0;
      store_base[index].crc = '0;
      store_events[index].delete();
    end
  endfunction

  function automatic store_entry_t store_now(int index);
    if (store_events[index].size() > 0)
      return store_events[index][store_events[index].size() - 1].entry;
    return store_base[index];
  endfunction

  function automatic store_entry_t store_at(int index, longint at);
    store_entry_t entry;
    entry = store_base[index];
    for (int k = 0; k < store_events[index].size(); k++)
      if (store_events[index][k].cycle <= at)
        entry = store_events[index][k].entry;
    return entry;
  endfunction

  function automatic void store_push(int index, store_entry_t entry);
    store_event_t item;
    item.cycle = cycle;
    item.entry = entry;
    store_events[index].push_back(item);
    while (store_events[index].size() > 1 && store_events[index][0].cycle < cycle - 64) begin
      store_base[index] = store_events[index][0].entry;
      void'(store_events[index].pop_front());
    end
  endfunction

  function automatic void store_write(line_addr_t addr, line_t line);
    store_entry_t entry;
    entry.valid = 1'b1;
    entry.tag_known = 1'b1;
    entry.tag = addr[33:7];
    entry.data = line;
    entry.crc = line_crc(line);
    store_push(int'(addr[6:0]), entry);
    trace($sformatf("store write index %0d line 0x%09h", addr[6:0], addr));
  endfunction

  function automatic void store_invalidate();
    for (int index = 0; index < 128; index++) begin
      store_entry_t entry;
      entry = store_now(index);
      if (entry.valid) begin
        entry.valid = 1'b0;
        store_push(index, entry);
      end
    end
  endfunction

  function automatic void set_store_fault(int index, int word, logic [63:0] flip);
    fault_active = 1'b1;
    fault_index = index;
    fault_word = word;
    fault_flip = flip;
  endfunction

  function automatic void clear_store_fault();
    fault_active = 1'b0;
  endfunction

  // Expected records and the result port

  typedef struct {
    int      id;
    int      count;
    record_t record [4];
    record_t mask [4];
    bit      masked_kind [4];
    bit      masked;
    bit      absent_ok;
    bit      may_drop;
    bit      timed;
    longint  flit_cycle;
    longint  deadline;
    longint  void_after;
    int      seq_low;
    int      partner;
    string   what;
    longint  due_low;
    longint  due_high;
    bit      stopped;
    bit      listed;
  } expected_t;

  typedef struct {
    record_t record;
    longint  cycle;
    longint  ready_low;
    bit      prompt;
  } received_t;

  expected_t expected [$];
  received_t unmatched [$];
  int        next_expected_id = 1;

  bit     allow_drops = 1'b0;
  longint last_ready_low = -1000;
  longint last_crowd = -1000;
  longint recent_flits [$];
  int     max_latency = 0;
  int     received_by_kind [16];
  int     expected_by_kind [16];
  int     records_received = 0;
  record_t received_log [$];
  longint  received_cycles [$];
  int     unexpected_records = 0;
  int     missing_records = 0;
  int     detail_mismatches = 0;

  // Drop accounting since the last core reset
  int     missing_dropped = 0;
  int     optional_absent = 0;
  int     dropped_sum = 0;
  bit     saturated_seen = 1'b0;
  bit     drops_possible = 1'b0;

  // Result port state
  bit      port_valid_q = 1'b0;
  bit      port_ready_q = 1'b0;
  record_t port_record_q = '0;

  function automatic expected_t new_expected(string what, longint flit_cycle);
    expected_t item;
    item.id = 0;
    item.count = 0;
    for (int k = 0; k < 4; k++) begin
      item.record[k] = '0;
      item.mask[k] = '0;
      item.masked_kind[k] = 1'b0;
    end
    item.masked = 1'b0;
    item.absent_ok = 1'b0;
    item.may_drop = 1'b0;
    item.timed = 1'b1;
    item.flit_cycle = flit_cycle;
    item.deadline = flit_cycle + LATENCY_LIMIT;
    item.void_after = NEVER;
    item.seq_low = 0;
    item.partner = 0;
    item.what = what;
    item.due_low = -1;
    item.due_high = -1;
    item.stopped = 1'b0;
    item.listed = 1'b0;
    return item;
  endfunction

  function automatic void add_alternative(inout expected_t item, input record_t record, input record_t mask);
    for (int k = 0; k < item.count; k++)
      if (item.record[k] == record && item.mask[k] == mask)
        return;
    if (item.count < 4) begin
      item.record[item.count] = record;
      item.mask[item.count] = mask;
      item.count++;
    end else begin
      // More outcomes than the table holds: the first one is then taken with any detail
      item.mask[0] = item.mask[0] & ~{{58{1'b1}}, 70'd0};
    end
  endfunction

  function automatic string expected_text(expected_t item);
    string text;
    text = "";
    for (int k = 0; k < item.count; k++)
      text = {text, k == 0 ? "" : " or ", record_text(item.record[k])};
    if (item.absent_ok)
      text = {text, " or none"};
    return text;
  endfunction

  // Outcomes of a masked kind stay in the table, so that a record of that kind is caught as soon as
  // it arrives, but are never waited for. An item whose outcomes are all masked is no record at all.
  function automatic void apply_mask(inout expected_t item);
    int written;
    written = 0;
    for (int k = 0; k < item.count; k++) begin
      int gate;
      gate = kind_gate(record_kind(item.record[k]), item.flit_cycle);
      item.masked_kind[k] = gate == 0;
      if (gate == 2)
        item.absent_ok = 1'b1;
      if (gate != 0)
        written++;
    end
    if (written == 0)
      item.masked = 1'b1;
    else if (written < item.count)
      item.absent_ok = 1'b1;
  endfunction

  // Another outcome for an item already waiting, judged by the mask as it stands now
  function automatic void extend_expected(int index, record_t record, record_t mask);
    int place;
    int gate;
    place = expected[index].count;
    add_alternative(expected[index], record, mask);
    if (expected[index].count == place)
      return;
    widen_due(index, cycle + record_age(record_kind(record)), cycle + record_age(record_kind(record)));
    gate = kind_gate(record_kind(record), cycle);
    expected[index].masked_kind[place] = gate == 0;
    if (gate != 1 || expected[index].masked)
      expected[index].absent_ok = 1'b1;
    if (gate != 0 && expected[index].masked) begin
      expected[index].masked = 1'b0;
      written_max++;
    end
  endfunction

  // The first outcome alone remains, and must come unless its kind is masked or changing
  function automatic void keep_first_alternative(int index);
    expected[index].count = 1;
    expected[index].absent_ok = kind_gate(record_kind(expected[index].record[0]), cycle) == 2;
    if (expected[index].masked_kind[0])
      expected[index].masked = 1'b1;
  endfunction

  // A mask bit starts to change: records of that kind that may still be loaded may or may not come.
  // A TIMEOUT is loaded when it is reported, which may be long after its item was made.
  function automatic void start_mask_change(logic [15:0] kinds);
    mask_changing |= kinds;
    foreach (expected[j])
      for (int k = 0; k < expected[j].count; k++) begin
        int kind;
        kind = record_kind(expected[j].record[k]);
        if (kinds[kind] && (kind == KIND_TIMEOUT || expected[j].flit_cycle >= cycle - 16)) begin
          expected[j].absent_ok = 1'b1;
          expected[j].may_drop = 1'b1;
          expected[j].masked_kind[k] = 1'b0;
          if (expected[j].masked) begin
            expected[j].masked = 1'b0;
            written_max++;
          end
        end
      end
    trace($sformatf("RECORD_MASK changing for kinds 0x%04h", kinds));
  endfunction

  // 0: no record is written, 1: it is written, 2: it may be written
  function automatic int record_gate(int epoch_at_event);
    if (!core_active)
      return 0;
    if (check_state == 2 || epoch_at_event != check_epoch)
      return 2;
    return check_state;
  endfunction

  function automatic bit crowded(longint flit_cycle);
    int near;
    near = 0;
    while (recent_flits.size() > 0 && recent_flits[0] < cycle - 64)
      void'(recent_flits.pop_front());
    foreach (recent_flits[k])
      if (recent_flits[k] >= flit_cycle - 6 && recent_flits[k] <= flit_cycle + 6)
        near++;
    recent_flits.push_back(flit_cycle);
    return near >= 2;
  endfunction

  function automatic int add_expected(expected_t item, int epoch_at_event);
    int gate;
    bit sure;
    gate = record_gate(epoch_at_event);
    if (gate == 0 || item.count == 0)
      return 0;
    if (gate == 2)
      item.absent_ok = 1'b1;
    apply_mask(item);
    if (item.due_low < 0)
      set_due(item);
    // Written for sure unless CHECK_EN has been cleared by then, whether or not it reaches the port
    sure = !item.absent_ok;
    if (item.masked) begin
      if (item.deadline < cycle)
        item.deadline = cycle;
      item.id = next_expected_id++;
      trace($sformatf("masked %s", expected_text(item)));
      expected.push_back(item);
      try_match();
      return item.id;
    end
    if (cap_disturbed()) begin
      item.absent_ok = 1'b1;
      item.timed = 1'b0;
      item.may_drop = 1'b1;
      if (item.deadline < cap_release_cycle + 40)
        item.deadline = cap_release_cycle + 40;
    end
    if (last_ready_low >= item.flit_cycle - 2) begin
      item.may_drop = 1'b1;
      if (item.deadline < last_ready_low + LATENCY_LIMIT + 2)
        item.deadline = last_ready_low + LATENCY_LIMIT + 2;
    end
    if (allow_drops)
      item.may_drop = 1'b1;
    // Three records due within a few cycles of each other cannot all leave in time at one per cap_clk cycle
    if (crowded(item.flit_cycle)) begin
      item.may_drop = 1'b1;
      last_crowd = cycle;
      foreach (expected[j])
        if (expected[j].flit_cycle >= item.flit_cycle - 6)
          expected[j].may_drop = 1'b1;
    end
    if (item.deadline < cycle)
      item.deadline = cycle;
    item.id = next_expected_id++;
    add_trigger(item, sure);
    written_max++;
    if (!item.absent_ok)
      expected_by_kind[record_kind(item.record[0])]++;
    trace($sformatf("expect %s", expected_text(item)));
    expected.push_back(item);
    try_match();
    return item.id;
  endfunction

  function automatic void expect_record(record_t record, longint flit_cycle, string what);
    expected_t item;
    item = new_expected(what, flit_cycle);
    add_alternative(item, record, RECORD_COMPARE_MASK);
    void'(add_expected(item, check_epoch));
  endfunction

  function automatic int find_expected(int id);
    foreach (expected[j])
      if (expected[j].id == id)
        return j;
    return -1;
  endfunction

  function automatic bit seq_in_range(int seq, int low);
    int span;
    int offset;
    span = int'((flits[1] - 32'(low) + 32'd3) & 32'hFFFF);
    offset = (seq - low + 3) & 16'hFFFF;
    return offset <= span;
  endfunction

  function automatic bit alternative_matches(expected_t item, int k, record_t record);
    if (item.masked_kind[k] || item.stopped)
      return 1'b0;
    if (((record ^ item.record[k]) & item.mask[k]) != '0)
      return 1'b0;
    if (record_kind(item.record[k]) == KIND_TIMEOUT)
      return seq_in_range(record_seq(record), item.seq_low);
    return 1'b1;
  endfunction

  // A response that meets its tag's timeout report: either its own judgement alone, or the TIMEOUT
  // followed by UNEXPECTED_TAG for the response
  function automatic void settle_partner(expected_t item, int kind);
    int index;
    index = find_expected(item.partner);
    if (index < 0)
      return;
    if (kind == KIND_TIMEOUT) begin
      expected[index].absent_ok = kind_gate(record_kind(expected[index].record[0]), cycle) == 2;
    end else if (kind == KIND_UNEXPECTED_TAG) begin
      keep_first_alternative(index);
    end else begin
      expected.delete(index);
    end
  endfunction

  function automatic void accept(expected_t item, received_t got);
    longint latency;
    int     kind;
    bit     steady;
    latency = got.cycle - item.flit_cycle;
    kind = record_kind(got.record);
    steady = got.ready_low < item.flit_cycle;
    if (got.cycle > item.void_after)
      fail($sformatf("stale record after a reset: %s", record_text(got.record)));
    resolve_trigger(item.id, 2);
    note_written(item, got);
    if (item.partner != 0)
      settle_partner(item, kind);
    if (kind == KIND_TIMEOUT) begin
      int tag;
      tag = record_tag(got.record);
      if (steady && got.cycle > item.deadline)
        fail($sformatf("TIMEOUT record for tag %0d later than its bound (cycle %0d)", tag, item.deadline));
      if (tags[tag].outstanding && tags[tag].expiring && tags[tag].timeout_id == item.id) begin
        tags[tag].outstanding = 1'b0;
        tags[tag].expiring = 1'b0;
      end
    end else if (item.timed && (steady || got.prompt)) begin
      if (latency > LATENCY_LIMIT)
        fail($sformatf("record latency %0d cycles over %0d: %s", latency, LATENCY_LIMIT, record_text(got.record)));
      if (latency > max_latency)
        max_latency = int'(latency);
    end
    trace($sformatf("matched %s latency %0d", record_text(got.record), latency));
  endfunction

  function automatic int masked_twin(record_t record);
    foreach (expected[j])
      for (int k = 0; k < expected[j].count; k++)
        if (expected[j].masked_kind[k] && ((record ^ expected[j].record[k]) & expected[j].mask[k]) == '0)
          return j;
    return -1;
  endfunction

  function automatic int stopped_twin(record_t record);
    foreach (expected[j])
      for (int k = 0; k < expected[j].count; k++)
        if (expected[j].stopped && ((record ^ expected[j].record[k]) & expected[j].mask[k]) == '0)
          return j;
    return -1;
  endfunction

  function automatic void try_match();
    int i;
    i = 0;
    while (i < unmatched.size()) begin
      int found;
      found = -1;
      for (int j = 0; j < expected.size() && found < 0; j++)
        for (int k = 0; k < expected[j].count && found < 0; k++)
          if (alternative_matches(expected[j], k, unmatched[i].record))
            found = j;
      if (found >= 0) begin
        accept(expected[found], unmatched[i]);
        expected.delete(found);
        unmatched.delete(i);
      end else if (stopped_twin(unmatched[i].record) >= 0) begin
        int twin;
        twin = stopped_twin(unmatched[i].record);
        unexpected_records++;
        fail($sformatf("record due at cycle %0d, after STOP_ON_FAIL cleared CHECK_EN at cycle %0d: %s",
                       expected[twin].due_low, stop_cycle_of(expected[twin].due_low),
                       record_text(unmatched[i].record)));
        resolve_trigger(expected[twin].id, 0);
        expected.delete(twin);
        unmatched.delete(i);
      end else if (masked_twin(unmatched[i].record) >= 0) begin
        unexpected_records++;
        fail($sformatf("record of a kind masked in RECORD_MASK: %s", record_text(unmatched[i].record)));
        expected.delete(masked_twin(unmatched[i].record));
        unmatched.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  function automatic bit drop_excused();
    return allow_drops || last_ready_low >= cycle - 80 || cycle < cap_release_cycle + 80 ||
           cycle < core_reset_cycle + 80 || last_crowd >= cycle - 80;
  endfunction

  // A record that transfers at the first cap_clk edge after it was loaded into the output register
  // is prompt, and was loaded only because it could still make the latency limit
  function automatic void receive(record_t record, bit prompt);
    received_t got;
    int dropped;
    records_received++;
    received_since_reset++;
    received_by_kind[record_kind(record)]++;
    dropped = record_dropped(record);
    dropped_sum += dropped;
    if (dropped == 255)
      saturated_seen = 1'b1;
    if (dropped != 0) begin
      drops_possible = 1'b1;
      if (!drop_excused())
        fail($sformatf("record reports %0d dropped where no drop can happen: %s", dropped, record_text(record)));
    end
    trace($sformatf("received %s", record_text(record)));
    received_log.push_back(record);
    received_cycles.push_back(cycle);
    if (received_log.size() > 4096) begin
      void'(received_log.pop_front());
      void'(received_cycles.pop_front());
    end
    got.record = record;
    got.cycle = cycle;
    got.ready_low = last_ready_low;
    got.prompt = prompt;
    unmatched.push_back(got);
    try_match();
  endfunction

  function automatic void note_ready_low();
    last_ready_low = cycle;
    foreach (expected[j]) begin
      expected[j].may_drop = 1'b1;
      if (expected[j].deadline < cycle + LATENCY_LIMIT + 2)
        expected[j].deadline = cycle + LATENCY_LIMIT + 2;
    end
  endfunction

  // A prediction that differs from a received record in its detail alone, named in the report
  function automatic string closest_text(record_t record);
    record_t head;
    head = {66'd0, {62{1'b1}}};
    foreach (expected[j])
      for (int k = 0; k < expected[j].count; k++)
        if (((record ^ expected[j].record[k]) & head) == '0)
          return $sformatf(" (detail differs from the prediction %s)", record_text(expected[j].record[k]));
    return "";
  endfunction

  function automatic void check_deadlines();
    int j;
    int i;
    j = 0;
    while (j < expected.size()) begin
      if (cycle > expected[j].deadline + 2 && (expected[j].masked || expected[j].stopped)) begin
        resolve_trigger(expected[j].id, 0);
        expected.delete(j);
      end else if (cycle > expected[j].deadline + 2) begin
        int twin;
        twin = -1;
        foreach (unmatched[i])
          for (int k = 0; k < expected[j].count; k++)
            if (twin < 0 && record_kind(expected[j].record[k]) != KIND_TIMEOUT &&
                ((unmatched[i].record ^ expected[j].record[k]) & {66'd0, {62{1'b1}}}) == '0)
              twin = i;
        if (twin >= 0) begin
          detail_mismatches++;
          fail($sformatf("record detail differs (%s, flit cycle %0d): received %s, predicted %s", expected[j].what,
                         expected[j].flit_cycle, record_text(unmatched[twin].record), expected_text(expected[j])));
          unmatched.delete(twin);
        end else if (expected[j].absent_ok) begin
          optional_absent++;
          resolve_trigger(expected[j].id, 1);
          if (expected[j].partner != 0 && record_kind(expected[j].record[0]) == KIND_TIMEOUT) begin
            int index;
            index = find_expected(expected[j].partner);
            if (index >= 0) begin
              expected.delete(index);
              if (index < j)
                j--;
            end
          end
        end else if (expected[j].may_drop) begin
          missing_dropped++;
          drops_possible = 1'b1;
          resolve_trigger(expected[j].id, 2);
        end else begin
          missing_records++;
          fail($sformatf("missing record (%s, flit cycle %0d): %s", expected[j].what, expected[j].flit_cycle,
                         expected_text(expected[j])));
        end
        expected.delete(j);
      end else begin
        j++;
      end
    end
    i = 0;
    while (i < unmatched.size()) begin
      if (cycle > unmatched[i].cycle + RECEIVE_GRACE) begin
        unexpected_records++;
        fail($sformatf("unexpected record at cycle %0d: %s%s", unmatched[i].cycle, record_text(unmatched[i].record),
                       closest_text(unmatched[i].record)));
        unmatched.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  function automatic void void_pending(longint limit);
    foreach (expected[j]) begin
      expected[j].absent_ok = 1'b1;
      if (expected[j].void_after > limit)
        expected[j].void_after = limit;
    end
  endfunction

  function automatic void make_recent_optional(longint since);
    foreach (expected[j])
      if (expected[j].flit_cycle >= since)
        expected[j].absent_ok = 1'b1;
  endfunction

  // Stop on first failure

  // A period runs from one CONTROL write, core reset or cfg reset to the next, and holds the records
  // due in it. In an armed period (CHECK_EN and STOP_ON_FAIL set by its write) the first record written
  // clears CHECK_EN STOP_DELAY cycles after it is due. While records that may or may not be written are
  // about, the model knows that cycle as a range: records due before stop_low are written, those due
  // from stop_high on are not, and those between may be.
  typedef struct {
    longint opened;
    longint closed;
    bit     armed;
    longint fuzzy_until;
    longint stop_low;
    longint stop_high;
    longint kept_low;
    longint kept_high;
  } stop_period_t;

  // A record that starts the stop if it is the first one written. A sure one is written unless CHECK_EN
  // is already 0 when it is due, even if it is then lost on the way to the port.
  typedef struct {
    int     id;
    longint due_low;
    longint due_high;
    bit     sure;
  } trigger_t;

  typedef struct {
    longint  due_low;
    longint  cycle;
    record_t record;
  } written_t;

  localparam int STOP_MEMORY = 400;

  stop_period_t stop_periods [$];
  trigger_t     triggers [$];
  written_t     written_log [$];
  bit           control_write_open = 1'b0;

  function automatic void set_due(inout expected_t item);
    item.due_low = NEVER;
    item.due_high = -1;
    for (int k = 0; k < item.count; k++) begin
      longint due;
      due = item.flit_cycle + record_age(record_kind(item.record[k]));
      if (due < item.due_low)
        item.due_low = due;
      if (due > item.due_high)
        item.due_high = due;
    end
  endfunction

  function automatic void widen_due(int index, longint low, longint high);
    if (low < expected[index].due_low)
      expected[index].due_low = low;
    if (high > expected[index].due_high)
      expected[index].due_high = high;
    foreach (triggers[t])
      if (triggers[t].id == expected[index].id) begin
        triggers[t].due_low = expected[index].due_low;
        triggers[t].due_high = expected[index].due_high;
      end
  endfunction

  function automatic void open_period(bit armed);
    stop_period_t period;
    if (stop_periods.size() > 0)
      stop_periods[stop_periods.size() - 1].closed = cycle;
    period.opened = cycle;
    period.closed = NEVER;
    period.armed = armed;
    period.fuzzy_until = -1;
    period.stop_low = NEVER;
    period.stop_high = NEVER;
    period.kept_low = NEVER;
    period.kept_high = NEVER;
    stop_periods.push_back(period);
  endfunction

  function automatic int period_of(longint due);
    for (int p = stop_periods.size() - 1; p >= 0; p--)
      if (stop_periods[p].opened <= due)
        return p;
    return 0;
  endfunction

  function automatic bit period_recent(int p);
    return stop_periods[p].closed == NEVER || stop_periods[p].closed > cycle - STOP_MEMORY;
  endfunction

  function automatic bit stop_relevant();
    if (control_write_open)
      return 1'b1;
    for (int p = stop_periods.size() - 1; p >= 0 && period_recent(p); p--)
      if (stop_periods[p].armed)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint stop_cycle_of(longint due);
    return stop_periods[period_of(due)].stop_high;
  endfunction

  function automatic void add_trigger(inout expected_t item, input bit sure);
    trigger_t trigger;
    if (item.listed || item.masked || item.count == 0 || !stop_relevant())
      return;
    trigger.id = item.id;
    trigger.due_low = item.due_low;
    trigger.due_high = item.due_high;
    trigger.sure = sure;
    triggers.push_back(trigger);
    item.listed = 1'b1;
  endfunction

  // Records already waiting when a CONTROL write starts or ends may be due in the period that it opens
  function automatic void list_pending_triggers();
    foreach (expected[j])
      if (!expected[j].stopped)
        add_trigger(expected[j], !expected[j].absent_ok);
  endfunction

  // 0: not written, 1: absent, written only if sure, 2: written
  function automatic void resolve_trigger(int id, int outcome);
    foreach (triggers[t])
      if (triggers[t].id == id) begin
        if (outcome == 2)
          triggers[t].sure = 1'b1;
        else if (outcome == 0 || !triggers[t].sure)
          triggers.delete(t);
        return;
      end
  endfunction

  function automatic void note_written(expected_t item, received_t got);
    written_t entry;
    if (!stop_relevant())
      return;
    entry.due_low = item.due_low;
    entry.cycle = got.cycle;
    entry.record = got.record;
    written_log.push_back(entry);
  endfunction

  // A record too old to change anything still bounds its period's stop
  function automatic void forget_trigger(trigger_t trigger);
    int p;
    p = period_of(trigger.due_low);
    if (!stop_periods[p].armed || trigger.due_low >= stop_periods[p].closed)
      return;
    if (trigger.due_low + STOP_DELAY < stop_periods[p].kept_low)
      stop_periods[p].kept_low = trigger.due_low + STOP_DELAY;
    if (trigger.sure && trigger.due_low > stop_periods[p].fuzzy_until &&
        trigger.due_high + STOP_DELAY < stop_periods[p].kept_high)
      stop_periods[p].kept_high = trigger.due_high + STOP_DELAY;
  endfunction

  function automatic void stop_update();
    while (triggers.size() > 0 && triggers[0].due_high < cycle - STOP_MEMORY) begin
      forget_trigger(triggers[0]);
      void'(triggers.pop_front());
    end
    while (written_log.size() > 0 && written_log[0].cycle < cycle - STOP_MEMORY)
      void'(written_log.pop_front());
    if (!stop_relevant())
      return;
    for (int p = stop_periods.size() - 1; p >= 0 && period_recent(p); p--) begin
      longint low;
      longint high;
      if (!stop_periods[p].armed)
        continue;
      low = NEVER;
      high = NEVER;
      foreach (triggers[t])
        if (triggers[t].due_low >= stop_periods[p].opened && triggers[t].due_low < stop_periods[p].closed) begin
          if (triggers[t].due_low < low)
            low = triggers[t].due_low;
          if (triggers[t].sure && triggers[t].due_low > stop_periods[p].fuzzy_until && triggers[t].due_high < high)
            high = triggers[t].due_high;
        end
      if (low != NEVER)
        low += STOP_DELAY;
      if (high != NEVER)
        high += STOP_DELAY;
      if (stop_periods[p].kept_low < low)
        low = stop_periods[p].kept_low;
      if (stop_periods[p].kept_high < high)
        high = stop_periods[p].kept_high;
      if (high != stop_periods[p].stop_high && high != NEVER && high <= stop_periods[p].closed)
        trace($sformatf("stop: CHECK_EN clears at cycle %0d to %0d", low, high));
      stop_periods[p].stop_low = low;
      stop_periods[p].stop_high = high;
      if (low == NEVER)
        continue;
      foreach (expected[j])
        if (!expected[j].masked && !expected[j].stopped && expected[j].due_low >= stop_periods[p].opened &&
            expected[j].due_low < stop_periods[p].closed) begin
          if (expected[j].due_low >= high) begin
            expected[j].stopped = 1'b1;
            trace($sformatf("not written, due after the stop: %s", expected_text(expected[j])));
          end else if (expected[j].due_high >= low) begin
            expected[j].absent_ok = 1'b1;
          end
        end
      for (int w = written_log.size() - 1; w >= 0; w--)
        if (written_log[w].due_low >= stop_periods[p].opened && written_log[w].due_low < stop_periods[p].closed &&
            written_log[w].due_low >= high) begin
          unexpected_records++;
          fail($sformatf("record due at cycle %0d, after STOP_ON_FAIL cleared CHECK_EN at cycle %0d: %s",
                         written_log[w].due_low, high, record_text(written_log[w].record)));
          written_log.delete(w);
        end
    end
  endfunction

  // CHECK_EN as a read of CONTROL may show it, judged once every stop that it may see is known
  typedef struct {
    logic [31:0] value;
    longint      start;
    longint      done;
    int          period;
    bit          enabled;
  } control_read_t;

  control_read_t control_reads [$];

  function automatic void run_control_reads();
    while (control_reads.size() > 0 && cycle >= control_reads[0].done + 16) begin
      control_read_t item;
      stop_period_t  period;
      bit            either;
      bit            want;
      item = control_reads.pop_front();
      period = stop_periods[item.period];
      want = item.enabled;
      either = 1'b0;
      if (item.enabled && period.armed) begin
        if (period.stop_high <= item.start)
          want = 1'b0;
        else if (period.stop_low <= item.done + 1)
          either = 1'b1;
      end
      if (!either && item.value[CONTROL_CHECK_EN] != want)
        fail($sformatf("CONTROL reads 0x%08h, CHECK_EN expected %0d", item.value, want));
    end
  endfunction

  // Flit units

  typedef struct {
    bit         discard;
    logic [7:0] opcode;
    int         tag;
    line_addr_t addr;
    bit         addr_known;
    bit         check;
    bit         fuzzy;
    int         chunks;
    int         owed;
    line_t      line;
  } message_t;

  message_t    owing [2][$];
  bit          resync [2];
  int unsigned flits [2];
  int unsigned crc_errors [2];
  int unsigned protocol_errors = 0;
  int unsigned responses_min = 0;
  int unsigned responses_max = 0;

  typedef struct {
    longint     cycle;
    int         tag;
    line_addr_t addr;
    line_t      line;
    int         seq;
    bit         fuzzy;
    int         epoch;
  } data_check_t;

  data_check_t data_checks [$];

  function automatic message_t new_message(bit discard, logic [7:0] opcode, int tag, line_addr_t addr, int owed);
    message_t message;
    message.discard = discard;
    message.opcode = opcode;
    message.tag = tag;
    message.addr = addr;
    message.addr_known = 1'b1;
    message.check = 1'b0;
    message.fuzzy = 1'b0;
    message.chunks = 0;
    message.owed = owed;
    message.line = '0;
    return message;
  endfunction

  // Cycles outside the window, then its width
  function automatic logic [57:0] latency_detail(longint latency, int lo, int hi);
    longint outside;
    outside = latency < lo ? lo - latency : latency - hi;
    if (latency >= lo && latency <= hi)
      outside = 0;
    return {28'd0, 14'(hi - lo), outside > 65535 ? 16'hFFFF : 16'(outside)};
  endfunction

  function automatic void bad_flit(int dir, int seq, logic [15:0] received, logic [15:0] computed);
    int lost;
    lost = 0;
    crc_errors[dir]++;
    expect_record(make_record(KIND_CRC_ERROR, dir[0], 0, seq, '0, {26'd0, computed, received}), cycle, "bad flit");
    for (int k = 0; k < owing[dir].size(); k++) begin
      expected_t item;
      if (owing[dir][k].discard)
        continue;
      item = new_expected("lost message", cycle);
      // The address of a lost message is read either way: zero, or the line it was for
      add_alternative(item, make_record(KIND_LOST_MESSAGE, dir[0], owing[dir][k].tag, seq, '0,
                                        {50'd0, owing[dir][k].opcode}), RECORD_COMPARE_MASK);
      add_alternative(item, make_record(KIND_LOST_MESSAGE, dir[0], owing[dir][k].tag, seq, owing[dir][k].addr,
                                        {50'd0, owing[dir][k].opcode}), RECORD_COMPARE_MASK);
      item.due_low = cycle + record_age(KIND_LOST_MESSAGE) + lost;
      item.due_high = item.due_low + 8;
      lost++;
      wait_lost(dir, add_expected(item, check_epoch));
    end
    owing[dir].delete();
    resync[dir] = 1'b1;
    bad_now[dir] = 1'b1;
  endfunction

  // A flit unit gives one record a cycle, a CRC_ERROR before any LOST_MESSAGE that waits
  typedef struct {
    int     id;
    longint earliest;
  } lost_wait_t;

  lost_wait_t lost_waiting [2][$];
  bit         bad_now [2];

  function automatic void wait_lost(int dir, int id);
    lost_wait_t item;
    item.id = id;
    item.earliest = cycle + record_age(KIND_LOST_MESSAGE);
    lost_waiting[dir].push_back(item);
  endfunction

  // Which LOST_MESSAGE, if any, each unit gives in the next cycle
  function automatic void schedule_lost();
    for (int dir = 0; dir < 2; dir++) begin
      if (!bad_now[dir] && lost_waiting[dir].size() > 0 && lost_waiting[dir][0].earliest <= cycle + 1) begin
        int index;
        index = lost_waiting[dir][0].id > 0 ? find_expected(lost_waiting[dir][0].id) : -1;
        if (index >= 0) begin
          expected[index].due_low = cycle + 1;
          expected[index].due_high = cycle + 1;
          foreach (triggers[t])
            if (triggers[t].id == expected[index].id) begin
              triggers[t].due_low = cycle + 1;
              triggers[t].due_high = cycle + 1;
            end
        end
        void'(lost_waiting[dir].pop_front());
      end
      bad_now[dir] = 1'b0;
    end
  endfunction

  function automatic void take_request(int seq, logic [7:0] opcode, int tag, line_addr_t addr);
    bit is_write;
    int lo;
    int hi;
    int wait_bus;
    int wait_act;
    bit fuzzy;

    is_write = opcode == OP_MEM_WR;
    dram_request(addr, is_write, lo, hi, wait_bus, wait_act);
    fuzzy = settings_write_pending || cycle <= settings_fuzzy_until;

    if (tags[tag].outstanding) begin
      record_t duplicate;
      int      index;
      duplicate = make_record(KIND_DUPLICATE_TAG, 1'b0, tag, seq, addr, '0);
      index = tags[tag].expiring ? find_expected(tags[tag].timeout_id) : -1;
      if (index >= 0 && cycle >= tags[tag].reported_by - 3) begin
        // In the report's cycle or the three before it: TIMEOUT for the old request alone
        keep_first_alternative(index);
      end else if (index >= 0) begin
        // TIMEOUT for the old request, or DUPLICATE_TAG if the report is further off
        extend_expected(index, duplicate, RECORD_COMPARE_MASK);
      end else begin
        expected_t item;
        item = new_expected("duplicate", cycle);
        add_alternative(item, duplicate, RECORD_COMPARE_MASK);
        item.absent_ok = tags[tag].expiring;
        void'(add_expected(item, check_epoch));
      end
    end

    tags[tag].outstanding = 1'b1;
    tags[tag].is_write = is_write;
    tags[tag].addr = addr;
    tags[tag].req_cycle = cycle;
    tags[tag].lo = lo;
    tags[tag].hi = hi;
    tags[tag].wait_bus = wait_bus;
    tags[tag].wait_act = wait_act;
    tags[tag].fuzzy = fuzzy;
    tags[tag].expiring = 1'b0;
    tags[tag].timeout_id = 0;
    tags[tag].seq = seq;
    set_expiry(tag, cycle);
    trace($sformatf("%s tag %0d line 0x%09h bank %0d window [%0d, %0d]", is_write ? "MemWr" : "MemRd", tag, addr,
                    bank_of(addr), lo, hi));

    if (is_write)
      owing[0].push_back(new_message(1'b0, opcode, tag, addr, 4));
  endfunction

  function automatic void take_response(int seq, logic [7:0] opcode, int tag);
    bit         is_cmp;
    longint     latency;
    int         kind;
    record_t    judged;
    message_t   message;
    tag_state_t state;

    is_cmp = opcode == OP_CMP;
    state = tags[tag];
    message = new_message(1'b0, opcode, tag, '0, 4);
    message.addr_known = 1'b0;

    if (state.outstanding && state.req_cycle <= cycle - 2 && state.is_write == is_cmp) begin
      latency = cycle - state.req_cycle;
      kind = 0;
      if (!is_cmp && latency < state.lo)
        kind = KIND_EARLY;
      else if (latency > state.hi)
        kind = KIND_LATE;
      judged = make_record(kind, 1'b1, tag, seq, state.addr, latency_detail(latency, state.lo, state.hi));
      message.addr = state.addr;
      message.addr_known = 1'b1;
      message.check = !is_cmp;

      if (state.expiring && cycle >= state.reported_by - 2) begin
        // Two cycles or less before the report: the TIMEOUT, and then UNEXPECTED_TAG for the response
        int index;
        index = find_expected(state.timeout_id);
        if (index >= 0)
          keep_first_alternative(index);
        expect_record(make_record(KIND_UNEXPECTED_TAG, 1'b1, tag, seq, '0, {50'd0, opcode}), cycle,
                      "response at its tag's timeout");
        message.check = 1'b0;
      end else if (state.expiring && cycle >= state.expire_low - 2) begin
        // The report may come within two cycles or later: either outcome
        int index;
        int partner;
        expected_t item;
        item = new_expected("response near its tag's timeout", cycle);
        add_alternative(item, make_record(KIND_UNEXPECTED_TAG, 1'b1, tag, seq, '0, {50'd0, opcode}),
                        RECORD_COMPARE_MASK);
        item.absent_ok = 1'b1;
        item.partner = state.timeout_id;
        partner = add_expected(item, check_epoch);
        index = find_expected(state.timeout_id);
        if (index >= 0) begin
          expected[index].partner = partner;
          if (kind != 0)
            extend_expected(index, judged, RECORD_COMPARE_MASK);
          else
            expected[index].absent_ok = 1'b1;
        end else if (kind != 0) begin
          item = new_expected("late response", cycle);
          add_alternative(item, judged, RECORD_COMPARE_MASK);
          item.absent_ok = 1'b1;
          void'(add_expected(item, check_epoch));
        end
        message.fuzzy = 1'b1;
        responses_max++;
      end else begin
        // Earlier than that the response is judged, and its request is never reported
        if (state.expiring) begin
          int index;
          index = find_expected(state.timeout_id);
          if (index >= 0)
            expected.delete(index);
        end
        responses_min++;
        responses_max++;
        if (state.fuzzy) begin
          expected_t item;
          record_t loose;
          loose = RECORD_COMPARE_MASK & ~{28'd0, 30'h3FFF_FFFF, 70'd0};
          item = new_expected("response to a request made while settings changed", cycle);
          if (!is_cmp)
            add_alternative(item, make_record(KIND_EARLY, 1'b1, tag, seq, state.addr,
                                              latency_detail(latency, 0, 0)), loose);
          add_alternative(item, make_record(KIND_LATE, 1'b1, tag, seq, state.addr,
                                            latency_detail(latency, 0, 0)), loose);
          item.absent_ok = 1'b1;
          void'(add_expected(item, check_epoch));
        end else if (kind != 0) begin
          expect_record(judged, cycle, "latency");
        end
      end
      if (!(state.expiring && cycle >= state.reported_by - 2)) begin
        tags[tag].outstanding = 1'b0;
        tags[tag].expiring = 1'b0;
      end
    end else begin
      expect_record(make_record(KIND_UNEXPECTED_TAG, 1'b1, tag, seq, '0, {50'd0, opcode}), cycle, "unexpected tag");
    end

    if (!is_cmp)
      owing[1].push_back(message);
  endfunction

  function automatic void take_header(int dir, int seq, slot_t slot);
    logic [7:0] opcode;
    int         tag;
    line_addr_t addr;
    opcode = slot[7:0];
    tag = int'(slot[14:8]);
    addr = slot[49:16];
    if (dir == 0 && (opcode == OP_MEM_RD || opcode == OP_MEM_WR))
      take_request(seq, opcode, tag, addr);
    else if (dir == 1 && (opcode == OP_MEM_DATA || opcode == OP_CMP))
      take_response(seq, opcode, tag);
    else begin
      protocol_errors++;
      trace($sformatf("protocol error dir %0d opcode %0d", dir, opcode));
    end
  endfunction

  function automatic void complete_message(int dir, message_t message, int seq);
    if (message.discard)
      return;
    if (dir == 0) begin
      store_write(message.addr, message.line);
    end else if (message.check) begin
      data_check_t item;
      item.cycle = cycle;
      item.tag = message.tag;
      item.addr = message.addr;
      item.line = message.line;
      item.seq = seq;
      item.fuzzy = message.fuzzy || settings_write_pending || cycle <= settings_fuzzy_until;
      item.epoch = check_epoch;
      data_checks.push_back(item);
    end
  endfunction

  function automatic void take_chunk(int dir, int seq, slot_t slot);
    if (owing[dir].size() == 0)
      return;
    if (!owing[dir][0].discard)
      owing[dir][0].line[128*owing[dir][0].chunks +: 128] = slot;
    owing[dir][0].chunks++;
    owing[dir][0].owed--;
    if (owing[dir][0].owed == 0) begin
      message_t message;
      message = owing[dir].pop_front();
      complete_message(dir, message, seq);
    end
  endfunction

  function automatic void take_flit(int dir, flit_t flit);
    int          seq;
    logic [15:0] header;
    logic [15:0] received;
    logic [15:0] computed;
    bit          all_data;
    bit          has_header;
    int          chunks;
    int          owed;

    seq = int'(flits[dir] & 32'hFFFF);
    flits[dir]++;
    header = flit[15:0];
    all_data = header[0];
    has_header = header[1];
    chunks = int'(header[4:2]);
    owed = int'(header[8:5]);
    received = flit[543:528];
    computed = flit_crc(flit);

    if (received != computed || chunks > (all_data ? 4 : 3) || owed > 8) begin
      trace($sformatf("bad flit dir %0d seq %0d", dir, seq));
      bad_flit(dir, seq, received, computed);
      return;
    end

    if (resync[dir]) begin
      resync[dir] = 1'b0;
      if (owed > 0)
        owing[dir].push_front(new_message(1'b1, 8'd0, 0, '0, owed));
    end

    if (!all_data && has_header)
      take_header(dir, seq, flit_slot(flit, 0));
    for (int k = 0; k < chunks; k++)
      take_chunk(dir, seq, flit_slot(flit, (all_data ? 0 : 1) + k));
  endfunction

  // Data checks

  function automatic logic [57:0] mismatch_detail(line_t got, line_t want, bit against_pattern, bit valid,
                                                 logic [26:0] held);
    int count;
    int first;
    count = 0;
    first = 0;
    for (int b = 63; b >= 0; b--)
      if (got[8*b +: 8] != want[8*b +: 8]) begin
        count++;
        first = b;
      end
    return {16'd0, held, valid, against_pattern, 6'(first), 7'(count)};
  endfunction

  function automatic void judge_line(inout expected_t item, input data_check_t check, input store_entry_t entry);
    if (entry.valid && entry.tag == check.addr[33:7]) begin
      line_t       stored;
      logic [15:0] crc;
      stored = entry.data;
      if (fault_active && fault_index == int'(check.addr[6:0]))
        stored[64*fault_word +: 64] = stored[64*fault_word +: 64] ^ fault_flip;
      crc = line_crc(stored);
      if (crc != entry.crc)
        add_alternative(item, make_record(KIND_STORE_CORRUPT, 1'b1, check.tag, check.seq, check.addr,
                                          {26'd0, crc, entry.crc}), RECORD_COMPARE_MASK);
      else if (stored != check.line)
        add_alternative(item, make_record(KIND_DATA_MISMATCH, 1'b1, check.tag, check.seq, check.addr,
                                          mismatch_detail(check.line, stored, 1'b0, 1'b1, entry.tag)),
                        RECORD_COMPARE_MASK);
      else
        item.absent_ok = 1'b1;
    end else begin
      line_t want;
      want = pattern_line(check.addr, seed());
      if (want == check.line)
        item.absent_ok = 1'b1;
      else if (entry.valid)
        add_alternative(item, make_record(KIND_DATA_MISMATCH, 1'b1, check.tag, check.seq, check.addr,
                                          mismatch_detail(check.line, want, 1'b1, 1'b1, entry.tag)),
                        RECORD_COMPARE_MASK);
      else begin
        // An index that holds no line shows zero, or the line address last written there
        add_alternative(item, make_record(KIND_DATA_MISMATCH, 1'b1, check.tag, check.seq, check.addr,
                                          mismatch_detail(check.line, want, 1'b1, 1'b0, '0)),
                        RECORD_COMPARE_MASK);
        if (entry.tag_known)
          add_alternative(item, make_record(KIND_DATA_MISMATCH, 1'b1, check.tag, check.seq, check.addr,
                                            mismatch_detail(check.line, want, 1'b1, 1'b0, entry.tag)),
                          RECORD_COMPARE_MASK);
        else
          add_alternative(item, make_record(KIND_DATA_MISMATCH, 1'b1, check.tag, check.seq, check.addr,
                                            mismatch_detail(check.line, want, 1'b1, 1'b0, '0)),
                          RECORD_COMPARE_MASK & ~{16'd0, 27'h7FF_FFFF, 85'd0});
      end
    end
  endfunction

  function automatic void evaluate_check(data_check_t check, bit optional);
    expected_t item;
    int        index;
    index = int'(check.addr[6:0]);
    item = new_expected("data check", check.cycle);
    judge_line(item, check, store_at(index, check.cycle - 5));
    // A write that completes close to the read may be seen or not
    for (int k = 0; k < store_events[index].size(); k++)
      if (store_events[index][k].cycle >= check.cycle - 4 && store_events[index][k].cycle <= check.cycle + CHECK_DELAY)
        judge_line(item, check, store_events[index][k].entry);
    if (check.fuzzy || optional)
      item.absent_ok = 1'b1;
    void'(add_expected(item, check.epoch));
  endfunction

  function automatic void run_data_checks(bit flush);
    while (data_checks.size() > 0 && (flush || cycle >= data_checks[0].cycle + CHECK_DELAY)) begin
      data_check_t check;
      check = data_checks.pop_front();
      evaluate_check(check, flush);
    end
  endfunction

  // Timeouts

  function automatic void start_expiry(int tag);
    expected_t item;
    int        waiting;
    waiting = 1;
    for (int other = 0; other < tag; other++)
      if (tags[other].outstanding && tags[other].expire_low <= tags[tag].expire_high)
        waiting++;
    tags[tag].expiring = 1'b1;
    tags[tag].expire_release = tags[tag].expire_high + waiting + 4;
    tags[tag].reported_by = tags[tag].expire_high + waiting - 1;
    item = new_expected("timeout", cycle);
    add_alternative(item, make_record(KIND_TIMEOUT, 1'b1, tag, 0, '0, '0), RECORD_COMPARE_MASK & ~RECORD_SEQ_MASK);
    item.seq_low = int'(flits[1] & 32'hFFFF);
    item.timed = 1'b0;
    item.due_low = tags[tag].expire_low;
    item.due_high = tags[tag].reported_by;
    item.deadline = tags[tag].expire_high + waiting + LATENCY_LIMIT + 2;
    // Many tags expiring on one tick report faster than the port drains
    if (waiting >= 5) begin
      item.may_drop = 1'b1;
      last_crowd = tags[tag].expire_high + waiting;
    end
    tags[tag].timeout_id = add_expected(item, check_epoch);
    trace($sformatf("tag %0d may time out from now until cycle %0d", tag, tags[tag].expire_release));
  endfunction

  function automatic void run_timeouts();
    for (int tag = 0; tag < 128; tag++) begin
      if (!tags[tag].outstanding)
        continue;
      if (tags[tag].expiring) begin
        if (cycle >= tags[tag].expire_release) begin
          tags[tag].outstanding = 1'b0;
          tags[tag].expiring = 1'b0;
        end
      end else if (cycle >= tags[tag].expire_low - 3) begin
        start_expiry(tag);
      end
    end
  endfunction

  // Counters, as a range of values that the design may show

  typedef struct {
    longint      cycle;
    int unsigned flits_m2s;
    int unsigned flits_s2m;
    int unsigned crc_m2s;
    int unsigned crc_s2m;
    int unsigned responses_min;
    int unsigned responses_max;
    int unsigned received;
    int unsigned written_max;
    int unsigned dropped_sum;
    int unsigned missing;
    int unsigned protocol;
  } snapshot_t;

  snapshot_t   history [HISTORY];
  int unsigned received_since_reset = 0;
  int unsigned written_max = 0;

  typedef struct {
    logic [7:0]  addr;
    logic [31:0] value;
    longint      start;
    longint      done;
  } counter_read_t;

  counter_read_t counter_reads [$];

  function automatic snapshot_t snapshot_now();
    snapshot_t item;
    item.cycle = cycle;
    item.flits_m2s = flits[0];
    item.flits_s2m = flits[1];
    item.crc_m2s = crc_errors[0];
    item.crc_s2m = crc_errors[1];
    item.responses_min = responses_min;
    item.responses_max = responses_max;
    item.received = received_since_reset;
    item.written_max = written_max;
    item.dropped_sum = dropped_sum;
    item.missing = missing_dropped;
    item.protocol = protocol_errors;
    return item;
  endfunction

  function automatic snapshot_t snapshot_at(longint at);
    snapshot_t zero;
    zero = snapshot_now();
    zero.flits_m2s = 0;
    zero.flits_s2m = 0;
    zero.crc_m2s = 0;
    zero.crc_s2m = 0;
    zero.responses_min = 0;
    zero.responses_max = 0;
    zero.received = 0;
    zero.written_max = 0;
    zero.dropped_sum = 0;
    zero.missing = 0;
    zero.protocol = 0;
    if (at <= core_reset_cycle || at <= cycle - HISTORY || at > cycle)
      return zero;
    if (history[at % HISTORY].cycle != at)
      return zero;
    return history[at % HISTORY];
  endfunction

  function automatic void check_range(string name, longint value, longint low, longint high);
    if (value < low || value > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
  endfunction

  function automatic void check_counter(counter_read_t item);
    snapshot_t low;
    snapshot_t high;
    low = snapshot_at(item.start - 24);
    high = snapshot_now();
    case (item.addr)
      REG_FLITS_M2S:
        check_range("FLITS_M2S", item.value, low.flits_m2s, high.flits_m2s);
      REG_FLITS_S2M:
        check_range("FLITS_S2M", item.value, low.flits_s2m, high.flits_s2m);
      REG_CRC_ERRORS: begin
        check_range("CRC_ERRORS[15:0]", item.value[15:0], low.crc_m2s & 16'hFFFF, high.crc_m2s & 16'hFFFF);
        check_range("CRC_ERRORS[31:16]", item.value[31:16], low.crc_s2m & 16'hFFFF, high.crc_s2m & 16'hFFFF);
      end
      REG_RESPONSES:
        check_range("RESPONSES", item.value, low.responses_min, high.responses_max);
      REG_RECORDS_QUEUED:
        check_range("RECORDS_QUEUED", item.value, low.received, high.written_max);
      REG_RECORDS_DROPPED:
        if (drops_possible)
          check_range("RECORDS_DROPPED", item.value, low.missing, high.written_max - low.received);
        else
          check_range("RECORDS_DROPPED", item.value, 0, 0);
      REG_PROTOCOL_ERRORS:
        check_range("PROTOCOL_ERRORS", item.value, low.protocol, high.protocol);
      default: ;
    endcase
  endfunction

  function automatic void run_counter_reads();
    while (counter_reads.size() > 0 && cycle >= counter_reads[0].done + 16) begin
      counter_read_t item;
      item = counter_reads.pop_front();
      if (item.start > core_reset_cycle)
        check_counter(item);
    end
  endfunction

  // Called by the bench once a phase has settled and a final record has carried the last count
  function automatic void check_drop_accounting(int unsigned counter, bit flushed);
    if (counter < missing_dropped || counter > missing_dropped + optional_absent)
      fail($sformatf("RECORDS_DROPPED %0d, but %0d records went missing (and %0d optional ones)", counter,
                     missing_dropped, optional_absent));
    if (flushed && !saturated_seen && dropped_sum != counter)
      fail($sformatf("dropped fields add up to %0d, RECORDS_DROPPED is %0d", dropped_sum, counter));
    if (saturated_seen && dropped_sum > counter)
      fail($sformatf("dropped fields add up to %0d, over RECORDS_DROPPED %0d", dropped_sum, counter));
  endfunction

  // Register port monitor

  bit          reg_req_q = 1'b0;
  bit          reg_ack_q = 1'b0;
  bit          access_open = 1'b0;
  bit          access_write = 1'b0;
  logic [7:0]  access_addr = '0;
  logic [31:0] access_wdata = '0;
  longint      access_start = 0;
  int          access_period = 0;
  int          accesses_done = 0;

  function automatic void note_write_start(logic [7:0] addr, logic [31:0] data);
    logic [31:0] mask;
    mask = setting_mask(addr);
    if (addr == REG_CONTROL) begin
      // A write cancels a pending stop and may start a new one, so it changes CHECK_EN whenever a stop is armed
      if (data[1:0] != settings[REG_CONTROL][1:0] || check_state == 2 || stop_periods[stop_periods.size() - 1].armed) begin
        if (check_state == 1)
          make_recent_optional(cycle - 16);
        set_check_state(2);
      end
      open_period(1'b0);
      control_write_open = 1'b1;
      list_pending_triggers();
    end else if (addr == REG_RECORD_MASK) begin
      mask_write_pending = 1'b1;
      if (16'((data & mask) ^ settings[addr]) != '0)
        start_mask_change(16'((data & mask) ^ settings[addr]));
    end else if (mask != 0 && (data & mask) != settings[addr]) begin
      settings_write_pending = 1'b1;
    end
  endfunction

  function automatic void apply_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] mask;
    mask = setting_mask(addr);
    if (mask != 0) begin
      settings[addr] = data & mask;
      if (addr == REG_MAP) begin
        if (settings[addr][4:0] > 5'd29)
          settings[addr][4:0] = 5'd29;
        if (settings[addr][12:8] > 5'd16)
          settings[addr][12:8] = 5'd16;
      end
      if (addr == REG_CONTROL)
        set_check_state(int'(data[CONTROL_CHECK_EN]));
    end
    if (addr == REG_CONTROL && control_write_open) begin
      control_write_open = 1'b0;
      stop_periods[stop_periods.size() - 1].armed = data[CONTROL_CHECK_EN] && data[CONTROL_STOP_ON_FAIL];
      stop_periods[stop_periods.size() - 1].fuzzy_until = cycle;
      list_pending_triggers();
    end
    if (addr == REG_RECORD_MASK) begin
      mask_write_pending = 1'b0;
      settle_mask();
    end
    if (settings_write_pending) begin
      settings_write_pending = 1'b0;
      settings_fuzzy_until = cycle + 4;
    end
    trace($sformatf("register %s written 0x%08h", register_name(addr), data & mask));
  endfunction

  function automatic void check_read(logic [7:0] addr, logic [31:0] value);
    logic [31:0] mask;
    mask = setting_mask(addr);
    if (addr == REG_ID) begin
      if (value != ID_VALUE)
        fail($sformatf("ID reads 0x%08h", value));
    end else if (addr == REG_CONTROL) begin
      control_read_t item;
      if ((value & ~32'(1 << CONTROL_CHECK_EN)) != (settings[addr] & mask & ~32'(1 << CONTROL_CHECK_EN)))
        fail($sformatf("CONTROL reads 0x%08h, STOP_ON_FAIL expected %0d and bits 31 to 2 zero", value,
                       settings[addr][CONTROL_STOP_ON_FAIL]));
      item.value = value;
      item.start = access_start;
      item.done = cycle;
      item.period = access_period;
      item.enabled = settings[addr][CONTROL_CHECK_EN];
      control_reads.push_back(item);
    end else if (mask != 0) begin
      if (value != (settings[addr] & mask))
        fail($sformatf("%s reads 0x%08h, expected 0x%08h", register_name(addr), value, settings[addr] & mask));
    end else if (is_counter(addr)) begin
      counter_read_t item;
      item.addr = addr;
      item.value = value;
      item.start = access_start;
      item.done = cycle;
      counter_reads.push_back(item);
    end else if (value != 0) begin
      fail($sformatf("unmapped address %s reads 0x%08h", register_name(addr), value));
    end
  endfunction

  function automatic bit cfg_reset_sure();
    if (cfg_low_edges >= 4)
      return 1'b1;
    return cfg_low_edges == 0 && cfg_last_low_run >= 4 && cfg_high_edges <= 1;
  endfunction

  int cfg_edge = 0;
  int access_start_edge = 0;
  int access_cycles_min = 1000;
  int access_cycles_max = 0;
  int core_low_cfg_edges = 0;
  bit acked_since_cfg_reset = 1'b0;
  bit access_disturbed = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_edge++;
    if (cfg_rst_n !== 1'b1) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
      cfg_reset_seen = 1'b1;
      acked_since_cfg_reset = 1'b0;
    end else begin
      if (cfg_low_edges > 0) begin
        cfg_last_low_run = cfg_low_edges;
        cfg_low_edges = 0;
      end
      if (cfg_high_edges < 1000)
        cfg_high_edges++;
    end
    core_low_cfg_edges = core_rst_n !== 1'b1 ? core_low_cfg_edges + 1 : 0;
    if (core_rst_n !== 1'b1 || cfg_rst_n !== 1'b1 || core_low_edges > 0 || core_high_edges < 8)
      access_disturbed = 1'b1;

    if (cfg_reset_seen && core_reset_seen) begin
      // A request still held after a cfg reset is served again
      if (reg_req === 1'b1 && (!reg_req_q || (cfg_low_edges > 0 && !access_open))) begin
        access_open = 1'b1;
        access_write = reg_write;
        access_addr = reg_addr;
        access_wdata = reg_wdata;
        access_start = cycle;
        access_period = stop_periods.size() - 1;
        access_start_edge = cfg_edge;
        // A request made while the port's own reset is still being released waits for it
        access_disturbed = cfg_low_edges > 0 || cfg_high_edges <= 3;
        if (reg_write)
          note_write_start(reg_addr, reg_wdata);
      end
      if (reg_req !== 1'b1 && reg_req_q && access_open && cfg_low_edges == 0) begin
        // Withdrawn before reg_ack: the access may or may not have been done
        access_open = 1'b0;
        if (access_write)
          fail("bench: a write request was withdrawn");
      end
      if (cfg_reset_sure()) begin
        if (reg_ack === 1'b1)
          fail("reg_ack is high while the register port is in reset");
      end else if (cfg_low_edges == 0) begin
        if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
          fail("reg_ack is unknown");
        if (cfg_high_edges == 2 && cfg_last_low_run >= 4 && !acked_since_cfg_reset && reg_rdata !== '0)
          fail($sformatf("reg_rdata reads 0x%08h after a cfg reset", reg_rdata));
        if (reg_ack === 1'b1 && !reg_ack_q) begin
          acked_since_cfg_reset = 1'b1;
          // The port learns of a core reset through a synchronizer, so an access that the core
          // finished just before it may still be acknowledged within three cfg_clk cycles.
          if (core_low_cfg_edges >= 4)
            fail("reg_ack rose while the core domain is in reset");
          if (!access_open || reg_req !== 1'b1) begin
            fail("reg_ack rose with no request");
          end else begin
            int took;
            took = cfg_edge - access_start_edge;
            if (!access_disturbed && (took < 4 || took > 5))
              fail($sformatf("reg_ack rose %0d cfg_clk cycles after reg_req, not 4 or 5", took));
            if (took < access_cycles_min)
              access_cycles_min = took;
            if (took > access_cycles_max)
              access_cycles_max = took;
            if (access_write) begin
              check_read(access_addr, reg_rdata);
              apply_write(access_addr, access_wdata);
            end else begin
              check_read(access_addr, reg_rdata);
            end
            access_open = 1'b0;
            accesses_done++;
          end
        end
        if (reg_ack === 1'b0 && reg_ack_q && reg_req === 1'b1)
          fail("reg_ack fell while reg_req is high");
      end
    end
    reg_req_q = reg_req === 1'b1;
    reg_ack_q = reg_ack === 1'b1;
  end

  // Resets

  function automatic void enter_core_reset();
    bit control_write_waits;
    trace("core reset");
    core_reset_seen = 1'b1;
    core_reset_cycle = cycle;
    core_active = 1'b0;

    // Whatever is still in flight is lost, and may not leave after the reset has acted
    run_data_checks(1'b1);
    void_pending(cycle + 6);

    clear_tags();
    owing[0].delete();
    owing[1].delete();
    lost_waiting[0].delete();
    lost_waiting[1].delete();
    dram_clear();
    store_invalidate();
    flits[0] = 0;
    flits[1] = 0;
    crc_errors[0] = 0;
    crc_errors[1] = 0;
    protocol_errors = 0;
    responses_min = 0;
    responses_max = 0;
    received_since_reset = 0;
    written_max = 0;
    missing_dropped = 0;
    optional_absent = 0;
    dropped_sum = 0;
    saturated_seen = 1'b0;
    drops_possible = 1'b0;
    counter_reads.delete();

    // STOP_ON_FAIL is a setting and stays
    settings[REG_CONTROL][CONTROL_CHECK_EN] = 1'b0;
    control_write_waits = access_open && access_write && access_addr == REG_CONTROL && access_wdata[0];
    set_check_state(control_write_waits ? 2 : 0);
    open_period(1'b0);
  endfunction

  function automatic void leave_core_reset();
    trace("core domain out of reset");
    core_active = 1'b1;
    resync[0] = 1'b1;
    resync[1] = 1'b1;
  endfunction

  function automatic void enter_cfg_reset();
    bit was_on;
    trace("cfg reset");
    was_on = check_state != 0;
    // The pin is synchronized into cfg_clk and then into core_clk, so the settings clear up to three
    // cfg_clk cycles and three core cycles after it falls
    if (dram_settings_differ_from_defaults())
      settings_fuzzy_until = cycle + CFG_RESET_REACH;
    if (settings[REG_RECORD_MASK] != '0) begin
      start_mask_change(16'(settings[REG_RECORD_MASK]));
      mask_settle_cycle = cycle + CFG_RESET_REACH;
    end
    settings_defaults();
    settings_write_pending = 1'b0;
    open_period(1'b0);
    if (was_on) begin
      make_recent_optional(cycle - 16);
      set_check_state(2);
      check_settle_cycle = cycle + CFG_RESET_REACH;
      check_settle_state = 0;
    end
    store_invalidate();
    for (int tag = 0; tag < 128; tag++)
      if (tags[tag].outstanding && !tags[tag].expiring) begin
        longint low;
        longint high;
        low = tags[tag].expire_low;
        high = tags[tag].expire_high;
        set_expiry(tag, tags[tag].req_cycle);
        if (low < tags[tag].expire_low)
          tags[tag].expire_low = low;
        if (high > tags[tag].expire_high)
          tags[tag].expire_high = high;
      end
  endfunction

  function automatic void enter_cap_reset();
    trace("cap reset");
    void_pending(cycle + 8);
  endfunction

  function automatic void track_core_reset();
    if (core_rst_n !== 1'b1) begin
      if (core_low_edges == 0)
        enter_core_reset();
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0) begin
        core_last_low_run = core_low_edges;
        core_low_edges = 0;
      end
      if (core_high_edges < 1000)
        core_high_edges++;
      if (core_high_edges == 4 && core_reset_seen)
        leave_core_reset();
    end
  endfunction

  function automatic void track_cfg_reset();
    if (cfg_rst_n !== 1'b1) begin
      if (!cfg_in_reset)
        enter_cfg_reset();
      cfg_in_reset = 1'b1;
    end else begin
      cfg_in_reset = 1'b0;
    end
  endfunction

  function automatic void track_cap_reset();
    if (cap_rst_n !== 1'b1) begin
      if (cap_low_edges == 0)
        enter_cap_reset();
      cap_low_edges++;
      cap_high_edges = 0;
      cap_in_reset = 1'b1;
    end else begin
      if (cap_low_edges > 0) begin
        cap_last_low_run = cap_low_edges;
        cap_low_edges = 0;
        cap_release_cycle = cycle;
      end
      if (cap_high_edges < 1000)
        cap_high_edges++;
      cap_in_reset = 1'b0;
    end
  endfunction

  // Result port, sampled at every cap_clk rising edge

  function automatic void cap_edge();
    bit sure;
    track_cap_reset();
    if (core_low_edges >= 5 && cap_low_edges >= 4)
      port_checks_on = 1'b1;
    if (!port_checks_on)
      return;

    sure = core_reset_sure() || cap_reset_sure();
    if (res_valid !== 1'b0 && res_valid !== 1'b1) begin
      fail("res_valid is unknown");
    end else if (sure && res_valid) begin
      fail("res_valid is high while the result port is in reset");
    end else begin
      bit settled;
      settled = core_low_edges == 0 && cap_low_edges == 0 && core_high_edges > 8 && cap_high_edges > 4;
      if (settled && port_valid_q && !port_ready_q) begin
        if (!res_valid)
          fail($sformatf("res_valid fell before its record transferred: %s", record_text(port_record_q)));
        else if (res_record !== port_record_q)
          fail($sformatf("waiting record changed from %s to %s", record_text(port_record_q), record_text(res_record)));
      end
      if (res_valid && res_ready === 1'b1) begin
        if ($isunknown(res_record))
          fail("res_record has unknown bits at a transfer");
        else
          receive(res_record, !(port_valid_q && !port_ready_q));
      end
    end
    port_valid_q = res_valid === 1'b1;
    port_ready_q = res_ready === 1'b1;
    port_record_q = res_record;
    if (res_ready !== 1'b1)
      note_ready_low();
  endfunction

  // Core cycle

  always @(posedge core_clk) begin
    cycle++;
    track_core_reset();
    track_cfg_reset();

    if (check_state == 2 && cycle >= check_settle_cycle)
      set_check_state(check_settle_state);
    settle_mask();

    if (core_active) begin
      dram_tick();
      run_timeouts();
      // Responses first, so that a tag freed in this cycle can be requested again in it
      if (s2m_valid === 1'b1)
        take_flit(1, s2m_flit);
      if (m2s_valid === 1'b1)
        take_flit(0, m2s_flit);
      run_data_checks(1'b0);
      schedule_lost();
    end
    stop_update();

    // The cap_clk rising edges are the core_clk edges at which cap_clk is already high
    if (cap_clk === 1'b1)
      cap_edge();

    check_deadlines();
    run_counter_reads();
    run_control_reads();
    history[cycle % HISTORY] = snapshot_now();
  end

  // Queries for the bench

  function automatic bit idle();
    return expected.size() == 0 && unmatched.size() == 0 && data_checks.size() == 0;
  endfunction

  function automatic bit tag_outstanding(int tag);
    return tags[tag].outstanding;
  endfunction

  function automatic int outstanding_count();
    int count;
    count = 0;
    for (int tag = 0; tag < 128; tag++)
      if (tags[tag].outstanding)
        count++;
    return count;
  endfunction

  function automatic void report_pending();
    foreach (expected[j])
      $display("  pending (%s, flit cycle %0d, deadline %0d): %s%s", expected[j].what, expected[j].flit_cycle,
               expected[j].deadline, expected_text(expected[j]), expected[j].masked ? ", masked" : "");
    foreach (unmatched[i])
      $display("  received, not yet matched: %s", record_text(unmatched[i].record));
  endfunction

  initial begin
    if ($test$plusargs("verbose"))
      verbose = 1'b1;
    settings_defaults();
    settings[REG_CONTROL] = '0;
    open_period(1'b0);
    clear_tags();
    dram_clear();
    store_clear_all();
    for (int k = 0; k < 16; k++) begin
      received_by_kind[k] = 0;
      expected_by_kind[k] = 0;
      mask_settled[k] = -1000;
    end
    for (int k = 0; k < HISTORY; k++)
      history[k].cycle = -1;
    resync[0] = 1'b1;
    resync[1] = 1'b1;
    flits[0] = 0;
    flits[1] = 0;
    crc_errors[0] = 0;
    crc_errors[1] = 0;
  end

endmodule
