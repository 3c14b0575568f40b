#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAIN_CLOCKS = ["clk"] * 7 + ["reg_clk"]

PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
NAME = r"(\\\S+|[\w$]+(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^([\w$]+)\s+{NAME}\s*\((.*)\)$", re.S)
ASSIGN = re.compile(rf"^assign\s+{NAME}\s*=\s*{NAME}$")
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|supply0|supply1)\b")

FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df\w+_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df\w+_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d\d|probe_p|probec_p)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
PORT_GATE = re.compile(r"^sky130_fd_sc_hd__(n?and2b?|n?or2b?)_\d+$")
# each two-input form as an AND of its inputs: the inversion on each input pin and on the output
GATE_FORMS = {
    "and2": ({"A": 0, "B": 0}, 0),
    "nand2": ({"A": 0, "B": 0}, 1),
    "nor2": ({"A": 1, "B": 1}, 0),
    "or2": ({"A": 1, "B": 1}, 1),
    "and2b": ({"A_N": 1, "B": 0}, 0),
    "nand2b": ({"A_N": 1, "B": 0}, 1),
    "nor2b": ({"A": 1, "B_N": 0}, 0),
    "or2b": ({"A": 1, "B_N": 0}, 1),
}
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        start = text.find("module ")
        end = text.find("endmodule")
        if start < 0 or end < 0:
            raise ValueError("no module")
        self.masters = {}
        self.pins = {}
        self.aliases = {}
        for statement in text[text.find(";", start) + 1:end].split(";"):
            statement = " ".join(statement.split())
            if not statement or DECLARATION.match(statement):
                continue
            match = ASSIGN.match(statement)
            if match:
                self.aliases[match.group(1)] = match.group(2)
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"unparsed statement: {statement[:100]}")
            master, name, connections = match.groups()
            self.masters[name.strip()] = master
            self.pins[name.strip()] = {pin: net.strip() for pin, net in PIN.findall(connections)}

        self.driver = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if self.is_output(name, pin) and net and not net.startswith("{"):
                    self.driver[net] = (name, pin)

    def is_output(self, name, pin):
        if self.masters[name].startswith("sky130_sram_"):
            return pin.startswith("dout")
        return pin in OUTPUT_PINS

    # cell pin or port behind buffers and inverters, and the inversions on the way
    def source(self, net, through_gates=False):
        inversions = 0
        for _ in range(1000):
            net = self.aliases.get(net, net)
            if net not in self.driver:
                return None, net, inversions
            name, pin = self.driver[net]
            master = self.masters[name]
            if BUFFER.match(master):
                net = self.pins[name]["A"]
            elif INVERTER.match(master):
                net = self.pins[name]["A"]
                inversions += 1
            elif through_gates and CLOCK_GATE.match(master):
                net = self.pins[name]["CLK"]
            else:
                return name, pin, inversions
        raise ValueError(f"no source found behind {net}")


def stitch_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) clock (\S+) flops (\d+)\b", line)
        if not match:
            raise ValueError(f"{path}: unparsed line: {line}")
        lengths[int(match.group(1))] = int(match.group(3))
    if sorted(lengths) != list(range(len(CHAIN_CLOCKS))):
        raise ValueError(f"{path}: chains {sorted(lengths)}, 0 to {len(CHAIN_CLOCKS) - 1} expected")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="scan chains of a stitched netlist, traced from SCD to Q")
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True, help="the flow's stitch report")
    parser.add_argument("--plusargs", help="chain lengths of the stitch report and traced inversions, for the simulation")
    args = parser.parse_args()

    misses = []

    def miss(text):
        misses.append(text)
        print(f"MISS  {text}")

    try:
        netlist = Netlist(args.netlist)
        reported = stitch_report(args.report)
    except (OSError, ValueError) as error:
        print(f"MISS  {error}")
        print("scan chains: cannot be checked")
        return 1

    flops = [name for name, master in netlist.masters.items() if FLOP.match(master)]
    scan_flops = {name for name in flops if SCAN_FLOP.match(netlist.masters[name])}
    macros = [name for name, master in netlist.masters.items() if master.startswith("sky130_sram_")]
    print(f"netlist {args.netlist}: {len(netlist.masters)} instances, {len(flops)} flip-flops, {len(macros)} macros")
    if len(scan_flops) < len(flops):
        miss(f"{len(flops) - len(scan_flops)} flip-flops without scan, first {sorted(set(flops) - scan_flops)[0]}")

    # port gates, found by function because repair may remap them
    # A port gate ANDs scan_mode with the data: its mode input must be scan_mode, not its complement,
    # once the gate's own input inversion is counted.
    def port_gate(name):
        match = PORT_GATE.match(netlist.masters.get(name, "")) if name else None
        if not match:
            return None
        polarity, output_inversion = GATE_FORMS[match.group(1)]
        sources = {pin: netlist.source(netlist.pins[name].get(pin, "")) for pin in polarity}
        for mode_pin, data_pin in (tuple(polarity), tuple(polarity)[::-1]):
            mode_name, mode_net, mode_inversions = sources[mode_pin]
            if (mode_name, mode_net) == (None, "scan_mode") and (mode_inversions + polarity[mode_pin]) % 2 == 0:
                data = sources[data_pin]
                return (data[0], data[1], data[2] + polarity[data_pin]), output_inversion
        return None

    # links from each Q, or chain input, to the SCD or chain output that it feeds
    links = {}
    for flop in sorted(scan_flops):
        name, pin, inversions = netlist.source(netlist.pins[flop].get("SCD", ""))
        if name in scan_flops and pin == "Q":
            links.setdefault(name, []).append((flop, inversions))
            continue
        gate = port_gate(name)
        if gate and gate[0][0] is None and re.fullmatch(r"scan_in\[\d+\]", gate[0][1]):
            links.setdefault(gate[0][1], []).append((flop, inversions + gate[0][2] + gate[1]))
        else:
            miss(f"SCD of {flop} is driven by {name or 'port'} {pin}, not by a scan flip-flop or a gated scan_in")
    for chain in range(len(CHAIN_CLOCKS)):
        port = f"scan_out[{chain}]"
        name, pin, inversions = netlist.source(port)
        gate = port_gate(name)
        if gate and gate[0][0] in scan_flops and gate[0][1] == "Q":
            links.setdefault(gate[0][0], []).append((port, inversions + gate[0][2] + gate[1]))
        else:
            miss(f"{port} is not driven by a scan flip-flop through a gate on scan_mode")

    # each chain from its input to an output
    chained = set()
    inverted = {}
    for chain, clock in enumerate(CHAIN_CLOCKS):
        node = f"scan_in[{chain}]"
        members = []
        inversions = 0
        end = None
        while True:
            following = links.get(node, [])
            if len(following) != 1:
                miss(f"chain {chain}: {node} feeds {len(following)} scan inputs")
                break
            node, step = following[0]
            inversions += step
            if node.startswith("scan_out["):
                end = int(node[9:-1])
                break
            if node in chained:
                miss(f"chain {chain}: {node} is on a loop or on two chains")
                break
            members.append(node)
            chained.add(node)
        inverted[chain] = inversions % 2
        clocks = {}
        for flop in members:
            name, port, clock_inversions = netlist.source(netlist.pins[flop].get("CLK", ""), through_gates=True)
            key = (f"cell {name}" if name else port) + (" inverted" if clock_inversions % 2 else "")
            clocks[key] = clocks.get(key, 0) + 1
        line = (f"chain {chain}: {len(members)} flip-flops, scan_in[{chain}] to "
                f"{'scan_out[%d]' % end if end is not None else 'no output'}, clock "
                f"{', '.join(f'{key} ({count})' for key, count in sorted(clocks.items())) or 'none'}, "
                f"{'inverting' if inverted[chain] else 'not inverting'}, stitch report {reported[chain]}")
        if end == chain and len(members) == reported[chain] and list(clocks) == [clock]:
            print(f"ok    {line}")
        else:
            miss(line)
        for position, flop in enumerate(members):
            if re.match(r"\\?u_\w+_reset\.", flop):
                print(f"      reset synchronizer at position {position}: {flop}")

    unchained = sorted(scan_flops - chained)
    if unchained:
        miss(f"{len(unchained)} scan flip-flops on no chain, first {unchained[0]}")

    if args.plusargs:
        words = [f"+chain_length_{chain}={reported[chain]}" for chain in reported]
        words += [f"+chain_inverted_{chain}={inverted[chain]}" for chain in inverted]
        words.append(f"+macro_count={len(macros)}")
        Path(args.plusargs).write_text("\n".join(words) + "\n")

    total = sum(reported.values())
    if misses:
        print(f"scan chains: {len(misses)} misses")
        return 1
    print(f"scan chains: 8 chains, {total} flip-flops, every one traced from its SCD to the Q before it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
