#!/usr/bin/env python3
"""Power of a layout stage by class, by unit, of the clock network and at the SRAM clock pins."""

import argparse
import collections
import re
import sys

REPAIR_PREFIXES = ("rebuffer", "load_slew", "max_cap", "max_length", "split", "wire", "input", "output")
SPECIAL_ROWS = ("clock tree", "hold buffers", "repair buffers", "scan port gates", "antenna diodes", "unattributed")


class ReportError(Exception):
    pass


def read_instances(path):
    header = {}
    cells = {}
    columns = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                header.setdefault(key, []).append(value)
                continue
            fields = line.split("\t")
            if columns is None:
                columns = fields
                continue
            if len(fields) != len(columns):
                raise ReportError(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
            row = dict(zip(columns, fields))
            try:
                power = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")]
            except ValueError:
                raise ReportError(f"{path}:{number}: power is not a number: {line[:120]}")
            cells[row["name"]] = {
                "master": row["master"],
                "kind": row["kind"],
                "internal": power[0] * 1e3,
                "switching": power[1] * 1e3,
                "leakage": power[2] * 1e3,
                "inputs": row["inputs"].split(),
                "outputs": row["outputs"].split(),
            }
    if not cells:
        raise ReportError(f"{path}: no instances")
    return header, cells


def total(cell):
    return cell["internal"] + cell["switching"] + cell["leakage"]


def plain(name):
    return name.replace("\\", "")


def split_path(name):
    return plain(name).split(".")


def unit_of(name):
    levels = split_path(name)
    if len(levels) < 2:
        return None
    if levels[0].startswith("g_") and len(levels) > 2:
        return ".".join(levels[:2])
    return levels[0]


def special_row(name, cell):
    if cell["kind"] == "clock_tree":
        return "clock tree"
    if cell["kind"] == "diode":
        return "antenna diodes"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if re.match(r"(%s)\d+$" % "|".join(REPAIR_PREFIXES), name):
        return "repair buffers"
    if re.match(r"scan_(in|out)_gate_\d+$", name):
        return "scan port gates"
    return None


def attribute(cells):
    """Unit of every cell: by its name, else by the registers that its output reaches."""
    units = {}
    passing = set()
    rows = {}
    for name, cell in cells.items():
        unit = unit_of(name)
        if unit:
            units[name] = unit
            continue
        row = special_row(name, cell)
        if row:
            rows[name] = row
            if row != "clock tree" and row != "antenna diodes":
                passing.add(name)
        else:
            passing.add(name)

    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["kind"] in ("diode", "clock_tree"):
            continue
        for net in cell["inputs"]:
            loads[net].append(name)
        for net in cell["outputs"]:
            drivers[net].append(name)

    def reach(start, neighbours):
        memo = {}
        for first in start:
            if first in memo:
                continue
            stack = [(first, iter(neighbours(first)))]
            memo[first] = None
            while stack:
                name, pending = stack[-1]
                advanced = False
                for other in pending:
                    if other in units or other not in passing or other in memo:
                        continue
                    memo[other] = None
                    stack.append((other, iter(neighbours(other))))
                    advanced = True
                    break
                if advanced:
                    continue
                stack.pop()
                found = collections.Counter()
                for other in neighbours(name):
                    if other in units:
                        found[units[other]] += 1
                    elif memo.get(other):
                        found.update(memo[other])
                memo[name] = found
        return memo

    def fanout(name):
        return [load for net in cells[name]["outputs"] for load in loads[net]]

    def fanin(name):
        return [driver for net in cells[name]["inputs"] for driver in drivers[net]]

    forward = reach(sorted(passing), fanout)
    backward = None
    served = {}
    methods = collections.Counter()
    for name in sorted(passing):
        found = forward[name]
        method = "forward"
        if not found:
            if backward is None:
                backward = reach([other for other in sorted(passing) if not forward[other]], fanin)
            found = backward[name]
            method = "backward"
        best = max(sorted(found), key=lambda unit: found[unit]) if found else None
        if name in rows:
            served[name] = best or "unattributed"
        elif best:
            units[name] = best
            methods[method] += 1
        else:
            rows[name] = "unattributed"
            methods["none"] += 1
    return units, rows, served, methods


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def clock_energy(liberty_paths):
    """Energy in pJ of one edge at clk0 and clk1 of each SRAM master, from its Liberty."""
    energies = {}
    for path in liberty_paths:
        text = open(path).read()
        library = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
        if not library:
            raise ReportError(f"{path}: no cell")
        voltage = re.search(r'voltage_unit\s*:\s*"1(m?)V"', text)
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
        if not voltage or not capacitance or capacitance.group(1).lower() not in ("pf", "ff"):
            raise ReportError(f"{path}: units of internal power not found")
        scale = (1e-3 if voltage.group(1) else 1.0) * (1.0 if capacitance.group(1).lower() == "pf" else 1e-3)
        for pin in ("clk0", "clk1"):
            block = re.search(r"pin\s*\(\s*%s\s*\)\s*\{(.*?)\n    \}" % pin, text, re.S)
            if not block:
                raise ReportError(f"{path}: no pin {pin}")
            values = [float(value) for value in re.findall(r"(?:rise|fall)_power\s*\(\s*\w*\s*\)\s*\{\s*values\s*\(\s*\"([-0-9.eE+]+)\"", block.group(1))]
            if not values:
                raise ReportError(f"{path}: no internal power on {pin}")
            energies[(library.group(1), pin)] = sum(values) / len(values) * scale
    return energies


def read_sram_clocks(path):
    rows = []
    with open(path) as table:
        columns = table.readline().rstrip("\n").split("\t")
        for line in table:
            rows.append(dict(zip(columns, line.rstrip("\n").split("\t"))))
    if not rows:
        raise ReportError(f"{path}: no SRAM clock pins")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--sram-clocks", required=True)
    parser.add_argument("--sram-liberty", nargs="+", required=True)
    parser.add_argument("--macro-mw", type=float, required=True, help="assumed power added for each SRAM macro")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--timer-groups", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    header, cells = read_instances(args.instances)
    stage = header["stage"][0]
    clock_rate = float(header["clock_rate_hz"][0])
    units, rows, served, methods = attribute(cells)

    # classes
    classes = collections.OrderedDict((key, 0.0) for key in ("macros", "sequential", "combinational", "clock network"))
    internal = switching = leakage = 0.0
    macro_count = 0
    for name, cell in cells.items():
        internal += cell["internal"]
        switching += cell["switching"]
        leakage += cell["leakage"]
        kind = cell["kind"]
        if kind == "macro":
            classes["macros"] += total(cell)
            macro_count += 1
        elif kind == "clock_tree":
            classes["clock network"] += total(cell)
        elif kind == "clock_gate":
            classes["clock network"] += cell["switching"]
            classes["sequential"] += cell["internal"] + cell["leakage"]
        elif kind == "flop":
            classes["sequential"] += total(cell)
        else:
            classes["combinational"] += total(cell)
    macro_liberty = classes["macros"]
    assumed = macro_count * args.macro_mw
    classes["macros"] += assumed
    grand = sum(classes.values())

    failures = []
    for key, value in list(classes.items()) + [("macro Liberty", macro_liberty), ("leakage", leakage)]:
        if value <= 0.0:
            failures.append(f"class {key} is {value:.4f} mW")
    if macro_count == 0:
        failures.append("no SRAM macro")

    # units
    table = collections.defaultdict(lambda: collections.Counter())
    counts = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        row = rows.get(name) or units[name]
        column = {"macro": "macro", "flop": "flops", "clock_gate": "gates"}.get(cell["kind"], "logic")
        table[row][column] += total(cell)
        counts[row][column] += 1
    unit_rows = sorted((row for row in table if row not in SPECIAL_ROWS), key=natural_key)
    if not unit_rows:
        failures.append("no unit found by name")

    # clock network
    buffers = collections.defaultdict(lambda: [0, 0.0])
    gates = collections.defaultdict(lambda: [0, 0.0])
    for cell in cells.values():
        if cell["kind"] == "clock_tree":
            buffers[cell["master"]][0] += 1
            buffers[cell["master"]][1] += total(cell)
        elif cell["kind"] == "clock_gate":
            gates[cell["master"]][0] += 1
            gates[cell["master"]][1] += total(cell)
    if stage != "place" and not buffers:
        failures.append(f"no clock buffer at stage {stage}")
    if not gates:
        failures.append("no clock gate")
    sinks = [value.split() for value in header.get("sinks", [])]
    if not sinks or sum(int(count) for _, count in sinks) == 0:
        failures.append("no clock sink")

    # SRAM clock pins
    energies = clock_energy(args.sram_liberty)
    sram_rows = read_sram_clocks(args.sram_clocks)
    ports = collections.OrderedDict()
    for row in sram_rows:
        key = (row["master"], row["pin"])
        if key not in energies:
            raise ReportError(f"no Liberty for {row['master']} {row['pin']}")
        if row["origin"] != "saif":
            failures.append(f"{plain(row['macro'])}/{row['pin']} has no simulated activity ({row['origin']})")
        density = float(row["density"])
        ports.setdefault(row["macro"], {})[row["pin"]] = (density / 2.0 / clock_rate, density * energies[key] * 1e-9)
    macro_cells = sorted((name for name, cell in cells.items() if cell["kind"] == "macro"), key=natural_key)
    if sorted(ports, key=natural_key) != macro_cells:
        failures.append("SRAM clock pins and macros differ")

    lines = []
    out = lines.append
    out(f"Power of {args.layout}, stage {stage}, at tt_025C_1v80 in the workload")
    out("")
    out(f"Wires: {header['wires'][0]}.")
    pins, _, missing = header["pins"][0].split()
    out(f"Activity: gate-level simulation of the stage's netlist, {pins} pins, "
        f"{int(pins) - int(missing)} with simulated activity, core clock "
        f"{clock_rate / 1e6:.3f} MHz.")
    out("")
    out("Classes (mW)")
    out(f"  {'macros':<22} {classes['macros']:9.2f}   ({assumed:.2f} assumed for {macro_count} macros, "
        f"{macro_liberty:.2f} Liberty)")
    for key in ("sequential", "combinational", "clock network"):
        out(f"  {key:<22} {classes[key]:9.2f}")
    out(f"  {'total':<22} {grand:9.2f}")
    out(f"  {'leakage, in the above':<22} {leakage:9.3f}")
    out(f"  {'internal':<22} {internal:9.2f}   (Liberty, without the assumed macro power)")
    out(f"  {'switching':<22} {switching:9.2f}")
    out("")
    out("Units (mW, Liberty power; cells in brackets)")
    out(f"  {'unit':<20} {'macro':>8} {'flops':>15} {'gates':>12} {'logic':>15} {'total':>8}")
    for row in unit_rows + [row for row in SPECIAL_ROWS if row in table]:
        values = table[row]
        number = counts[row]

        def cell_text(column, width):
            if not number[column]:
                return " " * (width - 1) + "-"
            return f"{values[column]:8.3f} ({number[column]})".rjust(width)

        macro = f"{values['macro']:8.3f}" if number["macro"] else "       -"
        out(f"  {row:<20} {macro} {cell_text('flops', 15)} "
            f"{cell_text('gates', 12)} {cell_text('logic', 15)} {sum(values.values()):8.3f}")
    out(f"  {'total':<20} {'':>8} {'':>15} {'':>12} {'':>15} {internal + switching + leakage:8.3f}")
    out(f"  Unnamed cells by connectivity: {methods['forward']} to the unit whose registers, clock gates or "
        f"macros their outputs reach most often, {methods['backward']} with none there to the unit that "
        f"drives them, {methods['none']} to neither.")
    out("")
    out("Hold and repair buffers by the unit that they serve, found as above (mW; cells in brackets)")
    buffer_power = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, unit in served.items():
        column = 0 if rows[name] == "hold buffers" else 2 if rows[name] == "repair buffers" else None
        if column is None:
            continue
        buffer_power[unit][column] += 1
        buffer_power[unit][column + 1] += total(cells[name])
    out(f"  {'unit':<20} {'hold':>15} {'repair':>15}")
    for unit in sorted(buffer_power, key=natural_key):
        hold_count, hold_power, repair_count, repair_power = buffer_power[unit]
        out(f"  {unit:<20} {f'{hold_power:8.3f} ({hold_count})':>15} {f'{repair_power:8.3f} ({repair_count})':>15}")
    out("")
    out("Clock network")
    out(f"  {'buffer':<32} {'count':>6} {'mW':>8}")
    for master in sorted(buffers, key=natural_key):
        count, power = buffers[master]
        out(f"  {master:<32} {count:6d} {power:8.3f}")
    out(f"  {'all buffers':<32} {sum(b[0] for b in buffers.values()):6d} {sum(b[1] for b in buffers.values()):8.3f}")
    out(f"  {'clock gate':<32} {'count':>6} {'mW':>8}")
    for master in sorted(gates, key=natural_key):
        count, power = gates[master]
        out(f"  {master:<32} {count:6d} {power:8.3f}")
    for port, count in sinks:
        out(f"  sinks of {port}: {count}")
    slew = float(header["sink_slew_ns"][0])
    out(f"  mean slew at the sinks: {slew:.3f} ns" + (" (set, as placement has no tree)" if stage == "place" else ""))
    out("")
    out("SRAM clock pins (rate: edges per core clock cycle; mW: Liberty energy of the edges)")
    out(f"  {'macro':<28} {'clk0 rate':>9} {'clk0 mW':>8} {'clk1 rate':>9} {'clk1 mW':>8} {'macro mW':>9}")
    port_total = 0.0
    for macro in sorted(ports, key=natural_key):
        rate0, power0 = ports[macro].get("clk0", (0.0, 0.0))
        rate1, power1 = ports[macro].get("clk1", (0.0, 0.0))
        port_total += power0 + power1
        out(f"  {plain(macro):<28} {rate0:9.3f} {power0:8.3f} {rate1:9.3f} {power1:8.3f} {total(cells[macro]):9.3f}")
    out(f"  clock pins together {port_total:.2f} mW of {macro_liberty:.2f} mW Liberty macro power")
    timer_total = None
    with open(args.timer_groups) as groups:
        for line in groups:
            fields = line.split()
            if fields and fields[0] == "Total" and len(fields) >= 5:
                timer_total = float(fields[4]) * 1e3
    liberty_total = internal + switching + leakage
    if timer_total is None:
        failures.append(f"{args.timer_groups}: no total")
    elif abs(timer_total - liberty_total) > 0.002 * timer_total + 0.01:
        failures.append(f"cells add up to {liberty_total:.3f} mW, the timer's total is {timer_total:.3f} mW")

    if failures:
        for failure in failures:
            print(f"power report: {failure}", file=sys.stderr)
        raise ReportError(f"{len(failures)} failures, no report written")

    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError) as error:
        print(f"power report: {error}", file=sys.stderr)
        sys.exit(1)
