// Expected-data store: 128 written lines, direct-mapped on line address bits 6 to 0.
//
// Every completed MemWr line is written into the eight data SRAMs, and its
// line tag (address bits 33 to 7) and line CRC into the line tag SRAM, all at
// one edge, so a read never sees half of a write. The valid bits sit in flops
// and are cleared by either the core reset or the settings reset.

module cte_expect_store (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         settings_rst,

  input  logic         write_valid,
  input  logic [33:0]  write_addr,
  input  logic [511:0] write_data,

  input  logic         read_en,
  input  logic [6:0]   read_index,
  output logic         read_valid,
  output logic [26:0]  read_line_tag,
  output logic [15:0]  read_crc,
  output logic [511:0] read_data
);

  logic [6:0]   write_index;
  logic [15:0]  write_crc;
  logic [127:0] line_valid;

  assign write_index = write_addr[6:0];

  cte_crc16 #(
    .WIDTH (512)
  ) u_write_crc (
    .data (write_data),
    .crc  (write_crc)
  );

  // Valid bits
  always_ff @(posedge clk) begin
    if (core_rst || settings_rst) begin
      line_valid <= '0;
    end else if (write_valid) begin
      line_valid[write_index] <= 1'b1;
    end
  end

  // Valid bit as it stood when the SRAMs were read
  always_ff @(posedge clk) begin
    if (read_en) begin
      read_valid <= line_valid[read_index];
    end
  end

  // Line tag and CRC
  // Bits 63 to 43 of the line tag word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] tag_word;
  /* verilator lint_on UNUSEDSIGNAL */

  cte_sram_1r1w u_line_tag_ram (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_index),
    .read_data  (tag_word),
    .write_en   (write_valid),
    .write_addr (write_index),
    .write_data ({21'd0, write_crc, write_addr[33:7]})
  );

  assign read_line_tag = tag_word[26:0];
  assign read_crc = tag_word[42:27];

  // Data, bytes 8j to 8j+7 in RAM j
  cte_sram_1r1w u_data_ram0 (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_index),
    .read_data  (read_data[63:0]),
    .write_en   (write_valid),
    .write_addr (write_index),
    .write_data (write_data[63:0])
  );

  cte_sram_1r1w u_data_ram1 (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_index),
    .read_data  (read_data[127:64]),
    .write_en   (write_valid),
    .write_addr (write_index),
    .write_data (write_data[127:64])
  );

  cte_sram_1r1w u_data_ram2 (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_index),
    .read_data  (read_data[191:128]),
    .write_en   (write_valid),
    .write_addr (write_index),
    .write_data (write_data[191:128])
  );

  cte_sram_1r1w u_data_ram3 (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_index),
    .read_data  (read_data[255:192]),
    .write_en   (write_valid),
    .write_addr (write_index),
    .write_data (write_data[255:192])
  );

  cte_sram_1r1w u_data_ram4 (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_index),
    .read_data  (read_data[319:256]),
    .write_en   (write_valid),
    .write_addr (write_index),
    .write_data (write_data[319:256])
  );

  cte_sram_1r1w u_data_ram5 (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_index),
    .read_data  (read_data[383:320]),
    .write_en   (write_valid),
    .write_addr (write_index),
    .write_data (write_data[383:320])
  );

  cte_sram_1r1w u_data_ram6 (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_index),
    .read_data  (read_data[447:384]),
    .write_en   (write_valid),
    .write_addr (write_index),
    .write_data (write_data[447:384])
  );

  cte_sram_1r1w u_data_ram7 (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_index),
    .read_data  (read_data[511:448]),
    .write_en   (write_valid),
    .write_addr (write_index),
    .write_data (write_data[511:448])
  );

endmodule
