// ------------------------------------------------------------------
// plcr_refill.sv  Token refill, forward merge and bucket caps
// ------------------------------------------------------------------
module plcr_refill (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        odd_cycle,
  input  logic [26:0] tick,
  input  logic        stage5_meter,
  input  logic        stage5_keep,
  input  logic [3:0]  stage5_forward,
  input  logic [21:0] stage5_committed,
  input  logic [21:0] stage5_excess,
  input  logic [11:0] stage5_stamp,
  input  logic [13:0] stage5_length,
  input  logic [89:0] profile,
  input  logic [21:0] older_committed,
  input  logic [21:0] older_excess,
  input  logic        older_stamp,
  input  logic        stage7_meter,
  input  logic [21:0] new_result_committed,
  input  logic [21:0] new_result_excess,
  output logic [21:0] committed_max,
  output logic [21:0] excess_max,
  output logic [22:0] committed_room,
  output logic [22:0] excess_room,
  output logic        color_aware,
  output logic [21:0] refilled_committed,
  output logic [21:0] refilled_excess,
  output logic        committed_full,
  output logic        excess_full,
  output logic [11:0] stamp
);

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------

  // The credit and the base reach op cycle 8 as pairs of rows that are
  // never added on their own. Each pair holds the product and base in
  // carry-save form, the previous operation's result and its rate step, or
  // an older operation's result and its rate step. The previous result is
  // taken at the edge that loads it into the result register and joins the
  // rows through OR gates only, so the two-cycle forwarding loop holds no
  // compressor. Every sum and cap compare in op cycle 8 is then at most one
  // 3:2 level and one adder.
  localparam int WIDTH = 28;

  logic [23:0]      committed_rate;
  logic [23:0]      excess_rate;
  logic [3:0]       rate_exponent;
  logic [17:0]      committed_burst;
  logic [17:0]      excess_burst;

  logic [11:0]      now_units;
  logic [11:0]      elapsed;
  logic [5:0][2:0]  elapsed_digit;
  logic [25:0]      committed_triple;
  logic [25:0]      excess_triple;
  logic             forward_latest;
  logic             forward_older;
  logic             own;
  logic             step;
  logic             add_rate;
  logic [21:0]      committed_base;
  logic [21:0]      excess_base;
  logic [21:0]      committed_cap;
  logic [21:0]      excess_cap;
  logic             stage6_load;
  logic             stage6_clk;
  logic [5:0][2:0]  stage6_digit;
  logic [25:0]      stage6_committed_triple;
  logic [25:0]      stage6_excess_triple;
  logic [23:0]      stage6_committed_rate;
  logic [23:0]      stage6_excess_rate;
  logic [22:0]      stage6_cap_sum;
  logic [11:0]      stage6_now;
  logic [21:0]      stage6_committed_base;
  logic [21:0]      stage6_excess_base;
  logic             stage6_latest;
  logic             stage6_latest_step;
  logic             stage6_older_step;

  logic [23:0]      committed_product_sum;
  logic [23:0]      committed_product_carry;
  logic             committed_product_high;
  logic [23:0]      excess_product_sum;
  logic [23:0]      excess_product_carry;
  logic             excess_product_high;
  logic             step_taken;
  logic [23:0]      committed_step;
  logic [23:0]      excess_step;
  logic [23:0]      committed_older_step;
  logic [23:0]      excess_older_step;
  logic [23:0]      committed_row_sum;
  logic [24:0]      committed_row_carry;
  logic [23:0]      excess_row_sum;
  logic [24:0]      excess_row_carry;
  logic [WIDTH-1:0] committed_spill_sum;
  logic [WIDTH-1:0] committed_spill_carry;
  logic [WIDTH-1:0] excess_spill_sum;
  logic [WIDTH-1:0] excess_spill_carry;
  logic [WIDTH-1:0] spill_first_sum;
  logic [WIDTH-1:0] spill_first_carry;
  logic [WIDTH-1:0] spill_row_sum;
  logic [WIDTH-1:0] spill_row_carry;
  logic [23:0]      committed_latest_step;
  logic [23:0]      excess_latest_step;
  logic [26:0]      offset_pair_xor;
  logic [26:0]      offset_pair_and;
  logic [26:0]      spill_offset_sum;
  logic [26:0]      spill_offset_carry;
  logic [26:0]      spill_over_offset_sum;
  logic [26:0]      spill_over_offset_carry;
  logic             stage7_load;
  logic             stage7_clk;
  logic [23:0]      stage7_committed_sum;
  logic [24:0]      stage7_committed_carry;
  logic [23:0]      stage7_excess_sum;
  logic [24:0]      stage7_excess_carry;
  logic [26:0]      stage7_spill_sum;
  logic [26:0]      stage7_spill_carry;
  logic [26:0]      stage7_spill_offset;
  logic [26:0]      stage7_spill_over_offset;
  logic             stage7_committed_high;
  logic             stage7_excess_high;
  logic             stage7_coupling;

  logic [WIDTH-1:0] committed_sum_row;
  logic [WIDTH-1:0] committed_carry_row;
  logic [WIDTH-1:0] excess_sum_row;
  logic [WIDTH-1:0] excess_carry_row;
  logic [WIDTH-1:0] spill_sum_row;
  logic [WIDTH-1:0] spill_carry_row;
  logic [WIDTH-1:0] committed_limit_row;
  logic [WIDTH-1:0] excess_limit_row;
  logic [WIDTH-1:0] spill_offset_row;
  logic [WIDTH-1:0] spill_over_offset_row;
  logic [WIDTH-1:0] committed_pair_xor;
  logic [WIDTH-1:0] committed_pair_and;
  logic [WIDTH-1:0] excess_pair_xor;
  logic [WIDTH-1:0] excess_pair_and;
  logic [WIDTH-1:0] spill_pair_xor;
  logic [WIDTH-1:0] spill_pair_and;
  logic [21:0]      committed_total;
  logic [21:0]      excess_total;
  logic [21:0]      spill_total;
  logic [WIDTH-1:0] committed_over;
  logic [WIDTH-1:0] excess_over;
  logic [WIDTH-1:0] spill_over;
  logic             committed_overflow;
  logic             excess_overflow;
  logic             committed_above;
  logic             excess_above;
  logic             spill_above;
  logic             spill;
  logic             stage8_load;
  logic             stage8_clk;

  // Profile fields
  assign committed_rate  = profile[23:0];
  assign excess_rate     = profile[47:24];
  assign rate_exponent   = profile[51:48];
  assign committed_burst = profile[69:52];
  assign excess_burst    = profile[87:70];

  // ------------------------------------------------------------------
  // Op cycle 6: time units, elapsed time, forward base and step
  // ------------------------------------------------------------------

  assign now_units = 12'(tick >> rate_exponent);

  // Forward selection
  // A forwarded word is at most one time unit old, so its credit is one rate
  // or none, chosen by bit 0 of the two time units. In op cycle 6 the stage 6
  // register still holds the previous operation's unit, and the history
  // already holds the results of the operations issued 4 to 8 cycles earlier.
  assign forward_latest = stage5_forward[0];
  assign forward_older  = |stage5_forward[3:1];
  assign own            = !forward_latest && !forward_older;

  assign step     = forward_latest ? now_units[0] ^ stage6_now[0] : now_units[0] ^ older_stamp;
  assign add_rate = !own && step && !stage5_keep;

  // Elapsed time
  // Only the own word takes the product. Restamp and register write take no
  // credit, and a forwarded word has its step instead, so in those cases the
  // digits are zero and the product rows come out zero.
  assign elapsed = (own && !stage5_keep) ? now_units - stage5_stamp : 12'd0;

  // Multiplier operands: elapsed in decoded radix-4 digits, rates times three
  for (genvar i = 0; i < 6; i++) begin : g_digit
    assign elapsed_digit[i][0] = !elapsed[2*i+1] && elapsed[2*i];
    assign elapsed_digit[i][1] = elapsed[2*i+1] && !elapsed[2*i];
    assign elapsed_digit[i][2] = elapsed[2*i+1] && elapsed[2*i];
  end

  assign committed_triple = 26'(committed_rate) + 26'({committed_rate, 1'b0});
  assign excess_triple    = 26'(excess_rate) + 26'({excess_rate, 1'b0});

  // Base words
  // The previous operation's result arrives in op cycle 7, so its base is
  // zero here.
  always_comb begin
    if (forward_older) begin
      committed_base = older_committed;
      excess_base    = older_excess;
    end
    else if (forward_latest) begin
      committed_base = 22'd0;
      excess_base    = 22'd0;
    end
    else begin
      committed_base = stage5_committed;
      excess_base    = stage5_excess;
    end
  end

  // Caps
  // Restamp and register write keep their tokens, so their caps open to the
  // full count range.
  assign committed_cap = stage5_keep ? 22'h3FFFFF : {committed_burst, 4'd0};
  assign excess_cap    = stage5_keep ? 22'h3FFFFF : {excess_burst, 4'd0};

  assign stage6_load = !odd_cycle && stage5_meter;

  plcr_icg u_stage6_gate (
    .clk         (clk),
    .enable      (stage6_load),
    .test_enable (test_enable),
    .gated_clk   (stage6_clk)
  );

  // The rates are copied here so that the products and steps of op cycle 7
  // start from local flops instead of the profile register.
  always_ff @(posedge stage6_clk) begin
    stage6_digit            <= elapsed_digit;
    stage6_committed_triple <= committed_triple;
    stage6_excess_triple    <= excess_triple;
    stage6_committed_rate   <= committed_rate;
    stage6_excess_rate      <= excess_rate;
    stage6_cap_sum          <= 23'(committed_cap) + 23'(excess_cap) + 23'd1;
    stage6_now              <= now_units;
    stage6_committed_base   <= committed_base;
    stage6_excess_base      <= excess_base;
    stage6_latest           <= forward_latest;
    stage6_latest_step      <= forward_latest && add_rate;
    stage6_older_step       <= forward_older && add_rate;
  end

  // ------------------------------------------------------------------
  // Op cycle 7: products, credit rows and coupling offsets
  // ------------------------------------------------------------------

  plcr_credit_product u_committed_product (
    .rate          (stage6_committed_rate),
    .rate_triple   (stage6_committed_triple),
    .digit         (stage6_digit),
    .product_sum   (committed_product_sum),
    .product_carry (committed_product_carry),
    .product_high  (committed_product_high)
  );

  plcr_credit_product u_excess_product (
    .rate          (stage6_excess_rate),
    .rate_triple   (stage6_excess_triple),
    .digit         (stage6_digit),
    .product_sum   (excess_product_sum),
    .product_carry (excess_product_carry),
    .product_high  (excess_product_high)
  );

  // Rate steps
  assign step_taken           = stage6_latest_step || stage6_older_step;
  assign committed_step       = {24{step_taken}} & stage6_committed_rate;
  assign excess_step          = {24{step_taken}} & stage6_excess_rate;
  assign committed_older_step = {24{stage6_older_step}} & stage6_committed_rate;
  assign excess_older_step    = {24{stage6_older_step}} & stage6_excess_rate;

  // Product and base rows
  // The product rows are zero unless the operation takes its own word, so
  // for a forwarded word the base comes out alone in the sum row and the
  // carry row is free for the step.
  assign committed_row_sum   = committed_product_sum ^ committed_product_carry ^ 24'(stage6_committed_base);
  assign committed_row_carry = {(committed_product_sum & committed_product_carry) | (committed_product_sum & 24'(stage6_committed_base)) | (committed_product_carry & 24'(stage6_committed_base)), 1'b0};
  assign excess_row_sum      = excess_product_sum ^ excess_product_carry ^ 24'(stage6_excess_base);
  assign excess_row_carry    = {(excess_product_sum & excess_product_carry) | (excess_product_sum & 24'(stage6_excess_base)) | (excess_product_carry & 24'(stage6_excess_base)), 1'b0};

  // Coupled rows, both buckets in one pair
  // The previous operation's result bypasses this compressor, and its step
  // moves into the offset instead.
  assign committed_spill_sum   = WIDTH'(committed_row_sum);
  assign committed_spill_carry = WIDTH'(committed_row_carry | 25'(committed_older_step));
  assign excess_spill_sum      = WIDTH'(excess_row_sum);
  assign excess_spill_carry    = WIDTH'(excess_row_carry | 25'(excess_older_step));

  assign spill_first_sum   = committed_spill_sum ^ committed_spill_carry ^ excess_spill_sum;
  assign spill_first_carry = {(committed_spill_sum[WIDTH-2:0] & committed_spill_carry[WIDTH-2:0]) | (committed_spill_sum[WIDTH-2:0] & excess_spill_sum[WIDTH-2:0]) | (committed_spill_carry[WIDTH-2:0] & excess_spill_sum[WIDTH-2:0]), 1'b0};
  assign spill_row_sum     = spill_first_sum ^ spill_first_carry ^ excess_spill_carry;
  assign spill_row_carry   = {(spill_first_sum[WIDTH-2:0] & spill_first_carry[WIDTH-2:0]) | (spill_first_sum[WIDTH-2:0] & excess_spill_carry[WIDTH-2:0]) | (spill_first_carry[WIDTH-2:0] & excess_spill_carry[WIDTH-2:0]), 1'b0};

  // Coupling offsets
  // The previous operation's two steps less the committed cap, and that less
  // the excess cap less one. Each negated cap takes its +1 in the free low
  // bit of the carry row.
  assign committed_latest_step = {24{stage6_latest_step}} & stage6_committed_rate;
  assign excess_latest_step    = {24{stage6_latest_step}} & stage6_excess_rate;

  assign offset_pair_xor = 27'(committed_latest_step) ^ 27'(excess_latest_step);
  assign offset_pair_and = 27'(committed_latest_step) & 27'(excess_latest_step);

  assign spill_offset_sum        = offset_pair_xor ^ ~27'(committed_cap);
  assign spill_offset_carry      = {offset_pair_and[25:0] | (offset_pair_xor[25:0] & ~26'(committed_cap)), 1'b1};
  assign spill_over_offset_sum   = offset_pair_xor ^ ~27'(stage6_cap_sum);
  assign spill_over_offset_carry = {offset_pair_and[25:0] | (offset_pair_xor[25:0] & ~26'(stage6_cap_sum)), 1'b1};

  assign stage7_load = odd_cycle && stage5_meter;

  plcr_icg u_stage7_gate (
    .clk         (clk),
    .enable      (stage7_load),
    .test_enable (test_enable),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    stage7_committed_sum     <= committed_row_sum | ({24{stage6_latest}} & 24'(new_result_committed));
    stage7_committed_carry   <= committed_row_carry | 25'(committed_step);
    stage7_excess_sum        <= excess_row_sum | ({24{stage6_latest}} & 24'(new_result_excess));
    stage7_excess_carry      <= excess_row_carry | 25'(excess_step);
    stage7_spill_sum         <= 27'(spill_row_sum) | ({27{stage6_latest}} & 27'(new_result_committed));
    stage7_spill_carry       <= 27'(spill_row_carry) | ({27{stage6_latest}} & 27'(new_result_excess));
    stage7_spill_offset      <= spill_offset_sum + spill_offset_carry;
    stage7_spill_over_offset <= spill_over_offset_sum + spill_over_offset_carry;
    stage7_committed_high    <= committed_product_high;
    stage7_excess_high       <= excess_product_high;
    stage7_coupling          <= profile[89];
    color_aware              <= profile[88];
    committed_max            <= committed_cap;
    excess_max               <= excess_cap;
    committed_room           <= 23'(committed_cap) - 23'({stage5_length, 4'd0});
    excess_room              <= 23'(excess_cap) - 23'({stage5_length, 4'd0});
  end

  // ------------------------------------------------------------------
  // Op cycle 8: sums, cap flags and coupling
  // ------------------------------------------------------------------

  // Rows at the compare width
  // A cap enters inverted, so a sum plus the inverted cap is negative
  // exactly when the sum is within the cap.
  assign committed_sum_row     = WIDTH'(stage7_committed_sum);
  assign committed_carry_row   = WIDTH'(stage7_committed_carry);
  assign excess_sum_row        = WIDTH'(stage7_excess_sum);
  assign excess_carry_row      = WIDTH'(stage7_excess_carry);
  assign spill_sum_row         = WIDTH'(stage7_spill_sum);
  assign spill_carry_row       = WIDTH'(stage7_spill_carry);
  assign committed_limit_row   = ~WIDTH'(committed_max);
  assign excess_limit_row      = ~WIDTH'(excess_max);
  assign spill_offset_row      = {{(WIDTH-27){stage7_spill_offset[26]}}, stage7_spill_offset};
  assign spill_over_offset_row = {{(WIDTH-27){stage7_spill_over_offset[26]}}, stage7_spill_over_offset};

  // Committed bucket
  assign committed_pair_xor = committed_sum_row ^ committed_carry_row;
  assign committed_pair_and = committed_sum_row & committed_carry_row;

  assign committed_total = 22'(committed_sum_row + committed_carry_row);
  assign committed_over  = (committed_pair_xor ^ committed_limit_row)
                         + {committed_pair_and[WIDTH-2:0] | (committed_pair_xor[WIDTH-2:0] & committed_limit_row[WIDTH-2:0]), 1'b0};

  // Excess bucket
  assign excess_pair_xor = excess_sum_row ^ excess_carry_row;
  assign excess_pair_and = excess_sum_row & excess_carry_row;

  assign excess_total = 22'(excess_sum_row + excess_carry_row);
  assign excess_over  = (excess_pair_xor ^ excess_limit_row)
                      + {excess_pair_and[WIDTH-2:0] | (excess_pair_xor[WIDTH-2:0] & excess_limit_row[WIDTH-2:0]), 1'b0};

  // Coupled excess bucket
  assign spill_pair_xor = spill_sum_row ^ spill_carry_row;
  assign spill_pair_and = spill_sum_row & spill_carry_row;

  assign spill_total = (spill_pair_xor[21:0] ^ spill_offset_row[21:0])
                     + {spill_pair_and[20:0] | (spill_pair_xor[20:0] & spill_offset_row[20:0]), 1'b0};
  assign spill_over  = (spill_pair_xor ^ spill_over_offset_row)
                     + {spill_pair_and[WIDTH-2:0] | (spill_pair_xor[WIDTH-2:0] & spill_over_offset_row[WIDTH-2:0]), 1'b0};

  // Cap flags
  // A product of 2^24 or more fills its bucket whatever the rest holds.
  assign committed_overflow = stage7_committed_high;
  assign excess_overflow    = stage7_excess_high;

  assign committed_above = committed_overflow || !committed_over[WIDTH-1];
  assign excess_above    = excess_overflow || !excess_over[WIDTH-1];
  assign spill_above     = committed_overflow || excess_overflow || !spill_over[WIDTH-1];

  // Coupling
  // With coupling, the committed overflow joins the excess sum. The caps
  // themselves are applied in op cycle 9, so here each bucket leaves with a
  // value and a flag that says the value is above its cap. The excess flag
  // does not wait for the committed compare: while the committed bucket is
  // within its cap the coupled sum is at most the plain one, and above it the
  // coupled sum is the larger, so the flag is the OR of the two compares.
  assign spill = stage7_coupling && committed_above;

  assign stage8_load = !odd_cycle && stage7_meter;

  plcr_icg u_stage8_gate (
    .clk         (clk),
    .enable      (stage8_load),
    .test_enable (test_enable),
    .gated_clk   (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    refilled_committed <= committed_total;
    committed_full     <= committed_above;
    refilled_excess    <= spill ? spill_total : excess_total;
    excess_full        <= excess_above || (stage7_coupling && spill_above);
    stamp              <= stage6_now;
  end

endmodule
