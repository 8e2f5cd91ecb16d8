#!/usr/bin/env python3
"""usage: scan_chains.py [--order N] NETLIST CELL_MODEL...

Prints 'chain N LENGTH FIRST LAST POLARITY' for each chain from scan_in[N] to scan_out[N],
or with --order the flops of chain N in shift order. The chains must be of equal length, within one flop,
and hold every flop of the netlist, with no scan input of a scan flop undriven.
"""
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
SCAN_INPUTS = ("SCD", "SCE")
FOLLOWED = re.compile(r"sg13g2_(buf|dlygate\w*|IOPadIn|IOPadOut\w*)")
INVERTING = re.compile(r"sg13g2_inv_\d+$")


def cell_pins(model_files):
    pins = {"input": defaultdict(set), "output": defaultdict(set)}
    for path in model_files:
        module = None
        for line in open(path):
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
            for direction, name in re.findall(r"\b(input|output)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line):
                pins[direction][module].update(part.strip() for part in name.split(",") if part.strip())
    return pins


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "assign", "endmodule", "inout")):
            continue
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            continue
        cell, name, ports = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", ports, re.S):
            net = net.strip()
            if net:
                pins[pin] = net
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def read_design(netlist, model_files):
    """Returns the instances, the cells' pins by direction, and the driver and loads of each net."""
    pins = cell_pins(model_files)
    outputs = pins["output"]
    instances = read_netlist(netlist)
    loads = defaultdict(list)
    drivers = {}
    for name, (cell, connections) in instances.items():
        if cell not in outputs:
            continue
        for pin, net in connections.items():
            if pin in outputs[cell]:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return {"netlist": netlist, "instances": instances, "pins": pins, "drivers": drivers, "loads": loads}


def trace_chains(design, count=2):
    """Returns, for each chain, its flops in shift order and its count of inversions, or the fault found."""
    instances = design["instances"]
    outputs = design["pins"]["output"]
    drivers = design["drivers"]
    loads = design["loads"]
    if not instances:
        return {chain: (None, f"no instances in {design['netlist']}") for chain in range(count)}

    def single_output(name):
        cell, pins = instances[name]
        nets = [net for pin, net in pins.items() if pin in outputs[cell]]
        return nets[0] if len(nets) == 1 else None

    def successors(net, ends):
        # scan inputs and chain ends reachable through buffers, delay cells, inverters and pads
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                cell = instances[name][0]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append((name, inversions))
                elif (name, pin) in ends:
                    found.append((None, inversions))
                elif FOLLOWED.match(cell) or INVERTING.match(cell):
                    following = single_output(name)
                    if following:
                        stack.append((following, inversions + bool(INVERTING.match(cell))))
        return found

    def chain_ends(port_out):
        # inputs of the gate that drives the scan_out pad, through buffers
        net = next((pins["c2p"] for cell, pins in instances.values() if pins.get("pad") == port_out), None)
        while net in drivers:
            name = drivers[net][0]
            cell, pins = instances[name]
            inputs = [(name, pin) for pin in pins if pin not in outputs[cell]]
            if FOLLOWED.match(cell) and len(inputs) == 1:
                net = pins[inputs[0][1]]
                continue
            return set(inputs)
        return set()

    def trace(chain):
        start = next((name for name, (cell, pins) in instances.items() if pins.get("pad") == f"scan_in[{chain}]"), None)
        ends = chain_ends(f"scan_out[{chain}]")
        if start is None or not ends:
            return None, f"no pads on scan_in[{chain}] and scan_out[{chain}]"
        flops = []
        inversions = 0
        net = single_output(start)
        while True:
            following = successors(net, ends)
            if len(following) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                return None, f"leads from {where} to {len(following)} scan inputs or ends"
            name, flipped = following[0]
            inversions += flipped
            if name is None:
                return (flops, inversions), None
            if name in flops:
                return None, f"loops at {name}"
            flops.append(name)
            net = instances[name][1].get("Q")
            if net is None:
                return None, f"stops at {name}, whose Q is open"

    return {chain: trace(chain) for chain in range(count)}


def unchained(design, chains):
    """Returns the count of flops, those in no chain and the scan inputs of scan flops that nothing drives.

    A flop is any cell with a clock input CLK and an output Q, so that a flop of a cell other than the scan
    masters is counted too."""
    inputs = design["pins"]["input"]
    outputs = design["pins"]["output"]
    chained = {flop for flops in chains for flop in flops}
    flops = [name for name, (cell, _) in sorted(design["instances"].items())
             if "CLK" in inputs.get(cell, ()) and "Q" in outputs.get(cell, ())]
    loose = [name for name in flops if name not in chained]
    undriven = []
    for name in flops:
        cell, connections = design["instances"][name]
        if not SCAN_FLOP.match(cell):
            continue
        for pin in SCAN_INPUTS:
            net = connections.get(pin)
            if net is None or not (net in design["drivers"] or re.match(r"\d+'b[01]$", net)):
                undriven.append(f"{name}.{pin}")
    return len(flops), loose, undriven


def main():
    arguments = sys.argv[1:]
    order = None
    if arguments[:1] == ["--order"]:
        order = int(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 2:
        print(__doc__)
        return 2

    design = read_design(arguments[0], arguments[1:])
    faults = 0
    lengths = []
    chains = []
    for chain, (result, fault) in trace_chains(design).items():
        if fault or not result[0]:
            print(f"scan_chains: chain {chain} {fault or 'holds no flop'}")
            faults += 1
            continue
        flops, inversions = result
        lengths.append(len(flops))
        chains.append(flops)
        if order is None:
            polarity = "inverted" if inversions % 2 else "true"
            print(f"chain {chain} {len(flops)} {flops[0]} {flops[-1]} {polarity}")
        elif order == chain:
            print("\n".join(flops))
    if not faults and max(lengths) - min(lengths) > 1:
        print(f"scan_chains: chains of {' and '.join(map(str, lengths))} flops differ by {max(lengths) - min(lengths)}")
        faults += 1

    # every flop in a chain, and every scan input driven
    count, loose, undriven = unchained(design, chains)
    if loose:
        print(f"scan_chains: {len(loose)} of {count} flops lie in no chain, the first {loose[0]} "
              f"({design['instances'][loose[0]][0]})")
        faults += 1
    if undriven:
        print(f"scan_chains: {len(undriven)} scan inputs have no driver, the first {undriven[0]}")
        faults += 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
