// ------------------------------------------------------------------
// plcr_sram_fault_pkg.sv  Read-fault selection for the SRAM models
// ------------------------------------------------------------------
package plcr_sram_fault_pkg;

  // Read data bit 0 reads as 0 while the bit of its macro type is set:
  // [0] fakeram_256x64, [1] fakeram_256x128, [2] fakeregfile_64x64
  logic [2:0] read_fault = 3'b000;

  // Part of the instance path that a fault is limited to; empty for all
  string      instance_part = "";

  function automatic bit selected(string path);
    if (instance_part.len() == 0) begin
      return 1'b1;
    end
    for (int i = 0; i + instance_part.len() <= path.len(); i++) begin
      if (path.substr(i, i + instance_part.len() - 1) == instance_part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
