#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from late_kit_banned import cells, input_pins, output_function  # noqa: E402


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    return bool(eval(expression, {}, values))


def inverting_families(text):
    """Four-input cells named as AND-OR or OR-AND inverters whose output is low with every input asserted."""
    families = {}
    for name, body in cells(text):
        short = name.split("__", 1)[1]
        family, _, drive = short.rpartition("_")
        if not (family[:1] in "ao" and family.endswith(("oi", "ai")) and drive.isdigit()):
            continue
        pins = input_pins(body)
        function = output_function(body)
        if len(pins) != 4 or not function:
            continue
        asserted = {pin: not pin.endswith("_N") for pin in pins}
        released = {pin: pin.endswith("_N") for pin in pins}
        if evaluate(function, asserted) or not evaluate(function, released):
            continue
        families.setdefault(family, []).append((int(drive), name))
    return {family: min(members)[1] for family, members in families.items()}


def main():
    parser = argparse.ArgumentParser(description="the late kit's list against the Liberty's AOI/OAI families")
    parser.add_argument("liberty")
    parser.add_argument("banned_list")
    args = parser.parse_args()

    expected = inverting_families(Path(args.liberty).read_text())
    listed = {}
    for line in Path(args.banned_list).read_text().splitlines():
        match = re.match(r"^(sky130_\S+)\s+#\s*(.*)$", line)
        if match:
            listed[match.group(1)] = match.group(2)
    if not expected:
        sys.exit("late-kit-list: no four-input AOI/OAI family found in the Liberty")

    misses = 0
    for family, smallest in sorted(expected.items()):
        if smallest in listed:
            print(f"ok   {family}: {smallest} is listed")
        else:
            print(f"MISS {family}: {smallest}, the smallest drive of a four-input AOI/OAI family, is not listed")
            misses += 1
    for name, reason in sorted(listed.items()):
        if "AOI/OAI" in reason and name not in expected.values():
            print(f"MISS {name} is listed as a four-input AOI/OAI but is not the smallest drive of such a family")
            misses += 1
    print(f"late-kit-list: {len(expected)} families, {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
