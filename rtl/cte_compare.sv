// Data check of MemData lines against the store or the pattern.
//
// The context of every MemData header (tag, line address, whether it matched a
// MemRd) waits in a two-entry in-order queue until the flit unit delivers its
// line, and then the store is read. In the next cycle the line is compared
// byte by byte with both the stored data and the pattern, and the stored data's
// CRC is folded per SRAM. The cycle after picks the expected line, finishes the
// CRC check and reduces the mismatches to a count and a first byte, and the
// last cycle presents the record.

module cte_compare (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         context_push,
  input  logic         context_checked,
  input  logic [6:0]   context_tag,
  input  logic [33:0]  context_addr,
  input  logic         messages_lost,

  input  logic         line_valid,
  input  logic [511:0] line_data,
  input  logic [15:0]  line_seq,

  output logic         store_read_en,
  output logic [6:0]   store_read_index,
  input  logic         store_valid,
  input  logic [26:0]  store_line_tag,
  input  logic [15:0]  store_crc,
  input  logic [511:0] store_data,

  output logic [33:0]  pattern_addr,
  input  logic [511:0] pattern,

  output logic         record_valid,
  output logic [127:0] record,
  output logic [3:0]   record_age
);

  localparam logic [3:0] KIND_DATA_MISMATCH = 4'd1;
  localparam logic [3:0] KIND_STORE_CORRUPT = 4'd9;

  // Context queue. A bad S2M flit ends every open MemData, and their contexts
  // are all in the queue two cycles later, so the queue is emptied then.
  logic        lost_delayed;
  logic [1:0]  context_count;
  logic        context_checked_entry [2];
  logic [6:0]  context_tag_entry [2];
  logic [33:0] context_addr_entry [2];
  logic        launch;

  assign launch = line_valid && (context_count != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_delayed <= 1'b0;
      context_count <= '0;
    end else begin
      lost_delayed <= messages_lost;
      if (lost_delayed) begin
        context_count <= '0;
      end else begin
        context_count <= context_count - 2'(launch) + 2'(context_push);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      context_checked_entry[0] <= context_checked_entry[1];
      context_tag_entry[0] <= context_tag_entry[1];
      context_addr_entry[0] <= context_addr_entry[1];
    end
    if (context_push) begin
      if (context_count == 2'd0 || (context_count == 2'd1 && launch)) begin
        context_checked_entry[0] <= context_checked;
        context_tag_entry[0] <= context_tag;
        context_addr_entry[0] <= context_addr;
      end else begin
        context_checked_entry[1] <= context_checked;
        context_tag_entry[1] <= context_tag;
        context_addr_entry[1] <= context_addr;
      end
    end
  end

  // Launch: read the store, hold the line
  logic         check_launch;
  logic         read_checked;
  logic [6:0]   read_tag;
  logic [33:0]  read_addr;
  logic [15:0]  read_seq;
  logic         read_clk;
  logic [511:0] read_line;

  assign check_launch = launch && context_checked_entry[0];
  assign store_read_en = check_launch;
  assign store_read_index = context_addr_entry[0][6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_checked <= 1'b0;
    end else begin
      read_checked <= check_launch;
    end
  end

  cte_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (check_launch),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_tag <= context_tag_entry[0];
    read_addr <= context_addr_entry[0];
    read_seq <= line_seq;
    read_line <= line_data;
  end

  // Compare with both expected lines
  logic        tag_match;
  logic [63:0] store_differs;
  logic [63:0] pattern_differs;
  logic [15:0] crc_part [8];

  assign pattern_addr = read_addr;
  assign tag_match = store_valid && (store_line_tag == read_addr[33:7]);

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      store_differs[index] = |(read_line[8 * index +: 8] ^ store_data[8 * index +: 8]);
      pattern_differs[index] = |(read_line[8 * index +: 8] ^ pattern[8 * index +: 8]);
    end
  end

  // The stored line's CRC, folded per data SRAM. The first part carries the
  // initial value, so the XOR of all eight is the CRC of the line.
  for (genvar ram = 0; ram < 8; ram++) begin : g_crc_part
    cte_crc16 #(
      .WIDTH           (512),
      .INCLUDE_INITIAL (ram == 0)
    ) u_crc_part (
      .data (store_data & ({448'd0, {64{1'b1}}} << (64 * ram))),
      .crc  (crc_part[ram])
    );
  end

  // Compare stage registers
  logic         compared_checked;
  logic         compared_tag_match;
  logic         compared_index_valid;
  logic [6:0]   compared_tag;
  logic [33:0]  compared_addr;
  logic [15:0]  compared_seq;
  logic [26:0]  compared_held_tag;
  logic [15:0]  compared_stored_crc;
  logic [15:0]  compared_crc_part [8];
  logic [63:0]  compared_store_differs;
  logic [63:0]  compared_pattern_differs;
  logic         compared_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      compared_checked <= 1'b0;
    end else begin
      compared_checked <= read_checked;
    end
  end

  cte_clock_gate u_compared_gate (
    .clk         (clk),
    .enable      (read_checked),
    .test_enable (test_enable),
    .gated_clk   (compared_clk)
  );

  // The line tag and CRC are kept only where the index was valid, so an
  // unwritten SRAM word never reaches a record
  always_ff @(posedge compared_clk) begin
    compared_tag_match <= tag_match;
    compared_index_valid <= store_valid;
    compared_tag <= read_tag;
    compared_addr <= read_addr;
    compared_seq <= read_seq;
    compared_held_tag <= store_valid ? store_line_tag : 27'd0;
    compared_stored_crc <= tag_match ? store_crc : 16'd0;
    compared_crc_part <= crc_part;
    compared_store_differs <= store_differs;
    compared_pattern_differs <= pattern_differs;
  end

  // Reduce: expected line, CRC check, count and first byte
  logic        stored_crc_bad;
  logic [15:0] data_crc;
  logic [63:0] differs;
  logic [6:0]  differ_count;
  logic [5:0]  first_differ;

  always_comb begin
    data_crc = '0;
    for (int ram = 0; ram < 8; ram++) begin
      data_crc = data_crc ^ compared_crc_part[ram];
    end
  end

  assign stored_crc_bad = compared_tag_match && (data_crc != compared_stored_crc);
  assign differs = compared_tag_match ? compared_store_differs : compared_pattern_differs;

  always_comb begin
    differ_count = '0;
    for (int index = 0; index < 64; index++) begin
      differ_count = differ_count + 7'(differs[index]);
    end
  end

  always_comb begin
    first_differ = '0;
    for (int index = 63; index >= 0; index--) begin
      if (differs[index]) begin
        first_differ = 6'(index);
      end
    end
  end

  // Record stage registers
  logic        reduced_valid;
  logic        reduced_corrupt;
  logic        reduced_pattern;
  logic        reduced_index_valid;
  logic [6:0]  reduced_tag;
  logic [33:0] reduced_addr;
  logic [15:0] reduced_seq;
  logic [26:0] reduced_held_tag;
  logic [15:0] reduced_stored_crc;
  logic [15:0] reduced_data_crc;
  logic [6:0]  reduced_count;
  logic [5:0]  reduced_first;
  logic        reduced_clk;
  logic        failed;

  assign failed = compared_checked && (stored_crc_bad || (differs != 64'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      reduced_valid <= 1'b0;
    end else begin
      reduced_valid <= failed;
    end
  end

  cte_clock_gate u_reduced_gate (
    .clk         (clk),
    .enable      (failed),
    .test_enable (test_enable),
    .gated_clk   (reduced_clk)
  );

  always_ff @(posedge reduced_clk) begin
    reduced_corrupt <= stored_crc_bad;
    reduced_pattern <= !compared_tag_match;
    reduced_index_valid <= compared_index_valid;
    reduced_tag <= compared_tag;
    reduced_addr <= compared_addr;
    reduced_seq <= compared_seq;
    reduced_held_tag <= compared_held_tag;
    reduced_stored_crc <= compared_stored_crc;
    reduced_data_crc <= data_crc;
    reduced_count <= differ_count;
    reduced_first <= first_differ;
  end

  // DATA_MISMATCH or STORE_CORRUPT
  always_comb begin
    record = '0;
    record[4] = 1'b1;
    record[11:5] = reduced_tag;
    record[27:12] = reduced_seq;
    record[61:28] = reduced_addr;
    if (reduced_corrupt) begin
      record[3:0] = KIND_STORE_CORRUPT;
      record[85:70] = reduced_stored_crc;
      record[101:86] = reduced_data_crc;
    end else begin
      record[3:0] = KIND_DATA_MISMATCH;
      record[76:70] = reduced_count;
      record[82:77] = reduced_first;
      record[83] = reduced_pattern;
      record[84] = reduced_index_valid;
      record[111:85] = reduced_held_tag;
    end
  end

  assign record_valid = reduced_valid;
  assign record_age = 4'd5;

endmodule
