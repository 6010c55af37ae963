// DRAM model of the interface specification for requests made while a setting changes

package cte_window_pkg;

  localparam int WINDOW_BANKS = 32;
  localparam int WINDOW_COUNTDOWN_MAX = 16383;

  typedef struct {
    int t_cl;
    int t_rcd;
    int t_rp;
    int t_ras;
    int t_ccd;
    int t_rrd;
    int t_wr;
    int t_rfc;
    int base_lat;
    int slack;
  } timing_t;

  // Terms of a request that read settings. Near a write the window's terms and each countdown
  // that the request writes may take the old or the new values, each on its own.
  localparam int TERM_START    = 0;  // c and lo
  localparam int TERM_WAIT_BUS = 1;  // lo in wbus
  localparam int TERM_WAIT_ACT = 2;  // a in wact
  localparam int TERM_WIDTH    = 3;  // SLACK and T_RFC
  localparam int TERM_COL      = 4;  // col = c + T_CCD
  localparam int TERM_ACT      = 5;  // act = a + T_RAS + T_RP
  localparam int TERM_PRE      = 6;  // pre = a + T_RAS
  localparam int TERM_SPACING  = 7;  // actsp = max(actsp, a) + T_RRD
  localparam int TERM_BUS      = 8;  // bus = max(bus, lo) + T_CCD
  localparam int TERM_WRITE    = 9;  // pre = max(pre, c + T_WR)
  localparam int TERMS         = 10;
  localparam int ALL_TERMS     = (1 << TERMS) - 1;

  // Terms that read a setting whose value differs between the two timings
  function automatic int changed_terms(timing_t old_timing, timing_t new_timing);
    int terms;
    terms = 0;
    if (old_timing.t_rcd != new_timing.t_rcd)
      terms |= (1 << TERM_START) | (1 << TERM_WAIT_BUS) | (1 << TERM_COL) | (1 << TERM_BUS) | (1 << TERM_WRITE);
    if (old_timing.t_rp != new_timing.t_rp)
      terms |= ALL_TERMS & ~(1 << TERM_WIDTH);
    if (old_timing.base_lat != new_timing.base_lat || old_timing.t_cl != new_timing.t_cl)
      terms |= (1 << TERM_START) | (1 << TERM_WAIT_BUS) | (1 << TERM_BUS);
    if (old_timing.slack != new_timing.slack || old_timing.t_rfc != new_timing.t_rfc)
      terms |= 1 << TERM_WIDTH;
    if (old_timing.t_ccd != new_timing.t_ccd)
      terms |= (1 << TERM_COL) | (1 << TERM_BUS);
    if (old_timing.t_ras != new_timing.t_ras)
      terms |= (1 << TERM_ACT) | (1 << TERM_PRE);
    if (old_timing.t_rrd != new_timing.t_rrd)
      terms |= 1 << TERM_SPACING;
    if (old_timing.t_wr != new_timing.t_wr)
      terms |= 1 << TERM_WRITE;
    return terms;
  endfunction

  // Bank and rank state. A bank's countdowns stand as in cycle bank_at, the rank's as in cycle
  // rank_at, and each reads one lower in every later cycle, down to 0. probe records which
  // values the probed request took: 1 old, 2 new, 3 both (it reads no setting that changed).
  typedef struct {
    bit     open [WINDOW_BANKS];
    int     row [WINDOW_BANKS];
    int     act [WINDOW_BANKS];
    int     col [WINDOW_BANKS];
    int     pre [WINDOW_BANKS];
    longint bank_at [WINDOW_BANKS];
    int     bus;
    int     spacing;
    longint rank_at;
    int     probe;
  } dram_t;

  // A request and, when seen, the window that the design gave it
  typedef struct {
    string  name;
    longint at;
    int     bank;
    int     row;
    bit     is_write;
    bit     seen;
    int     lo;
    int     width;
  } window_request_t;

  function automatic dram_t dram_empty();
    dram_t dram;
    for (int bank = 0; bank < WINDOW_BANKS; bank++) begin
      dram.open[bank] = 1'b0;
      dram.row[bank] = 0;
      dram.act[bank] = 0;
      dram.col[bank] = 0;
      dram.pre[bank] = 0;
      dram.bank_at[bank] = 0;
    end
    dram.bus = 0;
    dram.spacing = 0;
    dram.rank_at = 0;
    dram.probe = 0;
    return dram;
  endfunction

  function automatic int run_down(int value, longint cycles);
    return longint'(value) > cycles ? int'(longint'(value) - cycles) : 0;
  endfunction

  function automatic int limit(longint value);
    return value > WINDOW_COUNTDOWN_MAX ? WINDOW_COUNTDOWN_MAX : int'(value);
  endfunction

  function automatic longint larger(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // Column command and ACT of a request as the given timing puts them
  function automatic void commands(dram_t dram, window_request_t request, timing_t timing, output longint column_at,
                                   output longint act_at, output bit needs_act);
    int bank;
    bank = request.bank;
    act_at = 0;
    needs_act = 1'b1;
    if (dram.open[bank] && dram.row[bank] == request.row) begin
      column_at = dram.col[bank];
      needs_act = 1'b0;
    end else if (!dram.open[bank]) begin
      column_at = dram.act[bank] + timing.t_rcd;
      act_at = dram.act[bank];
    end else begin
      column_at = dram.pre[bank] + timing.t_rp + timing.t_rcd;
      act_at = dram.pre[bank] + timing.t_rp;
    end
  endfunction

  // One request: its window, and the update that the next request sees. Bit k of new_terms
  // gives term k the new timing.
  function automatic void dram_step(inout dram_t dram, input window_request_t request, input timing_t old_timing,
                                    input timing_t new_timing, input int new_terms, output int lo,
                                    output int width);
    timing_t timing [TERMS];
    longint  column_at [TERMS];
    longint  act_at [TERMS];
    bit      needs_act;
    int      bank;
    longint  wait_bus;
    longint  wait_act;

    bank = request.bank;
    dram.act[bank] = run_down(dram.act[bank], request.at - dram.bank_at[bank]);
    dram.col[bank] = run_down(dram.col[bank], request.at - dram.bank_at[bank]);
    dram.pre[bank] = run_down(dram.pre[bank], request.at - dram.bank_at[bank]);
    dram.bank_at[bank] = request.at;
    dram.bus = run_down(dram.bus, request.at - dram.rank_at);
    dram.spacing = run_down(dram.spacing, request.at - dram.rank_at);
    dram.rank_at = request.at;

    for (int term = 0; term < TERMS; term++) begin
      timing[term] = new_terms[term] ? new_timing : old_timing;
      commands(dram, request, timing[term], column_at[term], act_at[term], needs_act);
    end

    lo = int'(timing[TERM_START].base_lat + column_at[TERM_START] + timing[TERM_START].t_cl);
    wait_bus = request.is_write ? 0 : larger(dram.bus - (timing[TERM_WAIT_BUS].base_lat +
                                                         column_at[TERM_WAIT_BUS] + timing[TERM_WAIT_BUS].t_cl), 0);
    wait_act = needs_act ? larger(dram.spacing - act_at[TERM_WAIT_ACT], 0) : 0;
    width = limit(timing[TERM_WIDTH].slack + wait_bus + wait_act + timing[TERM_WIDTH].t_rfc);

    dram.open[bank] = 1'b1;
    dram.row[bank] = request.row;
    dram.col[bank] = limit(column_at[TERM_COL] + timing[TERM_COL].t_ccd);
    if (needs_act) begin
      dram.act[bank] = limit(act_at[TERM_ACT] + timing[TERM_ACT].t_ras + timing[TERM_ACT].t_rp);
      dram.pre[bank] = limit(act_at[TERM_PRE] + timing[TERM_PRE].t_ras);
      dram.spacing = limit(larger(dram.spacing, act_at[TERM_SPACING]) + timing[TERM_SPACING].t_rrd);
    end
    if (!request.is_write)
      dram.bus = limit(larger(dram.bus, timing[TERM_BUS].base_lat + column_at[TERM_BUS] + timing[TERM_BUS].t_cl) +
                       timing[TERM_BUS].t_ccd);
    else
      dram.pre[bank] = limit(larger(dram.pre[bank], column_at[TERM_WRITE] + timing[TERM_WRITE].t_wr));
  endfunction

  function automatic string state_key(dram_t dram, int banks [$]);
    string key;
    key = $sformatf("%0d %0d %0d %0d", dram.bus, dram.spacing, dram.rank_at, dram.probe);
    foreach (banks[k])
      key = {key, $sformatf(" %0d %0d %0d %0d %0d %0d", dram.open[banks[k]], dram.row[banks[k]],
                            dram.act[banks[k]], dram.col[banks[k]], dram.pre[banks[k]], dram.bank_at[banks[k]])};
    return key;
  endfunction

  // Windows of every request by one scenario, with '2' taken as the old values
  function automatic string windows_text(window_request_t requests [$], timing_t old_timing, timing_t new_timing,
                                         string scenario);
    dram_t dram;
    string text;
    dram = dram_empty();
    text = "";
    foreach (requests[k]) begin
      int lo;
      int width;
      dram_step(dram, requests[k], old_timing, new_timing, scenario[k] == "1" ? ALL_TERMS : 0, lo, width);
      if (requests[k].seen)
        text = {text, $sformatf(" %s [%0d, +%0d]", requests[k].name, lo, width)};
    end
    return text;
  endfunction

  function automatic string seen_text(window_request_t requests [$]);
    string text;
    text = "";
    foreach (requests[k])
      if (requests[k].seen)
        text = {text, $sformatf(" %s [%0d, +%0d]", requests[k].name, requests[k].lo, requests[k].width)};
    return text;
  endfunction

  // Whether one choice of values, within one of the scenarios, gives every window seen. A scenario
  // has a character for each request: '0' for the old values, '1' for the new, '2' for either, term
  // by term. The states that match the windows so far are carried from request to request. On
  // success, found has bit 0 set when a matching choice gave request probe the old values
  // throughout and bit 1 when the new.
  function automatic bit windows_possible(window_request_t requests [$], timing_t old_timing, timing_t new_timing,
                                          string scenarios [$], int probe, output int found);
    int terms;
    int banks [$];
    bit bank_listed [int];
    bit matched;
    terms = changed_terms(old_timing, new_timing);
    foreach (requests[k])
      if (!bank_listed.exists(requests[k].bank)) begin
        bank_listed[requests[k].bank] = 1'b1;
        banks.push_back(requests[k].bank);
      end
    found = 0;
    matched = 1'b0;
    foreach (scenarios[s]) begin
      dram_t states [$];
      states.push_back(dram_empty());
      for (int k = 0; k < requests.size() && states.size() > 0; k++) begin
        dram_t next [$];
        bit    next_seen [string];
        foreach (states[i])
          for (int choice = 0; choice <= ALL_TERMS; choice++) begin
            dram_t dram;
            int    new_terms;
            int    lo;
            int    width;
            string key;
            if ((choice & ~terms) != 0)
              continue;
            if (scenarios[s][k] == "0" && choice != 0)
              continue;
            if (scenarios[s][k] == "1" && choice != terms)
              continue;
            new_terms = scenarios[s][k] == "1" ? ALL_TERMS : choice;
            dram = states[i];
            dram_step(dram, requests[k], old_timing, new_timing, new_terms, lo, width);
            if (requests[k].seen && (lo != requests[k].lo || width != requests[k].width))
              continue;
            if (k == probe)
              dram.probe = (choice == 0 ? 1 : 0) | (choice == terms ? 2 : 0);
            key = state_key(dram, banks);
            if (!next_seen.exists(key)) begin
              next_seen[key] = 1'b1;
              next.push_back(dram);
            end
          end
        states = next;
      end
      if (states.size() > 0)
        matched = 1'b1;
      foreach (states[i])
        found |= states[i].probe;
    end
    return matched;
  endfunction

endpackage
