// Four-state run of the netlist: control outputs must be known once the resets have acted
`timescale 1ns/100fs

module reset_outputs_tb;

  localparam real CORE_HALF_NS = 0.4705;
  localparam real SLOW_HALF_NS = 5.0;

  logic         core_clk = 1'b0;
  logic         cap_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cap_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         m2s_valid = 1'b0;
  logic [543:0] m2s_flit = '0;
  logic         s2m_valid = 1'b0;
  logic [543:0] s2m_flit = '0;
  logic         res_valid;
  logic [127:0] res_record;
  logic         res_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  alfreton_cte dut (.*);

  // Clocks
  // core_clk and cap_clk change in the same step, since they are edge-aligned at the pins.
  initial begin
    forever begin
      #(CORE_HALF_NS);
      core_clk = 1'b1;
      cap_clk = !cap_clk;
      #(CORE_HALF_NS);
      core_clk = 1'b0;
    end
  end

  always #(SLOW_HALF_NS) cfg_clk = !cfg_clk;
  always #(SLOW_HALF_NS) scan_clk = !scan_clk;

  // Watch on every falling core edge
  logic        watching = 1'b0;
  realtime     watch_start;
  int          samples = 0;
  int          unknown_samples = 0;
  logic [17:0] unknown_bits = '0;

  always @(negedge core_clk) begin
    if (watching) begin
      samples++;
      if ($isunknown({res_valid, reg_ack, scan_out})) begin
        unknown_samples++;
        for (int bit_index = 0; bit_index < 18; bit_index++) begin
          if ($isunknown({res_valid, reg_ack, scan_out}[bit_index])) begin
            unknown_bits[bit_index] = 1'b1;
          end
        end
        if (unknown_samples <= 5) begin
          $display("unknown at %0.3f ns: res_valid %b, reg_ack %b, scan_out %b", $realtime, res_valid, reg_ack,
                   scan_out);
        end
      end
    end
  end

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  task automatic pulse_reset(ref logic reset_n, input string name);
    $display("%s alone at %0.1f ns", name, $realtime);
    reset_n = 1'b0;
    wait_cfg(4);
    reset_n = 1'b1;
    wait_cfg(8);
  endtask

  function automatic string unknown_names(input logic [17:0] bits);
    string names = "";
    if (bits[17]) names = {names, " res_valid"};
    if (bits[16]) names = {names, " reg_ack"};
    for (int chain = 15; chain >= 0; chain--) begin
      if (bits[chain]) names = {names, $sformatf(" scan_out[%0d]", chain)};
    end
    return names;
  endfunction

  // Sequence
  // Every reset is asserted from the start. Four cfg_clk cycles cover the slowest
  // synchronizer, so from then on every register that a reset clears holds a known value.
  initial begin
    wait_cfg(4);
    watching = 1'b1;
    watch_start = $realtime;
    wait_cfg(4);
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cfg(20);
    pulse_reset(core_rst_n, "core_rst_n");
    pulse_reset(cap_rst_n, "cap_rst_n");
    pulse_reset(cfg_rst_n, "cfg_rst_n");

    if (samples == 0) begin
      $display("FAIL control outputs: nothing was sampled");
    end else if (unknown_samples > 0) begin
      $display("FAIL control outputs: unknown in %0d of %0d samples over %0.1f ns after the resets acted:%s",
               unknown_samples, samples, $realtime - watch_start, unknown_names(unknown_bits));
    end else begin
      $display("PASS control outputs: res_valid, reg_ack and scan_out known in all %0d samples over %0.1f ns after the resets acted",
               samples, $realtime - watch_start);
    end
    $finish;
  end

endmodule
