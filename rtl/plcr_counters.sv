// ------------------------------------------------------------------
// plcr_counters.sv  Decision, refund and error counters
// ------------------------------------------------------------------
module plcr_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        ev_valid,
  input  logic [2:0]  ev_kind,
  input  logic [1:0]  ev_color,
  input  logic [13:0] ev_length,
  input  logic        ev_bad_color,
  input  logic        misaligned,
  input  logic        refund_invalid,
  input  logic [3:0]  counter_select,
  output logic [31:0] counter_value
);

  localparam int COUNTERS = 10;

  logic                         decision;
  logic                         refund;
  logic [COUNTERS-1:0]          hit;
  logic [COUNTERS-1:0][13:0]    amount;
  logic [COUNTERS-1:0][31:0]    count;
  logic [COUNTERS-1:0]          count_clk;

  // event decode
  assign decision = ev_valid && (ev_kind == 3'd1 || ev_kind == 3'd2);
  assign refund   = ev_valid && ev_kind == 3'd3;

  assign hit[0] = decision && ev_color == 2'd0;
  assign hit[1] = decision && ev_color == 2'd1;
  assign hit[2] = decision && ev_color[1];
  assign hit[3] = decision && ev_color[1];
  assign hit[4] = refund;
  assign hit[5] = refund;
  assign hit[6] = ev_valid && ev_kind == 3'd2;
  assign hit[7] = refund_invalid;
  assign hit[8] = misaligned;
  assign hit[9] = decision && ev_bad_color;

  assign amount[0] = 14'd1;
  assign amount[1] = 14'd1;
  assign amount[2] = 14'd1;
  assign amount[3] = ev_length;
  assign amount[4] = 14'd1;
  assign amount[5] = ev_length;
  assign amount[6] = 14'd1;
  assign amount[7] = 14'd1;
  assign amount[8] = 14'd1;
  assign amount[9] = 14'd1;

  // counters, one clock gate each
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [31:0] value;

    plcr_icg u_gate (
      .clk         (clk),
      .enable      (rst || hit[i]),
      .test_enable (test_enable),
      .gated_clk   (count_clk[i])
    );

    always_ff @(posedge count_clk[i]) begin
      if (rst) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'(amount[i]);
      end
    end

    assign count[i] = value;
  end

  // read mux
  always_ff @(posedge clk) begin
    if (counter_select < 4'(COUNTERS)) begin
      counter_value <= count[counter_select];
    end else begin
      counter_value <= 32'd0;
    end
  end

endmodule
