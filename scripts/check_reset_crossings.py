#!/usr/bin/env python3
"""Reset-domain crossings of a synthesized netlist.

For each reset pin, the registers that it clears or sets are found, and then every register, latch,
clock gate and macro pin that the reset does not clear but whose input it can change at its
asynchronous assertion. Such an element in another clock domain must be the first stage of a
synchronizer. One in the reset's own domain must be listed with a reason, and where the entry asks
for it, the check proves that the input can only fall towards its idle value at the assertion, so
that the reset can end a load or an edge but never start one.
"""
import argparse
import itertools
import re
import sys
import tomllib
from pathlib import Path

SUPPLY = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1"}


def liberty_cells(text):
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        start = match.end()
        depth = 1
        position = start
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if opening != -1 and opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        yield match.group(1), text[start:position]


def groups(body, kind):
    for match in re.finditer(r'\b' + kind + r'\s*\(\s*"?([^)]*?)"?\s*\)\s*\{', body):
        start = match.end()
        depth = 1
        position = start
        while depth:
            opening = body.find("{", position)
            closing = body.find("}", position)
            if opening != -1 and opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        yield match.group(1), body[start:position]


def attribute(body, name):
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";\n]*)"?\s*;', body)
    return match.group(1).strip() if match else None


def pin_names(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression or ""))


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.kind = "comb"
        self.async_pins = set()
        self.clock_pins = set()
        self.reset_value = {}
        for pin, pin_body in itertools.chain(groups(body, "pin"), groups(body, "bus")):
            if pin in SUPPLY:
                continue
            direction = attribute(pin_body, "direction")
            if direction == "input":
                self.inputs.add(pin)
            elif direction == "output":
                self.outputs[pin] = attribute(pin_body, "function")
        if re.search(r"\bclock_gating_integrated_cell\b", body):
            self.kind = "gate"
            self.clock_pins = {pin for pin in self.inputs if re.search(
                r'pin\s*\(\s*"?' + pin + r'"?\s*\)\s*\{[^}]*clock\s*:\s*true', body)}
        elif re.search(r"\b(ff|ff_bank)\s*\(", body) or re.search(r"\blatch\s*\(", body):
            self.kind = "flop" if re.search(r"\bff\s*\(", body) else "latch"
            for _, group_body in itertools.chain(groups(body, "ff"), groups(body, "latch")):
                clear = attribute(group_body, "clear")
                preset = attribute(group_body, "preset")
                self.async_pins |= pin_names(clear) | pin_names(preset)
                self.clock_pins |= pin_names(attribute(group_body, "clocked_on"))
                self.clock_pins |= pin_names(attribute(group_body, "enable"))
                for pin, function in self.outputs.items():
                    inverted = function and function.strip().startswith("IQN")
                    if clear:
                        self.reset_value[pin] = 1 if inverted else 0
                    elif preset:
                        self.reset_value[pin] = 0 if inverted else 1
        elif not any(self.outputs.values()) and self.outputs:
            self.kind = "macro"

    def evaluate(self, pin, values):
        expression = self.outputs[pin]
        expression = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
        expression = expression.replace("^", " != ").replace("'", "")
        return int(eval(expression, {}, dict(values)))


def read_liberty(paths):
    cells = {}
    for path in paths:
        for name, body in liberty_cells(Path(path).read_text()):
            cells[name] = Cell(name, body)
    return cells


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"reset-crossings: no module {top} in {path}")
    body = module.group(1)
    if re.search(r"\bassign\b", body):
        sys.exit("reset-crossings: the netlist has assign statements, which this check does not read")
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[[^\]]+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width.strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = []
    token = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    for match in re.finditer(token + r"\s+" + token + r"\s*\((\s*\..*?)\);", body, re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "module"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)(?=\s*,\s*\.|\s*$)", connections, re.S):
            nets = nets.strip()
            if nets.startswith("{"):
                bits = [bit.strip() for bit in nets.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = nets
        instances.append((master, name.lstrip("\\"), pins))
    return ports, instances


def normalize(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return re.sub(r"\s+\[", "[", net).strip()


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def register_name(instance):
    return instance.split("$", 1)[0]


class Design:
    def __init__(self, cells, ports, instances):
        self.ports = ports
        self.instances = []
        self.driver = {}
        self.loads = {}
        unknown = set()
        for master, name, pins in instances:
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
                continue
            connections = {}
            for pin, net in pins.items():
                base = pin.split("[", 1)[0]
                net = normalize(net)
                if re.fullmatch(r"\d+'[hbd][0-9a-fA-FxzXZ]+", net) or not net:
                    continue
                connections[pin] = net
                if base in cell.outputs:
                    self.driver[net] = (len(self.instances), pin)
                elif base in cell.inputs:
                    self.loads.setdefault(net, []).append((len(self.instances), pin))
            self.instances.append((cell, name, connections))
        if unknown:
            sys.exit("reset-crossings: no Liberty view for " + ", ".join(sorted(unknown)))

    def clock_root(self, net, seen=None):
        seen = seen or set()
        while net not in self.ports:
            if net in seen or net not in self.driver:
                return None
            seen.add(net)
            index, _ = self.driver[net]
            cell, _, connections = self.instances[index]
            if cell.kind == "gate":
                pins = cell.clock_pins or {pin for pin in cell.inputs if pin.upper().startswith("CLK")}
            elif cell.kind == "comb":
                pins = set(cell.inputs)
            else:
                return None
            roots = {self.clock_root(connections[pin], seen) for pin in pins if pin in connections}
            roots.discard(None)
            return roots.pop() if len(roots) == 1 else None
        return net

    def element_clock(self, index):
        cell, _, connections = self.instances[index]
        pins = cell.clock_pins or {pin for pin in connections if pin.split("[")[0].lower().startswith("clk")}
        roots = {self.clock_root(connections[pin]) for pin in pins if pin in connections}
        roots.discard(None)
        return ",".join(sorted(roots)) or "unknown"

    def tainted_nets(self, reset):
        tainted = {reset}
        cleared = set()
        queue = [reset]
        while queue:
            net = queue.pop()
            for index, pin in self.loads.get(net, []):
                cell, _, connections = self.instances[index]
                if cell.kind == "comb":
                    outputs = [net for out, net in connections.items() if out.split("[")[0] in cell.outputs]
                elif cell.kind == "flop" and pin in cell.async_pins:
                    cleared.add(index)
                    outputs = [net for out, net in connections.items() if out in cell.outputs]
                else:
                    continue
                for out in outputs:
                    if out not in tainted:
                        tainted.add(out)
                        queue.append(out)
        return tainted, cleared

    def findings(self, reset):
        tainted, cleared = self.tainted_nets(reset)
        found = []
        for index, (cell, name, connections) in enumerate(self.instances):
            if cell.kind == "comb" or index in cleared:
                continue
            for pin, net in connections.items():
                if pin.split("[")[0] in cell.inputs and pin not in cell.async_pins and net in tainted:
                    found.append((index, pin))
        return found, tainted, cleared

    def is_first_stage(self, index):
        cell, _, connections = self.instances[index]
        if cell.kind != "flop":
            return False
        clock = self.element_clock(index)
        stages = 0
        for out, net in connections.items():
            if out not in cell.outputs:
                continue
            if net in self.ports:
                return False
            for load, pin in self.loads.get(net, []):
                load_cell, _, _ = self.instances[load]
                if load_cell.kind != "flop" or pin in load_cell.async_pins or pin in load_cell.clock_pins:
                    return False
                if self.element_clock(load) != clock:
                    return False
                stages += 1
        return stages > 0

    def gates_only_cleared(self, index, cleared):
        cell, _, connections = self.instances[index]
        queue = [net for out, net in connections.items() if out in cell.outputs]
        seen = set(queue)
        sinks = 0
        while queue:
            net = queue.pop()
            for load, pin in self.loads.get(net, []):
                load_cell, _, load_connections = self.instances[load]
                if load_cell.kind == "comb":
                    for out, out_net in load_connections.items():
                        if out in load_cell.outputs and out_net not in seen:
                            seen.add(out_net)
                            queue.append(out_net)
                elif load not in cleared:
                    return False
                else:
                    sinks += 1
        return sinks > 0

    def falls_only(self, index, pin, tainted, cleared, limit):
        """True when the pin's cone cannot rise as cleared registers move to their reset values."""
        _, _, connections = self.instances[index]
        leaves = {}
        gates = []
        seen = set()

        def walk(net):
            if net in seen:
                return
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                leaves[net] = None
                return
            source, out = driver
            cell, _, source_connections = self.instances[source]
            if cell.kind == "comb":
                for input_pin, input_net in source_connections.items():
                    if input_pin in cell.inputs:
                        walk(input_net)
                gates.append((net, cell, out, source_connections))
            else:
                leaves[net] = cell.reset_value.get(out) if source in cleared else None

        walk(connections[pin])
        variables = sorted(net for net, value in leaves.items() if value is not None)
        free = sorted(net for net, value in leaves.items() if value is None)
        if len(variables) + len(free) > limit:
            return None, len(variables) + len(free)

        def value(assignment):
            nets = dict(assignment)
            for net, cell, out, source_connections in gates:
                nets[net] = cell.evaluate(out, {input_pin: nets.get(source_connections[input_pin], 0)
                                                for input_pin in cell.inputs if input_pin in source_connections})
            return nets[connections[pin]]

        for bits in itertools.product((0, 1), repeat=len(variables) + len(free)):
            assignment = dict(zip(variables + free, bits))
            before = value(assignment)
            for net in variables:
                if assignment[net] != leaves[net]:
                    moved = dict(assignment)
                    moved[net] = leaves[net]
                    if value(moved) > before:
                        return False, len(variables) + len(free)
        return True, len(variables) + len(free)


def main():
    parser = argparse.ArgumentParser(description="reset-domain crossings of a synthesized netlist")
    parser.add_argument("netlist")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="bodensee_acq")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rules = tomllib.loads(Path(args.rules).read_text())
    design = Design(read_liberty(args.liberty), *read_netlist(args.netlist, args.top))
    lines = []
    misses = 0
    used = set()
    limit = rules.get("cone_limit", 16)

    for reset in rules["reset"]:
        if reset["pin"] not in design.ports:
            sys.exit(f"reset-crossings: no port {reset['pin']}")
        found, tainted, cleared = design.findings(reset["pin"])
        lines.append(f"reset {reset['pin']}: {len(cleared)} registers cleared or set, "
                     f"{len(found)} pins of other elements reached")
        if not cleared:
            lines.append("  MISS no register is cleared by this reset")
            misses += 1
        groups_found = {}
        for index, pin in found:
            cell, name, _ = design.instances[index]
            domain = design.element_clock(index)
            if domain != reset["domain"] and design.is_first_stage(index):
                groups_found.setdefault(("first stage of a synchronizer", None), []).append((name, pin, domain))
                continue
            if cell.kind == "gate" and design.gates_only_cleared(index, cleared):
                groups_found.setdefault(("clock gate of registers that the reset clears", None), []).append(
                    (name, pin, domain))
                continue
            entry = None
            for number, allow in enumerate(reset.get("allow", [])):
                if any(matches(register_name(name), pattern) for pattern in allow["match"]) and \
                        (not allow.get("pins") or any(matches(pin, p) for p in allow["pins"])):
                    entry = number
                    break
            if entry is not None and domain != reset["domain"] and not reset["allow"][entry].get("other_domain"):
                entry = None
            if entry is None:
                lines.append(f"  MISS {register_name(name)} ({cell.name.split('__')[-1]}) pin {pin} on {domain}: "
                             f"its input changes at the assertion of {reset['pin']}, which does not clear it")
                misses += 1
                continue
            allow = reset["allow"][entry]
            used.add((reset["pin"], entry))
            if allow.get("falls_only"):
                result, size = design.falls_only(index, pin, tainted, cleared, limit)
                if result is None:
                    lines.append(f"  MISS {register_name(name)} pin {pin}: cone of {size} inputs, "
                                 f"over {limit}, so falling only is not decided")
                    misses += 1
                    continue
                if not result:
                    lines.append(f"  MISS {register_name(name)} pin {pin}: can rise at the assertion of "
                                 f"{reset['pin']}, though listed as falling only")
                    misses += 1
                    continue
            groups_found.setdefault((allow["reason"], entry), []).append((name, pin, domain))
        for (reason, entry), members in sorted(groups_found.items(), key=lambda item: str(item[0])):
            registers = sorted({register_name(name) for name, _, _ in members})
            domains = sorted({domain for _, _, domain in members})
            shown = ", ".join(registers[:4]) + (f" and {len(registers) - 4} more" if len(registers) > 4 else "")
            proof = " (falls only, proved)" if entry is not None and reset["allow"][entry].get("falls_only") else ""
            lines.append(f"  ok {len(members)} pins of {len(registers)} elements on {'/'.join(domains)}{proof}: "
                         f"{reason}: {shown}")
        for number, allow in enumerate(reset.get("allow", [])):
            if (reset["pin"], number) not in used:
                lines.append(f"  MISS the entry for {', '.join(allow['match'])} matches nothing")
                misses += 1

    lines.append(f"reset-crossings: {misses} misses")
    Path(args.output).write_text("\n".join(lines) + "\n")
    shown = [line for line in lines if not line.startswith("  MISS")]
    shown[-1:-1] = [line for line in lines if line.startswith("  MISS")][:20]
    print("\n".join(shown))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
