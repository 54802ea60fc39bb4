# ----------------------------------------------------------------------
# own_check.py  Result lines and open items of own checks
# ----------------------------------------------------------------------

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "own_checks"
RESULTS = ROOT / os.environ.get("PLCR_RESULTS", "build/flow/results/asap7/plcr/base")


class Check:
    """PASS, OPEN and MISS lines under one key of signoff/pending."""

    def __init__(self, key):
        self.key = key
        pending = Path(os.environ.get("PLCR_PENDING", ROOT / "signoff" / "pending"))
        self.counts = {"PASS": 0, "OPEN": 0, "MISS": 0}
        self.reason = None
        if pending.is_file():
            for line in pending.read_text().splitlines():
                match = re.match(r"^\s*(\S+)\s+(.*)$", line)
                if match and match.group(1) == key:
                    self.reason = match.group(2).strip()
        self.work = BUILD / key
        self.work.mkdir(parents=True, exist_ok=True)

    def line(self, verdict, text):
        self.counts[verdict] += 1
        print(f"{verdict}  {self.key:<12} {text}", flush=True)

    def passed(self, text):
        self.line("PASS", text)

    def missed(self, text):
        if self.reason is not None:
            self.line("OPEN", f"{text} (pending: {self.reason})")
        else:
            self.line("MISS", text)

    def note(self, text):
        print(f"NOTE  {self.key:<12} {text}", flush=True)

    def finish(self):
        if self.reason is not None and self.counts["OPEN"] == 0:
            self.line("MISS", "listed in signoff/pending but nothing fails under it")
        counts = self.counts
        print(f"{self.key}: {counts['PASS']} passed, {counts['OPEN']} open, {counts['MISS']} failed")
        sys.exit(1 if counts["MISS"] else 0)


def latest_netlist(work):
    """The final netlist, else one written from the latest database.

    Returns (netlist, database, note) with netlist None if there is none."""
    if (RESULTS / "6_final.v").exists():
        return RESULTS / "6_final.v", RESULTS / "6_final.odb", None
    odb = next((RESULTS / f"{stage}.odb" for stage in ("5_route", "4_cts", "3_place")
                if (RESULTS / f"{stage}.odb").exists()), None)
    if odb is None:
        return None, None, "no final netlist and no database"
    netlist = Path(work) / (odb.stem + ".v")
    script = Path(work) / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "3", "-exit", str(script)],
                            cwd=ROOT, capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or not netlist.exists():
        return None, odb, f"could not write the netlist of {odb}"
    return netlist, odb, f"netlist written from {odb}"
