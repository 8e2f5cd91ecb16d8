#!/usr/bin/env python3
"""usage: scan_fault.py [--shorten N | --leave-out] NETLIST FAULT_NETLIST CELL_MODEL...

Writes a copy of the netlist in which the flop halfway along chain 0 has its scan input cut. With --shorten N,
the flop N places further on takes that scan input instead, so chain 0 skips N flops and stays whole. With
--leave-out, the first Q-only flop from halfway along chain 0 is left out the same way: the flop after it takes
its scan input, and its own is left open.
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from scan_chains import read_design, trace_chains

Q_ONLY_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")

arguments = sys.argv[1:]
skip = 0
leave_out = False
if arguments[:1] == ["--shorten"]:
    skip = int(arguments[1])
    arguments = arguments[2:]
elif arguments[:1] == ["--leave-out"]:
    leave_out = True
    arguments = arguments[1:]
netlist, fault_netlist, models = arguments[0], arguments[1], arguments[2:]
design = read_design(netlist, models)
(flops, _), fault = trace_chains(design)[0]
if fault:
    sys.exit(f"scan_fault: chain 0 {fault}")
index = len(flops) // 2
if leave_out:
    index = next((place for place in range(index, len(flops) - 1)
                  if Q_ONLY_FLOP.match(design["instances"][flops[place]][0])), None)
    if index is None:
        sys.exit("scan_fault: no Q-only flop in the second half of chain 0")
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
if leave_out:
    text, _ = set_scan_input(text, flops[index + 1], net)
    print(f"scan_fault: {flops[index]} ({design['instances'][flops[index]][0]}), flop {index + 1} of {len(flops)} "
          f"in chain 0, left out of its chain")
elif skip:
    text, _ = set_scan_input(text, flops[index + skip], net)
    print(f"scan_fault: {flops[index + skip]} takes the scan input of {flops[index]}, so chain 0 of {len(flops)} flops "
          f"skips {skip}")
else:
    print(f"scan_fault: cut the scan input of {flops[index]}, flop {index + 1} of {len(flops)} in chain 0")
open(fault_netlist, "w").write(text)
