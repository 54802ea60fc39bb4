// ------------------------------------------------------------------
// plcr_bank_port.sv  Meter bank read and write-back port register
// ------------------------------------------------------------------
module plcr_bank_port #(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,
  input  logic                 odd_cycle,
  input  logic                 read_enable,
  input  logic [11:0]          read_subscriber,
  input  logic                 write_enable,
  input  logic [11:0]          write_subscriber,
  input  logic [63:0]          write_word,
  output logic [NUM_BANKS-1:0] bank_ce,
  output logic                 bank_we,
  output logic [7:0]           bank_addr,
  output logic [63:0]          bank_wdata
);

  logic [NUM_BANKS-1:0] read_bank;
  logic [NUM_BANKS-1:0] write_bank;
  logic                 write_load;
  logic                 wdata_clk;

  // Bank decode
  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_decode
    assign read_bank[i]  = read_enable && read_subscriber[11:8] == 4'(i);
    assign write_bank[i] = write_enable && write_subscriber[11:8] == 4'(i);
  end

  // Port register
  // Reads are loaded at odd-phase edges (op cycle 1) and writes at even-phase
  // edges (op cycle 10), so the banks never see both in one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= 1'b0;
    end
    else if (odd_cycle) begin
      bank_ce <= read_bank;
      bank_we <= 1'b0;
    end
    else begin
      bank_ce <= write_bank;
      bank_we <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (odd_cycle) begin
      bank_addr <= read_subscriber[7:0];
    end
    else begin
      bank_addr <= write_subscriber[7:0];
    end
  end

  // Write data
  assign write_load = !odd_cycle && write_enable;

  plcr_icg u_wdata_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    bank_wdata <= write_word;
  end

endmodule
