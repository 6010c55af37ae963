// Closed-bank check of the DRAM model, bound into every cte_dram_model

module cte_dram_open_bank_check #(
  parameter int NUM_BANKS = 32
) (
  input logic                 clk,
  input logic                 stage_valid,
  input logic                 row_hit,
  input logic [NUM_BANKS-1:0] stage_bank,
  input logic [NUM_BANKS-1:0] bank_open,
  input logic [13:0]          selected_col,
  input logic [13:0]          bank_col [NUM_BANKS]
);

  // A row hit is the only case that uses the selected column countdown. That
  // countdown is taken from the bank a cycle ahead of the update, or from the
  // request ahead when it goes to the same bank, so in the update cycle it must
  // equal the countdown of the staged bank, and that bank must be open. A
  // closed bank's countdown, whatever a reset left in it, is then never used.
  logic [NUM_BANKS-1:0] col_stale;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      col_stale[bank] = stage_bank[bank] && (selected_col != bank_col[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && row_hit) begin
      assert ((stage_bank & ~bank_open) == '0)
        else $error("DRAM model: row hit on closed bank (stage_bank %h, bank_open %h)", stage_bank, bank_open);
      assert (col_stale == '0)
        else $error("DRAM model: row hit with a stale column countdown (stage_bank %h, selected %0d)",
                    stage_bank, selected_col);
    end
  end

endmodule

bind cte_dram_model cte_dram_open_bank_check #(
  .NUM_BANKS (NUM_BANKS)
) u_open_bank_check (
  .clk          (clk),
  .stage_valid  (stage_valid),
  .row_hit      (row_hit),
  .stage_bank   (stage_bank),
  .bank_open    (bank_open),
  .selected_col (selected_col),
  .bank_col     (bank_col)
);
