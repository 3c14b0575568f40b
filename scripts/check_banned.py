#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STAGES = ["synth", "floorplan", "place", "cts", "route", "final"]
LINE = re.compile(r"^(\w+)\s+(\d+) cells\s+(\d+) banned$")


def main():
    parser = argparse.ArgumentParser(description="instances of cells that the late kit bans, stage by stage")
    parser.add_argument("report", help="per-stage report of the layout flow")
    args = parser.parse_args()

    counts = {}
    try:
        lines = Path(args.report).read_text().splitlines()
    except OSError as error:
        print(f"MISS  {error}")
        return 1
    for line in lines:
        match = LINE.match(line.strip())
        if not match or match.group(1) not in STAGES or match.group(1) in counts:
            print(f"MISS  unparsed line: {line}")
            return 1
        counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    missing = [stage for stage in STAGES if stage not in counts]
    if missing:
        print(f"MISS  no count for {', '.join(missing)}")
        return 1

    # no layout stage may bring a banned cell that synthesis did not place, nor add one to the stage before
    misses = 0
    synthesized = counts["synth"][1]
    previous = synthesized
    print(f"{'stage':10} {'cells':>7} {'banned':>7}")
    print(f"{'synth':10} {counts['synth'][0]:7d} {synthesized:7d}")
    for stage in STAGES[1:]:
        cells, banned = counts[stage]
        notes = []
        if banned > synthesized:
            notes.append(f"{banned - synthesized} above synthesis")
        if banned > previous:
            notes.append(f"{banned - previous} added by {stage}")
        print(f"{stage:10} {cells:7d} {banned:7d}  {'MISS  ' + ', '.join(notes) if notes else 'ok'}")
        misses += bool(notes)
        previous = banned
    if misses:
        print(f"banned cells: {misses} layout stages miss")
        return 1
    print(f"banned cells: no layout stage adds any, {counts['final'][1]} left from synthesis for the ECO")
    return 0


if __name__ == "__main__":
    sys.exit(main())
