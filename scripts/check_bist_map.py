#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_bist_map.py  BIST_FAIL table of the interface against the RTL
# ----------------------------------------------------------------------
# Usage: scripts/check_bist_map.py [--doc FILE] [--rtl DIR | --patch FILE]

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KEY = "bist_map"
TITLE = "BIST_FAIL (0x009)"
SIZES = range(6, 11)
MACROS = re.compile(r"^(fakeram_\w+|fakeregfile_\w+)$")
INSTANCE = re.compile(r"^[ \t]*(\w+)\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\b\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
LOOP = re.compile(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*0\s*;\s*\1\s*<\s*(\w+)\s*;[^)]*\)\s*begin\s*:\s*(\w+)")
ARITHMETIC = re.compile(r"^[\w\s+\-*()]+$")

results = {"PASS": 0, "MISS": 0}


def say(verdict, text):
    if verdict in results:
        results[verdict] += 1
    print(f"{verdict:<4}  {KEY:<12} {text}", flush=True)


def finish():
    print(f"{KEY}: {results['PASS']} passed, {results['MISS']} failed")
    sys.exit(1 if results["MISS"] or not results["PASS"] else 0)


def value(expression, names):
    """Integer value of an index expression in NUM_BANKS and a loop index."""
    text = expression.replace("×", "*").replace("−", "-")
    if not ARITHMETIC.match(text):
        raise ValueError(f"unparsed expression '{expression}'")
    return int(eval(text, {"__builtins__": {}}, dict(names)))


# ----------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------
def source(rtl, module):
    path = rtl / f"{module}.sv"
    if not path.exists():
        raise ValueError(f"no file {path} for module {module}")
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def loop_spans(text):
    """(start, end, index, bound, label) of every generate for loop."""
    spans = []
    for match in LOOP.finditer(text):
        depth = 0
        begin = match.start() + match.group(0).rindex("begin")
        for token in re.finditer(r"\b(begin|end)\b", text[begin:]):
            depth += 1 if token.group(1) == "begin" else -1
            if depth == 0:
                spans.append((match.start(), begin + token.end(), match.group(1), match.group(2), match.group(3)))
                break
        else:
            raise ValueError(f"generate loop {match.group(3)} has no end")
    return spans


def instances(text, known):
    """(module, name, connections, loop) of each instance of a known module."""
    found = []
    spans = loop_spans(text)
    for match in INSTANCE.finditer(text):
        module = match.group(1)
        if module not in known and not MACROS.match(module):
            continue
        connections = {port: net for port, net in CONNECTION.findall(match.group(3))}
        loop = next((span for span in spans if span[0] < match.start() < span[1]), None)
        found.append((module, match.group(2), connections, loop))
    return found


def rtl_map(rtl, banks):
    """{bit: (macro instance, macro cell)} of BIST_FAIL as the RTL builds it."""
    known = {path.stem for path in rtl.glob("*.sv")}
    names = {"NUM_BANKS": banks}

    # register read: the fields of BIST_FAIL, last one at bit 0
    core = source(rtl, "plcr_reg_core")
    read = re.search(r"ADDR_BIST_FAIL\s*:\s*read_data\s*=\s*32'\(\{([^}]*)\}\)\s*;", core)
    if not read:
        raise ValueError("plcr_reg_core: no read of ADDR_BIST_FAIL as one concatenation")
    fields = [name.strip() for name in read.group(1).split(",")]
    offsets = {}
    offset = 0
    for field in reversed(fields):
        width = re.search(r"input\s+logic\s*\[([^:\]]+):0\]\s*" + re.escape(field) + r"\b", core)
        if not width:
            raise ValueError(f"plcr_reg_core: no input {field}")
        offsets[field] = offset
        offset += value(width.group(1), names) + 1

    # top: register core inputs to the direction instances
    top = source(rtl, "plcr")
    top_instances = instances(top, known)
    core_instance = [item for item in top_instances if item[0] == "plcr_reg_core"]
    if len(core_instance) != 1:
        raise ValueError(f"plcr: {len(core_instance)} instances of plcr_reg_core")
    nets = {core_instance[0][2].get(field): field for field in fields}
    bits = {}
    for module, name, connections, _ in top_instances:
        if "bist_fail" not in connections or connections["bist_fail"] not in nets:
            continue
        field = nets[connections["bist_fail"]]

        # direction: fail flag of each collar to a macro
        for child, child_name, child_connections, loop in instances(source(rtl, module), known):
            match = re.match(r"^bist_fail\s*\[(.+)\]$", child_connections.get("bist_fail", ""))
            if not match:
                continue
            macros = [item for item in instances(source(rtl, child), known) if MACROS.match(item[0])]
            if len(macros) != 1:
                raise ValueError(f"{child}: {len(macros)} macro instances behind one fail flag")
            indices = range(value(loop[3], names)) if loop else [None]
            for index in indices:
                local = dict(names)
                path = f"{name}."
                if loop:
                    local[loop[2]] = index
                    path += f"{loop[4]}[{index}]."
                path += f"{child_name}.{macros[0][1]}"
                bit = offsets[field] + value(match.group(1), local)
                if bit in bits:
                    raise ValueError(f"bit {bit} driven by {bits[bit][0]} and {path}")
                bits[bit] = (path, macros[0][0])
    return bits, offset


# ----------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------
def doc_table(doc):
    """Rows of the BIST_FAIL table as {column heading: cell text}."""
    lines = doc.read_text().splitlines()
    start = next((number for number, line in enumerate(lines) if line.strip() == f".. table:: {TITLE}"), None)
    if start is None:
        raise ValueError(f"{doc}: no table '{TITLE}'")
    borders = [number for number in range(start + 1, min(start + 80, len(lines)))
               if re.match(r"^\s*=+(\s+=+)+\s*$", lines[number])]
    if len(borders) < 3:
        raise ValueError(f"{doc}: table '{TITLE}' has no simple-table borders")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        return [line[begin:(spans[index + 1][0] if index + 1 < len(spans) else len(line))].strip()
                for index, (begin, _) in enumerate(spans)]

    headings = cells(lines[borders[0] + 1])
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        row = cells(line)
        if not row[0] and rows:
            for heading, text in zip(headings, row):
                rows[-1][heading] = f"{rows[-1][heading]} {text}".strip()
        else:
            rows.append(dict(zip(headings, row)))
    return headings, rows


def doc_map(headings, rows, banks):
    """{bit: (macro instance, macro cell)} as the table gives it."""
    needed = ["Bit", "Macro", "Instance", "Cell"]
    missing = [heading for heading in needed if heading not in headings]
    if missing:
        raise ValueError(f"table '{TITLE}' has no column {', '.join(missing)}")
    bits = {}
    for row in rows:
        instance = row["Instance"].strip("`")
        cell = row["Cell"].strip("`")
        expression = row["Bit"]
        if "[i]" in instance:
            if expression.replace(" ", "") == "i<NUM_BANKS":
                expression = "i"
            indices = range(banks)
        else:
            indices = [None]
        for index in indices:
            path = instance.replace("[i]", f"[{index}]") if index is not None else instance
            bit = value(expression, {"NUM_BANKS": banks, "i": index or 0})
            if bit in bits:
                raise ValueError(f"table gives bit {bit} to {bits[bit][0]} and {path}")
            bits[bit] = (path, cell)
    return bits


def column_problems(headings, rows, bits):
    """Bit numbers and directions that disagree with the row's instance."""
    heading = next((text for text in headings if re.match(r"^Bit, NB=\d+$", text)), None)
    if heading is None:
        return [f"table '{TITLE}' has no column 'Bit, NB=N'"]
    problems = []
    for row in rows:
        instance = row["Instance"].strip("`")
        direction = {"u_us": "upstream", "u_ds": "downstream"}.get(instance.split(".")[0])
        if direction is None or not row["Macro"].startswith(direction + " "):
            problems.append(f"{instance}: column 'Macro' reads '{row['Macro']}'")
        listed = [path for bit, (path, _) in bits.items()
                  if path == instance or re.fullmatch(re.escape(instance).replace(r"\[i\]", r"\[\d+\]"), path)]
        numbers = sorted(bit for bit, (path, _) in bits.items() if path in listed)
        text = f"{numbers[0]} to {numbers[-1]}" if len(numbers) > 1 else (str(numbers[0]) if numbers else "none")
        if row[heading] != text:
            problems.append(f"{instance}: column '{heading}' reads '{row[heading]}', the expression gives '{text}'")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", default=str(ROOT / "doc/interface.rst"), help="document with the BIST_FAIL table")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL first")
    arguments = parser.parse_args()
    doc = Path(arguments.doc)
    rtl = Path(arguments.rtl)
    print(f"NOTE  {KEY:<12} table '{TITLE}' of {doc}, RTL of {rtl}")

    with tempfile.TemporaryDirectory() as work:
        if arguments.patch:
            copy = Path(work) / "rtl"
            shutil.copytree(rtl, copy)
            result = subprocess.run(["patch", "-p2", "-d", str(copy), "-i", str(Path(arguments.patch).resolve())],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                say("MISS", f"patch {arguments.patch} does not apply: {result.stdout.strip()}")
                finish()
            print(f"NOTE  {KEY:<12} bad input {arguments.patch} applied to a copy of the RTL")
            rtl = copy
        try:
            headings, rows = doc_table(doc)
            planned = doc_map(headings, rows, int(re.search(r"NB=(\d+)", " ".join(headings)).group(1)))
            for problem in column_problems(headings, rows, planned):
                say("MISS", problem)
            for banks in SIZES:
                built, width = rtl_map(rtl, banks)
                listed = doc_map(headings, rows, banks)
                problems = []
                for bit in sorted(set(built) | set(listed)):
                    if built.get(bit) != listed.get(bit):
                        problems.append(f"bit {bit}: RTL {built.get(bit)}, table {listed.get(bit)}")
                if len(built) != width:
                    problems.append(f"RTL drives {len(built)} of its {width} BIST_FAIL bits")
                if problems:
                    say("MISS", f"NUM_BANKS {banks}: {'; '.join(problems[:4])}")
                else:
                    say("PASS", f"NUM_BANKS {banks}: all {width} fail bits name the same macro instance and cell")
        except (ValueError, AttributeError, KeyError, TypeError, OSError) as error:
            say("MISS", f"could not compare: {error}")
    finish()


if __name__ == "__main__":
    main()
