#!/usr/bin/env python3
"""usage: scan_fault.py [--shorten N] NETLIST FAULT_NETLIST CELL_MODEL...

Writes a copy of the netlist in which the flop halfway along chain 0 has its scan input cut. With --shorten N,
the flop N places further on takes that scan input instead, so chain 0 skips N flops and stays whole.
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from scan_chains import trace_chains

arguments = sys.argv[1:]
skip = 0
if arguments[:1] == ["--shorten"]:
    skip = int(arguments[1])
    arguments = arguments[2:]
netlist, fault_netlist, models = arguments[0], arguments[1], arguments[2:]
(flops, _), fault = trace_chains(netlist, models)[0]
if fault:
    sys.exit(f"scan_fault: chain 0 {fault}")
index = len(flops) // 2
text = open(netlist).read()


def set_scan_input(text, flop, net):
    start = text.index(f"\\{flop} ")
    end = text.index(";", start)
    found = re.search(r"\.SCD\((\\\S+ |[^()]*)\)", text[start:end])
    if not found:
        sys.exit(f"scan_fault: {flop} has no scan input")
    statement = text[start:end][:found.start()] + f".SCD({net})" + text[start:end][found.end():]
    return text[:start] + statement + text[end:], found.group(1)


text, net = set_scan_input(text, flops[index], "")
if skip:
    text, _ = set_scan_input(text, flops[index + skip], net)
    print(f"scan_fault: {flops[index + skip]} takes the scan input of {flops[index]}, so chain 0 of {len(flops)} flops "
          f"skips {skip}")
else:
    print(f"scan_fault: cut the scan input of {flops[index]}, flop {index + 1} of {len(flops)} in chain 0")
open(fault_netlist, "w").write(text)
