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
  input  logic [21:0] result_committed,
  input  logic [21:0] result_excess,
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

  // Every sum in op cycle 8 is a late operand plus values registered in op
  // cycle 7. The late operand is the product of this operation, or the
  // previous operation's result when that one had the same subscriber.
  localparam int WIDTH = 28;

  logic [23:0]      committed_rate;
  logic [23:0]      excess_rate;
  logic [3:0]       rate_exponent;
  logic [17:0]      committed_burst;
  logic [17:0]      excess_burst;

  logic [11:0]      now_units;
  logic [11:0]      elapsed;
  logic             stage6_load;
  logic             stage6_clk;
  logic [5:0][2:0]  elapsed_digit;
  logic [25:0]      committed_triple;
  logic [25:0]      excess_triple;
  logic [5:0][2:0]  stage6_digit;
  logic [25:0]      stage6_committed_triple;
  logic [25:0]      stage6_excess_triple;
  logic [11:0]      stage6_now;
  logic [WIDTH-1:0] spill_base;
  logic [24:0]      rate_sum;
  logic [21:0]      stage6_committed_base;
  logic [21:0]      stage6_excess_base;
  logic [WIDTH-1:0] stage6_spill_base;
  logic [24:0]      stage6_rate_sum;
  logic             stage6_add_rate;
  logic             stage6_own;
  logic             stage6_latest;

  logic             forward_latest;
  logic             forward_older;
  logic             own;
  logic             step;
  logic             add_rate;
  logic [21:0]      committed_base;
  logic [21:0]      excess_base;
  logic [23:0]      committed_step;
  logic [23:0]      excess_step;
  logic [24:0]      spill_step;
  logic [21:0]      committed_cap;
  logic [21:0]      excess_cap;
  logic [35:0]      committed_product;
  logic [35:0]      excess_product;
  logic             stage7_load;
  logic             stage7_clk;
  logic [35:0]      stage7_committed_product;
  logic [35:0]      stage7_excess_product;
  logic [WIDTH-1:0] stage7_committed_early;
  logic [WIDTH-1:0] stage7_excess_early;
  logic [WIDTH-1:0] stage7_spill_early;
  logic             stage7_own;
  logic             stage7_latest;
  logic             stage7_coupling;

  logic [WIDTH-1:0] committed_late;
  logic [WIDTH-1:0] excess_late;
  logic [WIDTH-1:0] committed_limit;
  logic [WIDTH-1:0] excess_limit;
  logic             committed_overflow;
  logic             excess_overflow;
  logic [21:0]      committed_sum;
  logic [21:0]      excess_sum;
  logic [21:0]      spill_sum;
  logic [WIDTH-1:0] committed_over;
  logic [WIDTH-1:0] excess_over;
  logic [WIDTH-1:0] spill_over;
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

  // Restamp and register write take no credit
  assign elapsed = stage5_keep ? 12'd0 : now_units - stage5_stamp;

  // Multiplier operands: elapsed in decoded radix-4 digits, rates times three
  for (genvar i = 0; i < 6; i++) begin : g_digit
    assign elapsed_digit[i][0] = !elapsed[2*i+1] && elapsed[2*i];
    assign elapsed_digit[i][1] = elapsed[2*i+1] && !elapsed[2*i];
    assign elapsed_digit[i][2] = elapsed[2*i+1] && elapsed[2*i];
  end

  assign committed_triple = 26'(committed_rate) + 26'({committed_rate, 1'b0});
  assign excess_triple    = 26'(excess_rate) + 26'({excess_rate, 1'b0});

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

  // Coupling sum parts that do not wait for the step
  assign spill_base = WIDTH'(committed_base) + WIDTH'(excess_base) - WIDTH'(committed_cap);
  assign rate_sum   = 25'(committed_rate) + 25'(excess_rate);

  assign stage6_load = !odd_cycle && stage5_meter;

  plcr_icg u_stage6_gate (
    .clk         (clk),
    .enable      (stage6_load),
    .test_enable (test_enable),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_digit            <= elapsed_digit;
    stage6_committed_triple <= committed_triple;
    stage6_excess_triple    <= excess_triple;
    stage6_now              <= now_units;
    stage6_committed_base   <= committed_base;
    stage6_excess_base      <= excess_base;
    stage6_spill_base       <= spill_base;
    stage6_rate_sum         <= rate_sum;
    stage6_add_rate         <= add_rate;
    stage6_own              <= own;
    stage6_latest           <= forward_latest;
  end

  // ------------------------------------------------------------------
  // Op cycle 7: products and early operands
  // ------------------------------------------------------------------

  plcr_credit_product u_committed_product (
    .rate        (committed_rate),
    .rate_triple (stage6_committed_triple),
    .digit       (stage6_digit),
    .product     (committed_product)
  );

  plcr_credit_product u_excess_product (
    .rate        (excess_rate),
    .rate_triple (stage6_excess_triple),
    .digit       (stage6_digit),
    .product     (excess_product)
  );

  assign committed_step = stage6_add_rate ? committed_rate : 24'd0;
  assign excess_step    = stage6_add_rate ? excess_rate : 24'd0;
  assign spill_step     = stage6_add_rate ? stage6_rate_sum : 25'd0;

  assign stage7_load = odd_cycle && stage5_meter;

  plcr_icg u_stage7_gate (
    .clk         (clk),
    .enable      (stage7_load),
    .test_enable (test_enable),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    stage7_committed_product <= committed_product;
    stage7_excess_product    <= excess_product;
    stage7_committed_early   <= WIDTH'(stage6_committed_base) + WIDTH'(committed_step);
    stage7_excess_early      <= WIDTH'(stage6_excess_base) + WIDTH'(excess_step);
    stage7_spill_early       <= stage6_spill_base + WIDTH'(spill_step);
    stage7_own               <= stage6_own;
    stage7_latest            <= stage6_latest;
    stage7_coupling          <= profile[89];
    color_aware              <= profile[88];
    committed_max            <= committed_cap;
    excess_max               <= excess_cap;
    committed_room           <= 23'(committed_cap) - 23'({stage5_length, 4'd0});
    excess_room              <= 23'(excess_cap) - 23'({stage5_length, 4'd0});
  end

  // ------------------------------------------------------------------
  // Op cycle 8: late operand, sums, cap flags and coupling
  // ------------------------------------------------------------------

  // Late operand
  always_comb begin
    if (stage7_latest) begin
      committed_late = WIDTH'(result_committed);
      excess_late    = WIDTH'(result_excess);
    end
    else if (stage7_own) begin
      committed_late = WIDTH'(stage7_committed_product[23:0]);
      excess_late    = WIDTH'(stage7_excess_product[23:0]);
    end
    else begin
      committed_late = '0;
      excess_late    = '0;
    end
  end

  // A product of 2^24 or more fills its bucket whatever the rest holds, so
  // only its low bits enter the sums and the high bits force the caps.
  assign committed_overflow = stage7_own && |stage7_committed_product[35:24];
  assign excess_overflow    = stage7_own && |stage7_excess_product[35:24];

  assign committed_limit = WIDTH'(committed_max);
  assign excess_limit    = WIDTH'(excess_max);

  // Sums, kept to the bucket width because a sum above its cap is not used
  assign committed_sum = 22'(committed_late + stage7_committed_early);
  assign excess_sum    = 22'(excess_late + stage7_excess_early);
  assign spill_sum     = 22'(committed_late + excess_late + stage7_spill_early);

  // Cap signs, each a sum minus its cap minus one
  assign committed_over = committed_late + stage7_committed_early - committed_limit - WIDTH'(1);
  assign excess_over    = excess_late + stage7_excess_early - excess_limit - WIDTH'(1);
  assign spill_over     = committed_late + excess_late + stage7_spill_early - excess_limit - WIDTH'(1);

  assign committed_above = committed_overflow || !committed_over[WIDTH-1];
  assign excess_above    = excess_overflow || !excess_over[WIDTH-1];
  assign spill_above     = committed_overflow || excess_overflow || !spill_over[WIDTH-1];

  // Coupling
  // With coupling, the committed overflow joins the excess sum. The caps
  // themselves are applied in op cycle 9, so here each bucket leaves with a
  // value and a flag that says the value is above its cap.
  assign spill = stage7_coupling && committed_above;

  assign stage8_load = !odd_cycle && stage7_meter;

  plcr_icg u_stage8_gate (
    .clk         (clk),
    .enable      (stage8_load),
    .test_enable (test_enable),
    .gated_clk   (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    refilled_committed <= committed_sum;
    committed_full     <= committed_above;
    if (spill) begin
      refilled_excess <= spill_sum;
      excess_full     <= spill_above;
    end
    else begin
      refilled_excess <= excess_sum;
      excess_full     <= excess_above;
    end
    stamp <= stage6_now;
  end

endmodule
