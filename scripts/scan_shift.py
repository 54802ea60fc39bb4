#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py  Scan shift simulation through every chain
# ----------------------------------------------------------------------
# Usage: scripts/scan_shift.py [--netlist FILE] [--order FILE] [--break CASE]
# The netlist defaults to the flow's 6_final.v, else one written from the
# latest database.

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
from own_check import BUILD, RESULTS, ROOT, Check, latest_netlist

CHAINS = 16
INSTANCE = re.compile(r"^\s*(SDF\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
SCAN_INPUT = re.compile(r"\.SI\s*\(\s*([^)]*?)\s*\)")

TESTBENCH = r"""
`timescale 1ns/1ps
module plcr_scan_shift_tb;

  localparam int CYCLES = @CYCLES@;

  // shift clock 100 MHz
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;
  logic [15:0] pattern [0:CYCLES-1];

  plcr dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .reg_clk            (1'b0),
    .reg_rst_n          (1'b1),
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
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .bist_mode          (1'b0),
    .bist_start         (1'b0),
    .bist_done          (),
    .bist_fail          ()
  );

  // scan_out is sampled at each falling edge, before the next bit goes in
  initial begin
    $readmemb("@PATTERN@", pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $display("OUT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    @(negedge clk);
    $display("OUT %0d %b", CYCLES, scan_out);
    $finish;
  end

endmodule
"""


def break_chain(check, netlist, case):
    """Copy of the netlist with one scan input moved, as the case file says."""
    settings = {}
    for line in Path(case).read_text().splitlines():
        line = line.split("#", 1)[0].split()
        if len(line) == 2:
            settings[line[0]] = line[1]
    index = int(settings["flop"])
    net = settings["net"]
    text = netlist.read_text()
    flops = list(INSTANCE.finditer(text))
    if index >= len(flops):
        return None, f"the netlist has {len(flops)} scan flops, no flop {index}"
    flop = flops[index]
    connections = SCAN_INPUT.sub(f".SI({net})", flop.group(3), count=1)
    start, end = flop.span(3)
    copy = check.work / f"broken_{netlist.name}"
    copy.write_text(text[:start] + connections + text[end:])
    return copy, f"{copy}: SI of {flop.group(2).strip()} (scan flop {index}) moved to {net}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="netlist with stitched chains (default: the flow's latest)")
    parser.add_argument("--break", dest="case", help="case file: one scan input reconnected in a copy")
    parser.add_argument("--order", help="chain order file (default: the flow's, with 6_final.v)")
    arguments = parser.parse_args()
    check = Check("scan_shift")

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            check.missed(f"{tool} not found")
            check.finish()

    # ------------------------------------------------------------------
    # Netlist
    # ------------------------------------------------------------------
    if arguments.netlist:
        netlist = Path(arguments.netlist)
    else:
        netlist, _, text = latest_netlist(check.work)
        if netlist is None:
            check.missed(f"no chains: {text}")
            check.finish()
        if text:
            check.note(text)
    if not netlist.exists():
        check.missed(f"no netlist {netlist}")
        check.finish()
    if arguments.case:
        netlist, text = break_chain(check, netlist, arguments.case)
        if netlist is None:
            check.missed(f"case {arguments.case}: {text}")
            check.finish()
        check.note(f"bad input {arguments.case}: {text}")
    check.note(f"netlist {netlist}")

    flops = list(INSTANCE.finditer(netlist.read_text()))
    stitched = 0
    for flop in flops:
        scan_input = SCAN_INPUT.search(flop.group(3))
        if scan_input and scan_input.group(1):
            stitched += 1
    if not flops:
        check.missed("no chains: the netlist has no scan flop")
        check.finish()
    if stitched == 0:
        check.missed(f"no chains: none of the {len(flops)} scan flops has its SI connected")
        check.finish()
    total = len(flops)
    shortest, longest = total // CHAINS, -(-total // CHAINS)

    # ------------------------------------------------------------------
    # Shift simulation
    # ------------------------------------------------------------------
    # test_mode and scan_en high, a random bit a cycle into every scan_in
    cycles = 2 * longest + 64
    generator = random.Random(7)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    pattern_file = check.work / "pattern.mem"
    pattern_file.write_text("".join("".join(str(bits[CHAINS - 1 - chain]) for chain in range(CHAINS)) + "\n"
                                    for bits in pattern))
    bench = check.work / "plcr_scan_shift_tb.sv"
    bench.write_text(TESTBENCH.replace("@CYCLES@", str(cycles)).replace("@PATTERN@", str(pattern_file)))
    models = cell_models.build(BUILD / "cells" / "asap7_cells.v")
    image = check.work / "plcr_scan_shift_tb.vvp"
    sources = [bench, ROOT / "tb/plcr_sram_fault_pkg.sv", *sorted((ROOT / "model/sram").glob("*.v")),
               ROOT / "model/cells/ICGx1_ASAP7_75t_L.v", models, netlist]
    with open(check.work / "compile.log", "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "plcr_scan_shift_tb",
                                 *map(str, sources)], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        check.missed(f"does not compile, see {check.work / 'compile.log'}")
        check.finish()
    with open(check.work / "shift.log", "w") as log:
        result = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                timeout=3600)
    samples = {}
    for line in (check.work / "shift.log").read_text().splitlines():
        if line.startswith("OUT "):
            _, cycle, bits = line.split()
            samples[int(cycle)] = bits
    if result.returncode != 0 or len(samples) != cycles + 1:
        check.missed(f"simulation did not finish, see {check.work / 'shift.log'}")
        check.finish()
    check.note(f"{cycles} shift cycles at 100 MHz, kit cell models in {models}")

    # ------------------------------------------------------------------
    # Chains
    # ------------------------------------------------------------------
    # The sample at cycle k shows what went in at cycle k - L, for L flops,
    # inverted when the chain inverts (SDFH has only QN).
    lengths = {}
    inversions = {}
    for chain in range(CHAINS):
        column = [samples[cycle][CHAINS - 1 - chain] for cycle in range(cycles + 1)]
        known = next((cycle for cycle, bit in enumerate(column) if bit in "01"), None)
        if known is None or known == 0:
            check.missed(f"chain {chain}: scan_out[{chain}] {'never known' if known is None else 'known at once'}"
                         f" in {cycles} cycles")
            continue
        length = known
        inverted = int(column[length]) != pattern[0][chain]
        wrong = [cycle for cycle in range(length, cycles + 1)
                 if column[cycle] not in "01" or (int(column[cycle]) ^ inverted) != pattern[cycle - length][chain]]
        checked = cycles + 1 - length
        if wrong:
            check.missed(f"chain {chain}: {len(wrong)} of {checked} bits wrong at scan_out[{chain}] after"
                         f" {length} cycles, first at cycle {wrong[0]}")
            continue
        lengths[chain] = length
        inversions[chain] = inverted
        check.passed(f"chain {chain}: {length} flops, {checked} bits out {'inverted' if inverted else 'true'}")

    if len(lengths) == CHAINS:
        low, high = min(lengths.values()), max(lengths.values())
        text = f"{CHAINS} chains of {low} to {high} flops"
        if high - low <= 1 and low >= shortest and high <= longest:
            check.passed(f"{text}, balanced within one flop")
        else:
            check.missed(f"{text}, not balanced within one flop ({shortest} or {longest} expected)")
        if sum(lengths.values()) == total:
            check.passed(f"all {total} scan flops shifted")
        else:
            check.missed(f"{sum(lengths.values())} flops shifted, the netlist has {total} scan flops")

    # ------------------------------------------------------------------
    # Chain order file of the hand-off
    # ------------------------------------------------------------------
    order = Path(arguments.order) if arguments.order else RESULTS / "scan_chains.txt"
    if not order.exists() or (arguments.order is None and netlist != RESULTS / "6_final.v"):
        check.note(f"chain order file not compared ({order} belongs to 6_final.v)")
        check.finish()
    listed = {}
    for line in order.read_text().splitlines():
        match = re.match(r"# chain (\d+):.*?(\d+) flops, scan_out parity (\d)", line)
        if match:
            listed[int(match.group(1))] = (int(match.group(2)), match.group(3) == "1")
    differences = [f"chain {chain}: file {listed.get(chain)}, shifted {(lengths.get(chain), inversions.get(chain))}"
                   for chain in range(CHAINS) if listed.get(chain) != (lengths.get(chain), inversions.get(chain))]
    if differences:
        check.missed(f"{order} disagrees (flops, inverted): {'; '.join(differences[:4])}")
    else:
        check.passed(f"{order} gives the same length and inversion for all {CHAINS} chains")
    check.finish()


if __name__ == "__main__":
    main()
