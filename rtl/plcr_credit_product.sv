// ------------------------------------------------------------------
// plcr_credit_product.sv  Rate times elapsed units, carry-save
// ------------------------------------------------------------------
module plcr_credit_product (
  input  logic [23:0]     rate,
  input  logic [25:0]     rate_triple,
  input  logic [5:0][2:0] digit,
  output logic [23:0]     product_sum,
  output logic [23:0]     product_carry,
  output logic            product_high
);

  // Each radix-4 digit of the elapsed count arrives decoded one-hot as
  // times one, two or three, so a partial product is a single AND-OR and six
  // rows feed the compressor tree instead of twelve.
  logic [5:0][25:0] partial;
  logic [5:0][35:0] row;
  logic [35:0]      first_sum;
  logic [35:0]      first_carry;
  logic [35:0]      second_sum;
  logic [35:0]      second_carry;
  logic [35:0]      third_sum;
  logic [35:0]      third_carry;
  logic [35:0]      sum;
  logic [35:0]      carry;

  for (genvar i = 0; i < 6; i++) begin : g_partial
    assign partial[i] = ({26{digit[i][0]}} & {2'd0, rate})
                      | ({26{digit[i][1]}} & {1'b0, rate, 1'b0})
                      | ({26{digit[i][2]}} & rate_triple);
    assign row[i]     = 36'(partial[i]) << (2 * i);
  end

  // Compressor tree
  // Three levels of 3:2 compressors leave the product as a sum row and a
  // carry row. The product is below 2^36, so no carry leaves bit 35.
  assign first_sum    = row[0] ^ row[1] ^ row[2];
  assign first_carry  = {(row[0][34:0] & row[1][34:0]) | (row[0][34:0] & row[2][34:0]) | (row[1][34:0] & row[2][34:0]), 1'b0};
  assign second_sum   = row[3] ^ row[4] ^ row[5];
  assign second_carry = {(row[3][34:0] & row[4][34:0]) | (row[3][34:0] & row[5][34:0]) | (row[4][34:0] & row[5][34:0]), 1'b0};

  assign third_sum   = first_sum ^ first_carry ^ second_sum;
  assign third_carry = {(first_sum[34:0] & first_carry[34:0]) | (first_sum[34:0] & second_sum[34:0]) | (first_carry[34:0] & second_sum[34:0]), 1'b0};

  assign sum   = third_sum ^ third_carry ^ second_carry;
  assign carry = {(third_sum[34:0] & third_carry[34:0]) | (third_sum[34:0] & second_carry[34:0]) | (third_carry[34:0] & second_carry[34:0]), 1'b0};

  // Rows split at 2^24
  // A high bit in either row means a product of 2^24 or more, which fills
  // any bucket. Otherwise the two low rows add to the exact product.
  assign product_sum   = sum[23:0];
  assign product_carry = carry[23:0];
  assign product_high  = |sum[35:24] || |carry[35:24];

endmodule
