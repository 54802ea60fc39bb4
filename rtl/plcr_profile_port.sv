// ------------------------------------------------------------------
// plcr_profile_port.sv  Profile RAM access sequencing and registers
// ------------------------------------------------------------------
module plcr_profile_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         odd_cycle,
  input  logic         op_read,
  input  logic [7:0]   op_index,
  output logic         prof_ce,
  output logic         prof_we,
  output logic [7:0]   prof_addr,
  output logic [127:0] prof_wdata,
  input  logic [127:0] prof_rdata,
  input  logic         preq_valid,
  input  logic         preq_write,
  input  logic [7:0]   preq_index,
  input  logic [127:0] preq_wdata,
  output logic         preq_done,
  output logic [127:0] preq_rdata,
  output logic [89:0]  profile
);

  logic preq_access;
  logic preq_served;
  logic preq_capture;
  logic preq_read_load;
  logic preq_read_clk;
  logic profile_load;
  logic profile_clk;

  // Register access
  // Taken once at an odd-phase edge and not again until preq_valid drops, so
  // a request held past preq_done never repeats.
  assign preq_access = odd_cycle && preq_valid && !preq_served && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      preq_served  <= 1'b0;
      preq_capture <= 1'b0;
      preq_done    <= 1'b0;
    end
    else begin
      preq_capture <= preq_access;
      preq_done    <= preq_capture;
      if (preq_access) begin
        preq_served <= 1'b1;
      end
      else if (!preq_valid) begin
        preq_served <= 1'b0;
      end
    end
  end

  // Port select
  // Operations read at the end of even-phase cycles (op cycle 4), register
  // accesses use the odd-phase edges.
  assign prof_ce    = odd_cycle ? preq_access : op_read;
  assign prof_we    = odd_cycle && preq_access && preq_write;
  assign prof_addr  = odd_cycle ? preq_index : op_index;
  assign prof_wdata = preq_wdata;

  // Register read data
  assign preq_read_load = preq_capture && !preq_write;

  plcr_icg u_preq_gate (
    .clk         (clk),
    .enable      (preq_read_load),
    .test_enable (test_enable),
    .gated_clk   (preq_read_clk)
  );

  always_ff @(posedge preq_read_clk) begin
    preq_rdata <= prof_rdata;
  end

  // Operation profile register (end of op cycle 5)
  assign profile_load = odd_cycle && op_read;

  plcr_icg u_profile_gate (
    .clk         (clk),
    .enable      (profile_load),
    .test_enable (test_enable),
    .gated_clk   (profile_clk)
  );

  always_ff @(posedge profile_clk) begin
    profile <= prof_rdata[89:0];
  end

endmodule
