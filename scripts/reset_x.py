#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_x.py  Four-state reset simulation from an unknown start
# ----------------------------------------------------------------------
# Usage: scripts/reset_x.py [--netlist FILE | --rtl-only] [--patch FILE]
# The synthesized netlist is simulated too, and the laid-out one, which
# defaults to the flow's 6_final.v, else one written from the latest
# database.

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models
from own_check import BUILD, RESULTS, ROOT, Check, latest_netlist

CONTROL = ("slot_start", "us_dec_valid", "ds_dec_valid", "us_rfd_ready", "ds_rfd_ready",
           "reg_ack", "bist_done", "bist_fail", "scan_out")

TESTBENCH = r"""
`timescale 1ns/1ps
module plcr_reset_x_tb;

  // clocks: core 1 GHz, register port 100 MHz and asynchronous
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #0.5 clk = ~clk;
  initial begin
    #0.3;
    forever #5 reg_clk = ~reg_clk;
  end

  // mode pins static, valids and requests low, data unknown
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        us_desc_valid = 1'b0;
  logic [11:0] us_desc_subscriber = 'x;
  logic [13:0] us_desc_length = 'x;
  logic [1:0]  us_desc_color = 'x;
  logic [15:0] us_desc_handle = 'x;
  logic        ds_desc_valid = 1'b0;
  logic [11:0] ds_desc_subscriber = 'x;
  logic [13:0] ds_desc_length = 'x;
  logic [1:0]  ds_desc_color = 'x;
  logic [15:0] ds_desc_handle = 'x;
  logic        us_rfd_valid = 1'b0;
  logic [11:0] us_rfd_subscriber = 'x;
  logic [13:0] us_rfd_length = 'x;
  logic        us_rfd_bucket = 1'bx;
  logic        ds_rfd_valid = 1'b0;
  logic [11:0] ds_rfd_subscriber = 'x;
  logic [13:0] ds_rfd_length = 'x;
  logic        ds_rfd_bucket = 1'bx;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'bx;
  logic [11:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 'x;
  logic        bist_mode = 1'b0;
  logic        bist_start = 1'b0;

  logic        slot_start;
  logic        us_dec_valid;
  logic [15:0] us_dec_handle;
  logic [1:0]  us_dec_color;
  logic        ds_dec_valid;
  logic [15:0] ds_dec_handle;
  logic [1:0]  ds_dec_color;
  logic        us_rfd_ready;
  logic        ds_rfd_ready;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;
  logic        bist_done;
  logic        bist_fail;

  plcr dut (.*);

  // Every flop and memory word starts unknown. Control outputs are checked
  // from the fourth register-port clock of reset to the end.
  localparam real CHECK_FROM = 35.0;
  localparam real RELEASE    = 50.0;
  localparam real FINISH     = 450.0;
  int samples = 0;
  int unknown = 0;
  logic [8:0] reported = '0;

  task automatic report(int index, string name, string value);
    if (!reported[index]) begin
      reported[index] = 1'b1;
      $display("UNKNOWN %s %s at %0.1f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if ($realtime >= CHECK_FROM) begin
      samples++;
      if ($isunknown({slot_start, us_dec_valid, ds_dec_valid, us_rfd_ready, ds_rfd_ready, reg_ack,
                      bist_done, bist_fail, scan_out})) begin
        unknown++;
      end
      if ($isunknown(slot_start))   report(0, "slot_start", $sformatf("%b", slot_start));
      if ($isunknown(us_dec_valid)) report(1, "us_dec_valid", $sformatf("%b", us_dec_valid));
      if ($isunknown(ds_dec_valid)) report(2, "ds_dec_valid", $sformatf("%b", ds_dec_valid));
      if ($isunknown(us_rfd_ready)) report(3, "us_rfd_ready", $sformatf("%b", us_rfd_ready));
      if ($isunknown(ds_rfd_ready)) report(4, "ds_rfd_ready", $sformatf("%b", ds_rfd_ready));
      if ($isunknown(reg_ack))      report(5, "reg_ack", $sformatf("%b", reg_ack));
      if ($isunknown(bist_done))    report(6, "bist_done", $sformatf("%b", bist_done));
      if ($isunknown(bist_fail))    report(7, "bist_fail", $sformatf("%b", bist_fail));
      if ($isunknown(scan_out))     report(8, "scan_out", $sformatf("%b", scan_out));
    end
  end

  initial begin
    if ($test$plusargs("bist")) begin
      bist_mode = 1'b1;
    end
    #(RELEASE);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // a BIST run starts once the core is out of reset
    if (bist_mode) begin
      #20.0;
      bist_start = 1'b1;
      #4.0;
      bist_start = 1'b0;
    end
    #(FINISH - $realtime);
    $display("CHECKED %0d samples from %0.1f ns to %0.1f ns, resets released at %0.1f ns, %0d unknown",
             samples, CHECK_FROM, FINISH, RELEASE, unknown);
    $finish;
  end

endmodule
"""


def run(command, log, timeout):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def simulate(check, label, folder, sources):
    """Compiles the testbench with SOURCES in FOLDER and judges both modes."""
    work = check.work / folder
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "plcr_reset_x_tb.sv"
    bench.write_text(TESTBENCH)
    image = work / "plcr_reset_x_tb.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "plcr_reset_x_tb", str(bench)]
    command += [str(source) for source in sources]
    if run(command, work / "compile.log", 1800) != 0 or not image.exists():
        check.missed(f"{label}: does not compile, see {work / 'compile.log'}")
        return
    for mode in ("func", "bist"):
        log = work / f"{mode}.log"
        arguments = ["vvp", "-n", str(image)] + (["+bist"] if mode == "bist" else [])
        try:
            code = run(arguments, log, 3600)
        except subprocess.TimeoutExpired:
            check.missed(f"{label}, {mode} mode: simulation timed out")
            continue
        lines = log.read_text().splitlines()
        checked = [line for line in lines if line.startswith("CHECKED")]
        unknown = [line.split(" ", 1)[1] for line in lines if line.startswith("UNKNOWN")]
        if code != 0 or not checked:
            check.missed(f"{label}, {mode} mode: simulation did not finish, see {log}")
        elif unknown:
            counts = checked[0].split()
            check.missed(f"{label}, {mode} mode: unknown {'; '.join(unknown)}"
                         f" ({counts[-2]} of {counts[1]} samples with an unknown control output)")
        else:
            summary = checked[0].split(" ", 1)[1]
            check.passed(f"{label}, {mode} mode: {len(CONTROL)} control outputs known, {summary}")


def rtl_sources(check, patch):
    files = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    if patch is None:
        return files
    copy = check.work / "patched"
    if copy.exists():
        shutil.rmtree(copy)
    for path in files:
        target = copy / path.relative_to(ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(path, target)
    result = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        check.missed(f"patch {patch} does not apply: {result.stdout.strip()}")
        return None
    check.note(f"RTL copy in {copy} with {patch} applied")
    return [copy / path.relative_to(ROOT) for path in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="laid-out netlist (default: 6_final.v, else the latest database's)")
    parser.add_argument("--rtl-only", action="store_true", help="simulate the RTL alone")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL first")
    arguments = parser.parse_args()
    check = Check("reset_x")

    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        check.missed("iverilog or vvp not found")
        check.finish()

    support = [ROOT / "tb/plcr_sram_fault_pkg.sv", *sorted((ROOT / "model/sram").glob("*.v")),
               ROOT / "model/cells/ICGx1_ASAP7_75t_L.v"]

    rtl = rtl_sources(check, arguments.patch)
    if rtl is not None:
        simulate(check, "RTL", "rtl", support + rtl)

    if arguments.rtl_only or arguments.patch:
        check.finish()
    models = cell_models.build(BUILD / "cells" / "asap7_cells.v")
    check.note(f"kit cell models of three flavours in {models}")
    netlists = []
    if (RESULTS / "1_2_yosys.v").exists():
        netlists.append(("synthesized", RESULTS / "1_2_yosys.v"))
    else:
        check.missed("no synthesized netlist 1_2_yosys.v")
    if arguments.netlist:
        netlists.append(("given", Path(arguments.netlist)))
    else:
        netlist, _, text = latest_netlist(check.work)
        if netlist is None:
            check.missed(f"no laid-out netlist: {text}")
        else:
            if text:
                check.note(text)
            netlists.append(("laid-out", netlist))
    for kind, netlist in netlists:
        simulate(check, f"{kind} netlist {netlist.name}", f"netlist_{kind}", support + [models, netlist])
    check.finish()


if __name__ == "__main__":
    main()
