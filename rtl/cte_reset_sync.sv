// Reset pin synchronizer, with an optional third flop that widens short pulses

module cte_reset_sync #(
  parameter int STRETCH = 0
) (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;
  logic held_reset;

  always_ff @(posedge clk) begin
    first_stage <= rst_n_pin;
    second_stage <= first_stage;
  end

  generate
    if (STRETCH != 0) begin : g_stretch
      logic third_stage;

      always_ff @(posedge clk) begin
        third_stage <= second_stage;
      end

      assign held_reset = !second_stage || !third_stage;
    end else begin : g_direct
      assign held_reset = !second_stage;
    end
  endgenerate

  // Held inactive in shift mode, because the scan flops have no reset bypass
  assign rst = held_reset && !scan_mode;

endmodule
