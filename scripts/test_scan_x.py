#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_scan_x.py  No unknown macro output captured by a scan flop
# ----------------------------------------------------------------------
# Usage: scripts/test_scan_x.py --netlist FILE --chains FILE --out DIR [--case FILE]

import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models

ROOT = Path(__file__).resolve().parent.parent
KEY = "scan_x"
CHAINS = 16
PATTERNS = 4

# Every macro output is unknown at every instant, as a tester sees an
# uninitialized or untimed memory.
STUBS = r"""
`timescale 1ns/1ps
module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in,
                       output [63:0] rd_out);
  assign rd_out = 'x;
  initial $display("STUB %m");
endmodule

module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in,
                        output [127:0] rd_out);
  assign rd_out = 'x;
  initial $display("STUB %m");
endmodule

module fakeregfile_64x64 (input rclk, input ren_in, input [5:0] raddr_in, output [63:0] rdata_out,
                          input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in,
                          input [63:0] wmask_in);
  assign rdata_out = 'x;
  initial $display("STUB %m");
endmodule
"""

TESTBENCH = r"""
`timescale 1ns/1ps
module plcr_scan_x_tb;

  localparam int LONGEST  = @LONGEST@;
  localparam int PATTERNS = @PATTERNS@;

  // shift and capture clock 100 MHz
  logic clk = 1'b0;
  always #5 clk = ~clk;

  // test_mode and both resets static; other inputs known, new each capture
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        us_desc_valid, ds_desc_valid, us_rfd_valid, ds_rfd_valid, us_rfd_bucket, ds_rfd_bucket;
  logic [11:0] us_desc_subscriber, ds_desc_subscriber, us_rfd_subscriber, ds_rfd_subscriber, reg_addr;
  logic [13:0] us_desc_length, ds_desc_length, us_rfd_length, ds_rfd_length;
  logic [1:0]  us_desc_color, ds_desc_color;
  logic [15:0] us_desc_handle, ds_desc_handle;
  logic        reg_req, reg_we, bist_mode, bist_start;
  logic [31:0] reg_wdata;

  task automatic new_inputs();
    {us_desc_valid, ds_desc_valid, us_rfd_valid, ds_rfd_valid, us_rfd_bucket, ds_rfd_bucket} = $urandom;
    {us_desc_subscriber, ds_desc_subscriber} = $urandom;
    {us_rfd_subscriber, ds_rfd_subscriber} = $urandom;
    {us_desc_length, ds_desc_length} = $urandom;
    {us_rfd_length, ds_rfd_length} = $urandom;
    {us_desc_color, ds_desc_color, reg_addr} = $urandom;
    {us_desc_handle, ds_desc_handle} = $urandom;
    {reg_req, reg_we, bist_mode, bist_start} = $urandom;
    reg_wdata = $urandom;
  endtask

  plcr dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .reg_clk            (1'b0),
    .reg_rst_n          (1'b1),
    .slot_start         (),
    .us_desc_valid      (us_desc_valid),
    .us_desc_subscriber (us_desc_subscriber),
    .us_desc_length     (us_desc_length),
    .us_desc_color      (us_desc_color),
    .us_desc_handle     (us_desc_handle),
    .ds_desc_valid      (ds_desc_valid),
    .ds_desc_subscriber (ds_desc_subscriber),
    .ds_desc_length     (ds_desc_length),
    .ds_desc_color      (ds_desc_color),
    .ds_desc_handle     (ds_desc_handle),
    .us_dec_valid       (),
    .us_dec_handle      (),
    .us_dec_color       (),
    .ds_dec_valid       (),
    .ds_dec_handle      (),
    .ds_dec_color       (),
    .us_rfd_valid       (us_rfd_valid),
    .us_rfd_subscriber  (us_rfd_subscriber),
    .us_rfd_length      (us_rfd_length),
    .us_rfd_bucket      (us_rfd_bucket),
    .us_rfd_ready       (),
    .ds_rfd_valid       (ds_rfd_valid),
    .ds_rfd_subscriber  (ds_rfd_subscriber),
    .ds_rfd_length      (ds_rfd_length),
    .ds_rfd_bucket      (ds_rfd_bucket),
    .ds_rfd_ready       (),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (),
    .reg_rdata          (),
    .scan_en            (scan_en),
    .test_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .bist_mode          (bist_mode),
    .bist_start         (bist_start),
    .bist_done          (),
    .bist_fail          ()
  );

  // Load, then per pattern one capture edge and an unload that loads the
  // next. scan_out is sampled at each falling edge, before the next shift.
  integer seed = @SEED@;

  initial begin
    void'($urandom(seed));
    new_inputs();
    repeat (LONGEST + 8) begin
      @(negedge clk);
      scan_in = $urandom;
    end
    @(negedge clk);
    $display("LOADED %b", scan_out);
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      scan_en = 1'b0;
      new_inputs();
      @(negedge clk);
      scan_en = 1'b1;
      for (int shift = 0; shift < LONGEST; shift++) begin
        $display("UNLOAD %0d %0d %b", pattern, shift, scan_out);
        scan_in = $urandom;
        @(negedge clk);
      end
    end
    $display("DONE");
    $finish;
  end

endmodule
"""

results = {"PASS": 0, "MISS": 0}


def say(verdict, text):
    if verdict in results:
        results[verdict] += 1
    print(f"{verdict:<4}  {KEY:<12} {text}", flush=True)


def finish():
    print(f"{KEY}: {results['PASS']} passed, {results['MISS']} failed")
    sys.exit(1 if results["MISS"] or not results["PASS"] else 0)


def read_chains(path):
    """{chain: [flop instance by position from scan_in]} of the chain file."""
    chains = {}
    lengths = {}
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^# chain (\d+): .*?, (\d+) flops,", line)
        if header:
            lengths[int(header.group(1))] = int(header.group(2))
            chains[int(header.group(1))] = []
        elif line.startswith("#") or not line.strip():
            continue
        else:
            fields = line.split()
            if len(fields) != 4 or int(fields[0]) not in chains or int(fields[1]) != len(chains[int(fields[0])]):
                raise ValueError(f"{path}: unparsed line '{line}'")
            chains[int(fields[0])].append(fields[3])
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, flops in chains.items():
        if len(flops) != lengths[chain]:
            raise ValueError(f"{path}: chain {chain} lists {len(flops)} flops, its header {lengths[chain]}")
    return chains


def apply_case(netlist, case, work):
    """Copy of the netlist with one flop's D pin moved to another net."""
    settings = {}
    for line in Path(case).read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if len(fields) == 2:
            settings[fields[0]] = fields[1]
    flop, net = settings["flop"], settings["net"]
    text = netlist.read_text()
    instance = re.compile(r"(SDF\w+_ASAP7_75t_\w+\s+\\?" + re.escape(flop) + r"\s*\(.*?\.D\()([^)]*)(\))", re.S)
    match = instance.search(text)
    if not match or ";" in match.group(1):
        raise ValueError(f"case {case}: no scan flop {flop} with a D pin")
    copy = work / f"case_{netlist.name}"
    net_text = f"\\{net} " if re.search(r"[^\w]", net) else net
    copy.write_text(text[:match.start(2)] + net_text + text[match.end(2):])
    return copy, f"D of {flop} moved from {match.group(2).strip()} to {net}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist with stitched chains")
    parser.add_argument("--chains", required=True, help="chain order file of that netlist")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--case", help="case file: one flop's D pin reconnected in a copy")
    arguments = parser.parse_args()
    work = Path(arguments.out)
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(arguments.netlist)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            say("MISS", f"{tool} not found")
            finish()
    try:
        chains = read_chains(arguments.chains)
        if not netlist.exists():
            raise ValueError(f"no netlist {netlist}")
        if arguments.case:
            netlist, text = apply_case(netlist, arguments.case, work)
            print(f"NOTE  {KEY:<12} bad input {arguments.case}: {text}")
    except (ValueError, KeyError, OSError) as error:
        say("MISS", f"could not start: {error}")
        finish()
    longest = max(len(flops) for flops in chains.values())
    macros = len(re.findall(r"^\s*(fakeram_\w+|fakeregfile_\w+)\s", netlist.read_text(), re.M))
    print(f"NOTE  {KEY:<12} netlist {netlist}, chains {arguments.chains}")

    # ------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------
    stubs = work / "macro_x_stubs.v"
    stubs.write_text(STUBS)
    bench = work / "plcr_scan_x_tb.sv"
    bench.write_text(TESTBENCH.replace("@LONGEST@", str(longest)).replace("@PATTERNS@", str(PATTERNS))
                     .replace("@SEED@", str(random.Random(11).randint(1, 1 << 30))))
    models = cell_models.build(work / "cells" / "asap7_cells.v")
    image = work / "plcr_scan_x_tb.vvp"
    sources = [bench, stubs, ROOT / "model/cells/ICGx1_ASAP7_75t_L.v", models, netlist]
    with open(work / "compile.log", "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "plcr_scan_x_tb", *map(str, sources)],
                                cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        say("MISS", f"does not compile, see {work / 'compile.log'}")
        finish()
    try:
        with open(work / "capture.log", "w") as log:
            result = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=3600)
    except subprocess.TimeoutExpired:
        say("MISS", "simulation timed out")
        finish()
    lines = (work / "capture.log").read_text().splitlines()
    stubbed = [line for line in lines if line.startswith("STUB ")]
    loaded = [line.split()[1] for line in lines if line.startswith("LOADED ")]
    samples = {}
    for line in lines:
        if line.startswith("UNLOAD "):
            _, pattern, shift, bits = line.split()
            samples[(int(pattern), int(shift))] = bits
    if result.returncode != 0 or "DONE" not in lines or len(samples) != PATTERNS * longest:
        say("MISS", f"simulation did not finish, see {work / 'capture.log'}")
        finish()
    if len(stubbed) != macros or macros == 0:
        say("MISS", f"{len(stubbed)} macros simulated as unknown sources, the netlist has {macros}")
        finish()
    if not loaded or re.search(r"[^01]", loaded[0]):
        say("MISS", f"scan_out {loaded[0] if loaded else 'missing'} after the load, the chains do not shift")
        finish()
    print(f"NOTE  {KEY:<12} {macros} macros with every output unknown, test_mode 1, resets high,"
          f" {PATTERNS} captures, unloaded through {CHAINS} chains of up to {longest} flops")

    # ------------------------------------------------------------------
    # Captured unknowns, by flop
    # ------------------------------------------------------------------
    # Sample k after a capture shows the flop k places before scan_out.
    unknown = {}
    for pattern in range(PATTERNS):
        for chain, flops in chains.items():
            for shift in range(len(flops)):
                bit = samples[(pattern, shift)][CHAINS - 1 - chain]
                if bit not in "01":
                    unknown.setdefault(flops[len(flops) - 1 - shift], []).append(pattern)
    flops = sum(len(flops) for flops in chains.values())
    if unknown:
        names = sorted(unknown)
        say("MISS", f"{len(names)} of {flops} scan flops captured an unknown: {', '.join(names[:5])}"
                    f" (captures {unknown[names[0]]})")
    else:
        say("PASS", f"all {flops} scan flops captured known values in {PATTERNS} captures")
    finish()


if __name__ == "__main__":
    main()
