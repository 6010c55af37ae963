// Register port shell. The cfg_clk side takes a four-phase request from the pins, holds its
// fields and raises an internal request level, which is synchronized into core_clk. The core
// side issues one access for it and answers with a done level that is synchronized back to
// raise reg_ack. A new request waits until the previous done level has fallen, so the core
// side always sees the request drop between two accesses.

module cte_reg_port (
  input  logic        cfg_clk,
  input  logic        core_clk,
  input  logic        cfg_rst,
  input  logic        core_rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        cfg_request;
  logic        request_start;
  logic        request_answer;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        core_done_cfg;
  logic        core_reset_cfg;

  logic        cfg_request_core;
  logic        access_issue;
  logic        core_done;
  logic        core_in_reset;

  // cfg_clk side

  // After a cfg reset or a withdrawal the request stays low for at least one cfg_clk cycle.
  // That is several core_clk cycles, so the core side always sees it fall.
  assign request_start = reg_req && !cfg_request && !reg_ack && !core_done_cfg;
  assign request_answer = cfg_request && reg_req && core_done_cfg && !core_reset_cfg;

  // A request that falls before reg_ack is withdrawn without an answer. A cfg reset can take
  // reg_ack away from a requester that has already seen it, and the block then serves the
  // held request again. That result must not answer the next request.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (request_start) begin
      cfg_request <= 1'b1;
    end else if (cfg_request && !reg_req) begin
      cfg_request <= 1'b0;
    end else if (request_answer) begin
      cfg_request <= 1'b0;
      reg_ack <= 1'b1;
    end else if (reg_ack && !reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // The held fields are the qualified data of the crossing. They have no reset, so that a cfg
  // reset never changes them under a request that the core side may still see.
  always_ff @(posedge cfg_clk) begin
    if (request_start) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reg_rdata <= '0;
    end else if (request_answer) begin
      reg_rdata <= access_rdata;
    end
  end

  cte_sync u_done_sync (
    .clk (cfg_clk),
    .d   (core_done),
    .q   (core_done_cfg)
  );

  cte_sync u_core_reset_sync (
    .clk (cfg_clk),
    .d   (core_in_reset),
    .q   (core_reset_cfg)
  );

  // core_clk side

  cte_sync u_request_sync (
    .clk (core_clk),
    .d   (cfg_request),
    .q   (cfg_request_core)
  );

  // An access that a core reset cuts off gets no access_done, so it is issued again
  // once the reset is over
  assign access_issue = cfg_request_core && !core_done && !access_valid && !access_done;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= access_issue;
    end
  end

  // No reset here. A done level raised before a core reset stays up through it, so the
  // cfg side answers from access_rdata as it was and no second access changes it meanwhile.
  always_ff @(posedge core_clk) begin
    if (!cfg_request_core) begin
      core_done <= 1'b0;
    end else if (access_done) begin
      core_done <= 1'b1;
    end
  end

  // Registered, so that its synchronizer sees a single glitch-free source
  always_ff @(posedge core_clk) begin
    core_in_reset <= core_rst;
  end

  assign access_write = hold_write;
  assign access_addr = hold_addr;
  assign access_wdata = hold_wdata;

endmodule
