// Alfreton-CTE, CXL.mem test engine: clock entry, resets and the units

module alfreton_cte #(
  parameter int NUM_BANKS = 32
) (
  input  logic         core_clk,
  input  logic         cap_clk,
  input  logic         cfg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         cap_rst_n,
  input  logic         cfg_rst_n,

  input  logic         m2s_valid,
  input  logic [543:0] m2s_flit,
  input  logic         s2m_valid,
  input  logic [543:0] s2m_flit,

  output logic         res_valid,
  output logic [127:0] res_record,
  input  logic         res_ready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_mode,
  input  logic         scan_en,
  // Chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Clock entry
  logic core_tree;
  logic cap_tree;
  logic cfg_tree;

  cte_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (core_tree)
  );

  cte_clock_mux u_cap_clock_mux (
    .functional_clk (cap_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (cap_tree)
  );

  cte_clock_mux u_cfg_clock_mux (
    .functional_clk (cfg_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (cfg_tree)
  );

  // Resets. The core reset is held at least two cycles so that a cap_clk
  // edge always sees it and both sides of the record queue are cleared.
  logic core_rst;
  logic cap_rst;
  logic cfg_rst;
  logic settings_rst;

  cte_reset_sync #(
    .STRETCH (1)
  ) u_core_reset_sync (
    .clk       (core_tree),
    .rst_n_pin (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  cte_reset_sync #(
    .STRETCH (0)
  ) u_cap_reset_sync (
    .clk       (cap_tree),
    .rst_n_pin (cap_rst_n),
    .scan_mode (scan_mode),
    .rst       (cap_rst)
  );

  cte_reset_sync #(
    .STRETCH (0)
  ) u_cfg_reset_sync (
    .clk       (cfg_tree),
    .rst_n_pin (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst       (cfg_rst)
  );

  cte_sync #(
    .WIDTH (1)
  ) u_settings_reset_sync (
    .clk (core_tree),
    .d   (cfg_rst),
    .q   (settings_rst)
  );

  // Register port and registers
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        check_en;
  logic        stop_on_fail;
  logic        control_write;
  logic        stop_due;
  logic [9:1]  record_mask;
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
  logic [13:0] timeout;
  logic [4:0]  bank_lsb;
  logic [4:0]  row_lsb;
  logic [31:0] seed;
  logic        response_matched;
  logic [2:0]  queued_inc;
  logic [2:0]  dropped_inc;

  cte_reg_port u_reg_port (
    .cfg_clk      (cfg_tree),
    .core_clk     (core_tree),
    .cfg_rst      (cfg_rst),
    .core_rst     (core_rst),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // M2S flits
  logic         m2s_header_valid;
  logic [7:0]   m2s_header_opcode;
  logic [6:0]   m2s_header_tag;
  logic [33:0]  m2s_header_addr;
  logic [15:0]  m2s_header_seq;
  logic         m2s_flit_taken;
  logic         m2s_flit_bad;
  logic         m2s_protocol_error;
  logic         m2s_line_valid;
  logic [511:0] m2s_line_data;
  logic [33:0]  m2s_line_addr;
  logic         m2s_record_valid;
  logic [127:0] m2s_record;
  logic [3:0]   m2s_record_age;

  cte_flit_rx #(
    .DIRECTION (1'b0)
  ) u_m2s_rx (
    .clk             (core_tree),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .flit_valid      (m2s_valid),
    .flit            (m2s_flit),
    .header_valid    (m2s_header_valid),
    .header_opcode   (m2s_header_opcode),
    .header_tag      (m2s_header_tag),
    .header_addr     (m2s_header_addr),
    .header_seq      (m2s_header_seq),
    .header_accepted (),
    .flit_taken      (m2s_flit_taken),
    .flit_bad        (m2s_flit_bad),
    .protocol_error  (m2s_protocol_error),
    .line_valid      (m2s_line_valid),
    .line_data       (m2s_line_data),
    .line_addr       (m2s_line_addr),
    .line_seq        (),
    .seq_count       (),
    .record_valid    (m2s_record_valid),
    .record          (m2s_record),
    .record_age      (m2s_record_age)
  );

  // S2M flits
  logic         s2m_header_valid;
  logic [7:0]   s2m_header_opcode;
  logic [6:0]   s2m_header_tag;
  logic [15:0]  s2m_header_seq;
  logic         s2m_header_accepted;
  logic         s2m_flit_taken;
  logic         s2m_flit_bad;
  logic         s2m_protocol_error;
  logic         s2m_line_valid;
  logic [511:0] s2m_line_data;
  logic [15:0]  s2m_line_seq;
  logic [15:0]  s2m_seq_count;
  logic         s2m_record_valid;
  logic [127:0] s2m_record;
  logic [3:0]   s2m_record_age;

  cte_flit_rx #(
    .DIRECTION (1'b1)
  ) u_s2m_rx (
    .clk             (core_tree),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .flit_valid      (s2m_valid),
    .flit            (s2m_flit),
    .header_valid    (s2m_header_valid),
    .header_opcode   (s2m_header_opcode),
    .header_tag      (s2m_header_tag),
    .header_addr     (),
    .header_seq      (s2m_header_seq),
    .header_accepted (s2m_header_accepted),
    .flit_taken      (s2m_flit_taken),
    .flit_bad        (s2m_flit_bad),
    .protocol_error  (s2m_protocol_error),
    .line_valid      (s2m_line_valid),
    .line_data       (s2m_line_data),
    .line_addr       (),
    .line_seq        (s2m_line_seq),
    .seq_count       (s2m_seq_count),
    .record_valid    (s2m_record_valid),
    .record          (s2m_record),
    .record_age      (s2m_record_age)
  );

  // DRAM model
  logic [15:0] request_stamp;
  logic [15:0] window_start;
  logic [13:0] window_width;

  cte_dram_model #(
    .NUM_BANKS (NUM_BANKS)
  ) u_dram_model (
    .clk            (core_tree),
    .rst            (core_rst),
    .t_cl           (t_cl),
    .t_rcd          (t_rcd),
    .t_rp           (t_rp),
    .t_ras          (t_ras),
    .t_ccd          (t_ccd),
    .t_rrd          (t_rrd),
    .t_wr           (t_wr),
    .t_rfc          (t_rfc),
    .base_lat       (base_lat),
    .slack          (slack),
    .bank_lsb       (bank_lsb),
    .row_lsb        (row_lsb),
    .request_valid  (m2s_header_valid),
    .request_write  (m2s_header_opcode == 8'd2),
    .request_addr   (m2s_header_addr),
    .request_stamp  (request_stamp),
    .window_start   (window_start),
    .window_width   (window_width)
  );

  // Tag tracker
  logic         context_push;
  logic         context_checked;
  logic [6:0]   context_tag;
  logic [33:0]  context_addr;
  logic         duplicate_valid;
  logic [127:0] duplicate_record;
  logic [3:0]   duplicate_age;
  logic         response_record_valid;
  logic [127:0] response_record;
  logic [3:0]   response_record_age;
  logic         timeout_valid;
  logic [127:0] timeout_record;
  logic [3:0]   timeout_age;

  cte_tag_tracker u_tag_tracker (
    .clk                   (core_tree),
    .rst                   (core_rst),
    .test_enable           (scan_en),
    .timeout               (timeout),
    .request_valid         (m2s_header_valid),
    .request_opcode        (m2s_header_opcode),
    .request_tag           (m2s_header_tag),
    .request_addr          (m2s_header_addr),
    .request_seq           (m2s_header_seq),
    .request_stamp         (request_stamp),
    .window_start          (window_start),
    .window_width          (window_width),
    .response_valid        (s2m_header_valid),
    .response_opcode       (s2m_header_opcode),
    .response_tag          (s2m_header_tag),
    .response_seq          (s2m_header_seq),
    .response_accepted     (s2m_header_accepted),
    .s2m_seq_count         (s2m_seq_count),
    .context_push          (context_push),
    .context_checked       (context_checked),
    .context_tag           (context_tag),
    .context_addr          (context_addr),
    .response_matched      (response_matched),
    .duplicate_valid       (duplicate_valid),
    .duplicate_record      (duplicate_record),
    .duplicate_age         (duplicate_age),
    .response_record_valid (response_record_valid),
    .response_record       (response_record),
    .response_record_age   (response_record_age),
    .timeout_valid         (timeout_valid),
    .timeout_record        (timeout_record),
    .timeout_age           (timeout_age)
  );

  // Expected-data store
  logic         store_read_en;
  logic [6:0]   store_read_index;
  logic         store_valid;
  logic [26:0]  store_line_tag;
  logic [15:0]  store_crc;
  logic [511:0] store_data;

  cte_expect_store u_expect_store (
    .clk           (core_tree),
    .core_rst      (core_rst),
    .settings_rst  (settings_rst),
    .write_valid   (m2s_line_valid),
    .write_addr    (m2s_line_addr),
    .write_data    (m2s_line_data),
    .read_en       (store_read_en),
    .read_index    (store_read_index),
    .read_valid    (store_valid),
    .read_line_tag (store_line_tag),
    .read_crc      (store_crc),
    .read_data     (store_data)
  );

  // Pattern and compare
  logic [33:0]  pattern_addr;
  logic [511:0] pattern;
  logic         compare_record_valid;
  logic [127:0] compare_record;
  logic [3:0]   compare_record_age;

  cte_pattern_gen u_pattern_gen (
    .addr    (pattern_addr),
    .seed    (seed),
    .pattern (pattern)
  );

  cte_compare u_compare (
    .clk              (core_tree),
    .rst              (core_rst),
    .test_enable      (scan_en),
    .context_push     (context_push),
    .context_checked  (context_checked),
    .context_tag      (context_tag),
    .context_addr     (context_addr),
    .messages_lost    (s2m_flit_bad),
    .line_valid       (s2m_line_valid),
    .line_data        (s2m_line_data),
    .line_seq         (s2m_line_seq),
    .store_read_en    (store_read_en),
    .store_read_index (store_read_index),
    .store_valid      (store_valid),
    .store_line_tag   (store_line_tag),
    .store_crc        (store_crc),
    .store_data       (store_data),
    .pattern_addr     (pattern_addr),
    .pattern          (pattern),
    .record_valid     (compare_record_valid),
    .record           (compare_record),
    .record_age       (compare_record_age)
  );

  // Record queue and result port
  cte_record_queue #(
    .SOURCES (6)
  ) u_record_queue (
    .core_clk      (core_tree),
    .cap_clk       (cap_tree),
    .core_rst      (core_rst),
    .cap_rst       (cap_rst),
    .test_enable   (scan_en),
    .check_en      (check_en),
    .record_mask   (record_mask),
    .stop_on_fail  (stop_on_fail),
    .stop_cancel   (control_write),
    .stop_due      (stop_due),
    .source_valid  ({s2m_record_valid, m2s_record_valid, timeout_valid,
                     compare_record_valid, response_record_valid, duplicate_valid}),
    .source_record ({s2m_record, m2s_record, timeout_record,
                     compare_record, response_record, duplicate_record}),
    .source_age    ({s2m_record_age, m2s_record_age, timeout_age,
                     compare_record_age, response_record_age, duplicate_age}),
    .res_valid     (res_valid),
    .res_record    (res_record),
    .res_ready     (res_ready),
    .queued_inc    (queued_inc),
    .dropped_inc   (dropped_inc)
  );

  cte_regs u_regs (
    .clk                (core_tree),
    .settings_rst       (settings_rst),
    .core_rst           (core_rst),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .check_en           (check_en),
    .stop_on_fail       (stop_on_fail),
    .control_write      (control_write),
    .stop_due           (stop_due),
    .record_mask        (record_mask),
    .t_cl               (t_cl),
    .t_rcd              (t_rcd),
    .t_rp               (t_rp),
    .t_ras              (t_ras),
    .t_ccd              (t_ccd),
    .t_rrd              (t_rrd),
    .t_wr               (t_wr),
    .t_rfc              (t_rfc),
    .base_lat           (base_lat),
    .slack              (slack),
    .timeout            (timeout),
    .bank_lsb           (bank_lsb),
    .row_lsb            (row_lsb),
    .seed               (seed),
    .m2s_flit_inc       (m2s_flit_taken),
    .s2m_flit_inc       (s2m_flit_taken),
    .m2s_crc_inc        (m2s_flit_bad),
    .s2m_crc_inc        (s2m_flit_bad),
    .response_inc       (response_matched),
    .protocol_error_inc (2'(m2s_protocol_error) + 2'(s2m_protocol_error)),
    .queued_inc         (queued_inc),
    .dropped_inc        (dropped_inc)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 16'd0;

endmodule
