#!/usr/bin/env python3
"""Compare a hand-off timing model with the flat timing of the same database, port by port.

Differences are model minus flat, so a positive one means that the model promises more slack than
the flat timing has. The model's clock tree paths are read from its Liberty at the slew that its
clock pin sees, with the constraints' derates.
"""
import argparse
import bisect
import re
import sys
import tomllib

BOUND_PS = 20.0
CLOCK_PORTS = ("clk", "reg_clk")
GROUPS = ("sample", "handoff", "register", "resets", "scan", "insertion")


def port_group(port):
    base = port.split("[")[0]
    if base in ("rst_n", "reg_rst_n"):
        return "resets"
    if base.startswith("sample_"):
        return "sample"
    if base.startswith("handoff_"):
        return "handoff"
    if base.startswith("reg_"):
        return "register"
    if base.startswith("scan_"):
        return "scan"
    raise ValueError("port %s belongs to no group" % port)


def read_table(path):
    """arcs {(port, clock, check, edge): slack}, insertion {(clock, min|max): (time, pin)},
    clock_pin {(clock, min|max): (arrival, slew, pin)}, sinks {clock: count}"""
    arcs, insertion, clock_pin, sinks = {}, {}, {}, {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            t = line.split()
            try:
                if t[0] == "arc" and len(t) == 6:
                    arcs[(t[1], t[2], t[3], t[4])] = float(t[5])
                elif t[0] == "insertion" and len(t) == 5:
                    insertion[(t[1], t[2])] = (float(t[3]), t[4])
                elif t[0] == "clock_pin" and len(t) == 6:
                    clock_pin[(t[1], t[3])] = (float(t[4]), float(t[5]), t[2])
                elif t[0] == "sinks" and len(t) == 3:
                    sinks[t[1]] = int(t[2])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise ValueError("%s:%d: unread line: %s" % (path, number, line.rstrip()))
    return arcs, insertion, clock_pin, sinks


def group_body(text, start):
    depth = 0
    i = text.index("{", start)
    begin = i
    while i < len(text):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return text[begin + 1:i]
        i += 1
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(x) for x in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def clock_tree_paths(lib_path, pin):
    """{min|max: (index, values)} of the pin's clock tree paths, rise edge"""
    with open(lib_path) as f:
        lib = f.read()
    templates = {}
    for m in re.finditer(r"lu_table_template\((\w+)\)", lib):
        body = group_body(lib, m.start())
        index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
        templates[m.group(1)] = numbers(index.group(1)) if index else None
    m = re.search(r'pin\("%s"\)\s*\{' % re.escape(pin), lib)
    if not m:
        raise ValueError("%s: no pin %s" % (lib_path, pin))
    body = group_body(lib, m.start())
    paths = {}
    for t in re.finditer(r"timing\s*\(\s*\)", body):
        timing = group_body(body, t.start())
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        rise = re.search(r"cell_rise\((\w+)\)", timing)
        if not rise:
            raise ValueError("%s: %s of %s has no cell_rise" % (lib_path, kind.group(1), pin))
        table = group_body(timing, rise.start())
        values = numbers(re.search(r"values\s*\(([^)]*)\)", table).group(1))
        if rise.group(1) == "scalar":
            index = [0.0]
        else:
            index = templates.get(rise.group(1))
        if not index or len(index) != len(values):
            raise ValueError("%s: clock tree path of %s: template %s does not fit its values" % (lib_path, pin, rise.group(1)))
        paths[kind.group(1).split("_")[0]] = (index, values)
    return paths


def lookup(index, values, x):
    if len(index) == 1:
        return values[0]
    i = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[i], index[i + 1]
    return values[i] + (values[i + 1] - values[i]) * (x - x0) / (x1 - x0)


def derates(sdc_path):
    """the global early and late derates of the constraints"""
    early, late = 1.0, 1.0
    with open(sdc_path) as f:
        for line in f:
            m = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", line)
            if m:
                if m.group(1) == "early":
                    early = float(m.group(2))
                else:
                    late = float(m.group(2))
    return early, late


def read_allowances(path):
    if not path:
        return []
    with open(path, "rb") as f:
        data = tomllib.load(f)
    allowances = data.get("allow", [])
    for a in allowances:
        for key in ("group", "checks", "min_ps", "max_ps", "reason"):
            if key not in a:
                raise ValueError("%s: an allowance lacks %s" % (path, key))
        if a["group"] not in GROUPS:
            raise ValueError("%s: unknown group %s" % (path, a["group"]))
    return allowances


def bounds_for(allowances, group, check, label):
    """the range that a difference may take, in ps, and the allowance's reason"""
    for a in allowances:
        if a["group"] == group and check in a["checks"] and re.search(a.get("levels", "."), label):
            return (a["min_ps"], a["max_ps"]), a["reason"]
    return (-BOUND_PS, BOUND_PS), None


def one_side_allowed(allowances, group, side, label):
    for a in allowances:
        if a["group"] == group and ("only_" + side) in a["checks"] and re.search(a.get("levels", "."), label):
            return a["reason"]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--allow")
    parser.add_argument("--label", required=True)
    parser.add_argument("--expect", nargs="*", default=[],
                        help="groups that must have arcs on both sides in this mode")
    parser.add_argument("-o", "--out")
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        flat_arcs, flat_insertion, _, flat_sinks = read_table(args.flat)
        model_arcs, _, clock_pin, _ = read_table(args.model)
        allowances = read_allowances(args.allow)
        early, late = derates(args.sdc)
        if not flat_arcs or not model_arcs:
            raise ValueError("no arcs in %s" % (args.flat if not flat_arcs else args.model))
        # model insertion: arrival at the clock pin plus the clock tree path at its slew, with the
        # derates that the constraints give every delay
        model_insertion = {}
        for clock in sorted({c for c, _ in clock_pin}):
            pin = clock_pin[(clock, "max")][2]
            paths = clock_tree_paths(args.lib, pin)
            for bound, derate in (("min", early), ("max", late)):
                if bound not in paths:
                    raise ValueError("%s: pin %s carries no %s_clock_tree_path" % (args.lib, pin, bound))
                arrival, slew, _ = clock_pin[(clock, bound)]
                model_insertion[(clock, bound)] = arrival + derate * lookup(*paths[bound], slew)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as e:
        print("views-compare %s: FAIL: %s" % (args.label, e))
        return 1

    # arcs by group and check
    worst = {}
    for key in sorted(set(flat_arcs) | set(model_arcs)):
        port, clock, check, edge = key
        try:
            group = port_group(port)
        except ValueError as e:
            failures.append(str(e))
            continue
        if key not in model_arcs or key not in flat_arcs:
            side = "flat" if key in flat_arcs else "model"
            reason = one_side_allowed(allowances, group, side, args.label)
            text = "%s %s %s %s: only in the %s timing (%.4f)" % (port, clock, check, edge, side,
                                                                  (flat_arcs if side == "flat" else model_arcs)[key])
            if reason:
                lines.append("allowed  " + text + " -- " + reason)
            else:
                failures.append(text)
            continue
        entry = ((model_arcs[key] - flat_arcs[key]) * 1000.0, key, flat_arcs[key], model_arcs[key])
        slot = (group, check)
        if slot not in worst:
            worst[slot] = [entry, entry]
        elif entry[0] < worst[slot][0][0]:
            worst[slot][0] = entry
        elif entry[0] > worst[slot][1][0]:
            worst[slot][1] = entry
    for clock, bound in sorted(model_insertion):
        if (clock, bound) not in flat_insertion:
            failures.append("insertion %s %s: no port registers in the flat timing" % (clock, bound))
            continue
        entry = ((model_insertion[(clock, bound)] - flat_insertion[(clock, bound)][0]) * 1000.0,
                 (flat_insertion[(clock, bound)][1], clock, bound, "rise"),
                 flat_insertion[(clock, bound)][0], model_insertion[(clock, bound)])
        worst[("insertion", "%s_%s" % (clock, bound))] = [entry, entry]

    lines.append("views-compare %s: model minus flat, largest difference of each port group and check (ps)" % args.label)
    lines.append("%-10s %-14s %9s %11s  %-9s %s" % ("group", "check", "diff", "range", "status", "worst arc (flat / model ns)"))
    for (group, check) in sorted(worst, key=lambda s: (GROUPS.index(s[0]), s[1])):
        lowest, highest = worst[(group, check)]
        diff, key, flat, model = lowest if abs(lowest[0]) > abs(highest[0]) else highest
        (low, high), reason = bounds_for(allowances, group, check, args.label)
        status = "ok"
        for extreme in ((lowest,) if lowest is highest else (lowest, highest)):
            if not low <= extreme[0] <= high:
                status = "MISS"
                diff, key, flat, model = extreme
                failures.append("%s %s: %.1f ps at %s, outside %.0f to %.0f ps" % (
                    group, check, extreme[0], " ".join(extreme[1]), low, high))
        if status == "ok" and reason and (abs(lowest[0]) > BOUND_PS or abs(highest[0]) > BOUND_PS):
            status = "allowed"
        lines.append("%-10s %-14s %9.1f %5.0f..%-4.0f  %-9s %s %s %s %s (%.4f / %.4f)" % (
            group, check, diff, low, high, status, key[0], key[1], key[2], key[3], flat, model))
    for group in GROUPS:
        if not any(g == group for g, _ in worst):
            if group in args.expect:
                failures.append("%s: no arcs compared, though this mode times the group" % group)
                lines.append("%-10s %-14s %9s %11s  %-9s %s" % (group, "-", "-", "-", "MISS", "no arcs compared"))
            else:
                lines.append("%-10s %-14s %9s %11s  %-9s %s" % (group, "-", "-", "-", "no arcs", "neither side times this group in this mode"))
    for clock, count in sorted(flat_sinks.items()):
        lines.append("port registers of %s in the flat timing: %d" % (clock, count))
    lines.append("derates applied to the model's clock tree paths: early %.3f, late %.3f" % (early, late))
    for f in failures:
        lines.append("MISS  " + f)
    lines.append("views-compare %s: %s" % (args.label, "FAIL, %d misses" % len(failures) if failures else "pass"))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as f:
            f.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
