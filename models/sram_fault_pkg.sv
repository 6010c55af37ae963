// Read fault for the SRAM model, set by the testbench

package sram_fault_pkg;

  // A read of fault_addr in every macro whose instance path contains fault_target
  // returns its word XORed with fault_flip. An empty target turns the fault off.
  string fault_target = "";
  int unsigned fault_addr = 0;
  logic [63:0] fault_flip = '0;

  function automatic bit path_contains(string path, string part);
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [63:0] read_flip(string path, logic [6:0] addr);
    if (fault_target.len() == 0 || {25'd0, addr} != fault_addr) begin
      return '0;
    end
    if (!path_contains(path, fault_target)) begin
      return '0;
    end
    return fault_flip;
  endfunction

endpackage
