// ------------------------------------------------------------------
// plcr_profile_ram.sv  Profile macro with BIST collar
// ------------------------------------------------------------------
module plcr_profile_ram (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_mode,
  input  logic                     bist_mode,
  input  logic                     ce,
  input  logic                     we,
  input  logic [7:0]               addr,
  input  logic [127:0]             wdata,
  output logic [127:0]             rdata,
  input  plcr_pkg::plcr_bist_cmd_t bist_cmd,
  output logic                     bist_fail
);

  logic         pattern_even;
  logic         pattern_odd;
  logic [127:0] pattern;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;
  logic         expect_even;
  logic         expect_odd;
  logic [127:0] expected;
  logic         mismatch;

  // March data pattern
  // Even and odd bits differ only for the checkerboard, which also flips with address bit 0.
  assign pattern_even = bist_cmd.inversion ^ (bist_cmd.background & bist_cmd.address[0]);
  assign pattern_odd  = bist_cmd.inversion ^ (bist_cmd.background & ~bist_cmd.address[0]);
  assign pattern      = {64{pattern_odd, pattern_even}};

  // Macro input select
  assign macro_ce    = bist_mode ? bist_cmd.valid : ce;
  assign macro_we    = bist_mode ? bist_cmd.write : we;
  assign macro_addr  = bist_mode ? bist_cmd.address : addr;
  assign macro_wdata = bist_mode ? pattern : wdata;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // Output mask
  assign rdata = macro_rdata & {128{~test_mode}};

  // Expected word of the previous operation
  always_ff @(posedge clk) begin
    expect_even <= pattern_even;
    expect_odd  <= pattern_odd;
  end

  assign expected = {64{expect_odd, expect_even}};

  // Compare and sticky fail
  // The compare takes the masked data, so no unknown macro output reaches the fail flop in test mode.
  assign mismatch = |(rdata ^ expected);

  always_ff @(posedge clk) begin
    if (rst || bist_cmd.clear) begin
      bist_fail <= 1'b0;
    end
    else if (bist_cmd.compare && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
