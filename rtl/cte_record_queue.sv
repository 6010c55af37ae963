// Record queue: holding registers, round-robin arbiter, four-entry queue and result port.
//
// Each record source has a holding register, and one full holding register per
// core cycle moves into a free queue entry, which counts its age from the flit
// that its record names. At each cap_clk edge the cap side drops every entry
// that can no longer transfer within 14 core cycles and loads the oldest of the
// others into the output register. An entry is full while its core-side written
// bit differs from its cap-side taken bit, so each clock only toggles its own bits.
//
// A record whose kind has its bit set in the record-kind mask (release 1.1) is not
// written, exactly as with check_en low: it is neither queued nor dropped. The mask
// is read where the record would load its holding register, and the bit is chosen by
// the record's own kind field, so a source that emits several kinds is masked kind
// by kind.
//
// With stop_on_fail set (release 1.3), a cycle in which check_en is high and some
// source has a record of an unmasked kind starts a stop, and stop_due rises
// STOP_DELAY - 1 cycles later, so that check_en clears STOP_DELAY cycles after the
// trigger. The delay covers the spread of the sources' record ages, so every failure
// of a flit up to the one that triggered the stop is still written. A CONTROL write or
// a core reset drops every pending stop.

module cte_record_queue #(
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
  output logic                      stop_due,

  input  logic [SOURCES-1:0]        source_valid,
  // The sources leave the dropped field and detail bits 127 to 112 at 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SOURCES-1:0][127:0] source_record,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SOURCES-1:0][3:0]   source_age,

  output logic                      res_valid,
  output logic [127:0]              res_record,
  input  logic                      res_ready,

  output logic [2:0]                queued_inc,
  output logic [2:0]                dropped_inc
);

  localparam int ENTRIES = 4;

  // An entry whose age reaches this value in the cycle before a cap_clk edge
  // would transfer after more than 14 cycles (loaded at the edge, sent at the next)
  localparam logic [3:0] EXPIRED_AGE = 4'd12;

  // Detail bits 127 to 112 are 0 in every kind, and the dropped field is
  // filled in at the port, so an entry keeps the other 104 bits
  typedef logic [103:0] body_t;

  function automatic logic [3:0] older(input logic [3:0] age);
    return (age == 4'd15) ? 4'd15 : age + 4'd1;
  endfunction

  logic either_rst;

  assign either_rst = core_rst || cap_rst;

  // Holding registers
  logic [SOURCES-1:0] hold_full;
  logic [SOURCES-1:0] hold_load;
  logic [SOURCES-1:0] hold_drop;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] source_kept;
  logic [15:0]        kind_masked;
  body_t              hold_body [SOURCES];
  logic [3:0]         hold_age [SOURCES];

  // Kinds 1 to 9 have a mask bit; kind 0 and kinds 10 to 15 are never masked
  assign kind_masked = {6'd0, record_mask, 1'b0};

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      source_kept[source] = source_valid[source] && !kind_masked[source_record[source][3:0]];
      hold_load[source] = check_en && source_kept[source] && (!hold_full[source] || grant[source]);
      hold_drop[source] = check_en && source_kept[source] && hold_full[source] && !grant[source];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      hold_full <= '0;
    end else begin
      hold_full <= hold_load | (hold_full & ~grant);
    end
  end

  // Stop on first failure. Records age from 0 (TIMEOUT) to 5 (DATA_MISMATCH and
  // STORE_CORRUPT) cycles after their flit when they are due here.
  localparam int STOP_DELAY = 6;

  logic                  stop_trigger;
  logic [STOP_DELAY-1:1] stop_pending;

  assign stop_trigger = check_en && stop_on_fail && (source_kept != '0);

  always_ff @(posedge core_clk) begin
    if (core_rst || stop_cancel) begin
      stop_pending <= '0;
    end else begin
      stop_pending <= {stop_pending[STOP_DELAY-2:1], stop_trigger};
    end
  end

  assign stop_due = stop_pending[STOP_DELAY-1];

  for (genvar source = 0; source < SOURCES; source++) begin : g_hold
    logic  hold_clk;
    body_t held_body;

    cte_clock_gate u_hold_gate (
      .clk         (core_clk),
      .enable      (hold_load[source]),
      .test_enable (test_enable),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_body <= {source_record[source][111:70], source_record[source][61:0]};
    end

    assign hold_body[source] = held_body;

    always_ff @(posedge core_clk) begin
      if (hold_load[source]) begin
        hold_age[source] <= older(source_age[source]);
      end else begin
        hold_age[source] <= older(hold_age[source]);
      end
    end
  end

  // Queue entries
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] taken;
  logic [ENTRIES-1:0] entry_full;
  body_t              entry_body [ENTRIES];
  logic [3:0]         entry_age [ENTRIES];

  assign entry_full = written ^ taken;

  // Round-robin grant into the lowest free entry
  logic                       slot_free;
  logic [1:0]                 free_slot;
  logic [$clog2(SOURCES)-1:0] pointer;
  logic [$clog2(SOURCES)-1:0] granted;
  logic                       any_grant;

  always_comb begin
    slot_free = 1'b0;
    free_slot = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_full[entry]) begin
        slot_free = 1'b1;
        free_slot = 2'(entry);
      end
    end
  end

  always_comb begin
    logic [$clog2(SOURCES):0] candidate;

    any_grant = 1'b0;
    granted = '0;
    grant = '0;
    for (int step = SOURCES - 1; step >= 0; step--) begin
      candidate = ($clog2(SOURCES) + 1)'(pointer) + ($clog2(SOURCES) + 1)'(step);
      if (candidate >= ($clog2(SOURCES) + 1)'(SOURCES)) begin
        candidate = candidate - ($clog2(SOURCES) + 1)'(SOURCES);
      end
      if (hold_full[candidate[$clog2(SOURCES)-1:0]] && slot_free && !either_rst) begin
        any_grant = 1'b1;
        granted = candidate[$clog2(SOURCES)-1:0];
      end
    end
    if (any_grant) begin
      grant[granted] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pointer <= '0;
    end else if (any_grant) begin
      pointer <= (32'(granted) == SOURCES - 1) ? '0 : granted + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (either_rst) begin
      written <= '0;
    end else if (any_grant) begin
      written[free_slot] <= !written[free_slot];
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic  entry_load;
    logic  entry_clk;
    body_t stored_body;

    assign entry_load = any_grant && (free_slot == 2'(entry));

    cte_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (entry_load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_body <= hold_body[granted];
    end

    assign entry_body[entry] = stored_body;

    always_ff @(posedge core_clk) begin
      if (entry_load) begin
        entry_age[entry] <= older(hold_age[granted]);
      end else begin
        entry_age[entry] <= older(entry_age[entry]);
      end
    end
  end

  // Cap side: drop expired entries, load the oldest timely one
  logic [ENTRIES-1:0] expired;
  logic [ENTRIES-1:0] timely;
  logic               can_load;
  logic               load;
  logic [1:0]         pick;
  logic [2:0]         discards;

  always_comb begin
    logic [3:0] pick_age;

    for (int entry = 0; entry < ENTRIES; entry++) begin
      expired[entry] = entry_full[entry] && (entry_age[entry] >= EXPIRED_AGE);
      timely[entry] = entry_full[entry] && (entry_age[entry] < EXPIRED_AGE);
    end
    pick = '0;
    pick_age = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (timely[entry] && (!timely[pick] || entry_age[entry] > pick_age)) begin
        pick = 2'(entry);
        pick_age = entry_age[entry];
      end
    end
    discards = 3'(expired[0]) + 3'(expired[1]) + 3'(expired[2]) + 3'(expired[3]);
  end

  assign can_load = !res_valid || res_ready;
  assign load = can_load && (timely != '0);

  always_ff @(posedge cap_clk) begin
    if (either_rst) begin
      taken <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (expired[entry] || (load && pick == 2'(entry))) begin
          taken[entry] <= !taken[entry];
        end
      end
    end
  end

  // Drop counts: the core side keeps a running count of holding-register drops
  // and the cap side takes the difference at each of its edges
  logic [4:0] hold_drop_total;
  logic [4:0] hold_drop_seen;
  logic [4:0] hold_drops_new;
  logic [7:0] drops_unreported;
  logic [9:0] drops_now;
  logic [7:0] dropped_field;

  // The running count wraps, so the difference must be taken in its own
  // five bits before it is widened.
  assign hold_drops_new = hold_drop_total - hold_drop_seen;
  assign drops_now = 10'(drops_unreported) + 10'(hold_drops_new) + 10'(discards);
  assign dropped_field = (drops_now > 10'd255) ? 8'd255 : drops_now[7:0];

  // Output register
  logic out_clk;

  cte_clock_gate u_out_gate (
    .clk         (cap_clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  logic [111:0] out_record;

  always_ff @(posedge out_clk) begin
    out_record <= {entry_body[pick][103:62], dropped_field, entry_body[pick][61:0]};
  end

  assign res_record = {16'd0, out_record};

  always_ff @(posedge cap_clk) begin
    if (either_rst) begin
      res_valid <= 1'b0;
      hold_drop_seen <= '0;
      drops_unreported <= '0;
    end else begin
      res_valid <= load || (res_valid && !res_ready);
      hold_drop_seen <= hold_drop_total;
      drops_unreported <= load ? 8'd0 : dropped_field;
    end
  end

  // Counters. Queue drops reach the core side once, in the core cycle after
  // their cap_clk edge, and a burst is spread over later cycles.
  logic       cap_phase;
  logic       cap_phase_seen;
  logic [2:0] discards_last;
  logic [4:0] drops_pending;
  logic [4:0] drops_base;

  always_ff @(posedge cap_clk) begin
    if (either_rst) begin
      cap_phase <= 1'b0;
      discards_last <= '0;
    end else begin
      cap_phase <= !cap_phase;
      discards_last <= discards;
    end
  end

  assign drops_base = (cap_phase != cap_phase_seen) ? drops_pending + 5'(discards_last) : drops_pending;

  // Holding-register drops of this cycle. They settle late, behind the sources' record
  // valids and kinds, and the duplicate and response records of the tag tracker (sources
  // 0 and 1 at the top) settle last. So the counters' next values are formed from
  // registers for every count of drops, the count of the other sources picks three of
  // them, and the count of sources 0 and 1 picks the result.
  localparam int LATE = 2;
  localparam int EARLY = SOURCES - LATE;
  localparam int LOWER = EARLY / 2;
  localparam int UPPER = EARLY - LOWER;

  // Next hold_drop_total, drops_pending and dropped_inc
  typedef struct packed {
    logic [4:0] total;
    logic [4:0] pending;
    logic [2:0] reported;
  } drop_next_t;

  drop_next_t       drop_next_by_count [SOURCES+1];
  drop_next_t       drop_next_by_late [LATE+1];
  drop_next_t       drop_next;
  logic [LOWER:0]   lower_at_least;
  logic [UPPER:0]   upper_at_least;
  logic [EARLY:0]   early_at_least;
  logic [LATE:0]    late_exactly;

  // The five-bit sum drops_base + count wraps, so it is over 7 only where
  // drops_base lies between 8 - count and 31 - count.
  always_comb begin
    logic over;

    for (int count = 0; count <= SOURCES; count++) begin
      over = (drops_base >= 5'(8 - count)) && (drops_base <= 5'(31 - count));
      drop_next_by_count[count].total = hold_drop_total + 5'(count);
      drop_next_by_count[count].pending = over ? drops_base - 5'(7 - count) : 5'd0;
      drop_next_by_count[count].reported = over ? 3'd7 : drops_base[2:0] + 3'(count);
    end
  end

  // Count of the early sources as a thermometer code, merged from two halves
  always_comb begin
    lower_at_least = '0;
    for (int count = 0; count <= LOWER; count++) begin
      lower_at_least[count] = ($countones(hold_drop[LATE+LOWER-1:LATE]) >= count);
    end
    upper_at_least = '0;
    for (int count = 0; count <= UPPER; count++) begin
      upper_at_least[count] = ($countones(hold_drop[SOURCES-1:LATE+LOWER]) >= count);
    end

    early_at_least = '0;
    for (int count = 0; count <= EARLY; count++) begin
      for (int lower = 0; lower <= LOWER; lower++) begin
        if (count - lower >= 0 && count - lower <= UPPER) begin
          early_at_least[count] = early_at_least[count]
                                | (lower_at_least[lower] & upper_at_least[count - lower]);
        end
      end
    end

    for (int count = 0; count <= LATE; count++) begin
      late_exactly[count] = ($countones(hold_drop[LATE-1:0]) == count);
    end
  end

  // The early count picks through a tree of multiplexers, each selected by one bit of
  // its thermometer code: a stage keeps the upper half of a span of counts where the
  // count reaches that half.
  localparam int PICK_TERMS = 1 << $clog2(EARLY + 1);

  always_comb begin
    drop_next_t            terms [PICK_TERMS];
    logic [PICK_TERMS-1:0] reached;

    reached = PICK_TERMS'(early_at_least);
    for (int late = 0; late <= LATE; late++) begin
      for (int count = 0; count < PICK_TERMS; count++) begin
        terms[count] = (count <= EARLY) ? drop_next_by_count[count + late] : '0;
      end
      for (int step = 1; step < PICK_TERMS; step = step * 2) begin
        for (int index = 0; index < PICK_TERMS; index = index + 2 * step) begin
          terms[index] = reached[index + step] ? terms[index + step] : terms[index];
        end
      end
      drop_next_by_late[late] = terms[0];
    end

    drop_next = '0;
    for (int late = 0; late <= LATE; late++) begin
      drop_next = drop_next | ({$bits(drop_next_t){late_exactly[late]}} & drop_next_by_late[late]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (either_rst) begin
      hold_drop_total <= '0;
    end else begin
      hold_drop_total <= drop_next.total;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cap_phase_seen <= 1'b0;
      drops_pending <= '0;
    end else begin
      cap_phase_seen <= cap_phase;
      drops_pending <= drop_next.pending;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      dropped_inc <= '0;
      queued_inc <= '0;
    end else begin
      dropped_inc <= drop_next.reported;
      queued_inc <= {2'b00, any_grant};
    end
  end

endmodule
