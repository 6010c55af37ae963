// Simulation model of the fakeregfile_128x64 macro, with the pins of its LEF and Liberty views

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  import sram_fault_pkg::*;

  logic [63:0] memory [128];
  string instance_path;

  initial begin
    instance_path = $sformatf("%m");
  end

  // Write port, mask bit 1 writes
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port with its output register. The write above is nonblocking, so a read
  // and a write of one address at one edge return the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] ^ read_flip(instance_path, raddr_in);
    end
  end

endmodule
