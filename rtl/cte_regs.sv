// Settings, counters and the register map, in core_clk. An access from the register port is a
// one-cycle pulse: a write updates its register at that edge, a read registers the addressed
// word, and access_done follows one cycle later. The settings are cleared by the cfg reset
// brought into core_clk, the counters by the core reset, and CHECK_EN by either.
// RECORD_MASK (release 1.1) is a setting: one bit per record kind, 9 to 1.
// STOP_ON_FAIL (release 1.3) is a setting in CONTROL bit 1. The record queue then asks for a
// stop after a failure, and CHECK_EN clears unless CONTROL is written first.

module cte_regs (
  input  logic        clk,
  input  logic        settings_rst,
  input  logic        core_rst,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  output logic        check_en,
  output logic        stop_on_fail,
  output logic        control_write,
  input  logic        stop_due,
  output logic [9:1]  record_mask,
  output logic [7:0]  t_cl,
  output logic [7:0]  t_rcd,
  output logic [7:0]  t_rp,
  output logic [7:0]  t_ras,
  output logic [3:0]  t_ccd,
  output logic [5:0]  t_rrd,
  output logic [7:0]  t_wr,
  output logic [9:0]  t_rfc,
  output logic [9:0]  base_lat,
  output logic [9:0]  slack,
  output logic [13:0] timeout,
  output logic [4:0]  bank_lsb,
  output logic [4:0]  row_lsb,
  output logic [31:0] seed,

  input  logic        m2s_flit_inc,
  input  logic        s2m_flit_inc,
  input  logic        m2s_crc_inc,
  input  logic        s2m_crc_inc,
  input  logic        response_inc,
  input  logic [1:0]  protocol_error_inc,
  input  logic [2:0]  queued_inc,
  input  logic [2:0]  dropped_inc
);

  localparam logic [31:0] ID_VALUE = 32'hC7E0_0002;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_RECORD_MASK = 8'h02;
  localparam logic [7:0] ADDR_T_CL = 8'h04;
  localparam logic [7:0] ADDR_T_RCD = 8'h05;
  localparam logic [7:0] ADDR_T_RP = 8'h06;
  localparam logic [7:0] ADDR_T_RAS = 8'h07;
  localparam logic [7:0] ADDR_T_CCD = 8'h08;
  localparam logic [7:0] ADDR_T_RRD = 8'h09;
  localparam logic [7:0] ADDR_T_WR = 8'h0A;
  localparam logic [7:0] ADDR_T_RFC = 8'h0B;
  localparam logic [7:0] ADDR_BASE_LAT = 8'h0C;
  localparam logic [7:0] ADDR_SLACK = 8'h0D;
  localparam logic [7:0] ADDR_TIMEOUT = 8'h0E;
  localparam logic [7:0] ADDR_MAP = 8'h0F;
  localparam logic [7:0] ADDR_SEED = 8'h10;
  localparam logic [7:0] ADDR_FLITS_M2S = 8'h20;
  localparam logic [7:0] ADDR_FLITS_S2M = 8'h21;
  localparam logic [7:0] ADDR_CRC_ERRORS = 8'h22;
  localparam logic [7:0] ADDR_RESPONSES = 8'h23;
  localparam logic [7:0] ADDR_RECORDS_QUEUED = 8'h24;
  localparam logic [7:0] ADDR_RECORDS_DROPPED = 8'h25;
  localparam logic [7:0] ADDR_PROTOCOL_ERRORS = 8'h26;

  localparam logic [4:0] BANK_LSB_MAX = 5'd29;
  localparam logic [4:0] ROW_LSB_MAX = 5'd16;

  logic        write_strobe;
  logic [4:0]  write_bank_lsb;
  logic [4:0]  write_row_lsb;
  logic [31:0] read_value;
  logic [31:0] mask_value;

  logic [31:0] flits_m2s;
  logic [31:0] flits_s2m;
  logic [15:0] crc_errors_m2s;
  logic [15:0] crc_errors_s2m;
  logic [31:0] responses;
  logic [31:0] records_queued;
  logic [31:0] records_dropped;
  logic [31:0] protocol_errors;

  assign write_strobe = access_valid && access_write;
  assign control_write = write_strobe && access_addr == ADDR_CONTROL;

  // Check enable. A CONTROL write in the cycle of a stop wins, and the record queue drops
  // every stop still pending at that edge.

  always_ff @(posedge clk) begin
    if (settings_rst || core_rst) begin
      check_en <= 1'b0;
    end else if (control_write) begin
      check_en <= access_wdata[0];
    end else if (stop_due) begin
      check_en <= 1'b0;
    end
  end

  // Stop on first failure, a setting

  always_ff @(posedge clk) begin
    if (settings_rst) begin
      stop_on_fail <= 1'b0;
    end else if (control_write) begin
      stop_on_fail <= access_wdata[1];
    end
  end

  // Record-kind mask, a setting

  always_ff @(posedge clk) begin
    if (settings_rst) begin
      record_mask <= '0;
    end else if (write_strobe && access_addr == ADDR_RECORD_MASK) begin
      record_mask <= access_wdata[9:1];
    end
  end

  // Settings

  // Out-of-range shifts are stored reduced, so the DRAM model gets a plain register
  assign write_bank_lsb = (access_wdata[4:0] > BANK_LSB_MAX) ? BANK_LSB_MAX : access_wdata[4:0];
  assign write_row_lsb = (access_wdata[12:8] > ROW_LSB_MAX) ? ROW_LSB_MAX : access_wdata[12:8];

  always_ff @(posedge clk) begin
    if (settings_rst) begin
      t_cl <= 8'd17;
      t_rcd <= 8'd17;
      t_rp <= 8'd17;
      t_ras <= 8'd34;
      t_ccd <= 4'd2;
      t_rrd <= 6'd4;
      t_wr <= 8'd32;
      t_rfc <= 10'd313;
      base_lat <= 10'd40;
      slack <= 10'd16;
      timeout <= 14'd8000;
      bank_lsb <= 5'd3;
      row_lsb <= 5'd13;
      seed <= 32'h5EED_0001;
    end else if (write_strobe) begin
      case (access_addr)
        ADDR_T_CL: t_cl <= access_wdata[7:0];
        ADDR_T_RCD: t_rcd <= access_wdata[7:0];
        ADDR_T_RP: t_rp <= access_wdata[7:0];
        ADDR_T_RAS: t_ras <= access_wdata[7:0];
        ADDR_T_CCD: t_ccd <= access_wdata[3:0];
        ADDR_T_RRD: t_rrd <= access_wdata[5:0];
        ADDR_T_WR: t_wr <= access_wdata[7:0];
        ADDR_T_RFC: t_rfc <= access_wdata[9:0];
        ADDR_BASE_LAT: base_lat <= access_wdata[9:0];
        ADDR_SLACK: slack <= access_wdata[9:0];
        ADDR_TIMEOUT: timeout <= access_wdata[13:0];
        ADDR_MAP: begin
          bank_lsb <= write_bank_lsb;
          row_lsb <= write_row_lsb;
        end
        ADDR_SEED: seed <= access_wdata;
        default: ;
      endcase
    end
  end

  // Counters

  always_ff @(posedge clk) begin
    if (core_rst) begin
      flits_m2s <= '0;
      flits_s2m <= '0;
      crc_errors_m2s <= '0;
      crc_errors_s2m <= '0;
      responses <= '0;
      records_queued <= '0;
      records_dropped <= '0;
      protocol_errors <= '0;
    end else begin
      flits_m2s <= flits_m2s + {31'd0, m2s_flit_inc};
      flits_s2m <= flits_s2m + {31'd0, s2m_flit_inc};
      crc_errors_m2s <= crc_errors_m2s + {15'd0, m2s_crc_inc};
      crc_errors_s2m <= crc_errors_s2m + {15'd0, s2m_crc_inc};
      responses <= responses + {31'd0, response_inc};
      records_queued <= records_queued + {29'd0, queued_inc};
      records_dropped <= records_dropped + {29'd0, dropped_inc};
      protocol_errors <= protocol_errors + {30'd0, protocol_error_inc};
    end
  end

  // Read map

  always_comb begin
    case (access_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {30'd0, stop_on_fail, check_en};
      ADDR_T_CL: read_value = {24'd0, t_cl};
      ADDR_T_RCD: read_value = {24'd0, t_rcd};
      ADDR_T_RP: read_value = {24'd0, t_rp};
      ADDR_T_RAS: read_value = {24'd0, t_ras};
      ADDR_T_CCD: read_value = {28'd0, t_ccd};
      ADDR_T_RRD: read_value = {26'd0, t_rrd};
      ADDR_T_WR: read_value = {24'd0, t_wr};
      ADDR_T_RFC: read_value = {22'd0, t_rfc};
      ADDR_BASE_LAT: read_value = {22'd0, base_lat};
      ADDR_SLACK: read_value = {22'd0, slack};
      ADDR_TIMEOUT: read_value = {18'd0, timeout};
      ADDR_MAP: read_value = {19'd0, row_lsb, 3'd0, bank_lsb};
      ADDR_SEED: read_value = seed;
      ADDR_FLITS_M2S: read_value = flits_m2s;
      ADDR_FLITS_S2M: read_value = flits_s2m;
      ADDR_CRC_ERRORS: read_value = {crc_errors_s2m, crc_errors_m2s};
      ADDR_RESPONSES: read_value = responses;
      ADDR_RECORDS_QUEUED: read_value = records_queued;
      ADDR_RECORDS_DROPPED: read_value = records_dropped;
      ADDR_PROTOCOL_ERRORS: read_value = protocol_errors;
      default: read_value = '0;
    endcase
  end

  // RECORD_MASK joins the read map beside it, so the map of release 1.0 stays as it was
  assign mask_value = (access_addr == ADDR_RECORD_MASK) ? {22'd0, record_mask, 1'b0} : '0;

  // Access response

  always_ff @(posedge clk) begin
    if (core_rst) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_valid;
    end
  end

  // No reset, so the word stays stable while the cfg_clk side may be sampling it
  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_rdata <= read_value | mask_value;
    end
  end

endmodule
