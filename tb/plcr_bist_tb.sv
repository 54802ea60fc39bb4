// ------------------------------------------------------------------
// plcr_bist_tb.sv  BIST runs with per-macro fail bits read back
// ------------------------------------------------------------------
`timescale 1ns/1ps

module plcr_bist_tb;

  localparam int NUM_BANKS = 8;
  localparam int MACROS    = 2 * (NUM_BANKS + 2);
  localparam int LIMIT     = 8000;

  localparam logic [11:0] ADDR_CORE_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BIST_FAIL   = 12'h009;

  // ================================================================
  // Clocks
  // ================================================================
  real    period_ns;
  logic   clk = 1'b0;
  logic   reg_clk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  // 10 ns register clock, offset by a fraction of a core period
  initial begin
    #(0.37ns);
    forever #(5ns) reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ================================================================
  // Device under test
  // ================================================================
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        bist_mode = 1'b0;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;
  logic [15:0] scan_out;

  plcr dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .slot_start         (),
    .us_desc_valid      (1'b0),
    .us_desc_subscriber (12'd0),
    .us_desc_length     (14'd0),
    .us_desc_color      (2'd0),
    .us_desc_handle     (16'd0),
    .ds_desc_valid      (1'b0),
    .ds_desc_subscriber (12'd0),
    .ds_desc_length     (14'd0),
    .ds_desc_color      (2'd0),
    .ds_desc_handle     (16'd0),
    .us_dec_valid       (),
    .us_dec_handle      (),
    .us_dec_color       (),
    .ds_dec_valid       (),
    .ds_dec_handle      (),
    .ds_dec_color       (),
    .us_rfd_valid       (1'b0),
    .us_rfd_subscriber  (12'd0),
    .us_rfd_length      (14'd0),
    .us_rfd_bucket      (1'b0),
    .us_rfd_ready       (),
    .ds_rfd_valid       (1'b0),
    .ds_rfd_subscriber  (12'd0),
    .ds_rfd_length      (14'd0),
    .ds_rfd_bucket      (1'b0),
    .ds_rfd_ready       (),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out),
    .bist_mode          (bist_mode),
    .bist_start         (bist_start),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  // ================================================================
  // Utilities
  // ================================================================
  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (!failed) $display("BENCH FAIL: %s (cycle %0d)", reason, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Four-phase read, launched on a falling edge of reg_clk
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_we   = 1'b0;
    reg_addr = address;
    reg_req  = 1'b1;
    waited   = 0;
    do begin
      @(negedge reg_clk);
      if (++waited > 1000) fail($sformatf("register read of 0x%03h never acknowledged", address));
    end while (reg_ack !== 1'b1);
    data    = reg_rdata;
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(negedge reg_clk);
      if (++waited > 16) fail($sformatf("reg_ack for 0x%03h stayed high", address));
    end while (reg_ack !== 1'b0);
  endtask

  // The BIST pins are never unknown once the core is out of reset
  always @(negedge clk) begin
    if (rst_n === 1'b1 && cycle > 64 && $isunknown({bist_done, bist_fail}))
      fail($sformatf("bist_done %b, bist_fail %b", bist_done, bist_fail));
  end

  // ================================================================
  // Macros in BIST_FAIL order
  // ================================================================
  string wrappers[$];
  string cells[$];

  function automatic void list_macros();
    string direction;
    for (int d = 0; d < 2; d++) begin
      direction = (d == 0) ? "us" : "ds";
      for (int i = 0; i < NUM_BANKS; i++) begin
        wrappers.push_back($sformatf("u_%s.g_bank[%0d].u_bank", direction, i));
        cells.push_back("fakeram_256x64");
      end
      wrappers.push_back($sformatf("u_%s.u_profile", direction));
      cells.push_back("fakeram_256x128");
      wrappers.push_back($sformatf("u_%s.u_refund_ram", direction));
      cells.push_back("fakeregfile_64x64");
    end
  endfunction

  function automatic int macro_index(string wrapper);
    foreach (wrappers[i]) if (wrappers[i] == wrapper) return i;
    return -1;
  endfunction

  // ================================================================
  // Runs
  // ================================================================
  // +fault=WRAPPER puts a read fault (bit 0 reads 0) in the macro of that
  // wrapper, +fault=all in each of the 20 in turn; without it one clean run.
  initial begin
    string       selected;
    int          plan[$];
    int          index;
    logic [31:0] status;
    logic [31:0] fail_bits;
    logic [31:0] expected;
    longint      started;
    longint      finished;
    int          guard;

    list_macros();
    if (!$value$plusargs("fault=%s", selected)) selected = "";
    if (selected == "") plan.push_back(-1);
    else if (selected == "all") for (int i = 0; i < MACROS; i++) plan.push_back(i);
    else begin
      index = macro_index(selected);
      if (index < 0) fail($sformatf("no macro wrapper '%s'", selected));
      plan.push_back(index);
    end

    // power-up reset with bist_mode set, register port first
    wait_cycles(8);
    bist_mode = 1'b1;
    wait_cycles(32);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(40);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("bist_done or bist_fail high before the first run");
    reg_read(ADDR_CORE_STATUS, status);
    if (status[2:0] !== 3'b010) fail($sformatf("CORE_STATUS 0x%08h, BIST mode not entered", status));

    foreach (plan[p]) begin
      index = plan[p];
      plcr_sram_fault_pkg::read_fault    = '0;
      plcr_sram_fault_pkg::instance_part = (index < 0) ? "" : wrappers[index];
      if (index >= 0) begin
        case (cells[index])
          "fakeram_256x64":  plcr_sram_fault_pkg::read_fault = 3'b001;
          "fakeram_256x128": plcr_sram_fault_pkg::read_fault = 3'b010;
          default:           plcr_sram_fault_pkg::read_fault = 3'b100;
        endcase
      end

      // a start edge clears the fail bits of the previous run
      @(negedge clk);
      bist_start = 1'b0;
      wait_cycles(8);
      bist_start = 1'b1;
      started    = cycle;
      guard      = 0;
      while (bist_done !== 1'b0) begin
        @(negedge clk);
        if (++guard > 8) fail("bist_done did not fall after the start edge");
      end
      do begin
        @(negedge clk);
        if (++guard > 2 * LIMIT) fail("bist_done never rose");
      end while (bist_done !== 1'b1);
      finished = cycle;
      wait_cycles(8);
      reg_read(ADDR_BIST_STATUS, status);
      reg_read(ADDR_BIST_FAIL, fail_bits);
      expected = (index < 0) ? 32'd0 : 32'd1 << index;

      if (index < 0) begin
        $display("FIGURE bist_cycles %0d", finished - started);
        foreach (wrappers[i])
          $display("bist: bit %2d %s.u_ram %s %s", i, wrappers[i], cells[i], fail_bits[i] ? "fail" : "pass");
        $display("bist: no fault, %0d cycles, BIST_STATUS 0x%08h, BIST_FAIL 0x%08h", finished - started, status,
                 fail_bits);
        if (bist_fail !== 1'b0 || status !== 32'h1) fail($sformatf("BIST_STATUS 0x%08h without a fault", status));
      end else begin
        $display("bist: fault in %s.u_ram (%s), %0d cycles, BIST_STATUS 0x%08h, BIST_FAIL 0x%08h, bit %0d expected",
                 wrappers[index], cells[index], finished - started, status, fail_bits, index);
        if (bist_fail !== 1'b1 || status !== 32'h3)
          fail($sformatf("fault in %s not on bist_fail, BIST_STATUS 0x%08h", wrappers[index], status));
      end
      if (fail_bits !== expected) fail($sformatf("BIST_FAIL 0x%08h, expected 0x%08h", fail_bits, expected));
      if (finished - started > LIMIT) fail($sformatf("%0d cycles, over %0d", finished - started, LIMIT));
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // watchdog on simulated time
  initial begin
    #(1ms);
    fail("watchdog: simulated time limit");
  end

endmodule
