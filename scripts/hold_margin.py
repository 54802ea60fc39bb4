#!/usr/bin/env python3
"""Estimate-to-extraction difference of hold slack, by endpoint class.

    hold_margin.py --estimate E.tsv --extracted X.tsv --run "run 16" [--near 60]

Both files come from scripts/hold_margin.tcl on the same netlist, the first
with the placement estimate that the flow's hold repair uses, the second
with the extraction that sign-off uses. For each class (endpoint pin kind,
and whether the worst path's launch and capture share a leaf net, a clock
gate, or neither), it prints the endpoints, those within --near ps of zero
in the estimate (the ones that the repair margin decides), and over those
the mean, the 99th percentile and the largest loss of slack from estimate
to extraction. A report, not a check: a missing or unreadable input stops it.
"""
import argparse
import csv
import statistics
import sys


def read(path):
    with open(path, newline="") as handle:
        rows = {row["endpoint"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        sys.exit(f"hold_margin: {path} holds no rows")
    return rows


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(fraction * (len(ordered) - 1))))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--near", type=float, default=60.0)
    args = parser.parse_args()

    estimate = read(args.estimate)
    extracted = read(args.extracted)
    common = sorted(set(estimate) & set(extracted))
    if not common:
        sys.exit("hold_margin: the two files share no endpoint")

    classes = {}
    for name in common:
        row = estimate[name]
        key = (row["kind"], row["link"])
        loss = float(row["slack"]) - float(extracted[name]["slack"])
        classes.setdefault(key, []).append((float(row["slack"]), float(extracted[name]["slack"]), loss))

    header = ["Endpoint", "Link", "Endpoints", f"near (<{args.near:.0f} ps)", "mean loss ps", "p99 loss ps",
              "max loss ps", "worst extracted ps"]
    rows = []
    for (kind, link), entries in sorted(classes.items()):
        near = [entry for entry in entries if entry[0] < args.near]
        losses = [entry[2] for entry in near]
        rows.append([kind, link, len(entries), len(near),
                     f"{statistics.mean(losses):.1f}" if losses else "-",
                     f"{percentile(losses, 0.99):.1f}" if losses else "-",
                     f"{max(losses):.1f}" if losses else "-",
                     f"{min(entry[1] for entry in entries):.1f}"])
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"Hold slack lost from the placement estimate to the extraction, {args.run}, by endpoint class")
    print(f"({len(common)} endpoints timed in both; {len(estimate)} and {len(extracted)} in each file).\n")
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
