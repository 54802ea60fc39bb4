// ------------------------------------------------------------------
// plcr_reset_sync.sv  Reset synchronizer with test-mode bypass
// ------------------------------------------------------------------
module plcr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Scan flops have no asynchronous reset, so assertion is synchronous too
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_in;
    stage2 <= stage1;
  end

  assign rst = test_mode ? ~rst_n_in : stage2;

endmodule
