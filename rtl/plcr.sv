// ------------------------------------------------------------------
// plcr.sv  Gizycko-PLCR two-direction subscriber policer top
// ------------------------------------------------------------------
module plcr #(
  parameter int NUM_BANKS = 8
) (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // slot reference
  output logic        slot_start,

  // upstream descriptors
  input  logic        us_desc_valid,
  input  logic [11:0] us_desc_subscriber,
  input  logic [13:0] us_desc_length,
  input  logic [1:0]  us_desc_color,
  input  logic [15:0] us_desc_handle,

  // downstream descriptors
  input  logic        ds_desc_valid,
  input  logic [11:0] ds_desc_subscriber,
  input  logic [13:0] ds_desc_length,
  input  logic [1:0]  ds_desc_color,
  input  logic [15:0] ds_desc_handle,

  // decisions
  output logic        us_dec_valid,
  output logic [15:0] us_dec_handle,
  output logic [1:0]  us_dec_color,
  output logic        ds_dec_valid,
  output logic [15:0] ds_dec_handle,
  output logic [1:0]  ds_dec_color,

  // refunds
  input  logic        us_rfd_valid,
  input  logic [11:0] us_rfd_subscriber,
  input  logic [13:0] us_rfd_length,
  input  logic        us_rfd_bucket,
  output logic        us_rfd_ready,
  input  logic        ds_rfd_valid,
  input  logic [11:0] ds_rfd_subscriber,
  input  logic [13:0] ds_rfd_length,
  input  logic        ds_rfd_bucket,
  output logic        ds_rfd_ready,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // memory BIST
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  logic                 reg_domain_clk;
  logic                 core_rst;
  logic                 core_rst_next;
  logic                 reg_rst;
  logic                 test_enable;
  logic [1:0]           phase;
  logic                 running;
  logic                 restamp;
  logic [26:0]          tick;
  logic                 bist_start_q;
  logic                 bist_running;

  // register port crossing
  logic                 fwd_req;
  logic                 fwd_we;
  logic [11:0]          fwd_addr;
  logic [31:0]          fwd_wdata;
  logic                 flush_req;
  logic                 core_done;
  logic [31:0]          core_rdata;
  logic                 core_aborted;
  logic                 core_rejected;
  logic                 flush_ack;
  logic                 core_reset_flag;
  logic                 core_reset_ack;

  // register access toward the directions
  logic                 us_mreq_valid;
  logic                 ds_mreq_valid;
  logic                 mreq_write;
  logic [11:0]          mreq_subscriber;
  logic [21:0]          mreq_committed;
  logic [21:0]          mreq_excess;
  logic [7:0]           mreq_profile;
  logic                 us_mresp_valid;
  logic [63:0]          us_mresp_word;
  logic                 ds_mresp_valid;
  logic [63:0]          ds_mresp_word;
  logic                 us_preq_valid;
  logic                 ds_preq_valid;
  logic                 preq_write;
  logic [7:0]           preq_index;
  logic [127:0]         preq_wdata;
  logic                 us_preq_done;
  logic [127:0]         us_preq_rdata;
  logic                 ds_preq_done;
  logic [127:0]         ds_preq_rdata;
  logic [3:0]           counter_select;
  logic [31:0]          us_counter_value;
  logic [31:0]          ds_counter_value;

  // BIST results
  logic                 us_bist_done;
  logic                 us_bist_running;
  logic [NUM_BANKS+1:0] us_bist_fail;
  logic                 ds_bist_done;
  logic                 ds_bist_running;
  logic [NUM_BANKS+1:0] ds_bist_fail;

  // ---------------------------------------------------------------
  // Clocks, resets and test
  // ---------------------------------------------------------------
  assign test_enable = test_mode | scan_en;

  plcr_clk_mux u_reg_clk_mux (
    .clk_func    (reg_clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (reg_domain_clk)
  );

  plcr_reset_ctrl u_reset (
    .clk            (clk),
    .reg_domain_clk (reg_domain_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .core_rst       (core_rst),
    .core_rst_next  (core_rst_next),
    .reg_rst        (reg_rst)
  );

  // chains are stitched by the flow
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------
  // Slot schedule
  // ---------------------------------------------------------------
  plcr_timebase #(
    .NUM_BANKS (NUM_BANKS)
  ) u_timebase (
    .clk         (clk),
    .rst         (core_rst),
    .rst_next    (core_rst_next),
    .test_enable (test_enable),
    .bist_mode   (bist_mode),
    .phase       (phase),
    .running     (running),
    .restamp     (restamp),
    .tick        (tick),
    .slot_start  (slot_start)
  );

  // ---------------------------------------------------------------
  // Directions
  // ---------------------------------------------------------------
  plcr_dir #(
    .NUM_BANKS (NUM_BANKS)
  ) u_us (
    .clk             (clk),
    .rst             (core_rst),
    .rst_next        (core_rst_next),
    .test_mode       (test_mode),
    .test_enable     (test_enable),
    .bist_mode       (bist_mode),
    .phase           (phase),
    .running         (running),
    .restamp         (restamp),
    .tick            (tick),
    .desc_valid      (us_desc_valid),
    .desc_subscriber (us_desc_subscriber),
    .desc_length     (us_desc_length),
    .desc_color      (us_desc_color),
    .desc_handle     (us_desc_handle),
    .dec_valid       (us_dec_valid),
    .dec_handle      (us_dec_handle),
    .dec_color       (us_dec_color),
    .rfd_valid       (us_rfd_valid),
    .rfd_subscriber  (us_rfd_subscriber),
    .rfd_length      (us_rfd_length),
    .rfd_bucket      (us_rfd_bucket),
    .rfd_ready       (us_rfd_ready),
    .mreq_valid      (us_mreq_valid),
    .mreq_write      (mreq_write),
    .mreq_subscriber (mreq_subscriber),
    .mreq_committed  (mreq_committed),
    .mreq_excess     (mreq_excess),
    .mreq_profile    (mreq_profile),
    .mresp_valid     (us_mresp_valid),
    .mresp_word      (us_mresp_word),
    .preq_valid      (us_preq_valid),
    .preq_write      (preq_write),
    .preq_index      (preq_index),
    .preq_wdata      (preq_wdata),
    .preq_done       (us_preq_done),
    .preq_rdata      (us_preq_rdata),
    .counter_select  (counter_select),
    .counter_value   (us_counter_value),
    .bist_start      (bist_start_q),
    .bist_done       (us_bist_done),
    .bist_running    (us_bist_running),
    .bist_fail       (us_bist_fail)
  );

  plcr_dir #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ds (
    .clk             (clk),
    .rst             (core_rst),
    .rst_next        (core_rst_next),
    .test_mode       (test_mode),
    .test_enable     (test_enable),
    .bist_mode       (bist_mode),
    .phase           (phase),
    .running         (running),
    .restamp         (restamp),
    .tick            (tick),
    .desc_valid      (ds_desc_valid),
    .desc_subscriber (ds_desc_subscriber),
    .desc_length     (ds_desc_length),
    .desc_color      (ds_desc_color),
    .desc_handle     (ds_desc_handle),
    .dec_valid       (ds_dec_valid),
    .dec_handle      (ds_dec_handle),
    .dec_color       (ds_dec_color),
    .rfd_valid       (ds_rfd_valid),
    .rfd_subscriber  (ds_rfd_subscriber),
    .rfd_length      (ds_rfd_length),
    .rfd_bucket      (ds_rfd_bucket),
    .rfd_ready       (ds_rfd_ready),
    .mreq_valid      (ds_mreq_valid),
    .mreq_write      (mreq_write),
    .mreq_subscriber (mreq_subscriber),
    .mreq_committed  (mreq_committed),
    .mreq_excess     (mreq_excess),
    .mreq_profile    (mreq_profile),
    .mresp_valid     (ds_mresp_valid),
    .mresp_word      (ds_mresp_word),
    .preq_valid      (ds_preq_valid),
    .preq_write      (preq_write),
    .preq_index      (preq_index),
    .preq_wdata      (preq_wdata),
    .preq_done       (ds_preq_done),
    .preq_rdata      (ds_preq_rdata),
    .counter_select  (counter_select),
    .counter_value   (ds_counter_value),
    .bist_start      (bist_start_q),
    .bist_done       (ds_bist_done),
    .bist_running    (ds_bist_running),
    .bist_fail       (ds_bist_fail)
  );

  // ---------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    bist_start_q <= bist_start;
  end

  assign bist_done    = us_bist_done & ds_bist_done;
  assign bist_fail    = (|us_bist_fail) | (|ds_bist_fail);
  assign bist_running = us_bist_running | ds_bist_running;

  // ---------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------
  plcr_reg_port u_reg_port (
    .clk           (reg_domain_clk),
    .rst           (reg_rst),
    .test_enable   (test_enable),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .fwd_req       (fwd_req),
    .fwd_we        (fwd_we),
    .fwd_addr      (fwd_addr),
    .fwd_wdata     (fwd_wdata),
    .flush_req     (flush_req),
    .core_done     (core_done),
    .core_rdata    (core_rdata),
    .core_aborted  (core_aborted),
    .core_rejected (core_rejected),
    .flush_ack     (flush_ack),
    .core_reset_flag (core_reset_flag),
    .core_reset_ack  (core_reset_ack)
  );

  plcr_reg_core #(
    .NUM_BANKS (NUM_BANKS)
  ) u_reg_core (
    .clk              (clk),
    .rst              (core_rst),
    .test_enable      (test_enable),
    .bist_mode        (bist_mode),
    .fwd_req          (fwd_req),
    .fwd_we           (fwd_we),
    .fwd_addr         (fwd_addr),
    .fwd_wdata        (fwd_wdata),
    .flush_req        (flush_req),
    .reset_ack        (core_reset_ack),
    .core_done        (core_done),
    .core_rdata       (core_rdata),
    .core_aborted     (core_aborted),
    .core_rejected    (core_rejected),
    .flush_ack        (flush_ack),
    .reset_flag       (core_reset_flag),
    .restamp          (restamp),
    .running          (running),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_running     (bist_running),
    .us_bist_fail     (us_bist_fail),
    .ds_bist_fail     (ds_bist_fail),
    .us_mreq_valid    (us_mreq_valid),
    .ds_mreq_valid    (ds_mreq_valid),
    .mreq_write       (mreq_write),
    .mreq_subscriber  (mreq_subscriber),
    .mreq_committed   (mreq_committed),
    .mreq_excess      (mreq_excess),
    .mreq_profile     (mreq_profile),
    .us_mresp_valid   (us_mresp_valid),
    .us_mresp_word    (us_mresp_word),
    .ds_mresp_valid   (ds_mresp_valid),
    .ds_mresp_word    (ds_mresp_word),
    .us_preq_valid    (us_preq_valid),
    .ds_preq_valid    (ds_preq_valid),
    .preq_write       (preq_write),
    .preq_index       (preq_index),
    .preq_wdata       (preq_wdata),
    .us_preq_done     (us_preq_done),
    .us_preq_rdata    (us_preq_rdata),
    .ds_preq_done     (ds_preq_done),
    .ds_preq_rdata    (ds_preq_rdata),
    .counter_select   (counter_select),
    .us_counter_value (us_counter_value),
    .ds_counter_value (ds_counter_value)
  );

endmodule
