// ------------------------------------------------------------------
// plcr_color_debit.sv  Packet color, debit, refund and result registers
// ------------------------------------------------------------------
module plcr_color_debit (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        test_enable,
  input  logic        odd_cycle,
  input  logic [2:0]  kind,
  input  logic [13:0] length,
  input  logic [1:0]  color,
  input  logic        bucket,
  input  logic [15:0] handle,
  input  logic [7:0]  profile_index,
  input  logic        color_aware,
  input  logic [21:0] committed_max,
  input  logic [21:0] excess_max,
  input  logic [22:0] committed_room,
  input  logic [22:0] excess_room,
  input  logic [21:0] committed,
  input  logic [21:0] excess,
  input  logic        committed_full,
  input  logic        excess_full,
  input  logic [11:0] stamp,
  output logic [21:0] committed_result,
  output logic [21:0] excess_result,
  output logic [63:0] result_word,
  output logic        dec_valid,
  output logic [15:0] dec_handle,
  output logic [1:0]  dec_color,
  output logic        ev_valid,
  output logic [2:0]  ev_kind,
  output logic [1:0]  ev_color,
  output logic [13:0] ev_length,
  output logic        ev_bad_color,
  output logic        mresp_valid
);

  localparam logic [2:0] KIND_NONE         = 3'd0;
  localparam logic [2:0] KIND_DESC         = 3'd1;
  localparam logic [2:0] KIND_DESC_INVALID = 3'd2;
  localparam logic [2:0] KIND_REFUND       = 3'd3;
  localparam logic [2:0] KIND_READ         = 3'd6;
  localparam logic [2:0] KIND_WRITE        = 3'd7;

  localparam logic [1:0] GREEN  = 2'd0;
  localparam logic [1:0] YELLOW = 2'd1;
  localparam logic [1:0] RED    = 2'd2;

  logic        descriptor;
  logic        metered;
  logic        refund;
  logic        bad_color;
  logic        green_allowed;
  logic        yellow_allowed;
  logic [21:0] length_tokens;
  logic [21:0] committed_tokens;
  logic        committed_fit;
  logic [21:0] committed_debited;
  logic [21:0] committed_refunded;
  logic [21:0] excess_tokens;
  logic        excess_fit;
  logic [21:0] excess_debited;
  logic [21:0] excess_refunded;
  logic        green;
  logic        yellow;
  logic [1:0]  decision_color;
  logic        decision;
  logic        event_load;
  logic        result_load;
  logic        result_clk;

  // Operation class
  assign descriptor = kind == KIND_DESC || kind == KIND_DESC_INVALID;
  assign metered    = kind == KIND_DESC;
  assign refund     = kind == KIND_REFUND;
  assign bad_color  = color == 2'd3;

  // Color rules
  assign green_allowed  = !color_aware || color == GREEN;
  assign yellow_allowed = !color_aware || color != RED;

  // Buckets
  assign length_tokens = {4'd0, length, 4'd0};

  plcr_bucket_update u_committed (
    .value         (committed),
    .full          (committed_full),
    .limit         (committed_max),
    .room          (committed_room),
    .length_tokens (length_tokens),
    .tokens        (committed_tokens),
    .fit           (committed_fit),
    .debited       (committed_debited),
    .refunded      (committed_refunded)
  );

  plcr_bucket_update u_excess (
    .value         (excess),
    .full          (excess_full),
    .limit         (excess_max),
    .room          (excess_room),
    .length_tokens (length_tokens),
    .tokens        (excess_tokens),
    .fit           (excess_fit),
    .debited       (excess_debited),
    .refunded      (excess_refunded)
  );

  // Color
  assign green  = metered && !bad_color && green_allowed && committed_fit;
  assign yellow = metered && !bad_color && !green && yellow_allowed && excess_fit;

  always_comb begin
    if (green) begin
      decision_color = GREEN;
    end
    else if (yellow) begin
      decision_color = YELLOW;
    end
    else begin
      decision_color = RED;
    end
  end

  // Bucket update
  always_comb begin
    if (green) begin
      committed_result = committed_debited;
    end
    else if (refund && !bucket) begin
      committed_result = committed_refunded;
    end
    else begin
      committed_result = committed_tokens;
    end
    if (yellow) begin
      excess_result = excess_debited;
    end
    else if (refund && bucket) begin
      excess_result = excess_refunded;
    end
    else begin
      excess_result = excess_tokens;
    end
  end

  // ------------------------------------------------------------------
  // Registers at the end of op cycle 9
  // ------------------------------------------------------------------

  assign result_load = odd_cycle && kind != KIND_NONE && kind != KIND_DESC_INVALID;

  plcr_icg u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_word <= {profile_index, stamp, excess_result, committed_result};
  end

  // Decision register
  // Loaded every cycle, with zeros outside a decision, so the pins read zero
  // handle and color whenever dec_valid is low. It clears a cycle ahead of
  // the reset, so no decision leaves in the first cycle of the reset.
  assign decision = odd_cycle && descriptor && !rst && !rst_next;

  always_ff @(posedge clk) begin
    dec_valid  <= decision;
    dec_handle <= decision ? handle : 16'd0;
    dec_color  <= decision ? decision_color : 2'd0;
  end

  // Counter events and register response
  assign event_load = odd_cycle && kind != KIND_NONE && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid    <= 1'b0;
      mresp_valid <= 1'b0;
    end
    else begin
      ev_valid    <= event_load;
      mresp_valid <= odd_cycle && (kind == KIND_READ || kind == KIND_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    if (event_load) begin
      ev_kind      <= kind;
      ev_color     <= decision_color;
      ev_length    <= length;
      ev_bad_color <= descriptor && bad_color;
    end
  end

endmodule
