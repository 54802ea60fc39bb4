// ------------------------------------------------------------------
// plcr_desc_in.sv  Descriptor input register and slot check
// ------------------------------------------------------------------
module plcr_desc_in #(
  parameter int NUM_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        bist_mode,
  input  logic [1:0]  phase,
  input  logic        running,
  input  logic        desc_valid,
  input  logic [11:0] desc_subscriber,
  input  logic [13:0] desc_length,
  input  logic [1:0]  desc_color,
  input  logic [15:0] desc_handle,
  output logic        accepted,
  output logic        in_range,
  output logic [11:0] subscriber,
  output logic [13:0] length,
  output logic [1:0]  color,
  output logic [15:0] handle,
  output logic        misaligned
);

  logic valid_q;
  logic slot_open_q;
  logic count_enable_q;

  // pin register
  always_ff @(posedge clk) begin
    valid_q    <= desc_valid;
    subscriber <= desc_subscriber;
    length     <= desc_length;
    color      <= desc_color;
    handle     <= desc_handle;
  end

  // slot state of the pin cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_open_q    <= 1'b0;
      count_enable_q <= 1'b0;
    end else begin
      slot_open_q    <= running && phase == 2'd0;
      count_enable_q <= !bist_mode;
    end
  end

  // acceptance and range check
  assign accepted   = valid_q && slot_open_q;
  assign misaligned = valid_q && !slot_open_q && count_enable_q;
  assign in_range   = subscriber < 12'(256 * NUM_BANKS);

endmodule
