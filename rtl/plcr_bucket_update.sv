// ------------------------------------------------------------------
// plcr_bucket_update.sv  One bucket's packet fit, debit and refund
// ------------------------------------------------------------------
module plcr_bucket_update (
  input  logic [21:0] value,
  input  logic        full,
  input  logic [21:0] limit,
  input  logic [22:0] room,
  input  logic [21:0] length_tokens,
  output logic [21:0] tokens,
  output logic        fit,
  output logic [21:0] debited,
  output logic [21:0] refunded
);

  logic [22:0]        value_left;
  logic [21:0]        value_refund;
  logic signed [23:0] value_signed;
  logic signed [23:0] room_signed;
  logic               refund_capped;

  // A full bucket holds its limit, so every result is formed for both cases
  // in parallel and chosen by the flag. The room (limit minus length, signed)
  // was registered a cycle earlier.
  assign tokens = full ? limit : value;

  // Debit
  assign value_left = 23'(value) - 23'(length_tokens);

  assign fit     = full ? !room[22] : !value_left[22];
  assign debited = full ? room[21:0] : value_left[21:0];

  // Refund, capped at the limit
  assign value_refund = value + length_tokens;
  assign value_signed = {2'b00, value};
  assign room_signed  = {room[22], room};

  assign refund_capped = full || value_signed > room_signed;
  assign refunded      = refund_capped ? limit : value_refund;

endmodule
