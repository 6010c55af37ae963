// Tag tracker: one entry per tag, matched against responses and aged for timeouts.
//
// A request's window, kind and line address are written into the tracker SRAM
// three cycles after its header flit, and its valid bit, age and start epoch
// are set in flops at the same edge. A response reads the SRAM with its tag, is
// matched in its cycle 2 against the valid bit and the stored kind, and has its
// latency judged in cycle 3. Ages advance on a tick every TIMEOUT/2 cycles, and
// expired tags are reported one per cycle, lowest first.

module cte_tag_tracker (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic [13:0]  timeout,

  input  logic         request_valid,
  input  logic [7:0]   request_opcode,
  input  logic [6:0]   request_tag,
  input  logic [33:0]  request_addr,
  input  logic [15:0]  request_seq,
  output logic [15:0]  request_stamp,

  input  logic [15:0]  window_start,
  input  logic [13:0]  window_width,

  input  logic         response_valid,
  input  logic [7:0]   response_opcode,
  input  logic [6:0]   response_tag,
  input  logic [15:0]  response_seq,
  input  logic         response_accepted,
  input  logic [15:0]  s2m_seq_count,

  output logic         context_push,
  output logic         context_checked,
  output logic [6:0]   context_tag,
  output logic [33:0]  context_addr,

  output logic         response_matched,

  output logic         duplicate_valid,
  output logic [127:0] duplicate_record,
  output logic [3:0]   duplicate_age,

  output logic         response_record_valid,
  output logic [127:0] response_record,
  output logic [3:0]   response_record_age,

  output logic         timeout_valid,
  output logic [127:0] timeout_record,
  output logic [3:0]   timeout_age
);

  localparam logic [7:0] OPCODE_MEM_WR = 8'd2;
  localparam logic [7:0] OPCODE_CMP = 8'd4;
  localparam logic [3:0] KIND_EARLY = 4'd2;
  localparam logic [3:0] KIND_LATE = 4'd3;
  localparam logic [3:0] KIND_UNEXPECTED_TAG = 4'd4;
  localparam logic [3:0] KIND_DUPLICATE_TAG = 4'd5;
  localparam logic [3:0] KIND_TIMEOUT = 4'd6;

  // Cycle stamps. The judging stamp runs two cycles behind, so a response in
  // its cycle 3 sees the count that its header had in cycle 1, as a request's did.
  logic [15:0] judge_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_stamp <= 16'd0;
      judge_stamp <= 16'hFFFE;
    end else begin
      request_stamp <= request_stamp + 16'd1;
      judge_stamp <= judge_stamp + 16'd1;
    end
  end

  // Request pipeline, cycles 2 and 3
  logic        request2_valid;
  logic        request2_write;
  logic [6:0]  request2_tag;
  logic [33:0] request2_addr;
  logic [15:0] request2_seq;
  logic        request3_valid;
  logic        request3_write;
  logic [6:0]  request3_tag;
  logic [33:0] request3_addr;
  logic [15:0] request3_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      request2_valid <= 1'b0;
      request3_valid <= 1'b0;
    end else begin
      request2_valid <= request_valid;
      request3_valid <= request2_valid;
    end
    request2_write <= (request_opcode == OPCODE_MEM_WR);
    request2_tag <= request_tag;
    request2_addr <= request_addr;
    request2_seq <= request_seq;
    request3_write <= request2_write;
    request3_tag <= request2_tag;
    request3_addr <= request2_addr;
    request3_seq <= request2_seq;
  end

  // Tracker SRAM
  logic [63:0] write_word;
  logic [63:0] read_word;

  assign write_word = {window_start[14], window_width, window_start[13:0], request3_addr, request3_write};

  cte_sram_1r1w u_tracker_ram (
    .clk        (clk),
    .read_en    (response_valid),
    .read_addr  (response_tag),
    .read_data  (read_word),
    .write_en   (request3_valid),
    .write_addr (request3_tag),
    .write_data (write_word)
  );

  // A read at the edge that writes its tag returns the old word, so the
  // written word is kept for that response (a response two cycles after its request)
  logic        bypass_hit;
  logic        bypass_clk;
  logic [63:0] bypass_word;

  assign bypass_hit = request3_valid && response_valid && (request3_tag == response_tag);

  cte_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass_hit),
    .test_enable (test_enable),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_word <= write_word;
  end

  // Response pipeline, cycle 2
  logic        response2_valid;
  logic        response2_cmp;
  logic [7:0]  response2_opcode;
  logic [6:0]  response2_tag;
  logic [15:0] response2_seq;
  logic        response2_accepted;
  logic        response2_bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      response2_valid <= 1'b0;
      response2_accepted <= 1'b0;
    end else begin
      response2_valid <= response_valid;
      response2_accepted <= response_accepted;
    end
    response2_cmp <= (response_opcode == OPCODE_CMP);
    response2_opcode <= response_opcode;
    response2_tag <= response_tag;
    response2_seq <= response_seq;
    response2_bypass <= bypass_hit;
  end

  // Tag state in flops
  logic [127:0] tag_valid;
  logic [1:0]   tag_age [128];
  logic [2:0]   tag_epoch [128];

  // Expired tags, lowest first
  logic [127:0] expired;
  logic         pick_valid;
  logic [6:0]   pick_tag;

  always_comb begin
    for (int tag = 0; tag < 128; tag++) begin
      expired[tag] = tag_valid[tag] && (tag_age[tag] == 2'd3);
    end
  end

  // Two-level search: the lowest group of eight, then the lowest tag in it
  always_comb begin
    logic [15:0] group_any;
    logic [2:0]  group_first [16];
    logic [3:0]  group_pick;

    for (int group = 0; group < 16; group++) begin
      group_any[group] = |expired[8 * group +: 8];
      group_first[group] = 3'd0;
      for (int index = 7; index >= 0; index--) begin
        if (expired[8 * group + index]) begin
          group_first[group] = 3'(index);
        end
      end
    end
    group_pick = 4'd0;
    for (int group = 15; group >= 0; group--) begin
      if (group_any[group]) begin
        group_pick = 4'(group);
      end
    end
    pick_valid = |group_any;
    pick_tag = {group_pick, group_first[group_pick]};
  end

  // Match in cycle 2. A tag that a request sets at this edge is still too
  // young, and a tag that a timeout reports now is already gone.
  logic [63:0] entry_word;
  logic        entry_outstanding;
  logic        matched;

  assign entry_word = response2_bypass ? bypass_word : read_word;
  assign entry_outstanding = tag_valid[response2_tag]
                          && !(request3_valid && (request3_tag == response2_tag))
                          && !(pick_valid && (pick_tag == response2_tag));
  assign matched = response2_valid && entry_outstanding && (entry_word[0] == response2_cmp);

  assign context_push = response2_accepted;
  assign context_checked = matched;
  assign context_tag = response2_tag;
  assign context_addr = matched ? entry_word[34:1] : 34'd0;

  // Timeout tick, every TIMEOUT/2 cycles
  logic [12:0] tick_count;
  logic [12:0] tick_period;
  logic        tick;

  assign tick_period = (timeout[13:1] == 13'd0) ? 13'd1 : timeout[13:1];
  assign tick = (timeout != 14'd0) && (tick_count + 13'd1 >= tick_period);

  always_ff @(posedge clk) begin
    if (rst || tick) begin
      tick_count <= '0;
    end else if (timeout != 14'd0) begin
      tick_count <= tick_count + 13'd1;
    end
  end

  // Valid bits, ages and upper stamp bits
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      for (int tag = 0; tag < 128; tag++) begin
        if (request3_valid && (request3_tag == 7'(tag))) begin
          tag_valid[tag] <= 1'b1;
        end else if (matched && (response2_tag == 7'(tag))) begin
          tag_valid[tag] <= 1'b0;
        end else if (pick_valid && (pick_tag == 7'(tag))) begin
          tag_valid[tag] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 128; tag++) begin
      if (request3_valid && (request3_tag == 7'(tag))) begin
        tag_age[tag] <= 2'd0;
      end else if (tick && tag_valid[tag] && (tag_age[tag] != 2'd3)) begin
        tag_age[tag] <= tag_age[tag] + 2'd1;
      end
    end
  end

  // Start epochs. The SRAM keeps bits 14 to 0 of a window's start stamp. For the
  // rest, each tag counts the 32,768-cycle epochs from its start's epoch to the
  // judging stamp's, -1 to 3, and stops at far, where any response is over
  // 65,535 cycles late. Latency is then exact however long a tag stays
  // outstanding, as it can with timeouts off. The count runs with or without a
  // timeout and never reports anything, so the ages are left alone. It is kept
  // in a Johnson code (000, 001, 011, 111, 110, then 100 for far), so that a
  // step is a shift and costs each tag no adder.
  localparam logic [2:0] EPOCH_BEFORE = 3'b000;
  localparam logic [2:0] EPOCH_SAME = 3'b001;
  localparam logic [2:0] EPOCH_AFTER = 3'b011;

  // Far is the code's only state with bit 2 set and bit 1 clear
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic epoch_far(input logic [2:0] code);
    return code[2] && !code[1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [2:0] epoch_step(input logic [2:0] code);
    return epoch_far(code) ? code : {code[1:0], !code[2]};
  endfunction

  logic        epoch_tick;
  logic [15:0] judge_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] start_lead;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  epoch_first;

  assign epoch_tick = (judge_stamp[14:0] == 15'h7FFF);
  assign judge_next = judge_stamp + 16'd1;
  assign start_lead = judge_next - window_start;

  // A new window starts up to 18,200 cycles after the judging stamp that
  // follows the write, or one cycle before it
  always_comb begin
    if (judge_next[15] == window_start[15]) begin
      epoch_first = EPOCH_SAME;
    end else if (start_lead[15]) begin
      epoch_first = EPOCH_BEFORE;
    end else begin
      epoch_first = EPOCH_AFTER;
    end
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 128; tag++) begin
      if (request3_valid && (request3_tag == 7'(tag))) begin
        tag_epoch[tag] <= epoch_first;
      end else if (epoch_tick) begin
        tag_epoch[tag] <= epoch_step(tag_epoch[tag]);
      end
    end
  end

  // Duplicate tag, checked as the request is written
  logic duplicate;

  assign duplicate = request3_valid
                  && tag_valid[request3_tag]
                  && !(pick_valid && (pick_tag == request3_tag));

  always_comb begin
    duplicate_record = '0;
    duplicate_record[3:0] = KIND_DUPLICATE_TAG;
    duplicate_record[11:5] = request3_tag;
    duplicate_record[27:12] = request3_seq;
    duplicate_record[61:28] = request3_addr;
  end

  assign duplicate_valid = duplicate;
  assign duplicate_age = 4'd3;

  // Response pipeline, cycle 3
  logic        response3_valid;
  logic        response3_matched;
  logic        response3_data;
  logic [7:0]  response3_opcode;
  logic [6:0]  response3_tag;
  logic [15:0] response3_seq;
  logic        entry_clk;
  logic [33:0] entry_addr;
  logic [14:0] entry_start;
  logic [2:0]  entry_epoch;
  logic [13:0] entry_width;
  logic [2:0]  response2_epoch;

  assign response2_epoch = tag_epoch[response2_tag];

  always_ff @(posedge clk) begin
    if (rst) begin
      response3_valid <= 1'b0;
      response3_matched <= 1'b0;
    end else begin
      response3_valid <= response2_valid;
      response3_matched <= matched;
    end
    response3_data <= !response2_cmp;
    response3_opcode <= response2_opcode;
    response3_tag <= response2_tag;
    response3_seq <= response2_seq;
  end

  cte_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (matched),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  // The epoch is taken as it stands after this edge, with the judging stamp of cycle 3
  always_ff @(posedge entry_clk) begin
    entry_addr <= entry_word[34:1];
    entry_start <= {entry_word[63], entry_word[48:35]};
    entry_epoch <= epoch_tick ? epoch_step(response2_epoch) : response2_epoch;
    entry_width <= entry_word[62:49];
  end

  // Latency against the window, as a distance from its start and from its end.
  // An early response is less than 65,536 cycles ahead of the start.
  logic signed [4:0]  epoch_distance;
  logic signed [19:0] offset;
  logic signed [19:0] over;
  logic               far;
  logic               early;
  logic               late;
  logic [15:0]        outside;

  always_comb begin
    case (entry_epoch)
      3'b000:  epoch_distance = -5'sd1;
      3'b001:  epoch_distance = 5'sd0;
      3'b011:  epoch_distance = 5'sd1;
      3'b111:  epoch_distance = 5'sd2;
      default: epoch_distance = 5'sd3;
    endcase
  end

  assign offset = signed'({epoch_distance, 15'd0}) + signed'({5'd0, judge_stamp[14:0]})
                - signed'({5'd0, entry_start});
  assign over = offset - signed'({6'd0, entry_width});
  assign far = epoch_far(entry_epoch);
  assign early = response3_matched && response3_data && !far && offset[19];
  assign late = response3_matched && (far || (!over[19] && (over != 20'sd0)));

  always_comb begin
    if (early) begin
      outside = 16'd0 - offset[15:0];
    end else if (far || (over[19:16] != 4'd0)) begin
      outside = 16'hFFFF;
    end else begin
      outside = over[15:0];
    end
  end

  always_comb begin
    response_record = '0;
    response_record[4] = 1'b1;
    response_record[11:5] = response3_tag;
    response_record[27:12] = response3_seq;
    if (!response3_matched) begin
      response_record[3:0] = KIND_UNEXPECTED_TAG;
      response_record[77:70] = response3_opcode;
    end else begin
      response_record[3:0] = early ? KIND_EARLY : KIND_LATE;
      response_record[61:28] = entry_addr;
      response_record[85:70] = outside;
      response_record[99:86] = entry_width;
    end
  end

  assign response_record_valid = response3_valid && (!response3_matched || early || late);
  assign response_record_age = 4'd3;
  assign response_matched = response3_matched;

  // Timeout record
  always_comb begin
    timeout_record = '0;
    timeout_record[3:0] = KIND_TIMEOUT;
    timeout_record[4] = 1'b1;
    timeout_record[11:5] = pick_tag;
    timeout_record[27:12] = s2m_seq_count;
  end

  assign timeout_valid = pick_valid;
  assign timeout_age = 4'd0;

endmodule
