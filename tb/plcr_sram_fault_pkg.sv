// ------------------------------------------------------------------
// plcr_sram_fault_pkg.sv  Read-fault selection for the SRAM models
// ------------------------------------------------------------------
package plcr_sram_fault_pkg;

  // Read data bit 0 reads as 0 while the bit of its macro type is set:
  // [0] fakeram_256x64, [1] fakeram_256x128, [2] fakeregfile_64x64
  logic [2:0] read_fault = 3'b000;

endpackage
