// ------------------------------------------------------------------
// plcr_dir.sv  Meter path of one traffic direction
// ------------------------------------------------------------------
module plcr_dir #(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_next,
  input  logic                 test_mode,
  input  logic                 test_enable,
  input  logic                 bist_mode,
  input  logic [1:0]           phase,
  input  logic                 running,
  input  logic                 restamp,
  input  logic [26:0]          tick,
  input  logic                 desc_valid,
  input  logic [11:0]          desc_subscriber,
  input  logic [13:0]          desc_length,
  input  logic [1:0]           desc_color,
  input  logic [15:0]          desc_handle,
  output logic                 dec_valid,
  output logic [15:0]          dec_handle,
  output logic [1:0]           dec_color,
  input  logic                 rfd_valid,
  input  logic [11:0]          rfd_subscriber,
  input  logic [13:0]          rfd_length,
  input  logic                 rfd_bucket,
  output logic                 rfd_ready,
  input  logic                 mreq_valid,
  input  logic                 mreq_write,
  input  logic [11:0]          mreq_subscriber,
  input  logic [21:0]          mreq_committed,
  input  logic [21:0]          mreq_excess,
  input  logic [7:0]           mreq_profile,
  output logic                 mresp_valid,
  output logic [63:0]          mresp_word,
  input  logic                 preq_valid,
  input  logic                 preq_write,
  input  logic [7:0]           preq_index,
  input  logic [127:0]         preq_wdata,
  output logic                 preq_done,
  output logic [127:0]         preq_rdata,
  input  logic [3:0]           counter_select,
  output logic [31:0]          counter_value,
  input  logic                 bist_start,
  output logic                 bist_done,
  output logic                 bist_running,
  output logic [NUM_BANKS+1:0] bist_fail
);

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------

  logic                        desc_accepted;
  logic                        desc_in_range;
  logic [11:0]                 desc_subscriber_q;
  logic [13:0]                 desc_length_q;
  logic [1:0]                  desc_color_q;
  logic [15:0]                 desc_handle_q;
  logic                        desc_misaligned;

  logic                        refund_write_enable;
  logic [5:0]                  refund_write_addr;
  logic [63:0]                 refund_write_data;
  logic                        refund_read_enable;
  logic [5:0]                  refund_read_addr;
  logic [26:0]                 refund_read_data;
  logic [36:0]                 refund_read_unused;
  logic                        refund_valid;
  logic [11:0]                 refund_subscriber;
  logic [13:0]                 refund_length;
  logic                        refund_bucket;
  logic                        refund_invalid;

  logic                        op_valid;
  logic [2:0]                  op_kind;
  logic [11:0]                 op_subscriber;
  logic [13:0]                 op_length;
  logic [1:0]                  op_color;
  logic [15:0]                 op_handle;
  logic                        op_bucket;
  logic [21:0]                 op_committed;
  logic [21:0]                 op_excess;
  logic [7:0]                  op_profile;

  logic [NUM_BANKS-1:0]        bank_ce;
  logic                        bank_we;
  logic [7:0]                  bank_addr;
  logic [63:0]                 bank_wdata;
  logic [NUM_BANKS-1:0][63:0]  bank_rdata;

  logic                        prof_ce;
  logic                        prof_we;
  logic [7:0]                  prof_addr;
  logic [127:0]                prof_wdata;
  logic [127:0]                prof_rdata;

  logic                        ev_valid;
  logic [2:0]                  ev_kind;
  logic [1:0]                  ev_color;
  logic [13:0]                 ev_length;
  logic                        ev_bad_color;

  plcr_pkg::plcr_bist_cmd_t    bist_cmd;

  // ------------------------------------------------------------------
  // Operation sources
  // ------------------------------------------------------------------

  plcr_desc_in #(
    .NUM_BANKS (NUM_BANKS)
  ) u_desc_in (
    .clk             (clk),
    .rst             (rst),
    .bist_mode       (bist_mode),
    .phase           (phase),
    .running         (running),
    .desc_valid      (desc_valid),
    .desc_subscriber (desc_subscriber),
    .desc_length     (desc_length),
    .desc_color      (desc_color),
    .desc_handle     (desc_handle),
    .accepted        (desc_accepted),
    .in_range        (desc_in_range),
    .subscriber      (desc_subscriber_q),
    .length          (desc_length_q),
    .color           (desc_color_q),
    .handle          (desc_handle_q),
    .misaligned      (desc_misaligned)
  );

  plcr_refund_queue #(
    .NUM_BANKS (NUM_BANKS)
  ) u_refund_queue (
    .clk              (clk),
    .rst              (rst),
    .rst_next         (rst_next),
    .test_enable      (test_enable),
    .phase            (phase),
    .running          (running),
    .rfd_valid        (rfd_valid),
    .rfd_subscriber   (rfd_subscriber),
    .rfd_length       (rfd_length),
    .rfd_bucket       (rfd_bucket),
    .rfd_ready        (rfd_ready),
    .ram_write_enable (refund_write_enable),
    .ram_write_addr   (refund_write_addr),
    .ram_write_data   (refund_write_data),
    .ram_read_enable  (refund_read_enable),
    .ram_read_addr    (refund_read_addr),
    .ram_read_data    (refund_read_data),
    .head_valid       (refund_valid),
    .head_subscriber  (refund_subscriber),
    .head_length      (refund_length),
    .head_bucket      (refund_bucket),
    .invalid          (refund_invalid)
  );

  // Bits 63:27 of a queue word are written as zero and never read
  plcr_refund_ram u_refund_ram (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .bist_mode    (bist_mode),
    .read_enable  (refund_read_enable),
    .read_addr    (refund_read_addr),
    .read_data    ({refund_read_unused, refund_read_data}),
    .write_enable (refund_write_enable),
    .write_addr   (refund_write_addr),
    .write_data   (refund_write_data),
    .bist_cmd     (bist_cmd),
    .bist_fail    (bist_fail[NUM_BANKS+1])
  );

  plcr_op_select #(
    .NUM_BANKS (NUM_BANKS)
  ) u_op_select (
    .clk               (clk),
    .rst               (rst),
    .phase             (phase),
    .running           (running),
    .restamp           (restamp),
    .desc_accepted     (desc_accepted),
    .desc_in_range     (desc_in_range),
    .desc_subscriber   (desc_subscriber_q),
    .desc_length       (desc_length_q),
    .desc_color        (desc_color_q),
    .desc_handle       (desc_handle_q),
    .refund_valid      (refund_valid),
    .refund_subscriber (refund_subscriber),
    .refund_length     (refund_length),
    .refund_bucket     (refund_bucket),
    .mreq_valid        (mreq_valid),
    .mreq_write        (mreq_write),
    .mreq_subscriber   (mreq_subscriber),
    .mreq_committed    (mreq_committed),
    .mreq_excess       (mreq_excess),
    .mreq_profile      (mreq_profile),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_subscriber     (op_subscriber),
    .op_length         (op_length),
    .op_color          (op_color),
    .op_handle         (op_handle),
    .op_bucket         (op_bucket),
    .op_committed      (op_committed),
    .op_excess         (op_excess),
    .op_profile        (op_profile)
  );

  // ------------------------------------------------------------------
  // Meter pipeline
  // ------------------------------------------------------------------

  plcr_meter_pipe #(
    .NUM_BANKS (NUM_BANKS)
  ) u_pipe (
    .clk           (clk),
    .rst           (rst),
    .rst_next      (rst_next),
    .test_enable   (test_enable),
    .phase         (phase),
    .tick          (tick),
    .op_valid      (op_valid),
    .op_kind       (op_kind),
    .op_subscriber (op_subscriber),
    .op_length     (op_length),
    .op_color      (op_color),
    .op_handle     (op_handle),
    .op_bucket     (op_bucket),
    .op_committed  (op_committed),
    .op_excess     (op_excess),
    .op_profile    (op_profile),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (bank_rdata),
    .prof_ce       (prof_ce),
    .prof_we       (prof_we),
    .prof_addr     (prof_addr),
    .prof_wdata    (prof_wdata),
    .prof_rdata    (prof_rdata),
    .preq_valid    (preq_valid),
    .preq_write    (preq_write),
    .preq_index    (preq_index),
    .preq_wdata    (preq_wdata),
    .preq_done     (preq_done),
    .preq_rdata    (preq_rdata),
    .dec_valid     (dec_valid),
    .dec_handle    (dec_handle),
    .dec_color     (dec_color),
    .ev_valid      (ev_valid),
    .ev_kind       (ev_kind),
    .ev_color      (ev_color),
    .ev_length     (ev_length),
    .ev_bad_color  (ev_bad_color),
    .mresp_valid   (mresp_valid),
    .mresp_word    (mresp_word)
  );

  // ------------------------------------------------------------------
  // Memories
  // ------------------------------------------------------------------

  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_bank
    plcr_bank_ram u_bank (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .bist_mode (bist_mode),
      .ce        (bank_ce[i]),
      .we        (bank_we),
      .addr      (bank_addr),
      .wdata     (bank_wdata),
      .rdata     (bank_rdata[i]),
      .bist_cmd  (bist_cmd),
      .bist_fail (bist_fail[i])
    );
  end

  plcr_profile_ram u_profile (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .bist_mode (bist_mode),
    .ce        (prof_ce),
    .we        (prof_we),
    .addr      (prof_addr),
    .wdata     (prof_wdata),
    .rdata     (prof_rdata),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail[NUM_BANKS])
  );

  // ------------------------------------------------------------------
  // Memory BIST
  // ------------------------------------------------------------------

  plcr_bist_ctrl u_bist (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .bist_mode   (bist_mode),
    .start       (bist_start),
    .bist_cmd    (bist_cmd),
    .done        (bist_done),
    .running     (bist_running)
  );

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  plcr_counters u_counters (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .ev_valid       (ev_valid),
    .ev_kind        (ev_kind),
    .ev_color       (ev_color),
    .ev_length      (ev_length),
    .ev_bad_color   (ev_bad_color),
    .misaligned     (desc_misaligned),
    .refund_invalid (refund_invalid),
    .counter_select (counter_select),
    .counter_value  (counter_value)
  );

endmodule
