// CRC-16 (polynomial 0x1021, initial value 0xFFFF) over a word, bit 0 first, as one XOR tree

module cte_crc16 #(
  parameter int WIDTH = 528,
  parameter bit INCLUDE_INITIAL = 1'b1
) (
  input  logic [WIDTH-1:0] data,
  output logic [15:0]      crc
);

  // Bit i of the result is the XOR of the data bits whose single-bit CRC has bit i set
  function automatic logic [WIDTH-1:0] column_mask(input logic [3:0] bit_index);
    logic [15:0]      state;
    logic [WIDTH-1:0] mask;

    state = 16'h1021;
    for (int position = WIDTH - 1; position >= 0; position--) begin
      mask[position] = state[bit_index];
      state = {state[14:0], 1'b0} ^ (state[15] ? 16'h1021 : 16'h0000);
    end
    return mask;
  endfunction

  function automatic logic [15:0] initial_term();
    logic [15:0] state;

    state = 16'hFFFF;
    for (int position = 0; position < WIDTH; position++) begin
      state = {state[14:0], 1'b0} ^ (state[15] ? 16'h1021 : 16'h0000);
    end
    return INCLUDE_INITIAL ? state : 16'h0000;
  endfunction

  localparam logic [15:0] INITIAL_TERM = initial_term();

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
    localparam logic [WIDTH-1:0] MASK = column_mask(4'(bit_index));

    assign crc[bit_index] = (^(data & MASK)) ^ INITIAL_TERM[bit_index];
  end

endmodule
