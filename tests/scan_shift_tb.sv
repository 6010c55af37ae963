// Shift mode: a pattern through every scan chain of the netlist, out intact after the chain's length
`timescale 1ns/100fs

module scan_shift_tb;

  // CHAIN_COUNT, CHAIN_LENGTH and CHAIN_INVERTS, counted from the netlist under test
  `include "scan_chains.svh"

  localparam real SCAN_HALF_NS = 5.0;
  localparam int EXTRA_CYCLES = 96;

  logic         core_clk = 1'b0;
  logic         cap_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cap_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         m2s_valid = 1'b0;
  logic [543:0] m2s_flit = '0;
  logic         s2m_valid = 1'b0;
  logic [543:0] s2m_flit = '0;
  logic         res_valid;
  logic [127:0] res_record;
  logic         res_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  alfreton_cte dut (.*);

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + EXTRA_CYCLES;

  bit pattern [CHAIN_COUNT][CYCLES];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int first_known [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];

  initial begin
    automatic int failed_chains = 0;
    automatic int total_flops = 0;

    // Random bits, with a run of ones and a run of zeros at the start of each pattern
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = (cycle < 8) ? 1'b1 : (cycle < 16) ? 1'b0 : 1'($urandom);
      end
      first_known[chain] = -1;
      first_mismatch[chain] = -1;
    end

    // Shift. The flops start unknown, so a chain of length L shows its first known bit after
    // edge L - 1, and from then on the bit that went in L - 1 cycles earlier.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SCAN_HALF_NS);
      scan_clk = 1'b1;
      #(SCAN_HALF_NS);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic int source_cycle = cycle - CHAIN_LENGTH[chain] + 1;
        if (!$isunknown(scan_out[chain]) && first_known[chain] < 0) begin
          first_known[chain] = cycle;
        end
        if (source_cycle >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][source_cycle] ^ CHAIN_INVERTS[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      total_flops += CHAIN_LENGTH[chain];
      if (mismatches[chain] > 0 || first_known[chain] != CHAIN_LENGTH[chain] - 1) begin
        failed_chains++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong from cycle %0d, %s", chain, CHAIN_LENGTH[chain],
                 mismatches[chain], compared[chain], first_mismatch[chain],
                 (first_known[chain] < 0) ? "never a known bit out" :
                 $sformatf("first known bit out after %0d cycles", first_known[chain] + 1));
      end
    end

    if (failed_chains > 0) begin
      $display("FAIL scan shift: %0d of %0d chains lose or reorder the pattern", failed_chains, CHAIN_COUNT);
    end else begin
      $display("PASS scan shift: %0d chains, %0d flops, every pattern out intact after its chain's length, %0d bits compared",
               CHAIN_COUNT, total_flops, CHAIN_COUNT * CYCLES - total_flops + CHAIN_COUNT);
    end
    $finish;
  end

endmodule
