"""Hold revision B's sign-off figures to the ECO's and to its own setup floor.

Reads the sign-off reports of the eco and revb levels and the ECO's own report of the paths through
the patch. A missing report, figure or line fails.
"""

import argparse
import json
import re
import sys

FIGURE = "setup_slack_func_ss_100C_1v60_ns"


def figure(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        sys.exit(f"revb_compare: {error}")
    value = report.get("figures", {}).get(FIGURE)
    if value is None:
        sys.exit(f"revb_compare: {path} has no figure {FIGURE}")
    return report.get("verdict"), value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="report.json of the eco level")
    parser.add_argument("--revb", required=True, help="report.json of the revb level")
    parser.add_argument("--paths", required=True, help="patch_paths.rpt of the ECO")
    parser.add_argument("--within", type=float, default=0.05, help="ns that revb may lose against eco")
    parser.add_argument("--floor", type=float, default=1.0, help="ns of setup on every path through the patch")
    args = parser.parse_args()

    _, eco = figure(args.eco)
    _, revb = figure(args.revb)
    worst = None
    with open(args.paths) as handle:
        for line in handle:
            match = re.match(r"^worst (-?[0-9.]+)$", line.strip())
            if match:
                worst = float(match.group(1))
    if worst is None:
        sys.exit(f"revb_compare: {args.paths} has no line 'worst'")

    misses = 0
    lost = eco - revb
    verdict = "ok" if lost <= args.within else "MISS"
    misses += verdict != "ok"
    print(f"{verdict:4} setup at ss in func: revb {revb:.3f} ns, eco {eco:.3f} ns, "
          f"{1000 * lost:.0f} ps lost of {1000 * args.within:.0f}")
    verdict = "ok" if worst >= args.floor else "MISS"
    misses += verdict != "ok"
    print(f"{verdict:4} paths through the patch: worst {worst:.3f} ns of at least {args.floor:.3f}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
