// ------------------------------------------------------------------
// plcr_bist_ctrl.sv  March C- controller for one direction
// ------------------------------------------------------------------
module plcr_bist_ctrl (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,
  input  logic                     bist_mode,
  input  logic                     start,
  output plcr_pkg::plcr_bist_cmd_t bist_cmd,
  output logic                     done,
  output logic                     running
);

  logic       start_previous;
  logic       start_edge;
  logic       step_enable;
  logic       gated_clk;

  logic       valid;
  logic       write;
  logic [7:0] address;
  logic       background;
  logic       inversion;
  logic       clear;
  logic [2:0] element;
  logic       second;
  logic       compare;
  logic       last;

  logic       paired;
  logic       descending;
  logic       pair_done;
  logic       row_last;
  logic       element_last;
  logic       run_last;
  logic [2:0] element_next;
  logic       second_next;
  logic [7:0] address_next;
  logic       background_next;
  logic       write_next;
  logic       inversion_next;

  // Start edge
  always_ff @(posedge clk) begin
    start_previous <= start;
  end

  assign start_edge = start & ~start_previous & bist_mode;

  // Element decode
  // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  // second marks the write of a read-write pair.
  assign paired       = element != 3'd0 && element != 3'd5;
  assign descending   = element == 3'd3 || element == 3'd4;
  assign pair_done    = ~paired | second;
  assign row_last     = descending ? address == 8'd0 : address == 8'd255;
  assign element_last = pair_done & row_last;
  assign run_last     = element_last & element == 3'd5 & background;

  // Next operation
  always_comb begin
    second_next     = paired & ~second;
    element_next    = element;
    background_next = background;
    address_next    = address;

    if (pair_done) begin
      address_next = descending ? address - 8'd1 : address + 8'd1;
    end

    if (element_last) begin
      element_next    = element == 3'd5 ? 3'd0 : element + 3'd1;
      background_next = background ^ (element == 3'd5);
    end

    // The direction turns after elements 2 and 4, so the next element starts on the same row
    if (element_last && (element == 3'd2 || element == 3'd4)) begin
      address_next = address;
    end
  end

  // Data of the next operation
  always_comb begin
    case (element_next)
      3'd1, 3'd3: begin
        write_next     = second_next;
        inversion_next = second_next;
      end
      3'd2, 3'd4: begin
        write_next     = second_next;
        inversion_next = ~second_next;
      end
      3'd5: begin
        write_next     = 1'b0;
        inversion_next = 1'b0;
      end
      default: begin
        write_next     = 1'b1;
        inversion_next = 1'b0;
      end
    endcase
  end

  // Sequence registers
  assign step_enable = rst | start_edge | valid;

  plcr_icg u_icg (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid      <= 1'b0;
      write      <= 1'b0;
      address    <= 8'd0;
      background <= 1'b0;
      inversion  <= 1'b0;
      clear      <= 1'b0;
      element    <= 3'd0;
      second     <= 1'b0;
    end
    else if (start_edge) begin
      valid      <= 1'b1;
      write      <= 1'b1;
      address    <= 8'd0;
      background <= 1'b0;
      inversion  <= 1'b0;
      clear      <= 1'b1;
      element    <= 3'd0;
      second     <= 1'b0;
    end
    else begin
      valid      <= valid & ~run_last;
      write      <= write_next;
      address    <= address_next;
      background <= background_next;
      inversion  <= inversion_next;
      clear      <= 1'b0;
      element    <= element_next;
      second     <= second_next;
    end
  end

  // Compare strobe and status
  // compare follows each read by one cycle, and done waits for the compare of the last read.
  always_ff @(posedge clk) begin
    if (rst) begin
      compare <= 1'b0;
      last    <= 1'b0;
      running <= 1'b0;
      done    <= 1'b0;
    end
    else begin
      compare <= valid & ~write;
      last    <= valid & run_last & ~start_edge;
      if (start_edge) begin
        running <= 1'b1;
        done    <= 1'b0;
      end
      else if (last) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  // Command bus
  assign bist_cmd.valid      = valid;
  assign bist_cmd.write      = write;
  assign bist_cmd.address    = address;
  assign bist_cmd.background = background;
  assign bist_cmd.inversion  = inversion;
  assign bist_cmd.compare    = compare;
  assign bist_cmd.clear      = clear;

endmodule
