// ------------------------------------------------------------------
// plcr_refund_ram.sv  Refund queue register file with BIST collar
// ------------------------------------------------------------------
module plcr_refund_ram (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_mode,
  input  logic                     bist_mode,
  input  logic                     read_enable,
  input  logic [5:0]               read_addr,
  output logic [63:0]              read_data,
  input  logic                     write_enable,
  input  logic [5:0]               write_addr,
  input  logic [63:0]              write_data,
  input  plcr_pkg::plcr_bist_cmd_t bist_cmd,
  output logic                     bist_fail
);

  logic        in_range;
  logic        pattern_even;
  logic        pattern_odd;
  logic [63:0] pattern;
  logic        macro_read_enable;
  logic        macro_write_enable;
  logic [5:0]  macro_read_addr;
  logic [5:0]  macro_write_addr;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;
  logic        expect_even;
  logic        expect_odd;
  logic        expect_valid;
  logic [63:0] expected;
  logic        mismatch;

  // March operations above row 63 are skipped, which keeps the March order on 64 rows
  assign in_range = bist_cmd.address[7:6] == 2'b00;

  // March data pattern
  // Even and odd bits differ only for the checkerboard, which also flips with address bit 0.
  assign pattern_even = bist_cmd.inversion ^ (bist_cmd.background & bist_cmd.address[0]);
  assign pattern_odd  = bist_cmd.inversion ^ (bist_cmd.background & ~bist_cmd.address[0]);
  assign pattern      = {32{pattern_odd, pattern_even}};

  // Macro input select
  assign macro_read_enable  = bist_mode ? bist_cmd.valid & ~bist_cmd.write & in_range : read_enable;
  assign macro_write_enable = bist_mode ? bist_cmd.valid & bist_cmd.write & in_range : write_enable;
  assign macro_read_addr    = bist_mode ? bist_cmd.address[5:0] : read_addr;
  assign macro_write_addr   = bist_mode ? bist_cmd.address[5:0] : write_addr;
  assign macro_write_data   = bist_mode ? pattern : write_data;

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_addr),
    .rdata_out (macro_read_data),
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_addr),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}})
  );

  // Output mask
  assign read_data = macro_read_data & {64{~test_mode}};

  // Expected word of the previous operation
  always_ff @(posedge clk) begin
    expect_even  <= pattern_even;
    expect_odd   <= pattern_odd;
    expect_valid <= in_range;
  end

  assign expected = {32{expect_odd, expect_even}};

  // Compare and sticky fail
  // The compare takes the masked data, so no unknown macro output reaches the fail flop in test mode.
  assign mismatch = |(read_data ^ expected);

  always_ff @(posedge clk) begin
    if (rst || bist_cmd.clear) begin
      bist_fail <= 1'b0;
    end
    else if (bist_cmd.compare && expect_valid && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
