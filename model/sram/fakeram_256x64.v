// ------------------------------------------------------------------
// fakeram_256x64.v  Overwrite model of the 256x64 SRAM macro
// ------------------------------------------------------------------
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // rd_out changes only on a read and holds through writes and idle cycles
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      else begin
        rd_out <= mem[addr_in];
        // read fault selected by the testbench
        if (plcr_sram_fault_pkg::read_fault[0] && plcr_sram_fault_pkg::selected($sformatf("%m"))) begin
          rd_out[0] <= 1'b0;
        end
      end
    end
  end

endmodule
