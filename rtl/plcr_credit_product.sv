// ------------------------------------------------------------------
// plcr_credit_product.sv  Rate times elapsed units, radix-4 digits
// ------------------------------------------------------------------
module plcr_credit_product (
  input  logic [23:0]     rate,
  input  logic [25:0]     rate_triple,
  input  logic [5:0][2:0] digit,
  output logic [35:0]     product
);

  // Each radix-4 digit of the elapsed count arrives decoded one-hot as
  // times one, two or three, so a partial product is a single AND-OR and six
  // rows feed the adder tree instead of twelve.
  logic [5:0][25:0] partial;

  for (genvar i = 0; i < 6; i++) begin : g_partial
    assign partial[i] = ({26{digit[i][0]}} & {2'd0, rate})
                      | ({26{digit[i][1]}} & {1'b0, rate, 1'b0})
                      | ({26{digit[i][2]}} & rate_triple);
  end

  assign product = 36'(partial[0])
                 + (36'(partial[1]) << 2)
                 + (36'(partial[2]) << 4)
                 + (36'(partial[3]) << 6)
                 + (36'(partial[4]) << 8)
                 + (36'(partial[5]) << 10);

endmodule
