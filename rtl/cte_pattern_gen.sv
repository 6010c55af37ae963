// Address-seeded pattern line: one xorshift step per 64-bit word

module cte_pattern_gen (
  input  logic [33:0]  addr,
  input  logic [31:0]  seed,
  output logic [511:0] pattern
);

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      logic [63:0] value;

      value = {seed ^ 32'(word), addr[31:0]} ^ {addr[33:32], 62'd0};
      value = value ^ (value << 13);
      value = value ^ (value >> 7);
      value = value ^ (value << 17);
      pattern[64 * word +: 64] = value;
    end
  end

endmodule
