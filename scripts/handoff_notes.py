# ----------------------------------------------------------------------
# handoff_notes.py  Origin notes of the hand-off views
# ----------------------------------------------------------------------
# handoff_notes.py signed REPORT FILE...   fails unless sign-off read each FILE
# handoff_notes.py notes REPORT ODB GDS PARASITICS FOLDER

import hashlib
import json
import re
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signed_inputs(report):
    """Digests of the files that the sign-off run read, by path."""
    data = json.loads(Path(report).read_text())
    return data.get("inputs", {}), data.get("verdict", "unknown")


def signed(report, files):
    inputs, _ = signed_inputs(report)
    status = 0
    for name in files:
        if sha256(name) in inputs.values():
            print(f"handoff: {name} is the file that {report} judged")
        else:
            print(f"handoff: {name} is not the file that {report} judged; run sign-off on it first")
            status = 1
    return status


# ----------------------------------------------------------------------
# Notes
# ----------------------------------------------------------------------
CONTENTS = [
    ("plcr.gds", "routed and filled layout", "copy of {gds}"),
    ("plcr.lef", "abstract: outline, signal pins, VDD and VSS on M7, M1 to M7 covered", "scripts/handoff_lef.tcl"),
    ("plcr_SS.lib", "timing model at SS, mode func", "scripts/handoff_liberty.tcl"),
    ("plcr_FF.lib", "timing model at FF, mode func", "scripts/handoff_liberty.tcl"),
    ("plcr.v", "final netlist without physical-only cells", "scripts/handoff_netlist.tcl"),
    ("plcr_physical.v", "final netlist with taps, fillers, decaps and supplies", "scripts/handoff_netlist.tcl"),
    ("plcr_SS.spef", "parasitics at SS", "copy of {parasitics}/SS.spef"),
    ("plcr_FF.spef", "parasitics at FF", "copy of {parasitics}/FF.spef"),
    ("plcr_func.sdc", "constraints of mode func, resolved", "scripts/handoff_sdc.tcl"),
    ("plcr_bist.sdc", "constraints of mode bist, resolved", "scripts/handoff_sdc.tcl"),
    ("plcr_shift.sdc", "constraints of mode shift, resolved", "scripts/handoff_sdc.tcl"),
    ("plcr_scan_chains.txt", "order of the 16 scan chains", "scripts/write_scan_chains.tcl"),
]


def notes(report, odb, gds, parasitics, folder):
    folder = Path(folder)
    inputs, verdict = signed_inputs(report)
    odb_digest = sha256(odb)
    gds_digest = sha256(gds)
    odb_signed = odb_digest in inputs.values()
    gds_signed = gds_digest in inputs.values()
    if not odb_signed:
        print(f"handoff: {odb} is not the database that {report} judged")
        return 1

    rows = []
    for name, content, source in CONTENTS:
        path = folder / name
        if not path.is_file():
            print(f"handoff: {path} is missing")
            return 1
        rows.append((name, f"{path.stat().st_size:,}", content, source.format(gds=gds, parasitics=parasitics)))

    chains = (folder / "plcr_scan_chains.txt").read_text()
    lengths = [int(count) for count in re.findall(r"^# chain \d+: .*?, (\d+) flops", chains, re.M)]
    if len(lengths) != 16:
        print(f"handoff: {len(lengths)} chains in plcr_scan_chains.txt, not 16")
        return 1

    widths = [max(len(row[column]) for row in rows + [("File", "Bytes", "Content", "Made by")]) for column in range(4)]
    def line(cells):
        return "  ".join(cell.ljust(width) if column != 1 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    text = []
    text.append("plcr hand-off views")
    text.append("=" * 19)
    text.append("Written by scripts/handoff_notes.py (make handoff). Every view comes from one routed database:")
    text.append("")
    text.append(f"    {odb}  sha256 {odb_digest[:16]}")
    text.append("")
    text.append(f"The sign-off run of {report} (verdict {verdict}) read this database.")
    if gds_signed:
        text.append("Its DRC and LVS read this GDS.")
    else:
        text.append(f"Its DRC and LVS read another GDS than {gds} (sha256 {gds_digest[:16]}).")
    text.append("")
    text.append("1. Files")
    text.append("")
    text.append("The folder holds the files below.")
    text.append("")
    text.append(line(("File", "Bytes", "Content", "Made by")))
    text.append(line(tuple("-" * width for width in widths)))
    text.extend(line(row) for row in rows)
    text.append("")
    text.append("2. Parasitics")
    text.append("")
    text.append(f"The SPEF files are the extraction that sign-off timed with, copied from {parasitics}.")
    text.append("ASAP7 has one set of extraction rules, so SS and FF hold the same wires. Every loaded net")
    text.append("of the database is annotated from them, which the model and constraint sessions check.")
    text.append("")
    text.append("3. Timing models")
    text.append("")
    text.append("Each model is written in an OpenROAD session of its own with one corner loaded, from the")
    text.append("SPEF of that corner and the resolved func constraints without their set_driving_cell and")
    text.append("set_timing_derate lines (work/plcr_func_model_CORNER.sdc). A driving cell on the clock port")
    text.append("would add its delay to every arc, and write_timing_model applies derates only after a timing")
    text.append("update, so the arcs are underated and match flat timing without derates. The top applies its")
    text.append("own derates to the model, and the specification's 10% on the typical-only SRAM views is then")
    text.append("carried at 5%. Arcs through an SRAM rest on its abstract view and are estimates.")
    text.append("")
    text.append("Inputs carry setup and hold arcs, and outputs clock-to-output arcs, against clk, or against")
    text.append("reg_clk on the register port. A scan input meets the first flop of its chain, so chains that")
    text.append("start in the register port are timed against reg_clk. rst_n and reg_rst_n carry a setup arc")
    text.append("from their 1 ns bound and no hold arc. test_mode, scan_en and bist_mode are held at 0 in func,")
    text.append("so they and scan_out have no arc. Times are in ps and capacitances in fF, the area is the")
    text.append("outline's, and VDD and VSS are pg_pin groups.")
    text.append("")
    text.append("4. Constraints")
    text.append("")
    text.append("The SDC files are the sign-off modes as OpenSTA resolved them (write_sdc), in ps and fF. They")
    text.append("need no procedure of the project. Port delays count from the clock pin of the register that")
    text.append("lies nearest the mean clock arrival at SS and at FF (-reference_pin), so they hold for this")
    text.append("database only. The input drivers and output loads are the specification's.")
    text.append("")
    text.append("5. Scan chains")
    text.append("")
    text.append(f"The order was traced on the database: 16 chains of {min(lengths)} to {max(lengths)} flops, "
                f"{sum(lengths)} in all.")
    (folder / "notes.txt").write_text("\n".join(text) + "\n")
    print(f"handoff: {folder / 'notes.txt'}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) >= 4 and sys.argv[1] == "signed":
        sys.exit(signed(sys.argv[2], sys.argv[3:]))
    if len(sys.argv) == 7 and sys.argv[1] == "notes":
        sys.exit(notes(*sys.argv[2:]))
    print("usage: handoff_notes.py signed REPORT FILE... | notes REPORT ODB GDS PARASITICS FOLDER")
    sys.exit(2)
