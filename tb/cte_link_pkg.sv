// Flit stream sender of the testbench, one per direction

package cte_link_pkg;

  import cte_tb_pkg::*;

  // Faults that the sender can place on one flit
  typedef enum int {
    FAULT_NONE,
    FAULT_CRC,
    FAULT_CHUNKS,
    FAULT_OWED,
    FAULT_HEADER_IN_DATA
  } fault_t;

  // Which flit takes the fault
  typedef enum int {
    ON_NEXT,
    ON_HEADER,
    ON_DATA_ONLY,
    ON_HEADER_WITH_DATA
  } fault_place_t;

  typedef struct {
    int         id;
    logic [7:0] opcode;
    int         tag;
    line_addr_t addr;
    line_t      line;
    bit         has_data;
    longint     not_before;
    bit         exact;
  } message_t;

  typedef struct {
    int    id;
    line_t line;
    int    sent;
  } owing_t;

  class cte_link_sender;

    string       name;
    message_t    waiting [$];
    owing_t      owing [$];
    int          next_id = 1;
    logic [63:0] random_state;

    // Idle flits keep valid high; otherwise valid drops when there is nothing to send
    bit continuous = 1'b1;

    // Share of flits that carry noise in reserved and unused fields
    int noise_percent = 0;

    // Share of data-only flits sent as protocol flits without a header
    int protocol_data_percent = 20;

    // Most chunks in one flit, so that several messages can owe data at once
    int chunk_limit = 4;

    // Share of cycles left without a flit although there is data to send
    int gap_percent = 0;

    // Cycle of each message's header flit, by message id
    longint sent_cycle [int];

    fault_t       fault = FAULT_NONE;
    fault_place_t fault_place = ON_NEXT;
    int           faults_done = 0;
    int           fault_owing_ids [$];

    function new(string name, logic [63:0] seed);
      this.name = name;
      random_state = seed | 64'h1;
    endfunction

    function int chance(int percent);
      return int'(next_random(random_state) % 100) < percent;
    endfunction

    function int pick(int range);
      return int'(next_random(random_state) % 64'(range));
    endfunction

    function int owed_chunks();
      int total;
      total = 0;
      foreach (owing[k])
        total += 4 - owing[k].sent;
      return total;
    endfunction

    function bit idle();
      return waiting.size() == 0 && owing.size() == 0;
    endfunction

    // Messages wait in order of the cycle they may go, then of arrival
    function int push(logic [7:0] opcode, int tag, line_addr_t addr, line_t line, bit has_data, longint not_before,
                      bit exact = 1'b0);
      message_t message;
      int       place;
      message.id = next_id++;
      message.opcode = opcode;
      message.tag = tag;
      message.addr = addr;
      message.line = line;
      message.has_data = has_data;
      message.not_before = not_before;
      message.exact = exact;
      place = waiting.size();
      while (place > 0 && waiting[place - 1].not_before > not_before)
        place--;
      waiting.insert(place, message);
      return message.id;
    endfunction

    function bit cancel(int id);
      foreach (waiting[k])
        if (waiting[k].id == id) begin
          waiting.delete(k);
          return 1'b1;
        end
      return 1'b0;
    endfunction

    function bit exact_taken(longint cycle);
      foreach (waiting[k])
        if (waiting[k].exact && waiting[k].not_before == cycle)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit is_sent(int id);
      return sent_cycle.exists(id);
    endfunction

    function void arm_fault(fault_t kind, fault_place_t place);
      fault = kind;
      fault_place = place;
    endfunction

    function slot_t noise_slot();
      return {next_random(random_state), next_random(random_state)};
    endfunction

    // Next chunk owed, oldest message first
    function slot_t next_chunk();
      slot_t chunk;
      chunk = owing[0].line[128*owing[0].sent +: 128];
      owing[0].sent++;
      if (owing[0].sent == 4)
        void'(owing.pop_front());
      return chunk;
    endfunction

    function void build(input longint cycle, output bit valid, output flit_t flit, output int header_id);
      int             choice;
      int             owed;
      bit             all_data;
      bit             has_header;
      int             chunks;
      logic [511:0]   slots;
      logic [15:0]    header;
      bit             noisy;
      bit             has_data_chunks;
      bit             exact_data_soon;

      int owing_ids [$];

      header_id = -1;
      valid = 1'b1;
      if (chance(gap_percent)) begin
        valid = 1'b0;
        flit = {next_random(random_state), next_random(random_state), next_random(random_state),
                next_random(random_state), next_random(random_state), next_random(random_state),
                next_random(random_state), next_random(random_state), next_random(random_state)};
        return;
      end
      foreach (owing[k])
        owing_ids.push_back(owing[k].id);
      noisy = chance(noise_percent);
      owed = owed_chunks();

      // A message with data may start while at most one earlier message still owes data. Messages
      // due at an exact cycle go first, and no other data message starts just before one of them.
      choice = -1;
      exact_data_soon = 1'b0;
      foreach (waiting[k]) begin
        if (waiting[k].not_before > cycle + 2)
          break;
        if (waiting[k].exact && waiting[k].has_data && waiting[k].not_before > cycle)
          exact_data_soon = 1'b1;
        if (choice < 0 && waiting[k].exact && waiting[k].not_before <= cycle &&
            (!waiting[k].has_data || owing.size() <= 1))
          choice = k;
      end
      if (choice < 0)
        foreach (waiting[k]) begin
          if (waiting[k].not_before > cycle)
            break;
          if (choice < 0 && (!waiting[k].has_data || (owing.size() <= 1 && !exact_data_soon)))
            choice = k;
        end

      for (int k = 0; k < 4; k++)
        slots[128*k +: 128] = noisy ? noise_slot() : '0;
      chunks = 0;

      if (choice >= 0) begin
        message_t message;
        message = waiting[choice];
        waiting.delete(choice);
        all_data = 1'b0;
        has_header = 1'b1;
        slots[127:0] = message_slot(message.opcode, 7'(message.tag), message.addr);
        if (noisy) begin
          slot_t noise;
          noise = noise_slot();
          slots[127:0] = slots[127:0] | {noise[127:50], 34'd0, 1'b1, 15'd0};
        end
        if (message.has_data) begin
          owing_t entry;
          entry.id = message.id;
          entry.line = message.line;
          entry.sent = 0;
          owing.push_back(entry);
        end
        while (chunks < 3 && chunks < chunk_limit && owing.size() > 0) begin
          slots[128*(chunks + 1) +: 128] = next_chunk();
          chunks++;
        end
        header_id = message.id;
        sent_cycle[message.id] = cycle;
      end else if (owed > 0) begin
        has_header = 1'b0;
        all_data = !chance(protocol_data_percent);
        while (chunks < (all_data ? 4 : 3) && chunks < chunk_limit && owing.size() > 0) begin
          slots[128*(chunks + (all_data ? 0 : 1)) +: 128] = next_chunk();
          chunks++;
        end
      end else if (continuous) begin
        all_data = 1'b0;
        has_header = 1'b0;
      end else begin
        valid = 1'b0;
        flit = {next_random(random_state), next_random(random_state), next_random(random_state),
                next_random(random_state), next_random(random_state), next_random(random_state),
                next_random(random_state), next_random(random_state), next_random(random_state)};
        return;
      end

      header = flit_header(all_data, has_header, chunks, owed);
      if (noisy)
        header[15:9] = 7'(next_random(random_state));
      has_data_chunks = chunks > 0;
      flit = seal_flit(header, slots);

      if (fault != FAULT_NONE &&
          (fault_place == ON_NEXT ||
           (fault_place == ON_HEADER && has_header) ||
           (fault_place == ON_DATA_ONLY && !has_header && has_data_chunks) ||
           (fault_place == ON_HEADER_WITH_DATA && has_header && has_data_chunks && owed > 0))) begin
        case (fault)
          FAULT_CRC: begin
            int position;
            position = pick(544);
            flit[position] = !flit[position];
          end
          FAULT_CHUNKS: begin
            flit[4:2] = all_data ? 3'(5 + pick(3)) : 3'(4 + pick(4));
            flit[543:528] = flit_crc(flit);
          end
          FAULT_OWED: begin
            flit[8:5] = 4'(9 + pick(7));
            flit[543:528] = flit_crc(flit);
          end
          FAULT_HEADER_IN_DATA: begin
            if (all_data) begin
              flit[1] = 1'b1;
              flit[543:528] = flit_crc(flit);
            end
          end
          default: ;
        endcase
        if (fault != FAULT_HEADER_IN_DATA || all_data) begin
          fault_owing_ids = owing_ids;
          if (header_id > 0 && owing.size() > 0 && owing[owing.size() - 1].id == header_id)
            fault_owing_ids.push_back(header_id);
          fault = FAULT_NONE;
          faults_done++;
        end
      end
    endfunction

  endclass

endpackage
