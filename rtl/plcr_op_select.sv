// ------------------------------------------------------------------
// plcr_op_select.sv  Meter operation choice for slots A and B
// ------------------------------------------------------------------
module plcr_op_select #(
  parameter int NUM_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  phase,
  input  logic        running,
  input  logic        restamp,
  input  logic        desc_accepted,
  input  logic        desc_in_range,
  input  logic [11:0] desc_subscriber,
  input  logic [13:0] desc_length,
  input  logic [1:0]  desc_color,
  input  logic [15:0] desc_handle,
  input  logic        refund_valid,
  input  logic [11:0] refund_subscriber,
  input  logic [13:0] refund_length,
  input  logic        refund_bucket,
  input  logic        mreq_valid,
  input  logic        mreq_write,
  input  logic [11:0] mreq_subscriber,
  input  logic [21:0] mreq_committed,
  input  logic [21:0] mreq_excess,
  input  logic [7:0]  mreq_profile,
  output logic        op_valid,
  output logic [2:0]  op_kind,
  output logic [11:0] op_subscriber,
  output logic [13:0] op_length,
  output logic [1:0]  op_color,
  output logic [15:0] op_handle,
  output logic        op_bucket,
  output logic [21:0] op_committed,
  output logic [21:0] op_excess,
  output logic [7:0]  op_profile
);

  localparam logic [2:0] KIND_NONE         = 3'd0;
  localparam logic [2:0] KIND_DESC         = 3'd1;
  localparam logic [2:0] KIND_DESC_INVALID = 3'd2;
  localparam logic [2:0] KIND_REFUND       = 3'd3;
  localparam logic [2:0] KIND_SWEEP        = 3'd4;
  localparam logic [2:0] KIND_RESTAMP      = 3'd5;
  localparam logic [2:0] KIND_READ         = 3'd6;
  localparam logic [2:0] KIND_WRITE        = 3'd7;

  localparam logic [11:0] LAST_SUBSCRIBER = 12'(256 * NUM_BANKS - 1);

  logic        slot_a;
  logic        slot_b;
  logic        issue;
  logic        take_desc;
  logic        take_refund;
  logic        take_mreq;
  logic        mreq_taken;
  logic        step;
  logic [11:0] sweep_pointer;

  // issue slots: A in phase 1, B in phase 3
  assign slot_a = phase == 2'd1;
  assign slot_b = phase == 2'd3;
  assign issue  = !rst && (slot_a || slot_b) && (running || restamp);

  // priorities
  assign take_desc   = slot_a && desc_accepted;
  assign take_refund = slot_b && refund_valid;
  assign take_mreq   = running && mreq_valid && !mreq_taken && !take_desc && !take_refund;
  assign step        = issue && !take_desc && !take_refund && !take_mreq;

  always_comb begin
    op_kind = KIND_NONE;
    if (issue) begin
      if (restamp) begin
        op_kind = KIND_RESTAMP;
      end else if (take_desc) begin
        op_kind = desc_in_range ? KIND_DESC : KIND_DESC_INVALID;
      end else if (take_refund) begin
        op_kind = KIND_REFUND;
      end else if (take_mreq) begin
        op_kind = mreq_write ? KIND_WRITE : KIND_READ;
      end else begin
        op_kind = KIND_SWEEP;
      end
    end
  end

  assign op_valid = issue;

  // operand fields
  always_comb begin
    if (take_desc) begin
      op_subscriber = desc_subscriber;
    end else if (take_refund) begin
      op_subscriber = refund_subscriber;
    end else if (take_mreq) begin
      op_subscriber = mreq_subscriber;
    end else begin
      op_subscriber = sweep_pointer;
    end
  end

  assign op_length    = slot_b ? refund_length : desc_length;
  assign op_color     = desc_color;
  assign op_handle    = desc_handle;
  assign op_bucket    = refund_bucket;
  assign op_committed = mreq_committed;
  assign op_excess    = mreq_excess;
  assign op_profile   = mreq_profile;

  // register request, taken once and released when the request drops
  always_ff @(posedge clk) begin
    if (rst) begin
      mreq_taken <= 1'b0;
    end else if (issue && take_mreq) begin
      mreq_taken <= 1'b1;
    end else if (!mreq_valid) begin
      mreq_taken <= 1'b0;
    end
  end

  // Sweep pointer. The restamp pass walks it from 0 through every subscriber
  // and so leaves it at 0 for the first sweep step.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_pointer <= 12'd0;
    end else if (step) begin
      if (sweep_pointer == LAST_SUBSCRIBER) begin
        sweep_pointer <= 12'd0;
      end else begin
        sweep_pointer <= sweep_pointer + 12'd1;
      end
    end
  end

endmodule
