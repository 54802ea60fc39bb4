// ------------------------------------------------------------------
// plcr_result_history.sv  Recent meter results for forwarding
// ------------------------------------------------------------------
module plcr_result_history (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        odd_cycle,
  input  logic        result_valid,
  input  logic [21:0] result_committed,
  input  logic [21:0] result_excess,
  input  logic        result_stamp,
  input  logic [2:0]  select,
  output logic [21:0] older_committed,
  output logic [21:0] older_excess,
  output logic        older_stamp
);

  // Entry 0 is the result register itself. Entries shift at odd-phase
  // edges, so in op cycles 6 and 7 entry i holds the result of the operation
  // issued 2*(i+2) cycles earlier. Only bit 0 of the timestamp is kept,
  // because a forwarded word is at most one time unit old.
  logic [21:0] entry1_committed;
  logic [21:0] entry1_excess;
  logic        entry1_stamp;
  logic        entry1_valid;
  logic [21:0] entry2_committed;
  logic [21:0] entry2_excess;
  logic        entry2_stamp;
  logic        entry1_load;
  logic        entry2_load;
  logic        entry1_clk;
  logic        entry2_clk;

  // Shift
  assign entry1_load = odd_cycle && result_valid;
  assign entry2_load = odd_cycle && entry1_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry1_valid <= 1'b0;
    end
    else if (odd_cycle) begin
      entry1_valid <= result_valid;
    end
  end

  plcr_icg u_entry1_gate (
    .clk         (clk),
    .enable      (entry1_load),
    .test_enable (test_enable),
    .gated_clk   (entry1_clk)
  );

  plcr_icg u_entry2_gate (
    .clk         (clk),
    .enable      (entry2_load),
    .test_enable (test_enable),
    .gated_clk   (entry2_clk)
  );

  always_ff @(posedge entry1_clk) begin
    entry1_committed <= result_committed;
    entry1_excess    <= result_excess;
    entry1_stamp     <= result_stamp;
  end

  always_ff @(posedge entry2_clk) begin
    entry2_committed <= entry1_committed;
    entry2_excess    <= entry1_excess;
    entry2_stamp     <= entry1_stamp;
  end

  // One-hot select
  assign older_committed = ({22{select[0]}} & result_committed)
                         | ({22{select[1]}} & entry1_committed)
                         | ({22{select[2]}} & entry2_committed);
  assign older_excess    = ({22{select[0]}} & result_excess)
                         | ({22{select[1]}} & entry1_excess)
                         | ({22{select[2]}} & entry2_excess);
  assign older_stamp     = (select[0] & result_stamp)
                         | (select[1] & entry1_stamp)
                         | (select[2] & entry2_stamp);

endmodule
