// ------------------------------------------------------------------
// plcr_bank_mux.sv  Bank read mux into the meter register
// ------------------------------------------------------------------
module plcr_bank_mux #(
  parameter int NUM_BANKS = 8
) (
  input  logic                       clk,
  input  logic                       test_enable,
  input  logic                       load,
  input  logic [NUM_BANKS-1:0]       select,
  input  logic [NUM_BANKS-1:0][63:0] bank_rdata,
  input  logic                       inject,
  input  logic [63:0]                inject_word,
  output logic [63:0]                meter_word
);

  logic [63:0] read_word;
  logic        meter_clk;

  // AND-OR mux
  // A one-hot select leaves one AND gate and an OR tree between the macro
  // outputs and the register. Banks not read hold stale data, masked here.
  always_comb begin
    read_word = {64{inject}} & inject_word;
    for (int i = 0; i < NUM_BANKS; i++) begin
      read_word = read_word | ({64{select[i]}} & bank_rdata[i]);
    end
  end

  // Meter register
  plcr_icg u_meter_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (meter_clk)
  );

  always_ff @(posedge meter_clk) begin
    meter_word <= read_word;
  end

endmodule
