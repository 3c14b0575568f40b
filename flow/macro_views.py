#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GATE_AREA = 0.06


# The address and mask pins carry a 0.04 ns max_transition that no cell meets. Without it they fall
# back to the library's default limit, and the constraints hold them to the design's limit.
def strip_pin_slew_limits(text):
    kept = []
    removed = 0
    depth = 0
    for line in text.splitlines(keepends=True):
        if depth > 1 and re.match(r"\s*max_transition\s*:", line):
            removed += 1
        else:
            kept.append(line)
        depth += line.count("{") - line.count("}")
    return "".join(kept), removed


# The LEF states no gate area, so the antenna checker and repair would not see the nets that end at
# the macro. Every input pin gets one.
def add_gate_area(text):
    out = []
    added = 0
    for line in text.splitlines(keepends=True):
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            added += 1
    result = "".join(out)
    result = re.sub(r"^VERSION\s+5\.\d+\s*;", "VERSION 5.8 ;", result, count=1, flags=re.M)
    result = re.sub(r"^NAMESCASESENSITIVE\s+ON\s*;\n", "", result, count=1, flags=re.M)
    return result, added


def main():
    parser = argparse.ArgumentParser(description="run-time copies of the SRAM views")
    parser.add_argument("--lib", help="Liberty of the macro")
    parser.add_argument("--lef", help="LEF of the macro")
    parser.add_argument("--corner", help="suffix of the library name, one for each corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    if args.lib:
        text, count = strip_pin_slew_limits(Path(args.lib).read_text())
        if count == 0:
            sys.exit(f"{args.lib}: no pin max_transition found")
        if args.corner:
            text = re.sub(r"^library\s*\(\s*(\w+)\s*\)", rf"library (\1_{args.corner})", text, count=1, flags=re.M)
        out.write_text(text)
        print(f"{out}: {count} pin slew limits removed")
    elif args.lef:
        text, count = add_gate_area(Path(args.lef).read_text())
        if count == 0:
            sys.exit(f"{args.lef}: no input pin found")
        out.write_text(text)
        print(f"{out}: gate area on {count} input pins")
    else:
        sys.exit("give --lib or --lef")


if __name__ == "__main__":
    main()
