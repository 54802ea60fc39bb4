#!/usr/bin/env python3
"""Class the hold cells of a run by the endpoint that they serve.

Reads the rows that scripts/hold_cells.tcl wrote for the final database in
func and in shift mode, and the name lists of the stage databases, and
prints reStructuredText tables: hold cells by class (count, area, the flow
step that added them, and the mean figures of the worst hold path through
them), and by what each cell drives directly.

    hold_cells.py --func F.tsv --shift S.tsv \\
        --stage cts=4_1_cts.tsv --stage shift=4_cts.tsv --stage grt=5_1_grt.tsv \\
        --run "run 16" [--margin cts=30 ...]

A stage list names the hold cells of the database after that step; a cell
belongs to the first step whose list holds it. A report, not a check: a
missing or unreadable input stops it.
"""
import argparse
import csv
import statistics
import sys

CLASSES = [
    ("si", "Scan link, SI pins only"),
    ("shared", "Scan link, SI and functional loads"),
    ("head", "Chain head (scan_in to the first SI)"),
    ("reg", "Register to register (D or logic)"),
    ("sram", "SRAM input pins"),
    ("port", "Input ports to registers"),
    ("untimed", "No timed hold path"),
]


def read_rows(path, empty=False):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if "name" not in (reader.fieldnames or []):
            sys.exit(f"hold_cells: {path} has no header")
        rows = list(reader)
    if not rows and not empty:
        sys.exit(f"hold_cells: {path} holds no rows")
    return {row["name"]: row for row in rows}


def kinds(field):
    found = {}
    for item in filter(None, field.split(",")):
        kind, count = item.rsplit(":", 1)
        found[kind] = int(count)
    return found


def number(value):
    return float(value) if value not in ("", None) else None


def classify(func, shift):
    reach = kinds(func["reaches"])
    has_si = reach.get("SI", 0) > 0
    others = {kind for kind in reach if kind != "SI"}
    shift_start = shift["start"] if shift else ""
    if has_si and shift_start.startswith("scan_in["):
        return "head", shift
    if has_si and others:
        return "shared", shift
    if has_si:
        return "si", shift
    if reach.get("sram") and len(reach) == 1:
        return "sram", func
    path = func if func["end"] else shift
    if not path or not path["end"]:
        return "untimed", None
    start = path["start"]
    if "/" not in start:
        return "port", path
    return "reg", path


def mean(values):
    values = [value for value in values if value is not None]
    return f"{statistics.mean(values):.1f}" if values else "-"


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--stage", action="append", default=[], help="step=list.tsv, in flow order")
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    func = read_rows(args.func)
    shift = read_rows(args.shift)
    if set(func) != set(shift):
        sys.exit("hold_cells: the func and shift rows name different cells")
    steps = []
    for entry in args.stage:
        step, path = entry.split("=", 1)
        steps.append((step, set(read_rows(path, empty=True))))

    counts = {key: [] for key, _ in CLASSES}
    for name, row in func.items():
        key, path = classify(row, shift[name])
        step = next((step for step, names in steps if name in names), "later")
        counts[key].append((row, path, step))

    total = len(func)
    area = sum(float(row["area"]) for row in func.values())
    step_names = [step for step, _ in steps] + ["later"]
    header = ["Class", "Cells", "Area um2"] + [f"by {step}" for step in step_names] + \
             ["on QN", "capture-launch ps", "clock-to-Q ps", "lib hold ps", "hold cells ps", "worst slack ps"]
    rows = []
    for key, title in CLASSES:
        entries = counts[key]
        if not entries:
            continue
        paths = [path for _, path, _ in entries if path]
        launch = [(number(path["capture_clock"]), number(path["launch_clock"])) for path in paths]
        skew = [capture - start for capture, start in launch if capture is not None and start is not None]
        slacks = [number(path["slack"]) for path in paths if number(path["slack"]) is not None]
        rows.append([title, len(entries), f"{sum(float(row['area']) for row, _, _ in entries):.1f}"] +
                    [sum(1 for _, _, step in entries if step == name) for name in step_names] +
                    [sum(1 for row, _, _ in entries if row["input_from"] == "flop"),
                     mean(skew),
                     mean([number(path["clock_to_q"]) for path in paths]),
                     mean([number(path["library_hold"]) for path in paths]),
                     mean([number(path["hold_delay"]) for path in paths]),
                     f"{min(slacks):.1f}" if slacks else "-"])
    rows.append(["All", total, f"{area:.1f}"] +
                [sum(1 for entries in counts.values() for _, _, step in entries if step == name) for name in step_names] +
                [sum(1 for row in func.values() if row["input_from"] == "flop"), "", "", "", "", ""])
    print(f"Hold cells of {args.run} by the endpoint that they serve ({total} cells, {area:.1f} um2).")
    print("Path figures are means over the worst hold path through each cell: shift mode for")
    print("scan links and chain heads, func mode for the rest.\n")
    print(table(header, rows))

    direct = {}
    for row in func.values():
        loads = kinds(row["drives"])
        if "hold" in loads:
            label = "another hold cell"
        elif loads.get("SI") and len(loads) > 1:
            label = "an SI pin and other loads"
        elif loads.get("SI"):
            label = "SI pins only"
        elif loads.get("D") and len(loads) == 1:
            label = "D pins only"
        elif loads.get("sram") and len(loads) == 1:
            label = "SRAM pins only"
        else:
            label = "other logic"
        direct[label] = direct.get(label, 0) + 1
    print(f"\nHold cells of {args.run} by what each drives directly.\n")
    print(table(["Drives", "Cells"], [[label, count] for label, count in sorted(direct.items(), key=lambda item: -item[1])]))

    shared = []
    for name, row in sorted(func.items()):
        loads = kinds(row["drives"])
        if loads.get("SI") and len(loads) > 1:
            step = next((step for step, names in steps if name in names), "later")
            path = shift[name] if shift[name]["end"] else row
            shared.append([name, row["drives"], step, path["start"], path["end"], path["slack"]])
    print(f"\nHold cells of {args.run} whose output net feeds an SI pin and other loads: {len(shared)}.")
    if shared:
        print()
        print(table(["Cell", "Drives", "Step", "Worst hold path from", "to", "slack ps"], shared))


if __name__ == "__main__":
    main()
