#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# stage, metrics file of the flow and the prefix of its keys
STAGES = [
    ("place", "3_5_place_dp.json", "detailedplace"),
    ("cts", "4_1_cts.json", "cts"),
    ("grt", "5_1_grt.json", "globalroute"),
    ("route", "5_2_route.json", "detailedroute"),
    ("final", "6_report.json", "finish"),
]


def metrics(path):
    # repeated keys keep their last value, which is the one after repair
    return json.loads(Path(path).read_text())


def figure(values, key, form="{:.3f}"):
    return form.format(values[key]) if key in values else "-"


def found(pattern, text):
    match = re.search(pattern, text, re.M)
    return match.group(1) if match else "-"


def banned(flow, stage):
    path = flow / f"{stage}_cells.rpt"
    if not path.exists():
        return "-", "-"
    text = path.read_text()
    return found(r"^cells (\d+)", text), found(r"^late_kit_banned (\d+)", text)


def main():
    parser = argparse.ArgumentParser(description="figures of each stage of a layout run")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    logs, reports, flow, synth = Path(args.logs), Path(args.reports), Path(args.flow), Path(args.synth)

    rows = [("stage", "setup_ws_ns", "setup_tns_ns", "hold_ws_ns", "overflow", "drc", "cell_area_um2", "cells", "banned")]

    synth_text = (synth / "results.rpt").read_text()
    count_text = (synth / "cell_count.rpt").read_text()
    rows.append(("synth", found(r"^worst slack (\S+)", synth_text), found(r"^total negative slack (\S+)", synth_text),
                 "-", "-", "-", found(r"^area (\S+)", synth_text), found(r"^cells (\d+)", count_text),
                 found(r"^late_kit_banned (\d+)", count_text)))

    overflow = "-"
    grt_report = flow / "grt.rpt"
    if grt_report.exists():
        overflow = re.search(r"overflow: (\d+)", grt_report.read_text()).group(1)

    for stage, name, prefix in STAGES:
        path = logs / name
        if not path.exists():
            continue
        values = {key.removeprefix(prefix + "__"): value for key, value in metrics(path).items()}
        cells, count = banned(flow, stage)
        rows.append((stage,
                     figure(values, "timing__setup__ws"), figure(values, "timing__setup__tns"),
                     figure(values, "timing__hold__ws"),
                     overflow if stage == "grt" else "-",
                     figure(values, "route__drc_errors", "{}"),
                     figure(values, "design__instance__area__stdcell", "{:.0f}"),
                     cells, count))

    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]

    # extracted timing of the hand-off views, one corner a session
    for corner in ("ss", "ff"):
        path = flow.parent / "views" / f"timing_{corner}.rpt"
        if path.exists():
            text = path.read_text()
            figures = re.findall(r"^(worst slack (?:max|min) \S+|tns (?:max|min) \S+)", text, re.M)
            lines.append(f"extracted {corner}: " + ", ".join(figures))
            paths = re.findall(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^Path Type: (max|min).*?^\s+(-?[\d.]+)\s+slack",
                               text, re.M | re.S)
            for kind, check in (("setup", "max"), ("hold", "min")):
                worst = min((path for path in paths if path[2] == check), key=lambda path: float(path[3]), default=None)
                if worst:
                    lines.append(f"  worst {kind} path at {corner}: {worst[0]} -> {worst[1]}, slack {worst[3]} ns")

    # key lines of the reports
    lines.append("")
    for name, pattern in (("3_detailed_place.rpt", r"^clk period_min.*"), ("4_cts_final.rpt", r"^clk period_min.*"),
                          ("5_global_route.rpt", r"^clk period_min.*"), ("6_finish.rpt", r"^clk period_min.*")):
        path = reports / name
        if path.exists():
            match = re.search(pattern, path.read_text(), re.M)
            if match:
                lines.append(f"{name}: {match.group(0).strip()}")
    for name in ("cts_clocks.rpt", "cts_slack.rpt", "final_clocks.rpt", "final_slack.rpt", "grt.rpt", "banned.rpt"):
        path = flow / name
        if path.exists():
            lines.append(f"{name}:")
            lines += ["  " + line for line in path.read_text().splitlines()]

    # earlier runs of this build folder, kept by hand
    history = flow / "run_history.txt"
    if history.exists():
        lines += ["", history.read_text().rstrip()]

    text = "\n".join(lines) + "\n"
    Path(args.output).write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
