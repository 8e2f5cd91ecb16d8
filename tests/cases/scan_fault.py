#!/usr/bin/env python3
"""usage: scan_fault.py NETLIST FAULT_NETLIST CELL_MODEL...

Writes a copy of the netlist in which the flop halfway along chain 0 has its scan input cut.
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from scan_chains import trace_chains

netlist, fault_netlist, models = sys.argv[1], sys.argv[2], sys.argv[3:]
(flops, _), fault = trace_chains(netlist, models)[0]
if fault:
    sys.exit(f"scan_fault: chain 0 {fault}")
victim = flops[len(flops) // 2]

text = open(netlist).read()
start = text.index(f"\\{victim} ")
end = text.index(";", start)
statement, count = re.subn(r"\.SCD\((\\\S+ |[^()]*)\)", ".SCD()", text[start:end])
if count != 1:
    sys.exit(f"scan_fault: {victim} has no scan input to cut")
open(fault_netlist, "w").write(text[:start] + statement + text[end:])
print(f"scan_fault: cut the scan input of {victim}, flop {len(flops) // 2 + 1} of {len(flops)} in chain 0")
