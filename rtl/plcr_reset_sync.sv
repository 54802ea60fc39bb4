// ------------------------------------------------------------------
// plcr_reset_sync.sv  Reset synchronizer with test-mode bypass
// ------------------------------------------------------------------
// With LOOKAHEAD = 1 the domain's reset is one register after the
// two-stage synchronizer, and rst_next, the synchronizer's last stage, is
// high in the cycle before the reset starts and before it ends. Output
// registers cleared from rst | rst_next are then low in every cycle of the
// reset, the first included, while the first stage feeds only the second.
module plcr_reset_sync #(
  parameter bit LOOKAHEAD = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst,
  output logic rst_next
);

  logic stage1;
  logic stage2;
  logic domain_rst;

  // Scan flops have no asynchronous reset, so assertion is synchronous too
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_in;
    stage2 <= stage1;
  end

  if (LOOKAHEAD) begin : g_lookahead
    logic stage3;

    always_ff @(posedge clk) begin
      stage3 <= stage2;
    end

    assign domain_rst = stage3;
  end else begin : g_direct
    assign domain_rst = stage2;
  end

  assign rst      = test_mode ? ~rst_n_in : domain_rst;
  assign rst_next = test_mode ? ~rst_n_in : stage2;

endmodule
