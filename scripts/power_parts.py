#!/usr/bin/env python3
"""Sign-off power of plcr split by part.

    power_parts.py build/signoff/full/power/instances.tsv --run "run 16"

Reads sign-off's power of each instance (the workload of the power check)
and prints a table: SRAM views, clock tree (tree buffers, dummy loads and
clock gates), flops, hold cells (the flow's hold repairs name them hold*)
and the other standard cells, with their count and their internal,
switching, leakage and total power in mW. A report, not a check: an
unreadable file or an unknown column layout stops it.
"""
import argparse
import csv
import re
import sys

PARTS = ["SRAM views", "Clock tree", "Flops", "Hold cells", "Other standard cells"]


def part_of(name, master):
    if re.match(r"fake(ram|regfile)", master):
        return "SRAM views"
    if re.match(r"(clkbuf_|delaybuf_|clkload)", name) or master.startswith("ICG"):
        return "Clock tree"
    if re.match(r"(SDF|DFF|DHL|DLL)", master):
        return "Flops"
    if name.startswith("hold"):
        return "Hold cells"
    return "Other standard cells"


def column(fields, *patterns):
    for pattern in patterns:
        for field in fields:
            if re.fullmatch(pattern, field, re.I):
                return field
    sys.exit(f"power_parts: no column like {patterns[0]} in {fields}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    with open(args.instances, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        fields = reader.fieldnames or []
        name_field = column(fields, r"instance", r"inst.*", r"name")
        master_field = column(fields, r"cell", r"master", r"ref.*", r"lib_cell")
        power_fields = {kind: column(fields, rf"{kind}(_power)?(_mw|_w)?", rf".*{kind}.*")
                        for kind in ("internal", "switching", "leakage", "total")}
        rows = list(reader)
    if not rows:
        sys.exit(f"power_parts: {args.instances} holds no instances")
    scale = 1e3 if power_fields["total"].lower().endswith("_w") else 1.0

    sums = {part: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0} for part in PARTS}
    for row in rows:
        part = part_of(row[name_field], row[master_field])
        sums[part]["count"] += 1
        for kind, field in power_fields.items():
            sums[part][kind] += float(row[field]) * scale

    header = ["Part", "Instances", "Internal mW", "Switching mW", "Leakage mW", "Total mW"]
    table = [[part, f"{sums[part]['count']:,}"] + [f"{sums[part][kind]:.3f}" for kind in ("internal", "switching", "leakage", "total")]
             for part in PARTS]
    cells = [part for part in PARTS if part != "SRAM views"]
    table.append(["Standard cells"] + [f"{sum(sums[part]['count'] for part in cells):,}"] +
                 [f"{sum(sums[part][kind] for part in cells):.3f}" for kind in ("internal", "switching", "leakage", "total")])
    table.append(["All"] + [f"{sum(sums[part]['count'] for part in PARTS):,}"] +
                 [f"{sum(sums[part][kind] for part in PARTS):.3f}" for kind in ("internal", "switching", "leakage", "total")])
    widths = [max(len(row[index]) for row in [header] + table) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"Sign-off power of {args.run} by part, from {args.instances}.\n")
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
