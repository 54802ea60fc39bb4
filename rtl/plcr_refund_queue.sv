// ------------------------------------------------------------------
// plcr_refund_queue.sv  Refund input, queue control and head register
// ------------------------------------------------------------------
module plcr_refund_queue #(
  parameter int NUM_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        test_enable,
  input  logic [1:0]  phase,
  input  logic        running,
  input  logic        rfd_valid,
  input  logic [11:0] rfd_subscriber,
  input  logic [13:0] rfd_length,
  input  logic        rfd_bucket,
  output logic        rfd_ready,
  output logic        ram_write_enable,
  output logic [5:0]  ram_write_addr,
  output logic [63:0] ram_write_data,
  output logic        ram_read_enable,
  output logic [5:0]  ram_read_addr,
  input  logic [26:0] ram_read_data,
  output logic        head_valid,
  output logic [11:0] head_subscriber,
  output logic [13:0] head_length,
  output logic        head_bucket,
  output logic        invalid
);

  logic        valid_q;
  logic        ready_q;
  logic [11:0] subscriber_q;
  logic [13:0] length_q;
  logic        bucket_q;
  logic        taken;
  logic        in_range;
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  count;
  logic [6:0]  count_next;
  logic        read;
  logic        read_q;
  logic        ready_next;
  logic        head_clk;

  // pin register
  always_ff @(posedge clk) begin
    valid_q      <= rfd_valid;
    subscriber_q <= rfd_subscriber;
    length_q     <= rfd_length;
    bucket_q     <= rfd_bucket;
  end

  // handshake and range check
  assign taken    = valid_q && ready_q;
  assign in_range = subscriber_q < 12'(256 * NUM_BANKS);
  assign invalid  = taken && !in_range;

  // queue write
  assign ram_write_enable = taken && in_range;
  assign ram_write_addr   = write_pointer;
  assign ram_write_data   = {37'd0, bucket_q, length_q, subscriber_q};

  // One read per slot, at the end of phase 1. The count holds only entries written at
  // earlier edges, so a read never meets the write of the same word.
  assign read            = phase == 2'd1 && count != 7'd0;
  assign ram_read_enable = read;
  assign ram_read_addr   = read_pointer;

  // occupancy
  assign count_next = count + 7'(ram_write_enable) - 7'(read);

  // The pins of the current cycle are not registered yet, so a high ready counts as a
  // refund taken. The queue then never holds more than 64 entries.
  assign ready_next = running && count_next + 7'(rfd_ready) <= 7'd63;

  // control state
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      count         <= 7'd0;
      ready_q       <= 1'b0;
      read_q        <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      if (ram_write_enable) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      count      <= count_next;
      ready_q    <= rfd_ready;
      read_q     <= read;
      head_valid <= read_q;
    end
  end

  // The ready output clears a cycle ahead of the reset, so it is low in every
  // cycle of the reset, the first included.
  always_ff @(posedge clk) begin
    if (rst | rst_next) begin
      rfd_ready <= 1'b0;
    end else begin
      rfd_ready <= ready_next;
    end
  end

  // head register, loaded at the end of phase 2 for operation B
  plcr_icg u_head_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_subscriber <= ram_read_data[11:0];
    head_length     <= ram_read_data[25:12];
    head_bucket     <= ram_read_data[26];
  end

endmodule
