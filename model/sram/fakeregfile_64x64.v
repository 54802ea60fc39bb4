// ------------------------------------------------------------------
// fakeregfile_64x64.v  Overwrite model of the 64x64 register file
// ------------------------------------------------------------------
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  // Read port
  // A read and a write of one address at the same clock edge return the old
  // word, because both ports update with nonblocking assignments.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      // read fault selected by the testbench
      if (plcr_sram_fault_pkg::read_fault[2] && plcr_sram_fault_pkg::selected($sformatf("%m"))) begin
        rdata_out[0] <= 1'b0;
      end
    end
  end

  // Write port, bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
