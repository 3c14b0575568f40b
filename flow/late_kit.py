#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from late_kit_banned import banned_cells

# wire capacitance of the late kit release over the installed one
RAISES = {"met1": 1.12, "met2": 1.12, "met3": 1.08, "met4": 1.08}

# layer numbers of the extraction rules, from li1 up
RULES_LAYERS = {1: "li1", 2: "met1", 3: "met2", 4: "met3", 5: "met4", 6: "met5"}

LAYER_RC = re.compile(r"^(\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+)(\S+)(.*)$")


def raise_layer_rc(text):
    lines = []
    before = {}
    after = {}
    for line in text.splitlines(keepends=True):
        match = LAYER_RC.match(line)
        if match and match.group(2) in RAISES:
            layer = match.group(2)
            before[layer] = float(match.group(3))
            after[layer] = before[layer] * RAISES[layer]
            line = f"{match.group(1)}{after[layer]:.6e}{match.group(4)}\n"
        lines.append(line)
    return "".join(lines), before, after


# Every table of a metal's wire, but for its resistance tables, holds rows of distance, coupling
# capacitance, fringe capacitance and resistance. The two capacitances are raised.
def raise_rules(text):
    lines = []
    layer = None
    resistance_table = False
    over_ground = False
    raised = {name: 0 for name in RAISES}
    isolated = {}
    for line in text.splitlines(keepends=True):
        header = re.match(r"^Metal\s+(\d+)\s+(\S+)", line)
        if header:
            layer = RULES_LAYERS.get(int(header.group(1)))
            resistance_table = header.group(2) == "RESOVER"
            over_ground = line.split()[2:] == ["OVER", "0"]
        fields = line.split()
        if layer in RAISES and not resistance_table and len(fields) == 4 and re.match(r"^[\d.]", fields[0]):
            values = [float(field) for field in fields]
            if over_ground and values[1] == 0.0:
                isolated.setdefault(layer, values[2])
            values[1] *= RAISES[layer]
            values[2] *= RAISES[layer]
            line = " ".join([fields[0], f"{values[1]:g}", f"{values[2]:g}", fields[3]]) + "\n"
            raised[layer] += 1
        lines.append(line)
    return "".join(lines), raised, isolated


def check_ratio(layer, before, after, where):
    ratio = after / before
    if abs(ratio - RAISES[layer]) > 1e-4:
        sys.exit(f"{where}: {layer} raised by {ratio:.5f}, not {RAISES[layer]}")
    return ratio


def main():
    parser = argparse.ArgumentParser(description="the late kit release, derived from the installed kit")
    parser.add_argument("--layer-rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--rules", nargs="+", required=True, help="extraction rules of the kit")
    parser.add_argument("--liberty", required=True, help="typical Liberty of the cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # layer RC of the flow
    text, before, after = raise_layer_rc(Path(args.layer_rc).read_text())
    missing = sorted(set(RAISES) - set(before))
    if missing:
        sys.exit(f"{args.layer_rc}: no capacitance of {' '.join(missing)}")
    (out / "setRC.tcl").write_text(text)
    _, written, _ = raise_layer_rc((out / "setRC.tcl").read_text())
    print(f"{out / 'setRC.tcl'}: wire capacitance in pF/um")
    for layer in RAISES:
        ratio = check_ratio(layer, before[layer], written[layer], "setRC.tcl")
        print(f"  {layer}  {before[layer]:.4e} -> {written[layer]:.4e}  x{ratio:.3f}")

    # extraction rules
    for rules in args.rules:
        source = Path(rules)
        text, raised, isolated = raise_rules(source.read_text())
        missing = sorted(layer for layer, count in raised.items() if count == 0)
        if missing:
            sys.exit(f"{rules}: no capacitance table of {' '.join(missing)}")
        (out / source.name).write_text(text)
        _, _, written = raise_rules((out / source.name).read_text())
        print(f"{out / source.name}: lone wire over the substrate, in pF/um")
        for layer in RAISES:
            ratio = check_ratio(layer, isolated[layer], written[layer], source.name)
            print(f"  {layer}  {isolated[layer]:.4e} -> {written[layer]:.4e}  x{ratio:.3f}  ({raised[layer]} rows raised)")

    # cells that the release bans
    banned, shortest = banned_cells(Path(args.liberty).read_text())
    lines = [f"{name}  # {reason}" for name, reason in sorted(banned.items())]
    (out / "banned.txt").write_text("\n".join(lines) + "\n")
    print(f"{out / 'banned.txt'}: {len(banned)} cells, shortest delay cell {shortest}")


if __name__ == "__main__":
    main()
