// Closed-bank check of the DRAM model, bound into every cte_dram_model

module cte_dram_open_bank_check #(
  parameter int NUM_BANKS = 32
) (
  input logic                 clk,
  input logic                 stage_valid,
  input logic                 row_hit,
  input logic [NUM_BANKS-1:0] stage_bank,
  input logic [NUM_BANKS-1:0] bank_open
);

  // A row hit is the only case that reads a bank's column countdown, so a closed
  // bank's countdown is never read, whatever a reset left in it.
  always_ff @(posedge clk) begin
    if (stage_valid && row_hit) begin
      assert ((stage_bank & ~bank_open) == '0)
        else $error("DRAM model: row hit on closed bank (stage_bank %h, bank_open %h)", stage_bank, bank_open);
    end
  end

endmodule

bind cte_dram_model cte_dram_open_bank_check #(
  .NUM_BANKS (NUM_BANKS)
) u_open_bank_check (
  .clk         (clk),
  .stage_valid (stage_valid),
  .row_hit     (row_hit),
  .stage_bank  (stage_bank),
  .bank_open   (bank_open)
);
