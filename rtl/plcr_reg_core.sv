// ------------------------------------------------------------------
// plcr_reg_core.sv  Core-side register map and command execution
// ------------------------------------------------------------------
module plcr_reg_core #(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,
  input  logic                 bist_mode,

  // from the register port
  input  logic                 fwd_req,
  input  logic                 fwd_we,
  input  logic [11:0]          fwd_addr,
  input  logic [31:0]          fwd_wdata,
  input  logic                 flush_req,
  input  logic                 reset_ack,

  // to the register port
  output logic                 core_done,
  output logic [31:0]          core_rdata,
  output logic                 core_aborted,
  output logic                 core_rejected,
  output logic                 flush_ack,
  output logic                 reset_flag,

  // core status
  input  logic                 restamp,
  input  logic                 running,
  input  logic                 bist_done,
  input  logic                 bist_fail,
  input  logic                 bist_running,
  input  logic [NUM_BANKS+1:0] us_bist_fail,
  input  logic [NUM_BANKS+1:0] ds_bist_fail,

  // meter access
  output logic                 us_mreq_valid,
  output logic                 ds_mreq_valid,
  output logic                 mreq_write,
  output logic [11:0]          mreq_subscriber,
  output logic [21:0]          mreq_committed,
  output logic [21:0]          mreq_excess,
  output logic [7:0]           mreq_profile,
  input  logic                 us_mresp_valid,
  input  logic [63:0]          us_mresp_word,
  input  logic                 ds_mresp_valid,
  input  logic [63:0]          ds_mresp_word,

  // profile access
  output logic                 us_preq_valid,
  output logic                 ds_preq_valid,
  output logic                 preq_write,
  output logic [7:0]           preq_index,
  output logic [127:0]         preq_wdata,
  input  logic                 us_preq_done,
  input  logic [127:0]         us_preq_rdata,
  input  logic                 ds_preq_done,
  input  logic [127:0]         ds_preq_rdata,

  // counters
  output logic [3:0]           counter_select,
  input  logic [31:0]          us_counter_value,
  input  logic [31:0]          ds_counter_value
);

  // ---------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BIST_FAIL   = 12'h009;
  localparam logic [11:0] ADDR_PRF_DATA0   = 12'h010;
  localparam logic [11:0] ADDR_PRF_DATA1   = 12'h011;
  localparam logic [11:0] ADDR_PRF_DATA2   = 12'h012;
  localparam logic [11:0] ADDR_PRF_CMD     = 12'h014;
  localparam logic [11:0] ADDR_MTR_DATA0   = 12'h018;
  localparam logic [11:0] ADDR_MTR_DATA1   = 12'h019;
  localparam logic [11:0] ADDR_MTR_DATA2   = 12'h01A;
  localparam logic [11:0] ADDR_MTR_CMD     = 12'h01B;
  localparam logic [7:0]  PAGE_US_COUNTER  = 8'h10;
  localparam logic [7:0]  PAGE_DS_COUNTER  = 8'h20;
  localparam logic [3:0]  LAST_COUNTER     = 4'd9;
  localparam logic [12:0] SUBSCRIBERS      = 13'(256 * NUM_BANKS);
  localparam logic [7:0]  BANK_COUNT       = 8'(NUM_BANKS);

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    BUSY,
    DONE
  } state_t;

  state_t        state;
  state_t        state_next;
  logic          fwd_req_sync;
  logic          flush_req_sync;
  logic          reset_ack_sync;
  logic          reset_pending;
  logic          capture;
  logic          capture_clk;
  logic          command_we;
  logic [11:0]   command_addr;
  logic [31:0]   command_wdata;
  logic          issued;
  logic          execute;
  logic          is_prf_command;
  logic          is_mtr_command;
  logic          meter_rejected;
  logic          profile_rejected;
  logic          meter_issue;
  logic          profile_issue;
  logic          rejected_result;
  logic          waiting;
  logic          response;
  logic          complete;
  logic          abort;
  logic          answer_load;
  logic          answer_clk;
  logic [31:0]   read_data;
  logic          meter_read_done;
  logic [63:0]   meter_word;
  logic          profile_read_done;
  logic [127:0]  profile_word;
  logic [31:0]   prf_word0;
  logic [31:0]   prf_word1;
  logic [25:0]   prf_word2;
  logic [9:0]    prf_command;
  logic [21:0]   mtr_committed;
  logic [21:0]   mtr_excess;
  logic [7:0]    mtr_profile;
  logic [11:0]   mtr_timestamp;
  logic [13:0]   mtr_command;
  logic          write_prf_data0;
  logic          write_prf_data1;
  logic          write_prf_data2;
  logic          write_mtr_data0;
  logic          write_mtr_data1;
  logic          write_mtr_data2;
  logic          prf_data0_clk;
  logic          prf_data1_clk;
  logic          prf_data2_clk;
  logic          mtr_data0_clk;
  logic          mtr_data1_clk;
  logic          mtr_data2_clk;

  // ---------------------------------------------------------------
  // Request side
  // ---------------------------------------------------------------
  plcr_sync2 u_fwd_req_sync (
    .clk (clk),
    .d   (fwd_req),
    .q   (fwd_req_sync)
  );

  plcr_sync2 u_flush_req_sync (
    .clk (clk),
    .d   (flush_req),
    .q   (flush_req_sync)
  );

  plcr_sync2 u_reset_ack_sync (
    .clk (clk),
    .d   (reset_ack),
    .q   (reset_ack_sync)
  );

  // ---------------------------------------------------------------
  // Reset flag
  // ---------------------------------------------------------------
  // Set by every core reset and held until the register side has seen it
  // and acknowledged it through both synchronizers, however short the reset.
  // Until the acknowledge has fallen again the core executes no request: it
  // answers one that is high as aborted.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_flag <= 1'b1;
    end else if (reset_ack_sync) begin
      reset_flag <= 1'b0;
    end
  end

  assign reset_pending = reset_flag | reset_ack_sync;

  // command capture, qualified by the synchronized request
  assign capture = (state == IDLE) & fwd_req_sync;

  plcr_icg u_capture_gate (
    .clk         (clk),
    .enable      (rst | capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      command_we    <= 1'b0;
      command_addr  <= 12'd0;
      command_wdata <= 32'd0;
    end else begin
      command_we    <= fwd_we;
      command_addr  <= fwd_addr;
      command_wdata <= fwd_wdata;
    end
  end

  // ---------------------------------------------------------------
  // Transaction control
  // ---------------------------------------------------------------
  always_comb begin
    state_next = state;
    case (state)
      WAIT_LOW: begin
        if (core_done | fwd_req_sync) begin
          state_next = DONE;
        end else if (~reset_pending) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (fwd_req_sync) begin
          state_next = BUSY;
        end
      end
      BUSY: begin
        if (complete) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (~fwd_req_sync & reset_pending) begin
          state_next = WAIT_LOW;
        end else if (~fwd_req_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = WAIT_LOW;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_LOW;
    end else begin
      state <= state_next;
    end
  end

  // first BUSY cycle executes, later ones wait for completion
  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= 1'b0;
    end else begin
      issued <= (state == BUSY) & ~complete;
    end
  end

  assign execute = (state == BUSY) & ~issued;

  // A request seen high after a core reset, until the register side has
  // acknowledged the reset, may have run already or may carry a command whose
  // staging the reset cleared, so it is answered as aborted without running.
  assign abort = ~rst & (state == WAIT_LOW) & ~core_done & fwd_req_sync;

  assign waiting  = us_mreq_valid | ds_mreq_valid | us_preq_valid | ds_preq_valid;
  assign response = (us_mreq_valid & us_mresp_valid)
                  | (ds_mreq_valid & ds_mresp_valid)
                  | (us_preq_valid & us_preq_done)
                  | (ds_preq_valid & ds_preq_done);
  assign complete = ~rst & (state == BUSY) & issued & (~waiting | response);

  // Done and flush_ack keep their level through a core reset and fall only
  // once the request is seen low, so a short core reset can neither end the
  // handshake early nor raise a second completion for one request.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_done <= core_done & fwd_req_sync;
    end else if (complete | abort) begin
      core_done <= 1'b1;
    end else if ((state == DONE) & ~fwd_req_sync) begin
      core_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    flush_ack <= flush_req_sync & (flush_ack | (~rst & (state == IDLE) & ~fwd_req_sync));
  end

  // ---------------------------------------------------------------
  // Command decode
  // ---------------------------------------------------------------
  assign is_prf_command   = command_we & (command_addr == ADDR_PRF_CMD);
  assign is_mtr_command   = command_we & (command_addr == ADDR_MTR_CMD);
  assign meter_rejected   = bist_mode | ({1'b0, command_wdata[11:0]} >= SUBSCRIBERS);
  assign profile_rejected = bist_mode;
  assign meter_issue      = execute & is_mtr_command & ~meter_rejected;
  assign profile_issue    = execute & is_prf_command & ~profile_rejected;
  assign rejected_result  = (is_mtr_command & meter_rejected) | (is_prf_command & profile_rejected);

  assign write_prf_data0 = execute & command_we & (command_addr == ADDR_PRF_DATA0);
  assign write_prf_data1 = execute & command_we & (command_addr == ADDR_PRF_DATA1);
  assign write_prf_data2 = execute & command_we & (command_addr == ADDR_PRF_DATA2);
  assign write_mtr_data0 = execute & command_we & (command_addr == ADDR_MTR_DATA0);
  assign write_mtr_data1 = execute & command_we & (command_addr == ADDR_MTR_DATA1);
  assign write_mtr_data2 = execute & command_we & (command_addr == ADDR_MTR_DATA2);

  // ---------------------------------------------------------------
  // Meter and profile requests
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      us_mreq_valid <= 1'b0;
      ds_mreq_valid <= 1'b0;
      us_preq_valid <= 1'b0;
      ds_preq_valid <= 1'b0;
    end else begin
      us_mreq_valid <= (us_mreq_valid & ~us_mresp_valid) | (meter_issue & ~command_wdata[12]);
      ds_mreq_valid <= (ds_mreq_valid & ~ds_mresp_valid) | (meter_issue & command_wdata[12]);
      us_preq_valid <= (us_preq_valid & ~us_preq_done) | (profile_issue & ~command_wdata[8]);
      ds_preq_valid <= (ds_preq_valid & ~ds_preq_done) | (profile_issue & command_wdata[8]);
    end
  end

  // last commands
  always_ff @(posedge clk) begin
    if (rst) begin
      prf_command <= 10'd0;
    end else if (execute & is_prf_command) begin
      prf_command <= command_wdata[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mtr_command <= 14'd0;
    end else if (execute & is_mtr_command) begin
      mtr_command <= command_wdata[13:0];
    end
  end

  assign mreq_write      = mtr_command[13];
  assign mreq_subscriber = mtr_command[11:0];
  assign mreq_committed  = mtr_committed;
  assign mreq_excess     = mtr_excess;
  assign mreq_profile    = mtr_profile;

  assign preq_write = prf_command[9];
  assign preq_index = prf_command[7:0];
  assign preq_wdata = {38'd0, prf_word2, prf_word1, prf_word0};

  assign meter_read_done   = ~mreq_write & ((us_mreq_valid & us_mresp_valid) | (ds_mreq_valid & ds_mresp_valid));
  assign meter_word        = us_mreq_valid ? us_mresp_word : ds_mresp_word;
  assign profile_read_done = ~preq_write & ((us_preq_valid & us_preq_done) | (ds_preq_valid & ds_preq_done));
  assign profile_word      = us_preq_valid ? us_preq_rdata : ds_preq_rdata;

  // ---------------------------------------------------------------
  // Profile staging, bits [127:90] of the profile word are zero
  // ---------------------------------------------------------------
  plcr_icg u_prf_data0_gate (
    .clk         (clk),
    .enable      (rst | write_prf_data0 | profile_read_done),
    .test_enable (test_enable),
    .gated_clk   (prf_data0_clk)
  );

  always_ff @(posedge prf_data0_clk) begin
    if (rst) begin
      prf_word0 <= 32'd0;
    end else if (write_prf_data0) begin
      prf_word0 <= command_wdata;
    end else begin
      prf_word0 <= profile_word[31:0];
    end
  end

  plcr_icg u_prf_data1_gate (
    .clk         (clk),
    .enable      (rst | write_prf_data1 | profile_read_done),
    .test_enable (test_enable),
    .gated_clk   (prf_data1_clk)
  );

  always_ff @(posedge prf_data1_clk) begin
    if (rst) begin
      prf_word1 <= 32'd0;
    end else if (write_prf_data1) begin
      prf_word1 <= command_wdata;
    end else begin
      prf_word1 <= profile_word[63:32];
    end
  end

  plcr_icg u_prf_data2_gate (
    .clk         (clk),
    .enable      (rst | write_prf_data2 | profile_read_done),
    .test_enable (test_enable),
    .gated_clk   (prf_data2_clk)
  );

  always_ff @(posedge prf_data2_clk) begin
    if (rst) begin
      prf_word2 <= 26'd0;
    end else if (write_prf_data2) begin
      prf_word2 <= command_wdata[25:0];
    end else begin
      prf_word2 <= profile_word[89:64];
    end
  end

  // ---------------------------------------------------------------
  // Meter staging
  // ---------------------------------------------------------------
  plcr_icg u_mtr_data0_gate (
    .clk         (clk),
    .enable      (rst | write_mtr_data0 | meter_read_done),
    .test_enable (test_enable),
    .gated_clk   (mtr_data0_clk)
  );

  always_ff @(posedge mtr_data0_clk) begin
    if (rst) begin
      mtr_committed <= 22'd0;
    end else if (write_mtr_data0) begin
      mtr_committed <= command_wdata[21:0];
    end else begin
      mtr_committed <= meter_word[21:0];
    end
  end

  plcr_icg u_mtr_data1_gate (
    .clk         (clk),
    .enable      (rst | write_mtr_data1 | meter_read_done),
    .test_enable (test_enable),
    .gated_clk   (mtr_data1_clk)
  );

  always_ff @(posedge mtr_data1_clk) begin
    if (rst) begin
      mtr_excess <= 22'd0;
    end else if (write_mtr_data1) begin
      mtr_excess <= command_wdata[21:0];
    end else begin
      mtr_excess <= meter_word[43:22];
    end
  end

  plcr_icg u_mtr_data2_gate (
    .clk         (clk),
    .enable      (rst | write_mtr_data2 | meter_read_done),
    .test_enable (test_enable),
    .gated_clk   (mtr_data2_clk)
  );

  // the timestamp field is read-only on the port
  always_ff @(posedge mtr_data2_clk) begin
    if (rst) begin
      mtr_profile   <= 8'd0;
      mtr_timestamp <= 12'd0;
    end else if (write_mtr_data2) begin
      mtr_profile <= command_wdata[7:0];
    end else begin
      mtr_profile   <= meter_word[63:56];
      mtr_timestamp <= meter_word[55:44];
    end
  end

  // ---------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------
  assign counter_select = command_addr[3:0];

  always_comb begin
    read_data = 32'd0;
    if ((command_addr[11:4] == PAGE_US_COUNTER) & (command_addr[3:0] <= LAST_COUNTER)) begin
      read_data = us_counter_value;
    end else if ((command_addr[11:4] == PAGE_DS_COUNTER) & (command_addr[3:0] <= LAST_COUNTER)) begin
      read_data = ds_counter_value;
    end else begin
      case (command_addr)
        ADDR_CORE_STATUS: read_data = {16'd0, BANK_COUNT, 5'd0, running, bist_mode, restamp};
        ADDR_BIST_STATUS: read_data = {29'd0, bist_running, bist_fail, bist_done};
        ADDR_BIST_FAIL:   read_data = 32'({ds_bist_fail, us_bist_fail});
        ADDR_PRF_DATA0:   read_data = prf_word0;
        ADDR_PRF_DATA1:   read_data = prf_word1;
        ADDR_PRF_DATA2:   read_data = {6'd0, prf_word2};
        ADDR_PRF_CMD:     read_data = {22'd0, prf_command};
        ADDR_MTR_DATA0:   read_data = {10'd0, mtr_committed};
        ADDR_MTR_DATA1:   read_data = {10'd0, mtr_excess};
        ADDR_MTR_DATA2:   read_data = {4'd0, mtr_timestamp, 8'd0, mtr_profile};
        ADDR_MTR_CMD:     read_data = {18'd0, mtr_command};
        default:          read_data = 32'd0;
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Answer to the register port
  // ---------------------------------------------------------------
  // No reset here: the answer must hold while core_done is high, also
  // through a core reset.
  assign answer_load = complete | abort;

  plcr_icg u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    core_rdata    <= abort ? 32'd0 : read_data;
    core_aborted  <= abort;
    core_rejected <= ~abort & rejected_result;
  end

endmodule
