// ------------------------------------------------------------------
// plcr_reset_ctrl.sv  Core and register-port reset synchronizers
// ------------------------------------------------------------------
module plcr_reset_ctrl (
  input  logic clk,
  input  logic reg_domain_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic core_rst,
  output logic core_rst_next,
  output logic reg_rst
);

  // core domain: the outputs that take transfers clear a cycle early
  plcr_reset_sync #(
    .LOOKAHEAD (1'b1)
  ) u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst),
    .rst_next  (core_rst_next)
  );

  // register-port domain
  plcr_reset_sync u_reg_sync (
    .clk       (reg_domain_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst),
    .rst_next  ()
  );

endmodule
