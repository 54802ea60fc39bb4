// ------------------------------------------------------------------
// plcr_clk_mux.sv  Register-port clock select for test mode
// ------------------------------------------------------------------
module plcr_clk_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // select_test is static and changes only under reset, so no glitch filter is needed
  assign clk_out = select_test ? clk_test : clk_func;

endmodule
