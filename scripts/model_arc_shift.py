#!/usr/bin/env python3
"""Copy a Liberty timing model with the tables of one arc moved by a fixed time, as a bad test input."""
import argparse
import re
import sys


def group_end(text, start):
    depth = 0
    i = text.index("{", start)
    while i < len(text):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return i + 1
        i += 1
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", required=True)
    parser.add_argument("--ns", type=float, required=True)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()
    with open(args.lib) as f:
        lib = f.read()
    m = re.search(r'pin\("%s"\)\s*\{' % re.escape(args.pin), lib)
    if not m:
        print("model_arc_shift: no pin %s in %s" % (args.pin, args.lib), file=sys.stderr)
        return 1
    pin_start, pin_end = m.start(), group_end(lib, m.start())
    pin = lib[pin_start:pin_end]
    for t in re.finditer(r"timing\s*\(\s*\)", pin):
        t_end = group_end(pin, t.start())
        timing = pin[t.start():t_end]
        if not re.search(r"timing_type\s*:\s*%s\s*;" % re.escape(args.type), timing):
            continue

        def shift(values):
            return re.sub(r"-?[0-9]+\.[0-9]+(?:e-?[0-9]+)?",
                          lambda n: "%.5f" % (float(n.group(0)) + args.ns), values.group(0))

        changed = re.sub(r"values\s*\([^)]*\)", shift, timing)
        if changed == timing:
            break
        pin = pin[:t.start()] + changed + pin[t_end:]
        with open(args.out, "w") as f:
            f.write(lib[:pin_start] + pin + lib[pin_end:])
        print("model_arc_shift: %s: %s of %s moved by %+.3f ns" % (args.out, args.type, args.pin, args.ns))
        return 0
    print("model_arc_shift: pin %s has no %s arc with tables" % (args.pin, args.type), file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
