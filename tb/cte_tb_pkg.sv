// Types, field layouts and helpers shared by the testbench and the reference model

package cte_tb_pkg;

  typedef logic [543:0] flit_t;
  typedef logic [511:0] line_t;
  typedef logic [127:0] slot_t;
  typedef logic [127:0] record_t;
  typedef logic [33:0]  line_addr_t;

  // Build parameter of the design under test
  localparam int NUM_BANKS = 32;

  localparam int LATENCY_LIMIT = 14;
  localparam int COUNTDOWN_MAX = 16383;

  // Opcodes
  localparam logic [7:0] OP_MEM_RD   = 8'd1;
  localparam logic [7:0] OP_MEM_WR   = 8'd2;
  localparam logic [7:0] OP_MEM_DATA = 8'd3;
  localparam logic [7:0] OP_CMP      = 8'd4;

  // Record kinds
  localparam int KIND_DATA_MISMATCH  = 1;
  localparam int KIND_EARLY          = 2;
  localparam int KIND_LATE           = 3;
  localparam int KIND_UNEXPECTED_TAG = 4;
  localparam int KIND_DUPLICATE_TAG  = 5;
  localparam int KIND_TIMEOUT        = 6;
  localparam int KIND_CRC_ERROR      = 7;
  localparam int KIND_LOST_MESSAGE   = 8;
  localparam int KIND_STORE_CORRUPT  = 9;

  // Register map
  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_CONTROL         = 8'h01;
  localparam logic [7:0] REG_RECORD_MASK     = 8'h02;
  localparam logic [7:0] REG_T_CL            = 8'h04;
  localparam logic [7:0] REG_T_RCD           = 8'h05;
  localparam logic [7:0] REG_T_RP            = 8'h06;
  localparam logic [7:0] REG_T_RAS           = 8'h07;
  localparam logic [7:0] REG_T_CCD           = 8'h08;
  localparam logic [7:0] REG_T_RRD           = 8'h09;
  localparam logic [7:0] REG_T_WR            = 8'h0A;
  localparam logic [7:0] REG_T_RFC           = 8'h0B;
  localparam logic [7:0] REG_BASE_LAT        = 8'h0C;
  localparam logic [7:0] REG_SLACK           = 8'h0D;
  localparam logic [7:0] REG_TIMEOUT         = 8'h0E;
  localparam logic [7:0] REG_MAP             = 8'h0F;
  localparam logic [7:0] REG_SEED            = 8'h10;
  localparam logic [7:0] REG_FLITS_M2S       = 8'h20;
  localparam logic [7:0] REG_FLITS_S2M       = 8'h21;
  localparam logic [7:0] REG_CRC_ERRORS      = 8'h22;
  localparam logic [7:0] REG_RESPONSES       = 8'h23;
  localparam logic [7:0] REG_RECORDS_QUEUED  = 8'h24;
  localparam logic [7:0] REG_RECORDS_DROPPED = 8'h25;
  localparam logic [7:0] REG_PROTOCOL_ERRORS = 8'h26;

  localparam logic [31:0] ID_VALUE = 32'hC7E0_0002;

  // CONTROL bits
  localparam int CONTROL_CHECK_EN     = 0;
  localparam int CONTROL_STOP_ON_FAIL = 1;

  // A stop triggered by a record due in cycle t clears CHECK_EN from cycle t + STOP_DELAY
  localparam int STOP_DELAY = 6;

  // Cycles from the flit that a record names (for TIMEOUT, from its report) to the cycle in which
  // the record is due. LOST_MESSAGE records follow the bad flit's CRC_ERROR one a cycle.
  function automatic int record_age(int kind);
    case (kind)
      KIND_TIMEOUT:        return 0;
      KIND_CRC_ERROR:      return 1;
      KIND_LOST_MESSAGE:   return 2;
      KIND_EARLY, KIND_LATE, KIND_UNEXPECTED_TAG, KIND_DUPLICATE_TAG:
                           return 3;
      KIND_DATA_MISMATCH, KIND_STORE_CORRUPT:
                           return 5;
      default:             return 0;
    endcase
  endfunction

  // Writable bits of a setting, 0 for read-only and unmapped words
  function automatic logic [31:0] setting_mask(logic [7:0] addr);
    case (addr)
      REG_CONTROL:  return 32'h0000_0003;
      REG_RECORD_MASK: return 32'h0000_03FE;
      REG_T_CL:     return 32'h0000_00FF;
      REG_T_RCD:    return 32'h0000_00FF;
      REG_T_RP:     return 32'h0000_00FF;
      REG_T_RAS:    return 32'h0000_00FF;
      REG_T_CCD:    return 32'h0000_000F;
      REG_T_RRD:    return 32'h0000_003F;
      REG_T_WR:     return 32'h0000_00FF;
      REG_T_RFC:    return 32'h0000_03FF;
      REG_BASE_LAT: return 32'h0000_03FF;
      REG_SLACK:    return 32'h0000_03FF;
      REG_TIMEOUT:  return 32'h0000_3FFF;
      REG_MAP:      return 32'h0000_1F1F;
      REG_SEED:     return 32'hFFFF_FFFF;
      default:      return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] setting_reset_value(logic [7:0] addr);
    case (addr)
      REG_T_CL:     return 32'd17;
      REG_T_RCD:    return 32'd17;
      REG_T_RP:     return 32'd17;
      REG_T_RAS:    return 32'd34;
      REG_T_CCD:    return 32'd2;
      REG_T_RRD:    return 32'd4;
      REG_T_WR:     return 32'd32;
      REG_T_RFC:    return 32'd313;
      REG_BASE_LAT: return 32'd40;
      REG_SLACK:    return 32'd16;
      REG_TIMEOUT:  return 32'd8000;
      REG_MAP:      return 32'h0000_0D03;
      REG_SEED:     return 32'h5EED_0001;
      default:      return 32'h0;
    endcase
  endfunction

  function automatic bit is_counter(logic [7:0] addr);
    return addr >= REG_FLITS_M2S && addr <= REG_PROTOCOL_ERRORS;
  endfunction

  function automatic string register_name(logic [7:0] addr);
    case (addr)
      REG_ID:              return "ID";
      REG_CONTROL:         return "CONTROL";
      REG_RECORD_MASK:     return "RECORD_MASK";
      REG_T_CL:            return "T_CL";
      REG_T_RCD:           return "T_RCD";
      REG_T_RP:            return "T_RP";
      REG_T_RAS:           return "T_RAS";
      REG_T_CCD:           return "T_CCD";
      REG_T_RRD:           return "T_RRD";
      REG_T_WR:            return "T_WR";
      REG_T_RFC:           return "T_RFC";
      REG_BASE_LAT:        return "BASE_LAT";
      REG_SLACK:           return "SLACK";
      REG_TIMEOUT:         return "TIMEOUT";
      REG_MAP:             return "MAP";
      REG_SEED:            return "SEED";
      REG_FLITS_M2S:       return "FLITS_M2S";
      REG_FLITS_S2M:       return "FLITS_S2M";
      REG_CRC_ERRORS:      return "CRC_ERRORS";
      REG_RESPONSES:       return "RESPONSES";
      REG_RECORDS_QUEUED:  return "RECORDS_QUEUED";
      REG_RECORDS_DROPPED: return "RECORDS_DROPPED";
      REG_PROTOCOL_ERRORS: return "PROTOCOL_ERRORS";
      default:             return $sformatf("0x%02h", addr);
    endcase
  endfunction

  // CRC-16 0x1021, bit 0 of each byte first
  logic [15:0] crc_table [256];
  bit          crc_table_ready = 1'b0;

  function automatic void crc_table_build();
    for (int i = 0; i < 256; i++) begin
      logic [15:0] value;
      value = 16'(i) << 8;
      for (int k = 0; k < 8; k++)
        value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
      crc_table[i] = value;
    end
    crc_table_ready = 1'b1;
  endfunction

  // The table is built for the most significant bit first, so each byte is fed reversed.
  function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] data);
    if (!crc_table_ready)
      crc_table_build();
    return {crc[7:0], 8'h00} ^ crc_table[crc[15:8] ^ {<<{data}}];
  endfunction

  // Reference form, one bit at a time, used to check the table
  function automatic logic [15:0] crc_byte_serial(logic [15:0] crc, logic [7:0] data);
    for (int k = 0; k < 8; k++) begin
      logic feedback;
      feedback = data[k] ^ crc[15];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [15:0] flit_crc(flit_t flit);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < 66; i++)
      crc = crc_byte(crc, flit[8*i +: 8]);
    return crc;
  endfunction

  function automatic logic [15:0] line_crc(line_t line);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < 64; i++)
      crc = crc_byte(crc, line[8*i +: 8]);
    return crc;
  endfunction

  // Address-seeded pattern
  function automatic line_t pattern_line(line_addr_t addr, logic [31:0] seed);
    line_t line;
    for (int j = 0; j < 8; j++) begin
      logic [63:0] value;
      value = {seed ^ 32'(j), addr[31:0]} ^ {addr[33:32], 62'd0};
      value = value ^ (value << 13);
      value = value ^ (value >> 7);
      value = value ^ (value << 17);
      line[64*j +: 64] = value;
    end
    return line;
  endfunction

  // Flit fields
  function automatic logic [15:0] flit_header(bit all_data, bit has_header, int chunks, int owed);
    return {7'd0, 4'(owed), 3'(chunks), has_header, all_data};
  endfunction

  function automatic slot_t message_slot(logic [7:0] opcode, logic [6:0] tag, line_addr_t addr);
    return {78'd0, addr, 1'b0, tag, opcode};
  endfunction

  function automatic flit_t seal_flit(logic [15:0] header, logic [511:0] slots);
    flit_t flit;
    flit[15:0]    = header;
    flit[527:16]  = slots;
    flit[543:528] = flit_crc(flit);
    return flit;
  endfunction

  function automatic slot_t flit_slot(flit_t flit, int index);
    return flit[16 + 128*index +: 128];
  endfunction

  // Record fields
  function automatic record_t make_record(int kind, bit dir, int tag, int seq, line_addr_t addr,
                                          logic [57:0] detail);
    return {detail, 8'd0, addr, 16'(seq), 7'(tag), dir, 4'(kind)};
  endfunction

  // Every bit but the dropped count
  localparam record_t RECORD_COMPARE_MASK = {{58{1'b1}}, 8'd0, {62{1'b1}}};
  localparam record_t RECORD_SEQ_MASK     = {116'd0, 16'hFFFF, 12'd0};

  function automatic int record_kind(record_t record);    return int'(record[3:0]);   endfunction
  function automatic bit record_dir(record_t record);     return record[4];           endfunction
  function automatic int record_tag(record_t record);     return int'(record[11:5]);  endfunction
  function automatic int record_seq(record_t record);     return int'(record[27:12]); endfunction
  function automatic line_addr_t record_addr(record_t record); return record[61:28];  endfunction
  function automatic int record_dropped(record_t record); return int'(record[69:62]); endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_DATA_MISMATCH:  return "DATA_MISMATCH";
      KIND_EARLY:          return "EARLY";
      KIND_LATE:           return "LATE";
      KIND_UNEXPECTED_TAG: return "UNEXPECTED_TAG";
      KIND_DUPLICATE_TAG:  return "DUPLICATE_TAG";
      KIND_TIMEOUT:        return "TIMEOUT";
      KIND_CRC_ERROR:      return "CRC_ERROR";
      KIND_LOST_MESSAGE:   return "LOST_MESSAGE";
      KIND_STORE_CORRUPT:  return "STORE_CORRUPT";
      default:             return $sformatf("kind%0d", kind);
    endcase
  endfunction

  function automatic string record_text(record_t record);
    logic [57:0] detail;
    string text;
    detail = record[127:70];
    text = $sformatf("%s dir=%0d tag=%0d seq=%0d addr=0x%09h dropped=%0d", kind_name(record_kind(record)),
                     record_dir(record), record_tag(record), record_seq(record), record_addr(record),
                     record_dropped(record));
    case (record_kind(record))
      KIND_DATA_MISMATCH:
        text = {text, $sformatf(" bytes=%0d first=%0d pattern=%0d valid=%0d held=0x%07h",
                                detail[6:0], detail[12:7], detail[13], detail[14], detail[41:15])};
      KIND_EARLY, KIND_LATE:
        text = {text, $sformatf(" outside=%0d width=%0d", detail[15:0], detail[29:16])};
      KIND_UNEXPECTED_TAG, KIND_LOST_MESSAGE:
        text = {text, $sformatf(" opcode=%0d", detail[7:0])};
      KIND_CRC_ERROR, KIND_STORE_CORRUPT:
        text = {text, $sformatf(" crc=0x%04h computed=0x%04h", detail[15:0], detail[31:16])};
      default:
        if (detail != '0)
          text = {text, $sformatf(" detail=0x%015h", detail)};
    endcase
    return text;
  endfunction

  // Small generator, so that a run repeats exactly whatever the simulator's own seed
  function automatic logic [63:0] next_random(ref logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

endpackage
