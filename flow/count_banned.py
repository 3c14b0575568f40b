#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

VERILOG_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
DEF_INSTANCE = re.compile(r"^\s*-\s+(\S+)\s+(\w+)\b", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def count_instances(path):
    text = Path(path).read_text()
    if path.endswith(".def"):
        body = text[text.find("\nCOMPONENTS"):text.find("\nEND COMPONENTS")]
        return Counter(master for _, master in DEF_INSTANCE.findall(body))
    return Counter(master for master, _ in VERILOG_INSTANCE.findall(text) if master not in KEYWORDS)


def main():
    parser = argparse.ArgumentParser(description="instances, and those of cells that the late kit bans")
    parser.add_argument("netlist", help="Verilog netlist or DEF")
    parser.add_argument("--banned", default="flow/late_kit_banned.txt")
    parser.add_argument("-o", "--output", help="report file")
    args = parser.parse_args()

    banned = {line.split("#")[0].strip() for line in Path(args.banned).read_text().splitlines()} - {""}
    counts = count_instances(args.netlist)
    if not counts:
        sys.exit(f"{args.netlist}: no instance found")

    physical = sum(n for cell, n in counts.items() if re.search(r"__(tapvpwrvgnd|fill|decap)_", cell))
    macros = sum(n for cell, n in counts.items() if cell.startswith("sky130_sram_"))
    total = sum(counts.values())
    lines = [f"instances {total}",
             f"macros {macros}",
             f"taps_and_fill {physical}",
             f"cells {total - macros - physical}",
             f"late_kit_banned {sum(counts[cell] for cell in banned)}"]
    lines += [f"banned {cell} {counts[cell]}" for cell in sorted(banned) if counts[cell]]
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.output:
        Path(args.output).write_text(report)


if __name__ == "__main__":
    main()
