"""Judge revision B's patch nets against their drivers' capacitance limits and the slew limit.

The input is the ECO's own report (net, kind, driver master, driver pin, capacitance in pF, worst
slew in ns), read at ss on placement estimates with the late kit's wire capacitance. Every line must
parse, every driver must have a limit in the Liberty file, and the report must not be empty.
"""

import argparse
import re
import sys


def output_limits(liberty_path):
    """max_capacitance of every output pin, by (cell, pin)."""
    limits = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(liberty_path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cell_depth = depth
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
                pin_depth = depth
            match = re.match(r'\s*max_capacitance\s*:\s*([0-9.eE+-]+)', line)
            if match and cell and pin:
                limits[(cell, pin)] = float(match.group(1))
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="patch_nets.rpt of the ECO's mapping step")
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty of the cells")
    parser.add_argument("--slew", type=float, required=True, help="slew limit in ns")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    limits = output_limits(args.liberty)
    lines = []
    misses = 0
    rows = 0
    with open(args.report) as handle:
        header = handle.readline().split()
        if header[:2] != ["net", "kind"]:
            sys.exit(f"revb_nets: {args.report} has no header")
        for number, line in enumerate(handle, 2):
            words = line.split()
            if not words:
                continue
            if len(words) != 6:
                sys.exit(f"revb_nets: {args.report} line {number} does not parse: {line.strip()}")
            net, kind, master, pin, capacitance, slew = words
            capacitance = float(capacitance)
            slew = float(slew)
            limit = limits.get((master, pin))
            if limit is None:
                sys.exit(f"revb_nets: no max_capacitance for {master}/{pin} in {args.liberty}")
            verdict = "ok"
            if capacitance > limit or slew > args.slew:
                verdict = "MISS"
                misses += 1
            rows += 1
            lines.append(f"{verdict:4} {net} {kind} {master}/{pin} capacitance {capacitance:.4f} of {limit:.4f} pF "
                         f"({100 * capacitance / limit:.0f}%) slew {slew:.3f} of {args.slew:.3f} ns")
    if rows == 0:
        sys.exit(f"revb_nets: {args.report} lists no net")
    lines.append(f"patch nets {rows} misses {misses}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
