#!/usr/bin/env python3
"""usage: activity_saif.py TABLE NETLIST SCOPE OUT_PREFIX NAME...

Turns the table of vcd_windows (window, net, time low, high and unknown, transitions) into one SAIF file a
window, OUT_PREFIX.NAME.saif, in which every pin of an instance carries its net's figures, under SCOPE
(such as tb/dut). The netlist is flat.
"""
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from scan_chains import read_netlist


def saif_name(name):
    # The SAIF reader takes names as the netlist writes them, without escapes, and can't take a divider.
    if re.search(r"[\s()/]", name):
        sys.exit(f"activity_saif: the name {name} can't be written to SAIF")
    return name


def main():
    if len(sys.argv) < 6:
        print(__doc__)
        return 2
    table, netlist, scope, prefix = sys.argv[1:5]
    names = sys.argv[5:]

    windows = defaultdict(dict)
    for line in open(table):
        window, net, low, high, unknown, toggles = line.split()
        windows[int(window)][net.lstrip("\\")] = (int(low), int(high), int(unknown), int(toggles))
    if sorted(windows) != list(range(len(names))):
        print(f"activity_saif: {table} holds windows {sorted(windows)}, where {len(names)} are named")
        return 1

    # pins by net, and the top's own ports
    pins = defaultdict(list)
    for instance, (cell, connections) in read_netlist(netlist).items():
        for pin, net in connections.items():
            pins[net.lstrip("\\")].append((instance, pin))
    ports = set()
    for width, port in re.findall(r"^\s*(?:input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", open(netlist).read(), re.M):
        if width:
            high, low = sorted(map(int, re.findall(r"\d+", width)), reverse=True)
            ports.update(f"{port}[{bit}]" for bit in range(low, high + 1))
        else:
            ports.add(port)

    for index, name in enumerate(names):
        nets = windows[index]
        duration = sum(next(iter(nets.values()))[:3])
        by_instance = defaultdict(list)
        top = []
        for net, figures in nets.items():
            if net in ports:
                top.append((net, figures))
            for instance, pin in pins.get(net, []):
                by_instance[instance].append((pin, figures))
        levels = scope.split("/")
        with open(f"{prefix}.{name}.saif", "w") as saif:
            saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
            saif.write(f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
            for level in levels:
                saif.write(f"(INSTANCE {saif_name(level)}\n")
            saif.write("  (NET\n")
            for net, (low, high, unknown, toggles) in top:
                saif.write(f"    ({saif_name(net)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))\n")
            saif.write("  )\n")
            for instance, connections in by_instance.items():
                saif.write(f"  (INSTANCE {saif_name(instance)}\n    (NET\n")
                for pin, (low, high, unknown, toggles) in connections:
                    saif.write(f"      ({saif_name(pin)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))\n")
                saif.write("    )\n  )\n")
            saif.write(")\n" * len(levels) + ")\n")
        print(f"activity_saif: {name}, {duration / 1000:.0f} ns, {len(top)} ports and {len(by_instance)} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
