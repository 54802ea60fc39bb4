// ------------------------------------------------------------------
// plcr_timebase.sv  Slot phase, restamp pass and tick counter
// ------------------------------------------------------------------
module plcr_timebase #(
  parameter int NUM_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        test_enable,
  input  logic        bist_mode,
  output logic [1:0]  phase,
  output logic        running,
  output logic        restamp,
  output logic [26:0] tick,
  output logic        slot_start
);

  localparam int RESTAMP_SLOTS = 128 * NUM_BANKS;
  localparam int SLOT_WIDTH    = $clog2(RESTAMP_SLOTS);
  localparam logic [SLOT_WIDTH-1:0] LAST_SLOT = SLOT_WIDTH'(RESTAMP_SLOTS - 1);

  logic [1:0]            phase_next;
  logic [5:0]            prescale;
  logic                  tick_enable;
  logic                  tick_clk;
  logic [SLOT_WIDTH-1:0] restamp_slot;
  logic                  slot_enable;
  logic                  slot_clk;
  logic                  restamp_active;
  logic                  pass_end;
  logic                  running_next;

  // slot phase
  assign phase_next = phase + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else begin
      phase <= phase_next;
    end
  end

  // tick prescaler
  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= 6'd0;
    end else begin
      prescale <= prescale + 6'd1;
    end
  end

  // tick counter
  assign tick_enable = rst | (prescale == 6'd63);

  plcr_icg u_tick_gate (
    .clk         (clk),
    .enable      (tick_enable),
    .test_enable (test_enable),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk) begin
    if (rst) begin
      tick <= 27'd0;
    end else begin
      tick <= tick + 27'd1;
    end
  end

  // restamp slot count
  assign pass_end    = restamp_active & (phase == 2'd3) & (restamp_slot == LAST_SLOT);
  assign slot_enable = rst | (restamp_active & (phase == 2'd3));

  plcr_icg u_slot_gate (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      restamp_slot <= '0;
    end else begin
      restamp_slot <= restamp_slot + 1'b1;
    end
  end

  // pass state
  always_ff @(posedge clk) begin
    if (rst) begin
      restamp_active <= ~bist_mode;
    end else begin
      restamp_active <= restamp_active & ~pass_end & ~bist_mode;
    end
  end

  assign running_next = (running | pass_end) & ~bist_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= running_next;
    end
  end

  // restamp_active takes its pass value during reset, so it is masked there
  assign restamp = restamp_active & ~rst;

  // slot reference, registered for the output budget; it clears a cycle
  // ahead of the reset, so it is low in every cycle of the reset
  always_ff @(posedge clk) begin
    if (rst | rst_next) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= running_next & (phase_next == 2'd0);
    end
  end

endmodule
