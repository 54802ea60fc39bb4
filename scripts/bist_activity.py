#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bist_activity.py  Switching activity of a BIST run, for ir_bist
# ----------------------------------------------------------------------
# Usage: scripts/bist_activity.py
# Writes build/own_checks/ir_bist/bist.vcd from a zero-delay simulation of
# the final netlist (else one written from the latest database), and
# build/own_checks/ir_bist/activity.txt naming the database it belongs to.

import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models
from own_check import BUILD, ROOT, latest_netlist

WORK = BUILD / "ir_bist"

TESTBENCH = r"""
`timescale 1ns/1ps
module plcr_bist_activity_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_start = 1'b0;
  always #0.5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  plcr dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (rst_n),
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
    .reg_req            (1'b0),
    .reg_we             (1'b0),
    .reg_addr           (12'd0),
    .reg_wdata          (32'd0),
    .reg_ack            (),
    .reg_rdata          (),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (16'd0),
    .scan_out           (),
    .bist_mode          (1'b1),
    .bist_start         (bist_start),
    .bist_done          (),
    .bist_fail          ()
  );

  // reset in BIST mode, a start, then 1,000 cycles of March C- recorded
  initial begin
    #40.0;
    rst_n = 1'b1;
    #20.0;
    bist_start = 1'b1;
    #4.0;
    bist_start = 1'b0;
    #100.0;
    $dumpfile("@VCD@");
    $dumpvars(0, dut);
    #1000.0;
    $display("RECORDED 1000 cycles of BIST from %0.1f ns", $realtime - 1000.0);
    $finish;
  end

endmodule
"""


def main():
    WORK.mkdir(parents=True, exist_ok=True)
    record = WORK / "activity.txt"
    record.unlink(missing_ok=True)
    netlist, odb, text = latest_netlist(WORK)
    if netlist is None:
        print(f"bist_activity: {text}")
        sys.exit(1)
    vcd = WORK / "bist.vcd"
    bench = WORK / "plcr_bist_activity_tb.sv"
    bench.write_text(TESTBENCH.replace("@VCD@", str(vcd)))
    models = cell_models.build(BUILD / "cells" / "asap7_cells.v")
    image = WORK / "plcr_bist_activity_tb.vvp"
    sources = [bench, ROOT / "tb/plcr_sram_fault_pkg.sv", *sorted((ROOT / "model/sram").glob("*.v")),
               ROOT / "model/cells/ICGx1_ASAP7_75t_L.v", models, netlist]
    with open(WORK / "activity.log", "w") as log:
        compiled = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "plcr_bist_activity_tb",
                                   *map(str, sources)], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        ran = compiled.returncode == 0 and subprocess.run(
            ["vvp", "-n", str(image)], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode == 0
    if not ran or "RECORDED" not in (WORK / "activity.log").read_text():
        print(f"bist_activity: simulation failed, see {WORK / 'activity.log'}")
        sys.exit(1)
    record.write_text(f"odb {odb}\nvcd {vcd}\nnetlist {netlist}\n")
    print(f"bist_activity: {vcd} from {netlist}" + (f" ({text})" if text else ""))


if __name__ == "__main__":
    main()
