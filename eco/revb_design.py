"""Write the design file of revision B's patched copy.

The copy holds the product's RTL, bench, model and cases under one folder, with the patches of
eco/revb applied. Its design file is the product's with every source path moved into the copy and
the bench runs of eco/revb/bench_runs.txt added.
"""

import argparse
import json
import os
import sys


def moved(path, copy):
    moved_path = os.path.join(copy, path)
    if not os.path.exists(moved_path):
        sys.exit(f"revb_design: {moved_path} is missing from the patched copy")
    return moved_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the product's design file")
    parser.add_argument("--copy", required=True, help="folder of the patched copy")
    parser.add_argument("--runs", required=True, help="bench runs to add, one plusargs entry a line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, args.copy) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.copy) for path in bench["files"]]
    bench["data"] = [moved(path, args.copy) for path in bench["data"]]
    design["model"] = moved(design["model"], args.copy)

    with open(args.runs) as handle:
        runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    for run in runs:
        if run in bench["plusargs"]:
            sys.exit(f"revb_design: bench run {run} is already in {args.design}")
        bench["plusargs"].append(run)
    if len(bench["plusargs"]) > 12:
        sys.exit(f"revb_design: {len(bench['plusargs'])} bench runs, at most 12 are allowed")

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
