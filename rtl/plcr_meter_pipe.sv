// ------------------------------------------------------------------
// plcr_meter_pipe.sv  Meter read, refill, color and write-back pipeline
// ------------------------------------------------------------------
module plcr_meter_pipe #(
  parameter int NUM_BANKS = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       rst_next,
  input  logic                       test_enable,
  input  logic [1:0]                 phase,
  input  logic [26:0]                tick,
  input  logic                       op_valid,
  input  logic [2:0]                 op_kind,
  input  logic [11:0]                op_subscriber,
  input  logic [13:0]                op_length,
  input  logic [1:0]                 op_color,
  input  logic [15:0]                op_handle,
  input  logic                       op_bucket,
  input  logic [21:0]                op_committed,
  input  logic [21:0]                op_excess,
  input  logic [7:0]                 op_profile,
  output logic [NUM_BANKS-1:0]       bank_ce,
  output logic                       bank_we,
  output logic [7:0]                 bank_addr,
  output logic [63:0]                bank_wdata,
  input  logic [NUM_BANKS-1:0][63:0] bank_rdata,
  output logic                       prof_ce,
  output logic                       prof_we,
  output logic [7:0]                 prof_addr,
  output logic [127:0]               prof_wdata,
  input  logic [127:0]               prof_rdata,
  input  logic                       preq_valid,
  input  logic                       preq_write,
  input  logic [7:0]                 preq_index,
  input  logic [127:0]               preq_wdata,
  output logic                       preq_done,
  output logic [127:0]               preq_rdata,
  output logic                       dec_valid,
  output logic [15:0]                dec_handle,
  output logic [1:0]                 dec_color,
  output logic                       ev_valid,
  output logic [2:0]                 ev_kind,
  output logic [1:0]                 ev_color,
  output logic [13:0]                ev_length,
  output logic                       ev_bad_color,
  output logic                       mresp_valid,
  output logic [63:0]                mresp_word
);

  localparam logic [2:0] KIND_NONE         = 3'd0;
  localparam logic [2:0] KIND_DESC_INVALID = 3'd2;
  localparam logic [2:0] KIND_RESTAMP      = 3'd5;
  localparam logic [2:0] KIND_WRITE        = 3'd7;

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------

  // Register stage N is loaded at the end of op cycle N. Operations issue
  // exactly two cycles apart, so a register holds its operation for two
  // cycles, and fields idle in between move from stage N to stage N+2.
  logic                 odd_cycle;
  logic [2:0]           issue_kind;
  logic                 issue_read;
  logic                 issue_write;
  logic [3:0]           issue_forward;
  logic                 issue_profile_forward;
  logic [7:0]           issue_forward_profile;
  logic [3:0]           older_meter;
  logic [3:0][11:0]     older_subscriber;
  logic [3:0]           older_profile_known;
  logic [3:0][7:0]      older_profile;

  logic [2:0]           stage1_kind;
  logic [11:0]          stage1_subscriber;
  logic [13:0]          stage1_length;
  logic [1:0]           stage1_color;
  logic [15:0]          stage1_handle;
  logic                 stage1_bucket;
  logic [3:0]           stage1_forward;
  logic                 stage1_profile_forward;
  logic [7:0]           stage1_forward_profile;
  logic [21:0]          stage1_committed;
  logic [21:0]          stage1_excess;
  logic                 stage1_load;
  logic                 stage1_clk;
  logic                 stage1_write_load;
  logic                 stage1_write_clk;

  logic [NUM_BANKS-1:0] read_select;
  logic                 meter_load;
  logic [63:0]          meter_word;

  logic [2:0]           stage3_kind;
  logic [11:0]          stage3_subscriber;
  logic [13:0]          stage3_length;
  logic [1:0]           stage3_color;
  logic [15:0]          stage3_handle;
  logic                 stage3_bucket;
  logic [3:0]           stage3_forward;
  logic                 stage3_profile_forward;
  logic [7:0]           stage3_forward_profile;
  logic                 stage3_load;
  logic                 stage3_clk;
  logic [7:0]           profile_index;

  logic [89:0]          profile;

  logic [2:0]           stage5_kind;
  logic [11:0]          stage5_subscriber;
  logic [13:0]          stage5_length;
  logic [1:0]           stage5_color;
  logic [15:0]          stage5_handle;
  logic                 stage5_bucket;
  logic [3:0]           stage5_forward;
  logic [7:0]           stage5_profile_index;
  logic [21:0]          stage5_committed;
  logic [21:0]          stage5_excess;
  logic [11:0]          stage5_stamp;
  logic                 stage5_load;
  logic                 stage5_clk;

  logic [21:0]          older_committed;
  logic [21:0]          older_excess;
  logic                 older_stamp;
  logic [21:0]          committed_max;
  logic [21:0]          excess_max;
  logic [22:0]          committed_room;
  logic [22:0]          excess_room;
  logic                 color_aware;
  logic [21:0]          refilled_committed;
  logic [21:0]          refilled_excess;
  logic                 committed_full;
  logic                 excess_full;
  logic [11:0]          refilled_stamp;

  logic [2:0]           stage7_kind;
  logic [11:0]          stage7_subscriber;
  logic [13:0]          stage7_length;
  logic [1:0]           stage7_color;
  logic [15:0]          stage7_handle;
  logic                 stage7_bucket;
  logic [7:0]           stage7_profile_index;
  logic                 stage7_load;
  logic                 stage7_clk;

  logic [2:0]           stage9_kind;
  logic [11:0]          stage9_subscriber;
  logic                 stage9_load;
  logic                 stage9_clk;
  logic [21:0]          new_result_committed;
  logic [21:0]          new_result_excess;
  logic [63:0]          result_word;

  // Kind classes
  // A meter operation reads (except a register write) and always writes back.
  function automatic logic is_meter(input logic [2:0] kind);
    return kind != KIND_NONE && kind != KIND_DESC_INVALID;
  endfunction

  function automatic logic is_read(input logic [2:0] kind);
    return is_meter(kind) && kind != KIND_WRITE;
  endfunction

  function automatic logic is_keep(input logic [2:0] kind);
    return kind == KIND_RESTAMP || kind == KIND_WRITE;
  endfunction

  // ------------------------------------------------------------------
  // Op cycle 1: hazard compare and issue register
  // ------------------------------------------------------------------

  // A issues in phase 1 and B in phase 3
  assign odd_cycle   = phase[0];
  assign issue_kind  = (op_valid && odd_cycle) ? op_kind : KIND_NONE;
  assign issue_read  = is_read(issue_kind);
  assign issue_write = issue_kind == KIND_WRITE;

  // In-flight operations, youngest first
  assign older_meter[0]         = is_meter(stage1_kind);
  assign older_meter[1]         = is_meter(stage3_kind);
  assign older_meter[2]         = is_meter(stage5_kind);
  assign older_meter[3]         = is_meter(stage7_kind);
  assign older_subscriber[0]    = stage1_subscriber;
  assign older_subscriber[1]    = stage3_subscriber;
  assign older_subscriber[2]    = stage5_subscriber;
  assign older_subscriber[3]    = stage7_subscriber;
  assign older_profile_known[0] = stage1_profile_forward;
  assign older_profile_known[1] = stage3_profile_forward;
  assign older_profile_known[2] = 1'b1;
  assign older_profile_known[3] = 1'b1;
  assign older_profile[0]       = stage1_forward_profile;
  assign older_profile[1]       = stage3_forward_profile;
  assign older_profile[2]       = stage5_profile_index;
  assign older_profile[3]       = stage7_profile_index;

  plcr_hazard_unit u_hazard (
    .issue_read          (issue_read),
    .issue_write         (issue_write),
    .issue_subscriber    (op_subscriber),
    .issue_profile       (op_profile),
    .older_meter         (older_meter),
    .older_subscriber    (older_subscriber),
    .older_profile_known (older_profile_known),
    .older_profile       (older_profile),
    .forward             (issue_forward),
    .profile_forward     (issue_profile_forward),
    .forward_profile     (issue_forward_profile)
  );

  // Kinds shift at every odd-phase edge
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_kind <= KIND_NONE;
      stage3_kind <= KIND_NONE;
      stage5_kind <= KIND_NONE;
      stage7_kind <= KIND_NONE;
      stage9_kind <= KIND_NONE;
    end
    else if (odd_cycle) begin
      stage1_kind <= issue_kind;
      stage3_kind <= stage1_kind;
      stage5_kind <= stage3_kind;
      stage7_kind <= stage5_kind;
      stage9_kind <= stage7_kind;
    end
  end

  // Issue register
  assign stage1_load       = issue_kind != KIND_NONE;
  assign stage1_write_load = issue_write;

  plcr_icg u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_load),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_subscriber      <= op_subscriber;
    stage1_length          <= op_length;
    stage1_color           <= op_color;
    stage1_handle          <= op_handle;
    stage1_bucket          <= op_bucket;
    stage1_forward         <= issue_forward;
    stage1_profile_forward <= issue_profile_forward;
    stage1_forward_profile <= issue_forward_profile;
  end

  // Register write data, injected at the bank mux in op cycle 3
  plcr_icg u_stage1_write_gate (
    .clk         (clk),
    .enable      (stage1_write_load),
    .test_enable (test_enable),
    .gated_clk   (stage1_write_clk)
  );

  always_ff @(posedge stage1_write_clk) begin
    stage1_committed <= op_committed;
    stage1_excess    <= op_excess;
  end

  // ------------------------------------------------------------------
  // Op cycles 2 and 11: bank port
  // ------------------------------------------------------------------

  plcr_bank_port #(
    .NUM_BANKS (NUM_BANKS)
  ) u_bank_port (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .odd_cycle        (odd_cycle),
    .read_enable      (issue_read),
    .read_subscriber  (op_subscriber),
    .write_enable     (is_meter(stage9_kind)),
    .write_subscriber (stage9_subscriber),
    .write_word       (result_word),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata)
  );

  // ------------------------------------------------------------------
  // Op cycle 3: bank mux into the meter register
  // ------------------------------------------------------------------

  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_read_select
    assign read_select[i] = is_read(stage1_kind) && stage1_subscriber[11:8] == 4'(i);
  end

  assign meter_load = odd_cycle && is_meter(stage1_kind);

  plcr_bank_mux #(
    .NUM_BANKS (NUM_BANKS)
  ) u_bank_mux (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (meter_load),
    .select      (read_select),
    .bank_rdata  (bank_rdata),
    .inject      (stage1_kind == KIND_WRITE),
    .inject_word ({20'd0, stage1_excess, stage1_committed}),
    .meter_word  (meter_word)
  );

  assign stage3_load = odd_cycle && stage1_kind != KIND_NONE;

  plcr_icg u_stage3_gate (
    .clk         (clk),
    .enable      (stage3_load),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_subscriber      <= stage1_subscriber;
    stage3_length          <= stage1_length;
    stage3_color           <= stage1_color;
    stage3_handle          <= stage1_handle;
    stage3_bucket          <= stage1_bucket;
    stage3_forward         <= stage1_forward;
    stage3_profile_forward <= stage1_profile_forward;
    stage3_forward_profile <= stage1_forward_profile;
  end

  // ------------------------------------------------------------------
  // Op cycles 4 and 5: profile read
  // ------------------------------------------------------------------

  // Index of an in-flight register write, or the one read
  assign profile_index = stage3_profile_forward ? stage3_forward_profile : meter_word[63:56];

  plcr_profile_port u_profile_port (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .odd_cycle   (odd_cycle),
    .op_read     (is_meter(stage3_kind)),
    .op_index    (profile_index),
    .prof_ce     (prof_ce),
    .prof_we     (prof_we),
    .prof_addr   (prof_addr),
    .prof_wdata  (prof_wdata),
    .prof_rdata  (prof_rdata),
    .preq_valid  (preq_valid),
    .preq_write  (preq_write),
    .preq_index  (preq_index),
    .preq_wdata  (preq_wdata),
    .preq_done   (preq_done),
    .preq_rdata  (preq_rdata),
    .profile     (profile)
  );

  assign stage5_load = odd_cycle && stage3_kind != KIND_NONE;

  plcr_icg u_stage5_gate (
    .clk         (clk),
    .enable      (stage5_load),
    .test_enable (test_enable),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_subscriber    <= stage3_subscriber;
    stage5_length        <= stage3_length;
    stage5_color         <= stage3_color;
    stage5_handle        <= stage3_handle;
    stage5_bucket        <= stage3_bucket;
    stage5_forward       <= stage3_forward;
    stage5_profile_index <= profile_index;
    stage5_committed     <= meter_word[21:0];
    stage5_excess        <= meter_word[43:22];
    stage5_stamp         <= meter_word[55:44];
  end

  // ------------------------------------------------------------------
  // Op cycles 6 to 8: refill and forward merge
  // ------------------------------------------------------------------

  plcr_result_history u_history (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .odd_cycle        (odd_cycle),
    .result_valid     (is_meter(stage9_kind)),
    .result_committed (result_word[21:0]),
    .result_excess    (result_word[43:22]),
    .result_stamp     (result_word[44]),
    .select           (stage5_forward[3:1]),
    .older_committed  (older_committed),
    .older_excess     (older_excess),
    .older_stamp      (older_stamp)
  );

  plcr_refill u_refill (
    .clk                  (clk),
    .test_enable          (test_enable),
    .odd_cycle            (odd_cycle),
    .tick                 (tick),
    .stage5_meter         (is_meter(stage5_kind)),
    .stage5_keep          (is_keep(stage5_kind)),
    .stage5_forward       (stage5_forward),
    .stage5_committed     (stage5_committed),
    .stage5_excess        (stage5_excess),
    .stage5_stamp         (stage5_stamp),
    .stage5_length        (stage5_length),
    .profile              (profile),
    .older_committed      (older_committed),
    .older_excess         (older_excess),
    .older_stamp          (older_stamp),
    .stage7_meter         (is_meter(stage7_kind)),
    .new_result_committed (new_result_committed),
    .new_result_excess    (new_result_excess),
    .committed_max        (committed_max),
    .excess_max           (excess_max),
    .committed_room       (committed_room),
    .excess_room          (excess_room),
    .color_aware          (color_aware),
    .refilled_committed   (refilled_committed),
    .refilled_excess      (refilled_excess),
    .committed_full       (committed_full),
    .excess_full          (excess_full),
    .stamp                (refilled_stamp)
  );

  assign stage7_load = odd_cycle && stage5_kind != KIND_NONE;

  plcr_icg u_stage7_gate (
    .clk         (clk),
    .enable      (stage7_load),
    .test_enable (test_enable),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    stage7_subscriber    <= stage5_subscriber;
    stage7_length        <= stage5_length;
    stage7_color         <= stage5_color;
    stage7_handle        <= stage5_handle;
    stage7_bucket        <= stage5_bucket;
    stage7_profile_index <= stage5_profile_index;
  end

  // ------------------------------------------------------------------
  // Op cycle 9: color, debit, result and decision registers
  // ------------------------------------------------------------------

  plcr_color_debit u_color_debit (
    .clk              (clk),
    .rst              (rst),
    .rst_next         (rst_next),
    .test_enable      (test_enable),
    .odd_cycle        (odd_cycle),
    .kind             (stage7_kind),
    .length           (stage7_length),
    .color            (stage7_color),
    .bucket           (stage7_bucket),
    .handle           (stage7_handle),
    .profile_index    (stage7_profile_index),
    .color_aware      (color_aware),
    .committed_max    (committed_max),
    .excess_max       (excess_max),
    .committed_room   (committed_room),
    .excess_room      (excess_room),
    .committed        (refilled_committed),
    .excess           (refilled_excess),
    .committed_full   (committed_full),
    .excess_full      (excess_full),
    .stamp            (refilled_stamp),
    .committed_result (new_result_committed),
    .excess_result    (new_result_excess),
    .result_word      (result_word),
    .dec_valid        (dec_valid),
    .dec_handle       (dec_handle),
    .dec_color        (dec_color),
    .ev_valid         (ev_valid),
    .ev_kind          (ev_kind),
    .ev_color         (ev_color),
    .ev_length        (ev_length),
    .ev_bad_color     (ev_bad_color),
    .mresp_valid      (mresp_valid)
  );

  assign mresp_word = result_word;

  // Write-back subscriber for op cycle 10
  assign stage9_load = odd_cycle && is_meter(stage7_kind);

  plcr_icg u_stage9_gate (
    .clk         (clk),
    .enable      (stage9_load),
    .test_enable (test_enable),
    .gated_clk   (stage9_clk)
  );

  always_ff @(posedge stage9_clk) begin
    stage9_subscriber <= stage7_subscriber;
  end

endmodule
