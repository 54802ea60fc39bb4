// ------------------------------------------------------------------
// plcr_reg_port.sv  Register port handshake in the reg_clk domain
// ------------------------------------------------------------------
module plcr_reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // register port pins
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // toward the core
  output logic        fwd_req,
  output logic        fwd_we,
  output logic [11:0] fwd_addr,
  output logic [31:0] fwd_wdata,
  output logic        flush_req,

  // from the core
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_aborted,
  input  logic        core_rejected,
  input  logic        flush_ack,
  input  logic        core_reset_flag,
  output logic        core_reset_ack
);

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_PORT_STATUS = 12'h001;
  localparam logic [31:0] ID_VALUE         = 32'h504C_4352;

  typedef enum logic [2:0] {
    FLUSH,
    IDLE,
    LOCAL,
    FORWARD,
    ACK
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        done_sync;
  logic        flush_ack_sync;
  logic        core_reset_sync;
  logic        is_local;
  logic        stale_request;
  logic        request_taken;
  logic        reset_seen;
  logic [1:0]  request_history;
  logic        local_status;
  logic        local_status_read;
  logic        local_load;
  logic        forward_load;
  logic        forward_clk;
  logic        ack_next;
  logic        fwd_req_next;
  logic        flush_req_next;
  logic        flush_answered;
  logic        flush_answered_next;
  logic        flush_pending;
  logic        flush_done;
  logic        rdata_load;
  logic [31:0] rdata_next;
  logic        rdata_clk;
  logic        status_load;
  logic        aborted;
  logic        aborted_next;
  logic        rejected;
  logic        rejected_next;
  logic [31:0] status_word;

  // core-side levels
  plcr_sync2 u_done_sync (
    .clk (clk),
    .d   (core_done),
    .q   (done_sync)
  );

  plcr_sync2 u_flush_ack_sync (
    .clk (clk),
    .d   (flush_ack),
    .q   (flush_ack_sync)
  );

  // The core holds its reset flag until this acknowledge reaches it, so
  // every core reset is seen here, however short.
  plcr_sync2 u_core_reset_sync (
    .clk (clk),
    .d   (core_reset_flag),
    .q   (core_reset_sync)
  );

  assign core_reset_ack = core_reset_sync;

  // address decode
  assign is_local    = (reg_addr == ADDR_ID) | (reg_addr == ADDR_PORT_STATUS);
  assign status_word = {29'd0, rejected, aborted, core_reset_sync};

  // transaction control
  always_comb begin
    state_next          = state;
    ack_next            = reg_ack;
    fwd_req_next        = fwd_req;
    flush_req_next      = flush_req;
    flush_answered_next = flush_answered;
    flush_done          = 1'b0;
    local_load          = 1'b0;
    forward_load        = 1'b0;
    rdata_load          = 1'b0;
    rdata_next          = 32'd0;
    status_load         = 1'b0;
    aborted_next        = 1'b0;
    rejected_next       = 1'b0;

    case (state)
      IDLE: begin
        // A request that stayed high through the whole reset may have run
        // before it, so it is answered as aborted and not forwarded.
        if (stale_request & reg_req) begin
          state_next   = ACK;
          ack_next     = 1'b1;
          rdata_load   = 1'b1;
          status_load  = 1'b1;
          aborted_next = 1'b1;
        end else if (flush_pending & ~core_reset_sync) begin
          state_next = FLUSH;
        end else if (reg_req & is_local) begin
          state_next = LOCAL;
          local_load = 1'b1;
        end else if (reg_req & core_reset_sync) begin
          state_next   = ACK;
          ack_next     = 1'b1;
          rdata_load   = 1'b1;
          status_load  = 1'b1;
          aborted_next = 1'b1;
        end else if (reg_req & ~done_sync) begin
          state_next   = FORWARD;
          fwd_req_next = 1'b1;
          forward_load = 1'b1;
        end
      end

      // reg_ack rises only for a request sampled high at the same edge; a
      // request dropped in a register-port reset leaves the port free
      LOCAL: begin
        if (reg_req) begin
          state_next  = ACK;
          ack_next    = 1'b1;
          rdata_load  = 1'b1;
          rdata_next  = local_status ? status_word : ID_VALUE;
          status_load = ~local_status_read;
        end else begin
          state_next = IDLE;
        end
      end

      FORWARD: begin
        if (done_sync | core_reset_sync) begin
          fwd_req_next = 1'b0;
          state_next   = IDLE;
        end
        if (done_sync & reg_req) begin
          state_next    = ACK;
          ack_next      = 1'b1;
          rdata_load    = 1'b1;
          rdata_next    = core_rdata;
          status_load   = 1'b1;
          aborted_next  = core_aborted;
          rejected_next = core_rejected;
        end else if (core_reset_sync & reg_req) begin
          state_next   = ACK;
          ack_next     = 1'b1;
          rdata_load   = 1'b1;
          status_load  = 1'b1;
          aborted_next = 1'b1;
        end
      end

      ACK: begin
        if (~reg_req) begin
          ack_next = 1'b0;
          if (flush_pending & ~core_reset_sync) begin
            state_next = FLUSH;
          end else begin
            state_next = IDLE;
          end
        end
      end

      FLUSH: begin
        if (~flush_req & ~flush_answered & ~flush_ack_sync & ~core_reset_sync) begin
          flush_req_next = 1'b1;
        end
        if (flush_req & flush_ack_sync) begin
          flush_req_next      = 1'b0;
          flush_answered_next = 1'b1;
        end
        if (flush_answered & ~flush_ack_sync) begin
          state_next          = IDLE;
          flush_answered_next = 1'b0;
          flush_done          = 1'b1;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // state and handshake flops
  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      reg_ack        <= 1'b0;
      fwd_req        <= 1'b0;
      flush_req      <= 1'b0;
      flush_answered <= 1'b0;
    end else begin
      state          <= state_next;
      reg_ack        <= ack_next;
      fwd_req        <= fwd_req_next;
      flush_req      <= flush_req_next;
      flush_answered <= flush_answered_next;
    end
  end

  // a reset of either side requires a flush before the next forward
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b1;
    end else begin
      flush_pending <= core_reset_sync | (flush_pending & ~flush_done);
    end
  end

  // Request of the access that the reset interrupted: high at the edge before
  // the synchronized reset and at every edge of it, and either high at the
  // edge before that too or already taken by this port (LOCAL or FORWARD),
  // since the port keeps taking requests until the synchronized reset acts,
  // two or three edges after the pin falls. Any other request is new.
  always_ff @(posedge clk) begin
    reset_seen      <= rst;
    request_history <= {request_history[0], reg_req};
  end

  assign request_taken = (state == LOCAL) | (state == FORWARD);

  always_ff @(posedge clk) begin
    if (rst & ~reset_seen) begin
      stale_request <= reg_req & request_history[0] & (request_history[1] | request_taken);
    end else if (rst) begin
      stale_request <= stale_request & reg_req;
    end else if (~reg_req | reg_ack) begin
      stale_request <= 1'b0;
    end
  end

  // local register select
  always_ff @(posedge clk) begin
    if (local_load) begin
      local_status      <= (reg_addr == ADDR_PORT_STATUS);
      local_status_read <= (reg_addr == ADDR_PORT_STATUS) & ~reg_we;
    end
  end

  // Forwarded command, held while fwd_req is high. It has no reset, so a
  // reset here cannot change it while the core may still be sampling it.
  plcr_icg u_forward_gate (
    .clk         (clk),
    .enable      (forward_load),
    .test_enable (test_enable),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    fwd_we    <= reg_we;
    fwd_addr  <= reg_addr;
    fwd_wdata <= reg_wdata;
  end

  // read data
  plcr_icg u_rdata_gate (
    .clk         (clk),
    .enable      (rst | rdata_load),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= rdata_next;
    end
  end

  // access status
  always_ff @(posedge clk) begin
    if (rst) begin
      aborted  <= 1'b0;
      rejected <= 1'b0;
    end else if (status_load) begin
      aborted  <= aborted_next;
      rejected <= rejected_next;
    end
  end

endmodule
