// Flit unit of one direction: port register, CRC check, slot split and line assembly.
//
// A flit's CRC is checked in its port cycle, and in the next cycle its header
// is handed on and its data chunks go, oldest first, to the messages that still
// owe data. Lines are four chunks and the chunks of a direction form one
// stream, so stream chunk s lands in line position s mod 4 and one crossbar
// serves both the line that completes and the one that starts. After a bad
// flit or a reset the open messages are reported lost, and the owed count of
// the next good flit tells how many chunks to skip.

module cte_flit_rx #(
  parameter bit DIRECTION = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         flit_valid,
  input  logic [543:0] flit,

  output logic         header_valid,
  output logic [7:0]   header_opcode,
  output logic [6:0]   header_tag,
  output logic [33:0]  header_addr,
  output logic [15:0]  header_seq,
  output logic         header_accepted,
  output logic         flit_taken,
  output logic         flit_bad,
  output logic         protocol_error,

  output logic         line_valid,
  output logic [511:0] line_data,
  output logic [33:0]  line_addr,
  output logic [15:0]  line_seq,

  output logic [15:0]  seq_count,

  output logic         record_valid,
  output logic [127:0] record,
  output logic [3:0]   record_age
);

  localparam logic [7:0] OPCODE_LOW = DIRECTION ? 8'd3 : 8'd1;
  localparam logic [7:0] OPCODE_HIGH = DIRECTION ? 8'd4 : 8'd2;
  localparam logic [7:0] DATA_OPCODE = DIRECTION ? 8'd3 : 8'd2;
  localparam logic [3:0] KIND_CRC_ERROR = 4'd7;
  localparam logic [3:0] KIND_LOST_MESSAGE = 4'd8;

  // Port register
  logic         port_valid;
  logic [543:0] port_flit;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= flit_valid;
    end
    port_flit <= flit;
  end

  // CRC and header checks
  logic [15:0] crc_computed;
  logic        fields_legal;
  logic        port_good;

  cte_crc16 #(
    .WIDTH (528)
  ) u_crc (
    .data (port_flit[527:0]),
    .crc  (crc_computed)
  );

  always_comb begin
    fields_legal = (port_flit[8:5] <= 4'd8);
    if (port_flit[0]) begin
      fields_legal = fields_legal && (port_flit[4:2] <= 3'd4);
    end else begin
      fields_legal = fields_legal && (port_flit[4:2] <= 3'd3);
    end
  end

  assign port_good = (crc_computed == port_flit[543:528]) && fields_legal;

  // Flit sequence number
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_count <= '0;
    end else if (port_valid) begin
      seq_count <= seq_count + 16'd1;
    end
  end

  // Parsed flit
  logic         parsed_valid;
  logic         parsed_good;
  logic         parsed_all_data;
  logic         parsed_has_header;
  logic [2:0]   parsed_chunks;
  logic [3:0]   parsed_owed;
  logic [7:0]   parsed_opcode;
  logic [6:0]   parsed_tag;
  logic [33:0]  parsed_addr;
  logic [15:0]  parsed_crc_received;
  logic [15:0]  parsed_crc_computed;
  logic [15:0]  parsed_seq;
  logic [511:0] parsed_slots;

  always_ff @(posedge clk) begin
    if (rst) begin
      parsed_valid <= 1'b0;
      parsed_good <= 1'b0;
    end else begin
      parsed_valid <= port_valid;
      parsed_good <= port_valid && port_good;
    end
    parsed_all_data <= port_flit[0];
    parsed_has_header <= port_flit[1];
    parsed_chunks <= port_flit[4:2];
    parsed_owed <= port_flit[8:5];
    parsed_opcode <= port_flit[23:16];
    parsed_tag <= port_flit[30:24];
    parsed_addr <= port_flit[65:32];
    parsed_crc_received <= port_flit[543:528];
    parsed_crc_computed <= crc_computed;
    parsed_seq <= seq_count;
  end

  logic slot_clk;

  cte_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    parsed_slots <= port_flit[527:16];
  end

  // Header hand-off
  logic parsed_bad;
  logic message_header;
  logic opcode_of_direction;

  assign parsed_bad = parsed_valid && !parsed_good;
  assign message_header = parsed_good && !parsed_all_data && parsed_has_header;
  assign opcode_of_direction = (parsed_opcode == OPCODE_LOW) || (parsed_opcode == OPCODE_HIGH);

  assign header_valid = message_header && opcode_of_direction;
  assign header_opcode = parsed_opcode;
  assign header_tag = parsed_tag;
  assign header_addr = parsed_addr;
  assign header_seq = parsed_seq;
  assign flit_taken = parsed_valid;
  assign flit_bad = parsed_bad;
  assign protocol_error = message_header && !opcode_of_direction;

  // Open messages, oldest first, and the position of the next chunk
  logic         in_sync;
  logic [3:0]   discard_count;
  logic [1:0]   message_count;
  logic [6:0]   message_tag [2];
  logic [33:0]  message_addr [2];
  logic [1:0]   fill;
  logic [127:0] assembly [4];

  // Chunk assignment
  logic [3:0] discard_start;
  logic [2:0] discarded;
  logic [2:0] available;
  logic       accept;
  logic [3:0] owed_total;
  logic [2:0] used;
  logic [3:0] filled;
  logic       line_complete;

  always_comb begin
    discard_start = in_sync ? discard_count : parsed_owed;
    discarded = (discard_start < 4'(parsed_chunks)) ? discard_start[2:0] : parsed_chunks;
    available = parsed_chunks - discarded;

    accept = message_header && (parsed_opcode == DATA_OPCODE) && (message_count != 2'd2);

    owed_total = 4'd0;
    if (message_count != 2'd0) begin
      owed_total = 4'd4 - 4'(fill);
    end
    if (message_count == 2'd2) begin
      owed_total = owed_total + 4'd4;
    end
    if (accept) begin
      owed_total = owed_total + 4'd4;
    end

    used = (owed_total < 4'(available)) ? owed_total[2:0] : available;
    filled = 4'(fill) + 4'(used);
    line_complete = parsed_good && (message_count != 2'd0) && (filled >= 4'd4);
  end

  assign header_accepted = accept;

  // Crossbar, position p takes chunk (discarded + (p - fill) mod 4)
  logic [127:0] crossbar [4];
  logic [3:0]   position_load;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      logic [1:0] offset;
      logic [1:0] slot;

      offset = 2'(position) - fill;
      slot = 2'(discarded) + offset + (parsed_all_data ? 2'd0 : 2'd1);
      crossbar[position] = parsed_slots[128 * slot +: 128];
      position_load[position] = parsed_good && (3'(offset) < used);
    end
  end

  for (genvar position = 0; position < 4; position++) begin : g_assembly
    logic         assembly_clk;
    logic [127:0] stored_chunk;

    cte_clock_gate u_assembly_gate (
      .clk         (clk),
      .enable      (position_load[position]),
      .test_enable (test_enable),
      .gated_clk   (assembly_clk)
    );

    always_ff @(posedge assembly_clk) begin
      stored_chunk <= crossbar[position];
    end

    assign assembly[position] = stored_chunk;
  end

  // Completed line
  logic line_clk;

  cte_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_complete),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    for (int position = 0; position < 4; position++) begin
      if (2'(position) >= fill) begin
        line_data[128 * position +: 128] <= crossbar[position];
      end else begin
        line_data[128 * position +: 128] <= assembly[position];
      end
    end
    line_addr <= message_addr[0];
    line_seq <= parsed_seq;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= line_complete;
    end
  end

  // Message state
  always_ff @(posedge clk) begin
    if (rst) begin
      in_sync <= 1'b0;
      discard_count <= '0;
      message_count <= '0;
      fill <= '0;
    end else if (parsed_bad) begin
      in_sync <= 1'b0;
      message_count <= '0;
      fill <= '0;
    end else if (parsed_good) begin
      in_sync <= 1'b1;
      discard_count <= discard_start - 4'(discarded);
      fill <= filled[1:0];
      message_count <= message_count - 2'(line_complete) + 2'(accept);
    end
  end

  // Tags and addresses of open messages; a completed line leaves the head
  always_ff @(posedge clk) begin
    if (parsed_good) begin
      if (line_complete) begin
        message_tag[0] <= message_tag[1];
        message_addr[0] <= message_addr[1];
      end
      if (accept) begin
        if (message_count == 2'd0 || (message_count == 2'd1 && line_complete)) begin
          message_tag[0] <= parsed_tag;
          message_addr[0] <= parsed_addr;
        end else begin
          message_tag[1] <= parsed_tag;
          message_addr[1] <= parsed_addr;
        end
      end
    end
  end

  // Lost messages, reported one per cycle after the bad flit's own record
  logic [1:0]  lost_count;
  logic [6:0]  lost_tag [2];
  logic [15:0] lost_seq [2];
  logic [3:0]  lost_age [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_count <= '0;
    end else if (parsed_bad) begin
      if (lost_count == 2'd0) begin
        lost_count <= message_count;
      end else if (message_count != 2'd0) begin
        lost_count <= 2'd2;
      end
    end else if (lost_count != 2'd0) begin
      lost_count <= lost_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (lost_age[entry] != 4'd15) begin
        lost_age[entry] <= lost_age[entry] + 4'd1;
      end
    end
    if (parsed_bad) begin
      if (lost_count == 2'd0) begin
        lost_tag[0] <= message_tag[0];
        lost_seq[0] <= parsed_seq;
        lost_age[0] <= 4'd2;
        lost_tag[1] <= message_tag[1];
        lost_seq[1] <= parsed_seq;
        lost_age[1] <= 4'd2;
      end else if (lost_count == 2'd1) begin
        lost_tag[1] <= message_tag[0];
        lost_seq[1] <= parsed_seq;
        lost_age[1] <= 4'd2;
      end
    end else if (lost_count != 2'd0) begin
      lost_tag[0] <= lost_tag[1];
      lost_seq[0] <= lost_seq[1];
      lost_age[0] <= (lost_age[1] == 4'd15) ? 4'd15 : lost_age[1] + 4'd1;
    end
  end

  // CRC_ERROR and LOST_MESSAGE records
  always_comb begin
    record = '0;
    record[4] = DIRECTION;
    if (parsed_bad) begin
      record_valid = 1'b1;
      record_age = 4'd1;
      record[3:0] = KIND_CRC_ERROR;
      record[27:12] = parsed_seq;
      record[85:70] = parsed_crc_received;
      record[101:86] = parsed_crc_computed;
    end else begin
      record_valid = (lost_count != 2'd0);
      record_age = lost_age[0];
      record[3:0] = KIND_LOST_MESSAGE;
      record[11:5] = lost_tag[0];
      record[27:12] = lost_seq[0];
      record[77:70] = DATA_OPCODE;
    end
  end

endmodule
